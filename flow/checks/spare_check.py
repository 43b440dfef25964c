#!/usr/bin/env python3
# usage: spare_check.py --def LAYOUT.def --lef TECH.lef --lef CELLS.lef [--lef ...] --plan PLAN.json
#        [--edits EDITS.tcl ...] [--wiring wiring.txt]

import argparse
import json
import os
import re
import sys
import traceback
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "spare"))
from edit_list import EditError, read_edits, read_wiring, used_spares

FLOP = re.compile(r"^sg13g2_s?df")
CLOCK_BUFFER = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv)_")
SCAN_BUFFER = re.compile(r"^sg13g2_(buf|clkbuf|dlygate|inv|clkinv)")
ENABLE_BUFFER = re.compile(r"^sg13g2_(buf|clkbuf|dlygate)")
INVERTER = re.compile(r"^sg13g2_(inv|clkinv)_")
LOCKUP = re.compile(r"^sg13g2_dll")
INFERRED_GATE = re.compile(r"^clockgate\$_\d+$")
GATE_CELL = "sg13g2_slgcp_1"
SUPPLY_USES = ("POWER", "GROUND")
PLACED = ("PLACED", "FIXED", "COVER")
COMPONENT_OPTIONS = ("PLACED", "FIXED", "COVER", "UNPLACED", "SOURCE", "WEIGHT", "REGION",
                     "EEQMASTER", "HALO", "ROUTEHALO", "PROPERTY", "GENERATE", "MASKSHIFT")


class CannotRun(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# cell abstracts
def read_lef(path, cells):
    macro = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO" and len(words) > 1:
                macro, pin = words[1], None
                cells[macro] = {"class": "", "pins": {}}
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None:
                cells[macro]["class"] = " ".join(words[1:])
            elif key == "PIN" and pin is None and len(words) > 1:
                pin = words[1]
                cells[macro]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif key in ("DIRECTION", "USE") and pin is not None and len(words) > 1:
                cells[macro]["pins"][pin][key.lower()] = words[1]
            elif key == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None


class Layout:
    def __init__(self):
        self.design = None
        self.units = 1000
        self.components = {}
        self.ports = {}
        self.nets = defaultdict(list)
        self.pin_net = {}
        self.rails = {}
        self.supplies = set()
        self.counts = {}


def connections(tokens, where):
    found = []
    position = 0
    while position < len(tokens):
        close = tokens.index(")", position) if ")" in tokens[position:] else len(tokens) - 1
        group = tokens[position:close + 1]
        if group[0] != "(" or group[-1] != ")" or len(group) not in (4, 6) \
                or (len(group) == 6 and group[3:5] != ["+", "SYNTHESIZED"]):
            raise CannotRun(f"{where}: cannot read connection {' '.join(group[:6])}")
        found.append((group[1], group[2]))
        position = close + 1
    return found


def add_component(layout, tokens, where):
    if len(tokens) < 2:
        raise CannotRun(f"{where}: component without a cell")
    name, master = plain(tokens[0]), tokens[1]
    status, x, y = "UNPLACED", None, None
    position = 2
    while position < len(tokens):
        if tokens[position] != "+" or position + 1 == len(tokens) or tokens[position + 1] not in COMPONENT_OPTIONS:
            raise CannotRun(f"{where}: cannot read component {name} at '{' '.join(tokens[position:position + 3])}'")
        keyword = tokens[position + 1]
        position += 2
        if keyword in PLACED:
            point = tokens[position:position + 5]
            if len(point) < 5 or point[0] != "(" or point[3] != ")":
                raise CannotRun(f"{where}: cannot read the placement of {name}")
            try:
                status, x, y = keyword, int(point[1]), int(point[2])
            except ValueError:
                raise CannotRun(f"{where}: cannot read the placement of {name}")
            position += 5
        while position < len(tokens) and tokens[position] != "+":
            position += 1
    layout.components[name] = {"master": master, "status": status, "x": x, "y": y}


def add_port(layout, tokens, where):
    name = plain(tokens[0])
    port = {"net": None, "direction": "", "use": "SIGNAL"}
    for position in range(1, len(tokens) - 1):
        if tokens[position] == "+" and tokens[position + 1] in ("NET", "DIRECTION", "USE"):
            if position + 2 >= len(tokens):
                raise CannotRun(f"{where}: cannot read pin {name}")
            port[tokens[position + 1].lower()] = plain(tokens[position + 2])
    if len(tokens) > 1 and tokens[1] != "+":
        raise CannotRun(f"{where}: cannot read pin {name}")
    layout.ports[name] = port


def add_net(layout, tokens, options, where, special):
    name = plain(tokens[0])
    pins = [(plain(inst), plain(pin)) for inst, pin in connections(tokens[1:], where)]
    if special and (options.get("USE") in SUPPLY_USES or name in ("VDD", "VSS")):
        layout.supplies.add(name)
        for inst, pin in pins:
            if inst not in ("*", "PIN"):
                layout.rails[(inst, pin)] = name
        return
    layout.nets[name].extend(pins)
    for pin in pins:
        layout.pin_net[pin] = name


# layout: components, pins, nets and supply nets
def read_def(path):
    layout = Layout()
    section = None
    tokens = options = None
    depth = 0
    declared = read = 0
    finished = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            where = f"{path}:{number}"
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    if len(words) != 3 or not words[1].isdigit():
                        raise CannotRun(f"{where}: cannot read section header")
                    section, declared, read = words[0], int(words[1]), 0
                elif words[0] == "DESIGN" and len(words) > 1:
                    layout.design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout.units = int(words[3])
                elif words[:2] == ["END", "DESIGN"]:
                    finished = True
                continue
            if words[0] == "END" and tokens is None:
                if words[1:] != [section]:
                    raise CannotRun(f"{where}: {section} ends with '{line.strip()}'")
                if read != declared:
                    raise CannotRun(f"{where}: {section} declares {declared} entries and holds {read}")
                layout.counts[section] = read
                section = None
                continue
            for word in words:
                if tokens is None:
                    if word != "-":
                        raise CannotRun(f"{where}: unexpected '{word}' in {section}")
                    tokens, options, depth, last = [], None, 0, None
                    continue
                if word == ";":
                    if not tokens:
                        raise CannotRun(f"{where}: empty entry in {section}")
                    if section == "COMPONENTS":
                        add_component(layout, tokens, where)
                    elif section == "PINS":
                        add_port(layout, tokens, where)
                    else:
                        add_net(layout, tokens, options or {}, where, section == "SPECIALNETS")
                    read += 1
                    tokens = None
                    continue
                # wiring is not kept, only the nets' USE
                if options is not None:
                    if last == "USE":
                        options["USE"] = word
                    last = word
                    continue
                if section in ("NETS", "SPECIALNETS") and word == "+" and depth == 0 and tokens:
                    options, last = {}, "+"
                    continue
                depth += {"(": 1, ")": -1}.get(word, 0)
                tokens.append(word)
    if section is not None or tokens is not None:
        raise CannotRun(f"{path}: ends inside {section}")
    if not finished:
        raise CannotRun(f"{path}: no END DESIGN, the file is cut short")
    for needed in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if needed not in layout.counts:
            raise CannotRun(f"{path}: no {needed} section")
    return layout


def read_plan(path, cells):
    with open(path) as handle:
        plan = json.load(handle)
    missing = [key for key in ("level", "distance_um", "tie_fanout", "mix", "clusters") if key not in plan]
    if missing:
        raise CannotRun(f"{path}: plan without {', '.join(missing)}")
    try:
        flops = 0
        for entry in plan["mix"]:
            if entry["cell"] not in cells:
                raise CannotRun(f"plan cell {entry['cell']} is in no LEF")
            if entry["kind"] == "flop":
                flops += entry["count"]
        for cluster in plan["clusters"]:
            planned = 0
            for entry in cluster["flops"]:
                if not ("port" in entry["clock"]) ^ ("driver" in entry["clock"]):
                    raise CannotRun(f"cluster {cluster['name']}: a clock needs a port or a driver")
                planned += entry["count"]
            if planned != flops:
                raise CannotRun(f"cluster {cluster['name']} plans {planned} clocked flops, the mix holds {flops}")
            cluster["patterns"] = [re.compile(pattern) for pattern in cluster["serves"]]
            if not cluster["prefix"]:
                raise CannotRun(f"cluster {cluster['name']} has an empty prefix")
    except (KeyError, TypeError) as error:
        raise CannotRun(f"{path}: plan entry without {error}")
    return plan


class Checker:
    def __init__(self, layout, cells, plan):
        self.layout = layout
        self.cells = cells
        self.plan = plan
        self.kinds = {entry["cell"]: entry["kind"] for entry in plan["mix"]}
        self.clock_cache = {}
        self.fix = False
        self.used = {}
        self.listed = {}
        self.throughs = {entry["clock"]["through"]: None for cluster in plan["clusters"]
                         for entry in cluster["flops"] if "through" in entry["clock"]}
        for name in self.throughs:
            self.throughs[name] = re.compile(rf"(^|\.){re.escape(name)}_?\d*$")

        # a local tree that the clock tree stage builds is not yet in a
        # placed layout, so its flops are then checked on their source alone
        self.absent = {name for name, pattern in self.throughs.items()
                       if not any(pattern.search(item) for item in layout.nets)
                       and not any(pattern.search(item) for item in layout.components)}
        unknown = sorted((component["master"], name) for name, component in layout.components.items()
                         if component["master"] not in cells)
        if unknown:
            listed = ", ".join(f"{master} ({name})" for master, name in unknown[:5])
            more = f" and {len(unknown) - 5} more" if len(unknown) > 5 else ""
            raise CannotRun(f"no LEF has the cell of {listed}{more}")
        for net, pins in layout.nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    if pin not in layout.ports:
                        raise CannotRun(f"net {net} names port {pin}, which PINS lacks")
                elif inst not in layout.components:
                    raise CannotRun(f"net {net} names {inst}, which COMPONENTS lacks")
                elif pin not in cells[layout.components[inst]["master"]]["pins"]:
                    raise CannotRun(f"net {net} names pin {pin} of {inst}, which its LEF lacks")

    def master(self, inst):
        return self.layout.components[inst]["master"]

    def pin(self, inst, pin):
        return self.cells[self.master(inst)]["pins"].get(pin, {"direction": "", "use": "SIGNAL"})

    def signal_pins(self, inst, direction=None):
        return [name for name, pin in self.cells[self.master(inst)]["pins"].items()
                if pin["use"] not in SUPPLY_USES and (direction is None or pin["direction"] == direction)]

    def is_antenna(self, inst):
        return "ANTENNACELL" in self.cells[self.master(inst)]["class"]

    def is_partition(self, inst):
        return self.cells[self.master(inst)]["class"].startswith("BLOCK")

    def drivers(self, net):
        found = []
        for inst, pin in self.layout.nets.get(net, []):
            if inst == "PIN":
                if self.layout.ports.get(pin, {}).get("direction") == "INPUT":
                    found.append((inst, pin))
            elif self.pin(inst, pin)["direction"] == "OUTPUT":
                found.append((inst, pin))
        return found

    def describe(self, pins):
        return ", ".join(f"port {pin}" if inst == "PIN" else f"{inst}/{pin}" for inst, pin in pins) or "nothing"

    # clusters by prefix, the longest prefix winning
    def find_spares(self):
        prefixes = sorted(((cluster["prefix"] + "_", cluster) for cluster in self.plan["clusters"]),
                          key=lambda item: -len(item[0]))
        for cluster in self.plan["clusters"]:
            cluster["found"] = {}
            cluster["expected"] = {}
            for entry in self.plan["mix"]:
                short = entry["cell"][len("sg13g2_"):] if entry["cell"].startswith("sg13g2_") else entry["cell"]
                for number in range(entry["count"]):
                    cluster["expected"][f"{cluster['prefix']}_{short}_{number}"] = entry["cell"]
        for name, component in self.layout.components.items():
            for prefix, cluster in prefixes:
                if name.startswith(prefix):
                    cluster["found"][name] = component["master"]
                    break
        self.spares = {}
        for cluster in self.plan["clusters"]:
            for name, cell in cluster["expected"].items():
                if cluster["found"].get(name) == cell:
                    self.spares[name] = {"cluster": cluster, "kind": self.kinds[cell], "cell": cell,
                                         "number": int(name.rsplit("_", 1)[1])}

    def cluster_spares(self, cluster, kinds):
        return sorted((name for name, spare in self.spares.items()
                       if spare["cluster"] is cluster and spare["kind"] in kinds),
                      key=lambda name: (self.spares[name]["cell"], self.spares[name]["number"]))

    # spares that a metal-only fix used, and the nets its lists give their pins
    def take_fix(self, edits, wiring):
        checker = self

        class View:
            def pins(self, inst):
                if inst not in checker.layout.components:
                    return None
                return {name: pin["direction"] for name, pin in checker.cells[checker.master(inst)]["pins"].items()
                        if pin["use"] not in SUPPLY_USES}

            def is_spare(self, inst):
                return inst in checker.spares

            def is_flop(self, inst):
                return checker.spares[inst]["kind"] == "flop"

            def q_net(self, inst):
                return checker.layout.pin_net.get((inst, "Q"))

        try:
            self.used, listed = used_spares(edits, wiring, View())
        except EditError as error:
            raise CannotRun(str(error))
        self.fix = True
        self.listed = defaultdict(dict)
        for (inst, pin), entry in listed.items():
            self.listed[inst][pin] = entry
        wired = {entry[0] for entry in wiring}
        self.from_wiring = sorted(inst for inst, where in self.used.items() if where in wired)

    def found_net(self, inst, pin):
        if (inst, pin) in self.layout.rails:
            return f"rail {self.layout.rails[(inst, pin)]}"
        return self.layout.pin_net.get((inst, pin))

    # source of a clock pin, up through buffers and inverters
    def clock(self, inst, pin):
        net = self.layout.pin_net.get((inst, pin))
        if net is None:
            return {"source": None, "problem": f"{inst}/{pin} unconnected", "path": set()}
        start = net
        if start not in self.clock_cache:
            path = set()
            result = None
            while result is None:
                path.add(net)
                drivers = self.drivers(net)
                if len(drivers) != 1:
                    result = {"source": None, "problem": f"net {net} driven by {self.describe(drivers)}"}
                    break
                driver, output = drivers[0]
                if driver == "PIN":
                    result = {"source": f"port {output}", "problem": None}
                elif CLOCK_BUFFER.match(self.master(driver)) and driver not in path and len(path) < 200:
                    path.add(driver)
                    net = self.layout.pin_net.get((driver, "A"))
                    if net is None:
                        result = {"source": None, "problem": f"{driver}/A unconnected"}
                # a bank's gate that synthesis inferred stays in its parent's
                # tree, so a spare flop on that tree serves the bank
                elif INFERRED_GATE.match(driver) and self.master(driver) == GATE_CELL and driver not in path:
                    path.add(driver)
                    net = self.layout.pin_net.get((driver, "CLK"))
                    if net is None:
                        result = {"source": None, "problem": f"{driver}/CLK unconnected"}
                else:
                    result = {"source": f"{driver}/{output}", "problem": None}
            result["path"] = path
            self.clock_cache[start] = result
        return self.clock_cache[start]

    def passes_through(self, trace):
        return {name for name, pattern in self.throughs.items()
                if any(pattern.search(item) for item in trace["path"])}

    # the router buffers scan_en with pairs of inverters as well as buffers
    def enable_source(self, inst, pin):
        net = self.layout.pin_net.get((inst, pin))
        seen = set()
        inverted = False
        while net is not None and net not in seen:
            seen.add(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return f"net {net} driven by {self.describe(drivers)}"
            driver, output = drivers[0]
            master = "" if driver == "PIN" else self.master(driver)
            if not (ENABLE_BUFFER.match(master) or INVERTER.match(master)):
                return self.describe(drivers) + (" inverted" if inverted else "")
            inverted ^= bool(INVERTER.match(master))
            net = self.layout.pin_net.get((driver, "A"))
        return "nothing"

    # chain elements that a net reaches, through buffers and hold cells
    def chain_stops(self, net):
        stops, others, partitions = [], [], []
        pending, seen = [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.layout.nets.get(current, []):
                if inst == "PIN":
                    direction = self.layout.ports.get(pin, {}).get("direction")
                    if direction == "OUTPUT" and pin.startswith("scan_out"):
                        stops.append(("port", pin))
                    elif direction != "INPUT":
                        others.append(f"port {pin}")
                    continue
                master = self.master(inst)
                if self.pin(inst, pin)["direction"] == "OUTPUT" or self.is_antenna(inst):
                    continue
                if self.is_partition(inst):
                    partitions.append(inst)
                elif pin == "SCD" and FLOP.match(master):
                    stops.append(("flop", inst))
                elif pin == "D" and LOCKUP.match(master) and re.search(r"(^|\.)scan_lockup", inst):
                    stops.append(("latch", inst))
                elif pin == "A" and SCAN_BUFFER.match(master):
                    outputs = [self.layout.pin_net.get((inst, name)) for name in self.signal_pins(inst, "OUTPUT")]
                    pending.extend(output for output in outputs if output)
                else:
                    others.append(f"{inst}/{pin}")
        return stops, others, partitions

    def follow(self, port, visited):
        chain = {"port": port, "elements": [], "problem": None, "partition": False}
        net = self.layout.ports[port]["net"]
        while True:
            stops, _, partitions = self.chain_stops(net)
            if not stops:
                if partitions:
                    chain["partition"] = True
                else:
                    chain["problem"] = f"nothing on the chain reads net {net}"
                return chain
            if len(stops) > 1:
                chain["problem"] = f"net {net} forks to {', '.join(name for _, name in stops[:3])}"
                return chain
            kind, name = stops[0]
            if kind == "port":
                chain["end"] = name
                return chain
            if name in visited:
                chain["problem"] = f"{name} is reached twice"
                return chain
            visited.add(name)
            chain["elements"].append((kind, name))
            net = self.layout.pin_net.get((name, "Q"))
            if net is None:
                chain["problem"] = f"{name}/Q is open"
                return chain

    def tie_problem(self, inst, pin, cluster, tie_cell):
        if (inst, pin) in self.layout.rails:
            return f"{inst}/{pin} on rail {self.layout.rails[(inst, pin)]}"
        net = self.layout.pin_net.get((inst, pin))
        if net is None:
            return f"{inst}/{pin} unconnected"
        if net in self.layout.supplies:
            return f"{inst}/{pin} on rail {net}"
        drivers = self.drivers(net)
        if len(drivers) == 1 and drivers[0][0] in self.spares and self.master(drivers[0][0]) == tie_cell \
                and self.spares[drivers[0][0]]["cluster"] is cluster:
            return None
        return f"{inst}/{pin} on net {net} from {self.describe(drivers)}, not a {tie_cell} of {cluster['name']}"

    def check_mix(self):
        offences = []
        for cluster in self.plan["clusters"]:
            found, expected = cluster["found"], cluster["expected"]
            if not found:
                offences.append(f"cluster {cluster['name']} missing, no cell named {cluster['prefix']}_*")
                continue
            for name, cell in expected.items():
                if name not in found:
                    offences.append(f"{name} ({cell}) missing")
                elif found[name] != cell:
                    offences.append(f"{name} is {found[name]}, planned {cell}")
            for name in sorted(set(found) - set(expected)):
                offences.append(f"{name} ({found[name]}) is not in the mix")
        cells = sum(entry["count"] for entry in self.plan["mix"])
        return offences, f"{len(self.plan['clusters'])} clusters of {cells} cells each"

    def check_ties(self):
        offences = []
        fanout = self.plan["tie_fanout"]
        loads = []
        for cluster in self.plan["clusters"]:
            for tie in self.cluster_spares(cluster, ("tie",)):
                for output in self.signal_pins(tie, "OUTPUT"):
                    net = self.layout.pin_net.get((tie, output))
                    pins = [(inst, pin) for inst, pin in self.layout.nets.get(net, [])
                            if inst != tie and (inst == "PIN" or not self.is_antenna(inst))] if net else []
                    loads.append(len(pins))
                    if len(pins) > fanout:
                        offences.append(f"{tie} drives {len(pins)} pins, limit {fanout}")
        if not loads:
            offences.append("no spare tie in the layout")
        return offences, f"{len(loads)} ties, at most {max(loads, default=0)} pins each (limit {fanout})"

    def check_tied_inputs(self):
        offences = []
        self.tied = 0
        for cluster in self.plan["clusters"]:
            for inst in self.cluster_spares(cluster, set(self.kinds.values()) - {"tie", "diode"}):
                if inst in self.used:
                    continue
                for pin in self.signal_pins(inst, "INPUT"):
                    if self.spares[inst]["kind"] == "flop" and pin in ("SCE", "SCD", "CLK"):
                        continue
                    tie_cell = "sg13g2_tiehi" if pin == "RESET_B" else "sg13g2_tielo"
                    problem = self.tie_problem(inst, pin, cluster, tie_cell)
                    if problem:
                        offences.append(problem)
                    else:
                        self.tied += 1
        if not self.tied and not offences:
            offences.append("no tied spare input in the layout")
        free = " of free spares" if self.fix else ""
        return offences, f"{self.tied} inputs{free} on their own cluster's ties"

    def check_outputs(self):
        offences = []
        checked = 0
        for cluster in self.plan["clusters"]:
            for inst in self.cluster_spares(cluster, set(self.kinds.values()) - {"tie"}):
                if inst in self.used:
                    continue
                kind = self.spares[inst]["kind"]
                pins = self.signal_pins(inst) if kind == "diode" else self.signal_pins(inst, "OUTPUT")
                for pin in pins:
                    checked += 1
                    if (inst, pin) in self.layout.rails:
                        offences.append(f"{inst}/{pin} on rail {self.layout.rails[(inst, pin)]}")
                        continue
                    net = self.layout.pin_net.get((inst, pin))
                    if net is None:
                        continue
                    if kind == "flop" and pin == "Q":
                        _, others, partitions = self.chain_stops(net)
                        others += partitions
                    else:
                        others = [self.describe([item]) for item in self.layout.nets[net] if item != (inst, pin)]
                    if others:
                        offences.append(f"{inst}/{pin} drives {', '.join(others[:4])}")
        if not checked:
            offences.append("no spare output in the layout")
        free = " of free spares" if self.fix else ""
        return offences, f"gate outputs and diodes{free} open, spare flops' Q on chain pins only"

    def check_used(self):
        offences = []
        pins = tied = 0
        for inst in sorted(self.used):
            spare = self.spares[inst]
            listed = self.listed.get(inst, {})
            for pin, (net, where) in sorted(listed.items()):
                found = self.found_net(inst, pin)
                if found != (net or None):
                    offences.append(f"{inst}/{pin} on {found or 'no net'}, listed on {net or 'no net'} ({where})")
                else:
                    pins += 1

            # pins that the fix leaves stay as planned; a flop's clock, scan
            # and Q pins are the clock and chain items' own
            for pin in self.signal_pins(inst):
                if pin in listed or spare["kind"] == "flop" and pin in ("SCE", "SCD", "CLK", "Q"):
                    continue
                if self.pin(inst, pin)["direction"] == "INPUT" and spare["kind"] != "diode":
                    tie_cell = "sg13g2_tiehi" if pin == "RESET_B" else "sg13g2_tielo"
                    problem = self.tie_problem(inst, pin, spare["cluster"], tie_cell)
                    if problem:
                        offences.append(problem + ", and the fix does not list it")
                    else:
                        tied += 1
                    continue
                found = self.found_net(inst, pin)
                others = [self.describe([item]) for item in self.layout.nets.get(found, []) if item != (inst, pin)]
                if found and (found.startswith("rail ") or others):
                    offences.append(f"{inst}/{pin} on {found}, planned open, and the fix does not list it")
        # the stage itself wires diodes alone
        for inst in self.from_wiring:
            if self.spares[inst]["kind"] != "diode":
                offences.append(f"{inst} is wired in the wiring file, and no edit list names it")
        self.tied += tied
        if not self.used:
            return offences, "no spare used by the fix"
        wired = f" ({len(self.from_wiring)} from the wiring file)" if self.from_wiring else ""
        return offences, (f"{len(self.used)} spares used by the fix{wired}, {pins} pins on the nets listed, "
                          f"{tied} other inputs on their ties")

    def check_clocks(self):
        offences = []
        flops = 0
        for cluster in self.plan["clusters"]:
            names = self.cluster_spares(cluster, ("flop",))
            flops += len(names)
            planned = [entry["clock"] for entry in cluster["flops"] for _ in range(entry["count"])]
            traces = {}
            for name in names:
                traces[name] = self.clock(name, "CLK")
                if traces[name]["problem"]:
                    offences.append(f"{name} clock: {traces[name]['problem']}")
                source = self.enable_source(name, "SCE")
                if source != "port scan_en":
                    offences.append(f"{name}/SCE from {source}, not scan_en")

            def fits(name, clock):
                trace = traces[name]
                wanted = f"port {clock['port']}" if "port" in clock else clock["driver"]
                through = clock.get("through")
                return trace["source"] == wanted and \
                    (through is None or through in self.absent or through in self.passes_through(trace))

            # each flop on its own entry first, then on any entry left
            left = list(range(len(planned)))
            unplaced = []
            for position, name in enumerate(names):
                if position < len(planned) and fits(name, planned[position]):
                    left.remove(position)
                else:
                    unplaced.append(name)
            for name in unplaced:
                match = next((index for index in left if fits(name, planned[index])), None)
                if match is not None:
                    left.remove(match)
                elif not traces[name]["problem"]:
                    wanted = " or ".join(sorted({self.clock_text(planned[index]) for index in left})) or "none"
                    offences.append(f"{name} clock from {self.clock_text(traces[name])}, planned {wanted}")
        self.flop_count = flops
        if not flops:
            offences.append("no spare flop in the layout")
        summary = f"{flops} spare flops on their planned clocks, SCE on scan_en"
        if self.absent:
            summary += f" ({', '.join(sorted(self.absent))} not in the layout, so not checked)"
        return offences, summary

    def clock_text(self, clock):
        if "source" in clock:
            text = clock["source"]
            throughs = self.passes_through(clock)
            return text + "".join(f" through {name}" for name in sorted(throughs))
        text = f"port {clock['port']}" if "port" in clock else clock["driver"]
        return text + (f" through {clock['through']}" if "through" in clock else "")

    def check_chains(self):
        offences = []
        ports = sorted(name for name, port in self.layout.ports.items()
                       if name.startswith("scan_in") and port["direction"] == "INPUT" and port["net"])
        if not ports:
            offences.append("no scan_in port")
        visited = set()
        on_chain = {}
        lengths = []
        partition = 0
        for port in ports:
            chain = self.follow(port, visited)
            elements = chain["elements"]
            if chain["partition"] and not elements:
                partition += 1
                continue
            lengths.append(str(sum(1 for kind, _ in elements if kind == "flop")))
            if chain["problem"]:
                offences.append(f"chain from {port} broken after {len(elements)} cells: {chain['problem']}")
            for position, (kind, name) in enumerate(elements):
                if name in self.spares:
                    on_chain[name] = (chain, position)
        flops = sorted(spare for spare in self.spares if self.spares[spare]["kind"] == "flop")
        if not flops:
            offences.append("no spare flop in the layout")
        for name in flops:
            if name not in on_chain:
                offences.append(f"{name} on no chain")
                continue
            chain, position = on_chain[name]
            source = self.clock(name, "CLK")["source"]
            for neighbour in (position - 1, position + 1):
                if 0 <= neighbour < len(chain["elements"]) and chain["elements"][neighbour][0] == "flop":
                    other = chain["elements"][neighbour][1]
                    other_source = self.clock(other, "CLK")["source"]
                    if other_source != source:
                        offences.append(f"{name} ({source}) next to {other} ({other_source}) "
                                        f"on the chain from {chain['port']}")
        return offences, (f"chains of {', '.join(lengths) or 'no'} flops from {len(lengths)} scan_in ports, "
                          f"{partition} more into partitions, {len(on_chain)} spare flops on them")

    def check_distance(self):
        offences = []
        units = self.layout.units
        kinds = []
        for entry in self.plan["mix"]:
            if entry["kind"] != "tie" and entry["kind"] not in kinds:
                kinds.append(entry["kind"])
        placed = {}
        for name in self.spares:
            component = self.layout.components[name]
            if component["status"] in PLACED:
                placed[name] = (component["x"] / units, component["y"] / units)
            else:
                offences.append(f"{name} is not placed")
        served = defaultdict(list)
        for name, component in self.layout.components.items():
            if not FLOP.match(component["master"]) or name in self.spares:
                continue
            for cluster in self.plan["clusters"]:
                if any(pattern.search(name) for pattern in cluster["patterns"]):
                    served[name].append(cluster)
        for cluster in self.plan["clusters"]:
            if not any(cluster in clusters for clusters in served.values()):
                offences.append(f"cluster {cluster['name']} serves no register in the layout")
        # a register counts the spares of every cluster of its level, since a
        # fix may take cells from a cluster and its neighbour; a spare flop
        # counts only on the register's own clock
        limit = self.plan["distance_um"]
        by_kind = {kind: [name for name in placed if self.spares[name]["kind"] == kind] for kind in kinds}
        flop_clocks = {name: self.clock(name, "CLK") for name in by_kind.get("flop", [])}
        self.worst = {kind: (0.0, "") for kind in kinds}
        self.before = {kind: 0.0 for kind in kinds}
        self.used_up = defaultdict(list)
        centres = {}
        for cluster in self.plan["clusters"]:
            points = [placed[name] for name in placed if self.spares[name]["cluster"] is cluster]
            if points:
                centres[cluster["name"]] = (sum(x for x, _ in points) / len(points),
                                            sum(y for _, y in points) / len(points))

        def nearest(names, x, y):
            return min((abs(placed[name][0] - x) + abs(placed[name][1] - y) for name in names), default=float("inf"))

        far = []
        for register, clusters in sorted(served.items()):
            component = self.layout.components[register]
            if component["status"] not in PLACED:
                offences.append(f"{register} is not placed")
                continue
            x, y = component["x"] / units, component["y"] / units
            trace = self.clock(register, "CLK")
            closest = min(centres, key=lambda name: abs(centres[name][0] - x) + abs(centres[name][1] - y),
                          default=None)
            problems = []
            for kind in kinds:
                candidates = by_kind[kind]
                if kind == "flop":
                    candidates = [name for name in candidates if self.same_clock(flop_clocks[name], trace)]
                free = [name for name in candidates if name not in self.used]
                distance = nearest(free, x, y)
                if distance > self.worst[kind][0]:
                    self.worst[kind] = (distance, register)
                before = nearest(candidates, x, y) if self.fix else distance
                self.before[kind] = max(self.before[kind], before)
                if distance > limit:
                    if before <= limit:
                        text = f"{kind} used up, " + (f"nearest free {distance:.1f} um" if free else "none free") \
                            + f", {before:.1f} um before the fix"
                    else:
                        text = f"{kind} {distance:.1f} um" if free else f"no {'free ' if self.fix else ''}{kind}"
                    problems.append((distance, text))
                home = [name for name in candidates if self.spares[name]["cluster"]["name"] == closest]
                if self.fix and home and all(name in self.used for name in home):
                    self.used_up[(closest, kind)].append((distance, register))
            if problems:
                far.append((max(problems)[0], f"{register} at ({x:.1f}, {y:.1f}): "
                                              f"{', '.join(text for _, text in problems)}"))
        offences += [text for _, text in sorted(far, key=lambda item: -item[0])]
        self.registers = len(served)
        free = " free" if self.fix else ""
        return offences, f"{len(served)} served registers within {limit} um of a{free} spare of each kind"

    def same_clock(self, spare, register):
        return spare["source"] is not None and spare["source"] == register["source"] \
            and self.passes_through(spare) <= self.passes_through(register)


def main():
    parser = argparse.ArgumentParser(description="spare cells of a layout against their plan")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--shown", type=int, default=25, help="problems listed per item")
    parser.add_argument("--edits", action="append", default=[], help="edit list of a metal-only fix, in order")
    parser.add_argument("--wiring", help="pins of the spares that the fix's stage wired, INST PIN NET a line")
    arguments = parser.parse_args()

    # nothing is printed before every item has run, so a check that stops
    # half way never shows a pass
    try:
        if arguments.wiring and not arguments.edits:
            raise CannotRun("a wiring file needs the fix's edit lists")
        try:
            edits = read_edits(arguments.edits)
            wiring = read_wiring(arguments.wiring) if arguments.wiring else []
        except EditError as error:
            raise CannotRun(str(error))
        cells = {}
        for path in arguments.lef:
            read_lef(path, cells)
        plan = read_plan(arguments.plan, cells)
        layout = read_def(arguments.layout)
        if layout.design != plan["level"]:
            raise CannotRun(f"layout of {layout.design}, plan of {plan['level']}")
        checker = Checker(layout, cells, plan)
        checker.find_spares()
        if arguments.edits:
            checker.take_fix(edits, wiring)
        items = [
            ("clusters", checker.check_mix()),
            ("tie fanout", checker.check_ties()),
            ("tied inputs", checker.check_tied_inputs()),
            ("open outputs", checker.check_outputs()),
            ("clocks", checker.check_clocks()),
            ("scan chains", checker.check_chains()),
            ("distance", checker.check_distance()),
        ]
        if checker.fix:
            items.append(("used spares", checker.check_used()))
    except (OSError, ValueError, CannotRun) as error:
        print(f"FAIL spare check: cannot run: {error}")
        print("0 passed, 1 failed")
        return 2
    except Exception:
        traceback.print_exc()
        print("FAIL spare check: cannot run: the check stopped on an error")
        print("0 passed, 1 failed")
        return 2

    level = plan["level"]
    failed = 0
    for number, (title, (offences, summary)) in enumerate(items, 1):
        if offences:
            failed += 1
            print(f"FAIL {number} {title}: {len(offences)} problem{'s' if len(offences) > 1 else ''}")
            for text in offences[:arguments.shown]:
                print(f"  {number}: {text}")
            if len(offences) > arguments.shown:
                print(f"  {number}: and {len(offences) - arguments.shown} more")
        else:
            print(f"PASS {number} {title}: {summary}")

    if checker.fix:
        print(f"worst distance to a free spare on {level} (limit {plan['distance_um']} um):")
        print(f"  {'kind':10} {'um':>8} {'before':>8}  register")
        for kind, (distance, register) in checker.worst.items():
            print(f"  {kind:10} {distance:8.1f} {checker.before[kind]:8.1f}  {register}")

        # kinds that the nearest cluster of a served register has lost
        print(f"kinds used up in the nearest cluster of a served register on {level}:")
        if not checker.used_up:
            print("  none")
        else:
            print(f"  {'cluster':16} {'kind':10} {'registers':>9} {'um':>8}  register farthest from a free one")
            ranked = sorted(checker.used_up.items(), key=lambda item: -max(item[1])[0])
            for (cluster, kind), registers in ranked:
                distance, register = max(registers)
                print(f"  {cluster:16} {kind:10} {len(registers):9d} {distance:8.1f}  {register}")
    else:
        print(f"worst distance on {level} (limit {plan['distance_um']} um):")
        print(f"  {'kind':10} {'um':>8}  register")
        for kind, (distance, register) in checker.worst.items():
            print(f"  {kind:10} {distance:8.1f}  {register}")
    found = sum(1 for cluster in plan["clusters"] if cluster["found"])
    worst = max((distance for distance, _ in checker.worst.values()), default=0.0)
    used = f", {len(checker.used)} used by the fix" if checker.fix else ""
    print(f"spares {level}: {found} of {len(plan['clusters'])} clusters, {len(checker.spares)} spare cells{used}, "
          f"{checker.flop_count} spare flops, {checker.tied} tied pins, {checker.registers} served registers, "
          f"worst distance {worst:.1f} um")
    print(f"{len(items) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
