#!/usr/bin/env python3
# ============================================================================
# run_sim.py
# Runs top-level test sets and judges their logs
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

CASES = "tests/cases/top"
MISSES = os.path.join(CASES, "known_misses.lst")
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")
DELAY_MEAN = re.compile(r"^DELAYMEAN (\S+) (.+) (forwarding|processing) (-?[0-9.]+)$")
NIBBLE_NS = 40.0
TIMEOUT_S = 900


# ----------------------------------------------------------------------------
# Test lists
# ----------------------------------------------------------------------------
def read_list(path):
    runs = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) < 2:
                sys.exit(f"{path}:{number}: expected a test name and seeds")
            name, seeds, plusargs = fields[0], fields[1], fields[2:]
            if name.startswith("scn_"):
                runs += scenario_runs(name[4:], seeds, plusargs)
                continue
            for seed in seeds.split(","):
                if not seed.isdigit():
                    sys.exit(f"{path}:{number}: bad seed '{seed}'")
                runs.append((name, int(seed), plusargs))
    if not runs:
        sys.exit(f"{path}: no tests")
    return runs


# Protocol model scenarios with PDI operations or cycle times need the unit
# testbenches, so they are listed and not run here.
def scenario_runs(folder, seeds, plusargs):
    directory = os.path.join("tests", "cases", folder)
    files = sorted(name for name in os.listdir(directory) if name.endswith(".scn"))
    if not files:
        sys.exit(f"{directory}: no scenarios")
    runs = []
    for name in files:
        path = os.path.join(directory, name)
        with open(path) as handle:
            words = [line.split()[0] for line in handle
                     if line.strip() and not line.lstrip().startswith("#")]
        if "pdi" in words or any(word.startswith("@") for word in words):
            print(f"UNIT-LEVEL {path}: PDI or cycle-timed operations")
            continue
        for seed in seeds.split(","):
            runs.append(("scn", int(seed), plusargs + [f"+scn={os.path.abspath(path)}"]))
    # A list line that runs nothing would pass unseen
    if not runs:
        sys.exit(f"{directory}: no scenario can run at the top level")
    return runs


# ----------------------------------------------------------------------------
# Log judgement
# ----------------------------------------------------------------------------
# A log passes only with a summary line, no FAIL line, at least one PASS
# line and a summary that agrees with the lines.
def judge(text, returncode):
    lines = text.splitlines()
    passes = sum(1 for line in lines if line.startswith("PASS "))
    fails = [line for line in lines if line.startswith("FAIL ")]
    summary = next((SUMMARY.match(line) for line in reversed(lines) if SUMMARY.match(line)), None)
    reasons = []
    if summary is None:
        reasons.append("no summary line")
    elif (int(summary.group(1)), int(summary.group(2))) != (passes, len(fails)):
        reasons.append("summary disagrees with the PASS and FAIL lines")
    if fails:
        reasons.append(f"{len(fails)} failed checks, first: {fails[0]}")
    if passes == 0:
        reasons.append("no check passed")
    if returncode != 0:
        reasons.append(f"exit code {returncode}")
    return reasons


# ----------------------------------------------------------------------------
# Known misses
# ----------------------------------------------------------------------------
# Each row names a run and one message. A listed run must fail, and every
# FAIL line of it must carry one of its listed messages, each seen at least
# once, so a new failure in a listed run is never hidden.
def read_misses(path):
    misses = {}
    if not os.path.exists(path):
        return misses
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split(None, 2)
            if len(fields) < 3 or not fields[1].isdigit():
                sys.exit(f"{path}:{number}: expected a test, a seed and a message")
            misses.setdefault((fields[0], int(fields[1])), []).append(fields[2])
    return misses


def judge_miss(messages, text, reasons):
    fails = [line for line in text.splitlines() if line.startswith("FAIL ")]
    if not reasons:
        return ["listed as a known miss but passed"]
    other = [line for line in fails if not any(message in line for message in messages)]
    unseen = [message for message in messages if not any(message in line for line in fails)]
    problems = [f"failure not in the known-miss list: {line}" for line in other[:1]]
    problems += [f"listed message not seen: '{message}'" for message in unseen]
    if not fails:
        problems.append(f"failed without a FAIL line: {'; '.join(reasons)}")
    return problems


def delay_means(texts, test=None):
    means = {"forwarding": [], "processing": []}
    for text in texts:
        for line in text.splitlines():
            match = DELAY_MEAN.match(line)
            if match and test in (None, match.group(1)):
                means[match.group(3)].append(float(match.group(4)))
    return means


# Each test's own spread is printed beside the set's, since the means of
# different tests average over different traffic.
def print_test_spreads(texts):
    tests = sorted({match.group(1) for text in texts for line in text.splitlines()
                    for match in [DELAY_MEAN.match(line)] if match})
    for test in tests:
        for kind, values in delay_means(texts, test).items():
            if values:
                print(f"{test} {kind} delay means over {len(values)} power-ups and link-ups: "
                      f"min {min(values):.2f} ns, max {max(values):.2f} ns, "
                      f"spread {max(values) - min(values):.2f} ns")


def judge_spread(means, minimum):
    reasons = []
    for kind, values in means.items():
        if len(values) < minimum:
            reasons.append(f"{kind}: {len(values)} power-up and link-up means, need {minimum}")
            continue
        spread = max(values) - min(values)
        print(f"{kind} delay means over {len(values)} power-ups and link-ups: "
              f"min {min(values):.2f} ns, max {max(values):.2f} ns, spread {spread:.2f} ns")
        if spread > NIBBLE_NS:
            reasons.append(f"{kind} mean delay spread {spread:.2f} ns exceeds {NIBBLE_NS} ns")
    return reasons


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def run_one(binary, out_dir, name, seed, plusargs, label=""):
    scenario = next((arg.rsplit("/", 1)[-1][:-4] for arg in plusargs if arg.startswith("+scn=")), "")
    label = label or scenario
    log = os.path.join(out_dir, "logs", f"{name}{'_' + label if label else ''}_{seed}.log")
    command = [binary, f"+test={name}", f"+seed={seed}"] + plusargs
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=TIMEOUT_S, cwd=out_dir)
        text, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as timeout:
        text = (timeout.stdout or b"").decode(errors="replace") if isinstance(timeout.stdout, bytes) \
            else (timeout.stdout or "")
        text += f"\nrun_sim: time-out after {TIMEOUT_S} s\n"
        code = -1
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + text)
    return name, seed, text, code, log


def run_set(binary, out_dir, runs, jobs, misses=None):
    misses = misses or {}
    if not os.access(binary, os.X_OK):
        print(f"FAIL simulator binary {binary} missing")
        return 1, [], 0
    os.makedirs(os.path.join(out_dir, "logs"), exist_ok=True)
    passed, failed, known, texts = 0, 0, 0, []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_one, binary, out_dir, *run) for run in runs]
        for future in futures:
            name, seed, text, code, log = future.result()
            texts.append(text)
            reasons = judge(text, code)
            figures = [line for line in text.splitlines() if line.startswith(("DELAY", "CLOCKS"))]
            for line in figures:
                print("  " + line)
            if (name, seed) in misses:
                problems = judge_miss(misses[(name, seed)], text, reasons)
                if problems:
                    failed += 1
                    print(f"FAIL {name} seed {seed}: {'; '.join(problems)} ({log})")
                else:
                    known += 1
                    print(f"MISS {name} seed {seed}: known miss, {'; '.join(misses[(name, seed)])}")
            elif reasons:
                failed += 1
                print(f"FAIL {name} seed {seed}: {'; '.join(reasons)} ({log})")
            else:
                passed += 1
                print(f"PASS {name} seed {seed}")
    if known:
        print(f"{known} listed known misses failed as listed")
    return failed, texts, passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--set", choices=["short", "full"])
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--judge", nargs="+", metavar="LOG",
                        help="judge existing logs, spread included, as a set would")
    parser.add_argument("--min-means", type=int, default=0)
    args = parser.parse_args()
    binary = os.path.abspath(args.binary)
    out_dir = os.path.abspath(args.out)

    if args.judge:
        texts, failed = [], 0
        for path in args.judge:
            with open(path) as handle:
                text = handle.read()
            texts.append(text)
            reasons = judge(text, 0)
            if reasons:
                failed += 1
                print(f"FAIL {path}: {'; '.join(reasons)}")
        print_test_spreads(texts)
        reasons = judge_spread(delay_means(texts), args.min_means) if args.min_means else []
        for reason in reasons:
            print(f"FAIL {reason}")
        failed += len(reasons)
        print(f"{len(args.judge) + len(reasons) - failed} passed, {failed} failed")
        return 1 if failed else 0

    if args.selftest:
        return selftest(binary, out_dir, args.jobs)

    if not args.set:
        parser.error("give --set, --selftest or --judge")
    lst = os.path.join(CASES, f"{args.set}.lst")
    runs = read_list(lst)
    minimum = 8 if args.set == "full" else 2
    failed, texts, passed = run_set(binary, out_dir, runs, args.jobs, read_misses(MISSES))
    print_test_spreads(texts)
    for reason in judge_spread(delay_means(texts), minimum):
        print(f"FAIL {reason}")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or passed == 0 else 0


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# The clean forwarding run must pass, and every run of selftest.lst must fail
# with its own message. The bad logs in tests/cases/top must be rejected.
def read_selftest(path):
    runs = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split(None, 3)
            if len(fields) < 4 or not fields[1].isdigit():
                sys.exit(f"{path}:{number}: expected a test, a seed, plusargs or '-' and a message")
            plusargs = [] if fields[2] == "-" else fields[2].split(",")
            runs.append((fields[0], int(fields[1]), plusargs, fields[3]))
    if not runs:
        sys.exit(f"{path}: no runs")
    return runs


def selftest(binary, out_dir, jobs):
    failed, passed = 0, 0
    os.makedirs(os.path.join(out_dir, "logs"), exist_ok=True)
    _, _, clean, clean_code, log = run_one(binary, out_dir, "forward", 5, [])
    if judge(clean, clean_code):
        print(f"FAIL selftest baseline: {'; '.join(judge(clean, clean_code))} ({log})")
        failed += 1
    else:
        print("PASS selftest baseline passes")
        passed += 1

    bad_runs = read_selftest(os.path.join(CASES, "selftest.lst"))
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [(pool.submit(run_one, binary, out_dir, name, seed, plusargs, "selftest"), message)
                   for name, seed, plusargs, message in bad_runs]
        for future, message in futures:
            name, seed, text, code, log = future.result()
            caught = any(line.startswith("FAIL ") and message in line for line in text.splitlines())
            if judge(text, code) and caught:
                print(f"PASS selftest: {name} seed {seed} fails with '{message}'")
                passed += 1
            else:
                print(f"FAIL selftest: {name} seed {seed} did not fail with '{message}' ({log})")
                failed += 1

    # A bad test list must stop the run before anything is simulated
    for name in sorted(os.listdir(CASES)):
        if not name.startswith("bad_") or not name.endswith(".lst"):
            continue
        try:
            read_list(os.path.join(CASES, name))
        except SystemExit as stop:
            print(f"PASS selftest: {name} refused ({stop})")
            passed += 1
        else:
            print(f"FAIL selftest: {name} was accepted")
            failed += 1

    # A known-miss list must refuse a listed run that passes, a message that
    # never appears and a malformed row
    try:
        read_misses(os.path.join(CASES, "bad_misses_format.miss"))
    except SystemExit as stop:
        print(f"PASS selftest: bad_misses_format.miss refused ({stop})")
        passed += 1
    else:
        print("FAIL selftest: bad_misses_format.miss was accepted")
        failed += 1
    listed = read_misses(os.path.join(CASES, "bad_misses_passing.miss")).get(("forward", 5))
    problems = judge_miss(listed, clean, judge(clean, clean_code)) if listed else ["no row for forward 5"]
    if listed and problems:
        print(f"PASS selftest: bad_misses_passing.miss refused ({problems[0]})")
        passed += 1
    else:
        print(f"FAIL selftest: bad_misses_passing.miss was accepted ({'; '.join(problems)})")
        failed += 1
    wrong = "FAIL forward: frame 3 (x) at port 2: byte 20 is 01, expected 00\n0 passed, 1 failed\n"
    problems = judge_miss(["byte 21 is"], wrong, judge(wrong, 1))
    if problems:
        print(f"PASS selftest: a miss with another message refused ({problems[0]})")
        passed += 1
    else:
        print("FAIL selftest: a miss with another message was accepted")
        failed += 1

    for name in sorted(os.listdir(CASES)):
        if not name.startswith("bad_") or not name.endswith(".log"):
            continue
        with open(os.path.join(CASES, name)) as handle:
            text = handle.read()
        reasons = judge(text, 0)
        if "spread" in name:
            reasons += judge_spread(delay_means([text]), 2)
        if reasons:
            print(f"PASS selftest: {name} rejected ({reasons[0]})")
            passed += 1
        else:
            print(f"FAIL selftest: {name} was accepted")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
