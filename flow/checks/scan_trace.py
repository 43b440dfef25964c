#!/usr/bin/env python3
# usage: scan_trace.py TOP NETLIST [NETLIST ...]

import re
import sys
from collections import defaultdict

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|\S"
)

KIT_CELL = re.compile(r"^(sg13g2_|RM_IHPSG13_)")

PASS_THROUGH = (
    (re.compile(r"^sg13g2_(buf|dlygate|clkbuf)"), "A", "X", False),
    (re.compile(r"^sg13g2_(inv|clkinv)"), "A", "Y", True),
    (re.compile(r"^sg13g2_dl[lh]"), "D", "Q", False),
)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.readers = defaultdict(list)
        self.aliases = defaultdict(list)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction, pattern):
        found = []
        for port in self.ports:
            if self.directions.get(port) == direction and re.match(pattern, port):
                found.extend(self.bits(port))
        return found


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def statements(words):
    current = []
    for word in words:
        if word == ";":
            yield current
            current = []
        elif word == "endmodule":
            yield current
            yield [word]
            current = []
        else:
            current.append(word)
    if current:
        yield current


def parse_range(words, position):
    if position < len(words) and words[position] == "[":
        close = words.index("]", position)
        high, low = int(words[position + 1]), int(words[position + 3])
        return (high, low), close + 1
    return None, position


def expand(module, words):
    # most significant bit first, None for a constant
    if not words:
        return []
    if words[0] == "{":
        bits = []
        depth = 0
        item = []
        for word in words[1:-1]:
            if word == "{":
                depth += 1
            elif word == "}":
                depth -= 1
            if word == "," and depth == 0:
                bits.extend(expand(module, item))
                item = []
            else:
                item.append(word)
        bits.extend(expand(module, item))
        return bits
    name = words[0]
    if "'" in name or name.isdigit():
        width = int(name.split("'")[0]) if "'" in name and name.split("'")[0] else 1
        return [None] * width
    if len(words) == 1:
        return module.bits(name)
    if words[1] == "[" and words[3] == "]":
        return [f"{name}[{words[2]}]"]
    if words[1] == "[" and words[3] == ":":
        high, low = int(words[2]), int(words[4])
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    raise NetlistError(f"{module.name}: cannot read connection {' '.join(words)}")


def connections(words):
    pins = {}
    position = 0
    while position < len(words):
        if words[position] != ".":
            position += 1
            continue
        pin = words[position + 1]
        depth = 0
        start = position + 3
        end = start
        while True:
            if words[end] == "(":
                depth += 1
            elif words[end] == ")":
                if depth == 0:
                    break
                depth -= 1
            end += 1
        pins[pin] = words[start:end]
        position = end + 1
    return pins


def read_netlists(paths):
    modules = {}
    module = None
    for path in paths:
        with open(path) as handle:
            words = tokens(handle.read())
        for statement in statements(words):
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                if module is not None:
                    raise NetlistError(f"module {module.name} has no endmodule")
                module = Module(statement[1])
                open_at = statement.index("(") if "(" in statement else len(statement)
                module.ports = [word for word in statement[open_at:] if word not in ("(", ")", ",")]
                continue
            if head == "endmodule":
                if module is not None and (module.instances or module.name not in modules):
                    modules[module.name] = module
                module = None
                continue
            if module is None:
                continue
            if head in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                span, position = parse_range(statement, 1)
                for name in statement[position:]:
                    if name == ",":
                        continue
                    if span is not None:
                        module.ranges[name] = span
                    if head in ("input", "output", "inout"):
                        module.directions[name] = head
                continue
            if head == "assign":
                equals = statement.index("=")
                targets = expand(module, statement[1:equals])
                sources = expand(module, statement[equals + 1:])
                for target, source in zip(targets, sources):
                    if target is not None and source is not None:
                        module.aliases[source].append(target)
                continue
            if len(statement) >= 3 and "(" in statement:
                name_at = 1
                if statement[1] == "#":
                    depth = 0
                    name_at = 2
                    while True:
                        if statement[name_at] == "(":
                            depth += 1
                        elif statement[name_at] == ")":
                            depth -= 1
                            if depth == 0:
                                name_at += 1
                                break
                        name_at += 1
                master, name = head, statement[name_at]
                pins = connections(statement[name_at + 2:-1])
                module.instances[name] = (master, pins)
    if module is not None:
        raise NetlistError(f"module {module.name} has no endmodule")
    for module in modules.values():
        index_readers(module, modules)
    return modules


def index_readers(module, modules):
    for name, (master, pins) in module.instances.items():
        child = modules.get(master)
        for pin, words in pins.items():
            bits = expand(module, words)
            if child is not None and child.ranges.get(pin):
                pin_bits = child.bits(pin)
            elif len(bits) > 1:
                pin_bits = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
            else:
                pin_bits = [pin]
            for net, pin_bit in zip(bits, pin_bits):
                if net is not None:
                    module.readers[net].append((name, pin_bit))


def net_of(module, instance, pin_bit):
    master, pins = module.instances[instance]
    pin = pin_bit.split("[")[0]
    if pin not in pins:
        return None
    bits = expand(module, pins[pin])
    if pin_bit == pin:
        return bits[0] if bits else None
    index = int(pin_bit.split("[")[1].rstrip("]"))
    return bits[len(bits) - 1 - index] if index < len(bits) else None


def scan_flop(pins):
    return "SCD" in pins


class Chain:
    def __init__(self):
        self.flops = 0
        self.lockups = 0
        self.inverted = False
        self.problem = None
        self.opaque = None


def next_stops(modules, module, net, chain):
    stops = []
    seen = set()
    pending = [(net, chain.inverted)]
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if module.directions.get(current.split("[")[0]) == "output" and current.startswith("scan_out"):
            stops.append(("port", current, inverted))
        for target in module.aliases.get(current, []):
            pending.append((target, inverted))
        for instance, pin_bit in module.readers.get(current, []):
            master, pins = module.instances[instance]
            if master in modules:
                if pin_bit.startswith("scan_in"):
                    stops.append(("child", (instance, pin_bit), inverted))
                continue
            if not KIT_CELL.match(master):
                if pin_bit.startswith("scan_in"):
                    stops.append(("opaque", instance, inverted))
                continue
            if pin_bit == "SCD" and scan_flop(pins):
                stops.append(("flop", instance, inverted))
                continue
            for pattern, source, output, inverting in PASS_THROUGH:
                if pattern.match(master) and pin_bit == source:
                    onward = net_of(module, instance, output)
                    if onward is not None:
                        if source == "D":
                            stops.append(("latch", instance, inverted))
                        pending.append((onward, inverted ^ inverting))
    return stops


def follow(modules, module, net, path, chain, visited):
    while True:
        stops = next_stops(modules, module, net, chain)
        chain.lockups += sum(1 for kind, _, _ in stops if kind == "latch")
        stops = [stop for stop in stops if stop[0] != "latch"]
        if not stops:
            chain.problem = f"nothing on the chain reads net {path}{net}"
            return None
        if len(stops) > 1:
            names = ", ".join(str(stop[1]) for stop in stops[:3])
            chain.problem = f"net {path}{net} forks to {names}"
            return None
        kind, item, inverted = stops[0]
        chain.inverted = inverted
        if kind == "port":
            return item
        if kind == "opaque":
            chain.opaque = path + item
            return None
        if kind == "flop":
            if path + item in visited:
                chain.problem = f"flop {path}{item} is reached twice"
                return None
            visited.add(path + item)
            chain.flops += 1
            if net_of(module, item, "Q") is not None:
                net = net_of(module, item, "Q")
            elif net_of(module, item, "Q_N") is not None:
                net = net_of(module, item, "Q_N")
                chain.inverted = not chain.inverted
            else:
                chain.problem = f"flop {path}{item} drives nothing"
                return None
            continue
        instance, pin_bit = item
        child = modules[module.instances[instance][0]]
        end = follow(modules, child, pin_bit, f"{path}{instance}/", chain, visited)
        if end is None:
            return None
        net = net_of(module, instance, end)
        if net is None:
            chain.problem = f"{path}{instance} pin {end} is open"
            return None


def scan_flops(modules, module, path, found, plain):
    for name, (master, pins) in module.instances.items():
        if master in modules:
            scan_flops(modules, modules[master], f"{path}{name}/", found, plain)
        elif scan_flop(pins):
            found.add(path + name)
        elif re.match(r"^sg13g2_(df|sdf)", master):
            plain.add(path + name)


def index_of(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def main(arguments):
    if len(arguments) < 2:
        print("usage: scan_trace.py TOP NETLIST [NETLIST ...]", file=sys.stderr)
        return 2
    top_name, paths = arguments[0], arguments[1:]
    try:
        modules = read_netlists(paths)
    except (OSError, NetlistError, ValueError, IndexError) as error:
        print(f"scan trace: {error}", file=sys.stderr)
        return 2
    if top_name not in modules:
        print(f"scan trace: no module {top_name} in {' '.join(paths)}", file=sys.stderr)
        return 2
    top = modules[top_name]
    inputs = top.port_bits("input", r"^scan_in$")
    if not inputs:
        print(f"scan trace: {top_name} has no scan_in port", file=sys.stderr)
        return 2
    visited = set()
    broken = 0
    for bit in sorted(inputs, key=index_of):
        index = index_of(bit)
        chain = Chain()
        end = follow(modules, top, bit, "", chain, visited)
        if end is not None and index_of(end) != index:
            chain.problem = f"ends at {end}"
        if chain.opaque:
            print(f"chain {index} enters {chain.opaque}, which has no netlist")
        elif chain.problem:
            broken += 1
            print(f"chain {index} broken after {chain.flops} flops: {chain.problem}")
        else:
            print(f"chain {index} length {chain.flops} lockups {chain.lockups} "
                  f"inverted {int(chain.inverted)}")

    # scan flops that no chain reaches
    found = set()
    plain = set()
    scan_flops(modules, top, "", found, plain)
    unchained = sorted(found - visited)
    print(f"scan flops {len(found)} chained {len(found & visited)} unchained {len(unchained)} "
          f"other flops {len(plain)}")
    for name in unchained[:10]:
        print(f"unchained {name}")
    # 2 is kept for a netlist that cannot be read
    return 1 if broken or unchained else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
