#!/usr/bin/env python3
# ============================================================================
# coverage_report.py
# Coverage runs and the RTL line coverage table
# ============================================================================

import argparse
import os
import re
import sys

DA_LINE = re.compile(r"^DA:(\d+),(\d+)(,\S+)?$")
KNOWN_KEYS = ("TN:", "SF:", "DA:", "BRDA:", "BRF:", "BRH:", "LF:", "LH:", "FN:", "FNDA:",
              "FNF:", "FNH:", "end_of_record")


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# The runs and their judgement come from run_sim.py. Each run writes its own
# coverage file, because the runs share one working folder.
def run(args):
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "top"))
    import run_sim

    runs = [entry for entry in run_sim.read_list(args.list) if entry[0] not in args.exclude]
    if args.one_seed:
        # The first seed of each test, and of each scenario file
        first = {}
        for name, seed, plusargs in runs:
            first.setdefault((name, tuple(arg for arg in plusargs if arg.startswith("+scn="))),
                             (name, seed, plusargs))
        runs = list(first.values())
    if not runs:
        print(f"FAIL {args.list}: no run left after the exclusions")
        return 1
    out_dir = os.path.abspath(args.out)
    data_dir = os.path.join(out_dir, "data")
    os.makedirs(data_dir, exist_ok=True)
    # The build keeps a copy of the firmware image beside the binary, so a
    # later firmware build cannot change what the runs execute.
    image = os.path.join(out_dir, "firmware.hex")
    extra = [f"+firmware={image}"] if os.path.exists(image) else []
    covered = []
    for number, (name, seed, plusargs) in enumerate(runs):
        dat = os.path.join(data_dir, f"{number:03d}_{name}_{seed}.dat")
        covered.append((name, seed, plusargs + extra + [f"+verilator+coverage+file+{dat}"]))
    print(f"{len(covered)} runs from {args.list}{', first seed of each test' if args.one_seed else ''}, "
          f"excluded: {' '.join(args.exclude) or 'none'}")
    failed, _, passed = run_sim.run_set(os.path.abspath(args.binary), out_dir, covered, args.jobs,
                                        run_sim.read_misses(run_sim.MISSES))
    missing = [name for name in sorted(os.listdir(data_dir)) if not name.endswith(".dat")]
    written = len([name for name in os.listdir(data_dir) if name.endswith(".dat")])
    print(f"{written} coverage files written for {len(covered)} runs")
    if missing:
        print(f"FAIL unexpected files in {data_dir}: {' '.join(missing)}")
        failed += 1
    if written < len(covered):
        print(f"FAIL {len(covered) - written} runs wrote no coverage file")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or passed == 0 else 0


# ----------------------------------------------------------------------------
# Coverage data
# ----------------------------------------------------------------------------
# Returns {file: {line: count}} from an lcov info file written by
# verilator_coverage. Every line must be understood.
def read_info(path):
    if not os.path.exists(path):
        raise ValueError(f"{path}: coverage file missing")
    files = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("SF:"):
                current = files.setdefault(os.path.normpath(line[3:]), {})
                continue
            if line.startswith("DA:"):
                match = DA_LINE.match(line)
                if match is None or current is None:
                    raise ValueError(f"{path}:{number}: unparsed line '{line}'")
                line_number, count = int(match.group(1)), int(match.group(2))
                current[line_number] = current.get(line_number, 0) + count
                continue
            if line == "end_of_record":
                current = None
                continue
            if not line.startswith(KNOWN_KEYS):
                raise ValueError(f"{path}:{number}: unparsed line '{line}'")
    if not files:
        raise ValueError(f"{path}: no source file in the coverage data")
    return files


def read_file_list(path):
    with open(path) as handle:
        names = [line.split("#", 1)[0].strip() for line in handle]
    return [os.path.normpath(name) for name in names if name]


# The data names files as the simulator saw them, so a source is matched on
# the end of its path.
def find(files, source):
    hits = [name for name in files if name == source or name.endswith(os.sep + source)]
    return hits[0] if len(hits) == 1 else None


# Groups of uncovered lines, for the list of gaps
def ranges(lines):
    groups = []
    for line in sorted(lines):
        if groups and line <= groups[-1][1] + 3:
            groups[-1][1] = line
        else:
            groups.append([line, line])
    return ", ".join(f"{low}" if low == high else f"{low}-{high}" for low, high in groups)


def report(args):
    try:
        files = read_info(args.info)
        sources = read_file_list(args.files)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    problems = []
    rows = []
    total_lines, total_hit = 0, 0
    for source in sources:
        name = find(files, source)
        if name is None and source in args.no_lines:
            rows.append((source, 0, 0, None, []))
            continue
        if name is None:
            problems.append(f"{source}: no coverage data")
            rows.append((source, 0, 0, None, []))
            continue
        counts = files[name]
        hit = sum(1 for count in counts.values() if count > 0)
        missed = [line for line, count in counts.items() if count == 0]
        if not counts:
            problems.append(f"{source}: no coverable line in the data")
        rows.append((source, len(counts), hit, 100.0 * hit / len(counts) if counts else None, missed))
        total_lines += len(counts)
        total_hit += hit

    width = max(len(row[0]) for row in rows)
    print(f"{'File':<{width}}  {'Lines':>6}  {'Hit':>6}  {'Cover':>7}")
    for source, lines, hit, share, _ in rows:
        cover = "   none" if share is None else f"{share:6.1f}%"
        print(f"{source:<{width}}  {lines:>6}  {hit:>6}  {cover}")
    total = 100.0 * total_hit / total_lines if total_lines else 0.0
    print(f"{'total':<{width}}  {total_lines:>6}  {total_hit:>6}  {total:6.1f}%")

    below = [row for row in rows if row[3] is not None and row[3] < args.target]
    print()
    print(f"Files under {args.target:g}%:" if below else f"No file under {args.target:g}%")
    for source, lines, hit, share, missed in below:
        print(f"  {source} {share:.1f}%, lines not reached: {ranges(missed)}")

    if args.annotate:
        os.makedirs(args.annotate, exist_ok=True)
        for source, _, _, _, missed in rows:
            if not missed or not os.path.exists(source):
                continue
            with open(source) as handle:
                text = handle.read().splitlines()
            with open(os.path.join(args.annotate, os.path.basename(source)), "w") as out:
                for number, line in enumerate(text, 1):
                    out.write(f"{'%%%%' if number in missed else '    '} {number:5d} {line}\n")

    for problem in problems:
        print(f"FAIL {problem}")
    if total_lines == 0:
        print("FAIL no coverable line in the data")
        return 1
    if total < args.target:
        print(f"FAIL total line coverage {total:.1f}% is under {args.target:g}%")
        return 1
    if problems:
        return 1
    print(f"PASS total line coverage {total:.1f}% reaches {args.target:g}%")
    return 0


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# The good case must pass and every bad one must fail. cov_absent.info is
# never committed, so it stands for a coverage file that a run did not write.
SELFTEST_CASES = (
    ("cov_good.info",         0),
    ("cov_bad_low.info",      1),
    ("cov_bad_unparsed.info", 1),
    ("cov_bad_no_data.info",  1),
    ("cov_absent.info",       1),
)


def selftest(args):
    files = os.path.join(args.cases, "cov_files.f")
    failed = 0
    for name, expect in SELFTEST_CASES:
        info = os.path.join(args.cases, name)
        if expect == 0 and not os.path.exists(info):
            print(f"FAIL selftest: {info} missing")
            failed += 1
            continue
        print(f"--- {name}")
        status = report(argparse.Namespace(info=info, files=files, target=90.0, annotate=None,
                                           no_lines=[]))
        if status != expect:
            print(f"FAIL selftest: {name} gave exit {status}, expected {expect}")
            failed += 1
        else:
            print(f"PASS selftest: {name} {'passes' if expect == 0 else 'fails'}")
    print(f"{len(SELFTEST_CASES) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    run_parser = commands.add_parser("run")
    run_parser.add_argument("--binary", required=True)
    run_parser.add_argument("--out", required=True)
    run_parser.add_argument("--list", required=True)
    run_parser.add_argument("--exclude", nargs="*", default=[])
    run_parser.add_argument("--jobs", type=int, default=4)
    run_parser.add_argument("--one-seed", action="store_true")

    report_parser = commands.add_parser("report")
    report_parser.add_argument("--info", required=True)
    report_parser.add_argument("--files", required=True)
    report_parser.add_argument("--target", type=float, default=90.0)
    report_parser.add_argument("--annotate")
    report_parser.add_argument("--no-lines", nargs="*", default=[],
                               help="sources with no statement, which carry no coverage data")

    selftest_parser = commands.add_parser("selftest")
    selftest_parser.add_argument("--cases", required=True)

    args = parser.parse_args()
    return {"run": run, "report": report, "selftest": selftest}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
