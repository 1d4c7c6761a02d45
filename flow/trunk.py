import os
import re
import subprocess
import sys

import odb
from openroad import Design, Tech

# trunk.py SOURCE TARGET routes the trunk from the global-routed database. In trials the router
# did not take up blockages made after its first call in a session, so each further round runs
# in a fresh session of its own: trunk.py --again SOURCE TARGET ROUND.
again = sys.argv[1] == "--again"
arguments = sys.argv[2:] if again else sys.argv[1:]
source, target = arguments[:2]
round_number = int(arguments[2]) if again else 1
last_round = 3
flow_dir = os.path.dirname(os.path.abspath(__file__))
reports = os.path.join(os.environ["FLOW_BUILD"], "reports")
os.makedirs(reports, exist_ok=True)
tech = Tech()
design = Design(tech)
design.readDb(source)


# A Tcl error here is only printed, so each command is caught and stops the stage.
def tcl(command):
    if design.evalTclString(f"catch {{{command}}} message") != "0":
        sys.exit(f"trunk: {command.strip().splitlines()[0]} failed: {design.evalTclString('set message')}")


tcl(f"source {flow_dir}/config.tcl")
tcl(f"set_thread_count {os.environ['THREADS']}")
block = design.getBlock()
technology = block.getDb().getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# FILL
# Decap cells carry M1 shapes beside their rails, so every row is filled before any routing.
# The plain fillers close the gaps that no decap fits, and each threshold flavour takes fill of
# its own implant.
if not again:
    tcl("""
set fill_masters {}
foreach vt $vt_flavors {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_[string map {VT {}} $vt]
  }
}
filler_placement $fill_masters
global_connect
check_placement
""")

# TRUNK NETS
# Nets of the core clock tree from the port down to the last buffer level: each is driven by the
# port, a buffer, an inverter or a clock gate, and every load is one of those.
repeater = re.compile(r"^(BUF|HB|INV|CKINV)")


def tree_load(iterm):
    master = iterm.getInst().getMaster().getName()
    return bool(repeater.match(master)) or (master.startswith("ICG") and iterm.getMTerm().getName() == "CLK")


trunks = []
pending = [block.findBTerm("core_clk").getNet()]
seen = set()
while pending:
    net = pending.pop()
    if net.getName() in seen:
        continue
    seen.add(net.getName())
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    tree = [iterm for iterm in loads if tree_load(iterm)]
    if loads and len(tree) == len(loads):
        trunks.append(net)
    for iterm in tree:
        for output in iterm.getInst().getITerms():
            if output.isOutputSignal() and output.getNet() is not None:
                pending.append(output.getNet())
print(f"trunk: {len(trunks)} core clock trunk nets")

# PIN WINDOWS
# Below M6 a trunk may only have its via stacks and their pads within 1 um of its own pins. The
# router is given 0.3 um, since with 0.9 um a net often jogged on M5 through the window of
# another trunk net's pin, 1 to 4 um from its own.
allowance = dbu
window_halo = int(0.3 * dbu)
trunk_level = technology.findLayer("M6").getRoutingLevel()


def pin_boxes(net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    boxes += [box for bterm in net.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    return [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes]


def level(layer):
    return layer.getUpperLayer().getRoutingLevel() if layer.getType() == "CUT" else layer.getRoutingLevel()


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                x, y = item.getViaXY()
                for box in via.getBoxes():
                    yield box.getTechLayer(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            else:
                yield item.getTechLayer(), (item.xMin(), item.yMin(), item.xMax(), item.yMax())


def stray_shapes(net):
    """Shapes below M6, and vias from M5 up, outside the net's own 1 um pin windows."""
    pins = pin_boxes(net)
    found = []
    for layer, rect in wire_shapes(net):
        if level(layer) > trunk_level or layer.getName() in ("M6", "M7", "V6"):
            continue
        if not any(rect[0] >= pin[0] - allowance and rect[1] >= pin[1] - allowance and
                   rect[2] <= pin[2] + allowance and rect[3] <= pin[3] + allowance for pin in pins):
            distance = min(max(pin[0] - rect[2], rect[0] - pin[2], pin[1] - rect[3], rect[1] - pin[3], 0)
                           for pin in pins)
            found.append((layer.getName(), rect, distance))
    return found


def windows_of(nets):
    return [(box[0] - window_halo, box[1] - window_halo, box[2] + window_halo, box[3] + window_halo)
            for net in nets for box in pin_boxes(net)]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# BLOCKAGES
# M2 to M5 are blocked everywhere but in the openings given for each layer, strip by strip.
lower_layers = ("M2", "M3", "M4", "M5")


def block_lower_layers(openings):
    blockages = []
    for name in lower_layers:
        windows = openings[name]
        ys = sorted({die.yMin(), die.yMax()} | {w[1] for w in windows} | {w[3] for w in windows})
        ys = [y for y in ys if die.yMin() <= y <= die.yMax()]
        for y0, y1 in zip(ys, ys[1:]):
            x = die.xMin()
            for x0, x1 in sorted((w[0], w[2]) for w in windows if w[1] <= y0 and w[3] >= y1):
                if x0 > x:
                    blockages.append(odb.dbObstruction_create(block, technology.findLayer(name), x, y0, x0, y1))
                x = max(x, x1)
            if x < die.xMax():
                blockages.append(odb.dbObstruction_create(block, technology.findLayer(name), x, y0, die.xMax(), y1))
    return blockages


# HOLD THE OTHER NETS
# The router takes only the trunk nets while every other net is special and has no guides. Their
# guides are kept here and given back afterwards.
trunk_names = {net.getName() for net in trunks}
held = []
for net in block.getNets():
    if net.isSpecial() or net.getName() in trunk_names:
        continue
    guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(),
               guide.isConnectedToTerm(), guide.isJumper()) for guide in net.getGuides()]
    held.append((net, guides))
    net.clearGuides()
    net.setSpecial()
print(f"trunk: {len(held)} other nets held")

# ROUNDS
# M1 carries the cell pins and is left out of the trunk routes.
tcl("set_routing_layers -signal M2-M7")

# The first round routes every trunk net with the pin windows of all of them open, so a net may
# still jog on M5 through the window of another net's pin, or join two close pins on M2. In trials
# the router did not take up blockages made after its first call in a session, so each further
# round runs in a fresh session and routes such nets again with only their own windows open. The
# other trunk nets are frozen for it: held like every other net, and their wires from M2 up given
# to the router as blockages, since a fresh session otherwise routes them all again inside the
# closed windows. Their wires are detached from them meanwhile, since the router clears the wires
# of held nets. Their M1 and V1 shapes, at the cell pins, are left out of the blockages.
def signature(net):
    return sorted((layer.getName(), rect) for layer, rect in wire_shapes(net))


frozen = []
frozen_blockages = []
frozen_wires = []
kept = {}
if not again:
    routing = list(trunks)
    openings = {name: windows_of(routing) for name in lower_layers}
else:
    routing = []
    taken = []
    for net in trunks:
        if stray_shapes(net):
            own = windows_of([net])
            if not any(overlaps(a, b) for a in own for b in taken):
                routing.append(net)
                taken.extend(own)
    openings = {name: list(taken) for name in lower_layers}
    kept = {net.getName(): signature(net) for net in trunks if net not in routing}
    for net in trunks:
        if net in routing:
            continue
        guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(),
                   guide.isConnectedToTerm(), guide.isJumper()) for guide in net.getGuides()]
        frozen.append((net, guides))
        for layer, rect in wire_shapes(net):
            if layer.getName() not in ("M1", "V1"):
                frozen_blockages.append(odb.dbObstruction_create(block, layer, *rect))
        frozen_wires.append((net, net.getWire()))
        net.getWire().detach()
        net.clearGuides()
        net.setSpecial()
    for net in routing:
        odb.dbWire.destroy(net.getWire())
    print(f"trunk: round {round_number}, {len(frozen)} trunk nets frozen as {len(frozen_blockages)} blockages")

blockages = block_lower_layers(openings)
# A later round keeps the pin access of the first: where it was computed again, the router crashed
# while writing it back (twice in trials).
pin_access = " -no_pin_access" if again else ""
tcl(f"detailed_route -output_drc {reports}/trunk_drc_{round_number}.rpt -droute_end_iter 20 -verbose 0{pin_access}")
violations = int(design.evalTclString("detailed_route_num_drvs"))
for blockage in blockages + frozen_blockages:
    odb.dbObstruction_destroy(blockage)
for net, wire in frozen_wires:
    wire.attach(net)

strays = {net.getName(): stray_shapes(net) for net in trunks}
offenders = [net for net in trunks if strays[net.getName()]]
moved = [name for name, shapes in kept.items() if signature(block.findNet(name)) != shapes]
print(f"trunk: round {round_number}, {len(routing)} nets routed, {violations} violations, "
      f"{len(moved)} other trunk nets changed, "
      f"{len(offenders)} nets with {sum(len(found) for found in strays.values())} shapes outside their pin windows")
for net in offenders:
    for name, rect, distance in strays[net.getName()][:4]:
        print(f"trunk:   {net.getName()} {name} ({rect[0] / dbu:.3f}, {rect[1] / dbu:.3f}) to "
              f"({rect[2] / dbu:.3f}, {rect[3] / dbu:.3f}), {distance / dbu:.2f} um from its nearest pin")

unrouted = [net.getName() for net in trunks if net.getWire() is None]
if unrouted:
    sys.exit(f"trunk: {len(unrouted)} trunk nets left without wires, first {unrouted[0]}")

# RELEASE
for net, guides in held + frozen:
    net.clearSpecial()
    for layer, via_layer, box, congested, to_term, jumper in guides:
        guide = odb.dbGuide.create(net, layer, via_layer, box, congested)
        guide.setIsConnectedToTerm(to_term)
        guide.setIsJumper(jumper)
design.writeDb(target)
sys.stdout.flush()
if offenders and round_number < last_round:
    command = ["openroad", "-python", "-no_splash", "-exit", "-threads", os.environ["THREADS"],
               os.path.abspath(__file__), "--again", target, target, str(round_number + 1)]
    sys.exit(subprocess.run(command).returncode)
