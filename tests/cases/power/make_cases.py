import os
import sys

out = sys.argv[1]
os.makedirs(out, exist_ok=True)

# a gated pair of flops behind a clock buffer, with an inverter between them
netlist = """module tiny (clk, enable, d, q);
  input clk;
  input enable;
  input d;
  output q;
  wire clk_root;
  wire clk_gated;
  wire stage;
  wire stage_n;
  wire reset_n;
  wire scan_off;
  sg13g2_tiehi tie (.L_HI(reset_n));
  sg13g2_tielo tie_scan (.L_LO(scan_off));
  sg13g2_buf_1 clkbuf_root (.A(clk), .X(clk_root));
  sg13g2_slgcp_1 \\u_gate.u_icg  (.GATE(enable), .SCE(scan_off), .CLK(clk_root), .GCLK(clk_gated));
  sg13g2_dfrbpq_1 first (.D(d), .CLK(clk_gated), .RESET_B(reset_n), .Q(stage));
  sg13g2_inv_1 invert (.A(stage), .Y(stage_n));
  sg13g2_dfrbpq_1 second (.D(stage_n), .CLK(clk_root), .RESET_B(reset_n), .Q(q));
endmodule
"""

nets = ["clk", "enable", "d", "q", "clk_root", "clk_gated", "stage", "stage_n", "reset_n", "scan_off"]
connections = {
    "clk": ["P clk I", "I clkbuf_root:A I"],
    "enable": ["P enable I", "I u_gate.u_icg:GATE I"],
    "d": ["P d I", "I first:D I"],
    "q": ["P q O", "I second:Q O"],
    "clk_root": ["I clkbuf_root:X O", "I u_gate.u_icg:CLK I", "I second:CLK I"],
    "clk_gated": ["I u_gate.u_icg:GCLK O", "I first:CLK I"],
    "stage": ["I first:Q O", "I invert:A I"],
    "stage_n": ["I invert:Y O", "I second:D I"],
    "reset_n": ["I tie:L_HI O", "I first:RESET_B I", "I second:RESET_B I"],
    "scan_off": ["I tie_scan:L_LO O", "I u_gate.u_icg:SCE I"],
}
spef = ['*SPEF "ieee 1481-1999"', '*DESIGN "tiny"', '*DATE "none"', '*VENDOR "none"', '*PROGRAM "make_cases.py"',
        '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', '*DIVIDER /', '*DELIMITER :', '*BUS_DELIMITER []',
        '*T_UNIT 1 NS', '*C_UNIT 1 PF', '*R_UNIT 1 OHM', '*L_UNIT 1 HENRY', ""]
for net in nets:
    spef += ["*D_NET %s 0.005" % net, "*CONN"] + ["*%s" % entry for entry in connections[net]]
    spef += ["*CAP", "1 %s 0.005" % connections[net][0].split()[1], "*END", ""]

sdc = """create_clock -name clk -period 6.667 [get_ports clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports q]
"""

regions = """gate u_gate u_gate.u_icg
clock clk "clk ungated"
default "clk ungated"
"""


# a run of 1000 ns at 1 ps: the clock every period, data at a quarter of it
def saif(names, extra=""):
    rows = {"clk": 300, "clk_root": 300, "clk_gated": 150, "enable": 20, "d": 75,
            "stage": 40, "stage_n": 40, "q": 40, "reset_n": 0, "scan_off": 0}
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
             "(TIMESCALE 1 ps)", "(DURATION 1000000)", "(INSTANCE tiny_tb", "(INSTANCE dut", "(NET"]
    for name in names:
        lines.append("(%s (T0 500000) (T1 500000) (TX 0) (TC %d))" % (name, rows[name]))
    if extra:
        lines.append(extra)
    lines += [")", ")", ")", ")"]
    return "\n".join(lines) + "\n"


files = {
    "tiny.v": netlist,
    "tiny.spef": "\n".join(spef),
    "tiny.sdc": sdc,
    "tiny.regions": regions,
    "tiny_no_gate.regions": regions.replace("gate u_gate u_gate.u_icg", "gate u_other u_other.u_icg"),
    "full.saif": saif(nets),
    "sparse.saif": saif(["clk", "clk_root", "clk_gated", "enable"]),
    "garbled.saif": saif(nets, "(stage (T0 1) (T1"),
}
for name, text in files.items():
    with open(os.path.join(out, name), "w") as file:
        file.write(text)
print("power cases written to %s" % out)
