#!/usr/bin/env python3
"""Scan chain faults in a netlist copy"""

import re
import sys

from chains import read_table, verilog_name

SCAN_DATA = re.compile(r"\.SCD\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def instance_span(text, instance):
    name = verilog_name(instance).strip()
    match = re.search(r"^\s*sky130_fd_sc_hd__sdf\w+\s+" + re.escape(name) + r"\s*\(", text, re.M)
    if not match:
        sys.exit(f"fault: {instance} is not a scan flop of the netlist")
    return match.start(), text.index(");", match.end())


def scan_data(text, instance):
    start, end = instance_span(text, instance)
    match = SCAN_DATA.search(text, start, end)
    if not match:
        sys.exit(f"fault: {instance} has no SCD connection")
    return match.group(1).strip()


def connect(text, instance, net):
    start, end = instance_span(text, instance)
    match = SCAN_DATA.search(text, start, end)
    return text[:match.start()] + f".SCD({net} )" + text[match.end():]


def main():
    if len(sys.argv) != 7 or sys.argv[3] not in ("misorder", "cut"):
        sys.exit("usage: fault.py NETLIST TABLE misorder|cut CHAIN POSITION OUTPUT")
    netlist, table, kind, chain, position, output = sys.argv[1:]
    flops = read_table(table)[int(chain)]["flops"]
    position = int(position)
    if position + 2 >= len(flops):
        sys.exit(f"fault: chain {chain} has only {len(flops)} flops")
    text = open(netlist).read()

    if kind == "misorder":
        # Rewire A B C D into A C B D, so the chain keeps its length
        first, second, third = flops[position:position + 3]
        into_first = scan_data(text, first)
        from_first = scan_data(text, second)
        from_second = scan_data(text, third)
        text = connect(text, second, into_first)
        text = connect(text, first, from_second)
        text = connect(text, third, from_first)
        print(f"fault: chain {chain} positions {position} and {position + 1} swapped "
              f"({first}, {second})")
    else:
        text = connect(text, flops[position], "1'b0")
        print(f"fault: chain {chain} cut at position {position} ({flops[position]})")

    with open(output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
