# ----------------------------------------------------------------------------
# views_lef.tcl    LEF abstract of the final layout
# ----------------------------------------------------------------------------
# Each metal layer in use is blocked over the whole die, so the chip top
# routes across the block only on the layers that it leaves free.
read_db $::env(LLE_VIEWS_ODB)
write_abstract_lef -bloat_occupied_layers $::env(LLE_VIEWS_LEF)
