set SETUP_DIR [expr {[info exists ::env(SETUP_DIR)] ? $::env(SETUP_DIR) : "build/setup"}]
set RESULTS_DIR [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/zomba_srf"}]
set SDC_DIR [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
file mkdir $RESULTS_DIR/reports

source $SETUP_DIR/platform.tcl
source $SETUP_DIR/cells.tcl
source flow/settings.tcl
source tools/estimate.tcl

# slow corner with the highest wire RC for setup, fast with the lowest for
# hold; the RAMs have a typical view only
define_corners slow fast
read_liberty -corner slow $LIB_SLOW
read_liberty -corner fast $LIB_FAST
read_liberty -corner slow $SRAM_LIB
read_liberty -corner fast $SRAM_LIB

proc read_mode_constraints {mode} {
  read_sdc $::SDC_DIR/$::DESIGN_NAME\_$mode.sdc
  foreach {corner file} [list slow $::RC_FILE fast [file join [file dirname $::RC_FILE] rc_min.tcl]] {
    set handle [open $file]
    foreach line [split [read $handle] \n] {
      if {[string match set_* $line]} {
        {*}$line -corner $corner
      }
    }
    close $handle
  }
}

# The scan enable and test mode are held constant by case analysis in both
# modes, so the timer gives their nets no slew. Sign-off judges slew and
# capacitance on them all the same, so electrical repair and its counts run
# with the two ports free, and the mode's values are set again after.
proc free_test_controls {} {
  unset_case_analysis [get_ports [list $::SCAN_ENABLE $::TEST_MODE_PORT]]
}

proc hold_test_controls {mode} {
  set value [expr {$mode eq "shift" ? 1 : 0}]
  set_case_analysis $value [get_ports [list $::SCAN_ENABLE $::TEST_MODE_PORT]]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::SRAM_MACRO} {
      lappend found $inst
    }
  }
  return $found
}

# RAM rows and the regions between them, from the placed macros: the bank
# rows and the constant row, a channel below each, the pixel control region
# under the program RAM, the north band, the strips and the column gaps
proc floorplan_regions {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows {}
  set program {}
  foreach inst [sram_instances] {
    set box [$inst getBBox]
    if {[regexp {(^|[./])u_program(_mem)?[./]} [$inst getName]]} {
      set program $box
      continue
    }
    dict lappend rows [$box yMin] $box
  }
  set row_boxes {}
  set gaps {}
  foreach y [lsort -integer [dict keys $rows]] {
    set edges {}
    foreach box [dict get $rows $y] {
      lappend edges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
    set edges [lsort -integer -index 0 $edges]
    lappend row_boxes [list [lindex $edges 0 0] $y [lindex $edges end 1] [lindex $edges 0 3]]
    for {set i 1} {$i < [llength $edges]} {incr i} {
      set left [lindex $edges [expr {$i - 1}]]
      set right [lindex $edges $i]
      lappend gaps [list [lindex $left 1] [lindex $left 2] [lindex $right 0] [lindex $left 3]]
    }
  }
  lassign [lindex $row_boxes 0] x0 - x1 -
  lassign [lindex $row_boxes end] constant_x0 constant_y0 - constant_y1
  set constant_edges [lsort -integer -index 0 [lmap box [dict get $rows $constant_y0] {list [$box xMin] [$box xMax]}]]
  set constant_gap [expr {[lindex $constant_edges 1 0] - [lindex $constant_edges 0 1]}]
  set control_x1 [expr {$constant_x0 - $constant_gap / 2}]
  set regions {}
  set below [$core yMin]
  set index 0
  foreach row $row_boxes {
    set west [expr {$index == [llength $row_boxes] - 1 ? $control_x1 : $x0}]
    lappend regions [list channel_$index [list $west $below $x1 [lindex $row 1]]]
    set below [lindex $row 3]
    incr index
  }
  # The top bank row's port 0 pins face the pixel control region, so a strip
  # at the region's foot belongs to the channel below the constant row.
  set control_y0 [lindex $row_boxes end-1 3]
  set foot [expr {$control_y0 + [dbu $::TOP_BANK_STRIP]}]
  set last [lsearch -index 0 $regions channel_[expr {[llength $row_boxes] - 1}]]
  lset regions $last [concat [lindex $regions $last] [list [list [$core xMin] $control_y0 $control_x1 $foot]]]
  lappend regions [list pixel_control [list [$core xMin] $foot $control_x1 [$program yMin]]]
  set band [list north_band [list $control_x1 $constant_y1 [$core xMax] [$core yMax]]]
  set strip_y1 [$core yMax]
  if {[$core yMax] - [$program yMax] >= [dbu $::BAND_MIN_HEIGHT]} {
    lappend band [list [$core xMin] [$program yMax] $control_x1 [$core yMax]]
    set strip_y1 [$program yMax]
  }
  # The floorplan sizes the band with the strip east of the program RAM, so
  # the fence takes it too (design review row v).
  if {$control_x1 - [$program xMax] >= [dbu $::BAND_MIN_HEIGHT]} {
    lappend band [list [$program xMax] [$program yMin] $control_x1 $strip_y1]
  }
  lappend regions $band
  lappend regions [list west_strip [list [$core xMin] [$core yMin] $x0 $control_y0]]
  lappend regions [list east_strip [list $x1 [$core yMin] [$core xMax] $constant_y1]]
  lappend regions [list column_gaps {*}$gaps]
  return [list $row_boxes $regions]
}

# Unit of each cell: registers, macros and clock gates by their instance
# name, since synthesis leaves the logic without hierarchical names. Logic
# takes the unit that most of its inputs come from, each input weighted by
# one over the loads of its net, so a read mux goes with the registers that
# it reads and not with the select lines that it shares. Logic fed only by
# ports or constants takes the unit of its loads.
proc cell_units {units} {
  set block [ord::get_db_block]
  set found {}
  set logic {}
  set inputs {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    if {!([$master isSequential] || [$master isBlock] || ([$master getName] in $::CLOCK_GATE))} {
      lappend logic $inst
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set label {}
    foreach unit $units {
      if {[string match "$unit.*" $name] || [string match "$unit\\\[*" $name]} {
        set label $unit
        break
      }
    }
    if {$label eq {}} {
      set label [join [lrange [split $name .] 0 1] .]
    }
    dict set found $inst $label
  }

  # inputs of each logic cell, and the logic cells that each one feeds
  set pending {}
  set fanout {}
  foreach inst $logic {
    set sources {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq {}} {
        continue
      }
      lappend sources [$driver getInst] [expr {1.0 / max(1, [llength [$net getITerms]] - 1)}]
    }
    dict set inputs $inst $sources
    set count 0
    foreach {source weight} $sources {
      if {![[$source getMaster] isSequential] && ![[$source getMaster] isBlock]} {
        dict lappend fanout $source $inst
        incr count
      }
    }
    dict set pending $inst $count
  }

  # logic in topological order, from registers and ports onwards
  set queue {}
  dict for {inst count} $pending {
    if {$count == 0} {
      lappend queue $inst
    }
  }
  set order {}
  for {set head 0} {$head < [llength $queue]} {incr head} {
    set inst [lindex $queue $head]
    lappend order $inst
    set votes {}
    foreach {source weight} [dict get $inputs $inst] {
      if {[dict exists $found $source]} {
        set unit [dict get $found $source]
        dict set votes $unit [expr {([dict exists $votes $unit] ? [dict get $votes $unit] : 0.0) + $weight}]
      }
    }
    if {[dict size $votes] > 0} {
      set best [lindex [lsort -stride 2 -index 1 -real -decreasing $votes] 0]
      dict set found $inst $best
    }
    if {[dict exists $fanout $inst]} {
      foreach load [dict get $fanout $inst] {
        dict incr pending $load -1
        if {[dict get $pending $load] == 0} {
          lappend queue $load
        }
      }
    }
  }

  # logic without a labelled input, from its loads
  foreach inst [lreverse $order] {
    if {[dict exists $found $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [dict exists $found [$load getInst]]} {
          dict set found $inst [dict get $found [$load getInst]]
          break
        }
      }
    }
  }
  return [dict filter $found script {inst unit} {expr {$unit in $units}}]
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# halves of a list of {object x y}, split across its wider side
proc split_by_location {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set items [lsort -integer -index $index $items]
  set half [expr {[llength $items] / 2}]
  return [list [lrange $items 0 [expr {$half - 1}]] [lrange $items $half end]]
}

# entries of a violation report, as the global router writes for overflow
# and the detailed router for rule violations
proc listed_violations {report} {
  if {![file exists $report]} {
    error "$report is missing, so its violations cannot be counted"
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

proc keepout_box {} {
  set die [[ord::get_db_block] getDieArea]
  set size [dbu $::KEEPOUT_SIZE]
  return [list [expr {[$die xMax] - $size}] [expr {[$die yMax] - $size}] [$die xMax] [$die yMax]]
}

proc is_buffer {inst} {
  return [regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# the net behind an input port's buffer, where synthesis put one
proc port_input_net {name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    [$block findBTerm $name] connect $net
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set output [[[lindex $loads 0] getInst] findITerm X]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "${name}_buffered"]
    }
    set net [$output getNet]
  }
  return $net
}

# removes a tie cell once none of its outputs drives anything
proc remove_unused_tie {inst} {
  if {[[$inst getMaster] getName] ni [list [lindex $::TIE_LOW 0] [lindex $::TIE_HIGH 0]]} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]] > 0} {
      return
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}

# setup and hold slack of a stage over both corners, for the stage margin check
proc write_stage_slack {stage} {
  set handle [open $::RESULTS_DIR/reports/${stage}_slack.txt w]
  puts $handle "stage $stage"
  puts $handle "period_ns [get_property [get_clocks clk] period]"
  puts $handle "setup_wns_ns [format %.3f [worst_slack -max]]"
  puts $handle "setup_tns_ns [format %.3f [total_negative_slack -max]]"
  puts $handle "hold_wns_ns [format %.3f [worst_slack -min]]"
  puts $handle "hold_tns_ns [format %.3f [total_negative_slack -min]]"
  close $handle
}
