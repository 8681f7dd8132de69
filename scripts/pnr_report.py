#!/usr/bin/env python3
# ============================================================================
# pnr_report.py
# Utilization, clock and hold summary of a routed run
# ============================================================================

import argparse
import json
import re
import sys

MAIN_RESOURCES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
                  "ALU54B", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "DCCA")

FMAX_LINE = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
HOLD_LINE = re.compile(r"Hold/min time violation")


def read_clocks(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip() or line.startswith("clock "):
                continue
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"pnr_report: FAIL {path}: bad line: {line.strip()}")
            rows.append((fields[0], re.compile(fields[1]), float(fields[2])))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--paths", type=int, default=5)
    args = parser.parse_args()
    problems = []

    with open(args.report) as handle:
        report = json.load(handle)
    with open(args.log, errors="replace") as handle:
        log = handle.read().splitlines()
    for section in ("utilization", "fmax", "critical_paths"):
        if section not in report:
            problems.append(f"{args.report}: section {section} missing")

    # ------------------------------------------------------------------------
    # Utilization
    # ------------------------------------------------------------------------
    print("Utilization")
    print(f"  {'resource':<14} {'used':>7} {'available':>10} {'share':>6}")
    for name, value in sorted(report.get("utilization", {}).items()):
        if name in MAIN_RESOURCES or value["used"]:
            share = 100.0 * value["used"] / value["available"] if value["available"] else 0.0
            print(f"  {name:<14} {value['used']:>7} {value['available']:>10} {share:>5.1f}%")

    # ------------------------------------------------------------------------
    # Clocks and setup
    # ------------------------------------------------------------------------
    print("\nClocks (setup)")
    print(f"  {'clock':<11} {'required':>9} {'constraint':>11} {'achieved':>9}  result  net")
    fmax = report.get("fmax", {})
    claimed = set()
    for clock, regex, mhz in read_clocks(args.clocks):
        nets = [net for net in fmax if regex.search(net)]
        claimed.update(nets)
        if len(nets) != 1:
            problems.append(f"clock {clock}: {len(nets)} matching clock nets in the report")
            print(f"  {clock:<11} {mhz:>9.2f} {'-':>11} {'-':>9}  FAIL    ({len(nets)} nets match)")
            continue
        entry = fmax[nets[0]]
        result = "PASS"
        if abs(entry["constraint"] - mhz) > 0.01:
            result = "FAIL"
            problems.append(f"clock {clock}: constrained to {entry['constraint']} MHz, needs {mhz:g} MHz")
        if entry["achieved"] < mhz:
            result = "FAIL"
            problems.append(f"clock {clock}: achieved {entry['achieved']:.2f} MHz, needs {mhz:g} MHz")
        print(f"  {clock:<11} {mhz:>9.2f} {entry['constraint']:>11.2f} {entry['achieved']:>9.2f}  "
              f"{result:<6}  {nets[0]}")
    for net in sorted(set(fmax) - claimed):
        problems.append(f"clock net {net} is not in {args.clocks}")

    final = {}
    for line in log:
        if m := FMAX_LINE.search(line):
            final[m[1]] = m[3]
    if not final:
        problems.append(f"{args.log}: no 'Max frequency' lines")
    failing = sorted(name for name, verdict in final.items() if verdict == "FAIL")
    if failing:
        problems.append(f"nextpnr setup FAIL on {', '.join(failing)}")
    print(f"  nextpnr setup verdict: {'FAIL' if failing or not final else 'PASS'} "
          f"({len(final)} clocks)")

    # ------------------------------------------------------------------------
    # Hold
    # ------------------------------------------------------------------------
    # This nextpnr prints same-clock hold (min-delay) violations but has no
    # line for a clean hold check, so a missing violation is not a pass.
    holds = [line for line in log if HOLD_LINE.search(line)]
    print("\nHold")
    if holds:
        problems.append(f"nextpnr reports hold violations: {holds[0].strip()}")
        for line in holds[:10]:
            print(f"  {line.strip()}")
        print("  hold: FAIL")
    else:
        print("  hold: NOT CHECKED. nextpnr printed no hold violation. This build prints one")
        print("  only when it finds it and its hold check has not been seen to fire on a")
        print("  known-bad case, so no hold pass is claimed. Crossings between clocks are")
        print("  bounded by check_crossings.py only.")

    # ------------------------------------------------------------------------
    # Worst paths
    # ------------------------------------------------------------------------
    print(f"\nWorst paths (up to {args.paths})")
    periods = {}
    for net, entry in fmax.items():
        if entry.get("constraint"):
            periods[net] = 1000.0 / entry["constraint"]
    paths = []
    for path in report.get("critical_paths", []):
        source, sink = path["from"], path["to"]
        if source != sink or not path["path"]:
            continue
        clock = source.split(" ", 1)[-1]
        delay = sum(segment["delay"] for segment in path["path"])
        slack = periods.get(clock, float("nan")) - delay
        first, last = path["path"][0]["from"], path["path"][-1]["to"]
        paths.append((slack, clock, delay, first["cell"], last["cell"]))
    for slack, clock, delay, first, last in sorted(paths)[:args.paths]:
        print(f"  {clock:<40} delay {delay:6.2f} ns  slack {slack:6.2f} ns")
        print(f"    {first} -> {last}")
    if not paths:
        problems.append(f"{args.report}: no same-clock critical paths")

    for line in problems:
        print(line)
    verdict = "FAIL" if problems else "PASS"
    print(f"pnr_report: {verdict} setup and utilization, {len(problems)} problems, hold not checked")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
