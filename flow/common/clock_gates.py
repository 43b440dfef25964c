#!/usr/bin/env python3
"""Finish the clock gates that synthesis inferred in a flat netlist.

Synthesis ties the test enable of each gate that it infers low. That tie
gives way to scan_en, so that every gate passes
the clock while the chains shift. Gates on one clock and one enable are then
joined until each serves at least the given number of flops, since the
synthesis splits a bank by the gate's drive and the clock tree step buffers
below a gate anyway. The instantiated regional gates are left as they are.
"""

import argparse
import re
import sys
from collections import defaultdict

GATE_CELL = "sg13g2_slgcp_1"
INSTANCE = re.compile(r"^  (sg13g2_\w+|\w+) (\\\S+ |\S+) \($")
PIN = re.compile(r"^    \.(\w+)\((.*)\),?$")


def fail(message):
    print(f"FAIL clock gates: {message}")
    sys.exit(1)


def read_instances(lines):
    instances = []
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if not match:
            index += 1
            continue
        start = index
        pins = {}
        index += 1
        while lines[index] != "  );":
            pin = PIN.match(lines[index])
            if not pin:
                fail(f"line {index + 1}: cannot read a pin of {match.group(2).strip()}")
            pins[pin.group(1)] = (index, pin.group(2).strip())
            index += 1
        instances.append({"cell": match.group(1), "name": match.group(2).strip(), "start": start,
                          "end": index, "pins": pins})
        index += 1
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--test-enable", default="scan_en")
    parser.add_argument("--least-flops", type=int, default=8)
    args = parser.parse_args()

    try:
        lines = open(args.netlist).read().split("\n")
    except OSError as error:
        fail(str(error))
    modules = [line for line in lines if line.startswith("module ")]
    if len(modules) != 1:
        fail(f"expected one flat module, found {len(modules)}")
    if not any(re.match(rf"^  input (\[\S+\] )?{args.test_enable};$", line) for line in lines):
        fail(f"no input {args.test_enable}")

    instances = read_instances(lines)
    ties = {}
    readers = defaultdict(int)
    loads = defaultdict(list)
    for instance in instances:
        for pin, (_, net) in instance["pins"].items():
            if pin == "L_LO":
                ties[net] = instance
            elif pin not in ("Q", "Q_N", "X", "Y", "GCLK", "L_HI"):
                readers[net] += 1
            if pin == "CLK":
                loads[net].append(instance)
    for line in lines:
        for net in re.findall(r"[\w\\$.\[\]]+", line[line.find("=") + 1:]) if line.startswith("  assign ") else []:
            readers[net] += 1

    # inferred gates have their test enable tied low
    inferred = []
    for instance in instances:
        if instance["cell"] != GATE_CELL:
            continue
        sce_line, sce = instance["pins"]["SCE"]
        if sce not in ties:
            continue
        inferred.append(instance)
        readers[sce] -= 1
        lines[sce_line] = lines[sce_line].replace(f".SCE({sce})", f".SCE({args.test_enable})")
    if not inferred:
        fail("no inferred gate with a tied test enable")

    # join small gates of one clock and enable
    groups = defaultdict(list)
    for gate in inferred:
        groups[(gate["pins"]["CLK"][1], gate["pins"]["GATE"][1])].append(gate)
    removed = set()
    for gates in groups.values():
        gates.sort(key=lambda gate: len(loads[gate["pins"]["GCLK"][1]]))
        while len(gates) > 1 and len(loads[gates[0]["pins"]["GCLK"][1]]) < args.least_flops:
            small = gates.pop(0)
            keep = gates[0]
            kept_net = keep["pins"]["GCLK"][1]
            for flop in loads[small["pins"]["GCLK"][1]]:
                clock_line, _ = flop["pins"]["CLK"]
                lines[clock_line] = re.sub(r"\.CLK\([^)]*\)", f".CLK({kept_net})", lines[clock_line])
                loads[kept_net].append(flop)
            loads[small["pins"]["GCLK"][1]] = []
            removed.add(small["name"])
            gates.sort(key=lambda gate: len(loads[gate["pins"]["GCLK"][1]]))

    kept = [gate for gate in inferred if gate["name"] not in removed]
    short = [gate for gate in kept if len(loads[gate["pins"]["GCLK"][1]]) < args.least_flops]
    if short:
        fail(", ".join(f"{gate['name']} serves {len(loads[gate['pins']['GCLK'][1]])} flops" for gate in short))

    # ties left without a load go
    idle_ties = {net for net in ties if readers[net] == 0}
    drop = set()
    for instance in instances:
        if instance["name"] in removed or (instance["pins"].get("L_LO", (0, None))[1] in idle_ties):
            drop.update(range(instance["start"], instance["end"] + 1))
    for number, line in enumerate(lines):
        match = re.match(r"^  wire (\S+);$", line)
        if match and match.group(1) in idle_ties:
            drop.add(number)
    with open(args.out, "w") as out:
        out.write("\n".join(line for number, line in enumerate(lines) if number not in drop))

    with open(args.report, "w") as report:
        report.write("gate\tclock\tenable\tflops\tbanks\n")
        for gate in sorted(kept, key=lambda gate: int(re.sub(r"\D", "", gate["name"]) or 0)):
            flops = loads[gate["pins"]["GCLK"][1]]
            banks = defaultdict(int)
            for flop in flops:
                banks[re.sub(r"(\[\d+\])*\$.*$", "", flop["name"].lstrip("\\"))] += 1
            bank_text = " ".join(f"{bank}:{count}" for bank, count in sorted(banks.items()))
            report.write(f"{gate['name'].lstrip(chr(92))}\t{gate['pins']['CLK'][1]}\t{gate['pins']['GATE'][1]}"
                         f"\t{len(flops)}\t{bank_text}\n")
    flops = sum(len(loads[gate["pins"]["GCLK"][1]]) for gate in kept)
    print(f"clock gates: {len(inferred)} inferred, {len(removed)} joined, {len(kept)} kept for {flops} flops, "
          f"test enable {args.test_enable}, {len(idle_ties)} ties removed")


if __name__ == "__main__":
    main()
