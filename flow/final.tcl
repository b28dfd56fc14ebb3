source flow/common.tcl
read_db $RESULTS_DIR/5_eco.odb
set ::clock_tree_built 1

# Filler cells close the rows. Decap cells would go in before routing, as
# they can break spacing to the wires.
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# Fill changes no net, so the parasitics that the ECO extracted last hold
# for the final layout.
foreach corner {slow fast} {
  read_spef -corner $corner $RESULTS_DIR/5_eco_$corner.spef
}
read_mode_constraints func

# This timer's own reading of the final layout, beside the final figures
# that flow/final_timing.tcl takes with OpenROAD's timer. The two differ at
# output ports alone (Specification, Extraction).
write_stage_slack final_pnr
set endpoint_slack {}
foreach {corner side} {slow max fast min} {
  foreach end [sta::find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000] {
    set name [get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e9}]
    if {![dict exists $endpoint_slack $name $side] || $slack < [dict get $endpoint_slack $name $side]} {
      dict set endpoint_slack $name $side $slack
    }
  }
}
set handle [open $RESULTS_DIR/reports/final_pnr_endpoints.tsv w]
puts $handle "endpoint\tsetup_slow_ns\thold_fast_ns\tperiod_ns=[get_property [get_clocks clk] period]"
dict for {name slack} $endpoint_slack {
  set values [lmap side {max min} {
    expr {[dict exists $slack $side] ? [format %.4f [dict get $slack $side]] : "-"}
  }]
  puts $handle [join [list $name {*}$values] \t]
}
close $handle

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 3 > $RESULTS_DIR/reports/final_pnr_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -digits 3 \
  > $RESULTS_DIR/reports/final_pnr_hold.rpt

write_db $RESULTS_DIR/6_final.odb
write_def $RESULTS_DIR/6_final.def
write_verilog -remove_cells [concat $TAP_CELL $FILL_CELLS $DECAP_CELLS] $RESULTS_DIR/6_final.v

# GDS from the DEF and the kit's cell and RAM layouts
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python scripts/def_to_gds.py --def $RESULTS_DIR/6_final.def \
  --lef $TECH_LEF $SC_LEF $SRAM_LEF --gds $SC_GDS $SRAM_GDS \
  --layer-map $PDK_DIR/libs.tech/klayout/tech/sky130A.map --out $RESULTS_DIR/6_final.gds >@ stdout 2>@ stderr
