import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from route_hold import check_routed  # noqa: E402

# route_check.py TRUNK.odb ROUTED.odb TARGET.odb passes when TARGET keeps the core clock trunk
# wires of TRUNK, every other signal wire of TARGET decodes as ROUTED's wire of the same net, and
# every plain net of TARGET with two pins or more has a wire. The route stage makes the same check
# in its own session (flow/drt.py); here it runs on saved databases.
parser = argparse.ArgumentParser(usage="openroad -python scripts/route_check.py TRUNK.odb ROUTED.odb TARGET.odb")
parser.add_argument("trunk")
parser.add_argument("routed")
parser.add_argument("target")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"route_check: FAIL, {message}")


def block_of(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None:
        fail(f"{path} holds no design")
    return database.getChip().getBlock()


held, compared = check_routed(block_of(arguments.target), block_of(arguments.trunk), block_of(arguments.routed), fail)
print(f"route_check: {arguments.target}: {held} trunk nets as in {arguments.trunk}, "
      f"{compared} signal wires as in {arguments.routed}, 0 signal nets without wires")
print("route_check: PASS")
