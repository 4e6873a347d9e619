# ----------------------------------------------------------------------------
# Makefile    Build, layout and checks of the lle block
# ----------------------------------------------------------------------------
# Stages rerun when the content of their inputs changes: each depends on a
# stamp file of sha256 sums that is rewritten only when a sum differs.
ROOT         := $(CURDIR)
BUILD        := $(ROOT)/build/flow
STAMPS       := $(BUILD)/stamps
NUM_CORES    := 8
DESIGN_JSON  ?= design.json
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS       := RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
PYTHON       := python3

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route check-floorplan early ci clean FORCE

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

$(STAMPS)/synth: FORCE
	$(call stamp,synth,$(SYNTH_INPUTS),$(SYNTH_EFFORT))

$(BUILD)/synth/lle.v: $(STAMPS)/synth
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(BUILD)/synth
	$(call run_synthesis,$(BUILD)/synth)
	$(PYTHON) scripts/unit_area.py --netlist $(BUILD)/synth/lle.v --tech $(BUILD)/tech/tech.json > $(BUILD)/synth/units.txt
	@cat $(BUILD)/synth/units.txt

synth: $(BUILD)/synth/lle.v

# ============================================================================
# Layout flow
# ============================================================================
ORFS_WORK = $(BUILD)/orfs
RESULTS   = $(ORFS_WORK)/results/ihp-sg13g2/lle/base
ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
            LLE_ROOT=$(ROOT) LLE_BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) \
            DONT_USE_CELLS="$(TECH_DONT_USE)" $(LAYOUT_TOOL_ARGS)
LAYOUT_SETTINGS = flow/config.mk tools/tools.mk $(BUILD)/tech/tech.mk flow/stage_report.tcl \
                  constraints/lle_flow.sdc constraints/lle_common.sdc

# save_stage STAGE ORFS_NAME and restore_stage: each stage keeps its own
# database and constraints, and puts them back into the flow's results
# before the next stage runs, so that no stage depends on a stale folder.
define save_stage
	cp $(RESULTS)/$(2).sdc $(BUILD)/$(1)/lle.sdc
endef
define restore_stage
	mkdir -p $(RESULTS)
	cp $(BUILD)/$(1)/lle.odb $(RESULTS)/$(2).odb
	cp $(BUILD)/$(1)/lle.sdc $(RESULTS)/$(2).sdc
endef

# Floorplan: die from the netlist, macros, rows, pins, grid, scan flops
FLOORPLAN_INPUTS = $(BUILD)/synth/lle.v flow/floorplan.py flow/scan_swap.tcl flow/macro_place.tcl \
                   flow/rows.tcl flow/pdn.tcl flow/tracks.tcl flow/fastroute.tcl $(LAYOUT_SETTINGS)

$(STAMPS)/floorplan: $(BUILD)/synth/lle.v FORCE
	$(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(NUM_CORES))

$(BUILD)/floorplan/stage.ok: $(STAMPS)/floorplan
	$(PYTHON) flow/floorplan.py --tech $(BUILD)/tech/tech.json --netlist $(BUILD)/synth/lle.v --out $(BUILD)/floorplan
	mkdir -p $(RESULTS)
	cp $(BUILD)/synth/lle.v $(RESULTS)/1_2_yosys.v
	echo "source $(ROOT)/constraints/lle_flow.sdc" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call run_stage_report,floorplan,$(RESULTS)/2_floorplan.odb)
	$(call save_stage,floorplan,2_floorplan)
	touch $@

floorplan: $(BUILD)/floorplan/stage.ok

# Placement: scan chains stitched after the first global placement
PLACE_INPUTS = $(BUILD)/floorplan/lle.odb flow/scan_stitch.tcl $(LAYOUT_SETTINGS)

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
CTS_INPUTS = $(BUILD)/place/lle.odb flow/post_cts.tcl $(LAYOUT_SETTINGS)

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

# Routing
ROUTE_INPUTS = $(BUILD)/cts/lle.odb $(LAYOUT_SETTINGS)

$(STAMPS)/route: $(BUILD)/cts/stage.ok FORCE
	$(call stamp,route,$(ROUTE_INPUTS),$(NUM_CORES))

$(BUILD)/route/stage.ok: $(STAMPS)/route
	mkdir -p $(BUILD)/route
	$(call restore_stage,cts,4_cts)
	$(ORFS) do-route
	$(call run_stage_report,route,$(RESULTS)/5_route.odb)
	$(call save_stage,route,5_route)
	touch $@

route: $(BUILD)/route/stage.ok

# ============================================================================
# Checks
# ============================================================================
check-floorplan: $(BUILD)/place/stage.ok
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/place/lle.def --floorplan $(BUILD)/floorplan/floorplan.json \
	    --tech $(BUILD)/tech/tech.json --config flow/config.mk --scan

SIGNOFF_CONFIG ?= signoff/lle.toml

early: $(BUILD)/place/stage.ok
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/lle.def

# Draft of the sign-off configuration, with this layout's feed points
$(BUILD)/lle.toml.draft: $(BUILD)/place/stage.ok flow/signoff_draft.py
	$(PYTHON) flow/signoff_draft.py --def $(BUILD)/place/lle.def --out $@
	signoff validate $@

draft: $(BUILD)/lle.toml.draft

ci:
	$(PYTHON) model/test_model.py
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan

clean:
	rm -rf $(BUILD)
