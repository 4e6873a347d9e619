# ----------------------------------------------------------------------------
# views.mk    Layout tool commands for the hand-off views
# ----------------------------------------------------------------------------
# Each command reads laypnr's final database, which openroad cannot read.

# run_views_model MODE CORNER: Liberty model of one mode at one corner, in a
# session with only that corner's libraries and parasitics
define run_views_model
	LLE_LEVEL=$(LEVEL) LLE_VIEW_CELL=$(RTL_TOP) LLE_VIEWS_MODE=$(1) LLE_VIEWS_CORNER=$(2) LLE_VIEWS_LIBS="$(VIEWS_LIBS_$(2))" \
	LLE_VIEWS_ODB=$(FINAL)/$(LEVEL).odb LLE_VIEWS_SPEF=$(VIEWS)/$(LEVEL)_$(2).spef \
	LLE_VIEWS_SDC=$(ROOT)/constraints/lle_views_$(1).sdc LLE_VIEWS_LIB=$(VIEWS)/$(LEVEL)_$(1)_$(2).lib \
	$(LAYPNR) -threads $(NUM_CORES) -exit $(ROOT)/flow/views_model.tcl > $(VIEWS_LOGS)/model_$(1)_$(2).log 2>&1 \
	|| { grep -E "ERROR|Error" $(VIEWS_LOGS)/model_$(1)_$(2).log | head -20; exit 1; }
	! grep -E "$(UNMATCHED_CONSTRAINT)" $(VIEWS_LOGS)/model_$(1)_$(2).log
endef

# run_views_sdc MODE: the mode's constraints written out with all corners
define run_views_sdc
	LLE_VIEWS_LIBS_SLOW="$(VIEWS_LIBS_slow)" LLE_VIEWS_LIBS_TYP="$(VIEWS_LIBS_typ)" LLE_VIEWS_LIBS_FAST="$(VIEWS_LIBS_fast)" \
	LLE_VIEWS_SPEF_SLOW=$(VIEWS)/$(LEVEL)_slow.spef LLE_VIEWS_SPEF_TYP=$(VIEWS)/$(LEVEL)_typ.spef \
	LLE_VIEWS_SPEF_FAST=$(VIEWS)/$(LEVEL)_fast.spef LLE_VIEWS_ODB=$(FINAL)/$(LEVEL).odb \
	LLE_VIEWS_SDC=$(ROOT)/constraints/lle_views_$(1).sdc LLE_VIEWS_OUT=$(VIEWS)/$(LEVEL)_$(1).sdc \
	$(LAYPNR) -threads $(NUM_CORES) -exit $(ROOT)/flow/views_sdc.tcl > $(VIEWS_LOGS)/sdc_$(1).log 2>&1 \
	|| { grep -E "ERROR|Error" $(VIEWS_LOGS)/sdc_$(1).log | head -20; exit 1; }
	! grep -E "$(UNMATCHED_CONSTRAINT)" $(VIEWS_LOGS)/sdc_$(1).log
endef

# run_views_lef: LEF abstract of the final database
define run_views_lef
	LLE_VIEWS_ODB=$(FINAL)/$(LEVEL).odb LLE_VIEWS_LEF=$(VIEWS)/$(LEVEL).lef \
	$(LAYPNR) -threads $(NUM_CORES) -exit $(ROOT)/flow/views_lef.tcl > $(VIEWS_LOGS)/lef.log 2>&1 \
	|| { grep -E "ERROR|Error" $(VIEWS_LOGS)/lef.log | head -20; exit 1; }
endef
