set failures 0
proc verdict {name ok detail} {
  global failures
  puts [format "%-5s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  settings       $name is not set"
    exit 1
  }
  return $::env($name)
}

set design andrias_lpm
set abstract [setting CHECK_LEF]
set tech_lef [setting TECH_LEF]
set database [setting CHECK_ODB]
set libraries [setting CHECK_LIBERTY]
set rtl_dir [setting CHECK_RTL]
foreach file [list $abstract $tech_lef $database {*}$libraries] {
  if {![file exists $file]} {
    puts "FAIL  input          $file is missing"
    exit 1
  }
}

# RTL PORTS
# Yosys lists the top's ports from the RTL, one bit a pin.
set sources [lsort [glob $rtl_dir/*.sv]]
set package [lsearch -inline -all $sources */lpm_pkg.sv]
set sources [concat $package [lsearch -inline -all -not $sources */lpm_pkg.sv]]
set records [expr {[info exists ::env(LOG_DIR)] ? $::env(LOG_DIR) : [file dirname $abstract]}]
set listing [file join $records check_lef_rtl_ports.txt]
file delete $listing
if {[catch {exec yosys -q -p "read_liberty -lib $libraries; read_slang $sources --top $design; tee -q -o $listing portlist $design"} message]
    || ![file exists $listing]} {
  puts "FAIL  rtl            yosys could not list the ports: [string range $message 0 400]"
  exit 1
}
set rtl_pins [dict create]
set listing_file [open $listing]
foreach line [split [read $listing_file] \n] {
  set line [string trim $line]
  if {$line eq "" || $line eq "module $design"} {
    continue
  }
  if {![regexp {^(input|output|inout) \[(-?\d+):(-?\d+)\] (\S+)$} $line -> direction msb lsb name]} {
    puts "FAIL  rtl            unparsed line: $line"
    exit 1
  }
  if {$msb == 0 && $lsb == 0} {
    dict set rtl_pins $name [string toupper $direction]
  } else {
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set rtl_pins "$name\[$bit\]" [string toupper $direction]
    }
  }
}
close $listing_file
if {![dict size $rtl_pins]} {
  puts "FAIL  rtl            no ports listed"
  exit 1
}

# ABSTRACT
# The LEF alone, read into an empty database with the technology.
read_lef -tech $tech_lef
read_lef -library $abstract
set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster $design]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  puts "FAIL  macro          no MACRO $design in $abstract"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}
set width [$master getWidth]
set height [$master getHeight]

# OUTLINE
set routed [odb::dbDatabase_create]
odb::read_db $routed $database
set die [[[$routed getChip] getBlock] getDieArea]
verdict outline [expr {[$master getType] eq "BLOCK" && $width == [$die dx] && $height == [$die dy]}] \
  "[$master getType] [um $width] x [um $height] um, routed die [um [$die dx]] x [um [$die dy]] um"

# PINS AND DIRECTIONS
set lef_pins [dict create]
set supplies [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies [$mterm getName] $mterm
  } else {
    dict set lef_pins [$mterm getName] $mterm
  }
}
set errors {}
foreach name [lsort -unique [concat [dict keys $rtl_pins] [dict keys $lef_pins]]] {
  if {![dict exists $lef_pins $name]} {
    lappend errors "$name missing"
  } elseif {![dict exists $rtl_pins $name]} {
    lappend errors "$name not in the RTL"
  } elseif {[[dict get $lef_pins $name] getIoType] ne [dict get $rtl_pins $name]} {
    lappend errors "$name [[dict get $lef_pins $name] getIoType], RTL [dict get $rtl_pins $name]"
  }
}
verdict pins [expr {![llength $errors]}] \
  [expr {[llength $errors] ? [join [lrange $errors 0 9] ", "] : "[dict size $lef_pins] signal pins match the RTL's [dict size $rtl_pins] port bits"}]

# SIDES AND LAYERS
# Each pin is one shape on its edge of the outline: west and east pins on a
# horizontal layer, north and south pins on a vertical one, none above M7.
set side_rules {
  key_* west  result_* west
  ahb_* north  irq north  clk north  hclk north  rst_n north  hresetn north
  scan_* south
}
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set side_errors {}
set layer_errors {}
set pin_shapes [dict create]
dict for {name mterm} $lef_pins {
  set want ""
  foreach {pattern side} $side_rules {
    if {$want eq "" && [string match $pattern $name]} {
      set want $side
    }
  }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[llength $boxes] != 1} {
    lappend side_errors "$name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [$box getTechLayer]
  dict lappend pin_shapes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set touching {}
  if {[$box xMin] == 0} { lappend touching west }
  if {[$box xMax] == $width} { lappend touching east }
  if {[$box yMin] == 0} { lappend touching south }
  if {[$box yMax] == $height} { lappend touching north }
  if {$want eq "" || $touching ne [list $want]} {
    lappend side_errors "$name on [expr {[llength $touching] ? [join $touching /] : "no edge"}], plan [expr {$want eq "" ? "none" : $want}]"
  }
  set direction [expr {$want in {west east} ? "HORIZONTAL" : "VERTICAL"}]
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level || [$layer getDirection] ne $direction} {
    lappend layer_errors "$name on [$layer getName] ([$layer getDirection]) at the $want edge"
  }
}
verdict sides [expr {![llength $side_errors]}] \
  [expr {[llength $side_errors] ? [join [lrange $side_errors 0 9] ", "] : "every pin on its edge of the plan"}]
set used [lsort [dict keys $pin_shapes]]
verdict pin_layers [expr {![llength $layer_errors]}] \
  [expr {[llength $layer_errors] ? [join [lrange $layer_errors 0 9] ", "] : "pins on $used"}]

# SUPPLY PINS
set supply_errors {}
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name]} {
    lappend supply_errors "$name missing"
    continue
  }
  set mterm [dict get $supplies $name]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      if {[[$box getTechLayer] getName] ne "M9"} {
        lappend supply_errors "$name shape on [[$box getTechLayer] getName]"
      }
    }
  }
  if {[$mterm getSigType] ne $type || !$shapes} {
    lappend supply_errors "$name [$mterm getSigType] with $shapes shapes"
  }
}
verdict supply_pins [expr {![llength $supply_errors] && [dict size $supplies] == 2}] \
  [expr {[llength $supply_errors] ? [join $supply_errors ", "] : "VDD and VSS on M9 only"}]

# OBSTRUCTIONS
# M1 to M7 are covered over the outline but for the notches at the pins,
# which no obstruction may overlap.
set covered [dict create]
set blocked_pins {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict incr covered $layer [expr {wide([$box getDX]) * [$box getDY]}]
  if {[dict exists $pin_shapes $layer]} {
    foreach shape [dict get $pin_shapes $layer] {
      lassign $shape xl yl xh yh
      if {[$box xMin] < $xh && [$box xMax] > $xl && [$box yMin] < $yh && [$box yMax] > $yl} {
        lappend blocked_pins "$layer at [um $xl] [um $yl]"
      }
    }
  }
}
set area [expr {wide($width) * $height}]
set obstruction_errors {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set share [expr {[dict exists $covered $layer] ? 100.0 * [dict get $covered $layer] / $area : 0.0}]
  if {$share < 99.0 || $share > 100.01} {
    lappend obstruction_errors [format "%s %.2f%%" $layer $share]
  }
}
verdict obstructions [expr {![llength $obstruction_errors] && ![llength $blocked_pins]}] \
  [expr {[llength $obstruction_errors] || [llength $blocked_pins]
         ? [join [concat $obstruction_errors [lrange $blocked_pins 0 4]] ", "]
         : "M1 to M7 covered over 99% or more of the outline, no pin blocked"}]

if {$failures} {
  puts "check_lef: $failures failed"
  exit 1
}
puts "check_lef: all passed"
