#!/usr/bin/env python3
"""Write the integration notes' table of port timing from the block's timing views.

For each interface, the table gives the largest setup and hold over its input ports at the slow and the
fast view, and the latest clock-to-output at the slow view and the earliest at the fast one, each at an
ideal clock and input edge on the pin and the SDC's output load, in func, with the SDC's derate on the
clock-to-output arcs (as compare_views.py takes them). Its output is a reStructuredText list-table.
"""
import argparse
import re
import sys

from compare_views import parse_liberty, sdc_figures, view_figures

INTERFACES = (
    ('west', r'(in|st|rd)_', 'clk_core'),
    ('east', r'm_axi_', 'clk_core'),
    ('register port', r'reg_', 'cfg_clk'),
)
# The views are written in func, where the scan ports are held or unclocked; shift has its own budgets.
UNTIMED = r'(clk_core|cfg_clk|rst_core_n|rst_cfg_n|scan_\w+)(\[\d+\])?$'


def interface(port):
    for name, pattern, clock in INTERFACES:
        if re.match(pattern, port):
            return name, clock
    return None, None


def directions(path):
    text = open(path).read()
    found = {}
    for match in re.finditer(r'\n    pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)', text):
        found[match.group(1)] = match.group(2)
    return found


def figures_by_interface(liberty, load, derates):
    templates, pins = parse_liberty(liberty)
    sides = directions(liberty)
    table = {}
    for port, groups in pins.items():
        name, clock = interface(port)
        if name is None:
            if not re.match(UNTIMED, port):
                sys.exit(f'port_table: {port} belongs to no interface')
            continue
        figures = view_figures(templates, groups, clock, load)
        for edge in derates:
            if edge in figures:
                figures[edge] *= derates[edge]
        entry = table.setdefault((name, sides.get(port)), {'ports': 0})
        entry['ports'] += 1
        for key, value in figures.items():
            pick = min if key == 'early' else max
            entry[key] = pick(entry.get(key, value), value)
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--slow', required=True, help='timing view at SS')
    parser.add_argument('--fast', required=True, help='timing view at FF')
    parser.add_argument('--sdc', required=True, help='constraints the views were written from')
    parser.add_argument('--out', required=True)
    parser.add_argument('--source', default='', help='line naming the layout the views came from')
    args = parser.parse_args()

    load, derates = sdc_figures(args.sdc)
    slow = figures_by_interface(args.slow, load, derates)
    fast = figures_by_interface(args.fast, load, derates)
    lines = [f'.. Written by scripts/port_table.py from {args.slow} and {args.fast}. {args.source}'.rstrip(),
             '', '.. list-table::', '   :header-rows: 1', '',
             '   * - Ports', '     - Setup at SS, FF (ps)', '     - Hold at SS, FF (ps)',
             '     - Clock to output, latest at SS, earliest at FF (ps)']
    missing = []
    for name, _, _ in INTERFACES:
        for direction in ('input', 'output'):
            key = (name, direction)
            if key not in slow and key not in fast:
                continue
            if key not in slow or key not in fast:
                missing.append(f'{name} {direction}s in one view only')
                continue
            cells = []
            wanted = ('setup', 'hold') if direction == 'input' else ('late',)
            for figure in wanted:
                if figure not in slow[key] or ('early' if figure == 'late' else figure) not in fast[key]:
                    missing.append(f'{name} {direction}s: no {figure} arc')
                    cells.append('')
                    continue
                other = fast[key]['early' if figure == 'late' else figure]
                cells.append(f'{slow[key][figure]:.1f}, {other:.1f}')
            if direction == 'input':
                cells.append('')
            else:
                cells = ['', ''] + cells
            lines.append(f'   * - {name} {direction}s ({slow[key]["ports"]})')
            lines.extend(f'     - {cell}'.rstrip() for cell in cells)
    with open(args.out, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    for line in missing:
        print(f'port_table: {line}', file=sys.stderr)
    return 1 if missing else 0


if __name__ == '__main__':
    sys.exit(main())
