#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_count import components

# GENERAL CLUSTER
# Common gates for a fix that nobody knows yet, with one delay cell for hold.
# Eight cells with 16 inputs, held by two tie cells.
CLUSTER = ['sg13g2_inv_1', 'sg13g2_nand2_1', 'sg13g2_nor2_1', 'sg13g2_a21oi_1', 'sg13g2_o21ai_1',
           'sg13g2_mux2_1', 'sg13g2_buf_2', 'sg13g2_dlygate4sd3_1']

# Units that exist once get a cluster at the middle of their cells, the west corridor one at the
# capture unit. Each lane band gets two, at the middle of its west and east halves. Clusters are
# added in this order while the budget lasts.
ORDER = ['u_peak', 'u_energy', 'u_ctrl', 'u_apb', 'u_capture', 'lanes_north_0', 'lanes_south_0',
         'lanes_north_1', 'lanes_south_1', 'u_profile', 'u_report', 'u_reader', 'u_codegen']
LANE_BAND_CLUSTERS = 2

# GENERAL POOL (--general, stepping C)
# A pool for any later fix, with no targeted part: a larger cluster of common gates at every unit,
# repair and delay cells, an antenna diode and two scan flip-flops, whose inputs are tied like the
# gates'. Each lane band gets four clusters, and the path list three in one part beside its
# registers.
GENERAL_CLUSTER = ['sg13g2_inv_1', 'sg13g2_inv_1', 'sg13g2_nand2_1', 'sg13g2_nor2_1', 'sg13g2_a21oi_1',
                   'sg13g2_o21ai_1', 'sg13g2_mux2_1', 'sg13g2_xor2_1', 'sg13g2_buf_2', 'sg13g2_buf_4',
                   'sg13g2_dlygate4sd3_1', 'sg13g2_antennanp', 'sg13g2_sdfrbpq_1', 'sg13g2_sdfrbpq_1']
GENERAL_ORDER = ['u_pathlist', 'u_peak', 'u_energy', 'u_ctrl', 'u_apb', 'u_capture', 'lanes_north_0',
                 'lanes_south_0', 'lanes_north_1', 'lanes_south_1', 'lanes_north_2', 'lanes_south_2',
                 'lanes_north_3', 'lanes_south_3', 'u_profile', 'u_report', 'u_reader', 'u_codegen',
                 'u_tapline_a0', 'u_tapline_a1']
GENERAL_LANE_BAND_CLUSTERS = 4
PATH_LIST_CLUSTERS = 3

DIODE = 'sg13g2_antennanp'
TIE = 'sg13g2_tielo'
FANOUT = 8
ENTRIES = 16
DIODES = 8


def unit_of(name):
    top = name.lstrip('\\').split('.')[0]
    return re.sub(r'\\?\[.*', '', top)


def centre(cells):
    xs = [int(x) for _, x, _, _ in cells]
    ys = [int(y) for _, _, y, _ in cells]
    return sum(xs) // len(xs), sum(ys) // len(ys)


def input_pins(liberty):
    """Input pin count of every cell of the library."""
    counts = {}
    cell = None
    for line in open(liberty):
        found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if found:
            cell = found.group(1)
            counts[cell] = 0
            continue
        if cell and re.match(r'\s*direction\s*:\s*"?input"?\s*;', line):
            counts[cell] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='DEF of the floor stage')
    parser.add_argument('--patch', help='DEF of the merge stage built on it, for the targeted part')
    parser.add_argument('--general', action='store_true',
                        help='a general pool with spare flip-flops and no targeted part')
    parser.add_argument('--lib', required=True, help='standard-cell Liberty, for input pin counts')
    parser.add_argument('--budget', type=int, help='cells, ties included; 1% of the start by default')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    if bool(arguments.patch) == arguments.general:
        parser.error('give either --patch or --general')
    start = components(arguments.start)
    patch = components(arguments.patch) if arguments.patch else {}
    cluster_masters, order, band_clusters = CLUSTER, ORDER, LANE_BAND_CLUSTERS
    if arguments.general:
        cluster_masters, order, band_clusters = GENERAL_CLUSTER, GENERAL_ORDER, GENERAL_LANE_BAND_CLUSTERS
    pins = input_pins(arguments.lib)
    if arguments.budget is None:
        arguments.budget = sum(1 for master, *_ in start.values() if master.startswith('sg13g2_')) // 100
    plan = []

    # TARGETED PART
    # Each cell that the merge stage added, patch and repair buffers alike, of the same master and at
    # the same place. Those places lie at the middle of the cells' own loads and drivers by the path
    # list's entries, among the locked cells of the floor stage.
    added = sorted((name for name in patch if name not in start and patch[name][0] != DIODE),
                   key=lambda name: (int(patch[name][2]), int(patch[name][1])))
    for index, name in enumerate(added):
        master, x, y, _ = patch[name]
        plan.append((f'spare_list_{index}', master, int(x), int(y), 'list'))

    # One diode for each pair of entries, in both kinds of pool, at the middle of the first one's energy register.
    for entry in range(0, ENTRIES, ENTRIES // DIODES):
        register = [cell for cell_name, cell in start.items()
                    if cell_name.startswith(f'u_pathlist.energy_q\\[{entry}\\]')]
        if not register:
            sys.exit(f'{arguments.start}: no register of path-list entry {entry}')
        x, y = centre(register)
        plan.append((f'spare_list_diode_{entry}', DIODE, x, y, 'list'))

    # GENERAL PART
    places = {}
    for unit in order:
        if unit.startswith('lanes_'):
            continue
        cells = [cell for name, cell in start.items() if unit_of(name) == unit]
        if not cells:
            sys.exit(f'{arguments.start}: no cell of {unit}')
        places[unit] = centre(cells)
    lanes = [cell for name, cell in start.items() if unit_of(name) == 'g_group']
    middle = sum(int(y) for _, _, y, _ in lanes) / len(lanes)
    for band, cells in (('north', [c for c in lanes if int(c[2]) >= middle]),
                        ('south', [c for c in lanes if int(c[2]) < middle])):
        cells.sort(key=lambda cell: int(cell[1]))
        for third in range(band_clusters):
            part = cells[third * len(cells) // band_clusters:(third + 1) * len(cells) // band_clusters]
            places[f'lanes_{band}_{third}'] = centre(part)

    # Ties are shared within a part, eight inputs each.
    def ties_for(entries):
        count = Counter()
        for _, master, _, _, part in entries:
            if master != DIODE:
                count[part] += pins[master]
        return sum(-(-inputs // FANOUT) for inputs in count.values())

    for unit in order:
        label = unit.removeprefix('u_')
        x, y = places[unit]
        copies = PATH_LIST_CLUSTERS if arguments.general and unit == 'u_pathlist' else 1
        cluster = [(f'spare_{label}_{index}', master, x, y, label)
                   for index, master in enumerate(cluster_masters * copies)]
        trial = plan + cluster
        if len(trial) + ties_for(trial) > arguments.budget:
            print(f'general part: no room for the cluster at {label}')
            continue
        plan = trial

    missing = sorted({master for _, master, _, _, _ in plan if master not in pins})
    if missing:
        sys.exit(f'{arguments.lib}: no cell {", ".join(missing)}')
    ties = ties_for(plan)
    total = len(plan) + ties
    with open(arguments.out, 'w') as out:
        out.write(f'# spare pool: {len(plan)} cells and {ties} ties ({TIE}), {total} of a budget of '
                  f'{arguments.budget}; written by flow/spare_plan.py\n')
        for name, master, x, y, part in plan:
            out.write(f'{name} {master} {x} {y} {part}\n')
    counts = Counter(master for _, master, _, _, _ in plan)
    targeted = sum(1 for entry in plan if entry[4] == 'list')
    if arguments.general:
        flops = sum(1 for _, master, _, _, _ in plan if master.startswith('sg13g2_sdf'))
        print(f'spare pool: {len(plan)} general cells ({targeted} path-list diodes, {flops} scan flip-flops), '
              f'{ties} ties, {total} of {arguments.budget}')
    else:
        print(f'spare pool: {targeted} targeted and {len(plan) - targeted} general cells, {ties} ties, '
              f'{total} of {arguments.budget}')
    print('masters: ' + ', '.join(f'{master.removeprefix("sg13g2_")} {count}' for master, count in sorted(counts.items())))
    if total > arguments.budget:
        print('FAIL: the pool is over its budget')
        sys.exit(1)


if __name__ == '__main__':
    main()
