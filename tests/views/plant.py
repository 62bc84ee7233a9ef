#!/usr/bin/env python3
"""Copy of one hand-off view with a planted fault"""

import re
import sys


def read(path):
    with open(path) as handle:
        return handle.read()


def read_bytes(path):
    with open(path, "rb") as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def lef_pin(source, target):
    # Move the first signal pin half a micron along its edge
    text = read(source)
    pin = re.search(r"^  PIN (\S+)\n    DIRECTION (INPUT|OUTPUT)", text, re.M)
    if not pin:
        sys.exit("plant: no signal pin in the abstract")
    rect = re.compile(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;").search(text, pin.end())
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    moved = f"RECT  {x0:g} {y0 + 0.5:g} {x1:g} {y1 + 0.5:g} ;"
    write(target, text[:rect.start()] + moved + text[rect.end():])
    print(f"plant: pin {pin.group(1)} moved by 0.5 um")


def lef_met5(source, target):
    # Block met5 over the whole die, straps included
    text = read(source)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    obstruction = text.index("\n  OBS")
    head, tail = text[:obstruction], text[obstruction:]
    tail, count = re.subn(r"(LAYER met5 ;\n)(\s+RECT[^\n]*\n)+",
                          rf"\g<1>     RECT  0 0 {size.group(1)} {size.group(2)} ;\n", tail, count=1)
    if count != 1:
        sys.exit("plant: no met5 obstruction in the abstract")
    write(target, head + tail)
    print("plant: met5 obstructed over the whole die")


def met5_obstruction(text):
    # Span of the met5 rectangles in the obstruction section
    obstruction = text.index("\n  OBS")
    match = re.compile(r"(LAYER met5 ;\n)((?:\s+RECT[^\n]*\n)+)").search(text, obstruction)
    if not match:
        sys.exit("plant: no met5 obstruction in the abstract")
    return match.start(2), match.end(2)


def lef_met5_bands(source, target):
    # Block met5 everywhere but in bands along the straps, as release 1.2 did
    text = read(source)
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
    bands = []
    for net in ("VPWR", "VGND"):
        section = re.search(rf"^  PIN {net}\n(.*?)^  END {net}", text, re.M | re.S)
        if not section:
            sys.exit(f"plant: no pin {net} in the abstract")
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^\n]*\n)+)", section.group(1)):
            if layer == "met5":
                bands += [(float(y0), float(y1)) for y0, y1 in re.findall(r"RECT\s+\S+ (\S+) \S+ (\S+) ;", rects)]
    if not bands:
        sys.exit("plant: no met5 strap in the abstract")
    rows = []
    bottom = 0.0
    for y0, y1 in sorted(bands):
        if y0 > bottom:
            rows.append(f"     RECT  0 {bottom:g} {width:g} {y0:g} ;\n")
        bottom = max(bottom, y1)
    if bottom < height:
        rows.append(f"     RECT  0 {bottom:g} {width:g} {height:g} ;\n")
    start, end = met5_obstruction(text)
    write(target, text[:start] + "".join(rows) + text[end:])
    print(f"plant: met5 obstructed in {len(rows)} rectangles between {len(bands)} straps")


def lef_met5_gap(source, target):
    # Leave one strap's margin open on met5
    text = read(source)
    start, end = met5_obstruction(text)
    rects = text[start:end].splitlines(keepends=True)
    write(target, text[:start] + "".join(rects[1:]) + text[end:])
    print(f"plant: met5 obstruction {rects[0].split(None, 1)[1].strip()} removed")


def gds_label(source, target, name):
    # Delete the label of one pin
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    cell = layout.top_cells()[0]
    removed = 0
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        for shape in list(shapes.each(db.Shapes.STexts)):
            if shape.text_string == name:
                shapes.erase(shape)
                removed += 1
    if removed == 0:
        sys.exit(f"plant: no label {name} in the GDS")
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(target, options)
    print(f"plant: {removed} labels of {name} removed")


def gds_date(source, target):
    # Stamp the library header with a build date
    import struct

    data = bytearray(read_bytes(source))
    # The library header follows the 6-byte HEADER record
    length, kind = struct.unpack(">HH", data[6:10])
    if kind != 0x0102 or length != 28:
        sys.exit("plant: the GDS has no library header after its HEADER record")
    date = struct.pack(">6H", 2026, 12, 24, 19, 46, 58)
    data[10:34] = date + date
    with open(target, "wb") as handle:
        handle.write(data)
    print("plant: library header dated 2026-12-24 19:46:58")


def netlist_cell(source, target):
    # Give one buffer of the netlist with supply pins a larger drive
    text = read(source)
    match = re.search(r"^\s*sky130_fd_sc_hd__buf_2 (\S+)", text, re.M)
    if not match:
        sys.exit("plant: no buf_2 in the netlist")
    start = match.start()
    text = text[:start] + text[start:].replace("sky130_fd_sc_hd__buf_2", "sky130_fd_sc_hd__buf_4", 1)
    write(target, text)
    print(f"plant: {match.group(1)} made a buf_4")


def sdc_source(source, target):
    # Lean on the installed helper again
    text = read(source)
    write(target, "source /opt/signoff/sdc.tcl\n" + text)
    print("plant: the constraints source /opt/signoff/sdc.tcl")


def sdc_delay(source, target, port):
    # Take a nanosecond off one port's late input delay
    text = read(source)
    pattern = re.compile(r"^set_input_delay (\S+) (.* -max .*\[get_ports \{" + re.escape(port) + r"\}\])$", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"plant: no late input delay of {port}")
    value = float(match.group(1)) - 1.0
    text = text[:match.start()] + f"set_input_delay {value:.4f} {match.group(2)}" + text[match.end():]
    write(target, text)
    print(f"plant: late input delay of {port} set to {value:.4f}")


def sdc_reason(source, target):
    # Drop the written reason above the first exception
    lines = read(source).split("\n")
    exceptions = [index for index, line in enumerate(lines)
                  if re.match(r"set_(false_path|max_delay|min_delay|multicycle_path)\b", line)]
    if not exceptions:
        sys.exit("plant: no exception in the constraints")
    first = start = exceptions[0]
    while start > 0 and lines[start - 1].startswith("#"):
        start -= 1
    if start == first:
        sys.exit(f"plant: the exception at line {first + 1} has no reason to drop")
    write(target, "\n".join(lines[:start] + lines[first:]))
    print(f"plant: {first - start} reason lines above the exception at line {first + 1} dropped")


def spef_net(source, target):
    # Drop the parasitics of one net with a driver and at least one load
    with open(source) as reader, open(target, "w") as writer:
        dropped = None
        block = []
        for line in reader:
            if block:
                block.append(line)
                if line.startswith("*END"):
                    loads = sum(1 for entry in block if entry.startswith(("*I ", "*P ")))
                    if dropped is None and loads >= 3:
                        dropped = block[0].split()[1]
                    else:
                        writer.writelines(block)
                    block = []
                continue
            if line.startswith("*D_NET"):
                block = [line]
                continue
            writer.write(line)
    if dropped is None:
        sys.exit("plant: no loaded net in the parasitics")
    print(f"plant: parasitics of net {dropped} dropped")


def lib_arc(source, target, pin, timing_type, shift, related=None):
    # Add to every value of one pin's arcs of a type, or of those of one clock
    lines = read(source).split("\n")
    inside = False
    arc = False
    clock = None
    changed = 0
    for index, line in enumerate(lines):
        if re.match(r'\s*pin\("([^"]+)"\)', line):
            inside = re.match(r'\s*pin\("([^"]+)"\)', line).group(1) == pin
        elif inside and re.match(r"\s*timing\s*\(\)", line):
            arc = False
            clock = None
        elif inside and re.search(r'related_pin\s*:\s*"([^"]+)"', line):
            clock = re.search(r'related_pin\s*:\s*"([^"]+)"', line).group(1)
        elif inside and re.search(r"timing_type\s*:\s*" + timing_type + r"\s*;", line):
            arc = related is None or clock == related
        elif inside and arc and re.search(r'"[-0-9.eE+,]+"', line):
            lines[index] = re.sub(r'"([-0-9.eE+,]+)"',
                                  lambda match: '"' + ",".join(f"{float(value) + shift:g}"
                                                               for value in match.group(1).split(",")) + '"', line)
            changed += 1
    arcs = f"{timing_type} arcs of {pin}" + (f" against {related}" if related else "")
    if changed == 0:
        sys.exit(f"plant: no {arcs}")
    write(target, "\n".join(lines))
    print(f"plant: {changed} table rows of the {arcs} moved by {shift} ns")


def stitch_swap(source, target, chain, position):
    # Trade two neighbours of a chain in the stitch table
    lines = read(source).rstrip("\n").split("\n")
    rows = [index for index, line in enumerate(lines)
            if line.split("\t")[0] == chain and line.split("\t")[1] in (position, str(int(position) + 1))]
    if len(rows) != 2:
        sys.exit(f"plant: chain {chain} has no flops at {position} and after")
    first, second = (lines[row].split("\t") for row in rows)
    first[2], second[2] = second[2], first[2]
    lines[rows[0]], lines[rows[1]] = "\t".join(first), "\t".join(second)
    write(target, "\n".join(lines) + "\n")
    print(f"plant: flops {position} and {int(position) + 1} of chain {chain} swapped")


def stitch_clock(source, target, chain, clock):
    # Put every flop of a chain on another clock in the stitch table
    lines = read(source).rstrip("\n").split("\n")
    changed = 0
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if fields[0] == chain and fields[3] != clock:
            fields[3] = clock
            lines[index] = "\t".join(fields)
            changed += 1
    if changed == 0:
        sys.exit(f"plant: chain {chain} has no flops off {clock}")
    write(target, "\n".join(lines) + "\n")
    print(f"plant: {changed} flops of chain {chain} put on {clock}")


KINDS = {
    "lef_pin": lef_pin, "lef_met5": lef_met5, "lef_met5_bands": lef_met5_bands, "lef_met5_gap": lef_met5_gap,
    "gds_label": gds_label, "netlist_cell": netlist_cell,
    "sdc_source": sdc_source, "sdc_delay": sdc_delay, "sdc_reason": sdc_reason, "spef_net": spef_net,
    "lib_arc": lib_arc, "stitch_swap": stitch_swap, "stitch_clock": stitch_clock, "gds_date": gds_date,
}

if __name__ == "__main__":
    if len(sys.argv) < 4 or sys.argv[1] not in KINDS:
        sys.exit(f"usage: plant.py {'|'.join(KINDS)} SOURCE TARGET [ARGUMENTS]")
    kind, source, target, *arguments = sys.argv[1:]
    if kind == "lib_arc":
        arguments[2] = float(arguments[2])
    KINDS[kind](source, target, *arguments)
