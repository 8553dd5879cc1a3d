#!/usr/bin/env python3
"""Scan shift simulation of a layout netlist, in three steps that make runs in turn.

compose   The top's expected chains from the slice's chain file: chain FIRST+i of an
          arm runs through chain i of each slice instance of the arm in turn. The top's
          own chains come from its own chain file, if given, whose lines
          'N slices through INSTANCE scan_out[i]' must agree with the arms.
prepare   Reads the netlists, the chain file and the scan registers' pins and polarity
          (from liberty_models.py), finds every chain flop in the netlist, and writes a
          testbench, its stimulus and what to expect. The bench holds scan_en, test_mode
          and the resets (--hold), runs every clock from one shift clock and drives a
          pseudo-random stream into each scan_in[i] for 2 * longest chain + 64 cycles.
          After every edge it records scan_out, and at a few cycles the state of every
          chain flop in chain order.
check     Compares the records with the chain file: each scan_out[i] must show its
          stream delayed by the chain's length and inverted once per inverting stage
          (the length it shows is found by search and reported), and each chain flop
          must hold the bit its place in the chain gives, so that a wrong order fails
          too. It prints a line per chain and SCAN PASS or SCAN FAIL.

Any file that cannot be read or parsed, a chain flop missing from the netlist, or a
flop that is no scan register stops it at once (exit 2). A scan_out without a chain
and a scan register in no chain fail the check (exit 1), as a failing chain does.

A flop in a chain file is a Tcl list element; read as a list again it gives the
instance names from the top down, so a flat name is one level and a flop in a slice
of the top is {g_slice[0].u_slice} {name}.
"""

import argparse
import json
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_tools import (InputError, escaped, read_chain_file, read_netlists,  # noqa: E402
                           width, write_chain_file)

MIN_OVERLAP = 32


# ---------------------------------------------------------------------------
# compose

def compose(args):
    slice_chains = read_chain_file(args.slice_chains)
    result = {}
    last = {}           # arm chain -> (last slice instance, its scan_out pin)
    for arm in args.arm:
        first, _, instances = arm.partition(":")
        if not first.isdigit() or not instances:
            raise InputError(f"--arm {arm!r}: expected FIRST:INSTANCE,INSTANCE,...")
        instances = [name.strip() for name in instances.split(",") if name.strip()]
        for index, members in slice_chains.items():
            chain = int(first) + index
            if chain in result:
                raise InputError(f"chain {chain} comes from two arms")
            result[chain] = [(instance,) + member for instance in instances for member in members]
            last[chain] = (instances[-1], f"scan_out[{index}]")
    if args.top_chains:
        if Path(args.top_chains).exists():
            # The top's flow also lists each arm chain as 'N slices through INSTANCE PIN';
            # those lines must agree with the arms.
            through = {}
            for index, members in read_chain_file(args.top_chains, through).items():
                chain = index + args.top_chain_base
                if chain in result:
                    raise InputError(f"{args.top_chains}: chain {chain} runs through the slices, and "
                                     "this check does not know where the top's flops sit in it")
                result[chain] = members
            for chain, (instance, pin) in sorted(through.items()):
                if last.get(chain) != (instance, pin):
                    expected = " ".join(last[chain]) if chain in last else "no arm chain"
                    raise InputError(f"{args.top_chains}: chain {chain} leaves through {instance} {pin}, "
                                     f"and the arms give {expected}")
            if through:
                print(f"scan_shift compose: {len(through)} 'slices through' lines of {args.top_chains} "
                      "agree with the arms")
        else:
            print(f"scan_shift compose: no top chain file {args.top_chains}; the top's own chains "
                  "will have no expected content")
    write_chain_file(args.out, result)
    total = sum(len(members) for members in result.values())
    print(f"scan_shift compose: {len(result)} chains, {total} flops, written to {args.out}")


# ---------------------------------------------------------------------------
# prepare

def flop_paths(modules, module, prefix, scan_cells, found):
    for name, cell in module.instances.items():
        if cell in modules:
            flop_paths(modules, modules[cell], prefix + (name,), scan_cells, found)
        elif cell in scan_cells:
            found[prefix + (name,)] = cell


def resolve(modules, top, member):
    """The cell of a chain flop and its instance names from the top down.

    A level that is no instance but holds '/' is tried as a path of instances, for a
    hierarchical netlist whose chain file gives the layout database's flat names."""
    module = top
    levels = []
    pending = list(member)
    text = "/".join(member)
    while pending:
        level = pending.pop(0)
        cell = module.instances.get(level)
        if cell is None and "/" in level:
            parts = level.split("/")
            if parts[0] in module.instances:
                pending = parts + pending
                continue
        if cell is None:
            raise InputError(f"chain flop {text}: no instance {level} in module {module.name}")
        levels.append(level)
        if pending:
            if cell not in modules:
                raise InputError(f"chain flop {text}: {'/'.join(levels)} is a {cell}, whose netlist was not given")
            module = modules[cell]
        elif cell in modules:
            raise InputError(f"chain flop {text} is a module ({cell}), not a flop")
        else:
            return cell, tuple(levels)
    raise InputError(f"chain flop {text}: empty name")


def parse_holds(holds):
    values = {}
    for hold in holds:
        name, _, value = hold.partition("=")
        if not name or not value:
            raise InputError(f"--hold {hold!r}: expected NAME=VALUE")
        values[name] = int(value, 0)
    return values


def prepare(args):
    directory = Path(args.dir).resolve()
    directory.mkdir(parents=True, exist_ok=True)
    for stale in ("shift.out", "tb.v", "expect.json"):
        (directory / stale).unlink(missing_ok=True)
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        raise InputError(f"no module {args.top} in the netlists")
    top = modules[args.top]
    try:
        scan_cells = json.loads(Path(args.scan_info).read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read scan cell file {args.scan_info}: {error}") from None
    chains = read_chain_file(args.chains)

    scan_in = top.port(args.scan_in)
    scan_out = top.port(args.scan_out)
    if not scan_in or scan_in[0] != "input" or not scan_out or scan_out[0] != "output":
        raise InputError(f"{args.top} has no input {args.scan_in} and output {args.scan_out}")
    if width(scan_in) != width(scan_out):
        raise InputError(f"{args.scan_in} and {args.scan_out} differ in width")
    ports = width(scan_out)
    low = min(scan_out[1] or 0, scan_out[2] or 0)
    holds = parse_holds(args.hold)
    for name in list(holds) + args.clock:
        port = top.port(name)
        if not port or port[0] != "input":
            raise InputError(f"{args.top} has no input {name}")

    problems = []
    for index in sorted(chains):
        if not 0 <= index < ports:
            raise InputError(f"chain file has chain {index}, and {args.scan_out} has {ports} bits")
        if not chains[index]:
            raise InputError(f"chain {index} is empty")
    for index in range(ports):
        if index not in chains:
            print(f"scan_shift prepare: {args.scan_out}[{index + low}] has no chain in the chain file")

    expected = {}
    seen = {}
    longest = 0
    for index in sorted(chains):
        stages = []
        for member in chains[index]:
            cell, path = resolve(modules, top, member)
            if cell not in scan_cells:
                raise InputError(f"chain {index}: {'/'.join(member)} is a {cell}, which is no scan register")
            if path in seen:
                raise InputError(f"{'/'.join(member)} is in chain {seen[path]} and in chain {index}")
            seen[path] = index
            info = scan_cells[cell]
            stages.append({"name": "/".join(member), "cell": cell, "inverts": bool(info["inverts"]),
                           "probe": "dut." + ".".join(escaped(level) for level in path) + "." + info["output"]})
        expected[index] = stages
        longest = max(longest, len(stages))

    registers = {}
    flop_paths(modules, top, (), scan_cells, registers)
    unchained = sorted(path for path in registers if path not in seen)
    if unchained and not args.allow_unchained:
        listed = ", ".join("/".join(path) for path in unchained[:5])
        problems.append(f"{len(unchained)} scan registers are in no chain: {listed}"
                        + (" ..." if len(unchained) > 5 else ""))

    cycles = 2 * longest + 64
    streams = {}
    for index in range(ports):
        generator = random.Random(f"{args.seed}:{index}")
        streams[index] = [generator.getrandbits(1) for _ in range(cycles)]
    with open(directory / "stim.mem", "w") as stim:
        for cycle in range(cycles):
            stim.write("".join(str(streams[index][cycle]) for index in reversed(range(ports))) + "\n")
    first = longest - 1
    count = max(2, args.snapshots)
    snapshots = sorted({first + round(j * (cycles - 1 - first) / (count - 1)) for j in range(count)})
    with open(directory / "snap.mem", "w") as snap:
        for cycle in range(cycles):
            snap.write("1\n" if cycle in snapshots else "0\n")

    # Testbench
    lines = ["// Scan shift bench written by tb/scan/scan_shift.py", "`timescale 1ns/1ps",
             "module scan_shift_tb;",
             f"  localparam integer CYCLES = {cycles};",
             "  reg shift_clock = 1'b0;",
             f"  reg [{ports - 1}:0] scan_in_r = {ports}'b0;",
             f"  wire [{ports - 1}:0] scan_out_w;",
             f"  reg [{ports - 1}:0] stimulus [0:CYCLES-1];",
             "  reg snapshot [0:CYCLES-1];",
             "  integer cycle, out_file;"]
    connections = []
    for port in top.ports:
        direction, _, _, name = port
        bits = width(port)
        if name == args.scan_in:
            value = "scan_in_r"
        elif name == args.scan_out:
            value = "scan_out_w"
        elif direction != "input":
            value = ""
        elif name in args.clock:
            value = "shift_clock"
        elif name in holds:
            value = f"{bits}'d{holds[name]}"
        else:
            value = f"{bits}'d0"
        connections.append(f"    .{escaped(name)}({value})")
    lines.append(f"  {escaped(args.top)} dut (\n" + ",\n".join(connections) + "\n  );")
    for index, stages in expected.items():
        probes = ",\n    ".join(stage["probe"] for stage in reversed(stages))
        lines.append(f"  wire [{len(stages) - 1}:0] chain_{index} = {{\n    {probes}}};")
    lines += ["  initial begin",
              f"    $readmemb(\"{directory / 'stim.mem'}\", stimulus);",
              f"    $readmemb(\"{directory / 'snap.mem'}\", snapshot);",
              f"    out_file = $fopen(\"{directory / 'shift.out'}\", \"w\");",
              "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
              "      scan_in_r = stimulus[cycle];",
              "      #5 shift_clock = 1'b1;",
              "      #5 shift_clock = 1'b0;",
              "      $fwrite(out_file, \"O %0d %b\\n\", cycle, scan_out_w);",
              "      if (snapshot[cycle]) begin"]
    for index in expected:
        lines.append(f"        $fwrite(out_file, \"S %0d {index} %b\\n\", cycle, chain_{index});")
    lines += ["      end",
              "    end",
              "    $fwrite(out_file, \"END\\n\");",
              "    $fclose(out_file);",
              "    $finish;",
              "  end",
              "endmodule", ""]
    (directory / "tb.v").write_text("\n".join(lines))

    files = [str(Path(f).resolve()) for f in args.model + args.netlist] + [str(directory / "tb.v")]
    (directory / "files.f").write_text("\n".join(files) + "\n")
    (directory / "expect.json").write_text(json.dumps({
        "top": args.top, "ports": ports, "low": low, "scan_out": args.scan_out, "cycles": cycles,
        "seed": args.seed, "snapshots": snapshots, "problems": problems,
        "unchained": len(unchained), "registers": len(registers),
        "chains": {str(index): [[stage["name"], stage["inverts"]] for stage in stages]
                   for index, stages in expected.items()}}, indent=0))
    print(f"scan_shift prepare: {args.top}, {len(expected)} chains of up to {longest} flops, "
          f"{len(registers)} scan registers, {cycles} shift cycles, bench in {directory}")
    for problem in problems:
        print(f"scan_shift prepare: problem: {problem}")


# ---------------------------------------------------------------------------
# check

def to_int(bits):
    value = 0
    for position, bit in enumerate(bits):
        if bit:
            value |= 1 << position
    return value


def find_lag(stream, observed, known, cycles):
    """(length, inverted) under which observed equals the stream delayed, or None."""
    for length in range(1, cycles - MIN_OVERLAP + 1):
        mask = ((1 << cycles) - 1) & ~((1 << (length - 1)) - 1)
        if mask & ~known:
            continue
        shifted = (stream << (length - 1)) & mask
        difference = (shifted ^ observed) & mask
        if difference == 0:
            return length, False
        if difference == mask:
            return length, True
    return None


def check(args):
    directory = Path(args.dir)
    try:
        expect = json.loads((directory / "expect.json").read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {directory / 'expect.json'}: {error}") from None
    ports, cycles, low = expect["ports"], expect["cycles"], expect["low"]
    out_name = expect["scan_out"]
    outputs = {}
    states = {}
    ended = False
    try:
        lines = (directory / "shift.out").read_text().splitlines()
    except OSError as error:
        raise InputError(f"no simulation record: {error}") from None
    for line in lines:
        words = line.split()
        if words == ["END"]:
            ended = True
        elif len(words) == 3 and words[0] == "O":
            if len(words[2]) != ports:
                raise InputError(f"record line {line[:40]!r} has {len(words[2])} bits, not {ports}")
            outputs[int(words[1])] = words[2]
        elif len(words) == 4 and words[0] == "S":
            states[(int(words[1]), int(words[2]))] = words[3]
        else:
            raise InputError(f"cannot read record line {line[:60]!r}")
    if not ended or len(outputs) != cycles:
        raise InputError(f"the simulation record is incomplete: {len(outputs)} of {cycles} cycles")

    streams = {}
    for index in range(ports):
        generator = random.Random(f"{expect['seed']}:{index}")
        streams[index] = [generator.getrandbits(1) for _ in range(cycles)]
    stream_ints = {index: to_int(bits) for index, bits in streams.items()}

    failed = 0
    passed = 0
    print(f"scan shift of {expect['top']}: {len(expect['chains'])} chains, {cycles} cycles")
    print(f"{'chain':>7} {'expected':>9} {'seen':>6} {'inversion':>10} {'flops in place':>16}  verdict")
    for index in range(ports):
        key = str(index)
        port = f"{out_name}[{index + low}]"
        column = [outputs[cycle][ports - 1 - index] for cycle in range(cycles)]
        observed = to_int([1 if bit == "1" else 0 for bit in column])
        known = to_int([1 if bit in "01" else 0 for bit in column])
        if key not in expect["chains"]:
            print(f"{index:>7} {'-':>9} {'-':>6} {'-':>10} {'-':>16}  FAIL  {port} has no chain")
            failed += 1
            continue
        stages = expect["chains"][key]
        length = len(stages)
        parity = []
        total = 0
        for _, inverts in stages:
            total ^= int(inverts)
            parity.append(total)
        notes = []

        # Every bit after the chain has filled, against the stream
        fill = length - 1
        wrong = 0
        unknown = 0
        for cycle in range(fill, cycles):
            bit = column[cycle]
            if bit not in "01":
                unknown += 1
            elif int(bit) != streams[index][cycle - fill] ^ total:
                wrong += 1
        if wrong or unknown:
            notes.append(f"{wrong} wrong and {unknown} unknown of {cycles - fill} bits after fill")

        found = find_lag(stream_ints[index], observed, known, cycles)
        source = index
        if not found:
            for other in range(ports):
                if other != index:
                    found = find_lag(stream_ints[other], observed, known, cycles)
                    if found:
                        source = other
                        break
        if found:
            seen_length, seen_inverted = found
            seen_text = str(seen_length)
            inversion = f"{'odd' if total else 'even'}/{'odd' if seen_inverted else 'even'}"
            if source != index:
                notes.append(f"it carries the stream of scan_in[{source + low}]")
                seen_text += "*"
        else:
            seen_text = "none"
            inversion = f"{'odd' if total else 'even'}/?"
            notes.append("no delay of any scan_in stream matches")

        # Every flop's state at the snapshots, in chain order
        misplaced = []
        for position in range(1, length + 1):
            bad = False
            for cycle in expect["snapshots"]:
                bits = states.get((cycle, index))
                if bits is None or len(bits) != length:
                    raise InputError(f"no state of chain {index} at cycle {cycle} in the record")
                if cycle - position + 1 < 0:
                    continue
                want = streams[index][cycle - position + 1] ^ parity[position - 1]
                if bits[length - position] != str(want):
                    bad = True
                    break
            if bad:
                misplaced.append(position)
        in_place = length - len(misplaced)
        if misplaced:
            shown = []
            for position in misplaced[:4]:
                name = stages[position - 1][0]
                holds = None
                for other in range(1, length + 1):
                    if all(states[(cycle, index)][length - position] ==
                           str(streams[index][cycle - other + 1] ^ parity[other - 1])
                           for cycle in expect["snapshots"] if cycle - other + 1 >= 0):
                        holds = other
                        break
                where = f"holds the bit of place {holds}" if holds else "holds no place's bit"
                shown.append(f"place {position} ({name}) {where}")
            notes.append("; ".join(shown) + (f"; and {len(misplaced) - 4} more" if len(misplaced) > 4 else ""))

        ok = not wrong and not unknown and found and source == index and found == (length, bool(total)) \
            and not misplaced
        verdict = "PASS" if ok else "FAIL"
        if ok:
            passed += 1
        else:
            failed += 1
        print(f"{index:>7} {length:>9} {seen_text:>6} {inversion:>10} {f'{in_place}/{length}':>16}  {verdict}"
              + (f"  {'; '.join(notes)}" if notes else ""))

    for problem in expect["problems"]:
        print(f"problem: {problem}")
        failed += 1
    print(f"scan registers: {expect['registers']}, in no chain: {expect['unchained']}")
    print(f"scan-shift: {passed} passed, {failed} failed")
    print("SCAN PASS" if failed == 0 else "SCAN FAIL")
    return 0 if failed == 0 else 1


# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    p = commands.add_parser("compose", help="the top's expected chains")
    p.add_argument("--slice-chains", required=True)
    p.add_argument("--arm", action="append", default=[], help="FIRST:INSTANCE,INSTANCE,...")
    p.add_argument("--top-chains", help="the top's own chain file, if it exists")
    p.add_argument("--top-chain-base", type=int, default=0, help="added to its chain indices")
    p.add_argument("--out", required=True)

    p = commands.add_parser("prepare", help="bench, stimulus and expectations")
    p.add_argument("--netlist", action="append", required=True)
    p.add_argument("--model", action="append", default=[], help="cell and macro models")
    p.add_argument("--top", required=True)
    p.add_argument("--chains", required=True)
    p.add_argument("--scan-info", required=True)
    p.add_argument("--dir", required=True)
    p.add_argument("--clock", action="append", default=[])
    p.add_argument("--hold", action="append", default=[], help="NAME=VALUE for an input")
    p.add_argument("--scan-in", default="scan_in")
    p.add_argument("--scan-out", default="scan_out")
    p.add_argument("--seed", type=int, default=1)
    p.add_argument("--snapshots", type=int, default=16)
    p.add_argument("--allow-unchained", action="store_true")

    p = commands.add_parser("check", help="compare the simulation's record")
    p.add_argument("--dir", required=True)

    args = parser.parse_args()
    try:
        if args.command == "compose":
            compose(args)
            return 0
        if args.command == "prepare":
            prepare(args)
            return 0
        return check(args)
    except InputError as error:
        print(f"scan_shift {args.command}: error: {error}", file=sys.stderr)
        print("SCAN FAIL")
        return 2


if __name__ == "__main__":
    sys.exit(main())
