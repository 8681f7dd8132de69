#!/usr/bin/env python3
# ============================================================================
# check_pack.py
# Pin constraints, device settings and pack log check
# ============================================================================

import argparse
import json
import os
import re
import sys

# The part is fixed by the specification and never changes with the design.
PART = {"device": "--85k", "package": "CABGA381", "speed": "8"}
DEVICE_DB = "LFE5U-85F"
IO_TYPE = "LVCMOS33"
CONFIG_BANKS = {8}


def trellis_iodb():
    roots = [os.environ.get("TRELLIS_DB", ""), "/usr/local/share/trellis/database",
             "/usr/share/trellis/database"]
    for root in roots:
        path = os.path.join(root, "ECP5", DEVICE_DB, "iodb.json")
        if root and os.path.exists(path):
            with open(path) as handle:
                return json.load(handle)
    sys.exit("check_pack: FAIL Trellis iodb.json not found (set TRELLIS_DB)")


def package_pins(iodb, package):
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    for site, where in iodb["packages"].get(package, {}).items():
        info = meta.get((where["row"], where["col"], where["pio"]), {})
        pins[site] = (info.get("bank"), info.get("function", ""))
    return pins


# ----------------------------------------------------------------------------
# LPF
# ----------------------------------------------------------------------------
LOCATE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"$', re.I)
IOBUF = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+\s*=\s*\S+)*)$', re.I)
FREQUENCY = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ$', re.I)
IGNORED = re.compile(r"^(SYSCONFIG|BLOCK|BANK)\b", re.I)


def parse_lpf(path):
    locate, iobuf, frequency, problems = {}, {}, {}, []
    with open(path) as handle:
        text = handle.read()
    statements = []
    for number, line in enumerate(text.splitlines(), 1):
        line = re.sub(r"(#|//).*", "", line).strip()
        for part in line.split(";"):
            if part.strip():
                statements.append((number, " ".join(part.split())))
        if line and not line.endswith(";"):
            problems.append(f"{path}:{number}: statement without ';'")
    for number, statement in statements:
        if m := LOCATE.match(statement):
            if m[1] in locate:
                problems.append(f"{path}:{number}: second LOCATE for {m[1]}")
            locate[m[1]] = (m[2], number)
        elif m := IOBUF.match(statement):
            keys = dict(re.findall(r"(\w+)\s*=\s*(\S+)", m[2]))
            iobuf.setdefault(m[1], {}).update({k.upper(): v for k, v in keys.items()})
        elif m := FREQUENCY.match(statement):
            frequency[m[2]] = float(m[3])
        elif not IGNORED.match(statement):
            problems.append(f"{path}:{number}: unparsed statement: {statement}")
    return locate, iobuf, frequency, problems


def top_ports(path, top):
    with open(path) as handle:
        module = json.load(handle)["modules"][top]
    names = []
    for name, port in module["ports"].items():
        width = len(port["bits"])
        names += [f"{name}[{i}]" for i in range(width)] if width > 1 else [name]
    return names


def read_clocks(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip() or line.startswith("clock "):
                continue
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"check_pack: FAIL {path}: bad line: {line.strip()}")
            rows.append((fields[0], fields[1], float(fields[2]), fields[3]))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log")
    parser.add_argument("--json")
    parser.add_argument("--top")
    parser.add_argument("--lpf")
    parser.add_argument("--clocks")
    parser.add_argument("--device", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--speed", required=True)
    parser.add_argument("--settings-only", action="store_true",
                        help="check the device settings before nextpnr runs")
    args = parser.parse_args()
    problems = []

    # Device settings
    for key in PART:
        if getattr(args, key) != PART[key]:
            problems.append(f"flow setting {key} is {getattr(args, key)}, the part needs {PART[key]}")
    if args.settings_only:
        for line in problems:
            print(line)
        print(f"check_pack: {'FAIL' if problems else 'PASS'} device settings")
        return 1 if problems else 0

    missing = [name for name in ("log", "json", "top", "lpf", "clocks") if not getattr(args, name)]
    if missing:
        sys.exit(f"check_pack: FAIL missing arguments {missing}")

    # Pack log
    with open(args.log, errors="replace") as handle:
        log = handle.read().splitlines()
    problems += [f"{args.log}: {line}" for line in log if line.startswith(("ERROR", "Warning"))]
    if not any("Program finished normally" in line for line in log):
        problems.append(f"{args.log}: nextpnr did not finish normally")

    # Ports against the LPF
    locate, iobuf, frequency, lpf_problems = parse_lpf(args.lpf)
    problems += lpf_problems
    pins = package_pins(trellis_iodb(), PART["package"])
    ports = top_ports(args.json, args.top)
    sites = {}
    for port in ports:
        if port not in locate:
            problems.append(f"port {port}: no LOCATE")
        else:
            site, number = locate[port]
            if site not in pins:
                problems.append(f"port {port}: site {site} is not a {PART['package']} pin")
            elif pins[site][0] in CONFIG_BANKS:
                problems.append(f"port {port}: site {site} is in configuration bank {pins[site][0]}")
            if site in sites:
                problems.append(f"port {port}: site {site} already taken by {sites[site]}")
            sites[site] = port
        io_type = iobuf.get(port, {}).get("IO_TYPE")
        if io_type is None:
            problems.append(f"port {port}: no IOBUF IO_TYPE")
        elif io_type != IO_TYPE:
            problems.append(f"port {port}: IO_TYPE {io_type}, every bank is {IO_TYPE}")
    for name in sorted(set(locate) | set(iobuf)):
        if name not in ports:
            problems.append(f"LPF names {name}, which is not a top-level port")

    # Clock constraints
    for clock, _, mhz, port in read_clocks(args.clocks):
        if port == "-":
            continue
        if port not in ports:
            problems.append(f"clock {clock}: port {port} missing from the top level")
        elif frequency.get(port) is None:
            problems.append(f"clock {clock}: no FREQUENCY on port {port}")
        elif abs(frequency[port] - mhz) > 1e-6:
            problems.append(f"clock {clock}: FREQUENCY {frequency[port]:g} MHz, needs {mhz:g} MHz")

    for line in problems:
        print(line)
    verdict = "FAIL" if problems else "PASS"
    print(f"check_pack: {verdict} {len(ports)} ports, {len(locate)} LOCATE, "
          f"{len(frequency)} FREQUENCY, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
