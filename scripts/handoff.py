#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import sys
import tomllib

TOP = "edenton_mds"
MODES = ("func", "shift")
CORNERS = {"slow": "SS", "fast": "FF"}
REPORT_KINDS = ("summary", "setup_paths", "hold_paths", "skew", "electrical")
SRAM_NOTE = ("Estimate: arcs through the SRAMs rest on the kit's typical-only SRAM views (fakeram and "
             "fakeregfile), so they are not true {process} values.")

parser = argparse.ArgumentParser(description="Build the hand-off folder from the final database and its views.")
parser.add_argument("--flow", default="build/flow")
parser.add_argument("--signoff", default=f"build/signoff/{TOP}")
parser.add_argument("--rules", default="build/checks/rule_report.txt")
parser.add_argument("--out", default="build/handoff")
parser.add_argument("--config", default=f"signoff/{TOP}_1ghz.toml")
arguments = parser.parse_args()
views = os.path.join(arguments.flow, "views")
sdc_dir = os.path.join(arguments.flow, "handoff_sdc")


def fail(message):
    print(f"handoff: FAIL, {message}")
    sys.exit(1)


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# INPUTS
database = os.path.join(arguments.flow, "final.odb")
ir_logs = [os.path.join(arguments.signoff, "ir", f"{net}.log") for net in ("VDD", "VSS")]
signoff_report = os.path.join(arguments.signoff, "report.json")
needed = [database, os.path.join(arguments.flow, "final.gds"), os.path.join(views, f"{TOP}.lef"),
          os.path.join(views, f"{TOP}.v"), os.path.join(views, f"{TOP}_power.v"), arguments.rules]
needed += [os.path.join(views, f"{TOP}_{corner}.{kind}") for corner in CORNERS for kind in ("lib", "spef")]
needed += [os.path.join(sdc_dir, f"{mode}_{corner}.sdc") for mode in MODES for corner in CORNERS]
needed += [os.path.join(views, f"timing_{mode}_{corner}.{kind}.rpt")
           for mode in MODES for corner in CORNERS for kind in REPORT_KINDS]
missing = [path for path in needed if not os.path.isfile(path)]
if missing:
    fail(f"missing {', '.join(missing)}")
if not all(os.path.isfile(path) for path in ir_logs + [signoff_report]):
    fail(f"no IR result under {arguments.signoff}: run 'signoff run {arguments.config}' on this database first")

# SRAM POWER
# The IR drop takes each SRAM's power from the limits that the configuration includes.
with open(arguments.config, "rb") as handle:
    limits_file = tomllib.load(handle)["include"]
with open(limits_file, "rb") as handle:
    macro_mw = set(tomllib.load(handle)["power"]["macro_mw"].values())
if len(macro_mw) != 1:
    fail(f"{limits_file} gives the SRAMs {len(macro_mw)} different powers, which the README cannot state as one")
sram_mw = f"{macro_mw.pop():g}"

database_hash = sha256_of(database)
database_name = f"{database} (link to {os.readlink(database)})" if os.path.islink(database) else database
signoff = json.load(open(signoff_report))
signed_hash = signoff.get("inputs", {}).get(os.path.normpath(database))
if signed_hash != database_hash:
    fail(f"{signoff_report} was run on final.odb {signed_hash}, not on this one ({database_hash})")

if os.path.isdir(arguments.out):
    shutil.rmtree(arguments.out)
for folder in ("liberty", "spef", "sdc", "timing", "ir"):
    os.makedirs(os.path.join(arguments.out, folder))
placed = {}


def place(source, target, note):
    shutil.copyfile(source, os.path.join(arguments.out, target))
    placed[target] = note


# LAYOUT AND NETLIST
place(os.path.join(arguments.flow, "final.gds"), f"{TOP}.gds", "GDS of the final database")
place(os.path.join(views, f"{TOP}.lef"), f"{TOP}.lef",
      "abstract, M6 and M7 obstructions open on every reserved track")
place(os.path.join(views, f"{TOP}.v"), f"{TOP}.v", "netlist without fillers, taps and end caps")
place(os.path.join(views, f"{TOP}_power.v"), f"{TOP}_power.v", "netlist with supply connections")

# LIBERTY
# The note goes in the library's comment attribute and in a comment above it.
for corner, process in CORNERS.items():
    note = SRAM_NOTE.format(process=process)
    text = open(os.path.join(views, f"{TOP}_{corner}.lib")).read()
    text, count = re.subn(r'^(\s*comment\s*:\s*)"[^"]*";', lambda match: f'{match.group(1)}"{note}";', text,
                          count=1, flags=re.M)
    if not count:
        fail(f"{TOP}_{corner}.lib has no comment attribute")
    target = f"liberty/{TOP}_{corner}.lib"
    with open(os.path.join(arguments.out, target), "w") as handle:
        handle.write(f"/* {note}\n   Timing model of {TOP} at {process}, written from {database_name}, "
                     f"sha256 {database_hash}. */\n")
        handle.write(text)
    placed[target] = f"timing model at {process}, an estimate through the SRAMs"

# PARASITICS AND CONSTRAINTS
for corner, process in CORNERS.items():
    place(os.path.join(views, f"{TOP}_{corner}.spef"), f"spef/{TOP}_{corner}.spef",
          f"parasitics for {process} (the kit has one set of extraction rules)")
for mode in MODES:
    for corner, process in CORNERS.items():
        place(os.path.join(sdc_dir, f"{mode}_{corner}.sdc"), f"sdc/{mode}_{corner}.sdc",
              f"{mode} mode at {process}, port delays from a named reference register")

# TIMING
for mode in MODES:
    for corner, process in CORNERS.items():
        for kind in REPORT_KINDS:
            place(os.path.join(views, f"timing_{mode}_{corner}.{kind}.rpt"), f"timing/{mode}_{corner}.{kind}.rpt",
                  f"{mode} at {process}, {kind.replace('_', ' ')}")

# IR DROP
ir_check = signoff.get("checks", {}).get("ir", {})
items = [f"{item['name']}: {item['status']}, {item['text']}" for item in ir_check.get("items", [])]
for path in ir_logs:
    net = os.path.basename(path).split(".")[0]
    target = f"ir/{net}.rpt"
    with open(os.path.join(arguments.out, target), "w") as handle:
        handle.write(f"Static IR drop on {net}, an estimate: every SRAM is taken at {sram_mw} mW, as the sign-off "
                     "configuration sets it.\n")
        handle.write(f"Sign-off run on {database} sha256 {signed_hash}, check ir {ir_check.get('status')}.\n")
        handle.write("".join(f"{line}\n" for line in items if line.startswith(f"drop/{net}")))
        handle.write("\n" + open(path).read())
    placed[target] = f"static IR drop of {net}, an estimate at {sram_mw} mW per SRAM"

# RULES
place(arguments.rules, "rule_report.txt", "reserved tracks, clock trunk, padding and idle power")
verdict = [line for line in open(arguments.rules) if line.startswith("Verdict:")]

# README
lines = [f"{TOP} hand-off", "",
         f"Built from {database_name}, sha256 {database_hash}. Sign-off's verdict on it is "
         f"{signoff.get('verdict')}" + ("." if signoff.get("verdict") == "PASS" else ", so it is not signed off."),
         "The SS and FF timing models and the IR drop are estimates, as their files say. The rule report's "
         f"verdict is {verdict[0].split(':', 1)[1].strip() if verdict else 'missing'}.", "",
         f"{'file':<40} {'sha256':<64}  contents"]
for target in sorted(placed):
    lines.append(f"{target:<40} {sha256_of(os.path.join(arguments.out, target))}  {placed[target]}")
with open(os.path.join(arguments.out, "README.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"handoff: {len(placed)} files in {arguments.out}, from final.odb {database_hash}")
