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
source tools/cts_tree.tcl

# Each RAM clock pin then gets a buffer of its own beside it, fed from the
# ungated tree where its arrival matches the registers' (flow/clock.tcl).
# Hung on the nearest register leaf instead, the pins of route-4 were up to
# 1.1 mm from it, which gave those leaves 4 ns of slew at the slow corner.
source flow/clock.tcl
set ::clock_tree_built 1
read_mode_constraints func
estimate_parasitics -placement
set ram_pins {}
foreach {iterm net_name} $ram_clock_pins {
  lappend ram_pins $iterm [[lindex [[$block findNet $net_name] getBTerms] 0] getName]
}
ram_clock_buffers $ram_pins
estimate_parasitics -placement
repair_clock_pin_slew $CTS_CLOCK_PIN_SLEW $CLOCK_PIN_SLEW_ROUNDS {estimate_parasitics -placement}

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
