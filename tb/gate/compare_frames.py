#!/usr/bin/env python3
# ============================================================================
# compare_frames.py
# Compares the frames of a netlist run with the RTL run
# ============================================================================

import re
import sys

FRAME = re.compile(r"^FRAME (\d+) (\d+) ([0-9a-f]*)$")
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def read_log(path):
    frames, summary, fails = {}, None, []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = FRAME.match(line)
            if match:
                number, length, data = int(match.group(1)), int(match.group(2)), match.group(3)
                if len(data) != 2 * length:
                    raise ValueError(f"{path}: frame {number} has {len(data) // 2} bytes, header says {length}")
                frames[number] = data
            elif line.startswith("FRAME "):
                raise ValueError(f"{path}: unparsed frame line '{line}'")
            elif line.startswith("FAIL "):
                fails.append(line)
            elif SUMMARY.match(line):
                summary = SUMMARY.match(line)
    if summary is None:
        raise ValueError(f"{path}: no summary line")
    if int(summary.group(2)) != len(fails):
        raise ValueError(f"{path}: summary counts {summary.group(2)} failures, {len(fails)} FAIL lines")
    return frames, int(summary.group(1)), fails


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_frames.py RTL_LOG NETLIST_LOG")
    problems = []
    try:
        reference, _, reference_fails = read_log(sys.argv[1])
        netlist, passed, netlist_fails = read_log(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    problems += [f"RTL run: {line}" for line in reference_fails]
    problems += [f"netlist run: {line}" for line in netlist_fails]
    if not reference:
        problems.append("the RTL run returned no frame")
    for number in sorted(set(reference) | set(netlist)):
        if number not in netlist:
            problems.append(f"frame {number} missing from the netlist run")
        elif number not in reference:
            problems.append(f"frame {number} missing from the RTL run")
        elif reference[number] != netlist[number]:
            expected, seen = reference[number], netlist[number]
            first = next(b for b in range(max(len(expected), len(seen)) // 2 + 1)
                         if expected[2 * b:2 * b + 2] != seen[2 * b:2 * b + 2])
            problems.append(f"frame {number} differs from byte {first}")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems or passed == 0:
        return 1
    print(f"PASS {len(netlist)} frames of the netlist equal the RTL's byte for byte, {passed} checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
