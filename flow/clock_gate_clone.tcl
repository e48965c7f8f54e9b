set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK GATES BESIDE THEIR REGISTERS
# Each gate is cloned per cluster of its registers and placed at the
# cluster's centre, where it drives its cluster as a leaf buffer would. The
# clock tree then treats a clone as one more leaf driver, so a gated register
# is as many cells from the pin as a free-running one.
proc sink_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Recursive bisection along the longer side of the bounding box
proc sink_clusters {sinks size diameter} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [lindex $sink 1] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] <= $size && $width <= $diameter && $height <= $diameter} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index [list 1 $axis] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_clusters [lrange $sorted 0 [expr {$half - 1}]] $size $diameter] \
    [sink_clusters [lrange $sorted $half end] $size $diameter]]
}

proc cluster_centre {cluster} {
  set x 0
  set y 0
  foreach sink $cluster {
    lassign [lindex $sink 1] sx sy
    incr x $sx
    incr y $sy
  }
  set count [llength $cluster]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc place_centred {inst centre} {
  lassign $centre x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set cluster_size $::env(CTS_CLUSTER_SIZE)
set cluster_diameter [expr {round($::env(CTS_CLUSTER_DIAMETER) * $dbu)}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

# The resizer never sizes a clock gate, because ICG cells are dont_use, so
# CLOCK_GATE_MASTER names the gate that drives a cluster within the grade's
# clock slew (scripts/clock_cells.py): an ICGx1 on 16 registers gave up to
# 250 ps, and an ICGx4 up to 68 ps after routing.
if {[info exists ::env(CLOCK_GATE_MASTER)] && $::env(CLOCK_GATE_MASTER) ne ""} {
  set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_MASTER)]
  if {$gate_master eq "NULL"} {
    utl::error FLW 981 "Clock gate master $::env(CLOCK_GATE_MASTER) is not in the libraries."
  }
  foreach gate $gates {
    $gate swapMaster $gate_master
  }
}

set clones 0
set largest 0
set widest 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  $gated_net setSigType CLOCK
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm [sink_centre $iterm]]
    }
  }
  if {$sinks eq ""} continue
  set clusters [sink_clusters $sinks $cluster_size $cluster_diameter]

  # The original gate keeps the cluster nearest to it
  lassign [sink_centre [$gate findITerm CLK]] gate_x gate_y
  set nearest 0
  set nearest_distance -1
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    lassign [cluster_centre [lindex $clusters $index]] cx cy
    set distance [expr {abs($cx - $gate_x) + abs($cy - $gate_y)}]
    if {$nearest_distance < 0 || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
  }
  set clusters [concat [list [lindex $clusters $nearest]] [lreplace $clusters $nearest $nearest]]

  set number 0
  foreach cluster $clusters {
    set largest [expr {max($largest, [llength $cluster])}]
    set xs [lsort -integer [lmap sink $cluster {lindex $sink 1 0}]]
    set ys [lsort -integer [lmap sink $cluster {lindex $sink 1 1}]]
    set widest [expr {max($widest, [lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
    if {$number == 0} {
      place_centred $gate [cluster_centre $cluster]
      incr number
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$number"]
    set clone_net [odb::dbNet_create $block "[$gated_net getName]_clone_$number"]
    $clone_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$clone findITerm $pin] connect $net
      }
    }
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    place_centred $clone [cluster_centre $cluster]
    incr clones
    incr number
  }
}
global_connect
detailed_placement
utl::info FLW 980 [format "%d clock gates cloned into %d, one per cluster of at most %d registers (largest %d, widest %.1f um)." \
  [llength $gates] [expr {[llength $gates] + $clones}] $cluster_size $largest [expr {double($widest) / $dbu}]]
