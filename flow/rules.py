import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
technology = design.getTech().getDB().getTech()
die = block.getDieArea()



def shapes_on(sbox, layer_name):
    """The rectangles of a special wire or of each layer of a special via."""
    if not sbox.isVia():
        if sbox.getTechLayer().getName() == layer_name:
            yield sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()
        return
    via = sbox.getBlockVia() or sbox.getTechVia()
    x, y = sbox.getViaXY()
    for box in via.getBoxes():
        if box.getTechLayer().getName() == layer_name:
            yield box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y


# RESERVED TRACKS
# Tracks are numbered from the die origin, starting at one, and every fourth M6 and M7 track
# belongs to the chip's feedthroughs. Each such track leaves the routing grid and gets an
# obstruction of one wire width along the whole die, so no wire, via or strap of the block lands on it.
reserved_every = 4
for layer_name in ("M6", "M7"):
    layer = technology.findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    vertical = layer.getDirection() == "VERTICAL"
    if vertical:
        patterns = [grid.getGridPatternX(index) for index in range(grid.getNumGridPatternsX())]
        kept = [grid.getGridPatternY(index) for index in range(grid.getNumGridPatternsY())]
        low, high = die.xMin(), die.xMax()
    else:
        patterns = [grid.getGridPatternY(index) for index in range(grid.getNumGridPatternsY())]
        kept = [grid.getGridPatternX(index) for index in range(grid.getNumGridPatternsX())]
        low, high = die.yMin(), die.yMax()
    if len(patterns) != 1:
        sys.exit(f"rules: {layer_name} has {len(patterns)} track patterns, expected one")
    origin, count, step = patterns[0]
    first = low + (origin - low) % step
    skipped = (origin - first) // step

    # Reserved tracks are counted over the die, not over the routing grid. make_tracks leaves out a
    # last track whose wire would cross the die edge, but the chip's feedthrough still runs there
    # and reaches into the block.
    reserved = list(range(first + (reserved_every - 1) * step, high, reserved_every * step))

    odb.dbTrackGrid.destroy(grid)
    grid = odb.dbTrackGrid.create(block, layer)
    for other_origin, other_count, other_step in kept:
        if vertical:
            grid.addGridPatternY(other_origin, other_count, other_step)
        else:
            grid.addGridPatternX(other_origin, other_count, other_step)
    routable = 0
    for index in range(reserved_every):
        groups = (count - index + reserved_every - 1) // reserved_every
        if (skipped + index) % reserved_every == reserved_every - 1 or groups <= 0:
            continue
        routable += groups
        if vertical:
            grid.addGridPatternX(origin + index * step, groups, reserved_every * step)
        else:
            grid.addGridPatternY(origin + index * step, groups, reserved_every * step)

    # The grid is built before the obstructions exist, so check that no supply shape or via pad
    # comes within a wire and its spacing of a reserved track.
    half_width = layer.getWidth() // 2
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                for x1, y1, x2, y2 in shapes_on(sbox, layer_name):
                    near, far = (x1, x2) if vertical else (y1, y2)
                    keep_out = half_width + layer.getSpacing(min(x2 - x1, y2 - y1), max(x2 - x1, y2 - y1))
                    start = max((near - keep_out - first) // step, 0)
                    for index in range(start, (far + keep_out - first) // step + 1):
                        center = first + index * step
                        if index % reserved_every == reserved_every - 1 and near - keep_out < center < far + keep_out:
                            sys.exit(f"rules: {net.getName()} shape on {layer_name} at ({x1}, {y1}) to ({x2}, {y2}) "
                                     f"meets the reserved track at {center}")

    for center in reserved:
        if vertical:
            odb.dbObstruction_create(block, layer, center - half_width, die.yMin(), center + half_width, die.yMax())
        else:
            odb.dbObstruction_create(block, layer, die.xMin(), center - half_width, die.xMax(), center + half_width)
    print(f"rules: {layer_name} keeps {routable} of {count} tracks, {len(reserved)} reserved and blocked")

design.writeDb(target)
