import argparse
import collections
import glob
import gzip
import hashlib
import os
import re
import sys

import subprocess
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, match_anonymous  # noqa: E402

parser = argparse.ArgumentParser(description="Write the netlist edits that bring a routed database to a new netlist.")
parser.add_argument("start", help="the frozen design's final database")
parser.add_argument("old", help="the netlist that the database was built from")
parser.add_argument("new", help="the patched RTL's netlist, from the same synthesis script")
parser.add_argument("edits", help="Tcl edit script to write")
parser.add_argument("report", help="summary to write")
arguments = parser.parse_args()


def fail(message):
    print(f"cones: FAIL, {message}")
    sys.exit(1)


# CELL FUNCTIONS
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
functions = {}
for path in sorted(glob.glob(f"{platform}/asap7sc7p5t_*_LVT_TT_nldm_*.lib*")):
    handle = gzip.open(path, "rt") if path.endswith(".gz") else open(path)
    cell = pin = None
    for line in handle:
        words = re.match(r"\s*(cell|pin)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
        if words:
            if words.group(1) == "cell":
                cell = words.group(2)
            else:
                pin = words.group(2)
            continue
        function = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if function and cell and pin:
            functions.setdefault(cell, {})[pin] = function.group(1)
if not functions:
    fail(f"no Liberty functions read from {platform}")


# AND-INVERTER GRAPH
# Both netlists go into one graph, with a shared input for each register output, port and memory
# output. ABC's SAT sweeping then merges every pair of nodes that it proves equal, so two nets are
# equal exactly when their outputs end on the same literal.
class Graph:
    def __init__(self):
        self.inputs = {}
        self.ands = []
        self.table = {}

    def leaf(self, key):
        if key not in self.inputs:
            self.inputs[key] = len(self.inputs)
        return ("i", self.inputs[key])

    def node(self, left, right):
        if left > right:
            left, right = right, left
        key = (left, right)
        if key not in self.table:
            self.ands.append(key)
            self.table[key] = len(self.ands) - 1
        return ("a", self.table[key])


# Literals are (kind, index, negated) until the inputs are counted; 0 and 1 are the constants.
def negate(literal):
    if literal in (0, 1):
        return 1 - literal
    return (literal[0], literal[1], not literal[2])


def conjoin(graph, left, right):
    if left == 0 or right == 0:
        return 0
    if left == 1:
        return right
    if right == 1:
        return left
    return graph.node(left, right) + (False,)


def disjoin(graph, left, right):
    return negate(conjoin(graph, negate(left), negate(right)))


def exclusive(graph, left, right):
    return disjoin(graph, conjoin(graph, left, negate(right)), conjoin(graph, negate(left), right))


TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!*+^()])")


def build(graph, expression, values):
    tokens = TOKEN.findall(expression)
    if "".join(tokens) != expression.replace(" ", ""):
        fail(f"unparsed function {expression}")
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return negate(primary())
        if token == "(":
            value = either()
            if take() != ")":
                fail(f"unbalanced function {expression}")
            return value
        if token in ("0", "1"):
            return int(token)
        return values[token]

    def both():
        value = primary()
        while peek() == "*":
            take()
            value = conjoin(graph, value, primary())
        return value

    def differ():
        value = both()
        while peek() == "^":
            take()
            value = exclusive(graph, value, both())
        return value

    def either():
        value = differ()
        while peek() == "+":
            take()
            value = disjoin(graph, value, differ())
        return value

    value = either()
    if peek() is not None:
        fail(f"unparsed function {expression}")
    return value


def add_netlist(graph, netlist):
    literals = {}
    for net in list(netlist.driver):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in literals:
                stack.pop()
                continue
            name, pin = netlist.driver.get(top, ("undriven", top))
            if name in ("port", "undriven"):
                literals[top] = graph.leaf(f"{name}:{pin}") + (False,)
                stack.pop()
                continue
            master, pins = netlist.cells[name]
            if netlist.sequential(name):
                literals[top] = graph.leaf(f"state:{name}:{pin}") + (False,)
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if not netlist.is_output(p)}
            missing = [n for n in inputs.values() if n not in literals]
            if missing:
                stack.extend(missing)
                continue
            if master not in functions or pin not in functions[master]:
                fail(f"no function for {master}/{pin}")
            literals[top] = build(graph, functions[master][pin], {p: literals[n] for p, n in inputs.items()})
            stack.pop()
    return literals


old = Netlist(arguments.old)
new = Netlist(arguments.new)
renamed = match_anonymous(old, new)
graph = Graph()
old_literals = add_netlist(graph, old)
new_literals = add_netlist(graph, new)
for netlist, literals in ((old, old_literals), (new, new_literals)):
    for net in list(netlist.loads):
        if net not in literals:
            literals[net] = graph.leaf(f"undriven:{net}") + (False,)

old_nets = sorted(old_literals)
new_nets = sorted(new_literals)
outputs = [old_literals[net] for net in old_nets] + [new_literals[net] for net in new_nets]


def number(literal):
    if literal in (0, 1):
        return literal
    kind, index, negated = literal
    variable = 1 + index if kind == "i" else 1 + len(graph.inputs) + index
    return 2 * variable + int(negated)


work = os.path.dirname(os.path.abspath(arguments.report))
def varint(value):
    out = bytearray()
    while value >= 0x80:
        out.append(value & 0x7F | 0x80)
        value >>= 7
    out.append(value)
    return bytes(out)


with open(f"{work}/eco_miter.aig", "wb") as handle:
    variables = len(graph.inputs) + len(graph.ands)
    handle.write(f"aig {variables} {len(graph.inputs)} 0 {len(outputs)} {len(graph.ands)}\n".encode())
    for literal in outputs:
        handle.write(f"{number(literal)}\n".encode())
    for index, (left, right) in enumerate(graph.ands):
        target = 2 * (1 + len(graph.inputs) + index)
        high, low = sorted((number(left), number(right)), reverse=True)
        handle.write(varint(target - high) + varint(high - low))
result = subprocess.run(["yosys-abc", "-c", f"read {work}/eco_miter.aig; strash; fraig -C 10000; "
                         f"print_stats; write_aiger {work}/eco_swept.aig"], capture_output=True, text=True)
if result.returncode != 0 or not os.path.isfile(f"{work}/eco_swept.aig"):
    fail(f"ABC did not sweep the graph: {result.stdout[-500:]} {result.stderr[-500:]}")
print(result.stdout.strip().splitlines()[-1])
with open(f"{work}/eco_swept.aig", "rb") as handle:
    header = handle.readline().split()
    if header[0] != b"aig" or int(header[3]) != 0 or int(header[4]) != len(outputs):
        fail(f"unexpected swept graph header {header}")
    swept = [int(handle.readline()) for _ in outputs]
old_swept = dict(zip(old_nets, swept[:len(old_nets)]))
new_swept = dict(zip(new_nets, swept[len(old_nets):]))


def endpoints(netlist):
    points = {}
    for name, (master, pins) in netlist.cells.items():
        if netlist.sequential(name):
            for pin, net in pins.items():
                if not netlist.is_output(pin):
                    points[(name, pin)] = net
    for name in netlist.outputs:
        points[("port", name)] = name
    return points


old_points = endpoints(old)
new_points = endpoints(new)
if set(old_points) != set(new_points):
    fail(f"registers or ports differ: {sorted(set(old_points) ^ set(new_points))[:10]}")
changed = sorted(point for point, net in new_points.items() if old_swept[old_points[point]] != new_swept[net])
for name, pin in changed:
    if pin in ("CLK", "GCLK", "ENA", "SE"):
        fail(f"the clock or clock gate pin {name}/{pin} changed, which this script does not handle")

# NET MATCHING
by_literal = {}
for net, literal in old_swept.items():
    by_literal.setdefault(literal, []).append(net)

db = odb.dbDatabase.create()
odb.read_db(db, arguments.start)
block = db.getChip().getBlock()


def find_inst(name):
    """Verilog names reach OpenDB with their brackets escaped."""
    return block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))


def database_net(old_net):
    """The database net that carries an old netlist's net, found at its driver pin."""
    name, pin = old.driver.get(old_net, ("undriven", old_net))
    if name == "undriven":
        return None
    if name == "port":
        bterm = block.findBTerm(pin)
        return bterm.getNet() if bterm else None
    inst = find_inst(name)
    if inst is None:
        return None
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm else None


def reuse(new_net):
    candidates = by_literal.get(new_swept[new_net], [])
    ordered = sorted(candidates, key=lambda net: (net != new_net, net))
    for candidate in ordered:
        found = database_net(candidate)
        if found is not None:
            return found
    return None


# CONES
copied = {}
sources = {}
stack = [new_points[point] for point in changed]
while stack:
    net = stack.pop()
    if net in sources:
        continue
    found = reuse(net)
    if found is not None:
        sources[net] = ("net", found.getName())
        continue
    name, pin = new.driver.get(net, ("undriven", net))
    if name == "undriven":
        fail(f"new net {net} has no driver")
    if name == "port" or new.sequential(name):
        found = database_net(net) if name == "port" else None
        if name != "port":
            inst = find_inst(name)
            iterm = inst.findITerm(pin) if inst else None
            found = iterm.getNet() if iterm else None
        if found is None:
            fail(f"{name}/{pin} is not in the database")
        sources[net] = ("net", found.getName())
        continue
    sources[net] = ("cell", name, pin)
    if name not in copied:
        copied[name] = len(copied)
        master, pins = new.cells[name]
        stack.extend(n for p, n in pins.items() if not new.is_output(p))

# EDITS
# The edits are OpenDB calls, so the incremental global router of the session that runs them
# sees every change.
lines = ["set block [ord::get_db_block]", "set db [ord::get_db]"]
net_names = {}
for name, index in copied.items():
    master, pins = new.cells[name]
    for pin, net in pins.items():
        if new.is_output(pin):
            net_names[net] = f"eco_net_{index}_{pin}"
            lines.append(f"odb::dbNet_create $block {net_names[net]}")


def tcl(name):
    return "{" + name + "}"


def source_net(net):
    source = sources[net]
    return source[1] if source[0] == "net" else net_names[net]


for name, index in copied.items():
    master, pins = new.cells[name]
    if db.findMaster(master) is None:
        fail(f"no master {master} in the database")
    lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] eco_{index}]")
    for pin, net in sorted(pins.items()):
        lines.append(f"[$inst findITerm {pin}] connect [$block findNet {tcl(source_net(net))}]")

# ENDPOINTS
reconnected = []
for point in changed:
    name, pin = point
    net = new_points[point]
    target = source_net(net)
    if name == "port":
        fail(f"output port {pin} changed, which this script does not handle")
    inst = find_inst(name)
    if inst is None or inst.findITerm(pin) is None:
        fail(f"register pin {name}/{pin} is not in the database")
    current = inst.findITerm(pin).getNet()
    lines.append(f"[[$block findInst {tcl(inst.getName())}] findITerm {pin}] disconnect")
    lines.append(f"[[$block findInst {tcl(inst.getName())}] findITerm {pin}] connect [$block findNet {tcl(target)}]")
    reconnected.append((name, pin, current.getName() if current else "none", target))

with open(arguments.edits, "w") as handle:
    handle.write("\n".join(lines) + "\n")

# REPORT
masters = collections.Counter(new.cells[name][0] for name in copied)
with open(arguments.report, "w") as handle:
    handle.write(f"unnamed registers paired: {renamed}\n")
    handle.write(f"changed endpoints: {len(changed)}\n")
    for name, pin, before, after in reconnected:
        handle.write(f"  {name}/{pin}: {before} -> {after}\n")
    handle.write(f"cells copied: {len(copied)}\n")
    for master, count in sorted(masters.items()):
        handle.write(f"  {master} {count}\n")
print(open(arguments.report).read(), end="")
print(f"cones: {len(changed)} endpoints changed, {len(copied)} cells copied")
