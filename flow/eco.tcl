source flow/common.tcl
source flow/clock.tcl
read_db $RESULTS_DIR/5_route.odb
set ::clock_tree_built 1
read_mode_constraints func
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_placement_padding -masters [concat [lindex $TIE_LOW 0] $NPC_PAD_MASTERS] -left $CELL_PAD_CONB -right $CELL_PAD_CONB
set block [ord::get_db_block]

# one extraction per corner, with the rules of that corner's wire RC
source tools/extract.tcl

proc extract_corners {stage} {
  extract_routed $::RESULTS_DIR/$stage {slow max fast min}
  foreach corner {slow fast} {
    read_spef -corner $corner $::RESULTS_DIR/${stage}_$corner.spef
  }

  # The port budgets count from the register nearest the mean clock
  # arrival, so they are read again on the extracted wires, as sign-off
  # reads them.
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

# Pins over their slew or capacitance limit. A net that the detailed router
# detours can stay over after repair_design, which judges it as repaired.
proc electrical_violators {} {
  set pins {}
  foreach check {-max_slew -max_capacitance} {
    with_output_to_variable text {report_check_types $check -violators}
    foreach line [split $text \n] {
      if {[string match "*(VIOLATED)*" $line]} {
        lappend pins [lindex $line 0]
      }
    }
  }
  return [lsort -unique $pins]
}

# the next larger cell of the same kind that is not on the dont-use list
proc larger_master {master} {
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> stem size]} {
    return {}
  }
  set best {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp "^[string map {. \\.} $stem](\\d+)\$" [$other getName] -> other_size] && $other_size > $size \
        && [$other getName] ni $::DONT_USE_CELLS && ($best eq {} || $other_size < [lindex $best 1])} {
        set best [list $other $other_size]
      }
    }
  }
  return [lindex $best 0]
}

proc upsize_violating_drivers {} {
  set block [ord::get_db_block]
  set drivers {}
  foreach name [electrical_violators] {
    set pin [get_pins -quiet [string map {[ {\[} ] {\]}} $name]]
    if {$pin eq {}} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    set driver [expr {$net eq "NULL" ? {} : [driver_of $net]}]
    if {$driver ne {} && ![[$driver getInst] isDoNotTouch]} {
      dict set drivers [$driver getInst] 1
    }
  }
  set resized 0
  foreach inst [dict keys $drivers] {
    set larger [larger_master [$inst getMaster]]
    if {$larger ne {}} {
      $inst swapMaster $larger
      incr resized
    }
  }
  puts "electrical: [dict size $drivers] drivers of pins over their limits, $resized upsized"
}

# A net whose pins stay over a limit when its driver is at its largest size
# gets a repeater that drives all its loads: a few um from the driver
# towards the loads where the driver's pin is over its capacitance limit
# (the RAM outputs allow 0.028 pF), halfway to them where a load's slew is
# over. On route-8 three
# such nets, detoured in the full north band, ended the last round over
# the slew limit.
proc add_repeaters {} {
  set block [ord::get_db_block]
  set nets {}
  foreach {check share} {-max_capacitance 0.0 -max_slew 0.5} {
    with_output_to_variable text {report_check_types $check -violators}
    foreach line [split $text \n] {
      if {![string match "*(VIOLATED)*" $line]} {
        continue
      }
      set pin [get_pins -quiet [string map {[ {\[} ] {\]}} [lindex $line 0]]]
      if {$pin eq {}} {
        continue
      }
      set sta_net [get_nets -of_objects $pin]
      set name [get_full_name $sta_net]
      if {![dict exists $nets $name] || [lindex [dict get $nets $name] 1] > $share} {
        dict set nets $name [list $sta_net $share]
      }
    }
  }
  set added 0
  dict for {name entry} $nets {
    lassign $entry sta_net share
    set net [sta::sta_to_db_net $sta_net]
    if {$net eq "NULL" || $net eq {} || [dict exists $::repeated_nets $name]} {
      continue
    }
    dict set ::repeated_nets $name 1
    set driver [driver_of $net]
    if {$driver eq {} || [larger_master [[$driver getInst] getMaster]] ne {}} {
      continue
    }
    # clock nets keep clock cells, which repair_clock_pin_slew sizes
    if {[$net getSigType] eq "CLOCK" || [[[$driver getInst] getMaster] getName] in \
      [concat $::CLOCK_BUFFERS $::CLOCK_INVERTERS $::CLOCK_GATE]} {
      continue
    }
    set loads [get_pins -of_objects $sta_net -filter "direction == input"]
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [centre [$iterm getInst]] load_x load_y
        incr x $load_x
        incr y $load_y
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    lassign [driver_location $driver] driver_x driver_y
    set dx [expr {$x / $count - $driver_x}]
    set dy [expr {$y / $count - $driver_y}]
    set distance [expr {max(1.0, hypot($dx, $dy))}]
    set step [expr {$share > 0 ? $share : min(1.0, [dbu $::ECO_REPEATER_REACH] / $distance)}]
    set x [um [expr {$driver_x + $step * $dx}]]
    set y [um [expr {$driver_y + $step * $dy}]]
    insert_buffer -buffer_cell $::ECO_REPEATER -load_pins $loads -location [list $x $y] \
      -buffer_name eco_repeater -net_name eco_repeater_net
    incr added
  }
  puts "electrical: $added repeaters on nets whose drivers are at their largest size"
}

# each net gets one repeater at most, so a fault that it leaves stops the
# flow rather than grow a chain
set repeated_nets {}

# a driver pin's place: its own shape for a macro, else its cell's centre
proc driver_location {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [centre $inst]
}

# Cells of the padded masters that abut a neighbour in their row. Left
# unlocked, the legalizer moves them a site apart.
proc abutting_padded_cells {} {
  set edges [dict create]
  set padded {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    dict incr edges [list [$box yMin] [$box xMin]]
    dict incr edges [list [$box yMin] [$box xMax]]
    if {[[$inst getMaster] getName] in $::NPC_PAD_MASTERS} {
      lappend padded $inst
    }
  }
  set abutting [dict create]
  foreach inst $padded {
    set box [$inst getBBox]
    if {[dict get $edges [list [$box yMin] [$box xMin]]] > 1 || [dict get $edges [list [$box yMin] [$box xMax]]] > 1} {
      dict set abutting [$inst getName] 1
    }
  }
  return $abutting
}

# master and place of every cell, and the pins of every signal net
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

# timing and router violations of the routed design
extract_corners 5_route
set before [timing_figures]
report_figures $before
set route_violations [listed_violations $RESULTS_DIR/reports/route_drc.rpt]
puts "router violations left by routing: $route_violations"

# Each round repairs on the extraction of the last. Wires that the
# detailed router detours can leave a repaired net over its limit again, so
# a further round takes what the last left.
set totals [dict create cells_added 0 cells_resized 0 cells_moved 0 cells_removed 0 nets_rerouted 0]
for {set round 1} {$round <= $ECO_ROUNDS} {incr round} {
  set cells_before [cell_states]
  set pins_before [net_pins]

  # repairs on the extracted parasitics
  foreach {layer adjustment} $GRT_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental -allow_congestion

  # Electrical repair sees the scan enable tree too, which placement left
  # untouchable for the timing repairs, and the clock drivers take a larger
  # size where a clock pin is over its slew target on the extraction.
  set untouchable_insts [lsearch -all -inline -not -exact [lmap inst [$block getInsts] \
    {expr {[$inst isDoNotTouch] ? $inst : {}}}] {}]
  set untouchable_nets [lsearch -all -inline -not -exact [lmap net [$block getNets] \
    {expr {[$net isDoNotTouch] ? $net : {}}}] {}]
  foreach object [concat $untouchable_insts $untouchable_nets] {
    $object setDoNotTouch 0
  }
  free_test_controls
  repair_design -slew_margin $ECO_SLEW_MARGIN -cap_margin $ECO_CAP_MARGIN -max_wire_length $ECO_MAX_WIRE_LENGTH
  upsize_violating_drivers
  add_repeaters
  hold_test_controls func
  foreach object [concat $untouchable_insts $untouchable_nets] {
    $object setDoNotTouch 1
  }
  set clock_pins_over [repair_clock_pin_slew $ECO_CLOCK_PIN_SLEW $CLOCK_PIN_SLEW_ROUNDS {}]
  set clock_pins_left [lmap entry $clock_pins_over {get_full_name [lindex $entry 0]}]

  # Branches that the extraction shows early get a clock buffer ahead of
  # their gate or leaf driver, one a round, since the tree was balanced on
  # estimates and sign-off bounds the port registers' spread about the mean.
  set early [early_clock_branches clk $ECO_CLOCK_SPREAD]
  foreach branch $early {
    delay_clock_branch [lindex $branch 0]
  }
  puts "clock spread: [llength $early] branches more than $ECO_CLOCK_SPREAD ns early, each delayed by a buffer"

  # Setup is repaired ahead of hold, because an upsized driver can break hold
  # on the paths that it shares. Buffering is allowed, since the enables of
  # the vertex file's clock gates fan out across the file (design review
  # row ad), and sizing alone left one 0.355 ns short on route-6.
  repair_timing -setup -setup_margin $ECO_SETUP_MARGIN -skip_pin_swap -skip_buffer_removal

  unset_dont_use $HOLD_CELLS
  repair_timing -hold -hold_margin $ECO_HOLD_MARGIN
  set_dont_use $HOLD_CELLS

  # Legalizing with the untouched cells locked moves only the new and resized
  # ones, so the routing of the rest stays as it is.
  set abutting [abutting_padded_cells]
  puts "npc spacing: [dict size $abutting] padded cells abut a neighbour and are placed again"
  set locked {}
  dict for {name state} [cell_states] {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] \
      && [dict get $cells_before $name] eq $state && ![dict exists $abutting $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # cells added, resized, moved and removed
  set cells_after [cell_states]
  set added {}
  set resized {}
  set moved {}
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
      lappend added $name
      continue
    }
    set old [dict get $cells_before $name]
    if {[lindex $old 0] ne [lindex $state 0]} {
      lappend resized $name
    }
    if {$old ne $state} {
      lappend moved $name
    }
  }
  set removed {}
  foreach name [dict keys $cells_before] {
    if {![dict exists $cells_after $name]} {
      lappend removed $name
    }
  }

  # Every net whose pins changed, or that reaches a cell that was added, moved
  # or resized, loses its wires and is routed again.
  set changed_cells {}
  foreach name [concat $added $moved] {
    dict set changed_cells $name 1
  }
  set rerouted 0
  set wires_removed 0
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
    incr rerouted
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wires_removed
    }
  }
  foreach {tally list} {cells_added added cells_resized resized cells_moved moved cells_removed removed} {
    dict incr totals $tally [llength [set $list]]
  }
  dict incr totals nets_rerouted $rerouted
  puts "eco round $round: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved,\
    [llength $removed] removed, $rerouted nets to route again ($wires_removed with wires removed)"

  # a round that changes nothing leaves the last extraction as it was
  if {$round > 1 && [llength $added] + [llength $resized] + [llength $moved] + [llength $removed] + $rerouted == 0} {
    puts "eco round $round changed nothing, so the rounds end"
    break
  }

  # routes of the changed nets
  set congestion_report $RESULTS_DIR/reports/eco_congestion.rpt
  file delete -force $congestion_report
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
  set overflow [listed_violations $congestion_report]
  puts "global route after the eco: $overflow gcell edges listed over capacity"

  set drc_report $RESULTS_DIR/reports/eco_drc.rpt
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -verbose 1

  # the new wires get the antenna repair of the routing stage
  repair_antennas $DIODE_CELL -ratio_margin $ANTENNA_RATIO_MARGIN
  detailed_route -output_drc $drc_report -verbose 1
  check_antennas
  set eco_violations [listed_violations $drc_report]

  write_db $RESULTS_DIR/5_eco.odb
  write_def $RESULTS_DIR/5_eco.def

  # timing after the eco, on new extractions
  extract_corners 5_eco
  set after [timing_figures]
  report_figures $after
  set clean 1
  foreach {name bound} [list setup_wns_slow $ECO_SETUP_MARGIN hold_wns_slow 0 hold_wns_fast 0] {
    if {[dict get $after $name] < $bound} {
      set clean 0
    }
  }
  # Clock pins that the round's own driver sizing left over the target stay
  # over in every later round, and each of those rounds only pads hold
  # again. They are left to sign-off when every pin over the target is one
  # of those and none is over the tree's clock-pin limit.
  set settled {}
  set pins_now [lmap entry [slow_clock_pins $ECO_CLOCK_PIN_SLEW] {get_full_name [lindex $entry 0]}]
  set pins_new [lmap name $pins_now {expr {$name in $clock_pins_left ? [continue] : $name}}]
  if {[llength $pins_now] && ![llength $pins_new] && ![llength [slow_clock_pins $CTS_MAX_SINK_SLEW]]} {
    set settled clock_pins_over_slew
    puts "eco round $round: [llength $pins_now] clock pins over $ECO_CLOCK_PIN_SLEW ns that sizing could not mend, under $CTS_MAX_SINK_SLEW ns, left to sign-off"
  }
  foreach name {slew_violations cap_violations fanout_violations clock_pins_over_slew early_clock_branches} {
    if {[dict get $after $name] > 0 && $name ni $settled} {
      set clean 0
    }
  }
  if {$clean} {
    break
  }
}
write_stage_slack eco

# No stage ends on a fault that it can see: electrical faults left by the
# last round stop the flow here, with the database written for a look,
# unless signoff/pending lists the electrical limits as open. The list only
# decides whether the stage stops, so it is no input of the stage.
set faults {}
foreach name {slew_violations cap_violations fanout_violations} {
  if {[dict get $after $name] > 0} {
    lappend faults "$name [dict get $after $name]"
  }
}

# summary
set handle [open $RESULTS_DIR/reports/eco_summary.txt w]
puts $handle [format "%-20s %s" eco_rounds [expr {min($round, $ECO_ROUNDS)}]]
dict for {name value} $totals {
  puts $handle [format "%-20s %s" $name $value]
}
puts $handle [format "%-20s %s" eco_grt_overflow $overflow]
puts $handle ""
puts $handle [format "%-20s %10s %10s" figure before after]
dict for {name value} $before {
  puts $handle [format "%-20s %10s %10s" $name $value [dict get $after $name]]
}
puts $handle [format "%-20s %10s %10s" router_violations $route_violations $eco_violations]
close $handle

puts "detailed route after the eco: $eco_violations violations"
set count_file [open $RESULTS_DIR/reports/eco_violations.txt w]
puts $count_file $eco_violations
close $count_file
if {[llength $faults] > 0} {
  free_test_controls
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  hold_test_controls func
  set handle [open signoff/pending]
  set listed [regexp -line {^zomba_srf:electrical\s} [read $handle]]
  close $handle
  if {!$listed} {
    error "the eco ends with electrical faults after $ECO_ROUNDS rounds: [join $faults {, }]"
  }
  puts "the eco ends with electrical faults after $ECO_ROUNDS rounds, listed in signoff/pending: [join $faults {, }]"
}
