#!/usr/bin/env python3
import json
import os
import sys
from collections import defaultdict

FANOUT = 4
MIX = [
    ("sg13g2_sdfrbpq_1", 2, "flop"),
    ("sg13g2_nand2_1", 2, "nand2"),
    ("sg13g2_inv_1", 1, "inverter"),
    ("sg13g2_mux2_1", 1, "mux2"),
    ("sg13g2_tiehi", 1, "tie"),
    ("sg13g2_tielo", 3, "tie"),
    ("sg13g2_antennanp", 2, "diode"),
]
GATE_PINS = {
    "sg13g2_nand2_1": (["A", "B"], "Y"),
    "sg13g2_inv_1": (["A"], "Y"),
    "sg13g2_mux2_1": (["A0", "A1", "S"], "X"),
}
GATED = {"driver": "u_gate.u_icg/GCLK"}
CLUSTERS = [
    {"name": "north", "prefix": "spare_north", "serves": ["^u_core\\."],
     "flops": [{"count": 1, "clock": {"port": "clk"}}, {"count": 1, "clock": GATED}]},
    {"name": "south", "prefix": "u_edge.spare_south", "serves": ["^u_edge\\.(count|flag)"],
     "flops": [{"count": 2, "clock": dict(GATED, through="clk_edge")}]},
]
PLAN = {
    "level": "demo",
    "distance_um": 60,
    "tie_fanout": FANOUT,
    "mix": [{"cell": cell, "count": count, "kind": kind} for cell, count, kind in MIX],
    "clusters": CLUSTERS,
}
CASES = ("good", "cluster_removed", "input_on_rail", "wrong_clock", "tie_over_fanout",
         "unparsed", "unknown_cell", "used_good", "used_miswired", "used_far")

# a fix on the north cluster: u_core.r2 takes the nand of two chain nets,
# and the stage adds a diode on the new net
EDITS = {
    "used": """# u_core.r2 from the nand of r0 and count[0]
spare_input spare_north_nand2_1_0 A u_core.r0_q
spare_input spare_north_nand2_1_0 B {u_core.count[0]_q}
spare_output spare_north_nand2_1_0 Y fix_r2_d
take_loads u_core.r2_d fix_r2_d
lift_dont_touch fix_r2_d
""",
    "flop": """# u_core.r1 from the only spare flop on clk
set seen [spare_q spare_north_sdfrbpq_1_0]
spare_flop spare_north_sdfrbpq_1_0 fix_r2_d
move_pin u_core.r1 D $seen
""",
    "bad_line": """spare_input spare_north_nand2_1_0 A u_core.r0_q
spare_input spare_north_nand2_1_0 B u_core.count[0]_q
spare_output spare_north_nand2_1_0 Y fix_r2_d
""",
    "unknown_spare": """spare_input spare_north_nand2_1_0 A u_core.r0_q
spare_input spare_north_nand2_1_5 B u_core.r1_q
""",
}
WIRING = """spare_north_nand2_1_0 A u_core.r0_q
spare_north_nand2_1_0 B u_core.count\\[0\\]_q
spare_north_nand2_1_0 Y fix_r2_d
spare_north_antennanp_0 A fix_r2_d
"""


class Design:
    def __init__(self):
        self.cells = {}
        self.nets = defaultdict(list)
        self.rails = {"VDD": [], "VSS": []}
        self.ports = {"clk": "INPUT", "gate_en": "INPUT", "scan_en": "INPUT",
                      "scan_in[0]": "INPUT", "scan_out[0]": "OUTPUT"}
        for port in self.ports:
            self.nets[port].append(("PIN", port))

    def place(self, name, master, x, y):
        self.cells[name] = (master, x, y)

    def connect(self, net, inst, pin):
        self.nets[net].append((inst, pin))

    def rewire(self, inst, pin, net):
        for pins in list(self.nets.values()) + list(self.rails.values()):
            if (inst, pin) in pins:
                pins.remove((inst, pin))
        for name in [name for name, pins in self.nets.items() if not pins]:
            del self.nets[name]
        self.connect(net, inst, pin)


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def clock_tree(design, case):
    design.place("clkbuf_0_clk", "sg13g2_buf_8", 50, 80)
    design.connect("clk", "clkbuf_0_clk", "A")
    design.connect("clknet_0_clk", "clkbuf_0_clk", "X")
    design.place("clkbuf_leaf_0_clk", "sg13g2_buf_4", 30, 30)
    design.connect("clknet_0_clk", "clkbuf_leaf_0_clk", "A")
    design.connect("clknet_leaf_0_clk", "clkbuf_leaf_0_clk", "X")

    # gated branch through two inverters, and the edge's tree behind it
    design.place("u_gate.u_icg", "sg13g2_slgcp_1", 50, 60)
    design.connect("clknet_0_clk", "u_gate.u_icg", "CLK")
    design.connect("gate_en", "u_gate.u_icg", "GATE")
    design.connect("scan_en", "u_gate.u_icg", "SCE")
    design.connect("u_gate.gclk", "u_gate.u_icg", "GCLK")
    design.place("clkbuf_1_0_gclk", "sg13g2_inv_4", 40, 40)
    design.connect("u_gate.gclk", "clkbuf_1_0_gclk", "A")
    design.connect("clknet_1_0_gclk", "clkbuf_1_0_gclk", "Y")
    design.place("clkbuf_leaf_1_gclk", "sg13g2_inv_4", 40, 35)
    design.connect("clknet_1_0_gclk", "clkbuf_leaf_1_gclk", "A")
    design.connect("clknet_leaf_1_gclk", "clkbuf_leaf_1_gclk", "Y")
    design.place("clk_edge7", "sg13g2_buf_8", 50, 100)
    design.connect("u_gate.gclk", "clk_edge7", "A")
    design.connect("clk_edge3", "clk_edge7", "X")
    design.place("clkbuf_leaf_2_clk_edge", "sg13g2_buf_4", 30, 125)
    design.connect("clk_edge3", "clkbuf_leaf_2_clk_edge", "A")
    design.connect("clknet_leaf_2_clk_edge", "clkbuf_leaf_2_clk_edge", "X")

    # a spare flop moved to the gated leaf
    leaf = "clknet_leaf_1_gclk" if case == "wrong_clock" else "clknet_leaf_0_clk"
    return {
        "u_core.r0": "clknet_leaf_0_clk",
        "u_core.r1": "clknet_leaf_0_clk",
        "spare_north_sdfrbpq_1_0": leaf,
        "u_core.r2": "clknet_leaf_1_gclk",
        "u_core.count[0]": "clknet_leaf_1_gclk",
        "spare_north_sdfrbpq_1_1": "clknet_leaf_1_gclk",
        "u_edge.count[0]": "clknet_leaf_2_clk_edge",
        "u_edge.count[1]": "clknet_leaf_2_clk_edge",
        "u_edge.flag": "clknet_leaf_2_clk_edge",
        "u_edge.spare_south_sdfrbpq_1_0": "clknet_leaf_2_clk_edge",
        "u_edge.spare_south_sdfrbpq_1_1": "clknet_leaf_2_clk_edge",
    }


def registers(design, clocks):
    spots = {
        "u_core.r0": (10, 15), "u_core.r1": (45, 15), "u_core.r2": (10, 40),
        "u_core.count[0]": (45, 40), "u_edge.count[0]": (10, 115),
        "u_edge.count[1]": (45, 115), "u_edge.flag": (45, 145),
    }
    design.place("rebuffer0", "sg13g2_buf_2", 60, 70)
    design.connect("scan_en", "rebuffer0", "A")
    design.connect("scan_en_0", "rebuffer0", "X")
    for name, (x, y) in spots.items():
        design.place(name, "sg13g2_sdfrbpq_1", x, y)
        design.connect(clocks[name], name, "CLK")
        design.connect("scan_en_0", name, "SCE")
        design.connect("reset_n", name, "RESET_B")
        design.connect(f"{name}_d", name, "D")
    design.place("u_core.reset_tie", "sg13g2_tiehi", 30, 20)
    design.connect("reset_n", "u_core.reset_tie", "L_HI")

    # a little logic on the chain's nets
    design.place("_100_", "sg13g2_nand2_1", 30, 25)
    design.connect("u_core.r0_q", "_100_", "A")
    design.connect("u_core.r1_q", "_100_", "B")
    design.connect("u_core.r2_d", "_100_", "Y")


def cluster(design, plan_cluster, origin, clocks, case):
    prefix = plan_cluster["prefix"]
    x, y = origin
    names = defaultdict(list)
    for cell, count, kind in MIX:
        for number in range(count):
            name = f"{prefix}_{cell[len('sg13g2_'):]}_{number}"
            design.place(name, cell, x, y)
            names[cell].append(name)
            x += 3
    for tie in names["sg13g2_tielo"]:
        design.connect(f"{tie}_net", tie, "L_LO")
    high = names["sg13g2_tiehi"][0]
    design.connect(f"{high}_net", high, "L_HI")

    # flops, then the gates' inputs, filling each tie up to the limit
    low_pins = []
    for flop in names["sg13g2_sdfrbpq_1"]:
        low_pins.append((flop, "D"))
        design.connect(f"{high}_net", flop, "RESET_B")
        design.connect(clocks[flop], flop, "CLK")
        design.connect("scan_en" if prefix == "spare_north" else "scan_en_0", flop, "SCE")
    for cell, (inputs, output) in GATE_PINS.items():
        for gate in names[cell]:
            low_pins += [(gate, pin) for pin in inputs]
    ties = names["sg13g2_tielo"]
    for index, (inst, pin) in enumerate(low_pins):
        if case == "input_on_rail" and (inst, pin) == ("u_edge.spare_south_nand2_1_1", "B"):
            design.rails["VDD"].append((inst, pin))
            continue
        tie = ties[index // FANOUT]
        if case == "tie_over_fanout" and prefix == "spare_north" and index == len(low_pins) - 1:
            tie = ties[0]
        design.connect(f"{tie}_net", inst, pin)

    # one open output on a net of its own
    inverter = names["sg13g2_inv_1"][0]
    design.connect(f"{inverter}_y", inverter, "Y")


def scan_chain(design, case):
    order = ["u_core.r0", "spare_north_sdfrbpq_1_0", "u_core.r1", "scan_lockup_0", "u_core.r2",
             "spare_north_sdfrbpq_1_1", "u_core.count[0]", "u_edge.count[0]",
             "u_edge.spare_south_sdfrbpq_1_0", "hold0", "u_edge.spare_south_sdfrbpq_1_1",
             "u_edge.count[1]", "u_edge.flag", "scan_out_buffer_0"]
    if case == "cluster_removed":
        order = [name for name in order if not name.startswith("u_edge.spare_south")]
    design.place("input0", "sg13g2_buf_1", 2, 10)
    design.place("scan_lockup_0", "sg13g2_dllrq_1", 30, 35)
    design.connect("clknet_leaf_0_clk", "scan_lockup_0", "GATE_N")
    design.connect("reset_n", "scan_lockup_0", "RESET_B")
    design.place("hold0", "sg13g2_dlygate4sd3_1", 40, 120)
    design.place("scan_out_buffer_0", "sg13g2_buf_1", 98, 150)
    design.connect("scan_in[0]", "input0", "A")
    net = "input0_x"
    design.connect(net, "input0", "X")
    for name in order:
        master = design.cells[name][0]
        if master == "sg13g2_sdfrbpq_1":
            data, output = "SCD", "Q"
        elif master == "sg13g2_dllrq_1":
            data, output = "D", "Q"
        else:
            data, output = "A", "X"
        design.connect(net, name, data)
        net = f"{name}_{output.lower()}"
        design.connect(net, name, output)
    design.connect(net, "PIN", "scan_out[0]")


# the layout after the fix, with one pin off its listed net in the miswired case
def fix(design, case):
    design.rewire("spare_north_nand2_1_0", "A", "u_core.r0_q")
    other = "u_core.r1_q" if case == "used_miswired" else "u_core.count[0]_q"
    design.rewire("spare_north_nand2_1_0", "B", other)
    design.rewire("spare_north_nand2_1_0", "Y", "fix_r2_d")
    design.rewire("u_core.r2", "D", "fix_r2_d")
    design.rewire("spare_north_antennanp_0", "A", "fix_r2_d")
    if case == "used_far":
        design.rewire("spare_north_sdfrbpq_1_0", "D", "fix_r2_d")
        design.rewire("u_core.r1", "D", "spare_north_sdfrbpq_1_0_q")


def write_def(design, path, case):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN demo ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 160000 ) ;"]
    lines.append(f"COMPONENTS {len(design.cells)} ;")
    for name, (master, x, y) in design.cells.items():
        if case == "unknown_cell" and name == "u_core.r1":
            master = "sg13g2_sdfrbpq_7"
        placement = f"( {round(x * 1000)} {round(y * 1000)} ) N"
        if case == "unparsed" and name == "u_core.r0":
            placement = f"( {round(x * 1000)} ) N"
        lines.append(f"    - {escaped(name)} {master} + PLACED {placement} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(design.ports)} ;")
    for name, direction in design.ports.items():
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL ;")
    lines.append("END PINS")
    lines.append("SPECIALNETS 2 ;")
    for rail, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pins = "".join(f" ( {escaped(inst)} {pin} )" for inst, pin in design.rails[rail])
        lines.append(f"    - {rail} ( * {rail} ){pins} + USE {use} ;")
    lines.append("END SPECIALNETS")
    lines.append(f"NETS {len(design.nets)} ;")
    for name, pins in design.nets.items():
        listed = " ".join(f"( {inst if inst == 'PIN' else escaped(inst)} {pin} )" for inst, pin in pins)
        lines.append(f"    - {escaped(name)} {listed} + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: make_cases.py FOLDER")
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "plan.json"), "w") as handle:
        json.dump(PLAN, handle, indent=2)

    # the north cluster sits among the core's registers, the south one
    # among the edge's
    for case in CASES:
        design = Design()
        clocks = clock_tree(design, case)
        registers(design, clocks)
        cluster(design, CLUSTERS[0], (15, 25), clocks, case)
        if case != "cluster_removed":
            cluster(design, CLUSTERS[1], (15, 130), clocks, case)
        scan_chain(design, case)
        if case.startswith("used_"):
            fix(design, case)
        write_def(design, os.path.join(folder, f"{case}.def"), case)
    for name, text in EDITS.items():
        with open(os.path.join(folder, f"{name}.tcl"), "w") as handle:
            handle.write(text)
    with open(os.path.join(folder, "wiring.txt"), "w") as handle:
        handle.write(WIRING)


if __name__ == "__main__":
    main()
