#!/usr/bin/env python3
"""Setup slack of the registers that a level's spares serve, against the
slack that the plan's spare distance bound rests on."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
import derive_edits  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--slack", required=True, help="worst setup slack at every driver")
    parser.add_argument("--plan", required=True, help="spare plan of the level")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--least", type=float, required=True, help="tenth-percentile slack the bound needs, ns")
    args = parser.parse_args()

    with open(args.plan) as handle:
        plan = json.load(handle)
    serves = [re.compile(pattern) for cluster in plan["clusters"] for pattern in cluster["serves"]]
    if not serves:
        sys.exit("FAIL served slack: the plan names no served register")
    netlist = derive_edits.Netlist(args.netlist, derive_edits.read_liberty([args.liberty]))
    slack = derive_edits.read_slack(args.slack)

    served = []
    for name in netlist.instances:
        if not derive_edits.is_register(netlist, name) or re.search(r"(^|\.)spare_", name):
            continue
        if any(pattern.search(name) for pattern in serves):
            output = netlist.pin_net(name, "Q")
            if output not in slack:
                sys.exit(f"FAIL served slack: no slack for {name} at {output}")
            if slack[output] < 1e9:
                served.append(slack[output])
    if not served:
        sys.exit("FAIL served slack: no served register has a slack")

    served.sort()
    tenth = served[(len(served) - 1) // 10]
    verdict = "PASS" if tenth >= args.least else "FAIL"
    print(f"{verdict} served slack: {args.level}, {len(served)} served registers, setup slack at their outputs "
          f"{served[0]:.3f} ns least, {tenth:.3f} ns at the tenth percentile, bound needs {args.least:.2f} ns")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
