#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

TOP = "pauillac_isp"
CORNERS = ("slow", "fast")
MODES = ("func", "shift")

# PLANNED PINS
PORT_EDGES = [
    (re.compile(r"^s_axis_"), "west"),
    (re.compile(r"^m_axis_"), "east"),
    (re.compile(r"^(ahb_|irq$|hclk$|hresetn$)"), "north"),
    (re.compile(r"^(clk|rst_n|test_mode|scan_en|scan_in|scan_out)(\[|$)"), "south"),
]
EDGE_LAYER = {"west": "Metal3", "east": "Metal3", "north": "Metal4", "south": "Metal4"}
SUPPLY_LAYER = "TopMetal1"
COVERED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
CHIP_LAYERS = ("TopVia2", "TopMetal2")
# Inputs held low in the functional mode, so the wrapper ties them.
HELD_LOW = ("test_mode", "scan_en")

# STANDALONE SDC
PORT_SLACK_TOLERANCE_NS = 0.001
HELPER_WORDS = re.compile(r"^source\s|\b(at_mean_arrival|mean_clock_arrival)\b|-reference_pin|sdc\.tcl")
PLAIN_DELAY = re.compile(r"^set_(input|output)_delay -clock \w+ -(max|min) -?\d+(\.\d+)? \S")
ARRIVAL_NOTE = re.compile(r"^#\s*(\w+) (-?[0-9.]+) ns late, (-?[0-9.]+) ns early")


class Results:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def check(self, name, passed, text):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")
        if not passed:
            self.failed += 1

    def note(self, text):
        self.lines.append(f"      {text}")


# READERS
def read_lef(path):
    macro = {"size": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            head = words[0]
            if head == "SIZE" and macro["size"] is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif head == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif head == "OBS":
                in_obstruction = True
                pin = None
            elif head == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif head == "USE" and pin is not None:
                pin["use"] = words[1]
            elif head == "LAYER":
                layer = words[1]
            elif head == "RECT":
                values = words[3:7] if words[1] == "MASK" else words[1:5]
                box = tuple(float(value) for value in values)
                if in_obstruction:
                    macro["obstructions"].setdefault(layer, []).append(box)
                elif pin is not None:
                    pin["shapes"].append((layer, box))
            elif head == "END" and len(words) > 1:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif words[1] == TOP:
                    in_obstruction = False
    if macro["size"] is None:
        raise ValueError(f"{path}: no SIZE line")
    return macro


def read_liberty(path):
    pins = {}
    area = None
    clock_pins = set()
    latency = {}
    with open(path) as liberty:
        text = liberty.read()
    match = re.search(r"\barea\s*:\s*([0-9.]+)", text)
    if match:
        area = float(match.group(1))
    for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{(.*?)(?=^\s*(?:pin|bus)\(|\Z)', text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        capacitance = re.search(r"\bcapacitance\s*:\s*([0-9.]+)", body)
        related = re.findall(r'related_pin\s*:\s*"([^"]+)"', body)
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "capacitance": float(capacitance.group(1)) if capacitance else None,
            "related": sorted(set(related) - {name}),
        }
        if re.search(r"\bclock\s*:\s*true", body):
            clock_pins.add(name)
            # Insertion delay at the sharpest input slew, the mean of the early and late tree paths.
            paths = {}
            for kind in ("min", "max"):
                tree = re.search(kind + r"_clock_tree_path;.*?cell_rise\([^)]*\)\s*\{\s*values\(\"([0-9.]+)", body, re.S)
                if tree:
                    paths[kind] = float(tree.group(1))
            if len(paths) == 2:
                latency[name] = (paths["min"] + paths["max"]) / 2.0
    return {"pins": pins, "area": area, "clocks": clock_pins, "latency": latency}


def read_netlist_ports(path):
    ports = {}
    with open(path) as netlist:
        in_top = False
        for line in netlist:
            text = line.strip()
            if text.startswith("module "):
                in_top = text.split()[1].split("(")[0] == TOP
            elif in_top and text.startswith("endmodule"):
                break
            elif in_top:
                match = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text)
                if not match:
                    continue
                direction, high, low, names = match.groups()
                for name in names.split(","):
                    name = name.strip()
                    if high is None:
                        ports[name] = direction
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            ports[f"{name}[{bit}]"] = direction
    return ports


def read_clocks(sdc_path):
    clocks = {}
    with open(sdc_path) as sdc:
        for line in sdc:
            match = re.match(r"\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports\s+(\S+)\]", line)
            if match:
                clocks[match.group(1)] = {"period": match.group(2), "port": match.group(3), "uncertainty": {}}
            match = re.match(r"\s*set_clock_uncertainty\s+-(setup|hold)\s+(\S+)\s+\[get_clocks\s+(\S+)\]", line)
            if match and match.group(3) in clocks:
                clocks[match.group(3)]["uncertainty"][match.group(1)] = match.group(2)
    return clocks


# ABSTRACT CHECKS
def union_area(boxes, frame):
    xs = sorted({min(max(value, frame[0]), frame[2]) for box in boxes for value in (box[0], box[2])})
    covered = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        length = 0.0
        top = frame[1]
        for bottom, upper in spans:
            bottom, upper = max(bottom, top), min(upper, frame[3])
            if upper > bottom:
                length += upper - bottom
                top = upper
        covered += length * (right - left)
    return covered


def pin_edges(shapes, width, height, tolerance=0.005):
    edges = set()
    for _, (x1, y1, x2, y2) in shapes:
        if x1 <= tolerance:
            edges.add("west")
        if x2 >= width - tolerance:
            edges.add("east")
        if y1 <= tolerance:
            edges.add("south")
        if y2 >= height - tolerance:
            edges.add("north")
    return edges


def check_abstract(results, macro):
    width, height = macro["size"]
    results.note(f"LEF size {width:g} x {height:g} um, {len(macro['pins'])} pins")

    wrong = []
    unplanned = []
    signal_pins = 0
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signal_pins += 1
        planned = next((edge for pattern, edge in PORT_EDGES if pattern.search(name)), None)
        if planned is None:
            unplanned.append(name)
            continue
        edges = pin_edges(pin["shapes"], width, height)
        layers = {layer for layer, _ in pin["shapes"]}
        if edges != {planned} or layers != {EDGE_LAYER[planned]}:
            wrong.append(f"{name} on {'/'.join(sorted(edges)) or 'no edge'} {'/'.join(sorted(layers))}, "
                         f"planned {planned} {EDGE_LAYER[planned]}")
    results.check("lef/pins", not wrong and not unplanned and signal_pins > 0,
                  f"{signal_pins - len(wrong) - len(unplanned)} of {signal_pins} signal pins on their planned "
                  f"edge and layer" + "".join(f"; {text}" for text in (wrong + unplanned)[:8]))

    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(net)
        layers = {layer for layer, _ in pin["shapes"]} if pin else set()
        results.check(f"lef/supply/{net}", bool(pin) and pin["use"] == use and layers == {SUPPLY_LAYER},
                      f"{len(pin['shapes']) if pin else 0} shapes on {'/'.join(sorted(layers)) or 'nothing'}, "
                      f"planned {SUPPLY_LAYER}")

    frame = (0.0, 0.0, width, height)
    for layer in COVERED_LAYERS:
        covered = union_area(macro["obstructions"].get(layer, []), frame) / (width * height)
        results.check(f"lef/obstruction/{layer}", covered >= 0.999, f"{100.0 * covered:.2f}% of the block covered")

    chip_shapes = [f"OBS {layer}" for layer in macro["obstructions"] if layer in CHIP_LAYERS]
    chip_shapes += [f"{name} {layer}" for name, pin in macro["pins"].items()
                    for layer, _ in pin["shapes"] if layer in CHIP_LAYERS]
    results.check("lef/chip_layers", not chip_shapes,
                  "nothing on TopVia2 or TopMetal2" if not chip_shapes else "; ".join(chip_shapes[:8]))


def check_agreement(results, macro, liberties, netlist_ports):
    lef_pins = {name: pin["direction"] for name, pin in macro["pins"].items()
                if pin["use"] not in ("POWER", "GROUND")}
    views = {"netlist": netlist_ports}
    for corner, liberty in liberties.items():
        views[f"liberty {corner}"] = {name: pin["direction"] for name, pin in liberty["pins"].items()}
    for view, pins in views.items():
        missing = sorted(set(lef_pins) - set(pins))
        extra = sorted(set(pins) - set(lef_pins))
        turned = sorted(name for name in set(lef_pins) & set(pins)
                        if (lef_pins[name] or "").lower() != (pins[name] or "").lower())
        problems = [f"not in {view}: {', '.join(missing[:6])}"] if missing else []
        problems += [f"not in the LEF: {', '.join(extra[:6])}"] if extra else []
        problems += [f"direction differs: {', '.join(turned[:6])}"] if turned else []
        results.check(f"pins/{view.replace(' ', '_')}", not problems,
                      f"{len(pins)} pins match the LEF's {len(lef_pins)}" if not problems else "; ".join(problems))

    for corner, liberty in liberties.items():
        capacitances = [pin["capacitance"] for pin in liberty["pins"].values()
                        if pin["direction"] == "input" and pin["capacitance"]]
        related = {clock for pin in liberty["pins"].values() for clock in pin["related"]}
        timed = sum(1 for pin in liberty["pins"].values() if pin["related"])
        results.check(f"liberty/{corner}", bool(liberty["area"]) and bool(capacitances)
                      and {"clk", "hclk"} <= related,
                      f"area {liberty['area']} um2, input capacitance {min(capacitances or [0]) * 1000:.1f} to "
                      f"{max(capacitances or [0]) * 1000:.1f} fF, {timed} pins timed against "
                      f"{', '.join(sorted(related)) or 'no clock'}, insertion "
                      + ", ".join(f"{clock} {value:.3f} ns" for clock, value in sorted(liberty["latency"].items())))


# STANDALONE SDC CHECKS
def read_arrivals(lines):
    arrivals = {}
    for line in lines:
        match = ARRIVAL_NOTE.match(line.strip())
        if match:
            arrivals[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return arrivals


def check_standalone_text(results, name, path):
    with open(path) as sdc:
        lines = sdc.read().splitlines()
    problems = []
    if not lines or not lines[0].startswith("# Generated by "):
        problems.append("no line at the top saying what it was generated from")
    delays = 0
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if HELPER_WORDS.search(text):
            problems.append(f"line {number} needs the sign-off's helper: {text}")
        if re.match(r"set_(input|output)_delay\b", text):
            delays += 1
            if not PLAIN_DELAY.match(text):
                problems.append(f"line {number} is no plain delay on a clock: {text}")
    results.check(name, not problems and delays > 0,
                  f"{delays} port delays, each a number on its clock, and no helper named" if not problems
                  else "; ".join(problems[:4]))
    return read_arrivals(lines)


# What a session printed between its begin and end markers for one step.
def marked_lines(text, marker):
    inside = False
    found = []
    for line in text.splitlines():
        if line == f"READBACK {marker} begin":
            inside = True
        elif line == f"READBACK {marker} end":
            inside = False
        elif inside and line.strip():
            found.append(line.strip())
    return found


def port_slacks(figures):
    return {key: value for key, value in figures.items() if key.startswith("port/")}


def compare_port_slacks(results, name, standalone, reference, reference_ran):
    if not reference_ran:
        results.check(name, False, "the source SDC could not be timed")
        return
    if not reference:
        results.check(name, False, "no port path was timed under the source SDC")
        return
    differences = []
    unmatched = []
    untimed = 0
    for key in sorted(set(standalone) | set(reference)):
        ours, theirs = standalone.get(key), reference.get(key)
        if ours == "none" and theirs == "none":
            untimed += 1
        elif ours is None or theirs is None or "none" in (ours, theirs):
            unmatched.append(f"{key} {ours or 'missing'} against {theirs or 'missing'}")
        else:
            differences.append((abs(float(ours) - float(theirs)), key, ours, theirs))
    off = [item for item in differences if item[0] > PORT_SLACK_TOLERANCE_NS + 1e-9]
    worst = max((item[0] for item in differences), default=0.0)
    if off or unmatched:
        detail = "; ".join(unmatched[:4] + [f"{key} {ours} against {theirs} ns" for _, key, ours, theirs in
                                            sorted(off, reverse=True)[:4]])
    else:
        detail = (f"{len(differences)} worst port-path slacks within {PORT_SLACK_TOLERANCE_NS * 1000:g} ps of the "
                  f"source SDC's (largest difference {worst * 1000:.1f} ps), {untimed} with no path under either")
    results.check(name, not off and not unmatched and bool(differences), detail)


# WRAPPER
def escaped(name):
    return f"\\{name} " if re.search(r"[^A-Za-z0-9_]", name) else name


def write_wrapper(path, liberty):
    pins = liberty["pins"]
    clocks = sorted(liberty["clocks"])
    buses = {}
    for name in pins:
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))

    lines = [f"module {TOP}_wrapper ({', '.join(clocks)});"]
    lines += [f"  input {clock};" for clock in clocks]
    lines += ["  wire tie_high;", "  wire tie_low;",
              "  sg13g2_tiehi u_tie_high (.L_HI(tie_high));", "  sg13g2_tielo u_tie_low (.L_LO(tie_low));"]
    nets = {}
    flops = 0
    for name, pin in sorted(pins.items()):
        if name in liberty["clocks"]:
            nets[name] = name
            continue
        base = re.sub(r"\[.*", "", name)
        net = "n_" + re.sub(r"[^A-Za-z0-9_]", "_", name)
        nets[name] = net
        clock = next((related for related in pin["related"] if related in liberty["clocks"]), None)
        if pin["direction"] == "input" and (base in HELD_LOW or clock is None):
            lines.append(f"  wire {net};")
            lines.append(f"  assign {net} = {'tie_low' if base in HELD_LOW else 'tie_high'};")
            continue
        lines.append(f"  wire {net};")
        if clock is None:
            continue
        flops += 1
        if pin["direction"] == "input":
            lines.append(f"  sg13g2_dfrbpq_1 launch_{clock}_{net} (.CLK({clock}), .D(tie_low), .RESET_B(tie_high), "
                         f".Q({net}));")
        else:
            lines.append(f"  sg13g2_dfrbpq_1 capture_{clock}_{net} (.CLK({clock}), .D({net}), .RESET_B(tie_high), "
                         f".Q());")

    connections = []
    for name in sorted(pins):
        if re.match(r"^\w+\[\d+\]$", name):
            continue
        connections.append(f".{name}({nets[name]})")
    for base, bits in sorted(buses.items()):
        members = ", ".join(nets[f"{base}[{bit}]"] for bit in sorted(bits, reverse=True))
        connections.append(f".{base}({{{members}}})")
    lines.append(f"  {TOP} u_block (" + ",\n    ".join(connections) + ");")
    lines.append("endmodule")
    with open(path, "w") as wrapper:
        wrapper.write("\n".join(lines) + "\n")
    return flops


def write_wrapper_sdc(path, clocks, liberty):
    lines = []
    for name, clock in clocks.items():
        lines.append(f"create_clock -name {name} -period {clock['period']} [get_ports {clock['port']}]")
        for kind, value in clock["uncertainty"].items():
            lines.append(f"set_clock_uncertainty -{kind} {value} [get_clocks {name}]")
    lines.append("set_clock_groups -asynchronous " + " ".join(f"-group {name}" for name in clocks))
    lines.append("set_propagated_clock [all_clocks]")
    # The chip's tree is taken to clock its own flops at the block's insertion delay.
    for name, clock in clocks.items():
        latency = liberty["latency"].get(clock["port"])
        if latency is not None:
            lines.append(f"set_clock_latency {latency:.3f} [get_pins {{launch_{clock['port']}_*/CLK capture_{clock['port']}_*/CLK}}]")
    with open(path, "w") as sdc:
        sdc.write("\n".join(lines) + "\n")


# PLANTED FAULTS
# An east pin moved to the west edge, a north pin put on TopMetal2, and the Metal2 obstruction dropped.
def plant_faults(source, copy):
    with open(source) as lef:
        lines = lef.read().splitlines()
    macro = read_lef(source)
    width = macro["size"][0]
    moved = next(name for name in sorted(macro["pins"]) if name.startswith("m_axis_"))
    lifted = next(name for name in sorted(macro["pins"]) if name.startswith("ahb_"))
    planted = []
    pin = None
    in_obstruction = False
    skip_rects = False
    for line in lines:
        words = line.replace(";", " ").split()
        head = words[0] if words else ""
        if head == "PIN":
            pin = words[1]
        elif head == "OBS":
            in_obstruction = True
        elif head == "LAYER":
            skip_rects = in_obstruction and words[1] == "Metal2"
            if skip_rects:
                continue
            if pin == lifted and not in_obstruction:
                line = line.replace(words[1], "TopMetal2")
        elif head == "RECT":
            if skip_rects:
                continue
            if pin == moved and not in_obstruction:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                line = f"        RECT  {width - x2:g} {y1:g} {width - x1:g} {y2:g} ;"
        elif head == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        planted.append(line)
    with open(copy, "w") as lef:
        lef.write("\n".join(planted) + "\n")


# A pixel output delay 50 ps off (func, slow), a sensor input delay left on the sign-off's helper (func, fast), a delay
# on a port that does not exist (shift, slow) and the output delays of hclk dropped (shift, fast).
def plant_sdc_faults(views, copy):
    os.makedirs(copy, exist_ok=True)
    for name in [f"{TOP}.v"] + [f"{TOP}_{corner}.spef" for corner in CORNERS]:
        os.symlink(os.path.abspath(os.path.join(views, name)), os.path.join(copy, name))

    def planted(mode, corner, change):
        with open(os.path.join(views, f"{TOP}_{mode}_{corner}.sdc")) as sdc:
            lines = sdc.read().splitlines()
        changed = change(lines, read_arrivals(lines))
        if changed == lines:
            raise ValueError(f"the fault for {mode} at {corner} found nothing to change")
        with open(os.path.join(copy, f"{TOP}_{mode}_{corner}.sdc"), "w") as sdc:
            sdc.write("\n".join(changed) + "\n")

    def late_pixel_output(lines, arrivals):
        pattern = re.compile(r"^set_output_delay -clock clk -max (\S+) \$pixel_outputs$")
        return [f"set_output_delay -clock clk -max {float(match.group(1)) + 0.050:.4f} $pixel_outputs"
                if (match := pattern.match(line)) else line for line in lines]

    def helper_sensor_input(lines, arrivals):
        pattern = re.compile(r"^set_input_delay -clock clk -max (\S+) (\$sensor_inputs)$")
        changed = []
        for line in lines:
            match = pattern.match(line)
            if match:
                budget = float(match.group(1)) - arrivals["clk"][0]
                changed += ["source /opt/signoff/sdc.tcl", "set clk_edge [at_mean_arrival clk]",
                            f"set_input_delay {{*}}$clk_edge -max {budget:.4f} {match.group(2)}"]
            else:
                changed.append(line)
        return changed

    def missing_port(lines, arrivals):
        return lines + ["set_input_delay -clock clk -max 10.0 [get_ports s_axis_tkeep]"]

    def open_host_outputs(lines, arrivals):
        return [line for line in lines if not re.match(r"^set_output_delay -clock hclk ", line)]

    planted("func", "slow", late_pixel_output)
    planted("func", "fast", helper_sensor_input)
    planted("shift", "slow", missing_port)
    planted("shift", "fast", open_host_outputs)


# SESSIONS
def run_session(command, environment, log_path):
    with open(log_path, "w") as log:
        try:
            finished = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                      timeout=1800)
            code = finished.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    with open(log_path) as log:
        return code, log.read()


def parse_figures(text):
    figures = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) >= 4 and words[0] == "READBACK" and words[-1] != "done":
            figures[words[-2]] = words[-1]
    return figures


def judge_session(results, name, code, text, expected):
    figures = parse_figures(text)
    errors = [line for line in text.splitlines() if re.match(r"^\s*(\[ERROR|Error)", line)]
    done = re.search(r"^READBACK .* done$", text, re.M) is not None
    ran = code == 0 and done and not errors
    slacks = {key: float(value) for key, value in figures.items() if key in expected}
    missing = sorted(set(expected) - set(slacks))
    negative = sorted(key for key, value in slacks.items() if value < 0)
    text_figures = ", ".join(f"{key} {value}" for key, value in sorted(figures.items()) if "/" not in key)
    if not ran:
        detail = f"session ended with {code}" + (f", {errors[0].strip()}" if errors else "") + \
                 ("" if done else ", no end marker")
    elif missing:
        detail = f"no figure {', '.join(missing)}"
    else:
        detail = text_figures
    results.check(name, ran and not missing and not negative, detail)
    return figures


def main():
    parser = argparse.ArgumentParser(description="read the hand-off views back as an integrator would")
    parser.add_argument("--views", help="folder of the hand-off views")
    parser.add_argument("--log", help="read-back record to write")
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -exit", help="layout session command")
    parser.add_argument("--timer", default="sta -no_init -no_splash -exit", help="timer command")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once, one thread each")
    parser.add_argument("--source", action="append", default=[], metavar="MODE=SDC",
                        help="source SDC of a mode, which the standalone SDC must time like")
    parser.add_argument("--abstract-only", action="store_true", help="check the LEF alone, with no session")
    parser.add_argument("--sdc-only", action="store_true", help="check the standalone SDC alone")
    parser.add_argument("--plant", nargs=2, metavar=("LEF", "COPY"), help="write a copy of LEF with three faults")
    parser.add_argument("--plant-sdc", nargs=2, metavar=("VIEWS", "COPY"),
                        help="write copies of the standalone SDC with four faults")
    options = parser.parse_args()
    if options.plant:
        plant_faults(*options.plant)
        return
    if options.plant_sdc:
        plant_sdc_faults(*options.plant_sdc)
        return
    if not options.views or not options.log:
        parser.error("--views and --log are needed")
    sources = dict(item.split("=", 1) for item in options.source)

    views = options.views
    work = os.path.join(views, "readback")
    os.makedirs(work, exist_ok=True)
    results = Results()
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "views_readback.tcl")
    timed = not options.abstract_only

    try:
        if not options.sdc_only:
            macro = read_lef(os.path.join(views, f"{TOP}.lef"))
            check_abstract(results, macro)
        if timed and not options.sdc_only:
            liberties = {corner: read_liberty(os.path.join(views, f"{TOP}_{corner}.lib")) for corner in CORNERS}
            check_agreement(results, macro, liberties, read_netlist_ports(os.path.join(views, f"{TOP}.v")))
            clocks = read_clocks(os.path.join(views, f"{TOP}_func_slow.sdc"))
            results.check("sdc/clocks", {"clk", "hclk"} <= set(clocks),
                          ", ".join(f"{name} {clock['period']} ns" for name, clock in sorted(clocks.items())))
        arrivals = {}
        if timed:
            for mode in MODES:
                for corner in CORNERS:
                    arrivals[mode, corner] = check_standalone_text(
                        results, f"sdc/text/{mode}/{corner}", os.path.join(views, f"{TOP}_{mode}_{corner}.sdc"))
    except (OSError, ValueError, KeyError) as error:
        results.check("views/read", False, str(error))
        timed = False

    if timed:
        sessions = []
        if not options.sdc_only:
            wrapper = os.path.join(work, f"{TOP}_wrapper.v")
            flops = write_wrapper(wrapper, liberties["slow"])
            results.note(f"wrapper: the block and {flops} kit flops, one for each timed port, test controls held low")
            for corner in CORNERS:
                sdc = os.path.join(work, f"{TOP}_wrapper_{corner}.sdc")
                write_wrapper_sdc(sdc, clocks, liberties[corner])
                environment = dict(os.environ, READBACK="abstract", READBACK_CORNER=corner, READBACK_VIEWS=views,
                                   READBACK_WRAPPER=wrapper, READBACK_SDC=sdc)
                sessions.append((f"wrapper/{corner}", shlex.split(options.openroad) + [script], environment,
                                 ("balanced_setup_ns", "balanced_hold_ns")))
        for mode in MODES:
            for corner in CORNERS:
                environment = dict(os.environ, READBACK="netlist", READBACK_CORNER=corner, READBACK_VIEWS=views,
                                   READBACK_MODE=mode, READBACK_SDC=os.path.join(views, f"{TOP}_{mode}_{corner}.sdc"))
                sessions.append((f"netlist/{mode}/{corner}", shlex.split(options.timer) + [script], environment,
                                 ("worst_setup_ns", "worst_hold_ns")))
                if mode in sources:
                    environment = dict(os.environ, READBACK="reference", READBACK_CORNER=corner, READBACK_VIEWS=views,
                                       READBACK_MODE=mode, READBACK_SDC=os.path.abspath(sources[mode]))
                    sessions.append((f"reference/{mode}/{corner}", shlex.split(options.openroad) + [script],
                                     environment, ()))

        with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
            runs = {name: pool.submit(run_session, command, environment,
                                      os.path.join(work, name.replace("/", "_") + ".log"))
                    for name, command, environment, _ in sessions}
        figures = {}
        for name, _, _, expected in sessions:
            code, text = runs[name].result()
            if name.startswith("reference/"):
                done = re.search(r"^READBACK .* done$", text, re.M) is not None
                figures[name] = (code == 0 and done and not marked_lines(text, "sdc"),
                                 parse_figures(text))
                continue
            figures[name] = (None, judge_session(results, name, code, text, expected))
            if not name.startswith("netlist/"):
                continue
            _, mode, corner = name.split("/")
            annotation = re.search(r"Found (\d+) unannotated drivers", text)
            results.note(f"{name}: {annotation.group(0) if annotation else 'every driver annotated'}")
            problems = marked_lines(text, "sdc")
            results.check(f"sdc/read/{mode}/{corner}", not problems and "READBACK sdc end" in text,
                          "read with no error or warning" if not problems else "; ".join(problems[:3]))
            unconstrained = marked_lines(text, "unconstrained")
            results.check(f"sdc/constrained/{mode}/{corner}",
                          not unconstrained and "READBACK unconstrained end" in text,
                          "no unconstrained endpoint" if not unconstrained else "; ".join(unconstrained[:3]))

        for mode in MODES:
            for corner in CORNERS:
                standalone = port_slacks(figures[f"netlist/{mode}/{corner}"][1])
                if mode not in sources:
                    results.check(f"sdc/ports/{mode}/{corner}", False, f"no source SDC given for {mode}")
                    continue
                reference_ran, reference = figures[f"reference/{mode}/{corner}"]
                compare_port_slacks(results, f"sdc/ports/{mode}/{corner}", standalone, port_slacks(reference),
                                    reference_ran)
                written = ", ".join(f"{clock} {late:.4f}/{early:.4f}"
                                    for clock, (late, early) in sorted(arrivals[mode, corner].items()))
                measured = ", ".join(f"{clock} {reference.get(f'arrival/{clock}/late', '?')}/"
                                     f"{reference.get(f'arrival/{clock}/early', '?')}" for clock in ("clk", "hclk"))
                results.note(f"{mode}/{corner}: late/early clock arrival {written} ns in the SDC, {measured} ns "
                             f"under the source")

    passed = sum(1 for line in results.lines if line.startswith("PASS"))
    results.lines.append(f"{passed} passed, {results.failed} failed")
    with open(options.log, "w") as log:
        log.write("\n".join(results.lines) + "\n")
    print("\n".join(results.lines))
    sys.exit(1 if results.failed else 0)


if __name__ == "__main__":
    main()
