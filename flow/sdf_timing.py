#!/usr/bin/env python3
"""Hold, setup and clock-crossing check of a routed nextpnr-ecp5 design from its SDF and netlist."""
import argparse
import collections
import functools
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from timing_report import ReportError, parse_report  # noqa: E402

SYNC_STAGES = 2
SETUP_TOLERANCE_NS = 0.1

# Each marker toggles one VCO cycle after a possible rising core edge, halfway to the next one of either divider phase
MARKER_CLOCKS = ("marker_clk", "marker_late_clk")
MARKER_OFFSET_NS = 2.083
MARKER_SPACING_NS = 4.167

# Cells that the clock walk passes through, with their clock input. An input
# buffer leads to its pad, whose net carries the port name of a PORT constraint.
CLOCK_BUFFERS = {"DCCA": "CLKI", "ECLKSYNCB": "ECLKI", "TRELLIS_ECLKBUF": "ECLKI", "TRELLIS_IO": "B"}
FALLBACK_CLOCK_PINS = {"CLK", "WCK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3"}

# Dual-clock RAMs that a protocol guards, by the RTL file of their address registers
RAM_CLASSES = {
    "zt_async_fifo.sv": "FIFO word",
    "zt_weight_loader.sv": "shadow store",
    "zt_z_histograms.sv": "histogram readout",
}

TIMESCALES = {"ps": 1e-3, "ns": 1.0, "us": 1e3}
NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
TRIPLE = rf"\((?:({NUMBER})(?::({NUMBER}):({NUMBER}))?)?\)"
NAME = r"(?:\\.|[^\s()\\])+"
EDGE_PIN = rf"\((posedge|negedge) ({NAME})\)"

LINE_PATTERNS = {
    "DELAYFILE": ("open", re.compile(r"\((DELAYFILE)$")),
    "CELL": ("open", re.compile(r"\((CELL)$")),
    "DELAY": ("open", re.compile(r"\((DELAY)$")),
    "ABSOLUTE": ("open", re.compile(r"\((ABSOLUTE)$")),
    "TIMINGCHECK": ("open", re.compile(r"\((TIMINGCHECK)$")),
    "DIVIDER": ("divider", re.compile(r"\(DIVIDER (\S)\)$")),
    "TIMESCALE": ("timescale", re.compile(r"\(TIMESCALE (1|10|100|1\.0)\s*(ps|ns|us)\)$")),
    "CELLTYPE": ("celltype", re.compile(r'\(CELLTYPE "([^"]*)"\)$')),
    "INSTANCE": ("instance", re.compile(rf"\(INSTANCE ?({NAME})?\)$")),
    "IOPATH": ("iopath", re.compile(rf"\(IOPATH (?:{EDGE_PIN}|({NAME})) ({NAME}) {TRIPLE}(?: {TRIPLE})?\)$")),
    "INTERCONNECT": ("interconnect", re.compile(rf"\(INTERCONNECT ({NAME}) ({NAME}) {TRIPLE}(?: {TRIPLE})?\)$")),
    "SETUPHOLD": ("setuphold", re.compile(rf"\(SETUPHOLD {EDGE_PIN} {EDGE_PIN} {TRIPLE} {TRIPLE}\)$")),
    "SETUP": ("setup", re.compile(rf"\((SETUP) {EDGE_PIN} {EDGE_PIN} {TRIPLE}\)$")),
    "HOLD": ("setup", re.compile(rf"\((HOLD) {EDGE_PIN} {EDGE_PIN} {TRIPLE}\)$")),
    "WIDTH": ("width", re.compile(rf"\((WIDTH) {EDGE_PIN} {TRIPLE}\)$")),
    "PERIOD": ("width", re.compile(rf"\((PERIOD) {EDGE_PIN} {TRIPLE}\)$")),
}
HEADER = re.compile(r'\((SDFVERSION|DESIGN|VENDOR|PROGRAM|VERSION|DATE|PROCESS|VOLTAGE|TEMPERATURE)\s+("[^"]*"|\S+)\)$')
CLOSE = re.compile(r"\)+$")


class CheckError(Exception):
    pass


ESCAPE = re.compile(r"\\(.)")


@functools.lru_cache(maxsize=None)
def unescape(name):
    if not name or "\\" not in name:
        return name or ""
    return ESCAPE.sub(lambda match: match.group(1), name)


def triple(groups, scale):
    """Min and max of an SDF value triple in ns, None for an empty one."""
    low, typical, high = groups
    if low is None:
        return None
    if typical is None:
        return float(low) * scale, float(low) * scale
    return float(low) * scale, float(high) * scale


def rise_fall(groups, scale):
    rise = triple(groups[0:3], scale)
    fall = triple(groups[3:6], scale) if len(groups) > 3 and groups[3] is not None else rise
    if rise is None or fall is None:
        return None
    return min(rise[0], fall[0]), max(rise[1], fall[1])


class Sdf:
    def __init__(self):
        self.celltype = {}
        self.iopaths = collections.defaultdict(list)      # (cell, from) -> [(to, min, max)]
        self.checks = collections.defaultdict(list)       # (cell, pin) -> [(clock pin, edge, setup, hold)]
        self.nets = collections.defaultdict(list)         # (cell, pin) -> [((cell, pin), min, max)]
        self.driver = {}                                  # (cell, pin) -> ((cell, pin), min, max)
        self.lines = 0


def split_pin(text, divider):
    name = unescape(text)
    if divider not in name:
        raise CheckError(f"pin without divider '{text}'")
    cell, pin = name.rsplit(divider, 1)
    return cell, pin


def parse_sdf(path):
    sdf = Sdf()
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"{path}: cannot read ({error.strerror})")
    scale, divider = None, None
    cell, celltype, section = None, None, None
    stack = []
    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            if line[0] == ")":
                kind, match = "close", CLOSE.match(line)
            else:
                kind, pattern = LINE_PATTERNS.get(line[1:].split(" ", 1)[0], ("header", HEADER))
                match = pattern.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed SDF line: {line[:120]}")
            where = f"{path}:{number}"

            if kind == "open":
                keyword = match.group(1)
                if (keyword == "DELAYFILE") != (not stack):
                    raise CheckError(f"{where}: {keyword} out of place")
                if keyword == "CELL":
                    cell, section = None, None
                    if scale is None:
                        raise CheckError(f"{where}: no TIMESCALE before the first CELL")
                stack.append(keyword)
                section = keyword if keyword in ("DELAY", "TIMINGCHECK") else section
                continue
            if kind == "close":
                for _ in line:
                    if not stack:
                        raise CheckError(f"{where}: unbalanced ')'")
                    closed = stack.pop()
                    if closed in ("DELAY", "TIMINGCHECK"):
                        section = None
                    if closed == "CELL":
                        cell = None
                continue
            if kind == "header":
                if stack != ["DELAYFILE"]:
                    raise CheckError(f"{where}: header entry inside a cell")
                continue
            if kind == "divider":
                divider = match.group(1)
                continue
            if kind == "timescale":
                scale = float(match.group(1)) * TIMESCALES[match.group(2)]
                continue
            if kind == "celltype":
                if stack[-1:] != ["CELL"]:
                    raise CheckError(f"{where}: CELLTYPE outside a CELL")
                celltype = match.group(1)
                continue
            if kind == "instance":
                if stack[-1:] != ["CELL"]:
                    raise CheckError(f"{where}: INSTANCE outside a CELL")
                cell = unescape(match.group(1))
                if cell:
                    if cell in sdf.celltype:
                        raise CheckError(f"{where}: instance {cell} appears twice")
                    sdf.celltype[cell] = celltype
                continue

            if divider is None:
                raise CheckError(f"{where}: no DIVIDER before the first delay")
            if kind in ("iopath", "interconnect"):
                if stack[-2:] != ["DELAY", "ABSOLUTE"]:
                    raise CheckError(f"{where}: {kind.upper()} outside DELAY ABSOLUTE")
            if kind == "iopath":
                if not cell:
                    raise CheckError(f"{where}: IOPATH outside a cell")
                source = unescape(match.group(2) or match.group(3))
                delay = rise_fall(match.groups()[4:10], scale)
                if delay is None:
                    raise CheckError(f"{where}: IOPATH without a delay")
                sdf.iopaths[(cell, source)].append((unescape(match.group(4)), *delay))
            elif kind == "interconnect":
                source = split_pin(match.group(1), divider)
                sink = split_pin(match.group(2), divider)
                delay = rise_fall(match.groups()[2:8], scale)
                if delay is None:
                    raise CheckError(f"{where}: INTERCONNECT without a delay")
                if sink in sdf.driver:
                    raise CheckError(f"{where}: pin {sink[0]}/{sink[1]} has two drivers")
                sdf.nets[source].append((sink, *delay))
                sdf.driver[sink] = (source, *delay)
            elif kind in ("setuphold", "setup"):
                if section != "TIMINGCHECK" or not cell:
                    raise CheckError(f"{where}: timing check outside TIMINGCHECK")
                if kind == "setuphold":
                    _, pin, edge, clock = match.groups()[0:4]
                    setup = triple(match.groups()[4:7], scale)
                    hold = triple(match.groups()[7:10], scale)
                else:
                    which, _, pin, edge, clock = match.groups()[0:5]
                    value = triple(match.groups()[5:8], scale)
                    setup, hold = (value, None) if which == "SETUP" else (None, value)
                sdf.checks[(cell, unescape(pin))].append((unescape(clock), edge, setup, hold))
            elif kind == "width":
                if section != "TIMINGCHECK" or not cell:
                    raise CheckError(f"{where}: timing check outside TIMINGCHECK")
            sdf.lines = number
    if stack:
        raise CheckError(f"{path}: ends inside {' '.join(stack)}, the file is cut short")
    if sdf.lines == 0:
        raise CheckError(f"{path}: no DELAYFILE")
    if not sdf.celltype:
        raise CheckError(f"{path}: no cells")
    return sdf


class Netlist:
    def __init__(self, path):
        try:
            data = json.load(open(path))
        except (OSError, ValueError) as error:
            raise CheckError(f"{path}: cannot read ({error})")
        modules = data.get("modules", {})
        tops = [name for name, module in modules.items()
                if module.get("attributes", {}).get("top") or name == "top"]
        if len(modules) != 1 and len(tops) != 1:
            raise CheckError(f"{path}: expected one top module, found {sorted(modules)[:5]}")
        module = modules[tops[0]] if tops else next(iter(modules.values()))
        self.cells = module.get("cells", {})
        self.names = collections.defaultdict(list)
        for name, net in module.get("netnames", {}).items():
            for bit in net.get("bits", []):
                self.names[bit].append(name)
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell.get("connections", {}).items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for bit in bits:
                        self.driver[bit] = (name, port)
        self.port_nets = {}
        for name, port in module.get("ports", {}).items():
            for bit in port.get("bits", []):
                self.port_nets.setdefault(bit, name)

    def bit(self, cell, pin):
        bits = self.cells.get(cell, {}).get("connections", {}).get(pin)
        if not bits or len(bits) != 1 or isinstance(bits[0], str):
            return None
        return bits[0]

    def source_file(self, cell):
        src = self.cells.get(cell, {}).get("attributes", {}).get("src", "")
        # Techmap files of Yosys and of the flow name no RTL source
        files = {os.path.basename(part.split(":")[0]) for part in src.split("|")
                 if part and "share/yosys" not in part and not part.split(":")[0].startswith("flow/")}
        return "+".join(sorted(files)) or "?"


def read_constraints(paths):
    periods = {}
    frequency = re.compile(r'^\s*FREQUENCY\s+(NET|PORT)\s+"([^"]+)"\s+(' + NUMBER + r')\s*(MHZ|KHZ|HZ)\s*;', re.I)
    create_clock = re.compile(r'^\s*create_clock\s+-period\s+(' + NUMBER + r')\s+-name\s+(\S+)')
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CheckError(f"{path}: cannot read ({error.strerror})")
        for line in lines:
            match = frequency.match(line)
            if match:
                unit = {"MHZ": 1e6, "KHZ": 1e3, "HZ": 1.0}[match.group(4).upper()]
                periods[match.group(2)] = 1e9 / (float(match.group(3)) * unit)
                continue
            match = create_clock.match(line)
            if match:
                periods[match.group(2)] = float(match.group(1))
    if not periods:
        raise CheckError("no clock constraint in " + ", ".join(paths))
    return periods


class Design:
    def __init__(self, sdf, netlist, periods):
        self.sdf = sdf
        self.netlist = netlist
        self.periods = periods
        self.aliases = {}

        # Clock pins are the reference pins of the timing checks, per cell type
        self.clock_pins = collections.defaultdict(set)
        self.edges = {}
        for (cell, _), checks in sdf.checks.items():
            for clock, edge, _, _ in checks:
                self.clock_pins[sdf.celltype.get(cell)].add(clock)
                self.edges[(cell, clock)] = edge

        # Register outputs and their clock-to-out arcs
        self.launches = collections.defaultdict(list)      # (cell, pin) -> [(clock pin, min, max)]
        self.comb = collections.defaultdict(list)          # (cell, pin) -> [((cell, pin), min, max)]
        for (cell, source), arcs in sdf.iopaths.items():
            pins = self.clock_pins.get(sdf.celltype[cell]) or FALLBACK_CLOCK_PINS
            for target, low, high in arcs:
                if source in pins:
                    self.launches[(cell, target)].append((source, low, high))
                else:
                    self.comb[(cell, source)].append(((cell, target), low, high))
        self.register_cells = {cell for cell, _ in self.launches} | {cell for cell, _ in sdf.checks}

    def clock_edge(self, cell, clock_pin):
        if (cell, clock_pin) in self.edges:
            return self.edges[(cell, clock_pin)]
        parameters = self.netlist.cells.get(cell, {}).get("parameters", {})
        for key in ("CLKMUX", "WCKMUX", clock_pin + "MUX"):
            if parameters.get(key) == "INV":
                return "negedge"
        return "posedge"

    def clock(self, cell, clock_pin):
        """Clock name, edge and (min, max) insertion delay at a register clock pin, walked in the netlist."""
        bit = self.netlist.bit(cell, clock_pin)
        if bit is None:
            raise CheckError(f"clock pin {cell}/{clock_pin} is not in the netlist")
        low = high = 0.0
        sink = (cell, clock_pin)
        seen = set()
        walked = []
        while True:
            hop = self.sdf.driver.get(sink)
            if hop:
                low, high = low + hop[1], high + hop[2]
            names = self.netlist.names.get(bit, []) + [self.netlist.port_nets.get(bit, "")]
            walked.extend(names)
            constrained = [name for name in names if name in self.periods]
            if constrained:
                for name in walked:
                    if name:
                        self.aliases[name] = constrained[0]
                return constrained[0], low, high
            driver = self.netlist.driver.get(bit)
            if driver is None or bit in seen:
                raise CheckError(f"register {cell} is clocked by unconstrained net {names[0] if names else bit}")
            seen.add(bit)
            driver_cell, driver_port = driver
            kind = self.netlist.cells[driver_cell]["type"]
            if kind not in CLOCK_BUFFERS:
                raise CheckError(f"register {cell} is clocked by unconstrained net {names[0] if names else bit}"
                                 f" from {kind} {driver_cell}")
            through = CLOCK_BUFFERS[kind]
            for target, arc_low, arc_high in self.comb.get((driver_cell, through), []):
                if target == (driver_cell, driver_port):
                    low, high = low + arc_low, high + arc_high
            sink = (driver_cell, through)
            bit = self.netlist.bit(driver_cell, through)
            if bit is None:
                raise CheckError(f"clock buffer {driver_cell} has no input in the netlist")


def setup_relation(launch_edge, capture_edge, period):
    return period if launch_edge == capture_edge else period / 2


class Analysis:
    def __init__(self, design, stages):
        self.design = design
        self.stages = stages
        self.domains = []
        self.domain_index = {}
        self.clock_cache = {}
        self.arrival = {}
        self.latest_from = {}
        self.earliest_from = {}

    def domain(self, clock, edge):
        key = (clock, edge)
        if key not in self.domain_index:
            self.domain_index[key] = len(self.domains)
            self.domains.append(key)
        return self.domain_index[key]

    def pin_clock(self, cell, clock_pin):
        key = (cell, clock_pin)
        if key not in self.clock_cache:
            name, low, high = self.design.clock(cell, clock_pin)
            self.clock_cache[key] = (name, self.design.clock_edge(cell, clock_pin), low, high)
        return self.clock_cache[key]

    def propagate(self):
        design, sdf = self.design, self.design.sdf
        successors = collections.defaultdict(list)
        indegree = collections.Counter()
        for source, sinks in sdf.nets.items():
            for sink, low, high in sinks:
                successors[source].append((sink, low, high))
                indegree[sink] += 1
        for source, targets in design.comb.items():
            for target, low, high in targets:
                successors[source].append((target, low, high))
                indegree[target] += 1

        # Clocked startpoints
        for pin, arcs in design.launches.items():
            for clock_pin, low, high in arcs:
                clock, edge, insertion_low, insertion_high = self.pin_clock(pin[0], clock_pin)
                domain = self.domain(clock, edge)
                entry = self.arrival.setdefault(pin, {})
                old = entry.get(domain, (math.inf, -math.inf))
                entry[domain] = (min(old[0], insertion_low + low), max(old[1], insertion_high + high))

        # Topological walk, Kahn order
        nodes = set(successors) | set(indegree)
        ready = [node for node in nodes if indegree[node] == 0]
        visited = 0
        while ready:
            node = ready.pop()
            visited += 1
            here = self.arrival.get(node)
            for sink, low, high in successors.get(node, ()):
                if here:
                    entry = self.arrival.setdefault(sink, {})
                    for domain, (early, late) in here.items():
                        old = entry.get(domain)
                        if old is None or late + high > old[1]:
                            self.latest_from[(sink, domain)] = node
                        if old is None or early + low < old[0]:
                            self.earliest_from[(sink, domain)] = node
                        if old is None:
                            entry[domain] = (early + low, late + high)
                        else:
                            entry[domain] = (min(old[0], early + low), max(old[1], late + high))
                indegree[sink] -= 1
                if indegree[sink] == 0:
                    ready.append(sink)
        if visited != len(nodes):
            raise CheckError(f"combinational loop through {len(nodes) - visited} pins")
        self.successors = successors

    def worst_path(self, pin, domain, earliest):
        steps = self.earliest_from if earliest else self.latest_from
        path = [pin]
        while (path[-1], domain) in steps:
            path.append(steps[(path[-1], domain)])
        return list(reversed(path))


def fmt(value):
    return f"{value:.3f}"


def pin_name(pin):
    return f"{pin[0]}/{pin[1]}"


def check_timing(analysis):
    """Setup and hold inside each clock, crossings collected for the crossing table."""
    design, sdf = analysis.design, analysis.design.sdf
    per_clock = {}
    crossings = {}
    checked_pins = 0
    for (cell, pin), checks in sdf.checks.items():
        arriving = analysis.arrival.get((cell, pin))
        if not arriving:
            continue
        checked_pins += 1
        for clock_pin, edge, setup, hold in merged_checks(checks):
            capture, _, insertion_low, insertion_high = analysis.pin_clock(cell, clock_pin)
            period = design.periods[capture]
            for domain, (early, late) in arriving.items():
                launch, launch_edge = analysis.domains[domain]
                if launch != capture:
                    crossings[((cell, pin), clock_pin, domain)] = (capture, edge)
                    continue
                relation = setup_relation(launch_edge, edge, period)
                stats = per_clock.setdefault(capture, {
                    "setup": (math.inf, None), "hold": (math.inf, None), "setup_fail": 0, "hold_fail": 0,
                    "endpoints": 0})
                stats["endpoints"] += 1
                if setup is not None:
                    slack = relation + insertion_low - late - setup[1]
                    if slack < 0:
                        stats["setup_fail"] += 1
                        stats.setdefault("failing", []).append((slack, (cell, pin), domain))
                    if slack < stats["setup"][0]:
                        stats["setup"] = (slack, ((cell, pin), domain))
                if hold is not None:
                    slack = early - (insertion_high + hold[1] + relation - period)
                    if slack < 0:
                        stats["hold_fail"] += 1
                    if slack < stats["hold"][0]:
                        stats["hold"] = (slack, ((cell, pin), domain))
    return per_clock, [key + value for key, value in sorted(crossings.items())], checked_pins


def merged_checks(checks):
    """One check per clock pin and edge, since nextpnr writes the same limits for rising and falling data."""
    merged = {}
    for clock_pin, edge, setup, hold in checks:
        old_setup, old_hold = merged.get((clock_pin, edge), (None, None))
        if old_setup is not None and setup is not None:
            setup = max(old_setup, setup, key=lambda value: value[1])
        if old_hold is not None and hold is not None:
            hold = max(old_hold, hold, key=lambda value: value[1])
        merged[(clock_pin, edge)] = (setup or old_setup, hold or old_hold)
    return [(clock_pin, edge, setup, hold) for (clock_pin, edge), (setup, hold) in merged.items()]


def unchecked_inputs(analysis):
    """Register input pins that timed data reaches but no check covers."""
    design, sdf = analysis.design, analysis.design.sdf
    missing = []
    for pin, arriving in analysis.arrival.items():
        cell, name = pin
        if cell not in design.register_cells or not arriving:
            continue
        if pin in design.launches or pin in sdf.checks or pin in design.comb:
            continue
        if name in design.clock_pins.get(sdf.celltype.get(cell), ()):
            continue
        if pin in sdf.driver:
            missing.append(pin)
    return missing


def fanin_starts(analysis, endpoint, domain):
    """Launching register pins of one domain in the fan-in of an endpoint, with the worst delay and logic count."""
    predecessors = analysis.predecessors
    best = {}
    stack = [(endpoint, 0.0, 0)]
    seen = {}
    while stack:
        node, delay, cells = stack.pop()
        if seen.get(node, -math.inf) >= delay and node != endpoint:
            continue
        seen[node] = delay
        if node in analysis.design.launches and domain in analysis.arrival.get(node, {}):
            old = best.get(node)
            if old is None or delay > old[0]:
                best[node] = (delay, cells)
        for source, low, high, is_cell in predecessors.get(node, ()):
            if domain in analysis.arrival.get(source, {}):
                stack.append((source, delay + high, cells + is_cell))
    return best


def build_predecessors(analysis):
    predecessors = collections.defaultdict(list)
    for source, sinks in analysis.successors.items():
        for sink, low, high in sinks:
            predecessors[sink].append((source, low, high, 1 if sink[0] == source[0] else 0))
    analysis.predecessors = predecessors


def clock_spread(analysis):
    spread = collections.defaultdict(lambda: [math.inf, -math.inf])
    for (clock, _, low, high) in analysis.clock_cache.values():
        spread[clock][0] = min(spread[clock][0], low)
        spread[clock][1] = max(spread[clock][1], high)
    return {clock: high - low for clock, (low, high) in spread.items()}


def classify(analysis, rows_out, errors):
    """Crossing rows: class, bound and verdict for every launching register of every crossing endpoint."""
    design = analysis.design
    netlist = design.netlist
    spread = clock_spread(analysis)
    if not hasattr(analysis, "predecessors"):
        build_predecessors(analysis)
    for endpoint, clock_pin, domain, capture, capture_edge in analysis.crossings:
        launch = analysis.domains[domain][0]
        cell, pin = endpoint
        setup = max((check[2][1] for check in design.sdf.checks[endpoint]
                     if check[0] == clock_pin and check[2] is not None), default=0.0)
        hold = max((check[3][1] for check in design.sdf.checks[endpoint]
                    if check[0] == clock_pin and check[3] is not None), default=0.0)
        period_to = design.periods[capture]
        period_from = design.periods[launch]
        capture_file = netlist.source_file(cell)
        starts = fanin_starts(analysis, endpoint, domain)
        if not starts:
            errors.append(f"crossing into {pin_name(endpoint)} from {launch} has no launching register")
        for start, (delay, cells) in sorted(starts.items()):
            clock_to_out = max(high for _, _, high in design.launches[start])
            total = clock_to_out + delay
            launch_file = netlist.source_file(start[0])
            kind, bound, note = None, None, ""
            if capture_file == "zt_sync_bit.sv":
                if launch_file == "zt_async_fifo.sv":
                    kind, bound = "FIFO gray pointer", min(period_from, period_to)
                else:
                    kind, bound = "synchronizer", period_to
                if design.sdf.driver[endpoint][0] not in design.launches:
                    note = "logic before the first synchronizer flop"
            elif capture_file == "zt_reset_sync.sv":
                kind, bound = "reset synchronizer", period_to
            elif capture_file == "zt_sync_bundle.sv" and launch_file == "zt_sync_bundle.sv":
                kind = "bundle word"
                bound = analysis.stages * period_to - spread.get(launch, 0.0) - spread.get(capture, 0.0)
            elif capture_file == launch_file == "zt_card.sv" and launch in MARKER_CLOCKS and capture == "core_clk":
                kind = "divider phase sample"
                launch_pin = design.launches[start][0][0]
                launch_late = analysis.pin_clock(start[0], launch_pin)[3]
                launch_early = analysis.pin_clock(start[0], launch_pin)[2]
                capture_early, capture_late = analysis.pin_clock(cell, clock_pin)[2:4]
                bound = MARKER_SPACING_NS - MARKER_OFFSET_NS + capture_early - launch_late
                early = launch_early + min(low for _, low, _ in design.launches[start])
                early += min_delay(analysis, start, endpoint)
                if early - capture_late < hold - MARKER_OFFSET_NS:
                    note = "arrives inside the hold window of the previous edge"
            required = None if bound is None else bound - setup
            verdict = "ok"
            if kind is None:
                verdict = "UNKNOWN"
                errors.append(f"unknown crossing {launch} -> {capture}: {pin_name(start)} ({launch_file}) to "
                              f"{pin_name(endpoint)} ({capture_file})")
            elif total > required:
                verdict = "EXCEEDED"
                errors.append(f"{kind} {pin_name(start)} -> {pin_name(endpoint)}: {fmt(total)} ns "
                              f"against {fmt(required)} ns")
            elif note:
                verdict = "LOGIC" if "logic" in note else "HOLD"
                errors.append(f"{kind} {pin_name(start)} -> {pin_name(endpoint)}: {note}")
            rows_out.append({"class": kind or "unknown", "from": launch, "to": capture, "source": start[0],
                             "dest": pin_name(endpoint), "delay": total, "required": required,
                             "cells": cells, "verdict": verdict})


def min_delay(analysis, start, endpoint):
    # Shortest path delay between two pins, for the hold side of the phase sample
    best = {start: 0.0}
    order = [start]
    low = math.inf
    while order:
        node = order.pop()
        for sink, early, _ in analysis.successors.get(node, ()):
            value = best[node] + early
            if value < best.get(sink, math.inf):
                best[sink] = value
                if sink == endpoint:
                    low = min(low, value)
                else:
                    order.append(sink)
    return low


def ram_crossings(analysis, rows_out, errors):
    """Dual-clock RAMs, whose stored word crosses inside the primitive where the SDF has no arc."""
    design, sdf = analysis.design, analysis.design.sdf
    if not hasattr(analysis, "predecessors"):
        build_predecessors(analysis)
    rams = collections.defaultdict(dict)
    for cell, kind in sdf.celltype.items():
        parameters = design.netlist.cells.get(cell, {}).get("parameters", {})
        if kind == "DP16KD":
            for side in ("A", "B"):
                if design.netlist.bit(cell, "CLK" + side) is not None:
                    rams[cell]["write" if side == "A" else "read"] = ("CLK" + side, [
                        pin for pin in design.netlist.cells[cell]["connections"] if pin.startswith("AD" + side)])
        elif kind == "TRELLIS_COMB" and parameters.get("MODE") == "DPRAM":
            rams[cell]["write"] = ("WCK", ["WAD0", "WAD1", "WAD2", "WAD3"])
            rams[cell]["read"] = (None, ["A", "B", "C", "D"])
    for cell, ports in sorted(rams.items()):
        clocks, files = {}, set()
        for side, (clock_pin, address_pins) in ports.items():
            if clock_pin is not None:
                clocks[side] = {analysis.pin_clock(cell, clock_pin)[0]}
            else:
                clocks[side] = set()
            for pin in address_pins:
                for domain in analysis.arrival.get((cell, pin), {}):
                    if clock_pin is None:
                        clocks[side].add(analysis.domains[domain][0])
                    for start in fanin_starts(analysis, (cell, pin), domain):
                        files.add(design.netlist.source_file(start[0]))
        if len(clocks.get("write", ())) != 1 or len(clocks.get("read", ())) > 1:
            if len(clocks.get("read", ())) > 1:
                errors.append(f"RAM {cell} is read from {len(clocks['read'])} clocks")
            continue
        write, = clocks["write"]
        read = next(iter(clocks["read"]), write)
        if write == read:
            continue
        names = {RAM_CLASSES.get(name) for name in files}
        kind = names.pop() if len(names) == 1 else None
        verdict = "protocol" if kind else "UNKNOWN"
        if not kind:
            errors.append(f"unknown RAM crossing {write} -> {read} in {cell} (address registers from "
                          f"{', '.join(sorted(files)) or 'nowhere'})")
        delay = required = None
        dest = cell
        if kind == "FIFO word":
            spread = clock_spread(analysis)
            required = analysis.stages * design.periods[read] - spread.get(write, 0.0) - spread.get(read, 0.0)
            delay, dest = read_side(analysis, (cell, "F"))
            verdict = "ok"
            if delay is not None and delay > required:
                verdict = "EXCEEDED"
                errors.append(f"FIFO word {cell} -> {dest}: {fmt(delay)} ns against {fmt(required)} ns")
        rows_out.append({"class": kind or "unknown RAM", "from": write, "to": read, "source": cell,
                         "dest": dest, "delay": delay, "required": required, "cells": 0, "verdict": verdict})


def read_side(analysis, output):
    """Longest delay from a RAM output to a register input, setup included."""
    sdf = analysis.design.sdf
    best = {output: 0.0}
    stack = [output]
    worst, where = None, output[0]
    while stack:
        node = stack.pop()
        here = best[node]
        if node in sdf.checks:
            setup = max((check[2][1] for check in sdf.checks[node] if check[2] is not None), default=0.0)
            if worst is None or here + setup > worst:
                worst, where = here + setup, pin_name(node)
        for sink, _, high in analysis.successors.get(node, ()):
            if here + high > best.get(sink, -math.inf):
                best[sink] = here + high
                stack.append(sink)
    return worst, where


def summarize(rows):
    groups = collections.OrderedDict()
    for row in sorted(rows, key=lambda r: (r["class"], r["from"], r["to"])):
        key = (row["class"], row["from"], row["to"])
        group = groups.setdefault(key, {"count": 0, "worst": None, "margin": None, "bad": 0})
        group["count"] += 1
        if row["verdict"] not in ("ok", "protocol"):
            group["bad"] += 1
        if row["delay"] is not None:
            margin = row["required"] - row["delay"] if row["required"] is not None else None
            if group["worst"] is None or row["delay"] > group["worst"][0]:
                group["worst"] = (row["delay"], row["required"])
            if margin is not None and (group["margin"] is None or margin < group["margin"]):
                group["margin"] = margin
    return groups


def write_table(path, rows):
    with open(path, "w") as out:
        out.write("| Class | From | To | Source | Destination | Delay (ns) | Allowed (ns) | Cells | Result |\n")
        out.write("|---|---|---|---|---|---|---|---|---|\n")
        for row in sorted(rows, key=lambda r: (r["class"], r["from"], r["to"], r["dest"], r["source"])):
            delay = "-" if row["delay"] is None else fmt(row["delay"])
            required = "-" if row["required"] is None else fmt(row["required"])
            out.write(f"| {row['class']} | {row['from']} | {row['to']} | `{row['source']}` | `{row['dest']}` | "
                      f"{delay} | {required} | {row['cells']} | {row['verdict']} |\n")


def write_failing(path, analysis, per_clock):
    """Failing setup endpoints with the start of their worst path, grouped by the units of both ends."""
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import floorplan

    groups = {}
    lines = []
    for clock, stats in sorted(per_clock.items()):
        for slack, endpoint, domain in sorted(stats.get("failing", [])):
            steps = analysis.worst_path(endpoint, domain, False)
            start, end = steps[0][0], endpoint[0]
            key = (clock, floorplan.unit_of(start) or "card", floorplan.unit_of(end) or "card")
            count, worst = groups.get(key, (0, 0.0))
            groups[key] = (count + 1, min(worst, slack))
            lines.append(f"{clock}\t{slack:.3f}\t{len(steps)}\t{start}\t{pin_name(endpoint)}")
    with open(path, "w") as out:
        out.write("| Clock | Launch unit | Capture unit | Endpoints | Worst slack (ns) |\n|---|---|---|---|---|\n")
        for (clock, start, end), (count, worst) in sorted(groups.items(), key=lambda item: item[1][1]):
            out.write(f"| {clock} | {start} | {end} | {count} | {worst:.3f} |\n")
        out.write("\nclock\tslack\tpins\tlaunch cell\tcapture pin\n")
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf", help="SDF written by nextpnr-ecp5 --sdf")
    parser.add_argument("--netlist", required=True, help="JSON of the same run written by nextpnr --write")
    parser.add_argument("--constraints", action="append", required=True,
                        help="LPF or SDC file with the clock frequencies, repeatable")
    parser.add_argument("--report", help="nextpnr --report JSON of the same run, for the setup cross-check")
    parser.add_argument("--table", help="write the full crossing table to this markdown file")
    parser.add_argument("--stages", type=int, default=SYNC_STAGES, help="synchronizer stages")
    parser.add_argument("--failing", help="write every failing setup endpoint, grouped by unit, to this file")
    args = parser.parse_args()

    try:
        periods = read_constraints(args.constraints)
        sdf = parse_sdf(args.sdf)
        if not sdf.checks:
            raise CheckError(f"{args.sdf}: no timing checks")
        netlist = Netlist(args.netlist)
        missing = [cell for cell in sdf.celltype if cell not in netlist.cells]
        if missing:
            raise CheckError(f"{len(missing)} SDF instances are not in the netlist, first {missing[0]}")
        design = Design(sdf, netlist, periods)
        if not design.launches:
            raise CheckError(f"{args.sdf}: no clocked register")
        analysis = Analysis(design, args.stages)
        analysis.propagate()
        per_clock, analysis.crossings, checked = check_timing(analysis)
        nextpnr, unmatched = {}, []
        if args.report:
            fmax, _, _ = parse_report(args.report)
            for name, (achieved, _) in fmax.items():
                clock = design.aliases.get(name) or design.aliases.get("$glbnet$" + name)
                if clock is None:
                    unmatched.append(name)
                else:
                    nextpnr[clock] = periods[clock] - 1000.0 / achieved
    except (CheckError, ReportError) as error:
        print(f"sdf_timing: {error}")
        print("sdf_timing: FAIL")
        return 1

    problems = []
    clocks = sorted({name for name, _ in analysis.domains})
    if not clocks:
        problems.append("no clock reaches a register")
    print(f"sdf_timing: {sdf.lines} SDF lines, {len(sdf.celltype)} cells, {len(design.launches)} register outputs, "
          f"{checked} checked register inputs")
    print("sdf_timing: hold uses min clock-to-out, min interconnect and cell delays, max capture clock insertion and "
          "the max hold limit. Setup uses the max delays, min capture insertion and the max setup limit.")
    print()

    print("| Clock | Period (ns) | Endpoints | Worst hold (ns) | Hold violations | Worst setup (ns) | "
          "Setup violations | nextpnr setup (ns) |")
    print("|---|---|---|---|---|---|---|---|")
    for clock in clocks:
        stats = per_clock.get(clock)
        if stats is None:
            print(f"| {clock} | {fmt(periods[clock])} | 0 | - | 0 | - | 0 | - |")
            continue
        theirs = nextpnr.get(clock)
        print(f"| {clock} | {fmt(periods[clock])} | {stats['endpoints']} | {fmt(stats['hold'][0])} | "
              f"{stats['hold_fail']} | {fmt(stats['setup'][0])} | {stats['setup_fail']} | "
              f"{'-' if theirs is None else fmt(theirs)} |")
        if stats["hold_fail"]:
            problems.append(f"{clock}: {stats['hold_fail']} hold violations, worst {fmt(stats['hold'][0])} ns")
        if args.report:
            if theirs is None:
                problems.append(f"{clock}: not in the nextpnr report")
            elif abs(theirs - stats["setup"][0]) > SETUP_TOLERANCE_NS:
                problems.append(f"{clock}: setup slack {fmt(stats['setup'][0])} ns here, {fmt(theirs)} ns in nextpnr")
    for clock in sorted(set(nextpnr) - set(per_clock)):
        problems.append(f"{clock}: in the nextpnr report but no path here")
    for name in unmatched:
        problems.append(f"nextpnr clock {name} is no clock found here")
    print()
    for clock in clocks:
        stats = per_clock.get(clock)
        if not stats:
            continue
        for what in ("hold", "setup"):
            slack, where = stats[what]
            if where is None:
                continue
            path = analysis.worst_path(*where, what == "hold")
            print(f"{clock} worst {what}: {fmt(slack)} ns, {pin_name(path[0])} -> {pin_name(path[-1])}, "
                  f"{len(path)} pins")
    print()

    if args.failing:
        write_failing(args.failing, analysis, per_clock)
        print(f"sdf_timing: failing setup endpoints in {args.failing}")

    missing = unchecked_inputs(analysis)
    for pin in missing[:10]:
        problems.append(f"register input {pin_name(pin)} has timed data but no timing check")
    if len(missing) > 10:
        problems.append(f"{len(missing) - 10} more register inputs without a timing check")

    rows, errors = [], []
    ram_crossings(analysis, rows, errors)
    classify(analysis, rows, errors)
    print("| Crossing class | From | To | Paths | Worst delay (ns) | Allowed (ns) | Least margin (ns) | Failing |")
    print("|---|---|---|---|---|---|---|---|")
    for (kind, source, target), group in summarize(rows).items():
        worst = "-" if group["worst"] is None else fmt(group["worst"][0])
        allowed = "-" if group["worst"] is None or group["worst"][1] is None else fmt(group["worst"][1])
        margin = "-" if group["margin"] is None else fmt(group["margin"])
        print(f"| {kind} | {source} | {target} | {group['count']} | {worst} | {allowed} | {margin} | {group['bad']} |")
    if args.table:
        write_table(args.table, rows)
        print(f"\nsdf_timing: crossing table with {len(rows)} rows in {args.table}")
    problems.extend(errors[:100])
    if len(errors) > 100:
        problems.append(f"{len(errors) - 100} more crossing errors")

    print()
    for problem in problems:
        print(f"sdf_timing: {problem}")
    print("sdf_timing: " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
