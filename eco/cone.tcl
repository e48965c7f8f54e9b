# CONES OF A SYNTHESIZED NETLIST
# Reads one synthesized netlist and writes, for every register, clock gate and
# output port, a signature of the logic that feeds it: the cells of its
# fan-in cone by master and pin, up to register and macro outputs, ports and
# constants, which are named. Cell and net names that synthesis invents take
# no part, so a register whose logic is unchanged keeps its signature.
#
# With CONE_BEFORE (the signatures of the released netlist) the script also
# compares: a register or port that is new, or whose signature differs, is
# changed, and the cells of the changed cones are written to CONE_PATCH with
# every connection, for eco/edit.tcl to copy into the routed database.
#
# Settings: CONE_NETLIST (in), CONE_SIGNATURES (out), and optionally
# CONE_BEFORE (in), CONE_PATCH (out) and CONE_SCOPE (register name patterns
# taken as changed, see COMPARISON).
package require md5

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(CONE_NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

# CELL KINDS
# Registers, clock gates and latches end a cone, as do macros. Tie cells are
# constants.
proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $name]} {
    return register
  }
  if {[string match TIEHI* $name]} {
    return one
  }
  if {[string match TIELO* $name]} {
    return zero
  }
  return logic
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The name by which the other netlist and the routed database know a cone's
# leaf, or "" when the net is driven by logic
proc leaf_name {net} {
  if {$net eq "NULL"} {
    return "open"
  }
  set source [driver_of $net]
  if {$source eq "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    return "undriven"
  }
  set inst [$source getInst]
  switch [cell_kind $inst] {
    register -
    macro {
      return [list pin [register_name $inst] [[$source getMTerm] getName]]
    }
    one {
      return "constant 1"
    }
    zero {
      return "constant 0"
    }
  }
  return ""
}

# A register that synthesis named after another wire keeps the released
# name (see RENAMED REGISTERS below)
array set renamed {}
proc register_name {inst} {
  global renamed
  set name [$inst getName]
  if {[info exists renamed($name)]} {
    return $renamed($name)
  }
  return $name
}

# CELL FUNCTIONS
# Each logic cell's output functions, from the slow corner's Liberty files,
# turned into Tcl expressions on the values of its input pins
proc liberty_expression {function} {
  if {[regexp {['&|]} $function]} {
    utl::error FLW 1006 "Liberty function \"$function\" uses an operator that this script does not read."
  }
  set text [string map {! ~ * & + |} $function]
  return [regsub -all {\m([A-Za-z_][A-Za-z0-9_]*)\M} $text {$v(\1)}]
}
array set functions {}
foreach file $::env(SLOW_LIB_FILES) {
  set cell ""
  set pin ""
  set pattern {^\s*(cell|pin|function) ?[(:]}
  foreach line [split [exec zcat -f $file | grep -E $pattern] "\n"] {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    } elseif {$cell ne "" && $pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
      set functions($cell/$pin) [liberty_expression $function]
    }
  }
}

# SIGNATURES
# Cones are compared by function, not by structure, since synthesis of the
# whole block maps unchanged logic differently from one run to the next.
# Every leaf gets a fixed random value of 256 bits made from its name (MD5),
# every logic cell's output the value of its function on its inputs' values,
# so that two nets get one value when they compute the same function of the
# same leaves, and different values otherwise with a chance of error of 2^-256
# for each pair. A clock pin's signature is the path of its clock instead: the
# port, and for a clock gate its enable's value.
set width 256
set mask [expr {(1 << $width) - 1}]
proc leaf_value {text} {
  if {[info exists ::exact_leaf($text)]} {
    return $::exact_leaf($text)
  }
  return [expr "0x[md5::md5 -hex "a $text"][md5::md5 -hex "b $text"]"]
}
array set signature {}
proc net_value {net} {
  global signature functions mask
  set key [expr {$net eq "NULL" ? "NULL" : [$net getId]}]
  if {[info exists signature($key)]} {
    return $signature($key)
  }
  set leaf [leaf_name $net]
  if {$leaf eq "constant 0"} {
    set value 0
  } elseif {$leaf eq "constant 1"} {
    set value $mask
  } elseif {$leaf ne ""} {
    set value [leaf_value $leaf]
  } else {
    set source [driver_of $net]
    set inst [$source getInst]
    set key_function "[[$inst getMaster] getName]/[[$source getMTerm] getName]"
    if {![info exists functions($key_function)]} {
      utl::error FLW 1005 "No Liberty function for $key_function."
    }
    array set v {}
    foreach iterm [input_pins $inst] {
      set v([[$iterm getMTerm] getName]) [net_value [$iterm getNet]]
    }
    set value [expr "($functions($key_function)) & $mask"]
  }
  set signature($key) $value
  return $value
}
proc net_signature {net} {
  return [format %064llX [net_value $net]]
}
proc clock_signature {net} {
  if {$net eq "NULL"} {
    return "open"
  }
  set source [driver_of $net]
  if {$source eq "NULL"} {
    return [leaf_name $net]
  }
  set inst [$source getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return "gate([clock_signature [[$inst findITerm CLK] getNet]],[net_signature [[$inst findITerm ENA] getNet]],[net_signature [[$inst findITerm SE] getNet]])"
  }
  if {[regexp {^(BUF|HB)} $master]} {
    return [clock_signature [[$inst findITerm A] getNet]]
  }
  return "[leaf_name $net]"
}

# EXACT TABLES
# For a register input in scope (see COMPARISON) whose cone has at most 16
# leaves, the cone is simulated on every combination of its leaves: leaf i
# takes the value whose bit j is bit i of j, over 2^16 bits. The MD5 of the
# sorted leaf names and of the table then identify the function exactly.
proc cone_leaves {net seen_name} {
  upvar $seen_name seen
  if {$net eq "NULL"} return
  set key [$net getId]
  if {[info exists seen($key)]} return
  set seen($key) 1
  set leaf [leaf_name $net]
  if {$leaf ne ""} {
    if {![string match "constant *" $leaf]} {
      set seen(leaf:$leaf) 1
    }
    return
  }
  foreach iterm [input_pins [[driver_of $net] getInst]] {
    cone_leaves [$iterm getNet] seen
  }
}
proc exact_table {net} {
  global signature mask width
  array set seen {}
  cone_leaves $net seen
  set leaves [lsort [lmap key [array names seen leaf:*] {string range $key 5 end}]]
  if {[llength $leaves] > 16} {
    return [list wide [llength $leaves]]
  }
  # Exhaustive values, with the global ones set aside
  set saved_width $width
  set saved_mask $mask
  array set saved [array get signature]
  array unset signature
  set width 65536
  set mask [expr {(1 << $width) - 1}]
  set index 0
  foreach leaf $leaves {
    set block_bits [expr {1 << $index}]
    set pattern [expr {((1 << $block_bits) - 1) << $block_bits}]
    set period [expr {2 * $block_bits}]
    set value 0
    for {set shift 0} {$shift < $width} {incr shift $period} {
      set value [expr {$value | ($pattern << $shift)}]
    }
    set ::exact_leaf($leaf) [expr {$value & $mask}]
    incr index
  }
  set table [md5::md5 -hex [format %llX [net_value $net]]]
  array unset ::exact_leaf
  array unset signature
  array set signature [array get saved]
  set width $saved_width
  set mask $saved_mask
  return [list [md5::md5 -hex [join $leaves |]] $table]
}

proc compare_pins {a b} {
  string compare [[$a getMTerm] getName] [[$b getMTerm] getName]
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Every data and clock input of each register, clock gate and latch, and
# every output port
proc signature_lines {} {
  global block signature
  array unset signature
  set lines {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    # A clock gate's inputs count in the clock signatures of its registers
    if {[cell_kind $inst] ne "register" || [string match ICG* [[$inst getMaster] getName]]} continue
    foreach iterm [lsort -command compare_pins [input_pins $inst]] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        set value [clock_signature [$iterm getNet]]
      } else {
        set value [net_signature [$iterm getNet]]
      }
      lappend lines [list register [register_name $inst] [[$inst getMaster] getName] $pin $value]
    }
  }
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    lappend lines [list port [$bterm getName] - - [net_signature [$bterm getNet]]]
  }
  return $lines
}
set lines [signature_lines]
# RENAMED REGISTERS
# Synthesis names a flop after one of the wires that it drives, so a new
# wire on a released register's output can rename it (the patch's
# error_event port renames u_lookup.return_error[1]). A released register
# that the new netlist lacks, and a new register of the same master whose
# inputs all have the released register's signatures, are one register: it
# keeps its released name, and the signatures are taken again.
proc read_signatures {file} {
  set entries [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line kind name master pin value
    dict set entries [list $kind $name $pin] [list $master $value]
  }
  close $channel
  return $entries
}
proc register_inputs {entries} {
  set registers [dict create]
  dict for {key entry} $entries {
    lassign $key kind name pin
    if {$kind ne "register"} continue
    dict set registers $name master [lindex $entry 0]
    dict set registers $name pins $pin [lindex $entry 1]
  }
  return $registers
}
if {[info exists ::env(CONE_BEFORE)] && $::env(CONE_BEFORE) ne ""} {
  set released [register_inputs [read_signatures $::env(CONE_BEFORE)]]
  set current [dict create]
  foreach line $lines {
    lassign $line kind name master pin value
    if {$kind ne "register"} continue
    dict set current $name master $master
    dict set current $name pins $pin $value
  }
  dict for {name entry} $released {
    if {[dict exists $current $name]} continue
    set matches {}
    dict for {candidate found} $current {
      if {[dict exists $released $candidate]} continue
      if {[dict get $found master] ne [dict get $entry master]} continue
      if {[lsort -stride 2 [dict get $found pins]] eq [lsort -stride 2 [dict get $entry pins]]} {
        lappend matches $candidate
      }
    }
    if {[llength $matches] == 1} {
      set renamed([lindex $matches 0]) $name
      utl::info FLW 1004 "Register [lindex $matches 0] of the new netlist is the released $name."
    }
  }
  if {[array size renamed]} {
    set lines [signature_lines]
  }
}

# SCOPE
# Random values seldom reach a decode term of many inputs: a read of one
# address of the AHB port needs some twenty inputs at given values, which 256
# random patterns meet with a chance of about 2^-12. The data inputs of the
# registers of the modules whose logic the patch changes (CONE_SCOPE,
# patterns on register names) are therefore compared by their exact tables,
# and taken as changed where a cone has more than 16 leaves; elsewhere a
# change of value marks a change.
set scope [expr {[info exists ::env(CONE_SCOPE)] ? $::env(CONE_SCOPE) : ""}]
proc in_scope {name} {
  global scope
  foreach pattern $scope {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set exact_count 0
foreach line $lines {
  lassign $line kind name master pin value
  if {$kind ne "register" || $pin eq "CLK" || ![in_scope $name]} continue
  set inst_name $name
  foreach {new_name old_name} [array get renamed] {
    if {$old_name eq $name} {
      set inst_name $new_name
    }
  }
  lappend exact_lines [list exact $name $master $pin [exact_table [[[$block findInst $inst_name] findITerm $pin] getNet]]]
  incr exact_count
}
if {[info exists exact_lines]} {
  lappend lines {*}$exact_lines
}
set channel [open $::env(CONE_SIGNATURES) w]
puts $channel "# Cone signatures of $::env(CONE_NETLIST), written by eco/cone.tcl"
foreach line $lines {
  puts $channel $line
}
close $channel
utl::info FLW 1001 "Cone signatures: [llength $lines] register and port inputs of [file tail $::env(CONE_NETLIST)]."

if {![info exists ::env(CONE_BEFORE)] || $::env(CONE_BEFORE) eq ""} {
  exit
}

# COMPARISON
# An input is changed when the released netlist has no such register and
# pin, or another signature for it. A released register that is gone stops
# the ECO: the change would remove state, which this script does not handle.
set before [read_signatures $::env(CONE_BEFORE)]
set now [dict create]
set changed {}
foreach line $lines {
  lassign $line kind name master pin value
  set key [list $kind $name $pin]
  dict set now $key 1
  if {$kind eq "exact"} continue
  if {![dict exists $before $key]} {
    lappend changed [list new {*}$line]
  } elseif {[lindex [dict get $before $key] 1] ne $value} {
    lappend changed [list changed {*}$line]
  } elseif {$kind eq "register" && $pin ne "CLK" && [in_scope $name]} {
    # Unchanged only where both tables are exact and equal
    set exact_key [list exact $name $pin]
    set table_now [lindex [lsearch -exact -inline -index 1 [lsearch -exact -all -inline -index 0 $lines exact] $name] 4]
    if {![dict exists $before $exact_key] || [lindex $table_now 0] eq "wide" \
        || [lindex [dict get $before $exact_key] 1] ne $table_now} {
      lappend changed [list scope {*}$line]
    }
  }
}
set gone {}
dict for {key value} $before {
  if {![dict exists $now $key]} {
    lappend gone $key
  }
}
if {[llength $gone]} {
  utl::error FLW 1002 "Released registers or ports missing from the new netlist: [lrange $gone 0 9]"
}

# CHANGED CONES
# The logic cells behind each changed input, each with every pin's net: a
# net of the patch by its name in the new netlist, or a leaf by the name that
# the routed database gives it.
set cone_cells [dict create]
proc collect_cone {net} {
  global cone_cells
  if {$net eq "NULL" || [leaf_name $net] ne ""} return
  set inst [[driver_of $net] getInst]
  if {[dict exists $cone_cells [$inst getName]]} return
  dict set cone_cells [$inst getName] $inst
  foreach iterm [input_pins $inst] {
    collect_cone [$iterm getNet]
  }
}
proc net_reference {net} {
  set leaf [leaf_name $net]
  if {$leaf ne ""} {
    return $leaf
  }
  return [list net [$net getName]]
}

set channel [open $::env(CONE_PATCH) w]
puts $channel "# Changed cones of $::env(CONE_NETLIST) against $::env(CONE_BEFORE), written by eco/cone.tcl"
puts $channel "# input STATE KIND NAME MASTER PIN SOURCE: a register or port input that is new or changed, and what drives it"
puts $channel "# cell NAME MASTER {PIN SOURCE}...: a logic cell of the changed cones"
foreach entry $changed {
  lassign $entry state kind name master pin value
  if {$kind eq "register"} {
    set inst_name $name
    foreach {new_name old_name} [array get renamed] {
      if {$old_name eq $name} {
        set inst_name $new_name
      }
    }
    set net [[[$block findInst $inst_name] findITerm $pin] getNet]
  } else {
    set net [[$block findBTerm $name] getNet]
  }
  collect_cone $net
  puts $channel [list input $state $kind $name $master $pin [net_reference $net]]
}
dict for {name inst} $cone_cells {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      lappend pins [list [[$iterm getMTerm] getName] [list net [$net getName]]]
    } else {
      lappend pins [list [[$iterm getMTerm] getName] [net_reference $net]]
    }
  }
  puts $channel [list cell $name [[$inst getMaster] getName] {*}$pins]
}
close $channel
set new [llength [lsearch -all -index 0 $changed new]]
set in_scope [llength [lsearch -all -index 0 $changed scope]]
utl::info FLW 1003 "Changed cones: $new new, [expr {[llength $changed] - $new - $in_scope}] changed in value and $in_scope in scope of the register and port inputs, [dict size $cone_cells] logic cells, in $::env(CONE_PATCH)."
