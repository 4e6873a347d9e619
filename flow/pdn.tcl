# ----------------------------------------------------------------------------
# pdn.tcl    Power grid with SRAM macro grids
# ----------------------------------------------------------------------------
# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
# TopMetal1 straps carry the block's supply pins; the chip's TopMetal2
# straps cross them. Metal1 rails drop to them by stacked vias. The strap
# offset comes from the floorplan, which sets it so that the straps cross
# every supply pin of the turned SRAMs.
source $::env(LLE_FLOORPLAN_DIR)/grid.tcl
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width $lle_strap_width -spacing $lle_strap_spacing \
    -pitch $lle_strap_pitch -offset $lle_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ============================================================================
# SRAMs with upright supply pins (R0, MX)
# ============================================================================
# Metal5 stripes cross the Metal4 supply pins; the pitch puts several
# stripes on the short VDD! pins along the pin edge.
define_pdn_grid -name sram_upright -macro -cells {RM_IHPSG13_.*} -orient {R0 MX R180 MY} \
    -grid_over_boundary -voltage_domains CORE -halo 2.0
add_pdn_stripe  -grid sram_upright -layer Metal5 -width 2.0 -spacing 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

# ============================================================================
# SRAMs turned a quarter (R90, R270)
# ============================================================================
# The Metal4 supply pins now run along Metal5, so the TopMetal1 straps
# drop stacked vias straight onto them.
define_pdn_grid -name sram_turned -macro -cells {RM_IHPSG13_.*} -orient {R90 R270 MXR90 MYR90} \
    -grid_over_boundary -voltage_domains CORE -halo 2.0
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
