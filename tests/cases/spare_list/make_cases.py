#!/usr/bin/env python3
import json
import os
import sys
from collections import defaultdict

MIX = [
    {"cell": "sg13g2_sdfrbpq_1", "count": 2, "kind": "flop"},
    {"cell": "sg13g2_nand2_1", "count": 1, "kind": "nand2"},
    {"cell": "sg13g2_tielo", "count": 1, "kind": "tie"},
]
UNIT_PLAN = {
    "level": "unit",
    "mix": MIX,
    "clusters": [
        {"name": "core", "prefix": "spare_core", "flops": [{"count": 1, "clock": {"port": "clk"}},
                                                          {"count": 1, "clock": {"driver": "u_gate.u_icg/GCLK"}}]},
        {"name": "edge", "prefix": "u_edge.spare_edge", "flops": [{"count": 2, "clock": {"port": "clk"}}]},
    ],
}
CHIP_PLAN = {
    "level": "chip",
    "mix": MIX,
    "clusters": [
        {"name": "glue", "prefix": "spare_glue", "flops": [{"count": 2, "clock": {"driver": "u_clock_mux/X"}}]},
    ],
}
UNIT_LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO unit
  CLASS BLOCK ;
  SIZE 100 BY 80 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
  END enable
END unit
END LIBRARY
"""


class Design:
    def __init__(self, name, die, ports):
        self.name = name
        self.die = die
        self.cells = {}
        self.ports = ports
        self.nets = defaultdict(list)
        for port in ports:
            self.nets[port].append(("PIN", port))

    def place(self, name, master, x, y, orient="N"):
        self.cells[name] = (master, x, y, orient)

    def connect(self, net, inst, pin):
        self.nets[net].append((inst, pin))

    def write(self, path, leave_out=""):
        cells = {name: cell for name, cell in self.cells.items() if not leave_out or not name.startswith(leave_out)}
        lines = [
            "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.name} ;",
            "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {self.die[0]} {self.die[1]} ) ;",
            f"COMPONENTS {len(cells)} ;",
        ]
        for name, (master, x, y, orient) in cells.items():
            lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;")
        lines += ["END COMPONENTS", f"PINS {len(self.ports)} ;"]
        for port, direction in self.ports.items():
            lines.append(f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL")
            lines.append(f"      + PORT + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 0 {1000 * len(lines)} ) N ;")
        lines += ["END PINS", "SPECIALNETS 1 ;", "    - VSS ( * VSS ) + USE GROUND ;", "END SPECIALNETS"]
        nets = {net: [pin for pin in pins if pin[0] == "PIN" or pin[0] in cells] for net, pins in self.nets.items()}
        lines.append(f"NETS {len(nets)} ;")
        for net, pins in nets.items():
            lines.append(f"    - {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " + USE SIGNAL")
            lines.append("      + ROUTED Metal2 ( 1000 2000 ) ( 1000 5000 ) Via1_YY")
            lines.append("      NEW Metal3 ( 1000 5000 ) ( * 9000 ) ;")
        lines += ["END NETS", "END DESIGN"]
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")


# spares of a cluster: flops on the given clock nets, gate inputs on the tie
def add_cluster(design, prefix, x, y, orients, clocks):
    design.place(f"{prefix}_sdfrbpq_1_0", "sg13g2_sdfrbpq_1", x, y, orients[0])
    design.place(f"{prefix}_sdfrbpq_1_1", "sg13g2_sdfrbpq_1", x + 20000, y, orients[1])
    design.place(f"{prefix}_nand2_1_0", "sg13g2_nand2_1", x + 40000, y + 3780, orients[2])
    design.place(f"{prefix}_tielo_0", "sg13g2_tielo", x + 50000, y + 3780, orients[3])
    for number, clock in enumerate(clocks):
        design.connect(clock, f"{prefix}_sdfrbpq_1_{number}", "CLK")
    for pin in ("A", "B"):
        design.connect(f"{prefix}_low", f"{prefix}_nand2_1_0", pin)
    design.connect(f"{prefix}_low", f"{prefix}_tielo_0", "L_LO")


# partition: a buffered tree from port clk and a clock gate's tree
def unit():
    design = Design("unit", (100000, 80000), {"clk": "INPUT", "enable": "INPUT"})
    design.place("clkbuf_0_clk", "sg13g2_buf_1", 70000, 30240)
    design.connect("clk", "clkbuf_0_clk", "A")
    design.connect("clknet_0_clk", "clkbuf_0_clk", "X")
    design.place("u_gate.u_icg", "sg13g2_lgcp_1", 70000, 34020, "FS")
    design.connect("clk", "u_gate.u_icg", "CLK")
    design.connect("enable", "u_gate.u_icg", "GATE")
    design.connect("gated_clk", "u_gate.u_icg", "GCLK")
    add_cluster(design, "spare_core", 10000, 7560, ("N", "FS", "N", "FN"), ("clknet_0_clk", "gated_clk"))
    add_cluster(design, "u_edge.spare_edge", 10000, 60480, ("N", "N", "FS", "N"), ("clknet_0_clk", "clknet_0_clk"))
    return design


# top: three partitions, turned N, FN and W, behind a clock mux and a buffer
def chip():
    design = Design("chip", (400000, 300000), {"clk_top": "INPUT", "clk_scan": "INPUT", "test_mode": "INPUT"})
    design.place("u_clock_mux", "sg13g2_mux2_1", 5000, 260820)
    design.connect("clk_top", "u_clock_mux", "A0")
    design.connect("clk_scan", "u_clock_mux", "A1")
    design.connect("test_mode", "u_clock_mux", "S")
    design.connect("clk_root", "u_clock_mux", "X")
    design.place("u_clock_buffer", "sg13g2_buf_1", 12000, 260820)
    design.connect("clk_root", "u_clock_buffer", "A")
    design.connect("clk_unit", "u_clock_buffer", "X")
    for name, x, y, orient in (("u_unit0", 10000, 20000, "N"), ("u_unit1", 200000, 20000, "FN"),
                               ("u_unit2", 300000, 150000, "W")):
        design.place(name, "unit", x, y, orient)
        design.connect("clk_unit", name, "clk")
        design.connect("test_mode", name, "enable")
    add_cluster(design, "spare_glue", 20000, 249480, ("N", "FS", "N", "N"), ("clk_root", "clk_root"))
    return design


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for name, plan in (("unit", UNIT_PLAN), ("chip", CHIP_PLAN)):
        with open(os.path.join(folder, f"{name}.json"), "w") as stream:
            json.dump(plan, stream, indent=2)
    with open(os.path.join(folder, "unit.lef"), "w") as stream:
        stream.write(UNIT_LEF)
    unit().write(os.path.join(folder, "unit.def"))
    unit().write(os.path.join(folder, "unit_edge_removed.def"), leave_out="u_edge.spare_edge")
    chip().write(os.path.join(folder, "chip.def"))
    chip().write(os.path.join(folder, "chip_unit2_removed.def"), leave_out="u_unit2")


if __name__ == "__main__":
    main()
