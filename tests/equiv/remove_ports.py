#!/usr/bin/env python3
"""Copy a flat gate-level netlist with some output ports turned into wires."""

import re
import sys


def remove_ports(text, ports):
    header_end = text.index(");") + 2
    header = text[:header_end]
    body = text[header_end:]

    # Drop the names from the port list
    for port in ports:
        header, count = re.subn(r"(\s*,\s*\\?%s\b(?=\s*[,)]))|(\\?%s\s*,\s*)" % (port, port), "", header, count=1)
        if count != 1:
            header, count = re.subn(r"\\?%s\b" % port, "", header, count=1)
        if count != 1:
            raise SystemExit(f"remove_ports: {port} is not in the port list")

    # Keep each port's net as a wire, so its drivers stay connected
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?\\?%s\s*;)" % port, re.MULTILINE)
        body, count = pattern.subn(r"\1wire\2", body, count=1)
        if count != 1:
            raise SystemExit(f"remove_ports: no output declaration of {port}")
    return header + body


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: remove_ports.py INPUT.v OUTPUT.v PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    if len(re.findall(r"^\s*module\s", text, re.MULTILINE)) != 1:
        raise SystemExit("remove_ports: the netlist must hold exactly one module")
    text = remove_ports(text, ports)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"remove_ports: {', '.join(ports)} taken off {source}")


if __name__ == "__main__":
    main()
