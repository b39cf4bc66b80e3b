#!/usr/bin/env python3
"""Changed cones of a patched RTL, and its new logic on spare kinds over the routed netlist."""

import argparse
import hashlib
import itertools
import json
import random
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

WIDTH = 4096
MASK = (1 << WIDTH) - 1
EXAMPLES = []
TIE = re.compile(r"^TIE(HI|LO)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# spare kinds, their masters and pins (output last)
KINDS = {
    "inv": ("INVx1", ["A"], "Y"),
    "nand": ("NAND2xp5", ["A", "B"], "Y"),
    "nor": ("NOR2xp67", ["A", "B"], "Y"),
    "xor": ("XOR2xp5", ["A", "B"], "Y"),
    "aoi": ("AOI21xp5", ["A1", "A2", "B"], "Y"),
    "oai": ("OAI21xp5", ["A1", "A2", "B"], "Y"),
    "ao": ("AO22x1", ["A1", "A2", "B1", "B2"], "Y"),
}
FLOP = ("SDFHx1", ["CLK", "D", "SE", "SI"], "QN")
FLAVOUR = "_ASAP7_75t_R"


# levels given to an input port's net, and the deepest routed net that a new
# register's logic may start from
PORT_DEPTH = 20
NEW_REGISTER_DEPTH = 3
PATCH_DEPTH_WEIGHT = 0.05


def fail(message):
    sys.exit(f"eco_patch: {message}")


# Liberty functions and LEF directions

def read_directions(lef_files):
    directions = {}
    for lef in lef_files:
        master = pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return directions


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!()*+^&|']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                fail(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor())
        return node

    tree = expression()
    if position != len(tokens):
        fail(f"cannot parse function {text}")
    return tree


def python_source(tree):
    kind = tree[0]
    if kind == "var":
        return f"v['{tree[1]}']"
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {python_source(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_source(tree[1])} {operator} {python_source(tree[2])})"


def read_liberty(paths):
    """Combinational masters as {master: {output pin: evaluator}}; sequential ones in a set."""
    functions = {}
    sequential = set()
    for path in paths:
        cell = pin = None
        direction = None
        for line in Path(path).read_text().splitlines():
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                functions.setdefault(cell, {})
                continue
            if cell is None:
                continue
            if re.match(r"(ff|latch|statetable)\s*\(", line) or line.startswith("clock_gating_integrated_cell"):
                sequential.add(cell)
            match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"function\s*:\s*\"(.*)\"", line)
            if match and pin:
                functions[cell][pin] = match.group(1)
    evaluators = {}
    for cell, pins in functions.items():
        if cell in sequential or TIE.match(cell):
            continue
        compiled = {}
        for pin, text in pins.items():
            tree = parse_function(text)
            compiled[pin] = eval("lambda v, M: " + python_source(tree))
        if compiled:
            evaluators[cell] = compiled
    return evaluators, sequential


# netlists

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)


def unescape(net):
    net = net.strip()
    return net[1:] if net.startswith("\\") else net


def read_netlist(path):
    text = Path(path).read_text()
    module = text[text.index("module "):]
    if re.search(r"^\s*assign\b", module, re.M):
        fail(f"{path} has assign statements, which this reader does not follow")
    ports = {}
    for match in PORT.finditer(module):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                ports[f"{name}[{bit}]"] = direction
    instances = {}
    body = module[module.index(";") + 1:]
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "module"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            net = net.strip()
            if net.startswith("{"):
                bits = [unescape(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    if bit:
                        connections[f"{pin}[{index}]"] = bit
            elif unescape(net):
                connections[pin] = unescape(net)
        instances[unescape(name)] = [master, connections]
    return ports, instances


class Design:
    def __init__(self, path, directions, evaluators, sequential, seed):
        self.ports, self.instances = read_netlist(path)
        self.directions = directions
        self.evaluators = evaluators
        self.sequential = sequential
        self.seed = seed
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, (master, pins) in self.instances.items():
            self.connect(name, master, pins)
        self.values = {}

    def connect(self, name, master, pins):
        if PHYSICAL.match(master):
            return
        if master not in self.directions:
            fail(f"no LEF for {master} ({name})")
        for pin, net in pins.items():
            if self.output(master, pin):
                if net in self.driver:
                    fail(f"net {net} has two drivers")
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def output(self, master, pin):
        pins = self.directions[master]
        return pins.get(pin, pins.get(pin.split("[")[0])) == "OUTPUT"

    def combinational(self, name):
        master = self.instances[name][0]
        return master in self.evaluators

    def boundary(self, name):
        master = self.instances[name][0]
        return not PHYSICAL.match(master) and master not in self.evaluators and not TIE.match(master)

    def registers(self):
        return {name for name in self.instances if self.instances[name][0] in self.sequential
                and "QN" in self.instances[name][1]}

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.instances.items():
            if not self.boundary(name):
                continue
            for pin, net in pins.items():
                if not self.output(master, pin):
                    points[f"{name}/{pin}"] = net
        for name, direction in self.ports.items():
            if direction == "output":
                points[f"port/{name}"] = name
        return points

    # random simulation, leaves keyed by name so that netlists share them
    def leaf(self, key):
        digest = hashlib.sha256(f"{self.seed}:{key}".encode()).digest()
        value = random.Random(digest).getrandbits(WIDTH)
        for bit, example in enumerate(EXAMPLES):
            if key in example:
                value = value & ~(1 << bit) | example[key] << bit
        return value

    def evaluate(self, name):
        master, pins = self.instances[name]
        inputs = {}
        for pin, net in pins.items():
            if not self.output(master, pin):
                inputs[pin] = self.values[net]
        for pin, function in self.evaluators[master].items():
            if pin in pins:
                self.values[pins[pin]] = function(inputs, MASK)

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                self.values[top] = self.leaf(f"open:{top}")
                stack.pop()
                continue
            name, pin = source
            if name == "port":
                self.values[top] = self.leaf(f"port:{pin}")
                stack.pop()
                continue
            master, pins = self.instances[name]
            if TIE.match(master):
                self.values[top] = MASK if master.startswith("TIEHI") else 0
                stack.pop()
                continue
            if self.boundary(name):
                self.values[top] = self.leaf(f"{name}/{pin}")
                stack.pop()
                continue
            pending = [n for p, n in pins.items() if not self.output(master, p) and n not in self.values]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            self.evaluate(name)
            if top not in self.values:
                fail(f"{master} has no function for the output of {name}")
        return self.values[net]

    def depth(self, net):
        """Gate levels from the nearest registers, with an input port's cone
        counted as late, since the ports arrive at a third to a half of the
        period."""
        if not hasattr(self, "depths"):
            self.depths = {}
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.depths:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                self.depths[top] = 0
            elif source[0] == "port":
                self.depths[top] = PORT_DEPTH
            elif not self.combinational(source[0]):
                self.depths[top] = 0
            else:
                inputs = self.fanin(top)[1]
                pending = [n for n in inputs if n not in self.depths]
                if pending:
                    stack.extend(pending)
                    continue
                self.depths[top] = 1 + max((self.depths[n] for n in inputs), default=0)
            stack.pop()
        return self.depths[net]

    def fanin(self, net):
        """The gate driving a net and its input nets, or None at a cut point."""
        source = self.driver.get(net)
        if source is None or source[0] == "port":
            return None
        name = source[0]
        if not self.combinational(name):
            return None
        master, pins = self.instances[name]
        return name, [n for p, n in sorted(pins.items()) if not self.output(master, p)]

    def structure(self, net, memo):
        """Structural hash of a net's cone, buffers seen through."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None or source[0] == "port" or not self.combinational(source[0]):
                memo[top] = f"leaf:{source}"
                stack.pop()
                continue
            name, pin = source
            master, pins = self.instances[name]
            inputs = sorted((p, n) for p, n in pins.items() if not self.output(master, p))
            pending = [n for _, n in inputs if n not in memo]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            function = re.sub(r"(x\d+(p\d+)?f?|xp\d+)$", "", master.split("_ASAP7")[0])
            if function == "BUF" and len(inputs) == 1:
                memo[top] = memo[inputs[0][1]]
                continue
            text = function + pin + "(" + ",".join(f"{p}={memo[n]}" for p, n in inputs) + ")"
            memo[top] = hashlib.sha1(text.encode()).hexdigest()
        return memo[net]


# exact synthesis of small functions on the spare kinds, as trees of at most
# three cells over at most five leaves

def kind_function(kind, inputs, full):
    if kind == "inv":
        return full ^ inputs[0]
    if kind == "nand":
        return full ^ (inputs[0] & inputs[1])
    if kind == "nor":
        return full ^ (inputs[0] | inputs[1])
    if kind == "xor":
        return inputs[0] ^ inputs[1]
    if kind == "aoi":
        return full ^ ((inputs[0] & inputs[1]) | inputs[2])
    if kind == "oai":
        return full ^ ((inputs[0] | inputs[1]) & inputs[2])
    return (inputs[0] & inputs[1]) | (inputs[2] & inputs[3])


# The scarce kinds (one a group) cost a little more, so that ties go to NAND, NOR and INV.
WEIGHT = {"inv": 1.0, "nand": 1.0, "nor": 1.0, "xor": 1.02, "aoi": 1.02, "oai": 1.02, "ao": 1.02}


class Tables:
    def __init__(self, depth=3):
        self.depth = depth
        self.tables = {}

    def table(self, size):
        if size in self.tables:
            return self.tables[size]
        full = (1 << (1 << size)) - 1
        leaves = []
        for index in range(size):
            value = 0
            for minterm in range(1 << size):
                if minterm >> index & 1:
                    value |= 1 << minterm
            leaves.append(value)
        best = {}
        levels = [dict()]
        for index, value in enumerate(leaves):
            if value not in best:
                best[value] = (0.0, ("leaf", index))
                levels[0][value] = best[value]
        for cost in range(1, self.depth + 1):
            level = {}
            for kind, (_, pins, _) in KINDS.items():
                arity = len(pins)
                for parts in itertools.product(range(cost), repeat=arity):
                    if sum(parts) != cost - 1:
                        continue
                    pools = [list(levels[part].items()) for part in parts]
                    for combination in itertools.product(*pools):
                        value = kind_function(kind, [item[0] for item in combination], full)
                        weight = WEIGHT[kind] + sum(item[1][0] for item in combination)
                        known = best.get(value)
                        if known is None or weight < known[0] - 1e-9:
                            entry = (weight, (kind, tuple(item[1][1] for item in combination)))
                            best[value] = entry
                            level[value] = entry
            levels.append(level)
        ordered = sorted(best.items(), key=lambda item: item[1][0])
        self.tables[size] = ordered
        return ordered

    def solve(self, size, on, off):
        for value, (weight, tree) in self.table(size):
            if value & off == 0 and on & ~value == 0:
                return weight, tree
        return None


def split_patterns(signatures, on, off):
    """Minterm on and off sets of a target over support signatures, or None if it is no function of them."""
    groups = [(MASK, 0)]
    for index, signature in enumerate(signatures):
        split = []
        for mask, minterm in groups:
            low = mask & ~signature
            high = mask & signature
            if low:
                split.append((low, minterm))
            if high:
                split.append((high, minterm | 1 << index))
        groups = split
    result_on = result_off = 0
    for mask, minterm in groups:
        hit_on = mask & on
        hit_off = mask & off
        if hit_on and hit_off:
            return None
        if hit_on:
            result_on |= 1 << minterm
        elif hit_off:
            result_off |= 1 << minterm
    return result_on, result_off


# the patch on the routed netlist

class Patch:
    def __init__(self, routed, patched, tables, prefix, spare):
        self.spare = spare
        self.routed = routed
        self.patched = patched
        self.tables = tables
        self.prefix = prefix
        self.cells = []
        self.registers = []
        self.moves = []
        self.nets = []
        self.made = {}
        self.index = {}
        self.created = {}
        self.count = 0

    def new_net(self):
        net = f"{self.prefix}net_{self.count}"
        self.count += 1
        self.nets.append(net)
        return net

    def build_index(self):
        """Every routed net by its signature, buffers' outputs after their roots."""
        buffered = []
        for net, source in self.routed.driver.items():
            value = self.routed.value(net)
            name = source[0]
            master = self.routed.instances[name][0] if name != "port" else ""
            if name.startswith(self.spare) or (value in (0, MASK) and not TIE.match(master)):
                continue
            if re.match(r"^(BUF|HB\d|CKBUF)", master):
                buffered.append((value, net))
                continue
            self.index.setdefault(value, net)
        for value, net in buffered:
            self.index.setdefault(value, net)

    def known(self, value):
        """An existing or new net with this signature, either polarity."""
        for signature in (value, MASK ^ value):
            if signature in self.created:
                return self.created[signature]
            if signature in self.index:
                return self.index[signature]
        return None

    def frontier(self, net, limit=4000, shallow=None):
        """Nets of the routed netlist or of the patch that cut the patched cone of a
        net. With shallow, a routed net deeper than that many levels is passed
        through where the patched cone goes on below it, so that a new
        register's logic starts near registers and off the port paths."""
        found = []
        seen = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            if len(seen) > limit:
                break
            match = self.known(self.patched.value(top))
            if (match is not None and shallow is not None and match in self.routed.driver
                    and self.routed.depth(match) > shallow and self.patched.fanin(top) is not None):
                match = None
            if match is not None:
                if match not in found:
                    found.append(match)
                continue
            gate = self.patched.fanin(top)
            if gate is None:
                fail(f"the patched cut point {top} has no net in the routed netlist")
            stack.extend(gate[1])
        return found

    def add_cell(self, kind, inputs):
        key = (kind, tuple(inputs))
        if key in self.made:
            return self.made[key]
        master, pins, output = KINDS[kind]
        net = self.new_net()
        name = f"{self.prefix}{kind}{sum(1 for cell in self.cells if cell['kind'] == kind)}"
        connections = dict(zip(pins, inputs))
        connections[output] = net
        self.cells.append({"name": name, "kind": kind, "master": master + FLAVOUR, "pins": connections})
        self.routed.instances[name] = [master + FLAVOUR, dict(connections)]
        self.routed.connect(name, master + FLAVOUR, connections)
        self.routed.evaluate(name)
        self.made[key] = net
        self.created.setdefault(self.routed.values[net], net)
        return net

    def build(self, tree, support):
        if tree[0] == "leaf":
            leaf = support[tree[1]]
            if isinstance(leaf, tuple):
                return self.add_cell(leaf[1], list(leaf[2]))
            return leaf
        inputs = [self.build(child, support) for child in tree[1]]
        return self.add_cell(tree[0], inputs)

    def synthesize(self, on, off, pool, most=4, shallow=None):
        """Smallest tree over a support taken from the pool for a target given by
        the patterns where it must be 1 and where it must be 0. Where no tree of
        three cells serves, a NAND or NOR of two pool nets joins the pool."""
        values = {net: self.routed.value(net) for net in pool}
        pool = list(pool)
        for first, second in itertools.combinations(list(pool), 2):
            for kind in ("nand", "nor", "xor"):
                found = self.known(kind_function(kind, [values[first], values[second]], MASK))
                if (found is not None and shallow is not None and found in self.routed.driver
                        and self.routed.depth(found) > shallow):
                    continue
                if found is not None and found not in values and len(pool) < 16:
                    values[found] = self.routed.value(found)
                    pool.append(found)
        best = self.search(on, off, pool, values, {}, most)
        if best is not None:
            return best
        extra = {}
        for first, second in itertools.combinations(pool, 2):
            for kind in ("nand", "nor"):
                value = kind_function(kind, [values[first], values[second]], MASK)
                if value not in values.values() and value not in extra:
                    extra[value] = (kind, (first, second))
        names = {f"virtual:{kind}:{a}:{b}": (kind, (a, b), value) for value, (kind, (a, b)) in extra.items()}
        for name, (_, _, value) in names.items():
            values[name] = value
        return self.search(on, off, list(pool) + list(names), values, names, min(most, 4))

    def search(self, on, off, pool, values, virtual, most):
        best = None
        for size in range(1, min(most, len(pool)) + 1):
            for chosen in itertools.combinations(pool, size):
                split = split_patterns([values[net] for net in chosen], on, off)
                if split is None:
                    continue
                solved = self.tables.solve(size, *split)
                if solved is None:
                    continue
                weight = solved[0] + 0.001 * size + sum(1.0 for net in chosen if net in virtual)
                if best is None or weight < best[0]:
                    best = (weight, solved[1], list(chosen))
            if best is not None and best[0] < size:
                break
        if best is not None:
            support = []
            for net in best[2]:
                if net in virtual:
                    kind, inputs, _ = virtual[net]
                    support.append(("gate", kind, inputs))
                else:
                    support.append(net)
            best = (best[0], best[1], support)
        return best

    # cones of the routed netlist after the patch so far

    def fanout(self, net, limit=3000):
        """Combinational gates after a net in order, and the endpoints they reach.
        Scan pins keep their nets, so they are no endpoints."""
        routed = self.routed
        gates = []
        endpoints = set()
        state = {}
        stack = [(net, False)]
        order = []
        while stack:
            top, done = stack.pop()
            if done:
                order.append(top)
                continue
            for name, pin in routed.loads.get(top, []):
                if name == "port":
                    endpoints.add(("port", pin))
                    continue
                if pin in ("SI", "SE") and not routed.combinational(name):
                    continue
                if not routed.combinational(name):
                    endpoints.add((name, pin))
                    continue
                if name in state:
                    continue
                state[name] = 1
                if len(state) > limit:
                    return None, None
                stack.append((name, True))
                master, pins = routed.instances[name]
                for p, n in pins.items():
                    if routed.output(master, p):
                        stack.append((n, False))
        gates = list(reversed(order))
        return gates, endpoints

    def endpoint_net(self, endpoint):
        name, pin = endpoint
        if name == "port":
            return pin
        return self.routed.instances[name][1][pin]

    def resimulate(self, net, value, gates):
        routed = self.routed
        values = {net: value}
        for name in gates:
            master, pins = routed.instances[name]
            inputs = {p: values.get(n, routed.values.get(n)) for p, n in pins.items() if not routed.output(master, p)}
            for pin, function in routed.evaluators[master].items():
                if pin in pins:
                    values[pins[pin]] = function(inputs, MASK)
        return values

    def scan_only(self, name, limit=64):
        """Whether a gate's outputs reach scan pins and scan ports alone, as a
        hold buffer on a chain does."""
        routed = self.routed
        stack = [name]
        seen = set()
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            if len(seen) > limit:
                return False
            master, pins = routed.instances[top]
            for pin, out in pins.items():
                if not routed.output(master, pin):
                    continue
                for load, load_pin in routed.loads.get(out, []):
                    if load == "port":
                        if not load_pin.startswith("scan_out"):
                            return False
                    elif routed.combinational(load):
                        stack.append(load)
                    elif load_pin not in ("SI", "SE"):
                        return False
        return True

    def move(self, net, new, skip):
        """Every load of a net but scan pins, the gates that only feed scan
        pins, and the new gates onto another net. A chain's hold buffers
        stay on the old net, or the chain would shift through the patch."""
        routed = self.routed
        kept = []
        for name, pin in routed.loads[net]:
            if name in skip or (pin in ("SI", "SE") and not routed.combinational(name)) or name == "port" \
                    or (routed.combinational(name) and self.scan_only(name)):
                kept.append((name, pin))
                continue
            routed.instances[name][1][pin] = new
            routed.loads[new].append((name, pin))
            self.moves.append({"instance": name, "pin": pin, "old_net": net, "new_net": new})
        routed.loads[net] = kept


def rtl_name(instance):
    return instance.split("$")[0]


def bus_base(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def compare_cones(base, patched, scan_ports):
    old_points = base.endpoints()
    new_points = patched.endpoints()
    old_boundary = {n for n in base.instances if base.boundary(n)}
    new_boundary = {n for n in patched.instances if patched.boundary(n)}
    added = sorted(new_boundary - old_boundary)
    lost = sorted(old_boundary - new_boundary)
    if base.ports != patched.ports:
        fail("the ports of the two synthesized netlists differ")
    changed = []
    restructured = 0
    old_memo, new_memo = {}, {}
    for point, net in sorted(new_points.items()):
        if point not in old_points or point.split("/")[0] in added:
            continue
        if any(point == f"port/{port}" or point.startswith(f"port/{port}[") for port in scan_ports):
            continue
        old_net = old_points[point]
        if base.structure(old_net, old_memo) == patched.structure(net, new_memo):
            continue
        if base.value(old_net) != patched.value(net):
            changed.append(point)
        else:
            restructured += 1
    return changed, added, lost, restructured


def clock_like(register, patched, routed, support):
    """A routed register of the same module and clock as a new one."""
    name = rtl_name(register)
    module = name.rsplit(".", 1)[0] + "." if "." in name else ""
    clock = patched.instances[register][1].get("CLK")
    base, bit = bus_base(name)
    candidates = []
    for other, (master, pins) in patched.instances.items():
        if other == register or other not in routed.instances or pins.get("CLK") != clock \
                or not rtl_name(other).startswith(module) or "." in rtl_name(other)[len(module):]:
            continue
        other_base, other_bit = bus_base(rtl_name(other))
        same_bus = other_base == base
        distance = abs(other_bit - bit) if same_bus and bit is not None and other_bit is not None else 99
        near = set()
        stack = [(routed.instances[other][1].get("D"), 0)]
        while stack:
            net, depth = stack.pop()
            if net is None or net in near:
                continue
            near.add(net)
            gate = routed.fanin(net)
            if gate and depth < 3:
                stack.extend((n, depth + 1) for n in gate[1])
        same_kind = other.split("$")[-1] == register.split("$")[-1]
        candidates.append((not same_bus, distance, not same_kind, -len(near & support), rtl_name(other), other))
    if not candidates:
        fail(f"no routed register shares the clock and module of {name}")
    return min(candidates)[5]


def cone_text(design, nets, names):
    """A module of the cones of some nets, their cut points as inputs named by key."""
    cells = []
    inner = set()
    leaves = {}
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = design.driver.get(net)
        if source is None:
            leaves[net] = f"open:{net}"
            continue
        name, pin = source
        if name == "port":
            leaves[net] = f"port:{pin}"
            continue
        master, pins = design.instances[name]
        if TIE.match(master):
            leaves[net] = "1'b1" if master.startswith("TIEHI") else "1'b0"
            continue
        if design.boundary(name):
            leaves[net] = f"{name}/{pin}"
            continue
        cells.append(name)
        for p, n in pins.items():
            if design.output(master, p):
                inner.add(n)
            else:
                stack.append(n)

    def signal(net):
        if net in inner:
            return "w_" + re.sub(r"\W", "_", net)
        key = leaves[net]
        if key.startswith("1'b"):
            return key
        return names.setdefault(key, f"leaf_{len(names)}")

    lines = [f"  wire {signal(net)};" for net in sorted(inner)]
    for index, name in enumerate(sorted(cells)):
        master, pins = design.instances[name]
        lines.append(f"  {master} c_{index} (" + ", ".join(f".{p}({signal(n)})" for p, n in pins.items()) + ");")
    lines += [f"  assign point_{index} = {signal(net)};" for index, net in enumerate(nets)]
    return lines


def prove(patched, routed, points, liberty, folder):
    """Prove the patched cones equal to the patched netlist's, with registers
    as cut points; a counterexample comes back as values of the cut points."""
    import subprocess
    folder.mkdir(parents=True, exist_ok=True)
    names = {}
    golden = [pin if name == "port" else patched.instances[name][1][pin] for name, pin in points]
    candidate = [pin if name == "port" else routed.instances[name][1][pin] for name, pin in points]
    bodies = [("golden", cone_text(patched, golden, names)), ("candidate", cone_text(routed, candidate, names))]
    inputs = list(names.values())
    outputs = [f"point_{index}" for index in range(len(points))]
    text = []
    for module, lines in bodies:
        text.append(f"module {module} ({', '.join(inputs + outputs)});")
        text += [f"  input {name};" for name in inputs] + [f"  output {name};" for name in outputs] + lines + ["endmodule"]
    (folder / "cones.v").write_text("\n".join(text) + "\n")
    held = names.get("port:scan_en")
    script = [f"read_liberty -ignore_miss_func {Path(lib).resolve()}" for lib in liberty]
    script += ["read_verilog cones.v", "hierarchy -check", "flatten", "techmap", "opt -fast",
               "miter -equiv -flatten -make_outputs golden candidate miter", "hierarchy -top miter",
               "sat -prove trigger 0 -show-inputs" + (f" -set in_{held} 0" if held else "") + " miter"]
    (folder / "cones.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-s", "cones.ys"], cwd=folder, capture_output=True, text=True)
    (folder / "cones.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"the proof of the cones did not run, see {folder}/cones.log")
    if "SAT proof finished - no model found: SUCCESS!" in result.stdout:
        return None
    if "SAT proof finished - model found: FAIL!" not in result.stdout:
        fail(f"the proof of the cones gave no verdict, see {folder}/cones.log")
    values = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^\s+\\in_(leaf_\d+)\s+\S+\s+\S+\s+([01])$", line)
        if match:
            values[match.group(1)] = int(match.group(2))
    keys = {name: key for key, name in names.items()}
    example = {keys[name]: value for name, value in values.items()}
    if not example:
        fail(f"the proof of the cones failed without a counterexample, see {folder}/cones.log")
    return example


def attempt(args, base, patched, changed, new_registers, note, library, tables):
    """The patch over a fresh read of the routed netlist."""
    # the routed netlist, with the new registers as fresh cut points
    routed = Design(args.routed, *library, args.seed)
    routed.values[args.scan_enable] = 0
    note(f"read {len(routed.instances)} routed instances")
    missing = sorted(name for name in base.instances if base.boundary(name) and name not in routed.instances)
    if missing:
        fail(f"{len(missing)} registers or macros of the base are not in the routed netlist, such as {missing[:3]}")
    for point in changed:
        name, pin = point.split("/", 1)
        if name == "port":
            fail(f"output port {pin} changed, which the patch does not handle")
        old = base.value(base.instances[name][1][pin])
        if routed.value(routed.instances[name][1][pin]) != old:
            fail(f"the routed netlist differs from the base at {point}")

    patch = Patch(routed, patched, tables, args.prefix, args.spare_prefix)
    patch.build_index()
    note(f"{len(patch.index)} routed signatures")
    ties = [pins.get("L") for name, (master, pins) in routed.instances.items()
            if master.startswith("TIELO") and not name.startswith(args.spare_prefix)]
    tie = next((net for net in ties if net), None)
    for register in new_registers:
        qn = patch.new_net()
        routed.instances[register] = [FLOP[0] + FLAVOUR, {"QN": qn}]
        routed.driver[qn] = (register, "QN")
        routed.values[qn] = patched.value(patched.instances[register][1]["QN"])
        patch.created.setdefault(routed.values[qn], qn)

    # new registers' next state
    for register in new_registers:
        net = patched.instances[register][1]["D"]
        target = patched.value(net)
        pool = patch.frontier(net, shallow=NEW_REGISTER_DEPTH)
        best = patch.synthesize(target, MASK ^ target, pool, most=5, shallow=NEW_REGISTER_DEPTH)
        if best is None:
            pool = patch.frontier(net)
            best = patch.synthesize(target, MASK ^ target, pool, most=5)
        if best is None:
            fail(f"no small function gives the next state of {rtl_name(register)} from {pool}")
        d = patch.build(best[1], best[2])
        routed.instances[register][1]["D"] = d
        routed.loads[d].append((register, "D"))
        clock_register = clock_like(register, patched, routed, set(best[2]))
        clock_pins = routed.instances[clock_register][1]
        routed.instances[register][1].update({"CLK": clock_pins["CLK"], "SE": clock_pins["SE"], "SI": tie})
        patch.registers.append({"name": rtl_name(register), "instance": register, "kind": "flop",
                                "master": FLOP[0] + FLAVOUR, "D": d, "QN": routed.instances[register][1]["QN"],
                                "clock_like": rtl_name(clock_register), "clock_like_instance": clock_register,
                                "clock_net": clock_pins["CLK"], "scan_enable_net": clock_pins["SE"]})
        note(f"{rtl_name(register)}: next state from {len(best[2])} nets in {best[0]:.0f} cells")
    for index, net in enumerate(list(patch.nets)):
        if net not in routed.driver:
            fail(f"new net {net} has no driver")

    # changed endpoints: patch the gate nearest to them that fixes the most
    targets = {}
    for point in changed:
        name, pin = point.split("/", 1)
        targets[(name, pin)] = patched.value(patched.instances[name][1][pin])
    remaining = set(targets)
    frontiers = {}
    for endpoint in targets:
        name, pin = endpoint
        frontiers[endpoint] = patch.frontier(patched.instances[name][1][pin])
    rounds = []
    while remaining:
        candidates = []
        for endpoint in sorted(remaining):
            stack = [(patch.endpoint_net(endpoint), 0)]
            while stack:
                net, depth = stack.pop()
                if net in candidates:
                    continue
                candidates.append(net)
                gate = routed.fanin(net)
                if gate and depth < args.depth:
                    stack.extend((n, depth + 1) for n in gate[1])
        best = None
        for net in candidates:
            gates, endpoints = patch.fanout(net)
            if gates is None or not endpoints & remaining:
                continue
            low = patch.resimulate(net, 0, gates)
            high = patch.resimulate(net, MASK, gates)
            allow_low = allow_high = MASK
            for endpoint in endpoints:
                end_net = patch.endpoint_net(endpoint)
                want = targets.get(endpoint, routed.value(end_net))
                allow_low &= MASK ^ (low.get(end_net, routed.value(end_net)) ^ want)
                allow_high &= MASK ^ (high.get(end_net, routed.value(end_net)) ^ want)
            if (MASK ^ allow_low) & (MASK ^ allow_high):
                continue
            fixed = endpoints & set(targets)
            inside = set()
            for name in gates:
                master, pins = routed.instances[name]
                inside.update(n for p, n in pins.items() if routed.output(master, p))
            pool = [net]
            for endpoint in sorted(fixed):
                pool += [n for n in frontiers[endpoint] if n not in pool and n not in inside]
            pool = pool[:16]
            solved = patch.synthesize(allow_high & ~allow_low & MASK, allow_low & ~allow_high & MASK, pool)
            if solved is None:
                continue
            # A patch deep in a cone lengthens its paths, so a shallower net
            # wins where it costs no more cells.
            score = (solved[0] / len(fixed & remaining) + PATCH_DEPTH_WEIGHT * routed.depth(net),
                     -len(fixed & remaining))
            if best is None or score < best[0]:
                best = (score, net, solved, gates, fixed)
        if best is None:
            fail(f"no gate patch found for {sorted(remaining)[:3]}")
        _, net, (weight, tree, support), gates, fixed = best
        before = len(patch.cells)
        new = patch.build(tree, support)
        if new == net:
            fail(f"the patch of {net} is the net itself")
        skip = {cell["name"] for cell in patch.cells[before:]}
        patch.move(net, new, skip)
        gates, _ = patch.fanout(new)
        routed.values.update(patch.resimulate(new, routed.values[new], gates))
        now = {endpoint for endpoint in remaining
               if routed.values[patch.endpoint_net(endpoint)] == targets[endpoint]}
        remaining -= now
        rounds.append({"net": net, "new_net": new, "cells": len(patch.cells) - before, "fixed": sorted(now)})
        note(f"patched {net} with {len(patch.cells) - before} cells, {len(now)} endpoints fixed, "
             f"{len(remaining)} left")
        if not now:
            fail(f"patching {net} fixed no endpoint")

    affected = set(targets)
    for move in patch.moves:
        affected |= patch.fanout(move["new_net"])[1] or set()
    points = [(name, pin) for name, pin in sorted(affected) if name == "port" or name in patched.instances]
    points += [(register, "D") for register in new_registers]
    return patch, routed, rounds, points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="synthesized netlist of the base RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="routed netlist of the base")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--scan-ports", nargs="*", default=["scan_out"])
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--spare-prefix", default="spare_", help="spare cells, whose nets the patch never takes")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--attempts", type=int, default=8)
    parser.add_argument("--depth", type=int, default=5, help="levels before a changed endpoint searched for a gate to patch")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    def note(text):
        print(f"eco_patch: {text} ({time.time() - started:.0f} s)", flush=True)

    directions = read_directions(args.lef)
    evaluators, sequential = read_liberty(args.liberty)
    for kind, (master, _, _) in list(KINDS.items()) + [("flop", FLOP)]:
        if master + FLAVOUR not in directions:
            fail(f"no LEF for the spare master {master}{FLAVOUR}")

    # changed cones
    base = Design(args.base, directions, evaluators, sequential, args.seed)
    patched = Design(args.patched, directions, evaluators, sequential, args.seed)
    for design in (base, patched):
        design.values[args.scan_enable] = 0
    note(f"read {len(base.instances)} and {len(patched.instances)} synthesized instances")
    changed, added, lost, restructured = compare_cones(base, patched, args.scan_ports)
    if lost:
        fail(f"the patch loses registers or macros, such as {lost[:3]}")
    new_registers = [name for name in added if name in patched.registers()]
    if len(new_registers) != len(added):
        fail(f"the patch adds boundary cells that are no registers: {sorted(set(added) - set(new_registers))[:3]}")
    note(f"{len(changed)} endpoints changed, {len(new_registers)} new registers, "
         f"{restructured} restructured with the same function")

    tables = Tables()
    # Patterns alone can take two rare nets for equal, so every patch is proved
    # on its cones, and a counterexample joins the patterns for the next try.
    for attempt_number in range(1, args.attempts + 1):
        for design in (base, patched):
            design.values = {args.scan_enable: 0}
        patch, routed, rounds, points = attempt(args, base, patched, changed, new_registers, note,
                                                (directions, evaluators, sequential), tables)
        example = prove(patched, routed, points, args.liberty, out / "proof")
        if example is None:
            break
        EXAMPLES.append(example)
        note(f"attempt {attempt_number}: the cones differ on a counterexample, which joins the patterns")
    else:
        fail(f"no proved patch after {args.attempts} attempts")
    check = {"endpoints": len(points), "attempts": attempt_number, "result": "proved"}
    note(f"patch proved on {len(points)} endpoints in attempt {attempt_number}")

    write_outputs(args, out, patch, changed, new_registers, restructured, rounds, check, routed)
    write_netlist(Path(args.routed), out / "patched.v", patch, routed)
    note(f"wrote {out}")


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def write_outputs(args, out, patch, changed, new_registers, restructured, rounds, check, routed):
    registers = defaultdict(list)
    for point in changed:
        name, pin = point.split("/", 1)
        registers[rtl_name(name)].append(pin)
    lines = [f"Changed cones of {args.patched}", f"against {args.base}", ""]
    lines.append(f"{len(changed)} endpoints changed in function, {len(new_registers)} new registers, "
                 f"{restructured} endpoints restructured with the same function.")
    lines += [""] + table(["changed endpoint", "pins"], [[name, " ".join(pins)] for name, pins in sorted(registers.items())])
    lines += [""] + table(["new register", "instance"], [[rtl_name(name), name] for name in new_registers])
    (out / "cones.rpt").write_text("\n".join(lines) + "\n")

    # gate levels behind every net that the patch touches, for the assignment
    touched = set()
    for cell in patch.cells:
        touched.update(cell["pins"].values())
    for register in patch.registers:
        touched.update((register["D"], register["QN"]))
    for move in patch.moves:
        touched.update((move["old_net"], move["new_net"]))
    levels = {net: routed.depth(net) for net in sorted(touched) if net in routed.driver}

    document = {
        "base": args.base,
        "patched": args.patched,
        "routed": args.routed,
        "cells": [{"name": c["name"], "kind": c["kind"], "master": c["master"], "pins": c["pins"]} for c in patch.cells],
        "registers": [{key: value for key, value in r.items()} for r in patch.registers],
        "moves": patch.moves,
        "nets": patch.nets,
        "changed_endpoints": changed,
        "levels": levels,
        "check": check,
    }
    (out / "patch.json").write_text(json.dumps(document, indent=1) + "\n")

    counts = defaultdict(int)
    for cell in patch.cells:
        counts[cell["kind"]] += 1
    counts["flop"] = len(patch.registers)
    lines = [f"ECO patch on {args.routed}", ""]
    lines.append(f"{len(patch.cells)} gates and {len(patch.registers)} flops, {len(patch.nets)} new nets, "
                 f"{len(patch.moves)} pins moved.")
    lines += [""] + table(["kind", "cells"], [[kind, count] for kind, count in sorted(counts.items())])
    lines += [""] + table(["register", "D", "QN", "clock like", "clock net"],
                          [[r["name"], r["D"], r["QN"], r["clock_like"], r["clock_net"]] for r in patch.registers])
    lines += [""] + table(["cell", "kind", "pins"],
                          [[c["name"], c["kind"], " ".join(f"{p}={n}" for p, n in c["pins"].items())] for c in patch.cells])
    lines += [""] + table(["instance", "pin", "old net", "new net"],
                          [[m["instance"], m["pin"], m["old_net"], m["new_net"]] for m in patch.moves])
    lines += [""] + table(["patched net", "new net", "cells", "endpoints fixed"],
                          [[r["net"], r["new_net"], r["cells"], len(r["fixed"])] for r in rounds])
    lines += ["", f"The patched cones of {check['endpoints']} endpoints were proved equal to the patched "
              f"synthesized netlist's in attempt {check['attempts']}."]
    (out / "patch.rpt").write_text("\n".join(lines) + "\n")


def verilog_name(name, buses):
    if re.match(r"^[A-Za-z_][\w$]*$", name):
        return name
    match = re.match(r"^([A-Za-z_]\w*)\[\d+\]$", name)
    if match and match.group(1) in buses:
        return name
    return "\\" + name + " "


def write_netlist(source, target, patch, routed):
    """The routed netlist with the patch applied: new cells as plain instances,
    moved pins rewired."""
    text = source.read_text()
    buses = {bus_base(port)[0] for port in routed.ports if bus_base(port)[1] is not None}
    edits = defaultdict(list)
    for move in patch.moves:
        edits[move["instance"]].append(move)
    places = {}
    for match in re.finditer(r"^ [A-Za-z_]\w* (\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        name = unescape(match.group(1))
        if name in edits:
            places[name] = match.start(1)
    if len(places) != len(edits):
        fail(f"moved instances missing in the routed netlist: {sorted(set(edits) - set(places))[:3]}")
    pieces = []
    position = 0
    for name in sorted(edits, key=places.get):
        start = places[name]
        end = text.index(";", start)
        statement = text[start:end]
        for move in edits[name]:
            old = re.escape(verilog_name(move["old_net"], buses).strip())
            statement, count = re.subn(r"\.(" + move["pin"] + r")\(\s*" + old + r"\s*\)",
                                       lambda m: f".{m.group(1)}({verilog_name(move['new_net'], buses)})", statement)
            if count != 1:
                fail(f"pin {move['pin']} of {name} is not on {move['old_net']} in the routed netlist")
        pieces.append(text[position:start])
        pieces.append(statement)
        position = end
    pieces.append(text[position:])
    text = "".join(pieces)

    first = re.search(r"^\s*(?!input\b|output\b|wire\b|module\b)[A-Za-z_]\w*\s+\\?\S+\s*\(", text, re.M)
    wires = "".join(f" wire {net};\n" for net in patch.nets)
    text = text[:first.start()] + "\n" + wires + text[first.start() + 1:]
    cells = []
    for cell in patch.cells:
        pins = ", ".join(f".{p}({verilog_name(n, buses)})" for p, n in cell["pins"].items())
        cells.append(f" {cell['master']} {cell['name']} ({pins});\n")
    for register in patch.registers:
        pins = routed.instances[register["instance"]][1]
        connections = ", ".join(f".{p}({verilog_name(pins[p], buses)})" for p in FLOP[1] + [FLOP[2]])
        cells.append(f" {register['master']} {verilog_name(register['instance'], buses)} ({connections});\n")
    end = text.rindex("endmodule")
    text = text[:end] + "".join(cells) + text[end:]
    target.write_text(text)


if __name__ == "__main__":
    main()
