#!/usr/bin/env python3
# ============================================================================
# check_crossings.py
# Routed delays of clock-domain crossings against their bounds
# ============================================================================

import argparse
import json
import re
import sys

MEASURES = ("toggle", "data", "skew", "delay")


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
    with open(path) as handle:
        report = json.load(handle)
    if "detailed_net_timings" not in report:
        return None, None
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
                "net": net["net"], "driver": net["driver"],
                "source_names": names_of(net["driver"]),
                "sink": endpoint["cell"], "port": endpoint["port"],
                "sink_nets": names_of(endpoint["cell"]),
                "from_clock": clock_of(net["event"]), "to_clock": clock_of(endpoint["event"]),
                "min": low, "max": high,
            })
    return arcs, len(nets)


def crosses(arc):
    if "<async>" in (arc["from_clock"], arc["to_clock"]):
        return False
    return arc["from_clock"] != arc["to_clock"]


def match(row, arc):
    source, sink = glob_regex(row["source"]), glob_regex(row["sink"])
    return (any(source.match(name) for name in arc["source_names"])
            and any(sink.match(name) for name in arc["sink_nets"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--report", required=True, help="nextpnr --report JSON with --detailed-timing-report")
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
    arcs, net_count = read_arcs(args.report, aliases)
    if arcs is None:
        print(f"{args.report}: no detailed_net_timings section (needs --detailed-timing-report)")
        print("check_crossings: FAIL report incomplete")
        return 1

    # Match every arc against the table
    crossing_arcs = [arc for arc in arcs if crosses(arc)]
    listed = set()
    for row in rows:
        if row["measure"] == "skew":
            continue
        for index, arc in enumerate(arcs):
            if crosses(arc) and match(row, arc):
                row["arcs"].append(arc)
                listed.add(index)
        if not row["arcs"]:
            problems.append(f"{args.table}:{row['line']}: {row['crossing']} {row['measure']}: "
                            f"pattern {row['source']} -> {row['sink']} matches no routed arc")

    for index, arc in enumerate(arcs):
        if crosses(arc) and index not in listed:
            problems.append(f"unlisted crossing: {arc['net']} ({arc['from_clock']}) -> "
                            f"{arc['sink']}.{arc['port']} ({arc['to_clock']})")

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
        if value is None:
            result = "FAIL (no data)"
        elif value <= row["bound"]:
            result = "PASS"
        else:
            result = "FAIL"
            problems.append(f"{row['crossing']} {row['measure']}: {value:.3f} ns exceeds {row['bound']:.3f} ns")
        shown = "-" if value is None else f"{value:.3f}"
        print(f"{row['crossing']:<14} {row['measure']:<7} {count:>4} {shown:>7} {row['bound']:>7.3f}  {result}")
        if args.verbose:
            for arc in row["arcs"]:
                print(f"    {arc['net']} -> {arc['sink']}.{arc['port']} {arc['min']:.3f}..{arc['max']:.3f}")

    for line in problems:
        print(line)
    verdict = "FAIL" if problems else "PASS"
    print(f"check_crossings: {verdict} {len(rows)} rows, {len(crossing_arcs)} crossing arcs in "
          f"{net_count} nets, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
