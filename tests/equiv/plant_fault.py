#!/usr/bin/env python3
"""Copy a flat gate-level netlist with one logic gate's function changed, or one clock gate's enable inverted."""

import re
import sys
from collections import deque

# Cells of the kit whose pins match, with another function
SWAPS = {
    "and2": "or2", "or2": "and2", "nand2": "nor2", "nor2": "nand2",
    "and3": "or3", "or3": "and3", "nand3": "nor3", "nor3": "nand3",
    "xor2": "xnor2", "xnor2": "xor2",
    "a21o": "o21a", "o21a": "a21o", "a21oi": "o21ai", "o21ai": "a21oi",
    "a22o": "o22a", "o22a": "a22o", "a22oi": "o22ai", "o22ai": "a22oi",
    "a31o": "o31a", "o31a": "a31o", "a31oi": "o31ai", "o31ai": "a31oi",
    "a211o": "o211a", "o211a": "a211o", "a211oi": "o211ai", "o211ai": "a211oi",
}
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.DOTALL)
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}


def invert_enable(text, name, pins, offset):
    """Put an inverter in front of the GATE pin of the clock gate at offset."""
    enable = pins["GATE"]
    spelled = enable + " " if enable.startswith("\\") else enable
    end = text.index(");", offset) + 2
    body, count = re.subn(r"\.GATE\(\s*%s\s*\)" % re.escape(enable), ".GATE(planted_enable)", text[offset:end])
    if count != 1:
        raise SystemExit(f"plant_fault: no GATE pin on {name}")
    text = text[:offset] + body + text[end:]
    header_end = text.index(");") + 2
    text = text[:header_end] + "\n  wire planted_enable;" + text[header_end:]
    closing = text.rindex("endmodule")
    inverter = f"  sky130_fd_sc_hd__inv_1 planted_fault (.A({spelled}), .Y(planted_enable));\n"
    return text[:closing] + inverter + text[closing:]


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: plant_fault.py INPUT.v OUTPUT.v FLOP_NAME_START|CLOCK_GATE_NAME")
    source, target, register = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    # Index every instance and the driver of every net
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2)
        pins = dict(PIN.findall(match.group(3)))
        instances[name] = (cell, pins, match.start(1))
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                drivers[net] = name
    print(f"plant_fault: {len(instances)} instances read from {source}")

    # Invert the enable of a clock gate named in full
    gate = instances.get(register) or instances.get("\\" + register)
    if gate is not None and "GATE" in gate[1]:
        text = invert_enable(text, register, gate[1], gate[2])
        with open(target, "w") as handle:
            handle.write(text)
        print(f"plant_fault: the enable of {register} ({gate[0]}) inverted")
        return

    # Search the flop's input cone, nearest first, through buffers, for a gate with a swap
    found = sorted(name for name, (cell, pins, offset) in instances.items()
                   if name.lstrip("\\").startswith(register) and "D" in pins)
    if not found:
        raise SystemExit(f"plant_fault: no flop named {register}")
    flop = found[0].lstrip("\\")
    queue = deque([instances[found[0]][1]["D"]])
    seen = set(queue)
    gate = None
    while queue and gate is None:
        net = queue.popleft()
        if net not in drivers:
            continue
        name = drivers[net]
        cell, pins, offset = instances[name]
        match = re.match(r"^(sky130_fd_sc_hd__)(\w+?)_(\d+)$", cell)
        if "CLK" in pins or not match:
            continue
        if match.group(2) in SWAPS and match.group(3) != "0":
            gate = name
            break
        for pin, source in pins.items():
            if pin not in OUTPUTS and source not in seen:
                seen.add(source)
                queue.append(source)
    if gate is None:
        raise SystemExit(f"plant_fault: no gate with a swap before {flop}")
    faulty = f"{match.group(1)}{SWAPS[match.group(2)]}_{match.group(3)}"

    # Change that one cell name in place
    text = text[:offset] + faulty + text[offset + len(cell):]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"plant_fault: {gate} before {flop} changed from {cell} to {faulty}")


if __name__ == "__main__":
    main()
