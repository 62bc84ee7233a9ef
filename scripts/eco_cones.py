#!/usr/bin/env python3
"""Functional ECO: cones of changed registers onto a routed netlist."""

import argparse
import collections
import random
import re
import sys

sys.setrecursionlimit(100000)

CELL_PREFIX = "sky130_fd_sc_hd__"
BUFFERS = ("buf", "clkbuf", "dlygate4sd3", "clkdlybuf4s25", "clkdlybuf4s50")


# Liberty: output pins and sequential cells
def read_liberty(paths):
    outputs = collections.defaultdict(set)
    sequential = set()
    functions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(2)
                    continue
                if cell and re.match(r'\s*(ff|latch|ff_bank|statetable)\s*\(', line):
                    sequential.add(cell)
                if cell and pin and re.match(r'\s*direction\s*:\s*"?output"?\s*;', line):
                    outputs[cell].add(pin)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if cell and pin and match:
                    functions[(cell, pin)] = compile_function(match.group(1))
    return outputs, sequential, functions


def compile_function(text):
    expression = text.replace("!", "~").strip()
    if expression in ("0", "1"):
        expression = "MASK" if expression == "1" else "0"
    return compile(expression, "<liberty>", "eval")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Netlist:
    def __init__(self, path, outputs, sequential):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.ports = {}
        self.outputs = outputs
        self.sequential = sequential
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        header, _, body = text.partition(";")
        widths = {}

        # Ports with their bits
        for match in re.finditer(r"\b(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", body):
            direction = match.group(1)
            names = [clean(name) for name in match.group(5).split(",")]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    step = 1 if high >= low else -1
                    for bit in range(low, high + step, step):
                        self.ports[f"{name}[{bit}]"] = direction
                    widths[name] = (high, low)
                else:
                    self.ports[name] = direction
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)

        # Cell instances
        pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\)\s*;", re.M | re.S)
        for match in pattern.finditer(body):
            cell, name, connections = match.group(1), clean(match.group(2)), match.group(3)
            pins = {}
            for pin, expression in self.connections(connections):
                if expression.startswith("{"):
                    bits = [clean(bit) for bit in expression.strip("{} \n").split(",")]
                    width = len(bits)
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - index}]"] = bit
                elif expression:
                    pins[pin] = clean(expression)
            self.cells[name] = cell
            self.pins[name] = pins
            outputs = self.outputs.get(cell, set())
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "output":
                self.loads[port].append(("PORT", port))

    @staticmethod
    def connections(text):
        position = 0
        while True:
            start = text.find(".", position)
            if start < 0:
                return
            open_paren = text.find("(", start)
            pin = text[start + 1:open_paren].strip()
            depth = 1
            index = open_paren + 1
            escaped = False
            while depth:
                char = text[index]
                if escaped:
                    if char.isspace():
                        escaped = False
                elif char == "\\":
                    escaped = True
                elif char == "(":
                    depth += 1
                elif char == ")":
                    depth -= 1
                index += 1
            yield pin, text[open_paren + 1:index - 1].strip()
            position = index

    def is_sequential(self, name):
        return self.cells[name] in self.sequential

    def inputs(self, name):
        outputs = self.outputs.get(self.cells[name], set())
        return {pin: net for pin, net in self.pins[name].items() if pin.split("[")[0] not in outputs}


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def function(cell):
    return re.sub(r"_\d+$", "", cell.replace(CELL_PREFIX, ""))


# Random simulation of a netlist: every register output, port and macro
# output takes the same random words in both netlists, so nets of one
# function get equal signatures
class Simulator:
    def __init__(self, netlist, functions, bits, seed):
        self.netlist = netlist
        self.functions = functions
        self.bits = bits
        self.mask = (1 << bits) - 1
        self.seed = seed
        self.values = {}

    def leaf(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        words = []
        for chunk in range(self.bits // 256):
            density = generator.choice((0.5, 0.5, 0.15, 0.85, 0.04, 0.96))
            word = 0
            for bit in range(256):
                word = (word << 1) | (generator.random() < density)
            words.append(word)
        value = 0
        for word in words:
            value = (value << 256) | word
        return value

    def net(self, net):
        if net in self.values:
            return self.values[net]
        netlist = self.netlist
        if net == "1'b0":
            value = 0
        elif net == "1'b1":
            value = self.mask
        else:
            driver = netlist.driver.get(net)
            if driver is None:
                value = self.leaf(("UNDRIVEN", net))
            elif driver[0] == "PORT":
                value = self.leaf(("PORT", driver[1]))
            else:
                name, pin = driver
                cell = netlist.cells[name]
                if netlist.is_sequential(name) or (cell, pin) not in self.functions:
                    if pin == "Q_N":
                        value = self.leaf(("SEQ", register_key(name), "Q")) ^ self.mask
                    else:
                        value = self.leaf(("SEQ", register_key(name), pin))
                else:
                    scope = {input_pin: self.net(input_net)
                             for input_pin, input_net in netlist.inputs(name).items()}
                    scope["MASK"] = self.mask
                    value = eval(self.functions[(cell, pin)], {}, scope) & self.mask
        self.values[net] = value
        return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--after", required=True, help="synthesis netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="routed netlist of the frozen layout")
    parser.add_argument("--def-file", required=True, help="routed layout, for cell locations")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--bits", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--units", nargs="+", required=True, help="instances that the patch touches")
    parser.add_argument("--changed", nargs="*", default=[], help="registers to take as changed, which random words miss")
    parser.add_argument("--tcl", required=True, help="edit list for the router")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    outputs, sequential, functions = read_liberty(options.liberty)
    print("eco-cones: reading the netlists", flush=True)
    after = Netlist(options.after, outputs, sequential)
    routed = Netlist(options.routed, outputs, sequential)
    print(f"eco-cones: {len(after.cells)} cells in the patched netlist, {len(routed.cells)} routed", flush=True)

    # Simulate both netlists from the same random leaves
    simulated_after = Simulator(after, functions, options.bits, options.seed)
    simulated_routed = Simulator(routed, functions, options.bits, options.seed)
    for net in list(after.driver) + list(after.loads):
        simulated_after.net(net)
    for net in list(routed.driver) + list(routed.loads):
        simulated_routed.net(net)
    print("eco-cones: both netlists simulated", flush=True)

    # Signatures worth reusing: a net that is almost constant on random
    # words may differ from its twin only where the words never reach
    least = options.bits // 256
    def telling(value):
        ones = bin(value).count("1")
        return least <= ones <= options.bits - least

    routed_by_value = {}
    for net, value in simulated_routed.values.items():
        driver = routed.driver.get(net)
        if driver is None or not telling(value) or net.startswith("clknet"):
            continue
        if driver[0] != "PORT":
            cell = routed.cells[driver[0]]
            if "dlygate" in cell or "clkbuf" in cell or routed.is_sequential(driver[0]) and driver[1] not in ("Q", "Q_N"):
                continue
        routed_by_value.setdefault(value, []).append(net)

    # Cell locations of the routed layout, to take the nearest of several
    # routed nets of one function: a far one would stretch a routed net
    locations = {}
    in_components = False
    with open(options.def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    locations[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))

    def net_location(net):
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "PORT":
            return None
        return locations.get(driver[0])

    anchor = [None]

    # Leaves that a net reads: a routed net of equal signature stands for a
    # net only with the same leaves, because random words seldom open a rare
    # enable, and a held register would then read like its own next state
    def support(netlist, net, memo):
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        driver = netlist.driver.get(net)
        if driver is None:
            leaves = frozenset([("UNDRIVEN", net)]) if net not in ("1'b0", "1'b1") else frozenset()
        elif driver[0] == "PORT":
            leaves = frozenset([("PORT", driver[1])])
        elif netlist.is_sequential(driver[0]) or (netlist.cells[driver[0]], driver[1]) not in functions:
            leaves = frozenset([("SEQ", register_key(driver[0]))])
        else:
            leaves = frozenset().union(*[support(netlist, input_net, memo)
                                         for input_net in netlist.inputs(driver[0]).values()])
        memo[net] = leaves
        return leaves

    support_after = {}
    support_routed = {}

    def nearest(candidates):
        if anchor[0] is None:
            return min(candidates, key=lambda net: len(routed.loads.get(net, [])))
        def distance(net):
            location = net_location(net)
            if location is None:
                return 10 ** 12
            return abs(location[0] - anchor[0][0]) + abs(location[1] - anchor[0][1])
        return min(candidates, key=distance)

    # Registers by name, with their functional inputs
    # Leave out the routed layout's clock gate clones and spare cells, which
    # synthesis never makes
    def registers(netlist):
        return {register_key(name): name for name in netlist.cells if netlist.is_sequential(name)
                and not re.search(r"_clone\d+$", name) and not name.startswith("spare_")}

    registers_after = registers(after)
    routed_registers = registers(routed)
    added = sorted(key for key in registers_after if key not in routed_registers)
    removed = sorted(key for key in routed_registers if key not in registers_after)
    # Nets of the patched netlist that read an added register: no routed
    # net can stand for them, whatever the random words say
    added_names = {registers_after[key] for key in added}
    reads_added = {}

    def reads_new(net):
        if net in reads_added:
            return reads_added[net]
        reads_added[net] = False
        driver = after.driver.get(net)
        if driver is None or driver[0] == "PORT":
            return False
        name = driver[0]
        if after.is_sequential(name):
            reads_added[net] = name in added_names
        else:
            reads_added[net] = any(reads_new(input_net) for input_net in after.inputs(name).values())
        return reads_added[net]

    changed = {}
    for key, name in registers_after.items():
        if key not in routed_registers:
            continue
        routed_name = routed_registers[key]
        pins = {}
        for pin, net in after.inputs(name).items():
            if pin in ("CLK", "CLK_N", "GATE", "SCE", "SCD"):
                continue
            routed_net = routed.pins[routed_name].get(pin)
            if routed_net is None or simulated_routed.net(routed_net) != simulated_after.net(net) or reads_new(net):
                pins[pin] = net
        if pins:
            changed[key] = pins
    # Registers of the patched units get a second look on fresh words, since
    # a change behind a rare enable can hide from the first
    second_after = Simulator(after, functions, 4 * options.bits, options.seed + 100)
    second_routed = Simulator(routed, functions, 4 * options.bits, options.seed + 100)
    for key, name in registers_after.items():
        if key in changed or key not in routed_registers or not key.startswith(tuple(options.units)):
            continue
        routed_name = routed_registers[key]
        for pin, net in after.inputs(name).items():
            if pin in ("CLK", "CLK_N", "GATE", "SCE", "SCD"):
                continue
            routed_net = routed.pins[routed_name].get(pin)
            if routed_net is not None and second_routed.net(routed_net) != second_after.net(net):
                changed.setdefault(key, {})[pin] = net
    # A change behind a rare condition can hide from every word: the
    # run_start term of the dwell's frame mark reaches pixel_done only
    # through a full pixel count. The equivalence proof of the edits names
    # such registers, and they are given here.
    for key in options.changed:
        if key not in registers_after or key not in routed_registers:
            sys.exit(f"eco-cones: ERROR no register {key} to take as changed")
        if key in changed:
            print(f"eco-cones: {key} is found changed without being named")
            continue
        name = registers_after[key]
        for pin, net in after.inputs(name).items():
            if pin not in ("CLK", "CLK_N", "GATE", "SCE", "SCD", "RESET_B", "SET_B"):
                changed.setdefault(key, {})[pin] = net
        print(f"eco-cones: {key} taken as changed, as named")

    outputs_changed = sorted(port for port, direction in after.ports.items() if direction == "output"
                             and not port.startswith("scan_out")
                             and simulated_after.net(port) != simulated_routed.net(port))
    print(f"eco-cones: {len(added)} registers added, {len(changed)} changed, {len(removed)} removed, "
          f"{len(outputs_changed)} outputs changed", flush=True)
    for key in sorted(changed):
        print(f"eco-cones: changed {key} on {' '.join(sorted(changed[key]))}")
    for key in added:
        print(f"eco-cones: added {key}")
    if removed or outputs_changed:
        for key in removed:
            print(f"eco-cones: ERROR register {key} is gone")
        for port in outputs_changed:
            print(f"eco-cones: ERROR output {port} changed")
        sys.exit(1)

    # Walk back from each changed input, reusing every routed net of the same function
    created = {}
    new_registers = {}
    references = {}
    resolved = {}
    reused = set()

    def reference_register(key):
        base, _, index = key.rpartition("[")
        candidates = []
        for other in routed_registers:
            other_base, _, other_index = other.rpartition("[")
            if other_base == base and other_index.rstrip("]").isdigit():
                candidates.append((int(other_index.rstrip("]")), other))
        if not candidates:
            sys.exit(f"eco-cones: ERROR no register beside {key} to take its clock from")
        return routed_registers[max(candidates)[1]]

    def resolved_from_after(net):
        return net in after.driver or net in after.loads

    def resolve(net):
        if net in resolved:
            return resolved[net]
        candidates = None if reads_new(net) else routed_by_value.get(simulated_after.net(net))
        if candidates:
            leaves = support(after, net, support_after)
            candidates = [candidate for candidate in candidates
                          if support(routed, candidate, support_routed) == leaves and (net, candidate) not in banned]
        if candidates:
            match = nearest(candidates)
            resolved[net] = ("db", match)
            reused.add(match)
            return resolved[net]
        driver = after.driver.get(net)
        if net in ("1'b0", "1'b1") or driver is None:
            sys.exit(f"eco-cones: ERROR constant or undriven net {net} in a changed cone")
        if driver[0] == "PORT":
            resolved[net] = ("db", driver[1])
            return resolved[net]
        name, pin = driver
        resolved[net] = ("new", "eco_net_" + re.sub(r"\W", "_", net).strip("_"))
        if after.is_sequential(name):
            key = register_key(name)
            if key in routed_registers:
                resolved[net] = ("db", routed.pins[routed_registers[key]][pin])
            else:
                add_register(key)
            return resolved[net]
        created[name] = None
        created[name] = {input_pin: resolve(input_net) for input_pin, input_net in after.inputs(name).items()}
        return resolved[net]

    def add_register(key):
        if key in new_registers:
            return
        name = registers_after[key]
        new_registers[key] = None
        reference = reference_register(key)
        references[key] = reference
        reference_after = registers_after.get(register_key(reference))
        connections = {}
        for pin, net in after.inputs(name).items():
            same_net = reference_after is not None and after.pins[reference_after].get(pin) == net
            if pin in ("CLK", "CLK_N") or (pin in ("RESET_B", "SET_B") and same_net):
                if not same_net:
                    sys.exit(f"eco-cones: ERROR {key} and {reference} differ on {pin}")
                connections[pin] = ("db", routed.pins[reference][pin])
            else:
                connections[pin] = resolve(net)
        new_registers[key] = connections

    # Check every reused net on fresh words, denser and longer, and resolve
    # again without the pairs that differ there
    checkers = [(Simulator(after, functions, 4 * options.bits, options.seed + round_number),
                 Simulator(routed, functions, 4 * options.bits, options.seed + round_number))
                for round_number in range(1, 5)]
    banned = set()
    for attempt in range(20):
        for table in (created, new_registers, references, resolved):
            table.clear()
        reused.clear()
        for key in added:
            anchor[0] = locations.get(reference_register(key))
            add_register(key)
        rewired = {}
        for key, pins in sorted(changed.items()):
            routed_name = routed_registers[key]
            anchor[0] = locations.get(routed_name)
            for pin, net in pins.items():
                rewired[(routed_name, pin)] = resolve(net)
        wrong = {(net, target) for net, (kind, target) in resolved.items() if kind == "db"
                 and resolved_from_after(net)
                 and any(checker_after.net(net) != checker_routed.net(target) for checker_after, checker_routed in checkers)}
        print(f"eco-cones: attempt {attempt + 1}, {len(wrong)} reused nets differ on fresh words", flush=True)
        if not wrong:
            break
        banned |= wrong
    else:
        sys.exit("eco-cones: ERROR reused nets still differ after 20 attempts")

    # Edit list for the router
    def reference_text(item):
        kind, net = item
        return "{%s {%s}}" % (kind, net)

    def output_text(name, master):
        return " ".join(f"{pin} {reference_text(resolved[net])}" for pin, net in sorted(after.pins[name].items())
                        if pin.split("[")[0] in outputs.get(master, set()) and net in resolved
                        and resolved[net][0] == "new")

    with open(options.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py: edits of the functional ECO\n")
        for name in sorted(created):
            master = after.cells[name]
            connections = " ".join(f"{pin} {reference_text(item)}" for pin, item in sorted(created[name].items()))
            handle.write(f"eco_cell {{eco_{name.strip('_')}}} {master} {{{connections}}} {{{output_text(name, master)}}}\n")
        for key in sorted(new_registers):
            name = registers_after[key]
            master = after.cells[name]
            connections = " ".join(f"{pin} {reference_text(item)}" for pin, item in sorted(new_registers[key].items()))
            escaped = name.replace("[", "\\[").replace("]", "\\]")
            handle.write(f"eco_register {{{escaped}}} {master} {{{references[key]}}} {{{connections}}} "
                         f"{{{output_text(name, master)}}}\n")
        for (routed_name, pin), item in sorted(rewired.items()):
            handle.write(f"eco_rewire {{{routed_name}}} {pin} {reference_text(item)}\n")

    with open(options.report + ".pairs", "w") as handle:
        for net, (kind, target) in sorted(resolved.items()):
            if kind == "db":
                handle.write(f"{net}\t{target}\n")

    with open(options.report, "w") as handle:
        handle.write(f"registers added\t{len(added)}\n")
        handle.write(f"registers changed\t{len(changed)}\n")
        handle.write(f"gates created\t{len(created)}\n")
        handle.write(f"routed nets reused\t{len(reused)}\n")
        handle.write(f"pins rewired\t{len(rewired)}\n")
        for key in added:
            handle.write(f"added\t{key}\tclock from {references[key]}\n")
        for key in sorted(changed):
            handle.write(f"changed\t{key}\t{' '.join(sorted(changed[key]))}\n")
        cells = collections.Counter(function(after.cells[name]) for name in created)
        for cell, count in sorted(cells.items()):
            handle.write(f"cell\t{cell}\t{count}\n")
    print(f"eco-cones: {len(created)} gates and {len(new_registers)} registers to create, "
          f"{len(rewired)} register pins to rewire, {len(reused)} routed nets reused", flush=True)


if __name__ == "__main__":
    main()
