#!/usr/bin/env python3
import argparse
import re
import sys

# A metal-only change keeps every cell of its start, fill and macros included, with its master,
# place, orientation and status. A cell brought into use may change its name, which --rename
# gives, and nothing else.

COMPONENT = re.compile(r'-\s+(\S+)\s+(\S+)(.*?);', re.S)
PLACEMENT = re.compile(r'\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')


def components(path):
    text = open(path).read()
    match = re.search(r'^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS', text, re.S | re.M)
    if not match:
        sys.exit(f'{path}: no COMPONENTS section')
    cells = {}
    for component in COMPONENT.finditer(match.group(2)):
        name, master, rest = component.groups()
        placed = PLACEMENT.search(rest)
        if placed is None:
            sys.exit(f'{path}: {name} is not placed')
        cells[name] = (master,) + placed.groups()
    if len(cells) != int(match.group(1)):
        sys.exit(f'{path}: {len(cells)} components read of {match.group(1)}')
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start')
    parser.add_argument('changed')
    parser.add_argument('--rename', action='append', default=[], metavar='OLD=NEW')
    arguments = parser.parse_args()

    before = components(arguments.start)
    after = components(arguments.changed)
    for pair in arguments.rename:
        old, _, new = pair.partition('=')
        if old not in before or new in before:
            sys.exit(f'rename {pair}: {old} is not in the start or {new} already is')
        before[new] = before.pop(old)

    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    moved = sorted(name for name in set(before) & set(after)
                   if before[name][0] == after[name][0] and before[name][1:] != after[name][1:])
    print(f'cells {len(before)} (fill and macros included), renamed {len(arguments.rename)}')
    print(f'added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}')
    faults = [(kind, names) for kind, names in (('added', added), ('removed', removed), ('resized', resized),
                                                ('moved', moved)) if names]
    for kind, names in faults:
        print(f'FAIL: {len(names)} {kind}, such as {names[0]}')
    if faults:
        sys.exit(1)
    print('PASS')


if __name__ == '__main__':
    main()
