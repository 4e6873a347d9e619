# ----------------------------------------------------------------------------
# views_sdc.tcl    Constraints of one mode as the chip top reads them
# ----------------------------------------------------------------------------
# All three corners are loaded, so that each port budget's reference register
# is the one nearest the mean clock arrival at every corner. The file written
# sources nothing and holds no variable.
set corners {slow typ fast}

define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(LLE_VIEWS_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(LLE_VIEWS_ODB)
foreach corner $corners {
    read_spef -corner $corner $::env(LLE_VIEWS_SPEF_[string toupper $corner])
}
set ::clock_tree_built 1
read_sdc $::env(LLE_VIEWS_SDC)
set_propagated_clock [all_clocks]

write_sdc $::env(LLE_VIEWS_OUT)
