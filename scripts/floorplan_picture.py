#!/usr/bin/env python3

import argparse
import html
import re
import sys
from collections import Counter, defaultdict

MACRO_PATTERN = r"^fake(ram|regfile)"
PHYSICAL_PATTERN = r"^(FILLER|DECAP|TAPCELL)"
GENERATED_PATTERN = r"^_\d+_$"

# Macro kinds: legend text, instance pattern, label, fill
MACRO_KINDS = [
    ("data SRAM, bank b slice s", r"u_data_(\d+)_(\d+)\.", lambda match: f"b{match[1]}\ns{match[2]}", "#c3d3e6"),
    ("CRC SRAM", r"u_crc_(\d+)\.", lambda match: f"CRC {match[1]}", "#f1d8a0"),
    ("pointer-table register file", r"u_ptr_table\.u_(\w+?)\.", lambda match: f"ptr {match[1][:2]}", "#c5e3c0"),
    ("log register file", r"u_log_stage\.", lambda match: "log RF", "#eec3d6"),
]
OTHER_MACRO_FILL = "#dddddd"

# Units: legend text, map label, colour
UNITS = {
    "u_ingress": ("ingress", "ingress", "#1f77b4"),
    "u_read": ("read", "read", "#ff7f0e"),
    "u_conflict": ("conflict table", "conflict", "#2ca02c"),
    "u_alloc": ("allocator", "alloc", "#d62728"),
    "u_banks": ("bank steering", "steer", "#9467bd"),
    "u_commit": ("commit", "commit", "#8c564b"),
    "u_log_stage": ("log staging", "log", "#e377c2"),
    "u_drain": ("drain", "drain", "#17becf"),
    "u_replay": ("replay", "replay", "#bcbd22"),
    "u_regs": ("registers", "regs", "#333333"),
}
# The register port's clock crossing is drawn with the registers it serves.
UNIT_ALIASES = {"u_reg_cdc": "u_regs"}
OTHER_UNIT_COLOUR = "#a0a0a0"
NO_UNIT_COLOUR = "#e6e6e6"
MINIMUM_NAMED = 4
KEEPOUT_COLOUR = "#c00000"

# Pin groups: legend text, name pattern, colour
PIN_GROUPS = [
    ("in_", r"^in_", "#1f77b4"),
    ("st_", r"^st_", "#2ca02c"),
    ("rd_", r"^rd_", "#ff7f0e"),
    ("m_axi_", r"^m_axi_", "#17becf"),
    ("reg_", r"^reg_", "#6b6b00"),
    ("scan_", r"^scan_", "#9467bd"),
    ("clocks", r"clk", "#d62728"),
    ("resets", r"^rst_", "#8c564b"),
]

WIDTH = 800
WEST_MARGIN = 40
EAST_MARGIN = 68
TOP_MARGIN = 28
SOUTH_MARGIN = 56
FONT = "DejaVu Sans"


# DEF

def point_after(words, keywords):
    for index, word in enumerate(words):
        if word in keywords and index + 3 < len(words) and words[index + 1] == "(":
            return int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return None


def rectangles(words):
    boxes = []
    for index, word in enumerate(words):
        if word == "RECT":
            values = [int(value) for value in words[index + 1:index + 9] if value not in "()"]
            boxes.append(tuple(values[:4]))
    return boxes


def read_def(path):
    design = {"name": "design", "scale": 1000, "die": None, "components": [], "pins": [], "keepouts": [],
              "unplaced": 0}
    wanted = {"COMPONENTS", "PINS", "BLOCKAGES"}
    seen = set()
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ; ").split()
            if not words:
                continue

            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["scale"] = int(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(value) for value in words[1:] if value not in "();"]
                    xs, ys = values[0::2], values[1::2]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] in wanted:
                    section = words[0]
                elif words[0] in ("SPECIALNETS", "NETS") and {"COMPONENTS", "PINS"} <= seen:
                    break
                continue

            if words[:2] == ["END", section]:
                seen.add(section)
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue

            if section == "COMPONENTS":
                place = point_after(statement, ("PLACED", "FIXED", "COVER"))
                if place:
                    design["components"].append((statement[1], statement[2]) + place)
                else:
                    design["unplaced"] += 1
            elif section == "PINS":
                use = statement[statement.index("USE") + 1] if "USE" in statement else "SIGNAL"
                place = point_after(statement, ("PLACED", "FIXED", "COVER"))
                if place and use not in ("POWER", "GROUND"):
                    design["pins"].append((statement[1], place[0], place[1]))
            elif section == "BLOCKAGES" and statement[1] == "PLACEMENT":
                design["keepouts"].extend(rectangles(statement))
            statement = []

    if design["die"] is None or "COMPONENTS" not in seen or "PINS" not in seen:
        sys.exit(f"{path}: no DIEAREA, COMPONENTS or PINS section")
    return design


def read_lef_size(path, master):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        sys.exit(f"no LEF for macro master {master}: {error}")
    match = re.search(rf"^MACRO\s+{re.escape(master)}\b.*?\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M)
    if not match:
        sys.exit(f"{path}: no SIZE for macro {master}")
    return float(match.group(1)), float(match.group(2))


# SVG

class Canvas:
    def __init__(self, die, scale, legend_height):
        self.die = die
        self.scale = scale
        die_width = (die[2] - die[0]) / scale
        die_height = (die[3] - die[1]) / scale
        self.pixels = (WIDTH - WEST_MARGIN - EAST_MARGIN) / die_width
        self.die_height = die_height * self.pixels
        self.height = TOP_MARGIN + self.die_height + SOUTH_MARGIN + legend_height
        self.items = []

    def x(self, value):
        return WEST_MARGIN + (value - self.die[0]) / self.scale * self.pixels

    def y(self, value):
        return TOP_MARGIN + self.die_height - (value - self.die[1]) / self.scale * self.pixels

    def box(self, x0, y0, x1, y1):
        left, right = self.x(x0), self.x(x1)
        bottom, top = self.y(y0), self.y(y1)
        return left, top, right - left, bottom - top

    def rect(self, left, top, width, height, fill, stroke=None, stroke_width=1.0):
        self.items.append(f'<rect x="{left:.2f}" y="{top:.2f}" width="{width:.2f}" height="{height:.2f}" '
                          f'fill="{fill}"' + self.stroke(stroke, stroke_width) + "/>")

    def line(self, x0, y0, x1, y1, stroke, width=1.0):
        self.items.append(f'<line x1="{x0:.2f}" y1="{y0:.2f}" x2="{x1:.2f}" y2="{y1:.2f}"'
                          + self.stroke(stroke, width) + "/>")

    # ImageMagick's own renderer takes the stroke opacity as 0 unless it is given.
    @staticmethod
    def stroke(colour, width):
        if not colour:
            return ""
        return f' stroke="{colour}" stroke-width="{width}" stroke-opacity="1"'

    def text(self, x, y, words, size=12, fill="#000000", anchor="start", bold=False, upright=False, halo=False):
        lines = words.split("\n")
        for number, line in enumerate(lines):
            shift = (number - (len(lines) - 1) / 2) * size * 1.1 + size * 0.35
            # ImageMagick's own renderer turns rotate() and matrix() the wrong way round. A quarter turn is
            # written instead as two mirrors, which every renderer reads alike, and text is never grouped
            # under a transform, which that renderer misplaces.
            if upright:
                turn = f"translate({x:.2f},{y:.2f}) matrix(0,1,1,0,0,0) scale(-1,1)"
                place = f'x="0" y="{shift:.2f}" transform="{turn}"'
            else:
                place = f'x="{x:.2f}" y="{y + shift:.2f}"'
            attributes = (f'{place} font-family="{FONT}" font-size="{size}" '
                          f'font-weight="{"bold" if bold else "normal"}" text-anchor="{anchor}"')
            # A white outline drawn first keeps a label readable over the unit regions.
            if halo:
                self.items.append(f'<text {attributes} fill="#ffffff"{self.stroke("#ffffff", 3)}>'
                                  f'{html.escape(line)}</text>')
            self.items.append(f'<text {attributes} fill="{fill}">{html.escape(line)}</text>')

    def write(self, path):
        with open(path, "w") as stream:
            stream.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{WIDTH}" height="{self.height:.0f}" '
                         f'viewBox="0 0 {WIDTH} {self.height:.0f}">\n')
            stream.write(f'<rect x="0" y="0" width="{WIDTH}" height="{self.height:.0f}" fill="#ffffff"/>\n')
            stream.write("\n".join(self.items))
            stream.write("\n</svg>\n")


# OBJECTS

def unit_of(name):
    head = name.lstrip("\\").split(".", 1)[0]
    if head == name.lstrip("\\") or re.match(GENERATED_PATTERN, head):
        return None
    return UNIT_ALIASES.get(head, head)


def macro_kind(name):
    for index, (_, pattern, label, _) in enumerate(MACRO_KINDS):
        match = re.search(pattern, name.lstrip("\\"))
        if match:
            return index, label(match)
    return None, None


def pin_group(name):
    for index, (_, pattern, _) in enumerate(PIN_GROUPS):
        if re.search(pattern, name):
            return index
    return None


def footprint(component, sizes, scale):
    _, master, x, y, orient = component
    width, height = (value * scale for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


# DRAWING

def draw_units(canvas, cells, die, bin_size):
    counts = defaultdict(Counter)
    for unit, x, y in cells:
        counts[(int((x - die[0]) // bin_size), int((y - die[1]) // bin_size))][unit] += 1

    def around(column, row):
        total = Counter()
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                total.update(counts.get((column + dx, row + dy), {}))
        total.pop(None, None)
        return total

    # A bin takes the unit with the most cells in it and its eight neighbours, which smooths the regions.
    peaks = {}
    for (column, row) in counts:
        box = canvas.box(die[0] + column * bin_size, die[1] + row * bin_size,
                         min(die[0] + (column + 1) * bin_size, die[2]), min(die[1] + (row + 1) * bin_size, die[3]))
        named = around(column, row)
        if sum(named.values()) < MINIMUM_NAMED:
            canvas.rect(*box, NO_UNIT_COLOUR)
            continue
        unit, count = named.most_common(1)[0]
        canvas.rect(*box, UNITS[unit][2] if unit in UNITS else OTHER_UNIT_COLOUR)
        if unit in UNITS and count > peaks.get(unit, (0, None))[0]:
            peaks[unit] = (count, (column, row))

    labels = []
    for unit, (_, (column, row)) in peaks.items():
        labels.append((canvas.x(die[0] + (column + 0.5) * bin_size), canvas.y(die[1] + (row + 0.5) * bin_size),
                       UNITS[unit][1]))
    return labels


def draw_macros(canvas, macros):
    for box, kind, label in macros:
        fill = MACRO_KINDS[kind][3] if kind is not None else OTHER_MACRO_FILL
        left, top, width, height = canvas.box(*box)
        canvas.rect(left, top, width, height, fill, stroke="#222222", stroke_width=1.2)
        centre_x, centre_y = left + width / 2, top + height / 2
        if width >= 30:
            canvas.text(centre_x, centre_y, label, size=12, anchor="middle", bold=True)
        else:
            canvas.text(centre_x, centre_y, label.replace("\n", " "), size=11, anchor="middle", bold=True,
                        upright=True)


def draw_keepouts(canvas, keepouts, scale):
    for box in keepouts:
        left, top, width, height = canvas.box(*box)
        canvas.rect(left, top, width, height, "#ffffff", stroke=KEEPOUT_COLOUR, stroke_width=1.5)
        step = 7.0
        offset = step
        while offset < width + height:
            x0, y0 = left + max(0.0, offset - height), top + min(offset, height)
            x1, y1 = left + min(offset, width), top + max(0.0, offset - width)
            canvas.line(x0, y0, x1, y1, KEEPOUT_COLOUR, 0.8)
            offset += step
        size = f"{(box[2] - box[0]) / scale:g} x {(box[3] - box[1]) / scale:g} um"
        canvas.text(left + width / 2, top + height / 2, "keep-out\n" + size, size=10,
                    anchor="middle", bold=True, fill=KEEPOUT_COLOUR, halo=True)


def text_width(words, size):
    return len(words) * size * 0.6


def draw_pins(canvas, pins, die):
    ranges = defaultdict(list)
    singles = defaultdict(list)
    sides = defaultdict(Counter)
    for name, x, y in pins:
        group = pin_group(name)
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        sides[group][side] += 1
        colour = PIN_GROUPS[group][2] if group is not None else "#000000"
        px, py = canvas.x(x), canvas.y(y)
        ticks = {"west": (px - 7, py, px - 1, py), "east": (px + 1, py, px + 7, py),
                 "south": (px, py + 1, px, py + 7), "north": (px, py - 1, px, py - 7)}
        canvas.line(*ticks[side], colour, 1.0)
        if group is not None and PIN_GROUPS[group][0].endswith("_"):
            ranges[(side, group)].append(py if side in ("west", "east") else px)
        else:
            singles[side].append((px if side in ("south", "north") else py, name, colour))

    # Bus groups as a bar and prefix
    for (side, group), places in ranges.items():
        _, _, colour = PIN_GROUPS[group]
        low, high = min(places), max(places)
        if side in ("west", "east"):
            x = canvas.x(die[0]) - 11 if side == "west" else canvas.x(die[2]) + 11
            canvas.line(x, low - 1, x, high + 1, colour, 2.5)
            anchor = "end" if side == "west" else "start"
            canvas.text(x - 5 if side == "west" else x + 5, (low + high) / 2, PIN_GROUPS[group][0], size=12,
                        anchor=anchor, fill=colour, bold=True)
        else:
            y = canvas.y(die[1]) + 11 if side == "south" else canvas.y(die[3]) - 11
            canvas.line(low - 1, y, high + 1, y, colour, 2.5)
            canvas.text((low + high) / 2, y + 10 if side == "south" else y - 10, PIN_GROUPS[group][0], size=12,
                        anchor="middle", fill=colour, bold=True)

    # Single pins by name, neighbours on one line
    for side, members in singles.items():
        members.sort()
        clusters = [[members[0]]]
        for member in members[1:]:
            if member[0] - clusters[-1][-1][0] < 20:
                clusters[-1].append(member)
            else:
                clusters.append([member])
        for cluster in clusters:
            words = [(name, colour) for _, name, colour in cluster]
            width = sum(text_width(name + ", ", 11) for name, _ in words)
            place = cluster[0][0]
            if side in ("south", "north"):
                x = min(max(place - 4, canvas.x(die[0]) - WEST_MARGIN + 4), WIDTH - width - 4)
                y = canvas.y(die[1]) + 38 if side == "south" else canvas.y(die[3]) - 38
                canvas.line(place, y - (16 if side == "south" else -16), place, y - 6, "#888888", 0.8)
            else:
                x = canvas.x(die[0]) - width - 14 if side == "west" else canvas.x(die[2]) + 14
                y = place
            for number, (name, colour) in enumerate(words):
                label = name + ("," if number < len(words) - 1 else "")
                canvas.text(x, y, label, size=11, fill=colour, bold=True)
                x += text_width(label + " ", 11)
    return {group: counter.most_common(1)[0][0] for group, counter in sides.items()}


def draw_legend(canvas, top, pin_sides):
    columns = [WEST_MARGIN, WEST_MARGIN + 196, WEST_MARGIN + 388, WEST_MARGIN + 572]
    row_height = 17

    def entry(column, row, colour, words, outline=None):
        x, y = columns[column], top + 17 + row * row_height
        canvas.rect(x, y - 6, 12, 12, colour, stroke=outline)
        canvas.text(x + 17, y, words, size=12)

    canvas.text(columns[0], top, "Macros", size=12, bold=True)
    for row, (kind, _, _, fill) in enumerate(MACRO_KINDS):
        entry(0, row, fill, kind, outline="#222222")
    entry(0, len(MACRO_KINDS), "#ffffff", "placement keep-out", outline=KEEPOUT_COLOUR)

    canvas.text(columns[1], top, "Standard cells by unit", size=12, bold=True)
    units = list(UNITS.values())
    half = (len(units) + 1) // 2
    for index, (name, label, colour) in enumerate(units):
        column, row = (1, index) if index < half else (2, index - half)
        entry(column, row, colour, name if name == label else f"{name} ({label})")
    entry(2, len(units) - half, OTHER_UNIT_COLOUR, "other units")
    entry(2, len(units) - half + 1, NO_UNIT_COLOUR, "generated names only")

    canvas.text(columns[3], top, "Pins", size=12, bold=True)
    row = 0
    for group, (name, _, colour) in enumerate(PIN_GROUPS):
        if group in pin_sides:
            entry(3, row, colour, f"{name}, {pin_sides[group]}")
            row += 1


def main():
    parser = argparse.ArgumentParser(
        description="Draw the floorplan of a placed or routed DEF as SVG: the die, the macros by kind, where "
                    "each unit's standard cells lie, the placement keep-outs and the pin sides.",
        epilog="doc/floorplan.png is made by 'make floorplan-picture'.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef-dir", required=True, help="folder with one LEF per macro master, named after it")
    parser.add_argument("--out", required=True, help="SVG to write")
    parser.add_argument("--bin", type=float, default=4.0, help="unit map bin in um (default 4)")
    args = parser.parse_args()

    design = read_def(args.def_file)
    scale = design["scale"]
    die = design["die"]

    # SORTING
    sizes = {}
    macros = []
    cells = []
    for component in design["components"]:
        name, master, x, y, _ = component
        if re.search(MACRO_PATTERN, master):
            if master not in sizes:
                sizes[master] = read_lef_size(f"{args.lef_dir}/{master}.lef", master)
            kind, label = macro_kind(name)
            macros.append((footprint(component, sizes, scale), kind, label if label else master))
        elif not re.search(PHYSICAL_PATTERN, master):
            cells.append((unit_of(name), x, y))
    if not macros:
        sys.exit(f"{args.def_file}: no component with a master matching {MACRO_PATTERN}")
    named = sum(1 for unit, _, _ in cells if unit)
    print(f"{len(macros)} macros, {len(cells)} cells ({named} in named units), {len(design['pins'])} pins, "
          f"{len(design['keepouts'])} keep-outs, {design['unplaced']} unplaced")

    # PICTURE
    legend_rows = max(len(MACRO_KINDS) + 1, len(PIN_GROUPS), (len(UNITS) + 1) // 2 + 2)
    canvas = Canvas(die, scale, legend_height=legend_rows * 17 + 28)
    width_um = (die[2] - die[0]) / scale
    height_um = (die[3] - die[1]) / scale
    canvas.text(WEST_MARGIN, 12, f"{design['name']} floorplan, {width_um:.3f} x {height_um:.3f} um",
                size=13, bold=True)

    unit_labels = draw_units(canvas, cells, die, args.bin * scale)
    draw_macros(canvas, macros)
    draw_keepouts(canvas, design["keepouts"], scale)
    canvas.rect(*canvas.box(*die), "none", stroke="#000000", stroke_width=1.5)
    for x, y, label in unit_labels:
        canvas.text(x, y, label, size=12, anchor="middle", bold=True, halo=True)
    pin_sides = draw_pins(canvas, design["pins"], die)
    draw_legend(canvas, TOP_MARGIN + canvas.die_height + SOUTH_MARGIN + 4, pin_sides)
    canvas.write(args.out)


if __name__ == "__main__":
    main()
