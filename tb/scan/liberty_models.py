#!/usr/bin/env python3
"""Verilog models of standard cells, written from their Liberty functions at run time.

Reads the installed Liberty files (plain or gzip) and writes one module a cell for the
cells that the given netlists instantiate and do not define themselves:

- a pin with ``function`` becomes a continuous assignment;
- an ``ff`` group becomes an edge-triggered register with its ``next_state``, and its
  ``clear`` and ``preset`` as asynchronous overrides (``clear_preset_var1`` when both act);
- a ``latch`` group becomes a level-sensitive register;
- an integrated clock gate (``clock_gating_integrated_cell : latch_posedge_precontrol``)
  gets the model below, a latch open while CLK is low on ENA | SE and GCLK = CLK & latch.
  The script checks the model against the cell's statetable first.

Every model is plain Verilog-2001 that both two-state and four-state simulators read.
Unknown inputs of a register's clear or preset give an unknown state. A cell that is
neither of the above, a function the parser does not understand, or a cell that no
Liberty file has stops the script with an error.

    liberty_models.py --out models.v --netlist a.v [--netlist b.v] [--extra model.sv] LIB...
"""

import argparse
import gzip
import json
import re
import sys
from pathlib import Path


class ModelError(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty reading

TOKEN = re.compile(
    r'(?P<open>\{)|(?P<close>\})'
    r'|(?P<group>\b(?P<gname>cell|pin|ff|latch|statetable|bus|bundle)\s*\((?P<gargs>[^)]*)\)\s*\{)'
    r'|(?P<attr>\b(?P<aname>function|state_function|direction|clocked_on|next_state|clear|preset'
    r'|clear_preset_var1|clear_preset_var2|data_in|enable|internal_node'
    r'|clock_gating_integrated_cell|table)\s*:\s*(?P<avalue>"(?:[^"\\]|\\.)*"|[^;\n]*)\s*;)',
    re.S)
CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', re.M)


def read_text(path):
    data = Path(path).read_bytes()
    if data[:2] == b"\x1f\x8b":
        data = gzip.decompress(data)
    return data.decode("latin-1")


def unquote(value):
    value = value.strip()
    if value.startswith('"') and value.endswith('"'):
        value = value[1:-1]
    return value.replace("\\\n", " ").replace("\\", " ").strip()


def parse_cell(name, text):
    """Pins, registers and gate attribute of one cell's text."""
    cell = {"name": name, "pins": {}, "ff": [], "latch": [], "statetable": [], "icg": None}
    stack = []          # one entry a brace: the group record, or None for groups we skip
    for match in TOKEN.finditer(text):
        if match.group("group"):
            gname = match.group("gname")
            args = [a.strip().strip('"') for a in match.group("gargs").split(",")]
            record = None
            if gname == "cell" and not stack:
                record = cell
            elif stack and stack[-1] is cell:
                if gname == "pin":
                    record = {"kind": "pin", "name": args[0]}
                    cell["pins"][args[0]] = record
                elif gname in ("ff", "latch", "statetable"):
                    record = {"kind": gname, "vars": args}
                    cell[gname].append(record)
                elif gname in ("bus", "bundle"):
                    raise ModelError(f"{name}: {gname} groups are not supported")
            stack.append(record)
        elif match.group("open"):
            stack.append(None)
        elif match.group("close"):
            if not stack:
                raise ModelError(f"{name}: unbalanced braces")
            stack.pop()
            if not stack:
                break
        elif match.group("attr"):
            owner = stack[-1] if stack else None
            if owner is None:
                continue
            aname = match.group("aname")
            value = unquote(match.group("avalue"))
            if owner is cell:
                if aname == "clock_gating_integrated_cell":
                    cell["icg"] = value
            else:
                owner.setdefault(aname, value)
    return cell


def read_cells(libraries, wanted):
    """Cell records for the wanted names, the first Liberty that has a cell winning."""
    found = {}
    for path in libraries:
        text = read_text(path)
        starts = [(m.start(), m.group(1)) for m in CELL_START.finditer(text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in found:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            found[name] = parse_cell(name, text[start:end])
            found[name]["library"] = str(path)
    return found


# ---------------------------------------------------------------------------
# Boolean functions: inversion first, then XOR, then AND, then OR

FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_]*)|(?P<const>[01])|(?P<op>[!'()*&+|^]))")


def parse_function(text):
    """Expression tree of a Liberty function: ('var', n) ('const', v) ('not', e) ('and'|'or'|'xor', a, b)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise ModelError(f"cannot read function {text!r} at {text[position:]!r}")
        position = match.end()
        if match.group("name"):
            tokens.append(("name", match.group("name")))
        elif match.group("const"):
            tokens.append(("const", int(match.group("const"))))
        else:
            tokens.append(("op", match.group("op")))
    tokens.append(("end", None))
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_operand(token):
        return token[0] in ("name", "const") or token == ("op", "(") or token == ("op", "!")

    def parse_or():
        node = parse_and()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while True:
            if peek() in (("op", "*"), ("op", "&")):
                take()
                node = ("and", node, parse_xor())
            elif starts_operand(peek()):       # a space between operands is an AND
                node = ("and", node, parse_xor())
            else:
                return node

    def parse_xor():
        node = parse_unary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == ("op", "!"):
            take()
            return ("not", parse_unary())
        node = parse_primary()
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def parse_primary():
        token = take()
        if token[0] == "name":
            return ("var", token[1])
        if token[0] == "const":
            return ("const", token[1])
        if token == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise ModelError(f"unbalanced parentheses in {text!r}")
            return node
        raise ModelError(f"unexpected {token[1]!r} in {text!r}")

    tree = parse_or()
    if peek()[0] != "end":
        raise ModelError(f"trailing text in {text!r}")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


def verilog(tree, names):
    kind = tree[0]
    if kind == "var":
        if tree[1] not in names:
            raise ModelError(f"function names {tree[1]}, which is no pin or state of the cell")
        return names[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog(tree[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(tree[1], names)} {operator} {verilog(tree[2], names)})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    a, b = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": a & b, "or": a | b, "xor": a ^ b}[kind]


# ---------------------------------------------------------------------------
# Models

def icg_model(cell):
    """The clock gate: checks the pins and statetable, then writes the latch model."""
    name = cell["name"]
    pins = cell["pins"]
    if cell["icg"] != "latch_posedge_precontrol":
        raise ModelError(f"{name}: clock gate kind {cell['icg']!r} has no model")
    for pin, direction in (("CLK", "input"), ("ENA", "input"), ("SE", "input"), ("GCLK", "output")):
        if pins.get(pin, {}).get("direction") != direction:
            raise ModelError(f"{name}: expected {direction} pin {pin}")
    extra = [p for p, r in pins.items() if r.get("direction") in ("input", "output")
             and p not in ("CLK", "ENA", "SE", "GCLK")]
    if extra:
        raise ModelError(f"{name}: unexpected pins {extra}")
    # The statetable, where given, must say: CLK low passes ENA | SE, CLK high holds.
    for table in cell["statetable"]:
        inputs = table["vars"][0].split()
        rows = [row.strip() for row in table.get("table", "").split(",") if row.strip()]
        if inputs != ["CLK", "ENA", "SE"] or not rows:
            raise ModelError(f"{name}: statetable on {inputs} not understood")
        for row in rows:
            parts = [part.split() for part in row.split(":")]
            if len(parts) != 3 or len(parts[0]) != 3:
                raise ModelError(f"{name}: statetable row {row!r} not understood")
            clk, ena, se = parts[0]
            out = parts[2][0]
            if clk == "H":
                if out != "N":
                    raise ModelError(f"{name}: statetable row {row!r} differs from the model")
            elif clk == "L":
                expect = "H" if "H" in (ena, se) else "L"
                if ena == "-" or se == "-" or out != expect:
                    raise ModelError(f"{name}: statetable row {row!r} differs from the model")
            else:
                raise ModelError(f"{name}: statetable row {row!r} not understood")
    gclk = pins["GCLK"].get("state_function") or pins["GCLK"].get("function")
    if gclk and gclk.replace(" ", "") not in ("CLK&IQ", "IQ&CLK", "CLK*IQ", "IQ*CLK"):
        raise ModelError(f"{name}: GCLK is {gclk!r}, not CLK & IQ")
    return f"""// {name}: integrated clock gate, latch open while CLK is low (project model)
module {name} (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK, ENA, SE;
  reg latch_q;
  always @(CLK or ENA or SE)
    if (CLK === 1'b0) latch_q = ENA | SE;
    else if (CLK !== 1'b1 && latch_q !== (ENA | SE)) latch_q = 1'bx;
  assign GCLK = CLK & latch_q;
endmodule
"""


def register_model(cell):
    name = cell["name"]
    pins = cell["pins"]
    inputs = sorted(p for p, r in pins.items() if r.get("direction") == "input")
    outputs = sorted(p for p, r in pins.items() if r.get("direction") == "output")
    if not outputs:
        raise ModelError(f"{name}: no output pins")
    names = {p: p for p in inputs}
    body = []
    registers = cell["ff"] + cell["latch"]
    if cell["statetable"] or len(registers) > 1:
        raise ModelError(f"{name}: only one ff or latch group and no statetable are modelled")
    for group in registers:
        state, complement = (group["vars"] + [""])[:2]
        reg = f"st_{state}"
        names[state] = reg
        body.append(f"  reg {reg};")
        if complement:
            names[complement] = f"st_{complement}"
            body.append(f"  wire st_{complement} = ~{reg};")
        clear = group.get("clear")
        preset = group.get("preset")
        both = group.get("clear_preset_var1")
        both_value = {"L": "1'b0", "H": "1'b1", "N": reg, "T": f"~{reg}", "X": "1'bx"}.get(both, "1'bx")
        overrides = []
        if clear:
            body.append(f"  wire clear_a = {verilog(parse_function(clear), names)};")
            overrides.append("clear_a")
        if preset:
            body.append(f"  wire preset_a = {verilog(parse_function(preset), names)};")
            overrides.append("preset_a")
        if group["kind"] == "ff":
            if "clocked_on" not in group or "next_state" not in group:
                raise ModelError(f"{name}: ff without clocked_on or next_state")
            body.append(f"  wire clock_a = {verilog(parse_function(group['clocked_on']), names)};")
            body.append(f"  wire next_a = {verilog(parse_function(group['next_state']), names)};")
            events = " or ".join(["posedge clock_a"] + [f"posedge {o}" for o in overrides])
            take = "next_a"
        else:
            if "enable" not in group or "data_in" not in group:
                raise ModelError(f"{name}: latch without enable or data_in")
            body.append(f"  wire enable_a = {verilog(parse_function(group['enable']), names)};")
            body.append(f"  wire data_a = {verilog(parse_function(group['data_in']), names)};")
            events = " or ".join(["enable_a", "data_a"] + overrides)
            take = None
        body.append(f"  always @({events})")
        lines = []
        if clear and preset:
            lines.append(f"if (clear_a === 1'b1 && preset_a === 1'b1) {reg} <= {both_value};")
        if clear:
            lines.append(f"if (clear_a === 1'b1) {reg} <= 1'b0;")
        if preset:
            lines.append(f"if (preset_a === 1'b1) {reg} <= 1'b1;")
        if overrides:
            unknown = " || ".join(f"{o} !== 1'b0" for o in overrides)
            lines.append(f"if ({unknown}) {reg} <= 1'bx;")
        if take:
            lines.append(f"{reg} <= {take};")
        else:
            lines.append("if (enable_a === 1'b1) " + reg + " <= data_a;")
            lines.append(f"if (enable_a !== 1'b0 && {reg} !== data_a) {reg} <= 1'bx;")
        body.append("    " + "\n    else ".join(lines))
    for pin in outputs:
        function = pins[pin].get("function") or pins[pin].get("state_function")
        if not function:
            raise ModelError(f"{name}: output {pin} has no function")
        body.append(f"  assign {pin} = {verilog(parse_function(function), names)};")
    ports = outputs + inputs
    header = [f"// {name}: from {Path(cell['library']).name}", f"module {name} ({', '.join(ports)});"]
    if outputs:
        header.append(f"  output {', '.join(outputs)};")
    if inputs:
        header.append(f"  input {', '.join(inputs)};")
    return "\n".join(header + body + ["endmodule", ""])


def cell_model(cell):
    if cell["icg"]:
        return icg_model(cell)
    return register_model(cell)


def scan_behaviour(cell):
    """For a scan register: (scan-in pin, enable pin, output pin, inverts) when SE=1 shifts SI.

    The output is the pin whose function is the state or its complement. Inverts tells
    whether that pin shows the complement of SI after a clock edge with SE=1."""
    registers = cell["ff"]
    pins = cell["pins"]
    if len(registers) != 1 or "SI" not in pins or "SE" not in pins:
        return None
    group = registers[0]
    state, complement = (group["vars"] + [""])[:2]
    tree = parse_function(group["next_state"])
    others = sorted(variables(tree) - {"SI", "SE"})
    results = set()
    for bits in range(1 << len(others)):
        values = {other: (bits >> i) & 1 for i, other in enumerate(others)}
        values["SE"] = 1
        for si in (0, 1):
            values["SI"] = si
            results.add((si, evaluate(tree, values)))
    if results == {(0, 0), (1, 1)}:
        state_inverts = False
    elif results == {(0, 1), (1, 0)}:
        state_inverts = True
    else:
        raise ModelError(f"{cell['name']}: with SE=1 the next state is not SI or its complement")
    for pin, record in sorted(pins.items()):
        if record.get("direction") != "output":
            continue
        function = (record.get("function") or "").replace(" ", "")
        if function == state:
            return ("SI", "SE", pin, state_inverts)
        if function in (complement, f"!{state}", f"{state}'"):
            return ("SI", "SE", pin, not state_inverts)
    raise ModelError(f"{cell['name']}: no output pin shows the register")


# ---------------------------------------------------------------------------
# Netlists

MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", re.M)
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0",
            "supply1", "tri", "always", "initial", "logic", "parameter", "localparam", "function",
            "task", "begin", "end", "if", "else", "for", "generate", "endgenerate", "genvar", "integer"}


def netlist_cells(paths):
    """Cell types instantiated in the netlists, and the modules they define."""
    used = set()
    defined = set()
    for path in paths:
        text = Path(path).read_text()
        defined.update(m.group(1) for m in MODULE.finditer(text))
        for match in INSTANCE.finditer(text):
            if match.group(1) not in KEYWORDS:
                used.add(match.group(1))
    return used, defined


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", required=True, help="Verilog file of the models")
    parser.add_argument("--netlist", action="append", default=[], help="netlist whose cells need models")
    parser.add_argument("--extra", action="append", default=[], help="file whose modules need no model")
    parser.add_argument("--cell", action="append", default=[], help="a cell to model in any case")
    parser.add_argument("--scan-info", help="JSON file of the scan registers' pins and polarity")
    parser.add_argument("libraries", nargs="+", help="Liberty files, plain or gzip")
    args = parser.parse_args()
    try:
        used, defined = netlist_cells(args.netlist)
        _, extra = netlist_cells(args.extra)
        wanted = (used - defined - extra) | set(args.cell)
        cells = read_cells(args.libraries, wanted)
        missing = sorted(wanted - set(cells))
        if missing:
            raise ModelError("no Liberty cell for: " + " ".join(missing))
        models = [cell_model(cells[name]) for name in sorted(cells)]
        scan = {}
        for name in sorted(cells):
            if cells[name]["icg"]:
                continue
            behaviour = scan_behaviour(cells[name])
            if behaviour:
                si, se, out, inverts = behaviour
                scan[name] = {"scan_in": si, "scan_enable": se, "output": out, "inverts": inverts}
    except (ModelError, OSError) as error:
        print(f"liberty_models: {error}", file=sys.stderr)
        return 1
    header = ("// Cell models written by tb/scan/liberty_models.py from the Liberty files:\n"
              + "".join(f"//   {lib}\n" for lib in args.libraries)
              + "`timescale 1ns/1ps\n")
    Path(args.out).write_text(header + "\n".join(models))
    if args.scan_info:
        Path(args.scan_info).write_text(json.dumps(scan, indent=1, sort_keys=True) + "\n")
    print(f"liberty_models: {len(models)} cells modelled in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
