# power breakdown of a routed level on a run's activity
POWER_LEVEL ?= band
POWER_RELEASE ?= 2.4
POWER_CASE ?= full
# the other cases run on the top's activity harness, which also gives the
# partitions' activity inside the top
POWER_CASES_band = full
POWER_CASES_aligner = full frozen narrow_stopped narrow_running idle
POWER_CASES = $(POWER_CASES_$(POWER_LEVEL))
POWER_PERIOD_NS ?= 6.667

# layouts of release 2.4
POWER_BAND_DIR ?= build/band-150-lp
POWER_ALIGNER_DIR ?= build/aligner-150-lp
POWER_BAND_RESULTS ?= $(POWER_BAND_DIR)/results/ihp-sg13g2/band/base
POWER_ALIGNER_RESULTS ?= $(POWER_ALIGNER_DIR)/results/ihp-sg13g2/aligner/base
POWER_BAND_SPEF ?= $(POWER_BAND_DIR)/stages/final_spef/typ.spef
POWER_ALIGNER_SPEF ?= $(POWER_ALIGNER_DIR)/stages/final_spef/typ.spef
POWER_SIGNOFF_band ?= build/signoff/band-150-lp/report.json
POWER_SIGNOFF_aligner ?= build/signoff/aligner-150-lp/report.json
POWER_SOURCES ?= .

POWER_BAND_NETLIST ?= $(POWER_BAND_RESULTS)/6_final.v
POWER_ALIGNER_NETLIST ?= $(POWER_ALIGNER_RESULTS)/6_final.v
POWER_BAND_SDC ?= flow/constraints/band_func_150.sdc
POWER_ALIGNER_SDC ?= flow/constraints/aligner_func_150.sdc
POWER_BAND_LIB ?= $(POWER_BAND_DIR)/views/band_typ.lib
POWER_SIGNOFF ?= $(POWER_SIGNOFF_$(POWER_LEVEL))

# typical corner
POWER_STDCELL_LIB ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
POWER_SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
POWER_SRAM_LIBS ?= $(foreach sram,$(POWER_SRAMS),$(POWER_SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
POWER_MACROS ?= RM_IHPSG13_* band

# simulation models
POWER_CELL_MODELS ?= $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
POWER_SRAM_MODELS ?= $(POWER_SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach sram,$(POWER_SRAMS),$(POWER_SRAM_DIR)/verilog/$(sram).v)
POWER_HARNESS_FILES ?= $(POWER_SOURCES)/model/bsa_model_pkg.sv $(POWER_SOURCES)/tb/aligner_tb_pkg.sv \
	$(sort $(wildcard tb/activity/*.sv))
POWER_NETLIST_ACTIVITY = tools/netlist_activity.sh

POWER_DIR = build/power/$(POWER_RELEASE)
POWER_OUT = $(POWER_DIR)/$(POWER_LEVEL)/$(POWER_CASE)
POWER_PARTITION_RESULT ?= $(POWER_DIR)/band/full/summary.json

export POWER_LEVEL POWER_RELEASE POWER_CASE POWER_PERIOD_NS POWER_OUT POWER_SOURCES POWER_SIGNOFF
export POWER_BAND_NETLIST POWER_BAND_SPEF POWER_BAND_SDC POWER_BAND_LIB
export POWER_ALIGNER_NETLIST POWER_ALIGNER_SPEF POWER_ALIGNER_SDC
export POWER_STDCELL_LIB POWER_SRAM_LIBS POWER_MACROS POWER_CELL_MODELS POWER_SRAM_MODELS
export POWER_HARNESS_FILES POWER_NETLIST_ACTIVITY POWER_PARTITION_RESULT

.PHONY: power-report power-table power-cases

# the top's full span counts its partitions at the partition run's figure
power-report:
	$(if $(filter aligner-full,$(POWER_LEVEL)-$(POWER_CASE)),test -s $(POWER_PARTITION_RESULT) \
		|| POWER_LEVEL=band POWER_OUT=$(POWER_DIR)/band/full POWER_SIGNOFF=$(POWER_SIGNOFF_band) flow/power/run_power.sh)
	flow/power/run_power.sh

# every case of a level, then the table and the rule on closed gates
power-table:
	$(if $(filter aligner,$(POWER_LEVEL)),test -s $(POWER_PARTITION_RESULT) \
		|| POWER_LEVEL=band POWER_CASE=full POWER_OUT=$(POWER_DIR)/band/full POWER_SIGNOFF=$(POWER_SIGNOFF_band) flow/power/run_power.sh)
	status=0; \
	for case in $(POWER_CASES); do \
		mkdir -p $(POWER_DIR)/$(POWER_LEVEL); \
		POWER_CASE=$$case POWER_OUT=$(POWER_DIR)/$(POWER_LEVEL)/$$case flow/power/run_power.sh \
			> $(POWER_DIR)/$(POWER_LEVEL)/$$case.log 2>&1 \
			|| { echo "FAIL power case $$case, see $(POWER_DIR)/$(POWER_LEVEL)/$$case"; status=1; }; \
	done; \
	python3 flow/power/power_table.py $(POWER_DIR) $(POWER_LEVEL) $(POWER_CASES) \
		| tee $(POWER_DIR)/$(POWER_LEVEL)/table.txt || status=1; \
	exit $$status

# the check on bad inputs
power-cases:
	tests/cases/power/run.sh
