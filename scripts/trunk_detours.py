import collections
import re
import sys

import odb

if len(sys.argv) != 2:
    sys.exit("usage: openroad -python scripts/trunk_detours.py DATABASE.odb")
database = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
repeater = re.compile(r"^(BUF|HB|INV|CKINV)")

# TRUNK NETS
trunks = []
pending = [block.findBTerm("core_clk").getNet()]
seen = set()
while pending:
    net = pending.pop()
    if net.getName() in seen:
        continue
    seen.add(net.getName())
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    tree = [iterm for iterm in loads if repeater.match(iterm.getInst().getMaster().getName())
            or (iterm.getInst().getMaster().getName().startswith("ICG") and iterm.getMTerm().getName() == "CLK")]
    if loads and len(tree) == len(loads):
        trunks.append(net)
    for iterm in tree:
        for output in iterm.getInst().getITerms():
            if output.isOutputSignal() and output.getNet() is not None:
                pending.append(output.getNet())
trunk_names = {net.getName() for net in trunks}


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
                    yield box.getTechLayer().getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            else:
                yield item.getTechLayer().getName(), (item.xMin(), item.yMin(), item.xMax(), item.yMax())


# SHAPES ON M6 AND M7
bin_size = 2 * dbu
shapes = {"M6": collections.defaultdict(list), "M7": collections.defaultdict(list)}


def add(layer, rect, kind, owner=""):
    if layer not in shapes:
        return
    for x in range(rect[0] // bin_size, rect[2] // bin_size + 1):
        for y in range(rect[1] // bin_size, rect[3] // bin_size + 1):
            shapes[layer][(x, y)].append((rect, kind, owner))


for net in block.getNets():
    if net.isSpecial():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    for box in via.getBoxes():
                        add(box.getTechLayer().getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y), "supply")
                else:
                    add(sbox.getTechLayer().getName(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()), "supply")
    else:
        kind = "trunk" if net.getName() in trunk_names else "signal"
        for layer, rect in wire_shapes(net):
            add(layer, rect, kind, net.getName())
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer() is not None:
        add(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), "reserved")
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        for box in inst.getMaster().getObstructions():
            if box.getTechLayer() is not None and box.getTechLayer().getName() in shapes:
                rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                inst.getTransform().apply(rect)
                add(box.getTechLayer().getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), "macro")


def found_near(rect, own):
    kinds = set()
    for layer in shapes.values():
        for x in range(rect[0] // bin_size, rect[2] // bin_size + 1):
            for y in range(rect[1] // bin_size, rect[3] // bin_size + 1):
                for other, kind, owner in layer.get((x, y), []):
                    if owner != own and other[0] < rect[2] and other[2] > rect[0] and other[1] < rect[3] and other[3] > rect[1]:
                        kinds.add(kind)
    return kinds


# DETOURS
# Shapes of a trunk net below M6 outside its 1 um pin windows are grouped into detours (shapes
# that touch). Each detour is put down to the first of these found on M6 or M7 within 0.1 um of
# it, so the counts are a reading of the layout and not a proof of the router's reasons.
causes = {
    "pin": "its own pin within 2 um, under no free M6 or M7 track",
    "supply": "a supply via stack (M5 to M8) on M6 or M7",
    "trunk": "another trunk net at double spacing",
    "macro": "a macro obstruction",
    "signal": "another signal wire on M6 or M7",
    "reserved": "a reserved-track blockage",
    "none": "nothing within 0.1 um on M6 or M7",
}
allowance = dbu
margin = int(0.1 * dbu)
counts = collections.Counter()
total_shapes = 0
for net in trunks:
    pins = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in
            [iterm.getBBox() for iterm in net.getITerms()] +
            [box for bterm in net.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()]]
    off = [rect for layer, rect in wire_shapes(net) if layer not in ("M6", "M7", "V6", "V7", "M8", "V8", "M9")
           and not any(rect[0] >= pin[0] - allowance and rect[1] >= pin[1] - allowance and
                       rect[2] <= pin[2] + allowance and rect[3] <= pin[3] + allowance for pin in pins)]
    total_shapes += len(off)
    groups = []
    for rect in off:
        touching = [group for group in groups if any(rect[0] <= other[2] and other[0] <= rect[2] and
                                                     rect[1] <= other[3] and other[1] <= rect[3] for other in group)]
        merged = [rect]
        for group in touching:
            merged += group
            groups.remove(group)
        groups.append(merged)
    for group in groups:
        box = (min(r[0] for r in group) - margin, min(r[1] for r in group) - margin,
               max(r[2] for r in group) + margin, max(r[3] for r in group) + margin)
        distance = min(max(pin[0] - box[2], box[0] - pin[2], pin[1] - box[3], box[1] - pin[3], 0) for pin in pins)
        kinds = found_near(box, net.getName())
        if distance < 2 * dbu:
            counts["pin"] += 1
        else:
            counts[next((kind for kind in ("supply", "trunk", "macro", "signal", "reserved") if kind in kinds), "none")] += 1

print(f"trunk_detours: {sys.argv[1]}, {len(trunks)} trunk nets, {total_shapes} shapes below M6 outside the pin windows "
      f"in {sum(counts.values())} detours")
for kind, count in counts.most_common():
    print(f"trunk_detours: {count:4d} {causes[kind]}")
