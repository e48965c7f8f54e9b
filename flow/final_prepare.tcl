# M8 AND M9 RESISTANCE
# Values from the platform's extraction rules, in kohm per um
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# V1 KEEP-OUTS
# The routing obstructions over the clock gates' own V1 cuts served the
# router alone (flow/cut_keepouts.tcl); the final database goes without them.
source $::env(FLOW_DIR)/cut_keepouts.tcl
remove_cut_keepouts
