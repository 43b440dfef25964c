#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys

from edit_list import EditError, read_edits, read_wiring, used_spares

CLOCK_BUFFER = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv)_")
PLACED = ("PLACED", "FIXED", "COVER")
SKIPPED = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "STYLES", "REGIONS", "BLOCKAGES",
           "SPECIALNETS", "SCANCHAINS", "GROUPS", "FILLS", "PINPROPERTIES")
COLUMNS = ("instance", "cell", "cluster", "x_um", "y_um", "orientation", "clock_net", "clock_source")

# orientations as matrices on (x, y)
ORIENTS = {
    "N": (1, 0, 0, 1),
    "S": (-1, 0, 0, -1),
    "W": (0, -1, 1, 0),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "FW": (0, 1, 1, 0),
    "FE": (0, -1, -1, 0),
}
NAMES = {matrix: name for name, matrix in ORIENTS.items()}


class Stop(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lef(path, cells, units):
    macro = pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro, pin = words[1], None
                cells[macro] = {"size": None, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None and len(words) >= 4 and words[2] == "BY":
                cells[macro]["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "PIN" and pin is None and len(words) > 1:
                pin = words[1]
                cells[macro]["pins"][pin] = ""
            elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
                cells[macro]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}


def statement(layout, section, words, where):
    name = plain(words[0])
    if section == "COMPONENTS":
        if len(words) < 2:
            raise Stop(f"{where}: component {name} without a cell")
        place = None
        for position, word in enumerate(words):
            if word in PLACED and words[position - 1] == "+":
                point = words[position + 1:position + 6]
                if len(point) < 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTS:
                    raise Stop(f"{where}: cannot read the placement of {name}")
                try:
                    place = (int(point[1]), int(point[2]), point[4])
                except ValueError:
                    raise Stop(f"{where}: cannot read the placement of {name}")
        layout.components[name] = (words[1], place)
    elif section == "PINS":
        direction = ""
        for position, word in enumerate(words[:-1]):
            if word == "DIRECTION" and words[position - 1] == "+":
                direction = words[position + 1]
        layout.ports[name] = direction
    else:
        pins = []
        position = 1
        while position < len(words):
            group = words[position:position + 4]
            if len(group) < 4 or group[0] != "(" or group[3] != ")":
                raise Stop(f"{where}: cannot read a connection of net {name}")
            pins.append((plain(group[1]), plain(group[2])))
            position += 4
        layout.nets[name] = pins
        for pin in pins:
            layout.pin_net[pin] = name


# components, pins and net connections; the wiring is passed over
def read_def(path):
    layout = Layout(path)
    section = skipped = None
    words = None
    declared = read = 0
    finished = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line_words = line.split()
            if not line_words:
                continue
            where = f"{path}:{number}"
            if skipped:
                if line_words[:2] == ["END", skipped]:
                    skipped = None
                continue
            if section is None:
                key = line_words[0]
                if key in ("COMPONENTS", "PINS", "NETS"):
                    if len(line_words) != 3 or not line_words[1].isdigit():
                        raise Stop(f"{where}: cannot read the {key} header")
                    section, declared, read = key, int(line_words[1]), 0
                elif key in SKIPPED:
                    skipped = key
                elif key == "DESIGN" and len(line_words) > 1:
                    layout.design = line_words[1]
                elif line_words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(line_words) > 3:
                    layout.units = int(line_words[3])
                elif key == "DIEAREA":
                    numbers = [int(word) for word in line_words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise Stop(f"{where}: the die area is no rectangle")
                    layout.die = tuple(numbers)
                elif line_words[:2] == ["END", "DESIGN"]:
                    finished = True
                continue
            if words is None and line_words[0] == "END":
                if line_words[1:] != [section]:
                    raise Stop(f"{where}: {section} ends with '{line.strip()}'")
                if read != declared:
                    raise Stop(f"{where}: {section} declares {declared} entries and holds {read}")
                section = None
                continue
            for word in line_words:
                if words is None:
                    if word != "-":
                        raise Stop(f"{where}: unexpected '{word}' in {section}")
                    words, options = [], False
                elif word == ";":
                    if not words:
                        raise Stop(f"{where}: empty entry in {section}")
                    statement(layout, section, words, where)
                    read += 1
                    words = None
                elif not options:
                    # a net's wiring follows its first option
                    if section == "NETS" and word == "+":
                        options = True
                    else:
                        words.append(word)
    if section or skipped or words is not None:
        raise Stop(f"{path}: ends inside {section or skipped}")
    if not finished:
        raise Stop(f"{path}: no END DESIGN, the file is cut short")
    if layout.units is None or layout.die is None or layout.design is None:
        raise Stop(f"{path}: no DESIGN, UNITS or DIEAREA")
    return layout


def read_plan(path):
    with open(path) as stream:
        plan = json.load(stream)
    try:
        spares = []
        for cluster in plan["clusters"]:
            for entry in plan["mix"]:
                short = entry["cell"].removeprefix("sg13g2_")
                for number in range(entry["count"]):
                    spares.append((f"{cluster['prefix']}_{short}_{number}", entry["cell"], cluster["name"]))
        return plan["level"], spares
    except (KeyError, TypeError) as error:
        raise Stop(f"{path}: plan entry without {error}")


class Level:
    def __init__(self, layout, cells):
        self.layout = layout
        self.cells = cells

    def master(self, inst):
        return self.layout.components[inst][0]

    def direction(self, inst, pin):
        if inst == "PIN":
            return self.layout.ports.get(pin, "")
        cell = self.cells.get(self.master(inst))
        if cell is None:
            raise Stop(f"no LEF has the cell {self.master(inst)} of {inst}")
        return cell["pins"].get(pin, "")

    def driver(self, net):
        drivers = [(inst, pin) for inst, pin in self.layout.nets.get(net, [])
                   if self.direction(inst, pin) == ("INPUT" if inst == "PIN" else "OUTPUT")]
        if len(drivers) != 1:
            raise Stop(f"{self.layout.path}: net {net} has {len(drivers)} drivers")
        return drivers[0]

    # gate or port at the root of the tree that drives a net
    def root(self, net):
        passed = set()
        while True:
            driver, output = self.driver(net)
            if driver == "PIN":
                return "port", output
            if not CLOCK_BUFFER.match(self.master(driver)) or driver in passed:
                return "cell", f"{driver}/{output}"
            passed.add(driver)
            net = self.layout.pin_net.get((driver, "A"))
            if net is None:
                raise Stop(f"{self.layout.path}: {driver}/A is unconnected")

    def clock(self, inst, pin):
        leaf = self.layout.pin_net.get((inst, pin))
        if leaf is None:
            raise Stop(f"{self.layout.path}: {inst}/{pin} is unconnected")
        return leaf, self.root(leaf)

    def spares(self, plan_path):
        level, planned = read_plan(plan_path)
        if level != self.layout.design:
            raise Stop(f"{plan_path} is the plan of {level}, {self.layout.path} the layout of {self.layout.design}")
        for cluster in dict.fromkeys(cluster for _, _, cluster in planned):
            names = [name for name, _, owner in planned if owner == cluster]
            if not any(name in self.layout.components for name in names):
                raise Stop(f"{self.layout.path}: cluster {cluster} is missing, no cell {names[0]}")
        rows = []
        for name, cell, cluster in planned:
            if name not in self.layout.components:
                raise Stop(f"{self.layout.path}: {name} of cluster {cluster} is missing")
            master, place = self.layout.components[name]
            if master != cell:
                raise Stop(f"{self.layout.path}: {name} is a {master}, planned {cell}")
            if place is None:
                raise Stop(f"{self.layout.path}: {name} is not placed")
            if cell not in self.cells or self.cells[cell]["size"] is None:
                raise Stop(f"no LEF gives the size of {cell}")
            clock = self.clock(name, "CLK") if "CLK" in self.cells[cell]["pins"] else None
            rows.append({"name": name, "cell": cell, "cluster": cluster, "place": place, "clock": clock})
        return rows


# a cell turned a quarter takes its height along x
def box(place, size):
    x, y, orient = place
    width, height = size if ORIENTS[orient][0] else size[::-1]
    return x, y, x + width, y + height


def multiply(outer, inner):
    a, b, c, d = outer
    e, f, g, h = inner
    return (a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)


# a partition cell's place in the top: its box turned with the partition
# and moved to where the partition's turned outline is placed
def in_top(place, size, partition_place, die):
    matrix = ORIENTS[partition_place[2]]

    def turned(x, y):
        return (matrix[0] * x + matrix[1] * y, matrix[2] * x + matrix[3] * y)

    outline = [turned(x - die[0], y - die[1]) for x in (die[0], die[2]) for y in (die[1], die[3])]
    shift_x = partition_place[0] - min(x for x, _ in outline)
    shift_y = partition_place[1] - min(y for _, y in outline)
    x0, y0, x1, y1 = box(place, size)
    corners = [turned(x - die[0], y - die[1]) for x in (x0, x1) for y in (y0, y1)]
    orient = NAMES[multiply(matrix, ORIENTS[place[2]])]
    return min(x for x, _ in corners) + shift_x, min(y for _, y in corners) + shift_y, orient


def micron(value, units):
    return f"{value / units:.3f}"


# spares that a fix's edit lists and wiring file use on one level
def used_by_fix(level, rows, edits, wiring):
    if not edits and not wiring:
        return set()
    spares = {row["name"]: row for row in rows}

    class View:
        def pins(self, inst):
            if inst not in level.layout.components:
                return None
            return level.cells.get(level.master(inst), {"pins": {}})["pins"]

        def is_spare(self, inst):
            return inst in spares

        def is_flop(self, inst):
            return spares[inst]["clock"] is not None

        def q_net(self, inst):
            return level.layout.pin_net.get((inst, "Q"))

    try:
        used, _ = used_spares(edits, wiring, View())
    except EditError as error:
        raise Stop(str(error))
    return set(used)


def clock_columns(clock, prefix=""):
    if clock is None:
        return "", ""
    leaf, (kind, source) = clock
    return prefix + leaf, ("port " if kind == "port" else "") + prefix + source


def main():
    parser = argparse.ArgumentParser(description="spare cells of a routed level with their places and clocks")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the level")
    parser.add_argument("--plan", required=True, help="spare plan of the level")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells, memories and partitions")
    parser.add_argument("--partition-def", help="routed DEF of the partition placed in the level")
    parser.add_argument("--partition-plan", help="spare plan of the partition")
    parser.add_argument("--instance", action="append", default=[], help="an instance of the partition, in order")
    parser.add_argument("--out", required=True, help="CSV file to write")
    parser.add_argument("--edits", action="append", default=[], help="edit list of a metal-only fix on the level")
    parser.add_argument("--wiring", help="the fix stage's wiring file of the level")
    parser.add_argument("--partition-edits", action="append", default=[], help="edit list of a fix on the partition")
    parser.add_argument("--partition-wiring", help="the fix stage's wiring file of the partition")
    parser.add_argument("--used-column", default="used_by", help="column that marks the spares a fix uses")
    parser.add_argument("--used-label", default="used", help="mark of a spare that the fix uses")
    args = parser.parse_args()
    fixed = bool(args.edits or args.wiring or args.partition_edits or args.partition_wiring)

    try:
        if fixed and not args.used_label.strip():
            raise Stop("the mark of a used spare is empty")
        edits = read_edits(args.edits)
        wiring = read_wiring(args.wiring) if args.wiring else []
        partition_edits = read_edits(args.partition_edits)
        partition_wiring = read_wiring(args.partition_wiring) if args.partition_wiring else []
        if (partition_edits or partition_wiring) and not args.partition_def:
            raise Stop("a partition's edit lists need --partition-def")
        top = read_def(args.layout)
        cells = {}
        for path in args.lef:
            read_lef(path, cells, top.units)
        level = Level(top, cells)
        lines = []
        rows = level.spares(args.plan)
        used = used_by_fix(level, rows, edits, wiring)
        for row in rows:
            x, y, orient = row["place"]
            lines.append([row["name"], row["cell"], row["cluster"], micron(x, top.units), micron(y, top.units),
                          orient, *clock_columns(row["clock"])])
            if fixed:
                lines[-1].append(args.used_label if row["name"] in used else "")

        if len({bool(args.partition_def), bool(args.partition_plan), bool(args.instance)}) > 1:
            raise Stop("a partition needs --partition-def, --partition-plan and --instance")
        if args.partition_def:
            inner = Level(read_def(args.partition_def), cells)
            if inner.layout.units != top.units:
                raise Stop(f"{args.partition_def} counts {inner.layout.units} units a micron, {args.layout} {top.units}")
            die = inner.layout.die
            size = (die[2] - die[0], die[3] - die[1])
            design = inner.layout.design
            if cells.get(design, {}).get("size") not in (None, size):
                raise Stop(f"the LEF of {design} is not the size of {args.partition_def}")
            placed = sorted(name for name, (master, _) in top.components.items() if master == design)
            for name in placed:
                if name not in args.instance:
                    raise Stop(f"{args.layout}: {name} is an instance of {design} that no --instance names")
            rows = inner.spares(args.partition_plan)
            used = used_by_fix(inner, rows, partition_edits, partition_wiring)
            for instance in args.instance:
                if instance not in top.components:
                    raise Stop(f"{args.layout}: no partition instance {instance}")
                master, place = top.components[instance]
                if master != design:
                    raise Stop(f"{args.layout}: {instance} is a {master}, not a {design}")
                if place is None:
                    raise Stop(f"{args.layout}: {instance} is not placed")
                for row in rows:
                    x, y, orient = in_top(row["place"], cells[row["cell"]]["size"], place, die)
                    net, source = clock_columns(row["clock"], instance + "/")
                    # a tree from a partition port starts in the top
                    if row["clock"] and row["clock"][1][0] == "port":
                        leaf, (_, port) = row["clock"]
                        _, source = clock_columns(("", level.clock(instance, port)[1]))
                    lines.append([f"{instance}/{row['name']}", row["cell"], row["cluster"], micron(x, top.units),
                                  micron(y, top.units), orient, net, source])
                    if fixed:
                        lines[-1].append(args.used_label if row["name"] in used else "")
    except (OSError, ValueError, Stop) as error:
        print(f"FAIL spare list: {error}")
        return 1

    with open(args.out, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(COLUMNS + ((args.used_column,) if fixed else ()))
        writer.writerows(lines)
    flops = sum(1 for line in lines if line[6])
    taken = f", {sum(1 for line in lines if line[-1] == args.used_label)} used by the fix" if fixed else ""
    print(f"spare list: {len(lines)} spare cells, {flops} of them flops{taken}, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
