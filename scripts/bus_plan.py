#!/usr/bin/env python3
"""Write the bus plan of the routed top, and the slice budgets' flat-timing slack.

Reads the top's DEF, the LEF views, the floorplan settings and the tables that
scripts/flat_timing.tcl leaves in its folder. Exits 1 with a message when an input is
missing or a line of it cannot be read.
"""

import argparse
import bisect
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_settings  # noqa: E402

SLICE_MASTER = "eru_slice"
SCRIPT = "scripts/bus_plan.py"
SESSIONS = ("SS", "FF", "shift_SS", "shift_FF")
LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
SCRIPT_REPEATER = re.compile(r"^(trunk_repeater|trunk_root|return_repeater)\d+$")
DATA_PINS = ("D",)
RESET_PINS = ("D", "RESETN", "SETN")


class PlanError(Exception):
    pass


def fail(message):
    raise PlanError(message)


def unescape(name):
    return name.replace("\\", "")


# LEF views

class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.block = False
        self.pins = {}
        self.shapes = collections.defaultdict(list)
        self.obstructions = collections.defaultdict(list)


def read_lef(path, macros, pitches):
    """Adds the macros of one LEF file, and the routing layers' pitches of a tech LEF."""
    path = Path(path)
    if not path.is_file():
        fail(f"no LEF file {path}")
    macro = pin = layer = None
    routing_layer = None
    in_obstruction = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if macro is None:
            if key == "MACRO" and len(words) == 2:
                macro = macros[words[1]] = Macro(words[1])
            elif key == "LAYER" and len(words) == 2:
                routing_layer = words[1]
            elif routing_layer and key == "PITCH":
                pitches[routing_layer] = float(words[1])
            elif routing_layer and words == ["END", routing_layer]:
                routing_layer = None
            continue
        if key == "END" and len(words) == 2 and words[1] == macro.name:
            macro = pin = None
            in_obstruction = False
        elif key == "SIZE":
            if len(words) < 4 or words[2] != "BY":
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            macro.size = (float(words[1]), float(words[3]))
        elif key == "CLASS" and len(words) > 1:
            macro.block = words[1] == "BLOCK"
        elif key == "PIN" and len(words) == 2:
            pin = words[1]
            macro.pins[pin] = None
        elif pin and key == "DIRECTION":
            macro.pins[pin] = words[1]
        elif pin and words == ["END", pin]:
            pin = None
        elif key == "OBS":
            in_obstruction = True
        elif key == "LAYER" and len(words) >= 2:
            layer = words[1]
        elif key == "RECT":
            values = [word for word in words[1:] if word != ";"]
            if values[:1] == ["MASK"]:
                values = values[2:]
            try:
                rect = tuple(float(value) for value in values)
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            if len(rect) != 4:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            if pin:
                macro.shapes[pin].append((layer, rect))
            elif in_obstruction:
                macro.obstructions[layer].append(rect)
        elif key == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False


# Floorplan regions

class Floorplan:
    """Names the part of the die that a point lies in, from the slices' places."""

    def __init__(self, vertices, slices, slice_macro, corridor):
        die = (max(x for x, _ in vertices), max(y for _, y in vertices))
        self.corridor = corridor
        self.width, self.height = slice_macro.size
        near = [slice for slice in slices if slice["orient"] == "N"]
        far = [slice for slice in slices if slice["orient"] == "FS"]
        if len(near) + len(far) != len(slices) or not near or not far:
            fail("slices are neither in N nor in FS, or one arm is empty")
        self.near = sorted(near, key=lambda slice: slice["x"])
        self.far = sorted(far, key=lambda slice: slice["y"])
        self.slice_top = self.near[0]["y"] + self.height
        self.corner_left = self.far[0]["x"]
        self.far_right = self.far[0]["x"] + self.width
        # The arm's top is the notch's lower edge, the die's vertex above the west edge.
        edges = [y for x, y in vertices if x == 0.0 and y > 0]
        if len(edges) != 1:
            fail("the die is not an L with its notch above the west end")
        self.arm_top = edges[0]
        xs = {0.0, die[0], self.corner_left, self.far_right}
        ys = {0.0, die[1], self.slice_top, self.slice_top - corridor, self.arm_top}
        for slice in self.near:
            xs.update((slice["x"], slice["x"] + self.width))
        for slice in self.far:
            ys.update((slice["y"], slice["y"] + corridor, slice["y"] + self.height))
        self.xs = sorted(xs)
        self.ys = sorted(ys)
        self.cells = [[self.region(0.5 * (x1 + x2), 0.5 * (y1 + y2))
                       for x1, x2 in zip(self.xs, self.xs[1:])]
                      for y1, y2 in zip(self.ys, self.ys[1:])]

    def region(self, x, y):
        if y < self.arm_top:
            if x < self.near[0]["x"]:
                return "hub"
            if x >= self.corner_left:
                return "corner square"
            if y >= self.slice_top:
                return "port-buffer margin"
            for slice in self.near:
                left = slice["x"]
                if left <= x < left + self.width:
                    if y >= slice["y"] + self.height - self.corridor:
                        return f"corridor of slice {slice['index']}"
                    return f"over slice {slice['index']}"
            west = max((slice for slice in self.near if slice["x"] < x), key=lambda slice: slice["x"])
            if y >= self.slice_top - self.corridor:
                return f"band east of slice {west['index']}"
            return f"channel east of slice {west['index']}"
        if x < self.corner_left:
            return "notch"
        for slice in self.far:
            bottom = slice["y"]
            if bottom <= y < bottom + self.height:
                if x >= self.far_right:
                    return "outer channel"
                if y < bottom + self.corridor:
                    return f"corridor of slice {slice['index']}"
                return f"over slice {slice['index']}"
        above = [slice for slice in self.far if slice["y"] > y]
        if not above:
            return "outer channel"
        return f"channel below slice {min(above, key=lambda slice: slice['y'])['index']}"

    def split(self, x1, y1, x2, y2):
        """(region, length) of an axis-parallel wire."""
        if y1 == y2:
            row = min(max(bisect.bisect_right(self.ys, y1) - 1, 0), len(self.ys) - 2)
            low, high = sorted((x1, x2))
            edges, cells = self.xs, self.cells[row]
        elif x1 == x2:
            column = min(max(bisect.bisect_right(self.xs, x1) - 1, 0), len(self.xs) - 2)
            low, high = sorted((y1, y2))
            edges, cells = self.ys, [row[column] for row in self.cells]
        else:
            fail(f"wire from ({x1}, {y1}) to ({x2}, {y2}) is not straight")
        parts = []
        first = max(bisect.bisect_right(edges, low) - 1, 0)
        for index in range(first, len(edges) - 1):
            if edges[index] >= high:
                break
            length = min(high, edges[index + 1]) - max(low, edges[index])
            if length > 0:
                parts.append((cells[index], length))
        return parts


# DEF of the routed top

class Layout:
    def __init__(self):
        self.scale = None
        self.die_vertices = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}
        self.slices = []


def def_points(words, number):
    """Coordinates of '( x y [ext] )' groups in a routing statement, '*' kept."""
    points = []
    index = 0
    while index < len(words):
        if words[index] != "(":
            break
        end = words.index(")", index)
        values = words[index + 1:end]
        if len(values) not in (2, 3):
            fail(f"DEF line {number}: cannot read point {' '.join(words[index:end + 1])}")
        points.append(values[:2])
        index = end + 1
    return points, index


def read_def(path, macros, setup_corridor):
    path = Path(path)
    if not path.is_file():
        fail(f"no DEF file {path}")
    layout = Layout()
    section = None
    statement = []
    start = 0
    floorplan = None
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    layout.scale = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(word) for word in words if word.lstrip("-").isdigit()]
                    layout.die_vertices = [(values[i] / layout.scale, values[i + 1] / layout.scale)
                                           for i in range(0, len(values), 2)]
                elif words[0] in ("COMPONENTS", "PINS", "NETS") and words[-1] == ";":
                    section = words[0]
                    if section == "NETS":
                        floorplan = make_floorplan(layout, macros, setup_corridor)
                elif words[0] in ("VIAS", "SPECIALNETS", "BLOCKAGES", "NONDEFAULTRULES", "REGIONS",
                                  "GROUPS", "PROPERTYDEFINITIONS", "FILLS") and words[-1] == ";":
                    section = "skip " + words[0]
                continue
            if words[0] == "END" and len(words) == 2 and (section == words[1] or section == "skip " + words[1]):
                section = None
                continue
            if section.startswith("skip"):
                continue
            if not statement:
                if words[0] != "-":
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
                start = number
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                read_component(layout, statement, start)
            elif section == "PINS":
                read_port(layout, statement, start)
            else:
                read_net(layout, statement, start, floorplan)
            statement = []
    if layout.scale is None or not layout.die_vertices or not layout.nets:
        fail(f"{path}: no units, die area or nets")
    if section is not None or statement:
        fail(f"{path}: ends inside section {section}")
    return layout, floorplan


def read_component(layout, words, number):
    name, master = unescape(words[1]), words[2]
    if name.startswith(("FILLER", "TAPCELL", "DECAP")):
        return
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            if words[index + 1] != "(" or words[index + 4] != ")":
                fail(f"DEF line {number}: cannot read the place of {name}")
            place = (int(words[index + 2]) / layout.scale, int(words[index + 3]) / layout.scale, words[index + 5])
    layout.components[name] = (master, place)


def read_port(layout, words, number):
    name = unescape(words[1])
    direction = None
    place = None
    for index, word in enumerate(words):
        if word == "DIRECTION":
            direction = words[index + 1]
        elif word in ("PLACED", "FIXED", "COVER"):
            place = (int(words[index + 2]) / layout.scale, int(words[index + 3]) / layout.scale)
    if "SPECIAL" in words:
        return
    if direction is None:
        fail(f"DEF line {number}: port {name} has no direction")
    layout.ports[name] = (direction, place)


def read_net(layout, words, number, floorplan):
    name = unescape(words[1])
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        if end - index < 3:
            fail(f"DEF line {number}: cannot read a connection of net {name}")
        pins.append((unescape(words[index + 1]), unescape(words[index + 2])))
        index = end + 1
    lengths = collections.Counter()
    layer = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = words[index + 1]
            if layer not in LAYERS:
                fail(f"DEF line {number}: net {name} routes on unknown layer {layer}")
            index += 2
            if index < len(words) and words[index] == "TAPER":
                index += 1
            points, used = def_points(words[index:], number)
            index += used
            if index < len(words) and words[index] == "RECT":
                index += 1 + 6
                continue
            previous = None
            for x, y in points:
                x = float(previous[0]) if x == "*" else int(x) / layout.scale
                y = float(previous[1]) if y == "*" else int(y) / layout.scale
                if previous is not None:
                    for region, length in floorplan.split(previous[0], previous[1], x, y):
                        lengths[(region, layer)] += length
                previous = (x, y)
            if index < len(words) and words[index] not in ("NEW", "+", ";"):
                index += 1
        elif word in ("+", ";"):
            index += 1
        elif word in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ESTCAP", "SHIELDNET", "PROPERTY"):
            index += 2
        elif word == "MASK":
            index += 2
        else:
            fail(f"DEF line {number}: cannot read '{word}' in net {name}")
    layout.nets[name] = (pins, lengths)
    for pin in pins:
        layout.pin_net[pin] = name


def make_floorplan(layout, macros, corridor):
    if SLICE_MASTER not in macros or macros[SLICE_MASTER].size is None:
        fail(f"the slice LEF has no macro {SLICE_MASTER}")
    slices = []
    for name, (master, place) in layout.components.items():
        if master != SLICE_MASTER:
            continue
        match = re.fullmatch(r"g_slice\[(\d+)\]\.u_slice", name)
        if not match or place is None:
            fail(f"slice instance {name} has no index or no place")
        slices.append({"name": name, "index": int(match[1]), "x": place[0], "y": place[1], "orient": place[2]})
    if len(slices) != 8:
        fail(f"{len(slices)} slice instances in the DEF, not 8")
    layout.slices = sorted(slices, key=lambda slice: slice["index"])
    return Floorplan(layout.die_vertices, layout.slices, macros[SLICE_MASTER], corridor)


# Connectivity

class Netlist:
    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, (pins, _) in layout.nets.items():
            for inst, pin in pins:
                direction = self.direction(inst, pin)
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (inst, pin)
                elif direction == "INPUT":
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        if inst not in self.layout.components:
            fail(f"instance {inst} is not in the DEF")
        master = self.layout.components[inst][0]
        if master not in self.macros:
            fail(f"master {master} of {inst} is in no LEF")
        return self.macros[master]

    def direction(self, inst, pin):
        """OUTPUT for a driver and INPUT for a load, ports seen from inside the top."""
        if inst == "PIN":
            if pin not in self.layout.ports:
                fail(f"port {pin} is not in the DEF's pins")
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.layout.ports[pin][0], "INOUT")
        direction = self.master(inst).pins.get(pin)
        if direction is None:
            fail(f"pin {pin} of {inst} has no direction in its LEF")
        return direction

    def boundary(self, inst):
        """Registers, slices and ports end a trace."""
        if inst == "PIN":
            return True
        macro = self.master(inst)
        return macro.block or "CLK" in macro.pins

    def trace_back(self, sinks):
        """Nets, cells and start points behind the sink pins, up to registers, slices and ports."""
        nets, cells, sources = set(), set(), set()
        queue = []
        for sink in sinks:
            if sink in self.layout.pin_net:
                queue.append(self.layout.pin_net[sink])
        while queue:
            net = queue.pop()
            if net in nets:
                continue
            nets.add(net)
            driver = self.driver.get(net)
            if driver is None:
                continue
            inst = driver[0]
            if self.boundary(inst):
                sources.add(driver)
                continue
            cells.add(inst)
            for pin, direction in self.master(inst).pins.items():
                if direction == "INPUT" and (inst, pin) in self.layout.pin_net:
                    queue.append(self.layout.pin_net[(inst, pin)])
        return nets, cells, sources

    def trace_forward(self, start):
        """Nets and cells from a driver to the first registers, slices and ports."""
        nets, cells, sinks = set(), set(), set()
        queue = [self.layout.pin_net[start]] if start in self.layout.pin_net else []
        while queue:
            net = queue.pop()
            if net in nets:
                continue
            nets.add(net)
            for inst, pin in self.loads[net]:
                if self.boundary(inst):
                    sinks.add((inst, pin))
                    continue
                cells.add(inst)
                for output, direction in self.master(inst).pins.items():
                    if direction == "OUTPUT" and (inst, output) in self.layout.pin_net:
                        queue.append(self.layout.pin_net[(inst, output)])
        return nets, cells, sinks


# Buses

def register_pins(layout, pattern, pins):
    found = [(name, pin) for name in layout.components if re.match(pattern, name) for pin in pins]
    if not found:
        fail(f"no register matches {pattern}")
    return found


def station_pins(layout, pattern):
    """A stop's station registers, which not every stop has."""
    return [(name, pin) for name in layout.components if re.match(pattern, name) for pin in DATA_PINS]


def slice_pins(layout, macros, indices, bases):
    names = [pin for pin in macros[SLICE_MASTER].pins if re.sub(r"\[\d+\]$", "", pin) in bases]
    if not names:
        fail(f"the slice has no pin named {', '.join(bases)}")
    return [(f"g_slice[{index}].u_slice", pin) for index in indices for pin in names]


def port_pins(layout, pattern):
    found = [("PIN", name) for name in layout.ports if re.fullmatch(pattern, name)]
    if not found:
        fail(f"no port matches {pattern}")
    return found


BUSES = [
    ("command lanes, horizontal arm",
     "The four command lanes leave the hub's lane registers, run east through the near "
     "slices' corridors and feed each near stop's lane tap, whose command station drives "
     "the slice's command pins, and the corner station's lane registers.",
     r"^(hub lanes to |stop [0-3] station to slice)"),
    ("command lanes, vertical arm",
     "The corner station's lane registers drive the lanes north over the far slices, and "
     "each far stop taps them in the channel below its slice, through its command "
     "station where it has one.",
     r"^(corner station to (slice \d commands|stop \d station)|stop [4-7] station to slice \d commands)$"),
    ("return lanes, vertical arm",
     "The far slices' returns pass the far stops' insert gates on their way down to the "
     "corner station's return registers, and stop 6's return station registers the lanes "
     "once slices 7 and 6 have inserted.",
     r"^(slice [4-7] returns to (corner station|stop \d station)|stop [4-7] station returns to corner station)$"),
    ("return lanes, horizontal arm",
     "The corner station's return registers start the return lanes west, and each near "
     "stop's insert gates add its slice's returns on the way to the hub's return registers.",
     r"^(slice [0-3] returns to hub|corner station returns to hub)$"),
    ("credits",
     "Each slice's command credit runs to the hub's credit return registers, through the corner "
     "station for the far slices, and each stop returns its slice's return credit.",
     r"credit"),
    ("error lines",
     "The slices' error events run to the hub's error registers, through the corner "
     "station for the far slices.",
     r"errors"),
    ("hold lines",
     "Hold runs outward against the return lanes, registered in every stop and in the "
     "corner station.",
     r"hold to"),
    ("reset",
     "The hub's reset synchronizer clears every reset stage at once, and the release "
     "runs from the hub's trunk stage through the stops' and the corner station's stages "
     "into each slice.",
     r"reset"),
    ("scan chains",
     "The slices' scan chains run through each arm, from the ports into its first slice, "
     "slice to slice, and from its last slice back to the ports on the east edge.",
     r"scan"),
    ("scan enable and test mode",
     "The scan enable and test mode ports reach every slice through buffer trees that "
     "also reach the top's own registers.",
     None),
]
LINK_DESCRIPTION = ("Slice {index}'s link registers reach the router's ports through the "
                    "top's port buffers{where}.")
CLOCK_DESCRIPTION = ("The clock tree runs from the ``clk`` port to the hub, the stops, the "
                     "corner station and the eight slices' clock pins.")


def bus_sinks(name, layout, macros):
    if name == "command lanes, horizontal arm":
        return (slice_pins(layout, macros, range(4), ("cmd_valid", "cmd_data"))
                + register_pins(layout, r"^u_corner\.lane_(data|select)_out", DATA_PINS)
                + station_pins(layout, r"^g_slice\[[0-3]\]\.u_stop\.slice_cmd_(valid|data)"))
    if name == "command lanes, vertical arm":
        return (slice_pins(layout, macros, range(4, 8), ("cmd_valid", "cmd_data"))
                + station_pins(layout, r"^g_slice\[[4-7]\]\.u_stop\.slice_cmd_(valid|data)"))
    if name == "return lanes, vertical arm":
        return (register_pins(layout, r"^u_corner\.return_(word|valid)_out", DATA_PINS)
                + station_pins(layout, r"^g_slice\[[4-7]\]\.u_stop\.return_(word|valid)_out"))
    if name == "return lanes, horizontal arm":
        return register_pins(layout, r"^u_hub\.u_return\.ret_(data|valid)\[", DATA_PINS)
    if name == "credits":
        return (register_pins(layout, r"^u_hub\.u_dispatch\.credit_return", DATA_PINS)
                + register_pins(layout, r"^u_corner\.credit_out", DATA_PINS)
                + slice_pins(layout, macros, range(8), ("ret_credit",)))
    if name == "error lines":
        return (register_pins(layout, r"^u_hub\.u_errors\.error_event", DATA_PINS)
                + register_pins(layout, r"^u_corner\.error_out", DATA_PINS))
    if name == "hold lines":
        return (register_pins(layout, r"^g_slice\[\d\]\.u_stop\.hold_seen", DATA_PINS)
                + register_pins(layout, r"^u_corner\.hold_out", DATA_PINS))
    if name == "reset":
        return (register_pins(layout, r"^(u_hub\.u_(hub|link)_reset|u_corner\.u_reset_pipe|"
                                      r"g_slice\[\d\]\.u_stop\.u_reset_pipe)\.chain", RESET_PINS)
                + slice_pins(layout, macros, range(8), ("rst_n",)) + port_pins(layout, r"link_rst_n"))
    if name == "scan chains":
        return (slice_pins(layout, macros, range(8), ("scan_in",))
                + port_pins(layout, r"scan_out\[([0-9]|[1-3][0-9]|4[0-7])\]"))
    if name == "scan enable and test mode":
        return slice_pins(layout, macros, range(8), ("scan_en", "test_mode"))
    fail(f"no sinks for bus {name}")


def owner(inst):
    """The station or block that a cell, pin or port belongs to."""
    if inst == "PIN":
        return "ports"
    match = re.match(r"g_slice\[(\d)\]\.(u_slice|u_stop)", inst)
    if match:
        return f"{'slice' if match[2] == 'u_slice' else 'stop'} {match[1]}"
    if inst.startswith("u_hub."):
        return "hub"
    if inst.startswith("u_corner."):
        return "corner station"
    return "top"


# Flat timing tables

def read_table(path, columns):
    path = Path(path)
    if not path.is_file():
        fail(f"no flat timing table {path}")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != columns:
            fail(f"{path}:{number}: cannot read '{line}'")
        rows.append(fields)
    return rows


def number(text, where):
    if text in ("none", "-"):
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def read_flat(folder):
    folder = Path(folder)
    segments = collections.OrderedDict()
    for session in SESSIONS:
        for name, modes, slack, delay, start, end, points in read_table(folder / f"segments_{session}.tsv", 7):
            where = f"segments_{session}.tsv, {name}"
            entry = segments.setdefault(name, {"modes": modes.split()})
            entry[session] = {"slack": number(slack, where), "delay": number(delay, where),
                              "start": start, "end": end, "points": points.split() if points != "-" else []}
    ports = {}
    rows = read_table(folder / "slice_ports.tsv", 6)
    if rows[0] != ["pin", "direction", "setup_ss", "hold_ff", "shift_setup_ss", "shift_hold_ff"]:
        fail(f"{folder / 'slice_ports.tsv'}: unexpected header {rows[0]}")
    for pin, direction, *values in rows[1:]:
        ports[pin] = {"direction": direction,
                      **{session: number(value, f"slice_ports.tsv, {pin}") for session, value in zip(SESSIONS, values)}}
    clocks = {}
    for slice, early, late in read_table(folder / "clocks_SS.tsv", 3):
        clocks[slice] = (number(early, "clocks_SS.tsv"), number(late, "clocks_SS.tsv"))
    summary = {}
    for session in SESSIONS:
        path = folder / f"summary_{session}.txt"
        if not path.is_file():
            fail(f"no flat timing summary {path}")
        for line in path.read_text().splitlines():
            worst = re.fullmatch(r"# (func|shift) (setup|hold) worst slack (ss|ff) (\S+) ps", line)
            if worst:
                summary[f"{worst[1]}_{worst[2]}_worst"] = number(worst[4], str(path))
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 2:
                fail(f"{path}: cannot read '{line}'")
            summary[words[0]] = number(words[1], str(path))
    header = (folder / "segments.txt").read_text().splitlines()[:2] if (folder / "segments.txt").is_file() else []
    match = re.match(r"Top parasitics: (.+); top clocks: (\S+)$", header[1]) if len(header) > 1 else None
    if not match:
        fail(f"{folder / 'segments.txt'} has no line on the top's parasitics and clocks")
    return segments, ports, clocks, summary, (match[1], match[2])


# Places of pins

class Places:
    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros

    def cell(self, inst):
        if inst not in self.layout.components:
            fail(f"{inst} of a timing path is not in the DEF")
        master, place = self.layout.components[inst]
        if place is None:
            fail(f"{inst} has no place in the DEF")
        width, height = self.macros[master].size
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return place[0] + width / 2, place[1] + height / 2

    def slice_pin(self, inst, pin):
        master, (x, y, orient) = self.layout.components[inst]
        macro = self.macros[master]
        if not macro.shapes.get(pin):
            fail(f"slice pin {pin} has no shape in the slice LEF")
        _, (x1, y1, x2, y2) = macro.shapes[pin][0]
        px, py = (x1 + x2) / 2, (y1 + y2) / 2
        width, height = macro.size
        flips = {"N": (px, py), "FS": (px, height - py), "S": (width - px, height - py), "FN": (width - px, py)}
        if orient not in flips:
            fail(f"slice {inst} stands in orientation {orient}")
        dx, dy = flips[orient]
        return x + dx, y + dy

    def point(self, pin):
        """(owner, x, y) of a timing point, or None for one inside a slice."""
        head, _, rest = pin.partition("/")
        if not rest:
            if pin not in self.layout.ports or self.layout.ports[pin][1] is None:
                fail(f"port {pin} of a timing path has no place in the DEF")
            return ("PIN", *self.layout.ports[pin][1])
        if self.layout.components.get(head, ("",))[0] == SLICE_MASTER:
            if "/" in rest:
                return None
            return (head, *self.slice_pin(head, rest))
        inst = pin.rsplit("/", 1)[0]
        return (inst, *self.cell(inst))


def path_length(places, points, name):
    """Manhattan length of the top's wires along a path's points, in um."""
    length = 0.0
    previous = None
    previous_inside = None
    for pin in points:
        point = places.point(pin)
        inside = re.match(r"(g_slice\[\d+\]\.u_slice)/.*/", pin)
        inside = inside[1] if inside else None
        if point is None:
            if previous is not None and previous_inside is None and previous[0] != inside:
                fail(f"segment {name}: the path enters {inside} at {pin} with no slice pin")
        elif previous is None and previous_inside is not None and point[0] != previous_inside:
            fail(f"segment {name}: the path leaves {previous_inside} at {pin} with no slice pin")
        elif previous is not None and point[0] != previous[0]:
            length += abs(point[1] - previous[1]) + abs(point[2] - previous[2])
        previous, previous_inside = point, inside
    return length


# Text

def um(value):
    return f"{value:,.0f}"


def ps(value):
    return "none" if value is None else f"{value:,.1f}"


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + (str(cell) if str(cell) else " "))
    return lines + [""]


def join_names(names):
    names = list(names)
    if len(names) <= 2:
        return " and ".join(names)
    return ", ".join(names[:-1]) + " and " + names[-1]


def ranges(indices):
    """'slices 0 to 3' style text of a set of slice numbers."""
    indices = sorted(indices)
    if len(indices) > 2 and indices == list(range(indices[0], indices[-1] + 1)):
        return f"{indices[0]} to {indices[-1]}"
    return join_names(str(index) for index in indices)


def describe_owners(pins, netlist):
    """'548 registers of the hub, 516 pins of slices 0 to 3' from a set of (inst, pin)."""
    groups = collections.Counter()
    slices = collections.defaultdict(set)
    seen = set()
    for inst, pin in pins:
        if not inst.startswith("g_slice") or ".u_slice" not in inst:
            if inst != "PIN" and inst in seen:
                continue
            seen.add(inst)
        where = owner(inst)
        if where.startswith("slice "):
            slices["slice pins"].add(int(where.split()[1]))
            groups["slice pins"] += 1
        elif where.startswith("stop "):
            slices["stop registers"].add(int(where.split()[1]))
            groups["stop registers"] += 1
        elif where == "ports":
            groups["ports"] += 1
        else:
            groups[f"registers of the {where}" if where != "top" else "registers elsewhere in the top"] += 1
    parts = []
    for group, count in sorted(groups.items(), key=lambda item: -item[1]):
        many = "s" if len(slices[group]) > 1 else ""
        if group == "slice pins":
            parts.append(f"{count:,} {plural(count, 'pin')} of slice{many} {ranges(slices[group])}")
        elif group == "stop registers":
            parts.append(f"{count:,} {plural(count, 'register')} of stop{many} {ranges(slices[group])}")
        else:
            noun, _, rest = group.partition(" ")
            parts.append(f"{count:,} {plural(count, noun.rstrip('s'))}{' ' + rest if rest else ''}")
    return join_names(parts) if parts else "none"


def plural(count, noun):
    return noun if count == 1 else noun + "s"


def layer_share(lengths):
    total = sum(lengths.values())
    if not total:
        return "-"
    shares = sorted(((length / total, layer) for layer, length in lengths.items()), reverse=True)
    return ", ".join(f"{layer} {100 * share:.0f}%" for share, layer in shares if share >= 0.005)


def route_rows(lengths, total):
    """Route table rows: regions with 2% or more of the wire, the rest together."""
    by_region = collections.defaultdict(collections.Counter)
    for (region, layer), length in lengths.items():
        by_region[region][layer] += length
    order = sorted(by_region.items(), key=lambda item: -sum(item[1].values()))
    rows = []
    rest = collections.Counter()
    for region, layers in order:
        wire = sum(layers.values())
        if wire >= 0.02 * total:
            rows.append([region, um(wire), f"{100 * wire / total:.0f}%", layer_share(layers)])
        else:
            rest.update(layers)
    if rest:
        wire = sum(rest.values())
        rows.append(["elsewhere", um(wire), f"{100 * wire / total:.0f}%", layer_share(rest)])
    return rows


def summarize_route(lengths, total):
    """The kinds of region that carry a tenth or more of a bus, as a phrase."""
    kinds = collections.Counter()
    indices = collections.defaultdict(set)
    for (region, _), length in lengths.items():
        match = re.fullmatch(r"(.*slice) (\d)", region)
        kind = match[1] if match else region
        kinds[kind] += length
        if match:
            indices[kind].add(int(match[2]))
    phrases = []
    for kind, length in kinds.most_common():
        if length < 0.1 * total:
            break
        if kind in indices:
            many = len(indices[kind]) > 1
            noun = kind.replace("corridor of", "corridors of" if many else "corridor of")
            noun = noun.replace("channel", "channels" if many else "channel")
            noun = noun.replace("band ", "bands " if many else "band ")
            phrases.append(f"{'in the ' if not noun.startswith('over') else ''}{noun}{'s' if many else ''} "
                           f"{ranges(indices[kind])} ({100 * length / total:.0f}%)")
        else:
            phrases.append(f"in the {kind} ({100 * length / total:.0f}%)")
    return join_names(phrases) if phrases else "spread with no tenth of it in one kind of place"


def budget_groups(path):
    """Port groups of the budgets document's 'Top part of each boundary path' table."""
    path = Path(path)
    if not path.is_file():
        fail(f"no budgets document {path}")
    lines = path.read_text().splitlines()
    try:
        start = lines.index("Top part of each boundary path")
    except ValueError:
        fail(f"{path}: no section 'Top part of each boundary path'")
    rows = []
    indent = None
    for line in lines[start + 2:]:
        row = re.match(r"^(\s*)\* - (.*)$", line)
        cell = re.match(r"^(\s*)- (.*)$", line)
        if row:
            indent = len(row[1])
            rows.append([row[2].strip()])
        elif rows and cell and len(cell[1]) == indent + 2:
            rows[-1].append(cell[2].strip())
        elif rows and line.strip() and len(line) - len(line.lstrip()) > indent + 2:
            rows[-1][-1] += " " + line.strip()
        elif rows and line.strip():
            break
    if len(rows) < 2 or rows[0] != ["Ports", "Far end in the top", "Worst path", "Top part", "Budget"]:
        fail(f"{path}: the table under 'Top part of each boundary path' does not read as expected")
    groups = []
    for row in rows[1:]:
        if len(row) != 5:
            fail(f"{path}: a row of the boundary path table has {len(row)} cells: {row}")
        names = re.findall(r"``([a-z_]+)``", row[0])
        if not names:
            fail(f"{path}: no port name in '{row[0]}'")
        mode = "shift" if "shift mode only" in row[2] else "func"
        groups.append({"label": row[0], "names": names, "top": row[3], "budget": row[4], "mode": mode})
    return groups


def worst(values):
    found = [(value, pin) for value, pin in values if value is not None]
    return min(found) if found else (None, None)


def pin_label(pin):
    match = re.match(r"g_slice\[(\d+)\]\.u_slice/(.+)$", pin)
    return f"slice {match[1]}, ``{match[2]}``" if match else pin


def write_budgets(path, groups, ports, macros, header):
    bases = {}
    for group in groups:
        for name in group["names"]:
            bases[name] = group
    missing = sorted({re.sub(r"\[\d+\]$", "", pin) for pin, direction in macros[SLICE_MASTER].pins.items()
                      if direction in ("INPUT", "OUTPUT")} - set(bases))
    lines = header + [
        "The slack at each slice pin is that of the worst path through it in flat timing, over",
        "the eight instances: the whole register-to-register path, the top's part and the",
        "slice's together. A negative figure therefore says that the path misses, not which",
        "side spent more than its budget. The scan ports are read in the shift mode, the",
        "others in the functional mode. A pin whose every path is cut by a constant (the",
        "slice's ``ret_status[1]``, for example) has none.",
        "",
    ]
    rows = []
    for group in groups:
        prefix = "shift_" if group["mode"] == "shift" else ""
        pins = [pin for pin in ports if re.sub(r"\[\d+\]$", "", pin.split("/", 1)[1]) in group["names"]]
        if not pins:
            fail(f"no slice pin of the flat timing tables is in the group {group['label']}")
        setup, setup_pin = worst((ports[pin][prefix + "SS"], pin) for pin in pins)
        hold, hold_pin = worst((ports[pin][prefix + "FF"], pin) for pin in pins)
        share = group["budget"] if group["top"] in ("-", "") else f"{group['top']} of {group['budget']}"
        rows.append([group["label"], share,
                     "shift" if group["mode"] == "shift" else "functional",
                     ps(setup), pin_label(setup_pin) if setup_pin else "-",
                     ps(hold), pin_label(hold_pin) if hold_pin else "-"])
    lines += list_table(["Ports", "Top part of budget", "Mode", "Setup at SS (ps)", "Worst pin",
                         "Hold at FF (ps)", "Worst pin"], rows)
    if missing:
        lines += [f"The slice's {join_names(f'``{name}``' for name in missing)} have no budget.", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed top DEF")
    parser.add_argument("--flat", required=True, help="folder of a flat timing run")
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="tech and cell LEF, repeated")
    parser.add_argument("--setup", required=True, help="the top's floorplan settings (setup.tcl)")
    parser.add_argument("--budgets", required=True, help="the budgets document")
    parser.add_argument("--run", required=True, help="the run that made the layout, for the first lines")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--budget-output", required=True)
    args = parser.parse_args()
    if not args.run.strip() or not args.commit.strip():
        fail("name the run and the commit of the layout (--run, --commit)")

    macros, pitches = {}, {}
    for path in args.lef + [args.slice_lef]:
        read_lef(path, macros, pitches)
    if not Path(args.setup).is_file():
        fail(f"no settings file {args.setup}")
    settings = read_settings(args.setup)
    if not isinstance(settings.get("corridor_height"), float):
        fail(f"{args.setup} sets no corridor_height")
    corridor = settings["corridor_height"]
    for layer in ("M4", "M6"):
        if layer not in pitches:
            fail(f"no LEF gives the pitch of {layer}")

    segments, ports, clocks, summary, (parasitics, top_clock) = read_flat(args.flat)
    groups = budget_groups(args.budgets)
    layout, floorplan = read_def(args.def_file, macros, corridor)
    netlist = Netlist(layout, macros)
    places = Places(layout, macros)
    kinds = {"placement": "placement estimates", "global_routing": "global routing estimates"}
    parasitics = kinds.get(parasitics, f"extracted parasitics ({Path(parasitics).name})")
    source = (f"the routed top of {args.run.strip()} (commit {args.commit.strip()}), "
              f"with flat timing on the top's {parasitics}")
    header = wrap(f".. Generated by {SCRIPT} (make bus-plan) from {source}. Edit the script, not this file.")
    header = header[:1] + ["   " + line for line in header[1:]] + [""]

    lines = header + ["Bus plan as routed", "==================", ""]
    lines += wrap(
        f"This is the bus plan of {source}. Each bus is every top-level net from its start registers to "
        "its end registers or slice pins, found by tracing the routed netlist back from the ends through "
        "the top's gates. Wire lengths are those of the DEF's routes, per layer and per part of the "
        "floorplan (Top floorplan and bus plan, Outline). A segment's length is the Manhattan distance along its "
        "worst setup path, pin to pin, and its delay runs from the start register's output to the end "
        "register's input at SS. Slacks are setup at SS and hold at FF, in the functional mode but for "
        "the scan chains, which are timed in the shift mode. Crosstalk is not in these figures.") + [""]

    # Buses and their traces
    traced = []
    claimed = set()
    for name, description, pattern in BUSES:
        sinks = [pin for pin in bus_sinks(name, layout, macros) if pin in layout.pin_net]
        nets, cells, sources = netlist.trace_back(sinks)
        rows = [segment for segment in segments if pattern and re.search(pattern, segment) and segment not in claimed]
        claimed.update(rows)
        traced.append((name, description, nets, cells, sources, sinks, rows))
    slice_names = [slice["name"] for slice in layout.slices]
    for slice in layout.slices:
        index = slice["index"]
        sinks = [pin for pin in slice_pins(layout, macros, [index], ("nreq_credit", "nrsp_valid", "nrsp_data"))
                 if pin in layout.pin_net]
        nets, cells, sources = netlist.trace_back(sinks)
        outputs = slice_pins(layout, macros, [index], ("nreq_valid", "nreq_op", "nreq_data", "nrsp_credit"))
        ends = set()
        for pin in outputs:
            more_nets, more_cells, found = netlist.trace_forward(pin)
            nets |= more_nets
            cells |= more_cells
            ends |= found
        sources |= set(outputs)
        where = "" if slice["orient"] == "N" else ", along the channel below the slice"
        pattern = rf"^(slice {index} links to ports|ports to slice {index} links)$"
        rows = [segment for segment in segments if re.search(pattern, segment)]
        claimed.update(rows)
        traced.append((f"links of slice {index}", LINK_DESCRIPTION.format(index=index, where=where),
                       nets, cells, sources, list(ends) + sinks, rows))
    unclaimed = [segment for segment in segments if segment not in claimed]
    if unclaimed:
        fail(f"segments in no bus: {', '.join(unclaimed)}")
    clock_nets, clock_cells, clock_sinks = netlist.trace_forward(("PIN", "clk"))
    fabric_nets, fabric_cells, fabric_sinks = netlist.trace_forward(("PIN", "hclk"))
    if not clock_nets or not fabric_nets:
        fail("the DEF has no clk or hclk net")

    # Summary table
    rows = []
    bus_wire = {}
    for name, description, nets, cells, sources, sinks, segment_names in traced:
        lengths = collections.Counter()
        for net in nets:
            lengths.update(layout.nets[net][1])
        bus_wire[name] = lengths
        by_layer = collections.Counter()
        for (_, layer), length in lengths.items():
            by_layer[layer] += length
        repeaters = sum(1 for cell in cells if REPEATER.match(netlist.master(cell).name))
        results = [segments[segment] for segment in segment_names]
        met = sum(1 for segment in results if all(
            segment[session]["slack"] is not None and segment[session]["slack"] >= 0
            for session in own_sessions(segment)))
        rows.append([name, f"{len(nets):,}", um(sum(lengths.values())), layer_share(by_layer),
                     f"{repeaters:,}", f"{len(cells) - repeaters:,}",
                     f"{met} of {len(results)}" if results else "-"])
    clock_lengths = collections.Counter()
    for net in clock_nets | fabric_nets:
        clock_lengths.update(layout.nets[net][1])
    clock_layers = collections.Counter()
    for (_, layer), length in clock_lengths.items():
        clock_layers[layer] += length
    clock_buffers = sum(1 for cell in clock_cells | fabric_cells if REPEATER.match(netlist.master(cell).name))
    rows.append(["clocks (``clk`` and ``hclk``)", f"{len(clock_nets | fabric_nets):,}", um(sum(clock_lengths.values())),
                 layer_share(clock_layers), f"{clock_buffers:,}",
                 f"{len(clock_cells | fabric_cells) - clock_buffers:,}", "-"])
    lines += ["Buses", "-----", ""]
    lines += [
        "Repeaters are the buffers and inverters on a bus, whether the flow's trunk script,",
        "repair or hold fixing put them there, and gates are the rest of its logic (the stops'",
        "lane taps and insert gates, for example). A segment is met when its setup and hold",
        "slacks are both zero or more.",
        "",
    ]
    lines += list_table(["Bus", "Nets", "Wire (um)", "Layers", "Repeaters", "Gates", "Segments met"], rows)

    # One section a bus
    for name, description, nets, cells, sources, sinks, segment_names in traced:
        lengths = bus_wire[name]
        total = sum(lengths.values())
        repeaters = [cell for cell in cells if REPEATER.match(netlist.master(cell).name)]
        scripted = sum(1 for cell in repeaters if SCRIPT_REPEATER.match(cell))
        title = name[0].upper() + name[1:]
        lines += [title, "~" * len(title), ""]
        text = [description,
                f"It has {len(nets):,} nets and {um(total)} um of wire, most of it {summarize_route(lengths, total)}.",
                f"It starts at {describe_owners(sources, netlist)}, and ends at {describe_owners(sinks, netlist)}."]
        by_layer = collections.Counter()
        for (_, layer), length in lengths.items():
            by_layer[layer] += length
        text.append("By layer it has " + join_names(f"{um(by_layer[layer])} um on {layer}"
                                                      for layer in LAYERS if by_layer[layer] >= 0.5) + ".")
        gates = len(cells) - len(repeaters)
        if repeaters:
            placed = f"{scripted:,} of them placed by the trunk script" if scripted else "none of them from the trunk script"
            text.append(f"It has {len(repeaters):,} {plural(len(repeaters), 'repeater')}, {placed}, "
                        f"and {gates:,} {plural(gates, 'gate')}." if gates else
                        f"It has {len(repeaters):,} {plural(len(repeaters), 'repeater')}, {placed}, and no gates.")
        else:
            text.append(f"It has no repeater and {gates:,} {plural(gates, 'gate')}.")
        lines += wrap(" ".join(text)) + [""]
        if total:
            lines += list_table(["Where", "Wire (um)", "Share", "Layers"], route_rows(lengths, total))
        if segment_names:
            lines += segment_table(segment_names, segments, places)
        elif name == "scan enable and test mode":
            lines += wrap("Both ports are constants in either mode's timing, so this bus has no timed segment.") + [""]

    # Clocks
    lines += ["Clocks", "~~~~~~", ""]
    latencies = [late for _, late in clocks.values()]
    fabric_wire = collections.Counter()
    for net in fabric_nets:
        for (region, _), length in layout.nets[net][1].items():
            fabric_wire[region] += length
    fabric_total = sum(fabric_wire.values())
    text = [CLOCK_DESCRIPTION,
            f"The ``clk`` tree has {len(clock_nets):,} nets, {um(sum(sum(layout.nets[net][1].values()) for net in clock_nets))} um",
            f"of wire and {sum(1 for cell in clock_cells if REPEATER.match(netlist.master(cell).name)):,} buffers and inverters,",
            f"and reaches {len(clock_sinks):,} register and slice clock pins. ``hclk`` has {len(fabric_nets):,} nets",
            f"and {len(fabric_sinks):,} clock pins, with {100 * fabric_wire['hub'] / fabric_total if fabric_total else 0:.0f}%",
            "of its wire in the hub.",
            f"The top's clock was {'propagated through its tree' if top_clock == 'propagated' else 'ideal'} in this run,",
            f"and the late arrival at the slices' pins at SS spans {min(latencies):.1f} to {max(latencies):.1f} ps.",
            "A clock segment's length is the Manhattan distance from buffer to buffer along the tree."]
    lines += wrap(" ".join(text)) + [""]
    rows = []
    for slice_name in slice_names:
        if slice_name not in clocks:
            fail(f"no clock arrival of {slice_name} in the flat timing")
        early, late = clocks[slice_name]
        rows.append([f"``clk`` port to slice {slice_name[8]}'s clock pin",
                     um(clock_path_length(netlist, places, (slice_name, "clk"))), ps(early), ps(late)])
    lines += list_table(["Segment", "Length (um)", "Arrival at SS, early (ps)", "Late (ps)"], rows)

    # Corridors
    lines += corridor_section(layout, floorplan, macros, pitches, corridor, bus_wire)

    # Whole design
    lines += ["Whole design", "------------", ""]
    rows = []
    for mode, prefix, label in (("func", "", "functional"), ("shift", "shift_", "shift")):
        items = [f"{mode}_setup_worst", f"{prefix}setup_tns_ss", f"{mode}_hold_worst", f"{prefix}hold_tns_ff"]
        for item in items:
            if item not in summary:
                fail(f"the flat timing summaries have no {item}")
        rows.append([label] + [ps(summary[item]) for item in items])
    lines += wrap("The flat timing's worst slack and total negative slack over every path of the design, "
                  "the segments' and all others:") + [""]
    lines += list_table(["Mode", "Worst setup at SS (ps)", "Setup TNS (ps)", "Worst hold at FF (ps)",
                         "Hold TNS (ps)"], rows)

    Path(args.output).write_text("\n".join(lines))
    write_budgets(args.budget_output, groups, ports, macros, header)
    return 0


def own_sessions(segment):
    if "shift" in segment["modes"]:
        return ("shift_SS", "shift_FF")
    return ("SS", "FF")


def segment_table(names, segments, places):
    rows = []
    for name in names:
        segment = segments[name]
        setup_session, hold_session = own_sessions(segment)
        setup = segment[setup_session]
        hold = segment[hold_session]
        length = path_length(places, setup["points"], name) if setup["points"] else None
        rows.append([name, "-" if length is None else um(length), ps(setup["delay"]), ps(setup["slack"]), ps(hold["slack"])])
    return list_table(["Segment", "Length (um)", "Delay at SS (ps)", "Setup at SS (ps)", "Hold at FF (ps)"], rows)


def clock_path_length(netlist, places, sink):
    """Manhattan length from the clock port to a clock pin, driver to load along the tree."""
    length = 0.0
    inst, pin = sink
    position = places.slice_pin(inst, pin) if inst.startswith("g_slice") else places.cell(inst)
    seen = set()
    while True:
        net = netlist.layout.pin_net.get((inst, pin))
        if net is None or net in seen:
            fail(f"the clock tree to {sink[0]} breaks at {inst}/{pin}")
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            fail(f"the clock net {net} has no driver")
        if driver[0] == "PIN":
            place = netlist.layout.ports[driver[1]][1]
            return length + abs(place[0] - position[0]) + abs(place[1] - position[1])
        place = places.cell(driver[0])
        length += abs(place[0] - position[0]) + abs(place[1] - position[1])
        position = place
        inputs = [name for name, direction in netlist.master(driver[0]).pins.items() if direction == "INPUT"]
        if len(inputs) != 1:
            fail(f"clock cell {driver[0]} has {len(inputs)} inputs")
        inst, pin = driver[0], inputs[0]


def corridor_section(layout, floorplan, macros, pitches, corridor, bus_wire):
    macro = macros[SLICE_MASTER]
    width, height = macro.size
    # The corridor in the master's own orientation (N) is its top band.
    bottom = height - corridor
    inside = collections.Counter()
    names = set()
    for pin, shapes in macro.shapes.items():
        for layer, (x1, y1, x2, y2) in shapes:
            if y2 > bottom:
                inside[layer] += 1
                names.add(re.sub(r"\[\d+\]$", "", pin))
                break
    blocked = sum(1 for layer in ("M4", "M6") for rect in macro.obstructions.get(layer, []) if rect[3] > bottom + 1e-3)
    # The abstract keeps the cells' threshold implants, so a cell in the corridor would show there.
    implants = sum(1 for layer, rects in macro.obstructions.items() if re.search(r"VT[NP]$", layer)
                   for rect in rects if rect[3] > bottom + 1e-3)
    tracks = {layer: int(corridor / pitches[layer]) for layer in ("M4", "M6")}
    lines = ["Corridors", "---------", ""]
    pin_text = (f"Its only pins within the corridor's height are the {sum(inside.values())} pins of "
                f"{join_names(f'``{name}``' for name in sorted(names))}, on {join_names(sorted(inside))} "
                "at its outer edge" if inside else "It has no pin within the corridor's height")
    lines += wrap(
        f"The slice master has no feedthrough pins. Its corridor is the top {corridor:g} um of its "
        f"{height:g} um in its own orientation, {width * corridor:,.0f} um2 or "
        f"{100 * corridor / height:.1f}% of its area, with "
        f"{'no cell implant' if not implants else f'{implants} cell implant shapes'} and "
        f"{'no' if not blocked else blocked} M4 or M6 shape{'' if blocked == 1 else 's'} of its own in the abstract. "
        f"{pin_text}. Every instance carries the same corridor, so each pays the same "
        f"{width * corridor:,.0f} um2. The trunk passes over the near slices' corridors on M4 and M6 "
        f"({tracks['M4']} and {tracks['M6']} tracks at {pitches['M4']:g} and {pitches['M6']:g} um), "
        "and over the far slices on M7, the corridors included. A far slice's corridor, mirrored to its "
        "bottom, lies just above the channel below it, and that channel's link fan-out runs in it too.") + [""]
    rows = []
    for slice in layout.slices:
        region = f"corridor of slice {slice['index']}"
        by_layer = collections.Counter()
        for _, (_, lengths) in layout.nets.items():
            for (where, layer), length in lengths.items():
                if where == region:
                    by_layer[layer] += length
        users = collections.Counter()
        for name, lengths in bus_wire.items():
            for (where, _), length in lengths.items():
                if where == region:
                    users[name] += length
        use = [f"{100 * by_layer[layer] / width / tracks[layer]:.0f}%" for layer in ("M4", "M6")]
        others = sum(length for layer, length in by_layer.items() if layer not in ("M4", "M6"))
        top = [name for name, _ in users.most_common(2) if users[name] >= 0.1 * sum(by_layer.values())]
        rows.append([f"slice {slice['index']} ({slice['orient']})", um(by_layer["M4"]), use[0], um(by_layer["M6"]), use[1],
                     um(others), join_names(top) if top else "-"])
    lines += wrap("The tracks' use is the wire on a layer over the corridor's width and the layer's tracks in its "
                  "height, so 100% would be every track along the whole corridor.") + [""]
    lines += list_table(["Instance", "M4 (um)", "M4 tracks", "M6 (um)", "M6 tracks", "Other layers (um)",
                         "Main users"], rows)
    return lines


def wrap(text, width=88):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    if line:
        lines.append(line)
    return lines


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PlanError as error:
        print(f"bus_plan: {error}", file=sys.stderr)
        sys.exit(1)
