# CLOCK TRUNK
# The released trunk pass runs first; its runs below M6 are then drawn again
# on M6 and M7, and the trunk is held as special wires through every detailed
# route, so that no router repairs or moves it (trunk_draw.tcl).
export PRE_DETAIL_ROUTE_TCL = $(N14_DIR)/trunk_draw.tcl
