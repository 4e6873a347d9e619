# ----------------------------------------------------------------------------
# lle_common.sdc    Clocks, port budgets and exceptions of every mode
# ----------------------------------------------------------------------------
# The mode file sets lle_mode to func, shift or flow before sourcing this file.

# ============================================================================
# Clocks
# ============================================================================
if {$lle_mode eq "shift"} {
    set core_period 40.0
} else {
    set core_period 8.0
}
set register_period 40.0

create_clock -name clk     -period $core_period     [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ============================================================================
# Test controls
# ============================================================================
# Functional mode holds the block out of test: reset synchronizers in use,
# scan multiplexers on their functional data.
if {$lle_mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# Shift mode holds the block in scan shift: resets straight from the pins,
# clock gates open and memory enables off.
if {$lle_mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# The layout flow holds only test_mode, which is static. Timed as data it
# would ask the reset tree behind the bypass multiplexer to settle within
# half a core period; the tree itself is timed from rst_n in both modes.
if {$lle_mode eq "flow"} {
    set_case_analysis 0 [get_ports test_mode]
}

# ============================================================================
# Drivers, loads and derates
# ============================================================================
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Port delays count from the mean arrival at the block's own registers
source /opt/signoff/sdc.tcl
set at_core     [at_mean_arrival clk]
set at_register [at_mean_arrival reg_clk]

# Scan chains 0 to 14 shift the clk domain, chain 15 the reg_clk domain
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

# ============================================================================
# Port budgets, functional mode
# ============================================================================
if {$lle_mode ne "shift"} {
    # Pixel input (clk)
    set_input_delay {*}$at_core -max 3.2 [get_ports pix_*]
    set_input_delay {*}$at_core -min 0.0 [get_ports pix_*]

    # Profile stream (clk)
    set_input_delay  {*}$at_core -max 3.6 [get_ports prof_tready]
    set_input_delay  {*}$at_core -min 0.0 [get_ports prof_tready]
    set_output_delay {*}$at_core -max 3.6 [get_ports {prof_tvalid prof_tdata[*] prof_tlast prof_tuser}]
    set_output_delay {*}$at_core -min 0.0 [get_ports {prof_tvalid prof_tdata[*] prof_tlast prof_tuser}]

    # Register port (reg_clk)
    set_input_delay  {*}$at_register -max 18.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
    set_input_delay  {*}$at_register -min 0.0  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
    set_output_delay {*}$at_register -max 18.0 [get_ports {reg_ack reg_rdata[*]}]
    set_output_delay {*}$at_register -min 0.0  [get_ports {reg_ack reg_rdata[*]}]
}

# Scan ports, idle in functional mode but given their budget all the same
if {$lle_mode ne "shift"} {
    set_input_delay  {*}$at_core     -max 4.0 [get_ports $core_scan_in]
    set_input_delay  {*}$at_core     -min 0.0 [get_ports $core_scan_in]
    set_output_delay {*}$at_core     -max 4.0 [get_ports $core_scan_out]
    set_output_delay {*}$at_core     -min 0.0 [get_ports $core_scan_out]
    set_input_delay  {*}$at_register -max 4.0 [get_ports {scan_in[15]}]
    set_input_delay  {*}$at_register -min 0.0 [get_ports {scan_in[15]}]
    set_output_delay {*}$at_register -max 4.0 [get_ports {scan_out[15]}]
    set_output_delay {*}$at_register -min 0.0 [get_ports {scan_out[15]}]
}

# Scan enable, timed as data only in the layout flow, against each clock
# that it enables
if {$lle_mode eq "flow"} {
    set_input_delay {*}$at_core     -max 4.0 [get_ports scan_en]
    set_input_delay {*}$at_core     -min 0.0 [get_ports scan_en]
    set_input_delay {*}$at_register -max 4.0 [get_ports scan_en] -add_delay
    set_input_delay {*}$at_register -min 0.0 [get_ports scan_en] -add_delay
}

# ============================================================================
# Port budgets, scan shift
# ============================================================================
if {$lle_mode eq "shift"} {
    set core_inputs      [get_ports [concat {pix_* prof_tready} $core_scan_in]]
    set core_outputs     [get_ports [concat {prof_tvalid prof_tdata[*] prof_tlast prof_tuser} $core_scan_out]]
    set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[15]}]
    set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[15]}]

    set_input_delay  {*}$at_core     -max 16.0 $core_inputs
    set_input_delay  {*}$at_core     -min 0.0  $core_inputs
    set_output_delay {*}$at_core     -max 16.0 $core_outputs
    set_output_delay {*}$at_core     -min 0.0  $core_outputs
    set_input_delay  {*}$at_register -max 16.0 $register_inputs
    set_input_delay  {*}$at_register -min 0.0  $register_inputs
    set_output_delay {*}$at_register -max 16.0 $register_outputs
    set_output_delay {*}$at_register -min 0.0  $register_outputs
}

# ============================================================================
# Asynchronous resets
# ============================================================================
# rst_n is sampled by lle_rst_sync on both edges, and reg_rst_n is asserted
# without a clock and released through it. Neither has a clock of its own,
# so bound their wires to one core period and drop the hold check.
# rst_n ends on the D pin of the synchronizer's first flop, which needs an
# arrival to be timed at all; the bound replaces the clock's requirement.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# The pins change without a clock to hold against; the bound above stays.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ============================================================================
# Register port crossing (reg_clk and clk)
# ============================================================================
# Request, address, data and write enable are held by lle_regport while the
# request passes through lle_sync in lle_regs; bound the skew between them
# to one core period instead of an unrelated clock edge.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The held payload and the synchronizer need no hold check across clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The done flag and held read data return from lle_regs through lle_sync in
# lle_regport under the same four-phase rule, bounded alike.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The returned flag and data need no hold check across clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Scan enable reaches both domains; each domain's flops are timed against
# the delay given for their own clock, so the other clock's copy is cut.
if {$lle_mode eq "flow"} {
    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
    set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]
}
