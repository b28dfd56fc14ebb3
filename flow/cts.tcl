source flow/common.tcl
read_db $RESULTS_DIR/3_place.odb
read_mode_constraints func
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_placement_padding -masters [lindex $TIE_LOW 0] -left $CELL_PAD_CONB -right $CELL_PAD_CONB
set block [ord::get_db_block]

# The tree builder gives macros a tree of their own, clocked apart from the
# registers, so the RAM clock pins leave the clock net while the trees are
# built and then join the register tree.
set ram_clock_pins {}
foreach inst [sram_instances] {
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    lappend ram_clock_pins $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# trees of clock buffers and inverters, the clock gates kept
clock_tree_synthesis -buf_list [concat $CLOCK_BUFFERS $CLOCK_INVERTERS] -root_buf $CTS_ROOT_BUFFER \
  -max_slew $CTS_MAX_SLEW

# Leaf nets of the tree, which drive registers alone and reach a clock port
# through clock buffers and an even number of clock inverters, with their
# drivers' places.
proc register_leaves {port} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set leaves {}
  foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq {} || [[[$driver getInst] getMaster] getName] ni [concat $::CLOCK_BUFFERS $::CLOCK_INVERTERS]} {
      continue
    }
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && [$master getName] ni $::CLOCK_GATE} {
        incr registers
      } else {
        incr others
      }
    }
    if {$registers == 0 || $others > 0} {
      continue
    }
    set inverted 0
    set source $driver
    while {$source ne {} && [[[$source getInst] getMaster] getName] in [concat $::CLOCK_BUFFERS $::CLOCK_INVERTERS]} {
      if {[[[$source getInst] getMaster] getName] in $::CLOCK_INVERTERS} {
        set inverted [expr {!$inverted}]
      }
      set input [[[$source getInst] findITerm A] getNet]
      set source [driver_of $input]
    }
    if {$source eq {} && $input eq $port_net && !$inverted} {
      lappend leaves [list $net {*}[centre [$driver getInst]]]
    }
  }
  return $leaves
}

set leaves [dict create]
foreach {iterm net_name} $ram_clock_pins {
  set port [[lindex [[$block findNet $net_name] getBTerms] 0] getName]
  if {![dict exists $leaves $port]} {
    dict set leaves $port [register_leaves $port]
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  set distance {}
  foreach leaf [dict get $leaves $port] {
    lassign $leaf net leaf_x leaf_y
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance eq {} || $d < $distance} {
      set nearest $net
      set distance $d
    }
  }
  if {$nearest eq {}} {
    error "no register leaf of $port for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $nearest
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$nearest getName], [format %.0f [um $distance]] um away"
}

# Port budgets count from the mean clock arrival of the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_mode_constraints func
estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# setup, then hold with the delay cells, at both corners
repair_timing -setup -setup_margin $CTS_SETUP_MARGIN -skip_last_gasp
unset_dont_use $HOLD_CELLS
repair_timing -hold -hold_margin $CTS_HOLD_MARGIN
set_dont_use $HOLD_CELLS
detailed_placement
check_placement -verbose

write_db $RESULTS_DIR/4_cts.odb
write_def $RESULTS_DIR/4_cts.def

# timing with the trees, from placement estimates
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_skew -hold -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
write_stage_slack cts
set clock_report_stage cts
source flow/clock_report.tcl
foreach corner {slow fast} {
  foreach delay {max min} {
    puts "worst $delay path at $corner"
    report_checks -path_delay $delay -corner $corner -group_path_count 1 -format end -digits 3
  }
}
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 3 > $RESULTS_DIR/reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 3 > $RESULTS_DIR/reports/cts_hold.rpt
report_design_area
