# tools of the flow
SYNTHESIS_EXE := $(or $(shell command -v gatesyn),gatesyn-is-not-installed)
ROUTER_EXE := $(or $(shell command -v laypnr),laypnr-is-not-installed)

# the stock flow drives the router in place of openroad
export OPENROAD_EXE := $(ROUTER_EXE)

# synthesis
# the caller gives SYNTH_TOP, SYNTH_OUT, SYNTH_FILES, SYNTH_SDC and
# SYNTH_PLANNED_CELLS; the netlist is SYNTH_OUT/SYNTH_TOP.v, which the stock
# flow then takes as SYNTH_NETLIST_FILES
SYNTHESIZE = $(SYNTHESIS_EXE) tools/synth.tcl

# layout scripts of the project's own
ROUTER = $(ROUTER_EXE) -exit -no_init

# the router's tree builder spends skew on setup unless it is bounded
export CTS_SKEW_ARGS := -max_skew 0.2

# equivalence of a layout's netlist with the rtl
# arguments: top, netlist, synthesis folder, work folder, rtl files
PROVE_EQUIVALENCE = tools/eqcheck/prove.sh
PROVE_EQUIVALENCE_SPARE = EQUIV_SPARES='(u_rc_out\.)?spare_' tools/eqcheck/prove.sh

# equivalence of the top's netlist with the rtl, memories and partitions
# as boxes read from their Liberty
# arguments: top, netlist, synthesis folder, work folder, Liberty files, rtl files
PROVE_TOP_EQUIVALENCE = tools/eqcheck/prove_top.sh
