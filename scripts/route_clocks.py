# Clock constraints of a placed netlist, run by nextpnr before routing
import os
import re

# A placed netlist that nextpnr reads back is not packed again, so the
# constraints that the LPF gives the clock ports and that the packer derives
# for the PLL, divider and edge clock outputs are lost. They are taken from
# the log of the placement run and set on the nets that carry them now.
CONSTRAINED = re.compile(r"constraining clock net '([^']+)' to ([0-9.]+) MHz")
DERIVED = re.compile(r"Derived frequency constraint of ([0-9.]+) MHz for net (\S+)")

constraints = {}
with open(os.environ["PLACE_LOG"]) as log:
    for line in log:
        for net, frequency in CONSTRAINED.findall(line):
            constraints[net] = float(frequency)
        for frequency, net in DERIVED.findall(line):
            constraints[net] = float(frequency)
if not constraints:
    raise RuntimeError("route_clocks: no clock constraint in " + os.environ["PLACE_LOG"])

# Set each constraint on the net and on its I/O buffer and global copies
applied = 0
for net, frequency in sorted(constraints.items()):
    found = [name for name in (net, net + "$TRELLIS_IO_IN", "$glbnet$" + net, "$glbnet$" + net + "$TRELLIS_IO_IN")
             if name in ctx.nets]
    if not found:
        raise RuntimeError(f"route_clocks: constrained net {net} is not in the placed netlist")
    for name in found:
        ctx.addClock(name, frequency)
        applied += 1
print(f"route_clocks: {len(constraints)} constraints set on {applied} nets")

# Dump the placement as well, since nextpnr runs one script before routing
if "PLACEMENT_DUMP" in os.environ:
    exec(open("scripts/placement_dump.py").read())
