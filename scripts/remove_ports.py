#!/usr/bin/env python3
"""Copies a flat Verilog netlist with some output ports turned into internal wires."""

import re
import sys


def remove_ports(text, ports):
    for port in ports:
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header[1].split(",")]
        if port not in names:
            raise SystemExit(f"remove_ports: no port {port} in the module header")
        kept = ",\n    ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            raise SystemExit(f"remove_ports: no output declaration of {port}")
    return text


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: remove_ports.py NETLIST OUTPUT PORT...")
    with open(sys.argv[1]) as source:
        text = source.read()
    with open(sys.argv[2], "w") as target:
        target.write(remove_ports(text, sys.argv[3:]))


if __name__ == "__main__":
    main()
