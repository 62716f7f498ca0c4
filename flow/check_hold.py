#!/usr/bin/env python3
# ============================================================================
# check_hold.py : hold and clock-crossing checks on routed delays
# ============================================================================
import argparse
import json
import os
import re
import sys
from collections import deque


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Every placed cell type must appear here. "clocks" maps each clock pin to the
# parameter that inverts it, and "through" maps the output of a buffer that
# passes a clock at the same frequency to its input. Every other driver of a
# clock pin is a clock root.
CELL_MODELS = {
    "TRELLIS_FF":       {"clocks": {"CLK": "CLKMUX"}},
    "TRELLIS_COMB":     {"clocks": {"WCK": "WCKMUX"}},
    "TRELLIS_RAMW":     {"clocks": {}},
    "TRELLIS_IO":       {"clocks": {}},
    "DP16KD":           {"clocks": {"CLKA": "CLKAMUX", "CLKB": "CLKBMUX"}},
    "IOLOGIC":          {"clocks": {"CLK": "CLKIMUX", "ECLK": None}},
    "SIOLOGIC":         {"clocks": {"CLK": "CLKIMUX"}},
    "DCCA":             {"clocks": {}, "through": {"CLKO": "CLKI"}},
    "ECLKSYNCB":        {"clocks": {}, "through": {"ECLKO": "ECLKI"}},
    "TRELLIS_ECLKBUF":  {"clocks": {}, "through": {"ECLKO": "ECLKI"}},
    "DCSC":             {"clocks": {}},
    "ECLKBRIDGECS":     {"clocks": {}},
    "CLKDIVF":          {"clocks": {}},
    "EHXPLLL":          {"clocks": {}},
    "USRMCLK":          {"clocks": {}},
    "GSR":              {"clocks": {}},
    "SGSR":             {"clocks": {}},
    "DDRDLLA":          {"clocks": {}},
    "DLLDELD":          {"clocks": {}},
    "DELAYF":           {"clocks": {}},
    "DELAYG":           {"clocks": {}},
}

TIMESCALES = {"1ps": 1e-3, "10ps": 1e-2, "100ps": 0.1, "1ns": 1.0, "10ns": 10.0, "100ns": 100.0}


# ----------------------------------------------------------------------------
# SDF reader
# ----------------------------------------------------------------------------

TRIPLE = r"\((-?[\d.eE+-]+):(-?[\d.eE+-]+):(-?[\d.eE+-]+)\)"
NAME = r"((?:\\.|[^\s()\\])+)"
SDF_LINES = [
    ("open", re.compile(r"^\((DELAYFILE|DELAY|ABSOLUTE|TIMINGCHECK|CELL)$")),
    ("header", re.compile(r'^\((SDFVERSION|DESIGN|VENDOR|PROGRAM) "[^"]*"\)$')),
    ("divider", re.compile(r"^\(DIVIDER ([/.])\)$")),
    ("timescale", re.compile(r"^\(TIMESCALE (\S+)\)$")),
    ("celltype", re.compile(r'^\(CELLTYPE "([^"]*)"\)$')),
    ("instance", re.compile(r"^\(INSTANCE ?" + NAME + r"?\)$")),
    ("interconnect", re.compile(r"^\(INTERCONNECT " + NAME + " " + NAME + " " + TRIPLE + " " + TRIPLE + r"\)$")),
    ("iopath", re.compile(r"^\(IOPATH " + NAME + " " + NAME + " " + TRIPLE + " " + TRIPLE + r"\)$")),
    ("setuphold", re.compile(r"^\(SETUPHOLD \((posedge|negedge) " + NAME + r"\) \((posedge|negedge) " + NAME
                             + r"\) " + TRIPLE + " " + TRIPLE + r"\)$")),
    ("other_check", re.compile(r"^\((PERIOD|WIDTH) \((posedge|negedge) " + NAME + r"\) " + TRIPLE + r"\)$")),
    ("close", re.compile(r"^\)$")),
]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(name, divider):
    escaped = re.split(r"(?<!\\)" + re.escape(divider), name)
    if len(escaped) < 2:
        raise CannotRun(f"pin name without a cell: {name}")
    return unescape(divider.join(escaped[:-1])), unescape(escaped[-1])


def triple(groups, scale):
    return [float(value) * scale for value in groups]


def read_sdf(path):
    cells = {}
    interconnects = []
    scale = None
    divider = "/"
    depth = 0
    closed = False
    cell = None

    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            if closed:
                raise CannotRun(f"{path}:{number}: text after the end of the file")
            for kind, pattern in SDF_LINES:
                match = pattern.match(line)
                if match:
                    break
            else:
                raise CannotRun(f"{path}:{number}: cannot parse: {line[:120]}")

            if kind == "open":
                depth += 1
                if match.group(1) == "CELL":
                    cell = {"type": None, "name": None, "iopaths": [], "checks": []}
            elif kind == "close":
                depth -= 1
                if depth == 1 and cell is not None:
                    if cell["type"] is None or cell["name"] is None:
                        raise CannotRun(f"{path}:{number}: cell without a type or instance")
                    if cell["name"]:
                        if cell["name"] in cells:
                            raise CannotRun(f"{path}:{number}: cell {cell['name']} listed twice")
                        cells[cell["name"]] = cell
                    cell = None
                if depth == 0:
                    closed = True
                if depth < 0:
                    raise CannotRun(f"{path}:{number}: unbalanced parenthesis")
            elif kind == "timescale":
                if match.group(1) not in TIMESCALES:
                    raise CannotRun(f"{path}:{number}: unknown timescale {match.group(1)}")
                scale = TIMESCALES[match.group(1)]
            elif kind == "divider":
                divider = match.group(1)
            elif kind in ("celltype", "instance"):
                if cell is None:
                    raise CannotRun(f"{path}:{number}: {kind} outside a cell")
                if kind == "celltype":
                    cell["type"] = match.group(1)
                else:
                    cell["name"] = unescape(match.group(1) or "")
            elif kind in ("interconnect", "iopath", "setuphold", "other_check"):
                if scale is None:
                    raise CannotRun(f"{path}:{number}: delay before the timescale")
                if cell is None:
                    raise CannotRun(f"{path}:{number}: {kind} outside a cell")
                groups = match.groups()
                if kind == "interconnect":
                    source = split_pin(groups[0], divider)
                    sink = split_pin(groups[1], divider)
                    rise, fall = triple(groups[2:5], scale), triple(groups[5:8], scale)
                    interconnects.append((source, sink, min(rise[0], fall[0]), max(rise[2], fall[2]), number))
                elif kind == "iopath":
                    rise, fall = triple(groups[2:5], scale), triple(groups[5:8], scale)
                    cell["iopaths"].append((unescape(groups[0]), unescape(groups[1]),
                                            min(rise[0], fall[0]), max(rise[2], fall[2])))
                elif kind == "setuphold":
                    setup, hold = triple(groups[4:7], scale), triple(groups[7:10], scale)
                    cell["checks"].append((unescape(groups[1]), unescape(groups[3]), groups[2],
                                           setup[2], hold[2]))

    if not closed or depth != 0:
        raise CannotRun(f"{path}: ends inside an open group (truncated file)")
    if not cells:
        raise CannotRun(f"{path}: no cells")
    return cells, interconnects


# ----------------------------------------------------------------------------
# Routed netlist
# ----------------------------------------------------------------------------

def read_netlist(path):
    try:
        design = json.load(open(path))
        modules = design["modules"]
        top = next(module for module in modules.values()
                   if module.get("attributes", {}).get("top") or len(modules) == 1)
        cells = top["cells"]
        netnames = top["netnames"]
    except (OSError, ValueError, KeyError, StopIteration) as failure:
        raise CannotRun(f"{path}: cannot read routed netlist: {failure}")

    names_of_bit = {}
    for name, net in netnames.items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names_of_bit.setdefault(bit, []).append((net.get("hide_name", 0), len(name), name))

    drivers, users = {}, {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            if len(bits) > 1:
                raise CannotRun(f"{path}: cell {name} port {port} is {len(bits)} bits wide after packing")
            if not bits or not isinstance(bits[0], int):
                continue
            direction = directions.get(port)
            if direction == "output":
                drivers[bits[0]] = (name, port)
            elif direction == "input":
                users.setdefault(bits[0], []).append((name, port))
            elif direction != "inout":
                raise CannotRun(f"{path}: cell {name} port {port} has no direction")

    net_of_pin = {}
    for bit, pin in drivers.items():
        net_of_pin[pin] = bit
    connections = set()
    for bit, sinks in users.items():
        if bit in drivers:
            for sink in sinks:
                connections.add((drivers[bit], sink))
    return cells, names_of_bit, net_of_pin, connections


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

def read_frequencies(path):
    try:
        text = open(path).read()
    except OSError as failure:
        raise CannotRun(f"cannot read {path}: {failure}")
    return {name: float(mhz) for name, mhz in
            re.findall(r'FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHz', text)}


def plain_net_name(name):
    name = re.sub(r"^\$(glbnet|gbuf)\$", "", name)
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


# ----------------------------------------------------------------------------
# Timing graph
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, sdf_cells, interconnects, netlist, frequencies):
        net_cells, names_of_bit, net_of_pin, connections = netlist
        self.frequencies = frequencies
        self.pin_ids = {}
        self.pin_names = []

        # cell types, both files
        for name, cell in sdf_cells.items():
            if cell["type"] not in CELL_MODELS:
                raise CannotRun(f"cell {name} has type {cell['type']}, which the check does not model")
            if name not in net_cells:
                raise CannotRun(f"cell {name} is in the SDF but not in the routed netlist")
            if net_cells[name]["type"] != cell["type"]:
                raise CannotRun(f"cell {name} is {cell['type']} in the SDF, {net_cells[name]['type']} in the netlist")
        for name, cell in net_cells.items():
            if name not in sdf_cells:
                raise CannotRun(f"cell {name} ({cell['type']}) is missing from the SDF")

        # every routed connection has exactly one delay
        self.arc_into = {}
        seen = set()
        for source, sink, low, high, number in interconnects:
            if (source, sink) in seen:
                raise CannotRun(f"SDF line {number}: second delay for {source} -> {sink}")
            seen.add((source, sink))
            self.arc_into[sink] = (source, low, high)
        missing = connections - seen
        extra = seen - connections
        if missing:
            source, sink = sorted(missing)[0]
            raise CannotRun(f"{len(missing)} routed connections have no SDF delay, "
                            f"for example {source[0]}/{source[1]} -> {sink[0]}/{sink[1]}")
        if extra:
            source, sink = sorted(extra)[0]
            raise CannotRun(f"{len(extra)} SDF delays match no routed connection, "
                            f"for example {source[0]}/{source[1]} -> {sink[0]}/{sink[1]}")

        self.sdf_cells = sdf_cells
        self.net_cells = net_cells
        self.names_of_bit = names_of_bit
        self.net_of_pin = net_of_pin
        self.clock_cache = {}

    def pin(self, cell, port):
        key = (cell, port)
        if key not in self.pin_ids:
            self.pin_ids[key] = len(self.pin_names)
            self.pin_names.append(key)
        return self.pin_ids[key]

    def edge_of(self, cell, port):
        model = CELL_MODELS[self.net_cells[cell]["type"]]
        parameter = model["clocks"].get(port)
        if parameter is None:
            return "posedge"
        value = str(self.net_cells[cell].get("parameters", {}).get(parameter, "CLK")).strip()
        return "negedge" if value == "INV" else "posedge"

    def net_names(self, pin):
        bit = self.net_of_pin.get(pin)
        return [name for _, _, name in sorted(self.names_of_bit.get(bit, []))]

    # Clock arrival at a clock pin, min delays through buffers back to a root.
    def clock_of(self, cell, port):
        key = (cell, port)
        if key in self.clock_cache:
            return self.clock_cache[key]
        arc = self.arc_into.get(key)
        if arc is None:
            self.clock_cache[key] = None
            return None
        (driver_cell, driver_port), low, high = arc
        driver_type = self.sdf_cells[driver_cell]["type"]
        aliases = self.net_names((driver_cell, driver_port))
        result = None
        input_port = CELL_MODELS[driver_type].get("through", {}).get(driver_port)
        if input_port:
            # edge clock buffers carry no delay in the SDF and count as zero
            through = [path for path in self.sdf_cells[driver_cell]["iopaths"]
                       if path[0] == input_port and path[1] == driver_port]
            if len(through) > 1:
                raise CannotRun(f"clock buffer {driver_cell} has {len(through)} delays to {driver_port}")
            cell_low, cell_high = (through[0][2], through[0][3]) if through else (0.0, 0.0)
            upstream = self.clock_of(driver_cell, input_port)
            if upstream is not None:
                domain, arrival_low, arrival_high, upstream_aliases = upstream
                result = (domain, arrival_low + cell_low + low, arrival_high + cell_high + high,
                          upstream_aliases + aliases)
        if result is None:
            if not aliases:
                raise CannotRun(f"clock root {driver_cell}/{driver_port} drives no named net")
            domain = plain_net_name(aliases[0])
            for alias in aliases:
                if plain_net_name(alias) in self.frequencies:
                    domain = plain_net_name(alias)
                    break
            result = (domain, low, high, aliases)
        self.clock_cache[key] = result
        return result

    def frequency(self, clock):
        domain, _, _, aliases = clock
        for name in [domain] + [plain_net_name(alias) for alias in aliases]:
            if name in self.frequencies:
                return self.frequencies[name]
        return None

    def build(self):
        successors = {}
        launches = []
        captures = []
        clock_pins = set()

        for name, cell in self.sdf_cells.items():
            clocks = CELL_MODELS[cell["type"]]["clocks"]
            checks = {}
            for data_port, clock_port, edge, setup, hold in cell["checks"]:
                if clock_port not in clocks:
                    raise CannotRun(f"cell {name} ({cell['type']}) checks {data_port} against {clock_port}, "
                                    f"which the model does not list as a clock")
                clock_pins.add((name, clock_port))
                key = (data_port, clock_port, edge)
                if key in checks:
                    setup, hold = max(setup, checks[key][0]), max(hold, checks[key][1])
                checks[key] = (setup, hold)
            for (data_port, clock_port, edge), (setup, hold) in checks.items():
                captures.append((name, data_port, clock_port, edge, setup, hold))
            for source, sink, low, high in cell["iopaths"]:
                if source in clocks:
                    clock_pins.add((name, source))
                    launches.append((name, source, sink, low, high))
                else:
                    successors.setdefault(self.pin(name, source), []).append((self.pin(name, sink), low, high))

        for sink, ((source_cell, source_port), low, high) in self.arc_into.items():
            if sink in clock_pins:
                continue
            successors.setdefault(self.pin(source_cell, source_port), []).append((self.pin(*sink), low, high))

        self.successors = successors
        self.launches = launches
        self.captures = captures
        self.clock_pins = clock_pins

    # Arrivals per launch clock. Hold keys are (domain, launch edge) and carry
    # the launch clock arrival; crossing keys are the domain alone and carry
    # only the data path.
    def propagate(self):
        early = {}
        late = {}
        self.unclocked = []

        for cell, clock_port, out_port, low, high in self.launches:
            clock = self.clock_of(cell, clock_port)
            if clock is None:
                self.unclocked.append(f"{cell}/{clock_port}")
                continue
            domain, clock_low, _, _ = clock
            edge = self.edge_of(cell, clock_port)
            offset = 0.0
            if edge == "negedge":
                mhz = self.frequency(clock)
                if mhz is None:
                    raise CannotRun(f"{cell} launches on the falling edge of {domain}, which has no FREQUENCY")
                offset = 500.0 / mhz
            node = self.pin(cell, out_port)
            arrival = clock_low + offset + low
            hold_key = (domain, edge)
            entry = early.setdefault(node, {})
            if hold_key not in entry or arrival < entry[hold_key][0]:
                entry[hold_key] = (arrival, None, low)
            entry = late.setdefault(node, {})
            if domain not in entry or high > entry[domain][0]:
                entry[domain] = (high, None, high)

        indegree = [0] * len(self.pin_names)
        for source, targets in self.successors.items():
            for target, _, _ in targets:
                indegree[target] += 1
        ready = deque(node for node in range(len(self.pin_names)) if indegree[node] == 0)
        visited = 0
        while ready:
            node = ready.popleft()
            visited += 1
            node_early = early.get(node)
            node_late = late.get(node)
            for target, low, high in self.successors.get(node, ()):
                if node_early:
                    entry = early.setdefault(target, {})
                    for key, (arrival, _, _) in node_early.items():
                        if key not in entry or arrival + low < entry[key][0]:
                            entry[key] = (arrival + low, node, low)
                if node_late:
                    entry = late.setdefault(target, {})
                    for key, (arrival, _, _) in node_late.items():
                        if key not in entry or arrival + high > entry[key][0]:
                            entry[key] = (arrival + high, node, high)
                indegree[target] -= 1
                if indegree[target] == 0:
                    ready.append(target)

        if visited != len(self.pin_names):
            stuck = next(node for node in range(len(self.pin_names)) if indegree[node] > 0)
            cell, port = self.pin_names[stuck]
            raise CannotRun(f"combinational loop through {cell}/{port}")
        self.early = early
        self.late = late

    def trace(self, table, node, key):
        steps = []
        while node is not None:
            arrival, previous, increment = table[node][key]
            cell, port = self.pin_names[node]
            steps.append((f"{cell}/{port}", increment, arrival))
            node = previous
        return list(reversed(steps))

    # Hold slack per capture pin in its own domain, and the longest data path
    # of every crossing into it.
    def check(self):
        holds = []
        crossings = []
        for cell, data_port, clock_port, edge, setup, hold in self.captures:
            node = self.pin_ids.get((cell, data_port))
            clock = self.clock_of(cell, clock_port)
            if clock is None:
                self.unclocked.append(f"{cell}/{clock_port}")
                continue
            if node is None:
                continue
            domain, clock_low, _, _ = clock
            mhz = self.frequency(clock)

            for (launch_domain, launch_edge), (arrival, _, _) in self.early.get(node, {}).items():
                if launch_domain != domain:
                    continue
                capture_edge = 0.0
                if edge != launch_edge:
                    if mhz is None:
                        raise CannotRun(f"{cell} mixes clock edges of {domain}, which has no FREQUENCY")
                    capture_edge = 500.0 / mhz if edge == "negedge" else 0.0
                    launch_time = 500.0 / mhz if launch_edge == "negedge" else 0.0
                    if capture_edge > launch_time:
                        capture_edge -= 1000.0 / mhz
                required = clock_low + capture_edge + hold
                holds.append((arrival - required, domain, node, (launch_domain, launch_edge), required))

            for launch_domain, (arrival, _, _) in self.late.get(node, {}).items():
                if launch_domain == domain:
                    continue
                launch_mhz = self.frequencies.get(launch_domain)
                crossings.append((launch_domain, domain, arrival + setup, node, launch_mhz, mhz))
        return holds, crossings


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def print_path(design, table, node, key, label):
    print(label)
    steps = design.trace(table, node, key)
    start = steps[0][2] - steps[0][1]
    print(f"    {start:>8.3f} {start:>9.3f}  launch clock and edge")
    for pin, increment, arrival in steps:
        print(f"    {increment:>8.3f} {arrival:>9.3f}  {pin}")


def launch_cell(design, table, node, key):
    return design.trace(table, node, key)[0][0].rsplit("/", 1)[0]


# ----------------------------------------------------------------------------
# Seed table
# ----------------------------------------------------------------------------

def seed_figures(folder):
    fmax = {}
    try:
        report = json.load(open(os.path.join(folder, "report.json")))
        for raw, figures in report["fmax"].items():
            fmax[plain_net_name(re.sub(r"^(posedge|negedge) ", "", raw))] = figures["achieved"]
    except (OSError, ValueError, KeyError):
        # nextpnr stops before the report when a clock fails, so take the
        # last figures from its log instead
        try:
            for name, mhz in re.findall(r"Max frequency for clock '([^']+)': ([\d.]+) MHz",
                                        open(os.path.join(folder, "pnr.log")).read()):
                fmax[plain_net_name(name)] = float(mhz)
        except OSError:
            pass
    try:
        hold = json.load(open(os.path.join(folder, "hold.json")))
    except (OSError, ValueError):
        hold = None
    passed = os.path.exists(os.path.join(folder, "replicator.config"))
    return fmax, hold, passed


def seed_table(folders, committed):
    seeds = [re.sub(r"^seed", "", os.path.basename(folder.rstrip("/"))) for folder in folders]
    figures = [seed_figures(folder) for folder in folders]
    clocks = sorted(set(name for fmax, _, _ in figures for name in fmax))

    print(f"{'clock':<24}" + "".join(f"{'seed ' + seed:>10}" for seed in seeds))
    for clock in clocks:
        row = "".join(f"{fmax[clock]:>10.2f}" if clock in fmax else f"{'-':>10}" for fmax, _, _ in figures)
        print(f"{clock + ' MHz':<24}{row}")
    row = ""
    for _, hold, _ in figures:
        row += f"{min(hold['hold'].values()):>10.3f}" if hold and hold["hold"] else f"{'not run':>10}"
    print(f"{'worst hold ns':<24}{row}")
    print(f"{'result':<24}" + "".join(f"{'pass' if passed else 'FAIL':>10}" for _, _, passed in figures))

    results = dict(zip(seeds, (passed for _, _, passed in figures)))
    others = [seed for seed in seeds if seed != str(committed)]
    if not results.get(str(committed)):
        print(f"check_hold: committed seed {committed} fails")
        return 1
    if not any(results[seed] for seed in others):
        print(f"check_hold: none of seeds {', '.join(others)} passes")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check hold and clock crossings on routed nextpnr delays.")
    parser.add_argument("--sdf")
    parser.add_argument("--netlist", help="routed JSON from nextpnr --write")
    parser.add_argument("--lpf")
    parser.add_argument("--paths", type=int, default=5, help="worst hold paths to print")
    parser.add_argument("--crossings", help="file for every crossing endpoint")
    parser.add_argument("--summary", help="JSON file for the worst figures")
    parser.add_argument("--seed-table", action="store_true", help="tabulate the seed folders given")
    parser.add_argument("--committed-seed", type=int, default=1)
    parser.add_argument("--pair-limit", action="append", default=[], metavar="FROM:TO:NS",
                        help="tighter bound in ns for every crossing from one clock into another")
    parser.add_argument("folders", nargs="*")
    args = parser.parse_args()

    if args.seed_table:
        return seed_table(args.folders, args.committed_seed)
    if not (args.sdf and args.netlist and args.lpf) or args.folders:
        parser.error("--sdf, --netlist and --lpf are needed, and folders only with --seed-table")

    try:
        frequencies = read_frequencies(args.lpf)
        sdf_cells, interconnects = read_sdf(args.sdf)
        netlist = read_netlist(args.netlist)
        design = Design(sdf_cells, interconnects, netlist, frequencies)
        design.build()
        design.propagate()
        holds, crossings = design.check()
    except CannotRun as failure:
        print(f"check_hold: cannot run: {failure}")
        return 2
    except OSError as failure:
        print(f"check_hold: cannot run: {failure}")
        return 2

    failures = []
    if not holds:
        print("check_hold: cannot run: no register-to-register path within a clock")
        return 2

    # worst hold per clock
    worst = {}
    counts = {}
    for slack, domain, node, key, required in holds:
        counts[domain] = counts.get(domain, 0) + 1
        if domain not in worst or slack < worst[domain][0]:
            worst[domain] = (slack, node, key)
    print(f"{'clock':<24} {'endpoints':>9} {'worst hold ns':>13}")
    for domain in sorted(worst):
        print(f"{domain:<24} {counts[domain]:>9} {worst[domain][0]:>13.3f}")
        if worst[domain][0] < 0:
            failures.append(f"hold fails on {domain}, slack {worst[domain][0]:.3f} ns")

    print()
    for slack, domain, node, key, required in sorted(holds, key=lambda h: h[0])[:args.paths]:
        cell, port = design.pin_names[node]
        start = launch_cell(design, design.early, node, key)
        print_path(design, design.early, node, key,
                   f"hold {slack:.3f} ns on {domain}: {start} -> {cell}/{port}, required {required:.3f} ns")
        print()

    pair_limits = {}
    for text in args.pair_limit:
        try:
            source, sink, bound = text.split(":")
            pair_limits[(source, sink)] = float(bound)
        except ValueError:
            print(f"check_hold: cannot run: --pair-limit {text} is not FROM:TO:NS")
            return 2
    seen_pairs = {(source, sink) for source, sink, _, _, _, _ in crossings}
    for pair in pair_limits:
        if pair not in seen_pairs:
            print(f"check_hold: cannot run: --pair-limit names {pair[0]} -> {pair[1]}, which has no crossing")
            return 2

    # crossings, worst per clock pair
    pairs = {}
    for source, sink, delay, node, source_mhz, sink_mhz in crossings:
        pair = (source, sink)
        rates = [mhz for mhz in (source_mhz, sink_mhz) if mhz]
        limit = 1000.0 / max(rates) if rates else None
        if pair in pair_limits:
            limit = pair_limits[pair]
        entry = pairs.setdefault(pair, [0, None, limit])
        entry[0] += 1
        if entry[1] is None or delay > entry[1][0]:
            entry[1] = (delay, node)
        if limit is None:
            failures.append(f"crossing {source} -> {sink} has no constrained clock")
        elif delay > limit:
            cell, port = design.pin_names[node]
            start = launch_cell(design, design.late, node, source)
            failures.append(f"crossing {source} -> {sink} takes {delay:.3f} ns into {cell}/{port} "
                            f"from {start}, limit {limit:.3f} ns")
    print(f"{'from':<20} {'to':<20} {'endpoints':>9} {'max ns':>8} {'limit ns':>8}  worst endpoint")
    for (source, sink), (count, (delay, node), limit) in sorted(pairs.items()):
        cell, port = design.pin_names[node]
        limit_text = f"{limit:>8.3f}" if limit else f"{'none':>8}"
        print(f"{source:<20} {sink:<20} {count:>9} {delay:>8.3f} {limit_text}  {cell}/{port}")

    if args.crossings:
        with open(args.crossings, "w") as listing:
            listing.write(f"{'max ns':>8} {'from':<20} {'to':<20} endpoint, launch\n")
            for source, sink, delay, node, _, _ in sorted(crossings, key=lambda c: -c[2]):
                cell, port = design.pin_names[node]
                start = launch_cell(design, design.late, node, source)
                listing.write(f"{delay:>8.3f} {source:<20} {sink:<20} {cell}/{port}, {start}\n")

    if args.summary:
        summary = {"hold": {domain: round(figures[0], 3) for domain, figures in worst.items()},
                   "crossings": {f"{source} -> {sink}": round(entry[1][0], 3)
                                 for (source, sink), entry in pairs.items()},
                   "failures": failures}
        with open(args.summary, "w") as handle:
            json.dump(summary, handle, indent=1, sort_keys=True)

    for unclocked in sorted(set(design.unclocked)):
        print(f"check_hold: clock pin {unclocked} is not driven, its paths are not checked")
    print()
    for failure in failures:
        print(f"check_hold: {failure}")
    print(f"check_hold: {len(worst)} clocks, {len(holds)} hold endpoints, {len(crossings)} crossing endpoints, "
          f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
