#!/usr/bin/env python3
import argparse
import os
import re
import sys

RESERVED_LAYERS = ("M6", "M7")
RESERVED_EVERY = 4

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
parser = argparse.ArgumentParser(description="Fail when the block abstract covers a reserved M6 or M7 track.")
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
rules = {}
layer_name = None
for line in open(arguments.tech):
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "LAYER" and len(words) == 2:
        layer_name = words[1]
    elif words[0] == "END" and len(words) == 2 and words[1] == layer_name:
        layer_name = None
    elif layer_name in RESERVED_LAYERS and words[0] in ("DIRECTION", "PITCH", "WIDTH", "SPACING") and len(words) == 2:
        rules.setdefault(layer_name, {}).setdefault(words[0], words[1])
for name in RESERVED_LAYERS:
    if len(rules.get(name, {})) != 4:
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
dbu = 1000
size = None
origin = (0.0, 0.0)
shapes = []
section = None
layer_name = None
macros = 0
for number, line in enumerate(open(arguments.lef), 1):
    words = line.replace(";", " ").split()
    if not words:
        continue
    keyword = words[0]
    if keyword == "DATABASE" and len(words) >= 3:
        dbu = int(float(words[2]))
    elif keyword == "MACRO":
        macros += 1
    elif keyword == "SIZE":
        size = (float(words[1]), float(words[3]))
    elif keyword == "ORIGIN":
        origin = (float(words[1]), float(words[2]))
    elif keyword in ("OBS", "PIN"):
        section = "obstruction" if keyword == "OBS" else f"pin {words[1]}"
        layer_name = None
    elif keyword == "END" and (len(words) == 1 and section == "obstruction" or
                               section and section.startswith("pin") and words[1:] == section.split()[1:]):
        section = None
    elif keyword == "LAYER" and section:
        layer_name = words[1]
    elif keyword == "POLYGON" and section and layer_name in RESERVED_LAYERS:
        fail(f"line {number}: a polygon on {layer_name}, which this check does not judge")
    elif keyword == "RECT" and section and layer_name in RESERVED_LAYERS:
        values = [float(word) for word in words[1:] if re.fullmatch(r"-?[0-9.]+", word)]
        shapes.append((section, layer_name, number, values[-4:]))
if macros != 1 or size is None:
    fail(f"{arguments.lef} must hold exactly one macro with a SIZE, found {macros}")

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
    obstructions = 0
    hits = []
    closed = set()
    for section, layer_name, number, values in shapes:
        if layer_name != name:
            continue
        obstructions += section == "obstruction"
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
          f"{obstructions} obstruction rectangles, {len(closed)} reserved tracks covered (limit 0)")
    for line in hits[:10]:
        print(f"check_lef:   {line}")
    covered += len(closed)

print(f"check_lef: {arguments.lef} {'FAIL' if covered else 'PASS'}")
sys.exit(1 if covered else 0)
