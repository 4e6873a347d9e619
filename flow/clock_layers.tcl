# ----------------------------------------------------------------------------
# clock_layers.tcl    Routing layers of the clock trunks
# ----------------------------------------------------------------------------
# Trunks go on Metal4 and Metal5, whose resistance is a quarter of Metal2's;
# the nets at the registers stay on the signal layers. The tree builder
# prices its trunks by these layers, so the file is read before the tree too.
set_routing_layers -clock Metal4-Metal5
