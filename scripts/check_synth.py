#!/usr/bin/env python3
# ============================================================================
# check_synth.py
# Yosys log and netlist checks after synthesis
# ============================================================================

import argparse
import json
import re
import sys

# ----------------------------------------------------------------------------
# Warning classes
# ----------------------------------------------------------------------------
FATAL = [
    ("latch",            re.compile(r"[Ll]atch inferred|\$_?DLATCH|\$dlatch")),
    ("logic loop",       re.compile(r"found logic loop")),
    ("multiple drivers", re.compile(r"multiple conflicting drivers|Drivers conflicting")),
    ("undriven",         re.compile(r"is used but has no driver|undriven")),
]

WARNING = re.compile(r"^Warning:|:\d+:\d+: warning:")


def load_waivers(path):
    waivers = []
    if not path:
        return waivers
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 2 or not fields[1].strip():
                sys.exit(f"{path}:{number}: expected <regex> TAB <reason>")
            waivers.append(re.compile(fields[0]))
    return waivers


def check_log(path, waivers):
    problems = []
    warnings = 0
    finished = False
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("End of script."):
                finished = True
            if line.startswith("ERROR"):
                problems.append(f"{path}:{number}: error: {line}")
                continue
            if not WARNING.search(line):
                continue
            warnings += 1
            kind = next((name for name, regex in FATAL if regex.search(line)), None)
            if kind is None and any(regex.search(line) for regex in waivers):
                continue
            problems.append(f"{path}:{number}: {kind or 'unexpected warning'}: {line}")
    if not finished:
        problems.append(f"{path}: no 'End of script.' line, yosys did not finish")
    return problems, warnings


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def check_netlist(path, top):
    problems = []
    with open(path) as handle:
        design = json.load(handle)
    module = design["modules"].get(top)
    if module is None:
        return [f"{path}: top module {top} missing"], 0

    driven = set()
    for port in module["ports"].values():
        if port["direction"] in ("input", "inout"):
            driven.update(bit for bit in port["bits"] if isinstance(bit, int))
    for cell in module["cells"].values():
        for name, direction in cell.get("port_directions", {}).items():
            if direction in ("output", "inout"):
                driven.update(bit for bit in cell["connections"][name] if isinstance(bit, int))

    outputs = 0
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            continue
        for index, bit in enumerate(port["bits"]):
            outputs += 1
            if bit == "x" or (isinstance(bit, int) and bit not in driven):
                if port["direction"] == "inout":
                    continue
                problems.append(f"{path}: undriven top-level output {name}[{index}]")
    return problems, len(module["cells"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--waivers")
    args = parser.parse_args()

    waivers = load_waivers(args.waivers)
    log_problems, warnings = check_log(args.log, waivers)
    net_problems, cells = check_netlist(args.json, args.top)
    problems = log_problems + net_problems

    for line in problems[:60]:
        print(line)
    if len(problems) > 60:
        print(f"... {len(problems) - 60} more")
    verdict = "FAIL" if problems else "PASS"
    print(f"check_synth: {verdict} {args.top}: {cells} cells, {warnings} warnings, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
