#!/usr/bin/env python3
"""Follows the scan chains of a placed DEF from each scan_in port to its scan_out port."""

import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

# Cells passed through from A to Y, and those of them that invert
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^DLL")
STORAGE = re.compile(r"^(SDF|DFF|DHL|DLL)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}

# First stages of eru_sync (meta) and eru_reset_sync (stage[0]). Synthesis keeps the
# register's name in the flop's and adds a suffix after '$', as in u_sync.meta$_DFF_PN0_.
SYNC_STAGES = (r"(^|\.)meta(\$|$)", r"(^|\.)stage\[0\](\$|$)")


def plain(name):
    return name.replace("\\", "")


def read_def(path, block_master):
    """Design name, instance masters, ports and net connections of a DEF, read as a stream."""
    design = None
    masters = {}
    ports = {}
    nets = {}
    section = None
    words = None
    more = False
    declared = {}
    read = Counter()

    def finish():
        if not words:
            return
        read[section] += 1
        if len(words) < 2:
            raise ValueError(f"{path}: unparsed {section} statement '- {' '.join(words)}'")
        if section == "COMPONENTS":
            masters[words[0]] = words[1]
        elif section == "PINS":
            net = words[words.index("NET") + 1] if "NET" in words else None
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
            ports[words[0]] = (net, direction)
        elif section == "NETS":
            pins = []
            index = 1
            while index < len(words) and words[index] not in ("+", ";"):
                if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                    raise ValueError(f"{path}: unparsed connection in net {words[0]}")
                if words[index + 1] not in ("PIN", "*"):
                    pins.append((words[index + 1], words[index + 2]))
                index += 4
            nets[words[0]] = pins

    with open(path) as lines:
        for line in lines:
            if section is None:
                head = line.split(None, 2)
                if head[:1] == ["DESIGN"]:
                    design = head[1]
                elif head and head[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = head[0]
                    declared[section] = int(head[1]) if len(head) > 1 and head[1].isdigit() else None
                continue
            text = line.lstrip()
            if text.startswith("END "):
                finish()
                if text.split()[1:2] != [section]:
                    raise ValueError(f"{path}: {section} ends with '{text.strip()}'")
                section, words = None, None
                continue
            if text.startswith("- "):
                finish()
                words = text.split()[1:]
                more = section == "PINS" or (section == "NETS" and "+" not in words and ";" not in words)
            elif more:
                words += text.split()
                if section == "NETS" and ("+" in words or ";" in words):
                    more = False

    if section is not None:
        raise ValueError(f"{path}: cut off in {section}")
    if design is None:
        raise ValueError(f"{path}: no DESIGN line")
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in declared:
            raise ValueError(f"{path}: no {name} section")
        if declared[name] != read[name]:
            raise ValueError(f"{path}: {name} declares {declared[name]} statements, {read[name]} read")

    # Pins of the cells that chains and clocks pass through
    pins = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            master = masters.get(instance)
            if master and (STORAGE.match(master) or REPEATER.match(master) or CLOCK_GATE.match(master)
                           or master == block_master):
                pins.setdefault(instance, {})[pin] = net
    port_nets = {}
    for port, (net, direction) in ports.items():
        if net:
            port_nets.setdefault(net, []).append((port, direction))
    return {"design": design, "masters": masters, "ports": ports, "port_nets": port_nets,
            "nets": nets, "pins": pins}


def ranges(numbers):
    """'0 to 23, 48, 50' for a list of chain numbers."""
    numbers = sorted(numbers)
    parts = []
    start = 0
    for index in range(1, len(numbers) + 1):
        if index == len(numbers) or numbers[index] != numbers[index - 1] + 1:
            low, high = numbers[start], numbers[index - 1]
            parts.append(str(low) if low == high else f"{low}, {high}" if high == low + 1 else f"{low} to {high}")
            start = index
    return ", ".join(parts)


def counted(number, word, plural=None):
    return f"{number} {word}" if number == 1 else f"{number} {plural or word + 's'}"


def chain_list(numbers):
    numbers = sorted(numbers)
    return f"chain {numbers[0]}" if len(numbers) == 1 else f"chains {ranges(numbers)}"


class Tracer:
    def __init__(self, layout, args):
        self.layout = layout
        self.masters = layout["masters"]
        self.pins = layout["pins"]
        self.nets = layout["nets"]
        self.args = args
        self.in_pin = re.compile(re.escape(args.in_bus) + r"\[(\d+)\]$")
        self.out_port = re.compile(re.escape(args.out_bus) + r"\[(\d+)\]$")
        self.clocks = {}

    def reached(self, net):
        """Chain cells that a net reaches through repeaters: (kind, name, index, inverters)."""
        found = []
        seen = {net}
        queue = [(net, 0)]
        while queue:
            current, inverters = queue.pop()
            for port, direction in self.layout["port_nets"].get(current, []):
                match = self.out_port.match(port)
                if match and direction == "OUTPUT":
                    found.append(("port", port, int(match[1]), inverters))
            for instance, pin in self.nets.get(current, []):
                master = self.masters.get(instance, "")
                if REPEATER.match(master) and pin == "A":
                    output = self.pins[instance].get("Y")
                    if output and output not in seen:
                        seen.add(output)
                        queue.append((output, inverters + bool(INVERTER.match(master))))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, None, inverters))
                elif LATCH.match(master) and pin == "D":
                    found.append(("latch", instance, None, inverters))
                elif master == self.args.slice_master:
                    match = self.in_pin.match(pin)
                    if match:
                        found.append(("slice", instance, int(match[1]), inverters))
        return found

    def clock(self, instance, pin):
        """(port, inverted, None) behind a clock pin, or (None, None, reason)."""
        start = self.pins.get(instance, {}).get(pin)
        if start is None:
            return None, None, f"{plain(instance)} has no net on {pin}"
        if start in self.clocks:
            return self.clocks[start]
        net = start
        inverted = False
        result = None
        for _ in range(256):
            sources = [port for port, direction in self.layout["port_nets"].get(net, []) if direction == "INPUT"]
            if sources:
                result = (sources[0], inverted, None)
                break
            drivers = [(i, p) for i, p in self.nets.get(net, [])
                       if p in OUTPUT_PINS and self.masters.get(i) != self.args.slice_master]
            if len(drivers) != 1:
                result = (None, None, f"net {plain(net)} has {len(drivers)} drivers")
                break
            driver, output = drivers[0]
            master = self.masters.get(driver, "")
            if REPEATER.match(master) and output == "Y":
                inverted ^= bool(INVERTER.match(master))
                net = self.pins[driver].get("A")
            elif CLOCK_GATE.match(master) and output == "GCLK":
                net = self.pins[driver].get("CLK")
            else:
                result = (None, None, f"{plain(driver)} ({master}) drives the clock net {plain(net)}")
                break
            if net is None:
                result = (None, None, f"{plain(driver)} has no input net")
                break
        else:
            result = (None, None, f"no port within 256 cells of {plain(instance)}")
        self.clocks[start] = result
        return result

    def domain(self, kind, name):
        """The clock domain of a chain cell, 'clk' or 'clk inverted', or (None, reason)."""
        source, inverted, reason = self.clock(name, self.args.slice_clock if kind == "slice" else "CLK")
        if source is None:
            return None, reason
        return source + (" inverted" if inverted else ""), None

    def chain(self, index, owners):
        """Cells of chain index in order, its inverter count and what broke it, if anything."""
        port = f"{self.args.in_bus}[{index}]"
        net = self.layout["ports"].get(port, (None, None))[0]
        if net is None:
            return [], 0, f"{port} has no net"
        cells = []
        inverters = 0
        place = port
        for _ in range(len(self.masters) + 2):
            found = self.reached(net)
            if not found:
                return cells, inverters, f"cut after {place}: net {plain(net)} reaches no scan input"
            if len(found) > 1:
                names = ", ".join(sorted(plain(name) + (f" {self.args.in_bus}[{pin}]" if kind == "slice" else "")
                                         for kind, name, pin, _ in found)[:3])
                return cells, inverters, f"forks after {place} to {names}"
            kind, name, pin_index, hop_inverters = found[0]
            inverters += hop_inverters
            if kind == "port":
                if pin_index != index:
                    return cells, inverters, f"ends at {name}"
                return cells, inverters, None
            key = (name, pin_index)
            if key in owners:
                other = owners[key]
                return cells, inverters, (f"loops back to {plain(name)}" if other == index
                                          else f"joins chain {other} at {plain(name)}")
            owners[key] = index
            cells.append((kind, name, pin_index))
            if kind == "flop":
                net = self.pins[name].get("QN") or self.pins[name].get("Q")
            elif kind == "latch":
                net = self.pins[name].get("Q")
            else:
                net = self.pins[name].get(f"{self.args.out_bus}[{pin_index}]")
            place = plain(name)
            if net is None:
                return cells, inverters, f"{place} drives no net from its scan output"
        return cells, inverters, "does not end"


def parse_arms(arms, slice_chains, chains):
    """{chain: (slice pin index, [slice instances in order])} from FIRST:INSTANCE,INSTANCE,..."""
    route = {}
    for arm in arms:
        first, _, instances = arm.partition(":")
        if not first.isdigit() or not instances:
            raise ValueError(f"--arm {arm!r}: expected FIRST:INSTANCE,INSTANCE,...")
        for position in range(slice_chains):
            chain = int(first) + position
            if chain in route or chain >= chains:
                raise ValueError(f"--arm {arm!r}: chain {chain} is taken or out of range")
            route[chain] = (position, instances.split(","))
    return route


def check(layout, args):
    """Yields (name, passed, text) for each check."""
    masters = layout["masters"]
    tracer = Tracer(layout, args)

    # Ports
    wanted = set(range(args.chains))
    found = {}
    for bus in (args.in_bus, args.out_bus):
        pattern = re.compile(re.escape(bus) + r"\[(\d+)\]$")
        found[bus] = {int(match[1]) for match in map(pattern.match, layout["ports"]) if match}
    missing = [f"{bus}[{i}]" for bus in found for i in sorted(wanted - found[bus])]
    extra = [f"{bus}[{i}]" for bus in found for i in sorted(found[bus] - wanted)]
    faults = ([f"{len(missing)} missing, such as {', '.join(missing[:2])}"] if missing else []) + (
        [f"{len(extra)} beyond {args.chains} chains, such as {', '.join(extra[:2])}"] if extra else [])
    yield ("ports", not faults,
           f"{args.in_bus}[0] to [{args.chains - 1}] and {args.out_bus}[0] to [{args.chains - 1}]"
           if not faults else "; ".join(faults))

    # Chains
    owners = {}
    chains = {}
    for index in range(args.chains):
        cells, inverters, broken = tracer.chain(index, owners)
        chains[index] = (cells, inverters, broken)
    route = parse_arms(args.arm, args.slice_chains, args.chains) if args.slice_master else {}

    for index, (cells, inverters, broken) in chains.items():
        flops = sum(kind == "flop" for kind, _, _ in cells)
        latches = sum(kind == "latch" for kind, _, _ in cells)
        slices = [plain(name) for kind, name, _ in cells if kind == "slice"]
        clocks = {tracer.domain(kind, name)[0] or "an untraced clock" for kind, name, _ in cells if kind != "latch"}
        parts = []
        if flops or not slices:
            parts.append(counted(flops, "flop"))
        if latches:
            parts.append(counted(latches, "lockup latch", "lockup latches"))
        if slices:
            parts.append(f"through {len(slices)} slices")
        text = " and ".join(parts) + f" on {' and '.join(sorted(clocks)) or 'no clock'}"
        text += f", {counted(inverters, 'inverter')} on the way"
        if broken:
            text = f"{broken} ({text} before it)"
        yield f"chain {index}", broken is None, text

    # Lengths
    lengths = {index: sum(kind == "flop" for kind, _, _ in cells) for index, (cells, _, _) in chains.items()}
    longest = max(lengths, key=lengths.get) if lengths else None
    over = [index for index, length in lengths.items() if length > args.limit]
    text = (f"longest {lengths[longest]} flops (chain {longest}), at most {args.limit}" if longest is not None
            else "no chains")
    through = [index for index, (cells, _, _) in chains.items() if any(kind == "slice" for kind, _, _ in cells)]
    if through:
        text += f"; {chain_list(through)} run through slices, whose own check gives their lengths"
    if over:
        text = f"{chain_list(over)} over {args.limit} flops; " + text
    yield "chain lengths", not over and longest is not None, text

    # Scan flops on exactly one chain
    scan_flops = [name for name, master in masters.items() if SCAN_FLOP.match(master)]
    loose = [name for name in scan_flops if (name, None) not in owners]
    yield ("scan flops", not loose,
           f"all {len(scan_flops)} on one chain each" if not loose else
           f"{len(loose)} of {len(scan_flops)} on no chain, such as {plain(loose[0])}")

    # Flops left out of scan
    lockups = {name for (name, _), _ in owners.items() if LATCH.match(masters[name])}
    left = Counter(masters[name] for name, master in masters.items()
                   if STORAGE.match(master) and not SCAN_FLOP.match(master) and name not in lockups)
    synchronizers = {name for name, master in masters.items()
                     if STORAGE.match(master) and not SCAN_FLOP.match(master)
                     and any(re.search(pattern, plain(name)) for pattern in args.unscanned_name)}
    stray = Counter(master for name, master in masters.items()
                    if STORAGE.match(master) and not SCAN_FLOP.match(master) and name not in lockups
                    and name not in synchronizers and not fnmatch.fnmatchcase(master, args.unscanned))
    summary = ", ".join(f"{count} {master}" for master, count in sorted(left.items()))
    yield ("left out of scan", not stray,
           counted(sum(left.values()), "flop") + (f" ({summary})" if summary else "") if not stray else
           f"{counted(sum(stray.values()), 'flop')} that scan should hold: "
           + ", ".join(f"{count} {master}" for master, count in sorted(stray.items())))

    # One clock a chain, or a lockup latch where it changes
    untraced = []
    changes = []
    domains = {}
    for index, (cells, _, _) in chains.items():
        previous = None
        latched = False
        for kind, name, _ in cells:
            if kind == "latch":
                latched = True
                continue
            domain, reason = tracer.domain(kind, name)
            if domain is None:
                untraced.append(f"clock of {plain(name)} not traced: {reason}")
                continue
            domains.setdefault(domain, set()).add(index)
            if previous and domain != previous[0] and not latched:
                changes.append(f"chain {index} from {previous[0]} to {domain} at {plain(name)}")
            previous = (domain, name)
            latched = False
    problems = untraced + changes
    yield ("chain clocks", not problems,
           "; ".join(f"{domain} on {chain_list(members)}" for domain, members in sorted(domains.items()))
           if not problems else f"{counted(len(problems), 'problem')}, such as {'; '.join(problems[:3])}")

    # Chain ends away from synchronizers
    stages = [re.compile(pattern) for pattern in args.sync_stage]
    synchronizers = {name for name, master in masters.items()
                     if STORAGE.match(master) and any(stage.search(plain(name)) for stage in stages)}
    bad = []
    in_slice = []
    for index, (cells, _, _) in chains.items():
        if not cells:
            continue
        if cells[-1][0] == "slice":
            in_slice.append(index)
            continue
        last = cells[-1][1]
        output = tracer.pins[last].get("QN") or tracer.pins[last].get("Q")
        fed = set()
        seen = {output}
        queue = [output] if output else []
        while queue:
            net = queue.pop()
            for instance, pin in layout["nets"].get(net, []):
                master = masters.get(instance, "")
                if REPEATER.match(master) and pin == "A":
                    following = tracer.pins[instance].get("Y")
                    if following and following not in seen:
                        seen.add(following)
                        queue.append(following)
                elif instance in synchronizers and pin == "D":
                    fed.add(instance)
        if last in synchronizers:
            bad.append(f"chain {index} ends on {plain(last)}")
        for instance in sorted(fed):
            bad.append(f"chain {index} ends on {plain(last)}, which feeds {plain(instance)}")
    text = f"no chain ends on or feeds one of the {len(synchronizers)} synchronizer first stages"
    if in_slice:
        text += f"; {chain_list(in_slice)} end in a slice, whose own check covers them"
    yield ("chain ends", not bad,
           text if not bad else "; ".join(bad[:3]) + (f" and {len(bad) - 3} more" if len(bad) > 3 else ""))

    # Slices in order along each arm
    if args.slice_master:
        wrong = []
        for index, (cells, _, _) in chains.items():
            position, instances = route.get(index, (None, []))
            expected = [(instance, position) for instance in instances]
            actual = [(plain(name), pin) for kind, name, pin in cells if kind == "slice"]
            if actual != expected:
                shown = ", ".join(f"{name} {args.in_bus}[{pin}]" for name, pin in actual) or "no slice"
                wrong.append(f"chain {index} through {shown}")
        arms = {}
        for chain, (_, instances) in route.items():
            arms.setdefault(tuple(instances), []).append(chain)
        described = "; ".join(f"{chain_list(members)} through {', '.join(arm)}" for arm, members in arms.items())
        yield ("slice order", not wrong,
               described + ", each chain on one pin number in every slice" if not wrong
               else f"wrong slices on {counted(len(wrong), 'chain')}, such as {'; '.join(wrong[:2])}")


def read_pending(path, design):
    """{item: reason} of the rows 'DESIGN.scan.ITEM  reason', where ITEM may hold spaces."""
    rows = {}
    if path is None:
        return rows
    prefix = f"{design}.scan."
    for line in Path(path).read_text().splitlines():
        if line.startswith(prefix):
            item, _, reason = line[len(prefix):].partition("  ")
            rows[item.strip()] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--chains", type=int, required=True, help="scan_in and scan_out ports")
    parser.add_argument("--limit", type=int, required=True, help="most flops a chain may hold")
    parser.add_argument("--in-bus", default="scan_in")
    parser.add_argument("--out-bus", default="scan_out")
    parser.add_argument("--slice-master", help="block master whose scan pins the chains pass through")
    parser.add_argument("--slice-chains", type=int, default=0, help="chains of each slice")
    parser.add_argument("--slice-clock", default="clk", help="the slice's clock pin")
    parser.add_argument("--arm", action="append", default=[],
                        help="FIRST:INSTANCE,INSTANCE,... the slices that chains FIRST on run through in turn")
    parser.add_argument("--unscanned", default="DFFASRHQN*",
                        help="masters that may stay out of scan (no scan twin)")
    parser.add_argument("--unscanned-name", action="append", default=[],
                        help="regular expression for the instance names of flops that may stay out of scan, "
                             "such as synchronizer stages without a clear")
    parser.add_argument("--sync-stage", action="append", default=None,
                        help="regular expression for a synchronizer first stage's instance name")
    parser.add_argument("--pending", help="open items, rows 'DESIGN.scan.ITEM  reason'")
    args = parser.parse_args()
    args.sync_stage = args.sync_stage or list(SYNC_STAGES)
    if args.slice_master and (not args.arm or args.slice_chains <= 0):
        parser.error("--slice-master needs --slice-chains and at least one --arm")

    try:
        layout = read_def(args.def_file, args.slice_master)
        parse_arms(args.arm, args.slice_chains, args.chains)
        pending = read_pending(args.pending, layout["design"])
    except (OSError, ValueError) as error:
        print(f"FAIL  input: {error}")
        print(f"scan check: FAIL (1 failed) {args.def_file}")
        return 1

    failed = 0
    used = set()
    for name, passed, text in check(layout, args):
        if not passed and name in pending:
            used.add(name)
            print(f"PENDING  {name}: {text} ({pending[name]})")
            continue
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")
        failed += not passed
    for name in sorted(set(pending) - used):
        print(f"FAIL  pending row {layout['design']}.scan.{name}: nothing under it fails; remove it")
        failed += 1
    print(f"scan check: {'FAIL' if failed else 'PASS'} ({failed} failed) {args.def_file}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
