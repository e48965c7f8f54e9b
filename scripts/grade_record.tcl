set lines {}
proc record {text} {
  global lines
  puts $text
  lappend lines $text
}
proc refuse {section message} {
  puts "FAIL  $section: $message"
  puts "grade_record: no record written"
  exit 1
}
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    refuse settings "$name is not set"
  }
  return $::env($name)
}
proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

set database [setting CHECK_ODB]
set constraints [setting CHECK_SDC]
set grade_mk [setting GRADE_MK]
set clock_report [setting CLOCK_REPORT]
set output [setting GRADE_RECORD]
file delete -force $output
foreach file [list $database $constraints $grade_mk] {
  if {![file exists $file]} { refuse inputs "$file is missing" }
}
if {![info exists ::env(CHECK_SPEF)] || $::env(CHECK_SPEF) eq ""} {
  refuse parasitics "no SPEF given; the record is made on extracted parasitics only"
}
set spef $::env(CHECK_SPEF)
if {![file exists $spef]} { refuse parasitics "$spef is missing" }

# TRUNK LAYERS
# From the clock check of this database, which the Makefile runs first when
# its report is missing or older than the database.
if {![file exists $clock_report]} { refuse trunk_layers "$clock_report is missing; run make check_clock" }
if {[file mtime $clock_report] < [file mtime $database]} {
  refuse trunk_layers "$clock_report is older than $database"
}
set trunk_line [lsearch -inline -regexp [split [read_text $clock_report] "\n"] {^(PASS|FAIL)\s+trunk_layers\s}]
if {$trunk_line eq ""} { refuse trunk_layers "$clock_report has no trunk_layers line" }

record "Grade record of [file tail $database]"
record "  database    $database"
record "  constraints $constraints"
record "  parasitics  $spef"
record ""

# GRADE
# grade.mk names the kit folder and the kit's own limits in its first line,
# and grade.sdc.tcl holds the derate factors of each corner role.
set grade_text [read_text $grade_mk]
if {![regexp -line {from (\S+); kit max_transition (\S+) ps at SS, max_fanout (\S+), derate file (.+)\.$} \
    $grade_text -> kit_dir kit_transition kit_fanout kit_derate_file]} {
  refuse grade "the first line of $grade_mk does not name the kit and its limits"
}
set grade [dict create]
foreach name {GRADE_SDC GRADE_MAX_TRANSITION_PS GRADE_MAX_CLOCK_TRANSITION_PS GRADE_MAX_FANOUT
    GRADE_CLOCK_TRUNK_LAYERS GRADE_TYPICAL_ONLY_MACROS} {
  if {![regexp -line "^export $name = (.*)\$" $grade_text -> value] ||
      ([string trim $value] eq "" && $name ne "GRADE_TYPICAL_ONLY_MACROS")} {
    refuse grade "$grade_mk has no $name"
  }
  dict set grade $name [string trim $value]
}
set grade_sdc [dict get $grade GRADE_SDC]
if {![file exists $grade_sdc]} { refuse grade "$grade_sdc is missing" }
if {![regexp {set grade_factors \{(.*?)\n\}} [read_text $grade_sdc] -> factors]} {
  refuse grade "$grade_sdc holds no grade_factors"
}
foreach role {slow typical fast} {
  if {![dict exists $factors $role]} { refuse grade "$grade_sdc has no factors for the $role role" }
}
set platform_config [read_text [file join $kit_dir config.mk]]
if {![regexp -line {MIN_ROUTING_LAYER\s*\??=\s*(M\d+)} $platform_config -> lowest_layer] ||
    ![regexp -line {MAX_ROUTING_LAYER\s*\??=\s*(M\d+)} $platform_config -> highest_layer]} {
  refuse grade "[file join $kit_dir config.mk] gives no routing layers"
}
set lib_dir [file join $kit_dir lib NLDM]
set typical_views {}
foreach macro [dict get $grade GRADE_TYPICAL_ONLY_MACROS] {
  set views [glob -nocomplain -tails -directory $lib_dir ${macro}.lib ${macro}_*.lib]
  if {[llength $views] != 1} { refuse grade "$macro has [llength $views] Liberty views in $lib_dir, not one" }
  lappend typical_views "$macro ([lindex $views 0])"
}

# The typical role carries OCV and the typical-view derate alone, so its late
# factors are the slow role's without aging and its clock factors the fast
# role's without the clock spread.
set slow [dict get $factors slow]
set fast [dict get $factors fast]
set typical [dict get $factors typical]
set aging_pct [expr {round(100.0 * ([dict get $slow cell_late] - [dict get $typical cell_late]))}]
set spread_pct [expr {round(100.0 * ([dict get $typical clock_cell_early] - [dict get $fast clock_cell_early]))}]
if {$aging_pct <= 0} { refuse grade "the slow role carries no aging beyond the typical role" }
if {$spread_pct <= 0} { refuse grade "the fast role carries no clock spread beyond the typical role" }
set without_aging [dict merge $slow [dict filter $typical key *_late]]
set without_spread [dict merge $fast [dict filter $typical key clock_cell_*]]

record "GRADE (scripts/grade.tcl, [file tail $grade_mk])"
record [format "  %-26s %-14s %-10s %s" Figure Grade Kit "Kit source"]
record [format "  %-26s %-14s %-10s %s" "max transition, data" "[dict get $grade GRADE_MAX_TRANSITION_PS] ps" \
  "$kit_transition ps" "least max_transition of the SS Liberty in $lib_dir"]
record [format "  %-26s %-14s %-10s %s" "max transition, clock" "[dict get $grade GRADE_MAX_CLOCK_TRANSITION_PS] ps" \
  "$kit_transition ps" "the same"]
record [format "  %-26s %-14s %-10s %s" "max fanout" [dict get $grade GRADE_MAX_FANOUT] $kit_fanout \
  "least max_fanout of the SS Liberty"]
record [format "  %-26s %-14s %-10s %s" "clock trunk layers" [dict get $grade GRADE_CLOCK_TRUNK_LAYERS] \
  "$lowest_layer to $highest_layer" "MIN_ROUTING_LAYER and MAX_ROUTING_LAYER of [file join $kit_dir config.mk]"]
record [format "  %-26s %-14s %-10s %s" "aging, late cells at SS" "$aging_pct%" none "derate file: $kit_derate_file"]
record [format "  %-26s %-14s %-10s %s" "clock spread at FF" "+-$spread_pct%" none "derate file: $kit_derate_file"]
record "  typical-only memories      [join $typical_views {, }]"
foreach role {slow fast} {
  set values [dict get $factors $role]
  record [format "  %-4s cells %s / %s, clock cells %s / %s, nets %s / %s, memories %s / %s" $role \
    {*}[lmap key {cell_early cell_late clock_cell_early clock_cell_late net_early net_late macro_early macro_late} \
      {dict get $values $key}]]
}
record ""

# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
read_sdc $constraints
set_propagated_clock [all_clocks]
if {[sta::unit_scale_abbreviation time] ne "p"} {
  refuse settings "time unit is [sta::unit_scale_abbreviation time]s, not ps"
}
set scenes [sta::scenes]
foreach corner {slow fast} {
  if {$corner ni $scenes} { refuse settings "corner $corner is not loaded (scenes $scenes)" }
}

# DERATES AS READ
# The written constraints show the derates in effect, however the SDC set them.
set written [file join [file dirname $output] grade_record_written.sdc]
write_sdc $written
set read_derates [dict create]
foreach line [split [read_text $written] "\n"] {
  if {![regexp {^set_timing_derate\s+(.*)$} $line -> words] || [string match {*get_lib_cells*} $words]} continue
  set value [lindex $words end]
  set kind [expr {"-net_delay" in $words ? "net" : "cell"}]
  set side [expr {"-early" in $words ? "early" : "late"}]
  set paths [expr {"-clock" in $words ? {clock} : ("-data" in $words ? {data} : {clock data})}]
  foreach path $paths { dict set read_derates ${kind}_${path}_$side $value }
}
file delete $written
foreach {key bound role grade_key} {
    cell_data_late  at_least slow cell_late
    cell_clock_late at_least slow clock_cell_late
    cell_clock_early at_most fast clock_cell_early} {
  set wanted [dict get $factors $role $grade_key]
  if {![dict exists $read_derates $key]} {
    refuse derates "$constraints sets no [string map {_ { }} $key] derate; the grade's $role role needs $wanted"
  }
  set value [dict get $read_derates $key]
  if {($bound eq "at_least" && $value < $wanted - 1e-6) || ($bound eq "at_most" && $value > $wanted + 1e-6)} {
    refuse derates "$constraints sets the [string map {_ { }} $key] derate to $value; the grade's $role role needs $wanted"
  }
}
record "DERATES IN THE SDC"
record "  [join [lmap key [lsort [dict keys $read_derates]] {format {%s %.3f} $key [dict get $read_derates $key]}] {, }]"
record ""

# PARASITICS
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Each measurement sets the derates of one role as grade.sdc.tcl does, since
# OpenSTA keeps one set for every corner of the session.
proc apply_derates {values macros} {
  set_timing_derate -early -cell_delay [dict get $values cell_early]
  set_timing_derate -late -cell_delay [dict get $values cell_late]
  set_timing_derate -early -clock -cell_delay [dict get $values clock_cell_early]
  set_timing_derate -late -clock -cell_delay [dict get $values clock_cell_late]
  set_timing_derate -early -net_delay [dict get $values net_early]
  set_timing_derate -late -net_delay [dict get $values net_late]
  foreach macro $macros {
    set_timing_derate -early -cell_delay [dict get $values macro_early] [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay [dict get $values macro_late] [get_lib_cells */$macro]
  }
}
proc slack {corner side} {
  set value [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
  if {abs($value) > 1e6} { refuse timing "no constrained $side path at $corner" }
  return $value
}
proc worst_endpoint {corner side} {
  set path_end [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
  if {$path_end eq ""} { refuse timing "no $side path end at $corner" }
  return [get_full_name [$path_end pin]]
}
proc total_negative {corner} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]
}

# PORT REGISTERS
# Registers next to the ports, found through the logic between them. Inputs
# end on their D and enable pins, outputs start at their clock pins.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
proc clock_pins_of {pins} {
  global registers
  set found {}
  foreach pin $pins {
    if {![dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} continue
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
      if {[get_property $clock_pin is_clock]} { dict set found [get_full_name $clock_pin] $clock_pin }
    }
  }
  return [dict values $found]
}
set port_groups {
  "key_valid key_vrf key_addr in" clk   {key_valid key_vrf[*] key_addr[*]}                in
  "key_ready result_* out"        clk   {key_ready result_*}                              out
  "ahb_* and hresetn in"          hclk  {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn} in
  "ahb_* and irq out"             hclk  {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}        out
}
set port_pins [dict create]
foreach {label clock patterns direction} $port_groups {
  set ports [get_ports $patterns]
  if {$direction eq "in"} {
    set ends [get_fanout -from $ports -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $ports -startpoints_only -flat]
  }
  set pins [clock_pins_of $ends]
  if {![llength $pins]} { refuse ports "no register found at the $label ports" }
  dict set port_pins $label $pins
}

# Early and late arrival of the rising clock edge at one clock pin
proc arrival {pin clock corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return ""
}
proc port_latency {corner} {
  global port_groups port_pins
  set rows {}
  foreach {label clock patterns direction} $port_groups {
    set early {}
    set late {}
    foreach pin [dict get $port_pins $label] {
      set values [arrival $pin $clock $corner]
      if {$values eq ""} { refuse ports "no $clock arrival at [get_full_name $pin] at $corner" }
      lappend early [lindex $values 0]
      lappend late [lindex $values 1]
    }
    lappend rows [format "  %-6s %-30s %-5s %4d %8.1f %8.1f %8.1f %8.1f" $corner $label $clock [llength $early] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
      [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
  }
  return $rows
}

# ENVELOPE AS READ
set macros [dict get $grade GRADE_TYPICAL_ONLY_MACROS]
set envelope_setup [slack slow max]
set envelope_total [total_negative slow]
set envelope_setup_end [worst_endpoint slow max]
set envelope_hold [slack fast min]
set envelope_hold_end [worst_endpoint fast min]

# GRADE AT SS
apply_derates $slow $macros
set graded_setup [slack slow max]
set graded_total [total_negative slow]
set graded_setup_end [worst_endpoint slow max]
set latency_rows [port_latency slow]

# AGING OFF
apply_derates $without_aging $macros
set young_setup [slack slow max]
set young_total [total_negative slow]
set young_setup_end [worst_endpoint slow max]

# GRADE AT FF
apply_derates $fast $macros
set graded_hold [slack fast min]
set graded_hold_end [worst_endpoint fast min]
lappend latency_rows {*}[port_latency fast]

# CLOCK SPREAD OFF
apply_derates $without_spread $macros
set even_hold [slack fast min]
set even_hold_end [worst_endpoint fast min]

# TRANSITIONS AT SS
# Every cell pin's worst rising or falling slew at SS, clock network apart.
set slow_scene [list [sta::find_scene slow]]
set limits [dict create data [dict get $grade GRADE_MAX_TRANSITION_PS] clock [dict get $grade GRADE_MAX_CLOCK_TRANSITION_PS]]
set worst [dict create data {0 none} clock {0 none}]
set over [dict create data {} clock {}]
set counted [dict create data 0 clock 0]
# Every input pin on a clock tree net counts as a clock pin, the tree's own
# buffers included: OpenSTA's is_clock marks only the clock pins of
# registers, gates and memories.
source $::env(FLOW_DIR)/clock_report.tcl
set tree_pins [dict create]
foreach port {clk hclk} {
  foreach entry [clock_tree_pins $port] {
    dict set tree_pins [get_full_name [lindex $entry 0]] 1
  }
}
foreach pin [get_pins -hierarchical *] {
  set kind [expr {[get_property $pin is_clock] || [dict exists $tree_pins [get_full_name $pin]] ? "clock" : "data"}]
  set slew ""
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set value [$vertex slew_scenes_string $edge $slow_scene max 0 3]
      if {[string is double -strict $value] && ($slew eq "" || $value > $slew)} { set slew $value }
    }
  }
  if {$slew eq ""} continue
  dict incr counted $kind
  if {$slew > [dict get $limits $kind]} { dict lappend over $kind [list $slew [get_full_name $pin]] }
  if {$slew > [lindex [dict get $worst $kind] 0]} { dict set worst $kind [list $slew [get_full_name $pin]] }
}
foreach kind {data clock} {
  if {[dict get $counted $kind] == 0} { refuse transitions "no $kind pin has a slew at SS" }
}

# RECORD
record "SETUP AT SS (func, extracted)"
record [format "  %-44s %9s %11s  %s" Derates "WNS (ps)" "TNS (ps)" "Worst endpoint"]
record [format "  %-44s %9.1f %11.1f  %s" "SDC as read (envelope of both corners)" $envelope_setup $envelope_total $envelope_setup_end]
record [format "  %-44s %9.1f %11.1f  %s" "grade at SS, late cells [dict get $slow cell_late]" $graded_setup $graded_total $graded_setup_end]
record [format "  %-44s %9.1f %11.1f  %s" "without aging, late cells [dict get $typical cell_late]" $young_setup $young_total $young_setup_end]
record [format "  %-44s %9.1f %11.1f" "cost of the $aging_pct% aging" [expr {$young_setup - $graded_setup}] \
  [expr {$young_total - $graded_total}]]
record ""
record "HOLD AT FF (func, extracted)"
record [format "  %-44s %9s  %s" Derates "WNS (ps)" "Worst endpoint"]
record [format "  %-44s %9.1f  %s" "SDC as read (envelope of both corners)" $envelope_hold $envelope_hold_end]
record [format "  %-44s %9.1f  %s" "grade at FF, clock cells [dict get $fast clock_cell_early] / [dict get $fast clock_cell_late]" $graded_hold $graded_hold_end]
record [format "  %-44s %9.1f  %s" "without spread, clock cells [dict get $typical clock_cell_early] / [dict get $typical clock_cell_late]" $even_hold $even_hold_end]
record [format "  %-44s %9.1f" "cost of the +-$spread_pct% clock spread" [expr {$even_hold - $graded_hold}]]
record ""
record "TRANSITIONS AT SS (cell pins, extracted)"
foreach kind {data clock} {
  lassign [dict get $worst $kind] slew pin
  set violators [lsort -real -decreasing -index 0 [dict get $over $kind]]
  record [format "  %-6s worst %6.1f ps at %s; %d of %d pins over %s ps" $kind $slew $pin \
    [llength $violators] [dict get $counted $kind] [dict get $limits $kind]]
  foreach violator [lrange $violators 1 4] {
    record [format "         %6.1f ps at %s" {*}$violator]
  }
}
record ""
record "PORT REGISTER CLOCK ARRIVAL (grade of each corner, ps)"
record [format "  %-6s %-30s %-5s %4s %8s %8s %8s %8s" Corner Ports Clock Regs "Early lo" "Early hi" "Late lo" "Late hi"]
foreach row $latency_rows { record $row }
record ""
record "CLOCK TRUNK LAYERS (scripts/check_clock.tcl, [file tail $clock_report])"
record "  $trunk_line"

set channel [open $output w]
puts $channel [join $lines "\n"]
close $channel
puts "grade_record: written to $output"
