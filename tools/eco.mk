# ----------------------------------------------------------------------------
# eco.mk    Layout tool command of revision B's functional ECO
# ----------------------------------------------------------------------------
# run_functional_eco START PATCH OUT DIR: revision B's cones copied into
# the routed database START, placed, routed and filled
define run_functional_eco
	LLE_ECO_START=$(1) LLE_ECO_PATCH=$(2) LLE_ECO_OUT=$(3) LLE_ECO_DIR=$(4) LLE_ROOT=$(ROOT) LLE_TECH_DIR=$(BUILD)/tech \
	LLE_FLOW_SDC=$(ROOT)/constraints/lle_flow.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	TECH_SLOW_LIB_FILES="$(TECH_SLOW_LIB_FILES)" TECH_FAST_LIB_FILES="$(TECH_FAST_LIB_FILES)" \
	TECH_DONT_USE="$(TECH_DONT_USE)" HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) FILL_CELLS="$(FILL_CELLS)" \
	MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	$(LAYPNR) -threads $(NUM_CORES) -exit $(ROOT)/flow/eco_rev_b.tcl > $(4)/eco.log 2>&1 \
	|| { tail -30 $(4)/eco.log; exit 1; }
endef

# run_lef ODB LEF LOG: the abstract of a database, as the views write it
define run_lef
	LLE_VIEWS_ODB=$(1) LLE_VIEWS_LEF=$(2) $(LAYPNR) -threads $(NUM_CORES) -exit $(ROOT)/flow/views_lef.tcl > $(3) 2>&1 \
	|| { grep -E "ERROR|Error" $(3) | head -20; exit 1; }
endef
