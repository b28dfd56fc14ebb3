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

# Fences. The vertex half stays in the north band and the pixel control in
# its region under the program RAM, both sized for them by the floorplan.
# Each bank's slice and registers stay beside their own RAMs: the half of
# each channel next to its row and the strips and column gaps along the
# row. The texture edge unit stays in the south part of the south channel.
# Without them the placer spreads the slices, the texture edge and the
# header queue over every channel, and their short paths turn into wires
# across the die.
proc region_boxes {name} {
  return [lrange [lsearch -index 0 -inline $::array_regions $name] 1 end]
}
proc clipped {boxes y0 y1} {
  set clipped {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set top [expr {min($by1, $y1)}]
    set bottom [expr {max($by0, $y0)}]
    if {$top > $bottom} {
      lappend clipped [list $bx0 $bottom $bx1 $top]
    }
  }
  return $clipped
}
set bank_rows [lrange $array_rows 0 [expr {$BANK_ROWS - 1}]]
set fences [dict create \
  north_band [list EXCLUSIVE [region_boxes north_band] $BAND_UNITS] \
  pixel_control [list EXCLUSIVE [region_boxes pixel_control] $PIXEL_CONTROL_UNITS]]
lassign [lindex [region_boxes channel_0] 0] bx0 by0 bx1 by1
set edge_area 0.0
dict for {inst unit} [cell_units $TEXTURE_EDGE_UNITS] {
  set edge_area [expr {$edge_area + [cell_area $inst]}]
}
set edge_top [expr {$by0 + max(($by1 - $by0) / 2, [dbu [expr {$edge_area / $TEXTURE_EDGE_MAX_DENSITY / [um [expr {$bx1 - $bx0}]]}]])}]
if {$edge_top > $by1} {
  puts "WARNING: the texture edge unit needs [format %.1f [um [expr {$edge_top - $by0}]]] um of the south channel, which has [format %.1f [um [expr {$by1 - $by0}]]] um"
  set edge_top $by1
}
dict set fences texture_edge [list INCLUSIVE [list [list $bx0 $by0 $bx1 $edge_top]] $TEXTURE_EDGE_UNITS]
for {set bank 0} {$bank < $BANK_ROWS} {incr bank} {
  lassign [lindex $bank_rows $bank] rx0 ry0 rx1 ry1
  lassign [lindex [region_boxes channel_$bank] 0] bx0 by0 bx1 by1
  set below [expr {$bank == 0 ? $edge_top : $by0 + ($by1 - $by0) / 2}]
  lassign [lindex [region_boxes channel_[expr {$bank + 1}]] 0] ax0 ay0 ax1 ay1
  set above [expr {$ay0 + ($ay1 - $ay0) / 2}]
  set sides [concat [region_boxes west_strip] [region_boxes east_strip] [region_boxes column_gaps]]
  set boxes [concat [clipped [region_boxes channel_$bank] $below $ry0] \
    [clipped [region_boxes channel_[expr {$bank + 1}]] $ry1 $above] \
    [clipped $sides $ry0 $ry1]]
  dict set fences bank_$bank [list INCLUSIVE $boxes [list u_pixel.u_slice_$bank u_pixel.u_bank_$bank]]
}

set fenced_units {}
set fence_of {}
dict for {name fence} $fences {
  foreach unit [lindex $fence 2] {
    lappend fenced_units $unit
    dict set fence_of $unit $name
  }
}
set unit_of_cell [cell_units $fenced_units]
set groups {}
dict for {name fence} $fences {
  lassign $fence type boxes units
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  dict set groups $name [odb::dbGroup_create $region $name]
}
dict for {inst unit} $unit_of_cell {
  [dict get $groups [dict get $fence_of $unit]] addInst $inst
}
dict for {name group} $groups {
  puts "$name fence: [llength [$group getInsts]] cells"
}

# Gated clock nets keep the weight of any other net. Weighted up, they pulled
# the bits of each register of the vertex file and the quad table together
# and spread every bit's read multiplexer over the whole file.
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
