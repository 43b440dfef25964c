# simulation activity of the power cases that the benches do not run, from the
# harness in tb/activity on the sources and on the routed netlists

ACTIVITY_DIR = build/activity
ACTIVITY_CASES = frozen narrow_stopped narrow_running idle
ACTIVITY_PERIOD_NS = 6.667
ACTIVITY_HARNESS = $(sort $(wildcard tb/activity/*.sv))

ACTIVITY_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
ACTIVITY_SRAMS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ACTIVITY_MODELS = $(ACTIVITY_CELLS)/sg13g2_udp.v $(ACTIVITY_CELLS)/sg13g2_stdcell.v \
	$(ACTIVITY_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(ACTIVITY_SRAMS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(ACTIVITY_SRAMS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v
ACTIVITY_BENCH = model/bsa_model_pkg.sv tb/aligner_tb_pkg.sv $(ACTIVITY_HARNESS)

# zero delay, through the simulation script of the power breakdown, which
# also writes the nets' toggle counts under dut
ACTIVITY_TIMEOUT ?= 1800
export ACTIVITY_TIMEOUT

.PHONY: activity-rtl activity-netlist

# one run of a case: arguments case, folder, sources
define activity-run
	mkdir -p $(2)
	printf '%s\n' $(3) > $(2)/$(1).f
	tools/netlist_activity.sh $(2)/$(1).f aligner_activity.dut $(2)/$(1).saif $(2)/$(1).log aligner_activity -- \
		+case=$(1) +period_ns=$(ACTIVITY_PERIOD_NS) || { tail -20 $(2)/$(1).log; echo "activity: $(1) failed, see $(2)/$(1).log"; exit 1; }
	! grep -iE '^(error|fatal)|[^a-z]error[: ]' $(2)/$(1).log
	grep -q '^ACTIVITY DONE case=$(1)$$' $(2)/$(1).log \
		|| { echo "activity: $(1) did not finish, see $(2)/$(1).log"; exit 1; }
	grep '^FIGURE window_' $(2)/$(1).log
endef

# every case on the RTL
ACTIVITY_RTL = $(wildcard rtl/common/*.sv rtl/band/*.sv rtl/top/*.sv)

activity-rtl: $(addprefix $(ACTIVITY_DIR)/rtl/,$(addsuffix .done,$(ACTIVITY_CASES)))

$(ACTIVITY_DIR)/rtl/%.done: $(ACTIVITY_HARNESS) $(ACTIVITY_RTL) $(ACTIVITY_BENCH)
	$(call activity-run,$*,$(ACTIVITY_DIR)/rtl,$(ACTIVITY_MODELS) $(ACTIVITY_RTL) $(ACTIVITY_BENCH))
	touch $@

# one case on the routed netlists, with the toggle counts of the whole run
CASE ?= idle
NETLIST_TOP ?= build/aligner-150-lp/results/ihp-sg13g2/aligner/base/6_final.v
NETLIST_BAND ?= build/band-150-lp/results/ihp-sg13g2/band/base/6_final.v

activity-netlist:
	$(call activity-run,$(CASE),$(ACTIVITY_DIR)/netlist,$(ACTIVITY_MODELS) $(NETLIST_BAND) $(NETLIST_TOP) $(ACTIVITY_BENCH))
