#!/usr/bin/env python3
"""Draw the global route's over-capacity gcells over the macros of a placed DEF, as SVG."""

import argparse
import re
import sys

WIDTH = 900
MACROS = {"fakeram_256x128": "#9db4cf", "fakeram7_256x32": "#b7cf9d", "fakeregfile_64x64": "#cfb99d",
          "fakeregfile_128x64": "#cfb99d"}


def macro_sizes(lef_dir):
    sizes = {}
    for master in MACROS:
        text = open(f"{lef_dir}/{master}.lef").read()
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
        sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    macros = []
    for master, x, y, orient in re.findall(
            r"-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((master, int(x) / units, int(y) / units, width, height))
    return die, macros


def read_report(path):
    cells = []
    congestion = None
    for line in open(path):
        match = re.search(r"congestion:(\d+)", line)
        if match:
            congestion = int(match.group(1))
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            if congestion is None:
                sys.exit(f"congestion_picture: a box without its congestion in {path}")
            cells.append(tuple(float(value) for value in match.groups()) + (congestion,))
            congestion = None
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("report", help="congestion report of the global router")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macros = read_def(args.def_file, macro_sizes(args.lef_dir))
    cells = read_report(args.report)
    scale = WIDTH / (die[2] - die[0])
    height = (die[3] - die[1]) * scale

    def box(x0, y0, x1, y1, fill, extra=""):
        return (f'<rect x="{(x0 - die[0]) * scale:.2f}" y="{height - (y1 - die[1]) * scale:.2f}" '
                f'width="{(x1 - x0) * scale:.2f}" height="{(y1 - y0) * scale:.2f}" fill="{fill}" {extra}/>')

    items = [box(die[0], die[1], die[2], die[3], "#ffffff", 'stroke="#000000" stroke-width="1"')]
    for master, x, y, width, length in macros:
        items.append(box(x, y, x + width, y + length, MACROS[master]))
    worst = max([cell[4] for cell in cells], default=1)
    for x0, y0, x1, y1, congestion in cells:
        shade = int(200 - 200 * congestion / worst)
        items.append(box(x0, y0, x1, y1, f"rgb(230,{shade},{shade})"))
    caption = f"{args.title}: {len(cells)} gcells over the adjusted capacity, worst by {worst} tracks"
    with open(args.out, "w") as stream:
        stream.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{WIDTH}" height="{height + 30:.0f}">\n')
        stream.write(f'<rect x="0" y="0" width="{WIDTH}" height="{height + 30:.0f}" fill="#ffffff"/>\n')
        stream.write("\n".join(items))
        stream.write(f'\n<text x="4" y="{height + 20:.0f}" font-family="DejaVu Sans" font-size="14">{caption}</text>\n')
        stream.write("</svg>\n")


if __name__ == "__main__":
    main()
