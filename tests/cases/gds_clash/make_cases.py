#!/usr/bin/env python3
import os
import sys

import klayout.db as db

METAL3 = (30, 0)
VIA3 = (49, 0)
METAL4 = (50, 0)
TOP_VIA = "VIA_via3_4_2200_440_1_5_410_410"


def via(layout, name, pad):
    cell = layout.create_cell(name)
    half = int(pad * 500)
    cell.shapes(layout.layer(*METAL3)).insert(db.Box(-1100, -220, 1100, 220))
    cell.shapes(layout.layer(*METAL4)).insert(db.Box(-half, -220, half, 220))
    for index in range(5):
        x = -820 + index * 410
        cell.shapes(layout.layer(*VIA3)).insert(db.Box(x - 95, -95, x + 95, 95))
    return cell


def top(path):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("demo_top")
    stack = via(layout, TOP_VIA, 1.84)
    part = layout.create_cell("part")
    cell.shapes(layout.layer(*METAL4)).insert(db.Box(-20000, 1000, 20000, 1200))
    for x in (-15000, 0, 15000):
        cell.insert(db.CellInstArray(stack.cell_index(), db.Trans(db.Vector(x, 0))))
    cell.insert(db.CellInstArray(part.cell_index(), db.Trans(db.Vector(0, 30000))))
    layout.write(path)


def part(path, via_name):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("part")
    stack = via(layout, via_name, 2.2)
    cell.shapes(layout.layer(*METAL4)).insert(db.Box(-5000, 2000, 5000, 2200))
    cell.insert(db.CellInstArray(stack.cell_index(), db.Trans(db.Vector(0, 0))))
    layout.write(path)


def merge(folder):
    layout = db.Layout()
    layout.read(os.path.join(folder, "top.gds"))
    layout.read(os.path.join(folder, "part.gds"))
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell("demo_top").copy_tree(layout.cell("demo_top"))
    result.write(os.path.join(folder, "merged.gds"))


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: make_cases.py FOLDER")
    root = sys.argv[1]

    # top, partition and their merge by name
    # in clash the partition's via stack takes the top's name with a 2.2 um
    # Metal4 pad in place of 1.84 um
    for case in ("clean", "clash", "replaced"):
        folder = os.path.join(root, case)
        os.makedirs(folder, exist_ok=True)
        top(os.path.join(folder, "top.gds"))
        part(os.path.join(folder, "part.gds"), TOP_VIA if case == "clash" else "VIA_via3_4_2200_440_part")
        merge(folder)

    # a merge fault alone: the sources differ in name, and the merged top's
    # stacks carry the partition's pad
    folder = os.path.join(root, "replaced")
    layout = db.Layout()
    layout.read(os.path.join(folder, "merged.gds"))
    stack = layout.cell(TOP_VIA)
    stack.shapes(layout.layer(*METAL4)).clear()
    stack.shapes(layout.layer(*METAL4)).insert(db.Box(-1100, -220, 1100, 220))
    layout.write(os.path.join(folder, "merged.gds"))


if __name__ == "__main__":
    main()
