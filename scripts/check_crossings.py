#!/usr/bin/env python3
# ============================================================================
# check_crossings.py
# Routed delays of clock-domain crossings against their bounds
# ============================================================================

import argparse
import json
import re
import sys

MEASURES = ("toggle", "data", "skew", "delay", "pin")

# Outputs of packed logic cells, and with the carry output those through
# which a path is traced back
LOGIC_OUTPUTS = ("F", "OFX")
TRACE_OUTPUTS = ("F", "OFX", "FCO")
SOURCE_LIMIT = 64
sys.setrecursionlimit(20000)


def glob_regex(pattern):
    # Only * and ? are wildcards, so bus and generate indices match literally.
    text = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.compile(f"^{text}$")


def base_name(name):
    name = re.sub(r"\$tr_io\$IOL$", "", name)
    name = re.sub(r"(_TRELLIS_FF_Q|_TRELLIS_IO|\$tr_io)(_\d+)?$", "", name)
    name = re.sub(r"\$TRELLIS_IO_(IN|OUT)$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def clock_of(event):
    return event.split(" ", 1)[1] if event.startswith(("posedge ", "negedge ")) else event


# ----------------------------------------------------------------------------
# Crossing table
# ----------------------------------------------------------------------------
def read_table(path):
    rows, problems = [], []
    try:
        handle = open(path)
    except OSError as error:
        return rows, [f"{path}: cannot read the crossing table ({error.strerror})"]
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text or text.startswith("crossing "):
                continue
            fields = text.split()
            if len(fields) != 5 or fields[1] not in MEASURES:
                problems.append(f"{path}:{number}: unparsed line: {line.rstrip()}")
                continue
            try:
                bound = float(fields[4])
            except ValueError:
                problems.append(f"{path}:{number}: bad bound: {fields[4]}")
                continue
            crossing, measure, source, sink = fields[:4]
            if (measure == "skew") != (source == "-" and sink == "-"):
                problems.append(f"{path}:{number}: skew rows take '-' patterns, other rows need both")
                continue
            rows.append({"line": number, "crossing": crossing, "measure": measure,
                         "source": source, "sink": sink, "bound": bound, "arcs": []})
    if not rows and not problems:
        problems.append(f"{path}: no crossing rows")
    return rows, problems


# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------
# Synthesis renames a register output net after the port it reaches, so every
# cell is known by its own name and by every alias of the nets it drives.
def netlist_aliases(path):
    with open(path) as handle:
        design = json.load(handle)
    aliases = {}
    for module in design["modules"].values():
        if not module.get("attributes", {}).get("top"):
            continue
        names_of_bit = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                names_of_bit.setdefault(bit, set()).add(base_name(name))
        for cell_name, cell in module["cells"].items():
            names = set()
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][port]:
                        names |= names_of_bit.get(bit, set())
            if names:
                aliases[cell_name] = sorted(names)
    return aliases


# ----------------------------------------------------------------------------
# Routed arcs
# ----------------------------------------------------------------------------
def read_arcs(path, aliases):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError):
        return None, None, None, None
    if "detailed_net_timings" not in report:
        return None, None, None, None
    nets = report["detailed_net_timings"]

    outputs = {}
    for net in nets:
        names = outputs.setdefault(net["driver"], {base_name(net["driver"])})
        names.add(base_name(net["net"]))
        names.update(aliases.get(net["driver"], ()))

    def names_of(cell):
        return sorted(outputs.get(cell, {base_name(cell)}) | set(aliases.get(cell, ())))

    arcs = []
    for net in nets:
        for endpoint in net["endpoints"]:
            low, high = endpoint["delay"]
            arcs.append({
                "net": net["net"], "driver": net["driver"], "driver_port": net["port"],
                "source_names": names_of(net["driver"]),
                "sink": endpoint["cell"], "port": endpoint["port"],
                "sink_nets": names_of(endpoint["cell"]),
                "from_clock": clock_of(net["event"]), "to_clock": clock_of(endpoint["event"]),
                "min": low, "max": high,
            })
    return arcs, len(nets), report, names_of


# Clock-to-output and logic delays are not in the detailed report, so a path
# through logic takes the largest of each kind that the same report shows on
# its critical paths.
def step_delays(report):
    clock_to_out = [step["delay"] for path in report.get("critical_paths", ())
                    for step in path.get("path", ()) if step.get("type") == "clk-to-q"]
    logic = [step["delay"] for path in report.get("critical_paths", ())
             for step in path.get("path", ()) if step.get("type") == "logic"
             and step["from"]["cell"] == step["to"]["cell"] and step["to"]["port"] in LOGIC_OUTPUTS]
    return (max(clock_to_out) if clock_to_out else None, max(logic) if logic else None)


def crosses(arc):
    if "<async>" in (arc["from_clock"], arc["to_clock"]):
        return False
    return arc["from_clock"] != arc["to_clock"]


def from_pin(arc):
    return arc["from_clock"] == "<async>" and arc["to_clock"] != "<async>" and arc["driver_port"] == "O"


# ----------------------------------------------------------------------------
# Paths through logic
# ----------------------------------------------------------------------------
# nextpnr's detailed report lists only arcs that end at a register, each
# under one launching clock, so a register of another clock behind a logic
# cell is hidden. Every register arc driven by logic is traced back through
# the routed arcs of route_delays.py to the registers and pins in front of
# it, and each of those starts its own path.
def read_route_delays(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"{path}: cannot read routed arcs ({error})"
    if data.get("error") or not data.get("arcs"):
        return None, f"{path}: no routed arcs ({data.get('error')})"
    return data["arcs"], None


def trace_logic(arcs, route_arcs, report, names_of, problems):
    clock_to_out, logic_delay = step_delays(report)
    inputs, driven, clock_pins, route = {}, {}, {}, {}
    for net, driver, driver_port, user, user_port, delay in route_arcs:
        inputs.setdefault(user, []).append((driver, driver_port, delay))
        driven.setdefault(driver, set()).add(base_name(net))
        route[(driver, user, user_port)] = delay
        if user_port.startswith("CLK"):
            clock_pins[(user, user_port)] = net

    def clock_of_source(cell, port):
        if port == "O":
            return "<async>"
        if (cell, "CLK") in clock_pins:
            return clock_pins[(cell, "CLK")]
        side = {"DOA": "CLKA", "DOB": "CLKB"}.get(port[:3])
        return clock_pins.get((cell, side)) if side else None

    # Per logic cell: clock -> {source cell: (route delay, logic cells)},
    # keeping the SOURCE_LIMIT slowest sources of each clock.
    cones, truncated = {}, set()

    def cone(cell):
        if cell in cones:
            return cones[cell]
        cones[cell] = {}
        result = {}
        for driver, driver_port, delay in inputs.get(cell, ()):
            if driver_port in TRACE_OUTPUTS:
                for clock, found in cone(driver).items():
                    if (driver, clock) in truncated:
                        truncated.add((cell, clock))
                    for source, (time, cells) in found.items():
                        merge(result, clock, source, time + delay, cells + 1)
            else:
                clock = clock_of_source(driver, driver_port)
                if clock is not None:
                    merge(result, clock, driver, delay, 1)
        for clock, found in result.items():
            if len(found) > SOURCE_LIMIT:
                truncated.add((cell, clock))
                result[clock] = dict(sorted(found.items(), key=lambda item: -item[1][0])[:SOURCE_LIMIT])
        cones[cell] = result
        return result

    def merge(result, clock, source, time, cells):
        old = result.setdefault(clock, {}).get(source)
        if old is None or time > old[0]:
            result[clock][source] = (time, max(cells, old[1] if old else 0))

    # The report may list one logic arc once per launching clock under a
    # single net clock, so each is taken once and every source is timed here.
    paths, untraced, done = [], 0, set()
    for arc in arcs:
        if arc["driver_port"] not in TRACE_OUTPUTS:
            paths.append({**arc, "via": 0})
            continue
        key = (arc["driver"], arc["sink"], arc["port"])
        if key in done:
            continue
        done.add(key)
        last = route.get(key)
        if clock_to_out is None or logic_delay is None or last is None:
            untraced += 1
            paths.append({**arc, "via": 0})
            continue
        for start, found in cone(arc["driver"]).items():
            from_clock = clock_of_event(start)
            if from_clock not in ("<async>", arc["to_clock"]) and (arc["driver"], start) in truncated:
                problems.append(f"logic cell {arc['driver']}: more than {SOURCE_LIMIT} sources of "
                                f"{from_clock}, not all traced")
            launch = 0.0 if from_clock == "<async>" else clock_to_out
            for source, (time, cells) in found.items():
                delay = launch + time + cells * logic_delay + last
                paths.append({**arc, "from_clock": from_clock, "driver": source,
                              "driver_port": "O" if from_clock == "<async>" else "Q",
                              "source_names": sorted(set(names_of(source)) | driven.get(source, set())
                                                     | set(arc["source_names"])),
                              "min": delay, "max": delay, "via": cells})
    if untraced:
        problems.append(f"{untraced} register arcs driven by logic not traced (no routed arc, "
                        "clock-to-output or logic delay)")
    return paths


def clock_of_event(name):
    return clock_of(name) if name.startswith(("posedge ", "negedge ")) else name


def match(row, arc):
    source, sink = glob_regex(row["source"]), glob_regex(row["sink"])
    return (any(source.match(name) for name in arc["source_names"])
            and any(sink.match(name) for name in arc["sink_nets"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--report", required=True, help="nextpnr --report JSON with --detailed-timing-report")
    parser.add_argument("--route-delays", help="routed arcs written by route_delays.py")
    parser.add_argument("--netlist", help="synthesized Yosys JSON, for register name aliases")
    parser.add_argument("--aliases", help="alias map written earlier with --write-aliases")
    parser.add_argument("--write-aliases", help="write the alias map of --netlist and stop")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    aliases = {}
    if args.netlist:
        aliases = netlist_aliases(args.netlist)
    elif args.aliases:
        with open(args.aliases) as handle:
            aliases = json.load(handle)
    if args.write_aliases:
        with open(args.write_aliases, "w") as handle:
            json.dump(aliases, handle, indent=0, sort_keys=True)
            handle.write("\n")
        return 0

    rows, problems = read_table(args.table)
    arcs, net_count, report, names_of = read_arcs(args.report, aliases)
    if arcs is None:
        print(f"{args.report}: missing, unreadable or without detailed_net_timings "
              "(needs --detailed-timing-report)")
        print("check_crossings: FAIL report incomplete")
        return 1
    route_arcs, error = read_route_delays(args.route_delays or "(none given)")
    if route_arcs is None:
        print(error)
        print("check_crossings: FAIL routed arcs missing, so paths through logic cannot be traced")
        return 1
    paths = trace_logic(arcs, route_arcs, report, names_of, problems)

    # Match every path against the table
    # Pin rows take only paths from an input pin, and the other rows only
    # paths between two clocks. A pin path that no row names is not flagged,
    # because the RX data pins are captured by their own PHY clock.
    listed = set()
    for row in rows:
        if row["measure"] == "skew":
            continue
        for index, path in enumerate(paths):
            if (row["measure"] == "pin") == from_pin(path) and match(row, path):
                row["arcs"].append(path)
                listed.add(index)
        if not row["arcs"]:
            problems.append(f"{args.table}:{row['line']}: {row['crossing']} {row['measure']}: "
                            f"pattern {row['source']} -> {row['sink']} matches no routed arc")

    for index, path in enumerate(paths):
        if crosses(path) and index not in listed:
            via = f" through {path['via']} logic cells" if path["via"] else ""
            problems.append(f"unlisted crossing: {path['net']} ({path['from_clock']}) -> "
                            f"{path['sink']}.{path['port']} ({path['to_clock']}){via}")

    # Values
    print(f"{'crossing':<14} {'measure':<7} {'arcs':>4} {'ns':>7} {'bound':>7}  result")
    by_crossing = {}
    for row in rows:
        by_crossing.setdefault(row["crossing"], {})[row["measure"]] = row
    for row in rows:
        if row["measure"] == "skew":
            group = by_crossing[row["crossing"]]
            toggle, data = group.get("toggle"), group.get("data")
            if not toggle or not data or not toggle["arcs"] or not data["arcs"]:
                problems.append(f"{args.table}:{row['line']}: {row['crossing']} skew needs matched "
                                "toggle and data rows")
                value, count = None, 0
            else:
                value = max(max(a["max"] for a in toggle["arcs"]) - min(a["min"] for a in data["arcs"]),
                            max(a["max"] for a in data["arcs"]) - min(a["min"] for a in toggle["arcs"]))
                count = len(toggle["arcs"]) + len(data["arcs"])
        else:
            value = max((a["max"] for a in row["arcs"]), default=None)
            count = len(row["arcs"])
        partial = any(arc.get("partial") for arc in row["arcs"])
        if value is None:
            result = "FAIL (no data)"
        elif value <= row["bound"]:
            result = "PASS (from logic output)" if partial else "PASS"
        else:
            result = "FAIL"
            problems.append(f"{row['crossing']} {row['measure']}: {value:.3f} ns exceeds {row['bound']:.3f} ns")
        shown = "-" if value is None else f"{value:.3f}"
        print(f"{row['crossing']:<14} {row['measure']:<7} {count:>4} {shown:>7} {row['bound']:>7.3f}  {result}")
        if args.verbose:
            for arc in row["arcs"]:
                via = f" via {arc['via']}" if arc["via"] else ""
                via += " partial" if arc.get("partial") else ""
                print(f"    {arc['net']} -> {arc['sink']}.{arc['port']}{via} {arc['min']:.3f}..{arc['max']:.3f}")

    for line in problems:
        print(line)
    verdict = "FAIL" if problems else "PASS"
    crossing_count = sum(1 for path in paths if crosses(path))
    print(f"check_crossings: {verdict} {len(rows)} rows, {crossing_count} crossing paths in "
          f"{net_count} nets, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
