# ----------------------------------------------------------------------------
# views.mk    Hand-off views of the final layout, their checks, flow set-up
# ----------------------------------------------------------------------------
include $(ROOT)/tools/views.mk

FINAL        ?= $(BUILD)/final
VIEWS         = $(BUILD)/views
VIEWS_LOGS    = $(VIEWS)/logs
VIEWS_CHECKS  = $(BUILD)/checks/views
VIEWS_MODES   = func shift
VIEWS_CORNERS = slow typ fast

.PHONY: views check-views flow-setup

# ============================================================================
# Corners
# ============================================================================
VIEWS_LIBS_slow = $(TECH_SLOW_LIB_FILES)
VIEWS_LIBS_typ  = $(subst _slow_1p08V_125C.lib,_typ_1p20V_25C.lib,$(TECH_SLOW_LIB_FILES))
VIEWS_LIBS_fast = $(TECH_FAST_LIB_FILES)

# Nominal rules, with the corner capacitance of flow/config.mk
VIEWS_RCX_RULES        = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
VIEWS_CAPACITANCE_slow = $(LLE_CAPACITANCE_SLOW)
VIEWS_CAPACITANCE_fast = $(LLE_CAPACITANCE_FAST)

VIEW_FILES = $(VIEWS)/$(LEVEL).gds $(VIEWS)/$(LEVEL).v $(VIEWS)/$(LEVEL).lef \
             $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(LEVEL)_$(corner).spef) \
             $(foreach mode,$(VIEWS_MODES),$(VIEWS)/$(LEVEL)_$(mode).sdc) \
             $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(LEVEL)_$(mode)_$(corner).lib))

views: $(VIEW_FILES)
	@cd $(VIEWS) && ls -l $(notdir $(VIEW_FILES))

# ============================================================================
# Layout, netlist and abstract
# ============================================================================
$(VIEWS)/$(LEVEL).gds: $(FINAL)/stage.ok
	@mkdir -p $(VIEWS)
	cp $(FINAL)/$(LEVEL).gds $@

$(VIEWS)/$(LEVEL).v: $(FINAL)/stage.ok
	@mkdir -p $(VIEWS)
	cp $(FINAL)/$(LEVEL).v $@

$(VIEWS)/$(LEVEL).lef: $(FINAL)/stage.ok flow/views_lef.tcl
	@mkdir -p $(VIEWS_LOGS)
	$(call run_views_lef)

# ============================================================================
# Parasitics
# ============================================================================
# OpenRCX in openroad from the final DEF, as sign-off extracts
$(VIEWS)/$(LEVEL)_typ.spef: $(FINAL)/stage.ok flow/views_extract.tcl
	@mkdir -p $(VIEWS_LOGS)
	PLATFORM_DIR=$(PLATFORM_DIR) TECH_MACRO_LEFS="$(TECH_MACRO_LEFS)" LLE_VIEWS_DEF=$(FINAL)/$(LEVEL).def \
	LLE_VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) LLE_VIEWS_SPEF=$@.part \
	openroad -threads $(NUM_CORES) -exit flow/views_extract.tcl > $(VIEWS_LOGS)/extract.log 2>&1 \
	|| { tail -20 $(VIEWS_LOGS)/extract.log; exit 1; }
	grep -q '^\*C_UNIT 1 PF$$' $@.part && grep -q '^\*D_NET' $@.part
	mv $@.part $@

$(VIEWS)/$(LEVEL)_slow.spef $(VIEWS)/$(LEVEL)_fast.spef: $(VIEWS)/$(LEVEL)_%.spef: $(VIEWS)/$(LEVEL)_typ.spef
	sed '1,/^\*NAME_MAP/s/^\*C_UNIT 1 PF$$/*C_UNIT $(VIEWS_CAPACITANCE_$*) PF/' $< > $@.part
	grep -q '^\*C_UNIT $(VIEWS_CAPACITANCE_$*) PF$$' $@.part
	mv $@.part $@

# ============================================================================
# Timing models and constraints
# ============================================================================
VIEWS_SDC_INPUTS = constraints/lle_common.sdc constraints/lle_views_common.sdc

$(VIEWS)/$(LEVEL)_func_%.lib: $(VIEWS)/$(LEVEL)_%.spef $(FINAL)/stage.ok flow/views_model.tcl constraints/lle_views_func.sdc $(VIEWS_SDC_INPUTS)
	$(call run_views_model,func,$*)

$(VIEWS)/$(LEVEL)_shift_%.lib: $(VIEWS)/$(LEVEL)_%.spef $(FINAL)/stage.ok flow/views_model.tcl constraints/lle_views_shift.sdc $(VIEWS_SDC_INPUTS)
	$(call run_views_model,shift,$*)

$(VIEWS)/$(LEVEL)_func.sdc $(VIEWS)/$(LEVEL)_shift.sdc: $(VIEWS)/$(LEVEL)_%.sdc: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(LEVEL)_$(corner).spef) \
        $(FINAL)/stage.ok flow/views_sdc.tcl constraints/lle_views_%.sdc $(VIEWS_SDC_INPUTS)
	$(call run_views_sdc,$*)

# ============================================================================
# Checks
# ============================================================================
# Flat timing of the final layout at the slow and the fast corner, port paths
# as a timing model states them
VIEWS_CHECK_CORNERS = slow fast

define flat_timing_rule
$$(VIEWS_CHECKS)/flat_%_$(1).txt: $$(VIEWS)/$$(LEVEL)_%.sdc $$(VIEWS)/$$(LEVEL)_$(1).spef scripts/check_views_timing.tcl
	@mkdir -p $$(VIEWS_CHECKS)
	PLATFORM_DIR=$$(PLATFORM_DIR) TECH_MACRO_LEFS="$$(TECH_MACRO_LEFS)" LLE_CHECK_LIBS="$$(VIEWS_LIBS_$(1))" \
	LLE_CHECK_DEF=$$(FINAL)/$$(LEVEL).def LLE_CHECK_SPEF=$$(VIEWS)/$$(LEVEL)_$(1).spef LLE_CHECK_SDC=$$(VIEWS)/$$(LEVEL)_$$*.sdc \
	LLE_CHECK_OUT=$$@.part openroad -threads $$(NUM_CORES) -exit scripts/check_views_timing.tcl \
	> $$(VIEWS_CHECKS)/flat_$$*_$(1).log 2>&1 || { tail -20 $$(VIEWS_CHECKS)/flat_$$*_$(1).log; exit 1; }
	mv $$@.part $$@
endef
$(foreach corner,$(VIEWS_CHECK_CORNERS),$(eval $(call flat_timing_rule,$(corner))))

# LEF against DEF, an arc or a constant for every port, and the slow and fast
# models within 20 ps of flat timing in setup, hold and both clock-to-output
# delays; every check runs, and any failure fails. A fast model written with
# the slow corner loaded as well would carry slow delays, which hide hold
# misses at the top: the fast comparison catches that.
check-views: views $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_CHECKS)/flat_$(mode)_$(corner).txt))
	@mkdir -p $(VIEWS_CHECKS)
	@failed=""; \
	$(PYTHON) scripts/check_views.py lef --lef $(VIEWS)/$(LEVEL).lef --macro $(RTL_TOP) --def $(FINAL)/$(LEVEL).def \
	    > $(VIEWS_CHECKS)/lef.txt || failed="$$failed lef"; \
	cat $(VIEWS_CHECKS)/lef.txt; \
	for mode in $(VIEWS_MODES); do \
	    $(PYTHON) scripts/check_views.py arcs --lib $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(LEVEL)_$${mode}_$(corner).lib) \
	        --sdc $(VIEWS)/$(LEVEL)_$$mode.sdc --def $(FINAL)/$(LEVEL).def > $(VIEWS_CHECKS)/arcs_$$mode.txt || failed="$$failed arcs_$$mode"; \
	    cat $(VIEWS_CHECKS)/arcs_$$mode.txt; \
	    for corner in $(VIEWS_CHECK_CORNERS); do \
	        $(PYTHON) scripts/check_views.py timing --lib $(VIEWS)/$(LEVEL)_$${mode}_$$corner.lib \
	            --flat $(VIEWS_CHECKS)/flat_$${mode}_$$corner.txt --sdc $(VIEWS)/$(LEVEL)_$$mode.sdc \
	            > $(VIEWS_CHECKS)/timing_$${mode}_$$corner.txt || failed="$$failed timing_$${mode}_$$corner"; \
	        cat $(VIEWS_CHECKS)/timing_$${mode}_$$corner.txt; \
	    done; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# ============================================================================
# Flow set-up for later blocks
# ============================================================================
SETUP               = $(BUILD)/setup
SETUP_VERSION       = 1.3
SETUP_RC_TABLE      ?= $(ROOT)/flow/rc_table.json
SETUP_MARGINS       ?= $(ROOT)/flow/stage_margins.json
SETUP_MODEL         ?= $(ROOT)/flow/stage_model.tcl
SETUP_NOTES         ?= $(ROOT)/doc/flow_setup.rst
SETUP_CORRELATION   ?= $(wildcard $(ROOT)/runs/*correlation*.rst)
SETUP_MARGIN_RECORD ?= $(wildcard $(ROOT)/runs/*stage_margins*.rst)
SETUP_CELL_LISTS    = dont_use delay_cells weak_cells scan_flops clock_buffers clock_inverter clock_gate

flow-setup: $(BUILD)/tech/tech.mk
	@test -f "$(SETUP_RC_TABLE)" || { echo "missing RC tables: $(SETUP_RC_TABLE)"; exit 1; }
	@test -f "$(SETUP_MARGINS)" || { echo "missing stage margins: $(SETUP_MARGINS)"; exit 1; }
	@test -f "$(SETUP_MODEL)" || { echo "missing stage model: $(SETUP_MODEL)"; exit 1; }
	@test -f "$(SETUP_NOTES)" || { echo "missing set-up notes: $(SETUP_NOTES)"; exit 1; }
	@test -n "$(SETUP_CORRELATION)" || { echo "missing correlation record: $(ROOT)/runs/*correlation*.rst"; exit 1; }
	@test -n "$(SETUP_MARGIN_RECORD)" || { echo "missing margin record: $(ROOT)/runs/*stage_margins*.rst"; exit 1; }
	$(PYTHON) -m json.tool $(SETUP_RC_TABLE) > /dev/null
	$(PYTHON) -c 'import hashlib, json, sys; record = json.load(open(sys.argv[1])); \
	    model = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
	    sys.exit(None if record.get("version") == sys.argv[3] and record.get("stage_model", {}).get("sha256") == model \
	    else "the stage margins are not of version " + sys.argv[3] + " with this stage model")' \
	    $(SETUP_MARGINS) $(SETUP_MODEL) $(SETUP_VERSION)
	rm -rf $(SETUP)
	mkdir -p $(SETUP)
	$(PYTHON) -c 'import json, sys; tech = json.load(open(sys.argv[1])); \
	    json.dump({key: tech[key] for key in sys.argv[3:]}, open(sys.argv[2], "w"), indent=2)' \
	    $(BUILD)/tech/tech.json $(SETUP)/cells.json $(SETUP_CELL_LISTS)
	cp $(SETUP_RC_TABLE) $(SETUP)/rc_table.json
	cp $(SETUP_MARGINS) $(SETUP)/stage_margins.json
	cp $(SETUP_MODEL) $(SETUP)/stage_model.tcl
	cp $(SETUP_NOTES) $(SETUP)/
	cp $(SETUP_CORRELATION) $(SETUP_MARGIN_RECORD) $(SETUP)/
	echo "$(SETUP_VERSION)" > $(SETUP)/VERSION
	@ls -l $(SETUP)
