import hashlib
import re

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out", "rdata_out"}
ANONYMOUS = re.compile(r"^_\d+_$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fake)")

CELL_START = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s+\($")
PIN_LINE = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
PORT_LINE = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);$")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [plain(part) for part in text[1:-1].split(",")]
    return [plain(text)]


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.inputs = []
        self.outputs = []
        cell = None
        for number, line in enumerate(open(path), 1):
            port = PORT_LINE.match(line)
            if port:
                direction, high, low, name = port.groups()
                bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
                continue
            start = CELL_START.match(line)
            if start and start.group(1) != "module":
                cell = (start.group(1), plain(start.group(2)), {})
                continue
            if cell is None:
                continue
            pin = PIN_LINE.match(line)
            if pin:
                nets = split_nets(pin.group(2))
                if len(nets) == 1:
                    cell[2][pin.group(1)] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        cell[2][f"{pin.group(1)}[{len(nets) - 1 - index}]"] = net
            elif line.strip() == ");":
                self.cells[cell[1]] = (cell[0], cell[2])
                cell = None
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
        self.driver = {}
        self.loads = {}
        for name in self.inputs:
            self.driver[name] = ("port", name)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(pin):
                    if net in self.driver:
                        raise ValueError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self._hash = {}

    def rename(self, renamed):
        for old, new in renamed.items():
            if new in self.cells:
                self.rename({new: f"{new}new"})
            self.cells[new] = self.cells.pop(old)
            for net, source in list(self.driver.items()):
                if source[0] == old:
                    self.driver[net] = (new, source[1])
            for net, loads in self.loads.items():
                self.loads[net] = [(new if n == old else n, p) for n, p in loads]
        self._hash = {}

    @staticmethod
    def is_output(pin):
        return pin.split("[")[0] in OUTPUT_PINS

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def net_hash(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self._hash:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                self._hash[top] = digest("undriven", top)
                stack.pop()
                continue
            name, pin = source
            if name == "port":
                self._hash[top] = digest("port", pin)
                stack.pop()
                continue
            master, pins = self.cells[name]
            if self.sequential(name):
                self._hash[top] = digest("state", name, pin)
                stack.pop()
                continue
            inputs = sorted((p, n) for p, n in pins.items() if not self.is_output(p))
            missing = [n for _, n in inputs if n not in self._hash]
            if missing:
                stack.extend(missing)
                continue
            self._hash[top] = digest(master, pin, *[f"{p}={self._hash[n]}" for p, n in inputs])
            stack.pop()
        return self._hash[net]

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.cells.items():
            if self.sequential(name):
                for pin, net in pins.items():
                    if not self.is_output(pin):
                        points[(name, pin)] = self.net_hash(net)
        for name in self.outputs:
            points[("port", name)] = self.net_hash(name)
        return points


def digest(*parts):
    return hashlib.sha1("|".join(parts).encode()).hexdigest()[:20]


def match_anonymous(old, new):
    """Give the new netlist's unnamed registers the old names, one to one by master and clock."""
    def groups(netlist):
        found = {}
        for name, (master, pins) in netlist.cells.items():
            if netlist.sequential(name) and ANONYMOUS.match(name):
                found.setdefault((master, pins.get("CLK")), []).append(name)
        return found
    old_groups = groups(old)
    new_groups = groups(new)
    if sorted(old_groups) != sorted(new_groups) or any(
            len(old_groups[key]) != 1 or len(new_groups[key]) != 1 for key in old_groups):
        raise ValueError(f"unnamed registers do not pair up: {old_groups} against {new_groups}")
    renamed = {}
    for key, (name,) in new_groups.items():
        renamed[name] = old_groups[key][0]
    new.rename(renamed)
    return renamed
