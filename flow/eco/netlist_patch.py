#!/usr/bin/env python3
# Registers are paired by name. Functions are compared by simulation on
# shared random and SAT-guided inputs, and every patch point is proved by SAT,
# but copied cones still rest on the equivalence check that follows.

import argparse
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

RANDOM_WIDTH = 4096
GUIDED_WIDTH = 4096
WIDTH = RANDOM_WIDTH + GUIDED_WIDTH
RICH = 8
ALL = (1 << WIDTH) - 1


# liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                next_open = text.find('{', index)
                next_close = text.find('}', index)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    index = next_open + 1
                else:
                    depth -= 1
                    index = next_close + 1
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', body):
                rest = body[pin.end():pin.end() + 3000]
                direction = re.search(r'direction\s*:\s*"?(\w+)', rest)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', rest.split('pin (')[0].split('pin(')[0])
                pins[pin.group(2)] = (direction.group(1) if direction else 'input',
                                      function.group(1) if function else None)
            sequential = bool(re.search(r'\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(', body))
            cells[name] = {'pins': pins, 'sequential': sequential}
    return cells


class Expression:
    """A liberty function, evaluated on bit-parallel integers."""

    def __init__(self, text):
        self.tokens = re.findall(r'[A-Za-z_][\w\[\]]*|[01]|[!()*&+|^\']', text)
        self.position = 0
        self.tree = self.parse_or()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ('+', '|'):
            self.take()
            node = ('or', node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == '^':
            self.take()
            node = ('xor', node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_not()
        while self.peek() in ('*', '&') or (self.peek() not in (None, ')', '+', '|', '^')):
            if self.peek() in ('*', '&'):
                self.take()
            node = ('and', node, self.parse_not())
        return node

    def parse_not(self):
        if self.peek() == '!':
            self.take()
            node = ('not', self.parse_not())
        else:
            node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ('not', node)
        return node

    def parse_atom(self):
        token = self.take()
        if token == '(':
            node = self.parse_or()
            self.take()
            return node
        if token in ('0', '1'):
            return ('const', int(token))
        return ('pin', token)

    def inputs(self):
        # sorted, so that every walk of the netlist repeats exactly
        if not hasattr(self, 'pins'):
            self.pins = sorted(self.pins_of(self.tree))
        return self.pins

    def pins_of(self, node):
        if node[0] == 'pin':
            return {node[1]}
        if node[0] == 'const':
            return set()
        return set().union(*(self.pins_of(child) for child in node[1:]))

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == 'pin':
            return values[node[1]]
        if kind == 'const':
            return ALL if node[1] else 0
        if kind == 'not':
            return ALL ^ self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == 'and':
            return left & right
        if kind == 'or':
            return left | right
        return left ^ right


# structural verilog

def split_connections(text):
    parts = []
    depth = 0
    current = ''
    for char in text:
        if char in '({':
            depth += 1
        elif char in ')}':
            depth -= 1
        if char == ',' and depth == 0:
            parts.append(current)
            current = ''
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def net_name(text):
    # names as the database keeps them, where an escaped identifier's
    # brackets are escaped and a bus bit's are not
    text = text.strip()
    if text.startswith('\\'):
        return text[1:].strip().replace('[', '\\[').replace(']', '\\]')
    return text


def read_verilog(path, vectors_known=None):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    module = text[text.index('module'):]
    header, body = module.split(';', 1)
    ports = {}
    statements = body.split(';')
    instances = []
    for statement in statements:
        statement = statement.strip()
        if not statement or statement == 'endmodule':
            continue
        declaration = re.match(r'(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?(.+)$', statement, re.S)
        if declaration:
            kind = declaration.group(1)
            names = [net_name(name) for name in declaration.group(5).split(',')]
            if kind in ('input', 'output'):
                for name in names:
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        step = 1 if high >= low else -1
                        for bit in range(low, high + step, step) if step == 1 else range(low, high - 1, -1):
                            ports[f'{name}[{bit}]'] = kind
                    else:
                        ports[name] = kind
            continue
        if statement.startswith('assign'):
            raise SystemExit(f'netlist_patch: assign statements are not handled: {statement[:80]}')
        instance = re.match(r'([\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)\s*$', statement, re.S)
        if not instance:
            if statement.startswith('endmodule'):
                continue
            raise SystemExit(f'netlist_patch: unread statement: {statement[:120]}')
        master, name, connections = instance.group(1), net_name(instance.group(2)), instance.group(3)
        pins = {}
        for connection in split_connections(connections):
            connection = connection.strip()
            if not connection:
                continue
            pin = re.match(r'\.([\w$]+)\s*\((.*)\)\s*$', connection, re.S)
            if not pin:
                raise SystemExit(f'netlist_patch: unread connection {connection[:80]} of {name}')
            value = pin.group(2).strip()
            if not value:
                continue
            if value.startswith('{'):
                bits = [net_name(bit) for bit in split_connections(value.strip()[1:-1])]
                width = len(bits)
                for position, bit in enumerate(bits):
                    pins[f'{pin.group(1)}[{width - 1 - position}]'] = bit
            else:
                pins[pin.group(1)] = net_name(value)
        instances.append((name, master, pins))
    return ports, instances


def base_pin(pin):
    return pin.split('[')[0]


class Netlist:
    def __init__(self, path, library):
        self.ports, self.instances = read_verilog(path)
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.by_name = {}
        for name, master, pins in self.instances:
            self.by_name[name] = (master, pins)
            cell = library.get(master)
            for pin, net in pins.items():
                if net in ("1'b0", "1'b1") or net.startswith("1'b"):
                    raise SystemExit(f'netlist_patch: constant on {name}/{pin}')
                direction = 'input'
                if cell and base_pin(pin) in cell['pins']:
                    direction = cell['pins'][base_pin(pin)][0]
                elif cell and pin in cell['pins']:
                    direction = cell['pins'][pin][0]
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        # registers go by instance name without synthesis's cell suffix,
        # since buffering may have renamed the net on Q
        self.registers = {}
        self.register_of_q = {}
        for name, master, pins in self.instances:
            cell = library.get(master)
            if cell and cell['sequential'] and 'D' in pins and 'Q' in pins:
                register = name.split('$')[0]
                if register in self.registers:
                    raise SystemExit(f'netlist_patch: two registers named {register}')
                self.registers[register] = name
                self.register_of_q[pins['Q']] = register

    def leaf_key(self, net):
        if net in self.ports and self.ports[net] == 'input':
            return 'P:' + net
        if net not in self.driver:
            return 'U:' + net
        name, pin = self.driver[net]
        master, pins = self.by_name[name]
        cell = self.library.get(master)
        function = cell['pins'].get(base_pin(pin), (None, None))[1] if cell else None
        if cell is None or cell['sequential'] or function is None:
            if net in self.register_of_q:
                return 'R:' + self.register_of_q[net]
            return f'S:{name}/{pin}'
        return None

    def simulate(self, leaves):
        values = {}
        order = []
        stack = []
        for net in list(self.driver) + list(self.loads):
            if net in values:
                continue
            stack.append((net, False))
            while stack:
                current, expanded = stack.pop()
                if current in values:
                    continue
                key = self.leaf_key(current)
                if key is not None:
                    values[current] = leaves(key)
                    continue
                name, pin = self.driver[current]
                master, pins = self.by_name[name]
                expression = self.expression(master, pin)
                inputs = [pins[input_pin] for input_pin in expression.inputs()]
                if expanded:
                    values[current] = expression.evaluate({input_pin: values[pins[input_pin]]
                                                           for input_pin in expression.inputs()})
                    order.append(current)
                    continue
                stack.append((current, True))
                for input_net in inputs:
                    if input_net not in values:
                        stack.append((input_net, False))
        self.values = values
        return values

    def expression(self, master, pin):
        cache = self.library[master].setdefault('expressions', {})
        if pin not in cache:
            function = self.library[master]['pins'][pin][1]
            if function is None:
                raise SystemExit(f'netlist_patch: no function for {master}/{pin}')
            cache[pin] = Expression(function)
        return cache[pin]

    def support(self, net, memo):
        """Leaf keys that a net's cone reads, structurally."""
        if net in memo:
            return memo[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            key = self.leaf_key(current)
            if key is not None:
                memo[current] = frozenset([key])
                continue
            name, pin = self.driver[current]
            master, pins = self.by_name[name]
            inputs = [pins[input_pin] for input_pin in self.expression(master, pin).inputs()]
            if expanded:
                memo[current] = frozenset().union(*(memo[input_net] for input_net in inputs))
                continue
            stack.append((current, True))
            for input_net in inputs:
                if input_net not in memo:
                    stack.append((input_net, False))
        return memo[net]


def biased_word(generator, probability_class):
    words = [generator.getrandbits(512) for _ in range(4)]
    if probability_class == 0:
        return words[0]
    if probability_class == 1:
        return words[0] & words[1]
    if probability_class == 2:
        return words[0] | words[1]
    if probability_class == 3:
        return words[0] & words[1] & words[2] & words[3]
    if probability_class == 4:
        return words[0] | words[1] | words[2] | words[3]
    if probability_class == 5:
        return 0
    if probability_class == 6:
        return (1 << 512) - 1
    return words[0] & words[1] & words[2]


def leaf_values(seed, guided=()):
    cache = {}
    copies = max(1, GUIDED_WIDTH // max(1, len(guided))) if guided else 0

    def value(key):
        if key not in cache:
            generator = random.Random(f'{seed}:guided:{key}')
            upper = generator.getrandbits(GUIDED_WIDTH)
            for index, model in enumerate(guided):
                if key in model:
                    for copy in range(copies):
                        position = index * copies + copy
                        if position < GUIDED_WIDTH:
                            upper = (upper & ~(1 << position)) | (model[key] << position)
            cache[key] = random_value(key) | (upper << RANDOM_WIDTH)
        return cache[key]

    random_cache = {}

    def random_value(key):
        cache = random_cache
        if key not in cache:
            generator = random.Random(f'{seed}:{key}')
            word = 0
            for chunk in range(RANDOM_WIDTH // 512):
                # chunks differ in bias, and rare values come from low or high biases
                classes = [0, 0, 1, 2, 3, 4, 7, generator.choice([5, 6, 0])]
                word |= biased_word(generator, classes[chunk % len(classes)]) << (512 * chunk)
            cache[key] = word
        return cache[key]

    return value


class Cnf:
    """Clauses of netlist cones whose leaves are shared by key."""

    def __init__(self):
        self.clauses = []
        self.count = 0
        self.leaf_vars = {}
        self.true = self.fresh()
        self.clauses.append([self.true])

    def fresh(self):
        self.count += 1
        return self.count

    def leaf(self, key):
        if key not in self.leaf_vars:
            self.leaf_vars[key] = self.fresh()
        return self.leaf_vars[key]

    def gate(self, kind, left, right):
        out = self.fresh()
        if kind == 'and':
            self.clauses.extend([[-out, left], [-out, right], [out, -left, -right]])
        elif kind == 'or':
            self.clauses.extend([[out, -left], [out, -right], [-out, left, right]])
        else:
            self.clauses.extend([[-out, left, right], [-out, -left, -right], [out, -left, right], [out, left, -right]])
        return out

    def node(self, node, inputs):
        kind = node[0]
        if kind == 'pin':
            return inputs[node[1]]
        if kind == 'const':
            return self.true if node[1] else -self.true
        if kind == 'not':
            return -self.node(node[1], inputs)
        return self.gate(kind, self.node(node[1], inputs), self.node(node[2], inputs))

    def net(self, netlist, net, memo, override=None):
        override = override or {}
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            if current in override:
                memo[current] = override[current]
                continue
            key = netlist.leaf_key(current)
            if key is not None:
                memo[current] = self.leaf(key)
                continue
            name, pin = netlist.driver[current]
            master, pins = netlist.by_name[name]
            expression = netlist.expression(master, pin)
            if expanded:
                memo[current] = self.node(expression.tree, {input_pin: memo[pins[input_pin]]
                                                            for input_pin in expression.inputs()})
                continue
            stack.append((current, True))
            for input_pin in expression.inputs():
                if pins[input_pin] not in memo:
                    stack.append((pins[input_pin], False))
        return memo[net]

    def solve(self, assumptions):
        from pysat.solvers import Cadical153
        solver = Cadical153(bootstrap_with=self.clauses)
        result = solver.solve(assumptions=assumptions)
        model = set(literal for literal in solver.get_model() if literal > 0) if result else None
        solver.delete()
        return model


class Justifier:
    """Leaf values that make a rarely seen net take its other value, by SAT."""

    def model(self, netlist, net, want):
        cnf = Cnf()
        literal = cnf.net(netlist, net, {})
        model = cnf.solve([literal if want else -literal])
        if model is None:
            return None
        return {key: int(var in model) for key, var in cnf.leaf_vars.items()}


def proves_patch(old, new, x, key, op, old_d, new_d):
    """True when the old cone with x gated by the new register equals the new cone."""
    cnf = Cnf()
    x_literal = cnf.net(old, x, {})
    h_literal = cnf.leaf(key)
    if op == 'and_not':
        patched = cnf.gate('and', x_literal, -h_literal)
    elif op == 'or':
        patched = cnf.gate('or', x_literal, h_literal)
    elif op == 'and':
        patched = cnf.gate('and', x_literal, h_literal)
    else:
        patched = cnf.gate('or', x_literal, -h_literal)
    old_literal = cnf.net(old, old_d, {}, {x: patched})
    new_literal = cnf.net(new, new_d, {})
    differ = cnf.gate('xor', old_literal, new_literal)
    return cnf.solve([differ]) is None


def rare_nets(netlist, values, roots, limit):
    """Nets in the cones of the roots that simulation never toggled."""
    found = []
    seen = set()
    stack = list(roots)
    while stack and len(found) < limit:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if netlist.leaf_key(net) is not None:
            continue
        value = values[net] & ((1 << RANDOM_WIDTH) - 1)
        if value in (0, (1 << RANDOM_WIDTH) - 1):
            found.append((net, 0 if value else 1))
        name, pin = netlist.driver[net]
        master, pins = netlist.by_name[name]
        if master.startswith('sg13g2_tie'):
            continue
        for input_pin in netlist.expression(master, pin).inputs():
            stack.append(pins[input_pin])
    return found


def read_locations(def_path):
    locations = {}
    if not def_path:
        return locations
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS'):
                in_components = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if in_components:
                match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if match:
                    locations[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    return locations


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='netlist of the routed database')
    parser.add_argument('--new', required=True, help='netlist of the new synthesis')
    parser.add_argument('--def', dest='def_path', help='routed DEF, for the places of reused nets')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--tcl', required=True, help='edits, as Tcl for the apply step')
    parser.add_argument('--report', required=True)
    parser.add_argument('--prefix', default='eco1')
    parser.add_argument('--max-fanout', type=int, default=8)
    parser.add_argument('--rich', type=int, default=RICH)
    options = parser.parse_args()
    globals()['RICH'] = options.rich

    library = read_liberty(options.liberty)
    old = Netlist(options.old, library)
    new = Netlist(options.new, library)
    locations = read_locations(options.def_path)

    report = []
    leaves = leaf_values('bsa')
    old_values = old.simulate(leaves)
    new_values = new.simulate(leaves)

    # guided patterns
    # conditions such as one cycle of an 8192-cycle window never occur in
    # random patterns, so each net of the registers' cones that random
    # simulation left constant gets patterns in which it takes its other
    # value, found by SAT
    justifier = Justifier()
    guided = []
    new_roots = [pins['D'] for name, (master, pins) in new.by_name.items()
                 if name.split('$')[0] in new.registers and 'D' in pins]
    rare = rare_nets(new, new_values, new_roots, 4000)
    old_roots = [pins['D'] for name, (master, pins) in old.by_name.items()
                 if name.split('$')[0] in old.registers and 'D' in pins]
    rare_old = rare_nets(old, old_values, old_roots, 4000)
    unreachable = 0
    for netlist, net, want in [(new, net, want) for net, want in rare] + [(old, net, want) for net, want in rare_old]:
        model = justifier.model(netlist, net, want)
        if model is None:
            unreachable += 1
        elif model not in guided:
            guided.append(model)
    report.append(f'guided patterns: {len(guided)} conditions from {len(rare)} new and {len(rare_old)} '
                  f'database nets that random patterns left constant, {unreachable} of them constant')
    leaves = leaf_values('bsa', guided[:GUIDED_WIDTH])
    old_values = old.simulate(leaves)
    new_values = new.simulate(leaves)

    new_registers = {q: name for q, name in new.registers.items() if q not in old.registers}
    lost_registers = sorted(q for q in old.registers if q not in new.registers
                            and not q.startswith('scan_lockup_'))
    new_keys = {'R:' + q for q in new_registers}

    old_support = {}
    new_support = {}
    changed = []
    for q, name in sorted(new.registers.items()):
        if q in new_registers:
            continue
        old_name = old.registers[q]
        old_d = old.by_name[old_name][1]['D']
        new_d = new.by_name[name][1]['D']
        if new_values[new_d] != old_values[old_d] or new.support(new_d, new_support) & new_keys:
            changed.append((q, old_name, name))

    # rectification
    # a register whose new next state equals its old cone with one net x
    # replaced by x gated with one new register h keeps its cone, and only
    # that net's loads in the cone move to one new gate. This is tried
    # first, since registers that share an enable then share the gate.
    gates = {'and_not': ('sg13g2_nor2b_1', 'A', 'B_N'), 'or': ('sg13g2_or2_1', 'B', 'A'),
             'and': ('sg13g2_and2_1', 'B', 'A'), 'or_not': ('sg13g2_nand2b_1', 'B', 'A_N')}

    def gated(op, x, h):
        if op == 'and_not':
            return x & (ALL ^ h)
        if op == 'or':
            return x | h
        if op == 'and':
            return x & h
        return x | (ALL ^ h)

    def old_cone(net):
        order = []
        seen = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            stack.append((current, True))
            if old.leaf_key(current) is not None:
                continue
            name, pin = old.driver[current]
            master, pins = old.by_name[name]
            for input_pin in old.expression(master, pin).inputs():
                stack.append((pins[input_pin], False))
        return order

    def resimulate(order, overrides):
        values = {}
        for net in order:
            if net in overrides:
                values[net] = overrides[net]
                continue
            if old.leaf_key(net) is not None:
                values[net] = old_values[net]
                continue
            name, pin = old.driver[net]
            master, pins = old.by_name[name]
            expression = old.expression(master, pin)
            values[net] = expression.evaluate({input_pin: values.get(pins[input_pin], old_values[pins[input_pin]])
                                               for input_pin in expression.inputs()})
        return values

    fanout_memo = {}

    def reached_registers(instance):
        # registers whose next state an instance's outputs reach
        if instance in fanout_memo:
            return fanout_memo[instance]
        reached = set()
        seen = set()
        stack = [instance]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            master, pins = old.by_name[current]
            cell = library.get(master)
            for pin, net in pins.items():
                if not cell or cell['pins'].get(base_pin(pin), ('input',))[0] != 'output':
                    continue
                for load_instance, load_pin in old.loads[net]:
                    load_master = old.by_name[load_instance][0]
                    load_cell = library.get(load_master)
                    if load_cell is None or load_cell['sequential']:
                        if load_pin == 'D':
                            reached.add(load_instance.split('$')[0])
                        elif load_cell is None:
                            reached.add('macro')
                        continue
                    stack.append(load_instance)
        fanout_memo[instance] = reached
        return reached

    changed_names = {q for q, _, _ in changed}

    def cone_loads(x, cone, old_name):
        loads = set()
        reached = set()
        for load in old.loads[x]:
            instance, pin = load
            if (instance, pin) == (old_name, 'D'):
                loads.add(load)
                reached.add(old_name.split('$')[0])
                continue
            master, pins = old.by_name[instance]
            cell = library.get(master)
            if cell is None or cell['sequential']:
                continue
            outputs = [pin_net for out_pin, pin_net in pins.items()
                       if cell['pins'].get(base_pin(out_pin), ('input',))[0] == 'output']
            if any(output in cone for output in outputs):
                loads.add(load)
                reached |= reached_registers(instance)
        return loads, reached

    hold_values = {key: leaves(key) for key in sorted(new_keys)}
    options_by_register = {}
    for q, old_name, name in changed:
        old_d = old.by_name[old_name][1]['D']
        target_value = new_values[new.by_name[name][1]['D']]
        difference = target_value ^ old_values[old_d]
        if not difference:
            continue
        order = old_cone(old_d)
        if len(order) > 2000:
            continue
        found = []
        for x in order:
            if old.leaf_key(x) is not None and not x in old.driver:
                continue
            value = old_values[x]
            for key, h in hold_values.items():
                for op in gates:
                    replaced = gated(op, value, h)
                    if (replaced ^ value) & difference != difference:
                        continue
                    loads, reached = cone_loads(x, set(order), old_name)
                    if not reached <= changed_names:
                        continue
                    if resimulate(order, {x: replaced})[old_d] == target_value \
                            and proves_patch(old, new, x, key, op, old_d, new.by_name[name][1]['D']):
                        found.append((x, key, op))
        if found:
            options_by_register[q] = (old_name, order, found)

    # registers whose difference random and guided patterns did not show try
    # the points that the others found, by proof alone
    known = sorted({option for _, _, found in options_by_register.values() for option in found})
    for q, old_name, name in changed:
        if q in options_by_register:
            continue
        old_d = old.by_name[old_name][1]['D']
        new_d = new.by_name[name][1]['D']
        order = old_cone(old_d)
        cone = set(order)
        found = []
        for x, key, op in known:
            if x not in cone:
                continue
            loads, reached = cone_loads(x, cone, old_name)
            if reached <= changed_names and proves_patch(old, new, x, key, op, old_d, new_d):
                found.append((x, key, op))
        if found:
            options_by_register[q] = (old_name, order, found)

    # registers that share a patch point are patched together. An option
    # whose moved loads reach a register patched otherwise, or not at all, is
    # given up and the grouping made again, so that the registers take
    # another point or their cones.
    banned = set()
    while True:
        rectified = {}
        remaining = {q for q in options_by_register
                     if any(option not in banned for option in options_by_register[q][2])}
        while remaining:
            counts = defaultdict(list)
            for q in remaining:
                for option in options_by_register[q][2]:
                    if option not in banned:
                        counts[option].append(q)
            option, registers = max(counts.items(), key=lambda item: (len(item[1]), item[0]))
            for q in registers:
                rectified[q] = option
            remaining -= set(registers)
        moves = defaultdict(set)
        reach = defaultdict(set)
        for q, option in rectified.items():
            old_name, order, _ = options_by_register[q]
            loads, reached = cone_loads(option[0], set(order), old_name)
            moves[option] |= loads
            reach[option] |= reached
        dropped = [option for option in moves
                   if any(rectified.get(register) != option for register in reach[option])]
        if not dropped:
            break
        banned |= set(dropped)

    # the patched netlist must give every register its new next state, and
    # leave every other register as it was
    patched_values = dict(old_values)
    override = {}
    for option in moves:
        x, key, op = option
        override[option] = gated(op, old_values[x], hold_values[key])
    check_failed = []
    moved_pins = {}
    for option, loads in moves.items():
        for load in loads:
            moved_pins[load] = override[option]
    def pin_value(instance, pin, net):
        return moved_pins.get((instance, pin), patched_values[net])
    order_all = []
    seen_all = set()
    for q, name in old.registers.items():
        for net in old_cone(old.by_name[name][1]['D']):
            if net not in seen_all:
                seen_all.add(net)
                order_all.append(net)
    for net in order_all:
        if old.leaf_key(net) is not None:
            continue
        name, pin = old.driver[net]
        master, pins = old.by_name[name]
        expression = old.expression(master, pin)
        patched_values[net] = expression.evaluate({input_pin: pin_value(name, input_pin, pins[input_pin])
                                                   for input_pin in expression.inputs()})
    for q, name in old.registers.items():
        d = pin_value(name, 'D', old.by_name[name][1]['D'])
        if q in new.registers:
            expected = new_values[new.by_name[new.registers[q]][1]['D']]
        else:
            continue
        if d != expected and q not in {c[0] for c in changed if c[0] not in rectified}:
            check_failed.append(q)
    if check_failed:
        report.append(f'rectification dropped, it would change {len(check_failed)} registers: {check_failed[:5]}')
        rectified = {}
        moves = {}
    changed_for_cones = [entry for entry in changed if entry[0] not in rectified]
    rectify_edits = []
    for option, loads in sorted(moves.items()):
        x, key, op = option
        master, x_pin, h_pin = gates[op]
        h_net = new.by_name[new.registers[key[2:]]][1]['Q']
        rectify_edits.append((option, master, x_pin, h_pin, h_net, sorted(loads)))
        report.append(f'patch point {x} gated by {key[2:]} ({op}): {len(loads)} loads move, '
                      f'{sum(1 for r in rectified.values() if r == option)} registers')

    # gates that die once the changed registers leave their old cones, whose
    # nets are not reused and whose loads no longer count
    leaving = {(old_name, 'D') for _, old_name, _ in changed_for_cones}
    dead = set()
    frontier = [old.by_name[old_name][1]['D'] for _, old_name, _ in changed_for_cones]
    while frontier:
        net = frontier.pop()
        if net not in old.driver or net in old.ports:
            continue
        name, _ = old.driver[net]
        master, pins = old.by_name[name]
        cell = library.get(master)
        if name in dead or cell is None or cell['sequential']:
            continue
        outputs = [pin_net for pin, pin_net in pins.items()
                   if cell['pins'].get(base_pin(pin), ('input',))[0] == 'output']
        if all(load in leaving or load[0] in dead for output in outputs for load in old.loads[output]) \
                and not any(output in old.ports for output in outputs):
            dead.add(name)
            for pin, pin_net in pins.items():
                if cell['pins'].get(base_pin(pin), ('input',))[0] != 'output':
                    frontier.append(pin_net)

    def revive(net):
        # a reused net keeps its driver, and the cone behind it, alive
        stack = [net]
        while stack:
            current = stack.pop()
            if current not in old.driver:
                continue
            name, _ = old.driver[current]
            if name not in dead:
                continue
            dead.discard(name)
            master, pins = old.by_name[name]
            for pin, pin_net in pins.items():
                if library[master]['pins'].get(base_pin(pin), ('input',))[0] != 'output':
                    stack.append(pin_net)

    def old_loads(net):
        return sum(1 for load in old.loads[net] if load not in leaving and load[0] not in dead)

    # old nets by function, for reuse
    by_value = defaultdict(list)
    for net, value in old_values.items():
        if net in old.driver or net in old.ports:
            by_value[value].append(net)
    added_loads = defaultdict(int)
    over_fanout = set()

    def rich(value):
        ones = bin(value).count('1')
        return RICH <= ones <= WIDTH - RICH

    edits = []
    created = {}
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return f'{options.prefix}_{kind}_{counter[0]}'

    def place_of(net):
        if net in old.driver:
            return locations.get(old.driver[net][0])
        return None

    def pick_old(net, near):
        candidates = []
        for candidate in by_value.get(new_values[net], []):
            if candidate in old.ports and old.ports[candidate] != 'input':
                continue
            fanout = old_loads(candidate) + added_loads[candidate]
            if fanout >= options.max_fanout:
                continue
            if candidate in old.driver:
                master = old.by_name[old.driver[candidate][0]][0]
                if master.startswith('sg13g2_tie'):
                    continue
            place = place_of(candidate)
            distance = abs(place[0] - near[0]) + abs(place[1] - near[1]) if place and near else 0
            candidates.append((distance, candidate))
        if not candidates:
            return None
        return min(candidates)[1]

    def bring(net, near):
        """The database net that carries the new netlist's net."""
        if net in created:
            return created[net]
        key = new.leaf_key(net)
        if key is not None:
            if key in new_keys:
                return created.setdefault(net, new.by_name[new.registers[key[2:]]][1]['Q'])
            leaf = None
            if key.startswith('R:'):
                leaf = old.by_name[old.registers[key[2:]]][1]['Q']
            elif key.startswith('P:'):
                leaf = key[2:]
            elif key.startswith('S:'):
                instance, pin = key[2:].split('/')
                leaf = old.by_name.get(instance, (None, {}))[1].get(pin)
            if leaf is None:
                raise SystemExit(f'netlist_patch: no database net for leaf {key}')
            if old_loads(leaf) + added_loads[leaf] >= options.max_fanout:
                # a buffered copy of the same signal with room takes the load,
                # else the repair after placement buffers the net
                leaf = pick_old(net, near) or leaf
                over_fanout.add(leaf)
            added_loads[leaf] += 1
            revive(leaf)
            return leaf
        value = new_values[net]
        support = new.support(net, new_support)
        if rich(value) and not (support & new_keys):
            reuse = pick_old(net, near)
            if reuse is not None:
                added_loads[reuse] += 1
                revive(reuse)
                return reuse
        name, pin = new.driver[net]
        master, pins = new.by_name[name]
        cell_name = new_name('cell')
        net_name_new = new_name('net')
        created[net] = net_name_new
        inputs = {}
        if master.startswith('sg13g2_tie'):
            inputs = {}
        else:
            for input_pin in sorted(new.expression(master, pin).inputs()):
                inputs[input_pin] = bring(pins[input_pin], near)
        edits.append(('cell', cell_name, master, pin, net_name_new, inputs))
        return net_name_new

    reconnects = []
    for q, old_name, name in changed_for_cones:
        near = locations.get(old_name)
        new_d = new.by_name[name][1]['D']
        before = len(edits)
        target = bring(new_d, near)
        reconnects.append((old_name, target))
        report.append(f'changed register {q}: {len(edits) - before} gates copied')

    flops = []
    for q, name in sorted(new_registers.items()):
        master, pins = new.by_name[name]
        target = bring(pins['D'], None)
        flops.append((name, master, pins['Q'], target))
        report.append(f'new register {q} ({master})')

    with open(options.tcl, 'w') as handle:
        handle.write('# generated by flow/eco/netlist_patch.py; edit the RTL patch, not this file\n')
        for name, master, q, target in flops:
            handle.write(f'eco_net {tcl_word(q)}\n')
        for edit in edits:
            handle.write(f'eco_net {tcl_word(edit[4])}\n')
        for edit in edits:
            _, cell_name, master, pin, output, inputs = edit
            connections = ' '.join(f'{input_pin} {tcl_word(input_net)}' for input_pin, input_net in inputs.items())
            handle.write(f'eco_gate {cell_name} {master} {pin} {tcl_word(output)} {{{connections}}}\n')
        for name, master, q, target in flops:
            handle.write(f'eco_register {tcl_word(name)} {master} {tcl_word(q)} {tcl_word(target)}\n')
        for index, (option, master, x_pin, h_pin, h_net, loads) in enumerate(rectify_edits):
            cell_name = f'{options.prefix}_patch_{index + 1}'
            output = f'{options.prefix}_patch_net_{index + 1}'
            handle.write(f'eco_net {tcl_word(output)}\n')
            handle.write(f'eco_gate {cell_name} {master} {"X" if master.endswith("or2_1") or master.endswith("and2_1") else "Y"} '
                         f'{tcl_word(output)} {{{x_pin} {tcl_word(option[0])} {h_pin} {tcl_word(h_net)}}}\n')
            for instance, pin in loads:
                handle.write(f'eco_move_load {tcl_word(instance)} {pin} {tcl_word(output)}\n')
        for old_name, target in reconnects:
            handle.write(f'eco_next_state {tcl_word(old_name)} {tcl_word(target)}\n')

    masters = defaultdict(int)
    for edit in edits:
        masters[edit[2]] += 1
    with open(options.report, 'w') as handle:
        handle.write(f'registers: {len(new.registers)} new synthesis, {len(old.registers)} database\n')
        handle.write(f'changed registers: {len(changed)}\n')
        handle.write(f'registers patched at a shared point: {len(rectified)}, by {len(rectify_edits)} gates\n')
        handle.write(f'new registers: {len(new_registers)}\n')
        handle.write(f'registers that the new synthesis lacks: {len(lost_registers)}\n')
        for q in lost_registers:
            handle.write(f'  lacks {q}\n')
        handle.write(f'gates copied: {len(edits)}\n')
        handle.write(f'gates expected to die: {len(dead)}\n')
        handle.write(f'nets over the fanout limit, left to the repair: {len(over_fanout)}\n')
        handle.write(f'database nets given new loads: {len(added_loads)}\n')
        for master, count in sorted(masters.items()):
            handle.write(f'  {master} {count}\n')
        for line in report:
            handle.write(line + '\n')
    print(open(options.report).read())
    if lost_registers:
        sys.exit('netlist_patch: the new synthesis lacks registers of the database')


if __name__ == '__main__':
    main()
