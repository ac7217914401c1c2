#!/usr/bin/env python3
import argparse
import re
import sys

COMPONENT = re.compile(r'-\s+(\S+)\s+(\S+)(.*?);', re.S)
PLACEMENT = re.compile(r'\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')
FILL = re.compile(r'^sg13g2_(fill|decap)_')


def components(path):
    text = open(path).read()
    start = text.find('COMPONENTS')
    end = text.find('END COMPONENTS')
    if start < 0 or end < 0:
        sys.exit(f'{path}: no COMPONENTS section')
    body = text[text.index(';', start) + 1:end]
    cells = {}
    for match in COMPONENT.finditer(body):
        name, master, rest = match.groups()
        if FILL.match(master):
            continue
        placed = PLACEMENT.search(rest)
        if placed is None:
            sys.exit(f'{path}: {name} is not placed')
        cells[name] = (master, placed.group(2), placed.group(3), placed.group(4))
    if not cells:
        sys.exit(f'{path}: no placed cells')
    return cells


def predict(arguments):
    """Cells that the edits add and remove, before any legalization moves others."""
    text = open(arguments.start).read()
    counts = {}
    for name in ('eco_registers', 'eco_cells', 'eco_removed'):
        found = re.search(r'^set %s \{\n(.*?)^\}' % name, text, re.S | re.M)
        if not found:
            sys.exit(f'{arguments.start}: no {name}')
        counts[name] = sum(1 for line in found.group(1).splitlines() if line.strip())
    cell_count = sum(1 for master, *_ in components(arguments.changed).values() if master.startswith('sg13g2_'))
    budget = arguments.budget if arguments.budget is not None else int(cell_count * arguments.percent / 100)
    changed = sum(counts.values())
    print(f'edits: {counts["eco_registers"]} registers and {counts["eco_cells"]} cells added, '
          f'{counts["eco_removed"]} removed, {changed} against a budget of {budget}')
    if changed > budget:
        print('FAIL: the patch is over its budget before legalization')
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start', help='DEF of the database the change starts from, or the edits with --predict')
    parser.add_argument('changed', help='DEF after the change, or the starting DEF with --predict')
    parser.add_argument('--predict', action='store_true', help='count the edits before they are applied')
    parser.add_argument('--percent', type=float, default=1.0)
    parser.add_argument('--budget', type=int, help='cells, in place of the percentage')
    parser.add_argument('--list', help='file for the names of every changed cell')
    arguments = parser.parse_args()

    if arguments.predict:
        predict(arguments)
        return
    before = components(arguments.start)
    after = components(arguments.changed)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    moved = sorted(name for name in set(before) & set(after)
                   if before[name][0] == after[name][0] and before[name][1:] != after[name][1:])
    macros = [name for name in set(before) & set(after) if not before[name][0].startswith('sg13g2_')
              and before[name] != after[name]]
    for group in (added, removed, resized, moved):
        group[:] = [name for name in group if (before.get(name) or after.get(name))[0].startswith('sg13g2_')]
    cell_count = sum(1 for master, *_ in before.values() if master.startswith('sg13g2_'))
    budget = arguments.budget if arguments.budget is not None else int(cell_count * arguments.percent / 100)

    # A removed or resized cell counts like a moved one, because the placement of the
    # frozen design changes there too.
    changed = len(added) + len(removed) + len(resized) + len(moved)
    print(f'standard cells before {cell_count} (fill left out)')
    print(f'added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}')
    print(f'changed {changed} against a budget of {budget}')
    if arguments.list:
        with open(arguments.list, 'w') as handle:
            for kind, names in (('added', added), ('removed', removed), ('resized', resized), ('moved', moved)):
                for name in names:
                    handle.write(f'{kind} {name}\n')
    failed = False
    if macros:
        print(f'FAIL: {len(macros)} macros changed, such as {macros[0]}')
        failed = True
    if changed > budget:
        print('FAIL: the change is over its budget')
        failed = True
    if failed:
        sys.exit(1)
    print('PASS')


if __name__ == '__main__':
    main()
