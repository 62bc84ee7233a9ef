#!/usr/bin/env python3
"""Scan chain include for the shift testbench"""

import re
import sys

CLOCKS = ("clk", "pclk")


def fail(message):
    print(f"scan: bad table: {message}", flush=True)
    sys.exit(1)


def verilog_name(name):
    # The table holds database names, where brackets carry a backslash
    name = re.sub(r"\\(.)", r"\1", name)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    if not lines or lines[0].split("\t") != ["chain", "position", "instance", "clock"]:
        fail(f"{path} lacks the header 'chain position instance clock'")

    chains = {}
    seen = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"line {number} is not 'chain position instance clock'")
        chain, position, instance, clock = int(fields[0]), int(fields[1]), fields[2], fields[3]
        if clock not in CLOCKS:
            fail(f"line {number}: unknown clock {clock}")
        if instance in seen:
            fail(f"line {number}: {instance} stands twice")
        seen.add(instance)
        flops = chains.setdefault(chain, {"clock": clock, "flops": []})
        if flops["clock"] != clock:
            fail(f"line {number}: chain {chain} mixes {flops['clock']} and {clock}")
        if position != len(flops["flops"]):
            fail(f"line {number}: chain {chain} position {position} out of order")
        flops["flops"].append(instance)

    if sorted(chains) != list(range(len(chains))) or not chains:
        fail(f"chains are not numbered from 0 ({sorted(chains)[:4]} ...)")
    return [chains[index] for index in range(len(chains))]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: chains.py TABLE INCLUDE")
    table, include = sys.argv[1:]
    chains = read_table(table)
    longest = max(len(chain["flops"]) for chain in chains)

    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    clocks = ", ".join(str(CLOCKS.index(chain["clock"])) for chain in chains)
    lines = [
        f"// Scan chains of {table}",
        "",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LONGEST = {longest};",
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"localparam bit ON_PCLK [CHAINS] = '{{{clocks}}};",
        "",
        "// Read the flops of a chain in table order",
        "function automatic logic [LONGEST-1:0] chain_state(input int chain);",
        "  logic [LONGEST-1:0] state;",
        "  state = 'x;",
        "  case (chain)",
    ]
    for index, chain in enumerate(chains):
        lines.append(f"    {index}: begin")
        for position, instance in enumerate(chain["flops"]):
            lines.append(f"      state[{position}] = dut.{verilog_name(instance)}.Q;")
        lines.append("    end")
    lines += [
        "    default: ;",
        "  endcase",
        "  return state;",
        "endfunction",
        "",
    ]
    with open(include, "w") as out:
        out.write("\n".join(lines))

    flops = sum(len(chain["flops"]) for chain in chains)
    print(f"scan: {len(chains)} chains, {flops} flops, longest {longest}")


if __name__ == "__main__":
    main()
