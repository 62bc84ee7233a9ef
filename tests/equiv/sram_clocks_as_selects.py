#!/usr/bin/env python3
"""Copy a flat netlist with every gated or tied SRAM clock pin written as a deselect."""

import re
import sys

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
CELL = "sky130_fd_sc_hd__"
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.DOTALL)
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}
BUFFER = re.compile(r"^%s(buf|clkbuf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$" % CELL)
INVERTER = re.compile(r"^%s(inv|clkinv)_\d+$" % CELL)
GATE = re.compile(r"^%ss?dlclkp_\d+$" % CELL)
LOW = {"1'b0", "1'h0"}
HIGH = {"1'b1", "1'h1"}


def spell(net):
    """An escaped name needs the space that ends it."""
    return net + " " if net.startswith("\\") else net


def read_instances(text):
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2)
        pins = dict(PIN.findall(match.group(3)))
        instances[name] = (cell, pins, match.start(), match.end())
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                drivers[net] = name
    return instances, drivers


def trace_clock(net, instances, drivers):
    """Follow a clock pin's net back through buffers and inverter pairs: ('gate', name), ('low', None) or ('free', net)."""
    inverted = False
    start = net
    while True:
        if net in LOW or net in HIGH:
            return ("low", None) if (net in LOW) != inverted else ("free", start)
        if net not in drivers:
            return "free", start
        cell, pins, _, _ = instances[drivers[net]]
        if BUFFER.match(cell):
            net = pins["A"]
        elif INVERTER.match(cell):
            net = pins["A"]
            inverted = not inverted
        elif GATE.match(cell) and not inverted:
            return "gate", drivers[net]
        elif cell == CELL + "conb_1" and net in (pins.get("LO"), pins.get("HI")):
            return ("low", None) if (pins.get("LO") == net) != inverted else ("free", start)
        else:
            return "free", start


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: sram_clocks_as_selects.py INPUT.v OUTPUT.v")
    source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    if len(re.findall(r"^\s*module\s", text, re.MULTILINE)) != 1:
        raise SystemExit("sram_clocks_as_selects: the netlist must hold exactly one module")
    instances, drivers = read_instances(text)
    macros = sorted(name for name, (cell, pins, start, end) in instances.items() if cell == SRAM)
    print(f"sram_clocks_as_selects: {len(instances)} instances and {len(macros)} macros read from {source}")

    # Decide each macro's clock and select pins
    edits = {}
    added = []
    wires = []
    counts = {"gate": 0, "low": 0, "free": 0}
    for macro in macros:
        cell, pins, start, end = instances[macro]
        traced = {port: trace_clock(pins[f"clk{port}"], instances, drivers) for port in (0, 1)}
        free_clock = None
        for port in (0, 1):
            kind, value = traced[port]
            if kind == "gate":
                free_clock = instances[value][1]["CLK"]
            elif kind == "free":
                free_clock = pins[f"clk{port}"]
            if free_clock is not None:
                break
        if free_clock is None:
            raise SystemExit(f"sram_clocks_as_selects: no port of {macro} has a clock")
        label = re.sub(r"\W", "_", macro.lstrip("\\"))
        changes = {}
        notes = []
        for port in (0, 1):
            kind, value = traced[port]
            counts[kind] += 1
            if kind == "free":
                continue
            changes[f"clk{port}"] = free_clock
            if kind == "low":
                # A clock held low gives no edge, as an edge with the port deselected does
                changes[f"csb{port}"] = "1'b1"
                notes.append(f"clk{port} held low")
                continue

            # An edge that the gate stops is written as an edge with the port deselected
            gate_pins = instances[value][1]
            closed = f"eqv_{label}_closed{port}"
            select = f"eqv_{label}_csb{port}"
            scan = gate_pins.get("SCE", "1'b0")
            wires += [closed, select]
            added.append(f"  {CELL}nor2_1 eqv_{label}_gate{port} (.A({spell(gate_pins['GATE'])}), .B({spell(scan)}), .Y({closed}));")
            added.append(f"  {CELL}or2_1 eqv_{label}_select{port} (.A({spell(pins[f'csb{port}'])}), .B({closed}), .X({select}));")
            changes[f"csb{port}"] = select
            notes.append(f"clk{port} gated by {value.lstrip(chr(92))}")
        if changes:
            edits[macro] = changes
            print(f"sram_clocks_as_selects: {macro.lstrip(chr(92))}: {', '.join(notes)}")

    # Rewrite the pins of the changed macros, last first, so that offsets hold
    for macro in sorted(edits, key=lambda name: instances[name][2], reverse=True):
        cell, pins, start, end = instances[macro]
        body = text[start:end]
        for pin, net in edits[macro].items():
            body, count = re.subn(r"\.%s\(\s*%s\s*\)" % (pin, re.escape(pins[pin])), f".{pin}({spell(net)})", body)
            if count != 1:
                raise SystemExit(f"sram_clocks_as_selects: pin {pin} of {macro} not found")
        text = text[:start] + body + text[end:]

    # Declare the new nets after the port list and add the new cells at the end
    header_end = text.index(");") + 2
    declarations = "".join(f"\n  wire {wire};" for wire in wires)
    text = text[:header_end] + declarations + text[header_end:]
    closing = text.rindex("endmodule")
    text = text[:closing] + "".join(line + "\n" for line in added) + text[closing:]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"sram_clocks_as_selects: {counts['gate']} gated, {counts['low']} held low and {counts['free']} free clock pins, "
          f"written to {target}")


if __name__ == "__main__":
    main()
