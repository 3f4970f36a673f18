#!/usr/bin/env python3

import argparse
import math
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
SCAN_OUT_GATE = re.compile(r"^scan_out_gate_\d+$")   # the AND with test_mode ahead of each scan output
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


# Nearest and second-nearest target distance to each point.
def two_nearest(points, targets, chunk=4096):
    points = numpy.asarray(points, dtype=float).reshape(-1, 2)
    targets = numpy.asarray(targets, dtype=float).reshape(-1, 2)
    first = numpy.full(len(points), numpy.inf)
    second = numpy.full(len(points), numpy.inf)
    if not len(targets):
        return first, second
    step = max(1, chunk * 256 // len(targets))
    for start in range(0, len(points), step):
        block = points[start:start + step]
        matrix = (numpy.abs(block[:, None, 0] - targets[None, :, 0])
                  + numpy.abs(block[:, None, 1] - targets[None, :, 1]))
        if len(targets) > 1:
            matrix = numpy.partition(matrix, 1, axis=1)
            second[start:start + step] = matrix[:, 1]
        first[start:start + step] = matrix[:, 0]
    return first, second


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


# PIN ACCESS
# A change joins a spare pin through a Via1 onto it. Such a via stands at an access point: a place over the pin,
# on a track, halfway between tracks, at a shape's centre or flush with its edge, where the via's Metal1 pad lies
# inside the pin. A routed Metal1 or Metal2 shape of another net that covers the point leaves no legal via there.
# The pin's own net does not count, since a tie's wires go when a change takes the pin.
ACCESS_LAYERS = ("Metal1", "Metal2")
ACCESS_VIAS = ("Via1_XY", "Via1_YY", "Via1_XX", "Via1_YX")
ACCESS_BIN = 4.0                          # um, the grid on which routed shapes are matched to pins


def read_access_lef(paths):
    found = {"pins": defaultdict(dict), "vias": {}, "width": {}}
    for path in paths:
        macro = pin = via = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                head = words[0]
                if head == "MACRO":
                    macro, pin, layer = words[1], None, None
                elif macro:
                    if head == "PIN":
                        pin, layer = words[1], None
                    elif pin and head == "LAYER":
                        layer = words[1]
                    elif pin and head == "RECT" and layer == "Metal1":
                        found["pins"][macro].setdefault(pin, []).append(tuple(float(w) for w in words[1:5]))
                    elif head == "END" and len(words) > 1 and words[1] in (pin, macro):
                        macro = None if words[1] == macro else macro
                        pin = layer = None
                elif head.upper() == "VIA" and len(words) > 1:
                    via, layer = words[1], None
                    found["vias"][via] = defaultdict(list)
                elif via and head == "LAYER":
                    layer = words[1]
                elif via and head == "RECT" and layer:
                    found["vias"][via][layer].append(tuple(float(w) for w in words[1:5]))
                elif via and head == "END" and len(words) > 1 and words[1] == via:
                    via = layer = None
                elif head == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif layer and head == "WIDTH" and layer not in found["width"]:
                    found["width"][layer] = float(words[1])
    return found


# A LEF point of a cell placed with the given orientation and size, relative to its placed corner.
def oriented(point, orient, size):
    px, py = point
    width, height = size
    return {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
            "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px)}[orient]


def placed_rect(rect, at, orient, size):
    corners = [oriented((rect[0], rect[1]), orient, size), oriented((rect[2], rect[3]), orient, size)]
    return (at[0] + min(c[0] for c in corners), at[1] + min(c[1] for c in corners),
            at[0] + max(c[0] for c in corners), at[1] + max(c[1] for c in corners))


def track_values(tracks, low, high):
    start, count, step = tracks
    first = max(0, math.ceil((low - start) / step - 1e-9))
    last = min(count - 1, math.floor((high - start) / step + 1e-9))
    return [start + k * step for k in range(first, last + 1)]


# Places of a via's centre along one axis of a pin shape: on a track, halfway between tracks, at the shape's centre,
# and with the pad flush against either edge.
def via_places(tracks, low, high, pad_low, pad_high):
    places = track_values(tracks, low, high)
    half = tracks[2] / 2
    places += [p + half for p in track_values(tracks, low - half, high - half)]
    places += [(low + high) / 2, low - pad_low, high - pad_high]
    return [p for p in places if low - pad_low - 1e-9 <= p <= high - pad_high + 1e-9]


def inside_pin(pad, rects):
    return abs(union_area([intersect(pad, r) for r in rects]) - area(pad)) < 1e-9


def access_points(rects, tracks, vias):
    points = set()
    for rect in rects:
        for variant in ACCESS_VIAS:
            pad = vias[variant]["Metal1"][0]
            for x in via_places(tracks[("Metal2", "X")], rect[0], rect[2], pad[0], pad[2]):
                for y in via_places(tracks[("Metal1", "Y")], rect[1], rect[3], pad[1], pad[3]):
                    if inside_pin((x + pad[0], y + pad[1], x + pad[2], y + pad[3]), rects):
                        points.add((round(x, 4), round(y, 4)))
    return sorted(points)


# The routing tracks of each layer and direction: start, count and step in um. They stand ahead of the components.
def read_tracks(path):
    units = 1000.0
    tracks = {}
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "TRACKS":
                tracks[(words[words.index("LAYER") + 1], words[1])] = (
                    float(words[2]) / units, int(words[4]), float(words[6]) / units)
            elif words[0] == "COMPONENTS":
                break
    return tracks


# A via of the DEF's VIAS section, built from its rule's cut size, spacing, enclosures, rows and columns.
def via_array(statement, units):
    def values(key, count):
        index = statement.index(key)
        return [float(w) / units for w in statement[index + 1:index + 1 + count]]

    if "LAYERS" not in statement:
        return {}
    bottom, _, top = statement[statement.index("LAYERS") + 1:statement.index("LAYERS") + 4]
    size_x, size_y = values("CUTSIZE", 2)
    space_x, space_y = values("CUTSPACING", 2)
    bottom_x, bottom_y, top_x, top_y = values("ENCLOSURE", 4)
    rows, columns = [int(float(v) * units) for v in values("ROWCOL", 2)] if "ROWCOL" in statement else (1, 1)
    half_x = (columns * size_x + (columns - 1) * space_x) / 2
    half_y = (rows * size_y + (rows - 1) * space_y) / 2
    return {bottom: [(-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y)],
            top: [(-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y)]}


# Routed wire and via shapes on the access layers from the DEF's NETS and SPECIALNETS, in um, each with its net.
# Only shapes over a bin of the wanted set are kept. The count covers every signal net's shape, so that a DEF without
# signal routing shows as such.
def read_routing(path, lef, wanted):
    units = 1000.0
    widths = defaultdict(dict)
    def_vias = {}
    shapes = defaultdict(list)
    counted = Counter()

    def keep(net, layer, box):
        counted[section] += 1
        for bx in range(int(box[0] // ACCESS_BIN), int(box[2] // ACCESS_BIN) + 1):
            for by in range(int(box[1] // ACCESS_BIN), int(box[3] // ACCESS_BIN) + 1):
                if (bx, by) in wanted:
                    shapes[(bx, by)].append((net, box))

    def wiring(net, words, rule):
        layer = None
        width = 0.0
        last = None
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                layer = words[index + 1]
                index += 2
                width = widths[rule].get(layer, lef["width"].get(layer, 0.0))
                if index < len(words) and re.match(r"^\d+$", words[index]):
                    width = float(words[index]) / units
                    index += 1
                if index < len(words) and words[index] == "TAPER":
                    width = lef["width"].get(layer, 0.0)
                    index += 1
                last = None
            elif word == "+":
                index += 2
            elif word == "(":
                x = last[0] if words[index + 1] == "*" else float(words[index + 1]) / units
                y = last[1] if words[index + 2] == "*" else float(words[index + 2]) / units
                if last is not None and layer in ACCESS_LAYERS:
                    half = width / 2
                    keep(net, layer, (min(x, last[0]) - half, min(y, last[1]) - half,
                                      max(x, last[0]) + half, max(y, last[1]) + half))
                last = (x, y)
                index = words.index(")", index) + 1
            elif word == "RECT" and last is not None:
                offsets = [float(w) / units for w in words[index + 2:index + 6]]
                if layer in ACCESS_LAYERS:
                    keep(net, layer, (last[0] + offsets[0], last[1] + offsets[1], last[0] + offsets[2],
                                      last[1] + offsets[3]))
                index += 7
            elif word == "VIRTUAL":
                last = None
                index += 1
            else:
                via = lef["vias"].get(word) or def_vias.get(word)
                if via and last is not None:
                    for via_layer, rects in via.items():
                        if via_layer in ACCESS_LAYERS:
                            for r in rects:
                                keep(net, via_layer, (last[0] + r[0], last[1] + r[1], last[0] + r[2], last[1] + r[3]))
                index += 1

    section = None
    words = []
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if section is None:
                head = stripped.split()[:1]
                if head and head[0] == "UNITS":
                    units = float(stripped.split()[3])
                elif head and head[0] in ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS"):
                    section = head[0]
                continue
            if stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
                continue
            words.extend(stripped.replace("\\", "").replace(";", " ; ").split())
            if not words or words[-1] != ";":
                continue
            statement, words = words[:-1], []
            if len(statement) < 2 or statement[0] != "-":
                continue
            name = statement[1]
            if section == "VIAS":
                def_vias[name] = via_array(statement, units)
            elif section == "NONDEFAULTRULES":
                for index, word in enumerate(statement):
                    if word == "LAYER" and statement[index + 2] == "WIDTH":
                        widths[name][statement[index + 1]] = float(statement[index + 3]) / units
            else:
                rule = statement[statement.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in statement else None
                start = next((i for i, w in enumerate(statement) if w in ("ROUTED", "FIXED", "COVER")), None)
                if start is not None:
                    wiring(name, statement[start:], rule)
    return shapes, counted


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

    # PIN ACCESS
    # The pins that a change joins: a gate's inputs and its open output, a flop's tied inputs. A spare with one such
    # pin that no legal via can reach is listed, and the distances below are also given without such spares, for
    # information. The bound holds for every spare, as the spare plan states.
    joined = {}
    for name, (group, kind) in spares.items():
        if kind == "gate":
            joined[name] = network.pins(name, "INPUT") + network.pins(name, "OUTPUT")
        elif kind == "flop":
            joined[name] = list(FLOP_TIED_PINS)
    lef = read_access_lef(args.lef or kit_lefs())
    tracks = read_tracks(args.def_file)
    blocked = defaultdict(list)
    if ("Metal2", "X") not in tracks or ("Metal1", "Y") not in tracks or not all(v in lef["vias"] for v in ACCESS_VIAS):
        result.check("access/pins", False, "no Metal2 and Metal1 tracks in the DEF or no Via1 in the LEF, so pin "
                                           "access cannot be judged")
    else:
        access = {}
        for name, pins in joined.items():
            component = components[name]
            master = component["master"]
            at = (component["at"][0] / units, component["at"][1] / units)
            for pin in pins:
                rects = [placed_rect(r, at, component["orient"], macros[master]["size"])
                         for r in lef["pins"][master].get(pin, [])]
                access[(name, pin)] = access_points(rects, tracks, lef["vias"])
        wanted = {(int(x // ACCESS_BIN), int(y // ACCESS_BIN)) for points in access.values() for x, y in points}
        shapes, counted = read_routing(args.def_file, lef, wanted)

        def covered(own, x, y):
            return any(net != own and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                       for net, box in shapes.get((int(x // ACCESS_BIN), int(y // ACCESS_BIN)), []))

        for (name, pin), points in access.items():
            own = network.pin_net.get((name, pin))
            if all(covered(own, x, y) for x, y in points):
                blocked[name].append(pin)
        inputs_blocked = sum(1 for name, pins in blocked.items() for p in pins if p in network.pins(name, "INPUT")
                             or p in FLOP_TIED_PINS)
        print(f"pin access: {sum(len(p) for p in joined.values())} joined pins of {len(joined)} spares, "
              f"{sum(len(p) for p in access.values())} access points; signal shapes on {' and '.join(ACCESS_LAYERS)}: "
              f"{counted['NETS']}")
        print(f"spares with a pin that no via can reach: {len(blocked)} ({inputs_blocked} inputs and "
              f"{sum(len(p) for p in blocked.values()) - inputs_blocked} outputs)")
        stocked = Counter(components[n]["master"] for n in joined)
        print("by master: " + ", ".join(f"{master} {count} of {stocked[master]}" for master, count in
                                        sorted(Counter(components[n]["master"] for n in blocked).items())))
        for name in sorted(blocked):
            print(f"  {name:24} {components[name]['master']:18} {', '.join(blocked[name])}")
        print()
        if not counted["NETS"]:
            result.check("access/pins", False, "no routed wires in the DEF, so pin access cannot be judged")
    reachable = set(spares) - set(blocked)

    # DISTANCES
    # Every placed standard cell other than the spares, against each kind of spare; hclk flops against the spare
    # flops on hclk.
    logic = [n for n in standard if n not in spares and not TAP.match(components[n]["master"])]
    logic_points = numpy.array([((standard[n][0] + standard[n][2]) / 2, (standard[n][1] + standard[n][3]) / 2)
                                for n in logic]).reshape(-1, 2)

    def point(name):
        box = standard[name]
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    hclk_flops = [f for f in flops if f not in spares and domain[f] == "hclk"]
    hclk_points = numpy.array([point(f) for f in hclk_flops]).reshape(-1, 2)

    def distance_rows(allowed):
        targets = [("any_gate", "spare gate", [n for n, s in spares.items() if s[1] == "gate" and n in allowed])]
        for kind, master in sorted(by_master):
            if kind == "gate":
                targets.append((master, f"spare {master}", [n for n in by_master[(kind, master)] if n in allowed]))
        targets.append(("flop_clk", "spare flop on clk",
                        [f for f in spare_flops if domain[f] == "clk" and f in allowed]))
        rows = []
        for key, label, chosen in targets:
            distance, second = two_nearest(logic_points, [point(n) for n in chosen])
            rows.append((key, label, len(chosen), distance, second, logic))
        chosen = [f for f in spare_flops if domain[f] == "hclk" and f in allowed]
        distance, second = two_nearest(hclk_points, [point(n) for n in chosen])
        rows.append(("flop_hclk", "spare flop on hclk, hclk flops", len(chosen), distance, second, hclk_flops))
        return rows

    def print_rows(title, rows):
        print(f"{title:32} {'spares':>7} {'nearest':>8} {'second':>8}  farthest cell")
        for key, label, count, distance, second, sources in rows:
            worst = int(distance.argmax()) if len(distance) else -1
            value = float(distance[worst]) if worst >= 0 else 0.0
            value_second = float(second.max()) if len(second) else 0.0
            shown = f"{value_second:8.1f}" if math.isfinite(value_second) else f"{'none':>8}"
            print(f"{label:32} {count:7d} {value:8.1f} {shown}  {sources[worst] if worst >= 0 else '-'}")

    # The second-nearest spare is the one that a change takes when the nearest is used or cannot be reached.
    rows = distance_rows(set(spares))
    hclk_spares = [f for f in spare_flops if domain[f] == "hclk"]
    print_rows("distance to the spares, um", rows)
    if blocked:
        print()
        print_rows("only spares a via can reach, um", distance_rows(reachable))
    distance, _ = nearest(logic_points, [point(n) for n in hclk_spares])
    if len(distance):
        print(f"{'spare flop on hclk, all cells':32} {len(hclk_spares):7d} {float(distance.max()):8.1f}  "
              f"{logic[int(distance.argmax())]} (for information)")
    print()
    for key, label, count, distance, second, sources in rows:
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
    # A spare flop's Q may feed only the scan path: SCD pins and scan outputs, through repeaters and the scan-out
    # gates.
    def scan_path_only(net):
        for owner, pin in network.loads(net):
            if owner == "PIN":
                if not SCAN_OUT.match(pin):
                    return False
            elif network.is_repeater(owner) or (SCAN_OUT_GATE.match(owner) and pin == "A"):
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
