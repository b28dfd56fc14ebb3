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

# The column gaps carry the vertical wires between the channels and reach
# the RAMs' address pins, so they take few cells.
set gap_blockages {}
foreach box [lrange [lsearch -index 0 -inline $array_regions column_gaps] 1 end] {
  lappend gap_blockages [create_blockage -region [lmap v $box {um $v}] -max_density $GAP_MAX_DENSITY]
}

# the vertex half in the north band, which the floorplan sized for it
set band_box [lmap v [lindex [lsearch -index 0 -inline $array_regions north_band] 1] {um $v}]
set band_region [odb::dbRegion_create $block north_band]
$band_region setRegionType EXCLUSIVE
odb::dbBox_create $band_region {*}[lmap v $band_box {dbu $v}]
set band_group [odb::dbGroup_create $band_region north_band]
dict for {inst unit} [cell_units $BAND_UNITS] {
  $band_group addInst $inst
}
puts "north band fence: [llength [$band_group getInsts]] cells"

# The registers behind one clock gate are pulled together, so that its
# branch of the clock tree stays short.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $CLOCK_GATE} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      $net setWeight $GATED_CLOCK_NET_WEIGHT
    }
  }
}

set options [list -density $PLACE_DENSITY]
if {$GPL_TIMING_DRIVEN} {
  lappend options -timing_driven
}
if {$GPL_ROUTABILITY_DRIVEN} {
  lappend options -routability_driven
}
global_placement {*}$options

# The fences and gap blockages steer global placement only. Repair and
# clock buffers join no fence, and the taps in the gaps are fixed cells
# under a blockage, which the legalizer's check refuses.
foreach blockage $gap_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

write_db $RESULTS_DIR/3_1_gplace.odb
