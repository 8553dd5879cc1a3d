#!/usr/bin/env python3
"""Bad inputs for the scan and reset checks, to see them fail (doc/verification.rst).

swap-names NETLIST OUT A B          two instances trade names, so two flops trade places
swap-pin-nets NETLIST OUT PIN A B   two instances trade the nets on one pin (SI: chains cross)
undrive NETLIST OUT PORT            the driver of an output port loses it, so the port floats
float-pin NETLIST OUT INSTANCE PIN  an input pin of an instance loses its net (a flop's D: X)
drop-flop CHAINS OUT CHAIN PLACE    a chain file loses the flop at PLACE (1 = next to scan_in)
"""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_tools import escaped, read_chain_file, write_chain_file  # noqa: E402


def instance_pattern(name):
    return re.compile(r"(^\s*\S+\s+)" + re.escape(escaped(name).rstrip()) + r"(\s*\()", re.M)


def swap_names(text, first, second):
    a, b = instance_pattern(first), instance_pattern(second)
    if len(a.findall(text)) != 1 or len(b.findall(text)) != 1:
        raise SystemExit(f"mutate: {first} or {second} is not one instance")
    text = a.sub(lambda m: m.group(1) + "@@FIRST@@" + m.group(2), text)
    text = b.sub(lambda m: m.group(1) + escaped(first).rstrip() + m.group(2), text)
    return text.replace("@@FIRST@@", escaped(second).rstrip())


def instance_span(text, name):
    match = instance_pattern(name).search(text)
    if not match:
        raise SystemExit(f"mutate: no instance {name}")
    end = text.index(";", match.end())
    return match.start(), end


def swap_pin_nets(text, pin, first, second):
    spans = sorted([instance_span(text, first), instance_span(text, second)])
    pattern = re.compile(r"\." + re.escape(pin) + r"\(([^()]*)\)")
    nets = []
    for start, end in spans:
        found = pattern.findall(text[start:end])
        if len(found) != 1:
            raise SystemExit(f"mutate: pin {pin} not found once in an instance")
        nets.append(found[0])
    for (start, end), net in reversed(list(zip(spans, reversed(nets)))):
        body = pattern.sub(lambda m: f".{pin}({net})", text[start:end])
        text = text[:start] + body + text[end:]
    return text


def undrive(text, port):
    pattern = re.compile(r"\.(Y|QN|Q|GCLK|CON|SN|H|L)\(" + re.escape(port) + r"\)")
    text, count = pattern.subn(lambda m: f".{m.group(1)}()", text)
    if count != 1:
        raise SystemExit(f"mutate: {count} drivers of {port}, expected one")
    return text


def float_pin(text, name, pin):
    start, end = instance_span(text, name)
    body, count = re.subn(r"\." + re.escape(pin) + r"\([^()]*\)", f".{pin}()", text[start:end])
    if count != 1:
        raise SystemExit(f"mutate: pin {pin} not found once in {name}")
    return text[:start] + body + text[end:]


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    command, source, target, *rest = sys.argv[1:]
    if command == "drop-flop":
        chains = read_chain_file(source)
        chain, place = int(rest[0]), int(rest[1])
        dropped = chains[chain].pop(place - 1)
        write_chain_file(target, chains)
        print(f"mutate: chain {chain} lost {'/'.join(dropped)} at place {place}")
        return
    text = Path(source).read_text()
    if command == "swap-names":
        text = swap_names(text, rest[0], rest[1])
    elif command == "swap-pin-nets":
        text = swap_pin_nets(text, rest[0], rest[1], rest[2])
    elif command == "float-pin":
        text = float_pin(text, rest[0], rest[1])
    elif command == "undrive":
        text = undrive(text, rest[0])
    else:
        raise SystemExit(__doc__)
    Path(target).write_text(text)
    print(f"mutate: {command} {' '.join(rest)} -> {target}")


if __name__ == "__main__":
    main()
