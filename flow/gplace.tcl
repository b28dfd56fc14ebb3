source flow/common.tcl
read_db $RESULTS_DIR/2_floorplan.odb
read_mode_constraints func
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# The placer fills the channel ends with logic, and global routing then
# overflows where every channel wire turns into the strips. Soft blockages
# keep global placement out of the ends and let legalization use them.
set block [ord::get_db_block]
lassign [floorplan_regions] array_rows array_regions
foreach region $array_regions {
  lassign $region name box
  if {![string match channel_* $name]} {
    continue
  }
  lassign [lmap v $box {um $v}] x0 y0 x1 y1
  create_blockage -region [list $x0 $y0 [expr {$x0 + $MOUTH_BLOCKAGE_LENGTH}] $y1] -soft
  create_blockage -region [list [expr {$x1 - $MOUTH_BLOCKAGE_LENGTH}] $y0 $x1 $y1] -soft
}

set options [list -density $PLACE_DENSITY]
if {$GPL_TIMING_DRIVEN} {
  lappend options -timing_driven
}
if {$GPL_ROUTABILITY_DRIVEN} {
  lappend options -routability_driven
}
global_placement {*}$options

write_db $RESULTS_DIR/3_1_gplace.odb
