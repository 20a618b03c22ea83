#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# Ports of each side by name, as the interface places them.
SIDES = {
    'west': ('in_', 'st_', 'rd_req_', 'rd_rsp_'),
    'east': ('m_axi_',),
    'south': ('reg_', 'scan_', 'clk_core', 'cfg_clk', 'rst_core_n', 'rst_cfg_n'),
}
RESERVED = ('M6', 'M7')
EVERY = 4
KEEPOUT = 30000
SUPPLY_PINS = ('VDD', 'VSS')


def dbu(text):
    return round(float(text) * 1000)


def read_tech(path):
    """Layer names in order, with each routing layer's direction, width and spacing table."""
    order = []
    rules = {}
    layer = None
    lines = open(path).read().split('\n')
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ['LAYER'] and not line.startswith(' '):
            layer = words[1]
            order.append(layer)
            rules[layer] = {'direction': None, 'width': None, 'spacing': []}
        elif layer and words[:2] == ['END', layer]:
            layer = None
        elif layer and words[:1] == ['DIRECTION']:
            rules[layer]['direction'] = words[1]
        elif layer and words[:1] == ['WIDTH'] and len(words) == 3 and rules[layer]['width'] is None:
            rules[layer]['width'] = dbu(words[1])
        elif layer and words[:1] == ['SPACINGTABLE']:
            table = ' '.join(lines[index:index + 12]).split(';')[0]
            rules[layer]['spacing'] = [(dbu(width), dbu(value))
                                       for width, value in re.findall(r'WIDTH\s+(\S+)\s+(\S+)', table)]
        elif layer and words[:1] == ['SPACING'] and len(words) == 3 and not rules[layer]['spacing']:
            rules[layer]['spacing'] = [(0, dbu(words[1]))]
    return order, rules


def spacing(rule, width):
    needed = rule['spacing'][0][1]
    for least_width, value in rule['spacing']:
        if width >= least_width:
            needed = value
    return needed


def read_def(path):
    die = None
    tracks = {}
    with open(path) as source:
        for line in source:
            if line.startswith('DIEAREA'):
                die = tuple(int(value) for value in re.findall(r'-?\d+', line)[:4])
            elif line.startswith('TRACKS'):
                axis, start, _, count, _, step, _, layer = line.split()[1:9]
                tracks.setdefault(layer, {})[axis] = (int(start), int(count), int(step))
            elif line.startswith('COMPONENTS'):
                break
    return die, tracks


def read_lef(path):
    """Macro size, pin boxes and obstruction boxes; each box is (layer, rule width or None, box)."""
    size = None
    pins = defaultdict(list)
    obstructions = []
    pin = None
    in_obstruction = False
    layer = None
    rule_width = None
    with open(path) as source:
        for line in source:
            words = line.replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'SIZE':
                size = (dbu(words[1]), dbu(words[3]))
            elif words[0] == 'PIN':
                pin = words[1]
            elif words[0] == 'END' and pin and words[1:2] == [pin]:
                pin = None
            elif words[0] == 'OBS':
                in_obstruction = True
            elif words == ['END'] and in_obstruction and not pin:
                in_obstruction = False
            elif words[0] == 'LAYER':
                layer = words[1]
                rule_width = dbu(words[3]) if words[2:3] == ['DESIGNRULEWIDTH'] else None
            elif words[0] == 'RECT':
                box = tuple(dbu(value) for value in words[1:5])
                if pin:
                    pins[pin].append((layer, None, box))
                elif in_obstruction:
                    obstructions.append((layer, rule_width, box))
    return size, pins, obstructions


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def side_of(box, size):
    gaps = {'west': box[0], 'east': size[0] - box[2], 'south': box[1], 'north': size[1] - box[3]}
    return min(gaps, key=gaps.get)


def contained(box, covers):
    """Whether the union of the covering boxes holds the whole box."""
    pieces = [box]
    for cover in covers:
        left = []
        for piece in pieces:
            if not overlaps(piece, cover):
                left.append(piece)
                continue
            x0, y0, x1, y1 = piece
            if cover[1] > y0:
                left.append((x0, y0, x1, cover[1]))
            if cover[3] < y1:
                left.append((x0, cover[3], x1, y1))
            low, high = max(y0, cover[1]), min(y1, cover[3])
            if cover[0] > x0:
                left.append((x0, low, cover[0], high))
            if cover[2] < x1:
                left.append((cover[2], low, x1, high))
        pieces = left
        if not pieces:
            return True
    return False


def uncovered_shapes(shapes, covers_by_layer, bin_size=5000):
    """Boxes of the block's own shapes that the abstract's obstructions and pins leave open."""
    missing = []
    for layer, boxes in shapes.items():
        grid = defaultdict(list)
        for cover in covers_by_layer.get(layer, []):
            for column in range(cover[0] // bin_size, (cover[2] - 1) // bin_size + 1):
                for row in range(cover[1] // bin_size, (cover[3] - 1) // bin_size + 1):
                    grid[column, row].append(cover)
        for box in boxes:
            candidates = []
            for column in range(box[0] // bin_size, (box[2] - 1) // bin_size + 1):
                for row in range(box[1] // bin_size, (box[3] - 1) // bin_size + 1):
                    candidates.extend(grid.get((column, row), ()))
            if any(c[0] <= box[0] and c[1] <= box[1] and c[2] >= box[2] and c[3] >= box[3] for c in candidates):
                continue
            if not contained(box, list(dict.fromkeys(candidates))):
                missing.append((layer, box))
    return missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('lef')
    parser.add_argument('--def', dest='def_file', required=True, help='routed DEF, for its die and tracks')
    parser.add_argument('--tech', required=True)
    parser.add_argument('--shapes', help='abstract with every shape of the block, to check coverage')
    parser.add_argument('--report')
    args = parser.parse_args()

    order, rules = read_tech(args.tech)
    die, tracks = read_def(args.def_file)
    size, pins, obstructions = read_lef(args.lef)
    faults = []
    notes = []
    if die is None or size is None:
        sys.exit('check_abstract: no die in the DEF or no SIZE in the LEF')
    if (die[2] - die[0], die[3] - die[1]) != size:
        faults.append(f'LEF size {size} differs from the die {die}')
    if not obstructions or not pins:
        faults.append('the LEF has no obstructions or no pins')

    # Reserved tracks: a minimum-width wire on each must keep its spacing to every shape.
    bands = {}
    for layer in RESERVED:
        rule = rules[layer]
        axis = 'Y' if rule['direction'] == 'HORIZONTAL' else 'X'
        if axis not in tracks.get(layer, {}):
            faults.append(f'the DEF has no {axis} tracks on {layer}')
            continue
        start, count, step = tracks[layer][axis]
        bands[layer] = (axis, start, step * EVERY, (count + EVERY - 1) // EVERY)
        notes.append(f'{layer}: {bands[layer][3]} reserved tracks from {start / 1000:g} um every '
                     f'{step * EVERY / 1000:g} um ({axis})')

    keepout = (die[2] - KEEPOUT, die[3] - KEEPOUT, die[2], die[3])
    below_supply = set(order[:order.index('M8')])
    shapes = [(layer, width, box, 'OBS') for layer, width, box in obstructions]
    shapes += [(layer, width, box, f'PIN {name}') for name, boxes in pins.items() for layer, width, box in boxes]
    blocked = defaultdict(set)
    in_keepout = 0
    for layer, rule_width, box, owner in shapes:
        if layer in below_supply and overlaps(box, keepout):
            in_keepout += 1
            if in_keepout <= 10:
                faults.append(f'{owner} {layer} {box} lies in the keep-out')
        if layer in bands:
            axis, first, pitch, total = bands[layer]
            rule = rules[layer]
            width = rule_width or min(box[2] - box[0], box[3] - box[1])
            reach = rule['width'] // 2 + spacing(rule, width)
            low, high = (box[1], box[3]) if axis == 'Y' else (box[0], box[2])
            index = max(0, (low - reach - first) // pitch)
            hits = []
            while index < total and first + index * pitch - reach < high:
                if first + index * pitch + reach > low:
                    hits.append(index)
                index += 1
            if hits and len(blocked[layer]) < 10:
                faults.append(f'{owner} {layer} {box} is within spacing of {len(hits)} reserved tracks, '
                              f'the first at {(first + hits[0] * pitch) / 1000:g} um')
            blocked[layer].update(hits)
    for layer, band in bands.items():
        notes.append(f'{layer}: reserved tracks within spacing of a shape: {len(blocked[layer])} of {band[3]}')
    notes.append(f'shapes below M8 in the keep-out: {in_keepout}')

    # Pins by side.
    counts = defaultdict(int)
    for name, boxes in pins.items():
        if name in SUPPLY_PINS:
            continue
        expected = next((side for side, prefixes in SIDES.items() if name.startswith(prefixes)), 'none')
        found = {side_of(box, size) for _, _, box in boxes}
        counts[expected] += 1
        if found != {expected}:
            faults.append(f'pin {name} is on {sorted(found)}, not on the {expected} side')
    notes.append('signal pins by side: ' + ', '.join(f'{side} {counts[side]}' for side in SIDES))

    # Every shape of the block under an obstruction or a pin of the abstract.
    if args.shapes:
        _, _, real = read_lef(args.shapes)
        real_by_layer = defaultdict(list)
        for layer, _, box in real:
            real_by_layer[layer].append(box)
        covers = defaultdict(list)
        for layer, _, box, _ in shapes:
            covers[layer].append(box)
        missing = uncovered_shapes(real_by_layer, covers)
        notes.append(f'block shapes not covered by the abstract: {len(missing)} of {len(real)}')
        faults += [f'{layer} {box} of the block is not covered' for layer, box in missing[:10]]

    lines = notes + [f'FAIL {fault}' for fault in faults]
    lines.append(f'{args.lef}: ' + ('FAIL' if faults else 'pass'))
    text = '\n'.join(lines) + '\n'
    print(text, end='')
    if args.report:
        open(args.report, 'w').write(text)
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
