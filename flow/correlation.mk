# ----------------------------------------------------------------------------
# correlation.mk    Wire RC fit and stage margins against extraction
# ----------------------------------------------------------------------------
# BUILD, FINAL, ROOT, PLATFORM_DIR and PYTHON come from the project's Makefile.
CORRELATION = $(BUILD)/correlation
RC_RULES    = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
RC_LEFS     = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(TECH_MACRO_LEFS)
RC_THREADS  = 4

# The fitted table feeds the set-RC file of the tech folder, which every
# layout stage reads
TECH_INPUTS     += flow/rc_table.json
LAYOUT_SETTINGS += $(BUILD)/tech/rc.tcl flow/stage_margins.json

.PHONY: correlation rc-fit stage-margins check-stage-margins stage-split

# Extraction of the final layout as sign-off makes it, on the kit's nominal rules
$(CORRELATION)/rcx_nominal.spef: $(FINAL)/stage.ok scripts/rc_extract.tcl
	@mkdir -p $(CORRELATION)
	LLE_RC_DEF=$(FINAL)/$(LEVEL).def LLE_RC_RULES=$(RC_RULES) LLE_RC_SPEF=$@.part LLE_RC_LEFS="$(RC_LEFS)" \
	openroad -threads $(RC_THREADS) -no_init -no_splash -exit $(ROOT)/scripts/rc_extract.tcl > $(CORRELATION)/extract.log 2>&1 \
	|| { tail -20 $(CORRELATION)/extract.log; exit 1; }
	mv $@.part $@

# Per-layer R and C and via R fitted to that extraction
rc-fit: $(CORRELATION)/rcx_nominal.spef
	$(PYTHON) scripts/rc_fit.py --def $(FINAL)/$(LEVEL).def --spef $< --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    --rules $(RC_RULES)

# Estimate from the routed wires with the fitted table against extraction:
# aggregate C, C of nets over 200 um, worst endpoint slacks
correlation: $(CORRELATION)/rcx_nominal.spef
	$(PYTHON) scripts/rc_correlation.py --def $(FINAL)/$(LEVEL).def --tech $(BUILD)/tech/tech.json \
	    --work $(CORRELATION) --spef $< --threads $(RC_THREADS) > $(CORRELATION)/correlation.txt 2>&1; \
	status=$$?; cat $(CORRELATION)/correlation.txt; exit $$status

# Margins from two or more runs, with leave one out:
# make stage-margins RUNS="FOLDER FOLDER" NAMES="NAME NAME" MARGINS_OUT=FILE
MARGINS_OUT ?= $(ROOT)/flow/stage_margins.json
stage-margins:
	$(PYTHON) scripts/stage_margins.py derive $(addprefix --run ,$(RUNS)) $(addprefix --name ,$(NAMES)) --margins $(MARGINS_OUT)

# This run's stage reports against its extracted WNS, with the committed margins
check-stage-margins:
	$(PYTHON) scripts/stage_margins.py check --run $(BUILD)

# Setup endpoints of a stage against the extracted final layout, split into
# launch clock, capture clock and data path: make stage-split SPLIT_STAGE=place.
# The stage is timed under the stage model; SPLIT_MODEL= times it as the
# flow's constraints have it.
SPLIT_STAGE ?= place
SPLIT_MODEL ?= $(ROOT)/flow/stage_model.tcl
SPLIT_COUNT  = 300
SPLIT        = $(CORRELATION)/split_$(SPLIT_STAGE)

define run_final_split
	LLE_SPLIT_STAGE=final LLE_SPLIT_DEF=$(FINAL)/$(LEVEL).def LLE_SPLIT_LEFS="$(RC_LEFS)" \
	LLE_SPLIT_SPEF=$(CORRELATION)/rcx_slow.spef LLE_SPLIT_SDC=$(ROOT)/constraints/lle_func.sdc \
	LLE_SPLIT_OUT=$(1) $(if $(2),LLE_SPLIT_ENDPOINTS=$(2)) LLE_SPLIT_COUNT=$(SPLIT_COUNT) LLE_TECH_DIR=$(BUILD)/tech \
	TECH_SLOW_LIB_FILES="$(TECH_SLOW_LIB_FILES)" \
	openroad -threads $(RC_THREADS) -no_init -no_splash -exit $(ROOT)/scripts/endpoint_split.tcl > $(1).log 2>&1 \
	|| { tail -5 $(1).log; exit 1; }
endef

stage-split: $(BUILD)/$(SPLIT_STAGE)/stage.ok $(FINAL)/stage.ok
	@test -f $(CORRELATION)/rcx_slow.spef || { echo "no $(CORRELATION)/rcx_slow.spef: make correlation first"; exit 1; }
	@mkdir -p $(SPLIT)
	$(call run_endpoint_split,$(SPLIT_STAGE),$(BUILD)/$(SPLIT_STAGE)/$(LEVEL).odb,$(SPLIT)/stage.rpt,)
	$(call run_final_split,$(SPLIT)/final.rpt,)
	$(PYTHON) scripts/stage_split.py endpoints --stage $(SPLIT)/stage.rpt --final $(SPLIT)/final.rpt > $(SPLIT)/endpoints.txt
	$(call run_endpoint_split,$(SPLIT_STAGE),$(BUILD)/$(SPLIT_STAGE)/$(LEVEL).odb,$(SPLIT)/stage_requested.rpt,$(SPLIT)/endpoints.txt)
	$(call run_final_split,$(SPLIT)/final_requested.rpt,$(SPLIT)/endpoints.txt)
	$(PYTHON) scripts/stage_split.py compare --stage $(SPLIT)/stage.rpt --stage $(SPLIT)/stage_requested.rpt \
	    --final $(SPLIT)/final.rpt --final $(SPLIT)/final_requested.rpt > $(SPLIT)/split.txt
	@cat $(SPLIT)/split.txt
