#!/usr/bin/env python3
"""Wire delay against length, and setup lost against wire added, on the
nets of a metal-only fix: the figures behind the spare distance bounds."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import derive_edits  # noqa: E402


def read_wires(path):
    """Total routed length and worst wire delay of each net."""
    nets = {}
    current = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = next((index for index, line in enumerate(lines) if line.startswith("net ")), None)
    if header is None:
        sys.exit("metal bounds: %s has no table" % path)
    for number, line in enumerate(lines[header + 1:], header + 2):
        if not line.strip():
            continue
        fields = line.split()
        if not line.startswith(" "):
            if len(fields) < 9:
                sys.exit("metal bounds: %s:%d: cannot read %r" % (path, number, line))
            current = fields[0].replace("\\", "")
            nets[current] = {"length": float(fields[6]), "delay": None}
            delay = fields[8]
        else:
            if current is None or len(fields) != 2:
                sys.exit("metal bounds: %s:%d: cannot read %r" % (path, number, line))
            delay = fields[0]
        if delay != "-":
            nets[current]["delay"] = max(nets[current]["delay"] or 0.0, float(delay))
    return nets


def read_paths(folder):
    """Roles of each net, and the setup slack in func at the slow corner at
    the design loads of each tapped net, at the start and at the end."""
    nets = {}
    for layout in ("start", "final"):
        path = "%s/%s_func_slow.txt" % (folder, layout)
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 7 or fields[3] != "setup":
                    sys.exit("metal bounds: %s:%d: cannot read %r" % (path, number, line))
                kind, name, detail, _, _, _, slack = fields
                name = name.replace("\\", "")
                row = nets.setdefault(name, {"roles": "", "start": None, "final": None})
                if kind == "net":
                    row["roles"] = detail
                elif kind == "design_loads" and slack != "unconstrained":
                    row[layout] = float(slack)
    if not nets:
        sys.exit("metal bounds: %s has no rows" % folder)
    return nets


def fit(points):
    """Least squares through the origin, and the largest ratio."""
    numerator = sum(x * y for x, y in points)
    denominator = sum(x * x for x, _ in points)
    if denominator == 0:
        return None, None
    return numerator / denominator, max(y / x for x, y in points if x > 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--start-wires", required=True)
    parser.add_argument("--final-wires", required=True)
    parser.add_argument("--paths", required=True, help="folder of the metal-paths rows")
    parser.add_argument("--routed", required=True, help="netlist of the start")
    parser.add_argument("--netinfo", required=True, help="cell places of the start")
    parser.add_argument("--slack", required=True, help="worst setup slack at every driver of the start")
    parser.add_argument("--edits", required=True, help="the fix's edit list")
    parser.add_argument("--plan", required=True, help="spare plan of the level")
    parser.add_argument("--liberty", required=True)
    args = parser.parse_args()

    start = read_wires(args.start_wires)
    final = read_wires(args.final_wires)
    paths = read_paths(args.paths)

    print("%s: wire delay of each new net, slow corner" % args.level)
    delays = []
    for name, net in sorted(final.items()):
        role = paths.get(name, {}).get("roles", "")
        if "new" in role and net["delay"] is not None and net["length"] > 0:
            delays.append((net["length"] / 1000.0, net["delay"]))
            print("  %-28s %7.1f um %6.1f ps" % (name, net["length"], net["delay"]))
    delay_rate, delay_largest = fit(delays)
    if delay_rate is None:
        sys.exit("metal bounds: no new net with a wire delay")
    print("  wire delay %.1f ps/mm fitted, at most %.1f ps/mm, %d nets" % (delay_rate, delay_largest, len(delays)))

    # each tap's wire against the distance from the tapped net's driver to
    # the farthest spare that it feeds
    library = derive_edits.read_liberty([args.liberty])
    routed = derive_edits.Netlist(args.routed, library)
    places = derive_edits.read_netinfo(args.netinfo)[0]
    spares = {}
    with open(args.edits) as handle:
        for line in handle:
            words = derive_edits.tcl_words(line)
            if words and words[0] == "spare_input":
                spares.setdefault(words[3], []).append(words[1])
    print("%s: setup lost at the design loads of each tapped net against the wire added to it" % args.level)
    losses = []
    spans = []
    for name, net in sorted(final.items()):
        row = paths.get(name)
        if row is None or "tapped" not in row["roles"] or row["start"] is None or row["final"] is None \
                or name not in start:
            continue
        added = net["length"] - start[name]["length"]
        lost = row["start"] - row["final"]
        driver = routed.driver.get(name, ("port",))[0]
        span = None
        if driver != "port" and name in spares:
            here = places[driver]
            span = max(abs(here[0] - places[spare][0]) + abs(here[1] - places[spare][1]) for spare in spares[name])
            if added > 0:
                spans.append((span, added))
        print("  %-28s %+7.1f um %+6.3f ns  driver to spare %s" % (name, added, -lost, "-" if span is None else "%.0f um" % span))
        if added > 0:
            losses.append((added / 1000.0, max(lost, 0.0)))
    loss_rate, loss_largest = fit(losses)
    if loss_rate is None:
        sys.exit("metal bounds: no tapped net gained wire")
    ratio = sum(added for _, added in spans) / sum(span for span, _ in spans)
    print("  setup lost %.2f ns/mm of wire fitted, at most %.2f ns/mm, %d nets" % (loss_rate, loss_largest, len(losses)))
    print("  wire added %.2f um for each um from driver to spare, %d taps" % (ratio, len(spans)))

    # the served registers' own setup slack at the start
    with open(args.plan) as handle:
        plan = json.load(handle)
    serves = [re.compile(pattern) for cluster in plan["clusters"] for pattern in cluster["serves"]]
    slack = derive_edits.read_slack(args.slack)
    served = []
    for name in routed.instances:
        if not derive_edits.is_register(routed, name) or re.search(r"(^|\.)spare_", name):
            continue
        if any(pattern.search(name) for pattern in serves):
            output = routed.pin_net(name, "Q")
            if output in slack and slack[output] < 1e9:
                served.append(slack[output])
    if not served:
        sys.exit("metal bounds: no served register has a slack")
    served.sort()
    tenth = served[(len(served) - 1) // 10]
    ceiling = tenth / (loss_rate * ratio)
    print("%s: %d served registers, setup slack at their outputs %.3f ns least, %.3f ns at the tenth percentile"
          % (args.level, len(served), served[0], tenth))
    print("%s: a tap at %.0f um costs the tenth-percentile slack at the fitted rate (plan bound %d um)"
          % (args.level, ceiling * 1000.0, plan["distance_um"]))
    print("%s: at the plan bound a tap costs %.3f ns fitted, %.3f ns at the largest rate, and the new wire "
          "there and back %.3f ns" % (args.level, loss_rate * ratio * plan["distance_um"] / 1000.0,
                                      loss_largest * ratio * plan["distance_um"] / 1000.0,
                                      delay_largest * 2 * plan["distance_um"] / 1e6))


if __name__ == "__main__":
    main()
