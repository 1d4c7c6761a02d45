import os
import re
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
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
# M2 to M5 are blocked everywhere but in the pin windows of the nets being routed, strip by strip.
def block_lower_layers(windows):
    ys = sorted({die.yMin(), die.yMax()} | {w[1] for w in windows} | {w[3] for w in windows})
    ys = [y for y in ys if die.yMin() <= y <= die.yMax()]
    rects = []
    for y0, y1 in zip(ys, ys[1:]):
        x = die.xMin()
        for x0, x1 in sorted((w[0], w[2]) for w in windows if w[1] <= y0 and w[3] >= y1):
            if x0 > x:
                rects.append((x, y0, x0, y1))
            x = max(x, x1)
        if x < die.xMax():
            rects.append((x, y0, die.xMax(), y1))
    return [odb.dbObstruction_create(block, technology.findLayer(name), *rect)
            for name in ("M2", "M3", "M4", "M5") for rect in rects]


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

# A net may still use a window of another trunk net for a short jog on M5. Such nets are routed
# once more, in one round of nets whose windows do not meet. In trials the router did not take up
# blockages made after its first call in a session: it routes the nets again as if inside the
# first round's blockages, with every trunk window open, and in the release runs
# it cleared one net of four or five. A round in a fresh session routed every trunk net again
# inside the closed windows, so a working round needs the other trunk nets frozen first.
routing = list(trunks)
for round_number in range(1, 3):
    blockages = block_lower_layers(windows_of(routing))
    tcl(f"detailed_route -output_drc {reports}/trunk_drc_{round_number}.rpt -droute_end_iter 20 -verbose 0")
    violations = int(design.evalTclString("detailed_route_num_drvs"))
    for blockage in blockages:
        odb.dbObstruction_destroy(blockage)

    strays = {net.getName(): stray_shapes(net) for net in trunks}
    offenders = [net for net in trunks if strays[net.getName()]]
    print(f"trunk: round {round_number}, {len(routing)} nets routed, {violations} violations, "
          f"{len(offenders)} nets with {sum(len(found) for found in strays.values())} shapes outside their pin windows")
    for net in offenders:
        for name, rect, distance in strays[net.getName()][:4]:
            print(f"trunk:   {net.getName()} {name} ({rect[0] / dbu:.3f}, {rect[1] / dbu:.3f}) to "
                  f"({rect[2] / dbu:.3f}, {rect[3] / dbu:.3f}), {distance / dbu:.2f} um from its nearest pin")
    if not offenders or round_number == 2:
        break

    routing = []
    taken = []
    for net in offenders:
        own = windows_of([net])
        if not any(overlaps(a, b) for a in own for b in taken):
            routing.append(net)
            taken.extend(own)
    for net in routing:
        odb.dbWire.destroy(net.getWire())

unrouted = [net.getName() for net in trunks if net.getWire() is None]
if unrouted:
    sys.exit(f"trunk: {len(unrouted)} trunk nets left without wires, first {unrouted[0]}")

# RELEASE
for net, guides in held:
    net.clearSpecial()
    for layer, via_layer, box, congested, to_term, jumper in guides:
        guide = odb.dbGuide.create(net, layer, via_layer, box, congested)
        guide.setIsConnectedToTerm(to_term)
        guide.setIsJumper(jumper)
design.writeDb(target)
