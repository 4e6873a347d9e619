# ----------------------------------------------------------------------------
# views_extract.tcl    Parasitics of the final layout by OpenRCX
# ----------------------------------------------------------------------------
# Runs in openroad from the final DEF, as sign-off does. The kit's rules hold
# one nominal model; the corners' SPEF files are scaled from this one.
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(TECH_MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(LLE_VIEWS_DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(LLE_VIEWS_RCX_RULES)
write_spef $::env(LLE_VIEWS_SPEF)
