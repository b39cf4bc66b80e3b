#!/usr/bin/env python3
"""Assign ECO 2's new cells and registers to spare cells of the base layout."""

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

# wire, in nm, that an inverter's extra stage is worth against a far AO22
AO22_PAIR_PENALTY = 20000

# how much a new flop's clock wire counts against its data wires
CLOCK_WEIGHT = 4

# the farthest, in nm, that a new gate may read a base net from its pins
# before the net gets a buffer of its own there
TAP_REACH = 15000

# A net deep behind registers arrives late, so its wire is dearer: every
# LEVEL_SCALE gate levels ahead of it count its length once more. A patch on a
# register's reset and load logic (12 levels) missed setup by 111 ps when the
# new gate sat by its new input's flop instead of by the late base net.
LEVEL_SCALE = 4.0

SPARE = re.compile(r"^spare_(\w+?)_([a-z]+)(\d+)$")
POSITION = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"eco_assign: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Cells with master and place, nets with their pins, and port places."""
    cells = {}
    nets = {}
    ports = {}
    section = None
    entry = None
    head = True
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                for name in ("COMPONENTS", "NETS", "PINS"):
                    if stripped.startswith(name + " "):
                        section = name
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if stripped.startswith("- "):
                entry = [stripped]
                head = True
            elif entry is not None and (head or section != "NETS"):
                if section == "NETS" and stripped.startswith("+"):
                    head = False
                else:
                    entry.append(stripped)
            if entry is None or not stripped.endswith(";"):
                continue
            text = " ".join(entry)
            words = text.split()
            entry = None
            if section == "COMPONENTS":
                match = POSITION.search(text)
                if match is None:
                    fail(f"component {words[1]} has no place")
                cells[words[1]] = (words[2], int(match.group(2)), int(match.group(3)))
            elif section == "NETS":
                nets[words[1]] = PIN.findall(text.split("+", 1)[0])
            elif section == "PINS":
                match = POSITION.search(text)
                if match:
                    ports[words[1]] = (int(match.group(2)), int(match.group(3)))
    if not cells or not nets:
        fail(f"{path} has no COMPONENTS or NETS section")
    return cells, nets, ports


def read_chains(path):
    chains = {}
    flops = defaultdict(list)
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            chains[int(fields[1])] = [int(fields[2]), int(fields[3]), fields[4], fields[5]]
        elif fields[0] == "flop":
            flops[int(fields[1])].append(fields[3])
        else:
            fail(f"{path}: line not understood: {line}")
    for index, (length, _, _, _) in chains.items():
        if len(flops[index]) != length:
            fail(f"{path}: chain {index} lists {len(flops[index])} flops for {length}")
    return chains, flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="the ECO's list of new cells, registers and moved pins")
    parser.add_argument("--def", dest="def_file", required=True, help="the base's routed DEF")
    parser.add_argument("--chains", required=True, help="the base's scan chains")
    parser.add_argument("--out", required=True, help="folder for the edits and reports")
    args = parser.parse_args()

    patch = json.loads(Path(args.patch).read_text())
    cells, nets, ports = read_def(args.def_file)
    chains, chain_flops = read_chains(args.chains)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # names in the patch are the netlist's, without escapes
    net_names = {plain(name): name for name in nets}
    inst_names = {plain(name): name for name in cells}

    def database_net(name):
        return net_names.get(name, name)

    def database_inst(name):
        if name not in inst_names:
            fail(f"instance {name} of the patch is not in the base layout")
        return inst_names[name]

    # spares by kind, with their places, and each group's tie net
    spares = defaultdict(dict)
    for name, (master, x, y) in cells.items():
        match = SPARE.match(name)
        if match and match.group(2) != "tie":
            spares[match.group(2)][name] = (x, y, master)
    if not spares:
        fail("the base layout has no spare cells")

    # net pins by place: what each net of the patch will join
    pin_places = defaultdict(list)
    for name, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                if pin in ports:
                    pin_places[plain(name)].append(ports[pin])
            elif inst in cells:
                pin_places[plain(name)].append(cells[inst][1:3])
    moved_away = defaultdict(list)
    for move in patch["moves"]:
        inst = database_inst(move["instance"])
        pin_places[move["new_net"]].append(cells[inst][1:3])
        moved_away[move["old_net"]].append(cells[inst][1:3])

    levels = patch.get("levels")
    if levels is None:
        fail("the patch gives no gate levels of its nets")

    def cost(place, pins, skip):
        total = 0.0
        for pin, net in pins.items():
            if pin in skip or net not in pin_places or not pin_places[net]:
                continue
            weight = 1.0 + levels.get(net, 0) / LEVEL_SCALE
            total += weight * min(math.hypot(place[0] - x, place[1] - y) for x, y in pin_places[net])
        return total

    # Order: cells and registers with a pin on a net whose place is known,
    # the latest logic first, then by the number of such pins.
    # Clock leaves: a new flop may take any leaf net of its register's gated
    # branch, the one whose sinks lie nearest, so that its clock wire stays
    # short (a leaf 20 um off gave a 69 ps clock edge at TT, run 023).
    clock_driver = {}
    for name, pins in nets.items():
        for inst, pin in pins:
            if inst in cells and pin in ("Y", "GCLK") and re.match(r"(BUF|CKINV|INV|ICG)", cells[inst][0]):
                clock_driver[name] = (inst, pin)
    input_net = {}
    for name, pins in nets.items():
        for inst, pin in pins:
            if pin in ("A", "CLK") and inst in cells and re.match(r"(BUF|CKINV|INV|ICG)", cells[inst][0]):
                input_net.setdefault(inst, name)

    def branch_root(net):
        for _ in range(60):
            driver = clock_driver.get(net)
            if driver is None:
                return net
            if cells[driver[0]][0].startswith("ICG"):
                return driver[0]
            net = input_net.get(driver[0])
            if net is None:
                return None
        return None

    leaves_of = defaultdict(list)
    for name, pins in nets.items():
        if name in clock_driver and any(pin == "CLK" and inst in cells and re.match(r"(SDF|DFF)", cells[inst][0])
                                        for inst, pin in pins):
            leaves_of[branch_root(name)].append(name)

    items = []
    for register in patch["registers"]:
        leaf = database_net(register["clock_net"])
        if leaf not in clock_driver:
            fail(f"the clock net {leaf} of {register['name']} has no clock buffer driving it")
        register["clock_leaves"] = [plain(net) for net in leaves_of[branch_root(leaf)]] or [plain(leaf)]
        pins = {"D": register["D"], "QN": register["QN"]}
        items.append(("flop", register["name"], pins, register))
    for cell in patch["cells"]:
        items.append((cell["kind"], cell["name"], dict(cell["pins"]), None))

    assigned = {}
    used = set()
    edits = []
    report = []
    remaining = list(items)
    while remaining:
        # Cells that can be placed come first, the latest logic among them
        # ahead, so that it takes the spares nearest its nets.
        def order(item):
            placed = [net for net in item[2].values() if pin_places.get(net)]
            latest = max((levels.get(net, 0) for net in placed), default=0)
            return (not placed, -latest, -len(placed))

        remaining.sort(key=order)
        kind, name, pins, register = remaining.pop(0)
        free = {spare: place for spare, place in spares.get(kind, {}).items() if spare not in used}
        if not free:
            fail(f"no free spare of kind {kind} for {name}")
        skip = {"SE", "SI"}
        if register is not None:
            # A new register's next state comes from the logic of the one it
            # is clocked like, so it sits by that register, the more so the
            # later its data arrives.
            sibling = cells[database_inst(register["clock_like_instance"])][1:3]
            sibling_weight = 1.0 + levels.get(register["D"], 0) / LEVEL_SCALE

            def flop_cost(spare):
                place = free[spare][:2]
                leaf = min(register["clock_leaves"], key=lambda net: (cost(place, {"CLK": net}, skip), net))
                near = sibling_weight * math.hypot(place[0] - sibling[0], place[1] - sibling[1])
                return (CLOCK_WEIGHT * cost(place, {"CLK": leaf}, skip) + cost(place, pins, skip) + near, spare, leaf)
            choice = min(flop_cost(spare) for spare in free)
            best = choice[1]
            register["clock_net"] = choice[2]
            pins["CLK"] = choice[2]
        else:
            best = min(free, key=lambda spare: (cost(free[spare][:2], pins, skip), spare))

        # Each group has one AO22 but two of each small gate. Where the
        # patch uses an AO22 as A1 & (A2 | B2) (or, with A2 = B2, as an AND),
        # an OAI21 or NAND2 and an inverter of one group nearer by do the same.
        if kind == "ao" and pins["A1"] == pins["B1"]:
            pair_kind = "nand" if pins["A2"] == pins["B2"] else "oai"
            inner = {"A": pins["A1"], "B": pins["A2"]} if pair_kind == "nand" else \
                {"A1": pins["A2"], "A2": pins["B2"], "B": pins["A1"]}
            outer_pins = {"Y": pins["Y"]}
            best_pair = None
            for first, place in spares[pair_kind].items():
                if first in used:
                    continue
                group = SPARE.match(first).group(1)
                partners = [spare for spare in spares["inv"] if spare not in used
                            and SPARE.match(spare).group(1) == group]
                if not partners:
                    continue
                score = cost(place[:2], {**inner, **outer_pins}, skip) + AO22_PAIR_PENALTY
                if best_pair is None or (score, first) < best_pair[:2]:
                    best_pair = (score, first, partners[0])
            if best_pair is not None and best_pair[0] < cost(free[best][:2], pins, skip):
                middle = f"eco2_net_{name}_inner"
                inner["Y"] = middle
                for cell in patch["cells"]:
                    if cell["name"] == name:
                        patch["cells"].remove(cell)
                        break
                patch["cells"] += [{"name": f"{name}_{pair_kind}", "kind": pair_kind, "pins": inner},
                                   {"name": f"{name}_inv", "kind": "inv", "pins": {"A": middle, "Y": pins["Y"]}}]
                for new_name, spare, new_kind, new_pins in (
                        (f"{name}_{pair_kind}", best_pair[1], pair_kind, inner),
                        (f"{name}_inv", best_pair[2], "inv", {"A": middle, "Y": pins["Y"]})):
                    used.add(spare)
                    assigned[new_name] = spare
                    x, y = spares[new_kind][spare][:2]
                    report.append((new_kind, new_name, spare, spares[new_kind][spare][2], x / 1000.0, y / 1000.0,
                                   cost((x, y), new_pins, skip) / 1000.0))
                    for net in new_pins.values():
                        pin_places[net].append((x, y))
                continue
        used.add(best)
        assigned[name] = best
        x, y = free[best][:2]
        distance = cost((x, y), pins, skip) / 1000.0
        for net in pins.values():
            pin_places[net].append((x, y))
        report.append((kind, name, best, free[best][2], x / 1000.0, y / 1000.0, distance))

    # Long new nets: a spare BUFx4 next to each group of far loads, and one
    # next to a flop or small gate that would otherwise drive them all.
    places = {}
    for kind, name, spare, master, x, y, distance in report:
        places[name] = (x * 1000, y * 1000)
    output_pins = {"Y", "QN"}
    drivers = {}
    loads = defaultdict(list)
    for register in patch["registers"]:
        drivers[register["QN"]] = register["name"]
        loads[register["D"]].append(("cell", register["name"], "D"))
    for cell in patch["cells"]:
        for pin, net in cell["pins"].items():
            if pin in output_pins:
                drivers[net] = cell["name"]
            else:
                loads[net].append(("cell", cell["name"], pin))
    for index, move in enumerate(patch["moves"]):
        loads[move["new_net"]].append(("move", index, move["pin"]))
    cell_by_name = {cell["name"]: cell for cell in patch["cells"]}
    register_by_name = {register["name"]: register for register in patch["registers"]}

    def load_place(load):
        if load[0] == "cell":
            return places[load[1]]
        return cells[database_inst(patch["moves"][load[1]]["instance"])][1:3]

    def retarget(load, net):
        if load[0] == "move":
            patch["moves"][load[1]]["new_net"] = net
        elif load[1] in cell_by_name:
            cell_by_name[load[1]]["pins"][load[2]] = net
        else:
            register_by_name[load[1]][load[2]] = net

    def take_buffer(near, label):
        free = {spare: place for spare, place in spares["buf"].items() if spare not in used}
        if not free:
            fail("no free spare buffer")
        best = min(free, key=lambda spare: (math.hypot(free[spare][0] - near[0], free[spare][1] - near[1]), spare))
        used.add(best)
        report.append(("buf", label, best, free[best][2], free[best][0] / 1000.0, free[best][1] / 1000.0,
                       math.hypot(free[best][0] - near[0], free[best][1] - near[1]) / 1000.0))
        return best, free[best][:2]

    buffer_reach = 40000
    cluster_radius = 25000
    buffers = []
    buffer_count = 0
    for net, driver in sorted(drivers.items()):
        origin = places[driver]
        far = [load for load in loads[net] if math.dist(origin, load_place(load)) > buffer_reach]
        # A spare flop drives from a small QN stage, which left a 0.41 ns
        # edge on five loads 20 um away (run 023), so its loads always take
        # a buffer beside it; its scan successor stays on the QN.
        if not far and driver not in register_by_name:
            continue
        clusters = []
        while far:
            seed = max(far, key=lambda load: math.dist(origin, load_place(load)))
            cluster = [load for load in far if math.dist(load_place(seed), load_place(load)) <= cluster_radius]
            far = [load for load in far if load not in cluster]
            clusters.append(cluster)
        feed = net
        if driver in register_by_name or len(clusters) > 1:
            buffer_count += 1
            root = f"eco2_net_buf{buffer_count}"
            spare, _ = take_buffer(origin, f"{net} root")
            buffers.append((spare, net, root))
            for load in loads[net]:
                retarget(load, root)
            feed = root
        for cluster in clusters:
            buffer_count += 1
            branch = f"eco2_net_buf{buffer_count}"
            centre = (sum(load_place(load)[0] for load in cluster) / len(cluster),
                      sum(load_place(load)[1] for load in cluster) / len(cluster))
            spare, _ = take_buffer(centre, f"{net} branch")
            buffers.append((spare, feed, branch))
            for load in cluster:
                retarget(load, branch)
    # A base net that a new gate reads far from its own pins would load its
    # driver with that wire and slow the base's paths through it. Such a net
    # is tapped by a spare buffer beside its nearest pin instead.
    base_pins = defaultdict(list)
    for name, pins in nets.items():
        for inst, pin in pins:
            if inst in cells:
                base_pins[plain(name)].append(cells[inst][1:3])
    taps = {}
    for cell in patch["cells"]:
        for pin, net in list(cell["pins"].items()):
            if pin in output_pins or net not in base_pins or cell["name"] not in places:
                continue
            place = places[cell["name"]]
            nearest = min(base_pins[net], key=lambda point: math.dist(point, place))
            if math.dist(nearest, place) <= TAP_REACH:
                continue
            if net not in taps:
                buffer_count += 1
                tap_net = f"eco2_net_buf{buffer_count}"
                spare, _ = take_buffer(nearest, f"{net} tap")
                buffers.append((spare, net, tap_net))
                taps[net] = tap_net
            cell["pins"][pin] = taps[net]
    for spare, source, sink in buffers:
        edits.append(("spare", spare, {"A": database_net(source), "Y": sink}))

    # Scan: each new flop goes into its clock_like register's chain, in
    # front of the flop that follows that register (or in front of the
    # register itself where it ends the chain).
    chain_of = {}
    for index, flops in chain_flops.items():
        for position, flop in enumerate(flops):
            chain_of[flop] = (index, position)
    scan_in_net = {}
    for name, pins in nets.items():
        for inst, pin in pins:
            if pin == "SI":
                scan_in_net[inst] = name
    new_chain_flops = {index: list(flops) for index, flops in chain_flops.items()}
    register_map = []
    for register in patch["registers"]:
        spare = assigned[register["name"]]
        # the chained register on the new flop's own leaf that lies nearest
        spare_place = cells[spare][1:3]
        on_leaf = [inst for inst, pin in nets.get(database_net(register["clock_net"]), [])
                   if pin == "CLK" and inst in chain_of]
        companion = min(on_leaf, key=lambda inst: (math.dist(cells[inst][1:3], spare_place), inst)) \
            if on_leaf else database_inst(register["clock_like_instance"])
        if companion not in chain_of:
            fail(f"{companion} is in no scan chain")
        index, _ = chain_of[companion]
        flops = new_chain_flops[index]
        position = flops.index(companion)
        follower = flops[position + 1] if position + 1 < len(flops) else companion
        insert_at = flops.index(follower)
        if follower not in scan_in_net:
            fail(f"{follower} has no scan input net")
        clock = chains[index][2]
        into = scan_in_net[follower]
        qn_net = database_net(register["QN"])
        pins = {
            "D": database_net(register["D"]),
            "CLK": database_net(register["clock_net"]),
            "SE": database_net(register["scan_enable_net"]),
            "SI": into,
            "QN": qn_net,
        }
        edits.append(("spare", spare, pins))
        edits.append(("move", follower, "SI", qn_net))
        scan_in_net[follower] = qn_net
        scan_in_net[spare] = into
        flops.insert(insert_at, spare)
        register_map.append((register["name"], spare, clock, index))

    for cell in patch["cells"]:
        spare = assigned[cell["name"]]
        edits.append(("spare", spare, {pin: database_net(net) for pin, net in cell["pins"].items()}))
    for move in patch["moves"]:
        edits.append(("move", database_inst(move["instance"]), move["pin"], database_net(move["new_net"])))

    # edits for the layout session, in Tcl lists
    with open(out / "edits.tcl", "w") as handle:
        handle.write("# written by flow/eco_assign.py from the ECO's patch\n")
        for edit in edits:
            if edit[0] == "spare":
                pins = " ".join(f"{{{pin}}} {{{net}}}" for pin, net in edit[2].items())
                handle.write(f"eco_use_spare {{{edit[1]}}} [list {pins}]\n")
            else:
                handle.write(f"eco_move {{{edit[1]}}} {{{edit[2]}}} {{{edit[3]}}}\n")

    # the ECO build's scan chains
    with open(out / "scan_chains.txt", "w") as handle:
        handle.write("# chain length inverted clock wire_um\n")
        for index in sorted(chains):
            length = len(new_chain_flops[index])
            _, _, clock, wire = chains[index]
            handle.write(f"chain {index} {length} {length % 2} {clock} {wire}\n")
        for index in sorted(chains):
            for position, flop in enumerate(new_chain_flops[index]):
                handle.write(f"flop {index} {position} {flop}\n")

    # reused and unused spares, and the new registers' spare names
    all_spares = sorted(name for name in cells if SPARE.match(name))
    (out / "spares_used.txt").write_text("".join(f"{plain(name)}\n" for name in sorted(used)))
    (out / "spares_unused.txt").write_text(
        "".join(f"{plain(name)}\n" for name in all_spares if name not in used))
    with open(out / "register_map.txt", "w") as handle:
        for rtl, spare, clock, index in register_map:
            handle.write(f"{rtl} {plain(spare)} {clock} chain {index}\n")

    # each reused flop and the synthesized register that it stands for, for
    # the equivalence proof, which matches registers by name
    with open(out / "equiv_map.txt", "w") as handle:
        for register in patch["registers"]:
            handle.write(f"{plain(assigned[register['name']])} {register['instance']}\n")

    # The sign-off configuration's part that names reused spares: the new
    # ring-to-core bit keeps its spare name, so the crossing table names it.
    spare_of = {rtl: plain(spare) for rtl, spare, clock, index in register_map}
    ring_bits = [rtl for rtl in spare_of if rtl.startswith("u_ring.committed")]
    core_bits = [rtl for rtl in spare_of if rtl.startswith("u_config.cfg_mode")]
    if len(ring_bits) != 1 or len(core_bits) != 1:
        fail(f"expected one new committed bit and one new cfg_mode bit, found {ring_bits} and {core_bits}")
    with open(out / "signoff.toml", "w") as handle:
        handle.write(f"""# Written by flow/eco_assign.py from the ECO's spare assignment; make eco-config
# copies it into signoff/, and make eco-gate fails while the two differ.

[frozen]
start = "build/final/pyrrhotite_ec.def"
keep = ["placement", "base_layers", "ports", "pins", "pin_order", "outline"]
reason = "ECO 2 is a metal-only change on the base's routed database: spares are reused in place and only the touched nets are routed"

# {ring_bits[0]} is {spare_of[ring_bits[0]]} and {core_bits[0]} is {spare_of[core_bits[0]]}
[[crossing]]
scheme = "qualified"
from = ["{spare_of[ring_bits[0]]}"]
to = ["{spare_of[core_bits[0]]}"]
reason = "committed bit 6 on a reused spare flop changes only at the ring's move into its committed registers, like the other committed bits, and the core's copy of it, another reused flop, captures it only on its synchronised request"
""")

    lines = ["kind    new cell                          spare                    master                       x um     y um   pin wire um"]
    for kind, name, spare, master, x, y, distance in report:
        lines.append(f"{kind:7} {name:33} {plain(spare):24} {master:28} {x:7.2f} {y:8.2f} {distance:8.1f}")
    lines.append("")
    for rtl, spare, clock, index in register_map:
        lines.append(f"register {rtl} is {plain(spare)}, on {clock}, in chain {index}")
    (out / "assignment.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"eco_assign: {len(report)} spares reused ({len(patch['registers'])} flops), "
          f"{len(patch['moves'])} pins moved, {len(all_spares) - len(used)} spares left tied")
    return 0


if __name__ == "__main__":
    sys.exit(main())
