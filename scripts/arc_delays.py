# ============================================================================
# arc_delays.py
# Placed design and estimated arc delays, run inside nextpnr
# ============================================================================

# Run as --pre-route without --no-route, because nextpnr skips its pre-route
# hook when given --no-route. Before routing getNetinfoRouteDelay returns the placer's own
# estimate of each arc. With ARC_DELAYS_STOP=1 nextpnr exits after the files
# are written, which gives a placed report without routing. Errors are
# written into the arc file instead of raised, so a failed snapshot is seen
# by the reader and not lost in the nextpnr log.
import json
import os

arcs_path = os.environ.get("ARC_DELAYS", "arc_delays.json")
design_path = os.environ.get("ARC_DESIGN", "arc_design.json")
arcs, cells, netnames, error = [], {}, {}, None


# The map iterators of the nextpnr bindings cannot be iterated twice, so a
# comprehension over them fails.
def text_map(mapping):
    result = {}
    for item in mapping:
        result[str(item.first)] = str(item.second)
    return result


try:
    # Arcs
    for name, net in ctx.nets:
        if net.driver.cell is None:
            continue
        for user in net.users:
            delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
            arcs.append([name, net.driver.cell.name, str(net.driver.port),
                         user.cell.name, str(user.port), round(delay, 4)])

    # Nets, numbered from 2 because bits 0 and 1 are constants in this format
    for number, (name, net) in enumerate(ctx.nets, 2):
        netnames[name] = {"bits": [number]}

    # Cells
    for name, cell in ctx.cells:
        attributes = text_map(cell.attrs)
        bel = str(cell.bel).strip("'")
        if bel:
            attributes["NEXTPNR_BEL"] = bel
        directions, connections = {}, {}
        for item in cell.ports:
            port = item.second
            directions[str(item.first)] = {"PortType.PORT_IN": "input",
                                           "PortType.PORT_OUT": "output"}.get(str(port.type), "inout")
            connections[str(item.first)] = [] if port.net is None else netnames[port.net.name]["bits"]
        cells[name] = {"type": str(cell.type),
                       "parameters": text_map(cell.params),
                       "attributes": attributes,
                       "port_directions": directions,
                       "connections": connections}
except Exception as exception:
    error = repr(exception)

with open(design_path, "w") as handle:
    json.dump({"creator": "scripts/arc_delays.py", "error": error,
               "modules": {"top": {"cells": cells, "netnames": netnames}}}, handle)
with open(arcs_path, "w") as handle:
    json.dump({"error": error, "stage": "placed", "arcs": arcs}, handle)

if os.environ.get("ARC_DELAYS_STOP") == "1":
    raise SystemExit(0)
