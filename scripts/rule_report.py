import argparse
import bisect
import hashlib
import os
import re
import sys

import odb

RESERVED_LAYERS = ("M6", "M7")
RESERVED_EVERY = 4
TRUNK_LAYERS = ("M6", "M7")
TRUNK_CUT = "V6"
STACK_HALO_UM = 1.0
CLOCK_PORT = "core_clk"
IDLE_RESULT = os.path.join(os.environ.get("CHECKS_OUT", "build/checks"), "idle_power/result.txt")

parser = argparse.ArgumentParser(usage="openroad -python scripts/rule_report.py [--out REPORT] DATABASE.odb")
parser.add_argument("database")
parser.add_argument("--out", help="also write the full report, with every shape and cell it finds, to this file")
arguments = parser.parse_args()
source = arguments.database
if not os.path.isfile(source):
    sys.exit(f"rule_report: FAIL, {source} not found")

database = odb.read_db(odb.dbDatabase.create(), source)
if database is None or database.getChip() is None:
    sys.exit(f"rule_report: FAIL, {source} holds no design")
block = database.getChip().getBlock()
technology = database.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
failures = []
print(f"rule_report: {source}")


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def named(path):
    """A database or file by its path, the file it resolves to and its content hash."""
    target = f" (link to {os.readlink(path)})" if os.path.islink(path) else ""
    return f"{path}{target}, sha256 {sha256_of(path)}"


measured_on = named(source)
track_rows = []


def rect_of(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def layer_boxes(box, transform=None):
    """(layer, rectangle) for a dbBox or dbSBox, each layer of a via separately."""
    if box.isVia():
        via = box.getTechVia() or box.getBlockVia()
        x, y = box.getViaXY()
        for via_box in via.getBoxes():
            yield via_box.getTechLayer(), (via_box.xMin() + x, via_box.yMin() + y,
                                           via_box.xMax() + x, via_box.yMax() + y)
    elif transform is None:
        yield box.getTechLayer(), rect_of(box)
    else:
        rect = odb.Rect(*rect_of(box))
        transform.apply(rect)
        yield box.getTechLayer(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def wire_shapes(net):
    """(layer, rectangle, is_via) for each shape of a net's routed wire, each via layer separately."""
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
                    yield box.getTechLayer(), (box.xMin() + x, box.yMin() + y,
                                               box.xMax() + x, box.yMax() + y), True
            else:
                yield item.getTechLayer(), rect_of(item), False


# RESERVED TRACKS
# Tracks of each layer are counted from the die origin, the first track being number one, and
# every fourth is reserved. A shape counts when it comes closer to the reserved track's wire
# than the layer's minimum spacing, so a feedthrough drawn there would be legal.
reserved = {}
for layer_name in RESERVED_LAYERS:
    layer = technology.findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    if grid is None:
        sys.exit(f"rule_report: FAIL, no {layer_name} track grid")
    vertical = layer.getDirection() == "VERTICAL"
    tracks = grid.getGridX() if vertical else grid.getGridY()
    origin = die.xMin() if vertical else die.yMin()
    pitch = layer.getPitch()
    first = (min(tracks) - origin) % pitch + origin
    off_grid = [track for track in tracks if (track - first) % pitch]
    if off_grid:
        sys.exit(f"rule_report: FAIL, {len(off_grid)} {layer_name} tracks are off the {pitch} pitch")
    on_reserved = sum(1 for track in tracks if (track - first) // pitch % RESERVED_EVERY == RESERVED_EVERY - 1)
    die_high = die.xMax() if vertical else die.yMax()
    reserved_count = len(range(first + (RESERVED_EVERY - 1) * pitch, die_high, RESERVED_EVERY * pitch))
    keep_out = layer.getWidth() // 2 + layer.getSpacing()
    reserved[layer_name] = (vertical, first, pitch, keep_out, layer.getWidth() // 2)
    axis = "x" if vertical else "y"
    print(f"rule_report: {layer_name} tracks at {axis} = {first / dbu:.3f} + {pitch / dbu:.3f} n um for n = 0, 1, 2 and on, "
          f"the pitch from the technology LEF and the first track above the die origin from the track grid; "
          f"track n + 1 is reserved where n mod {RESERVED_EVERY} = {RESERVED_EVERY - 1}, with a keep-out of "
          f"{keep_out / dbu:.3f} um either side of its centre; {on_reserved} grid tracks lie on reserved positions")
    track_rows.append(f"{layer_name:<6} {'vertical' if vertical else 'horizontal':<10} {reserved_count:>6} "
                  f"{pitch / dbu:>9.3f} {RESERVED_EVERY * pitch / dbu:>9.3f} "
                  f"{(first + (RESERVED_EVERY - 1) * pitch - origin) / dbu:>10.3f} {keep_out / dbu:>8.3f}")


def reserved_hit(layer_name, rect):
    vertical, first, pitch, keep_out, _ = reserved[layer_name]
    low, high = (rect[0], rect[2]) if vertical else (rect[1], rect[3])
    index = max(0, (low - keep_out - first) // pitch)
    while first + index * pitch - keep_out < high:
        centre = first + index * pitch
        if index % RESERVED_EVERY == RESERVED_EVERY - 1 and low < centre + keep_out and high > centre - keep_out:
            return centre
        index += 1
    return None


def is_reservation(layer_name, rect):
    """The flow's own blockage that covers exactly one reserved track."""
    vertical, first, pitch, _, half_width = reserved[layer_name]
    low, high = (rect[0], rect[2]) if vertical else (rect[1], rect[3])
    centre = (low + high) // 2
    return ((centre - first) % pitch == 0 and (centre - first) // pitch % RESERVED_EVERY == RESERVED_EVERY - 1
            and high - low <= 2 * half_width)


shapes_on_tracks = []
hits = {kind: 0 for kind in ("signal wires and vias", "special wires and vias", "block pins",
                             "cell pins and obstructions", "other obstructions")}
examples = []


def count_hit(kind, layer, rect, owner):
    if layer is None or layer.getName() not in reserved:
        return
    centre = reserved_hit(layer.getName(), rect)
    if centre is not None:
        hits[kind] += 1
        line = (f"{kind}: {owner} on {layer.getName()} ({rect[0] / dbu:.3f}, {rect[1] / dbu:.3f}) "
                f"to ({rect[2] / dbu:.3f}, {rect[3] / dbu:.3f}), track at {centre / dbu:.3f}")
        shapes_on_tracks.append(line)
        if len(examples) < 10:
            examples.append(line)


routed_nets = 0
trunk_layer_shapes = []   # (layer name, rectangle, net name) of every net's wires on M6 and M7
for net in block.getNets():
    for swire in net.getSWires():
        for sbox in swire.getWires():
            for layer, rect in layer_boxes(sbox):
                count_hit("special wires and vias", layer, rect, net.getName())
                if layer is not None and layer.getName() in TRUNK_LAYERS:
                    trunk_layer_shapes.append((layer.getName(), rect, net.getName()))
    if net.getWire() is not None:
        routed_nets += 1
        for layer, rect, _ in wire_shapes(net):
            count_hit("signal wires and vias", layer, rect, net.getName())
            if layer.getName() in TRUNK_LAYERS:
                trunk_layer_shapes.append((layer.getName(), rect, net.getName()))

for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            count_hit("block pins", box.getTechLayer(), rect_of(box), bterm.getName())

high_masters = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() not in high_masters:
        boxes = list(master.getObstructions())
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                boxes.extend(mpin.getGeometry())
        high_masters[master.getName()] = [box for box in boxes
                                          if box.getTechLayer() and box.getTechLayer().getName() in reserved]
    if high_masters[master.getName()] and inst.isPlaced():
        for box in high_masters[master.getName()]:
            for layer, rect in layer_boxes(box, inst.getTransform()):
                count_hit("cell pins and obstructions", layer, rect, inst.getName())

reservations = 0
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    layer = box.getTechLayer()
    if layer is not None and layer.getName() in reserved and is_reservation(layer.getName(), rect_of(box)):
        reservations += 1
        continue
    count_hit("other obstructions", layer, rect_of(box), "obstruction")

print(f"rule_report: {reservations} reserved tracks carry the flow's blockage")
for kind, count in hits.items():
    print(f"rule_report: reserved tracks, {kind}: {count} (limit 0)")
for line in examples:
    print(f"rule_report:   {line}")
if sum(hits.values()):
    failures.append("reserved tracks")
if routed_nets == 0:
    print("rule_report: reserved tracks, no signal net is routed, so wires are not judged")
    failures.append("reserved tracks not judged")

# CLOCK TRUNK
# A trunk net is a net of the core clock tree (reached from the port through buffers, inverters
# and clock gates) that is driven by the port, a buffer, an inverter or a clock gate, and whose
# every load is a buffer, inverter or clock gate. Shapes below M6 count as a pin's via stack when
# they lie within the halo of one of the net's pins.
repeater = re.compile(r"^(BUF|HB|INV|CKINV)")
clock_gate = re.compile(r"^ICG")
port = block.findBTerm(CLOCK_PORT)
if port is None or port.getNet() is None:
    sys.exit(f"rule_report: FAIL, port {CLOCK_PORT} is missing or drives nothing")

trunks = []
pending = [port.getNet()]
seen = set()
while pending:
    net = pending.pop()
    if net.getName() in seen:
        continue
    seen.add(net.getName())
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    tree_loads = [iterm for iterm in loads
                  if repeater.match(iterm.getInst().getMaster().getName())
                  or (clock_gate.match(iterm.getInst().getMaster().getName()) and iterm.getMTerm().getName() == "CLK")]
    if loads and len(tree_loads) == len(loads):
        trunks.append(net)
    for iterm in tree_loads:
        for output in iterm.getInst().getITerms():
            if output.isOutputSignal() and output.getNet() is not None:
                pending.append(output.getNet())


def level(layer):
    """Routing level of a metal, or of the metal above a cut."""
    return layer.getUpperLayer().getRoutingLevel() if layer.getType() == "CUT" else layer.getRoutingLevel()


trunk_level = level(technology.findLayer(TRUNK_LAYERS[0]))
halo = int(STACK_HALO_UM * dbu)
trunk_length = {}
net_lengths = {}
off_layer_list = []
window_length = 0
off_layer_shapes = 0
off_layer_length = 0
unrouted = []
offenders = []
for net in trunks:
    if net.getWire() is None:
        unrouted.append(net.getName())
        continue
    pins = [rect_of(iterm.getBBox()) for iterm in net.getITerms()]
    for bterm in net.getBTerms():
        pins.extend(rect_of(box) for bpin in bterm.getBPins() for box in bpin.getBoxes())
    lengths_here = net_lengths.setdefault(net.getName(), {"off": [0, 0]})
    for layer, rect, is_via in wire_shapes(net):
        name = layer.getName()
        length = max(rect[2] - rect[0], rect[3] - rect[1])
        if not is_via and layer.getType() == "ROUTING":
            lengths_here[name] = lengths_here.get(name, 0) + length
        if name in TRUNK_LAYERS or name == TRUNK_CUT:
            if not is_via:
                trunk_length[name] = trunk_length.get(name, 0) + max(rect[2] - rect[0], rect[3] - rect[1])
            continue
        if level(layer) <= trunk_level and any(
                rect[0] >= pin[0] - halo and rect[1] >= pin[1] - halo and
                rect[2] <= pin[2] + halo and rect[3] <= pin[3] + halo for pin in pins):
            if not is_via and layer.getType() == "ROUTING":
                window_length += length
            continue
        off_layer_shapes += 1
        lengths_here["off"][0] += 1
        off_layer_list.append(f"{net.getName()} {'via' if is_via else 'wire'} on {name} ({rect[0] / dbu:.3f}, "
                              f"{rect[1] / dbu:.3f}) to ({rect[2] / dbu:.3f}, {rect[3] / dbu:.3f})")
        if not is_via:
            off_layer_length += length
            lengths_here["off"][1] += length
        if net.getName() not in offenders:
            offenders.append(net.getName())

lengths = ", ".join(f"{length / dbu:.1f} um on {name}" for name, length in sorted(trunk_length.items()))
print(f"rule_report: core clock trunk, {len(trunks)} nets with {lengths or 'no wire'} on the trunk layers")
print(f"rule_report: core clock trunk, shapes off M6 and M7 farther than {STACK_HALO_UM} um from a pin: "
      f"{off_layer_shapes} (limit 0), {off_layer_length / dbu:.2f} um of wire")
print(f"rule_report: core clock trunk, wire on M1 to M5 inside the {STACK_HALO_UM} um pin windows: "
      f"{window_length / dbu:.2f} um")
for name in offenders[:10]:
    print(f"rule_report:   off-layer trunk net {name}")
if offenders:
    failures.append("clock trunk")
if not trunks:
    print("rule_report: core clock trunk, no trunk net, so the tree is not built and the rule is not judged")
    failures.append("clock trunk not judged")
elif unrouted:
    print(f"rule_report: core clock trunk, {len(unrouted)} nets not routed, so not judged (first {unrouted[0]})")
    failures.append("clock trunk not judged")

# TRUNK SPACING
# On M6 and M7 the trunk keeps double spacing to its neighbours: no wire or via of another net on
# the same layer comes closer to a trunk shape than twice the layer's minimum spacing, measured
# corner to corner where the two do not run side by side, as the router measures spacing.
trunk_names = {net.getName() for net in trunks}
bucket = int(dbu)
neighbours = {}
for name, rect, owner in trunk_layer_shapes:
    for bx in range(rect[0] // bucket, rect[2] // bucket + 1):
        for by in range(rect[1] // bucket, rect[3] // bucket + 1):
            neighbours.setdefault((name, bx, by), []).append((rect, owner))
close_pairs = set()
close_nets = set()
close_examples = []
for name, rect, owner in trunk_layer_shapes:
    if owner not in trunk_names:
        continue
    spacing = 2 * technology.findLayer(name).getSpacing()
    for bx in range((rect[0] - spacing) // bucket, (rect[2] + spacing) // bucket + 1):
        for by in range((rect[1] - spacing) // bucket, (rect[3] + spacing) // bucket + 1):
            for other, other_owner in neighbours.get((name, bx, by), []):
                if other_owner == owner:
                    continue
                gap_x = max(0, other[0] - rect[2], rect[0] - other[2])
                gap_y = max(0, other[1] - rect[3], rect[1] - other[3])
                if gap_x * gap_x + gap_y * gap_y >= spacing * spacing:
                    continue
                pair = (name, rect, other)
                if pair in close_pairs:
                    continue
                close_pairs.add(pair)
                if (owner, other_owner) in close_nets:
                    continue
                close_nets.add((owner, other_owner))
                if len(close_examples) < 10:
                    close_examples.append(
                        f"{owner} and {other_owner} on {name} at ({rect[0] / dbu:.3f}, {rect[1] / dbu:.3f}), "
                        f"{(gap_x * gap_x + gap_y * gap_y) ** 0.5 / dbu:.3f} um apart against {spacing / dbu:.3f} um")
print(f"rule_report: core clock trunk, shapes of other nets closer than double spacing on M6 and M7: "
      f"{len(close_pairs)} (limit 0), between {len(close_nets)} pairs of nets")
for line in close_examples:
    print(f"rule_report:   {line}")
if close_pairs:
    failures.append("trunk spacing")

# PADDING
# Every cell with five or more signal pins keeps one free site on each side within its row.
# Fillers and decaps count as free, row ends and any other cell or macro do not.
def signal_pins(master):
    return sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))


rows_at = {}
for row in block.getRows():
    rows_at.setdefault(row.getOrigin()[1], []).append(row)
row_ys = sorted(rows_at)
row_height = min(row.getBBox().dy() for row in block.getRows()) if row_ys else 0

occupied = {}
padded = []
unplaced = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() == "CORE_SPACER":
        continue
    if not inst.isPlaced():
        unplaced += 1
        continue
    box = inst.getBBox()
    for y in row_ys[bisect.bisect_right(row_ys, box.yMin() - row_height):bisect.bisect_left(row_ys, box.yMax())]:
        occupied.setdefault(y, []).append((box.xMin(), box.xMax(), inst.getName()))
    if not master.isBlock() and signal_pins(master) >= 5:
        padded.append(inst)

for intervals in occupied.values():
    intervals.sort()

short_sides = 0
short_examples = []
short_list = []
for inst in padded:
    box = inst.getBBox()
    y = box.yMin()
    row = next((row for row in rows_at.get(y, []) if row.getBBox().xMin() <= box.xMin() < row.getBBox().xMax()), None)
    if row is None:
        short_sides += 2
        short_list.append(f"{inst.getName()} lies in no row")
        if len(short_examples) < 10:
            short_examples.append(short_list[-1])
        continue
    site = row.getSite().getWidth()
    intervals = occupied[y]
    here = bisect.bisect_left(intervals, (box.xMin(), box.xMax(), inst.getName()))
    left = max([row.getBBox().xMin()] + [x_max for x_min, x_max, name in intervals[max(0, here - 3):here]
                                         if x_max <= box.xMin()])
    right = min([row.getBBox().xMax()] + [x_min for x_min, x_max, name in intervals[here + 1:here + 4]
                                          if x_min >= box.xMax()])
    overlapping = [name for x_min, x_max, name in intervals[max(0, here - 3):here + 4]
                   if name != inst.getName() and x_min < box.xMax() and x_max > box.xMin()]
    if overlapping:
        left = right = box.xMin()
    for side, gap in (("left", box.xMin() - left), ("right", right - box.xMax())):
        if gap < site:
            short_sides += 1
            short_list.append(f"{inst.getName()} ({inst.getMaster().getName()}) {side} gap {gap / dbu:.3f} um")
            if len(short_examples) < 10:
                short_examples.append(short_list[-1])

print(f"rule_report: padding, {len(padded)} placed cells with five or more signal pins, "
      f"{short_sides} sides with less than one free site (limit 0)")
for line in short_examples:
    print(f"rule_report:   {line}")
if short_sides:
    failures.append("padding")
if unplaced or not padded:
    print(f"rule_report: padding, {unplaced} cells not placed, so the rule is not judged")
    failures.append("padding not judged")

# IDLE POWER
# scripts/idle_power writes its result and takes its windows from the workload's marks on the RTL.
idle_lines = []
idle_basis = None
idle_hash = None
if os.path.isfile(IDLE_RESULT):
    for line in open(IDLE_RESULT):
        print(f"rule_report: {line.rstrip()}")
        idle_lines.append(line.rstrip())
        basis = re.match(r"rests on activity of (\S+) ", line)
        if basis:
            idle_basis = basis.group(1)
        recorded = re.match(r"design (\S+) sha256 (\S+)", line)
        if recorded:
            idle_hash = recorded.group(2)
else:
    print(f"rule_report: idle-to-full-load ratio not measured yet ({IDLE_RESULT} missing)")
marks = {}
marks_log = os.path.join(os.path.dirname(IDLE_RESULT), "rtl_run.log")
if os.path.isfile(marks_log):
    for line in open(marks_log):
        mark = re.match(r"FIGURE (idle|load)_(start|end)_ns (\d+)$", line.strip())
        if mark:
            marks.setdefault(f"{mark.group(1)}_{mark.group(2)}", int(mark.group(3)))

verdict = "FAIL, " + ", ".join(failures) if failures else "PASS"
print(f"rule_report: {verdict}")

# REPORT FILE
if arguments.out:
    text = [f"Rule report of {source}", "",
            f"Written by scripts/rule_report.py. Sections 1 to 3 are measured on {measured_on}.", ""]

    text += ["1. Reserved M6 and M7 tracks", "",
             f"Measured on {measured_on}.",
             f"Tracks are counted from the die origin at ({die.xMin() / dbu:.3f}, {die.yMin() / dbu:.3f}) um, the first "
             f"track above it being number one, and every fourth is reserved. The offset is that of the "
             "first reserved track, and a block shape counts when it comes within the keep-out of its centre.", "",
             "layer  direction  tracks  pitch um  period um  offset um  keep-out um"]
    text += track_rows
    text += ["", f"Flow blockages on reserved tracks: {reservations}"]
    text += [f"Block shapes on reserved tracks, {kind}: {count}" for kind, count in hits.items()]
    text += [f"  {line}" for line in shapes_on_tracks]
    if routed_nets == 0:
        text.append("No signal net is routed, so wires are not judged.")
    text.append("")

    layer_names = [f"M{index}" for index in range(1, 8)]
    text += ["2. Core clock trunk", "",
             f"Measured on {measured_on}.",
             f"{len(trunks)} trunk nets. Lengths are in um per layer. Off-layer shapes lie off "
             f"{' and '.join(TRUNK_LAYERS)} and farther than {STACK_HALO_UM} um from every pin of the net.", "",
             f"{'net':<48}" + "".join(f"{name:>9}" for name in layer_names) + f"{'off shapes':>11}{'off um':>9}"]
    for net in trunks:
        lengths_here = net_lengths.get(net.getName())
        if lengths_here is None:
            text.append(f"{net.getName():<48} not routed")
            continue
        text.append(f"{net.getName():<48}" + "".join(f"{lengths_here.get(name, 0) / dbu:>9.2f}" for name in layer_names)
                    + f"{lengths_here['off'][0]:>11}{lengths_here['off'][1] / dbu:>9.2f}")
    text += ["", f"Wire on the trunk layers: {lengths or 'none'}",
             f"Shapes off {' and '.join(TRUNK_LAYERS)} beyond the pin windows: {off_layer_shapes} (limit 0), "
             f"{off_layer_length / dbu:.2f} um of wire",
             f"Wire on M1 to M5 inside the {STACK_HALO_UM} um pin windows: {window_length / dbu:.2f} um", ""]
    text += [f"  {line}" for line in off_layer_list]
    text += ["", f"Shapes of other nets closer than double spacing to a trunk shape on "
             f"{' and '.join(TRUNK_LAYERS)}: {len(close_pairs)} (limit 0)"]
    text += [f"  {line}" for line in close_examples]
    text.append("")

    masters = {}
    for inst in padded:
        masters[inst.getMaster().getName()] = masters.get(inst.getMaster().getName(), 0) + 1
    text += ["3. Padding of cells with five or more signal pins", "",
             f"Measured on {measured_on}.",
             f"{len(padded)} placed cells, {short_sides} sides with less than one free site (limit 0), "
             f"{unplaced} cells not placed.", "", f"{'master':<28}{'cells':>7}"]
    text += [f"{name:<28}{count:>7}" for name, count in sorted(masters.items())]
    text += ["", "Sides with less than one free site:" if short_list else "Sides with less than one free site: none"]
    text += [f"  {line}" for line in short_list]
    text.append("")

    text += ["4. Idle-to-full-load standard-cell power", ""]
    if idle_lines:
        text += idle_lines + [""]
        if marks:
            text.append(f"Workload windows: idle {marks.get('idle_start')} to {marks.get('idle_end')} ns, load "
                        f"{marks.get('load_start')} to {marks.get('load_end')} ns (marks of the workload on the RTL, "
                        f"from {marks_log})")
        if idle_basis and os.path.isfile(idle_basis):
            now = named(idle_basis)
            if idle_hash is None:
                text.append(f"Measured on {idle_basis}. {IDLE_RESULT} records no hash of it, and the file at that "
                            f"path is now {now}.")
            else:
                agrees = "the same" if now.endswith(idle_hash) else "NOT the same as"
                text.append(f"Measured on {idle_basis}, sha256 {idle_hash}, {agrees} the file at that path now "
                            f"({now}).")
        else:
            text.append(f"Measured on {idle_basis}, which is no longer there.")
    else:
        text.append(f"Not measured ({IDLE_RESULT} missing).")
    text += ["", f"Verdict: {verdict}"]

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"rule_report: wrote {arguments.out}")

sys.exit(1 if failures else 0)
