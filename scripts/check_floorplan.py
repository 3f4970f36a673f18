#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys
from collections import defaultdict

# TARGETS
# From the Pauillac-ISP specification, sections Floorplan, Power grid and Modes.
DIE = (0.0, 0.0, 2400.0, 1920.0)
CORE_INSET = 20.0
CHANNEL = 120.0
HALO = 10.0
GCELL = 7.2                               # global-route grid from the die origin; stack inner edges lie on it
TRACK_X = 0.48
INTERFACE_REACH = 50.0                    # capture registers from their SRAM's pin edge
SRAM_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
WEST_STACK = ["u_imem", "u_line0", "u_line1", "u_line2", "u_line3"]
EAST_STACK = ["u_dmem", "u_line4", "u_line5", "u_line6", "u_line7"]
STACK_SEQUENCE = ["S1", "channel", "S2", "S3", "channel", "S4", "S5"]
PINS_FACING = {"S1": "south", "S2": "north", "S3": "south", "S4": "north", "S5": "south"}
# DEF orientations that keep the macro's pin edge (its bottom edge in the LEF) at the south or the north.
ORIENT_FACING = {"N": "south", "FN": "south", "S": "north", "FS": "north"}
UTILIZATION_MAX = 0.70                    # 62% at the start, and the buffers of design repair
REGION_UTILIZATION_MAX = 0.80             # the tree and hold buffers add about 3 points after placement
# The spare cells come on top of the logic, at their planned share of each region: under a point over the core and
# under two in each region.
SPARE_UTILIZATION_MAX = 0.71
SPARE_REGION_UTILIZATION_MAX = 0.82
SPARE = re.compile(r"^spare_[a-z]+[0-9]*_[0-9]+$")
PIN_LAYER = {"left": "Metal3", "right": "Metal3", "top": "Metal4", "bottom": "Metal4"}
TOP_LAYER = "TopMetal1"
SUPPLY_PIN_LAYER = "TopMetal1"
CHAINS_CLK = 16
CHAINS_HCLK = 1
CHAIN_SPREAD_MAX = 2                      # flops between the longest and shortest clk chain
SCAN_ENABLE = "scan_en"
FANOUT_MAX = 8
PLAIN_FLOP = re.compile(r"^sg13g2_dfrbpq?_\d$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap)")

# Ports by edge, and the stretch of that edge they must lie in.
PORT_EDGES = [
    (re.compile(r"^s_axis_"), "left", "south band"),
    (re.compile(r"^m_axis_"), "right", "south band"),
    (re.compile(r"^(ahb_|irq$|hclk$|hresetn$)"), "top", "spine"),
    (re.compile(r"^(clk|rst_n|test_mode|scan_en|scan_in|scan_out)(\[|$)"), "bottom", "spine"),
]

# SETTINGS THE FLOW MUST HOLD
SETTINGS = {
    "die_area": "0 0 2400 1920",
    "core_inset": "20",
    "channel_height": "120",
    "macro_halo": "10",
    "sram_master": SRAM_MASTER,
    "pin_layer_horizontal": "Metal3",
    "pin_layer_vertical": "Metal4",
    "pin_strap_layer": SUPPLY_PIN_LAYER,
    "scan_chains_clk": str(CHAINS_CLK),
    "scan_chains_hclk": str(CHAINS_HCLK),
    "scan_enable_port": SCAN_ENABLE,
}


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = []

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
            print(f"pass  {name}" + (f": {detail}" if detail else ""))
        else:
            self.failed.append(name)
            print(f"FAIL  {name}" + (f": {detail}" if detail else ""))


# LEF
def read_lef(paths):
    macros = {}
    layers = []
    sites = {}
    for path in paths:
        name = None
        pin = None
        site = None
        properties = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
                    properties = words[0] != "END"
                    continue
                if properties:
                    continue
                if words[0] == "SITE" and name is None:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "LAYER" and name is None and len(words) == 2:
                    layer = words[1]
                    continue
                if words[0] == "TYPE" and name is None and "ROUTING" in words[1]:
                    if layer not in layers:
                        layers.append(layer)
                elif words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif name and words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = "INOUT"
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros, layers, sites


# DEF
def statements(path):
    words = []
    with open(path) as def_file:
        for line in def_file:
            if line.lstrip().startswith("#"):
                continue
            if re.match(r"^\s*END\s+\w+\s*$", line):
                if words:
                    yield words
                yield line.split()
                words = []
                continue
            for word in line.replace("\\", "").split():
                if word == ";":
                    yield words
                    words = []
                elif word.endswith(";") and not word.startswith("("):
                    words.append(word[:-1])
                    yield words
                    words = []
                else:
                    words.append(word)


def read_def(path):
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {},
              "nets": {}, "special_layers": set(), "track_layers": set()}
    section = None
    for words in statements(path):
        if not words:
            continue
        head = words[0]
        if section is None:
            if head == "UNITS":
                design["units"] = float(words[3])
            elif head == "DIEAREA":
                numbers = [float(w) for w in words if re.match(r"^-?\d+(\.\d+)?$", w)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                design["rows"].append((words[2], float(words[3]), float(words[4]),
                                       int(words[7]), int(words[9]), float(words[11])))
            elif head == "TRACKS":
                design["track_layers"].add(words[words.index("LAYER") + 1])
            elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = head
            continue
        if head == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if head != "-":
            continue
        if section == "COMPONENTS":
            component = {"master": words[2], "status": None, "at": None, "orient": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER", "UNPLACED") and words[index - 1] == "+":
                    component["status"] = word
                    if word != "UNPLACED":
                        component["at"] = (float(words[index + 2]), float(words[index + 3]))
                        component["orient"] = words[index + 5]
            design["components"][words[1]] = component
        elif section == "PINS":
            pin = {"net": None, "use": "SIGNAL", "layer": None, "rect": None, "at": None, "special": False}
            for index, word in enumerate(words):
                following = words[index + 1] if index + 1 < len(words) else ""
                if word == "NET":
                    pin["net"] = following
                elif word == "USE":
                    pin["use"] = following
                elif word == "SPECIAL":
                    pin["special"] = True
                elif word == "LAYER" and pin["layer"] is None:
                    pin["layer"] = following
                    pin["rect"] = tuple(float(words[index + k]) for k in (3, 4, 7, 8))
                elif word in ("PLACED", "FIXED") and pin["at"] is None:
                    pin["at"] = (float(words[index + 2]), float(words[index + 3]))
            design["pins"].setdefault(words[1], []).append(pin)
        elif section == "NETS":
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            design["nets"][words[1]] = connections
        elif section == "SPECIALNETS":
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                    design["special_layers"].add(words[index + 1])
    return design


def read_settings(path):
    values = {}
    with open(path) as settings:
        for line in settings:
            match = re.match(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}").strip()
    return values


# GEOMETRY
def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def intersect(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def union_area(boxes):
    boxes = [b for b in boxes if area(b) > 0]
    xs = sorted({x for b in boxes for x in (b[0], b[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0.0, -math.inf
        for low, high in spans:
            if high > top:
                covered += high - max(low, top)
                top = high
        total += covered * (right - left)
    return total


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=os.path.join(project, "flow", "settings.tcl"))
    parser.add_argument("--lef", action="append", default=None)
    parser.add_argument("--pending", default=os.path.join(project, "signoff", "pending"))
    args = parser.parse_args()
    lefs = args.lef or [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
                        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
                        os.path.join(kit, "sg13g2_sram", "lef", SRAM_MASTER + ".lef")]

    result = Checker()
    macros, layers, sites = read_lef(lefs)
    design = read_def(args.def_file)
    settings = read_settings(args.settings)
    units = design["units"]
    components = design["components"]

    def um(value):
        return value / units

    # FLOW SETTINGS
    for name, target in SETTINGS.items():
        value = " ".join(settings.get(name, "").split())
        result.check(f"settings/{name}", value == target, f"{value or 'missing'}, target {target}")
    signal_layers = settings.get("signal_layers", "")
    low, _, high = signal_layers.partition("-")
    result.check("settings/signal_layers", high == TOP_LAYER and low in layers
                 and layers.index(low) <= layers.index(high),
                 f"{signal_layers or 'missing'}, top layer {TOP_LAYER}")

    # OUTLINE
    die = tuple(um(v) for v in design["die"]) if design["die"] else (0, 0, 0, 0)
    result.check("outline/die", all(abs(a - b) < 0.001 for a, b in zip(die, DIE)),
                 f"{die}, target {DIE}")
    core = (DIE[0] + CORE_INSET, DIE[1] + CORE_INSET, DIE[2] - CORE_INSET, DIE[3] - CORE_INSET)
    row_boxes = []
    row_height = 0.0
    for site, x, y, count_x, _, step_x in design["rows"]:
        row_height = sites.get(site, (0.0, 0.0))[1]
        row_boxes.append((um(x), um(y), um(x) + um(step_x) * count_x, um(y) + row_height))
    rows_box = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
                max(b[2] for b in row_boxes), max(b[3] for b in row_boxes)) if row_boxes else (0, 0, 0, 0)
    rows_inside = (rows_box[0] >= core[0] - 0.001 and rows_box[1] >= core[1] - 0.001
                   and rows_box[2] <= core[2] + 0.001 and rows_box[3] <= core[3] + 0.001)
    rows_fill = (rows_box[0] - core[0] < 0.48 and rows_box[1] - core[1] < row_height
                 and core[2] - rows_box[2] < 0.48 and core[3] - rows_box[3] < max(row_height, 0.01))
    result.check("outline/core", bool(row_boxes) and rows_inside and rows_fill,
                 f"rows span {tuple(round(v, 3) for v in rows_box)}, core {core}")
    # The rows snap to the site grid, so macros and regions are held to the rows from here on.
    core = rows_box

    # MACROS
    def placed_box(component):
        width, height = macros.get(component["master"], {"size": (0.0, 0.0)})["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = (um(v) for v in component["at"])
        return (x, y, x + width, y + height)

    srams = {name: c for name, c in components.items() if c["master"] == SRAM_MASTER}
    macro_width, macro_height = macros[SRAM_MASTER]["size"]
    slot_top = {}
    y = core[3]
    for item in STACK_SEQUENCE:
        if item == "channel":
            y -= CHANNEL
        else:
            slot_top[item] = y
            y -= macro_height
    stack_bottom = y
    result.check("macros/count", len(srams) == 10, f"{len(srams)} instances of {SRAM_MASTER}")
    shift = None
    west_x = math.floor((math.ceil((core[0] + macro_width) / GCELL - 1e-9) * GCELL - macro_width) / TRACK_X + 1e-9) * TRACK_X
    east_x = math.floor((core[2] - macro_width) / GCELL + 1e-9) * GCELL
    for stack, x_target in ((WEST_STACK, west_x), (EAST_STACK, east_x)):
        for slot, instance in zip([s for s in STACK_SEQUENCE if s != "channel"], stack):
            found = [n for n in srams if re.search(rf"(^|[/.]){instance}([/.]|$)", n)]
            if len(found) != 1:
                result.check(f"macros/{instance}", False, f"{len(found)} SRAM instances match")
                continue
            component = srams[found[0]]
            if component["at"] is None:
                result.check(f"macros/{instance}", False, "not placed")
                continue
            box = placed_box(component)
            if shift is None:
                shift = slot_top[slot] - box[3]
            facing = ORIENT_FACING.get(component["orient"], "sideways")
            problems = []
            if component["status"] != "FIXED":
                problems.append(f"status {component['status']}")
            if abs(box[0] - x_target) > 0.005:
                problems.append(f"x {box[0]:.3f}, target {x_target:.3f}")
            if abs(box[3] - (slot_top[slot] - shift)) > 0.005 or abs(shift) > 0.005:
                problems.append(f"top {box[3]:.3f}, target {slot_top[slot]:.3f}")
            if facing != PINS_FACING[slot]:
                problems.append(f"pins face {facing} ({component['orient']}), target {PINS_FACING[slot]}")
            result.check(f"macros/{instance}", not problems,
                         "; ".join(problems) or f"{slot} at ({box[0]:.2f}, {box[1]:.2f}) {component['orient']}")
    stack_bottom -= shift or 0.0

    # KEEP-OUTS
    macro_boxes = [placed_box(c) for c in srams.values() if c["at"]]
    keepouts = [grow(b, HALO) for b in macro_boxes]
    cells = {name: c for name, c in components.items()
             if macros.get(c["master"], {}).get("class") == "CORE" and not NOT_LOGIC.match(c["master"])}
    unplaced = [n for n, c in cells.items() if c["at"] is None]
    result.check("placement/placed", not unplaced, f"{len(unplaced)} unplaced cells" if unplaced else
                 f"{len(cells)} cells placed")
    intruders = []
    cell_boxes = {}
    for name, component in cells.items():
        if component["at"] is None:
            continue
        box = placed_box(component)
        cell_boxes[name] = box
        if any(area(intersect(box, k)) > 1e-6 for k in keepouts):
            intruders.append(name)
    result.check("keepouts/halo", not intruders,
                 f"{len(intruders)} cells within {HALO} um of an SRAM" + (f", first {intruders[0]}" if intruders else ""))

    # UTILIZATION
    # The logic is held to the caps without the spare cells, and the layout to the caps with them.
    def utilization(region, spares=False):
        blocked = union_area([intersect(k, region) for k in keepouts])
        free = area(region) - blocked
        used = 0.0
        for name, box in cell_boxes.items():
            if SPARE.match(name) and not spares:
                continue
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            if region[0] <= centre[0] < region[2] and region[1] <= centre[1] < region[3]:
                used += area(box)
        return used, free

    used, free = utilization(core)
    overall = used / free if free else 0.0
    result.check("utilization/core", overall <= UTILIZATION_MAX,
                 f"{overall:.1%} ({used / 1e6:.3f} mm2 of cells over {free / 1e6:.3f} mm2, spares aside), "
                 f"limit {UTILIZATION_MAX:.0%}")
    used, free = utilization(core, spares=True)
    overall = used / free if free else 0.0
    result.check("utilization/core_with_spares", overall <= SPARE_UTILIZATION_MAX,
                 f"{overall:.1%} ({used / 1e6:.3f} mm2 of cells), limit {SPARE_UTILIZATION_MAX:.0%}")

    spine = (west_x + macro_width, east_x)
    channel_tops = [slot_top["S1"] - macro_height - (shift or 0.0), slot_top["S3"] - macro_height - (shift or 0.0)]
    spine_split = channel_tops[1]
    regions = [
        ("spine north", [(spine[0], spine_split, spine[1], core[3])], 0.78),
        ("spine south and south band", [(spine[0], stack_bottom, spine[1], spine_split),
                                        (core[0], core[1], core[2], stack_bottom)], 0.72),
        ("channels", [(x0, top - CHANNEL, x1, top) for top in channel_tops
                      for x0, x1 in ((west_x, west_x + macro_width), (east_x, east_x + macro_width))], 0.31),
    ]
    print(f"{'region':30} {'cells mm2':>10} {'free mm2':>10} {'util':>7} {'plan':>6} {'spares':>8}")
    for name, boxes, plan in regions:
        used = sum(utilization(b)[0] for b in boxes)
        free = sum(utilization(b)[1] for b in boxes)
        with_spares = sum(utilization(b, spares=True)[0] for b in boxes)
        value = used / free if free else 0.0
        total = with_spares / free if free else 0.0
        print(f"{name:30} {used / 1e6:10.3f} {free / 1e6:10.3f} {value:7.1%} {plan:6.0%} {total:8.1%}")
        result.check(f"utilization/{name.replace(' ', '_')}", value <= REGION_UTILIZATION_MAX,
                     f"{value:.1%} spares aside, limit {REGION_UTILIZATION_MAX:.0%}")
        result.check(f"utilization/{name.replace(' ', '_')}_with_spares", total <= SPARE_REGION_UTILIZATION_MAX,
                     f"{total:.1%}, limit {SPARE_REGION_UTILIZATION_MAX:.0%}")

    # PINS
    spans = {"south band": (core[1], stack_bottom - HALO), "spine": (spine[0] + HALO, spine[1] - HALO)}
    wrong = []
    supply_wrong = []
    for port, shapes in design["pins"].items():
        pin = shapes[0]
        if pin["use"] in ("POWER", "GROUND"):
            for shape in shapes:
                if shape["layer"] != SUPPLY_PIN_LAYER:
                    supply_wrong.append(f"{port} on {shape['layer']}")
            continue
        rule = next((r for r in PORT_EDGES if r[0].match(port)), None)
        if rule is None:
            wrong.append(f"{port} has no edge")
            continue
        _, edge, stretch = rule
        if pin["at"] is None:
            wrong.append(f"{port} not placed")
            continue
        x, y = (um(v) for v in pin["at"])
        box = tuple(um(v) for v in pin["rect"]) if pin["rect"] else (0.0, 0.0, 0.0, 0.0)
        box = (x + box[0], y + box[1], x + box[2], y + box[3])
        actual = ("left" if abs(box[0] - die[0]) < 0.01 else "right" if abs(box[2] - die[2]) < 0.01 else
                  "bottom" if abs(box[1] - die[1]) < 0.01 else "top" if abs(box[3] - die[3]) < 0.01 else "inside")
        along = y if edge in ("left", "right") else x
        low, high = spans[stretch]
        if actual != edge:
            wrong.append(f"{port} on {actual}, target {edge}")
        elif not low <= along <= high:
            wrong.append(f"{port} at {along:.1f} on {edge}, target {stretch} {low:.0f} to {high:.0f}")
        elif pin["layer"] != PIN_LAYER[edge]:
            wrong.append(f"{port} on {pin['layer']}, target {PIN_LAYER[edge]}")
    result.check("pins/sides", not wrong, f"{len(wrong)} misplaced: " + ", ".join(wrong[:5]) if wrong else
                 f"{len(design['pins'])} ports on their edges")
    result.check("pins/supply", not supply_wrong and any(p[0]["use"] in ("POWER", "GROUND")
                                                       for p in design["pins"].values()),
                 ", ".join(supply_wrong[:5]) or f"supply pins on {SUPPLY_PIN_LAYER}")

    # ROUTING LAYERS
    above = layers[layers.index(TOP_LAYER) + 1:] if TOP_LAYER in layers else []
    drawn_above = sorted((design["special_layers"] | design["track_layers"]
                          | {s["layer"] for p in design["pins"].values() for s in p}) & set(above))
    result.check("layers/top", not drawn_above,
                 f"tracks or shapes on {', '.join(drawn_above)}" if drawn_above else f"nothing above {TOP_LAYER}")

    # SCAN
    pin_net = {}
    net_users = defaultdict(list)
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net
            net_users[net].append((owner, pin))

    def direction(owner, pin):
        if owner == "PIN":
            return "PORT"
        return macros.get(components[owner]["master"], {}).get("pins", {}).get(pin, "INOUT")

    def master(owner):
        return components[owner]["master"] if owner in components else ""

    def loads(net, seen=None):
        seen = seen if seen is not None else set()
        found = []
        if net in seen:
            return found
        seen.add(net)
        for owner, pin in net_users.get(net, []):
            kind = direction(owner, pin)
            if owner == "PIN":
                found.append((owner, pin))
            elif kind == "INPUT" and (BUFFER.match(master(owner)) or INVERTER.match(master(owner))):
                outputs = [p for p, d in macros[master(owner)]["pins"].items() if d == "OUTPUT"]
                for out in outputs:
                    if (owner, out) in pin_net:
                        found += loads(pin_net[(owner, out)], seen)
            elif kind == "INPUT":
                found.append((owner, pin))
        return found

    driver_cache = {}

    def driver(net):
        if net not in driver_cache:
            driver_cache[net] = trace_driver(net)
        return driver_cache[net]

    def trace_driver(net):
        for _ in range(64):
            users = net_users.get(net, [])
            port = [p for o, p in users if o == "PIN" and design["pins"].get(p, [{}])[0].get("net") == net]
            outputs = [(o, p) for o, p in users if o != "PIN" and direction(o, p) == "OUTPUT"]
            if not outputs:
                return ("PIN", port[0]) if port else None
            owner, pin = outputs[0]
            if BUFFER.match(master(owner)) or INVERTER.match(master(owner)):
                inputs = [p for p, d in macros[master(owner)]["pins"].items() if d == "INPUT"]
                net = pin_net.get((owner, inputs[0])) if inputs else None
                if net is None:
                    return None
                continue
            return (owner, pin)
        return None

    def clock_domain(owner):
        net = pin_net.get((owner, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            if CLOCK_GATE.match(master(source[0])):
                net = pin_net.get((source[0], "CLK"))
                continue
            return None
        return None

    flops = [n for n, c in components.items() if SCAN_FLOP.match(c["master"])]
    plain = [n for n, c in components.items() if PLAIN_FLOP.match(c["master"])]
    result.check("scan/swapped", flops and not plain,
                 f"{len(flops)} scan flops, {len(plain)} plain flops" + (f", first {plain[0]}" if plain else ""))
    domain = {f: clock_domain(f) for f in flops}

    enable_loads = [l for l in net_users.get(design["pins"].get(SCAN_ENABLE, [{}])[0].get("net"), [])
                    if l[0] != "PIN"]
    unreached = [f for f in flops if not any(o == "PIN" and p == SCAN_ENABLE
                                             for o, p in [driver(pin_net.get((f, "SCE"), "")) or ("", "")])]
    result.check("scan/enable", not unreached and len(enable_loads) <= FANOUT_MAX,
                 f"{SCAN_ENABLE} drives {len(enable_loads)} pins directly, {len(unreached)} flops not on it")

    chains = {}
    chain_problems = []
    test_mode_net = design["pins"].get("test_mode", [{}])[0].get("net")
    test_mode_loads = set(loads(test_mode_net)) if test_mode_net else set()
    for chain in range(CHAINS_CLK + CHAINS_HCLK):
        scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        net = design["pins"].get(scan_in, [{}])[0].get("net")
        order = []
        ended = False
        for _ in range(len(flops) + 1):
            if net is None:
                break
            reached = loads(net)
            targets = [o for o, p in reached if o != "PIN" and p == "SCD"]
            if any(o == "PIN" and p == scan_out for o, p in reached):
                ended = True
            # The chain may reach its port through an AND with test_mode, which holds the port low in operation.
            for gate, pin in reached:
                gate_out = pin_net.get((gate, "X")) if gate != "PIN" and pin == "A" else None
                if gate_out is None or (gate, "B") not in test_mode_loads:
                    continue
                if any(o == "PIN" and p == scan_out for o, p in loads(gate_out)):
                    ended = True
            if len(targets) != 1 or targets[0] in order:
                if len(targets) > 1:
                    chain_problems.append(f"chain {chain} forks after {len(order)} flops")
                break
            order.append(targets[0])
            net = pin_net.get((targets[0], "Q"))
            ended = False
        if not ended:
            chain_problems.append(f"chain {chain} does not reach {scan_out}")
        chains[chain] = order

    on_chain = defaultdict(list)
    for chain, order in chains.items():
        for flop in order:
            on_chain[flop].append(chain)
    off_chain = [f for f in flops if len(on_chain[f]) != 1]
    result.check("scan/chains", not chain_problems and not off_chain,
                 "; ".join(chain_problems[:4]) + (f"; {len(off_chain)} flops not on exactly one chain"
                                                  if off_chain else "")
                 if chain_problems or off_chain else f"{len(chains)} chains hold all {len(flops)} flops")

    mixed = []
    for chain, order in chains.items():
        target = "clk" if chain < CHAINS_CLK else "hclk"
        others = [f for f in order if domain[f] != target]
        if others:
            mixed.append(f"chain {chain}: {len(others)} flops not on {target}, first {others[0]}")
    result.check("scan/clocks", not mixed, "; ".join(mixed[:4]) or "chains 0 to 15 on clk, chain 16 on hclk")

    lengths = [len(chains[c]) for c in range(CHAINS_CLK)]
    spread = max(lengths) - min(lengths) if lengths else 0
    result.check("scan/balance", lengths and spread <= CHAIN_SPREAD_MAX,
                 f"clk chains {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                 f"hclk chain {len(chains.get(CHAINS_CLK, []))}")

    # A synchronizer's first stage drives only the D pin of the next flop on its own clock, and its own D does
    # not come from a flop on that clock. Its chain must go on to that flop.
    successor = {}
    last = set()
    for chain, order in chains.items():
        for here, there in zip(order, order[1:]):
            successor[here] = there
        if order:
            last.add(order[-1])
    scan_outputs = {f"scan_out[{c}]" for c in chains}
    bad_ends = []
    for flop in flops:
        q_net = pin_net.get((flop, "Q"))
        if q_net is None:
            continue
        functional = [(o, p) for o, p in loads(q_net) if p != "SCD" and not (o == "PIN" and p in scan_outputs)]
        if len(functional) != 1 or functional[0][0] == "PIN" or functional[0][1] != "D":
            continue
        second = functional[0][0]
        if domain.get(second) != domain[flop]:
            continue
        source = driver(pin_net.get((flop, "D"), "")) if pin_net.get((flop, "D")) else None
        if source and source[0] in domain and domain[source[0]] == domain[flop]:
            continue
        if flop in last:
            bad_ends.append(f"a chain ends on {flop}")
        elif successor.get(flop) != second:
            bad_ends.append(f"{flop} is followed by {successor.get(flop)}, not {second}")
    result.check("scan/synchronizers", not bad_ends, "; ".join(bad_ends[:4]) or
                 "every first stage is followed by its second stage")

    # SRAM INTERFACE
    far = []
    captures = 0
    for name, component in srams.items():
        box = placed_box(component)
        edge = box[1] if ORIENT_FACING.get(component["orient"]) == "south" else box[3]
        for pin in [p for p in macros[SRAM_MASTER]["pins"] if p.startswith("A_DOUT")]:
            for owner, load in loads(pin_net.get((name, pin), "")) if pin_net.get((name, pin)) else []:
                if owner not in cell_boxes or load != "D" or not SCAN_FLOP.match(master(owner)):
                    continue
                captures += 1
                flop = cell_boxes[owner]
                distance = max(edge - flop[3], flop[1] - edge, 0.0)
                if distance > INTERFACE_REACH:
                    far.append(f"{owner} {distance:.0f} um from {name}")
    result.check("interface/capture", captures and not far,
                 f"{len(far)} of {captures} capture registers beyond {INTERFACE_REACH:.0f} um"
                 + (f", first {far[0]}" if far else ""))

    # PENDING
    # A miss listed in the pending file as check_floorplan/NAME is open, not failed. A listed item that passes must
    # leave the list, so its row fails.
    listed = set()
    if os.path.exists(args.pending):
        with open(args.pending) as pending:
            for line in pending:
                key = line.split()[0] if line.split() else ""
                if key.startswith("check_floorplan/"):
                    listed.add(key.split("/", 1)[1])
    open_items = [name for name in result.failed if name in listed]
    failed = [name for name in result.failed if name not in listed]
    for name in sorted(listed - set(result.failed)):
        failed.append(f"pending/{name}")
        print(f"FAIL  pending/{name}: listed as pending but passes")
    for name in open_items:
        print(f"open  {name}: listed in {args.pending}")
    print(f"floorplan: {result.passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
