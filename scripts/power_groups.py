#!/usr/bin/env python3
"""Power of a sign-off power check by group"""

import argparse
import csv
import fnmatch
import json
import math
import os
import re
import sys
import tomllib

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
GROUPS = ("SRAM clock pins", "SRAM allowance", "registers", "clock tree", "other logic")
FIGURES = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw")
TOLERANCE_MW = 0.1

# Flops, latches and clock gates of the sky130 libraries (dlygate cells are delay buffers)
STORAGE = re.compile(r"__s?e?d(f|l[^y])")


def fail(message):
    print(f"power_groups: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        value = math.nan
    if not math.isfinite(value):
        fail(f"{where}: non-numeric value '{text}'")
    return value


def read_text(path):
    try:
        with open(path, newline="") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


def read_report(path):
    try:
        figures = json.loads(read_text(path))["figures"]
    except (ValueError, KeyError, TypeError):
        fail(f"{path}: no 'figures' object")
    values = {}
    for name in FIGURES:
        if name not in figures:
            fail(f"{path}: figure {name} is missing")
        values[name] = number(figures[name], f"{path}: {name}")
    return values


def read_groups(path):
    text = read_text(path)
    clock = set()
    sequential = set()
    finished = False
    for line_number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if fields[:2] == ["GROUP", "clock"] and len(fields) == 3:
            clock.add(fields[2])
        elif fields[:2] == ["GROUP", "sequential"] and len(fields) == 3:
            sequential.add(fields[2])
        elif fields[:1] == ["CLOCK"] and len(fields) == 4:
            number(fields[2], f"{path}:{line_number}")
        elif fields == ["SCRIPT", "FINISHED"]:
            finished = True
        else:
            fail(f"{path}:{line_number}: unparsed line '{line[:60]}'")
    if not finished:
        fail(f"{path}: ends before SCRIPT FINISHED")
    return clock, sequential


def read_instances(path):
    text = read_text(path)
    if not text.endswith("\n"):
        fail(f"{path}: truncated, the last line has no newline")
    rows = csv.reader(text.splitlines(), delimiter="\t", quoting=csv.QUOTE_NONE)
    header = next(rows, [])
    for column in COLUMNS:
        if column not in header:
            fail(f"{path}: column {column} is missing")
    name = header.index("instance")
    cell = header.index("cell")
    total = header.index("total_w")
    table = {}
    for line_number, fields in enumerate(rows, 2):
        if len(fields) != len(header):
            fail(f"{path}:{line_number}: unparsed line, {len(fields)} fields for {len(header)} columns")
        for index, field in enumerate(fields):
            if header[index].endswith("_w"):
                number(field, f"{path}:{line_number} {header[index]}")
        if fields[name] in table:
            fail(f"{path}:{line_number}: instance {fields[name]} appears twice")
        table[fields[name]] = (fields[cell], float(fields[total]) * 1e3)
    return table


def read_allowance(path, table, macro):
    # Each macro cell gets the fixed power of the limits' [power] macro_mw table
    try:
        per_cell = tomllib.loads(read_text(path))["power"]["macro_mw"]
    except (tomllib.TOMLDecodeError, KeyError, TypeError):
        fail(f"{path}: no [power] macro_mw table")
    allowance = 0.0
    for cell, _ in table.values():
        if fnmatch.fnmatchcase(cell, macro):
            if cell not in per_cell:
                fail(f"{path}: no macro_mw for {cell}")
            allowance += number(per_cell[cell], f"{path}: macro_mw.{cell}")
    return allowance


def classify(table, clock, sequential, macro, library):
    power = dict.fromkeys(GROUPS, 0.0)
    count = dict.fromkeys(GROUPS, 0)
    for name in sorted((clock | sequential) - table.keys()):
        fail(f"instance {name} of the groups is not in the table")
    for name, (cell, total) in table.items():
        is_macro = fnmatch.fnmatchcase(cell, macro)
        if name in clock:
            group = "clock tree"
        elif name in sequential:
            group = "SRAM clock pins" if is_macro else "registers"
        elif is_macro or STORAGE.search(cell) or not cell.startswith(library):
            fail(f"instance {name} ({cell}) is in no group and is not plain logic")
        else:
            group = "other logic"
        power[group] += total
        count[group] += 1
    return power, count


def main():
    parser = argparse.ArgumentParser(description="Break a power check's total into groups (mW).")
    parser.add_argument("folder", help="the power check's folder, with instances.tsv and clocks.log")
    parser.add_argument("--report", help="the run's report.json (default: FOLDER/../report.json)")
    parser.add_argument("--limits", help="limits file whose [power] macro_mw gives the SRAM allowance")
    parser.add_argument("--macro", default="*sram*", help="cell name pattern of the SRAM macros")
    parser.add_argument("--library", default="sky130_fd_sc_hd__", help="name prefix of the standard cells")
    parser.add_argument("--tsv", help="also write the table to this file")
    arguments = parser.parse_args()

    # Read the check's output
    report = arguments.report or os.path.join(arguments.folder, os.pardir, "report.json")
    figures = read_report(report)
    clock, sequential = read_groups(os.path.join(arguments.folder, "clocks.log"))
    table = read_instances(os.path.join(arguments.folder, "instances.tsv"))
    print(f"read {len(table)} instances, {len(clock)} clock and {len(sequential)} sequential", flush=True)

    # Sort the instances
    power, count = classify(table, clock, sequential, arguments.macro, arguments.library)
    count["SRAM allowance"] = count["SRAM clock pins"]
    if arguments.limits:
        power["SRAM allowance"] = read_allowance(arguments.limits, table, arguments.macro)
    else:
        power["SRAM allowance"] = figures["macro_power_mw"] - power["SRAM clock pins"]
    if power["SRAM allowance"] < -TOLERANCE_MW:
        fail(f"negative SRAM allowance, {power['SRAM allowance']:.3f} mW")

    # Compare with the check's total
    total = sum(power.values())
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"groups sum to {total:.3f} mW, the check's total is {figures['power_mw']:.3f} mW")

    rows = [(group, count[group], power[group]) for group in GROUPS]
    rows.append(("total", len(table), total))
    print(f"{'group':<16} {'instances':>9} {'mW':>9} {'share':>6}")
    for group, instances, value in rows:
        print(f"{group:<16} {instances:>9} {value:>9.3f} {100 * value / total:>5.1f}%")
    print("check's figures: " + ", ".join(f"{name} {figures[name]:.3f}" for name in FIGURES))

    if arguments.tsv:
        with open(arguments.tsv, "w") as handle:
            handle.write("group\tinstances\tpower_mw\n")
            for group, instances, value in rows:
                handle.write(f"{group}\t{instances}\t{value:.6f}\n")
        print(f"wrote {arguments.tsv}")


if __name__ == "__main__":
    main()
