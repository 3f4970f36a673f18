#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (BUFFER, CLOCK_GATE, HALO, INVERTER, NOT_LOGIC, Checker, area, grow, intersect,
                             read_def, read_lef, read_settings, union_area)

SPARE = re.compile(r"^spare_([a-z]+[0-9]*)_([0-9]+)$")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
TAP = re.compile(r"^sg13g2_tap")
CLOCKS = ("clk", "hclk")
SCAN_ENABLE = "scan_en"
SCAN_IN = re.compile(r"^scan_in\[\d+\]$")
SCAN_OUT = re.compile(r"^scan_out\[\d+\]$")
LOADS_MAX = 8
FLOP_TIED_PINS = ("D", "RESET_B")


def kit_lefs():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    return [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
            os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
            os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")]


# NETWORK
class Network:
    def __init__(self, design, macros):
        self.units = design["units"]
        self.components = design["components"]
        self.macros = macros
        self.users = design["nets"]
        self.pin_net = {}
        for net, members in self.users.items():
            for member in members:
                self.pin_net[member] = net
        self.ports = {}
        for name, shapes in design["pins"].items():
            shape = shapes[0]
            if shape["at"] is not None:
                rect = shape["rect"] or (0.0, 0.0, 0.0, 0.0)
                self.ports[name] = ((shape["at"][0] + (rect[0] + rect[2]) / 2) / self.units,
                                    (shape["at"][1] + (rect[1] + rect[3]) / 2) / self.units)
        self.driver_of = {}
        self.clock_of_net = {}

    def master(self, owner):
        component = self.components.get(owner)
        return component["master"] if component else ""

    def pins(self, owner, direction):
        return [p for p, d in self.macros.get(self.master(owner), {}).get("pins", {}).items() if d == direction]

    def has_pin(self, owner, pin):
        return pin in self.macros.get(self.master(owner), {}).get("pins", {})

    def direction(self, owner, pin):
        if owner == "PIN":
            return "PORT"
        return self.macros.get(self.master(owner), {}).get("pins", {}).get(pin, "INOUT")

    def is_repeater(self, owner):
        return bool(BUFFER.match(self.master(owner)) or INVERTER.match(self.master(owner)))

    def is_flop(self, owner):
        return self.has_pin(owner, "CLK") and not CLOCK_GATE.match(self.master(owner))

    # A net is driven by the output of a cell on it, or else by its port.
    def driver(self, net):
        if net not in self.driver_of:
            members = self.users.get(net, [])
            found = next((m for m in members if m[0] != "PIN" and self.direction(*m) == "OUTPUT"), None)
            if found is None:
                found = next((m for m in members if m[0] == "PIN"), None)
            self.driver_of[net] = found
        return self.driver_of[net]

    def loads(self, net):
        source = self.driver(net)
        return [m for m in self.users.get(net, []) if m != source
                and (m[0] == "PIN" or self.direction(*m) == "INPUT")]

    def input_net(self, owner, pin="A"):
        return self.pin_net.get((owner, pin))

    # The root net behind a net, the first that no repeater drives, and its driver.
    def source(self, net):
        for _ in range(256):
            if net is None:
                return None, None
            found = self.driver(net)
            if found is None or found[0] == "PIN" or not self.is_repeater(found[0]):
                return net, found
            inputs = self.pins(found[0], "INPUT")
            net = self.pin_net.get((found[0], inputs[0])) if inputs else None
        return None, None

    # The clock port behind a CLK pin, through repeaters and clock gates.
    def clock(self, owner):
        net = self.pin_net.get((owner, "CLK"))
        path = []
        result = None
        for _ in range(256):
            if net is None:
                break
            if net in self.clock_of_net:
                result = self.clock_of_net[net]
                break
            path.append(net)
            _, found = self.source(net)
            if found is None:
                break
            if found[0] == "PIN":
                result = found[1]
                break
            if not CLOCK_GATE.match(self.master(found[0])):
                break
            net = self.pin_net.get((found[0], "CLK"))
        for visited in path:
            self.clock_of_net[visited] = result
        return result

    # Nets reached from a root net through repeaters, each with the number of inverters on its way, modulo 2.
    def tree(self, root):
        found = {root: 0}
        queue = [root]
        while queue:
            net = queue.pop()
            for owner, pin in self.loads(net):
                if owner == "PIN" or not self.is_repeater(owner):
                    continue
                parity = found[net] ^ bool(INVERTER.match(self.master(owner)))
                for output in self.pins(owner, "OUTPUT"):
                    following = self.pin_net.get((owner, output))
                    if following is not None and following not in found:
                        found[following] = parity
                        queue.append(following)
        return found

    def place(self, member):
        owner, pin = member
        if owner == "PIN":
            return self.ports.get(pin)
        return centre(self.components[owner], self.macros, self.units)


# GEOMETRY
def placed_box(component, macros, units):
    if component["at"] is None:
        return None
    width, height = macros.get(component["master"], {"size": (0.0, 0.0)})["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"][0] / units, component["at"][1] / units
    return (x, y, x + width, y + height)


def centre(component, macros, units):
    box = placed_box(component, macros, units)
    return None if box is None else ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Nearest target to each point, in chunks to bound the memory of the distance matrix.
def nearest(points, targets, chunk=4096):
    points = numpy.asarray(points, dtype=float).reshape(-1, 2)
    targets = numpy.asarray(targets, dtype=float).reshape(-1, 2)
    distance = numpy.full(len(points), numpy.inf)
    index = numpy.full(len(points), -1)
    if not len(targets):
        return distance, index
    step = max(1, chunk * 256 // len(targets))
    for start in range(0, len(points), step):
        block = points[start:start + step]
        matrix = (numpy.abs(block[:, None, 0] - targets[None, :, 0])
                  + numpy.abs(block[:, None, 1] - targets[None, :, 1]))
        index[start:start + step] = matrix.argmin(axis=1)
        distance[start:start + step] = matrix[numpy.arange(len(block)), index[start:start + step]]
    return distance, index


def rows_box(design, sites):
    units = design["units"]
    boxes = []
    for site, x, y, count_x, _, step_x in design["rows"]:
        height = sites.get(site, (0.0, 0.0))[1]
        boxes.append((x / units, y / units, (x + step_x * count_x) / units, y / units + height))
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


# The regions of the floorplan, from the placed SRAM stacks: the spine between the stacks, split at the top of
# the lowest channel, the band below the stacks, and the channels between SRAMs of one stack.
def floorplan_regions(core, macro_boxes):
    middle = (core[0] + core[2]) / 2
    west = sorted((b for b in macro_boxes if (b[0] + b[2]) / 2 < middle), key=lambda b: -b[3])
    east = sorted((b for b in macro_boxes if (b[0] + b[2]) / 2 >= middle), key=lambda b: -b[3])
    if not west or not east:
        return [("core", [core])]
    channels = []
    for stack in (west, east):
        for upper, lower in zip(stack, stack[1:]):
            if upper[1] - lower[3] > 1.0:
                channels.append((min(upper[0], lower[0]), lower[3], max(upper[2], lower[2]), upper[1]))
    spine = (max(b[2] for b in west), min(b[0] for b in east))
    stack_bottom = min(b[1] for b in macro_boxes)
    split = min((c[3] for c in channels), default=stack_bottom)
    return [
        ("spine north", [(spine[0], split, spine[1], core[3])]),
        ("spine south and south band", [(spine[0], stack_bottom, spine[1], split),
                                        (core[0], core[1], core[2], stack_bottom)]),
        ("channels", channels),
    ]


# A cell belongs to the region that holds its centre, as in the floorplan check.
def inside(boxes, centres):
    found = numpy.zeros(len(centres), dtype=bool)
    for box in boxes:
        found |= ((centres[:, 0] >= box[0]) & (centres[:, 0] < box[2])
                  & (centres[:, 1] >= box[1]) & (centres[:, 1] < box[3]))
    return found


def free_area(boxes, keepouts):
    return sum(area(box) - union_area([intersect(k, box) for k in keepouts]) for box in boxes)


def listing(items, count=3):
    items = list(items)
    return ", ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


def main():
    project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=os.path.join(project, "flow", "settings.tcl"))
    parser.add_argument("--lef", action="append", default=None)
    args = parser.parse_args()

    result = Checker()
    settings = read_settings(args.settings)
    try:
        bound = float(settings["spare_distance"])
    except (KeyError, ValueError):
        result.check("settings/spare_distance", False, f"no spare_distance in {args.settings}")
        print(f"spares: {result.passed} passed, {len(result.failed)} failed")
        return 1
    macros, _, sites = read_lef(args.lef or kit_lefs())
    design = read_def(args.def_file)
    network = Network(design, macros)
    units = design["units"]
    components = design["components"]

    # CELLS
    missing = sorted({c["master"] for c in components.values() if c["master"] not in macros})
    result.check("lef/masters", not missing, f"no LEF view of {listing(missing)}" if missing else
                 f"{len({c['master'] for c in components.values()})} masters")
    standard = {}
    blocks = []
    for name, component in components.items():
        kind = macros.get(component["master"], {}).get("class")
        box = placed_box(component, macros, units)
        if kind == "BLOCK" and box:
            blocks.append(box)
        elif kind == "CORE" and box and not NOT_LOGIC.match(component["master"]):
            standard[name] = box

    spares = {}
    groups = defaultdict(list)
    for name in standard:
        found = SPARE.match(name)
        if not found:
            continue
        master = components[name]["master"]
        kind = "tie" if TIE.match(master) else "flop" if network.has_pin(name, "CLK") else "gate"
        spares[name] = (found.group(1), kind)
        groups[found.group(1)].append(name)
    unplaced = [n for n in components if SPARE.match(n) and n not in standard]
    result.check("spares/present", bool(spares) and not unplaced,
                 "no spares" if not spares else f"{len(unplaced)} spares not placed, first {unplaced[0]}"
                 if unplaced else f"{len(spares)} spares in {len(groups)} groups")

    def cell_area(name):
        box = standard[name]
        return (box[2] - box[0]) * (box[3] - box[1])

    # SPARES BY MASTER
    by_master = defaultdict(list)
    for name, (group, kind) in spares.items():
        by_master[(kind, components[name]["master"])].append(name)
    print(f"{'spare master':22} {'kind':5} {'count':>6} {'area um2':>10}")
    spare_area = 0.0
    for (kind, master), names in sorted(by_master.items(), key=lambda item: (("gate", "flop", "tie").index(
            item[0][0]), item[0][1])):
        total = sum(cell_area(n) for n in names)
        spare_area += total
        print(f"{master:22} {kind:5} {len(names):6d} {total:10.1f}")
    cell_total = sum(cell_area(n) for n in standard)
    print(f"{'all spares':28} {len(spares):6d} {spare_area:10.1f}")
    print(f"spare area {spare_area / 1e6:.4f} mm2, {spare_area / cell_total:.2%} of {cell_total / 1e6:.4f} mm2 "
          f"of standard cells" if cell_total else "no standard cells")
    print()

    # UTILIZATION
    core = rows_box(design, sites) or (0.0, 0.0, 0.0, 0.0)
    keepouts = [grow(b, HALO) for b in blocks]
    names = list(standard)
    centres = numpy.array([((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in standard.values()]).reshape(-1, 2)
    areas = numpy.array([(b[2] - b[0]) * (b[3] - b[1]) for b in standard.values()])
    is_spare = numpy.array([n in spares for n in names], dtype=bool)
    regions = [("core", [core])] + [r for r in floorplan_regions(core, blocks) if r[0] != "core"]
    print(f"{'region':30} {'free mm2':>9} {'spares':>7} {'of spares':>10} {'without':>8} {'with':>7}")
    for name, boxes in regions:
        free = free_area(boxes, keepouts)
        held = inside(boxes, centres)
        used = float(areas[held].sum())
        spare_used = float(areas[held & is_spare].sum())
        share = spare_used / spare_area if spare_area else 0.0
        print(f"{name:30} {free / 1e6:9.3f} {int((held & is_spare).sum()):7d} {share:10.1%} "
              f"{(used - spare_used) / free if free else 0:8.1%} {used / free if free else 0:7.1%}")
    print()

    # GROUPS
    kinds = defaultdict(Counter)
    for group, members in groups.items():
        kind = re.sub(r"[0-9]+$", "", group)
        kinds[kind]["groups"] += 1
        for member in members:
            kinds[kind][spares[member][1]] += 1
    print(f"{len(groups)} spare groups in {len(kinds)} kinds")
    print(f"{'group kind':12} {'groups':>7} {'gates':>6} {'ties':>6} {'flops':>6}")
    for kind, counts in sorted(kinds.items(), key=lambda item: (-item[1]["groups"], item[0])):
        print(f"{kind:12} {counts['groups']:7d} {counts['gate']:6d} {counts['tie']:6d} {counts['flop']:6d}")
    print()

    # CLOCKS
    flops = [n for n in standard if network.is_flop(n)]
    domain = {f: network.clock(f) for f in flops}
    spare_flops = [n for n, (group, kind) in spares.items() if kind == "flop"]
    domain_counts = Counter(domain[f] for f in flops if f not in spares)
    print("flops by clock: " + ", ".join(f"{clock or 'none'} {count}" for clock, count in domain_counts.most_common()))

    # DISTANCES
    # Every placed standard cell other than the spares, against each kind of spare; hclk flops against the spare
    # flops on hclk.
    logic = [n for n in standard if n not in spares and not TAP.match(components[n]["master"])]
    logic_points = numpy.array([((standard[n][0] + standard[n][2]) / 2, (standard[n][1] + standard[n][3]) / 2)
                                for n in logic]).reshape(-1, 2)

    def point(name):
        box = standard[name]
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    targets = [("any_gate", "spare gate", [n for n, s in spares.items() if s[1] == "gate"])]
    for kind, master in sorted(by_master):
        if kind == "gate":
            targets.append((master, f"spare {master}", by_master[(kind, master)]))
    targets.append(("flop_clk", "spare flop on clk", [f for f in spare_flops if domain[f] == "clk"]))
    hclk_flops = [f for f in flops if f not in spares and domain[f] == "hclk"]
    hclk_spares = [f for f in spare_flops if domain[f] == "hclk"]
    hclk_points = numpy.array([point(f) for f in hclk_flops]).reshape(-1, 2)

    print(f"{'distance to the nearest':32} {'spares':>7} {'max um':>8}  farthest cell")
    rows = []
    for key, label, chosen in targets:
        distance, _ = nearest(logic_points, [point(n) for n in chosen])
        rows.append((key, label, len(chosen), distance, logic))
    distance, _ = nearest(hclk_points, [point(n) for n in hclk_spares])
    rows.append(("flop_hclk", "spare flop on hclk, hclk flops", len(hclk_spares), distance, hclk_flops))
    for key, label, count, distance, sources in rows:
        worst = int(distance.argmax()) if len(distance) else -1
        value = float(distance[worst]) if worst >= 0 else 0.0
        print(f"{label:32} {count:7d} {value:8.1f}  {sources[worst] if worst >= 0 else '-'}")
    distance, _ = nearest(logic_points, [point(n) for n in hclk_spares])
    if len(distance):
        print(f"{'spare flop on hclk, all cells':32} {len(hclk_spares):7d} {float(distance.max()):8.1f}  "
              f"{logic[int(distance.argmax())]} (for information)")
    print()
    for key, label, count, distance, sources in rows:
        if not count:
            result.check(f"distance/{key}", False, f"no {label.split(',')[0]} in the layout")
            continue
        worst = int(distance.argmax()) if len(distance) else -1
        value = float(distance[worst]) if worst >= 0 else 0.0
        far = int((distance > bound).sum())
        result.check(f"distance/{key}", far == 0,
                     f"{value:.1f} um at most, bound {bound:g}" + (f", {far} of {len(sources)} cells beyond it, "
                                                                   f"farthest {sources[worst]}" if far else ""))

    # TIES
    def tie_group(net):
        found = network.driver(net) if net else None
        if found is None or found[0] == "PIN" or found[0] not in spares or spares[found[0]][1] != "tie":
            return None
        return spares[found[0]][0]

    wrong = []
    tied = 0
    for name, (group, kind) in spares.items():
        if kind == "tie":
            continue
        pins = network.pins(name, "INPUT") if kind == "gate" else FLOP_TIED_PINS
        for pin in pins:
            tied += 1
            net = network.pin_net.get((name, pin))
            owner = tie_group(net)
            if owner != group:
                wrong.append(f"{name}/{pin} on " + ("no net" if net is None else
                                                     f"a tie of {owner}" if owner else f"{net}"))
    result.check("ties/inputs", not wrong, f"{len(wrong)} of {tied} inputs: {listing(wrong)}" if wrong else
                 f"{tied} inputs on ties of their own groups")

    heavy = []
    ties = [n for n, s in spares.items() if s[1] == "tie"]
    for name in ties:
        for pin in network.pins(name, "OUTPUT"):
            net = network.pin_net.get((name, pin))
            count = len(network.loads(net)) if net else 0
            if count > LOADS_MAX:
                heavy.append(f"{name} {count}")
    result.check("ties/loads", not heavy, f"{listing(heavy)} loads, limit {LOADS_MAX}" if heavy else
                 f"{len(ties)} ties, at most {LOADS_MAX} loads each")

    # OUTPUTS
    # A spare flop's Q may feed only the scan path: SCD pins and scan outputs, through repeaters.
    def scan_path_only(net):
        for owner, pin in network.loads(net):
            if owner == "PIN":
                if not SCAN_OUT.match(pin):
                    return False
            elif network.is_repeater(owner):
                outputs = network.pins(owner, "OUTPUT")
                following = network.pin_net.get((owner, outputs[0])) if outputs else None
                if following is None or not scan_path_only(following):
                    return False
            elif pin != "SCD":
                return False
        return True

    connected = []
    for name, (group, kind) in spares.items():
        if kind == "tie":
            continue
        for pin in network.pins(name, "OUTPUT"):
            net = network.pin_net.get((name, pin))
            if net is None or not network.loads(net):
                continue
            if kind == "flop" and scan_path_only(net):
                continue
            connected.append(f"{name}/{pin}")
    result.check("outputs/open", not connected, f"{len(connected)} connected: {listing(connected)}" if connected
                 else "no spare output drives logic")

    # FLOPS
    # Repair may have split the scan-enable tree with pairs of inverters, so only its nets of even parity carry
    # scan_en itself.
    enable_net = network.pin_net.get(("PIN", SCAN_ENABLE))
    enable_tree = {net for net, parity in network.tree(enable_net).items() if not parity} if enable_net else set()
    off_clock = [f"{f} on {domain[f] or 'no clock'}" for f in spare_flops if domain[f] not in CLOCKS]
    result.check("flops/clock", not off_clock, listing(off_clock) if off_clock else
                 ", ".join(f"{sum(1 for f in spare_flops if domain[f] == c)} on {c}" for c in CLOCKS))

    chain_of = {}

    def chain_port(flop):
        path = []
        owner = flop
        found = None
        while True:
            if owner in chain_of:
                found = chain_of[owner]
                break
            if owner in path:
                break
            path.append(owner)
            net = network.pin_net.get((owner, "SCD"))
            _, source = network.source(net) if net else (None, None)
            if source is None:
                break
            if source[0] == "PIN":
                found = source[1] if SCAN_IN.match(source[1]) else None
                break
            if not network.has_pin(source[0], "SCD"):
                break
            owner = source[0]
        for visited in path:
            chain_of[visited] = found
        return found

    off_chain = []
    for flop in spare_flops:
        problems = []
        if chain_port(flop) is None:
            problems.append("SCD not on a chain from a scan input")
        if network.pin_net.get((flop, "SCE")) not in enable_tree:
            problems.append(f"SCE not on the {SCAN_ENABLE} tree")
        if problems:
            off_chain.append(f"{flop} ({', '.join(problems)})")
    result.check("flops/chain", not off_chain, listing(off_chain) if off_chain else
                 f"{len(spare_flops)} spare flops on chains, SCE on the {SCAN_ENABLE} tree")

    # FREE LOADS OF THE RESET AND SCAN-ENABLE TREES
    # A clock's reset tree is the one behind most RESET_B pins of its ordinary flops. A net of it can take one more
    # load where it has fewer than the limit and drives RESET_B pins.
    def tap_points(nets, wanted=None, free=True):
        found = []
        for net in nets:
            loads = network.loads(net)
            if (free and len(loads) >= LOADS_MAX) or (wanted and not any(p == wanted for o, p in loads)):
                continue
            for member in network.users.get(net, []):
                if member[0] == "PIN" or member[0] in standard:
                    at = network.place(member)
                    if at:
                        found.append(at)
        return found

    # Where no net of the reset tree comes within the bound, the registers around have no reset, and a spare flop
    # that replaces one of them keeps its reset tied off, so such a group is listed but does not fail.
    reset_taps = {}
    reset_reach = {}
    for clock in CLOCKS:
        roots = Counter()
        for flop in flops:
            if flop in spares or domain[flop] != clock or not network.has_pin(flop, "RESET_B"):
                continue
            root, source = network.source(network.pin_net.get((flop, "RESET_B")))
            if root is not None and not (source and source[0] != "PIN" and TIE.match(network.master(source[0]))):
                roots[root] += 1
        if not roots:
            reset_taps[clock] = None
            continue
        root, count = roots.most_common(1)[0]
        tree = network.tree(root)
        reset_taps[clock] = tap_points(tree, "RESET_B")
        reset_reach[clock] = tap_points(tree, "RESET_B", free=False)
        print(f"{clock} reset tree: {len(tree)} nets from {root} ({count} of {sum(roots.values())} RESET_B pins "
              f"of its flops), {len(reset_taps[clock])} pins on nets with a free load")
    enable_taps = tap_points(sorted(enable_tree))
    print(f"{SCAN_ENABLE} tree: {len(enable_tree)} nets, {len(enable_taps)} pins on nets with a free load")

    far_reset = []
    no_reset = []
    far_enable = []
    reach = []
    for group, members in sorted(groups.items()):
        clocks = sorted({domain[m] for m in members if spares[m][1] == "flop" and domain[m] in CLOCKS})
        if not any(spares[m][1] == "flop" for m in members):
            continue
        # The free loads serve the group's flops, so they are measured from the flops' centre.
        middle = numpy.array([point(m) for m in members if spares[m][1] == "flop"]).mean(axis=0)
        enable_distance = float(nearest([middle], enable_taps)[0][0])
        reset_distance = 0.0
        for clock in clocks:
            taps = reset_taps.get(clock) or []
            value = float(nearest([middle], taps)[0][0])
            tree_near = reset_reach.get(clock) and float(nearest([middle], reset_reach[clock])[0][0]) <= bound
            if not tree_near:
                no_reset.append(f"{group} ({clock})")
                continue
            reset_distance = max(reset_distance, value)
            if value > bound:
                far_reset.append(f"{group} ({clock}) {value:.0f} um" if taps else f"{group} ({clock}) none")
        if enable_distance > bound:
            far_enable.append(f"{group} {enable_distance:.0f} um" if enable_taps else f"{group} none")
        reach.append((reset_distance, enable_distance))
    worst_reset = max((r[0] for r in reach), default=0.0)
    worst_enable = max((r[1] for r in reach), default=0.0)
    print(f"{len(reach)} flop groups, free reset load within {worst_reset:.1f} um of the {len(reach) - len(no_reset)} "
          f"with a reset tree within {bound:g} um, free {SCAN_ENABLE} load within {worst_enable:.1f} um of each "
          f"group's centre")
    if no_reset:
        print(f"no reset tree within {bound:g} um of {len(no_reset)} groups: {', '.join(no_reset)}")
    print()
    result.check("groups/reset_tap", not far_reset, f"{len(far_reset)} of {len(reach)} flop groups beyond "
                 f"{bound:g} um: {listing(far_reset)}" if far_reset else
                 f"{worst_reset:.1f} um at most, bound {bound:g}")
    result.check("groups/scan_enable_tap", not far_enable, f"{len(far_enable)} of {len(reach)} flop groups beyond "
                 f"{bound:g} um: {listing(far_enable)}" if far_enable else
                 f"{worst_enable:.1f} um at most, bound {bound:g}")

    print(f"spares: {result.passed} passed, {len(result.failed)} failed")
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
