import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
technology = design.getTech().getDB().getTech()
dbu = block.getDbUnitsPerMicron()

# DELAY LINE TURNED
# Mirrored back to R0, its pins face the west edge instead of the logic.
delay_line = next(inst for inst in block.getInsts()
                  if inst.getMaster().getName() == "fakeregfile_64x64")
box = delay_line.getBBox()
delay_line.setPlacementStatus("PLACED")
delay_line.setOrient("R0")
delay_line.setLocation(box.xMin(), box.yMin())
delay_line.setPlacementStatus("FIRM")

# RECORD PIN ON THE WEST EDGE
rec_valid = block.findBTerm("rec_valid")
for bpin in list(rec_valid.getBPins()):
    odb.dbBPin.destroy(bpin)
bpin = odb.dbBPin.create(rec_valid)
die = block.getDieArea()
odb.dbBox.create(bpin, technology.findLayer("M4"), die.xMin(), die.yMin() + 5 * dbu,
                 die.xMin() + 300, die.yMin() + 5 * dbu + 24)
bpin.setPlacementStatus("FIRM")

# CLOCK PIN ONE TRACK NORTH
core_clk = block.findBTerm("core_clk")
box = core_clk.getBPins()[0].getBoxes()[0]
layer = box.getTechLayer()
corners = (box.xMin(), box.yMin() + layer.getPitch(), box.xMax(), box.yMax() + layer.getPitch())
for bpin in list(core_clk.getBPins()):
    odb.dbBPin.destroy(bpin)
bpin = odb.dbBPin.create(core_clk)
odb.dbBox.create(bpin, layer, *corners)
bpin.setPlacementStatus("FIRM")

# CELL IN A HALO
defect_map = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_2048x39")
cell = next(inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.getMaster().getType() == "CORE"
            and not inst.getMaster().getName().startswith("TAPCELL"))
map_box = defect_map.getBBox()
cell.setLocation(map_box.xMin() - dbu, map_box.yMin() + 10 * dbu)

# STRAP ON A RESERVED TRACK
# The fourth M7 track from the die origin, at 0.016 + 3 * 0.064 um.
layer = technology.findLayer("M7")
swire = odb.dbSWire.create(block.findNet("VDD"), "ROUTED")
center = 16 + 3 * 64
odb.dbSBox.create(swire, layer, center - 16, die.yMin() + 2 * dbu, center + 16, die.yMin() + 40 * dbu, "STRIPE")

# RESERVED TRACK BACK ON THE GRID
grid = block.findTrackGrid(technology.findLayer("M6"))
grid.addGridPatternY(16 + 3 * 64, 1, 64)

# SUPPLY PIN OFF ITS NET
tap = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("TAPCELL"))
next(iterm for iterm in tap.getITerms() if iterm.getSigType() == "POWER").disconnect()

# CAPTURE SRAMS OVERLAPPING
captures = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"
                   and "capture" in inst.getName()), key=lambda inst: inst.getName())
first = captures[0].getBBox()
captures[1].setPlacementStatus("PLACED")
captures[1].setLocation(first.xMin() + dbu, first.yMin())
captures[1].setPlacementStatus("FIRM")

print("faults: delay line R0, rec_valid west, core_clk one track north, a cell beside the defect map, "
      "a VDD strap on M7 track 4, M6 track 4 routable, a tap off VDD, the capture SRAMs overlapping")
design.writeDb(target)
