#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys

import klayout.db as db

# coordinates are compared in units of 0.1 nm, since the DEF's database unit
# need not be that of the GDS files
GRID = 10000


def point(x, y):
    return f"{round(x * GRID)},{round(y * GRID)}"


def shape_key(layer, shape):
    if shape.is_text():
        text = shape.dtext
        return f"{layer} text {text.string} {point(text.x, text.y)}"
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        polygon = shape.dpolygon
        hull = ";".join(point(p.x, p.y) for p in polygon.each_point_hull())
        holes = "".join(
            " hole " + ";".join(point(p.x, p.y) for p in polygon.each_point_hole(index))
            for index in range(polygon.holes())
        )
        return f"{layer} polygon {hull}{holes}"
    return f"{layer} other {shape.to_s()}"


def placement_key(child, trans):
    return (
        f"cell {child} r{round(trans.angle * 1000)} m{int(trans.is_mirror())} "
        f"x{round(trans.mag * 1e6)} {point(trans.disp.x, trans.disp.y)}"
    )


# one input of the merge, with the stubs that it leaves to other sources
class Source:
    def __init__(self, path, layout, defined):
        self.path = path
        self.layout = layout
        self.defined = defined
        self.stubs = set()
        self.hashes = {}


# hash of each cell from its shapes by layer and its placements of other
# cells by their own hash, since the two SRAMs place equal vias under
# different names. Shapes and placements repeated exactly count once, so
# that two equal copies merged together still match their source. A stub
# takes the hash of what the other sources define under its name.
class Contents:
    def __init__(self, sources):
        self.sources = sources
        self.definitions = {}
        for source in sources:
            for name in source.defined - source.stubs:
                self.definitions.setdefault(name, []).append(source)
        self.merged_names = {}

    def of_name(self, name):
        if name not in self.merged_names:
            self.merged_names[name] = "undefined"
            found = sorted({self.of_cell(source, name)[0] for source in self.definitions.get(name, [])})
            self.merged_names[name] = "+".join(found) or f"undefined {name}"
        return self.merged_names[name]

    def of_cell(self, source, name):
        if name in source.hashes:
            return source.hashes[name]
        if name in source.stubs:
            source.hashes[name] = (self.of_name(name), 0)
            return source.hashes[name]
        layout = source.layout
        cell = layout.cell(name)
        keys = set()
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            layer = f"{info.layer}/{info.datatype}" if info.layer >= 0 else info.name
            for shape in cell.shapes(layer_index).each():
                keys.add(shape_key(layer, shape))
        for instance in cell.each_inst():
            child = self.of_cell(source, instance.cell.name)[0]
            array = instance.dcell_inst
            if instance.is_regular_array():
                for a in range(array.na):
                    for b in range(array.nb):
                        step = db.DCplxTrans(array.a * a + array.b * b)
                        keys.add(placement_key(child, step * array.trans))
            else:
                keys.add(placement_key(child, instance.dcplx_trans))
        digest = hashlib.sha256()
        for key in sorted(keys):
            digest.update(key.encode())
            digest.update(b"\n")
        source.hashes[name] = (digest.hexdigest()[:16], len(keys))
        return source.hashes[name]


def shape_counts(layout, name):
    counts = {}
    cell = layout.cell(name)
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[f"{info.layer}/{info.datatype}"] = count
    return counts


def read(path, options=None):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise SystemExit(f"FAIL gds merge: missing or empty input {path}")
    layout = db.Layout()
    if options is None:
        layout.read(path)
    else:
        layout.read(path, options)
    return layout


def empty(layout, name):
    return layout.cell(name).is_empty()


def main():
    parser = argparse.ArgumentParser(
        description="stops on a cell name that two sources of a GDS merge define differently, "
        "and on a merged cell that differs from its source"
    )
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--def", dest="def_file", help="the top's DEF, read as the merge reads it")
    parser.add_argument("--tech", help="the merge's KLayout technology (.lyt), which names the LEF files")
    parser.add_argument("--merged", help="the merged GDS, compared against the sources")
    parser.add_argument("gds", nargs="*", help="the GDS files of the merge")
    args = parser.parse_args()

    if bool(args.def_file) != bool(args.tech):
        raise SystemExit("FAIL gds merge: --def and --tech go together")
    if not args.gds:
        raise SystemExit("FAIL gds merge: no GDS files given")

    # sources
    # the DEF defines the top and the vias; every other cell that it holds
    # is a master from LEF, which the merge clears and takes from a GDS
    sources = []
    if args.def_file:
        technology = db.Technology()
        technology.load(args.tech)
        layout = read(args.def_file, technology.load_layout_options)
        if not layout.has_cell(args.top):
            raise SystemExit(f"FAIL gds merge: {args.def_file} holds no cell {args.top}")
        names = {cell.name for cell in layout.each_cell()}
        own = {name for name in names if name == args.top or name.startswith("VIA_") or name.endswith("_DEF_FILL")}
        source = Source(args.def_file, layout, names)
        source.stubs = names - own
        sources.append(source)
    for path in args.gds:
        layout = read(path)
        sources.append(Source(path, layout, {cell.name for cell in layout.each_cell()}))

    # an empty cell is a stub where another source fills it
    filled = set()
    for source in sources:
        filled |= {name for name in source.defined - source.stubs if not empty(source.layout, name)}
    for source in sources[1 if args.def_file else 0 :]:
        source.stubs = {name for name in source.defined if name in filled and empty(source.layout, name)}

    contents = Contents(sources)
    errors = 0

    # names that two sources define
    shared = 0
    for name in sorted(contents.definitions):
        found = contents.definitions[name]
        if len(found) < 2:
            continue
        shared += 1
        if len({contents.of_cell(source, name)[0] for source in found}) == 1:
            continue
        errors += 1
        print(f"FAIL gds merge: cell {name} is defined differently by {len(found)} sources")
        for source in found:
            digest, count = contents.of_cell(source, name)
            print(f"  {source.path}: {count} shapes and placements, {digest}, by layer {shape_counts(source.layout, name)}")

    # stubs that no source fills
    stubs = set()
    for source in sources:
        stubs |= source.stubs
    for name in sorted(stubs - set(contents.definitions)):
        errors += 1
        print(f"FAIL gds merge: {name} is placed, and no GDS defines it")
    if args.top not in contents.definitions:
        errors += 1
        print(f"FAIL gds merge: no source defines the top cell {args.top}")
    print(
        f"gds merge: {len(contents.definitions)} cell names from {len(sources)} sources, "
        f"{shared} defined by more than one source"
    )

    # merged result
    # every cell equals its source, and every cell that the top reaches is there
    if args.merged:
        layout = read(args.merged)
        result = Source(args.merged, layout, {cell.name for cell in layout.each_cell()})
        if args.top not in result.defined:
            errors += 1
            print(f"FAIL gds merge: {args.merged} holds no cell {args.top}")
        merged = Contents([result])
        for name in sorted(result.defined):
            found = contents.definitions.get(name)
            if not found:
                errors += 1
                print(f"FAIL gds merge: {args.merged} holds {name}, which no source defines")
                continue
            digest, count = merged.of_cell(result, name)
            if digest in {contents.of_cell(source, name)[0] for source in found}:
                continue
            errors += 1
            print(
                f"FAIL gds merge: {name} in {args.merged} ({count} shapes and placements, {digest}) "
                f"differs from its source ({', '.join(source.path for source in found)})"
            )
            for source in found:
                digest, count = contents.of_cell(source, name)
                print(f"  {source.path}: {count} shapes and placements, {digest}, by layer {shape_counts(source.layout, name)}")
            print(f"  merged by layer {shape_counts(layout, name)}")
        for name in sorted(reached(contents, args.top) - result.defined):
            errors += 1
            print(f"FAIL gds merge: {args.merged} lacks {name}, which the top places")
        print(f"gds merge: {len(result.defined)} cells of {args.merged} compared with their sources")

    if errors:
        print(f"FAIL gds merge: {errors} errors")
        return 1
    print("PASS gds merge: no cell name is defined differently, and the merged cells equal their sources")
    return 0


# cells that the top places, through every source
def reached(contents, top):
    names = set()
    pending = [top]
    while pending:
        name = pending.pop()
        if name in names or name not in contents.definitions:
            continue
        names.add(name)
        for source in contents.definitions[name]:
            cell = source.layout.cell(name)
            pending.extend(source.layout.cell(index).name for index in cell.each_child_cell())
    return names


if __name__ == "__main__":
    try:
        sys.exit(main())
    except RuntimeError as error:
        print(f"FAIL gds merge: {error}")
        sys.exit(1)
