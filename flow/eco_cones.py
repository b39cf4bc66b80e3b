#!/usr/bin/env python3
"""Find the endpoints whose logic differs between two synthesized netlists and
write the new fan-in cones that the ECO puts into the routed database."""

import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

BOUNDARY = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
TIE = re.compile(r"^TIE(HI|LO)")
TRANSPARENT = re.compile(r"^(BUFx|HB\dx)")


def read_directions(lef_files):
    """Pin directions of every master in the LEFs."""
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


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")


def net_name(net):
    net = net.strip()
    return net[1:] if net.startswith("\\") else net
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)


def read_netlist(path):
    text = Path(path).read_text()
    module = text[text.index("module "):]
    ports = {}
    for match in PORT.finditer(module):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    if re.search(r"^\s*assign\b", module, re.M):
        sys.exit(f"eco_cones: {path} has assign statements, which this reader does not follow")
    instances = {}
    body = module[module.index(";") + 1:]
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "module"):
            continue
        name = name.strip()
        if name.startswith("\\"):
            name = name[1:]
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            net = net.strip()
            if net.startswith("{"):
                # a bus, most significant bit first
                bits = [net_name(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    if bit:
                        connections[f"{pin}[{index}]"] = bit
            elif net_name(net):
                connections[pin] = net_name(net)
        instances[name] = (master, connections)
    return ports, instances


def function(master):
    """Cell function without flavour and drive: AOI21xp5_ASAP7_75t_R -> AOI21."""
    base = master.split("_ASAP7")[0]
    return re.sub(r"(x\d+(p\d+)?f?|xp\d+)$", "", base)


class Design:
    def __init__(self, path, directions):
        self.ports, self.instances = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, (master, pins) in self.instances.items():
            if master not in directions:
                sys.exit(f"eco_cones: no LEF for {master}")
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.directions = directions
        self.memo = {}

    def boundary(self, name):
        return bool(BOUNDARY.match(self.instances[name][0]))

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.instances.items():
            if not self.boundary(name):
                continue
            for pin, net in pins.items():
                if self.directions[master].get(pin) != "OUTPUT":
                    points[f"{name}/{pin}"] = net
        for name, direction in self.ports.items():
            if direction == "output":
                points[f"port/{name}"] = name
        return points

    def net_hash(self, net):
        """Structural hash of a net's fan-in cone, up to registers, macros and ports."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                self.memo[top] = "open"
                stack.pop()
                continue
            name, pin = source
            if name != "port" and TIE.match(self.instances[name][0]):
                self.memo[top] = "tie:" + TIE.match(self.instances[name][0]).group(1)
                stack.pop()
                continue
            if name == "port":
                self.memo[top] = f"port:{pin}"
                stack.pop()
                continue
            if self.boundary(name):
                self.memo[top] = f"cell:{name}/{pin}"
                stack.pop()
                continue
            master, pins = self.instances[name]
            inputs = sorted((p, n) for p, n in pins.items() if self.directions[master].get(p) != "OUTPUT")
            pending = [n for _, n in inputs if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            if TRANSPARENT.match(master) and len(inputs) == 1:
                self.memo[top] = self.memo[inputs[0][1]]
                continue
            text = function(master) + "(" + ",".join(f"{p}={self.memo[n]}" for p, n in inputs) + ")"
            self.memo[top] = hashlib.sha1(text.encode()).hexdigest()
        return self.memo[net]

    def cone(self, net, cells, stop=()):
        """Combinational instances that drive a net, collected into cells, up to the stop nets."""
        stack = [net]
        while stack:
            top = stack.pop()
            if top in stop:
                continue
            source = self.driver.get(top)
            if source is None or source[0] == "port" or self.boundary(source[0]) or source[0] in cells \
                    or TIE.match(self.instances[source[0]][0]):
                continue
            cells.add(source[0])
            master, pins = self.instances[source[0]]
            stack.extend(n for p, n in pins.items() if self.directions[master].get(p) != "OUTPUT")


def cone_module(design, points, nets, leaves):
    """A combinational module of the points' cones, with the leaves as inputs
    and every inner net as a probe output."""
    cells = set()
    for point in points:
        design.cone(nets[point], cells)
    inner = set()
    for name in cells:
        master, pins = design.instances[name]
        for pin, net in pins.items():
            if design.directions[master].get(pin) == "OUTPUT":
                inner.add(net)

    def signal(net):
        if net in inner:
            return "n_" + re.sub(r"\W", "_", net)
        key = design.net_hash(net)
        if key not in leaves:
            leaves[key] = f"leaf_{len(leaves)}"
        return leaves[key]

    lines = [f"  wire {signal(net)};" for net in sorted(inner)]
    for name in sorted(cells):
        master, pins = design.instances[name]
        connections = ", ".join(f".{pin}({signal(net)})" for pin, net in sorted(pins.items()))
        lines.append(f"  {master} c_{re.sub(chr(92) + 'W', '_', name)} ({connections});")
    for index, point in enumerate(points):
        lines.append(f"  assign point_{index} = {signal(nets[point])};")
    probes = sorted(inner)
    for index, net in enumerate(probes):
        lines.append(f"  assign probe_{index} = {signal(net)};")
    return probes, lines


def functional_changes(released, patched, old_points, new_points, candidates, liberty, folder):
    """Endpoints among the candidates whose logic differs, and the patched cones'
    nets that equal a released net, by SAT sweeping of a miter."""
    if not candidates:
        return [], {}
    folder.mkdir(parents=True, exist_ok=True)
    leaves = {}
    modules = []
    for design, module, nets in ((released, "released_cones", old_points), (patched, "patched_cones", new_points)):
        probes, lines = cone_module(design, candidates, nets, leaves)
        modules.append((module, probes, lines))
    inputs = sorted(leaves.values(), key=lambda name: int(name.split("_")[1]))
    points = [f"point_{index}" for index in range(len(candidates))]
    text = []
    for module, probes, lines in modules:
        outputs = points + [f"probe_{index}" for index in range(len(probes))]
        text.append(f"module {module} ({', '.join(inputs + outputs)});")
        text += [f"  input {name};" for name in inputs]
        text += [f"  output {name};" for name in outputs]
        text += lines + ["endmodule", ""]
    top_outputs = [f"differs_{k}" for k in range(len(candidates))]
    for (module, probes, _), prefix in zip(modules, ("old", "new")):
        top_outputs += [f"{prefix}_probe_{index}" for index in range(len(probes))]
    text.append(f"module miter ({', '.join(inputs + top_outputs)});")
    text += [f"  input {name};" for name in inputs]
    text += [f"  output {name};" for name in top_outputs]
    for index in range(len(candidates)):
        text.append(f"  wire old_{index};")
        text.append(f"  wire new_{index};")
        text.append(f"  assign differs_{index} = old_{index} ^ new_{index};")
    shared = ", ".join(f".{name}({name})" for name in inputs)
    for (module, probes, _), prefix in zip(modules, ("old", "new")):
        outs = [f".point_{k}({prefix}_{k})" for k in range(len(candidates))]
        outs += [f".probe_{k}({prefix}_probe_{k})" for k in range(len(probes))]
        text.append(f"  {module} u_{prefix} ({shared}, {', '.join(outs)});")
    text.append("endmodule")
    script = [f"read_liberty -ignore_miss_func {lib}" for lib in liberty]
    script += ["read_verilog miter.v", "hierarchy -top miter", "flatten", "techmap", "opt -fast",
               "aigmap", "opt_clean", "write_aiger -symbols miter.aig"]

    # The sweep is kept while the miter and its script stay the same.
    miter = "\n".join(text) + "\n"
    kept = (folder / "swept.aig").exists() and (folder / "miter.v").exists() and (folder / "miter.ys").exists() \
        and (folder / "miter.v").read_text() == miter and (folder / "miter.ys").read_text() == "\n".join(script) + "\n"
    if not kept:
        (folder / "swept.aig").unlink(missing_ok=True)
        (folder / "miter.v").write_text(miter)
        (folder / "miter.ys").write_text("\n".join(script) + "\n")
        run(["yosys", "-q", "-s", "miter.ys"], folder)
        run(["yosys-abc", "-c", "read_aiger miter.aig; strash; fraig; print_stats; write_aiger -s swept.aig"], folder)

    # an output that fraig left as constant 0 is proved equal
    header, outputs = read_aiger_outputs(folder / "swept.aig")
    changed = []
    for index, point in enumerate(candidates):
        literal = outputs.get(f"differs_{index}")
        if literal is None:
            sys.exit(f"eco_cones: the swept miter has no output differs_{index}")
        if literal != 0:
            changed.append(point)

    # patched nets that fraig merged with a released net of the same polarity
    released_literals = {}
    for index, net in enumerate(modules[0][1]):
        released_literals.setdefault(outputs[f"old_probe_{index}"], net)
    equal = {}
    for index, net in enumerate(modules[1][1]):
        literal = outputs[f"new_probe_{index}"]
        if literal in released_literals:
            equal[net] = released_literals[literal]
    print(f"eco_cones: {len(candidates)} endpoints differ in structure, {len(changed)} in function, "
          f"{len(equal)} of {len(modules[1][1])} patched cone nets equal a released net ({header})")
    return changed, equal


def run(command, folder):
    import subprocess
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    (folder / (Path(command[0]).name + ".log")).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"eco_cones: {' '.join(command[:2])} failed, see {folder}")


def read_aiger_outputs(path):
    """Output literals and names of a binary AIGER file."""
    data = path.read_bytes()
    position = data.index(b"\n") + 1
    header = data[:position - 1].decode().split()
    if header[0] != "aig":
        sys.exit(f"eco_cones: {path} is not binary AIGER")
    inputs, latches, outputs, ands = (int(value) for value in header[2:6])
    literals = []
    for _ in range(latches + outputs):
        end = data.index(b"\n", position)
        literals.append(int(data[position:end].split()[0]))
        position = end + 1
    literals = literals[latches:]
    for _ in range(2 * ands):
        while data[position] & 0x80:
            position += 1
        position += 1
    names = {}
    for line in data[position:].decode(errors="replace").splitlines():
        match = re.match(r"^o(\d+) (\S+)$", line)
        if match:
            names[match.group(2)] = literals[int(match.group(1))]
        elif line.startswith("c"):
            break
    if len(names) != outputs:
        sys.exit(f"eco_cones: {path} names {len(names)} of its {outputs} outputs")
    return " ".join(header), names


def tcl_reference(reference):
    kind, value = next(iter(reference.items()))
    if kind == "inst":
        return ["inst", value, reference["pin"]]
    return [kind, value]


def tcl_list(items):
    return " ".join("{" + item + "}" if not isinstance(item, list) else "{" + tcl_list(item) + "}" for item in items)


def write_tcl(edits, path):
    """The edits as Tcl lists, for the layout step."""
    lines = ["# generated by flow/eco_cones.py from the released and patched netlists", "set eco_cells {}",
             "set eco_endpoints {}"]
    for cell in edits["cells"]:
        pins = []
        for pin, reference in cell["pins"].items():
            pins += [pin, tcl_reference(reference)]
        lines.append("lappend eco_cells {" + tcl_list([cell["name"], cell["master"], pins]) + "}")
    for point in edits["endpoints"]:
        owner = ["port", point["port"]] if "port" in point else ["inst", point["inst"]]
        lines.append("lappend eco_endpoints {" + tcl_list(owner + [point["pin"], tcl_reference(point["source"])]) + "}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="JSON of the edits")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell functions for the miter")
    parser.add_argument("--scan-ports", nargs="*", default=["scan_out"], help="outputs that scan drives")
    parser.add_argument("--database", required=True, help="netlist written from the released routed database")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    released = Design(args.released, directions)
    patched = Design(args.patched, directions)

    # registers, macros and ports must match by name
    old_boundary = {n for n in released.instances if released.boundary(n)}
    new_boundary = {n for n in patched.instances if patched.boundary(n)}
    if old_boundary != new_boundary:
        added = sorted(new_boundary - old_boundary)[:5]
        lost = sorted(old_boundary - new_boundary)[:5]
        sys.exit(f"eco_cones: registers or macros differ by name (added {added}, lost {lost})")
    if released.ports != patched.ports:
        sys.exit("eco_cones: the ports differ")

    # changed endpoints
    old_points = released.endpoints()
    new_points = patched.endpoints()
    # Scan outputs are tied off in synthesis and driven by the chains in the database.
    new_points = {point: net for point, net in new_points.items()
                  if not any(point.startswith(f"port/{port}[") or point == f"port/{port}" for port in args.scan_ports)}
    candidates = sorted(point for point, net in new_points.items()
                        if released.net_hash(old_points[point]) != patched.net_hash(net))
    changed, equal = functional_changes(released, patched, old_points, new_points, candidates,
                                        args.liberty, Path(args.out).parent / "miter")

    # New cones, shared between endpoints. A net whose cone has the same
    # structure as a net of the released netlist is taken from the database.
    released_nets = {}
    for net in released.driver:
        released_nets.setdefault(released.net_hash(net), net)
    reused = {}
    for net in patched.driver:
        key = patched.net_hash(net)
        if key in released_nets and not key.startswith(("port:", "cell:", "tie:")):
            reused[net] = released_nets[key]
    reused.update(equal)

    # A released net is taken by its driver's output pin, where the database
    # still has that driver with the same function; otherwise its cone is
    # copied too.
    database = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+\\?(\S+)\s*\(", Path(args.database).read_text(), re.M):
        database[match.group(2)] = (match.group(1),)
    for net, old in list(reused.items()):
        name, pin = released.driver[old]
        if name == "port" or TIE.match(released.instances[name][0]) or released.boundary(name):
            continue
        if name not in database or function(database[name][0]) != function(released.instances[name][0]):
            del reused[net]
    cells = set()
    for point in changed:
        patched.cone(new_points[point], cells, reused)
    old_cells = set()
    for point in changed:
        released.cone(old_points[point], old_cells)

    internal = set()
    for name in cells:
        master, pins = patched.instances[name]
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                internal.add(net)

    def reference(net):
        if net in reused:
            name, pin = released.driver[reused[net]]
            if name == "port":
                return {"port": pin}
            if TIE.match(released.instances[name][0]):
                return {"tie": released.instances[name][0]}
            return {"inst": name, "pin": pin}
        if net in internal:
            return {"net": args.prefix + net}
        name, pin = patched.driver[net]
        if name != "port" and TIE.match(patched.instances[name][0]):
            return {"tie": patched.instances[name][0]}
        if name == "port":
            return {"port": pin}
        return {"inst": name, "pin": pin}

    edits = {
        "endpoints": [],
        "cells": [],
        "released_cone_cells": len(old_cells),
    }
    for point in changed:
        owner, pin = point.rsplit("/", 1)
        entry = {"pin": pin, "source": reference(new_points[point])}
        if owner == "port":
            entry["port"] = pin
        else:
            entry["inst"] = owner
        edits["endpoints"].append(entry)
    for name in sorted(cells):
        master, pins = patched.instances[name]
        edits["cells"].append({
            "name": args.prefix + name.replace("$", "_").replace("[", "_").replace("]", "_").replace(".", "_"),
            "master": master,
            "pins": {pin: ({"net": args.prefix + net} if directions[master].get(pin) == "OUTPUT" else reference(net))
                     for pin, net in sorted(pins.items())},
        })
    Path(args.out).write_text(json.dumps(edits, indent=1) + "\n")
    write_tcl(edits, Path(args.out).with_suffix(".tcl"))

    by_kind = defaultdict(int)
    for point in changed:
        owner = point.rsplit("/", 1)[0]
        kind = "port" if owner == "port" else re.sub(r"\[\d+\].*$|\$.*$", "", owner)
        by_kind[kind] += 1
    print(f"eco_cones: {len(changed)} of {len(new_points)} endpoints changed, "
          f"{len(cells)} cells in their new cones, {len(old_cells)} in their released cones")
    for kind, count in sorted(by_kind.items(), key=lambda item: -item[1])[:20]:
        print(f"  {count:6d}  {kind}")


if __name__ == "__main__":
    main()
