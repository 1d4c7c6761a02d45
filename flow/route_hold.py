import re

import odb

# Shared by the route stage (flow/drt.py) and its check (scripts/route_check.py): the core clock
# trunk's nets, a wire's decoded signature, the check that a routed database keeps the trunk and
# the routed wires, and the copy of a wire from one database into another.


# TRUNK NETS
# The trunk stage's rule: nets of the core clock tree from the port down to the last buffer level,
# each driven by the port, a buffer, an inverter or a clock gate, with only such loads.
repeater = re.compile(r"^(BUF|HB|INV|CKINV)")


def tree_load(iterm):
    master = iterm.getInst().getMaster().getName()
    return bool(repeater.match(master)) or (master.startswith("ICG") and iterm.getMTerm().getName() == "CLK")


def trunk_nets(of_block):
    found = []
    pending = [of_block.findBTerm("core_clk").getNet()]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        tree = [iterm for iterm in loads if tree_load(iterm)]
        if loads and len(tree) == len(loads):
            found.append(net)
        for iterm in tree:
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    pending.append(output.getNet())
    return found


def wire_shapes(net):
    """(layer name, rectangle) of every shape of a net's wire, each layer of a via separately."""
    wire = net.getWire()
    if wire is None:
        return []
    shapes = []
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
                    shapes.append((box.getTechLayer().getName(),
                                   (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)))
            else:
                shapes.append((item.getTechLayer().getName(), (item.xMin(), item.yMin(), item.xMax(), item.yMax())))
    return sorted(shapes)


# WIRE COPY
# WireCopier(block, fail).copy(net, target_net) writes net's wire, from another database, as the
# wire of target_net in block. Layers, vias, wire rules, pins and ports are found in block by name,
# and junctions are renumbered as the encoder gives them. Anything it cannot find or does not know
# calls fail, which must not return.
decoder = odb.dbWireDecoder


def rect_offsets(reader):
    wire = reader.wire
    index = reader.getJunctionId()
    return tuple(wire.getData(index + offset) for offset in range(4))


def opened(wire):
    reader = odb.dbWireDecoder()
    reader.begin(wire)
    reader.wire = wire
    return reader


def signature(wire):
    """The wire's decoded opcodes with their operands, names for objects, as a list."""
    reader = opened(wire)
    found = []
    opcode = reader.next()
    while opcode != decoder.END_DECODE:
        entry = [opcode, reader.getJunctionId()]
        if opcode in (decoder.PATH, decoder.SHORT, decoder.VWIRE):
            entry += [reader.getLayer().getName(), reader.getWireType()]
        if opcode in (decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            entry += [reader.getJunctionValue()]
        if opcode == decoder.JUNCTION:
            entry += [reader.getWireType()]
        if opcode == decoder.POINT:
            entry += list(reader.getPoint())
        if opcode == decoder.POINT_EXT:
            entry += list(reader.getPoint_ext())
        if opcode == decoder.VIA:
            entry += [reader.getVia().getName()]
        if opcode == decoder.TECH_VIA:
            entry += [reader.getTechVia().getName()]
        if opcode == decoder.RECT:
            entry += list(rect_offsets(reader))
        if opcode == decoder.ITERM:
            entry += [reader.getITerm().getInst().getName(), reader.getITerm().getMTerm().getName()]
        if opcode == decoder.BTERM:
            entry += [reader.getBTerm().getName()]
        if opcode == decoder.RULE:
            entry += [reader.getRule().getNonDefaultRule().getName(), reader.getRule().getLayer().getName()]
        # Masks: the kit's layers have none, and a point or shape that had one fails the copy.
        if opcode in (decoder.POINT, decoder.POINT_EXT, decoder.RECT, decoder.VIA, decoder.TECH_VIA):
            entry += [reader.getColor()]
        found.append(tuple(entry))
        opcode = reader.next()
    return found


class WireCopier:
    def __init__(self, block, fail):
        self.block = block
        self.fail = fail
        tech = block.getDb().getTech()
        self.layers = {layer.getName(): layer for layer in tech.getLayers()}
        self.tech_vias = {via.getName(): via for via in tech.getVias()}
        self.vias = {via.getName(): via for via in block.getVias()}

    def lookup(self, table, name, kind):
        if name not in table:
            self.fail(f"{kind} {name} is not in the target database")
        return table[name]

    def layer(self, layer):
        return self.lookup(self.layers, layer.getName(), "layer")

    def rule(self, rule):
        name = rule.getNonDefaultRule().getName()
        found = self.block.findNonDefaultRule(name)
        layer_rule = found.getLayerRule(self.layer(rule.getLayer())) if found is not None else None
        if layer_rule is None:
            self.fail(f"wire rule {name} on {rule.getLayer().getName()} is not in the target database")
        return layer_rule

    def iterm(self, iterm):
        instance = self.block.findInst(iterm.getInst().getName())
        found = instance.findITerm(iterm.getMTerm().getName()) if instance is not None else None
        if found is None:
            self.fail(f"pin {iterm.getInst().getName()}/{iterm.getMTerm().getName()} is not in the target database")
        return found

    def copy(self, net, target_net):
        reader = opened(net.getWire())
        writer = odb.dbWireEncoder()
        writer.begin(odb.dbWire.create(target_net))
        junctions = {}

        def junction():
            value = reader.getJunctionValue()
            if value not in junctions:
                self.fail(f"net {net.getName()} refers to junction {value} before it is written")
            return junctions[value]

        opcode = reader.next()
        while opcode != decoder.END_DECODE:
            if opcode in (decoder.POINT, decoder.POINT_EXT, decoder.RECT, decoder.VIA, decoder.TECH_VIA) and \
                    reader.getColor() is not None:
                self.fail(f"net {net.getName()} has a mask colour, which the copy does not write")
            if opcode in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
                wire_type = reader.getWireType()
                layer = self.layer(reader.getLayer()) if opcode != decoder.JUNCTION else None
                start = junction() if opcode != decoder.PATH else None
                rule = None
                if reader.peek() == decoder.RULE:
                    reader.next()
                    rule = self.rule(reader.getRule())
                extra = (rule,) if rule is not None else ()
                if opcode == decoder.PATH:
                    writer.newPath(layer, wire_type, *extra)
                elif opcode == decoder.JUNCTION:
                    writer.newPath(start, wire_type, *extra)
                elif opcode == decoder.SHORT:
                    writer.newPathShort(start, layer, wire_type, *extra)
                else:
                    writer.newPathVirtualWire(start, layer, wire_type, *extra)
            elif opcode == decoder.POINT:
                x, y = reader.getPoint()
                junctions[reader.getJunctionId()] = writer.addPoint(x, y)
            elif opcode == decoder.POINT_EXT:
                x, y, extension = reader.getPoint_ext()
                junctions[reader.getJunctionId()] = writer.addPoint(x, y, extension)
            elif opcode == decoder.VIA:
                junctions[reader.getJunctionId()] = writer.addVia(
                    self.lookup(self.vias, reader.getVia().getName(), "via"))
            elif opcode == decoder.TECH_VIA:
                junctions[reader.getJunctionId()] = writer.addTechVia(
                    self.lookup(self.tech_vias, reader.getTechVia().getName(), "tech via"))
            elif opcode == decoder.RECT:
                # The decoder's getRect takes references that Python cannot pass, and the four
                # offsets from the last point follow the opcode in the wire's data.
                writer.addRect(*rect_offsets(reader))
            elif opcode == decoder.ITERM:
                writer.addITerm(self.iterm(reader.getITerm()))
            elif opcode == decoder.BTERM:
                found = self.block.findBTerm(reader.getBTerm().getName())
                if found is None:
                    self.fail(f"port {reader.getBTerm().getName()} is not in the target database")
                writer.addBTerm(found)
            else:
                self.fail(f"net {net.getName()} has wire opcode {opcode}, which the copy does not know")
            opcode = reader.next()
        writer.end()


# CHECK
def check_routed(block, trunk_source, wire_source, fail):
    """block keeps trunk_source's trunk wires and wire_source's other signal wires, and every plain
    net with two pins or more has a wire. Returns counts for the log; calls fail on a miss."""
    names = {net.getName() for net in trunk_nets(block)}
    source_names = {net.getName() for net in trunk_nets(trunk_source)}
    if not names or names != source_names:
        fail(f"{len(names)} trunk nets against {len(source_names)} in the trunk source, or other names")
    moved = [name for name in sorted(names)
             if block.findNet(name).getWire() is None or trunk_source.findNet(name).getWire() is None
             or signature(block.findNet(name).getWire()) != signature(trunk_source.findNet(name).getWire())]
    if moved:
        fail(f"{len(moved)} trunk nets differ from the trunk source, first {moved[0]}")
    unrouted = []
    differ = []
    compared = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in names:
            continue
        if net.getWire() is None:
            if net.getITermCount() + net.getBTermCount() > 1:
                unrouted.append(net.getName())
            continue
        source = wire_source.findNet(net.getName())
        if source is None or source.getWire() is None or signature(source.getWire()) != signature(net.getWire()):
            differ.append(net.getName())
        compared += 1
    if unrouted:
        fail(f"{len(unrouted)} signal nets have no wire, first {unrouted[0]}")
    if differ:
        fail(f"{len(differ)} signal wires differ from the routed source, first {differ[0]}")
    return len(names), compared
