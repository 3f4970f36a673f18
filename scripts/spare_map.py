#!/usr/bin/env python3

import argparse
import csv
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lef, read_settings
from spare_report import SPARE, TIE, Network, kit_lefs, manhattan

INVERTERS = ("sg13g2_inv_1", "sg13g2_inv_4")

# SUBSTITUTIONS
# Each master of ECO 1 with the spares that can stand for it, in order of preference. A part is a tuple of the
# spare masters that can serve as it.
SUBSTITUTES = {
    "sg13g2_and2_1": [([("sg13g2_and2_1",)], ""),
                      ([("sg13g2_and4_1",)], "and4 with both inputs doubled")],
    "sg13g2_and3_1": [([("sg13g2_and4_1",)], "and4 with one input doubled"),
                      ([("sg13g2_and2_1",), ("sg13g2_and2_1",)], "and2 of an and2 and the third input")],
    "sg13g2_nand4_1": [([("sg13g2_and4_1",), INVERTERS], "and4 and an inverter on its output")],
    "sg13g2_nor2b_1": [([("sg13g2_nor2_1",), INVERTERS], "nor2 with an inverter on B_N"),
                       ([("sg13g2_and2_1",), INVERTERS], "and2 of inverted A and B_N")],
    "sg13g2_or2_1": [([("sg13g2_or2_1",)], ""),
                     ([("sg13g2_nor2_1",), INVERTERS], "nor2 and an inverter on its output")],
    "sg13g2_inv_1": [([INVERTERS], "")],
    "sg13g2_buf_1": [([("sg13g2_buf_1", "sg13g2_buf_4")], "")],
}


def options(master):
    return SUBSTITUTES.get(master, [([(master,)], "")])


def short(master):
    return re.sub(r"^sg13g2_", "", master)


def literal(text):
    return f"``{text}``" if text else ""


def rst_table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def main():
    project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", help="ECO 1's cells, as scripts/eco1_cells.py writes them")
    parser.add_argument("def_file", help="final DEF of release 1.2")
    parser.add_argument("--settings", default=os.path.join(project, "flow", "settings.tcl"))
    parser.add_argument("--lef", action="append", default=None)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    if "spare_distance" not in settings:
        print(f"spare_map: no spare_distance in {args.settings}")
        return 1
    bound = float(settings["spare_distance"])
    with open(args.cells) as table:
        rows = list(csv.DictReader(line for line in table if not line.startswith("#")))
    macros, _, _ = read_lef(args.lef or kit_lefs())
    design = read_def(args.def_file)
    network = Network(design, macros)
    components = design["components"]

    # ECO 1 CELLS
    # A cell on the scan path alone is placed beside the ECO cells that it joins, since the chains of release 1.2
    # are stitched anew and its neighbours on the chain of release 1.1 are not.
    cells = {}
    by_cell = defaultdict(list)
    for row in rows:
        by_cell[row["cell"]].append(row)
    for name, pins in by_cell.items():
        cell = cells[name] = {"master": pins[0]["master"], "anchors": set(), "links": set(), "clock": None}
        scan_only = all(row["role"] == "scan" for row in pins)
        for row in pins:
            if row["role"] == "data":
                cell["anchors"].update(row["anchors"].split())
            if row["role"] == "data" or scan_only:
                cell["links"].update(row["eco_cells"].split())
            if row["role"] == "clock":
                cell["clock"] = next((a[5:] for a in row["anchors"].split() if a.startswith("port:")), None)

    # ANCHORS IN RELEASE 1.2
    # Registers keep their names through synthesis, but the scan swap may have left its suffix, and a register
    # whose type changed keeps only the name before its type.
    def plain(name):
        return re.sub(r"_scan_swap$", "", name.replace("\\", ""))

    by_name = {plain(n): n for n in components}
    by_base = defaultdict(list)
    for name in components:
        if "$_" in name:
            by_base[plain(name).split("$_")[0]].append(name)

    # A port stands for its signal, which can be joined at any pin of the port's net and of the repeaters on its
    # way to or from the logic.
    def port_places(port):
        net = network.pin_net.get(("PIN", port))
        if net is None:
            return [network.ports[port]] if port in network.ports else []
        if network.driver(net) == ("PIN", port):
            nets = list(network.tree(net))
        else:
            nets = []
            while net is not None and net not in nets:
                nets.append(net)
                source = network.driver(net)
                if source is None or source[0] == "PIN" or not network.is_repeater(source[0]):
                    break
                net = network.pin_net.get((source[0], network.pins(source[0], "INPUT")[0]))
        return [at for net in nets for at in map(network.place, network.users.get(net, [])) if at]

    def positions(anchor):
        if anchor.startswith("port:"):
            return port_places(anchor[5:])
        instance = plain(anchor.rsplit("/", 1)[0])
        found = by_name.get(instance)
        if found is None and "$_" in instance and len(by_base.get(instance.split("$_")[0], [])) == 1:
            found = by_base[instance.split("$_")[0]][0]
        return [network.place((found, ""))] if found else []

    anchor_places = {}
    lost = set()
    for cell in cells.values():
        for anchor in cell["anchors"]:
            found = positions(anchor)
            if found:
                anchor_places[anchor] = found
            else:
                lost.add(anchor)

    # SPARES
    spares = defaultdict(list)
    for name, component in components.items():
        if SPARE.match(name) and not TIE.match(component["master"]) and component["at"] is not None:
            clock = network.clock(name) if network.is_flop(name) else None
            spares[(component["master"], clock)].append((name, network.place((name, ""))))
    used = set()

    def is_flop_master(master):
        return "CLK" in macros.get(master, {}).get("pins", {})

    def nearest_spare(masters, clock, centre, taken):
        best = None
        for master in masters:
            for name, at in spares.get((master, clock), []):
                if name in used or name in taken:
                    continue
                gap = manhattan(at, centre)
                if best is None or gap < best[1]:
                    best = (name, gap, at)
        return best

    # The best choice for a cell: the first substitution whose spares all lie within the bound, each the nearest.
    def choose(cell, centre):
        clock = cell["clock"] if is_flop_master(cell["master"]) else None
        fallback = None
        for parts, note in options(cell["master"]):
            taken = set()
            picked = []
            for masters in parts:
                found = nearest_spare(masters, clock, centre, taken)
                if found is None:
                    break
                taken.add(found[0])
                picked.append(found)
            if len(picked) != len(parts):
                continue
            choice = (picked, note, max(p[1] for p in picked))
            if choice[2] <= bound:
                return choice, True
            if fallback is None or choice[2] < fallback[2]:
                fallback = choice
        return fallback, False

    def candidates(cell, centre):
        clock = cell["clock"] if is_flop_master(cell["master"]) else None
        count = 0
        for parts, _ in options(cell["master"]):
            for masters in parts[:1]:
                count += sum(1 for m in masters for name, at in spares.get((m, clock), [])
                             if name not in used and manhattan(at, centre) <= bound)
        return count

    # MAPPING
    # A cell is placed once the cells that it joins are; where they join each other in a loop, the cell with the
    # most known places goes first.
    placed = {}
    results = {}
    waiting = set(cells)

    def median(points):
        return (statistics.median(p[0] for p in points), statistics.median(p[1] for p in points))

    # The places of a cell's anchors and of the spares of the ECO cells that it joins. A signal with several places
    # is taken at the one nearest the centre of the others.
    def label(anchor):
        return literal(anchor if anchor.startswith("port:") else anchor.rsplit("/", 1)[0])

    def joined(name):
        cell = cells[name]
        ends = [(label(a), anchor_places[a][0]) for a in cell["anchors"] if len(anchor_places.get(a, [])) == 1]
        ends += [(f"{literal(link)} (spare)", placed[link]) for link in cell["links"] if link in placed]
        spread = [a for a in cell["anchors"] if len(anchor_places.get(a, [])) > 1]
        if spread:
            middle = median([at for _, at in ends] or [p for a in spread for p in anchor_places[a]])
            ends += [(label(a), min(anchor_places[a], key=lambda at: manhattan(at, middle))) for a in spread]
        return ends

    def known(name):
        return [at for _, at in joined(name)]

    while waiting:
        ready = [n for n in waiting if all(link in placed or link not in cells for link in cells[n]["links"])
                 and known(n)]
        if not ready:
            ready = sorted((n for n in waiting if known(n)), key=lambda n: (-len(known(n)), n))[:1]
        if not ready:
            for name in sorted(waiting):
                results[name] = None
            break
        centres = {n: median(known(n)) for n in ready}
        for name in sorted(ready, key=lambda n: (candidates(cells[n], centres[n]), n)):
            choice, within = choose(cells[name], centres[name])
            results[name] = (choice, within, centres[name])
            if choice and within:
                used.update(p[0] for p in choice[0])
                placed[name] = choice[0][0][2]
            else:
                placed[name] = centres[name]
            waiting.discard(name)

    # TABLE
    table = []
    notes = Counter()
    ran_short = Counter()
    mapped = 0
    for name in sorted(cells, key=lambda n: (cells[n]["master"], n)):
        cell = cells[name]
        result = results.get(name)
        if result is None or result[0] is None:
            table.append([literal(name), short(cell["master"]), "none", "", "", "no"])
            ran_short[cell["master"]] += 1
            continue
        (picked, note, distance), within, centre = result
        spare_masters = [components[p[0]]["master"] for p in picked]
        used_text = " + ".join(f"{literal(p[0])} ({short(m)})" for p, m in zip(picked, spare_masters))
        if spare_masters != [cell["master"]]:
            notes[f"{short(cell['master'])} = {note or ' + '.join(short(m) for m in spare_masters)}"] += 1
        far = max(((text, manhattan(at, picked[0][2])) for text, at in joined(name)), key=lambda item: item[1],
                  default=None)
        far_text = f"{far[0]} {far[1]:.0f} um" if far else ""
        table.append([literal(name), short(cell["master"]), used_text, f"{distance:.1f}", far_text,
                      "yes" if within else "no"])
        if within:
            mapped += 1
        else:
            ran_short[cell["master"]] += 1

    print(rst_table(["cell", "master", "spares used", "to anchor centre um", "farthest anchor from the spare",
                     f"within {bound:g} um"], table))
    print()
    if lost:
        print(f"anchors not found in {args.def_file}: {', '.join(sorted(lost))}")
    else:
        print(f"all {len(anchor_places)} anchors found by name")
    for note, count in sorted(notes.items()):
        print(f"substitution: {note} ({count} {'cell' if count == 1 else 'cells'})")
    flop_clocks = Counter(key[1] for key, names in spares.items() for _ in names if key[1])
    print(f"spares: {sum(len(v) for v in spares.values())} gates and flops, flops by clock "
          + (", ".join(f"{clock} {count}" for clock, count in sorted(flop_clocks.items())) or "none"))
    shortage = ", ".join(f"{short(m)} ({c})" for m, c in sorted(ran_short.items())) or "none"
    print(f"spare_map: {mapped} of {len(cells)} cells of ECO 1 mapped to spares within {bound:g} um; "
          f"kinds that ran short: {shortage}")
    return 1 if ran_short or lost else 0


if __name__ == "__main__":
    sys.exit(main())
