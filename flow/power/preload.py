import argparse
import random
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("scope", help="hierarchical path of the design under the bench, such as aligner_tb.dut")
parser.add_argument("output")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--core", default="i_SRAM_1P_behavioral_bm_bist.memory")
arguments = parser.parse_args()

# memory instances
instance = re.compile(r"^\s*(RM_IHPSG13_\w+?_(\d+)x(\d+)_\w*)\s+(\\\S+\s|\w+)\s*\(")
memories = []
with open(arguments.netlist) as netlist:
    for line in netlist:
        match = instance.match(line)
        if match:
            memories.append((match.group(4).strip(), int(match.group(2)), int(match.group(3))))

# power-up contents
# silicon starts with random bits where the behavioural model starts at X,
# and an X read would keep the datapath behind it still for the whole run
generator = random.Random(arguments.seed)
with open(arguments.output, "w") as output:
    output.write("// written by flow/power/preload.py from %s\n" % arguments.netlist)
    output.write("module power_preload;\n  initial begin\n")
    for name, words, bits in memories:
        path = arguments.scope + "." + (name + " " if name.startswith("\\") else name)
        for address in range(words):
            value = generator.getrandbits(bits)
            output.write("    %s.%s[%d] = %d'h%x;\n" % (path, arguments.core, address, bits, value))
    output.write("  end\nendmodule\n")
print("preload: %d memories" % len(memories))
