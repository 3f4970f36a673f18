#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import shutil
import statistics
import subprocess
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUT_LAYERS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
SCRIPTS = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(SCRIPTS)
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
TECH_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef",
                        "sg13g2_tech.lef")
SIGN_OFF_CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def plain(name):
    return name.replace("\\", "")


# GEOMETRY

def lef_vias(lef_file):
    cuts = {}
    current = None
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0].upper() == "VIA":
                current = words[1]
            elif current and len(words) >= 2 and words[0] == "LAYER" and words[1].rstrip(";") in CUT_LAYERS:
                cuts[current] = words[1].rstrip(";")
            elif current and words[:1] == ["END"] and words[1:2] == [current]:
                current = None
    return cuts


def def_nets(def_file, cuts):
    """Routed length (um) by layer and via count by cut layer of each net."""
    nets = {}
    units = 1000.0
    with open(def_file) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("VIAS "):
                for line in layout:
                    if line.startswith("END VIAS"):
                        break
                    found = re.search(r"^\s*-\s+(\S+).*\+ LAYERS \S+ (\S+) \S+", line)
                    if found and found.group(2) in CUT_LAYERS:
                        cuts[found.group(1)] = found.group(2)
            elif line.startswith("NETS "):
                break
        text = []
        for line in layout:
            if line.startswith("END NETS"):
                break
            text.append(line.strip())
            if text[-1].endswith(";"):
                net = def_net(" ".join(text), cuts, units)
                if net:
                    nets[net["name"]] = net
                text = []
    return nets


def def_net(text, cuts, units):
    words = text.split()
    if len(words) < 2 or words[0] != "-":
        return None
    net = {"name": plain(words[1]), "use": "SIGNAL", "ndr": "+ NONDEFAULTRULE" in text,
           "pins": text.split("+")[0].count("("),
           "length": dict.fromkeys(ROUTING_LAYERS, 0.0), "vias": dict.fromkeys(CUT_LAYERS, 0)}
    found = re.search(r"\+ USE (\w+)", text)
    if found:
        net["use"] = found.group(1)
    found = re.search(r"\+ ROUTED (.*)", text)
    if not found:
        return net
    routed = re.split(r"\+ (?!ROUTED)", found.group(1))[0]
    for segment in re.split(r"\bNEW\b", routed):
        tokens = re.findall(r"\(\s*[^)]*\)|[A-Za-z_][\w\[\]\.]*", segment)
        if not tokens:
            continue
        points = []
        patch = False
        for token in tokens[1:]:
            if token in ("RECT", "VIRTUAL"):
                patch = True
            elif token.startswith("("):
                if patch:
                    patch = False
                    continue
                values = token.strip("() ").split()
                x = points[-1][0] if values[0] == "*" else float(values[0])
                y = points[-1][1] if values[1] == "*" else float(values[1])
                points.append((x, y))
            elif token in cuts:
                net["vias"][cuts[token]] += 1
        if tokens[0] in net["length"]:
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                net["length"][tokens[0]] += (abs(x1 - x0) + abs(y1 - y0)) / units
    return net


def write_geometry(nets, path):
    with open(path, "w", newline="") as out:
        writer = csv.writer(out, delimiter="\t")
        writer.writerow(["net", "use", "ndr", "pins"] + ROUTING_LAYERS + CUT_LAYERS)
        for name, net in sorted(nets.items()):
            writer.writerow([name, net["use"], int(net["ndr"]), net["pins"]]
                            + ["%.3f" % net["length"][layer] for layer in ROUTING_LAYERS]
                            + [net["vias"][cut] for cut in CUT_LAYERS])


def read_geometry(path):
    nets = {}
    with open(path) as data:
        for row in csv.DictReader(data, delimiter="\t"):
            nets[row["net"]] = {"use": row["use"], "ndr": row["ndr"] == "1", "pins": int(row["pins"]),
                                "length": {layer: float(row[layer]) for layer in ROUTING_LAYERS},
                                "vias": {cut: int(row[cut]) for cut in CUT_LAYERS}}
    return nets


# PARASITICS

def spef_nets(spef_file):
    """Total resistance (ohm), ground and coupling capacitance (fF) of each net, with the file's C_UNIT applied."""
    scale = {"PF": 1e3, "FF": 1.0, "NF": 1e6}
    unit_c = 1e3
    unit_r = 1.0
    names = {}
    nets = {}
    current = None
    section = None
    with open(spef_file) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit_c = float(words[1]) * scale[words[2].upper()]
            elif line.startswith("*R_UNIT"):
                words = line.split()
                unit_r = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                for line in spef:
                    words = line.split()
                    if not words:
                        continue
                    if len(words) != 2 or not words[0].startswith("*") or not words[0][1:].isdigit():
                        break
                    names[words[0]] = plain(words[1])
            if line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], plain(words[1]))
                current = nets[name] = {"r": 0.0, "cg": 0.0, "cc": 0.0}
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CONN") or line.startswith("*END"):
                section = None
            elif current is not None and section:
                words = line.split()
                if section == "cap" and len(words) == 3:
                    current["cg"] += float(words[2]) * unit_c
                elif section == "cap" and len(words) == 4:
                    current["cc"] += float(words[3]) * unit_c
                elif section == "res" and len(words) == 4:
                    current["r"] += float(words[3]) * unit_r
    return nets


def write_parasitics(nets, path):
    with open(path, "w", newline="") as out:
        writer = csv.writer(out, delimiter="\t")
        writer.writerow(["net", "r_ohm", "cg_ff", "cc_ff"])
        for name, net in sorted(nets.items()):
            writer.writerow([name, "%.4f" % net["r"], "%.5f" % net["cg"], "%.5f" % net["cc"]])


def read_parasitics(path):
    nets = {}
    with open(path) as data:
        for row in csv.DictReader(data, delimiter="\t"):
            nets[row["net"]] = {"r": float(row["r_ohm"]), "cg": float(row["cg_ff"]), "cc": float(row["cc_ff"])}
    return nets


def capacitance(values):
    return values["cg"] + values["cc"]


def table_job(job):
    spef, table = job
    write_parasitics(spef_nets(spef), table)
    return table


# FIT

def least_squares(matrix, values, names):
    """Least squares without negative terms: a column that comes out negative is dropped and the fit redone."""
    kept = list(range(len(names)))
    while True:
        solution, *_ = numpy.linalg.lstsq(matrix[:, kept], values, rcond=None)
        negative = [kept[i] for i, value in enumerate(solution) if value < 0]
        if not negative:
            break
        kept = [i for i in kept if i not in negative]
    result = dict.fromkeys(names, 0.0)
    for i, value in zip(kept, solution):
        result[names[i]] = float(value)
    residual = values - matrix[:, kept] @ solution
    return result, float(numpy.sqrt(numpy.mean(residual ** 2)) / numpy.mean(values))


def fit_nets(geometry, parasitics, minimum_length=20.0):
    """R per um of each layer and per cut of each via layer, and C per um (ground and coupling) of each layer, over
    the signal nets of minimum_length and more. Vias get no capacitance of their own, so a layer's C carries that of
    its vias."""
    rows = [(net, parasitics[name]) for name, net in geometry.items()
            if name in parasitics and net["use"] == "SIGNAL" and not net["ndr"] and net["pins"] >= 2
            and sum(net["length"].values()) >= minimum_length]
    lengths = numpy.array([[net["length"][layer] for layer in ROUTING_LAYERS] for net, _ in rows])
    vias = numpy.array([[net["vias"][cut] for cut in CUT_LAYERS] for net, _ in rows], dtype=float)
    resistance = numpy.array([values["r"] for _, values in rows])
    total = numpy.array([capacitance(values) for _, values in rows])
    coupling = numpy.array([values["cc"] for _, values in rows])
    r_fit, r_spread = least_squares(numpy.hstack([lengths, vias]), resistance, ROUTING_LAYERS + CUT_LAYERS)
    c_fit, c_spread = least_squares(lengths, total, ROUTING_LAYERS)
    cc_fit, _ = least_squares(lengths, coupling, ROUTING_LAYERS)
    used = {layer: float(lengths[:, i].sum()) for i, layer in enumerate(ROUTING_LAYERS)}
    used.update({cut: float(vias[:, i].sum()) for i, cut in enumerate(CUT_LAYERS)})
    return {"r": r_fit, "c": c_fit, "cc": cc_fit, "r_spread": r_spread, "c_spread": c_spread, "nets": len(rows),
            "used": used}


def wire_fit(geometry, parasitics, estimated):
    """R and C per um of estimated (Steiner) length, fitted through the origin over whole nets, which weights the
    long nets whose wire resistance counts."""
    result = {}
    for use in ("SIGNAL", "CLOCK"):
        names = [name for name, net in geometry.items()
                 if net["use"] == use and name in parasitics and name in estimated and capacitance(estimated[name]) > 0]
        length = numpy.array([capacitance(estimated[name]) for name in names])
        routed = numpy.array([sum(geometry[name]["length"].values()) for name in names])
        resistance = numpy.array([parasitics[name]["r"] for name in names])
        total = numpy.array([capacitance(parasitics[name]) for name in names])
        result[use] = {"nets": len(names), "detour": float(routed.sum() / length.sum()),
                       "r": float(length @ resistance / (length @ length)),
                       "c": float(length @ total / (length @ length))}
    return result


def tcl_values(path, pattern):
    values = {}
    with open(path) as script:
        for line in script:
            found = re.match(pattern, line)
            if found:
                values[found.group(1)] = tuple(float(value) for value in found.groups()[1:] if value is not None)
    return values


def estimate_settings():
    """Per-layer and per-via values (ohm/um, fF/um, ohm) of the platform's setRC.tcl and of the flow's rc.tcl."""
    number = r"([-0-9.eE+]+)"
    platform = tcl_values(os.path.join(PLATFORM, "setRC.tcl"),
                          r"set_layer_rc -(?:layer|via) (\S+) -resistance %s(?: -capacitance %s)?" % (number, number))
    platform = {name: tuple(value * 1e3 for value in values) for name, values in platform.items()}
    flow = tcl_values(os.path.join(PROJECT, "flow", "rc.tcl"), r"\s+(Metal\d|TopMetal1|Via\d|TopVia1)\s+%s(?:\s+%s)?\s*$"
                      % (number, number))
    return platform, flow


# TIMING

def sign_off_ends(sta_file, side, count):
    ends = []
    with open(sta_file) as facts:
        for line in facts:
            words = line.rstrip("\n").split("\t")
            if words[0] == "slack" and words[1] == side:
                ends.append((float(words[4]), words[5], words[6], words[2]))
    ends.sort()
    return ends[:count]


def read_timing(path):
    rows = {}
    with open(path) as data:
        for line in data:
            words = line.rstrip("\n").split("\t")
            if len(words) < 4 or words[0] not in ("max", "min"):
                continue
            slack = float(words[3]) if words[3] not in ("", "none") else None
            nets = [plain(net) for net in words[4].split()] if len(words) > 4 else []
            rows[(words[0], plain(words[1]))] = {"start": words[2], "slack": slack, "nets": nets}
    return rows


def run_session(layout_command, out, label, environment):
    folder = os.path.join(out, label)
    os.makedirs(folder, exist_ok=True)
    settings = dict(os.environ, RC_OUT=folder, RC_LABEL=label, **environment)
    log = os.path.join(folder, "timing.log")
    command = layout_command.split() + ["-log", log, os.path.join(SCRIPTS, "rc_correlation.tcl")]
    result = subprocess.run(command, env=settings, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    timing = os.path.join(folder, "timing_%s.tsv" % label)
    if result.returncode != 0 or not os.path.exists(timing):
        sys.exit("rc_correlation: session %s failed (exit %d), see %s" % (label, result.returncode, log))
    print("rc_correlation: session %s done" % label)
    return timing


# TABLES

def rst_table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines)


def layer_table(fits, platform, flow):
    header = ["layer", "R flow", "R sign-off", "R after", "C flow", "C sign-off", "C after",
              "setRC R", "setRC C", "rc.tcl R", "rc.tcl C"]
    rows = []
    for name in ROUTING_LAYERS + CUT_LAYERS:
        via = name in CUT_LAYERS
        row = [name]
        for kind in ("r", "c"):
            for label in ("flow", "signoff", "after"):
                fit = fits[label]
                if kind == "c" and via:
                    row.append("")
                elif fit["used"][name] == 0:
                    row.append("unused")
                else:
                    row.append(("%.1f" if via else "%.4f" if kind == "r" else "%.3f") % fit[kind][name])
        for values in (platform.get(name, ()), flow.get(name, ())):
            row.append(("%.1f" if via else "%.4f") % values[0] if values else "")
            row.append("%.3f" % values[1] if len(values) > 1 else "")
        rows.append(row)
    return rst_table(header, rows)


def ratio_row(nets, table, base, least=1.0):
    """Sums and medians over all the nets, the worst ratio over nets of at least least fF, since a few stubs of a
    micron or less have ratios far from 1 that change no delay."""
    both = [net for net in nets if net in table and net in base]
    r_ratio = [table[net]["r"] / base[net]["r"] for net in both if base[net]["r"] > 0 and table[net]["r"] > 0]
    c_ratio = [capacitance(table[net]) / capacitance(base[net]) for net in both
               if capacitance(base[net]) > 0 and capacitance(table[net]) > 0]
    r_sum = sum(table[net]["r"] for net in both) / sum(base[net]["r"] for net in both)
    c_sum = sum(capacitance(table[net]) for net in both) / sum(capacitance(base[net]) for net in both)
    loaded = [net for net in both if capacitance(base[net]) >= least and table[net]["r"] > 0
              and capacitance(table[net]) > 0]
    worst_r = max((table[net]["r"] / base[net]["r"] for net in loaded), key=lambda value: abs(math.log(value)))
    worst_c = max((capacitance(table[net]) / capacitance(base[net]) for net in loaded),
                  key=lambda value: abs(math.log(value)))
    return [len(both), "%.3f" % r_sum, "%.3f" % statistics.median(r_ratio), "%.3f" % worst_r,
            "%.3f" % c_sum, "%.3f" % statistics.median(c_ratio), "%.3f" % worst_c]


def slack_rows(reference, timings, aim):
    rows = []
    detail = []
    for label, path in timings:
        timing = read_timing(path)
        for side, check in (("max", "setup, slow"), ("min", "hold, fast")):
            differences = []
            for key, slack in sorted(reference.items()):
                if key[0] != side:
                    continue
                if key not in timing or timing[key]["slack"] is None:
                    sys.exit("rc_correlation: %s has no slack for %s" % (label, key[1]))
                difference = timing[key]["slack"] - slack
                differences.append(difference)
                detail.append("%s\t%s\t%s\t%.4f\t%.4f\t%+.4f" % (label, side, key[1], slack, timing[key]["slack"],
                                                                 difference))
            rows.append([label, check, "%+.3f" % statistics.fmean(differences),
                         "%.3f" % statistics.pstdev(differences), "%+.3f" % min(differences),
                         "%+.3f" % max(differences), "%d" % sum(1 for value in differences if abs(value) <= aim)])
    header = ["timing", "check", "mean", "spread", "lowest", "highest", "within %.2f" % aim]
    return rst_table(header, rows), detail


# RUN

def main():
    parser = argparse.ArgumentParser(
        description="Correlate the flow's parasitics and routed timing with a sign-off run on the same layout. "
                    "LAYOUT_CMD gives the layout tool's command line, as the make files do.")
    parser.add_argument("out", help="folder for every result")
    parser.add_argument("--flow-dir", required=True, help="the flow's results (6_eco.odb, 6_eco.spef, final.def)")
    parser.add_argument("--signoff-dir", required=True, help="the sign-off run (parasitics/, timing/func/)")
    parser.add_argument("--sdc", required=True, help="the constraints that the sign-off read")
    parser.add_argument("--count", type=int, default=100, help="worst endpoints of each check")
    parser.add_argument("--aim", type=float, default=0.05, help="ns")
    parser.add_argument("--jobs", type=int, default=4, help="parallel SPEF readers")
    arguments = parser.parse_args()
    layout_command = os.environ.get("LAYOUT_CMD")
    if not layout_command:
        sys.exit("rc_correlation: LAYOUT_CMD is not set")
    out = os.path.abspath(arguments.out)
    tables = os.path.join(out, "nets")
    os.makedirs(tables, exist_ok=True)

    # ENDPOINTS
    timing_dir = os.path.join(arguments.signoff_dir, "timing", "func")
    endpoints = os.path.join(out, "endpoints.tsv")
    reference = {}
    with open(endpoints, "w") as data:
        for side, corner in (("max", "slow"), ("min", "fast")):
            sta = os.path.join(timing_dir, SIGN_OFF_CORNERS[corner], "sta.tsv")
            for slack, end, start, kind in sign_off_ends(sta, side, arguments.count):
                data.write("%s\t%s\t%s\t%.6f\t%s\n" % (side, end, start, slack, kind))
                reference[(side, plain(end))] = slack

    # SESSIONS
    # Every session reads a copy of the ECO stage's database.
    database = os.path.join(out, "6_eco.odb")
    shutil.copyfile(os.path.join(arguments.flow_dir, "6_eco.odb"), database)
    flow_spef = os.path.join(arguments.flow_dir, "6_eco.spef")
    signoff_spef = {corner: os.path.join(arguments.signoff_dir, "parasitics", "%s.spef" % name)
                    for corner, name in SIGN_OFF_CORNERS.items()}
    # A placement estimate at 1 fF per um on every layer gives each net's estimated length. Clock trunks are priced
    # by layer, so the layers get the unit values too.
    unit_wires = os.path.join(out, "unit_wires.tcl")
    with open(unit_wires, "w") as script:
        script.write("foreach corner [sta::corners] {\n"
                     "  set name [$corner name]\n"
                     "  set_wire_rc -resistance 1.0 -capacitance 1e-3 -corner $name\n"
                     "  foreach layer {%s} {\n"
                     "    set_layer_rc -layer $layer -resistance 1.0 -capacitance 1e-3 -corner $name\n"
                     "  }\n"
                     "  foreach via {%s} {\n"
                     "    set_layer_rc -via $via -resistance 0.0 -corner $name\n"
                     "  }\n"
                     "}\n" % (" ".join(ROUTING_LAYERS), " ".join(CUT_LAYERS)))
    common = {"RC_DB": database, "RC_ENDPOINTS": endpoints, "SDC_FILE": os.path.abspath(arguments.sdc)}
    signoff_libraries = {"RC_CELL_LIBRARY_DIR": os.path.join(PLATFORM, "lib")}
    setrc = {"RC_ESTIMATE_SETUP": os.path.join(PLATFORM, "setRC.tcl")}
    sessions = [
        ("before", {"RC_SPEF_SLOW": flow_spef, "RC_SPEF_FAST": flow_spef}),
        ("after", {"RC_EXTRACT": "1"}),
        ("signoff_spef", {"RC_SPEF_SLOW": signoff_spef["slow"], "RC_SPEF_FAST": signoff_spef["fast"]}),
        ("reproduce", {"RC_SPEF_SLOW": signoff_spef["slow"], "RC_SPEF_FAST": signoff_spef["fast"],
                       **signoff_libraries}),
        ("before_signoff_libraries", {"RC_SPEF_SLOW": flow_spef, "RC_SPEF_FAST": flow_spef, **signoff_libraries}),
        ("after_signoff_libraries", {"RC_EXTRACT": "1", **signoff_libraries}),
        ("placement_setrc", {"RC_ESTIMATE": "placement", **setrc, **signoff_libraries}),
        ("placement_rc", {"RC_ESTIMATE": "placement", **signoff_libraries}),
        ("global_route_setrc", {"RC_ESTIMATE": "global_routing", **setrc, **signoff_libraries}),
        ("global_route_rc", {"RC_ESTIMATE": "global_routing", **signoff_libraries}),
        ("unit_wires", {"RC_ESTIMATE": "placement", "RC_ESTIMATE_SETUP": unit_wires}),
    ]
    timings = {label: run_session(layout_command, out, label, dict(common, **environment))
               for label, environment in sessions}

    # NET TABLES
    def session_spef(label, corner=""):
        return os.path.join(out, label, "%s%s.spef" % (label, "_" + corner if corner else ""))

    spefs = {"flow": flow_spef, "after": session_spef("after"),
             "unit_wires": session_spef("unit_wires", "slow")}
    for corner in ("slow", "fast"):
        spefs["signoff_" + corner] = signoff_spef[corner]
        spefs["after_" + corner] = session_spef("after", corner)
        for label in ("placement_setrc", "placement_rc", "global_route_setrc", "global_route_rc"):
            spefs["%s_%s" % (label, corner)] = session_spef(label, corner)
    spefs["signoff"] = signoff_spef["typical"]
    geometry_file = os.path.join(tables, "geometry.tsv")
    with ProcessPoolExecutor(arguments.jobs) as pool:
        jobs = [(spef, os.path.join(tables, "%s.tsv" % label)) for label, spef in spefs.items()]
        finished = list(pool.map(table_job, jobs))
    write_geometry(def_nets(os.path.join(arguments.flow_dir, "final.def"), lef_vias(TECH_LEF)), geometry_file)
    print("rc_correlation: %d net tables" % len(finished))
    geometry = read_geometry(geometry_file)
    nets = {label: read_parasitics(os.path.join(tables, "%s.tsv" % label)) for label in spefs}

    # LAYER AND VIA VALUES
    report = []
    fits = {label: fit_nets(geometry, nets[label]) for label in ("flow", "signoff", "after")}
    platform, flow = estimate_settings()
    report.append("Layer and via values (ohm/um, ohm per cut, fF/um at the typical scale)\n\n"
                  + layer_table(fits, platform, flow))
    notes = []
    for label, fit in fits.items():
        notes.append("%s: %d signal nets, rms residual %.1f%% of the mean net R and %.1f%% of the mean net C, "
                     "coupling %s" % (label, fit["nets"], 100 * fit["r_spread"], 100 * fit["c_spread"],
                                      ", ".join("%s %.0f%%" % (layer, 100 * fit["cc"][layer] / fit["c"][layer])
                                                for layer in ROUTING_LAYERS if fit["c"][layer] > 0)))
    used = fits["signoff"]["used"]
    notes.append("in the fit: " + ", ".join("%s %.0f um" % (layer, used[layer]) for layer in ROUTING_LAYERS)
                 + ", " + ", ".join("%s %.0f" % (cut, used[cut]) for cut in CUT_LAYERS))
    for use, values in wire_fit(geometry, nets["signoff"], nets["unit_wires"]).items():
        notes.append("placement estimate, %s nets: routed over estimated length %.3f, R %.3f ohm/um and C %.4f fF/um "
                     "of estimated length" % (use.lower(), values["detour"], values["r"], values["c"]))
    report.append("\n".join("- " + note for note in notes))

    # PATH NETS
    paths = read_timing(timings["reproduce"])
    rows = []
    for side, check, corner in (("max", "setup, slow", "slow"), ("min", "hold, fast", "fast")):
        path_nets = {net for key, row in paths.items() if key[0] == side and key in reference for net in row["nets"]}
        base = nets["signoff_" + corner]
        for label, table in (("flow", nets["flow"]), ("after", nets["after_" + corner]),
                             ("placement setRC", nets["placement_setrc_" + corner]),
                             ("placement rc.tcl", nets["placement_rc_" + corner]),
                             ("global route setRC", nets["global_route_setrc_" + corner]),
                             ("global route rc.tcl", nets["global_route_rc_" + corner])):
            rows.append([check, label] + ratio_row(path_nets, table, base))
    report.append("Path nets against the sign-off's extraction at the corner of each check\n\n"
                  + rst_table(["paths", "parasitics", "nets", "R sum", "R median", "R worst", "C sum", "C median",
                               "C worst"], rows)
                  + "\n\nSums and medians are over all the nets, the worst ratios over those of 1 fF and more.")

    # SLACK
    table, detail = slack_rows(reference, [(label, timings[label]) for label, _ in sessions if label != "unit_wires"],
                               arguments.aim)
    report.append("Slack against the sign-off's, per endpoint (ns, flow minus sign-off)\n\n" + table)
    with open(os.path.join(out, "slack_detail.tsv"), "w") as data:
        data.write("timing\tside\tendpoint\tsign_off\tflow\tdifference\n" + "\n".join(detail) + "\n")
    with open(os.path.join(out, "report.rst"), "w") as data:
        data.write("\n\n".join(report) + "\n")
    print("\n\n".join(report))


if __name__ == "__main__":
    main()
