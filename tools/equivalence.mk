# ----------------------------------------------------------------------------
# equivalence.mk    RTL against the last netlist of the flow, with eqcheck
# ----------------------------------------------------------------------------
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs in in/.
EQCHECK_DIR = $(realpath $(BUILD))/eqcheck

# run_equivalence NETLIST: reference without the scan outputs, netlist copy
# without them, scan held off by constants; only exit 0 passes
define run_equivalence
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in $(EQCHECK_DIR)/out
	$(GATESYN) ref --top $(RTL_TOP) $(addprefix --lib ,$(TECH_SLOW_LIB_FILES)) --remove-port scan_out \
	    --threads $(NUM_CORES) --findings $(EQCHECK_DIR)/in/findings.txt -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES) \
	    > $(EQCHECK_DIR)/reference.log 2>&1 || { tail -20 $(EQCHECK_DIR)/reference.log; exit 1; }
	$(PYTHON) scripts/strip_ports.py $(1) $(EQCHECK_DIR)/in/netlist.v --top $(RTL_TOP) --port scan_out
	cp -r $(BUILD)/synth/stages $(EQCHECK_DIR)/in/stages
	sed -e 's|@TOP@|$(RTL_TOP)|' -e "s|@LIBS@|$(foreach lib,$(TECH_SLOW_LIB_FILES),'$(lib)',)|" -e "s|,]|]|" \
	    -e 's|@THREADS@|$(NUM_CORES)|' $(ROOT)/tools/eqcheck_job.yaml > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || { tail -20 eqcheck.out; exit 1; }
	tail -3 $(EQCHECK_DIR)/eqcheck.out
endef
