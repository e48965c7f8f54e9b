# CLOCK TRUNK
# The released trunk pass runs first; its runs below M6 are then drawn again
# on M6 and M7, and the trunk is held as special wires through the stage's
# detailed route, so that the router neither repairs nor moves it
# (trunk_draw.tcl). The ECO stage runs as released and keeps the trunk's
# wires where their pins are unchanged.
export PRE_DETAIL_ROUTE_TCL = $(N14_DIR)/trunk_draw.tcl
