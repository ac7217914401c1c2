#!/usr/bin/env python3
import argparse
import re
import sys

# A net that loses a pin keeps its wiring but for the stub that led to that pin. The routing is cut
# into pieces (a segment between two points, a via, a patch), every segment is split where another
# piece meets it, and a piece whose end reaches no other piece and no kept pin is taken away, again
# and again, until every end is joined. What is left is written back piece by piece, which changes
# no shape.
#
# Wiring that stands on the layer above a lost pin, inside the pin's box, would crowd the access of
# the net that takes the pin over, so it is cut there too. A net whose kept pins are no longer joined
# after the trim is named in the route list as a branch, for the router to join its pieces again.

POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)')
TOKEN = re.compile(r'\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)|RECT\s*\([^)]*\)|\S+')


def read_pins(path):
    """NET -> boxes of its kept pins, and of its lost pins, each as (layer or None, x0, y0, x1, y1)."""
    pins = {}
    lost = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        name = words[0]
        if len(words) == 1:
            pins.setdefault(name, [])
            continue
        if words[1] == 'lost':
            if len(words) != 7:
                sys.exit(f'{path}: a lost pin needs a layer and four coordinates: {line.strip()}')
            layer = None if words[2] == '-' else words[2]
            lost.setdefault(name, []).append((layer,) + tuple(int(word) for word in words[3:7]))
            continue
        if len(words) != 6:
            sys.exit(f'{path}: a kept pin needs a layer and four coordinates: {line.strip()}')
        layer = None if words[1] == '-' else words[1]
        pins.setdefault(name, []).append((layer,) + tuple(int(word) for word in words[2:6]))
    return pins, lost


def pieces(routing, layer_of_via):
    """The pieces of a ROUTED body: ('wire', layer, p, q, text), ('via', layer, p, name) or
    ('patch', layer, p, text), in DEF coordinates."""
    found = []
    for path in re.split(r'\bNEW\b', routing):
        tokens = TOKEN.findall(path)
        if not tokens:
            continue
        layer = tokens[0]
        head = [layer]
        index = 1
        # width and shape keywords before the first point stay with every piece of the path
        while index < len(tokens) and not tokens[index].startswith('('):
            head.append(tokens[index])
            index += 1
        last = None
        for token in tokens[index:]:
            if token.startswith('('):
                x, y, extension = POINT.match(token).groups()
                x = last[0] if x == '*' else int(x)
                y = last[1] if y == '*' else int(y)
                point = (x, y)
                if last is not None and point != last:
                    found.append(('wire', layer, last, point, ' '.join(head)))
                last = point
            elif token.startswith('RECT'):
                found.append(('patch', layer, last, token))
            elif token in layer_of_via:
                found.append(('via', layer, last, token))
                bottom, top = layer_of_via[token]
                layer = top if layer == bottom else bottom
                head = [layer]
            else:
                sys.exit(f'unknown word {token} in a routing path')
        if last is None:
            sys.exit(f'a routing path without a point: {path.strip()[:60]}')
    return found


def on_segment(point, p, q):
    x, y = point
    return (p[0] == q[0] == x and min(p[1], q[1]) <= y <= max(p[1], q[1])) or \
        (p[1] == q[1] == y and min(p[0], q[0]) <= x <= max(p[0], q[0]))


def trim(routing, pins, lost, layer_of_via):
    """The kept pieces as DEF text, the count taken away, the count of pieces, and whether the kept
    pins are still joined."""
    found = pieces(routing, layer_of_via)
    above = {bottom: top for bottom, top in layer_of_via.values() if bottom != top}
    # points of each layer where pieces end
    points = {}
    for piece in found:
        kind, layer = piece[0], piece[1]
        if kind == 'wire':
            points.setdefault(layer, set()).update([piece[2], piece[3]])
        elif kind == 'via':
            bottom, top = layer_of_via[piece[3]]
            points.setdefault(bottom, set()).add(piece[2])
            points.setdefault(top, set()).add(piece[2])
        else:
            points.setdefault(layer, set()).add(piece[2])

    # SPLIT
    edges = []
    for piece in found:
        if piece[0] == 'wire':
            _, layer, p, q, head = piece
            inner = sorted((point for point in points[layer] if on_segment(point, p, q)),
                           key=lambda point: abs(point[0] - p[0]) + abs(point[1] - p[1]))
            for a, b in zip(inner, inner[1:]):
                edges.append(('wire', ((layer, a), (layer, b)), (head, a, b)))
        elif piece[0] == 'via':
            bottom, top = layer_of_via[piece[3]]
            edges.append(('via', ((bottom, piece[2]), (top, piece[2])), (piece[1], piece[2], piece[3])))
        else:
            edges.append(('patch', ((piece[1], piece[2]),), (piece[1], piece[2], piece[3])))

    # A point inside a lost pin is no terminal, even where a kept pin's box reaches over it.
    def terminal(node):
        layer, (x, y) = node
        if any(x0 <= x <= x1 and y0 <= y <= y1 for _, x0, y0, x1, y1 in lost):
            return False
        return any((pin_layer is None or pin_layer == layer) and x0 <= x <= x1 and y0 <= y <= y1
                   for pin_layer, x0, y0, x1, y1 in pins)

    # A point on the layer above a lost pin, inside its box, blocks the pin's new access.
    def blocking(node):
        layer, (x, y) = node
        return any(pin_layer is not None and above.get(pin_layer) == layer and x0 <= x <= x1 and y0 <= y <= y1
                   for pin_layer, x0, y0, x1, y1 in lost)

    # PRUNE
    alive = [kind == 'patch' or not any(blocking(node) for node in nodes) for kind, nodes, _ in edges]
    while True:
        degree = {}
        for index, (kind, nodes, _) in enumerate(edges):
            if alive[index] and kind != 'patch':
                for node in nodes:
                    degree[node] = degree.get(node, 0) + 1
        removed = 0
        for index, (kind, nodes, _) in enumerate(edges):
            if not alive[index] or kind == 'patch':
                continue
            if any(degree[node] == 1 and not terminal(node) for node in nodes):
                alive[index] = False
                removed += 1
        if not removed:
            break
    joined = {node for index, (kind, nodes, _) in enumerate(edges) if alive[index] and kind != 'patch'
              for node in nodes}
    for index, (kind, nodes, _) in enumerate(edges):
        if kind == 'patch' and (nodes[0] not in joined or blocking(nodes[0])):
            alive[index] = False

    # JOINED: the kept pieces and the kept pins form one whole, where each pin counts as reached
    # by a kept piece that ends on it.
    parent = {}

    def find(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for index, (kind, nodes, _) in enumerate(edges):
        if alive[index] and kind != 'patch':
            for node in nodes[1:]:
                parent[find(node)] = find(nodes[0])
    groups = set()
    for pin in pins:
        pin_layer, x0, y0, x1, y1 = pin
        reached = [node for node in joined if (pin_layer is None or pin_layer == node[0])
                   and x0 <= node[1][0] <= x1 and y0 <= node[1][1] <= y1]
        if not reached:
            groups.add(('pin',) + pin)
        else:
            groups.add(find(reached[0]))
    groups |= {find(node) for node in joined}
    whole = len(groups) <= 1

    texts = []
    for index, (kind, nodes, data) in enumerate(edges):
        if not alive[index]:
            continue
        if kind == 'wire':
            head, a, b = data
            texts.append(f'{head} ( {a[0]} {a[1]} ) ( {b[0]} {b[1]} )')
        elif kind == 'via':
            layer, point, name = data
            texts.append(f'{layer} ( {point[0]} {point[1]} ) {name}')
        else:
            layer, point, rect = data
            texts.append(f'{layer} ( {point[0]} {point[1]} ) {rect}')
    return texts, sum(not flag for flag in alive), len(edges), whole


def via_layers(lef_path, def_text):
    layers = {}
    name = None
    found = []
    for line in open(lef_path):
        words = line.split()
        if len(words) >= 2 and words[0].upper() == 'VIA':
            name, found = words[1], []
        elif name and len(words) >= 2 and words[0] == 'LAYER':
            found.append(words[1].rstrip(';'))
        elif name and len(words) >= 2 and words[0] == 'END' and words[1] == name:
            metals = [layer for layer in found if not layer.startswith(('Via', 'TopVia', 'Cont'))]
            layers[name] = (metals[0], metals[-1])
            name = None
    body = re.search(r'^VIAS\s+\d+\s*;(.*?)^END VIAS', def_text, re.S | re.M)
    for statement in (body.group(1).split(';') if body else []):
        words = statement.split()
        if len(words) >= 2 and words[0] == '-':
            rule = re.search(r'\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)', statement)
            if rule:
                layers[words[1]] = (rule.group(1), rule.group(3))
            else:
                metals = [layer for layer in re.findall(r'\+\s*RECT\s+(\S+)', statement)
                          if not layer.startswith(('Via', 'TopVia', 'Cont'))]
                layers[words[1]] = (metals[0], metals[-1])
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('edited')
    parser.add_argument('pins', help='NET, then one line per pin: NET LAYER|-|lost X0 Y0 X1 Y1')
    parser.add_argument('--lef', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--route-nets', help='route list of the edit, read')
    parser.add_argument('--route-out', help='route list with a branch for each net left in pieces, written')
    arguments = parser.parse_args()
    if bool(arguments.route_nets) != bool(arguments.route_out):
        sys.exit('--route-nets and --route-out go together')

    text = open(arguments.edited).read()
    layer_of_via = via_layers(arguments.lef, text)
    pins, lost = read_pins(arguments.pins)
    match = re.search(r'^NETS\s+\d+\s*;\n(.*?)^END NETS', text, re.S | re.M)
    if not match:
        sys.exit(f'{arguments.edited}: no NETS section')
    body = match.group(1)
    done = set()
    split = []

    def replace(statement):
        text = statement.group(0)
        name = text.split()[1]
        if name not in pins:
            return text
        done.add(name)
        routed = re.search(r'\+\s*ROUTED\s', text)
        if not routed:
            sys.exit(f'net {name}: no wiring to trim')
        head = text[:routed.start()].rstrip()
        routing = text[routed.end():].rstrip().rstrip(';')
        if re.search(r'\+\s*[A-Z]', routing):
            sys.exit(f'net {name}: a keyword follows its routing')
        kept, removed, total, whole = trim(routing, pins[name], lost.get(name, []), layer_of_via)
        print(f'{name}: {removed} of {total} pieces taken away{"" if whole else ", left in pieces"}')
        if not whole:
            split.append(name)
        if not kept:
            return f'{head} ;\n'
        return f'{head}\n      + ROUTED ' + '\n      NEW '.join(kept) + ' ;\n'

    body = re.sub(r'^\s*-\s.*?;\s*$\n?', replace, body, flags=re.S | re.M)
    missing = set(pins) - done
    if missing:
        sys.exit(f'nets not found: {" ".join(sorted(missing))}')
    with open(arguments.out, 'w') as file:
        file.write(text[:match.start(1)] + body + text[match.end(1):])
    if arguments.route_nets:
        lines = [line.rstrip('\n') for line in open(arguments.route_nets) if line.strip()]
        # Tcl lists: a word with a backslash is braced
        words = [[braced or bare for braced, bare in re.findall(r'\{([^}]*)\}|(\S+)', line)] for line in lines]
        branched = {entry[1] for entry in words if entry[0] in ('branch', 'whole')}
        lines += [f'branch {{{name}}}' if re.search(r'[\\\[\]{} ]', name) else f'branch {name}'
                  for name in split if name not in branched]
        with open(arguments.route_out, 'w') as file:
            file.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
