import os
import re
import time
from collections import Counter, defaultdict

import pya

# def_file and png_file come from the command line (-rd), and so may lef_files (comma-separated).
started = time.time()

# UNITS
# Label, colour and instance-name prefixes
UNITS = [
    ("core", "#d62728", ["u_core"]),
    ("window, operand selects", "#1f77b4", ["u_window"]),
    ("coefficients", "#9ec9ea", ["u_coef"]),
    ("lanes, reduction", "#2ca02c", ["u_lane", "u_reduce"]),
    ("median", "#ff7f0e", ["u_median"]),
    ("line buffer interface", "#9467bd", ["u_linebuf", "u_imem", "u_dmem"]),
    ("stall, AGU, resets", "#8c564b", ["u_stall", "u_agu", "u_rst"]),
    ("stream in", "#e377c2", ["u_axis_in"]),
    ("stream out", "#17becf", ["u_axis_out"]),
    ("host port", "#bcbd22", ["u_ahb", "u_bridge", "u_ctrl"]),
    ("clock tree", "#404040", ["clkbuf"]),
]
OTHER = ("unattributed", "#c8c8c8")
SPARE = ("spare cells", "#ff00ff")
SRAM = ("SRAM", "#8a8a8a", "#505050")
PIN = ("pins", "#000000")
CORE_AREA = "#f2f2f2"
DIE_FRAME = "#000000"
TEXT = "#202020"

PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap|antenna)")
SPARE_NAME = re.compile(r"^spare_[a-z]+[0-9]*_[0-9]+$")
CLOCK_TREE = len(UNITS) - 1

# Pins that do not carry the cell's own function (scan path, clocks) take no part in attribution, nor do nets
# above this size (resets, stall, scan enable), which would tie every unit together.
IGNORED_PINS = {"SCD", "SCE", "CLK", "GATE"}
NET_SIZE_MAX = 16

# PICTURE
WIDTH = 1080
HEIGHT = 864
MARGIN = 14                                # px
OVERSAMPLING = 3
LEGEND_TEXT = 17                           # px, capital height
LEGEND_ROW = 30                            # px
SWATCH = 18                                # px
PIN_DEPTH = 6.0                            # px into the die
PIN_WIDTH = 2.0                            # px

# KIT VIEWS
if "lef_files" in globals() and lef_files:
    lefs = lef_files.split(",")
else:
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
            os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
            os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")]

masters = {}                               # macro or site: (width, height)
blocks = set()
for path in lefs:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE"):
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                masters[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None

# READ THE DEF
# Only the outline, rows, cells, pins and the connection lists of the nets are read. Wiring is skipped.
component = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
pin_place = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
row = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")

scale = 1000.0
die = None
rows = pya.DBox()
cells = {}                                 # name: (master, box)
missing = Counter()                        # masters without a LEF size
pins = []                                  # (name, x, y)
nets = []                                  # lists of cell names
section = None
statement = ""
skip_wiring = False
net_cells = []

with open(def_file) as design:
    for line in design:
        text = line.strip()
        if section is None:
            if text.startswith("UNITS DISTANCE MICRONS"):
                scale = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(value) / scale for value in re.findall(r"-?\d+", text)]
                die = pya.DBox(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif text.startswith("ROW "):
                found = row.match(text)
                site = masters.get(found.group(1))
                x, y = float(found.group(2)) / scale, float(found.group(3)) / scale
                count_x, count_y = int(found.group(4)), int(found.group(5))
                step_x, step_y = float(found.group(6)) / scale, float(found.group(7)) / scale
                rows += pya.DBox(x, y, x + max(count_x - 1, 0) * step_x + (site[0] if site else step_x),
                                 y + max(count_y - 1, 0) * step_y + (site[1] if site else 0))
            elif text.startswith(("COMPONENTS", "PINS", "NETS")):
                section = text.split()[0]
            continue

        if text.startswith("END " + section):
            section = None
            continue

        if section == "NETS":
            if skip_wiring:
                skip_wiring = not text.endswith(";")
                continue
            if text.startswith("- "):
                net_cells = []
                text = text[2:].split(None, 1)[1] if len(text.split()) > 2 else ""
            for found in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)|([+;])", text):
                if found.group(3):
                    nets.append(net_cells)
                    skip_wiring = found.group(3) == "+" and not text.endswith(";")
                    break
                if found.group(1) != "PIN" and found.group(2) not in IGNORED_PINS:
                    net_cells.append(found.group(1))
            continue

        statement += " " + text
        if not text.endswith(";"):
            continue
        statement, text = "", statement.strip()
        if section == "COMPONENTS":
            found = component.match(text)
            if not found:
                continue
            if found.group(2) not in masters:
                missing[found.group(2)] += 1
                continue
            width, height = masters[found.group(2)]
            if found.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = float(found.group(3)) / scale, float(found.group(4)) / scale
            cells[found.group(1)] = (found.group(2), pya.DBox(x, y, x + width, y + height))
        elif section == "PINS":
            found = pin_place.search(text)
            if found and "USE POWER" not in text and "USE GROUND" not in text:
                pins.append((text.split()[1], float(found.group(1)) / scale, float(found.group(2)) / scale))

if missing:
    raise RuntimeError("no LEF size for %d masters, such as %s" % (len(missing), ", ".join(sorted(missing)[:5])))
if die is None or not cells:
    raise RuntimeError("%s: no DIEAREA or no placed components" % def_file)
print("picture: %d cells, %d pins, %d nets read from %s" % (len(cells), len(pins), len(nets), def_file))

# UNITS BY NAME
unit_of = {}
macros = []
spares = []
for name, (master, box) in cells.items():
    if master in blocks:
        macros.append((name, box))
        continue
    if PHYSICAL_ONLY.match(master):
        continue
    if SPARE_NAME.match(name):
        spares.append(box)
        continue
    unit_of[name] = None
    for index, (label_text, colour, prefixes) in enumerate(UNITS):
        if name.startswith(tuple(prefixes)):
            unit_of[name] = index
            break
by_name = sum(1 for unit in unit_of.values() if unit is not None and unit != CLOCK_TREE)

# UNITS BY CONNECTION
# Synthesis keeps hierarchical names on registers only, so the logic between them is given the unit that most
# of its already attributed neighbours belong to, one level of logic at a time outward from the registers.
neighbours = defaultdict(set)
for members in nets:
    members = [name for name in members if name in unit_of and unit_of[name] != CLOCK_TREE]
    if len(members) < 2 or len(members) > NET_SIZE_MAX:
        continue
    for name in members:
        neighbours[name].update(members)

frontier = {other for name, unit in unit_of.items() if unit is not None for other in neighbours[name]
            if unit_of[other] is None}
levels = 0
while frontier:
    levels += 1
    decided = {}
    for name in frontier:
        votes = Counter(unit_of[other] for other in neighbours[name] if unit_of[other] is not None)
        if votes:
            decided[name] = max(sorted(votes), key=lambda unit: votes[unit])
    for name, unit in decided.items():
        unit_of[name] = unit
    frontier = {other for name in decided for other in neighbours[name] if unit_of[other] is None}

counts = Counter(unit_of.values())
print("picture: %d logic cells, %d named by unit, %d attributed by connection in %d levels, %d unattributed"
      % (len(unit_of), by_name, len(unit_of) - by_name - counts[CLOCK_TREE] - counts[None], levels, counts[None]))
for index, (label_text, colour, prefixes) in enumerate(UNITS):
    print("picture:   %-26s %7d" % (label_text, counts[index]))
print("picture:   %-26s %7d" % (SPARE[0], len(spares)))

# CANVAS AND LEGEND
# The legend is laid out in pixels first, since its height sets the room left for the die.
generator = pya.TextGenerator.default_generator()
capital = generator.text("X", 0.001, 1.0).bbox().height() * 0.001


def text_width(words):
    return generator.text(words.upper(), 0.001, 1.0).bbox().width() * 0.001 / capital * LEGEND_TEXT


entries = ([(SRAM[0], SRAM[1])] + [(label_text, colour) for label_text, colour, prefixes in UNITS]
           + ([SPARE] if spares else []) + [OTHER, PIN])
placed_entries = []
x, line = MARGIN, 0
for label_text, colour in entries:
    width = SWATCH + 8 + text_width(label_text) + 22
    if x + width > WIDTH - MARGIN and x > MARGIN:
        x, line = MARGIN, line + 1
    placed_entries.append((label_text, colour, x, line))
    x += width
footnote = "die %g x %g um" % (die.width(), die.height())
if x + text_width(footnote) > WIDTH - MARGIN:
    x, line = MARGIN, line + 1
legend_height = (line + 1) * LEGEND_ROW

available_width = WIDTH - 2 * MARGIN
available_height = HEIGHT - 3 * MARGIN - legend_height
um_per_px = max(die.width() / available_width, die.height() / available_height)
left = die.center().x - WIDTH / 2.0 * um_per_px
top = die.top + MARGIN * um_per_px
canvas = pya.DBox(left, top - HEIGHT * um_per_px, left + WIDTH * um_per_px, top)
legend_top = die.bottom - MARGIN * um_per_px


def at(x_px, y_px):
    return pya.DPoint(left + x_px * um_per_px, legend_top - y_px * um_per_px)


# SHAPES
layout = pya.Layout()
layout.dbu = 0.001
picture = layout.create_cell("picture")
layers = []


def layer(fill, frame=None, width=0):
    index = layout.layer(len(layers) + 1, 0)
    layers.append((index, fill, frame or fill, width))
    return picture.shapes(index)


def write_text(shapes, words, origin, height):
    region = generator.text(words.upper(), layout.dbu, height / capital)
    shapes.insert(region.moved(pya.Vector(round(origin.x / layout.dbu), round(origin.y / layout.dbu))))


# The view draws its last layer on top, so layers are handed to it in reverse and the first made here is on top.
text_shapes = layer(TEXT)
pin_shapes = layer(PIN[1])
die_shapes = layer(DIE_FRAME, DIE_FRAME, 1)
sram_text = layer("#ffffff")
sram_shapes = layer(SRAM[1], SRAM[2], 1)
spare_shapes = layer(SPARE[1]) if spares else None
unit_shapes = [layer(colour) for label_text, colour, prefixes in UNITS]
other_shapes = layer(OTHER[1])
core_shapes = layer(CORE_AREA)

core_shapes.insert(rows if not rows.empty() else die)
die_shapes.insert(pya.DPath([die.p1, pya.DPoint(die.right, die.bottom), die.p2, pya.DPoint(die.left, die.top),
                             die.p1], um_per_px))
for name, unit in unit_of.items():
    (unit_shapes[unit] if unit is not None else other_shapes).insert(cells[name][1])
for box in spares:
    spare_shapes.insert(box)

# Macros and their names
for name, box in macros:
    sram_shapes.insert(box)
    parts = [part for part in re.split(r"[./]", name) if part != "u_sram"]
    short = re.sub(r"^u_", "", parts[-1])
    height = min(box.height(), box.width()) * 0.28
    width = generator.text(short.upper(), 0.001, 1.0).bbox().width() * 0.001 / capital * height
    write_text(sram_text, short, pya.DPoint(box.center().x - width / 2, box.center().y - height / 2), height)

# Pin marks
depth, half = PIN_DEPTH * um_per_px, PIN_WIDTH * um_per_px / 2
for name, x, y in pins:
    edge = min((x - die.left, "left"), (die.right - x, "right"), (y - die.bottom, "bottom"), (die.top - y, "top"))[1]
    if edge == "left":
        pin_shapes.insert(pya.DBox(die.left, y - half, die.left + depth, y + half))
    elif edge == "right":
        pin_shapes.insert(pya.DBox(die.right - depth, y - half, die.right, y + half))
    elif edge == "bottom":
        pin_shapes.insert(pya.DBox(x - half, die.bottom, x + half, die.bottom + depth))
    else:
        pin_shapes.insert(pya.DBox(x - half, die.top - depth, x + half, die.top))

# Legend
swatch_layers = {}
for label_text, colour, x, line in placed_entries:
    if colour not in swatch_layers:
        swatch_layers[colour] = layer(colour, SRAM[2] if label_text == SRAM[0] else colour,
                                      1 if label_text == SRAM[0] else 0)
    middle = line * LEGEND_ROW + LEGEND_ROW / 2.0
    swatch_layers[colour].insert(pya.DBox(at(x, middle + SWATCH / 2), at(x + SWATCH, middle - SWATCH / 2)))
    write_text(text_shapes, label_text, at(x + SWATCH + 8, middle + LEGEND_TEXT / 2), LEGEND_TEXT * um_per_px)
write_text(text_shapes, footnote, at(WIDTH - MARGIN - text_width(footnote), line * LEGEND_ROW + LEGEND_ROW / 2.0
                                    + LEGEND_TEXT / 2), LEGEND_TEXT * um_per_px)

# RENDER
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
for index, fill, frame, width in reversed(layers):
    info = layout.get_info(index)
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@1" % (info.layer, info.datatype)
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.save_image_with_options(png_file, WIDTH, HEIGHT, 0, OVERSAMPLING, 0, canvas, False)
print("picture: %s, %d x %d px, %.2f um a pixel, %.0f s" % (png_file, WIDTH, HEIGHT, um_per_px,
                                                           time.time() - started))
