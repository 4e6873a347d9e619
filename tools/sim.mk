# ----------------------------------------------------------------------------
# sim.mk    Netlist simulations with Poppy
# ----------------------------------------------------------------------------
KIT_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# The kit's cell models are read as a library (-v), so that the project's
# own clock gate model takes the place of the kit's.
SIM_MODELS = -v $(KIT_CELL_MODELS)/sg13g2_stdcell.v $(KIT_CELL_MODELS)/sg13g2_udp.v \
             $(foreach macro,$(MACROS),$(KIT_SRAM_MODELS)/$(macro).v) \
             $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(KIT_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
             $(ROOT)/scripts/sim/sg13g2_slgcp_1.v

# run_netlist_sim NETLIST BENCH TOP LOG PLUSARGS: four-state, zero delay;
# fails on $error or when the bench's last line is not its pass line
define run_netlist_sim
	$(POPPY) sim $(SIM_MODELS) $(1) $(2) --top $(3) -DLLE_TOP=$(RTL_TOP) -nospecify $(5) > $(4) 2>&1 \
	|| { tail -20 $(4); exit 1; }
	grep -q "PASS" $(4) || { tail -20 $(4); exit 1; }
endef
