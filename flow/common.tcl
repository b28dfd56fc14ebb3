set SETUP_DIR [expr {[info exists ::env(SETUP_DIR)] ? $::env(SETUP_DIR) : "build/setup"}]
set RESULTS_DIR [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/zomba_srf"}]
set SDC_DIR [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
file mkdir $RESULTS_DIR/reports

source $SETUP_DIR/platform.tcl
source $SETUP_DIR/cells.tcl
source flow/settings.tcl

read_liberty $LIB_SLOW
read_liberty $SRAM_LIB

proc read_mode_constraints {mode} {
  read_sdc $::SDC_DIR/$::DESIGN_NAME\_$mode.sdc
  source $::RC_FILE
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

# RAM rows and the regions between them, from the placed macros
proc floorplan_regions {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows {}
  foreach inst [sram_instances] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] $box
  }
  set row_boxes {}
  foreach y [lsort -integer [dict keys $rows]] {
    set xs {}
    set top 0
    foreach box [dict get $rows $y] {
      lappend xs [$box xMin] [$box xMax]
      set top [$box yMax]
    }
    lappend row_boxes [list [tcl::mathfunc::min {*}$xs] $y [tcl::mathfunc::max {*}$xs] $top]
  }
  set x0 [lindex $row_boxes 0 0]
  set x1 [lindex $row_boxes 0 2]
  set regions {}
  set below [$core yMin]
  set index 0
  foreach row $row_boxes {
    lappend regions [list channel_$index [list $x0 $below $x1 [lindex $row 1]]]
    set below [lindex $row 3]
    incr index
  }
  lappend regions [list north_band [list [$core xMin] $below [$core xMax] [$core yMax]]]
  lappend regions [list west_strip [list [$core xMin] [$core yMin] $x0 $below]]
  lappend regions [list east_strip [list $x1 [$core yMin] [$core xMax] $below]]
  set gaps {}
  foreach y [lsort -integer [dict keys $rows]] {
    set edges {}
    foreach box [dict get $rows $y] {
      lappend edges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
    set edges [lsort -integer -index 0 $edges]
    for {set i 1} {$i < [llength $edges]} {incr i} {
      set left [lindex $edges [expr {$i - 1}]]
      set right [lindex $edges $i]
      lappend gaps [list [lindex $left 1] [lindex $left 2] [lindex $right 0] [lindex $left 3]]
    }
  }
  lappend regions [list column_gaps {*}$gaps]
  return [list $row_boxes $regions]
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
