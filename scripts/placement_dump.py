# Placement dump, run by nextpnr before routing
import json
import os

cells = {}
for name, cell in ctx.cells:
    if cell.bel:
        loc = ctx.getBelLocation(cell.bel)
        attributes = {"NEXTPNR_BEL": f"X{loc.x}/Y{loc.y}/Z{loc.z}"}
        try:
            attributes["floorplan_region"] = str(cell.attrs["floorplan_region"])
        except KeyError:
            pass
        cells[name] = {"type": cell.type, "attributes": attributes}

# Write the same shape as a --write netlist, so one drawing script serves both
with open(os.environ["PLACEMENT_DUMP"], "w") as out:
    json.dump({"modules": {"placed": {"cells": cells}}}, out)
