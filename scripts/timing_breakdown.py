#!/usr/bin/env python3
"""Failing setup ends of one level by unit and register, with the worst path of each register group."""
import argparse
import collections
import json
import re
import sys


def unit_of(name):
    """Unit and register group of an end pin, from its hierarchical name."""
    pin = name.rsplit('/', 1)[0] if '/' in name else name
    pin = re.sub(r'\$_\w+_$', '', pin)
    parts = pin.split('.')
    register = re.sub(r'\[\d+\]', '', parts[-1])
    unit = '.'.join(re.sub(r'\[\d+\]', '[*]', part) for part in parts[:-1]) or '(level)'
    return unit, register


def flavour(cell):
    match = re.search(r'_ASAP7_75t_(SL|L|R)$', cell or '')
    return {'SL': 'SLVT', 'L': 'LVT', 'R': 'RVT'}[match.group(1)] if match else None


def path_figures(check):
    """Cell and wire delay (ps), logic depth and threshold mix of a path's data part."""
    points = check['source_path']
    cell_delay = wire_delay = 0.0
    instances = []
    for previous, point in zip(points, points[1:]):
        step = (point['arrival'] - previous['arrival']) * 1e12
        if point.get('instance') and point['instance'] == previous.get('instance'):
            cell_delay += step
            instances.append((point['instance'], point['cell']))
        else:
            wire_delay += step
    mix = collections.Counter(flavour(cell) for _, cell in instances[1:] if flavour(cell))
    return {
        'cell_ps': cell_delay, 'wire_ps': wire_delay, 'depth': max(0, len(instances) - 1),
        'mix': mix, 'start': check['startpoint'], 'end': check['endpoint'],
        'slack_ps': check['slack'] * 1e12,
        'cells': [cell for _, cell in instances],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folder', help='the session folder with paths.json and ends.tsv')
    parser.add_argument('--label', required=True)
    parser.add_argument('--limit', type=float, default=0.0, help='slack (ps) under which an end fails')
    args = parser.parse_args()

    try:
        checks = json.load(open(f'{args.folder}/paths.json'))['checks']
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f'timing_breakdown: cannot read {args.folder}/paths.json: {error}')
    ends = {}
    for number, line in enumerate(open(f'{args.folder}/ends.tsv'), 1):
        fields = line.rstrip('\n').split('\t')
        if len(fields) != 2:
            sys.exit(f'timing_breakdown: line {number} of ends.tsv cannot be read')
        ends[fields[0]] = float(fields[1])
    if not ends:
        sys.exit('timing_breakdown: ends.tsv lists no end')

    failing = {name: slack for name, slack in ends.items() if slack < args.limit}
    by_unit = collections.defaultdict(list)
    for name, slack in failing.items():
        by_unit[unit_of(name)].append(slack)

    worst = {}
    for check in checks:
        if check.get('path_type') != 'max' or check['slack'] * 1e12 >= args.limit:
            continue
        group = unit_of(check['endpoint'])
        if group not in worst or check['slack'] < worst[group]['slack']:
            worst[group] = check

    print(f'{args.label}: {len(ends)} timed ends, {len(failing)} under {args.limit:g} ps, worst '
          f'{min(ends.values()):.1f} ps, total {sum(failing.values()):.1f} ps')
    print()
    print('failing ends by unit and register group')
    print(f'{"unit":44s} {"register":22s} {"ends":>5s} {"worst ps":>9s} {"total ps":>9s}')
    for (unit, register), slacks in sorted(by_unit.items(), key=lambda item: min(item[1])):
        print(f'{unit:44s} {register:22s} {len(slacks):5d} {min(slacks):9.1f} {sum(slacks):9.1f}')
    print()
    print('worst path of each register group')
    print(f'{"register":22s} {"slack":>7s} {"cells ps":>8s} {"wires ps":>8s} {"depth":>5s} {"LVT":>4s} {"RVT":>4s} {"SLVT":>4s}  start')
    for group, check in sorted(worst.items(), key=lambda item: item[1]['slack']):
        figures = path_figures(check)
        mix = figures['mix']
        print(f'{group[1]:22s} {figures["slack_ps"]:7.1f} {figures["cell_ps"]:8.1f} {figures["wire_ps"]:8.1f} '
              f'{figures["depth"]:5d} {mix["LVT"]:4d} {mix["RVT"]:4d} {mix["SLVT"]:4d}  {figures["start"]}')
    print()
    print('setup slack of every end (ps)')
    edges = [-50, -25, -10, 0, 10, 25, 50, 100]
    counts = collections.Counter()
    for slack in ends.values():
        bucket = next((edge for edge in edges if slack < edge), None)
        counts[bucket] += 1
    previous = None
    for edge in edges + [None]:
        low = f'{previous}' if previous is not None else '...'
        high = f'{edge}' if edge is not None else '...'
        print(f'{low:>5s} to {high:>4s}  {counts[edge]:6d}')
        previous = edge


if __name__ == '__main__':
    main()
