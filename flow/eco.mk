# ----------------------------------------------------------------------------
# eco.mk    Revision B of lle, functional ECO on the released layout
# ----------------------------------------------------------------------------
# The released sources stay as they are. Revision B is a copy of the RTL,
# bench, model and cases with the patches of eco/ applied, in build/eco1/src.
ECO_BUILD   := $(ROOT)/build/eco1
ECO_SOURCE  := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := rtl tb model tests

$(ECO_BUILD)/stamps/source: FORCE
	@mkdir -p $(ECO_BUILD)/stamps
	@{ find $(ECO_COPIED) -type f | sort | xargs sha256sum; sha256sum $(ECO_PATCHES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SOURCE)/patched.ok: $(ECO_BUILD)/stamps/source
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; done
	touch $@

eco-source: $(ECO_SOURCE)/patched.ok

.PHONY: eco-source

ifeq ($(LEVEL),lle_eco1)
RELEASED       := $(ROOT)/build/flow
FLOORPLAN_JSON := $(RELEASED)/floorplan/floorplan.json
SCAN_CHAINS    := $(BUILD)/eco/scan_chains.txt
ECO_RESULTS     = $(BUILD)/orfs/results/ihp-sg13g2/$(RTL_TOP)/base
MIN_ROUTING_LAYER := $(shell sed -n 's/^export MIN_ROUTING_LAYER *= *//p' flow/config.mk)
MAX_ROUTING_LAYER := $(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/config.mk)

EARLY_DEF      := $(BUILD)/final/$(LEVEL).def

# ============================================================================
# Released database
# ============================================================================
# The released level is built by its own rules, from its own sources, and
# only when it is missing: make signoff and make ci build it first, so that
# no two makes work in its folder at once.
$(RELEASED)/final/stage.ok $(RELEASED)/synth/lle.v:
	$(MAKE) --no-print-directory LEVEL=lle $@

# ============================================================================
# Cones
# ============================================================================
# The released and the resynthesized netlists, register by register: the
# equivalence check names changed registers, and the script adds those that
# read a new register, lists their cones and the new registers' cones, and
# reports what else was restructured. The released synthesis with the cones
# grafted in must then be proved equal to the resynthesized netlist, so no
# changed register can be missed.
PATCH_INPUTS = $(RELEASED)/synth/lle.v $(BUILD)/synth/$(LEVEL).v flow/eco_cones.py tools/equivalence.mk

$(STAMPS)/patch: $(RELEASED)/synth/lle.v $(BUILD)/synth/$(LEVEL).v FORCE
	$(call stamp,patch,$(PATCH_INPUTS),$(NUM_CORES))

$(BUILD)/patch/patch.tcl: $(STAMPS)/patch
	@mkdir -p $(BUILD)/patch
	$(call compare_synthesis,$(realpath $(BUILD))/patch/compare,$(RELEASED)/synth/lle.v,$(BUILD)/synth/$(LEVEL).v)
	$(PYTHON) flow/eco_cones.py --old $(RELEASED)/synth/lle.v --new $(BUILD)/synth/$(LEVEL).v \
	    $(addprefix --lib ,$(TECH_SLOW_LIB_FILES)) --differing $(BUILD)/patch/compare/out/report.json \
	    --out $@.part --report $(BUILD)/patch/cones.txt --hybrid $(BUILD)/patch/hybrid.v
	$(call prove_netlists,$(realpath $(BUILD))/patch/proof,$(BUILD)/synth/$(LEVEL).v,$(BUILD)/patch/hybrid.v)
	mv $@.part $@

patch: $(BUILD)/patch/patch.tcl

# ============================================================================
# ECO on the routed database
# ============================================================================
FUNCTIONAL_ECO_INPUTS = $(RELEASED)/final/$(RTL_TOP).odb $(BUILD)/patch/patch.tcl flow/eco_rev_b.tcl \
                        flow/fastroute.tcl $(LAYOUT_SETTINGS)

$(STAMPS)/eco: $(RELEASED)/final/stage.ok $(BUILD)/patch/patch.tcl FORCE
	$(call stamp,eco,$(FUNCTIONAL_ECO_INPUTS),$(NUM_CORES))

$(BUILD)/eco/stage.ok: $(STAMPS)/eco
	rm -rf $(BUILD)/eco
	mkdir -p $(BUILD)/eco
	$(call run_functional_eco,$(RELEASED)/final/$(RTL_TOP).odb,$(BUILD)/patch/patch.tcl,$(BUILD)/eco/$(LEVEL).odb,$(BUILD)/eco)
	cp $(RELEASED)/final/$(RTL_TOP).sdc $(BUILD)/eco/$(LEVEL).sdc
	cat $(BUILD)/eco/changes.txt | head -5
	touch $@

eco: $(BUILD)/eco/stage.ok

# Final database, netlist and GDS, by the flow's last steps
FINAL_INPUTS = $(BUILD)/eco/$(LEVEL).odb scripts/gds_pins.py $(LAYOUT_SETTINGS)

$(STAMPS)/final: $(BUILD)/eco/stage.ok FORCE
	$(call stamp,final,$(FINAL_INPUTS),$(NUM_CORES))

$(BUILD)/final/stage.ok: $(STAMPS)/final
	mkdir -p $(BUILD)/final $(ECO_RESULTS)
	cp $(BUILD)/synth/$(RTL_TOP).v $(ECO_RESULTS)/1_2_yosys.v
	cp $(BUILD)/eco/$(LEVEL).odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(BUILD)/eco/$(LEVEL).sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(BUILD)/eco/$(LEVEL).sdc $(ECO_RESULTS)/5_route.sdc
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds
	$(ORFS) LLE_LEVEL=$(RTL_TOP) LLE_FLOORPLAN_DIR=$(RELEASED)/floorplan do-6_final.sdc do-6_report do-gds
	$(call run_stage_report,final,$(ECO_RESULTS)/6_final.odb,$(BUILD)/eco/router_drc.rpt)
	cp $(ECO_RESULTS)/6_final.v $(BUILD)/final/$(LEVEL).v
	$(PYTHON) scripts/gds_pins.py $(ECO_RESULTS)/6_final.gds $(BUILD)/final/$(LEVEL).gds
	cp $(ECO_RESULTS)/6_final.sdc $(BUILD)/final/$(LEVEL).sdc
	touch $@

final: $(BUILD)/final/stage.ok

.PHONY: patch eco final
endif

# ============================================================================
# Checks of revision B
# ============================================================================
ifeq ($(LEVEL),lle_eco1)
# The abstract keeps the released outline and every pin shape
$(BUILD)/released/lle.lef: $(RELEASED)/final/stage.ok flow/views_lef.tcl
	@mkdir -p $(BUILD)/released
	$(call run_lef,$(RELEASED)/final/lle.odb,$@,$(BUILD)/released/lef.log)

check-release-lef: $(BUILD)/views/$(LEVEL).lef $(BUILD)/released/lle.lef
	$(PYTHON) scripts/check_views.py same-lef --lef $< --released $(BUILD)/released/lle.lef --macro $(RTL_TOP)

.PHONY: check-release-lef
endif

ifeq ($(LEVEL),lle_eco1)
# The frozen table's exceptions are those of the ECO's change list
check-frozen-list: $(BUILD)/eco/stage.ok flow/eco_frozen.py
	$(PYTHON) flow/eco_frozen.py $(BUILD)/eco/changes.txt --check $(SIGNOFF_CONFIG)

.PHONY: check-frozen-list
endif

ifeq ($(LEVEL),lle_eco1)
# Placement picture of the final layout with the ECO's added cells marked
eco-picture: $(BUILD)/final/stage.ok scripts/unit_picture.py
	sed -n 's/^added *\([^ ]*\) .*/\1/p' $(BUILD)/eco/changes.txt | tr -d '\\' > $(BUILD)/eco/added.txt
	$(PYTHON) scripts/unit_picture.py --def $(FINAL)/$(LEVEL).def $(addprefix --lef ,$(TECH_MACRO_LEFS)) \
	    --mark $(BUILD)/eco/added.txt --out runs/layout_eco1.png

.PHONY: eco-picture
endif
