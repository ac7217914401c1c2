#!/usr/bin/env python3
import argparse
import heapq
import random
import re
import sys
from collections import defaultdict

# LIBERTY

GROUP = re.compile(r'([A-Za-z_][\w]*)\s*\(([^)]*)\)\s*\{|\}|([A-Za-z_][\w]*)\s*:\s*("[^"]*"|[^;\n{}]*?)\s*;?\s*$', re.S | re.M)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.sequential = False
        self.buses = {}


def read_liberty(path, cells):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'\\\n', ' ', text)
    stack = []
    cell = None
    pin = None
    for match in GROUP.finditer(text):
        kind, args, attribute, value = match.group(1), match.group(2), match.group(3), match.group(4)
        if kind is not None:
            name = args.strip().strip('"')
            stack.append((kind, name))
            if kind == 'cell':
                cell = Cell(name)
                cells[name] = cell
            elif kind in ('pin', 'bus') and cell is not None and len(stack) >= 2 and stack[-2][0] in ('cell', 'bus'):
                if kind == 'bus' or stack[-2][0] == 'cell':
                    pin = {'name': name, 'kind': kind}
            elif kind in ('ff', 'latch', 'statetable') and cell is not None:
                cell.sequential = True
        elif attribute is not None:
            value = value.strip().strip('"')
            if pin is not None and stack and stack[-1][0] in ('pin', 'bus') and stack[-1][1] == pin['name']:
                pin[attribute] = value
        else:
            kind, name = stack.pop()
            if kind in ('pin', 'bus') and pin is not None and name == pin['name']:
                direction = pin.get('direction')
                if direction == 'input':
                    cell.inputs.append(name)
                elif direction in ('output', 'inout'):
                    cell.outputs.append(name)
                    if 'function' in pin:
                        cell.functions[name] = pin['function']
                if kind == 'bus':
                    cell.buses[name] = direction
                pin = None
            elif kind == 'cell':
                cell = None
    return cells


# BOOLEAN FUNCTIONS

def compile_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_][\w]*|[()!'*&+|^]|\S", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ('+', '|'):
            take()
            left = f'({left} | {parse_xor()})'
        return left

    def parse_xor():
        left = parse_and()
        while peek() == '^':
            take()
            left = f'({left} ^ {parse_and()})'
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            left = f'({left} & {parse_unary()})'
        return left

    def parse_unary():
        if peek() == '!':
            take()
            return f'(~{parse_unary()} & M)'
        token = take()
        if token == '(':
            inner = parse_or()
            take()
            result = inner
        elif token == '0':
            result = '0'
        elif token == '1':
            result = 'M'
        else:
            if token not in inputs:
                raise ValueError(f'function {text} names {token}')
            result = f'v[{inputs.index(token)}]'
        while peek() == "'":
            take()
            result = f'(~{result} & M)'
        return result

    body = parse_or()
    return eval(f'lambda v, M: {body}')


# NETLIST

TOKEN = re.compile(r'\\(\S+)\s|//[^\n]*|/\*.*?\*/|[A-Za-z_][\w$]*|\d+\'[bdh][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{}.,;:=]', re.S)


def odb_name(escaped):
    return escaped.replace('[', '\\[').replace(']', '\\]')


class Netlist:
    def __init__(self):
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.widths = {}


def read_verilog(path, library):
    text = open(path).read()
    tokens = []
    for match in TOKEN.finditer(text):
        if match.group(1) is not None:
            tokens.append(('id', odb_name(match.group(1))))
        else:
            token = match.group(0)
            if token.startswith('//') or token.startswith('/*'):
                continue
            tokens.append(('id' if re.match(r'[A-Za-z_]', token) else 'sym', token))
    netlist = Netlist()
    index = 0

    def expect(value):
        nonlocal index
        if tokens[index][1] != value:
            raise ValueError(f'{path}: expected {value} at token {index}, found {tokens[index][1]}')
        index += 1

    def read_range():
        nonlocal index
        if tokens[index][1] != '[':
            return None
        high = int(tokens[index + 1][1])
        low = int(tokens[index + 3][1])
        index += 5
        return high, low

    def bits(name):
        if name in netlist.widths:
            high, low = netlist.widths[name]
            step = -1 if high >= low else 1
            return [f'{name}[{bit}]' for bit in range(high, low + step, step)]
        return [name]

    def read_expression():
        nonlocal index
        kind, token = tokens[index]
        if token == '{':
            index += 1
            result = []
            while tokens[index][1] != '}':
                result.extend(read_expression())
                if tokens[index][1] == ',':
                    index += 1
            index += 1
            return result
        if kind == 'sym' and "'" in token:
            index += 1
            size, digits = token.split("'")
            value = int(digits[1:].replace('_', ''), {'b': 2, 'd': 10, 'h': 16}[digits[0]])
            width = int(size)
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        index += 1
        if tokens[index][1] == '[':
            first = int(tokens[index + 1][1])
            if tokens[index + 2][1] == ':':
                last = int(tokens[index + 3][1])
                index += 5
                step = -1 if first >= last else 1
                return [f'{token}[{bit}]' for bit in range(first, last + step, step)]
            index += 3
            return [f'{token}[{first}]']
        return bits(token)

    while index < len(tokens):
        kind, token = tokens[index]
        if token == 'module':
            while tokens[index][1] != ';':
                index += 1
            index += 1
        elif token in ('input', 'output', 'wire'):
            index += 1
            span = read_range()
            while True:
                name = tokens[index][1]
                index += 1
                if span:
                    netlist.widths[name] = span
                if token != 'wire':
                    getattr(netlist, token + 's').extend(bits(name))
                if tokens[index][1] == ',':
                    index += 1
                    continue
                expect(';')
                break
        elif token == 'assign':
            raise ValueError(f'{path}: assign statements are not handled')
        elif token == 'endmodule':
            index += 1
        elif kind == 'id':
            master = token
            name = tokens[index + 1][1]
            index += 2
            expect('(')
            pins = {}
            while tokens[index][1] != ')':
                expect('.')
                pin = tokens[index][1]
                index += 1
                expect('(')
                nets = [] if tokens[index][1] == ')' else read_expression()
                expect(')')
                if master in library and pin in library[master].buses:
                    for position, net in enumerate(nets):
                        pins[f'{pin}[{len(nets) - 1 - position}]'] = net
                elif len(nets) == 1:
                    pins[pin] = nets[0]
                elif nets:
                    raise ValueError(f'{path}: {name}/{pin} takes {len(nets)} bits')
                if tokens[index][1] == ',':
                    index += 1
            expect(')')
            expect(';')
            netlist.cells[name] = (master, pins)
        else:
            raise ValueError(f'{path}: unexpected {token}')
    return netlist


# MODEL

def pin_base(pin):
    return pin.split('[')[0]


class Model:
    """A netlist cut at registers, macros and ports, with a levelized logic order."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.readers = defaultdict(list)
        self.logic = {}
        self.boundary = {}
        for name, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            if cell is None:
                raise ValueError(f'cell {name} has master {master}, which no Liberty file holds')
            outputs = [pin for pin in pins if pin_base(pin) in cell.outputs]
            if not outputs and not any(pin_base(pin) in cell.inputs for pin in pins):
                continue
            for pin in outputs:
                self.driver[pins[pin]] = (name, pin)
            for pin, net in pins.items():
                if pin_base(pin) in cell.inputs:
                    self.readers[net].append((name, pin))
            if not outputs:
                continue
            if cell.sequential or any(pin_base(pin) not in cell.functions for pin in outputs):
                self.boundary[name] = master
            else:
                self.logic[name] = master
        self.order = self.levelize()

    def levelize(self):
        pending = {}
        ready = []
        for name, master in self.logic.items():
            pins = self.netlist.cells[name][1]
            cell = self.library[master]
            count = 0
            for pin in cell.inputs:
                net = pins.get(pin)
                if net is not None and net in self.driver and self.driver[net][0] in self.logic:
                    count += 1
            pending[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            master, pins = self.netlist.cells[name]
            for pin in self.library[master].outputs:
                for reader, _ in self.readers.get(pins.get(pin), []):
                    if reader in pending and reader in self.logic:
                        pending[reader] -= 1
                        if pending[reader] == 0:
                            ready.append(reader)
        if len(order) != len(self.logic):
            raise ValueError(f'combinational loop: {len(self.logic) - len(order)} cells unordered')
        return order

    def is_buffer(self, name):
        master = self.logic.get(name)
        if master is None:
            return False
        cell = self.library[master]
        return len(cell.inputs) == 1 and cell.functions.get(cell.outputs[0]) == cell.inputs[0]


# STIMULUS

WORD = re.compile(r'^(.*?)(?:\\\[(\d+)\\\]|\[(\d+)\])(\$_\w+)?$')


def word_of(name):
    """Register or port bit name to (word, bit), from its last index."""
    name = re.sub(r'\$_\w+$', '', name)
    found = WORD.match(name)
    if not found:
        return name, 0
    return found.group(1), int(found.group(2) or found.group(3))


class Stimulus:
    """Biased random values: words lie close to a shared base value in each vector, so that
    comparators between registers see equal and nearly equal operands."""

    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.base = [self.random.getrandbits(32) for _ in range(width)]
        self.words = {}

    def word(self, name):
        if name not in self.words:
            values = []
            for vector in range(self.width):
                draw = self.random.random()
                if draw < 0.3:
                    value = self.base[vector]
                elif draw < 0.7:
                    value = self.base[vector] + self.random.randint(-40, 40)
                else:
                    value = self.random.getrandbits(32)
                values.append(value & 0xFFFFFFFF)
            self.words[name] = values
        return self.words[name]

    def bit(self, name):
        word, bit = word_of(name)
        if bit >= 32:
            word, bit = f'{word}#{bit // 32}', bit % 32
        values = self.word(word)
        result = 0
        for vector, value in enumerate(values):
            result |= ((value >> bit) & 1) << vector
        return result


class SiteStimulus(Stimulus):
    """One site a vector: only the words of one site lie close together, all others are drawn
    freely. A change of function then shows at one place at a time, so a substitution that is
    right fixes every vector it touches and breaks none."""

    def __init__(self, width, seed, sites):
        super().__init__(width, seed)
        self.sites = sites
        self.site_of = [self.random.randrange(len(sites)) for _ in range(width)]

    def word(self, name):
        if name not in self.words:
            values = []
            for vector in range(self.width):
                if name in self.sites[self.site_of[vector]]:
                    draw = self.random.random()
                    offset = 0 if draw < 0.4 else self.random.randint(-40, 40)
                    value = self.base[vector] + offset
                else:
                    value = self.random.getrandbits(32)
                values.append(value & 0xFFFFFFFF)
            self.words[name] = values
        return self.words[name]


def sites_of(model, nets, cut_ids):
    """Sets of words that nets of the region depend on, where there are few: the operands that
    the region compares or combines."""
    names = {index: name for name, index in cut_ids.items()}
    support = supports(model, dict(cut_ids))
    found = set()
    for net in nets:
        bits = support.get(net, 0)
        words = set()
        index = 0
        while bits and len(words) <= 4:
            if bits & 1:
                words.add(word_of(names[index])[0] if index in names else None)
            bits >>= 1
            index += 1
        words.discard(None)
        if 2 <= len(words) <= 4:
            found.add(frozenset(words))
    return sorted(found, key=sorted)


def simulate(model, stimulus, extra_logic=None):
    """Values of every net. Boundary outputs and ports come from the stimulus by name."""
    mask = stimulus.mask
    values = {"1'b0": 0, "1'b1": mask}
    for port in model.netlist.inputs:
        values[port] = 0 if port == 'scan_en' else stimulus.bit(port)
    for name, master in model.boundary.items():
        pins = model.netlist.cells[name][1]
        cell = model.library[master]
        state = stimulus.bit(name)
        for pin in pins:
            if pin_base(pin) not in cell.outputs:
                continue
            function = cell.functions.get(pin_base(pin), '')
            if function == 'IQ':
                values[pins[pin]] = state
            elif function == 'IQN':
                values[pins[pin]] = ~state & mask
            else:
                values[pins[pin]] = stimulus.bit(f'{name}/{pin}')
    functions = {}
    for name in model.order:
        master, pins = model.netlist.cells[name]
        cell = model.library[master]
        if master not in functions:
            functions[master] = [(pin, compile_function(cell.functions[pin], cell.inputs)) for pin in cell.outputs]
        inputs = [values.get(pins.get(pin), 0) for pin in cell.inputs]
        for pin, function in functions[master]:
            if pin in pins:
                values[pins[pin]] = function(inputs, mask)
    return values


def supports(model, cut_ids):
    """Bit set of the cut points (ports, registers, macro pins) that each net depends on."""
    support = {}
    for port in model.netlist.inputs:
        support[port] = 1 << cut_ids.setdefault(port, len(cut_ids))
    for name, master in model.boundary.items():
        pins = model.netlist.cells[name][1]
        cell = model.library[master]
        for pin in pins:
            if pin_base(pin) in cell.outputs:
                function = cell.functions.get(pin_base(pin), '')
                key = name if function in ('IQ', 'IQN') else f'{name}/{pin}'
                support[pins[pin]] = 1 << cut_ids.setdefault(key, len(cut_ids))
    for name in model.order:
        master, pins = model.netlist.cells[name]
        cell = model.library[master]
        total = 0
        for pin in cell.inputs:
            total |= support.get(pins.get(pin), 0)
        for pin in cell.outputs:
            if pin in pins:
                support[pins[pin]] = total
    return support


# COMPARE POINTS

def compare_points(old, new):
    """Pins whose function must agree: inputs of registers, macros and clock gates, and output ports.
    Scan data and scan enable are left out, because scan_en is held low."""
    points = []
    for name, master in new.boundary.items():
        pins = new.netlist.cells[name][1]
        cell = new.library[master]
        for pin, net in sorted(pins.items()):
            if pin_base(pin) not in cell.inputs or pin_base(pin) in ('SCD', 'SCE'):
                continue
            old_net = None
            if name in old.boundary:
                old_net = old.netlist.cells[name][1].get(pin)
            points.append((f'{name}/{pin}', old_net, net))
    for port in new.netlist.outputs:
        if port.startswith('scan_out'):
            continue
        points.append((port, port, port))
    return points


# RECTIFICATION

DEBUG = False


def popcount(value):
    return bin(value).count('1')


class Patch:
    """Substitutions of old nets by functions of the new netlist, chosen from the inputs toward the
    registers: an old net that no new net equals is tried against the new nets nearest to it, and a
    substitution stays when it lowers the count of differing bits at the compare points."""

    def __init__(self, old, new, old_values, new_values, mask, points):
        self.old = old
        self.new = new
        self.old_values = old_values
        self.new_values = new_values
        self.mask = mask
        self.points = points
        self.by_signature = defaultdict(list)
        for net, value in old_values.items():
            if net in old.driver or net in old.netlist.inputs:
                self.by_signature[value].append(net)
        self.new_signatures = defaultdict(list)
        for net, value in new_values.items():
            if net in new.driver or net in new.netlist.inputs:
                self.new_signatures[value].append(net)
        self.position = {name: index for index, name in enumerate(old.order)}
        self.functions = {}
        for name in old.order:
            master = old.logic[name]
            if master not in self.functions:
                cell = old.library[master]
                self.functions[master] = [(pin, compile_function(cell.functions[pin], cell.inputs)) for pin in cell.outputs]
        self.points_of = defaultdict(list)
        for label, old_net, new_net in points:
            if old_net is not None:
                self.points_of[old_net].append(new_net)
        self.substitutions = {}
        self.rewires = {}
        self.assign = {}

    def new_driver(self, net):
        """Driver of a new net, through buffers, and the net it drives."""
        while net in self.new.driver:
            name, pin = self.new.driver[net]
            if not self.new.is_buffer(name):
                return name, pin, net
            master, pins = self.new.netlist.cells[name]
            net = pins[self.new.library[master].inputs[0]]
        return None, None, net

    def best_partner(self, net):
        value = self.values.get(net)
        if value is None or value in self.new_signatures or (~value & self.mask) in self.new_signatures:
            return None
        best = None
        for distance, new_net, polarity in self.close_nets(value, self.old_support.get(net, 0)):
            target = self.new_values[new_net] if not polarity else ~self.new_values[new_net] & self.mask
            self.tried += 1
            changed, fixed, broken = self.trial(net, target)
            if fixed > 0 and broken == 0 and (best is None or fixed - broken > best[0]):
                best = (fixed - broken, new_net, polarity, changed, distance, fixed, broken)
        return best

    # CLOSE NEW NETS
    # Signatures are cut into 32-bit pieces, and a new net is a candidate for an old one when enough
    # pieces agree, either way round.
    def index_new(self):
        self.pieces = max(1, self.mask.bit_length() // 32)
        self.piece_index = defaultdict(list)
        for value, nets in self.new_signatures.items():
            for polarity, word in ((0, value), (1, ~value & self.mask)):
                for piece in range(self.pieces):
                    key = (piece, (word >> (32 * piece)) & 0xFFFFFFFF)
                    self.piece_index[key].append((nets[0], polarity))

    def close_nets(self, value, support, limit=6):
        counts = defaultdict(int)
        for piece in range(self.pieces):
            key = (piece, (value >> (32 * piece)) & 0xFFFFFFFF)
            bucket = self.piece_index.get(key, ())
            if len(bucket) > 200:
                continue
            for entry in bucket:
                counts[entry] += 1
        ranked = sorted(counts, key=lambda entry: -counts[entry])[:limit * 4]
        for net in self.by_support.get(support, ()):
            ranked.append((net, 0))
            ranked.append((net, 1))
        scored = []
        for net, polarity in set(ranked):
            other = self.new_support.get(net, 0)
            if other & support != support or popcount(other) > popcount(support) + 32:
                continue
            word = self.new_values[net] if not polarity else ~self.new_values[net] & self.mask
            distance = popcount(word ^ value)
            if distance:
                scored.append((distance, net, polarity))
        scored.sort()
        return scored[:limit]

    def cone(self, net):
        cells = set()
        stack = [net]
        seen = {net}
        while stack:
            current = stack.pop()
            for reader, _ in self.old.readers.get(current, ()):
                if reader not in self.old.logic or reader in cells:
                    continue
                cells.add(reader)
                master, pins = self.old.netlist.cells[reader]
                for pin in self.old.library[master].outputs:
                    out = pins.get(pin)
                    if out is not None and out not in seen:
                        seen.add(out)
                        stack.append(out)
        return sorted(cells, key=self.position.get), seen

    def trial(self, net, value):
        """Values that change when net takes value, and the change in differing bits."""
        cells, nets = self.cone(net)
        changed = {net: value}
        current = self.values
        for name in cells:
            master, pins = self.old.netlist.cells[name]
            cell = self.old.library[master]
            inputs = [changed.get(pins.get(pin), current.get(pins.get(pin), 0)) for pin in cell.inputs]
            for pin, function in self.functions[master]:
                out = pins.get(pin)
                if out is not None:
                    result = function(inputs, self.mask)
                    if result != current.get(out):
                        changed[out] = result
        fixed = 0
        broken = 0
        for out, result in changed.items():
            for new_net in self.points_of.get(out, ()):
                target = self.new_values[new_net]
                before = current.get(out, 0) ^ target
                after = result ^ target
                fixed += popcount(before & ~after)
                broken += popcount(after & ~before)
        return changed, fixed, broken

    def run(self, log):
        self.index_new()
        cut_ids = {}
        self.old_support = supports(self.old, cut_ids)
        self.new_support = supports(self.new, cut_ids)
        self.by_support = defaultdict(list)
        for value, nets in self.new_signatures.items():
            self.by_support[self.new_support.get(nets[0], 0)].append(nets[0])
        self.values = dict(self.old_values)
        failing = [(old_net, new_net) for _, old_net, new_net in self.points
                   if old_net is not None and self.values.get(old_net) != self.new_values[new_net]]
        region = set()
        stack = [old_net for old_net, _ in failing]
        while stack:
            net = stack.pop()
            if net in region or net not in self.old.driver:
                continue
            region.add(net)
            name, _ = self.old.driver[net]
            if name not in self.old.logic:
                continue
            master, pins = self.old.netlist.cells[name]
            for pin in self.old.library[master].inputs:
                if pins.get(pin) is not None:
                    stack.append(pins[pin])
        candidates = [net for net in region if net not in self.old.netlist.outputs]
        log.append(f'old nets in the fan-in of differing points: {len(candidates)}')

        # Lazy greedy: the substitution that removes most differing bits goes first, and a stale
        # estimate is refreshed before it is taken.
        self.tried = 0
        queue = []
        for net in candidates:
            best = self.best_partner(net)
            if best is not None:
                heapq.heappush(queue, (-best[0], net))
        while queue:
            stale, net = heapq.heappop(queue)
            best = self.best_partner(net)
            if best is None:
                continue
            if queue and best[0] < -queue[0][0]:
                heapq.heappush(queue, (-best[0], net))
                continue
            gain, new_net, polarity, changed, distance, fixed, broken = best
            self.values.update(changed)
            self.substitutions[net] = (new_net, polarity)
            if DEBUG:
                print(f'substitute {net} by {"~" if polarity else ""}{new_net}: distance {distance}, fixed {fixed}, broken {broken}', flush=True)
        tried = self.tried
        remaining = [(old_net, new_net) for _, old_net, new_net in self.points
                     if old_net is not None and self.values.get(old_net) != self.new_values[new_net]]
        log.append(f'substitutions: {len(self.substitutions)} after {tried} trials, {len(remaining)} points still differ')
        print(log[-2], log[-1], sep='\n', flush=True)
        for old_net, new_net in remaining:
            self.substitutions[old_net] = (new_net, 0)
            self.values[old_net] = self.new_values[new_net]
        self.finish()

    def finish(self):
        """Readers of each substituted net move to the new function. Nets downstream of a substitution
        are kept from reuse, which could close a loop."""
        self.excluded = set()
        for net in self.substitutions:
            self.excluded |= self.cone(net)[1]
        for net, (new_net, polarity) in self.substitutions.items():
            source = new_net if not polarity else ('not', new_net)
            for reader, pin in self.old.readers.get(net, ()):
                if reader in self.old.netlist.cells:
                    self.rewires[(reader, pin)] = source
            if net in self.old.netlist.outputs:
                self.rewires[(None, net)] = source


def build(patch, prefix):
    """New cells for every rewired pin: an existing net of equal function where one is left, else the
    new netlist's gate, built from its own inputs."""
    usable = defaultdict(list)
    for value, nets in patch.by_signature.items():
        kept = [net for net in nets if net not in patch.excluded]
        if kept:
            usable[value] = kept
    made = {}
    register_outputs = {}
    cells = []
    counter = [0]
    mask = patch.mask

    def source(new_net):
        if isinstance(new_net, tuple):
            value = ~patch.new_values[new_net[1]] & mask
            if value in usable:
                return {'nets': usable[value][:24]}
            inner = source(new_net[1])
            name = f'{prefix}_cell_{counter[0]}'
            counter[0] += 1
            net = f'{prefix}_net_{counter[0]}'
            cells.append({'name': name, 'master': 'sg13g2_inv_1', 'inputs': {'A': inner}, 'output': ('Y', net)})
            usable[value] = [net]
            return {'nets': [net]}
        value = patch.new_values[new_net]
        if value in usable:
            return {'nets': usable[value][:24]}
        if new_net in made:
            return {'nets': [made[new_net]]}
        if value == 0 or value == mask:
            name = f'{prefix}_cell_{counter[0]}'
            counter[0] += 1
            net = f'{prefix}_net_{counter[0]}'
            master = 'sg13g2_tielo' if value == 0 else 'sg13g2_tiehi'
            pin = 'L_LO' if value == 0 else 'L_HI'
            cells.append({'name': name, 'master': master, 'inputs': {}, 'output': (pin, net)})
            made[new_net] = net
            return {'nets': [net]}
        cell_name, pin, through = patch.new_driver(new_net)
        if cell_name is None:
            raise ValueError(f'no source for net {new_net} of the new netlist')
        if cell_name in patch.new.boundary:
            if cell_name in patch.old.boundary:
                raise ValueError(f'output {cell_name}/{pin} of a kept register has no equal in the old netlist')
            net = f'{prefix}_net_{len(made)}_q'
            register_outputs[(cell_name, pin)] = net
            made[new_net] = net
            made[through] = net
            return {'nets': [net]}
        master, pins = patch.new.netlist.cells[cell_name]
        inputs = {}
        for input_pin in patch.new.library[master].inputs:
            if input_pin in pins:
                inputs[input_pin] = source(pins[input_pin])
        name = f'{prefix}_cell_{counter[0]}'
        counter[0] += 1
        net = f'{prefix}_net_{counter[0]}'
        cells.append({'name': name, 'master': master, 'inputs': inputs, 'output': (pin, net)})
        made[new_net] = net
        made[through] = net
        usable[value] = [net]
        return {'nets': [net]}

    connections = []
    for (owner, pin), new_net in sorted(patch.rewires.items(), key=lambda item: (str(item[0][0]), item[0][1])):
        connections.append((owner, pin, source(new_net)))
    return cells, connections, register_outputs


def sweep(old, rewired_pins, new_readers):
    """Logic cells of the old netlist left without readers once the rewired pins are moved."""
    readers = {net: [r for r in old.readers.get(net, []) if r not in rewired_pins] for net in old.readers}
    for net in new_readers:
        readers.setdefault(net, []).append(('eco', 'new'))
    removed = set()
    queue = []
    for owner, pin in rewired_pins:
        net = old.netlist.cells[owner][1].get(pin)
        if net in old.driver and old.driver[net][0] in old.logic:
            queue.append(old.driver[net][0])
    while queue:
        name = queue.pop()
        if name in removed:
            continue
        master, pins = old.netlist.cells[name]
        cell = old.library[master]
        outputs = [pins[pin] for pin in cell.outputs if pin in pins]
        if any(readers.get(net) or net in old.netlist.outputs for net in outputs):
            continue
        removed.add(name)
        for pin in cell.inputs:
            net = pins.get(pin)
            if net is None:
                continue
            readers[net] = [r for r in readers.get(net, []) if r[0] != name]
            if net in old.driver and old.driver[net][0] in old.logic:
                queue.append(old.driver[net][0])
    return removed


# CHECK

def patched_netlist(old, cells, connections, removed, new, new_boundary, register_outputs):
    """The old netlist with the patch applied, each rewired pin on the first of its candidate nets."""
    netlist = Netlist()
    netlist.inputs = list(old.netlist.inputs)
    netlist.outputs = list(old.netlist.outputs)
    netlist.widths = dict(old.netlist.widths)
    for name, (master, pins) in old.netlist.cells.items():
        if name in removed:
            continue
        netlist.cells[name] = (master, dict(pins))
    output_rewires = {}
    for owner, pin, source in connections:
        if owner is None:
            output_rewires[pin] = source['nets'][0]
            continue
        if owner not in netlist.cells:
            netlist.cells[owner] = (new.netlist.cells[owner][0], {})
        netlist.cells[owner][1][pin] = source['nets'][0]
    for (name, pin), net in register_outputs.items():
        netlist.cells[name][1][pin] = net
    for cell in cells:
        pins = {pin: source['nets'][0] for pin, source in cell['inputs'].items()}
        pins[cell['output'][0]] = cell['output'][1]
        netlist.cells[cell['name']] = (cell['master'], pins)
    for port, net in output_rewires.items():
        buffer = f'eco_port_buffer_{len(netlist.cells)}'
        for name, (master, pins) in netlist.cells.items():
            for pin, pin_net in pins.items():
                if pin_net == port and pin_base(pin) in old.library[master].outputs:
                    pins[pin] = f'{port}_old'
        netlist.cells[buffer] = ('sg13g2_buf_1', {'A': net, 'X': port})
    return netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='netlist of the routed database')
    parser.add_argument('--new', required=True, help='synthesized netlist of the new RTL')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--prefix', required=True, help='name prefix of new cells and nets')
    parser.add_argument('--out', required=True, help='Tcl file of edits')
    parser.add_argument('--report', required=True)
    parser.add_argument('--vectors', type=int, default=4096)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--trace', action='store_true', help='print each substitution')
    arguments = parser.parse_args()
    global DEBUG
    DEBUG = arguments.trace

    library = {}
    for path in arguments.lib:
        read_liberty(path, library)
    old = Model(read_verilog(arguments.old, library), library)
    new = Model(read_verilog(arguments.new, library), library)
    lines = [f'old netlist: {len(old.netlist.cells)} cells, {len(old.boundary)} registers and macros',
             f'new netlist: {len(new.netlist.cells)} cells, {len(new.boundary)} registers and macros']

    # SIMULATION
    stimulus = Stimulus(arguments.vectors, arguments.seed)
    old_values = simulate(old, stimulus)
    new_values = simulate(new, stimulus)

    scan_enables = [net for name in old.boundary for pin, net in old.netlist.cells[name][1].items() if pin == 'SCE']
    if any(old_values.get(net, 0) for net in scan_enables):
        sys.exit('a scan enable pin is not held low by scan_en')

    points = compare_points(old, new)
    missing = [name for name in old.boundary if name not in new.boundary]
    if missing:
        sys.exit(f'{len(missing)} registers or macros of the old netlist are not in the new one, such as {missing[0]}')
    failing = [(label, old_net, new_net) for label, old_net, new_net in points
               if old_net is None or old_values.get(old_net) != new_values[new_net]]
    new_boundary = [name for name in new.boundary if name not in old.boundary]
    lines.append(f'compare points: {len(points)}, differing {len(failing)}, new registers {len(new_boundary)}')

    # SITES
    region = set()
    stack = [old_net for _, old_net, _ in failing if old_net is not None]
    while stack:
        net = stack.pop()
        if net in region or net not in old.driver:
            continue
        region.add(net)
        name, _ = old.driver[net]
        if name in old.logic:
            master, pins = old.netlist.cells[name]
            stack.extend(pins[pin] for pin in library[master].inputs if pin in pins)
    cut_ids = {}
    supports(old, cut_ids)
    supports(new, cut_ids)
    sites = sites_of(old, region, cut_ids) or [frozenset()]
    lines.append(f'sites: {len(sites)} sets of words that the differing logic combines')
    site_stimulus = SiteStimulus(arguments.vectors, arguments.seed + 2, sites)
    old_values = simulate(old, site_stimulus)
    new_values = simulate(new, site_stimulus)

    # RECTIFICATION
    patch = Patch(old, new, old_values, new_values, stimulus.mask, points)
    patch.run(lines)
    for name in new_boundary:
        master, pins = new.netlist.cells[name]
        for pin, net in pins.items():
            if pin_base(pin) in library[master].inputs and pin not in ('SCD', 'SCE'):
                patch.rewires[(name, pin)] = net
    if any(owner is None for owner, _ in patch.rewires):
        sys.exit('an output port needs a new driver, which the patch does not handle')
    cells, connections, register_outputs = build(patch, arguments.prefix)
    rewired = {(owner, pin) for owner, pin, _ in connections if owner in old.netlist.cells}
    new_nets = set()
    for cell in cells:
        for source in cell['inputs'].values():
            new_nets.update(source['nets'][:1])
    for owner, pin, source in connections:
        new_nets.update(source['nets'][:1])
    removed = sweep(old, rewired, new_nets)

    # Candidates other than the first must agree with it on fresh vectors too, and must survive the sweep.
    fresh = Stimulus(arguments.vectors, arguments.seed + 1)
    old_fresh = simulate(old, fresh)
    for source in [source for cell in cells for source in cell['inputs'].values()] + [source for _, _, source in connections]:
        first = source['nets'][0]
        source['nets'] = [net for net in source['nets'] if net == first or (
            old_fresh.get(net) == old_fresh.get(first) and not (net in old.driver and old.driver[net][0] in removed))]
    lines.append(f'patch: {len(cells)} new cells, {len(connections)} pins rewired, {len(removed)} cells removed')

    # CHECK ON FRESH VECTORS
    check = patched_netlist(old, cells, connections, removed, new, new_boundary, register_outputs)
    checked = Model(check, library)
    check_values = simulate(checked, fresh)
    new_fresh = simulate(new, fresh)
    differ = [label for label, check_net, new_net in compare_points(checked, new)
              if check_values.get(check_net) != new_fresh[new_net]]
    site_fresh = SiteStimulus(arguments.vectors, arguments.seed + 3, sites)
    check_values = simulate(checked, site_fresh)
    new_fresh = simulate(new, site_fresh)
    differ += [label for label, check_net, new_net in compare_points(checked, new)
               if check_values.get(check_net) != new_fresh[new_net] and label not in differ]
    lines.append(f'patched netlist against the new one on {arguments.vectors} fresh vectors: {len(differ)} compare points differ')
    for label in differ[:20]:
        lines.append(f'  differs: {label}')

    write_edits(arguments.out, cells, connections, removed, new, new_boundary, register_outputs)
    with open(arguments.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    if differ:
        sys.exit(1)


def tcl_word(text):
    return '{' + text + '}'


def write_edits(path, cells, connections, removed, new, new_boundary, register_outputs):
    with open(path, 'w') as handle:
        handle.write('# generated by flow/eco_patch.py\n')
        handle.write('set eco_registers {\n')
        for name in new_boundary:
            master, pins = new.netlist.cells[name]
            outputs = ' '.join(f'{pin} {tcl_word(net)}' for (owner, pin), net in register_outputs.items() if owner == name)
            handle.write(f'  {{{tcl_word(name)} {master} {{{outputs}}}}}\n')
        handle.write('}\n')
        handle.write('set eco_cells {\n')
        for cell in cells:
            inputs = ' '.join(f'{pin} {{{" ".join(tcl_word(net) for net in source["nets"])}}}' for pin, source in cell['inputs'].items())
            handle.write(f'  {{{tcl_word(cell["name"])} {cell["master"]} {{{inputs}}} {cell["output"][0]} {tcl_word(cell["output"][1])}}}\n')
        handle.write('}\n')
        handle.write('set eco_connections {\n')
        for owner, pin, source in connections:
            handle.write(f'  {{{tcl_word(owner or "")} {tcl_word(pin)} {{{" ".join(tcl_word(net) for net in source["nets"])}}}}}\n')
        handle.write('}\n')
        handle.write('set eco_removed {\n')
        for name in sorted(removed):
            handle.write(f'  {tcl_word(name)}\n')
        handle.write('}\n')


if __name__ == '__main__':
    main()
