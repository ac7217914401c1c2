import argparse
import os
import sys

import klayout.db as kdb

# Both GDS files are compared by the XOR of every layer and datatype, flattened. A mask changes
# when any datatype of its layer number differs. Layer numbers are named from the platform's
# stream map; a number that the map does not name is reported by number.


def layer_names(path):
    names = {}
    for line in open(path):
        words = line.split()
        if len(words) == 4 and not words[0].startswith('#') and words[2].isdigit():
            names.setdefault(int(words[2]), words[0])
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--allow', default='', help='comma-separated masks that may change')
    parser.add_argument('--out')
    parser.add_argument('--threads', type=int, default=4)
    arguments = parser.parse_args()

    names = layer_names(os.path.join(os.environ['FLOW_HOME'], 'platforms', 'ihp-sg13g2', 'sg13g2.map'))
    layouts = []
    for path in (arguments.before, arguments.after):
        layout = kdb.Layout()
        layout.read(path)
        if layout.top_cell() is None:
            sys.exit(f'{path}: no single top cell')
        layouts.append(layout)
    before, after = layouts
    if before.dbu != after.dbu:
        sys.exit('the two GDS files have different database units')

    pairs = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    if not pairs:
        sys.exit('no layers')
    store = kdb.DeepShapeStore()
    store.threads = arguments.threads
    changed = {}
    rows = []
    for number, datatype in pairs:
        regions = []
        for layout in layouts:
            index = layout.find_layer(number, datatype)
            if index is None:
                regions.append(kdb.Region())
            else:
                regions.append(kdb.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        count = difference.count()
        name = names.get(number, str(number))
        rows.append(f'{name:10s} {number:4d}/{datatype:<3d} {count:8d} {area:12.3f}')
        if count:
            changed.setdefault(name, []).append(datatype)

    allowed = [name for name in arguments.allow.split(',') if name]
    unexpected = [name for name in changed if name not in allowed]
    lines = [f'{"mask":10s} {"gds":8s} {"polygons":>8s} {"xor um2":>12s}']
    changed_rows = [row for row in rows if int(row.split()[2]) > 0]
    lines += changed_rows
    lines.append(f'{len(pairs)} layer and datatype pairs compared, {len(rows) - len(changed_rows)} unchanged')
    lines.append(f'masks changed: {len(changed)} ({", ".join(changed) or "none"})')
    if unexpected:
        lines.append(f'FAIL: masks outside {", ".join(allowed) or "none"} changed: {", ".join(unexpected)}')
    else:
        lines.append('PASS')
    text = '\n'.join(lines)
    print(text)
    if arguments.out:
        with open(arguments.out, 'w') as handle:
            handle.write(text + '\n')
    if unexpected:
        sys.exit(1)


if __name__ == '__main__':
    main()
