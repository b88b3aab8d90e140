#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import gzip
import hashlib
import os
import re
import sys
import time


class EcoError(Exception):
    pass


# LIBRARY VIEWS

def lef_files(path):
    text = open(path).read()
    if path.endswith('.tcl'):
        files = []
        for name in ('tech_lef', 'tech_cell_lefs', 'tech_macro_lefs'):
            match = re.search(r'^\s*set\s+%s\s+(\{[^}]*\}|\S+)' % name, text, re.M)
            if not match:
                raise EcoError('%s: no "set %s"' % (path, name))
            files += match.group(1).strip('{}').split()
    else:
        files = [line.split('#')[0].strip() for line in text.splitlines()]
        files = [name for name in files if name]
    if not files:
        raise EcoError('%s: no LEF files listed' % path)
    return files


def read_lefs(files):
    cells = {}
    for path in files:
        macro = pin = None
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = {'class': None, 'pins': {}}
                cells[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == 'CLASS' and pin is None:
                macro['class'] = words[1]
            elif words[0] == 'PIN':
                pin = words[1]
                macro['pins'][pin] = None
            elif words[0] == 'DIRECTION' and pin is not None:
                macro['pins'][pin] = words[1]
            elif words[0] == 'END' and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif pin is None:
                    macro = None
    for name, cell in cells.items():
        buses = collections.defaultdict(list)
        for pin in cell['pins']:
            match = re.fullmatch(r'(.+)\[(\d+)\]', pin)
            if match:
                buses[match.group(1)].append(int(match.group(2)))
        cell['buses'] = {bus: sorted(bits, reverse=True) for bus, bits in buses.items()}
    return cells


def liberty_files(path):
    text = open(path).read()
    if path.endswith('.tcl'):
        files = []
        for match in re.finditer(r'^\s*set\s+tech_lib_files\((\w+),(\w+)\)\s+\{([^}]*)\}', text, re.M):
            if match.group(2) == 'SS':
                files += match.group(3).split()
        return files
    return []


def read_liberty(files, wanted):
    functions = {}
    pattern = re.compile(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)|\bpin\s*\(\s*"?([^")\s]+)"?\s*\)'
                         r'|\bfunction\s*:\s*"([^"]*)"')
    for path in files:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        cell = pin = None
        for match in pattern.finditer(text):
            if match.group(1):
                cell, pin = match.group(1), None
            elif match.group(2):
                pin = match.group(2)
            elif cell in wanted and pin is not None:
                expression = match.group(3)
                if re.search(r"[^A-Za-z0-9_()!*&+|^ ]", expression):
                    raise EcoError('%s: function "%s" of %s/%s is not handled'
                                   % (path, expression, cell, pin))
                source = re.sub(r'[A-Za-z_][A-Za-z0-9_]*', lambda name: 'v[%r]' % name.group(0),
                                expression)
                source = re.sub(r'\b1\b', 'M', source)
                source = source.replace('!', '~').replace('*', '&').replace('+', '|')
                functions.setdefault(cell, {})[pin] = (expression.strip('() '),
                                                       eval('lambda v, M: (%s) & M' % source))
    return functions


# Drive strength and threshold flavour are stripped, so cones that synthesis only resized or
# moved to another Vt compare equal.
FUNCTION = re.compile(r'^(.+?)(?:x\d[0-9a-z]*|xp\d[0-9a-z]*)?_ASAP7_75t_[A-Z]+$')


def function_of(cell):
    match = FUNCTION.match(cell)
    return match.group(1) if match else cell


def polarity(cell, functions):
    """'buffer' or 'inverter' for a cell of one input and one output, else None."""
    if functions is not None:
        view = functions.get(cell, {})
        if len(view) != 1:
            return None
        expression = next(iter(view.values()))[0]
        if re.fullmatch(r'[A-Za-z_]\w*', expression):
            return 'buffer'
        if re.fullmatch(r'!\(?[A-Za-z_]\w*\)?', expression):
            return 'inverter'
        return None
    base = function_of(cell)
    if base.startswith(('BUF', 'HB')):
        return 'buffer'
    if base.startswith('INV'):
        return 'inverter'
    return None


def kind_of(cell, view):
    if view['class'] and view['class'].startswith('BLOCK'):
        return 'macro'
    base = function_of(cell)
    if base.startswith('ICG'):
        return 'gate'
    if re.match(r'(DFF|SDF|DHL|DLL)', base):
        return 'register'
    if base.startswith('TIE'):
        return 'tie'
    if re.match(r'(TAPCELL|FILLER|DECAP)', base):
        return 'physical'
    return 'logic'


# NETLIST READER

TOKEN = re.compile(r"""\s*(?:
      (?P<escaped>\\\S+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<const>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
    | (?P<number>\d+)
    | (?P<punct>[()\[\]{},;.:=])
    )""", re.X)


class Instance:
    __slots__ = ('cell', 'name', 'kind', 'pins', 'order')

    def __init__(self, cell, name, kind):
        self.cell = cell
        self.name = name
        self.kind = kind
        self.pins = {}
        self.order = []


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.module = None
        self.port_order = []
        self.ports = {}
        self.wires = []
        self.instances = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.read()
        self.connect()

    def fail(self, offset, message):
        line = self.text.count('\n', 0, offset) + 1
        raise EcoError('%s:%d: %s' % (self.path, line, message))

    def tokens(self):
        text = re.sub(r'/\*.*?\*/', lambda m: ' ' * len(m.group(0)), self.text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        position = 0
        end = len(text)
        result = []
        while True:
            match = TOKEN.match(text, position)
            if not match or match.end() == position:
                rest = text[position:].strip()
                if rest:
                    self.fail(position + len(text[position:]) - len(text[position:].lstrip()),
                              'cannot read "%s"' % rest[:40])
                break
            position = match.end()
            kind = match.lastgroup
            value = match.group(kind)
            result.append((kind, value, match.start(kind)))
            if position >= end:
                break
        return result

    def read(self):
        self.text = open(self.path).read()
        tokens = self.tokens()
        self.position = 0

        def peek():
            return tokens[self.position] if self.position < len(tokens) else ('eof', '', len(self.text))

        def take(expected=None):
            token = peek()
            if token[0] == 'eof':
                self.fail(token[2], 'file ends inside a statement')
            if expected is not None and token[1] != expected:
                self.fail(token[2], 'expected "%s", found "%s"' % (expected, token[1]))
            self.position += 1
            return token

        def identifier():
            token = take()
            if token[0] not in ('name', 'escaped'):
                self.fail(token[2], 'expected a name, found "%s"' % token[1])
            return token[1]

        def number():
            token = take()
            if token[0] != 'number':
                self.fail(token[2], 'expected a number, found "%s"' % token[1])
            return int(token[1])

        def bits_of(name, offset):
            if name in self.ports and self.ports[name][1] is not None:
                msb, lsb = self.ports[name][1]
                step = -1 if msb >= lsb else 1
                return ['%s[%d]' % (name, index) for index in range(msb, lsb + step, step)]
            if name not in self.ports and name not in self.declared:
                self.fail(offset, 'net %s is not declared' % name)
            return [name]

        def expression():
            token = peek()
            if token[1] == ')':
                return []
            if token[1] == '{':
                take('{')
                bits = []
                while True:
                    bits += expression()
                    if peek()[1] == ',':
                        take(',')
                        continue
                    take('}')
                    return bits
            if token[0] == 'const':
                take()
                return constant_bits(token)
            name = identifier()
            if peek()[1] == '[':
                take('[')
                index = number()
                if peek()[1] == ':':
                    self.fail(peek()[2], 'part selects are not handled')
                take(']')
                if name not in self.ports or self.ports[name][1] is None:
                    self.fail(token[2], '%s is not a bus port' % name)
                return ['%s[%d]' % (name, index)]
            return bits_of(name, token[2])

        def constant_bits(token):
            match = re.fullmatch(r"(\d*)'[sS]?([bBhHoOdD])(.+)", token[1])
            width = int(match.group(1) or 32)
            base = {'b': 2, 'h': 16, 'o': 8, 'd': 10}[match.group(2).lower()]
            digits = match.group(3).replace('_', '')
            if re.search(r'[xXzZ?]', digits):
                self.fail(token[2], 'constant %s has unknown bits' % token[1])
            value = int(digits, base)
            return ["1'b%d" % ((value >> bit) & 1) for bit in range(width - 1, -1, -1)]

        self.declared = set()
        take('module')
        self.module = identifier()
        if peek()[1] == '(':
            take('(')
            while peek()[1] != ')':
                self.port_order.append(identifier())
                if peek()[1] == ',':
                    take(',')
            take(')')
        take(';')

        while True:
            token = peek()
            if token[0] == 'eof':
                self.fail(token[2], 'file ends before endmodule')
            word = token[1]
            if word == 'endmodule':
                take()
                break
            if word in ('input', 'output', 'inout', 'wire'):
                take()
                width = None
                if peek()[1] == '[':
                    take('[')
                    msb = number()
                    take(':')
                    width = (msb, number())
                    take(']')
                while True:
                    name = identifier()
                    if word == 'wire':
                        if width is not None:
                            self.fail(token[2], 'bus wire %s is not handled' % name)
                        if name not in self.ports:
                            self.declared.add(name)
                            self.wires.append(name)
                    else:
                        self.ports[name] = (word, width)
                    if peek()[1] != ',':
                        break
                    take(',')
                take(';')
                continue
            if word == 'assign':
                self.fail(token[2], 'assign statements are not handled')
            if token[0] not in ('name', 'escaped'):
                self.fail(token[2], 'cannot read "%s"' % word)
            cell = identifier()
            if cell not in self.cells:
                self.fail(token[2], 'unknown cell %s' % cell)
            view = self.cells[cell]
            name_token = peek()
            name = identifier()
            if name in self.instances:
                self.fail(name_token[2], 'instance %s appears twice' % name)
            instance = Instance(cell, name, kind_of(cell, view))
            take('(')
            while peek()[1] != ')':
                take('.')
                pin_token = peek()
                pin = identifier()
                take('(')
                bits = expression()
                take(')')
                if pin in view['buses']:
                    pinbits = ['%s[%d]' % (pin, index) for index in view['buses'][pin]]
                elif pin in view['pins']:
                    pinbits = [pin]
                else:
                    self.fail(pin_token[2], 'cell %s has no pin %s' % (cell, pin))
                if bits and len(bits) != len(pinbits):
                    self.fail(pin_token[2], 'pin %s of %s takes %d bits, given %d'
                              % (pin, name, len(pinbits), len(bits)))
                instance.order.append((pin, pinbits))
                for index, pinbit in enumerate(pinbits):
                    instance.pins[pinbit] = bits[index] if bits else None
                if peek()[1] == ',':
                    take(',')
            take(')')
            take(';')
            self.instances[name] = instance
        if peek()[0] != 'eof':
            self.fail(peek()[2], 'text after endmodule')
        for name in self.port_order:
            if name not in self.ports:
                raise EcoError('%s: port %s has no direction' % (self.path, name))
        del self.text

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return ['%s[%d]' % (name, index) for index in range(msb, lsb + step, step)]

    def connect(self):
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name in self.port_order:
            direction = self.ports[name][0]
            for bit in self.port_bits(name):
                if direction == 'input':
                    self.drivers[bit] = ('port', bit)
                elif direction == 'output':
                    self.loads[bit].append(('port', bit))
                else:
                    raise EcoError('%s: inout port %s is not handled' % (self.path, name))
        for instance in self.instances.values():
            self.attach(instance)

    def direction(self, instance, pinbit):
        direction = self.cells[instance.cell]['pins'].get(pinbit)
        if direction not in ('INPUT', 'OUTPUT'):
            raise EcoError('%s: pin %s of %s (%s) has direction %s'
                           % (self.path, pinbit, instance.name, instance.cell, direction))
        return direction

    def attach(self, instance):
        for pinbit, net in instance.pins.items():
            if net is None or net.startswith("1'b"):
                continue
            if self.direction(instance, pinbit) == 'OUTPUT':
                if net in self.drivers:
                    raise EcoError('%s: net %s has two drivers (%s and %s/%s)'
                                   % (self.path, net, self.drivers[net][0], instance.name, pinbit))
                self.drivers[net] = (instance.name, pinbit)
            else:
                self.loads[net].append((instance.name, pinbit))

    def inputs(self, instance):
        return sorted(pinbit for pinbit in instance.pins
                      if self.direction(instance, pinbit) == 'INPUT')

    def outputs(self, instance):
        return sorted(pinbit for pinbit in instance.pins
                      if self.direction(instance, pinbit) == 'OUTPUT')


# ENDPOINTS AND CONES

def clock_nets(netlist):
    nets = set()
    for instance in netlist.instances.values():
        if instance.kind in ('register', 'gate') and instance.pins.get('CLK'):
            nets.add(instance.pins['CLK'])
    return nets


def endpoints(netlist):
    clocks = clock_nets(netlist)
    found = {}
    for instance in netlist.instances.values():
        if instance.kind == 'register':
            if 'D' not in instance.pins:
                raise EcoError('%s: register %s has no D pin' % (netlist.path, instance.name))
            found[instance.name + '/D'] = (instance.name, 'D')
        elif instance.kind == 'gate':
            found[instance.name + '/ENA'] = (instance.name, 'ENA')
        elif instance.kind == 'macro':
            for pinbit in netlist.inputs(instance):
                if instance.pins[pinbit] not in clocks:
                    found['%s/%s' % (instance.name, pinbit)] = (instance.name, pinbit)
    for name in netlist.port_order:
        if netlist.ports[name][0] == 'output':
            for bit in netlist.port_bits(name):
                found[bit] = ('port', bit)
    return found


def endpoint_net(netlist, place):
    owner, pinbit = place
    if owner == 'port':
        return pinbit
    return netlist.instances[owner].pins.get(pinbit)


# Random words given to the leaves of both synthesized netlists: a cone whose structure changed is
# kept from the base when its words agree. The final equivalence check is what proves the result.
WIDTH = 2048
MASK = (1 << WIDTH) - 1


class Cones:
    """Canonical form of every cone in a synthesized netlist, back to its leaves."""

    def __init__(self, netlist, table, new_registers, functions, constants=None):
        self.netlist = netlist
        self.table = table
        self.new_registers = new_registers
        self.functions = functions
        self.constants = constants or {}
        self.form = {}
        self.reaches_new = {}
        self.value = {}

    def leaf_value(self, shape, net):
        if shape[0] == 'const':
            return MASK if shape[1] == "1'b1" else 0
        if shape[0] == 'port' and shape[1] in self.constants:
            return MASK if self.constants[shape[1]] else 0
        if shape[0] == 'tie' and self.functions is not None:
            owner, pinbit = self.netlist.drivers[net]
            return self.cell_value(self.netlist.instances[owner], pinbit)
        return int.from_bytes(hashlib.shake_256(repr(shape).encode()).digest(WIDTH // 8), 'big')

    def cell_value(self, instance, pinbit):
        if self.functions is None:
            return 0
        view = self.functions.get(instance.cell)
        if view is None or pinbit not in view:
            raise EcoError('%s: no function for pin %s of %s' % (self.netlist.path, pinbit, instance.cell))
        inputs = {}
        for pin in self.netlist.inputs(instance):
            net = instance.pins[pin]
            inputs[pin] = self.value[net] if net is not None else 0
        return view[pinbit][1](inputs, MASK)

    def leaf(self, net):
        if net is None:
            return ('open',), False
        if net.startswith("1'b"):
            return ('const', net), False
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return ('undriven',), False
        owner, pinbit = driver
        if owner == 'port':
            return ('port', pinbit), False
        instance = self.netlist.instances[owner]
        if instance.kind == 'register':
            return ('register', owner, pinbit), owner in self.new_registers
        if instance.kind in ('macro', 'gate'):
            return (instance.kind, owner, pinbit), False
        if instance.kind == 'tie':
            return ('tie', function_of(instance.cell), pinbit), False
        return None, False

    def of(self, root):
        if root in self.form:
            return self.form[root]
        stack = [root]
        busy = set()
        while stack:
            net = stack[-1]
            if net in self.form:
                stack.pop()
                continue
            shape, new = self.leaf(net)
            if shape is not None:
                self.form[net] = self.table.setdefault(shape, len(self.table))
                self.reaches_new[net] = new
                self.value[net] = self.leaf_value(shape, net)
                stack.pop()
                continue
            owner, pinbit = self.netlist.drivers[net]
            instance = self.netlist.instances[owner]
            pending = [instance.pins[pin] for pin in self.netlist.inputs(instance)
                       if instance.pins[pin] is not None and instance.pins[pin] not in self.form]
            if pending:
                if net in busy:
                    raise EcoError('%s: combinational loop through net %s' % (self.netlist.path, net))
                busy.add(net)
                stack.extend(pending)
                continue
            parts = []
            new = False
            for pin in self.netlist.inputs(instance):
                source = instance.pins[pin]
                if source is None:
                    parts.append((pin, -1))
                else:
                    parts.append((pin, self.form[source]))
                    new = new or self.reaches_new[source]
            shape = ('cell', function_of(instance.cell), pinbit, tuple(parts))
            self.form[net] = self.table.setdefault(shape, len(self.table))
            self.reaches_new[net] = new
            self.value[net] = self.cell_value(instance, pinbit)
            busy.discard(net)
            stack.pop()
        return self.form[root]


# ECO BUILD

class Eco:
    def __init__(self, final, new, prefix, functions):
        self.functions = functions
        self.final = final
        self.new = new
        self.prefix = prefix
        self.mapped = {}
        self.copies = {}
        self.added_instances = []
        self.added_nets = []
        self.count = 0
        self.base = None
        self.new_values = {}
        self.inverter = None
        self.blocked = set()
        self.joins = []
        self.inverted = {}

    def join(self, net):
        """A routed net with the random words of a net of the new synthesis, or of its complement."""
        if self.base is None or net in self.blocked:
            return None
        value = self.new_values.get(net)
        if value is None or value in (0, MASK):
            return None
        found = self.base.best.get(value)
        if found is not None:
            self.joins.append((net, found[1], 'same'))
            return found[1]
        found = self.base.best.get(MASK ^ value)
        if found is None:
            return None
        source = found[1]
        if source not in self.inverted:
            flip = self.add_instance(self.inverter, self.fresh(''))
            pin = self.final.inputs(flip)[0]
            flip.pins[pin] = source
            self.final.loads[source].append((flip.name, pin))
            self.inverted[source] = self.output_net(flip, self.final.outputs(flip)[0])
        self.joins.append((net, source, 'complement'))
        return self.inverted[source]

    def fresh(self, kind):
        while True:
            self.count += 1
            name = '%s%s%d' % (self.prefix, kind, self.count)
            if name not in self.final.instances and name not in self.final.declared \
                    and name not in self.final.ports:
                return name

    def new_net(self):
        name = self.fresh('n')
        self.added_nets.append(name)
        self.final.declared.add(name)
        return name

    def add_instance(self, cell, name):
        view = self.final.cells[cell]
        instance = Instance(cell, name, kind_of(cell, view))
        pins = sorted(view['pins'])
        for pin in pins:
            if view['pins'][pin] in ('INPUT', 'OUTPUT'):
                instance.pins[pin] = None
        buses = view['buses']
        seen = set()
        for pin in pins:
            if view['pins'][pin] not in ('INPUT', 'OUTPUT'):
                continue
            match = re.fullmatch(r'(.+)\[\d+\]', pin)
            if match and match.group(1) in buses:
                if match.group(1) not in seen:
                    seen.add(match.group(1))
                    instance.order.append((match.group(1), ['%s[%d]' % (match.group(1), index)
                                                            for index in buses[match.group(1)]]))
            else:
                instance.order.append((pin, [pin]))
        self.final.instances[name] = instance
        self.added_instances.append(name)
        return instance

    def output_net(self, instance, pinbit):
        net = instance.pins.get(pinbit)
        if net is None:
            net = self.new_net()
            instance.pins[pinbit] = net
            self.final.drivers[net] = (instance.name, pinbit)
        return net

    def port_source(self, bit):
        loads = self.final.loads.get(bit, [])
        if not loads:
            return bit
        buffers = [self.final.instances[owner] for owner, pin in loads if owner != 'port'
                   and polarity(self.final.instances[owner].cell, self.functions) == 'buffer']
        # A port can feed a feedthrough buffer beside its port buffer, which the router names inputN.
        named = [buffer for buffer in buffers if re.fullmatch(r'input\d+', buffer.name)]
        if len(buffers) > 1 and len(named) == 1:
            buffers = named
        if len(buffers) != 1:
            raise EcoError('input port %s drives %d loads in %s and no single port buffer'
                           % (bit, len(loads), self.final.path))
        return self.output_net(buffers[0], self.final.outputs(buffers[0])[0])

    def map_leaf(self, net):
        if net.startswith("1'b"):
            return net
        driver = self.new.drivers.get(net)
        if driver is None:
            raise EcoError('net %s has no driver in %s' % (net, self.new.path))
        owner, pinbit = driver
        if owner == 'port':
            return self.port_source(pinbit)
        source = self.new.instances[owner]
        if source.kind in ('register', 'macro', 'gate'):
            target = self.final.instances.get(owner)
            if target is None:
                raise EcoError('%s %s of %s is not in %s' % (source.kind, owner, self.new.path,
                                                          self.final.path))
            if target.kind != source.kind:
                raise EcoError('%s is a %s in %s but a %s in %s' % (owner, source.kind, self.new.path,
                                                                  target.kind, self.final.path))
            if self.final.cells[target.cell]['pins'].get(pinbit) != 'OUTPUT':
                raise EcoError('%s (%s) in %s has no output pin %s'
                               % (owner, target.cell, self.final.path, pinbit))
            return self.output_net(target, pinbit)
        return None

    def copy(self, root):
        if root in self.mapped:
            return self.mapped[root]
        stack = [root]
        while stack:
            net = stack[-1]
            if net in self.mapped:
                stack.pop()
                continue
            target = self.map_leaf(net)
            if target is None:
                target = self.join(net)
            if target is not None:
                self.mapped[net] = target
                stack.pop()
                continue
            owner, pinbit = self.new.drivers[net]
            source = self.new.instances[owner]
            if source.kind == 'tie':
                copy = self.copies.get(owner) or self.add_instance(source.cell, self.fresh(''))
                self.copies[owner] = copy
                self.mapped[net] = self.output_net(copy, pinbit)
                stack.pop()
                continue
            pending = [source.pins[pin] for pin in self.new.inputs(source)
                       if source.pins[pin] is not None and source.pins[pin] not in self.mapped]
            if pending:
                stack.extend(pending)
                continue
            copy = self.copies.get(owner)
            if copy is None:
                copy = self.add_instance(source.cell, self.fresh(''))
                self.copies[owner] = copy
                for pin in self.new.inputs(source):
                    if source.pins[pin] is not None:
                        copy.pins[pin] = self.mapped[source.pins[pin]]
                        if not copy.pins[pin].startswith("1'b"):
                            self.final.loads[copy.pins[pin]].append((copy.name, pin))
            self.mapped[net] = self.output_net(copy, pinbit)
            stack.pop()
        return self.mapped[root]


def final_place(final, key, place, functions):
    """The pin of the routed netlist that an endpoint drives, and whether it takes the complement."""
    owner, pinbit = place
    if owner != 'port':
        instance = final.instances.get(owner)
        if instance is None:
            raise EcoError('endpoint %s: %s is not in %s' % (key, owner, final.path))
        if pinbit not in final.cells[instance.cell]['pins']:
            raise EcoError('endpoint %s: %s (%s) has no pin %s' % (key, owner, instance.cell, pinbit))
        return owner, pinbit, None
    driver = final.drivers.get(pinbit)
    if driver is None or driver[0] == 'port':
        raise EcoError('output port %s has no driving cell in %s' % (pinbit, final.path))
    buffer = final.instances[driver[0]]
    kind = polarity(buffer.cell, functions)
    if kind is None:
        raise EcoError('output port %s is driven by %s (%s), not a port buffer'
                       % (pinbit, buffer.name, buffer.cell))
    return buffer.name, final.inputs(buffer)[0], buffer.cell if kind == 'inverter' else None


def reconnect(final, owner, pinbit, net):
    instance = final.instances[owner]
    old = instance.pins.get(pinbit)
    if old == net:
        return None
    if old is not None and not old.startswith("1'b"):
        final.loads[old].remove((owner, pinbit))
    instance.pins[pinbit] = net
    if not net.startswith("1'b"):
        final.loads[net].append((owner, pinbit))
    return old


def protected(instance):
    if instance.kind != 'logic':
        return True
    return instance.name.startswith(('clkbuf', 'clkload', 'clknet'))


def sweep(final, touched):
    removed = []
    work = list(touched)
    while work:
        net = work.pop()
        if net is None or net.startswith("1'b") or final.loads.get(net):
            continue
        driver = final.drivers.get(net)
        if driver is None or driver[0] == 'port':
            continue
        instance = final.instances.get(driver[0])
        if instance is None or protected(instance):
            continue
        if any(final.loads.get(instance.pins[pin]) for pin in final.outputs(instance)
               if instance.pins[pin] is not None):
            continue
        if any(instance.pins[pin] in final.ports for pin in final.outputs(instance)):
            continue
        for pin in final.outputs(instance):
            if instance.pins[pin] is not None:
                del final.drivers[instance.pins[pin]]
        for pin in final.inputs(instance):
            source = instance.pins[pin]
            if source is not None and not source.startswith("1'b"):
                final.loads[source].remove((instance.name, pin))
                work.append(source)
        del final.instances[instance.name]
        removed.append(instance)
    return removed


# BASE NETS TO JOIN

def clock_network(final, functions):
    """Nets of the routed netlist that carry a clock, back through the tree and the clock gates."""
    work = []
    for instance in final.instances.values():
        if instance.kind in ('register', 'gate'):
            work.append(instance.pins.get('CLK'))
        elif instance.kind == 'macro':
            work += [net for pinbit, net in instance.pins.items() if 'clk' in pinbit.lower()]
    nets = set()
    while work:
        net = work.pop()
        if net is None or net.startswith("1'b") or net in nets:
            continue
        nets.add(net)
        driver = final.drivers.get(net)
        if driver is None or driver[0] == 'port':
            continue
        instance = final.instances[driver[0]]
        if instance.kind == 'gate':
            work.append(instance.pins.get('CLK'))
        elif instance.kind == 'logic' and polarity(instance.cell, functions) is not None:
            work += [instance.pins[pin] for pin in final.inputs(instance)]
    return nets


def doomed_nets(final, pins):
    """Nets that the sweep removes once the given pins are cut from their present nets."""
    remaining = {}

    def drop(net):
        remaining[net] = remaining.get(net, len(final.loads.get(net, []))) - 1
        work.append(net)

    work = []
    for owner, pinbit in pins:
        net = final.instances[owner].pins.get(pinbit)
        if net is not None and not net.startswith("1'b"):
            drop(net)
    doomed = set()
    while work:
        net = work.pop()
        if net in doomed or remaining[net] > 0:
            continue
        driver = final.drivers.get(net)
        if driver is None or driver[0] == 'port':
            continue
        instance = final.instances[driver[0]]
        if protected(instance):
            continue
        outputs = [instance.pins[pin] for pin in final.outputs(instance) if instance.pins[pin] is not None]
        if any(remaining.get(other, len(final.loads.get(other, []))) > 0 or other in final.ports
               for other in outputs):
            continue
        doomed.update(outputs)
        for pin in final.inputs(instance):
            source = instance.pins[pin]
            if source is not None and not source.startswith("1'b"):
                drop(source)
    return doomed


def fanout_nets(final, owners):
    """Nets that a changed cell of the routed netlist reaches without passing a register."""
    work = [final.instances[owner].pins[pin] for owner in owners
            for pin in final.outputs(final.instances[owner])]
    nets = set()
    while work:
        net = work.pop()
        if net is None or net in nets:
            continue
        nets.add(net)
        for owner, pin in final.loads.get(net, []):
            if owner != 'port' and final.instances[owner].kind == 'logic':
                instance = final.instances[owner]
                work += [instance.pins[other] for other in final.outputs(instance)]
    return nets


class BaseNets:
    """Random words of every net of the routed netlist, and the net to join for each word."""

    def __init__(self, final, functions, constants, excluded, doomed):
        self.final = final
        self.cones = Cones(final, {}, set(), functions, constants)
        clocks = clock_network(final, functions)
        self.best = {}
        for net, (owner, pinbit) in final.drivers.items():
            if owner == 'port' or net in final.ports or net in excluded:
                continue
            instance = final.instances[owner]
            if instance.kind == 'physical':
                continue
            value = self.value(net)
            if value in (0, MASK):
                continue
            # Clock-tree cells and the old cones that the sweep takes out come last, and a gate's
            # own net is taken before the repair buffers that copy it.
            clock = net in clocks or instance.kind == 'gate' or protected(instance) and instance.kind == 'logic'
            rank = (clock, net in doomed, polarity(instance.cell, functions) == 'buffer',
                    len(final.loads.get(net, [])), net)
            if value not in self.best or rank < self.best[value][0]:
                self.best[value] = (rank, net)

    def value(self, net):
        self.cones.of(net)
        return self.cones.value[net]


# OUTPUT

def written(net):
    if net is None:
        return ''
    return net + ' ' if net.startswith('\\') else net


def write_instance(out, instance):
    parts = []
    for pin, pinbits in instance.order:
        bits = [instance.pins.get(pinbit) for pinbit in pinbits]
        if all(bit is None for bit in bits):
            parts.append('.%s()' % pin)
        elif len(bits) == 1:
            parts.append('.%s(%s)' % (pin, written(bits[0])))
        else:
            if any(bit is None for bit in bits):
                raise EcoError('bus pin %s of %s is partly open' % (pin, instance.name))
            parts.append('.%s({%s})' % (pin, ',\n    '.join(written(bit) for bit in bits)))
    out.write(' %s %s (%s);\n' % (instance.cell, written(instance.name), ',\n    '.join(parts)))


def write_netlist(path, final):
    with open(path, 'w') as out:
        out.write('module %s (%s);\n' % (final.module, ',\n    '.join(final.port_order)))
        for name in final.port_order:
            direction, width = final.ports[name]
            span = ' [%d:%d]' % width if width else ''
            out.write(' %s%s %s;\n' % (direction, span, written(name)))
        out.write('\n')
        for net in final.wires:
            out.write(' wire %s;\n' % written(net))
        out.write('\n')
        for instance in final.instances.values():
            write_instance(out, instance)
        out.write('endmodule\n')


# MAIN

def patterns_of(path):
    if path is None:
        return []
    lines = [line.split('#')[0].strip() for line in open(path)]
    return [line for line in lines if line]


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def run(options):
    started = time.time()
    cells = read_lefs(lef_files(options.lef_list))
    final = Netlist(options.base, cells)
    old = Netlist(options.base_synth, cells)
    new = Netlist(options.new_synth, cells)
    patterns = patterns_of(options.registers)
    functions = None
    if not options.structural:
        libraries = liberty_files(options.liberty_list or options.lef_list)
        if options.liberty_list and not options.liberty_list.endswith('.tcl'):
            libraries = [line.strip() for line in open(options.liberty_list) if line.strip()]
        if not libraries:
            raise EcoError('no Liberty files for the function check (give --liberty-list or --structural)')
        used = {instance.cell for netlist in (final, old, new) for instance in netlist.instances.values()}
        functions = read_liberty(libraries, used)
    for netlist in (old, new):
        if netlist.module != final.module:
            raise EcoError('%s holds module %s, %s holds %s' % (netlist.path, netlist.module,
                                                               final.path, final.module))
        if netlist.ports != final.ports:
            raise EcoError('ports of %s differ from %s' % (netlist.path, final.path))

    # Registers
    def registers(netlist):
        return {name for name, instance in netlist.instances.items() if instance.kind == 'register'}
    final_registers, new_registers = registers(final), registers(new)
    added = sorted(new_registers - final_registers)
    dropped = sorted(final_registers - new_registers)
    unlisted = [name for name in dropped if not matches(name, patterns)]
    if unlisted:
        raise EcoError('%d registers of %s are missing from %s and not listed, such as %s'
                       % (len(unlisted), final.path, new.path, ', '.join(unlisted[:5])))
    for name in added:
        if name in final.instances:
            raise EcoError('new register %s is a %s in %s' % (name, final.instances[name].kind,
                                                              final.path))
    gates_new = {name for name, instance in new.instances.items() if instance.kind in ('gate', 'macro')}
    for name in sorted(gates_new):
        if name not in final.instances or final.instances[name].kind != new.instances[name].kind:
            raise EcoError('%s %s of %s has no match in %s' % (new.instances[name].kind, name,
                                                              new.path, final.path))

    # Flagged endpoints
    table = {}
    constants = {}
    for setting in options.constant or ['scan_en=0']:
        port, _, value = setting.partition('=')
        if port not in final.drivers or final.drivers[port] != ('port', port) or value not in ('0', '1'):
            raise EcoError('--constant %s: not an input port of %s set to 0 or 1' % (setting, final.path))
        constants[port] = int(value)
    old_cones = Cones(old, table, set(), functions, constants)
    new_cones = Cones(new, table, set(added), functions, constants)
    old_points, new_points = endpoints(old), endpoints(new)
    rules = collections.OrderedDict((rule, []) for rule in
                                    ('new register', 'reaches new register', 'listed', 'cone differs'))
    same_function = []
    flagged = {}
    for key in sorted(new_points):
        place = new_points[key]
        net = endpoint_net(new, place)
        reasons = []
        if place[0] in added:
            reasons.append('new register')
        if net is not None:
            form = new_cones.of(net)
            if new_cones.reaches_new[net]:
                reasons.append('reaches new register')
        else:
            form = -1
        owner = place[1] if place[0] == 'port' else place[0]
        if matches(key, patterns) or matches(owner, patterns):
            reasons.append('listed')
        if key in old_points:
            old_net = endpoint_net(old, old_points[key])
            old_form = old_cones.of(old_net) if old_net is not None else -1
            if old_form != form:
                if functions is not None and new_cones.value[net] == old_cones.value[old_net]:
                    same_function.append(key)
                else:
                    reasons.append('cone differs')
        elif place[0] not in added:
            reasons.append('cone differs')
        for reason in reasons:
            rules[reason].append(key)
        if reasons:
            flagged[key] = reasons

    # New registers and their clocks
    eco = Eco(final, new, options.prefix, functions)
    siblings = {}
    clock_users = collections.defaultdict(list)
    for name in sorted(new_registers):
        clock_users[new.instances[name].pins.get('CLK')].append(name)
    for name in added:
        source = new.instances[name]
        clock = source.pins.get('CLK')
        candidates = [other for other in clock_users.get(clock, []) if other in final_registers]
        if clock is None or not candidates:
            raise EcoError('new register %s: no register of %s on its clock net %s'
                           % (name, final.path, clock))
        sibling = max(candidates, key=lambda other: (len(os.path.commonprefix([name, other])), other))
        siblings[name] = sibling
        target = eco.add_instance(source.cell, name)
        for pinbit in new.inputs(source):
            if pinbit not in ('CLK', 'D'):
                raise EcoError('new register %s: pin %s is not handled' % (name, pinbit))
        reconnect(final, name, 'CLK', final.instances[sibling].pins['CLK'])
        eco.copies[name] = target

    # Cone copies
    touched = []
    places = {}
    for key in sorted(flagged):
        places[key] = final_place(final, key, new_points[key], functions)

    # Base nets to join
    # The endpoint's own routed net is kept out of its root when the root gives the same words,
    # to avoid undoing a change that random words cannot tell apart (a listed endpoint).
    if functions is not None and not options.whole_cones:
        view = cells.get(options.inverter)
        if view is None or polarity(options.inverter, functions) != 'inverter':
            raise EcoError('--inverter %s is not an inverter of the libraries' % options.inverter)
        pins = [(owner, pinbit) for owner, pinbit, inverter in places.values()]
        changed = [owner for owner, pinbit, inverter in places.values()
                   if final.instances[owner].kind == 'logic']
        eco.base = BaseNets(final, functions, constants, fanout_nets(final, changed),
                            doomed_nets(final, pins))
        eco.new_values = new_cones.value
        eco.inverter = options.inverter
        for key in sorted(flagged):
            owner, pinbit, inverter = places[key]
            own = final.instances[owner].pins.get(pinbit)
            root = endpoint_net(new, new_points[key])
            if own is None or own.startswith("1'b") or root is None:
                continue
            value = eco.base.value(own)
            if eco.new_values.get(root) == (value if inverter is None else MASK ^ value):
                eco.blocked.add(root)

    for key in sorted(flagged):
        net = endpoint_net(new, new_points[key])
        if net is None:
            raise EcoError('endpoint %s is open in %s' % (key, new.path))
        target = eco.copy(net)
        owner, pinbit, inverter = places[key]
        if inverter is not None:
            # The port cell of the base inverts, so the new cone feeds it through an inverter of the same type.
            flip = eco.add_instance(inverter, eco.fresh(''))
            flip.pins[final.inputs(flip)[0]] = target
            final.loads[target].append((flip.name, final.inputs(flip)[0]))
            target = eco.output_net(flip, final.outputs(flip)[0])
        touched.append(reconnect(final, owner, pinbit, target))

    # Sweep
    removed = sweep(final, touched)
    suspects = set(touched)
    for instance in removed:
        suspects.update(instance.pins.values())
    final.swept_nets = {net for net in suspects if net is not None and net in final.declared
                        and not final.loads.get(net) and net not in final.drivers}
    final.wires = [net for net in final.wires if net not in final.swept_nets] + eco.added_nets

    # Output
    write_netlist(options.out, final)
    elapsed = time.time() - started
    write_report(options, final, eco, rules, same_function, flagged, siblings, dropped, removed, elapsed)
    print('eco_netlist: %d endpoints changed, %d cells added, %d joins to base nets, %d cells removed, %.1f s'
          % (len(flagged), len(eco.added_instances), len(eco.joins), len(removed), elapsed))


def write_report(options, final, eco, rules, same_function, flagged, siblings, dropped, removed, elapsed):
    with open(options.report, 'w') as out:
        out.write('ECO netlist of %s\n\n' % final.module)
        out.write('base %s\nbase synthesis %s\nnew synthesis %s\nrun time %.1f s\n\n'
                  % (options.base, options.base_synth, options.new_synth, elapsed))
        out.write('ENDPOINTS BY RULE\n')
        for rule, keys in rules.items():
            out.write('  %-22s %d\n' % (rule, len(keys)))
        out.write('  %-22s %d\n\n' % ('changed in all', len(flagged)))
        if same_function:
            out.write('%d further endpoints have a cone of another structure that gives the same %d random\n'
                      'words as the base, and keep the base cone.\n\n' % (len(same_function), WIDTH))
        out.write('CHANGED ENDPOINTS\n')
        for key in sorted(flagged):
            out.write('  %s  (%s)\n' % (key, ', '.join(flagged[key])))
        out.write('\nNEW REGISTERS\n')
        for name in sorted(siblings):
            out.write('  %s  clock of %s\n' % (name, siblings[name]))
        if dropped:
            out.write('\nREGISTERS GONE FROM THE NEW SYNTHESIS, KEPT AS LISTED\n')
            for name in dropped:
                out.write('  %s\n' % name)
        added = collections.Counter(final.instances[name].cell for name in eco.added_instances)
        out.write('\nCELLS ADDED (%d)\n' % sum(added.values()))
        for cell in sorted(added):
            out.write('  %-28s %d\n' % (cell, added[cell]))
        out.write('\nCELLS REMOVED (%d)\n' % len(removed))
        for instance in sorted(removed, key=lambda instance: instance.name):
            out.write('  %s  %s\n' % (instance.name, instance.cell))
        out.write('\nNETS ADDED %d, REMOVED %d\n' % (len(eco.added_nets), len(final.swept_nets)))
        if eco.base is None:
            out.write('\nWhole cones copied, no joins to base nets.\n')
            return
        out.write('\nJOINS TO BASE NETS (%d)\n' % len(eco.joins))
        for net, source, kind in eco.joins:
            owner = final.drivers[source][0]
            cell = final.instances[owner].cell if owner in final.instances else 'port'
            out.write('  %s -> %s%s  (%s %s)\n' % (net, source, ' inverted' if kind == 'complement' else '',
                                                   cell, owner))


def main():
    parser = argparse.ArgumentParser(description='Build an ECO netlist from a routed base netlist.')
    parser.add_argument('--base', required=True)
    parser.add_argument('--base-synth', required=True)
    parser.add_argument('--new-synth', required=True)
    parser.add_argument('--lef-list', required=True)
    parser.add_argument('--registers')
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--liberty-list')
    parser.add_argument('--structural', action='store_true')
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--constant', action='append', metavar='PORT=VALUE')
    parser.add_argument('--inverter', default='INVx1_ASAP7_75t_R')
    parser.add_argument('--whole-cones', action='store_true')
    options = parser.parse_args()
    try:
        run(options)
    except (EcoError, OSError) as error:
        sys.stderr.write('eco_netlist: error: %s\n' % error)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
