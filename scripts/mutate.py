#!/usr/bin/env python3
# ============================================================================
# mutate.py
# Draws planted faults and checks that CI catches each
# ============================================================================

import argparse
import concurrent.futures
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

COLUMNS = ["id", "file", "line", "operator", "original", "mutated", "check", "status", "note"]
TABLE = "tests/cases/mutations/table.tsv"
SKIP_DIRS = {".git", "build", "__pycache__", "obj_dir"}
BUILD_CHECK = {"rtl": "make lint-elaborate", "c": "make fw"}
DEFAULT_CHECK = {"lpf": "make pack", "flow": "make pack"}


# ----------------------------------------------------------------------------
# Operators
# ----------------------------------------------------------------------------
# Each operator returns every distinct mutated line it can make from a line,
# or an empty list when it does not apply.
def paren_depths(text):
    depth, depths = 0, []
    for char in text:
        if char == "(":
            depth += 1
        depths.append(depth)
        if char == ")":
            depth -= 1
    return depths


def code_part(text):
    return text.split("//", 1)[0]


def op_relational(text):
    code = code_part(text)
    depths = paren_depths(code)
    swap = {"<": ">", ">": "<", "<=": ">=", ">=": "<="}
    results = []
    for m in re.finditer(r"(?<![<>=!])(<=|>=|<|>)(?![<>=])", code):
        if m[1] == "<=" and depths[m.start()] == 0:
            continue
        results.append(text[:m.start()] + swap[m[1]] + text[m.end():])
    return results


def op_equality(text):
    code = code_part(text)
    return [text[:m.start()] + ("!=" if m[1] == "==" else "==") + text[m.end():]
            for m in re.finditer(r"(==|!=)(?!=)", code)]


def op_logical(text):
    code = code_part(text)
    return [text[:m.start()] + ("||" if m[1] == "&&" else "&&") + text[m.end():]
            for m in re.finditer(r"(&&|\|\|)", code)]


def op_off_by_one(text):
    code = code_part(text)
    results = []
    for m in re.finditer(r"(?<![\w'.$])(\d+)(?![\w'.])", code):
        if code[:m.start()].count("[") > code[:m.start()].count("]"):
            continue
        value = int(m[1])
        for new in (value + 1, value - 1):
            if new >= 0:
                results.append(text[:m.start()] + str(new) + text[m.end():])
    return results


def op_constant_bit(text):
    code = code_part(text)
    results = []
    for m in re.finditer(r"(\d+)'([bhd])([0-9a-fA-F_]+)", code):
        width, base, digits = int(m[1]), m[2], m[3].replace("_", "")
        value = int(digits, {"b": 2, "h": 16, "d": 10}[base]) ^ 1
        if base == "b":
            new = format(value, f"0{len(digits)}b")
        elif base == "h":
            new = format(value, f"0{len(digits)}X")
        else:
            new = str(value)
        if width > 0:
            results.append(text[:m.start()] + f"{m[1]}'{base}{new}" + text[m.end():])
    return results


def op_invert_condition(text):
    code = code_part(text)
    m = re.search(r"\b(if|while)\s*\(", code)
    if not m:
        return []
    depth, start = 0, m.end() - 1
    for index in range(start, len(code)):
        depth += {"(": 1, ")": -1}.get(code[index], 0)
        if depth == 0:
            inner = code[start + 1:index]
            return [text[:start + 1] + f"!({inner})" + text[index:]]
    return []


def op_mux_arms(text):
    code = code_part(text)
    if code.count("?") != 1:
        return []
    m = re.search(r"\?\s*([^?:;]+?)\s*:(?!:)\s*([^?:;]+?)\s*(;|\)\s*;|,)\s*$", code)
    if not m or "[" in m[1] + m[2] and ":" in (m[1] + m[2]):
        return []
    return [text[:m.start()] + f"? {m[2]} : {m[1]}" + text[m.end(2):]]


def op_io_type(text):
    m = re.search(r"IO_TYPE=LVCMOS33", text)
    return [text[:m.start()] + "IO_TYPE=LVCMOS25" + text[m.end():]] if m else []


def op_frequency(text):
    m = re.search(r'^(\s*FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+)([0-9.]+)(\s*MHZ)', text, re.I)
    return [m[1] + f"{float(m[2]) * 2:g}" + text[m.end(2):]] if m else []


def op_remove_locate(text):
    return [""] if re.match(r'^\s*LOCATE\s+COMP\s+"', text) else []


def op_swap_pin(text, context):
    m = re.search(r'(SITE\s+")([^"]+)(")', text)
    if not m:
        return []
    others = sorted(set(context["sites"]) - {m[2]})
    return [text[:m.start(2)] + site + text[m.end(2):] for site in others]


def op_speed(text):
    m = re.match(r"^(PNR_SPEED\s*:?=\s*)8\s*$", text)
    return [m[1] + "6"] if m else []


def op_package(text):
    m = re.match(r"^(PNR_PACKAGE\s*:?=\s*)CABGA381\s*$", text)
    return [m[1] + "CABGA554"] if m else []


def op_device(text):
    m = re.match(r"^(PNR_DEVICE\s*:?=\s*)--85k\s*$", text)
    return [m[1] + "--45k"] if m else []


OPERATORS = {
    "rtl": {
        "relational_swap": op_relational,
        "equality_swap": op_equality,
        "logical_swap": op_logical,
        "off_by_one": op_off_by_one,
        "constant_bit_flip": op_constant_bit,
        "inverted_condition": op_invert_condition,
        "swapped_mux_arms": op_mux_arms,
    },
    "lpf": {
        "changed_io_type": op_io_type,
        "swapped_pin": op_swap_pin,
        "changed_frequency": op_frequency,
        "removed_locate": op_remove_locate,
    },
    "c": {
        "relational_swap": op_relational,
        "equality_swap": op_equality,
        "logical_swap": op_logical,
        "off_by_one": op_off_by_one,
        "inverted_condition": op_invert_condition,
        "swapped_mux_arms": op_mux_arms,
    },
    "flow": {
        "changed_speed": op_speed,
        "changed_package": op_package,
        "changed_device": op_device,
    },
}


def kind_of(path):
    if path.endswith((".sv", ".v", ".svh")):
        return "rtl"
    if path.endswith(".lpf"):
        return "lpf"
    if path.startswith("fw/") and path.endswith(".c"):
        return "c"
    if path.startswith("flow/"):
        return "flow"
    return None


def apply_operator(kind, name, text, context):
    function = OPERATORS[kind][name]
    if name == "swapped_pin":
        return function(text, context)
    return function(text)


def skip_line(kind, text):
    stripped = text.strip()
    if not stripped:
        return True
    if kind == "rtl":
        return stripped.startswith(("//", "`", "import", "module", "endmodule", "localparam",
                                    "parameter", "input", "output", "inout", "typedef"))
    return stripped.startswith(("#", "//"))


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def read_table(path):
    rows = []
    if not os.path.exists(path):
        return rows
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields == COLUMNS:
                continue
            if len(fields) != len(COLUMNS):
                sys.exit(f"mutate: ERROR {path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            if row["status"] not in ("active", "equivalent"):
                sys.exit(f"mutate: ERROR {path}:{number}: status must be active or equivalent")
            if row["status"] == "equivalent" and not row["note"].strip():
                sys.exit(f"mutate: ERROR {path}:{number}: an equivalent row needs its reason")
            row["line"] = int(row["line"])
            rows.append(row)
    return rows


def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t")


def unescape(text):
    return re.sub(r"\\(\\|t)", lambda m: "\t" if m[1] == "t" else "\\", text)


def draw(args):
    rows = read_table(args.table)
    taken = {(row["file"], row["line"]) for row in rows}
    for row in rows:
        if os.path.exists(row["file"]):
            with open(row["file"]) as handle:
                found, _ = locate(handle.read().split("\n"), unescape(row["original"]), row["line"])
            if found:
                taken.add((row["file"], found))
    number = max((int(row["id"][1:]) for row in rows), default=0)

    files = sorted({path for pattern in args.files for path in glob.glob(pattern, recursive=True)})
    if not files:
        sys.exit("mutate: ERROR no file matches --files")
    candidates = []
    for path in files:
        kind = kind_of(path)
        if kind is None:
            sys.exit(f"mutate: ERROR no operators for {path}")
        if kind == "rtl" and not args.check:
            sys.exit("mutate: ERROR RTL rows need --check, the command that must catch them")
        with open(path) as handle:
            lines = handle.read().split("\n")
        context = {"sites": re.findall(r'SITE\s+"([^"]+)"', "\n".join(lines))}
        for index, text in enumerate(lines, 1):
            if (path, index) in taken or skip_line(kind, text):
                continue
            names = [name for name in OPERATORS[kind] if apply_operator(kind, name, text, context)]
            if names:
                candidates.append((path, index, text, kind, names, context))

    generator = random.Random(args.seed)
    generator.shuffle(candidates)
    added = []
    for path, index, text, kind, names, context in candidates[:args.count]:
        name = generator.choice(names)
        mutated = generator.choice(apply_operator(kind, name, text, context))
        number += 1
        added.append({"id": f"M{number:03d}", "file": path, "line": index, "operator": name,
                      "original": text, "mutated": mutated,
                      "check": args.check or DEFAULT_CHECK[kind], "status": "active", "note": ""})
    if len(added) < args.count:
        print(f"mutate: only {len(added)} candidate lines left for {args.count} rows")

    new_file = not os.path.exists(args.table)
    with open(args.table, "a") as handle:
        if new_file:
            handle.write("\t".join(COLUMNS) + "\n")
        for row in added:
            handle.write("\t".join(escape(str(row[column])) for column in COLUMNS) + "\n")
            print(f"{row['id']} {row['file']}:{row['line']} {row['operator']}")
            print(f"    - {row['original'].strip()}")
            print(f"    + {row['mutated'].strip()}")
    return 0 if added else 1


# ----------------------------------------------------------------------------
# Line search
# ----------------------------------------------------------------------------
# A row follows its original text to the occurrence nearest its recorded
# line, because edits above a planted line move it. Two occurrences at the
# same least distance are an error rather than a guess.
def locate(lines, text, line):
    found = [number for number, content in enumerate(lines, 1) if content == text]
    if not found:
        return None, "gone"
    distance = min(abs(number - line) for number in found)
    nearest = [number for number in found if abs(number - line) == distance]
    if len(nearest) > 1:
        return None, nearest
    return nearest[0], None


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
def copy_tree(root, target, build):
    if os.path.exists(target):
        shutil.rmtree(target)
    build_path = os.path.realpath(os.path.join(root, build))

    def ignore(directory, names):
        return [name for name in names if name in SKIP_DIRS or name.endswith(".pyc")
                or os.path.realpath(os.path.join(directory, name)) == build_path]

    shutil.copytree(root, target, symlinks=False, ignore=ignore)

    # Synthesis results are reused so that a constraint mutant does not
    # resynthesize. make still rebuilds them when a mutated source is newer.
    # The firmware image is an input of synthesis, so it comes along.
    for folder, names in (("flow", ("floe_esc.json", "synth.log", "synth_stat.txt", "synth.ok")),
                          ("fw", ("firmware.elf", "firmware.bin", "firmware.hex", "firmware.sym",
                                  "protect_end.txt", "size.txt", "sii_eeprom.hex"))):
        source = os.path.join(root, build, folder)
        if not os.path.isdir(source):
            continue
        os.makedirs(os.path.join(target, "build", folder))
        for name in names:
            if os.path.exists(os.path.join(source, name)):
                shutil.copy2(os.path.join(source, name), os.path.join(target, "build", folder, name))


def run_command(command, directory, log_path, timeout):
    start = time.time()

    # A BUILD given to the parent make reaches the copy through MAKEFLAGS and
    # would override the copy's own folder, so every make variable is dropped.
    environment = dict(os.environ, BUILD="build")
    for name in ("MAKELEVEL", "MAKEFLAGS", "MFLAGS", "MAKEOVERRIDES"):
        environment.pop(name, None)
    with open(log_path, "a") as log:
        log.write(f"$ {command}\n")
        log.flush()
        try:
            status = subprocess.run(command, shell=True, cwd=directory, stdout=log,
                                    stderr=subprocess.STDOUT, env=environment,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    return status, time.time() - start


def run_mutant(row, root, work, args):
    """Builds and checks one mutant, returning its verdict and report lines."""
    target = os.path.join(work, row["id"])
    copy_tree(root, target, args.build)
    path = os.path.join(target, row["file"])
    if not os.path.exists(path):
        return "error", (f"{row['id']} ERROR line gone: {row['file']} no longer exists. The row may "
                         f"leave the table, and 'mutate.py draw' adds its replacement.")
    with open(path) as handle:
        lines = handle.read().split("\n")
    original = unescape(row["original"])
    line, problem = locate(lines, original, row["line"])
    if problem == "gone":
        return "error", (f"{row['id']} ERROR line gone: {row['file']} no longer holds "
                         f"'{original.strip()}' on any line. The row may leave the table, and "
                         f"'mutate.py draw' adds its replacement.")
    if problem:
        return "error", (f"{row['id']} ERROR line ambiguous: {row['file']} holds '{original.strip()}' "
                         f"at {problem[0]} and {problem[1]}, both {abs(problem[0] - row['line'])} "
                         f"lines from table line {row['line']}.")
    report = []
    if line != row["line"]:
        report.append(f"{row['id']} followed: {row['file']} {line} (table {row['line']})")
    lines[line - 1] = unescape(row["mutated"])
    with open(path, "w") as handle:
        handle.write("\n".join(lines))

    log_path = os.path.join(target, "mutant.log")
    build_check = BUILD_CHECK.get(kind_of(row["file"]))
    if build_check:
        status, _ = run_command(build_check, target, log_path, args.timeout)
        if status != 0:
            report.append(f"{row['id']} ERROR does not build ({build_check}, status {status}). "
                          f"The row may leave the table, and 'mutate.py draw' adds its replacement.")
            return "error", "\n".join(report)
    status, seconds = run_command(row["check"], target, log_path, args.timeout)
    if not args.keep:
        shutil.rmtree(os.path.join(target, "build"), ignore_errors=True)
    if status is None:
        verdict = "error"
        report.append(f"{row['id']} ERROR '{row['check']}' timed out after {args.timeout} s")
    else:
        verdict = "survived" if status == 0 else "caught"
        report.append(f"{row['id']} {'SURVIVED' if status == 0 else 'CAUGHT  '} {row['file']}:{line} "
                      f"{row['operator']} '{row['check']}' ({seconds:.0f} s)")
    return verdict, "\n".join(report)


def run(args):
    rows = read_table(args.table)
    if not rows:
        print(f"mutate: ERROR {args.table} has no rows")
        return 1
    selected = [row for row in rows if not args.ids or row["id"] in args.ids]
    if args.ids and len(selected) != len(set(args.ids)):
        print(f"mutate: ERROR unknown ids {sorted(set(args.ids) - {row['id'] for row in rows})}")
        return 1
    root = os.getcwd()
    stem = os.path.splitext(os.path.basename(args.table))[0]
    work = os.path.join(root, args.build, "mutants", stem)
    os.makedirs(work, exist_ok=True)
    errors, survived, caught = 0, 0, 0

    # Baseline
    # Every check must pass on the unmutated tree, or a failure would say
    # nothing about the mutant. Each check runs in a copy of its own, so the
    # checks can run side by side.
    active = [row for row in selected if row["status"] == "active"]
    checks = sorted({row["check"] for row in active})

    def baseline_check(index, check):
        baseline = os.path.join(work, f"baseline{index}")
        copy_tree(root, baseline, args.build)
        status, seconds = run_command(check, baseline, os.path.join(baseline, "mutant.log"), args.timeout)
        if status != 0:
            return False, (f"baseline ERROR '{check}' fails on the unmutated tree "
                           f"(status {status}), see {baseline}/mutant.log")
        return True, f"baseline ok    '{check}' ({seconds:.0f} s)"

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: baseline_check(*item), enumerate(checks)))
    for passed, line in results:
        print(line, flush=True)
        errors += 0 if passed else 1

    for row in selected:
        if row["status"] == "equivalent":
            print(f"{row['id']} EQUIVALENT {row['file']}:{row['line']} ({row['note']})")
    runnable = [row for row in active]
    if errors and not args.keep_going:
        for row in runnable:
            print(f"{row['id']} NOT RUN (baseline failed)")
        runnable = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda row: run_mutant(row, root, work, args), runnable))
    for verdict, line in results:
        print(line, flush=True)
        errors += verdict == "error"
        survived += verdict == "survived"
        caught += verdict == "caught"

    verdict = "FAIL" if survived or errors else "PASS"
    print(f"mutate: {verdict} {caught} caught, {survived} survived, {errors} errors, "
          f"{len(selected) - len(active)} equivalent")
    return 1 if survived or errors else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default=TABLE)
    sub = parser.add_subparsers(dest="command", required=True)
    p_draw = sub.add_parser("draw")
    p_draw.add_argument("--seed", type=int, required=True)
    p_draw.add_argument("--count", type=int, required=True)
    p_draw.add_argument("--files", nargs="+", required=True)
    p_draw.add_argument("--check", help="command that must catch the rows (default by file kind)")
    p_run = sub.add_parser("run")
    p_run.add_argument("--ids", nargs="*")
    p_run.add_argument("--build", default=os.environ.get("BUILD", "build"),
                       help="build folder that holds the synthesis result and the mutants")
    p_run.add_argument("--timeout", type=int, default=1200)
    p_run.add_argument("--keep", action="store_true", help="keep mutant build folders")
    p_run.add_argument("--keep-going", action="store_true", help="run mutants after a baseline error")
    p_run.add_argument("--jobs", type=int, default=1, help="mutants checked side by side")
    args = parser.parse_args()
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
