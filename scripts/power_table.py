#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import re
import sys

# Units in table order, each with the instance prefixes that it owns. The longest matching prefix wins.
UNITS = [
    ("u_core", ("u_core.",)),
    ("u_core.u_regfile", ("u_core.u_regfile.",)),
    ("u_core.u_hwloop", ("u_core.u_hwloop.",)),
    ("u_median", ("u_median.",)),
    ("u_linebuf", ("u_linebuf.",)),
    ("u_window", ("u_window.",)),
    ("u_lane[*]", ("u_lane[",)),
    ("u_reduce", ("u_reduce.",)),
    ("u_coef", ("u_coef.",)),
    ("u_axis_in", ("u_axis_in.",)),
    ("u_axis_out", ("u_axis_out.",)),
    ("u_stall", ("u_stall.",)),
    ("u_agu*", ("u_agu",)),
    ("u_ctrl", ("u_ctrl.",)),
    ("u_ahb", ("u_ahb.",)),
    ("u_bridge", ("u_bridge.",)),
    ("u_imem, u_dmem", ("u_imem.", "u_dmem.")),
    ("spares", ("spare_",)),
]
CLOCK_ROWS = ["clk tree buffers", "hclk tree buffers", "gated clock buffers", "clock gates"]
REST = "rest"
PHYSICAL = "fill and antenna cells"

CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
FLOP = re.compile(r"^sg13g2_(s?df|dl[hl]|dll)")
SRAM = re.compile(r"^RM_IHPSG13_")
PHYSICAL_CELL = re.compile(r"^sg13g2_(fill|decap|antenna)")
CLOCK_BUFFER = re.compile(r"^clk(buf|load)")


# INPUTS
def read_instances(path):
    instances = {}
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            raise ValueError(f"{path}: expected the columns {', '.join(sorted(needed))}")
        for row in reader:
            instances[row["instance"]] = (row["cell"], float(row["total_w"]))
    if not instances:
        raise ValueError(f"{path}: no instance")
    return instances


def read_outputs(lef_paths):
    outputs = collections.defaultdict(set)
    for path in lef_paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = words[1].split("[")[0]
                elif len(words) >= 2 and words[:2] == ["DIRECTION", "OUTPUT"] and macro and pin:
                    outputs[macro].add(pin)
    if not outputs:
        raise ValueError("no output pin in the LEF files")
    return outputs


def split_nets(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    return [net.strip() for net in text.split(",") if net.strip()]


def read_netlist(path):
    # Escaped names end at the first blank
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", re.S)
    cells = {}
    with open(path) as netlist:
        text = netlist.read()
    body = text.split(");", 1)[1] if ");" in text else text
    for chunk in body.split(";"):
        match = statement.match(chunk)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = match.group(2).lstrip("\\")
        pins = {pin: split_nets(nets) for pin, nets in connection.findall(match.group(3))}
        cells[name] = (match.group(1), pins)
    if not cells:
        raise ValueError(f"{path}: no cell instance")
    return cells


# ATTRIBUTION
def unit_by_name(name, cell):
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if CLOCK_BUFFER.match(name):
        if name.endswith("_hclk"):
            return "hclk tree buffers"
        if name.endswith("_clk"):
            return "clk tree buffers"
        return "gated clock buffers"
    if PHYSICAL_CELL.match(cell):
        return PHYSICAL
    best = None
    for unit, prefixes in UNITS:
        for prefix in prefixes:
            if name.startswith(prefix) and (best is None or len(prefix) > best[1]):
                best = (unit, len(prefix))
    if best:
        return best[0]
    # Named registers of the top level (reset synchronizers) stay apart; only the flow's own cells are traced.
    return REST if "." in name else None


def attribute(netlist, outputs):
    units = {name: unit_by_name(name, cell) for name, (cell, _) in netlist.items()}

    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, nets in pins.items():
            side = drivers if pin in outputs.get(cell, ()) else loads
            for net in nets:
                side[net].append(name)

    # Unnamed logic goes with the unit that most of its loads belong to, found backwards from the registers;
    # what reaches no unit that way goes with its drivers.
    for direction in ("loads", "drivers"):
        changed = True
        while changed:
            changed = False
            for name, (cell, pins) in netlist.items():
                if units[name] is not None:
                    continue
                votes = collections.Counter()
                for pin, nets in pins.items():
                    is_output = pin in outputs.get(cell, ())
                    if is_output != (direction == "loads"):
                        continue
                    for net in nets:
                        for other in (loads if is_output else drivers)[net]:
                            unit = units[other]
                            if unit is not None and unit not in CLOCK_ROWS and unit != PHYSICAL:
                                votes[unit] += 1
                if votes:
                    units[name] = votes.most_common(1)[0][0]
                    changed = True
    return {name: unit if unit is not None else REST for name, unit in units.items()}


# FIGURES
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "workload_energy_nj"]


def read_figures(path):
    with open(path) as report:
        check = json.load(report).get("checks", {}).get("power")
    if not check:
        raise ValueError(f"{path}: the power check did not run")
    if check.get("status") != "pass":
        raise ValueError(f"{path}: the power check has status {check.get('status')}")
    figures = {name: entry["value"] for name, entry in check.get("figures", {}).items()}
    missing = [name for name in FIGURES if figures.get(name) is None]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    run = next((item["text"] for item in check.get("items", []) if item.get("name") == "total"), "")
    return figures, run


def print_figures(figures, run):
    print(run)
    print()
    for name in FIGURES:
        print(f"{name:24s} {figures[name]:.3f}")
    print()


# TABLE
def kind_of(cell):
    if SRAM.match(cell):
        return "sram"
    if FLOP.match(cell):
        return "flop"
    return "logic"


def build_table(instances, units):
    rows = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    for name, (cell, watts) in instances.items():
        unit = units.get(name) or unit_by_name(name, cell) or REST
        entry = rows[unit][kind_of(cell)]
        entry[0] += 1
        entry[1] += watts * 1000.0
    return rows


def print_table(rows, title):
    order = CLOCK_ROWS + [unit for unit, _ in UNITS] + [PHYSICAL, REST]
    header = ["unit", "flops", "flops mW", "logic", "logic mW", "SRAMs", "SRAMs mW", "total mW", "share"]
    total = sum(entry[1] for row in rows.values() for entry in row.values())
    lines = []
    sums = collections.defaultdict(lambda: [0, 0.0])
    for unit in order:
        row = rows.get(unit, {})
        cells = []
        for kind in ("flop", "logic", "sram"):
            count, power = row.get(kind, [0, 0.0])
            sums[kind][0] += count
            sums[kind][1] += power
            cells += [f"{count:,}", f"{power:.3f}"]
        unit_total = sum(entry[1] for entry in row.values())
        lines.append([unit] + cells + [f"{unit_total:.3f}", f"{100.0 * unit_total / total:.1f}%"])
    cells = []
    for kind in ("flop", "logic", "sram"):
        cells += [f"{sums[kind][0]:,}", f"{sums[kind][1]:.3f}"]
    lines.append(["total"] + cells + [f"{total:.3f}", "100.0%"])

    widths = [max(len(header[i]), *(len(line[i]) for line in lines)) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def text(line):
        return " ".join(cell.ljust(width) if i == 0 else cell.rjust(width)
                        for i, (cell, width) in enumerate(zip(line, widths))).rstrip()

    print(title)
    print("-" * len(title))
    print()
    print(rule)
    print(text(header))
    print(rule)
    for line in lines[:-1]:
        print(text(line))
    print(rule)
    print(text(lines[-1]))
    print(rule)


def main():
    parser = argparse.ArgumentParser(description="Power of each unit from the sign-off's power/instances.tsv")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="the netlist that the power check read (layout/final.v)")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, for the pin directions")
    parser.add_argument("--report", help="report.json of the same run, whose power figures are printed first")
    parser.add_argument("--title", default="Power by unit", help="title line of the table")
    options = parser.parse_args()

    try:
        if options.report:
            figures, run = read_figures(options.report)
        instances = read_instances(options.instances)
        outputs = read_outputs(options.lef)
        netlist = read_netlist(options.netlist)
    except (OSError, ValueError) as error:
        sys.exit(f"power_table: {error}")

    # Physical cells are in the power table but not in the netlist.
    netlist_cells = sum(1 for cell, _ in instances.values() if not PHYSICAL_CELL.match(cell))
    unmatched = [name for name, (cell, _) in instances.items() if not PHYSICAL_CELL.match(cell) and name not in netlist]
    if unmatched:
        sys.exit(f"power_table: {len(unmatched)} of {netlist_cells} instances are not in {options.netlist}, "
                 f"such as {unmatched[0]}")

    units = attribute(netlist, outputs)
    rows = build_table(instances, units)
    total = sum(entry[1] for row in rows.values() for entry in row.values())
    if total <= 0.0:
        sys.exit(f"power_table: {options.instances} sums to {total} mW")
    if options.report:
        # The table must add up to the check's own total.
        if abs(total - figures["power_mw"]) > 0.001 * figures["power_mw"]:
            sys.exit(f"power_table: the instances sum to {total:.3f} mW, the report gives {figures['power_mw']:.3f} mW")
        print_figures(figures, run)
    print_table(rows, options.title)


if __name__ == "__main__":
    main()
