#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

# Every wire segment, patch and via of both DEFs, signal and special nets alike, is compared by
# layer, with net names left out. A via counts on its cut layer and on both metals, which hold its
# landings. The masks of a layer change when any of its shapes differs.
TECH_LEF = os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms/ihp-sg13g2/lef/sg13g2_tech.lef')
POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)')


def lef_vias(path):
    vias = {}
    name = None
    layers = []
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0].upper() == 'VIA':
            name, layers = words[1], []
        elif name and len(words) >= 2 and words[0] == 'LAYER':
            layers.append(words[1].rstrip(';'))
        elif name and len(words) >= 2 and words[0] == 'END' and words[1] == name:
            vias[name] = layers
            name = None
    return vias


def sections(path):
    text = open(path).read()
    found = {}
    for section in ('VIAS', 'NETS', 'SPECIALNETS'):
        match = re.search(r'^%s\s+\d+\s*;(.*?)^END %s' % (section, section), text, re.S | re.M)
        if not match:
            if section == 'VIAS':
                found[section] = ''
                continue
            sys.exit(f'{path}: no {section} section')
        found[section] = match.group(1)
    return found


def def_vias(body):
    vias = {}
    for statement in body.split(';'):
        words = statement.split()
        if len(words) >= 2 and words[0] == '-':
            layers = re.findall(r'\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)', statement)
            if layers:
                vias[words[1]] = list(layers[0])
            else:
                vias[words[1]] = re.findall(r'\+\s*RECT\s+(\S+)', statement)
    return vias


def shapes(body, vias, special):
    """Counter of (layer, shape) over every routing statement of a NETS or SPECIALNETS body."""
    found = Counter()
    for statement in body.split(';'):
        for route in re.split(r'\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\bNEW\s+', statement)[1:]:
            route = re.sub(r'\+\s*SHAPE\s+\S+', ' ', route)
            route = re.split(r'\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY|ORIGINAL|PATTERN|ESTCAP)\b', route)[0]
            words = route.replace('(', ' ( ').replace(')', ' ) ').split()
            if not words:
                continue
            layer = words[0]
            position = 1
            width = None
            if special and position < len(words) and re.fullmatch(r'-?\d+', words[position]):
                width = words[position]
                position += 1
            last = None
            while position < len(words):
                word = words[position]
                if word == '(':
                    close = words.index(')', position)
                    values = words[position + 1:close]
                    x = last[0] if values[0] == '*' else int(values[0])
                    y = last[1] if values[1] == '*' else int(values[1])
                    point = (x, y)
                    if last is not None:
                        found[(layer, ('wire', width) + tuple(sorted([last, point])))] += 1
                    last = point
                    position = close + 1
                elif word in ('RECT',):
                    close = words.index(')', position)
                    found[(layer, ('rect', last) + tuple(words[position + 2:close]))] += 1
                    position = close + 1
                elif word in ('MASK', 'STYLE', 'TAPERRULE'):
                    position += 2
                elif word == 'TAPER':
                    position += 1
                elif word in vias:
                    for via_layer in vias[word]:
                        found[(via_layer, ('via', word, last))] += 1
                    via_layers = vias[word]
                    metals = [name for name in via_layers if not name.startswith(('Via', 'TopVia', 'Cont'))]
                    if layer in metals and len(metals) == 2:
                        layer = metals[1] if layer == metals[0] else metals[0]
                    position += 1
                else:
                    sys.exit(f'cannot read "{word}" in a route on {layer}: {route.strip()[:160]}')
    return found


def read(path, tech_vias):
    """Shapes of all nets, and the shapes of each signal net by name."""
    body = sections(path)
    vias = dict(tech_vias)
    vias.update(def_vias(body['VIAS']))
    nets = {}
    for statement in body['NETS'].split(';'):
        words = statement.split()
        if len(words) >= 2 and words[0] == '-':
            nets[words[1]] = shapes(statement, vias, False)
    everything = Counter()
    for found in nets.values():
        everything.update(found)
    return everything + shapes(body['SPECIALNETS'], vias, True), nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('before', help='DEF of the start')
    parser.add_argument('after', help='DEF after the change')
    parser.add_argument('--out', help='file for the table')
    arguments = parser.parse_args()

    tech_vias = lef_vias(TECH_LEF)
    if not tech_vias:
        sys.exit(f'{TECH_LEF}: no vias')
    before, nets_before = read(arguments.before, tech_vias)
    after, nets_after = read(arguments.after, tech_vias)
    layers = sorted({layer for layer, _ in before} | {layer for layer, _ in after})
    lines = [f'{"layer":10s} {"before":>8s} {"after":>8s} {"removed":>8s} {"added":>8s}  masks']
    changed = []
    for layer in layers:
        old = Counter({key: count for key, count in before.items() if key[0] == layer})
        new = Counter({key: count for key, count in after.items() if key[0] == layer})
        removed = sum((old - new).values())
        added = sum((new - old).values())
        state = 'changed' if removed or added else 'unchanged'
        if removed or added:
            changed.append(layer)
        lines.append(f'{layer:10s} {sum(old.values()):8d} {sum(new.values()):8d} {removed:8d} {added:8d}  {state}')
    rerouted = [name for name in nets_before if name in nets_after and nets_before[name] != nets_after[name]]
    new = [name for name in nets_after if name not in nets_before]
    gone = [name for name in nets_before if name not in nets_after]
    lines.append(f'signal nets: {len(rerouted)} old nets with changed wiring, {len(new)} new nets, {len(gone)} nets gone')
    lines.append(f'masks changed: {len(changed)} ({", ".join(changed) or "none"})')
    lines.append(f'masks unchanged: {", ".join(layer for layer in layers if layer not in changed)}')
    text = '\n'.join(lines)
    print(text)
    if arguments.out:
        with open(arguments.out, 'w') as handle:
            handle.write(text + '\n')


if __name__ == '__main__':
    main()
