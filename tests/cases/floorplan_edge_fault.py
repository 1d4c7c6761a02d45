import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
layer = design.getTech().getDB().getTech().findLayer("M6")
die = block.getDieArea()

# LAST RESERVED M6 TRACK
grid = block.findTrackGrid(layer)
starts = [grid.getGridPatternY(index)[0] for index in range(grid.getNumGridPatternsY())]
pitch = layer.getPitch()
first = die.yMin() + (min(starts) - die.yMin()) % pitch
center = range(first + 3 * pitch, die.yMax(), 4 * pitch)[-1]
if center + layer.getWidth() // 2 <= die.yMax():
    sys.exit(f"edge: the last reserved M6 track at {center} lies wholly inside the die, so the case tests nothing")
blocking = [obstruction for obstruction in block.getObstructions()
            if obstruction.getBBox().getTechLayer().getName() == "M6"
            and (obstruction.getBBox().yMin() + obstruction.getBBox().yMax()) // 2 == center]
if not blocking:
    sys.exit(f"edge: the rules left the reserved M6 track at {center} open, {die.yMax() - center} units below the die edge")

# OBSTRUCTION REMOVED
# This is the database the rules made while they took the reserved tracks from the routing grid.
for obstruction in blocking:
    odb.dbObstruction.destroy(obstruction)
print(f"edge: M6 track at {center} blocked by the rules, obstruction removed")
design.writeDb(target)
