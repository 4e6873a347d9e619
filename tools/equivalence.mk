# ----------------------------------------------------------------------------
# equivalence.mk    RTL against the last netlist of the flow, with eqcheck
# ----------------------------------------------------------------------------
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs in in/.
EQCHECK_DIR = $(realpath $(BUILD))/eqcheck

# compare_netlist DIR TOP SOURCES NETLIST [GOLDEN]: reference of SOURCES
# without the scan outputs, netlist copy without them, scan held off by
# constants; only exit 0 passes. With GOLDEN, that netlist takes the
# reference's place, and the reference gives only the list of boxes.
define compare_netlist
	rm -rf $(1)
	mkdir -p $(1)/in $(1)/out
	$(GATESYN) ref --top $(2) $(addprefix --lib ,$(TECH_SLOW_LIB_FILES)) --remove-port scan_out \
	    --threads $(NUM_CORES) --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(3) \
	    > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	$(PYTHON) scripts/strip_ports.py $(4) $(1)/in/netlist.v --top $(2) --port scan_out
	$(if $(5),$(PYTHON) scripts/strip_ports.py $(5) $(1)/in/golden.v --top $(2) --port scan_out)
	cp -r $(BUILD)/synth/stages $(1)/in/stages
	sed -e 's|@TOP@|$(2)|' -e "s|@LIBS@|$(foreach lib,$(TECH_SLOW_LIB_FILES),'$(lib)',)|" -e "s|,]|]|" \
	    $(if $(5),-e "s|\['in/ref.v'|['in/golden.v'|") \
	    -e 's|@THREADS@|$(NUM_CORES)|' $(ROOT)/tools/eqcheck_job.yaml > $(1)/job.yaml
	cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || { tail -20 eqcheck.out; exit 1; }
	tail -3 $(1)/eqcheck.out
endef

# run_equivalence NETLIST: the level's RTL against its synthesized netlist,
# then that netlist against NETLIST. In one step the search on lle_1lane's
# final netlist had not ended after 3,600 s, while the two steps took 2 and
# 4 minutes.
define run_equivalence
	$(call compare_netlist,$(EQCHECK_DIR)/synthesis,$(RTL_TOP),$(RTL_FILES),$(BUILD)/synth/$(LEVEL).v)
	$(call compare_netlist,$(EQCHECK_DIR)/layout,$(RTL_TOP),$(RTL_FILES),$(1),$(BUILD)/synth/$(LEVEL).v)
endef

# compare_synthesis DIR GOLDEN CANDIDATE: the two synthesized netlists,
# register by register. Revision B must differ, so only exit 1 with a
# refuted difference in out/report.json passes; the refuted points name the
# changed registers.
define compare_synthesis
	rm -rf $(1)
	mkdir -p $(1)/in $(1)/out
	cp $(2) $(1)/in/golden.v
	cp $(3) $(1)/in/candidate.v
	$(GATESYN) ref --top $(RTL_TOP) $(addprefix --lib ,$(TECH_SLOW_LIB_FILES)) --threads $(NUM_CORES) \
	    -o $(1)/ref.v $(RTL_FILES) > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	cp $(1)/ref.v.boxes $(1)/in/boxes.v
	sed -e 's|@TOP@|$(RTL_TOP)|' -e "s|@LIBS@|$(foreach lib,$(TECH_SLOW_LIB_FILES),'$(lib)',)|" -e "s|,]|]|" \
	    -e "s|\['in/ref.v', 'in/ref.v.boxes'\]|['in/golden.v', 'in/boxes.v']|" \
	    -e "s|\['in/netlist.v', 'in/ref.v.boxes'\]|['in/candidate.v', 'in/boxes.v']|" -e "/^hints:/d" \
	    -e 's|@THREADS@|$(NUM_CORES)|' $(ROOT)/tools/eqcheck_job.yaml > $(1)/job.yaml
	cd $(1) && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; echo $$? > exit.txt; }
	test "$$(cat $(1)/exit.txt)" = 1 || { tail -20 $(1)/eqcheck.out; echo "compare_synthesis: exit $$(cat $(1)/exit.txt), not a refuted difference"; exit 1; }
	grep -q '"verdict":"NOT-EQUIVALENT"' $(1)/out/report.json
	grep "diagnosis" $(1)/eqcheck.out
endef

# prove_netlists DIR GOLDEN CANDIDATE: the two netlists proved equal with
# the proofs' job, without hints; only exit 0 passes
define prove_netlists
	rm -rf $(1)
	mkdir -p $(1)/in $(1)/out
	cp $(2) $(1)/in/golden.v
	cp $(3) $(1)/in/candidate.v
	$(GATESYN) ref --top $(RTL_TOP) $(addprefix --lib ,$(TECH_SLOW_LIB_FILES)) --threads $(NUM_CORES) \
	    -o $(1)/ref.v $(RTL_FILES) > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	cp $(1)/ref.v.boxes $(1)/in/boxes.v
	sed -e 's|@TOP@|$(RTL_TOP)|' -e "s|@LIBS@|$(foreach lib,$(TECH_SLOW_LIB_FILES),'$(lib)',)|" -e "s|,]|]|" \
	    -e "s|\['in/ref.v', 'in/ref.v.boxes'\]|['in/golden.v', 'in/boxes.v']|" \
	    -e "s|\['in/netlist.v', 'in/ref.v.boxes'\]|['in/candidate.v', 'in/boxes.v']|" -e "/^hints:/d" \
	    -e 's|@THREADS@|$(NUM_CORES)|' $(ROOT)/tools/eqcheck_job.yaml > $(1)/job.yaml
	cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || { tail -20 eqcheck.out; exit 1; }
	tail -1 $(1)/eqcheck.out
endef

# ============================================================================
# Release RTL
# ============================================================================
# The two-lane netlist of the current RTL against the RTL of release 1.0,
# which git extracts into the build folder. Any change to the two-lane logic
# fails it.
RELEASE_COMMIT  = 9e5f606
RELEASE_SOURCE  = $(realpath $(BUILD))/release_rtl
RELEASE_EQCHECK = $(realpath $(BUILD))/release_eqcheck
release_field   = $(shell git -C $(ROOT) show $(RELEASE_COMMIT):design.json | \
                    $(PYTHON) -c 'import json, sys; value = json.load(sys.stdin)["$(1)"]; print(value if isinstance(value, str) else " ".join(value))')

check-release-rtl: $(BUILD)/synth/lle.v
	rm -rf $(RELEASE_SOURCE)
	mkdir -p $(RELEASE_SOURCE)
	git -C $(ROOT) archive $(RELEASE_COMMIT) design.json rtl | tar -x -C $(RELEASE_SOURCE)
	$(call compare_netlist,$(RELEASE_EQCHECK),$(call release_field,top),$(addprefix $(RELEASE_SOURCE)/,$(call release_field,files)),$<)

.PHONY: check-release-rtl
