# Placement load, run by nextpnr before placement
"""Bind every cell to the site of a placement dump (scripts/placement_dump.py),
so that a placement can be routed again with other router settings or with the
router's debug output. Fails on a cell of the dump that the packed netlist
lacks, or on a packed cell that the dump lacks."""
import json
import os
import re

SITE = re.compile(r"X(\d+)/Y(\d+)/Z(\d+)$")

with open(os.environ["PLACEMENT_LOAD"]) as dump:
    placed = json.load(dump)["modules"]["placed"]["cells"]

sites = {}
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    sites[(loc.x, loc.y, loc.z, str(ctx.getBelType(bel)))] = bel

names = set()
for name, cell in ctx.cells:
    names.add(name)
missing = sorted(names - set(placed))
extra = sorted(set(placed) - names)
if missing or extra:
    raise RuntimeError(f"placement_load: {len(missing)} packed cells not in the dump "
                       f"({missing[:5]}), {len(extra)} dump cells not packed ({extra[:5]})")

# The cell types of the placer. I/O logic, edge clock cells and the like go
# beside their pins in nextpnr's own placement step.
PLACER_TYPES = {"TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW", "MULT18X18D", "DP16KD"}

# Cells that the packer placed (I/O, I/O logic, clock cells) must already sit
# where the dump has them
bound = 0
kept = 0
for name, entry in placed.items():
    x, y, z = (int(group) for group in SITE.match(entry["attributes"]["NEXTPNR_BEL"]).groups())
    cell = ctx.cells[name]
    if str(cell.type) not in PLACER_TYPES:
        continue
    if cell.bel:
        loc = ctx.getBelLocation(cell.bel)
        if (loc.x, loc.y, loc.z) != (x, y, z):
            raise RuntimeError(f"placement_load: {name} packed at X{loc.x}/Y{loc.y}/Z{loc.z}, "
                               f"dump has X{x}/Y{y}/Z{z}")
        kept += 1
        continue
    ctx.bindBel(sites[(x, y, z, str(cell.type))], cell, STRENGTH_LOCKED)
    bound += 1
print(f"placement_load: {bound} cells bound and {kept} already in place, "
      f"from {os.environ['PLACEMENT_LOAD']}")
