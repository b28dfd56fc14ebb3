source flow/common.tcl
source flow/clock.tcl
source tools/extract.tcl
source tools/route_first.tcl

set base_dir $::env(ECO_BASE_DIR)
read_db $base_dir/6_final.odb
set ::clock_tree_built 1
read_mode_constraints func
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_placement_padding -masters [concat [lindex $TIE_LOW 0] $NPC_PAD_MASTERS] -left $CELL_PAD_CONB -right $CELL_PAD_CONB
set block [ord::get_db_block]
set db [ord::get_db]

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  return $states
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# A net's wiring as a list of operations, as the wire decoder reads them,
# and the same wiring written again from that list. Junctions are numbered
# by the decoder; the encoder's own numbers are mapped to them.
proc wire_ops {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        lappend ops [list PATH [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend ops [list JUNCTION [$decoder getJunctionValue] [$decoder getWireType]]
      } $odb::dbWireDecoder_SHORT {
        lappend ops [list SHORT [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_VWIRE {
        lappend ops [list VWIRE [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_POINT {
        lappend ops [list POINT {*}[$decoder getPoint] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_VIA {
        lappend ops [list VIA [[$decoder getVia] getName] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend ops [list TECH_VIA [[$decoder getTechVia] getName] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_RECT {
        lappend ops [list RECT {*}[$decoder getRect]]
      } $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend ops [list ITERM [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $odb::dbWireDecoder_BTERM {
        lappend ops [list BTERM [[$decoder getBTerm] getName]]
      } default {
        # points with their own extension and non-default rules are not
        # written again by restore_wire
        lappend ops [list UNSUPPORTED $op]
      }
  }
  return $ops
}

proc restore_wire {net ops} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set ids {}
  foreach op $ops {
    set values [lrange $op 1 end]
    switch -- [lindex $op 0] {
      PATH {
        lassign $values layer type
        $encoder newPath [$tech findLayer $layer] $type
      }
      JUNCTION {
        lassign $values junction type
        $encoder newPath [dict get $ids $junction] $type
      }
      SHORT {
        lassign $values junction layer type
        $encoder newPathShort [dict get $ids $junction] [$tech findLayer $layer] $type
      }
      VWIRE {
        lassign $values junction layer type
        $encoder newPathVirtualWire [dict get $ids $junction] [$tech findLayer $layer] $type
      }
      POINT {
        lassign $values x y id
        dict set ids $id [$encoder addPoint $x $y]
      }
      VIA {
        lassign $values name id
        dict set ids $id [$encoder addVia [$block findVia $name]]
      }
      TECH_VIA {
        lassign $values name id
        dict set ids $id [$encoder addTechVia [$tech findVia $name]]
      }
      RECT {
        $encoder addRect {*}$values
      }
      ITERM {
        lassign $values inst term
        $encoder addITerm [[$block findInst $inst] findITerm $term]
      }
      BTERM {
        $encoder addBTerm [$block findBTerm [lindex $values 0]]
      }
      default {
        error "the wire of [$net getName] holds [lindex $op 0], which cannot be written again"
      }
    }
  }
  $encoder end
}

proc port_wires {} {
  set wires {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set wires [$net getName] [wire_ops $net]
    }
  }
  return $wires
}

proc extract_corners {stage} {
  foreach {corner rules} {slow max fast min} {
    define_process_corner -ext_model_index 0 $corner
    extract_routed $::PDK_DIR/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $::RESULTS_DIR/${stage}_$corner.spef
    read_spef -corner $corner $::RESULTS_DIR/${stage}_$corner.spef
  }
  read_mode_constraints func
}

proc timing_figures {} {
  set figures {}
  foreach corner {slow fast} {
    dict set figures setup_wns_$corner [format %.3f [worst_slack -max -corner $corner]]
    dict set figures hold_wns_$corner [format %.3f [worst_slack -min -corner $corner]]
  }
  dict set figures setup_tns [format %.3f [total_negative_slack -max]]
  dict set figures hold_tns [format %.3f [total_negative_slack -min]]
  free_test_controls
  dict set figures slew_violations [sta::max_slew_violation_count]
  dict set figures cap_violations [sta::max_capacitance_violation_count]
  dict set figures fanout_violations [sta::max_fanout_violation_count]
  hold_test_controls func
  dict set figures clock_pins_over_slew [llength [slow_clock_pins $::ECO_CLOCK_PIN_SLEW]]
  dict set figures early_clock_branches [llength [early_clock_branches clk $::ECO_CLOCK_SPREAD]]
  return $figures
}

proc report_figures {figures} {
  dict for {name value} $figures {
    puts [format "%-20s %s" $name $value]
  }
  foreach corner {slow fast} {
    foreach delay {max min} {
      puts "worst $delay path at $corner"
      report_checks -path_delay $delay -corner $corner -group_path_count 1 -format end -digits 3
    }
  }
}

# timing of release 1.2's layout, on its own extraction
remove_fillers
set base_states [cell_states]
set base_pins [net_pins]
set base_port_wires [port_wires]
extract_corners 5_base
set before [timing_figures]
report_figures $before

foreach {layer adjustment} $GRT_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion

# edits of the change, as written by the cone comparison
set handle [open $RESULTS_DIR/eco_changes.txt]
set changes [split [string trim [read $handle]] \n]
close $handle

set scan_twin [dict create {*}$SCAN_FLOPS]
set new_insts {}
set new_flops {}
set new_gates {}
set clock_refs {}
set scan_enable_pins {}
set cut_nets {}
set tapped_pins {}

# Nets of the scan enable and clock trees are dont_touch for the repairs,
# and take their new pins with it lifted for the moment.
proc attach {pin net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $pin connect $net
  $net setDoNotTouch $held
}

proc detach {pin} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    return
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $pin disconnect
  $net setDoNotTouch $held
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "the layout has no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "eco_net_[$inst getId]_[string map {\[ _ \] {}} $pin]"]
    attach $iterm $net
  }
  return $net
}

proc reference_net {reference} {
  set block [ord::get_db_block]
  switch [lindex $reference 0] {
    net {
      set net [$block findNet [lindex $reference 1]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $reference 1]]
      }
      return $net
    }
    pin {
      return [pin_net [find_inst [lindex $reference 1]] [lindex $reference 2]]
    }
    port {
      return [port_input_net [lindex $reference 1]]
    }
  }
  error "unknown reference $reference"
}

proc cut_pin {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    detach $iterm
    lappend ::cut_nets [$net getName]
  }
}

# the element on a flop's output net that leads on in its scan chain: a scan
# data pin, a lockup latch, or a buffer towards one or towards scan_out
proc scan_link {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set master [[$iterm getInst] getMaster]
    if {$pin eq "SCD" || ([is_lockup [$master getName]] && $pin eq "D")} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match "$::SCAN_OUT_PORT\\\[*" [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {__((clk)?(buf|inv)|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} [[[$iterm getInst] getMaster] getName]]} {
      set output [repeater_output [$iterm getInst]]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [scan_link [$output getNet]] ne {}} {
        return [list buffer $iterm]
      }
    }
  }
  return {}
}

# lockup latches, at whatever size the repairs left them
proc is_lockup {master} {
  return [string equal [regsub {_\d+$} $master {}] [regsub {_\d+$} $::SCAN_LOCKUP_CELL {}]]
}

proc repeater_output {inst} {
  return [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
}

# removed registers leave their chains joined around them
set removed 0
foreach change $changes {
  if {[lindex $change 0] ne "remove"} {
    continue
  }
  set inst [find_inst [lindex $change 1]]
  set scan_in [$inst findITerm SCD]
  set q [$inst findITerm Q]
  if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL" && [$q getNet] ne "NULL"} {
    lassign [scan_link [$q getNet]] kind link
    set chain_net [$scan_in getNet]
    if {$kind ne {}} {
      detach $link
      attach $link $chain_net
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      cut_pin $iterm
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}

# new flops, as scan flops, new clock gates and new gates
foreach change $changes {
  lassign $change kind name master clock

  # Bus brackets in a cell name are escaped, as the netlist reader stores
  # them. Unescaped, the DEF gave sign-off's timing other names for the new
  # flops, and 204 nets on them went without parasitics.
  set name [string map {[ \\[ ] \\]} $name]
  switch $kind {
    register {
      if {![dict exists $scan_twin $master]} {
        error "$master of $name has no scan twin"
      }
      set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
      lappend new_flops $inst
      dict set clock_refs $inst $clock
    }
    gate {
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      lappend new_gates $inst
      dict set clock_refs $inst $clock
    }
    cell {
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    }
    default {
      continue
    }
  }
  if {$inst eq "NULL"} {
    error "cannot create $name of $master"
  }
  lappend new_insts $inst
}

# connections of the new cells and of the changed points
set points 0
foreach change $changes {
  switch [lindex $change 0] {
    connect {
      lassign $change - name pin reference
      set inst [find_inst $name]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "$name has no pin $pin"
      }
      cut_pin $iterm
      if {[lindex $reference 0] eq "port" && [lindex $reference 1] eq $SCAN_ENABLE} {
        lappend scan_enable_pins $iterm
        continue
      }
      attach $iterm [reference_net $reference]
      if {[lindex $reference 0] ne "net"} {
        lappend tapped_pins $iterm
      }
      if {![string match eco_cell_* $name]} {
        incr points
      }
    }
    drive_port {
      lassign $change - name reference
      set bterm [$block findBTerm $name]
      set net [$bterm getNet]
      if {$net ne "NULL"} {
        detach $bterm
        lappend cut_nets [$net getName]
      }
      attach $bterm [reference_net $reference]
      incr points
    }
    clock {
      lassign $change - name reference
      set inst [find_inst $name]
      dict set clock_refs $inst $reference
      cut_pin [$inst findITerm CLK]
    }
  }
}
puts "eco edits: $removed registers removed, [llength $new_flops] flops, [llength $new_gates] clock gates and\
  [expr {[llength $new_insts] - [llength $new_flops] - [llength $new_gates]}] gates added, $points points reconnected"

# Gates that drive nothing any more go, and the nets that fed them are
# looked at in turn. Registers, gates and RAMs of the new netlist stay.
set new_set {}
foreach inst $new_insts {
  dict set new_set $inst 1
}
set swept {}
while {[llength $cut_nets] > 0} {
  set net [$block findNet [lindex $cut_nets end]]
  set cut_nets [lrange $cut_nets 0 end-1]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set loads 0
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  if {$driver eq {}} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$master getName] in $CLOCK_GATE || [dict exists $new_set $inst]} {
    continue
  }
  set other_loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          incr other_loads
        }
      }
    }
  }
  if {$other_loads > 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
      continue
    }
    detach $iterm
    if {[$iterm isInputSignal]} {
      lappend cut_nets [$pin_net getName]
    } elseif {[llength [$pin_net getITerms]] == 0 && [llength [$pin_net getBTerms]] == 0} {
      odb::dbNet_destroy $pin_net
    }
  }
  lappend swept [$inst getName]
  odb::dbInst_destroy $inst
}
puts "eco sweep: [llength $swept] cells that drove nothing removed"

# First places: each new cell at the mean of the pins that it connects to,
# fixed ones and new ones alike, with each net weighted by its size. Clock
# and scan nets are left out.
set location {}
proc pin_place {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [centre $inst]
}

set neighbours {}
foreach inst $new_insts {
  set entries {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK SCE SCD GCLK}} {
      continue
    }
    set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    set weight [expr {1.0 / max(1, [llength $others])}]
    foreach other $others {
      if {[dict exists $new_set [$other getInst]]} {
        lappend entries [list new [$other getInst] $weight]
      } else {
        lappend entries [list fixed [pin_place $other] $weight]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend entries [list fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] $weight]
    }
  }
  dict set neighbours $inst $entries
}
for {set pass 0} {$pass < 20} {incr pass} {
  set next {}
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set sum_weight 0.0
    foreach entry [dict get $neighbours $inst] {
      lassign $entry kind object weight
      if {$kind eq "new"} {
        if {![dict exists $location $object]} {
          continue
        }
        set place [dict get $location $object]
      } else {
        set place $object
      }
      set sum_x [expr {$sum_x + $weight * [lindex $place 0]}]
      set sum_y [expr {$sum_y + $weight * [lindex $place 1]}]
      set sum_weight [expr {$sum_weight + $weight}]
    }
    if {$sum_weight > 0} {
      dict set next $inst [list [expr {round($sum_x / $sum_weight)}] [expr {round($sum_y / $sum_weight)}]]
    }
  }
  set location $next
}
set unplaced 0
foreach inst $new_insts {
  if {![dict exists $location $inst]} {
    incr unplaced
    continue
  }
  lassign [dict get $location $inst] x y
  place_beside $inst $x $y
}
if {$unplaced > 0} {
  error "$unplaced new cells have no connection to place them by"
}

# nearest of a list of {inst object}, to a place
proc nearest {candidates x y} {
  set best {}
  set best_distance {}
  foreach candidate $candidates {
    lassign [centre [lindex $candidate 0]] cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best [lindex $candidate 1]
      set best_distance $distance
    }
  }
  return $best
}

proc nearest_index {items x y} {
  set best 0
  set best_distance {}
  set index 0
  foreach item $items {
    set distance [expr {hypot([lindex $item 1] - $x, [lindex $item 2] - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# A pin that takes an existing signal joins the copy of it, behind the
# buffers that repair put on its net, whose driver is nearest, so that a new
# load does not pull a long wire from the root of a buffered net.
proc buffered_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer $inst] || [dict exists $::new_set $inst]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [$output getSigType] ne "CLOCK"} {
        lappend copies $output
      }
    }
  }
  return $copies
}

set retapped 0
foreach iterm $tapped_pins {
  set net [$iterm getNet]
  if {[$net getSigType] eq "CLOCK"} {
    continue
  }
  set copies {}
  foreach copy [buffered_copies $net] {
    set driver [driver_of $copy]
    if {$driver ne {}} {
      lappend copies [list [$driver getInst] $copy]
    }
  }
  if {[llength $copies] < 2} {
    continue
  }
  lassign [pin_place $iterm] x y
  set nearest_copy [nearest $copies $x $y]
  if {$nearest_copy ne $net} {
    detach $iterm
    attach $iterm $nearest_copy
    incr retapped
  }
}
puts "eco taps: $retapped pins moved to a buffered copy of their signal"


# The clock tree of a gate or port: every net that reaches a register or
# gate clock pin from it through clock buffers and inverters, each with the
# cells that it clocks.
proc tree_sinks {net} {
  set sinks {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master in [concat $::CLOCK_BUFFERS $::CLOCK_INVERTERS]} {
        set output [$inst findITerm [expr {$master in $::CLOCK_BUFFERS ? "X" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {$master in $::CLOCK_BUFFERS ? $inverted : !$inverted}]]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && !$inverted && ![dict exists $::new_set $inst]} {
        lappend sinks [list $inst $net]
      }
    }
  }
  return $sinks
}

# A new clock gate hangs on the ungated tree net that clocks the nearest
# existing register or gate, among the nets that a clock buffer of size 4 or
# more drives. The nearest gate of the constant unit sits on a clkbuf_1 that
# delays its branch, and four more gates there made the new flops' clock
# 5.5 ns late.
proc drive_size {net} {
  set driver [driver_of $net]
  if {$driver eq {}} {
    return 0
  }
  return [lindex [regexp -inline {_(\d+)$} [[[$driver getInst] getMaster] getName]] 1]
}

# New clock loads hang on leaf nets driven by clkbuf_16 whose
# clock pins have slew to spare, each through a buffer beside the tap's
# nearest sink. Wired straight to a leaf, the new gates and flops put long
# wires on it and its clock pins over the slew target, and the slew repair
# then resized and moved start cells.
set tap_drive 16
set tap_slew 0.15
set clock_tap_buffer sky130_fd_sc_hd__clkbuf_16
set gate_hangs {}
set net_slews {}
set main_sinks [tree_sinks [[$block findBTerm $SCAN_MAIN_CLOCK] getNet]]
foreach sink $main_sinks {
  lassign $sink inst net
  set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/CLK"]
  set slew [expr {$pin eq {} ? 1.0 : max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set name [$net getName]
  if {![dict exists $net_slews $name] || [dict get $net_slews $name] < $slew} {
    dict set net_slews $name $slew
  }
}
set taps {}
foreach sink $main_sinks {
  lassign $sink inst net
  if {[drive_size $net] >= $tap_drive && [dict get $net_slews [$net getName]] <= $tap_slew} {
    lappend taps [list $inst [list $net $inst]]
  }
}

set tap_branches {}
proc tap_branch {x y} {
  lassign [nearest $::taps $x $y] net neighbour
  if {![dict exists $::tap_branches [$net getName]]} {
    set block [ord::get_db_block]
    set name "eco_clock_tap_[expr {[dict size $::tap_branches] + 1}]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_tap_buffer] $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    $branch setSigType CLOCK
    attach [$buffer findITerm A] $net
    attach [$buffer findITerm X] $branch
    lassign [centre $neighbour] tap_x tap_y
    place_beside $buffer $tap_x $tap_y
    lappend ::new_insts $buffer
    dict set ::new_set $buffer 1
    dict set ::tap_branches [$net getName] [list $branch $neighbour]
  }
  return [list $net {*}[dict get $::tap_branches [$net getName]]]
}

foreach gate $new_gates {
  lassign [dict get $clock_refs $gate] kind source
  if {$kind ne "port" || $source ne $SCAN_MAIN_CLOCK} {
    error "[$gate getName] is clocked from $kind $source, and only gates on $SCAN_MAIN_CLOCK are built"
  }
  set output [odb::dbNet_create $block "[$gate getName]_gclk"]
  $output setSigType CLOCK
  attach [$gate findITerm GCLK] $output
}

# New flops on a new gate take its output; on an existing gate or the clock
# port, the tree net that clocks their nearest register there.
foreach inst [dict keys $clock_refs] {
  if {$inst in $new_gates} {
    continue
  }
  lassign [dict get $clock_refs $inst] kind source
  set clock_pin [$inst findITerm CLK]
  if {$kind eq "gate"} {
    set gate [find_inst $source]
    if {[dict exists $new_set $gate]} {
      attach $clock_pin [[$gate findITerm GCLK] getNet]
      continue
    }
    set root [pin_net $gate GCLK]
  } elseif {$source eq $SCAN_MAIN_CLOCK} {
    lassign [centre $inst] x y
    lassign [tap_branch $x $y] net branch neighbour
    attach $clock_pin $branch
    continue
  } else {
    set root [[$block findBTerm $source] getNet]
  }
  set sinks [lmap sink [tree_sinks $root] {
    expr {[[[lindex $sink 0] getMaster] getName] in $CLOCK_GATE ? [continue] : $sink}
  }]
  if {[llength $sinks] == 0} {
    attach $clock_pin $root
    continue
  }
  lassign [centre $inst] x y
  attach $clock_pin [nearest $sinks $x $y]
}

# Each new gate stands among its flops and drives them through clock
# buffers, each for up to 12 flops within 100 um (half perimeter), as the
# leaves of the tree stage do. Driven straight from the gate, the flops'
# clock pins were over the slew target.
set clock_group_sinks 12
set clock_group_span 100.0
proc group_span {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set clock_leaf_buffer sky130_fd_sc_hd__clkbuf_8
set clock_buffers 0
foreach gate $new_gates {
  set net [[$gate findITerm GCLK] getNet]
  set items {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [$iterm getInst]] x y
      lappend items [list $iterm $x $y]
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $items] == 0} {
    continue
  }
  place_beside $gate [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]
  if {[llength $items] <= $clock_group_sinks && [group_span $items] <= [dbu $clock_group_span]} {
    continue
  }
  set groups {}
  set pending [list $items]
  while {[llength $pending] > 0} {
    set group [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[llength $group] > $clock_group_sinks || [group_span $group] > [dbu $clock_group_span]} {
      lappend pending {*}[split_by_location $group]
    } else {
      lappend groups $group
    }
  }
  foreach group $groups {
    set name "eco_clock_buffer_[incr clock_buffers]"
    set buffer [odb::dbInst_create $block [$db findMaster $clock_leaf_buffer] $name]
    set leaf [odb::dbNet_create $block "${name}_net"]
    $leaf setSigType CLOCK
    attach [$buffer findITerm A] $net
    attach [$buffer findITerm X] $leaf
    set x 0
    set y 0
    foreach item $group {
      lassign $item iterm item_x item_y
      detach $iterm
      attach $iterm $leaf
      incr x $item_x
      incr y $item_y
    }
    place_beside $buffer [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    lappend new_insts $buffer
    dict set new_set $buffer 1
  }
}
puts "eco clocks: $clock_buffers clock buffers under [llength $new_gates] new gates"
foreach gate $new_gates {
  lassign [centre $gate] x y
  lassign [tap_branch $x $y] net branch neighbour
  attach [$gate findITerm CLK] $branch
  dict set gate_hangs [$gate getName] [list [$net getName] [$neighbour getName]]
}

# Flops on a tap's branch take it through a leaf buffer among them, since the
# tap's buffer stands by the tap and a long branch put them over the slew
# target.
dict for {tap entry} $tap_branches {
  set branch [lindex $entry 0]
  set items {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$branch getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && [[$inst getMaster] getName] ni $CLOCK_GATE} {
      lassign [centre $inst] x y
      lappend items $iterm
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $items] == 0} {
    continue
  }
  set name "eco_clock_buffer_[incr clock_buffers]"
  set buffer [odb::dbInst_create $block [$db findMaster $clock_leaf_buffer] $name]
  set leaf [odb::dbNet_create $block "${name}_net"]
  $leaf setSigType CLOCK
  attach [$buffer findITerm A] $branch
  attach [$buffer findITerm X] $leaf
  foreach iterm $items {
    detach $iterm
    attach $iterm $leaf
  }
  place_beside $buffer [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]
  lappend new_insts $buffer
  dict set new_set $buffer 1
}
puts "eco clocks: [dict size $tap_branches] taps, $clock_buffers clock buffers in all"

# scan enables from the nearest existing flop or gate that has one
set scan_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $new_set $inst]} {
    continue
  }
  set pin [$inst findITerm SCE]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    lappend scan_flops [list $inst [$pin getNet]]
  }
}
foreach iterm $scan_enable_pins {
  lassign [centre [$iterm getInst]] x y
  attach $iterm [nearest $scan_flops $x $y]
}
foreach inst $new_flops {
  set pin [$inst findITerm SCE]
  if {[$pin getNet] eq "NULL"} {
    lassign [centre $inst] x y
    attach $pin [nearest $scan_flops $x $y]
  }
}

# New flops join the chains in segments, one for each clock gate or clock
# net, each ordered by place and put just ahead of the main-clock flop
# nearest to its first flop in a chain that has no segment yet, so that no
# chain end and no lockup latch moves and no chain grows by more than one
# segment. With each flop joined on its own ahead of its nearest neighbour,
# most shift paths crossed two clock branches and the hold repair added 499
# buffers, against 96 with segments.
set handle [open $base_dir/scan_chains.txt]
gets $handle
set members {}
while {[gets $handle line] >= 0} {
  lassign $line chain position name cell clock
  if {$position eq "-" || $clock ne $SCAN_MAIN_CLOCK} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend members [list $inst [list $inst $chain]]
  }
}
close $handle
set segments {}
foreach inst $new_flops {
  dict lappend segments [dict get $clock_refs $inst] $inst
}
set joined {}
dict for {source insts} $segments {
  set order {}
  set rest [lsort -integer -index 1 [lmap inst $insts {concat $inst [centre $inst]}]]
  set current [lindex $rest 0]
  while {[llength $rest] > 0} {
    lassign $current - x y
    set current [lindex $rest [nearest_index $rest $x $y]]
    set rest [lsearch -all -inline -not -exact $rest $current]
    lappend order [lindex $current 0]
  }
  lassign [centre [lindex $order 0]] x y
  set free [lmap entry $members {expr {[dict exists $joined [lindex $entry 1 1]] ? [continue] : $entry}}]
  lassign [nearest [expr {[llength $free] > 0 ? $free : $members}] $x $y] member chain
  set member_pin [$member findITerm SCD]
  set chain_net [$member_pin getNet]
  detach $member_pin
  foreach inst $order {
    attach [$inst findITerm SCD] $chain_net
    set chain_net [pin_net $inst Q]
    dict lappend joined $chain [$inst getName]
  }
  attach $member_pin $chain_net
}
dict for {chain names} $joined {
  puts "scan chain $chain: [llength $names] new flops"
}

# the chain list, traced from each scan input through the layout
proc clock_port_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

set listing [open $RESULTS_DIR/scan_chains.txt w]
puts $listing "chain position instance cell clock"
set chained 0
for {set chain 0} {$chain < $SCAN_CHAIN_COUNT} {incr chain} {
  set net [port_input_net "$SCAN_IN_PORT\[$chain\]"]
  set position 0
  set ended 0
  for {set step 0} {$step < 100000} {incr step} {
    lassign [scan_link $net] kind link
    if {$kind eq {}} {
      break
    }
    if {$kind eq "port"} {
      set ended [expr {[$link getName] eq "$SCAN_OUT_PORT\[$chain\]"}]
      break
    }
    set inst [$link getInst]
    set master [[$inst getMaster] getName]
    if {$kind eq "pin" && [[$link getMTerm] getName] eq "SCD"} {
      puts $listing "$chain $position [string map {\\ {}} [$inst getName]] $master [clock_port_of [[$inst findITerm CLK] getNet]]"
      incr position
      incr chained
      set net [pin_net $inst Q]
    } elseif {[is_lockup $master]} {
      puts $listing "$chain - [$inst getName] $master [clock_port_of [[$inst findITerm GATE_N] getNet]]"
      set net [pin_net $inst Q]
    } else {
      set net [[repeater_output $inst] getNet]
    }
  }
  if {!$ended} {
    error "scan chain $chain does not end at $SCAN_OUT_PORT\[$chain\] after $position flops"
  }
}
close $listing
set scan_flop_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flop_count
  }
}
if {$chained != $scan_flop_count} {
  error "the chains hold $chained of $scan_flop_count scan flops"
}
puts "scan chains: $chained flops in $SCAN_CHAIN_COUNT chains"
global_connect

# Legalizing with every start cell locked places only the new ones, next to
# where their connections put them. Returns the cells added, resized,
# moved and removed against the states given.
proc legalize_new {states} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $states $name] \
      && [lindex [dict get $states $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc cell_changes {before after} {
  set added {}
  set resized {}
  set moved {}
  set removed {}
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      lappend added $name
      continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $state 0]} {
      lappend resized $name
    }
    if {[lrange $old 1 end] ne [lrange $state 1 end]} {
      lappend moved $name
    }
  }
  foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
      lappend removed $name
    }
  }
  return [list $added $resized $moved $removed]
}

# Every net whose pins changed, or that reaches a cell added, moved or
# resized, loses its wires and is routed again.
proc reroute_changed {pins_before changed_cells} {
  set block [ord::get_db_block]
  set rerouted {}
  dict for {name pins} [net_pins] {
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    foreach pin $pins {
      if {$touched} {
        break
      }
      if {[llength $pin] == 2 && [dict exists $changed_cells [lindex $pin 0]]} {
        set touched 1
      }
    }
    if {!$touched} {
      continue
    }
    lappend rerouted $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return $rerouted
}

proc route_round {states pins_before label} {
  legalize_new $states
  lassign [cell_changes $states [cell_states]] added resized moved removed
  set changed_cells {}
  foreach name [concat $added $resized $moved] {
    dict set changed_cells $name 1
  }
  set rerouted [reroute_changed $pins_before $changed_cells]
  foreach name $rerouted {
    dict set ::rerouted_nets $name 1
  }
  puts "$label: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved,\
    [llength $removed] removed, [llength $rerouted] nets to route again"

  set congestion_report $::RESULTS_DIR/reports/eco_congestion.rpt
  file delete -force $congestion_report
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
  set overflow [listed_violations $congestion_report]
  puts "$label: global route leaves $overflow gcell edges over capacity"

  set drc_report $::RESULTS_DIR/reports/eco_drc.rpt
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -verbose 1
  repair_antennas $::DIODE_CELL -ratio_margin $::ANTENNA_RATIO_MARGIN
  detailed_route -output_drc $drc_report -verbose 1
  check_antennas
  return [list $added $resized $moved $removed $rerouted $overflow [listed_violations $drc_report]]
}

# the change placed and routed
set rerouted_nets {}
set result [route_round $base_states $base_pins "eco change"]
set change_violations [lindex $result 6]
set count_file [open $RESULTS_DIR/reports/route_violations.txt w]
puts $count_file $change_violations
close $count_file
write_db $RESULTS_DIR/5_change.odb

# Repairs on the extraction of each round, as the base flow's ECO makes
# them, until a round leaves setup above its margin, hold above zero and no
# more electrical or clock faults than release 1.2, or changes nothing.
extract_corners 5_eco
set after [timing_figures]
report_figures $after
set hold_buffers 0
for {set round 1} {$round <= $ECO_ROUNDS} {incr round} {
  set clean 1
  foreach {name bound} [list setup_wns_slow $ECO_SETUP_MARGIN hold_wns_slow 0 hold_wns_fast 0] {
    if {[dict get $after $name] < $bound} {
      set clean 0
    }
  }
  foreach name {slew_violations cap_violations fanout_violations clock_pins_over_slew early_clock_branches} {
    if {[dict get $after $name] > [dict get $before $name]} {
      set clean 0
    }
  }
  if {$clean} {
    break
  }
  set states [cell_states]
  set pins_before [net_pins]
  global_route -start_incremental -allow_congestion

  # Start cells are held at their size, so that no start cell moves; the
  # repairs buffer and size the new cells and the nets around them.
  set held_cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $base_states [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }

  free_test_controls
  repair_design -slew_margin $ECO_SLEW_MARGIN -cap_margin $ECO_CAP_MARGIN -max_wire_length $ECO_MAX_WIRE_LENGTH
  hold_test_controls func
  repair_clock_pin_slew $ECO_CLOCK_PIN_SLEW $CLOCK_PIN_SLEW_ROUNDS {}
  repair_timing -setup -setup_margin $ECO_SETUP_MARGIN -skip_pin_swap -skip_buffer_removal
  unset_dont_use $HOLD_CELLS
  set cell_count [llength [$block getInsts]]
  repair_timing -hold -hold_margin $ECO_HOLD_MARGIN
  incr hold_buffers [expr {[llength [$block getInsts]] - $cell_count}]
  set_dont_use $HOLD_CELLS
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }

  set result [route_round $states $pins_before "repair round $round"]
  if {[llength [concat {*}[lrange $result 0 4]]] == 0} {
    puts "repair round $round changed nothing, so the rounds end"
    break
  }
  extract_corners 5_eco
  set after [timing_figures]
  report_figures $after
}
# The router re-lays some port nets while it routes their neighbours, which
# changes the antenna figures of the abstract at those pins. Every port net
# whose pins are release 1.2's and that the ECO did not route again gets
# release 1.2's wiring back; nets that then stand in its way lose their wires
# and are routed again, with the port nets routed first and giving way last.
proc changed_port_nets {base_wires base_pins} {
  set pins [net_pins]
  set changed {}
  dict for {name ops} [port_wires] {
    if {[dict exists $::rerouted_nets $name] || ![dict exists $base_pins $name]
        || [dict get $base_pins $name] ne [dict get $pins $name]} {
      continue
    }
    if {$ops ne [dict get $base_wires $name]} {
      lappend changed $name
    }
  }
  return $changed
}

proc violation_nets {report} {
  set handle [open $report]
  set nets {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {net:\S+} $sources] {
        dict set nets [string range $source 4 end] 1
      }
    }
  }
  close $handle
  return [dict keys $nets]
}

set PORT_RESTORE_ROUNDS 3
set restored_ports {}
set port_neighbours {}
for {set round 1} {$round <= $PORT_RESTORE_ROUNDS} {incr round} {
  set changed [changed_port_nets $base_port_wires $base_pins]
  puts "port restore $round: [llength $changed] port nets re-laid by the router: $changed"
  if {$changed eq {}} {
    break
  }
  global_route -start_incremental -allow_congestion
  foreach name $changed {
    if {[lsearch -glob [dict get $base_port_wires $name] UNSUPPORTED*] >= 0} {
      puts "port restore $round: $name keeps the ECO's wiring, since its start wiring cannot be written again"
      continue
    }
    restore_wire [$block findNet $name] [dict get $base_port_wires $name]
    dict set restored_ports $name 1
  }
  set check_report $RESULTS_DIR/reports/eco_port_check.rpt
  file delete -force $check_report
  check_routed $check_report
  set in_way {}
  foreach name [violation_nets $check_report] {
    if {![dict exists $restored_ports $name]} {
      lappend in_way $name
      dict set port_neighbours $name 1
      dict set ::rerouted_nets $name 1
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  puts "port restore $round: [listed_violations $check_report] violations with release 1.2's wiring, nets in the way: $in_way"
  global_route -end_incremental -allow_congestion
  set drc_report $RESULTS_DIR/reports/eco_drc.rpt
  file delete -force $drc_report
  route_nets_first [dict keys $restored_ports] $drc_report
  check_antennas
  set result [lreplace $result 6 6 [listed_violations $drc_report]]
}
set ports_left [changed_port_nets $base_port_wires $base_pins]
puts "port restore: [dict size $restored_ports] port nets given release 1.2's wiring,\
  [dict size $port_neighbours] nets routed again round them, [llength $ports_left] port nets still re-laid: $ports_left"
if {[dict size $restored_ports] > 0} {
  extract_corners 5_eco
  set after [timing_figures]
  report_figures $after
}

write_stage_slack eco
set eco_violations [lindex $result 6]
set count_file [open $RESULTS_DIR/reports/eco_violations.txt w]
puts $count_file $eco_violations
close $count_file
write_db $RESULTS_DIR/5_eco.odb

# whole change against release 1.2
set final_states [cell_states]
lassign [cell_changes $base_states $final_states] added resized moved removed
set rerouted [dict size $rerouted_nets]
set handle [open $RESULTS_DIR/reports/eco_rerouted_nets.txt w]
puts $handle [join [lsort [dict keys $rerouted_nets]] \n]
close $handle
set handle [open $RESULTS_DIR/reports/eco_summary.txt w]
puts $handle [format "%-22s %s" cells_added [llength $added]]
puts $handle [format "%-22s %s" cells_removed [llength $removed]]
puts $handle [format "%-22s %s" cells_resized [llength $resized]]
puts $handle [format "%-22s %s" cells_moved [llength $moved]]
puts $handle [format "%-22s %s" nets_rerouted $rerouted]
puts $handle [format "%-22s %s" hold_buffers_added $hold_buffers]
puts $handle [format "%-22s %s" port_nets_restored [dict size $restored_ports]]
puts $handle [format "%-22s %s" port_nets_relaid [llength $ports_left]]
puts $handle [format "%-22s %s" flops_added [llength $new_flops]]
puts $handle [format "%-22s %s" clock_gates_added [llength $new_gates]]
puts $handle [format "%-22s %s" cells_swept [llength $swept]]
puts $handle ""
puts $handle [format "%-22s %10s %10s" figure before after]
dict for {name value} $before {
  puts $handle [format "%-22s %10s %10s" $name $value [dict get $after $name]]
}
puts $handle [format "%-22s %10s %10s" router_violations [listed_violations $base_dir/reports/eco_drc.rpt] $eco_violations]
puts $handle ""
dict for {chain names} $joined {
  puts $handle "scan chain $chain takes [join $names { }]"
}
dict for {gate hang} $gate_hangs {
  puts $handle "clock gate $gate hangs on [lindex $hang 0], the clock of [lindex $hang 1]"
}
foreach {label names} [list removed $removed resized $resized moved $moved] {
  foreach name $names {
    puts $handle "$label $name"
  }
}
close $handle

# fill, final database, netlist and GDS, as the base flow's final stage
filler_placement $FILL_CELLS
global_connect
check_placement -verbose
write_stage_slack final
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 3 > $RESULTS_DIR/reports/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -digits 3 \
  > $RESULTS_DIR/reports/final_hold.rpt
write_db $RESULTS_DIR/6_final.odb
write_def $RESULTS_DIR/6_final.def
write_verilog -remove_cells [concat $TAP_CELL $FILL_CELLS $DECAP_CELLS] $RESULTS_DIR/6_final.v

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python scripts/def_to_gds.py --def $RESULTS_DIR/6_final.def \
  --lef $TECH_LEF $SC_LEF $SRAM_LEF --gds $SC_GDS $SRAM_GDS \
  --layer-map $PDK_DIR/libs.tech/klayout/tech/sky130A.map --out $RESULTS_DIR/6_final.gds >@ stdout 2>@ stderr

foreach name {setup_wns_slow hold_wns_slow hold_wns_fast} {
  if {[dict get $after $name] < 0} {
    puts "the eco ends with negative slack: $name [dict get $after $name]"
  }
}
free_test_controls
report_check_types -max_slew -max_capacitance -max_fanout -violators
hold_test_controls func
foreach name {slew_violations cap_violations fanout_violations clock_pins_over_slew early_clock_branches} {
  if {[dict get $after $name] > [dict get $before $name]} {
    error "the eco ends with more electrical faults than release 1.2: $name [dict get $after $name]"
  }
}
