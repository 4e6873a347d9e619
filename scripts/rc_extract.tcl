# ----------------------------------------------------------------------------
# rc_extract.tcl    Extraction of a routed DEF as sign-off does it
# ----------------------------------------------------------------------------
# The layout tool's database cannot be read here, so the layout comes in as
# DEF. Cut resistances are the technology LEF's, as in sign-off.
set def   $::env(LLE_RC_DEF)
set rules $::env(LLE_RC_RULES)
set spef  $::env(LLE_RC_SPEF)

foreach lef $::env(LLE_RC_LEFS) {
    read_lef $lef
}
read_def $def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
