# ============================================================================
# placed_cells.py
# Placement of every cell before routing, run inside nextpnr
# ============================================================================

# The file has the cell section of a nextpnr JSON, so placement_png.py can
# draw a seed that never finishes routing. Errors are written, not raised.
import json
import os

path = os.environ.get("PLACED_CELLS", "placed.json")
cells, error = {}, None
try:
    for name, cell in ctx.cells:
        bel = str(cell.bel).strip("'")
        if bel:
            cells[name] = {"attributes": {"NEXTPNR_BEL": bel}}
except Exception as exception:
    error = repr(exception)

with open(path, "w") as handle:
    json.dump({"error": error, "modules": {"top": {"cells": cells}}}, handle)
