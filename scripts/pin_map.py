#!/usr/bin/env python3
import argparse
import re
import sys

EDGE_ORDER = ("west", "east", "north", "south")


def read_pins(def_path):
    units = None
    die = None
    pins = []
    statement = []
    in_pins = False
    with open(def_path) as layout:
        for line in layout:
            text = line.strip()
            if units is None and text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif die is None and text.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", text)]
            elif text.startswith("PINS"):
                in_pins = True
            elif text.startswith("END PINS"):
                break
            elif in_pins:
                statement.extend(text.split())
                if statement and statement[-1] == ";":
                    pins.append(statement)
                    statement = []
    if units is None or die is None:
        raise ValueError(f"{def_path}: no UNITS or DIEAREA line")

    result = []
    for words in pins:
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
        if use in ("POWER", "GROUND") or "LAYER" not in words:
            continue
        at = words.index("LAYER")
        layer = words[at + 1]
        x1, y1, x2, y2 = (float(words[at + k]) for k in (3, 4, 7, 8))
        for keyword in ("PLACED", "FIXED"):
            if keyword in words:
                place = words.index(keyword)
                x, y = float(words[place + 2]), float(words[place + 3])
                break
        else:
            raise ValueError(f"{def_path}: pin {name} is not placed")
        centre = ((x + (x1 + x2) / 2.0) / units, (y + (y1 + y2) / 2.0) / units)
        result.append({"name": name, "layer": layer, "direction": direction.lower(), "at": centre})
    die = [value / units for value in die]
    return die, result


def edge_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def pin_groups(die, pins):
    groups = {}
    for pin in pins:
        edge = edge_of(pin["at"], die)
        along = pin["at"][1] if edge in ("west", "east") else pin["at"][0]
        match = re.match(r"^(\w+)\[(\d+)\]$", pin["name"])
        base = match.group(1) if match else pin["name"]
        key = (edge, pin["layer"], base)
        group = groups.setdefault(key, {"bits": [], "along": [], "direction": pin["direction"]})
        group["along"].append(along)
        if match:
            group["bits"].append(int(match.group(2)))
    return groups


def table(die, groups):
    rows = []
    for (edge, layer, base), group in sorted(groups.items(),
                                             key=lambda item: (EDGE_ORDER.index(item[0][0]), min(item[1]["along"]))):
        bits = group["bits"]
        name = f"``{base}[{max(bits)}:{min(bits)}]``" if bits else f"``{base}``"
        count = len(group["along"])
        span = f"{min(group['along']):.2f} to {max(group['along']):.2f}" if count > 1 else f"{group['along'][0]:.2f}"
        rows.append((edge, layer, name, group["direction"], str(count), span))

    header = ("edge", "layer", "port", "dir", "pins", "position (um)")
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="pin map of the routed layout by edge and layer, as an RST table")
    parser.add_argument("def_path", help="routed DEF")
    parser.add_argument("-o", "--output", help="file to write; the table is printed without it")
    options = parser.parse_args()
    try:
        die, pins = read_pins(options.def_path)
    except (OSError, ValueError) as error:
        sys.exit(f"pin_map: {error}")
    if not pins:
        sys.exit(f"pin_map: {options.def_path} has no signal pins")

    lines = [f"Die {die[2] - die[0]:g} x {die[3] - die[1]:g} um, {len(pins)} signal pins. Positions run along "
             "the edge, from the south on the west and east edges and from the west on the north and south "
             "edges.", ""]
    lines += table(die, pin_groups(die, pins))
    text = "\n".join(lines) + "\n"
    if options.output:
        with open(options.output, "w") as output:
            output.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
