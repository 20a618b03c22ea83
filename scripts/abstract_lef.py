#!/usr/bin/env python3
import argparse
import math
import re
import sys


def read_tech(path):
    """Layer names in order, and the wire width and spacing table of each routing layer."""
    order = []
    rules = {}
    layer = None
    lines = open(path).read().split('\n')
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) >= 2 and words[0] == 'LAYER' and not line.startswith(' '):
            layer = words[1]
            order.append(layer)
            rules[layer] = {'width': None, 'spacing': [], 'direction': None}
        elif layer and words[:1] == ['END'] and words[1:2] == [layer]:
            layer = None
        elif layer and words[:1] == ['DIRECTION']:
            rules[layer]['direction'] = words[1]
        elif layer and words[:1] == ['WIDTH'] and len(words) == 3 and rules[layer]['width'] is None:
            rules[layer]['width'] = to_dbu(words[1])
        elif layer and words[:1] == ['SPACING'] and len(words) == 3 and not rules[layer]['spacing']:
            rules[layer]['spacing'] = [(0, to_dbu(words[1]))]
        elif layer and words[:1] == ['SPACINGTABLE']:
            table = ' '.join(lines[index:index + 12]).split(';')[0]
            rows = re.findall(r'WIDTH\s+(\S+)\s+(\S+)', table)
            rules[layer]['spacing'] = [(to_dbu(width), to_dbu(spacing)) for width, spacing in rows]
    return order, rules


def spacing(rule, width):
    """Spacing that a wire of this width needs to a minimum-width wire."""
    needed = rule['spacing'][0][1]
    for least_width, value in rule['spacing']:
        if width >= least_width:
            needed = value
    return needed


def to_dbu(text):
    return round(float(text) * 1000)


def read_tracks(path):
    """Die box and the tracks of each layer by axis, from a DEF in nanometre units."""
    die = None
    tracks = {}
    with open(path) as source:
        for line in source:
            if line.startswith('UNITS DISTANCE MICRONS') and line.split()[3] != '1000':
                sys.exit(f'{path}: expected 1000 units per micron')
            if line.startswith('DIEAREA'):
                numbers = [int(value) for value in re.findall(r'-?\d+', line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith('TRACKS'):
                axis, start, _, count, _, step, _, layer = line.split()[1:9]
                tracks.setdefault(layer, {})[axis] = (int(start), int(count), int(step))
            elif line.startswith('COMPONENTS'):
                break
    if die is None:
        sys.exit(f'{path}: no DIEAREA')
    return die, tracks


def reserved_centres(tracks, layer, axis, every):
    if layer not in tracks or axis not in tracks[layer]:
        sys.exit(f'no {axis} tracks for {layer}')
    start, count, step = tracks[layer][axis]
    return [start + index * step for index in range(0, count, every)]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(box, hole):
    """Box minus hole, as up to four boxes."""
    if not overlaps(box, hole):
        return [box]
    x0, y0, x1, y1 = box
    pieces = []
    if hole[1] > y0:
        pieces.append((x0, y0, x1, hole[1]))
    if hole[3] < y1:
        pieces.append((x0, hole[3], x1, y1))
    low, high = max(y0, hole[1]), min(y1, hole[3])
    if hole[0] > x0:
        pieces.append((x0, low, hole[0], high))
    if hole[2] < x1:
        pieces.append((hole[2], low, x1, high))
    return pieces


def meets_corridor(box, axis, centres, half, bloat):
    low, high = (box[1], box[3]) if axis == 'Y' else (box[0], box[2])
    low -= bloat
    high += bloat
    step = centres[1] - centres[0]
    index = max(0, math.floor((low - half - centres[0]) / step) + 1)
    return index < len(centres) and centres[index] - half < high


def read_shapes(path):
    """The abstract up to its OBS statement, and the obstruction boxes by layer."""
    head = []
    boxes = {}
    layer = None
    in_obstruction = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not in_obstruction:
                if words == ['OBS']:
                    in_obstruction = True
                else:
                    head.append(line)
                continue
            if words[:1] == ['LAYER']:
                layer = words[1]
                boxes.setdefault(layer, [])
            elif words[:1] == ['RECT']:
                boxes[layer].append(tuple(to_dbu(value) for value in words[1:5]))
            elif words[:1] == ['END']:
                break
    if not in_obstruction:
        sys.exit(f'{path}: no OBS statement')
    while head and not head[-1].strip():
        head.pop()
    return head, boxes


def microns(box):
    return ' '.join(f'{value / 1000:.3f}'.rstrip('0').rstrip('.') for value in box)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--shapes', required=True, help='abstract with every shape of the block')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--tech', required=True)
    parser.add_argument('--reserved', nargs='+', default=['M6', 'M7'])
    parser.add_argument('--every', type=int, default=4)
    parser.add_argument('--keepout', type=float, default=30.0, help='side of the northeast keep-out, um')
    parser.add_argument('--supply', nargs='+', default=['M8', 'M9'], help='layers that may cross the keep-out')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    order, rules = read_tech(args.tech)
    die, tracks = read_tracks(args.def_file)
    head, shapes = read_shapes(args.shapes)
    size = to_dbu(args.keepout)
    keepout = (die[2] - size, die[3] - size, die[2], die[3])
    lowest_supply = min(order.index(layer) for layer in args.supply)

    # Each reserved track keeps a corridor as wide as a minimum wire and its spacing on both sides.
    corridors = {}
    for layer in args.reserved:
        rule = rules[layer]
        axis = 'Y' if rule['direction'] == 'HORIZONTAL' else 'X'
        half = rule['width'] // 2 + spacing(rule, rule['width'])
        corridors[layer] = (axis, reserved_centres(tracks, layer, axis, args.every), half)

    lines = ['  OBS']
    kept = 0
    for layer in sorted(shapes, key=lambda name: order.index(name) if name in order else -1):
        rank = order.index(layer) if layer in order else -1
        if rank >= lowest_supply:
            lines += [f'    LAYER {layer} ;', f'     RECT  {microns(die)} ;']
            continue

        # A shape in an opening stays at its own size, and so does a wide one that needs more than the
        # minimum spacing beside an opening or the block's edge.
        real = []
        for box in shapes[layer]:
            bloat = 0
            if layer in corridors:
                rule = rules[layer]
                bloat = spacing(rule, min(box[2] - box[0], box[3] - box[1])) - spacing(rule, rule['width'])
            grown = (box[0] - bloat, box[1] - bloat, box[2] + bloat, box[3] + bloat)
            outside = grown[0] < die[0] or grown[1] < die[1] or grown[2] > die[2] or grown[3] > die[3]
            if overlaps(grown, keepout) or (bloat and outside) or \
                    (layer in corridors and meets_corridor(box, *corridors[layer], bloat)):
                real.append(box)
        kept += len(real)

        if layer in corridors:
            axis, centres, half = corridors[layer]
            blanket = []
            edges = [(centre - half, centre + half) for centre in centres]
            low_limit, high_limit = (die[1], die[3]) if axis == 'Y' else (die[0], die[2])
            starts = [low_limit] + [high for _, high in edges]
            ends = [low for low, _ in edges] + [high_limit]
            for low, high in zip(starts, ends):
                low, high = max(low, low_limit), min(high, high_limit)
                if high <= low:
                    continue
                box = (die[0], low, die[2], high) if axis == 'Y' else (low, die[1], high, die[3])
                blanket += subtract(box, keepout)
            # The blanket stands for minimum-width wires, so the chip's router spaces to it as to one.
            width = rules[layer]['width'] / 1000
            lines.append(f'    LAYER {layer} DESIGNRULEWIDTH {width:g} ;')
        else:
            blanket = subtract(die, keepout)
            lines.append(f'    LAYER {layer} ;')
        lines += [f'     RECT  {microns(box)} ;' for box in blanket]
        if real:
            lines.append(f'    LAYER {layer} ;')
            lines += [f'     RECT  {microns(box)} ;' for box in real]
    macro = next(line.split()[1] for line in head if line.startswith('MACRO'))
    lines += ['  END', f'END {macro}', 'END LIBRARY']
    with open(args.out, 'w') as out:
        out.write(''.join(head) + '\n'.join(lines) + '\n')
    print(f'abstract_lef: {args.out}, {kept} shapes kept at their own size in the openings')
    return 0


if __name__ == '__main__':
    sys.exit(main())
