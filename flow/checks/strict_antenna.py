"""Antenna check that counts a protecting diffusion only from the layer that joins it.

The kit's antenna deck flags a net as protected when any diffusion lies on
it once every layer is connected, and then holds it to the limit with a
diode. A driver that only a higher metal joins does not protect the lower
metals while they are etched, which is how a partition's abstract meets the
top: the top's long wires into a partition's inputs, and the gates that its
outputs drive, can break the rule in the merged GDS while the router's
check and the kit's deck pass.

This script writes, at run time and outside the repository, a copy of the
kit's deck in which
  - no net is taken as protected as a whole, so the limits without a diode
    apply, and
  - the area of each layer counts toward a gate's ratio only while no
    diffusion of more than 0.16 um2 is joined to the gate through that layer
    and the ones below it,
runs it with KLayout on the given GDS, and reads the report. It prints one
line per rule with markers, with the worst cumulative ratio among them,
and a total of markers and of distinct gates, and exits 0 only when the report was read and
holds no marker; 1 when there are markers; 2 when the deck could not be
written, KLayout failed, or the report is missing or unreadable.

Usage: python strict_antenna.py --gds G --top CELL --out DIR [--threads N]
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

DECK_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")

# each edit: (what it does, pattern, replacement); each must match once
EDITS = [
    ("no net is protected as a whole",
     r"put\('has_diode', area\(d\) > 0\.16 \? 1 : 0\)",
     "put('has_diode', 0)"),
    ("the diffusion joins each layer's evaluation",
     r"\{ var => eval\(layer\.to_s\) \},",
     '{ "d" => diode, var => eval(layer.to_s) },'),
    ("a layer counts only while no diffusion is joined",
     r"put\('#\{ratio_name\}', area\(#\{var\}\) / area\)",
     "put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)"),
    ("the kit's rule values are found from the copy",
     r"^( *)script_dir = File\.expand_path\(File\.dirname\(__FILE__\)\)$",
     r"\1script_dir = '" + DECK_DIR + "'"),
]


def fail(message, code=2):
    print(f"strict antenna: {message}")
    sys.exit(code)


def write_deck(out):
    source = os.path.join(DECK_DIR, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"the kit's antenna deck {source} is missing")
    with open(source) as handle:
        text = handle.read()
    for what, pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text, flags=re.M)
        if count != 1:
            fail(f"the kit's deck does not match the edit '{what}' ({count} matches)")
    deck = os.path.join(out, "strict_antenna.drc")
    with open(deck, "w") as handle:
        handle.write(text)
    return deck


METALS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
VIAS = ["v1", "v2", "v3", "v4", "tv1", "tv2"]
LAYER_OF_RULE = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4",
                 "Metal5": "m5", "TopMetal1": "tm1", "TopMetal2": "tm2", "Via1": "v1",
                 "Via2": "v2", "Via3": "v3", "Via4": "v4", "TopVia1": "tv1", "TopVia2": "tv2"}
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")


def cumulative_ratio(category, values):
    """The ratio that a cumulative rule compared, from the marker's layer ratios."""
    rule, _, layer = category.partition("_")
    if rule not in ("Ant.b", "Ant.d", "Ant.e", "Ant.f") or layer not in LAYER_OF_RULE:
        return None
    order = METALS if rule in ("Ant.b", "Ant.e") else VIAS
    upto = order[: order.index(LAYER_OF_RULE[layer]) + 1]
    try:
        return sum(values[name + "_ratio"] for name in upto)
    except KeyError as missing:
        fail(f"a marker of {category} has no ratio of {missing}")


def read_report(path):
    if not os.path.isfile(path):
        fail(f"KLayout wrote no report {path}")
    try:
        root = ET.parse(path).getroot()
    except ET.ParseError as error:
        fail(f"the report {path} cannot be read: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"the report {path} has no categories or items section")
    names = [c.findtext("name") for c in categories.iter("category")]
    counts = {name: 0 for name in names}
    worst = {}
    gates = set()
    for item in items.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in counts:
            fail(f"the report {path} has a marker of an unknown rule '{category}'")
        counts[category] += 1
        values = {}
        shape = None
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = VALUE.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: ") or text.startswith("box: "):
                shape = text
            else:
                fail(f"a marker of {category} in {path} has a value that is not read: {text}")
        if shape is None:
            fail(f"a marker of {category} in {path} has no shape")
        gates.add(shape)
        ratio = cumulative_ratio(category, values)
        if ratio is not None:
            worst[category] = max(worst.get(category, 0.0), ratio)
    return names, counts, worst, gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no layout {args.gds}")
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    deck = write_deck(args.out)
    report = os.path.join(args.out, "antenna.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}", "-rd", f"report={report}",
               "-rd", f"threads={args.threads}", "-rd", "run_mode=deep"]
    with open(os.path.join(args.out, "klayout.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=args.out)
    if result.returncode != 0:
        fail(f"KLayout ended with code {result.returncode}; see {args.out}/klayout.log")
    names, counts, worst, gates = read_report(report)
    if not names:
        fail(f"the report {report} lists no rule")
    total = sum(counts.values())
    for name in names:
        if counts[name]:
            ratio = f", worst ratio {worst[name]:.1f}" if name in worst else ""
            print(f"strict antenna: {name}: {counts[name]} markers{ratio}")
    print(f"strict antenna: {args.top}: {len(names)} rules, {total} markers on {len(gates)} gates")
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
