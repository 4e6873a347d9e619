# ----------------------------------------------------------------------------
# Makefile    Build, layout and checks of the lle block
# ----------------------------------------------------------------------------
# Stages rerun when the content of their inputs changes: each depends on a
# stamp file of sha256 sums that is rewritten only when a sum differs.
ROOT         := $(CURDIR)
NUM_CORES    := 8

# Levels: lle (two lanes, release 1.0) and its single-lane derivative
LEVEL ?= lle
ifeq ($(LEVEL),lle)
BUILD          := $(ROOT)/build/flow
DESIGN_JSON    ?= design.json
SIGNOFF_CONFIG ?= signoff/lle.toml
else ifeq ($(LEVEL),lle_1lane)
BUILD          := $(ROOT)/build/lle_1lane
DESIGN_JSON    ?= design_1lane.json
SIGNOFF_CONFIG ?= signoff/lle_1lane.toml
UNIT_PREFIX    := u_lle.
# Here synthesis folded the reset synchronizers' bypass multiplexers into
# AND-OR gates that leave rst_n a timing arc to every register under
# test_mode = 0, so they keep their written form. At lle it kept the
# multiplexers unasked, and the setting would move its netlist.
SYNTH_DONT_TOUCH := u_lle.u_core_rst_sync u_lle.u_port_rst_sync
else ifeq ($(LEVEL),lle_eco1)
BUILD          := $(ROOT)/build/eco1
DESIGN_JSON    ?= design_eco1.json
SIGNOFF_CONFIG ?= signoff/lle_eco1.toml
else
$(error unknown LEVEL $(LEVEL): lle, lle_1lane or lle_eco1)
endif
STAMPS := $(BUILD)/stamps
FLOORPLAN_JSON ?= $(BUILD)/floorplan/floorplan.json
SCAN_CHAINS    ?= $(BUILD)/place/scan_chains.txt
.DEFAULT_GOAL := all
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS       := RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
PYTHON       := python3

include tools/tools.mk
include tools/sim.mk
include tools/equivalence.mk
include tools/eco.mk
include flow/eco.mk

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts grt route eco final check-floorplan check-final check-utilization check-sram-inputs reset-paths \
        check-clock check-feeds scan-sim reset-sim equivalence check-pending hold-buffers early draft signoff ci clean FORCE

all: place check-floorplan

# ============================================================================
# Design sources
# ============================================================================
design_field = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open("$(DESIGN_JSON)")).get("$(1)") or []; print(value if isinstance(value, str) else " ".join(map(str, value)))' 2>/dev/null)
RTL_TOP     := $(call design_field,top)
RTL_FILES   := $(call design_field,files)
RTL_INCLUDE := $(call design_field,inc)
RTL_DEFINES := $(call design_field,defines)

HOLD_SLACK_MARGIN := $(shell sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' flow/config.mk)
export LLE_CAPACITANCE_SLOW := $(shell sed -n 's/^export LLE_CAPACITANCE_SLOW *= *//p' flow/config.mk)
export LLE_CAPACITANCE_FAST := $(shell sed -n 's/^export LLE_CAPACITANCE_FAST *= *//p' flow/config.mk)
FILL_CELLS        := $(shell sed -n 's/^export FILL_CELLS *= *//p' flow/config.mk)

# stamp NAME FILES SETTINGS
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2) || echo missing; echo '$(3)'; } > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1); then rm $(STAMPS)/$(1).new; else mv $(STAMPS)/$(1).new $(STAMPS)/$(1); fi
endef

# ============================================================================
# Technology set-up
# ============================================================================
TECH_INPUTS = flow/techsetup.py $(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(STAMPS)/tech: FORCE
	$(call stamp,tech,$(TECH_INPUTS),$(MACROS))

$(BUILD)/tech/tech.mk: $(STAMPS)/tech
	$(PYTHON) flow/techsetup.py $(addprefix --macro ,$(MACROS)) --out $(BUILD)/tech

include $(BUILD)/tech/tech.mk

# ============================================================================
# Synthesis
# ============================================================================
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl tools/tools.mk \
               constraints/lle_flow.sdc constraints/lle_common.sdc $(BUILD)/tech/tech.mk

$(STAMPS)/synth: $(if $(filter lle_eco1,$(LEVEL)),$(ECO_SOURCE)/patched.ok) FORCE
	$(call stamp,synth,$(SYNTH_INPUTS),$(SYNTH_EFFORT) $(SYNTH_DONT_TOUCH))

$(BUILD)/synth/$(LEVEL).v: $(STAMPS)/synth
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(BUILD)/synth
	$(call run_synthesis,$(BUILD)/synth)
	$(if $(filter-out $(RTL_TOP),$(LEVEL)),cp $(BUILD)/synth/$(RTL_TOP).v $@)
	$(PYTHON) scripts/unit_area.py --netlist $(BUILD)/synth/$(LEVEL).v --tech $(BUILD)/tech/tech.json $(if $(UNIT_PREFIX),--prefix $(UNIT_PREFIX)) > $(BUILD)/synth/units.txt
	@cat $(BUILD)/synth/units.txt

synth: $(BUILD)/synth/$(LEVEL).v

# ============================================================================
# Layout flow
# ============================================================================
ORFS_WORK = $(BUILD)/orfs
RESULTS   = $(ORFS_WORK)/results/ihp-sg13g2/$(LEVEL)/base
REPORTS   = $(ORFS_WORK)/reports/ihp-sg13g2/$(LEVEL)/base
LOGS      = $(ORFS_WORK)/logs/ihp-sg13g2/$(LEVEL)/base
ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
            LLE_ROOT=$(ROOT) LLE_BUILD=$(BUILD) LLE_LEVEL=$(LEVEL) NUM_CORES=$(NUM_CORES) \
            DONT_USE_CELLS="$(TECH_DONT_USE)" $(LAYOUT_TOOL_ARGS)
LAYOUT_SETTINGS = flow/config.mk tools/tools.mk $(BUILD)/tech/tech.mk flow/stage_report.tcl flow/stage_model.tcl \
                  constraints/lle_flow.sdc constraints/lle_common.sdc

# save_stage STAGE ORFS_NAME and restore_stage: each stage keeps its own
# database and constraints, and puts them back into the flow's results
# before the next stage runs, so that no stage depends on a stale folder.
define save_stage
	cp $(RESULTS)/$(2).sdc $(BUILD)/$(1)/$(LEVEL).sdc
endef
define restore_stage
	mkdir -p $(RESULTS)
	cp $(BUILD)/$(1)/$(LEVEL).odb $(RESULTS)/$(2).odb
	cp $(BUILD)/$(1)/$(LEVEL).sdc $(RESULTS)/$(2).sdc
endef

ifneq ($(LEVEL),lle_eco1)
# Floorplan: die from the netlist, macros, rows, pins, grid, scan flops
FLOORPLAN_INPUTS = $(BUILD)/synth/$(LEVEL).v flow/floorplan.py flow/scan_swap.tcl flow/macro_place.tcl \
                   flow/rows.tcl flow/pdn.tcl flow/tracks.tcl flow/fastroute.tcl flow/clock_layers.tcl $(LAYOUT_SETTINGS)

$(STAMPS)/floorplan: $(BUILD)/synth/$(LEVEL).v FORCE
	$(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(NUM_CORES))

$(BUILD)/floorplan/stage.ok: $(STAMPS)/floorplan
	$(PYTHON) flow/floorplan.py --tech $(BUILD)/tech/tech.json --netlist $(BUILD)/synth/$(LEVEL).v --out $(BUILD)/floorplan
	mkdir -p $(RESULTS)
	cp $(BUILD)/synth/$(LEVEL).v $(RESULTS)/1_2_yosys.v
	echo "source $(ROOT)/constraints/lle_flow.sdc" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call run_stage_report,floorplan,$(RESULTS)/2_floorplan.odb)
	$(call save_stage,floorplan,2_floorplan)
	touch $@

floorplan: $(BUILD)/floorplan/stage.ok

# Placement: scan chains stitched after the first global placement
PLACE_INPUTS = $(BUILD)/floorplan/$(LEVEL).odb flow/scan_stitch.tcl $(LAYOUT_SETTINGS)

$(STAMPS)/place: $(BUILD)/floorplan/stage.ok FORCE
	$(call stamp,place,$(PLACE_INPUTS),$(NUM_CORES))

$(BUILD)/place/stage.ok: $(STAMPS)/place
	mkdir -p $(BUILD)/place
	$(call restore_stage,floorplan,2_floorplan)
	$(ORFS) do-place
	$(call run_stage_report,place,$(RESULTS)/3_place.odb)
	$(call save_stage,place,3_place)
	touch $@

place: $(BUILD)/place/stage.ok

# Clock tree: constraints read again on the built tree, then repair
CTS_INPUTS = $(BUILD)/place/$(LEVEL).odb flow/post_cts.tcl flow/clock_layers.tcl $(LAYOUT_SETTINGS)

$(STAMPS)/cts: $(BUILD)/place/stage.ok FORCE
	$(call stamp,cts,$(CTS_INPUTS),$(NUM_CORES))

$(BUILD)/cts/stage.ok: $(STAMPS)/cts
	mkdir -p $(BUILD)/cts
	$(call restore_stage,place,3_place)
	$(ORFS) do-cts
	$(call run_stage_report,cts,$(RESULTS)/4_cts.odb)
	$(call save_stage,cts,4_cts)
	touch $@

cts: $(BUILD)/cts/stage.ok

# Global routing: repair on the routes' parasitics, antenna repair
GRT_INPUTS = $(BUILD)/cts/$(LEVEL).odb flow/fastroute.tcl flow/clock_layers.tcl $(LAYOUT_SETTINGS)

$(STAMPS)/grt: $(BUILD)/cts/stage.ok FORCE
	$(call stamp,grt,$(GRT_INPUTS),$(NUM_CORES))

$(BUILD)/grt/stage.ok: $(STAMPS)/grt
	mkdir -p $(BUILD)/grt
	$(call restore_stage,cts,4_cts)
	$(ORFS) do-5_1_grt
	cp $(LOGS)/5_1_grt.log $(BUILD)/grt/global_route.log
	$(call run_stage_report,grt,$(RESULTS)/5_1_grt.odb)
	$(call save_stage,grt,5_1_grt)
	touch $@

grt: $(BUILD)/grt/stage.ok

# Detailed routing, antenna repair and filler
ROUTE_INPUTS = $(BUILD)/grt/$(LEVEL).odb $(LAYOUT_SETTINGS)

$(STAMPS)/route: $(BUILD)/grt/stage.ok FORCE
	$(call stamp,route,$(ROUTE_INPUTS),$(NUM_CORES))

$(BUILD)/route/stage.ok: $(STAMPS)/route
	mkdir -p $(BUILD)/route
	$(call restore_stage,grt,5_1_grt)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(REPORTS)/5_route_drc.rpt $(BUILD)/route/router_drc.rpt
	$(call run_stage_report,route,$(RESULTS)/5_route.odb,$(BUILD)/route/router_drc.rpt)
	$(call save_stage,route,5_route)
	touch $@

route: $(BUILD)/route/stage.ok

# ECO on the routed database: last setup, hold and slew repairs on
# extracted parasitics, rerouted, filled again
ECO_INPUTS = $(BUILD)/route/$(LEVEL).odb tools/eco.tcl $(LAYOUT_SETTINGS)

$(STAMPS)/eco: $(BUILD)/route/stage.ok FORCE
	$(call stamp,eco,$(ECO_INPUTS),$(NUM_CORES))

$(BUILD)/eco/stage.ok: $(STAMPS)/eco
	mkdir -p $(BUILD)/eco
	$(call restore_stage,route,5_route)
	$(call run_eco,$(RESULTS)/5_route.odb,$(RESULTS)/6_1_fill.odb,$(BUILD)/eco)
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc
	$(call run_stage_report,eco,$(RESULTS)/6_1_fill.odb,$(BUILD)/eco/router_drc.rpt)
	$(call save_stage,eco,6_1_fill)
	touch $@

eco: $(BUILD)/eco/stage.ok

# Final database, netlist and GDS
FINAL_INPUTS = $(BUILD)/eco/$(LEVEL).odb scripts/gds_pins.py $(LAYOUT_SETTINGS)

$(STAMPS)/final: $(BUILD)/eco/stage.ok FORCE
	$(call stamp,final,$(FINAL_INPUTS),$(NUM_CORES))

$(BUILD)/final/stage.ok: $(STAMPS)/final
	mkdir -p $(BUILD)/final
	$(call restore_stage,eco,6_1_fill)
	rm -f $(RESULTS)/6_final.* $(RESULTS)/6_1_merged.gds
	$(ORFS) do-6_final.sdc do-6_report do-gds
	$(call run_stage_report,final,$(RESULTS)/6_final.odb,$(BUILD)/eco/router_drc.rpt)
	cp $(RESULTS)/6_final.v $(BUILD)/final/$(LEVEL).v
	$(PYTHON) scripts/gds_pins.py $(RESULTS)/6_final.gds $(BUILD)/final/$(LEVEL).gds
	$(call save_stage,final,6_final)
	touch $@

final: $(BUILD)/final/stage.ok
endif

# ============================================================================
# Checks
# ============================================================================
CHECKS = $(BUILD)/checks
FINAL  = $(BUILD)/final

# Hand-off views of the final layout and their checks
include flow/views.mk

# Wire RC fitted to extraction, and the stage margins
include flow/correlation.mk

check-floorplan: $(BUILD)/place/stage.ok
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/place/$(LEVEL).def --floorplan $(FLOORPLAN_JSON) \
	    --tech $(BUILD)/tech/tech.json --config flow/config.mk --scan

# Final layout against the floorplan: macros, pins, chains, layers
check-final: $(FINAL)/stage.ok
	$(PYTHON) scripts/check_floorplan.py --def $(FINAL)/$(LEVEL).def --floorplan $(FLOORPLAN_JSON) \
	    --tech $(BUILD)/tech/tech.json --config flow/config.mk --scan --stage final --pending signoff/pending

# Utilization of the final layout, (cells + macros) / core, against 62%
check-utilization: $(FINAL)/stage.ok
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/check_floorplan.py --def $(FINAL)/$(LEVEL).def --floorplan $(FLOORPLAN_JSON) \
	    --tech $(BUILD)/tech/tech.json --config flow/config.mk --stage final --figure $(CHECKS)/utilization.txt

# Insertion delay, skew, SRAM lead and tree slew of clk, by mode, on the
# views' slow and fast extraction
define clock_check
	LLE_CHECK_MODE=$(1) LLE_CHECK_DEF=$(FINAL)/$(LEVEL).def LLE_CHECK_SDC=$(ROOT)/constraints/lle_$(1).sdc \
	LLE_CHECK_SPEF_SLOW=$(VIEWS)/$(LEVEL)_slow.spef LLE_CHECK_SPEF_FAST=$(VIEWS)/$(LEVEL)_fast.spef \
	LLE_CHECK_REPORT=$(CHECKS)/clock_$(1).txt PLATFORM_DIR=$(PLATFORM_DIR) TECH_MACRO_LEFS="$(TECH_MACRO_LEFS)" \
	TECH_SLOW_LIB_FILES="$(TECH_SLOW_LIB_FILES)" TECH_FAST_LIB_FILES="$(TECH_FAST_LIB_FILES)" \
	openroad -threads $(NUM_CORES) -no_init -no_splash -exit scripts/check_clock_tree.tcl > $(CHECKS)/clock_$(1).log 2>&1 \
	|| { grep -E "FAIL|ERROR|Error" $(CHECKS)/clock_$(1).log | head -20; exit 1; }
endef

check-clock: $(FINAL)/stage.ok $(VIEWS)/$(LEVEL)_slow.spef $(VIEWS)/$(LEVEL)_fast.spef
	@mkdir -p $(CHECKS)
	$(call clock_check,func)
	$(call clock_check,shift)

# Supply feed points of the sign-off configuration against the final grid
check-feeds: $(FINAL)/stage.ok
	$(PYTHON) flow/signoff_draft.py --def $(FINAL)/$(LEVEL).def --check $(SIGNOFF_CONFIG)

# Scan shift through all 16 chains, and control outputs known after reset
scan-sim: $(FINAL)/stage.ok
	@mkdir -p $(CHECKS)
	$(call run_netlist_sim,$(FINAL)/$(LEVEL).v,scripts/sim/scan_shift_tb.sv,scan_shift_tb,$(CHECKS)/scan_shift.log,\
	    $$(awk '{printf "+chain_length_%d=%s ", NR - 1, $$4}' $(SCAN_CHAINS)))

reset-sim: $(FINAL)/stage.ok
	@mkdir -p $(CHECKS)
	$(call run_netlist_sim,$(FINAL)/$(LEVEL).v,scripts/sim/reset_x_tb.sv,reset_x_tb,$(CHECKS)/reset_x.log,)

# RTL against the final netlist, scan held off
equivalence: $(FINAL)/stage.ok
	$(call run_equivalence,$(FINAL)/$(LEVEL).v)

# No register with an asynchronous clear drives an SRAM input, and the core
# reset's paths into the memory enables are timed and met at both corners
check-sram-inputs: $(FINAL)/stage.ok
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/check_sram_inputs.py $(FINAL)/$(LEVEL).v > $(CHECKS)/sram_inputs.txt || { cat $(CHECKS)/sram_inputs.txt; exit 1; }
	@tail -6 $(CHECKS)/sram_inputs.txt

# reset_paths CORNER: one corner a session, from the views' extraction
define reset_paths
	LLE_CHECK_CORNER=$(1) LLE_CHECK_OUT=$(CHECKS)/reset_paths_$(1).txt LLE_CHECK_DEF=$(FINAL)/$(LEVEL).def \
	LLE_CHECK_SPEF=$(VIEWS)/$(LEVEL)_$(1).spef LLE_CHECK_LIBS="$(VIEWS_LIBS_$(1))" \
	LLE_CHECK_SDC=$(ROOT)/constraints/lle_func.sdc LLE_CHECK_PREFIX=$(UNIT_PREFIX) PLATFORM_DIR=$(PLATFORM_DIR) TECH_MACRO_LEFS="$(TECH_MACRO_LEFS)" \
	openroad -threads $(NUM_CORES) -no_init -no_splash -exit scripts/reset_paths.tcl > $(CHECKS)/reset_paths_$(1).log 2>&1 \
	|| { tail -5 $(CHECKS)/reset_paths_$(1).log; exit 1; }
	head -7 $(CHECKS)/reset_paths_$(1).txt
endef

reset-paths: $(VIEWS)/$(LEVEL)_slow.spef $(VIEWS)/$(LEVEL)_fast.spef
	@mkdir -p $(CHECKS)
	$(call reset_paths,slow)
	$(call reset_paths,fast)

# Negative slack and limit violations of the final stage against the open items
hold-buffers: $(FINAL)/stage.ok
	$(PYTHON) scripts/hold_buffers.py $(FINAL)/$(LEVEL).v

check-pending: $(FINAL)/stage.ok
	$(PYTHON) scripts/check_pending.py --figures $(FINAL)/figures.txt --pending signoff/pending --name $(LEVEL)



EARLY_DEF ?= $(BUILD)/place/$(LEVEL).def

early: $(dir $(EARLY_DEF))stage.ok
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF)

# Draft of the sign-off configuration, with this layout's feed points
$(BUILD)/$(LEVEL).toml.draft: $(FINAL)/stage.ok flow/signoff_draft.py
	$(PYTHON) flow/signoff_draft.py --def $(FINAL)/$(LEVEL).def --level $(LEVEL) --out $@
	signoff validate $@

draft: $(BUILD)/$(LEVEL).toml.draft

# Own checks of the final layout, then the whole sign-off of one level;
# every check runs, and the target fails if any one failed.
# SIGNOFF_ARGS=--record renews the level's rows of runs/signoff.csv.
SIGNOFF_ARGS ?=
OWN_CHECKS = check-clock check-utilization check-feeds scan-sim reset-sim equivalence check-views \
             check-sram-inputs reset-paths correlation check-stage-margins

# Revision B has no placement, clock tree or global route of its own, so its
# stage margins cannot be checked; its abstract is held to the release's.
ifeq ($(LEVEL),lle_eco1)
OWN_CHECKS := $(filter-out check-stage-margins,$(OWN_CHECKS)) check-release-lef check-frozen-list
endif

signoff-level: $(FINAL)/stage.ok
	@failed=""; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Continuous integration of one level: model, bench, coverage and mutants,
# the flow at full size to the final layout, open items, early sign-off of
# the placement, floorplan and equivalence, and for lle the proof that its
# netlist still equals release 1.0's RTL
ci-level: ci-function-level ci-layout-level

ci-function-level: $(if $(filter lle_eco1,$(LEVEL)),eco-source)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci

ci-layout-level:
	$(MAKE) final
	$(MAKE) check-pending
	$(MAKE) early
	$(MAKE) check-final
	$(MAKE) equivalence
	$(if $(filter lle,$(LEVEL)),$(MAKE) check-release-rtl)
	$(if $(filter lle_eco1,$(LEVEL)),$(MAKE) check-frozen-list)

# ============================================================================
# Both levels
# ============================================================================
# The two levels run side by side, each with its log in build/. Within a
# level every step runs in turn: the flow's targets must not overlap.
# Revision B starts from lle's final database, so lle's layout is built
# first. The levels' own steps then run two at a time: three whole sign-off
# runs side by side needed more than the machine's 47 GB (run R21).
LEVELS = lle lle_1lane lle_eco1
LEVEL_LOGS = $(ROOT)/build/logs
LEVEL_TARGETS = $(foreach step,signoff ci ci-function ci-layout final,$(addprefix $(step)-,$(LEVELS)))

.PHONY: signoff-level ci-level ci-function-level ci-layout-level $(LEVEL_TARGETS)

signoff:
	$(MAKE) --no-print-directory -j 2 final-lle final-lle_1lane
	$(MAKE) --no-print-directory -j 2 signoff-lle_eco1 signoff-lle_1lane signoff-lle

ci:
	$(PYTHON) model/test_model.py
	$(MAKE) --no-print-directory -j 3 ci-lle ci-lle_1lane ci-function-lle_eco1
	$(MAKE) --no-print-directory ci-layout-lle_eco1

final-lle final-lle_1lane final-lle_eco1: final-%:
	@mkdir -p $(LEVEL_LOGS)
	$(MAKE) --no-print-directory -j 1 LEVEL=$* final > $(LEVEL_LOGS)/final-$*.log 2>&1 || { tail -40 $(LEVEL_LOGS)/final-$*.log; exit 1; }

$(filter-out final-%,$(LEVEL_TARGETS)):
	@mkdir -p $(LEVEL_LOGS)
	@echo "$@: log in $(LEVEL_LOGS)/$@.log"
	@$(MAKE) --no-print-directory -j 1 LEVEL=$(lastword $(subst -, ,$@)) $(subst -$(lastword $(subst -, ,$@)),,$@)-level \
	    > $(LEVEL_LOGS)/$@.log 2>&1 || { tail -40 $(LEVEL_LOGS)/$@.log; echo "$@ failed"; exit 1; }
	@grep -E "^(SIGNOFF|failed:|PASS|FAIL)" $(LEVEL_LOGS)/$@.log | tail -20
	@echo "$@ passed"

clean:
	rm -rf $(BUILD)
