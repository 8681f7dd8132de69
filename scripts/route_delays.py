# ============================================================================
# route_delays.py
# Routed delay of every net arc, run inside nextpnr
# ============================================================================

# nextpnr's detailed report lists only arcs that end at a register, so the
# crossing check reads the arcs into logic cells from this file. An error is
# written into the file instead of raised, because a raise here would lose
# the routed design.
import json
import os

path = os.environ.get("ROUTE_DELAYS", "route_delays.json")
arcs, error = [], None
try:
    for name, net in ctx.nets:
        if net.driver.cell is None:
            continue
        for user in net.users:
            delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
            arcs.append([name, net.driver.cell.name, str(net.driver.port),
                         user.cell.name, str(user.port), round(delay, 4)])
except Exception as exception:
    error = repr(exception)

with open(path, "w") as handle:
    json.dump({"error": error, "arcs": arcs}, handle)
