#!/usr/bin/env python3
# ============================================================================
# timing_paths.py
# Endpoint slack of a placed or routed design, by unit
# ============================================================================

import argparse
import collections
import json
import os
import re
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"
TOLERANCE = 0.3
PROBLEM_LIMIT = 20

FMAX_LINE = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
ROUTER_START = re.compile(r"^Info: Routing globals")
ROUTER_END = re.compile(r"^Info: Routing complete")
FREQUENCY_LINE = re.compile(r'^\s*FREQUENCY\s+PORT\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;', re.IGNORECASE)

# nextpnr 0.11.1 times the I/O registers with these figures and not with the
# IOLOGIC rows of the database.
IO_REGISTER_CLOCK_TO_OUTPUT = 0.5
IO_REGISTER_SETUP = 0.1
IO_REGISTER_UNTIMED = {"CLK", "ECLK", "IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI",
                       "DQSR90", "DQSW", "DQSW270"}

# The PLL has no timed data pin, and nextpnr does not time its LOCK output,
# so logic behind it starts no path.
UNTIMED_TYPES = {"EHXPLLL"}

# A global buffer passes CLKI to CLKO without delay in nextpnr. It matters
# where a register drives a global, as the core reset copies do, and the
# path then runs on to the LSR inputs.
DCCA_DELAY = 0.0

LUT_INPUTS = ("A", "B", "C", "D")
EDGE_NAMES = {"rise": "posedge", "fall": "negedge"}


def unit_of(name):
    name = name.lstrip("$")
    return name.split(".", 1)[0] if "." in name else "top"


# Synthesis names some cells after a top-level net, so such a cell is shown
# with the RTL file it came from.
def unit_of_cell(cells, name):
    unit = unit_of(name)
    if unit != "top":
        return unit
    sources = cells.get(name, {}).get("attributes", {}).get("src", "").split("|")
    files = [os.path.basename(source).split(".")[0] for source in sources if source and "/yosys/" not in source]
    return f"top ({files[0]})" if files else unit


# nextpnr writes integer parameters as 32-digit binary strings.
def integer(value, default=0):
    text = str(value).strip() if value is not None else ""
    try:
        return int(text, 2) if len(text) == 32 else int(text)
    except ValueError:
        return default


class InputError(Exception):
    pass


def load_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise InputError(f"{path}: cannot read the {what} ({error.strerror})")
    except ValueError as error:
        raise InputError(f"{path}: the {what} is not JSON ({error})")


# ----------------------------------------------------------------------------
# Cell timing database
# ----------------------------------------------------------------------------
class Database:
    def __init__(self, path):
        raw = load_json(path, "timing database")
        self.path = path
        self.delays, self.setups = {}, {}
        for cell, entries in raw.items():
            delays, setups = {}, {}
            for entry in entries:
                kind = entry.get("type")
                if kind == "IOPath":
                    source = entry["from_pin"]
                    source = source[1] if isinstance(source, list) else source
                    value = max(entry["rising"][2], entry["falling"][2]) / 1000.0
                    delays[(source, entry["to_pin"])] = value
                elif kind == "SetupHold" and isinstance(entry["pin"], str):
                    key = (entry["clock"][1], entry["pin"])
                    setups[key] = max(setups.get(key, 0.0), entry["setup"][2] / 1000.0)
                elif kind not in ("IOPath", "SetupHold", "Width"):
                    raise InputError(f"{path}: {cell}: unparsed entry type {kind}")
            self.delays[cell], self.setups[cell] = delays, setups

    def arcs(self, cell):
        if cell not in self.delays:
            raise InputError(f"{self.path}: no cell {cell}")
        return self.delays[cell]

    def delay(self, cell, source, sink):
        return self.arcs(cell).get((source, sink))

    def setup(self, cell, clock, pin):
        if cell not in self.setups:
            raise InputError(f"{self.path}: no cell {cell}")
        return self.setups[cell].get((clock, pin))

    # The split slice of nextpnr times each carry half on its own. The lower
    # half carries the slice figures, and the upper half gets FCI to F less the
    # FCI to FCO delay that the lower half already counted.
    def comb_arcs(self, mode, half):
        arcs = {}
        if mode == "CCU2":
            pin_in, pin_out = ("A0", "F0") if half == 0 else ("A1", "F1")
            for pin in LUT_INPUTS:
                arcs[(pin, "F")] = self.delay("SCCU2C", pin_in, pin_out)
                arcs[(pin, "FCO")] = self.delay("SCCU2C", pin_in, "FCO")
            carry = self.delay("SCCU2C", "FCI", "FCO")
            if half == 0:
                arcs[("FCI", "F")] = self.delay("SCCU2C", "FCI", "F0")
                arcs[("FCI", "FCO")] = carry
            else:
                upper = self.delay("SCCU2C", "FCI", "F1")
                arcs[("FCI", "F")] = None if upper is None or carry is None else upper - carry
                arcs[("FCI", "FCO")] = 0.0
        elif mode == "DPRAM":
            for pin in LUT_INPUTS:
                arcs[(pin, "F")] = self.delay("SDPRAME", "RAD0", "F0")
        else:
            for pin in LUT_INPUTS:
                arcs[(pin, "F")] = self.delay("SLOGICB", pin + "0", "F0")
            arcs[("M", "OFX")] = self.delay("SLOGICB", "M0", "OFX0")
            arcs[("FXA", "OFX")] = self.delay("SLOGICB", "FXA", "OFX1")
            arcs[("FXB", "OFX")] = self.delay("SLOGICB", "FXB", "OFX1")
        return arcs


# ----------------------------------------------------------------------------
# Clock constraints
# ----------------------------------------------------------------------------
def read_clocks(path, lpf_path):
    rows, problems = [], []
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: cannot read the clock table ({error.strerror})")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text or text.startswith("clock "):
                continue
            fields = text.split()
            try:
                if len(fields) != 4:
                    raise ValueError
                rows.append({"clock": fields[0], "regex": re.compile(fields[1]),
                             "mhz": float(fields[2]), "port": fields[3]})
            except (ValueError, re.error):
                problems.append(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not rows and not problems:
        problems.append(f"{path}: no clock rows")

    frequencies = {}
    try:
        handle = open(lpf_path)
    except OSError as error:
        raise InputError(f"{lpf_path}: cannot read the constraints ({error.strerror})")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if text.upper().startswith("FREQUENCY"):
                match = FREQUENCY_LINE.match(text)
                if not match:
                    problems.append(f"{lpf_path}:{number}: unparsed line: {line.rstrip()}")
                    continue
                frequencies[match.group(1)] = float(match.group(2))
    for row in rows:
        if row["port"] == "-":
            continue
        if row["port"] not in frequencies:
            problems.append(f"{lpf_path}: no FREQUENCY line for {row['port']} of clock {row['clock']}")
        elif abs(frequencies[row["port"]] - row["mhz"]) > 1e-6:
            problems.append(f"{lpf_path}: {row['port']} is {frequencies[row['port']]} MHz, "
                            f"{path} says {row['mhz']} MHz")
    return rows, problems


# ----------------------------------------------------------------------------
# Design and arcs
# ----------------------------------------------------------------------------
def read_design(path):
    design = load_json(path, "design")
    if design.get("error"):
        raise InputError(f"{path}: written with an error: {design['error']}")
    modules = design.get("modules", {})
    if len(modules) != 1:
        raise InputError(f"{path}: expected one module, found {len(modules)}")
    top = next(iter(modules.values()))
    if not top.get("cells"):
        raise InputError(f"{path}: no cells")
    bit_names = {}
    for name, net in sorted(top.get("netnames", {}).items(), key=lambda item: item[1].get("hide_name", 0)):
        for bit in net.get("bits", []):
            bit_names.setdefault(bit, name)
    return top["cells"], bit_names


def read_arcs(path):
    data = load_json(path, "arc file")
    if data.get("error"):
        raise InputError(f"{path}: written with an error: {data['error']}")
    arcs = data.get("arcs")
    if not arcs:
        raise InputError(f"{path}: no arcs")
    table = {}
    for number, arc in enumerate(arcs):
        if (not isinstance(arc, list) or len(arc) != 6 or not isinstance(arc[5], (int, float))):
            raise InputError(f"{path}: unparsed arc {number}: {arc!r}")
        table[(arc[3], arc[4])] = (arc[0], arc[1], arc[2], float(arc[5]))
    return table, data.get("stage", "routed")


# ----------------------------------------------------------------------------
# Timing graph
# ----------------------------------------------------------------------------
class Graph:
    def __init__(self):
        self.index, self.names = {}, []
        self.edges = []
        self.start = {}
        self.endpoints = []
        self.fanout = {}
        self.driver_of_net = {}

    def node(self, cell, port):
        key = (cell, port)
        number = self.index.get(key)
        if number is None:
            number = len(self.names)
            self.index[key] = number
            self.names.append(key)
            self.edges.append([])
        return number

    def edge(self, source, sink, delay, net=None):
        self.edges[source].append((sink, delay, net))


class Builder:
    def __init__(self, database, clocks, cells, bit_names, arcs):
        self.database, self.clocks = database, clocks
        self.cells, self.bit_names, self.arcs = cells, bit_names, arcs
        self.graph = Graph()
        self.problems = []
        self.clock_cache = {}

    def problem(self, text):
        self.problems.append(text)

    def net(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        if not bits or not isinstance(bits[0], int):
            return None
        return bits[0]

    def clock(self, cell, port, inverted):
        bit = self.net(cell, port)
        if bit is None:
            self.problem(f"{cell}: clock pin {port} is not connected")
            return None
        name = self.bit_names.get(bit, f"bit {bit}")
        if name not in self.clock_cache:
            found = [row for row in self.clocks if row["regex"].search(name)]
            if len(found) != 1:
                self.problem(f"clock net {name} matches {len(found)} rows of the clock table")
                self.clock_cache[name] = None
            else:
                self.clock_cache[name] = found[0]["clock"]
        clock = self.clock_cache[name]
        if clock is None:
            return None
        return (clock, "fall" if inverted else "rise")

    def connected(self, cell, port):
        return self.net(cell, port) is not None

    def start(self, cell, port, domain, delay):
        if domain is None or not self.connected(cell, port):
            return
        if delay is None:
            self.problem(f"{self.cells[cell]['type']} {cell}: no clock-to-output delay for {port}")
            return
        self.graph.start[self.graph.node(cell, port)] = (domain, delay)

    def end(self, cell, port, domain, setup, kind):
        if domain is None or not self.connected(cell, port):
            return
        if setup is None:
            self.problem(f"{self.cells[cell]['type']} {cell}: no setup time for {port}")
            return
        self.graph.endpoints.append((self.graph.node(cell, port), domain, setup, kind))

    def comb(self, cell, arcs):
        for (source, sink), delay in arcs.items():
            if not (self.connected(cell, source) and self.connected(cell, sink)):
                continue
            if delay is None:
                self.problem(f"{self.cells[cell]['type']} {cell}: no delay for {source} to {sink}")
                continue
            self.graph.edge(self.graph.node(cell, source), self.graph.node(cell, sink), delay)

    # ------------------------------------------------------------------------
    # Cell models
    # ------------------------------------------------------------------------
    def trellis_comb(self, name, cell):
        parameters = cell.get("parameters", {})
        mode = parameters.get("MODE", "LOGIC")

        # The slice half under a TRELLIS_RAMW is a placeholder without pins.
        if mode == "RAMW_BLOCK" and not any(self.connected(name, port) for port in cell["connections"]):
            return
        if mode not in ("LOGIC", "CCU2", "DPRAM"):
            self.problem(f"TRELLIS_COMB {name}: unknown mode {mode}")
            return
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        half = 1 if bel.endswith(".K1") or (not bel and name.endswith("$CCU2_COMB1")) else 0
        self.comb(name, self.database.comb_arcs(mode, half))

        if mode == "DPRAM":
            domain = self.clock(name, "WCK", parameters.get("WCKMUX") == "INV") \
                if self.connected(name, "WCK") else None
            for port in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"):
                if self.connected(name, port):
                    setup = self.database.setup("SDPRAME", "WCK", "WD0" if port == "WD" else port)
                    self.end(name, port, domain, setup, "ram")

    def trellis_ff(self, name, cell):
        parameters = cell.get("parameters", {})
        domain = self.clock(name, "CLK", parameters.get("CLKMUX") == "INV")
        self.start(name, "Q", domain, self.database.delay("SLOGICB", "CLK", "Q0"))
        pins = {"DI": "DI0", "M": "M0", "CE": "CE", "LSR": "LSR"}
        for port, pin in pins.items():
            self.end(name, port, domain, self.database.setup("SLOGICB", "CLK", pin), "register")

    def dcca(self, name, cell):
        self.comb(name, {("CLKI", "CLKO"): DCCA_DELAY})

    def trellis_ramw(self, name, cell):
        self.comb(name, self.database.arcs("SRAMWB"))

    def dp16kd(self, name, cell):
        parameters = cell.get("parameters", {})
        regmode = (f"DP16KD:REGMODE_A={parameters.get('REGMODE_A', 'NOREG')},"
                   f"REGMODE_B={parameters.get('REGMODE_B', 'NOREG')}")
        if regmode not in self.database.delays:
            self.problem(f"DP16KD {name}: no timing for {regmode}")
            return
        pseudo_dual = integer(parameters.get("DATA_WIDTH_A")) == 36
        clocks = {}
        for side in "AB":
            if self.connected(name, "CLK" + side):
                clocks[side] = self.clock(name, "CLK" + side, parameters.get(f"CLK{side}MUX") == "INV")
        if pseudo_dual and len(set(clocks.values())) > 1:
            self.problem(f"DP16KD {name}: pseudo dual-port block with two clocks")
            return
        for port, direction in cell["port_directions"].items():
            if port in ("CLKA", "CLKB") or not self.connected(name, port):
                continue
            side = port.rstrip("0123456789")[-1]
            if side not in "AB":
                self.problem(f"DP16KD {name}: unknown port {port}")
                continue
            domain = clocks.get(side) if not pseudo_dual else next(iter(clocks.values()), None)
            if domain is None:
                self.problem(f"DP16KD {name}: port {port} used without CLK{side}")
                continue
            if direction == "output":
                self.start(name, port, domain, self.database.delay(regmode, "CLK" + side, port))
            else:
                self.end(name, port, domain, self.database.setup(regmode, "CLK" + side, port), "ram")

    def mult18x18d(self, name, cell):
        parameters = cell.get("parameters", {})
        registers = [parameters.get(key, "NONE") for key in
                     ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_PIPELINE_CLK", "REG_OUTPUT_CLK")]
        if any(value != "NONE" for value in registers):
            self.problem(f"MULT18X18D {name}: registered multiplier is not modelled")
            return
        # nextpnr times only the A and B inputs of a multiplier without
        # registers, although the database also has SIGNEDA and SIGNEDB to P.
        arcs = {}
        for port, direction in cell["port_directions"].items():
            group = port.rstrip("0123456789")
            if direction != "input" or group not in ("A", "B") or group == port:
                continue
            for sink, sink_direction in cell["port_directions"].items():
                if sink_direction == "output" and sink.rstrip("0123456789") == "P":
                    arcs[(port, sink)] = self.database.delay("MULT18X18D:REGS=NONE", group, "P")
        self.comb(name, arcs)

    def trellis_io(self, name, cell):
        if self.connected(name, "O"):
            self.graph.start[self.graph.node(name, "O")] = (("input", "pin"), 0.0)
        for port in ("I", "T"):
            if self.connected(name, port):
                self.graph.endpoints.append((self.graph.node(name, port), ("output", "pin"), 0.0, "output"))

    def io_register(self, name, cell):
        parameters = cell.get("parameters", {})
        if parameters.get("CLKIMUX", "CLK") == "INV" or parameters.get("CLKOMUX", "CLK") == "INV":
            self.problem(f"{cell['type']} {name}: inverted I/O register clock is not modelled")
            return
        domain = self.clock(name, "CLK", False) if self.connected(name, "CLK") else None
        for port, direction in cell["port_directions"].items():
            if port in IO_REGISTER_UNTIMED or not self.connected(name, port):
                continue
            if domain is None:
                self.problem(f"{cell['type']} {name}: {port} used without a clock")
                continue
            if direction == "output":
                self.start(name, port, domain, IO_REGISTER_CLOCK_TO_OUTPUT)
            else:
                self.end(name, port, domain, IO_REGISTER_SETUP, "register")

    def build(self):
        models = {"TRELLIS_COMB": self.trellis_comb, "TRELLIS_FF": self.trellis_ff,
                  "TRELLIS_RAMW": self.trellis_ramw, "DP16KD": self.dp16kd,
                  "MULT18X18D": self.mult18x18d, "TRELLIS_IO": self.trellis_io,
                  "IOLOGIC": self.io_register, "SIOLOGIC": self.io_register,
                  "DCCA": self.dcca}
        unknown = collections.Counter()
        for name, cell in self.cells.items():
            model = models.get(cell["type"])
            if model is not None:
                model(name, cell)
            elif cell["type"] not in UNTIMED_TYPES:
                unknown[cell["type"]] += 1
        for kind, count in unknown.most_common():
            self.problem(f"cell type {kind} has no timing ({count} cells)")
        self.nets()
        return self.graph

    # ------------------------------------------------------------------------
    # Net arcs
    # ------------------------------------------------------------------------
    def nets(self):
        graph = self.graph
        drivers, users = {}, collections.defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if not bits or not isinstance(bits[0], int):
                    continue
                if cell["port_directions"].get(port) == "output":
                    drivers[bits[0]] = (name, port)
                else:
                    users[bits[0]].append((name, port))

        missing, used = [], set()
        for bit, sinks in users.items():
            driver = drivers.get(bit)
            if driver is None:
                continue
            net = self.bit_names.get(bit, f"bit {bit}")
            graph.fanout[net] = len(sinks)
            graph.driver_of_net[net] = driver[0]
            source = graph.index.get(driver)
            for sink in sinks:
                arc = self.arcs.get(sink)
                if arc is None or arc[1] != driver[0] or arc[2] != driver[1]:
                    missing.append(f"{net} to {sink[0]}.{sink[1]}")
                    continue
                used.add(sink)
                target = graph.index.get(sink)
                if source is not None and target is not None:
                    graph.edge(source, target, arc[3], net)
        for text in missing[:PROBLEM_LIMIT]:
            self.problem(f"arc without a delay: {text}")
        if len(missing) > PROBLEM_LIMIT:
            self.problem(f"{len(missing) - PROBLEM_LIMIT} more arcs without a delay")
        extra = [sink for sink in self.arcs if sink not in used]
        if extra and not missing:
            self.problem(f"{len(extra)} arcs of the arc file are not in the design, "
                         f"first {extra[0][0]}.{extra[0][1]}")


# ----------------------------------------------------------------------------
# Arrival times
# ----------------------------------------------------------------------------
def propagate(graph):
    count = len(graph.names)
    incoming = [0] * count
    for edges in graph.edges:
        for sink, _, _ in edges:
            incoming[sink] += 1
    arrival = [None] * count
    for node, (domain, delay) in graph.start.items():
        arrival[node] = {domain: (delay, -1, None, 0.0)}

    ready = [node for node in range(count) if incoming[node] == 0]
    done = 0
    while ready:
        node = ready.pop()
        done += 1
        here = arrival[node]
        for sink, delay, net in graph.edges[node]:
            if here:
                there = arrival[sink]
                if there is None:
                    there = arrival[sink] = {}
                for domain, (time, _, _, _) in here.items():
                    total = time + delay
                    if domain not in there or total > there[domain][0]:
                        there[domain] = (total, node, net, delay)
            incoming[sink] -= 1
            if incoming[sink] == 0:
                ready.append(sink)
    if done != count:
        stuck = [graph.names[node] for node in range(count) if incoming[node] > 0][:3]
        raise InputError("combinational loop through " + ", ".join(f"{c}.{p}" for c, p in stuck))
    return arrival


def trace(graph, arrival, node, domain):
    steps = []
    while node >= 0:
        time, previous, net, delay = arrival[node][domain]
        steps.append((node, time, net, delay))
        node = previous
    steps.reverse()
    return steps


def describe(graph, cells, steps):
    # A carry chain counts as one level, entered where the path joins it.
    levels, widest = 0, (None, 0)
    for index, (node, _, net, _) in enumerate(steps):
        if net is not None:
            fanout = graph.fanout.get(net, 0)
            if fanout > widest[1]:
                widest = (net, fanout)
        elif index > 0:
            cell, port = graph.names[steps[index - 1][0]]
            if port != "FCI" and cells[cell]["type"] != "TRELLIS_RAMW":
                levels += 1
    return levels, widest


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def columns(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    lines = ["  ".join(str(value).ljust(widths[i]) for i, value in enumerate(header)).rstrip(),
             "  ".join("-" * width for width in widths)]
    for row in rows:
        lines.append("  ".join(str(value).ljust(widths[i]) for i, value in enumerate(row)).rstrip())
    return lines


def analyse(graph, arrival, clocks):
    periods = {row["clock"]: 1000.0 / row["mhz"] for row in clocks}
    timed = collections.defaultdict(list)
    crossings = collections.defaultdict(lambda: [0, 0.0])
    outputs = collections.defaultdict(list)
    pairs = {}
    for node, capture, setup, kind in graph.endpoints:
        times = arrival[node]
        if not times:
            continue
        best = None
        for launch, (time, _, _, _) in times.items():
            if kind == "output":
                if launch[0] != "input":
                    outputs[launch[0]].append((periods[launch[0]] - time, time, node, launch))
                continue
            if launch[0] != capture[0]:
                entry = crossings[(launch[0], capture[0])]
                entry[0] += 1
                entry[1] = max(entry[1], time)
                continue
            period = periods[capture[0]] / (1 if launch[1] == capture[1] else 2)
            slack = period - time - setup
            pair = (capture[0], launch[1], capture[1])
            if pair not in pairs or time + setup > pairs[pair][0]:
                pairs[pair] = (time + setup, node, launch)
            if best is None or slack < best[0]:
                best = (slack, time + setup, node, launch, capture, period, kind)
        if best is not None:
            timed[capture[0]].append(best)
    return timed, crossings, outputs, pairs


def report_clock(clock, rows, graph, arrival, cells, count):
    lines = []
    rows.sort(key=lambda row: row[0])
    failing = [row for row in rows if row[0] < 0]
    total = sum(row[0] for row in failing)
    worst = rows[0][0] if rows else 0.0
    lines.append("")
    lines.append("=" * 78)
    lines.append(f"Clock {clock}")
    lines.append("=" * 78)
    lines.append(f"endpoints {len(rows)}, failing {len(failing)}, worst slack {worst:.3f} ns, "
                 f"total negative slack {total:.3f} ns")

    paths = {}
    for row in rows[:max(count, 0)] + failing:
        key = row[2]
        if key not in paths:
            paths[key] = trace(graph, arrival, row[2], row[3])

    lines.append("")
    lines.append(f"Worst {min(count, len(rows))} endpoints")
    table = []
    for row in rows[:count]:
        steps = paths[row[2]]
        levels, widest = describe(graph, cells, steps)
        source = graph.names[steps[0][0]]
        sink = graph.names[row[2]]
        edge = "" if row[3][1] == row[4][1] else f" ({EDGE_NAMES[row[3][1]]} to {EDGE_NAMES[row[4][1]]})"
        table.append((f"{row[0]:.3f}", f"{row[1]:.3f}", levels, f"{source[0]}.{source[1]}",
                      f"{sink[0]}.{sink[1]}{edge}", f"{widest[0]} ({widest[1]})"))
    lines += columns(table, ("slack", "delay", "levels", "source", "destination", "widest net (fanout)"))

    groups = collections.defaultdict(lambda: [0, 0.0])
    nets = collections.Counter()
    for row in failing:
        steps = paths[row[2]]
        key = (unit_of_cell(cells, graph.names[steps[0][0]][0]), unit_of_cell(cells, graph.names[row[2]][0]))
        groups[key][0] += 1
        groups[key][1] = min(groups[key][1], row[0])
        for net in {step[2] for step in steps if step[2] is not None and graph.names[step[0]][1] != "FCI"}:
            nets[net] += 1

    if not failing:
        return lines, (worst, total, len(rows), len(failing))

    lines.append("")
    lines.append("Failing endpoints by source and destination unit")
    table = [(source, sink, number, f"{slack:.3f}") for (source, sink), (number, slack)
             in sorted(groups.items(), key=lambda item: (-item[1][0], item[1][1]))]
    lines += columns(table, ("source unit", "destination unit", "endpoints", "worst slack"))

    lines.append("")
    lines.append("Nets on the most failing paths")
    ranked = sorted(nets.items(), key=lambda item: (-item[1], -graph.fanout.get(item[0], 0), item[0]))
    table = [(net, graph.fanout.get(net, 0), number, unit_of_cell(cells, graph.driver_of_net.get(net, "")))
             for net, number in ranked[:20]]
    lines += columns(table, ("net", "fanout", "failing endpoints", "driver unit"))
    return lines, (worst, total, len(rows), len(failing))


# ----------------------------------------------------------------------------
# Check against nextpnr
# ----------------------------------------------------------------------------
def clock_of_net(clocks, net):
    found = [row["clock"] for row in clocks if row["regex"].search(net)]
    return found[0] if len(found) == 1 else None


def check_report(path, clocks, graph, arrival, pairs, stage):
    if not os.path.exists(path):
        return [], [f"{path}: no such file"]
    if path.endswith(".json"):
        return check_json(path, clocks, graph, arrival, pairs)
    return check_log(path, clocks, pairs, stage)


def check_json(path, clocks, graph, arrival, pairs):
    lines, problems = [], []
    report = load_json(path, "nextpnr report")
    paths = report.get("critical_paths")
    if not paths:
        return lines, [f"{path}: the report holds no critical path (a run with --no-route "
                       f"writes none, so give its log instead)"]
    for net, figures in (report.get("fmax") or {}).items():
        clock = clock_of_net(clocks, net)
        wanted = {row["clock"]: row["mhz"] for row in clocks}.get(clock)
        if wanted is not None and abs(figures.get("constraint", 0.0) - wanted) > 0.01:
            problems.append(f"{path}: nextpnr constrains {net} to {figures.get('constraint')} MHz, "
                            f"the clock table to {wanted} MHz")
    reported = {}
    for entry in paths:
        try:
            start_event, end_event = entry["from"], entry["to"]
            steps = entry["path"]
            start = (steps[0]["from"]["cell"], steps[0]["from"]["port"])
            end = (steps[-1]["to"]["cell"], steps[-1]["to"]["port"])
            delay = sum(step["delay"] for step in steps)
        except (KeyError, IndexError, TypeError) as error:
            problems.append(f"{path}: unparsed critical path ({error!r})")
            continue
        launch = clock_of_net(clocks, start_event.split(" ", 1)[-1])
        capture = clock_of_net(clocks, end_event.split(" ", 1)[-1])
        if launch is None or launch != capture:
            continue
        pair = (launch, "fall" if start_event.startswith("negedge") else "rise",
                "fall" if end_event.startswith("negedge") else "rise")
        name = launch
        if pair[1:] != ("rise", "rise"):
            name += f" {EDGE_NAMES[pair[1]]} to {EDGE_NAMES[pair[2]]}"
        reported[launch] = max(reported.get(launch, 0.0), delay * (1 if pair[1] == pair[2] else 2))
        if pair not in pairs:
            problems.append(f"clock {name}: nextpnr reports a path, this script none")
            continue
        my_delay, my_node, my_launch = pairs[pair]
        my_steps = trace(graph, arrival, my_node, my_launch)
        my_start, my_end = graph.names[my_steps[0][0]], graph.names[my_node]
        verdict = "match"
        if (my_start, my_end) != (start, end):
            node = graph.index.get(end)
            times = arrival[node] if node is not None and arrival[node] else {}
            other = times.get((launch, pair[1]))
            setup = delay - sum(step["delay"] for step in steps[:-1])
            if other is not None and abs(other[0] + setup - delay) <= TOLERANCE \
                    and abs(my_delay - delay) <= TOLERANCE:
                verdict = "tie"
            else:
                verdict = "MISMATCH"
        elif abs(my_delay - delay) > TOLERANCE:
            verdict = "MISMATCH"
        lines.append(f"{name}: nextpnr {delay:.3f} ns {start[0]}.{start[1]} -> {end[0]}.{end[1]}")
        lines.append(f"{' ' * len(name)}  script  {my_delay:.3f} ns {my_start[0]}.{my_start[1]} -> "
                     f"{my_end[0]}.{my_end[1]}  {verdict}")
        if verdict == "MISMATCH":
            problems.append(f"clock {name}: worst path differs from nextpnr's")

    # nextpnr reports one path per clock, the one of lowest frequency
    # over the edge pairs, so a worse pair here is a mismatch.
    for clock in sorted({pair[0] for pair in pairs}):
        worst = max(value[0] * (1 if pair[1] == pair[2] else 2)
                    for pair, value in pairs.items() if pair[0] == clock)
        if clock not in reported:
            problems.append(f"{path}: no critical path of nextpnr for clock {clock}")
        elif worst > reported[clock] + TOLERANCE:
            problems.append(f"clock {clock}: a path of {worst:.3f} ns equivalent period is worse "
                            f"than nextpnr's {reported[clock]:.3f} ns")

    details = report.get("detailed_net_timings") or []
    compared, unknown, largest, where = 0, [], 0.0, None
    for net in details:
        for endpoint in net.get("endpoints", []):
            node = graph.index.get((endpoint["cell"], endpoint["port"]))
            if node is None or not arrival[node]:
                unknown.append(f"{endpoint['cell']}.{endpoint['port']}")
                continue
            difference = min(abs(time - endpoint["delay"][1]) for time, _, _, _ in arrival[node].values())
            compared += 1
            if difference > largest:
                largest, where = difference, f"{endpoint['cell']}.{endpoint['port']}"
    if details:
        lines.append(f"arrival at {compared} endpoints of the detailed report: largest difference "
                     f"{largest:.3f} ns{f' at {where}' if where else ''}")
        if compared == 0 or largest > TOLERANCE:
            problems.append(f"{path}: endpoint arrival times differ from nextpnr's")
        if unknown:
            problems.append(f"{path}: {len(unknown)} endpoints of nextpnr have no arrival time here, "
                            f"first {unknown[0]}")
    else:
        lines.append("the report has no detailed net timings, so only the worst paths are compared")
    return lines, problems


def check_log(path, clocks, pairs, stage):
    lines, problems = [], []
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        return lines, [f"{path}: cannot read ({error.strerror})"]

    # Arcs taken before routing are compared with the last analysis
    # before the router starts, and routed arcs with the final one.
    lines_of_log = text.splitlines()
    if stage == "placed":
        routing = [number for number, line in enumerate(lines_of_log) if ROUTER_START.search(line)]
        lines_of_log = lines_of_log[:routing[0]] if routing else lines_of_log
    elif not any(ROUTER_END.search(line) for line in lines_of_log):
        return lines, [f"{path}: the log has no finished routing, but the arcs are routed"]
    blocks, current = [], {}
    for line in lines_of_log:
        match = FMAX_LINE.search(line)
        if match:
            current[match.group(1)] = float(match.group(2))
        elif current:
            blocks.append(current)
            current = {}
    if current:
        blocks.append(current)
    if not blocks:
        return lines, [f"{path}: no Max frequency line"]
    named = {clock_of_net(clocks, net) for net in blocks[-1]}
    for clock in sorted({pair[0] for pair in pairs} - named):
        problems.append(f"{path}: no Max frequency line for clock {clock}")
    for net, mhz in blocks[-1].items():
        clock = clock_of_net(clocks, net)
        if clock is None:
            problems.append(f"{path}: clock net {net} matches no clock row")
            continue
        figures = [value[0] * (1 if pair[1] == pair[2] else 2) for pair, value in pairs.items()
                   if pair[0] == clock]
        if not figures:
            problems.append(f"clock {clock}: nextpnr reports {mhz} MHz, this script has no path")
            continue
        equivalent = max(figures)
        delay = 1000.0 / mhz
        verdict = "match" if abs(equivalent - delay) <= TOLERANCE else "MISMATCH"
        lines.append(f"{clock}: nextpnr {mhz:.2f} MHz ({delay:.3f} ns), script {equivalent:.3f} ns  "
                     f"{verdict} (the log names no endpoints)")
        if verdict == "MISMATCH":
            problems.append(f"clock {clock}: worst delay differs from nextpnr's")
    return lines, problems


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="nextpnr --write JSON or arc_delays.py design")
    parser.add_argument("--arcs", required=True, help="route_delays.py or arc_delays.py arc file")
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--database", default=os.environ.get("TRELLIS_TIMING", DATABASE))
    parser.add_argument("--check-worst", metavar="REPORT", help="nextpnr report JSON, or its log")
    parser.add_argument("--paths", type=int, default=30)
    args = parser.parse_args()

    try:
        clocks, problems = read_clocks(args.clocks, args.lpf)
        database = Database(args.database)
        cells, bit_names = read_design(args.design)
        arcs, stage = read_arcs(args.arcs)
        if problems:
            raise InputError("\n".join(problems))

        builder = Builder(database, clocks, cells, bit_names, arcs)
        graph = builder.build()
        if builder.problems:
            shown = builder.problems[:PROBLEM_LIMIT]
            more = len(builder.problems) - len(shown)
            raise InputError("\n".join(shown + ([f"{more} more problems"] if more > 0 else [])))
        arrival = propagate(graph)
    except InputError as error:
        for line in str(error).splitlines():
            print(f"timing_paths: FAIL {line}")
        return 1

    timed, crossings, outputs, pairs = analyse(graph, arrival, clocks)
    print(f"timing_paths: {args.design}, {stage} arcs from {args.arcs}")
    print(f"{len(cells)} cells, {len(graph.endpoints)} endpoint pins, {len(graph.start)} start pins")

    summary = []
    for row in clocks:
        rows = timed.get(row["clock"], [])
        if not rows:
            continue
        lines, figures = report_clock(row["clock"], rows, graph, arrival, cells, args.paths)
        print("\n".join(lines))
        summary.append((row["clock"], f"{row['mhz']:g}", figures[2], figures[3],
                        f"{figures[0]:.3f}", f"{figures[1]:.3f}"))

    print("")
    print("=" * 78)
    print("Crossings and outputs, not timed")
    print("=" * 78)
    table = [(launch, capture, number, f"{latest:.3f}")
             for (launch, capture), (number, latest) in sorted(crossings.items())]
    print("\n".join(columns(table, ("launch", "capture", "endpoints", "latest arrival"))))
    print("")
    table = []
    for clock, rows in sorted(outputs.items()):
        late = sum(1 for row in rows if row[0] < 0)
        table.append((clock, len(rows), f"{max(row[1] for row in rows):.3f}", late))
    print("\n".join(columns(table, ("launch", "output pins", "latest arrival", "over one period"))))

    print("")
    print("=" * 78)
    print("Summary")
    print("=" * 78)
    print("\n".join(columns(summary, ("clock", "MHz", "endpoints", "failing", "worst slack", "TNS"))))

    status = 0
    if args.check_worst:
        print("")
        print("=" * 78)
        print(f"Check against nextpnr ({args.check_worst})")
        print("=" * 78)
        try:
            lines, problems = check_report(args.check_worst, clocks, graph, arrival, pairs, stage)
        except InputError as error:
            lines, problems = [], [str(error)]
        print("\n".join(lines))
        for problem in problems:
            print(f"timing_paths: FAIL {problem}")
            status = 1
    if status == 0:
        print("timing_paths: PASS" + (" (worst paths agree with nextpnr)" if args.check_worst else ""))
    return status


if __name__ == "__main__":
    sys.exit(main())
