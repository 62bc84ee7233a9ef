#!/usr/bin/env python3
"""Copy a flat netlist with each clock gate's clones folded back into the gate.

The layout clones every clock gate at each trunk site where its registers
stand (flow/clock.tcl): a clone NAME_cloneN has the master of gate NAME, the
same enable and test enable nets, and a clock input reached from the same
clock port through buffers and pairs of inverters. The RTL has one gate, so
the proof pairs the gate's latch with the RTL's and finds no partner for the
clones' latches. This copy drives the clones' loads from the gate itself and
leaves the clones out. It refuses a clone whose gate is missing, whose master,
enable or test enable differ from the gate's, or whose clock does not come
from the gate's clock port with the same polarity, so that a faulty clone is
not folded away.
"""

import re
import sys

CELL = "sky130_fd_sc_hd__"
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\n?", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.DOTALL)
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}
BUFFER = re.compile(r"^%s(buf|clkbuf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$" % CELL)
INVERTER = re.compile(r"^%s(inv|clkinv)_\d+$" % CELL)
GATE = re.compile(r"^%ss?dlclkp_\d+$" % CELL)
CLONE = re.compile(r"^(.*)_clone\d+$")
SUPPLIES = {"VPWR", "VGND", "VPB", "VNB"}


def plain(name):
    """A name without the escape and its closing space."""
    return name[1:] if name.startswith("\\") else name


def read_instances(text):
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2)
        pins = dict(PIN.findall(match.group(3)))
        instances[plain(name)] = (cell, pins, match.start(), match.end())
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                drivers[net] = plain(name)
    return instances, drivers


def source(net, instances, drivers):
    """The net that a pin comes from through buffers and inverters, whether it arrives inverted, and the cell met there."""
    inverted = False
    seen = 0
    while net in drivers:
        cell, pins, _, _ = instances[drivers[net]]
        if BUFFER.match(cell):
            net = pins["A"]
        elif INVERTER.match(cell):
            net = pins["A"]
            inverted = not inverted
        else:
            return net, inverted, cell
        seen += 1
        if seen > 10000:
            return net, inverted, "loop"
    return net, inverted, None


def net_pattern(net):
    """A net as it stands in a pin connection."""
    if net.startswith("\\"):
        return re.compile(re.escape(net) + r"(?=\s)")
    return re.compile(r"(?<![\w\\$.\[])" + re.escape(net) + r"(?![\w$\[])")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: merge_gate_clones.py NETLIST OUT")
    with open(sys.argv[1]) as netlist:
        text = netlist.read()
    instances, drivers = read_instances(text)

    errors = []
    merges = []
    for name, (cell, pins, start, end) in instances.items():
        match = CLONE.match(name)
        if not GATE.match(cell) or not match:
            continue
        gate = match.group(1)
        if gate not in instances:
            errors.append(f"clone {name} has no gate {gate}")
            continue
        gate_cell, gate_pins, _, _ = instances[gate]
        if gate_cell != cell:
            errors.append(f"clone {name} is a {cell}, its gate a {gate_cell}")
        # Repair buffers the enable and test enable nets, so each input is
        # compared at the source that its buffers and inverters lead to
        for pin in sorted(set(pins) | set(gate_pins)):
            if pin == "GCLK" or pin in SUPPLIES:
                continue
            clone_source = source(pins.get(pin, ""), instances, drivers)
            gate_source = source(gate_pins.get(pin, ""), instances, drivers)
            if pin == "CLK" and (clone_source[2] is not None or gate_source[2] is not None):
                errors.append(f"clone {name} or its gate takes its clock from a {clone_source[2] or gate_source[2]}")
            elif clone_source[:2] != gate_source[:2]:
                errors.append(f"clone {name} has {pin} from {clone_source[0]} (inverted {clone_source[1]}), "
                              f"its gate from {gate_source[0]} (inverted {gate_source[1]})")
        if not pins.get("GCLK") or not gate_pins.get("GCLK"):
            errors.append(f"clone {name} or its gate drives no net")
            continue
        merges.append((name, start, end, pins["GCLK"], gate_pins["GCLK"]))

    if errors:
        for error in errors[:20]:
            print(f"merge-clones: {error}")
        print(f"merge-clones: FAIL, {len(errors)} faults in {len(merges) + len(errors)} clones")
        sys.exit(1)

    # Leave the clones out, then move their loads to the gates' nets
    for name, start, end, _, _ in sorted(merges, key=lambda entry: -entry[1]):
        text = text[:start] + text[end:]
    declared = re.compile(r"^\s*wire\s+(\\\S+|\w+)\s*;\n", re.MULTILINE)
    gone = {plain(clone_net) for _, _, _, clone_net, _ in merges}
    text = declared.sub(lambda match: "" if plain(match.group(1)) in gone else match.group(0), text)
    for _, _, _, clone_net, gate_net in merges:
        text = net_pattern(clone_net).sub(lambda _: gate_net, text)
    with open(sys.argv[2], "w") as target:
        target.write(text)
    gates = len({CLONE.match(name).group(1) for name, _, _, _, _ in merges})
    print(f"merge-clones: {len(merges)} clones of {gates} gates folded into their gates")


if __name__ == "__main__":
    main()
