#!/usr/bin/env python3
"""M6 and M7 use of the global route in the data SRAMs' pin channels."""

import argparse
import re
import sys

DATA_MACRO = "fakeram_256x128"
LAYERS = {"M6": "Y", "M7": "X"}  # preferred direction, as the TRACKS axis that carries the wires
RESERVED_EVERY = 4


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    tracks = {}
    for axis, start, count, step, layer in re.findall(
            r"TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\w+)", text):
        if LAYERS.get(layer) == axis:
            tracks[layer] = (int(start), int(count), int(step))
    macros = {}
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text):
        if master == DATA_MACRO:
            macros[name] = (int(x), int(y), orient)
    return units, tracks, macros


def macro_size(lef_path):
    text = open(lef_path).read()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % DATA_MACRO, text, re.S)
    if not match:
        sys.exit(f"channel_usage: no size for {DATA_MACRO} in {lef_path}")
    return float(match.group(1)), float(match.group(2))


def channels(macros, width, height):
    """Pin channels: the gap between an MY macro and the R0 macro east of it, in each macro row."""
    rows = {}
    for name, (x, y, orient) in macros.items():
        rows.setdefault(y, []).append((x, orient, name))
    found = []
    for y, row in sorted(rows.items()):
        row.sort()
        for (x0, orient0, _), (x1, orient1, _) in zip(row, row[1:]):
            if orient0 == "FN" and orient1 == "N" and x1 > x0 + width:
                found.append((x0 + width, y, x1, y + height))
    return found


def free_tracks(tracks, layer, low, high):
    start, count, step = tracks[layer]
    free = 0
    for index in range(count):
        position = start + index * step
        if low <= position < high and index % RESERVED_EVERY != 0:
            free += 1
    return free


def guide_length(guide_path, regions):
    """Length of M6 and M7 guides inside each region, in database units."""
    length = {(index, layer): 0 for index in range(len(regions)) for layer in LAYERS}
    pattern = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (M6|M7)$")
    with open(guide_path) as guides:
        for line in guides:
            match = pattern.match(line.strip())
            if not match:
                continue
            x0, y0, x1, y1 = (int(value) for value in match.groups()[:4])
            layer = match.group(5)
            for index, (rx0, ry0, rx1, ry1) in enumerate(regions):
                if layer == "M6":
                    middle = (y0 + y1) // 2
                    if ry0 <= middle < ry1:
                        length[index, layer] += max(0, min(x1, rx1) - max(x0, rx0))
                else:
                    middle = (x0 + x1) // 2
                    if rx0 <= middle < rx1:
                        length[index, layer] += max(0, min(y1, ry1) - max(y0, ry0))
    return length


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("guide_file")
    parser.add_argument("--lef", required=True, help="LEF of the data SRAM")
    args = parser.parse_args()

    units, tracks, macros = read_def(args.def_file)
    if set(tracks) != set(LAYERS):
        sys.exit("channel_usage: the DEF lacks M6 or M7 tracks")
    if len(macros) != 16:
        sys.exit(f"channel_usage: {len(macros)} data SRAMs placed, expected 16")
    width, height = (round(value * units) for value in macro_size(args.lef))
    regions = channels(macros, width, height)
    if len(regions) != 8:
        sys.exit(f"channel_usage: {len(regions)} pin channels found, expected 8")
    length = guide_length(args.guide_file, regions)

    print(f"{'channel (um)':<34} {'layer':>5} {'tracks':>7} {'guide um':>9} {'use %':>6}")
    total = {layer: [0, 0] for layer in LAYERS}
    for index, (x0, y0, x1, y1) in enumerate(regions):
        for layer in LAYERS:
            if layer == "M6":
                count = free_tracks(tracks, layer, y0, y1)
                capacity = count * (x1 - x0)
            else:
                count = free_tracks(tracks, layer, x0, x1)
                capacity = count * (y1 - y0)
            used = length[index, layer]
            total[layer][0] += used
            total[layer][1] += capacity
            box = f"{x0 / units:.1f}-{x1 / units:.1f} x {y0 / units:.1f}-{y1 / units:.1f}"
            print(f"{box:<34} {layer:>5} {count:>7} {used / units:>9.0f} {100.0 * used / capacity:>6.1f}")
    for layer, (used, capacity) in total.items():
        print(f"all channels {layer}: {100.0 * used / capacity:.1f}% of the free tracks")


if __name__ == "__main__":
    main()
