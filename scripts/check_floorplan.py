#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

UTILIZATION = 48.0
UTILIZATION_TOLERANCE = 3.0
BUFFER_DEPTH = 32
CHAINS = 12
CHAIN_SPREAD = 0.10
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
RESERVED = {"M6": ("y", 16, 64), "M7": ("x", 16, 64)}
RESERVED_EVERY = 4
SIDES = {
    "west": (["in_*", "st_*", "rd_req_*", "rd_rsp_*"], {"M4", "M6"}),
    "east": (["m_axi_*"], {"M4", "M6"}),
    "south": (["reg_*", "scan_*", "clk_core", "cfg_clk", "rst_core_n", "rst_cfg_n"], {"M5", "M7"}),
}
MACRO_MASTERS = ["fakeram_256x128", "fakeram7_256x32", "fakeregfile_64x64", "fakeregfile_128x64"]


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    vias = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^VIA\s+(\S+).*?^END\s+\1", text, re.S | re.M):
            shapes = {}
            for layer, rect in re.findall(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.\s]+);", match.group(0)):
                shapes[layer] = [float(value) for value in rect.split()]
            vias[match.group(1)] = shapes
    return sizes, vias


def tokens_of(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": defaultdict(list), "blockages": [],
              "placement_blockages": [], "rows": [], "special": []}
    with open(path) as handle:
        text = handle.read()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|UNPLACED)"
                          r"(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = {
                "master": master, "status": status, "x": int(x or 0), "y": int(y or 0), "orient": orient}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name:
            pin = {"placed": place is not None}
            if place and layer:
                pin.update(x=int(place.group(1)), y=int(place.group(2)), layer=layer.group(1))
            design["pins"][name.group(1).replace("\\", "")] = pin

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if not rect:
                continue
            box = tuple(int(value) for value in rect.groups())
            layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
            if layer:
                design["blockages"].append((layer.group(1), box))
            elif "PLACEMENT" in entry:
                design["placement_blockages"].append(box)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        net = name.group(1).replace("\\", "")
        # Connections come before the first option; a routed net's wiring follows as point lists.
        connections = re.split(r"\n\s*\+", entry, maxsplit=1)[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            design["nets"][net].append((inst.replace("\\", ""), pin.replace("\\", "")))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";\n"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            for segment in re.split(r"\+\s+ROUTED\s+|\bNEW\s+", entry)[1:]:
                words = tokens_of(segment)
                layer, width = words[0], int(words[1])
                points = []
                via = None
                index = 2
                while index < len(words):
                    if words[index] == "(":
                        x = words[index + 1]
                        y = words[index + 2]
                        previous = points[-1] if points else (0, 0)
                        points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
                        index = words.index(")", index) + 1
                        continue
                    if points and words[index] not in ("+", ";"):
                        via = words[index]
                    index += 1
                design["special"].append((name.group(1), layer, width, points, via))
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def side_of(pattern_sides, name):
    for side, (patterns, _) in pattern_sides.items():
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return side
    return None


def reserved_hit(layer, low, high, units):
    """True when the span [low, high] in DBU on layer comes within one spacing of a reserved track."""
    axis, offset, pitch = RESERVED[layer]
    scale = units / 1000
    period = pitch * RESERVED_EVERY * scale
    keep = (16 + 32) * scale
    first = offset * scale
    index = round(((low + high) / 2 - first) / period)
    for candidate in (index - 1, index, index + 1):
        centre = first + candidate * period
        if low < centre + keep and high > centre - keep:
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7"))
    args = parser.parse_args()

    failures = Failures()
    settings = read_settings(args.settings)
    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
            if re.match(r"asap7sc7p5t_28_(L|SL|R)_1x|asap7_tech", name)]
    lefs += [os.path.join(lef_dir, master + ".lef") for master in MACRO_MASTERS]
    sizes, vias = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    units = design["units"]
    die = design["die"]
    micron = float(units)

    # SETTINGS
    low, high = (settings.get("signal_layers") or "M0 M99").split()
    failures.check(1 <= int(low[1:]) <= int(high[1:]) <= 7, f"signals route on {low} to {high}, not within M1 to M7")
    failures.check(settings.get("supply_layers") == "M8 M9", "straps must use M8 and M9")
    failures.check(settings.get("keepout_size") == "30.0", "the keep-out must be 30 um")
    failures.check(settings.get("scan_chains") == str(CHAINS), f"the flow must stitch {CHAINS} chains")

    # UTILIZATION
    margin = float(settings["core_margin"]) * micron
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / micron ** 2
    used = 0.0
    unknown = set()
    for component in design["components"].values():
        # Fill and decap cells count as free area, as in the sign-off's utilization.
        if re.match(r"(FILLER|DECAP)", component["master"]):
            continue
        size = sizes.get(component["master"])
        if size is None:
            unknown.add(component["master"])
            continue
        used += size[0] * size[1]
    failures.check(not unknown, f"masters without a LEF size: {sorted(unknown)[:5]}")
    utilization = 100.0 * used / core_area
    failures.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                   f"utilization {utilization:.1f}% is outside {UTILIZATION} +- {UTILIZATION_TOLERANCE}%")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    failures.check(abs(aspect - 1.4) <= 0.01, f"outline aspect {aspect:.3f} is not 1.4")

    # KEEP-OUT
    keepout = (die[2] - 30 * units, die[3] - 30 * units, die[2], die[3])
    for name, component in design["components"].items():
        size = sizes.get(component["master"])
        if size is None or component["status"] == "UNPLACED":
            continue
        width, height = size
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (component["x"], component["y"], component["x"] + width * units, component["y"] + height * units)
        failures.check(not overlaps(box, keepout), f"{name} lies in the keep-out")
    failures.check(any(box[0] <= keepout[0] and box[1] <= keepout[1] and box[2] >= keepout[2] and box[3] >= keepout[3]
                       for box in design["placement_blockages"]), "the keep-out has no placement blockage")
    for layer in SIGNAL_LAYERS:
        failures.check(any(blocked == layer and box[0] <= keepout[0] and box[1] <= keepout[1]
                           and box[2] >= keepout[2] and box[3] >= keepout[3]
                           for blocked, box in design["blockages"]), f"the keep-out has no {layer} blockage")

    # PINS
    counts = defaultdict(int)
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        side = side_of(SIDES, name)
        if not failures.check(side is not None, f"port {name} has no planned side"):
            continue
        if not failures.check(pin["placed"] and "layer" in pin, f"port {name} is not placed"):
            continue
        x, y, layer = pin["x"], pin["y"], pin["layer"]
        edges = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        actual = min(edges, key=edges.get)
        counts[actual] += 1
        failures.check(actual == side, f"port {name} is on the {actual} edge, not {side}")
        failures.check(layer in SIDES[side][1], f"port {name} is on {layer}")
        failures.check(not (keepout[0] <= x <= keepout[2] and keepout[1] <= y <= keepout[3]),
                       f"port {name} lies in the keep-out")
        if layer in RESERVED:
            position = y if RESERVED[layer][0] == "y" else x
            failures.check(not reserved_hit(layer, position - 1, position + 1, units),
                           f"port {name} sits on a reserved {layer} track")

    # MACROS
    macros = {name: component for name, component in design["components"].items()
              if component["master"] in MACRO_MASTERS}
    failures.check(len(macros) == 23, f"{len(macros)} macros instead of 23")
    band_low = core[1] + 84 * units
    band_high = core[3] - 84 * units
    east_columns = set()
    channels = defaultdict(list)
    for name, macro in macros.items():
        width, height = (value * units for value in sizes[macro["master"]])
        box = (macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)
        failures.check(macro["status"] in ("FIXED", "COVER"), f"macro {name} is not fixed")
        failures.check(core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3],
                       f"macro {name} lies outside the core")
        for other, other_macro in macros.items():
            if other < name:
                other_size = sizes[other_macro["master"]]
                other_box = (other_macro["x"], other_macro["y"], other_macro["x"] + other_size[0] * units,
                             other_macro["y"] + other_size[1] * units)
                failures.check(not overlaps(box, other_box), f"macros {name} and {other} overlap")
        if macro["master"] == "fakeram_256x128":
            bank_match = re.search(r"bank\D*?(\d+)", name, re.I)
            slice_match = re.search(r"slice\D*?(\d+)", name, re.I)
            digits = re.findall(r"\d+", name)
            bank, slice_ = ((int(bank_match.group(1)), int(slice_match.group(1))) if bank_match and slice_match
                            else (int(digits[0]), int(digits[1])))
            north = bank < 2
            flush = abs(box[3] - core[3]) <= 1 if north else abs(box[1] - core[1]) <= 1
            failures.check(flush, f"data SRAM {name} is not flush with the {'north' if north else 'south'} edge")
            expected = "FN" if bank % 2 == 0 else "N"
            failures.check(macro["orient"] == expected, f"data SRAM {name} is {macro['orient']}, not {expected}")
            channels[(north, slice_)].append((bank % 2, box))
        elif macro["master"] == "fakeregfile_64x64":
            failures.check(box[1] >= band_low and box[3] <= band_high, f"pointer table {name} is not in the band")
        else:
            failures.check(box[3] <= keepout[1], f"{name} is not below the keep-out")
            failures.check(box[0] > core[0] + 0.75 * (core[2] - core[0]), f"{name} is not on the east side")
            east_columns.add(box[0])
    failures.check(len(east_columns) == 2, f"east macros stand in {len(east_columns)} columns, not two")
    for (north, slice_), pair in channels.items():
        pair.sort()
        if failures.check(len(pair) == 2, f"slice {slice_} has {len(pair)} SRAMs in one row"):
            failures.check(pair[0][1][2] < pair[1][1][0], f"slice {slice_} pair does not face a channel")
    for north in (True, False):
        lefts = [channels[(north, slice_)][0][1][0] for slice_ in range(4) if channels.get((north, slice_))]
        failures.check(lefts == sorted(lefts), "channels are not in slice order from west to east")

    # ROUTING LAYERS AND RESERVED TRACKS
    for layer in RESERVED:
        axis, offset, pitch = RESERVED[layer]
        span = die[3] if axis == "y" else die[2]
        expected = int((span - offset) // (pitch * RESERVED_EVERY)) + 1
        blocked = [box for blocked_layer, box in design["blockages"] if blocked_layer == layer
                   and (box[2] - box[0] == die[2] - die[0] if axis == "y" else box[3] - box[1] == die[3] - die[1])]
        failures.check(len(blocked) >= expected - 1,
                       f"{len(blocked)} of about {expected} reserved {layer} tracks are blocked")
    straps = defaultdict(int)
    for net, layer, width, points, via in design["special"]:
        if via:
            for via_layer, rect in vias.get(via, {}).items():
                if via_layer in RESERVED:
                    x, y = points[-1]
                    low, high = ((y + rect[1] * units, y + rect[3] * units) if RESERVED[via_layer][0] == "y"
                                 else (x + rect[0] * units, x + rect[2] * units))
                    failures.check(not reserved_hit(via_layer, low, high, units),
                                   f"{net} via {via} at {points[-1]} touches a reserved {via_layer} track")
            continue
        if len(points) < 2:
            continue
        (x0, y0), (x1, y1) = points[0], points[-1]
        length = abs(x1 - x0) + abs(y1 - y0)
        if layer in RESERVED:
            horizontal = y0 == y1
            if (RESERVED[layer][0] == "y") == horizontal:
                centre = y0 if horizontal else x0
                low, high = centre - width / 2, centre + width / 2
            else:
                low, high = (min(x0, x1), max(x0, x1)) if RESERVED[layer][0] == "x" else (min(y0, y1), max(y0, y1))
            failures.check(not reserved_hit(layer, low, high, units),
                           f"{net} wire on {layer} at {points[0]} touches a reserved track")
        if length > 5 * units:
            straps[layer] += 1
    failures.check(set(straps) <= {"M1", "M2"} | set(SUPPLY_LAYERS),
                   f"supply straps on {sorted(set(straps) - {'M1', 'M2'} - set(SUPPLY_LAYERS))}")
    failures.check(all(straps.get(layer) for layer in SUPPLY_LAYERS), "M8 or M9 straps are missing")

    # SCAN CHAINS
    pin_net = {}
    inst_pins = defaultdict(dict)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                pin_net[pin] = net
            else:
                inst_pins[inst][pin] = net
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            loads[net].append((inst, pin))
    components = design["components"]

    def master(inst):
        return components[inst]["master"] if inst in components else ""

    # A net traced back through the buffers that drive it, as port buffers and repair leave them
    drivers = {}
    for inst, pins in inst_pins.items():
        if master(inst).startswith(("BUF", "HB")) and pins.get("Y"):
            drivers[pins["Y"]] = inst

    def buffered_from(net):
        for _ in range(BUFFER_DEPTH):
            inst = drivers.get(net)
            if inst is None or not inst_pins[inst].get("A"):
                return net
            net = inst_pins[inst]["A"]
        return net

    # The next element of a chain, past buffers and inverters that repair may have put on its nets, and past
    # the gate on scan_mode in front of each scan_out pin. A long link, such as the one from the last flop of a
    # chain to its scan_out pin, can carry a dozen of them.
    def follow(net, chain):
        found = []
        frontier = [net]
        for _ in range(BUFFER_DEPTH):
            following = []
            for current in frontier:
                for inst, pin in loads.get(current, []):
                    if inst == "PIN" and pin == f"scan_out[{chain}]":
                        found.append(("PIN", pin))
                    elif (pin == "SI" and master(inst).startswith("SDF")) or (pin == "D" and master(inst).startswith("DLL")):
                        found.append((inst, pin))
                    elif re.match(r"(CK)?(BUF|INV)|HB", master(inst)) and pin == "A":
                        output = inst_pins[inst].get("Y")
                        if output:
                            following.append(output)
                    elif master(inst).startswith("AND2") and pin in ("A", "B"):
                        # The scan output gate passes the chain while scan_mode is high.
                        other = inst_pins[inst].get("B" if pin == "A" else "A")
                        output = inst_pins[inst].get("Y")
                        if other is not None and buffered_from(other) == pin_net.get("scan_mode") and output:
                            following.append(output)
            frontier = following
        return found

    scan_flops = [name for name, component in components.items() if component["master"].startswith("SDF")]
    failures.check(scan_flops, "the design has no scan flops")
    lengths = []
    stitched = 0
    for chain in range(CHAINS):
        net = pin_net.get(f"scan_in[{chain}]")
        length = 0
        visited = set()
        reached = False
        while net is not None:
            step = follow(net, chain)
            elements = [item for item in step if item[0] != "PIN"]
            if not elements:
                reached = any(item[0] == "PIN" for item in step)
                break
            if len(elements) != 1 or elements[0][0] in visited:
                break
            inst, pin = elements[0]
            visited.add(inst)
            if pin == "SI":
                length += 1
            net = inst_pins[inst].get("QN" if pin == "SI" else "Q")
        if length:
            stitched += 1
            failures.check(reached, f"chain {chain} does not reach scan_out[{chain}]")
            lengths.append(length)
    if stitched:
        failures.check(stitched == CHAINS, f"{stitched} of {CHAINS} chains are stitched")
        failures.check(sum(lengths) == len(scan_flops), f"chains hold {sum(lengths)} of {len(scan_flops)} scan flops")
        failures.check(max(lengths) - min(lengths) <= CHAIN_SPREAD * max(lengths),
                       f"chain lengths {min(lengths)} to {max(lengths)} differ by more than 10%")

    # REPORT
    print(f"utilization {utilization:.1f}% (core {core_area:.0f} um2, outline aspect {aspect:.3f})")
    print("pins " + ", ".join(f"{side} {counts[side]}" for side in ("west", "east", "south", "north")))
    print(f"macros {len(macros)}, scan flops {len(scan_flops)}, "
          + (f"chains {lengths}" if stitched else "chains not stitched yet"))
    for item in failures.items[:50]:
        print(f"FAIL {item}")
    if failures.items:
        print(f"{len(failures.items)} failures")
        return 1
    print("floorplan PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
