import re
import sys

import odb
from openroad import Design, Tech

# TARGETS
START_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
PLACED_UTILIZATION_MAX = 75.0
ASPECT = 1.6
HALO_UM = 2.0
CHANNEL_UM = 10.0
EDGE_UM = 0.5
M8_GAP_MAX_UM = 14.0
MAX_SIGNAL_LAYER = "M7"
SUPPLY_LAYERS = ("M8", "M9")
RESERVED_LAYERS = ("M6", "M7")
RESERVED_EVERY = 4
PADDED_PINS = 5
PIN_LAYERS = ("M4", "M5")
PIN_SIDES = (("core_clk", "west"), ("core_rst_n", "west"), ("smp_", "west"), ("rec_", "east"),
             ("apb_", "south"), ("scan_", "south"))
SCAN_ENABLE = "scan_en"
RELEASE_PINS = "scripts/pins_release_1_1.txt"
PIN_TOLERANCE_UM = 0.001

database = sys.argv[1]
settings = sys.argv[2] if len(sys.argv) > 2 else "flow/config.tcl"
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
technology = design.getTech().getDB().getTech()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
misses = []


def report(item, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
    if not passed:
        misses.append(item)


def um(value):
    return value / dbu


# OUTLINE AND UTILIZATION
width, height = core.dx(), core.dy()
report("outline/aspect", abs(height / width - ASPECT) <= 0.01 * ASPECT,
       f"core {um(width):.3f} x {um(height):.3f} um, height/width {height / width:.3f}")
start = odb.dbDoubleProperty.find(block, "start_utilization")
report("outline/start_utilization",
       start is not None and abs(start.getValue() - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
       f"{start.getValue():.1f}% at the floorplan" if start else "not recorded by the floorplan stage")
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
           if inst.isPlaced() and not inst.getMaster().isFiller())
utilization = 100.0 * used / (width * height)
report("outline/placed_utilization", utilization <= PLACED_UTILIZATION_MAX,
       f"{utilization:.1f}% of the core with cells, taps and macros")

# MACROS
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def find_macro(master, wrapper):
    pattern = re.compile(r"(^|[./])" + re.escape(wrapper) + r"([./]|$)")
    found = [inst for inst in macros if inst.getMaster().getName() == master and pattern.search(inst.getName())]
    return found[0] if len(found) == 1 else None


def pin_side(inst):
    box = inst.getBBox()
    centers = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
    x = sum((pin.xMin() + pin.xMax()) / 2 for pin in centers) / len(centers)
    return "west" if x < (box.xMin() + box.xMax()) / 2 else "east"


def near(value, target):
    return abs(value - target) <= EDGE_UM * dbu


plan = [("fakeram7_2048x39", "u_defect_map", "west"),
        ("fakeram_256x128", "u_stats0", "west"), ("fakeram_256x128", "u_stats1", "west"),
        ("fakeram_256x128", "u_stats2", "west"),
        ("fakeram_256x64", "u_profile0", "east"), ("fakeram_256x64", "u_profile1", "east"),
        ("fakeram_256x64", "u_profile2", "east"),
        ("fakeregfile_64x64", "u_delay_line", "east"),
        ("fakeram_256x64", "u_capture0", "west"), ("fakeram_256x64", "u_capture1", "west")]
boxes = {}
for master, wrapper, facing in plan:
    inst = find_macro(master, wrapper)
    if inst is None:
        report(f"macros/{wrapper}", False, f"no single {master} under {wrapper}")
        continue
    boxes[wrapper] = inst.getBBox()
    side = pin_side(inst)
    report(f"macros/{wrapper}/pins", side == facing,
           f"{inst.getOrient()}, pins face {side}, planned {facing}")
    report(f"macros/{wrapper}/fixed", inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
           f"status {inst.getPlacementStatus()}")
    box = inst.getBBox()
    inside = box.xMin() >= core.xMin() and box.yMin() >= core.yMin() and \
        box.xMax() <= core.xMax() and box.yMax() <= core.yMax()
    report(f"macros/{wrapper}/inside", inside, f"({um(box.xMin()):.3f}, {um(box.yMin()):.3f}) "
           f"to ({um(box.xMax()):.3f}, {um(box.yMax()):.3f})")

if len(boxes) == len(plan):
    defect_map = boxes["u_defect_map"]
    report("macros/u_defect_map/place", near(defect_map.xMax(), core.xMax()) and near(defect_map.yMax(), core.yMax()),
           "flush with the north-east corner")
    stats = [boxes[f"u_stats{index}"] for index in range(3)]
    channels = [um(stats[index + 1].xMin() - stats[index].xMax()) for index in range(2)]
    report("macros/u_stats/place",
           all(near(box.yMax(), core.yMax()) for box in stats) and
           all(abs(channel - CHANNEL_UM) <= EDGE_UM for channel in channels) and
           stats[2].xMax() < defect_map.xMin(),
           f"north edge west of the map, channels {channels[0]:.2f} and {channels[1]:.2f} um")
    profiles = [boxes[f"u_profile{index}"] for index in range(3)]
    stacked = all(profiles[index].yMin() == profiles[index + 1].yMax() for index in range(2))
    report("macros/u_profile/place",
           all(near(box.xMin(), core.xMin()) for box in profiles) and near(profiles[0].yMax(), core.yMax()) and
           stacked and profiles[0].yMax() - profiles[2].yMin() <= 126.0 * dbu + 1,
           f"west edge, stacked from the north over {um(profiles[0].yMax() - profiles[2].yMin()):.1f} um")
    delay = boxes["u_delay_line"]
    report("macros/u_delay_line/place", near(delay.xMin(), core.xMin()) and delay.yMax() <= profiles[2].yMin(),
           f"west edge below the profile stack at y {um(delay.yMin()):.1f} um")
    captures = [boxes[f"u_capture{index}"] for index in range(2)]
    middle = (core.xMin() + core.xMax()) / 2
    report("macros/u_capture/place",
           all(near(box.yMin(), core.yMin()) and box.xMin() > middle for box in captures) and
           captures[0].xMax() < captures[1].xMin(),
           "south edge, east half")

# MACRO LEGALITY
grid = round(technology.getManufacturingGrid() or 1)
placed = list(boxes.items())
overlaps = [f"{one} and {two}" for index, (one, first) in enumerate(placed) for two, second in placed[index + 1:]
            if first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax()]
report("macros/overlap", not overlaps, f"{len(overlaps)} overlapping pairs" + (f", first {overlaps[0]}" if overlaps else ""))
off_grid = [name for name, box in placed if box.xMin() % grid or box.yMin() % grid]
report("macros/grid", not off_grid, f"{len(off_grid)} macros off the {grid}-unit manufacturing grid")

# SUPPLY CONNECTIONS
unconnected = [f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in block.getInsts()
               for iterm in inst.getITerms() if iterm.getSigType() in ("POWER", "GROUND")
               and (iterm.getNet() is None or iterm.getNet().getSigType() != iterm.getSigType())]
report("supply/connected", not unconnected,
       f"{len(unconnected)} supply pins off their net" + (f", first {unconnected[0]}" if unconnected else ""))

# HALOS AND CHANNELS
halo = int(HALO_UM * dbu)
intruders = []
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    for macro in macros:
        keep_out = macro.getBBox()
        if box.xMin() < keep_out.xMax() + halo and box.xMax() > keep_out.xMin() - halo and \
                box.yMin() < keep_out.yMax() + halo and box.yMax() > keep_out.yMin() - halo:
            intruders.append(f"{inst.getName()} by {macro.getName()}")
            break
report("halos", not intruders, f"{len(intruders)} cells within {HALO_UM} um of a macro" +
       (f", first {intruders[0]}" if intruders else ""))
soft = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
report("channels/soft_blockages", len(soft) >= 3, f"{len(soft)} soft blockages over macro channels")

# PINS
wrong = []
signal_ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
for bterm in signal_ports:
    name = bterm.getName()
    side = next((side for prefix, side in PIN_SIDES if name.startswith(prefix)), None)
    bpins = bterm.getBPins()
    if side is None or not bpins:
        wrong.append(f"{name} unplanned or unplaced")
        continue
    for bpin in bpins:
        for box in bpin.getBoxes():
            edge = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                    "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
            if not edge[side] or box.getTechLayer().getName() not in PIN_LAYERS:
                wrong.append(f"{name} on {box.getTechLayer().getName()} off the {side} edge")
report("pins/sides", not wrong, f"{len(signal_ports)} signal ports" + (f", first miss {wrong[0]}" if wrong else ""))

# PINS OF RELEASE 1.1
released = {}
with open(RELEASE_PINS) as handle:
    for line in handle:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "die":
            released_die = tuple(round(float(value) * dbu) for value in words[1:3])
        else:
            name, direction, layer = words[1:4]
            entry = released.setdefault(name, {"direction": direction, "shapes": []})
            entry["shapes"].append((layer, tuple(round(float(value) * dbu) for value in words[4:8])))
placed_pins = {}
for bterm in signal_ports:
    shapes = [(box.getTechLayer().getName(), (box.xMin() - die.xMin(), box.yMin() - die.yMin(),
                                              box.xMax() - die.xMin(), box.yMax() - die.yMin()))
              for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    placed_pins[bterm.getName()] = {"direction": bterm.getIoType(), "shapes": shapes}


def corners(shape):
    return "(" + ", ".join(f"{um(value):.3f}" for value in shape[1]) + ")"


differences = []
if (die.dx(), die.dy()) != released_die:
    differences.append(f"die {um(die.dx()):.3f} x {um(die.dy()):.3f} um, "
                       f"release 1.1 {um(released_die[0]):.3f} x {um(released_die[1]):.3f} um")
for name, old in released.items():
    new = placed_pins.get(name)
    if new is None:
        differences.append(f"{name} missing")
        continue
    if new["direction"] != old["direction"]:
        differences.append(f"{name} {new['direction']}, release 1.1 {old['direction']}")
    old_shapes, new_shapes = sorted(old["shapes"]), sorted(new["shapes"])
    if len(old_shapes) != len(new_shapes):
        differences.append(f"{name} with {len(new_shapes)} shapes, release 1.1 {len(old_shapes)}")
        continue
    for before, after in zip(old_shapes, new_shapes):
        if before[0] != after[0]:
            differences.append(f"{name} on {after[0]}, release 1.1 {before[0]}")
        elif any(abs(one - two) > PIN_TOLERANCE_UM * dbu for one, two in zip(before[1], after[1])):
            differences.append(f"{name} at {corners(after)}, release 1.1 {corners(before)} um")
differences += [f"{name} not in release 1.1" for name in placed_pins if name not in released]


def edge_order(pins, width, height):
    """Pin names along each die edge, west and east from the south, south and north from the west."""
    edges = {}
    for name, pin in pins.items():
        if not pin["shapes"]:
            continue
        x1, y1, x2, y2 = pin["shapes"][0][1]
        edge = "west" if x1 == 0 else "east" if x2 == width else "south" if y1 == 0 else \
            "north" if y2 == height else "inside"
        along = y1 if edge in ("west", "east") else x1
        edges.setdefault(edge, []).append((along, name))
    return {edge: [name for along, name in sorted(names)] for edge, names in edges.items()}


old_order = edge_order(released, *released_die)
new_order = edge_order(placed_pins, die.dx(), die.dy())
for edge in sorted(set(old_order) | set(new_order)):
    old_names, new_names = old_order.get(edge, []), new_order.get(edge, [])
    if old_names != new_names:
        index = next((index for index, (one, two) in enumerate(zip(old_names, new_names)) if one != two),
                     min(len(old_names), len(new_names)))
        differences.append(f"{edge} edge order from pin {index + 1}, "
                           f"{new_names[index] if index < len(new_names) else 'none'} where release 1.1 has "
                           f"{old_names[index] if index < len(old_names) else 'none'}")
edge_counts = ", ".join(f"{len(names)} {edge}" for edge, names in sorted(old_order.items()))
report("pins/release", not differences,
       f"{len(differences)} difference{'s' if len(differences) > 1 else ''} from release 1.1, "
       f"first {differences[0]}" if differences else
       f"{len(released)} signal pins as in release 1.1 within {PIN_TOLERANCE_UM * 1000:.0f} nm ({edge_counts}), "
       f"die {um(die.dx()):.3f} x {um(die.dy()):.3f} um")

# ROUTING LAYERS
with open(settings) as handle:
    text = handle.read()
layers = {name: (low, high) for name, low, high in re.findall(r"^set (\w+_layers) (M\d)-(M\d)$", text, re.M)}
top = max((int(high[1:]) for low, high in layers.values()), default=99)
report("layers/signal", bool(layers) and top <= int(MAX_SIGNAL_LAYER[1:]),
       ", ".join(f"{name} {low}-{high}" for name, (low, high) in layers.items()) or "no layer settings found")
supply_pins = set()
strap_layers = set()
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            supply_pins.update(box.getTechLayer().getName() for box in bpin.getBoxes())
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia() and max(sbox.getDX(), sbox.getDY()) > 5 * dbu:
                strap_layers.add(sbox.getTechLayer().getName())
report("layers/supply_pins", supply_pins == {"M9"}, f"block supply pins on {sorted(supply_pins)}")
report("layers/straps", set(SUPPLY_LAYERS) <= strap_layers and not strap_layers & set(RESERVED_LAYERS),
       f"supply straps on {sorted(strap_layers)}")

# M8 STRAPS OVER THE SRAMS
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    rows = sorted((sbox.yMin() + sbox.yMax()) // 2 for swire in net.getSWires() for sbox in swire.getWires()
                  if not sbox.isVia() and sbox.getTechLayer().getName() == "M8")
    short = []
    for macro in macros:
        box = macro.getBBox()
        crossing = [y for y in rows if box.yMin() <= y <= box.yMax()]
        gaps = [b - a for a, b in zip(crossing, crossing[1:])]
        if len(crossing) < 2 or max(gaps) > M8_GAP_MAX_UM * dbu:
            short.append(macro.getName())
    report(f"grid/{net_name}/m8_over_srams", not short,
           f"every SRAM crossed twice or more, at most {M8_GAP_MAX_UM} um apart" if not short
           else f"too few M8 straps over {', '.join(short)}")

# RESERVED TRACKS
for layer_name in RESERVED_LAYERS:
    layer = technology.findLayer(layer_name)
    vertical = layer.getDirection() == "VERTICAL"
    grid = block.findTrackGrid(layer)
    patterns = [grid.getGridPatternX(index) for index in range(grid.getNumGridPatternsX())] if vertical else \
        [grid.getGridPatternY(index) for index in range(grid.getNumGridPatternsY())]
    pitch = layer.getPitch()
    origin = min(pattern[0] for pattern in patterns) % pitch
    on_grid = set()
    for start, count, step in patterns:
        on_grid.update(start + index * step for index in range(count))
    reserved = [center for center in on_grid if ((center - origin) // pitch) % RESERVED_EVERY == RESERVED_EVERY - 1]
    report(f"reserved/{layer_name}/tracks", not reserved,
           f"{len(on_grid)} routing tracks, {len(reserved)} of them reserved")
    span = die.dy() if vertical else die.dx()
    blocked = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer().getName() != layer_name:
            continue
        if (box.yMax() - box.yMin() if vertical else box.xMax() - box.xMin()) >= span:
            blocked.add((box.xMin() + box.xMax()) // 2 if vertical else (box.yMin() + box.yMax()) // 2)
    extent = die.xMax() if vertical else die.yMax()
    wanted = range(origin + (RESERVED_EVERY - 1) * pitch, extent, RESERVED_EVERY * pitch)
    missing = [center for center in wanted if center not in blocked]
    report(f"reserved/{layer_name}/obstructions", not missing,
           f"{len(wanted) - len(missing)} of {len(wanted)} reserved tracks blocked over the die")
    keep_out = layer.getWidth() // 2
    touching = 0
    for net in block.getNets():
        shapes = []
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getBlockVia() or sbox.getTechVia()
                    x, y = sbox.getViaXY()
                    shapes += [(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
                               for box in via.getBoxes() if box.getTechLayer().getName() == layer_name]
                elif sbox.getTechLayer().getName() == layer_name:
                    shapes.append((sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
        for x1, y1, x2, y2 in shapes:
            low, high = (x1, x2) if vertical else (y1, y2)
            space = keep_out + layer.getSpacing(min(x2 - x1, y2 - y1), max(x2 - x1, y2 - y1))
            first = max((low - space - origin) // pitch, 0)
            for index in range(first, (high + space - origin) // pitch + 1):
                center = origin + index * pitch
                if index % RESERVED_EVERY == RESERVED_EVERY - 1 and low - space < center < high + space:
                    touching += 1
    report(f"reserved/{layer_name}/shapes", touching == 0, f"{touching} block shapes on or beside reserved tracks")

# PADDING
padded_masters = set()
for lib in design.getTech().getDB().getLibs():
    for master in lib.getMasters():
        pins = [mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]
        if not master.isBlock() and len(pins) >= PADDED_PINS:
            padded_masters.add(master.getName())
rows = {}
unplaced = 0
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    if not inst.isPlaced():
        unplaced += 1
        continue
    box = inst.getBBox()
    rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst))
site = block.getRows()[0].getSite().getWidth()
crowded = []
padded = 0
for cells in rows.values():
    cells.sort(key=lambda cell: cell[0])
    for index, (left, right, inst) in enumerate(cells):
        if inst.getMaster().getName() not in padded_masters:
            continue
        padded += 1
        before = cells[index - 1][1] if index > 0 else None
        after = cells[index + 1][0] if index + 1 < len(cells) else None
        if (before is not None and left - before < site) or (after is not None and after - right < site):
            crowded.append(inst.getName())
report("padding/placed", unplaced == 0 and not crowded,
       f"{padded} cells with {PADDED_PINS} or more signal pins, {len(crowded)} without a free site beside them"
       + (f" (first {crowded[0]})" if crowded else "") + (f", {unplaced} cells unplaced" if unplaced else ""))

# SCAN
scan_enable = block.findBTerm(SCAN_ENABLE)
flops = [inst for inst in block.getInsts() if re.match(r"(DFF|SDF)", inst.getMaster().getName())]
scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDFH")]
plain = [inst for inst in flops if inst.getMaster().getName().startswith("DFFHQN")]


def through_buffers(net):
    """The net at the root of the buffer tree that drives this net."""
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUFx"):
            return net
        net = drivers[0].getInst().getFirstInput().getNet()
    return net


unhooked = [inst.getName() for inst in scan
            if scan_enable is None or through_buffers(inst.findITerm("SE").getNet()) != scan_enable.getNet()]
report("scan/swap", not plain and not unhooked and bool(scan),
       f"{len(scan)} SDFH, {len(plain)} plain DFFHQN left, {len(unhooked)} scan flops off {SCAN_ENABLE}, "
       f"{len(flops) - len(scan) - len(plain)} flops without a scan twin")
vt_wrong = [inst.getName() for inst in scan if not inst.getMaster().getName().endswith("_L")]
report("scan/lvt", not vt_wrong, f"{len(vt_wrong)} scan flops not LVT")

print(f"{'FLOORPLAN PASS' if not misses else 'FLOORPLAN FAIL'}: {len(misses)} misses")
sys.exit(1 if misses else 0)
