#!/usr/bin/env python3
import argparse
import bisect
import re
import sys


def parse_liberty(path):
    """Templates and, for each pin, its timing groups as dicts of attributes and tables."""
    text = open(path).read()
    templates = {}
    for match in re.finditer(r'lu_table_template\((\w+)\)\s*\{(.*?)\}', text, re.S):
        body = match.group(2)
        axes = [[float(value) for value in group.split(',')]
                for group in re.findall(r'index_\d\("([^"]*)"\)', body)]
        templates[match.group(1)] = axes
    pins = {}
    for match in re.finditer(r'\n    pin\("([^"]+)"\)\s*\{', text):
        start = match.end()
        depth = 1
        position = start
        while depth:
            position = text.index('}', position) if text.find('{', position) == -1 or \
                text.index('}', position) < text.find('{', position) else text.find('{', position)
            depth += 1 if text[position] == '{' else -1
            position += 1
        pins[match.group(1)] = timing_groups(text[start:position - 1])
    return templates, pins


def timing_groups(body):
    capacitance = re.search(r'\n      capacitance\s*:\s*([\d.]+)', body)
    groups = [{'capacitance': float(capacitance.group(1)) if capacitance else 0.0}]
    for part in body.split('timing()')[1:]:
        group = {'tables': {}}
        for key in ('related_pin', 'timing_type', 'sdf_cond'):
            found = re.search(key + r'\s*:\s*"?([^";]+)"?\s*;', part)
            if found:
                group[key] = found.group(1)
        for name, template, values in re.findall(r'(\w+)\((\w+)\)\s*\{\s*values\(([^)]*)\)', part):
            rows = [[float(value) for value in row.split(',')]
                    for row in re.findall(r'"([^"]*)"', values)]
            group['tables'][name] = (template, rows)
        groups.append(group)
    return groups


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


def lookup(templates, table, first, second):
    template, rows = table
    if template == 'scalar':
        return rows[0][0]
    axes = templates[template]
    if len(rows) == 1:
        return interpolate(axes[0], rows[0], first)
    column = [interpolate(axes[1], row, second) for row in rows]
    return interpolate(axes[0], column, first)


def view_figures(templates, groups, clock, load):
    """Setup and hold, or late and early clock-to-output, at an ideal clock and input edge."""
    figures = {}
    # The timer looks up an output's tables at the external load plus the pin's own capacitance.
    load += groups[0]['capacitance']
    for group in groups[1:]:
        if group.get('related_pin') != clock:
            continue
        kind = group.get('timing_type')
        tables = group['tables']
        if kind in ('setup_rising', 'hold_rising'):
            value = max(lookup(templates, tables[name], 0.0, 0.0)
                        for name in ('rise_constraint', 'fall_constraint') if name in tables)
            figures[kind.split('_')[0]] = value
        elif kind == 'rising_edge':
            values = [lookup(templates, tables[name], 0.0, load)
                      for name in ('cell_rise', 'cell_fall') if name in tables]
            if 'sdf_cond' in group:
                figures['early'] = min(values)
            else:
                figures['late'] = max(values)
    return figures


def sdc_figures(path):
    """Output load and the cell delay derates that the SDC sets for the whole design."""
    text = open(path).read()
    load = re.search(r'^set_load\s+(\S+)\s+\[all_outputs\]', text, re.M)
    derates = {'early': 1.0, 'late': 1.0}
    for line in re.findall(r'^set_timing_derate\s+(.*)$', text, re.M):
        words = line.split()
        values = [word for word in words if not word.startswith('-')]
        if '-net_delay' in words or len(values) != 1 or not re.fullmatch(r'[\d.]+', values[0]):
            continue
        for edge in derates:
            if f'-{edge}' in words:
                derates[edge] = float(values[0])
    if not load:
        sys.exit(f'compare_views: no set_load on all outputs in {path}')
    return float(load.group(1)), derates


def lef_pins(path):
    return [line.split()[1] for line in open(path) if line.startswith('  PIN ')]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--corner', action='append', nargs=2, metavar=('LIBERTY', 'PORTS'), required=True)
    parser.add_argument('--sdc', required=True, help='constraints the views were written from')
    parser.add_argument('--lef', required=True, help='abstract, whose signal pins every view must have')
    parser.add_argument('--clocks', nargs='+', default=['clk_core', 'cfg_clk'])
    parser.add_argument('--tolerance', type=float, default=2.0, help='ps')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    load, derates = sdc_figures(args.sdc)
    ports = [name for name in lef_pins(args.lef) if name not in ('VDD', 'VSS')]
    if not ports:
        sys.exit(f'compare_views: no pins in {args.lef}')

    # The views hold the arcs out of the block without the SDC's on-chip derate, which the chip
    # applies to them as to its own cells, so the clock-to-output figures are derated here.
    lines = [f'output load {load:g} fF, clock-to-output derated by {derates["late"]:g} late and '
             f'{derates["early"]:g} early, tolerance {args.tolerance:g} ps']
    misses = 0
    for liberty, ports_file in args.corner:
        templates, pins = parse_liberty(liberty)
        header = open(ports_file).readline().split()
        corner = header[header.index('corner') + 1]
        absent = [name for name in ports if name not in pins]
        unclocked = [name for name in args.clocks if not re.search(
            r'\n    pin\("' + name + r'"\)\s*\{[^}]*clock : true', open(liberty).read())]
        lines.append(f'{corner}: {liberty} against {ports_file}')
        lines.append(f'  {len(ports) - len(absent)} of {len(ports)} ports in the view, '
                     f'clock pins {", ".join(name for name in args.clocks if name not in unclocked)}')
        for name in absent[:10] + unclocked:
            lines.append(f'  {name} missing from the view or not a clock')
        misses += len(absent) + len(unclocked)
        lines.append(f'  {"side":6} {"port":18} {"figure":7} {"view":>9} {"block":>9} {"diff":>7}')
        rows = [line.split() for line in open(ports_file).readlines()[1:] if line.strip()]
        if not rows:
            sys.exit(f'compare_views: {ports_file} lists no ports')
        for side, port, clock, first_name, first, second_name, second in rows:
            if port not in pins:
                lines.append(f'  {side:6} {port:18} missing from the view')
                misses += 1
                continue
            figures = view_figures(templates, pins[port], clock, load)
            for edge in derates:
                if edge in figures:
                    figures[edge] *= derates[edge]
            for name, block in ((first_name, float(first)), (second_name, float(second))):
                if name not in figures:
                    lines.append(f'  {side:6} {port:18} {name:7} missing from the view')
                    misses += 1
                    continue
                difference = figures[name] - block
                mark = '' if abs(difference) <= args.tolerance else '  over'
                misses += bool(mark)
                lines.append(f'  {side:6} {port:18} {name:7} {figures[name]:9.2f} {block:9.2f} {difference:7.2f}{mark}')
    lines.append(f'{misses} figures differ by more than {args.tolerance} ps or are missing')
    with open(args.report, 'w') as report:
        report.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if misses else 0


if __name__ == '__main__':
    sys.exit(main())
