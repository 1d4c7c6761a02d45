#!/usr/bin/env python3
import argparse
import os
import re
import sys

RESERVED_LAYERS = ("M6", "M7")
RESERVED_EVERY = 4
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SHOWN = 10

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
parser = argparse.ArgumentParser(description="Fail when the block abstract covers a reserved M6 or M7 track or a pin, "
                                             "or lacks a supply pin.")
parser.add_argument("lef", help="the block's abstract LEF")
parser.add_argument("--tech", default=os.path.join(platform, "lef/asap7_tech_1x_201209.lef"))
parser.add_argument("--tracks", default=os.path.join(platform, "openRoad/make_tracks.tcl"))
arguments = parser.parse_args()


def fail(message):
    print(f"check_lef: FAIL, {message}")
    sys.exit(1)


for path in (arguments.lef, arguments.tech, arguments.tracks):
    if not os.path.isfile(path):
        fail(f"{path} not found")

# LAYER RULES
# Quoted properties are dropped, so the LEF58 rules inside them are not read as plain statements.
# A layer is defined by LAYER and its name without a semicolon, and only outside the property
# definitions, where LAYER names a property.
tokens = [token for token in re.findall(r'"[^"]*"|#[^\n]*|;|[^\s;]+', open(arguments.tech).read())
          if token[0] not in '"#']
rules = {}
in_definitions = False
index = 0
while index < len(tokens):
    token = tokens[index]
    index += 1
    if token == "PROPERTYDEFINITIONS":
        in_definitions = tokens[index - 2] != "END"
    if token != "LAYER" or in_definitions or index + 1 >= len(tokens) or tokens[index + 1] == ";":
        continue
    layer_name = tokens[index]
    rule = rules[layer_name] = {"spacings": []}
    index += 1
    while tokens[index:index + 2] != ["END", layer_name]:
        try:
            end = tokens.index(";", index)
        except ValueError:
            fail(f"{arguments.tech}: layer {layer_name} is not closed")
        keyword, values = tokens[index], tokens[index + 1:end]
        if keyword in ("DIRECTION", "PITCH", "WIDTH") and values:
            rule.setdefault(keyword, values[0])
        elif keyword == "SPACING" and values:
            rule.setdefault(keyword, values[0])
            rule["spacings"].append(float(values[0]))
        elif keyword == "SPACINGTABLE":
            if values[:1] != ["PARALLELRUNLENGTH"]:
                fail(f"{arguments.tech}: layer {layer_name} has a spacing table that this check does not read")
            for row in " ".join(values).split("WIDTH")[1:]:
                rule["spacings"].extend(float(value) for value in row.split()[1:])
        index = end + 1
    index += 2
for name in RESERVED_LAYERS:
    if not all(keyword in rules.get(name, {}) for keyword in ("DIRECTION", "PITCH", "WIDTH", "SPACING")):
        fail(f"{arguments.tech} lacks the direction, pitch, width or spacing of {name}")

# TRACK OFFSETS
# The flow makes its tracks with the platform's make_tracks, whose offsets count from the die origin.
offsets = {}
for line in open(arguments.tracks):
    words = line.split()
    if len(words) > 1 and words[0] == "make_tracks" and words[1] in RESERVED_LAYERS:
        options = dict(zip(words[2::2], words[3::2]))
        offsets[words[1]] = options
for name in RESERVED_LAYERS:
    axis = "x" if rules[name]["DIRECTION"] == "VERTICAL" else "y"
    options = offsets.get(name, {})
    if f"-{axis}_offset" not in options:
        fail(f"{arguments.tracks} gives no {axis} offset for {name}")
    if float(options[f"-{axis}_pitch"]) != float(rules[name]["PITCH"]):
        fail(f"{name} tracks are made at {options[f'-{axis}_pitch']} um, the technology pitch is {rules[name]['PITCH']} um")
    rules[name]["OFFSET"] = options[f"-{axis}_offset"]

# ABSTRACT
# Every line must be one statement that the check knows in its section, so nothing is skipped.
NUMBER = r"-?(?:\d+\.?\d*|\.\d+)"
RECT = re.compile(rf"RECT\s+(?:MASK\s+\d+\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;")
STATEMENTS = {
    "top": {"VERSION": r"VERSION\s+\S+\s*;", "BUSBITCHARS": r'BUSBITCHARS\s+"\S+"\s*;',
            "DIVIDERCHAR": r'DIVIDERCHAR\s+"\S+"\s*;', "UNITS": r"UNITS", "MACRO": r"MACRO\s+\S+",
            "END": r"END\s+LIBRARY"},
    "units": {"DATABASE": r"DATABASE\s+MICRONS\s+\d+\s*;", "END": r"END\s+UNITS"},
    "macro": {"CLASS": r"CLASS\s+\S+(\s+\S+)?\s*;", "FOREIGN": rf"FOREIGN\s+\S+(\s+{NUMBER}\s+{NUMBER})?\s*;",
              "ORIGIN": rf"ORIGIN\s+{NUMBER}\s+{NUMBER}\s*;", "SIZE": rf"SIZE\s+{NUMBER}\s+BY\s+{NUMBER}\s*;",
              "SYMMETRY": r"SYMMETRY(\s+[XY]|\s+R90)*\s*;", "PIN": r"PIN\s+\S+", "OBS": r"OBS", "END": r"END\s+\S+"},
    "pin": {"DIRECTION": r"DIRECTION\s+(INPUT|OUTPUT|INOUT)\s*;", "USE": r"USE\s+\S+\s*;", "SHAPE": r"SHAPE\s+\S+\s*;",
            "PORT": r"PORT", "END": r"END\s+\S+"},
    "port": {"LAYER": r"LAYER\s+\S+\s*;", "RECT": RECT.pattern, "END": r"END"},
    "obstruction": {"LAYER": r"LAYER\s+\S+\s*;", "RECT": RECT.pattern, "END": r"END"},
}
dbu = None
size = None
origin = (0.0, 0.0)
context = "top"
macros = []
pins = {}
pin_name = None
ported = False
obstructions = []
obstruction_sections = 0
shapes = []
layer_name = None
ended = False
for number, line in enumerate(open(arguments.lef), 1):
    text = line.strip()
    if not text or text.startswith("#"):
        continue
    keyword = text.split()[0]
    if ended:
        fail(f"line {number}: '{text}' follows END LIBRARY")
    if keyword == "POLYGON" and context in ("port", "obstruction"):
        fail(f"line {number}: a polygon, which this check does not judge")
    pattern = STATEMENTS[context].get(keyword)
    if pattern is None or not re.fullmatch(pattern, text):
        fail(f"line {number}: cannot read '{text}' in the {context} section")
    words = text.replace(";", " ").split()
    if context == "top":
        if keyword == "UNITS":
            context = "units"
        elif keyword == "MACRO":
            macros.append(words[1])
            context = "macro"
        elif keyword == "END":
            ended = True
    elif context == "units":
        if keyword == "DATABASE":
            dbu = int(words[2])
        else:
            context = "top"
    elif context == "macro":
        if keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif keyword == "PIN":
            pin_name = words[1]
            if pin_name in pins:
                fail(f"line {number}: pin {pin_name} appears twice")
            pins[pin_name] = {"use": "SIGNAL", "shapes": []}
            ported = False
            context = "pin"
        elif keyword == "OBS":
            obstruction_sections += 1
            layer_name = None
            context = "obstruction"
        elif keyword == "END":
            if words[1] != macros[-1]:
                fail(f"line {number}: END {words[1]} inside macro {macros[-1]}")
            context = "top"
    elif context == "pin":
        if keyword == "USE":
            pins[pin_name]["use"] = words[1]
        elif keyword == "PORT":
            ported = True
            layer_name = None
            context = "port"
        elif keyword == "END":
            if words[1] != pin_name:
                fail(f"line {number}: END {words[1]} inside pin {pin_name}")
            if not ported:
                fail(f"line {number}: pin {pin_name} has no PORT")
            context = "macro"
    else:
        if keyword == "LAYER":
            layer_name = words[1]
        elif keyword == "RECT":
            if layer_name is None:
                fail(f"line {number}: a rectangle before any LAYER")
            values = [float(value) for value in RECT.fullmatch(text).groups()]
            if dbu is None:
                fail(f"line {number}: a rectangle before UNITS gives the database units")
            rect = [round(value * dbu) for value in values]
            if context == "port":
                pins[pin_name]["shapes"].append((layer_name, number, rect))
                section = f"pin {pin_name}"
            else:
                obstructions.append((layer_name, number, rect))
                section = "obstruction"
            if layer_name in RESERVED_LAYERS:
                shapes.append((section, layer_name, number, values))
        elif keyword == "END":
            context = "pin" if context == "port" else "macro"
if not ended:
    fail(f"{arguments.lef} ends in the {context} section, without END LIBRARY")
missing = [name for name, present in (("UNITS with DATABASE MICRONS", dbu is not None), ("SIZE", size is not None),
                                      ("PIN", bool(pins)), ("OBS", obstruction_sections == 1)) if not present]
if len(macros) != 1 or missing:
    fail(f"{arguments.lef} must hold exactly one macro with UNITS, SIZE, PIN and one OBS section, "
         f"found {len(macros)} macros, missing {', '.join(missing) or 'nothing'}")
for name, pin in pins.items():
    if not pin["shapes"]:
        fail(f"pin {name} has no rectangle")

# SUPPLY PINS
absent = 0
for name, use in SUPPLIES.items():
    pin = pins.get(name)
    if pin is None or pin["use"] != use:
        print(f"check_lef: supply {name}, no pin with USE {use}")
        absent += 1
        continue
    layers = sorted({layer for layer, _, _ in pin["shapes"]})
    print(f"check_lef: supply {name}, USE {use}, {len(pin['shapes'])} shapes on {', '.join(layers)}")

# RESERVED TRACKS
# Track n + 1 is reserved where n mod 4 = 3, counting n from 0 at the first track above the die
# origin. A shape covers a reserved track when it comes within the layer's half width and spacing
# of its centre, so that a feedthrough on the track would break the spacing rule.
covered = 0
for name in RESERVED_LAYERS:
    rule = rules[name]
    vertical = rule["DIRECTION"] == "VERTICAL"
    pitch = round(float(rule["PITCH"]) * dbu)
    first = round(float(rule["OFFSET"]) * dbu)
    keep_out = round(float(rule["WIDTH"]) * dbu) // 2 + round(float(rule["SPACING"]) * dbu)
    low_edge = round(-(origin[0] if vertical else origin[1]) * dbu)
    extent = round((size[0] if vertical else size[1]) * dbu)
    centres = [first + index * pitch for index in range(RESERVED_EVERY - 1, extent // pitch + 1, RESERVED_EVERY)
               if first + index * pitch < extent]
    obstruction_count = 0
    hits = []
    closed = set()
    for section, layer_name, number, values in shapes:
        if layer_name != name:
            continue
        obstruction_count += section == "obstruction"
        low, high = (values[0], values[2]) if vertical else (values[1], values[3])
        low, high = round(low * dbu) - low_edge, round(high * dbu) - low_edge
        for centre in centres:
            if low < centre + keep_out and high > centre - keep_out:
                closed.add(centre)
                hits.append(f"line {number}: {section} on {name} from {low / dbu:.3f} to {high / dbu:.3f} um "
                            f"covers the track at {centre / dbu:.3f} um")
    axis = "x" if vertical else "y"
    print(f"check_lef: {name}, {len(centres)} reserved tracks at {axis} = {(first + 3 * pitch) / dbu:.3f} + "
          f"{RESERVED_EVERY * pitch / dbu:.3f} k um from the die origin, keep-out {keep_out / dbu:.3f} um either side, "
          f"{obstruction_count} obstruction rectangles, {len(closed)} reserved tracks covered (limit 0)")
    for line in hits[:SHOWN]:
        print(f"check_lef:   {line}")
    covered += len(closed)

# PIN CLEARANCE
# Every pin shape, grown on all sides by its layer's widest spacing, must be clear of the
# obstruction on that layer. The widest value applies because the technology sets USEMINSPACING
# OBS OFF, so a router spaces to an obstruction by its real width.
crowded = 0
pin_layers = sorted({layer for pin in pins.values() for layer, _, _ in pin["shapes"]})
for name in pin_layers:
    spacings = rules.get(name, {}).get("spacings")
    if not spacings:
        fail(f"{arguments.tech} gives no spacing for {name}, which carries pins")
    spacing = round(max(spacings) * dbu)
    blocked = [rect for layer, _, rect in obstructions if layer == name]
    pin_shapes = 0
    reports = []
    for pin_name in sorted(pins, key=lambda pin: (pin not in SUPPLIES, pin)):
        rects = [rect for layer, _, rect in pins[pin_name]["shapes"] if layer == name]
        pin_shapes += len(rects)
        hit_shapes = 0
        hit_obstructions = set()
        for rect in rects:
            grown = (rect[0] - spacing, rect[1] - spacing, rect[2] + spacing, rect[3] + spacing)
            overlaps = {index for index, other in enumerate(blocked)
                        if other[0] < grown[2] and other[2] > grown[0] and other[1] < grown[3] and other[3] > grown[1]}
            hit_shapes += bool(overlaps)
            hit_obstructions |= overlaps
        if hit_shapes:
            reports.append(f"pin {pin_name} on {name}, {hit_shapes} of {len(rects)} shapes within {spacing / dbu:.3f} um "
                           f"of {len(hit_obstructions)} obstruction rectangles")
    print(f"check_lef: {name}, spacing {spacing / dbu:.3f} um, {pin_shapes} pin shapes, {len(blocked)} obstruction "
          f"rectangles, {len(reports)} pins crowded (limit 0)")
    for line in reports[:SHOWN]:
        print(f"check_lef:   {line}")
    if len(reports) > SHOWN:
        print(f"check_lef:   and {len(reports) - SHOWN} more pins on {name}")
    crowded += len(reports)

failed = covered or crowded or absent
print(f"check_lef: {arguments.lef} {'FAIL' if failed else 'PASS'}, {covered} reserved tracks covered, "
      f"{crowded} pins crowded by the obstruction, {absent} supply pins missing")
sys.exit(1 if failed else 0)
