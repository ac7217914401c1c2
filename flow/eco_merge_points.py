#!/usr/bin/env python3
import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from collections import defaultdict

from eco_rectify import (Eco, Model, Stimulus, check, compare_points, load_library, pin_base, read_verilog,
                         signature, simulate, synthesize, word_of, write_edits, write_verilog)

ENTRIES = 16
DISTANCE_A = 32
DISTANCE_B = 24
LIST = 'u_pathlist'
START = time.monotonic()
CANDIDATE = 'u_peak'
SKIPPED = None


def located(eco, value, label, required=True):
    positive, negative = eco.locate(value)
    if required and not positive and not negative:
        raise SystemExit(f'no net carries {label}')
    return positive, negative


def root_net(eco, positive, negative):
    """One root of a function with its polarity, preferring the true form."""
    roots = eco.roots(positive, negative)
    roots.sort(key=lambda entry: entry[1])
    return roots[0]


# REFERENCE FUNCTIONS

class Reference:
    def __init__(self, eco):
        self.eco = eco
        self.vectors = eco.vectors
        self.cand_delay = eco.word(f'{CANDIDATE}.cand_delay', 14)
        self.cand_energy = eco.word(f'{CANDIDATE}.cand_energy', 32)
        self.cand_valid = eco.word(f'{CANDIDATE}.cand_valid', 1) if self.has(f'{CANDIDATE}.cand_valid') else None
        valid = eco.word(f'{LIST}.valid_q', ENTRIES)
        self.valid = [[(word >> i) & 1 for word in valid] for i in range(ENTRIES)]
        self.delay = [eco.word(f'{LIST}.delay_q\\[{i}\\]', 14) for i in range(ENTRIES)]
        self.energy = [eco.word(f'{LIST}.energy_q\\[{i}\\]', 32) for i in range(ENTRIES)]

    def has(self, word):
        return any(word_of(name)[0] == word for name in self.eco.model.boundary)

    def near(self, i, distance):
        return [bool(v and abs(c - q) <= distance) for v, c, q in zip(self.valid[i], self.cand_delay, self.delay[i])]

    def distance(self, i, distance):
        return [abs(c - q) <= distance for c, q in zip(self.cand_delay, self.delay[i])]

    def goes_before(self, i):
        return [not v or g or (e and s) for v, g, e, s in
                zip(self.valid[i], self.greater(i), self.equal(i), self.smaller(i))]

    def compare(self, i):
        return [g or (e and s) for g, e, s in zip(self.greater(i), self.equal(i), self.smaller(i))]

    def greater(self, i):
        return [c > e for c, e in zip(self.cand_energy, self.energy[i])]

    def equal(self, i):
        return [c == e for c, e in zip(self.cand_energy, self.energy[i])]

    def smaller(self, i):
        return [c < q for c, q in zip(self.cand_delay, self.delay[i])]

    def low_xor(self, i, bit):
        return [((c ^ q) >> bit) & 1 for c, q in zip(self.cand_delay, self.delay[i])]

    def low_at_least(self, i, bits):
        mask = (1 << bits) - 1
        return [(c & mask) >= (q & mask) for c, q in zip(self.cand_delay, self.delay[i])]

    def difference_bit(self, i, bit):
        return [(((c - q) & 0x7fff) >> bit) & 1 for c, q in zip(self.cand_delay, self.delay[i])]

    def decision(self, distance, candidate_wins_tie):
        """accept of the merge rule, and the prefix OR of near above each entry."""
        near = [self.near(i, distance) for i in range(ENTRIES)]
        above = []
        seen = [False] * self.vectors
        loses = [False] * self.vectors
        for i in range(ENTRIES):
            above.append(list(seen))
            greater = self.greater(i)
            equal = self.equal(i)
            smaller = self.smaller(i)
            for vector in range(self.vectors):
                if near[i][vector] and not seen[vector]:
                    wins = greater[vector] or (equal[vector] and (candidate_wins_tie or smaller[vector]))
                    loses[vector] = loses[vector] or not wins
            seen = [s or n for s, n in zip(seen, near[i])]
        full = self.valid[ENTRIES - 1]
        last_greater = self.greater(ENTRIES - 1)
        accept = [(not lost) if any_near else (not f or g)
                  for any_near, lost, f, g in zip(seen, loses, full, last_greater)]
        return near, above, accept


# NEAR
# The B distance of 24 is the A distance with the band 25 to 32 cut out. Within the A distance the
# low six bits of cand_delay - delay_q fix |d|, and the band is d mod 64 in 25..39, which reads as
# d[5] clear with d[4:0] at 25 or more, or d[5] set with d[4:3] clear.

def near_module(eco, reference, i, polarities):
    cand = [eco.register_net(f'{CANDIDATE}.cand_delay', bit) for bit in range(6)]
    entry = [eco.register_net(f'{LIST}.delay_q\\[{i}\\]', bit) for bit in range(6)]
    inputs = {}
    ports = []
    lines = []

    def helper(name, value, fallback):
        positive, negative = eco.locate(signature(value))
        positive = [net for net in positive if net not in eco.blocked]
        negative = [net for net in negative if net not in eco.blocked]
        if positive:
            inputs[name] = positive[0]
            ports.append(name)
            return name
        if negative:
            inputs[f'{name}_n'] = negative[0]
            ports.append(f'{name}_n')
            return f'~{name}_n'
        return fallback

    for bit in range(6):
        inputs[f'c[{bit}]'] = cand[bit]
        inputs[f'q[{bit}]'] = entry[bit]
    xor = [helper(f'x{bit}', reference.low_xor(i, bit), f'(c[{bit}] ^ q[{bit}])') for bit in range(6)]
    at_least = {0: "1'b1"}
    for bits in range(1, 6):
        low = bits - 1
        at_least[bits] = helper(f'ge{bits}', reference.low_at_least(i, bits),
                                f'((c[{low}] & ~q[{low}]) | (~{xor[low]} & {at_least[low]}))')
    difference = [helper(f'd{bit}', reference.difference_bit(i, bit), f'({xor[bit]} ^ ~{at_least[bit]})')
                  for bit in range(3, 6)]
    d3, d4, d5 = difference

    declarations = ['input logic [5:0] c', 'input logic [5:0] q']
    near_positive, near_negative = eco.locate(signature(reference.near(i, DISTANCE_A)))
    if near_positive or near_negative:
        near_net, near_polarity = root_net(eco, near_positive, near_negative)
        inputs['near_a'] = near_net
        declarations.append('input logic near_a')
        near_a = 'near_a' if not near_polarity else '~near_a'
    else:
        # Where synthesis took valid_q into later gates, no net carries near, and it is rebuilt from
        # valid_q and the distance test.
        positive, negative = located(eco, signature(reference.distance(i, DISTANCE_A)), f'near[{i}] or distance[{i}]')
        distance_net, distance_polarity = root_net(eco, positive, negative)
        inputs['valid_a'] = eco.register_net(f'{LIST}.valid_q', i)
        inputs['distance_near'] = distance_net
        declarations += ['input logic valid_a', 'input logic distance_near']
        near_a = f'(valid_a & {"~" if distance_polarity else ""}distance_near)'

    outputs = []
    for kind, polarity in sorted(polarities):
        signal = 'near_a_band' if kind == 'near' else 'distance_a_band'
        suffix = '_n' if polarity else ''
        outputs.append(f'output logic {kind}_b{suffix}')
        lines.append(f'  assign {kind}_b{suffix} = {"~" if polarity else ""}{signal};')
    if any(kind == 'distance' for kind, _ in polarities):
        positive, negative = eco.locate(signature(reference.distance(i, DISTANCE_A)))
        distance_net, distance_polarity = root_net(eco, positive, negative)
        inputs['distance_a'] = distance_net
        ports.append('distance_a')
        lines.append(f'  assign distance_a_band = {"~" if distance_polarity else ""}distance_a & ~band;')
    declarations += [f'input logic {port}' for port in ports]
    text = [f'module eco_near_{i} (', '  ' + ',\n  '.join(declarations + outputs), ');',
            '  logic band;', '  logic near_a_band;', '  logic distance_a_band;',
            f'  assign band = (~{d5} & {d4} & {d3} & ({xor[0]} | {xor[1]} | {xor[2]})) | ({d5} & ~{d4} & ~{d3});',
            f'  assign near_a_band = {near_a} & ~band;'] + lines + ['endmodule', '']
    # Unused c and q bits are left as ports, so that every entry has the same inputs.
    return '\n'.join(text), inputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='netlist of the routed database')
    parser.add_argument('--new', required=True, help='synthesized netlist of the target RTL')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--prefix', default='eco_merge')
    parser.add_argument('--vectors', type=int, default=4096)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--unpatched', action='store_true', help='check the start netlist without a patch')
    parser.add_argument('--folded-compares', action='store_true',
                        help='move the loads of the energy compare too (a netlist of the floor-patched RTL)')
    parser.add_argument('--fields', type=float, default=0.0,
                        help='share of words drawn as the shared base with one field of bits drawn anew')
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    patches = os.path.join(arguments.out, 'patches')
    log = []

    library = load_library(arguments.lib)
    eco = Eco(arguments.start, library, arguments.prefix, arguments.vectors, arguments.seed,
              fields=arguments.fields)
    eco.blocked = set()
    if arguments.folded_compares:
        global SKIPPED
        SKIPPED = []
    reference = Reference(eco)
    log.append(f'start netlist: {len(eco.start.cells)} cells')
    if arguments.unpatched:
        finish(eco, arguments, log)
        return

    # NEAR
    # The distance test without valid_q is rectified too where a net carries it, because synthesis
    # may take it straight into the decision for the last entry beside valid_q[15]. Near nets that
    # are driven from it follow, and helper nets must lie outside the fan-out of both, or the patch
    # would close a loop.
    near_sets = []
    distance_sets = []
    for i in range(ENTRIES):
        near_sets.append(eco.locate(signature(reference.near(i, DISTANCE_A))))
        distance_sets.append(eco.locate(signature(reference.distance(i, DISTANCE_A))))
        if not any(near_sets[i] + distance_sets[i]):
            raise SystemExit(f'no net carries near[{i}] or distance[{i}]')
    downstream = []
    for i in range(ENTRIES):
        below = set()
        for net in distance_sets[i][0] + distance_sets[i][1]:
            below |= fanout(eco, net)
        downstream.append(below)
        eco.blocked |= below
        for net in near_sets[i][0] + near_sets[i][1]:
            eco.blocked |= fanout(eco, net)
    near_b = []
    moved = 0
    for i in range(ENTRIES):
        positive, negative = near_sets[i]
        near_roots = [(net, polarity) for net, polarity in eco.roots(positive, negative)
                      if net not in downstream[i] and eco.loads(net)]
        distance_roots = [(net, polarity) for net, polarity in eco.roots(*distance_sets[i]) if eco.loads(net)]
        wanted = {('near', polarity) for _, polarity in near_roots}
        wanted |= {('distance', polarity) for _, polarity in distance_roots}
        # The tie patch reads near_b, from a near net that follows the distance nets where one is left
        if not [net for net in positive if net in downstream[i]]:
            wanted.add(('near', 0))
        text, inputs = near_module(eco, reference, i, wanted)
        patch = synthesize(patches, f'eco_near_{i}', text, library)
        outputs = eco.splice(patch, inputs, f'near{i}')
        pins = []
        for net, polarity in near_roots:
            pins += eco.rewire([net] if not polarity else [], [net] if polarity else [],
                               outputs.get('near_b'), outputs.get('near_b_n'))
        for net, polarity in distance_roots:
            pins += eco.rewire([net] if not polarity else [], [net] if polarity else [],
                               outputs.get('distance_b'), outputs.get('distance_b_n'))
        if 'near_b' in outputs:
            near_b.append(outputs['near_b'])
        else:
            near_b.append([net for net in positive if net in downstream[i]][0])
        moved += len(pins)
        log.append(f'near[{i}]: near roots {", ".join(("~" if p else "") + n for n, p in near_roots) or "none"}, '
                   f'distance roots {", ".join(("~" if p else "") + n for n, p in distance_roots) or "none"}, '
                   f'{len(patch[0].cells)} cells, {len(pins)} pins moved')
    eco.refresh()
    for i in range(ENTRIES):
        if eco.values.get(near_b[i]) != signature(reference.near(i, DISTANCE_B)):
            raise SystemExit(f'near[{i}] of the patch differs from the B rule')
        positive, negative = eco.locate(signature(reference.near(i, DISTANCE_A)))
        left = [net for net in positive + negative if any(not owner.startswith(arguments.prefix)
                                                          for owner, _ in eco.loads(net))]
        if left:
            raise SystemExit(f'near[{i}] of A still reaches old logic through {", ".join(left)}')

    # TIE RULE
    # B takes goes_before as the merge compare, so the loss of a near entry is ~goes_before[i] where
    # A had cand_energy < energy_q[i]. Synthesis spread that loss over nets gated by near, by first
    # near or by no near above, and took partial ORs of them into the shift selects, so each gated
    # form is rebuilt from goes_before where it is left.
    near, above, accept = reference.decision(DISTANCE_B, True)
    forms = (('valid',), ('distance',), ('clear',), ('valid', 'clear'), ('distance', 'clear'),
             ('valid', 'distance'), ('valid', 'distance', 'clear'), ())
    for form in forms:
        count = 0
        for i in range(ENTRIES):
            factors = {'valid': [bool(v) for v in reference.valid[i]], 'distance': reference.distance(i, DISTANCE_B),
                       'clear': [not a for a in above[i]]}
            if i == 0 and 'clear' in form:
                continue
            gate = [all(values) for values in zip(*(factors[name] for name in form))] if form else [True] * eco.vectors
            lower = [not (g or e) for g, e in zip(reference.greater(i), reference.equal(i))]
            old = [g and l for g, l in zip(gate, lower)]
            if any(eco.locate(signature(reference.goes_before(i)))):
                terms = [(signature(reference.goes_before(i)), f'goes_before[{i}]', 1)]
            else:
                # Where synthesis took valid_q into later gates, no net carries goes_before, and its
                # complement is valid_q with the energy and delay compare clear.
                terms = [(signature([bool(v) for v in reference.valid[i]]), f'valid[{i}]', 0),
                         (signature(reference.compare(i)), f'compare[{i}]', 1)]
            names = [name for name in form if name not in ('valid', 'distance')]
            names += ['near'] if 'valid' in form and 'distance' in form else [n for n in form if n not in names]
            factors['near'] = near[i]
            terms += [(signature(factors[name]), f'{name}[{i}]', 0) for name in names]
            label = '_'.join(form) or 'whole'
            pins, cells = correct(eco, patches, f'{label}_loss{i}', signature(old), terms)
            if pins:
                log.append(f'{" & ".join(form + ("loss",))}[{i}]: {cells} cells, {len(pins)} pins moved')
                count += 1
        if count:
            eco.refresh()

    # THE LAST ENTRY'S REJECT
    # Synthesis may keep the reject at the last entry apart from the near entries above it: valid_q[15]
    # with the candidate not winning that entry, which in A is ~greater unless the entry is within the
    # distance and the energies are equal. In B such a tie is won only with the smaller delay, so the
    # reject also holds for a tie within the distance where the candidate's delay is not smaller. With
    # equal energies and valid_q set, goes_before is the delay compare.
    last = ENTRIES - 1
    valid_last = [bool(v) for v in reference.valid[last]]
    distance_last = reference.distance(last, DISTANCE_B)
    for form in ((), ('clear',)):
        gate = [not a for a in above[last]] if form else [True] * eco.vectors
        old = [g and v and not r and not (d and e) for g, v, r, d, e in
               zip(gate, valid_last, reference.greater(last), distance_last, reference.equal(last))]
        before = reference.goes_before(last)
        if not any(eco.locate(signature(before))):
            before = reference.compare(last)
        terms = [('old', old), ('valid', valid_last), ('distance', distance_last), ('equal', reference.equal(last)),
                 ('before', before)]
        if form:
            terms.append(('clear', gate))
        pins, cells = rebuild(eco, patches, f'last_reject_{"_".join(form) or "whole"}', signature(old), terms,
                              f'old | ({" & ".join(["valid", "distance", "equal", "~before"] + list(form))})')
        if pins:
            log.append(f'{" & ".join(form + ("last reject",))}: {cells} cells, {len(pins)} pins moved')
            eco.refresh()

    # A netlist synthesized from the floor-patched RTL (the compact layout's) also takes
    # cand_energy >= energy_q[i] into the merge decision inside larger gates, where no net carries a
    # gated loss. Its loads outside the B compare's own fan-in move to that compare. The patches
    # above already take the B rule, so their own loads stay: the last entry's reject reads the
    # equal compare as it is.
    if arguments.folded_compares:
        patched = set(eco.new_cells)
        for line in SKIPPED:
            log.append(line)
        count = 0
        for i in range(ENTRIES):
            at_least = [g or e for g, e in zip(reference.greater(i), reference.equal(i))]
            # Within the decision valid_q is set, where goes_before equals the compare.
            term = (signature(reference.compare(i)), f'compare[{i}]', 0)
            if not any(eco.locate(term[0])):
                term = (signature(reference.goes_before(i)), f'goes_before[{i}]', 0)
            pins, cells = correct(eco, patches, f'at_least{i}', signature(at_least), [term], keep=patched)
            if pins:
                log.append(f'at_least[{i}]: {cells} cells, {len(pins)} pins moved')
                count += 1
        # Where the equal compare itself feeds the decision as a win, it takes the delay compare too.
        for i in range(ENTRIES):
            equal = signature(reference.equal(i))
            # With equal energies and valid_q set, goes_before is the delay compare.
            term = (signature(reference.smaller(i)), f'smaller[{i}]', 0)
            if not any(eco.locate(term[0])):
                term = (signature(reference.goes_before(i)), f'goes_before[{i}]', 0)
            pins, cells = correct(eco, patches, f'equal{i}', equal, [(equal, f'equal[{i}]', 0), term], keep=patched)
            if pins:
                log.append(f'equal[{i}]: {cells} cells, {len(pins)} pins moved')
                count += 1
        if count:
            eco.refresh()

    accept_positive, accept_negative = eco.locate(signature(accept))
    left = [net for net in accept_positive + accept_negative if eco.loads(net)]
    if left:
        raise SystemExit(f'accept of the A tie rule still has loads on {", ".join(left)}')

    finish(eco, arguments, log)


def near_misses(eco, new, seed, log):
    """Nets of the patched netlist that agree with a net of the new netlist in every vector but those
    where a compare point still differs take a copy of that net's logic. Only the first of a chain
    of such nets is replaced, and the copy stops at nets that carry its inputs' functions."""
    stimulus = Stimulus(eco.vectors, seed, **eco.stimulus_options)
    patched = Model(eco.netlist(), eco.library)
    values = simulate(patched, stimulus)
    new_values = simulate(new, stimulus)
    mask = stimulus.mask
    failing = 0
    for label, net, new_net in compare_points(patched, new):
        if net is not None:
            failing |= values.get(net, 0) ^ new_values.get(new_net, 0)
    if not failing:
        return 0
    keep = ~failing & mask
    by_value = defaultdict(list)
    masked = defaultdict(list)
    for net in new.driver:
        by_value[new_values[net]].append(net)
        masked[new_values[net] & keep].append(net)
    patched_by_value = defaultdict(list)
    for net in patched.driver:
        if net in values:
            patched_by_value[values[net]].append(net)
    misses = {}
    for net, (cell, _) in patched.driver.items():
        if not patched.readers.get(net) or net not in values or cell not in patched.logic:
            continue
        value = values[net]
        if by_value.get(value) or by_value.get(~value & mask):
            continue
        for polarity, wanted in ((0, value), (1, ~value & mask)):
            if masked.get(wanted & keep):
                misses[net] = (masked[wanted & keep][0], polarity)
                break
    # The misses that most other misses follow from are replaced first, a few in each round.
    eco.model = patched
    reach = {net: fanout(eco, net) for net in misses}
    ranked = sorted(misses, key=lambda net: (-len(reach[net] & misses.keys()), net))
    frontier = []
    for net in ranked:
        if any(net in reach[chosen] or chosen in reach[net] for chosen, _ in frontier):
            continue
        frontier.append((net, misses[net]))
        if len(frontier) == 3:
            break
    copies = {}
    added = 0

    def net_for(new_net, blocked):
        nonlocal added
        if new_net.startswith("1'b"):
            return new_net
        if new_net in copies:
            return copies[new_net]
        found = [net for net in patched_by_value.get(new_values.get(new_net), []) if net not in blocked]
        if found:
            return found[0]
        found = [net for net in patched_by_value.get(~new_values.get(new_net, 0) & mask, []) if net not in blocked]
        if found:
            eco.counter += 1
            name = f'{eco.prefix}_miss_{eco.counter}'
            eco.new_cells[name] = ('sg13g2_inv_1', {'A': found[0], 'Y': f'{name}_Y'})
            added += 1
            copies[new_net] = f'{name}_Y'
            return copies[new_net]
        cell, _ = new.driver[new_net]
        if cell not in new.logic:
            raise SystemExit(f'near misses: {new_net} of the new netlist has no match and no logic driver')
        master, pins = new.netlist.cells[cell]
        library_cell = eco.library[master]
        eco.counter += 1
        name = f'{eco.prefix}_miss_{eco.counter}'
        mapped = {}
        for pin, net in pins.items():
            if pin_base(pin) in library_cell.outputs:
                mapped[pin] = f'{name}_{pin}'
                copies[net] = mapped[pin]
        for pin, net in pins.items():
            if pin_base(pin) in library_cell.inputs:
                mapped[pin] = net_for(net, blocked)
        eco.new_cells[name] = (master, mapped)
        added += 1
        return copies[new_net]

    moved = 0
    for net, (new_net, polarity) in frontier:
        blocked = fanout(eco, net) | {net}
        target = net_for(new_net, blocked)
        if polarity:
            eco.counter += 1
            name = f'{eco.prefix}_miss_{eco.counter}'
            eco.new_cells[name] = ('sg13g2_inv_1', {'A': target, 'Y': f'{name}_Y'})
            added += 1
            target = f'{name}_Y'
        for owner, pin in patched.readers.get(net, []):
            eco.connect(owner, pin, target)
            moved += 1
    eco.refresh()
    log.append(f'near misses on seed {seed}: {bin(failing).count("1")} vectors differ, {len(frontier)} nets replaced, '
               f'{added} cells, {moved} pins moved')
    return len(frontier)


def correct(eco, folder, label, value, terms, keep=()):
    """Every root of a function that still has loads moves to the AND of the terms, each term a
    function with the polarity it takes, but for the loads of the cells in keep. Returns the pins
    moved and the cells."""
    positive, negative = eco.locate(value)
    roots = [(net, polarity) for net, polarity in eco.roots(positive, negative) if eco.loads(net)]
    if not roots:
        return [], 0
    inputs = {}
    declarations = []
    factors = []
    for index, (term, name, inverted) in enumerate(terms):
        term_positive, term_negative = eco.locate(term)
        if not term_positive and not term_negative:
            raise SystemExit(f'{label}: no net carries {name}')
        port = f'term{index}'
        inputs[port] = (term_positive or term_negative)[0]
        declarations.append(f'input logic {port}')
        factors.append(('~' if bool(inverted) != (not term_positive) else '') + port)
    outputs = []
    body = ['  logic fixed;', f'  assign fixed = {" & ".join(factors)};']
    for polarity in sorted({polarity for _, polarity in roots}):
        suffix = '_n' if polarity else ''
        outputs.append(f'output logic fixed{suffix}_out')
        body.append(f'  assign fixed{suffix}_out = {"~" if polarity else ""}fixed;')
    top = f'eco_{label}'
    text = '\n'.join([f'module {top} (', '  ' + ',\n  '.join(declarations + outputs), ');'] + body
                     + ['endmodule', ''])
    patch = synthesize(folder, top, text, eco.library)
    ports = eco.splice(patch, inputs, label)
    # Loads that build a term themselves keep the old net, or the patch would close a loop.
    skip = fanin_cells(eco, [net for port, net in inputs.items()]) | set(keep)
    pins = []
    for net, polarity in roots:
        pins += eco.rewire([net] if not polarity else [], [net] if polarity else [],
                           ports.get('fixed_out'), ports.get('fixed_n_out'), skip=skip)
        kept = [owner for owner, _ in eco.loads(net) if owner in skip]
        if kept and SKIPPED is not None:
            SKIPPED.append(f'{label}: {len(kept)} loads of {net} kept, such as {kept[0]}')
    return pins, len(patch[0].cells)


def rebuild(eco, folder, label, value, terms, expression):
    """Every root of a function that still has loads moves to the expression over the terms, each a
    function that some net carries in either polarity. Returns the pins moved and the cells."""
    positive, negative = eco.locate(value)
    roots = [(net, polarity) for net, polarity in eco.roots(positive, negative) if eco.loads(net)]
    if not roots:
        return [], 0
    inputs = {}
    declarations = []
    body = []
    for name, term in terms:
        term_positive, term_negative = eco.locate(signature(term))
        if not term_positive and not term_negative:
            raise SystemExit(f'{label}: no net carries {name}')
        inputs[f'{name}_in'] = (term_positive or term_negative)[0]
        declarations.append(f'input logic {name}_in')
        body.append(f'  logic {name};')
        body.append(f'  assign {name} = {"" if term_positive else "~"}{name}_in;')
    outputs = []
    body += ['  logic fixed;', f'  assign fixed = {expression};']
    for polarity in sorted({polarity for _, polarity in roots}):
        suffix = '_n' if polarity else ''
        outputs.append(f'output logic fixed{suffix}_out')
        body.append(f'  assign fixed{suffix}_out = {"~" if polarity else ""}fixed;')
    top = f'eco_{label}'
    text = '\n'.join([f'module {top} (', '  ' + ',\n  '.join(declarations + outputs), ');'] + body
                     + ['endmodule', ''])
    patch = synthesize(folder, top, text, eco.library)
    ports = eco.splice(patch, inputs, label)
    skip = fanin_cells(eco, list(inputs.values()))
    pins = []
    for net, polarity in roots:
        pins += eco.rewire([net] if not polarity else [], [net] if polarity else [],
                           ports.get('fixed_out'), ports.get('fixed_n_out'), skip=skip)
    return pins, len(patch[0].cells)


def fanin_cells(eco, nets):
    cells = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = eco.model.driver.get(net)
        if driver is None or driver[0] not in eco.model.logic or driver[0] in cells:
            continue
        cells.add(driver[0])
        master, pins = eco.model.netlist.cells[driver[0]]
        stack += [pins[pin] for pin in eco.library[master].inputs if pins.get(pin)]
    return cells


def fanout(eco, net):
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        for reader, _ in eco.model.readers.get(current, ()):
            if reader not in eco.model.logic:
                continue
            master, pins = eco.model.netlist.cells[reader]
            for pin in eco.library[master].outputs:
                out = pins.get(pin)
                if out is not None and out not in seen:
                    seen.add(out)
                    stack.append(out)
    return seen


def finish(eco, arguments, log):
    new = Model(read_verilog(arguments.new, eco.library), eco.library)
    # The floor's script shares this ending and has no such option.
    if getattr(arguments, 'folded_compares', False):
        rounds = 0
        for seed in range(arguments.seed + 100, arguments.seed + 104):
            while rounds < 80 and near_misses(eco, new, seed, log):
                rounds += 1
    removed = eco.sweep()
    differ = []
    seeds = range(arguments.seed + 1, arguments.seed + 4)
    for seed in seeds:
        differ += [label for label in check(eco, new, arguments.vectors, seed) if label not in differ]
    counts = eco.counts()
    log.append(f'cells added: {counts["added_cells"]}, registers added: {counts["added_registers"]}, '
               f'cells removed: {counts["removed_cells"]}, pins rewired: {counts["rewired_pins"]}')
    log.append(f'budget: {counts["added_cells"] + counts["added_registers"]} of {counts["budget"]} '
               f'(1% of {counts["start_cells"]})')
    log.append(f'signature check against {arguments.new} on {arguments.vectors} vectors of each of seeds '
               f'{", ".join(str(seed) for seed in seeds)}: {len(differ)} compare points differ')
    log.append(f'wall time: {time.monotonic() - START:.0f} s')
    for label in differ[:20]:
        log.append(f'  differs: {label}')
    write_verilog(eco.patched(), os.path.join(arguments.out, 'srch.v'), 'srch')
    write_edits(eco, os.path.join(arguments.out, 'edits.tcl'), os.path.basename(sys.argv[0]))
    with open(os.path.join(arguments.out, 'report.txt'), 'w') as handle:
        handle.write('\n'.join(log) + '\n')
    print('\n'.join(log))
    if differ:
        sys.exit(1)
    if counts['added_cells'] + counts['added_registers'] > counts['budget']:
        sys.exit('over the cell budget')


if __name__ == '__main__':
    main()
