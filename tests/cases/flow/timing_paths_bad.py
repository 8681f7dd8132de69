#!/usr/bin/env python3
# ============================================================================
# timing_paths_bad.py
# Bad copies of the endpoint timing inputs
# ============================================================================

import json
import re
import sys

kind, source, target = sys.argv[1:4]

# A log whose clk_core figures are all 20 percent lower
if kind == "slow-log":
    with open(source) as handle:
        text = handle.read()
    core = re.compile(r"(Max frequency for clock\s+'[$]glbnet[$]clk_core': )([0-9.]+)")
    text, count = core.subn(lambda match: f"{match.group(1)}{float(match.group(2)) * 0.8:.2f}", text)
    if count == 0:
        sys.exit(f"timing_paths_bad: no clk_core figure in {source}")
    with open(target, "w") as handle:
        handle.write(text)
    sys.exit(0)

with open(source) as handle:
    data = json.load(handle)


def core_path(report):
    for entry in report["critical_paths"]:
        if entry["from"] == entry["to"] == "posedge $glbnet$clk_core":
            return entry["path"]
    sys.exit(f"timing_paths_bad: no clk_core path in {source}")


if kind == "drop-arc":
    arcs = data["arcs"]
    data["arcs"] = [arc for arc in arcs if arc[4] != "DI"] + [arc for arc in arcs if arc[4] == "DI"][1:]

elif kind == "unknown-type":
    cells = data["modules"]["top"]["cells"]
    name = sorted(name for name, cell in cells.items() if cell["type"] == "TRELLIS_COMB")[0]
    cells[name]["type"] = "ALU54B"

elif kind == "no-carry-timing":
    del data["SCCU2C"]

elif kind == "slow-worst":
    core_path(data)[-1]["delay"] += 1.0

elif kind == "other-endpoint":
    core_path(data)[-1]["to"]["cell"] = "no_such_register"

elif kind == "arc-error":
    data["error"] = "RuntimeError('net has no driver')"

else:
    sys.exit(f"timing_paths_bad: unknown kind {kind}")

with open(target, "w") as handle:
    json.dump(data, handle)
