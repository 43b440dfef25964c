import argparse
import os
import fnmatch
import json
import re
import shlex
import sys
from collections import defaultdict

GROUPS = ["clock network", "registers", "combinational", "macros"]


def plain(name):
    return name.replace("\\", "")


def fail(text):
    print("FAIL %s" % text)
    sys.exit(1)


def read_regions(path):
    gates = {}
    clocks = {}
    ignored = set()
    lines = []
    default = None
    with open(path) as file:
        for number, text in enumerate(file, 1):
            words = shlex.split(text, comments=True)
            if not words:
                continue
            if words[0] == "gate" and len(words) == 3:
                gates[words[2]] = words[1]
            elif words[0] == "clock" and len(words) == 3:
                clocks[words[1]] = words[2]
            elif words[0] == "ignore" and len(words) == 2:
                ignored.add(words[1])
            elif words[0] == "line" and len(words) == 4 and words[2] == "reaches":
                lines.append((words[1], words[3]))
            elif words[0] == "default" and len(words) == 2:
                default = words[1]
            else:
                fail("%s line %d not understood: %s" % (path, number, text.strip()))
    if default is None:
        fail("%s names no default region" % path)
    return gates, clocks, ignored, lines, default


class Design:
    def __init__(self, folder, partition):
        self.kind = {}
        self.reference = {}
        with open(folder + "/cells.tsv") as file:
            for text in file:
                name, reference, kind = plain(text).rstrip("\n").split("\t")
                if reference == partition:
                    kind = "partition"
                self.kind[name] = kind
                self.reference[name] = reference

        # net of each pin, drivers and loads of each net
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        self.density = {}
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        with open(folder + "/nets.tsv") as file:
            for text in file:
                fields = plain(text).rstrip("\n").split("\t")
                if len(fields) != 4:
                    fail("connectivity line not understood: %s" % text.strip())
                net, density, drivers, loads = fields
                self.density[net] = None if density == "none" else float(density)
                self.driver[net] = drivers.split(" ")[0] if drivers else None
                self.loads[net] = []
                for driver in drivers.split():
                    cell, _ = driver.rsplit("/", 1)
                    self.outputs[cell].append(net)
                for load in loads.split():
                    cell, pin, role = load.rsplit("/", 2)
                    self.loads[net].append((cell, pin, role))
                    self.inputs[cell].append((pin, role, net))

        # the timer writes escaped names with single backslashes, which JSON
        # does not allow, so backslashes are dropped from every name here
        with open(folder + "/cells.json") as file:
            text = re.sub(r"\\(?![\\\"/bfnrtu])", "", file.read())
        self.power = {plain(row["name"]): row for row in json.loads(text)}
        missing = set(self.kind) - set(self.power)
        if missing:
            fail("no power for %d cells, such as %s" % (len(missing), sorted(missing)[0]))

        self.wires = []
        with open(folder + "/macro_wires.tsv") as file:
            for text in file:
                cell, net, load, density = plain(text).rstrip("\n").split("\t")
                self.wires.append((cell, net, float(load), float(density)))


class Regions:
    def __init__(self, design, gates, clocks, ignored, default):
        self.design = design
        self.gates = gates
        self.clocks = clocks
        self.ignored = ignored
        self.default = default
        self.net_roots = {}
        self.reached = {}

    # gates and clock ports above a clock net
    def roots(self, net, seen=()):
        if net in self.net_roots:
            return self.net_roots[net]
        if net in seen:
            return set()
        design = self.design
        driver = design.driver.get(net)
        found = set()
        if driver is None:
            pass
        elif driver.startswith("port/"):
            port = driver[5:]
            if port not in self.ignored:
                found.add(port)
        else:
            cell = driver.rsplit("/", 1)[0]
            if cell in self.gates:
                found.add(cell)
            elif design.kind.get(cell) in ("clock_tree", "clock_gate"):
                inputs = design.inputs[cell]
                if design.kind[cell] == "clock_gate":
                    inputs = [entry for entry in inputs if entry[1] == "clock"]
                for _, _, source in inputs:
                    found |= self.roots(source, seen + (net,))
        self.net_roots[net] = found
        return found

    def name(self, roots):
        labels = set()
        for root in roots:
            if root in self.gates:
                labels.add(self.gates[root])
            else:
                labels.add(self.clocks.get(root, self.default))
        return labels

    # region of a register, memory or partition from its clock pins
    def of_clocked(self, cell):
        roots = set()
        for pin, role, net in self.design.inputs[cell]:
            if role == "clock":
                roots |= self.roots(net)
        labels = self.name(roots)
        return labels if labels else {self.default}

    # region of a clock tree cell, which a gate of its own starts
    def of_clock_cell(self, cell):
        if cell in self.gates:
            return {self.gates[cell]}
        roots = set()
        for pin, role, net in self.design.inputs[cell]:
            if self.design.kind[cell] == "clock_gate" and role != "clock":
                continue
            roots |= self.roots(net)
        labels = self.name(roots)
        return labels if labels else {self.default}

    # registers, memories and partitions that a net reaches first
    def first_reached(self, net, seen=None):
        if net in self.reached:
            return self.reached[net]
        seen = set() if seen is None else seen
        if net in seen:
            return set()
        seen.add(net)
        design = self.design
        found = set()
        for cell, pin, role in design.loads.get(net, []):
            kind = design.kind.get(cell)
            if cell == "port":
                found.add(("port", pin))
            elif kind in ("register", "macro", "partition", "clock_gate"):
                found.add(("cell", cell))
            elif kind in ("combinational", "clock_tree"):
                for output in design.outputs[cell]:
                    found |= self.first_reached(output, seen)
        self.reached[net] = frozenset(found)
        return self.reached[net]

    def of_endpoints(self, endpoints):
        labels = set()
        for what, name in endpoints:
            if what == "port":
                labels.add(self.default)
            elif self.design.kind[name] == "clock_gate":
                labels |= self.of_clock_cell(name)
            else:
                labels |= self.of_clocked(name)
        return labels if labels else {self.default}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--regions", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--voltage", type=float, required=True)
    parser.add_argument("--partition", default="")
    parser.add_argument("--partition-result", default="")
    parser.add_argument("--expected-mw", type=float)
    parser.add_argument("--expected-from", default="")
    parser.add_argument("--tolerance", type=float, default=0.03)
    parser.add_argument("--header", default="")
    arguments = parser.parse_args()

    with open(arguments.folder + "/timer.log") as file:
        counts = re.findall(r"^power: annotated (\d+) of (\d+) pins$", file.read(), re.M)
    if not counts:
        fail("no annotation count in %s/timer.log" % arguments.folder)
    annotated = int(counts[0][0]) / max(1, int(counts[0][1]))

    gates, clocks, ignored, carved, default = read_regions(arguments.regions)
    design = Design(arguments.folder, arguments.partition)
    regions = Regions(design, gates, clocks, ignored, default)
    for gate in gates:
        if gate not in design.kind:
            fail("regional gate %s is not in the netlist" % gate)

    # cells by group and region
    by_group = defaultdict(float)
    by_region = defaultdict(float)
    by_region_group = defaultdict(float)
    leakage = 0.0
    for cell, kind in design.kind.items():
        row = design.power[cell]
        dynamic = (row["internal"] + row["switching"]) * 1e3
        leakage += row["leakage"] * 1e3
        if kind == "partition":
            if dynamic > 0:
                fail("partition instance %s carries %.4f mW of its own in the timer" % (cell, dynamic))
            continue
        if kind in ("register",):
            group = "registers"
            labels = regions.of_clocked(cell)
        elif kind in ("clock_tree", "clock_gate"):
            group = "clock network"
            labels = regions.of_clock_cell(cell)
        elif kind == "macro":
            group = "macros"
            labels = regions.of_clocked(cell)
        else:
            group = "combinational"
            endpoints = set()
            for net in design.outputs[cell]:
                endpoints |= regions.first_reached(net)
            labels = regions.of_endpoints(endpoints)
            for line, pattern in carved:
                cells = [name for what, name in endpoints if what == "cell"]
                if cells and all(fnmatch.fnmatchcase(name, pattern) for name in cells):
                    labels = {line}
                    break
        by_group[group] += dynamic
        for label in labels:
            by_region[label] += dynamic / len(labels)
            by_region_group[(label, group)] += dynamic / len(labels)

    # wires driven by macro and partition pins
    wires = 0.0
    for cell, net, load, density in design.wires:
        power = 0.5 * load * 1e-12 * arguments.voltage ** 2 * density * 1e9 * 1e3
        wires += power
        labels = regions.of_endpoints(regions.first_reached(net))
        for label in labels:
            by_region[label] += power / len(labels)
            by_region_group[(label, "macros")] += power / len(labels)
    by_group["macros"] += wires

    with open(arguments.folder + "/groups.json") as file:
        timer = json.load(file)
    timer_total = timer["Total"]["total"] * 1e3
    own = sum(by_group.values()) + leakage
    if abs(own - wires - timer_total) > 1e-4 * max(1.0, timer_total):
        fail("cells add up to %.6f mW, the timer's total is %.6f mW" % (own - wires, timer_total))

    # partitions at the partition run's figure, or at their own runs on
    # this run's activity
    partitions = 0.0
    partition_text = ""
    if arguments.partition:
        instances = sorted(cell for cell, kind in design.kind.items() if kind == "partition")
        if os.path.isdir(arguments.partition_result):
            figures = []
            for instance in instances:
                with open("%s/%s/summary.json" % (arguments.partition_result, instance)) as file:
                    figures.append(json.load(file)["power_mw"])
            partitions = sum(figures)
            partition_text = "own runs: " + ", ".join("%.3f" % figure for figure in figures)
        else:
            with open(arguments.partition_result) as file:
                figure = json.load(file)["power_mw"]
            partitions = len(instances) * figure
            partition_text = "%d x %.3f mW (%s)" % (len(instances), figure, arguments.partition_result)
    total = own + partitions

    # share of its clock that each regional gate lets through
    opened = {}
    for gate, label in gates.items():
        outputs = [design.density.get(net) for net in design.outputs[gate]]
        inputs = [design.density.get(net) for pin, role, net in design.inputs[gate] if role == "clock"]
        if not outputs or not inputs or None in outputs + inputs:
            fail("no activity on the clock pins of gate %s" % gate)
        opened[label] = outputs[0] / inputs[0] if inputs[0] else 0.0

    # converter and sample clocks of the run, against a clock every period
    running = {}
    for port in clocks:
        density = design.density.get(port)
        running[port] = density

    result = {
        "clocks_density": running,
        "level": arguments.level,
        "case": arguments.case,
        "power_mw": total,
        "own_mw": own,
        "timer_mw": timer_total,
        "macro_wires_mw": wires,
        "partitions_mw": partitions,
        "leakage_mw": leakage,
        "groups_mw": dict(by_group),
        "regions_mw": dict(by_region),
        "region_groups_mw": {"%s|%s" % key: value for key, value in by_region_group.items()},
        "annotated": annotated,
        "gates_open": opened,
    }
    with open(arguments.folder + "/summary.json", "w") as file:
        json.dump(result, file, indent=1)

    # report
    lines = []
    if arguments.header:
        with open(arguments.header) as file:
            lines.extend(text.rstrip("\n") for text in file)
    lines.append("")
    lines.append("by group (mW)")
    for group in GROUPS:
        lines.append("  %-34s %9.3f" % (group, by_group.get(group, 0.0)))
    lines.append("  %-34s %9.3f" % ("leakage", leakage))
    if wires:
        lines.append("  %-34s %9.3f" % ("  of macros: wires of macro pins", wires))
    if arguments.partition:
        lines.append("  %-34s %9.3f   %s" % ("partitions", partitions, partition_text))
    lines.append("  %-34s %9.3f" % ("total", total))
    lines.append("")
    lines.append("by region, dynamic (mW)")
    order = [label for label in list(gates.values()) + list(clocks.values()) + [default] if label in by_region]
    order += [label for label, _ in carved if label in by_region]
    order += sorted(label for label in by_region if label not in order)
    seen = set()
    for label in order:
        if label in seen:
            continue
        seen.add(label)
        parts = "  ".join("%s %.3f" % (group, by_region_group.get((label, group), 0.0))
                          for group in GROUPS if by_region_group.get((label, group), 0.0))
        lines.append("  %-34s %9.3f   %s" % (label, by_region[label], parts))
    lines.append("  %-34s %9.3f" % ("dynamic, all regions", sum(by_region.values())))
    lines.append("")
    lines.append("regional gates, share of the clock let through")
    for label, share in opened.items():
        lines.append("  %-34s %8.1f %%" % (label, 100 * share))

    # checks
    verdicts = []
    if annotated < 0.95:
        verdicts.append("FAIL activity annotates %.1f %% of the pins (at least 95)" % (100 * annotated))
    else:
        verdicts.append("PASS activity annotates %.1f %% of the pins (at least 95)" % (100 * annotated))
    # the sign-off figure of a top counts its partitions at what their
    # Liberty states, which is nothing, so it compares with the top's own part
    if arguments.expected_mw is not None:
        error = own / arguments.expected_mw - 1
        part = "own part " if arguments.partition else ""
        text = "%s%.3f mW against %.3f mW of %s, %+.2f %% (within %.0f %%)" % (
            part, own, arguments.expected_mw, arguments.expected_from, 100 * error, 100 * arguments.tolerance)
        verdicts.append(("PASS " if abs(error) <= arguments.tolerance else "FAIL ") + text)
    for group in ("clock network", "registers", "combinational"):
        if not by_group.get(group):
            verdicts.append("FAIL the report has no %s power" % group)
    for label in gates.values():
        if label not in by_region:
            verdicts.append("FAIL the report has no region %s" % label)
    lines.append("")
    lines.extend(verdicts)
    with open(arguments.folder + "/report.txt", "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if any(text.startswith("FAIL") for text in verdicts) else 0)


main()
