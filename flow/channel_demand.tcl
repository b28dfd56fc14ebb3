# Wires that cross each channel and each RAM row on the global routes: for
# every channel, the horizontal guides that cross vertical cuts through it,
# and for every RAM row, the vertical guides that cross its middle line in
# the strips and column gaps. The outline and channel heights are worked out
# from these counts.
source flow/common.tcl
read_db $RESULTS_DIR/5_1_grt.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [floorplan_regions] array_rows array_regions

# usable tracks per um of each signal layer after the global route's adjustment
set usable {}
foreach layer_name $SIGNAL_LAYERS {
  set layer [$tech findLayer $layer_name]
  set adjustment [dict get $GRT_LAYER_ADJUSTMENTS $layer_name]
  dict set usable $layer_name [expr {(1.0 - $adjustment) / [um [$layer getPitch]]}]
}
set horizontal {}
set vertical {}
foreach layer_name $SIGNAL_LAYERS {
  if {[[$tech findLayer $layer_name] getDirection] eq "HORIZONTAL"} {
    lappend horizontal $layer_name
  } else {
    lappend vertical $layer_name
  }
}

# guides of the signal nets by layer
set guides {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict lappend guides [[$guide getLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc crossing_count {layers axis position low high} {
  set count 0
  foreach layer $layers {
    if {![dict exists $::guides $layer]} {
      continue
    }
    foreach box [dict get $::guides $layer] {
      lassign $box x0 y0 x1 y1
      if {$axis eq "x"} {
        set centre [expr {($y0 + $y1) / 2}]
        if {$x0 <= $position && $x1 >= $position && $centre >= $low && $centre < $high} {
          incr count
        }
      } else {
        set centre [expr {($x0 + $x1) / 2}]
        if {$y0 <= $position && $y1 >= $position && $centre >= $low && $centre < $high} {
          incr count
        }
      }
    }
  }
  return $count
}

set report [open $RESULTS_DIR/reports/channel_demand.txt w]
puts $report "# region cut_um demand_tracks capacity_tracks use"

# channels: cuts through the middle of each RAM column and each column gap
set per_um_h [tcl::mathop::+ {*}[lmap layer $horizontal {dict get $usable $layer}]]
foreach region $array_regions {
  set name [lindex $region 0]
  if {![string match channel_* $name]} {
    continue
  }
  lassign [lindex $region 1] x0 y0 x1 y1
  set capacity [expr {[um [expr {$y1 - $y0}]] * $per_um_h}]
  set worst 0
  for {set step 1} {$step < 8} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / 8}]
    set demand [crossing_count $horizontal x $x $y0 $y1]
    set worst [expr {max($worst, $demand)}]
    puts $report [format "%s %.0f %d %.0f %.2f" $name [um $x] $demand $capacity [expr {$demand / $capacity}]]
  }
  puts $report [format "%s worst %d %.0f %.2f height_um %.1f needed_at_0.75 %.1f" $name $worst $capacity \
    [expr {$worst / $capacity}] [um [expr {$y1 - $y0}]] [expr {$worst / $per_um_h / 0.75}]]
}

# RAM rows: the middle line of each row in the strips and gaps
set per_um_v [tcl::mathop::+ {*}[lmap layer $vertical {dict get $usable $layer}]]
set core [$block getCoreArea]
set index 0
foreach row $array_rows {
  lassign $row rx0 ry0 rx1 ry1
  set y [expr {($ry0 + $ry1) / 2}]
  set demand [crossing_count $vertical y $y [$core xMin] [$core xMax]]
  set open 0.0
  set last [$core xMin]
  foreach inst [sram_instances] {
    set box [$inst getBBox]
    if {[$box yMin] <= $y && [$box yMax] >= $y} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  foreach span [lsort -integer -index 0 $spans] {
    set open [expr {$open + [um [expr {[lindex $span 0] - $last}]]}]
    set last [lindex $span 1]
  }
  set open [expr {$open + [um [expr {[$core xMax] - $last}]]}]
  set spans {}
  set capacity [expr {$open * $per_um_v}]
  puts $report [format "row_%d %.0f %d %.0f %.2f open_um %.1f" $index [um $y] $demand $capacity [expr {$demand / $capacity}] $open]
  incr index
}
close $report
puts [exec cat $RESULTS_DIR/reports/channel_demand.txt]
