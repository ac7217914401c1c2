#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from trim_def import pieces, via_layers

# The nets that the router took in a scratch database go back into the edited DEF with the wiring
# that it left them: a net routed whole with its new wiring, a branch with its old wiring and the
# new segments. An anchored branch was routed from its anchor pin alone with its old wiring held, so
# its new wiring joins the old wiring of the edited DEF. Where the router's new via into the anchor
# pin stands beside the old via into that pin, the new cut is left out and a short run on the via's
# top layer joins the new wiring to the old via, since the two cuts would short. Every other statement stays as
# it was.

# Two vias of one layer pair nearer than this, in both directions, are one way into the same pin.
BESIDE = 250


def text_of(piece):
    if piece[0] == 'wire':
        return f'{piece[4]} ( {piece[2][0]} {piece[2][1]} ) ( {piece[3][0]} {piece[3][1]} )'
    return f'{piece[1]} ( {piece[2][0]} {piece[2][1]} ) {piece[3]}'


def join_anchored(old_routing, new_routing, layer_of_via, name):
    """The new wiring added to the old, without a new via beside an old via of the same layers."""
    old_vias = [(layer_of_via[piece[3]], piece[2]) for piece in pieces(old_routing, layer_of_via)
                if piece[0] == 'via']
    kept = []
    dropped = 0
    for piece in pieces(new_routing, layer_of_via):
        beside = [point for layers, point in old_vias if piece[0] == 'via' and layers == layer_of_via[piece[3]]
                  and abs(point[0] - piece[2][0]) <= BESIDE and abs(point[1] - piece[2][1]) <= BESIDE
                  and point != piece[2]]
        if beside:
            # A short run on the via's top layer joins the new wiring to the old via.
            top = layer_of_via[piece[3]][1]
            (x0, y0), (x1, y1) = piece[2], beside[0]
            if x0 != x1:
                kept.append(f'{top} ( {x0} {y0} ) ( {x1} {y0} )')
            if y0 != y1:
                kept.append(f'{top} ( {x1} {y0} ) ( {x1} {y1} )')
            dropped += 1
            continue
        kept.append(text_of(piece))
    if dropped:
        print(f'{name}: {dropped} new vias beside old ones left out')
    return '\n      NEW '.join([old_routing] + kept)

SECTION = r'^{0}\s+(\d+)\s*;\n(.*?)^END {0}\n'


def section(text, name, path):
    match = re.search(SECTION.format(name), text, re.S | re.M)
    if not match:
        sys.exit(f'{path}: no {name} section')
    return match


def statements(body):
    """Statements of a section body by name, each with its text up to and including the ';'."""
    found = {}
    order = []
    for text in re.findall(r'^\s*-\s.*?;\s*$', body, re.S | re.M):
        name = text.split()[1]
        if name in found:
            sys.exit(f'statement {name} twice')
        found[name] = text
        order.append(name)
    return found, order


def split_routing(text, name):
    """The net statement before its routing, and the routing without the leading '+ ROUTED'."""
    match = re.search(r'\+\s*ROUTED\s', text)
    if not match:
        return text.rstrip().rstrip(';').rstrip(), ''
    head, routing = text[:match.start()].rstrip(), text[match.end():]
    routing = routing.rstrip().rstrip(';').rstrip()
    if re.search(r'\+\s*[A-Z]', routing):
        sys.exit(f'net {name}: a keyword follows its routing, which this splice does not take')
    return head, routing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('edited')
    parser.add_argument('routed', help='DEF of the scratch database, with the routed nets only')
    parser.add_argument('nets', help='the routed nets: whole NET or branch NET, one a line')
    parser.add_argument('--out', required=True)
    parser.add_argument('--lef', help='technology LEF, for the vias of anchored branches')
    arguments = parser.parse_args()

    edited = open(arguments.edited).read()
    routed = open(arguments.routed).read()
    kinds = {}
    for line in open(arguments.nets):
        # Tcl lists: a word with a backslash is braced
        words = [braced or bare for braced, bare in re.findall(r'\{([^}]*)\}|(\S+)', line)]
        if words:
            kinds[words[1]] = words[0]

    # VIAS
    # The router may have made vias of its own; they join the edited DEF's list under their names.
    edited_vias = section(edited, 'VIAS', arguments.edited)
    routed_vias = section(routed, 'VIAS', arguments.routed)
    vias, via_order = statements(edited_vias.group(2))
    new_vias, new_via_order = statements(routed_vias.group(2))
    added_vias = []
    for name in new_via_order:
        if name not in vias:
            vias[name] = new_vias[name]
            via_order.append(name)
            added_vias.append(name)
        elif vias[name].split() != new_vias[name].split():
            sys.exit(f'via {name} differs between the two DEFs')

    # NETS
    edited_nets = section(edited, 'NETS', arguments.edited)
    nets, net_order = statements(edited_nets.group(2))
    routed_nets, _ = statements(section(routed, 'NETS', arguments.routed).group(2))
    lengths = {}
    for name, kind in kinds.items():
        key = name.replace('[', '\\[').replace(']', '\\]')
        statement = nets.get(name, nets.get(key))
        new = routed_nets.get(name, routed_nets.get(key))
        if statement is None or new is None:
            sys.exit(f'net {name}: missing in the {"edited" if statement is None else "routed"} DEF')
        head, old_routing = split_routing(statement, name)
        _, new_routing = split_routing(new, name)
        pins = len(re.findall(r'\(\s*\S+\s+\S+\s*\)', head))
        if not new_routing and pins > 1:
            sys.exit(f'net {name}: the router left it without wiring')
        if kind == 'whole' and not new_routing:
            # a tie that lost every load keeps no wire
            nets[statement.split()[1]] = f'{head} ;\n'
            lengths[name] = kind
            continue
        if kind not in ('whole', 'branch', 'anchored'):
            sys.exit(f'net {name}: unknown kind {kind}')
        if kind in ('branch', 'anchored') and not old_routing:
            sys.exit(f'net {name}: a branch of a net that has no wiring')
        routing = new_routing
        if kind == 'anchored':
            if not new_routing:
                sys.exit(f'net {name}: the router left the anchored branch without wiring')
            if not arguments.lef:
                sys.exit(f'net {name}: an anchored branch needs --lef')
            routing = join_anchored(old_routing, new_routing, via_layers(arguments.lef, edited), name)
        nets[statement.split()[1]] = f'{head}\n      + ROUTED {routing} ;\n'
        lengths[name] = kind

    via_body = ''.join(vias[name].rstrip('\n') + '\n' for name in via_order)
    net_body = ''.join(nets[name].rstrip('\n') + '\n' for name in net_order)
    # The sections are replaced from the end, so the earlier match keeps its offsets.
    text = edited
    for match, name, count, body in sorted(
            [(edited_nets, 'NETS', len(net_order), net_body), (edited_vias, 'VIAS', len(via_order), via_body)],
            key=lambda item: -item[0].start()):
        text = text[:match.start()] + f'{name} {count} ;\n{body}END {name}\n' + text[match.end():]
    with open(arguments.out, 'w') as file:
        file.write(text)
    print(f'spliced: {sum(k == "whole" for k in lengths.values())} nets whole, '
          f'{sum(k == "branch" for k in lengths.values())} branches, '
          f'{sum(k == "anchored" for k in lengths.values())} anchored branches, {len(added_vias)} vias added')


if __name__ == '__main__':
    main()
