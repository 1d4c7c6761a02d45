import os
import sys
import time

import odb
from openroad import Design, Tech

# drt.py routes every signal net of the trunk database while the core clock trunk stays as the
# trunk stage left it. The router reroutes held trunk nets near their pins when it runs on the
# database itself (two nets left M6 and M7 in release 2.1's release run), and it crashed while
# writing back pin access when the trunk nets were frozen in a session read from the .odb. So the
# router runs in a scratch session read from a DEF of the trunk database, with the trunk nets made
# special and their wires turned into special wires, and every routed signal net's wire is then
# copied into the trunk database by name, which is written as the routed database.
build = os.environ["FLOW_BUILD"]
threads = os.environ["THREADS"]
source = os.path.join(build, "11_trunk.odb")
target = os.path.join(build, "12_route.odb")
scratch_dir = os.path.join(build, "route_scratch")
reports = os.path.join(build, "reports")
os.makedirs(scratch_dir, exist_ok=True)
os.makedirs(reports, exist_ok=True)
flow_dir = os.path.dirname(os.path.abspath(__file__))
started = time.time()


def fail(message):
    sys.exit(f"drt: FAIL, {message}")


# TRUNK DATABASE
main_db = odb.read_db(odb.dbDatabase.create(), source)
if main_db is None or main_db.getChip() is None:
    fail(f"{source} holds no design")
main = main_db.getChip().getBlock()
main_tech = main_db.getTech()
scratch_def = os.path.join(scratch_dir, "11_trunk.def")
if odb.write_def(main, scratch_def) != 1:
    fail(f"could not write {scratch_def}")

# SCRATCH SESSION
tech = Tech()
design = Design(tech)


# A Tcl error here is only printed, so each command is caught and stops the stage.
def tcl(command):
    if design.evalTclString(f"catch {{{command}}} message") != "0":
        fail(f"{command.strip().splitlines()[0]} failed: {design.evalTclString('set message')}")


tcl(f"source {flow_dir}/config.tcl")
tcl(f"set_thread_count {threads}")
tcl("read_physical")
tcl(f"read_def {scratch_def}")
tcl("set_routing_layers -signal $signal_layers -clock $clock_layers")
block = design.getBlock()

# TRUNK NETS
sys.path.insert(0, flow_dir)
from route_hold import WireCopier, check_routed, trunk_nets  # noqa: E402

trunks = trunk_nets(block)
trunk_names = {net.getName() for net in trunks}
main_trunks = trunk_nets(main)
if not trunks or {net.getName() for net in main_trunks} != trunk_names:
    fail(f"the DEF copy has {len(trunks)} trunk nets and the trunk database {len(main_trunks)}, or other names")
unrouted_trunks = [net.getName() for net in main_trunks if net.getWire() is None]
if unrouted_trunks:
    fail(f"{len(unrouted_trunks)} trunk nets have no wire, first {unrouted_trunks[0]}")
print(f"drt: {len(trunks)} core clock trunk nets held")

# HOLD THE TRUNK
# Each trunk net becomes special, with its wire's segments and vias as special wires that the
# router keeps and routes around.
held_shapes = 0
for net in trunks:
    swire = odb.dbSWire.create(net, "FIXED")
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                x, y = item.getViaXY()
                if item.getTechVia() is not None:
                    odb.dbSBox.create(swire, item.getTechVia(), x, y, "NONE")
                else:
                    odb.dbSBox.create(swire, item.getVia(), x, y, "NONE")
            else:
                odb.dbSBox.create(swire, item.getTechLayer(), item.xMin(), item.yMin(), item.xMax(), item.yMax(),
                                  "NONE")
            held_shapes += 1
    odb.dbWire.destroy(net.getWire())
    net.clearGuides()
    net.setSpecial()
print(f"drt: the trunk is held as {held_shapes} special wire shapes")

# KEEP-OUT AROUND THE HELD TRUNK
# The router checks spacing only where one of the two shapes is its own route: it applies a net's
# non-default spacing only to that net's routed shapes, and the end-of-line rules only to routed
# line ends. Against held trunk shapes it therefore kept the plain spacing, and the router of the
# ECO round, which sees the trunk as routed, found 78 violations between trunk and signal wires (26
# of the rule clock_trunk on M6 and M7, 52 of end-of-line keep-out and spacing on M2 to M5) and
# rerouted trunk nets off M6 and M7 to clear them. Each held shape therefore gets an obstruction on
# its layer, grown by what the rules ask beyond the plain spacing, which the router keeps from
# obstructions (it takes every obstruction as a wire of minimum width):
# - M6 and M7, on every side: the rule clock_trunk's 0.064 um less the layers' 0.032 um,
# - M4 and M5, on every side: 0.024 um, one more track gap, for the end-of-line keep-out of 0.048 um
#   ahead of a line end and for the 0.072 um that a wire wider than 0.024 um asks,
# - M2 and M3, at the line ends along the preferred direction: the end-to-end spacing of 0.031 um
#   less the plain 0.018 um.
# The obstructions exist only in this scratch session.
dbu = block.getDbUnitsPerMicron()
keep_out = {"M6": (0.032, 0.032), "M7": (0.032, 0.032), "M4": (0.024, 0.024), "M5": (0.024, 0.024),
            "M2": (0.013, 0.0), "M3": (0.013, 0.0)}
kept_out = 0
for net in trunks:
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                x, y = box.getViaXY()
                via = box.getTechVia() or box.getBlockVia()
                rects = [(b.getTechLayer(), b.xMin() + x, b.yMin() + y, b.xMax() + x, b.yMax() + y)
                         for b in via.getBoxes()]
            else:
                rects = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())]
            for layer, x1, y1, x2, y2 in rects:
                if layer is None or layer.getName() not in keep_out:
                    continue
                along, across = (round(value * dbu) for value in keep_out[layer.getName()])
                grow_x, grow_y = (along, across) if layer.getDirection() == "HORIZONTAL" else (across, along)
                odb.dbObstruction.create(block, layer, x1 - grow_x, y1 - grow_y, x2 + grow_x, y2 + grow_y)
                kept_out += 1
print(f"drt: {kept_out} keep-out obstructions around the held trunk")

# GUIDES
# A DEF has no route guides, so the trunk database's global route guides are copied net by net.
guided = 0
for net in block.getNets():
    if net.isSpecial():
        continue
    original = main.findNet(net.getName())
    if original is None:
        fail(f"net {net.getName()} of the DEF copy is not in the trunk database")
    net.clearGuides()
    for guide in original.getGuides():
        layer = block.getTech().findLayer(guide.getLayer().getName())
        via_layer = guide.getViaLayer()
        if via_layer is not None:
            via_layer = block.getTech().findLayer(via_layer.getName())
        copy = odb.dbGuide.create(net, layer, via_layer, guide.getBox(), guide.isCongested())
        copy.setIsConnectedToTerm(guide.isConnectedToTerm())
        copy.setIsJumper(guide.isJumper())
        guided += 1
print(f"drt: {guided} route guides copied")

# DETAILED ROUTE
# The reserved M6 and M7 tracks are off the track grid and under obstructions, so the router never
# uses them. The last few markers cost the router an hour of iterations in earlier runs
# (runs/routing.rst), so it stops at 30 and the ECO stage's route takes what is left.
tcl(f"detailed_route -output_drc {reports}/route_drc.rpt -output_maze {build}/logs/maze.log "
    f"-droute_end_iter 30 -drc_report_iter_step 10 -verbose 1")
print(f"drt: {design.evalTclString('detailed_route_num_drvs')} violations after detailed route")

# SPLICE
# Each routed signal net's wire is copied into the trunk database, opcode by opcode, with layers,
# vias, rules, pins and junctions looked up there by name.
copier = WireCopier(main, fail)
copied = 0
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    target_net = main.findNet(net.getName())
    if target_net is None or target_net.isSpecial() or target_net.getName() in trunk_names:
        fail(f"routed net {net.getName()} has no plain signal net of that name in the trunk database")
    if target_net.getWire() is not None:
        odb.dbWire.destroy(target_net.getWire())
    copier.copy(net, target_net)
    copied += 1
print(f"drt: {copied} routed nets copied into the trunk database")

# CHECKS
# Against a fresh read of the trunk database: the trunk is as the trunk stage left it, every other
# signal wire decodes as the router's own, and every plain net with two pins or more has a wire.
pristine = odb.read_db(odb.dbDatabase.create(), source).getChip().getBlock()
held, compared = check_routed(main, pristine, block, fail)
print(f"drt: {held} trunk nets as the trunk stage left them, {compared} signal wires as routed, "
      f"0 signal nets without wires")
odb.write_db(main_db, target)
print(f"drt: wrote {target} after {(time.time() - started) / 60:.1f} minutes")
