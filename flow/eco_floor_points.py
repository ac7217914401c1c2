#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_merge_points import finish
from eco_rectify import Eco, inverting, load_library, read_verilog, synthesize, word_of

WIDTH = 8
MULT_FIELD = 74
FLOOR_FIELD = 82
THR_FLOOR_WORD = 7
GROUPS = ('apb', 'threshold')


# LOOK-UPS

def register_cell(netlist_cells, word, bit):
    for name in netlist_cells:
        if word_of(name) == (word, bit) and name.endswith('_'):
            return name
    raise SystemExit(f'no register {word}[{bit}]')


def pin_net(eco, cell, pin):
    net = eco.model.netlist.cells[cell][1].get(pin)
    if net is None:
        raise SystemExit(f'{cell} has no {pin} connection')
    return net


def bit_value(eco, name):
    return eco.stimulus.bit(name)


def same_function(eco, net):
    """Nets of the start netlist that carry the value of net in the same polarity."""
    value = eco.values[net]
    return [other for other in eco.by_value.get(value, []) if not other.startswith("1'b")]


def clock_port(eco, net):
    """The clock port behind a clock net, through buffers and inverters. A clock gate on the way is an
    error, because every new register of this change sits on an ungated clock."""
    seen = set()
    while net not in eco.model.netlist.inputs:
        if net in seen:
            raise SystemExit(f'clock net {net} runs in a loop')
        seen.add(net)
        driver = eco.model.driver.get(net)
        if driver is None:
            raise SystemExit(f'clock net {net} has no driver')
        master, pins = eco.model.netlist.cells[driver[0]]
        cell = eco.library[master]
        if inverting(cell) is None:
            raise SystemExit(f'clock net {net} is driven by {driver[0]} ({master}), not a buffer')
        net = pins[cell.inputs[0]]
    return net


def helper(eco, value, label):
    """A net of the function, true or complemented, or None."""
    positive, negative = eco.locate(value)
    positive = [net for net in positive if not net.startswith("1'b")]
    negative = [net for net in negative if not net.startswith("1'b")]
    if positive:
        return positive[0], 0
    if negative:
        return negative[0], 1
    return None


# ENABLES
# The new bits of a bank load on the same enable as the bits beside them. The enable is found in the
# fan-in of those bits' D pins as the net that makes D = enable ? data : Q on every bit and vector.

def fanin_nets(eco, nets, depth):
    found = []
    seen = set()
    frontier = list(nets)
    for _ in range(depth):
        following = []
        for net in frontier:
            driver = eco.model.driver.get(net)
            if driver is None or driver[0] not in eco.model.logic:
                continue
            master, pins = eco.model.netlist.cells[driver[0]]
            for pin in eco.library[master].inputs:
                source = pins.get(pin)
                if source is not None and source not in seen:
                    seen.add(source)
                    found.append(source)
                    following.append(source)
        frontier = following
    return found


def find_enable(eco, bits, label):
    mask = eco.mask
    values = eco.values
    for net in fanin_nets(eco, [d for d, _, _ in bits], 6):
        value = values.get(net)
        if value is None:
            continue
        for polarity, enable in ((0, value), (1, ~value & mask)):
            if all(values[d] == (enable & values[data]) | (~enable & mask & values[q]) for d, q, data in bits):
                return net, polarity
    raise SystemExit(f'no net in the fan-in of {label} acts as its load enable')


# PATCH MODULES

def module_text(top, inputs, outputs, body):
    ports = [f'input logic {port}' for port in inputs] + [f'output logic {port}' for port in outputs]
    return '\n'.join([f'module {top} (', '  ' + ',\n  '.join(ports), ');'] + body + ['endmodule', ''])


def load_bank(eco, patches, label, enable, data, held):
    """D nets of WIDTH new register bits that load data when the enable is true and hold otherwise."""
    enable_net, polarity = enable
    select = '~enable' if polarity else 'enable'
    text = module_text(f'eco_floor_{label}', ['enable', f'[{WIDTH - 1}:0] data', f'[{WIDTH - 1}:0] held'],
                       [f'[{WIDTH - 1}:0] loaded'], [f'  assign loaded = {select} ? data : held;'])
    inputs = {'enable': enable_net}
    for bit in range(WIDTH):
        inputs[f'data[{bit}]'] = data[bit]
        inputs[f'held[{bit}]'] = held[bit]
    patch = synthesize(patches, f'eco_floor_{label}', text, eco.library)
    outputs = eco.splice(patch, inputs, label)
    return [outputs[f'loaded[{bit}]'] for bit in range(WIDTH)], len(patch[0].cells)


# REFERENCE FUNCTIONS OF THE APB SIDE

def apb_references(eco):
    mask = eco.mask
    ones = mask

    def q(name):
        return bit_value(eco, name)

    core_in_reset = ~q('u_peer_apb.second_stage') & ones
    set_busy = q('u_settings_xfer.request') | q('u_settings_xfer.u_acknowledge_sync.second_stage')
    commit_busy = (q('u_apb.set_send') | set_busy) & ~core_in_reset & ones
    decide = q('psel') & q('penable') & ~q('u_apb.pready') & q('u_apb.second_wait') & ones
    word7 = ones
    for bit in range(2, 12):
        value = q(f'paddr[{bit}]')
        word7 &= value if (THR_FLOOR_WORD >> (bit - 2)) & 1 else ~value & ones
    return {'commit_busy': commit_busy, 'decide': decide, 'word7': word7}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='netlist of the routed database')
    parser.add_argument('--new', required=True, help='synthesized netlist of the target RTL')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--prefix', default='eco_floor')
    parser.add_argument('--vectors', type=int, default=4096)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--unpatched', action='store_true', help='check the start netlist without a patch')
    parser.add_argument('--leave', action='append', default=[], choices=GROUPS,
                        help='leave one group of points unrectified, to see the check fail')
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    patches = os.path.join(arguments.out, 'patches')
    log = []

    # Word 7 and a scaled mean below 2^20 are rare in uniform words, so both are favoured.
    library = load_library(arguments.lib)
    favour = {'paddr': [(word << 2) | low for word in range(16) for low in range(4)],
              'u_profile.scaled_mean#1': [0]}
    eco = Eco(arguments.start, library, arguments.prefix, arguments.vectors, arguments.seed,
              favour=favour, small=0.2)
    new = read_verilog(arguments.new, library)
    start = eco.model.netlist.cells
    log.append(f'start netlist: {len(eco.start.cells)} cells')
    if arguments.unpatched:
        finish(eco, arguments, log)
        return
    if arguments.leave:
        log.append(f'left unrectified: {", ".join(arguments.leave)}')

    # NEW REGISTERS
    # Each new bit copies the clock and reset of the bit of THR_MULT that it sits beside. Names, masters
    # and Q nets are those of the target's synthesis.
    banks = [
        ('floor_apb', 'u_apb.thr_floor', range(WIDTH), 'u_apb.thr_mult', range(WIDTH)),
        ('floor_hold', 'u_settings_xfer.hold_data', range(FLOOR_FIELD, FLOOR_FIELD + WIDTH),
         'u_settings_xfer.hold_data', range(MULT_FIELD, MULT_FIELD + WIDTH)),
        ('floor_dst', 'u_settings_xfer.dst_data', range(FLOOR_FIELD, FLOOR_FIELD + WIDTH),
         'u_settings_xfer.dst_data', range(MULT_FIELD, MULT_FIELD + WIDTH)),
        ('floor_core', 'u_ctrl.thr_floor', range(WIDTH), 'u_ctrl.thr_mult', range(WIDTH)),
    ]
    floor_q = {}
    domains = {}
    for label, word, new_bits, beside, beside_bits in banks:
        floor_q[label] = []
        for bit, other in zip(new_bits, beside_bits):
            name = register_cell(new.cells, word, bit)
            if name in start:
                raise SystemExit(f'register {name} is already in the start netlist')
            master, pins = new.cells[name]
            sibling = register_cell(start, beside, other)
            clock = pin_net(eco, sibling, 'CLK')
            reset = pin_net(eco, sibling, 'RESET_B')
            domain = clock_port(eco, clock)
            if domain not in ('pclk', 'clk_core'):
                raise SystemExit(f'{sibling} is clocked from {domain}')
            domains.setdefault(label, set()).add(domain)
            q_net = pins['Q']
            if q_net in eco.model.driver or q_net in eco.model.readers:
                raise SystemExit(f'net {q_net} is already in the start netlist')
            eco.add_register(name, master, {'CLK': clock, 'RESET_B': reset, 'D': "1'b0", 'Q': q_net}, domain,
                             choices={'RESET_B': same_function(eco, reset)[:24]})
            floor_q[label].append(q_net)
        log.append(f'{word}[{new_bits[0]}:{new_bits[-1]}]: {WIDTH} registers on {", ".join(sorted(domains[label]))}, '
                   f'clock and reset as {beside}[{beside_bits[0]}:{beside_bits[-1]}], no clock gate')

    # SETTINGS CROSSING AND WORKING COPY
    chain = [('floor_hold', 'floor_apb', 'u_settings_xfer.hold_data', 'u_apb.thr_mult', MULT_FIELD, 0),
             ('floor_dst', 'floor_hold', 'u_settings_xfer.dst_data', 'u_settings_xfer.hold_data', MULT_FIELD,
              MULT_FIELD),
             ('floor_core', 'floor_dst', 'u_ctrl.thr_mult', 'u_settings_xfer.dst_data', 0, MULT_FIELD)]
    data_d = {}
    for label, source, word, data_word, first, data_first in chain:
        bits = []
        for bit in range(WIDTH):
            cell = register_cell(start, word, first + bit)
            data_cell = register_cell(start, data_word, data_first + bit)
            bits.append((pin_net(eco, cell, 'D'), pin_net(eco, cell, 'Q'), pin_net(eco, data_cell, 'Q')))
        enable = find_enable(eco, bits, f'{word}[{first + WIDTH - 1}:{first}]')
        data_d[label] = (enable, floor_q[source])
        log.append(f'{label}: loads on {"~" if enable[1] else ""}{enable[0]}, the enable of '
                   f'{word}[{first + WIDTH - 1}:{first}]')

    # APB WRITE, READ AND ERROR
    # Word 7 was listed and read as zero, and its writes were accepted and dropped. It is now a
    # setting, so a write while a commit is busy is refused, and a read returns THR_FLOOR. Every other
    # word decodes as before, so the read data and error registers are rectified by OR terms.
    references = apb_references(eco)
    apb_inputs = {}
    apb_ports = []
    terms = {}
    for name, fallback in (('decide', 'psel & penable & ~pready & second_wait'),
                           ('commit_busy', '(set_send | request | acknowledge_seen) & core_live'),
                           ('word7', f'paddr == 10\'d{THR_FLOOR_WORD}')):
        found = helper(eco, references[name], name)
        if found is not None:
            net, polarity = found
            apb_inputs[name] = net
            apb_ports.append(name)
            terms[name] = f'~{name}' if polarity else name
            log.append(f'{name}: found on {"~" if polarity else ""}{net}')
        else:
            terms[name] = f'({fallback})'
            log.append(f'{name}: no net carries it, built in the patch')
    pieces = {}
    if 'decide' not in apb_inputs:
        pieces.update({'psel': 'psel', 'penable': 'penable',
                       'pready': pin_net(eco, register_cell(start, 'u_apb.pready', 0), 'Q'),
                       'second_wait': pin_net(eco, register_cell(start, 'u_apb.second_wait', 0), 'Q')})
    if 'commit_busy' not in apb_inputs:
        pieces.update({'set_send': pin_net(eco, register_cell(start, 'u_apb.set_send', 0), 'Q'),
                       'request': pin_net(eco, register_cell(start, 'u_settings_xfer.request', 0), 'Q'),
                       'acknowledge_seen': pin_net(eco, register_cell(
                           start, 'u_settings_xfer.u_acknowledge_sync.second_stage', 0), 'Q'),
                       'core_live': pin_net(eco, register_cell(start, 'u_peer_apb.second_stage', 0), 'Q')})
    apb_inputs.update(pieces)
    apb_ports += list(pieces)
    if 'word7' not in apb_inputs:
        for bit in range(2, 12):
            apb_inputs[f'paddr[{bit - 2}]'] = f'paddr[{bit}]'
        apb_ports.append('[9:0] paddr')
    apb_inputs['pwrite'] = 'pwrite'
    read_cells = [register_cell(start, 'u_apb.read_data', bit) for bit in range(WIDTH)]
    error_cell = register_cell(start, 'u_apb.pslverr', 0)
    for bit in range(WIDTH):
        apb_inputs[f'pwdata[{bit}]'] = f'pwdata[{bit}]'
        apb_inputs[f'floor[{bit}]'] = floor_q['floor_apb'][bit]
        apb_inputs[f'read_old[{bit}]'] = pin_net(eco, read_cells[bit], 'D')
    apb_inputs['error_old'] = pin_net(eco, error_cell, 'D')
    body = ['  logic access;', '  logic write;',
            f'  assign access = {terms["decide"]} & {terms["word7"]};',
            '  assign write = access & pwrite;',
            f'  assign floor_next = (write & ~{terms["commit_busy"]}) ? pwdata : floor;',
            '  assign read_new = read_old | ({8{access & ~pwrite}} & floor);',
            f'  assign error_new = error_old | (write & {terms["commit_busy"]});']
    text = module_text('eco_floor_apb', apb_ports + ['pwrite', '[7:0] pwdata', '[7:0] floor', '[7:0] read_old',
                                                     'error_old'],
                       ['[7:0] floor_next', '[7:0] read_new', 'error_new'], body)
    patch = synthesize(patches, 'eco_floor_apb', text, library)
    outputs = eco.splice(patch, apb_inputs, 'apb')
    log.append(f'apb: {len(patch[0].cells)} cells for the THR_FLOOR write, its read-back and the refusal')
    for bit in range(WIDTH):
        eco.connect(register_cell(new.cells, 'u_apb.thr_floor', bit), 'D', outputs[f'floor_next[{bit}]'])
    if 'apb' not in arguments.leave:
        for bit in range(WIDTH):
            eco.connect(read_cells[bit], 'D', outputs[f'read_new[{bit}]'])
        eco.connect(error_cell, 'D', outputs['error_new'])
        log.append(f'apb: D of u_apb.read_data[7:0] and u_apb.pslverr rectified')

    for label, word, first in (('floor_hold', 'u_settings_xfer.hold_data', FLOOR_FIELD),
                               ('floor_dst', 'u_settings_xfer.dst_data', FLOOR_FIELD),
                               ('floor_core', 'u_ctrl.thr_floor', 0)):
        enable, data = data_d[label]
        loaded, cells = load_bank(eco, patches, label, enable, data, floor_q[label])
        for bit in range(WIDTH):
            eco.connect(register_cell(new.cells, word, first + bit), 'D', loaded[bit])
        log.append(f'{label}: {cells} cells')

    # THRESHOLD
    # The floor (thr_floor x 4,096) wins when scaled_mean is below 2^20 and its bits 19:12 are below
    # thr_floor. Bits 31:20 of the threshold stay as they are, bits 19:12 take thr_floor and bits 11:0
    # clear when it wins.
    threshold_cells = [register_cell(start, 'u_profile.threshold', bit) for bit in range(20)]
    inputs = {}
    for bit in range(12, 36):
        inputs[f'mean[{bit - 12}]'] = pin_net(eco, register_cell(start, 'u_profile.scaled_mean', bit), 'Q')
    for bit in range(WIDTH):
        inputs[f'floor[{bit}]'] = floor_q['floor_core'][bit]
    for bit in range(20):
        inputs[f'noise[{bit}]'] = pin_net(eco, threshold_cells[bit], 'D')
    body = ['  logic floor_wins;',
            '  assign floor_wins = (mean[23:8] == 16\'d0) && (mean[7:0] < floor);',
            '  assign threshold_next = floor_wins ? {floor, 12\'d0} : noise;']
    text = module_text('eco_floor_threshold', ['[23:0] mean', '[7:0] floor', '[19:0] noise'],
                       ['[19:0] threshold_next'], body)
    patch = synthesize(patches, 'eco_floor_threshold', text, library)
    outputs = eco.splice(patch, inputs, 'threshold')
    log.append(f'threshold: {len(patch[0].cells)} cells for the floor compare and select')
    if 'threshold' not in arguments.leave:
        for bit in range(20):
            eco.connect(threshold_cells[bit], 'D', outputs[f'threshold_next[{bit}]'])
        log.append('threshold: D of u_profile.threshold[19:0] rectified')

    eco.refresh()
    finish(eco, arguments, log)


if __name__ == '__main__':
    main()
