set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would put the memories on a macro tree of their own, clocked
# well before the registers. Their clock pins are taken off the port net here
# and get a leaf buffer each when the trees are built.
set ::macro_clock_pins {}
foreach port {clk hclk} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $port]
    $iterm disconnect
  }
}
utl::info FLW 950 "[llength $::macro_clock_pins] macro clock pins taken off the port nets until the tree is built."

# CLOCK WIRES
# The tree is estimated on its trunk layers, where global routing puts every
# clock net that drives no register.
set_wire_rc -clock -layer [lindex $::env(GRADE_CLOCK_TRUNK_LAYERS) 0]

source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/clock_gate_clone.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
