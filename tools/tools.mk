# ----------------------------------------------------------------------------
# tools.mk    Tool commands for synthesis, layout, simulation and proofs
# ----------------------------------------------------------------------------
GATESYN ?= gatesyn
LAYPNR  ?= $(shell command -v laypnr)
POPPY   ?= poppy
EQCHECK ?= eqcheck

# ============================================================================
# Synthesis
# ============================================================================
SYNTH_SCRIPT = $(ROOT)/tools/synth.tcl
SYNTH_EFFORT = medium

# run_synthesis OUT: the netlist and reports go to OUT
define run_synthesis
	SYNTH_OUT=$(1) \
	SYNTH_THREADS=$(NUM_CORES) \
	SYNTH_TOP=$(RTL_TOP) \
	SYNTH_FILES="$(RTL_FILES)" \
	SYNTH_INCLUDE="$(RTL_INCLUDE)" \
	SYNTH_DEFINES="$(RTL_DEFINES)" \
	SYNTH_LIBS="$(TECH_SLOW_LIB_FILES)" \
	SYNTH_DONT_USE="$(TECH_SYNTH_DONT_USE)" \
	SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	SYNTH_CELL_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	SYNTH_MACRO_LEFS="$(TECH_MACRO_LEFS)" \
	SYNTH_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	SYNTH_SDC=$(ROOT)/constraints/lle_flow.sdc \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_DONT_TOUCH="$(SYNTH_DONT_TOUCH)" \
	$(GATESYN) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
endef

# ============================================================================
# Place and route
# ============================================================================
# The flow runs its OpenROAD steps on laypnr. Its repair would also buffer
# nets against crosstalk, which sign-off does not time; that stays off.
LAYOUT_TOOL_ARGS = OPENROAD_EXE=$(LAYPNR)
export PNR_AIM_PARTS = -noise_cures 0

# The tree builder spends skew on the data paths unless it is bounded: it
# clocked the SRAMs 1.1 ns ahead of their registers. 0.3 ns keeps the SRAM
# lead within its budget and leaves room for routing under the 0.6 ns limit.
export CTS_TOOL_ARGS = -max_skew 0.3

# run_stage_report STAGE ODB [DRC]: DEF, timing and checks of a stage; DRC
# is the router's marker report of a routed stage
define run_stage_report
	LLE_LEVEL=$(LEVEL) LLE_STAGE=$(1) LLE_STAGE_ODB=$(2) LLE_STAGE_DIR=$(BUILD)/$(1) LLE_STAGE_DRC=$(3) \
	LLE_TECH_DIR=$(BUILD)/tech LLE_FLOW_SDC=$(ROOT)/constraints/lle_flow.sdc \
	TECH_SLOW_LIB_FILES="$(TECH_SLOW_LIB_FILES)" TECH_FAST_LIB_FILES="$(TECH_FAST_LIB_FILES)" \
	PLATFORM_DIR=$(PLATFORM_DIR) HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) \
	$(LAYPNR) -threads $(NUM_CORES) -exit $(ROOT)/flow/stage_report.tcl > $(BUILD)/$(1)/stage_report.log 2>&1 \
	|| { grep -E "FAIL|ERROR" $(BUILD)/$(1)/stage_report.log | head -20; exit 1; }
	! grep -E "$(UNMATCHED_CONSTRAINT)" $(BUILD)/$(1)/stage_report.log
endef

# run_endpoint_split STAGE ODB OUT [ENDPOINTS]: setup paths of a stage's
# database, with the clock network delays of launch and capture
define run_endpoint_split
	LLE_SPLIT_STAGE=$(1) LLE_SPLIT_ODB=$(2) LLE_SPLIT_OUT=$(3) $(if $(4),LLE_SPLIT_ENDPOINTS=$(4)) \
	LLE_SPLIT_COUNT=$(SPLIT_COUNT) LLE_SPLIT_SDC=$(ROOT)/constraints/lle_flow.sdc LLE_SPLIT_MODEL=$(SPLIT_MODEL) \
	LLE_TECH_DIR=$(BUILD)/tech TECH_SLOW_LIB_FILES="$(TECH_SLOW_LIB_FILES)" \
	$(LAYPNR) -threads $(RC_THREADS) -exit $(ROOT)/scripts/endpoint_split.tcl > $(3).log 2>&1 || { tail -5 $(3).log; exit 1; }
endef

# run_eco IN OUT DIR: repair of the routed database, rerouted and filled
define run_eco
	LLE_ECO_IN=$(1) LLE_ECO_OUT=$(2) LLE_ECO_DIR=$(3) LLE_TECH_DIR=$(BUILD)/tech \
	LLE_FLOW_SDC=$(ROOT)/constraints/lle_flow.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	TECH_SLOW_LIB_FILES="$(TECH_SLOW_LIB_FILES)" TECH_FAST_LIB_FILES="$(TECH_FAST_LIB_FILES)" \
	TECH_DONT_USE="$(TECH_DONT_USE)" HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) FILL_CELLS="$(FILL_CELLS)" \
	$(LAYPNR) -threads $(NUM_CORES) -exit $(ROOT)/tools/eco.tcl > $(3)/eco.log 2>&1 \
	|| { tail -30 $(3)/eco.log; exit 1; }
endef

# The timer's warnings for a constraint whose objects match nothing
UNMATCHED_CONSTRAINT = STA-(0363|0364|0365|0366|0367|0471)

# ============================================================================
# Versions
# ============================================================================
tool-versions:
	@$(GATESYN) --version
	@$(LAYPNR) --version
	@$(POPPY) --version
	@$(EQCHECK) --version
.PHONY: tool-versions

# Tools that the build needs, installed with the machine
tool-check:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) signoff verilator; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
.PHONY: tool-check
