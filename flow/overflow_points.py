#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from eco_rectify import Eco, load_library, signature
from eco_merge_points import DISTANCE_B, ENTRIES, Reference

# The set term of the overflow flag is cand_valid & valid_q[15] & ~any_near. Synthesis keeps no net
# of any_near, but it keeps the merge set above the last entry (near in entries 0 to 14) and the
# last entry's distance test, and with valid_q[15] set any_near is their OR.


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='netlist of the routed database')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--vectors', type=int, default=8192)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()

    library = load_library(arguments.lib)
    eco = Eco(arguments.start, library, 'overflow', arguments.vectors, arguments.seed)
    reference = Reference(eco)
    near, above, accept = reference.decision(DISTANCE_B, True)
    last = ENTRIES - 1
    any_near = [a or n for a, n in zip(above[last], near[last])]
    full = [bool(v) for v in reference.valid[last]]
    functions = {
        'cand_valid': [bool(v) for v in reference.cand_valid],
        'list_full': full,
        'near_above_last': above[last],
        'distance_last': reference.distance(last, DISTANCE_B),
        'clear': [bool(v) for v in eco.word('u_ctrl.scan_start', 1)],
    }

    # The two terms must give any_near wherever the list is full, or the flag would differ.
    rebuilt = [a or d for a, d in zip(functions['near_above_last'], functions['distance_last'])]
    if any(f and r != n for f, r, n in zip(full, rebuilt, any_near)):
        raise SystemExit('near above the last entry and its distance test do not give any_near on a full list')
    lines = []
    for label, values in functions.items():
        ones = sum(values)
        if ones in (0, eco.vectors):
            raise SystemExit(f'{label} is constant in the stimulus')
        positive, negative = eco.locate(signature(values))
        if not positive and not negative:
            raise SystemExit(f'no net carries {label}')
        for polarity, nets in ((1, positive), (0, negative)):
            for net in nets:
                if net.startswith("1'b"):
                    continue
                lines.append(f'{label} {polarity} {net} {len(eco.loads(net))}')
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, 'w') as file:
        file.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
