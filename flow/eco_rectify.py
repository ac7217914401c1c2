#!/usr/bin/env python3
import random
import re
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
        self.assigns = []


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
            index += 1
            target = read_expression()
            expect('=')
            source = read_expression()
            expect(';')
            if len(target) != len(source):
                raise ValueError(f'{path}: assign of {len(source)} bits to {len(target)}')
            netlist.assigns.extend(zip(target, source))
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

    def __init__(self, width, seed, favour=None, small=0.0, fields=0.0):
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.base = [self.random.getrandbits(32) for _ in range(width)]
        self.words = {}
        self.favour = favour or {}
        self.small = small
        self.fields = fields

    # A change that acts only on one address or on small values is seen by uniform words in a few
    # vectors at most, so a word may be given values to favour, and any word may come small
    # (below 2^k, k up to 24) in a share of the vectors. A net that compares only some bits of two
    # words passes for a whole compare where words differ only near their low end, so a word may
    # also come as the shared base with one field of bits drawn anew, in a share of the vectors.
    # All three are off by default, which keeps the draws of earlier runs.
    def word(self, name):
        if name not in self.words:
            favoured = self.favour.get(name)
            values = []
            for vector in range(self.width):
                draw = self.random.random()
                if favoured and self.random.random() < 0.5:
                    value = self.random.choice(favoured)
                elif self.small and self.random.random() < self.small:
                    value = self.random.getrandbits(self.random.randint(0, 24))
                elif self.fields and self.random.random() < self.fields:
                    low = self.random.randint(0, 31)
                    high = self.random.randint(low + 1, 32)
                    field = ((1 << high) - 1) ^ ((1 << low) - 1)
                    value = self.base[vector] ^ (self.random.getrandbits(32) & field)
                elif draw < 0.3:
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


def simulate(model, stimulus):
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




# SIGNATURES

def signature(bits):
    value = 0
    for vector, bit in enumerate(bits):
        if bit:
            value |= 1 << vector
    return value


def inverting(cell):
    """1 for an inverter, 0 for a buffer, None for any other cell."""
    if len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return None
    function = cell.functions.get(cell.outputs[0], '').replace(' ', '')
    name = cell.inputs[0]
    if function == name:
        return 0
    if function in (f'!{name}', f'{name}\'', f'!({name})'):
        return 1
    return None


# EDITS

class Eco:
    """A netlist under edit. New cells, rewired pins and new registers are kept apart from the
    start netlist, so that they can be written as edits of the routed database."""

    def __init__(self, path, library, prefix, vectors=4096, seed=1, favour=None, small=0.0, fields=0.0):
        self.library = library
        self.prefix = prefix
        self.start = read_verilog(path, library)
        self.vectors = vectors
        self.seed = seed
        self.stimulus_options = {'favour': favour, 'small': small, 'fields': fields}
        self.stimulus = Stimulus(vectors, seed, **self.stimulus_options)
        self.mask = self.stimulus.mask
        self.new_cells = {}
        self.registers = {}
        self.rewired = {}
        self.counter = 0
        self.tags = set()
        self.steps = []
        self.refresh()
        self.start_readers = {net: list(entries) for net, entries in self.model.readers.items()}

    # Current netlist

    def netlist(self):
        netlist = Netlist()
        netlist.inputs = list(self.start.inputs)
        netlist.outputs = list(self.start.outputs)
        netlist.widths = dict(self.start.widths)
        for name, (master, pins) in self.start.cells.items():
            netlist.cells[name] = (master, dict(pins))
        for (owner, pin), net in self.rewired.items():
            if owner in netlist.cells:
                netlist.cells[owner][1][pin] = net
        for name, (master, pins) in self.new_cells.items():
            netlist.cells[name] = (master, dict(pins))
        for name, entry in self.registers.items():
            netlist.cells[name] = (entry['master'], dict(entry['pins']))
        return netlist

    def refresh(self):
        self.model = Model(self.netlist(), self.library)
        self.values = simulate(self.model, self.stimulus)
        self.by_value = defaultdict(list)
        for net, value in self.values.items():
            if net in self.model.driver or net in self.model.netlist.inputs:
                self.by_value[value].append(net)

    # Reference functions

    def word(self, name, width):
        """Values of a register word in every vector, from the stimulus that drives its bits."""
        bits = [self.stimulus.bit(f'{name}[{bit}]') for bit in range(width)]
        return [sum(((bits[bit] >> vector) & 1) << bit for bit in range(width)) for vector in range(self.vectors)]

    def register_net(self, word, bit, pin='Q'):
        """Output net of one register bit, found by the name of its cell."""
        for name in self.model.boundary:
            if word_of(name) == (word, bit):
                net = self.model.netlist.cells[name][1].get(pin)
                if net is not None:
                    return net
        raise ValueError(f'no register {word}[{bit}] with a {pin} pin')

    def register_cell(self, word, bit):
        for name in self.model.boundary:
            if word_of(name) == (word, bit):
                return name
        raise ValueError(f'no register {word}[{bit}]')

    def locate(self, value):
        """Nets equal to a function and nets equal to its complement."""
        return list(self.by_value.get(value, [])), list(self.by_value.get(~value & self.mask, []))

    # Roots of a function: nets of either polarity that are not driven by a buffer or inverter
    # from another net of the same function.
    def roots(self, positive, negative):
        function = set(positive) | set(negative)
        result = []
        for net in list(positive) + list(negative):
            if net.startswith("1'b") or net in self.model.netlist.inputs:
                continue
            driver = self.model.driver.get(net)
            if driver is not None:
                master, pins = self.model.netlist.cells[driver[0]]
                cell = self.library[master]
                if inverting(cell) is not None and pins.get(cell.inputs[0]) in function:
                    continue
            result.append((net, 0 if net in positive else 1))
        return result

    def loads(self, net):
        return [(owner, pin) for owner, pin in self.model.readers.get(net, [])]

    # Changes

    def connect(self, owner, pin, net):
        if owner in self.new_cells:
            self.new_cells[owner][1][pin] = net
        elif owner in self.registers:
            self.registers[owner]['pins'][pin] = net
        else:
            self.rewired[(owner, pin)] = net

    def rewire(self, positive, negative, new_positive, new_negative, skip=()):
        """Every load of every root of the old function moves to the new function, each in its own
        polarity. Returns the pins moved."""
        moved = []
        for net, polarity in self.roots(positive, negative):
            if net in self.model.netlist.outputs:
                raise ValueError(f'{net} is an output port, which the edits do not move')
            target = new_negative if polarity else new_positive
            for owner, pin in self.loads(net):
                if owner in skip:
                    continue
                if target is None:
                    raise ValueError(f'{net} has loads in polarity {polarity}, which the patch does not give')
                self.connect(owner, pin, target)
                moved.append((owner, pin, net, target))
        return moved

    def splice(self, patch, inputs, label):
        """The cells of a synthesized patch module, with its input ports on the given nets. Returns the
        net of every output port bit."""
        netlist, top = patch
        tag = f'{self.prefix}_{label}'
        if tag in self.tags:
            raise ValueError(f'patch label {label} is used twice')
        self.tags.add(tag)
        nets = {}
        for port in netlist.inputs:
            if port not in inputs:
                raise ValueError(f'patch {label}: input {port} is not given a net')
            nets[port] = inputs[port]
        nets["1'b0"] = "1'b0"
        nets["1'b1"] = "1'b1"
        aliases = {}
        for target, source in netlist.assigns:
            aliases[target] = source

        def name_of(net):
            seen = set()
            while net in aliases and net not in seen:
                seen.add(net)
                net = aliases[net]
            if net in nets:
                return nets[net]
            if net.startswith("1'b"):
                return self.tie(net)
            safe = re.sub(r'[^A-Za-z0-9_]', '_', net)
            nets[net] = f'{tag}_{safe}'
            return nets[net]

        for name, (master, pins) in netlist.cells.items():
            self.counter += 1
            cell_name = f'{tag}_{self.counter}'
            self.new_cells[cell_name] = (master, {pin: name_of(net) for pin, net in pins.items()})
        outputs = {port: name_of(port) for port in netlist.outputs}
        return outputs

    def tie(self, constant):
        master, pin = ('sg13g2_tielo', 'L_LO') if constant == "1'b0" else ('sg13g2_tiehi', 'L_HI')
        self.counter += 1
        name = f'{self.prefix}_tie_{self.counter}'
        self.new_cells[name] = (master, {pin: f'{name}_net'})
        return f'{name}_net'

    def add_register(self, name, master, pins, clock, choices=None):
        """A new register. clock is its domain for the edits; choices lists, for an input pin, further
        nets of the same function that the placement may take in place of the one in pins."""
        self.registers[name] = {'master': master, 'pins': dict(pins), 'clock': clock, 'choices': dict(choices or {})}

    # Clean-up

    def sweep(self):
        """Logic cells, old or new, that are left without loads, with the cells that only fed them."""
        netlist = self.netlist()
        model = Model(netlist, self.library)
        readers = {net: list(entries) for net, entries in model.readers.items()}
        removed = set()
        queue = list(model.logic)
        while queue:
            name = queue.pop()
            if name in removed or name not in model.logic:
                continue
            master, pins = netlist.cells[name]
            cell = self.library[master]
            outputs = [pins[pin] for pin in cell.outputs if pin in pins]
            if any(readers.get(net) or net in netlist.outputs for net in outputs):
                continue
            if name in self.start.cells and not any(
                    (name, pin) in self.rewired for pin in pins) and not self.fed_by_change(name, removed):
                continue
            removed.add(name)
            for pin in cell.inputs:
                net = pins.get(pin)
                if net is None:
                    continue
                readers[net] = [entry for entry in readers.get(net, []) if entry[0] != name]
                if net in model.driver:
                    queue.append(model.driver[net][0])
        self.removed = sorted(name for name in removed if name in self.start.cells)
        for name in removed:
            self.new_cells.pop(name, None)
        return self.removed

    def fed_by_change(self, name, removed):
        # An old cell without loads is removed only when the edits took its loads away; cells of the
        # routed netlist that had none to begin with stay, because the router placed them so.
        master, pins = self.start.cells[name]
        cell = self.library[master]
        for pin in cell.outputs:
            net = pins.get(pin)
            if net is not None and self.start_readers.get(net):
                return True
        return False

    # Output

    def patched(self):
        netlist = self.netlist()
        for name in getattr(self, 'removed', []):
            netlist.cells.pop(name, None)
        return netlist

    def counts(self):
        start_cells = len(self.start.cells)
        return {
            'start_cells': start_cells,
            'added_cells': len(self.new_cells),
            'added_registers': len(self.registers),
            'removed_cells': len(getattr(self, 'removed', [])),
            'rewired_pins': len(self.rewired),
            'budget': start_cells // 100,
        }


# PATCH SYNTHESIS

def synthesize(folder, top, text, library):
    """A patch module through synthesis for area. The command comes from the make include, with
    {top}, {source} and {netlist} filled in."""
    import os
    import shlex
    import subprocess
    command = os.environ.get('SRCH_ECO_SYNTHESIS')
    if not command:
        raise SystemExit('SRCH_ECO_SYNTHESIS is not set')
    os.makedirs(folder, exist_ok=True)
    source = os.path.join(folder, f'{top}.sv')
    netlist = os.path.join(folder, f'{top}.v')
    log = os.path.join(folder, f'{top}.log')
    with open(source, 'w') as handle:
        handle.write(text)
    words = [word.format(top=top, source=source, netlist=netlist) for word in shlex.split(command)]
    with open(log, 'w') as handle:
        status = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise SystemExit(f'synthesis of {top} failed ({status}), see {log}')
    return read_verilog(netlist, library), top


# CHECK

def check(eco, new, vectors, seed):
    """Compare points of the patched netlist against the new netlist on vectors of another seed."""
    stimulus = Stimulus(vectors, seed, **eco.stimulus_options)
    checked = Model(eco.patched(), eco.library)
    values = simulate(checked, stimulus)
    new_values = simulate(new, stimulus)
    differ = [f'register or macro {name} is missing' for name in new.boundary if name not in checked.boundary]
    for label, net, new_net in compare_points(checked, new):
        if net is None or values.get(net) != new_values.get(new_net):
            differ.append(label)
    return differ


# VERILOG

def verilog_name(net):
    if net.startswith("1'b"):
        return net
    found = re.match(r'^([A-Za-z_][\w]*)\[(\d+)\]$', net)
    if found:
        return net
    if re.match(r'^[A-Za-z_][\w]*$', net):
        return net
    return '\\' + net.replace('\\[', '[').replace('\\]', ']') + ' '


def write_verilog(netlist, path, top):
    ports = []
    for name in netlist.inputs + netlist.outputs:
        base = re.sub(r'\[\d+\]$', '', name) if re.sub(r'\[\d+\]$', '', name) in netlist.widths else name
        if base not in ports:
            ports.append(base)
    declared = set(ports)
    with open(path, 'w') as handle:
        handle.write(f'module {top} ({", ".join(ports)});\n')
        for kind, names in (('input', netlist.inputs), ('output', netlist.outputs)):
            done = set()
            for name in names:
                base = re.sub(r'\[\d+\]$', '', name)
                if base in netlist.widths:
                    if base in done:
                        continue
                    done.add(base)
                    high, low = netlist.widths[base]
                    handle.write(f' {kind} [{high}:{low}] {base};\n')
                else:
                    handle.write(f' {kind} {name};\n')
        wires = set()
        for master, pins in netlist.cells.values():
            for net in pins.values():
                base = re.sub(r'\[\d+\]$', '', net)
                if net.startswith("1'b") or net in declared or base in declared:
                    continue
                wires.add(net)
        for net in sorted(wires):
            base = re.sub(r'\[\d+\]$', '', net)
            if base in netlist.widths and base != net:
                continue
            handle.write(f' wire {verilog_name(net)};\n')
        for base in sorted(netlist.widths):
            if base in declared:
                continue
            if any(re.sub(r'\[\d+\]$', '', net) == base for net in wires):
                high, low = netlist.widths[base]
                handle.write(f' wire [{high}:{low}] {base};\n')
        for name, (master, pins) in netlist.cells.items():
            connections = ', '.join(f'.{pin}({verilog_name(net)})' for pin, net in pins.items() if '[' not in pin)
            buses = defaultdict(dict)
            for pin, net in pins.items():
                if '[' in pin:
                    base, bit = pin[:-1].split('[')
                    buses[base][int(bit)] = net
            for base, bits in buses.items():
                joined = ', '.join(verilog_name(bits[bit]) for bit in sorted(bits, reverse=True))
                connections += (', ' if connections else '') + f'.{base}({{{joined}}})'
            handle.write(f' {master} {verilog_name(name)} ({connections});\n')
        handle.write('endmodule\n')


# TCL EDITS

def tcl_word(text):
    return '{' + text + '}'


def write_edits(eco, path, generator):
    start = eco.start.cells
    with open(path, 'w') as handle:
        handle.write(f'# generated by {generator}\n')
        # A register entry names its outputs and its clock domain. Its inputs go with the connections,
        # because they are made once the register has a place. Scan pins are left to the scan stitch.
        handle.write('set eco_registers {\n')
        for name, entry in eco.registers.items():
            cell = eco.library[entry['master']]
            pins = ' '.join(f'{pin} {tcl_word(net)}' for pin, net in entry['pins'].items() if pin in cell.outputs)
            handle.write(f'  {{{tcl_word(name)} {entry["master"]} {{{pins}}} {entry["clock"]}}}\n')
        handle.write('}\n')
        handle.write('set eco_cells {\n')
        for name, (master, pins) in eco.new_cells.items():
            cell = eco.library[master]
            inputs = ' '.join(f'{pin} {{{tcl_word(net)}}}' for pin, net in pins.items() if pin in cell.inputs)
            outputs = [(pin, net) for pin, net in pins.items() if pin in cell.outputs]
            pin, net = outputs[0]
            handle.write(f'  {{{tcl_word(name)} {master} {{{inputs}}} {pin} {tcl_word(net)}}}\n')
        handle.write('}\n')
        handle.write('set eco_connections {\n')
        for name, entry in eco.registers.items():
            cell = eco.library[entry['master']]
            for pin, net in entry['pins'].items():
                if pin not in cell.inputs:
                    continue
                nets = [net] + [other for other in entry['choices'].get(pin, []) if other != net]
                handle.write(f'  {{{tcl_word(name)} {tcl_word(pin)} {{{" ".join(tcl_word(other) for other in nets)}}}}}\n')
        for (owner, pin), net in sorted(eco.rewired.items()):
            if owner in start and owner not in eco.removed:
                handle.write(f'  {{{tcl_word(owner)} {tcl_word(pin)} {{{tcl_word(net)}}}}}\n')
        handle.write('}\n')
        handle.write('set eco_removed {\n')
        for name in eco.removed:
            handle.write(f'  {tcl_word(name)}\n')
        handle.write('}\n')


def load_library(paths):
    library = {}
    for path in paths:
        read_liberty(path, library)
    return library
