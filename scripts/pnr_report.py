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
HOLD_COUNT = re.compile(r"(\d+) Hold/min time violations")
HOLD_LINE = re.compile(r"Hold/min time violation for (path|clock) '(.*)")
HOLD_SLACK = re.compile(r":\s*(-?[0-9.]+) ns")
RELATED_FMAX = re.compile(r"Max frequency for (posedge|negedge) (\S+) -> (posedge|negedge) (\S+)\s*:")
CROSS_REPORT = re.compile(r"Critical path report for cross-domain path '(?:posedge|negedge) ([^']+)' -> "
                          r"'(?:posedge|negedge) ([^']+)'")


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

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        with open(args.log, errors="replace") as handle:
            log = handle.read().splitlines()
    except (OSError, ValueError) as error:
        print(f"pnr_report: FAIL {error}")
        return 1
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
    # nextpnr computes hold (min-delay) slack only between registers of one
    # clock net and prints only the violations, as Info lines. A register on a
    # clock derived through logic is a cross-domain path to it, timed for
    # setup with clk-to-clk and clk-skew rows but never for hold, so every
    # such pair fails here.
    violations = []
    announced = 0
    for line in log:
        if m := HOLD_COUNT.search(line):
            announced += int(m[1])
        elif m := HOLD_LINE.search(line):
            slack = HOLD_SLACK.search(line)
            violations.append((float(slack[1]) if slack else float("nan"), line.split("Info: ", 1)[-1].strip()))
    derived = set()
    current = None
    for line in log:
        if m := RELATED_FMAX.search(line):
            derived.add((m[2], m[4]))
        if m := CROSS_REPORT.search(line):
            current = (m[1], m[2])
        elif current and ("clk-to-clk" in line or "clk-skew" in line):
            derived.add(current)
        elif not line.startswith("Info:  ") and "Critical path report" not in line:
            current = None
    if announced and not violations:
        problems.append(f"{args.log}: {announced} hold violations announced but none parsed")

    print("\nHold")
    print(f"  {'clock':<11} {'result':<6}  note")
    for clock, regex, mhz in read_clocks(args.clocks):
        nets = [net for net in fmax if regex.search(net)]
        from_here = sorted(f"{a} -> {b}" for a, b in derived if any(regex.search(n) for n in (a, b)))
        if len(nets) != 1:
            print(f"  {clock:<11} {'FAIL':<6}  no single clock net to check")
        elif violations:
            print(f"  {clock:<11} {'FAIL':<6}  {len(violations)} violations in the design, clock not named")
        elif from_here:
            print(f"  {clock:<11} {'FAIL':<6}  derived clock pair not hold-checked: {from_here[0]}")
        else:
            print(f"  {clock:<11} {'PASS':<6}  no min-delay violation printed")
    for slack, text in sorted(violations)[:10]:
        print(f"  {text}")
    if violations:
        worst = min(slack for slack, _ in violations)
        problems.append(f"nextpnr reports {len(violations)} hold violations, worst {worst:.3f} ns")
    for launch, capture in sorted(derived):
        problems.append(f"clock {capture} is derived from {launch} through logic, "
                        f"and nextpnr checks no hold between them")
    hold_verdict = "FAIL" if violations or derived else "PASS"
    print(f"  hold: {hold_verdict} ({len(violations)} violations, {len(derived)} derived clock pairs)")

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
    print(f"pnr_report: {verdict} setup, hold and utilization, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
