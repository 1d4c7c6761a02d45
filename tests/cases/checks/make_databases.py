import os
import sys

import odb

out_dir = sys.argv[1]
os.makedirs(out_dir, exist_ok=True)
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
RESERVED_PERIOD = 256                  # four tracks of 64 dbu, the first at 16
ROW_HEIGHT = 270
SITE_WIDTH = 54


def safe(coordinate):
    """The nearest coordinate above whose M6 or M7 wire keeps clear of every reserved track."""
    while not 40 <= coordinate % RESERVED_PERIOD <= 120:
        coordinate += 4
    return coordinate


def build(name, fault=None):
    database = odb.dbDatabase.create()
    odb.read_lef(database, os.path.join(lef_dir, "asap7_tech_1x_201209.lef"))
    library = odb.read_lef(database, os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"))
    tech = database.getTech()
    layer = tech.findLayer
    via = tech.findVia
    chip = odb.dbChip.create(database, tech)
    block = odb.dbBlock.create(chip, "edenton_mds")
    block.setDieArea(odb.Rect(0, 0, 10800, 5400))

    # ROWS AND TRACKS
    site = library.findSite("asap7sc7p5t")
    for index in range(18):
        odb.dbRow_create(block, f"ROW_{index}", site, 540, 540 + index * ROW_HEIGHT,
                         "R0" if index % 2 == 0 else "MX", "HORIZONTAL", 180, SITE_WIDTH)
    grid = odb.dbTrackGrid_create(block, layer("M6"))
    grid.addGridPatternY(16, 84, 64)
    grid = odb.dbTrackGrid_create(block, layer("M7"))
    grid.addGridPatternX(16, 168, 64)

    # CELLS
    def place(master, inst_name, site_index, row_index):
        inst = odb.dbInst_create(block, library.findMaster(master), inst_name)
        inst.setOrient("R0" if row_index % 2 == 0 else "MX")
        inst.setLocation(540 + site_index * SITE_WIDTH, 540 + row_index * ROW_HEIGHT)
        inst.setPlacementStatus("PLACED")
        return inst

    root = place("BUFx4_ASAP7_75t_L", "u_root", 10, 4)
    leaf = place("BUFx4_ASAP7_75t_L", "u_leaf", 120, 12)
    flop = place("SDFHx1_ASAP7_75t_L", "u_flop", 60, 8)
    place("INVx1_ASAP7_75t_L", "u_left", 50, 8)
    neighbour_site = 85 if fault == "padding" else 86
    place("INVx1_ASAP7_75t_L", "u_right", neighbour_site, 8)

    # NETS
    port = odb.dbBTerm_create(odb.dbNet_create(block, "core_clk"), "core_clk")
    port.setIoType("INPUT")
    pin = odb.dbBPin_create(port)
    odb.dbBox_create(pin, layer("M3"), 0, 2000, 200, 2036)
    pin.setPlacementStatus("PLACED")
    root.findITerm("A").connect(port.getNet())
    trunk = odb.dbNet_create(block, "clk_trunk")
    root.findITerm("Y").connect(trunk)
    leaf.findITerm("A").connect(trunk)
    leaf_net = odb.dbNet_create(block, "clk_leaf")
    leaf.findITerm("Y").connect(leaf_net)
    flop.findITerm("CLK").connect(port.getNet() if fault == "no_tree" else leaf_net)
    odb.dbBTerm_create(odb.dbNet_create(block, "apb_pclk"), "apb_pclk").setIoType("INPUT")

    def centre(box):
        return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2

    def route(net, start, start_on_m1, end, middle):
        (x1, y1), (x2, y2) = start, end
        encoder = odb.dbWireEncoder()
        encoder.begin(odb.dbWire_create(net))
        if start_on_m1:
            encoder.newPath(layer("M1"), "ROUTED")
            encoder.addPoint(x1, y1)
            encoder.addTechVia(via("VIA12"))
            encoder.addPoint(safe(x1), y1)
            encoder.addTechVia(via("VIA23"))
        else:
            encoder.newPath(layer("M3"), "ROUTED")
            encoder.addPoint(x1, y1)
            encoder.addPoint(safe(x1), y1)
        encoder.addPoint(safe(x1), safe(y1))
        if middle == "M3":
            encoder.addPoint(safe(x1), safe(y2))
            encoder.addPoint(safe(x2), safe(y2))
        else:
            for name in ("VIA34", "VIA45", "VIA56", "VIA67"):
                encoder.addTechVia(via(name))
            encoder.addPoint(safe(x1), safe(y2))
            encoder.addTechVia(via("VIA67"))
            encoder.addPoint(safe(x2), safe(y2))
            for name in ("VIA56", "VIA45", "VIA34"):
                encoder.addTechVia(via(name))
        encoder.addPoint(safe(x2), y2)
        encoder.addTechVia(via("VIA23"))
        encoder.addPoint(x2, y2)
        encoder.addTechVia(via("VIA12"))
        encoder.end()

    route(port.getNet(), centre(pin.getBBox()), False, centre(root.findITerm("A").getBBox()), "M6")
    route(trunk, centre(root.findITerm("Y").getBBox()), True, centre(leaf.findITerm("A").getBBox()),
          "M3" if fault == "trunk" else "M6")

    # The leaf net may use any layer. It bends at the flop's row, or for the moved case at the
    # leaf buffer's column, and the unrouted case leaves it without a wire.
    if fault != "unrouted":
        encoder = odb.dbWireEncoder()
        encoder.begin(odb.dbWire_create(leaf_net))
        encoder.newPath(layer("M2"), "ROUTED")
        start = centre(leaf.findITerm("Y").getBBox())
        end = centre(flop.findITerm("CLK").getBBox())
        encoder.addPoint(*start)
        encoder.addPoint(*((start[0], end[1]) if fault == "moved_leaf" else (end[0], start[1])))
        encoder.addPoint(*end)
        encoder.end()

    if fault == "tracks":
        stray = odb.dbNet_create(block, "stray")
        encoder = odb.dbWireEncoder()
        encoder.begin(odb.dbWire_create(stray))
        encoder.newPath(layer("M6"), "ROUTED")
        encoder.addPoint(3000, 16 + 3 * 64 + 7 * RESERVED_PERIOD)
        encoder.addPoint(6000, 16 + 3 * 64 + 7 * RESERVED_PERIOD)
        encoder.end()

    if fault == "spacing":
        # A plain net runs on the M6 track next to the trunk's M6 segment, 0.032 um from it
        # against the trunk's double spacing of 0.064 um, on whichever side keeps clear of the
        # reserved tracks.
        trunk_y = safe(centre(leaf.findITerm("A").getBBox())[1])
        crowd_y = trunk_y + 64 if trunk_y % RESERVED_PERIOD <= 80 else trunk_y - 64
        crowd = odb.dbNet_create(block, "crowd")
        encoder = odb.dbWireEncoder()
        encoder.begin(odb.dbWire_create(crowd))
        encoder.newPath(layer("M6"), "ROUTED")
        encoder.addPoint(safe(centre(root.findITerm("Y").getBBox())[0]) + 500, crowd_y)
        encoder.addPoint(safe(centre(root.findITerm("Y").getBBox())[0]) + 1500, crowd_y)
        encoder.end()

    path = os.path.join(out_dir, f"{name}.odb")
    odb.write_db(database, path)
    print(f"make_databases: wrote {path}")


# CASES
# One database keeps all the rules, each of the next four breaks one, and the next has no clock
# tree for scripts/clock_report.tcl. The last two differ from the clean one only in the leaf net's
# wire, for scripts/route_check.py.
build("clean")
build("bad_tracks", "tracks")
build("bad_trunk", "trunk")
build("bad_padding", "padding")
build("bad_spacing", "spacing")
build("no_clock_tree", "no_tree")
build("moved_leaf", "moved_leaf")
build("unrouted", "unrouted")
