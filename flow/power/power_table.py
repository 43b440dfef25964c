import json
import os
import sys

# a gate counts as closed below this share of its clock, and a clock as
# stopped below this share of its full-span toggle rate
CLOSED = 0.01
STOPPED = 0.01
RULE = 0.10

folder, level, cases = sys.argv[1], sys.argv[2], sys.argv[3:]
failed = False


def load(path):
    if not os.path.isfile(path):
        return None
    with open(path) as file:
        return json.load(file)


summaries = {case: load("%s/%s/%s/summary.json" % (folder, level, case)) for case in cases}
full = summaries.get("full")
if full is None:
    print("FAIL no full-span run of %s in %s" % (level, folder))
    sys.exit(1)

# case table
regions = list(full["regions_mw"])
groups = ["clock network", "registers", "combinational", "macros"]
print("power of %s by case (mW)" % level)
heading = "%-16s %8s %8s %8s" % ("case", "total", "own", "parts")
heading += "".join(" %14s" % group[:14] for group in groups) + " %8s" % "leakage"
print(heading)
inner_runs = {}
for case in cases:
    summary = summaries[case]
    if summary is None:
        print("%-16s not run" % case)
        failed = True
        continue
    case_folder = "%s/%s/%s" % (folder, level, case)
    inner_runs[case] = [load("%s/%s/summary.json" % (case_folder, entry)) for entry in sorted(os.listdir(case_folder))
                        if entry.startswith("u_") and os.path.isdir("%s/%s" % (case_folder, entry))]
    row = "%-16s %8.3f %8.3f %8.3f" % (case, summary["power_mw"], summary["own_mw"], summary["partitions_mw"])
    row += "".join(" %14.3f" % summary["groups_mw"].get(group, 0.0) for group in groups)
    row += " %8.3f" % summary["leakage_mw"]
    print(row)

# the full span counts its partitions at the partition run's figure, as
# sign-off does, and the other cases at the partitions' own runs
full_inner = [run for run in inner_runs.get("full", []) if run]
if full_inner:
    parts = sum(run["power_mw"] for run in full_inner)
    print("full span with the partitions at their own runs on the top's activity: %.3f mW (%s)"
          % (full["own_mw"] + parts, ", ".join("%.3f" % run["power_mw"] for run in full_inner)))

print("")
print("dynamic power of %s by region and case (mW)" % level)
print("%-30s" % "region" + "".join(" %15s" % case for case in cases))
for region in regions:
    row = "%-30s" % region
    for case in cases:
        summary = summaries[case]
        row += " %15s" % ("-" if summary is None else "%.3f" % summary["regions_mw"].get(region, 0.0))
    print(row)


# closed gates against their region's full span
def gate_rows(name, reference, summary, stopped):
    rows = []
    for region, share in summary["gates_open"].items():
        if share >= CLOSED:
            continue
        base = reference["regions_mw"].get(region, 0.0)
        left = summary["regions_mw"].get(region, 0.0)
        fraction = left / base if base else 0.0
        rows.append((name, region, left, base, fraction, stopped, reference["gates_open"].get(region, 0.0)))
    return rows


rows = []
for case in cases:
    summary = summaries[case]
    if summary is None or case == "full":
        continue
    # the converter clocks end in the partitions' capture fifos and reach no
    # region of a top gate, so those gates stand under the rule in every case
    converters = [port for port in full["clocks_density"] if port.startswith("clk_b")]
    stopped = all(
        (summary["clocks_density"].get(port) or 0.0) <= STOPPED * (full["clocks_density"][port] or 0.0)
        for port in converters)
    rows += [(case,) + row for row in gate_rows(level, full, summary, stopped or level == "aligner")]
    for entry in sorted(os.listdir("%s/%s/%s" % (folder, level, case))):
        inner = load("%s/%s/%s/%s/summary.json" % (folder, level, case, entry))
        reference = load("%s/%s/full/%s/summary.json" % (folder, level, entry))
        if inner is None:
            continue
        if reference is None:
            print("FAIL no full-span run of %s" % entry)
            failed = True
            continue
        converter = inner["clocks_density"].get("clk_b") or 0.0
        base = reference["clocks_density"].get("clk_b") or 0.0
        rows += [(case,) + row for row in gate_rows(entry, reference, inner, converter <= STOPPED * base)]

print("")
print("closed regional gates: share of the region's full-span dynamic power left (at most %.0f %% with converter clocks stopped)"
      % (100 * RULE))
print("%-16s %-10s %-28s %9s %9s %7s %9s  %s" % ("case", "level", "region", "left mW", "full mW", "share",
                                                  "full open", "verdict"))
for case, name, region, left, base, fraction, stopped, opened in rows:
    if stopped:
        verdict = "PASS" if fraction <= RULE else "FAIL"
        failed |= verdict == "FAIL"
    else:
        verdict = "converter clock running, not under the rule"
    print("%-16s %-10s %-28s %9.3f %9.3f %6.1f%% %8.1f%%  %s" % (case, name, region, left, base, 100 * fraction,
                                                              100 * opened, verdict))
if not rows:
    print("no closed regional gate in the runs")
sys.exit(1 if failed else 0)
