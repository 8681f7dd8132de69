# ============================================================================
# floorplan.py
# Unit regions of the floorplan, run inside nextpnr
# ============================================================================

# Run with --pre-place. FLOORPLAN names the region table, FLOORPLAN_LOG the
# summary written here. A bad table, a unit without cells or a region that
# cannot hold its cells raises, which ends nextpnr with an error.
import collections
import os

PLACEABLE = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B")

# Distributed RAM and multipliers stay free, because they need particular
# sites and the legaliser of the static placer stalled with them in regions.
CONSTRAINED = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD")

# Share of the logic sites of a region that its cells may take
FILL_LIMIT = 0.85


def read_table(path):
    regions = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text or text.startswith("region "):
                continue
            fields = text.split()
            if len(fields) < 6:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            name, prefixes = fields[0], fields[5].split(",")
            try:
                x0, y0, x1, y1 = (int(field) for field in fields[1:5])
            except ValueError:
                raise ValueError(f"{path}:{number}: bad bound in: {line.rstrip()}")
            if x0 > x1 or y0 > y1:
                raise ValueError(f"{path}:{number}: empty region {name}")
            regions.append((name, x0, y0, x1, y1, prefixes))
    if not regions:
        raise ValueError(f"{path}: no region")
    return regions


table = os.environ.get("FLOORPLAN", "constraints/floorplan.tsv")
regions = read_table(table)

# Sites of each placeable type by tile
sites = collections.defaultdict(collections.Counter)
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind in PLACEABLE:
        location = ctx.getBelLocation(bel)
        sites[kind][(location.x, location.y)] += 1

# Region of every cell, by the longest matching hierarchy prefix
by_prefix = {}
for name, x0, y0, x1, y1, prefixes in regions:
    for prefix in prefixes:
        if prefix in by_prefix:
            raise ValueError(f"{table}: prefix {prefix} is in two regions")
        by_prefix[prefix] = name

members = collections.defaultdict(list)
for cell_name, cell in ctx.cells:
    kind = str(cell.type)
    if kind not in CONSTRAINED or str(cell.bel).strip("'") not in ("", "None"):
        continue
    text = str(cell_name).lstrip("$")
    best = None
    for prefix, region in by_prefix.items():
        if text == prefix or text.startswith(prefix + "."):
            if best is None or len(prefix) > len(best[0]):
                best = (prefix, region)
    if best:
        members[best[1]].append((cell_name, kind))

lines = []
for name, x0, y0, x1, y1, prefixes in regions:
    if not members[name]:
        raise ValueError(f"{table}: region {name} matches no cell ({','.join(prefixes)})")
    need = collections.Counter(kind for cell_name, kind in members[name])
    for kind, count in need.items():
        have = sum(n for (x, y), n in sites[kind].items() if x0 <= x <= x1 and y0 <= y <= y1)
        limit = have * FILL_LIMIT if kind in ("TRELLIS_COMB", "TRELLIS_FF") else have
        if count > limit:
            raise ValueError(f"{table}: region {name} holds {have} {kind} sites for {count} cells")
        lines.append(f"{name:12s} {kind:12s} {count:7d} of {have:7d} sites ({100.0 * count / max(have, 1):5.1f}%)")
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    for cell_name, kind in members[name]:
        ctx.constrainCellToRegion(cell_name, name)

with open(os.environ.get("FLOORPLAN_LOG", "floorplan.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("floorplan: " + "\n floorplan: ".join(lines))
