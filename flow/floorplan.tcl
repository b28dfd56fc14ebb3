source flow/common.tcl

read_lef $TECH_LEF
read_lef $SC_LEF
read_lef $SRAM_LEF
read_verilog $RESULTS_DIR/1_synth.v
link_design $DESIGN_NAME

set block [ord::get_db_block]
set db [ord::get_db]
foreach lib [$db getLibs] {
  set core_site [$lib findSite $SITE]
  if {$core_site ne "NULL"} {
    break
  }
}
set site_width [um [$core_site getWidth]]
set row_height [um [$core_site getHeight]]

# cell area with every flop at its scan twin
set scan_twin [dict create {*}$SCAN_FLOPS]
set cell_area 0.0
set band_area 0.0
set band_cells [cell_units $BAND_UNITS]
set control_area 0.0
set control_cells [cell_units $PIXEL_CONTROL_UNITS]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[dict exists $scan_twin [$master getName]]} {
    set master [$db findMaster [dict get $scan_twin [$master getName]]]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $band_cells $inst]} {
    set band_area [expr {$band_area + $area}]
  }
  if {[dict exists $control_cells $inst]} {
    set control_area [expr {$control_area + $area}]
  }
}

set sram [$db findMaster $SRAM_MACRO]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]
set sram_count [llength [sram_instances]]
set macro_area [expr {$sram_count * $sram_width * $sram_height}]
set keepout_area [expr {$KEEPOUT_SIZE * $KEEPOUT_SIZE}]

# outline from utilization, or the frozen one
set core_area [expr {$macro_area + $keepout_area + $cell_area / $CORE_UTILIZATION}]
if {$DIE_WIDTH ne {} && $DIE_HEIGHT ne {}} {
  set die_width $DIE_WIDTH
  set die_height $DIE_HEIGHT
} else {
  set a $CORE_ASPECT_RATIO
  set b [expr {2.0 * $a * $CORE_MARGIN_X - 2.0 * $CORE_MARGIN_Y}]
  set core_width [expr {(-$b + sqrt($b * $b + 4.0 * $a * $core_area)) / (2.0 * $a)}]
  set array_core_width [expr {$ARRAY_COLUMNS * $sram_width + ($ARRAY_COLUMNS - 1) * $COLUMN_GAP + 2.0 * $STRIP_MIN_WIDTH}]
  if {$core_width < $array_core_width} {
    puts "WARNING: cell area gives a core [format %.1f $core_width] um wide, widened to [format %.1f $array_core_width] um for the array"
    set core_width $array_core_width
  }
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
  set core_height [expr {$a * ($core_width + 2.0 * $CORE_MARGIN_X) - 2.0 * $CORE_MARGIN_Y}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
  set die_width [expr {$core_width + 2.0 * $CORE_MARGIN_X}]
  set die_height [expr {$core_height + 2.0 * $CORE_MARGIN_Y}]

  # The outline limit comes first, so a die over it is cut back and starts
  # denser than the utilization target.
  while {$die_width * $die_height >= $DIE_AREA_LIMIT} {
    set core_width [expr {$core_width - $site_width}]
    set core_height [expr {floor(($a * ($core_width + 2.0 * $CORE_MARGIN_X) - 2.0 * $CORE_MARGIN_Y) / $row_height) * $row_height}]
    set die_width [expr {$core_width + 2.0 * $CORE_MARGIN_X}]
    set die_height [expr {$core_height + 2.0 * $CORE_MARGIN_Y}]
  }
}
set core_x0 $CORE_MARGIN_X
set core_y0 $CORE_MARGIN_Y
set core_x1 [expr {$core_x0 + floor(($die_width - 2.0 * $CORE_MARGIN_X) / $site_width + 1e-6) * $site_width}]
set core_y1 [expr {$core_y0 + floor(($die_height - 2.0 * $CORE_MARGIN_Y) / $row_height + 1e-6) * $row_height}]
set utilization [expr {$cell_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area - $keepout_area)}]
if {$utilization > $CORE_UTILIZATION + 0.005} {
  puts "WARNING: the outline limit gives a starting utilization of [format %.3f $utilization]"
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $SITE
make_tracks

# RAM columns: the width beyond the RAMs goes to the west strip, the two
# column gaps and the east strip, which carry every vertical wire past the
# RAM rows. The gaps take an even share, and the strips split the rest.
set spare_width [expr {$core_x1 - $core_x0 - $ARRAY_COLUMNS * $sram_width}]
set corridor [expr {floor($spare_width / ($ARRAY_COLUMNS + 1) / $site_width) * $site_width}]
set gap [expr {max(ceil($COLUMN_GAP / $site_width) * $site_width, $corridor)}]
set array_width [expr {$ARRAY_COLUMNS * $sram_width + ($ARRAY_COLUMNS - 1) * $gap}]
set strip [expr {floor(($core_x1 - $core_x0 - $array_width) / 2.0 / $site_width) * $site_width}]
# The east strip can give width to the west one, which moves the array and
# the constant RAMs east and widens the pixel control region.
if {$EAST_STRIP_WIDTH ne {}} {
  set east_strip [expr {ceil($EAST_STRIP_WIDTH / $site_width) * $site_width}]
  set strip [expr {floor(($core_x1 - $core_x0 - $array_width - $east_strip) / $site_width) * $site_width}]
} else {
  set east_strip $strip
}
if {min($strip, $east_strip) < $STRIP_MIN_WIDTH} {
  error "strips of $strip and $east_strip um, under $STRIP_MIN_WIDTH um"
}
set column_x {}
for {set column 0} {$column < $ARRAY_COLUMNS} {incr column} {
  lappend column_x [expr {$core_x0 + $strip + $column * ($sram_width + $gap)}]
}
set east_strip [expr {$core_x1 - [lindex $column_x end] - $sram_width}]

# ram array rows, each top edge on the sram grid
proc sram_grid_up {y} {
  set step [expr {ceil(($y - $::SRAM_TOP_OFFSET) / $::SRAM_Y_GRID - 1e-9)}]
  return [expr {$step * $::SRAM_Y_GRID + $::SRAM_TOP_OFFSET}]
}
proc sram_grid_down {y} {
  set step [expr {floor(($y - $::SRAM_TOP_OFFSET) / $::SRAM_Y_GRID + 1e-9)}]
  return [expr {$step * $::SRAM_Y_GRID + $::SRAM_TOP_OFFSET}]
}

# The pixel control region spans the west end of the constant row from the
# top of the last bank row to the program RAM.
set core_width [expr {$core_x1 - $core_x0}]
# The constant RAMs stand at the east end of their row, the least gap apart,
# so the pixel control region takes the width that the row leaves.
set constant_gap [expr {ceil($COLUMN_GAP / $site_width) * $site_width}]
set constant_x [list [expr {[lindex $column_x 2] - $sram_width - $constant_gap}] [lindex $column_x 2]]
set control_x1 [expr {[lindex $constant_x 0] - $constant_gap / 2.0}]
set control_width [expr {$control_x1 - $core_x0}]
set control_needed [expr {$control_area / $PIXEL_CONTROL_MAX_DENSITY / $control_width}]
set sram_area [expr {$sram_width * $sram_height}]
set channel_minimum [lmap wires $CHANNEL_LONG_WIRES {
  expr {($wires + $CHANNEL_TRUNK_TRACKS) / $CHANNEL_TRACKS_PER_UM}
}]

# Rows go up from the core's south edge, each top edge on the RAM grid. The
# spare height is worked out after the minimum channels are rounded to the
# grid, so the band keeps the height that its density needs.
proc stack_rows {channel_minimum shares spare} {
  set total [tcl::mathop::+ {*}$shares]
  set row_y {}
  set heights {}
  set below $::core_y0
  foreach minimum $channel_minimum weight $shares {
    set share [expr {$total > 0 ? max(0.0, $spare * $weight / $total) : 0.0}]
    set top [sram_grid_up [expr {$below + $minimum + $::sram_height}]]
    set top [expr {max($top, [sram_grid_down [expr {$below + $minimum + $share + $::sram_height}]])}]
    set bottom [expr {round(($top - $::sram_height) * 1000.0) / 1000.0}]
    lappend heights [expr {$bottom - $below}]
    lappend row_y $bottom
    set below $top
  }
  return [list $row_y $heights $below]
}

# The program RAM stands on the constant row's top edge, or higher where the
# pixel control region needs the height. The north band holds the vertex
# half beside and above it at the band density.
proc program_and_band {row_y below} {
  set control_y0 [expr {[lindex $row_y [expr {$::BANK_ROWS - 1}]] + $::sram_height}]
  set top [sram_grid_up [expr {max($below, $control_y0 + $::TOP_BANK_STRIP + $::control_needed) + $::sram_height}]]
  set program_y [expr {round(($top - $::sram_height) * 1000.0) / 1000.0}]
  set lifted [expr {($program_y - $below) * $::control_width}]
  # the band's fence leaves out the core west of the program RAM and, where
  # it is too low for a box of its own, the strip above it
  set west [expr {[lindex $::column_x 0] - $::core_x0}]
  set above [expr {$::core_y1 - $program_y - $::sram_height}]
  if {$above >= $::BAND_MIN_HEIGHT} {
    set outside [expr {$west * $::sram_height}]
  } else {
    set outside [expr {$west * ($::core_y1 - $program_y) + $::sram_width * max(0.0, $above)}]
  }
  set band_needed [expr {max($::KEEPOUT_SIZE, $program_y - $below + $::sram_height,
    ($::band_area / $::BAND_MAX_DENSITY + $::keepout_area + $::sram_area + $lifted + $outside) / $::core_width)}]
  return [list $program_y $band_needed]
}
lassign [stack_rows $channel_minimum $CHANNEL_SPARE_SHARES 0.0] row_y channel_heights below_minimum
set below $below_minimum
for {set pass 0} {$pass < 3} {incr pass} {
  lassign [program_and_band $row_y $below] program_y band_needed
  set spare [expr {$core_y1 - $below_minimum - $band_needed}]
  lassign [stack_rows $channel_minimum $CHANNEL_SPARE_SHARES $spare] row_y channel_heights below
}
lassign [program_and_band $row_y $below] program_y band_needed
set band_height [expr {$core_y1 - $below}]
if {$band_height < $KEEPOUT_SIZE} {
  error "north band of $band_height um is lower than the keep-out"
}
if {$band_height < $band_needed} {
  error "north band of [format %.1f $band_height] um, [format %.1f $band_needed] um needed"
}
# The program RAM's port 1 pins face the core's north edge, and their
# buffers need rows above it.
if {$program_y + $sram_height + $PROGRAM_PIN_ROWS > $core_y1} {
  error "program RAM top [format %.1f [expr {$program_y + $sram_height}]] um leaves less than $PROGRAM_PIN_ROWS um under the core's top"
}
set control_height [expr {$program_y - [lindex $row_y [expr {$BANK_ROWS - 1}]] - $sram_height - $TOP_BANK_STRIP}]

# macros by unit: bank p in row p, the constant RAMs in columns 1 and 2 of
# the constant row, the program RAM above column 0
set placement {
  {(^|[./])u_(pixel_)?bank_([0-3])[./]u_ram_([0-2])[./]u_macro$ bank}
  {(^|[./])u_program(_mem)?[./]u_ram[./]u_macro$ program}
  {(^|[./])u_vertex_const[./]u_ram_([01])[./]u_macro$ constant}
}
set placed 0
foreach inst [sram_instances] {
  set name [$inst getName]
  set location {}
  foreach entry $placement {
    lassign $entry pattern role
    if {![regexp $pattern $name -> first second third fourth]} {
      continue
    }
    switch $role {
      bank {
        set location [list [lindex $column_x $fourth] [lindex $row_y $third]]
        set orientation [lindex $ROW_ORIENTATIONS $third]
      }
      program {
        set location [list [lindex $column_x 0] $program_y]
        set orientation $PROGRAM_ORIENTATION
      }
      constant {
        set location [list [lindex $constant_x $second] [lindex $row_y $BANK_ROWS]]
        set orientation [lindex $ROW_ORIENTATIONS $BANK_ROWS]
      }
    }
  }
  if {$location eq {}} {
    error "no array position for RAM $name"
  }
  place_macro -macro_name $name -location $location -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  incr placed
}
if {$placed != $BANK_ROWS * $ARRAY_COLUMNS + 3} {
  error "placed $placed RAMs, expected [expr {$BANK_ROWS * $ARRAY_COLUMNS + 3}]"
}

# keep-out
lassign [keepout_box] kx0 ky0 kx1 ky1
odb::dbBlockage_create $block $kx0 $ky0 $kx1 $ky1
foreach layer $KEEPOUT_LAYERS {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] $kx0 $ky0 $kx1 $ky1
}

# rows around the macros and out of the keep-out
cut_rows -halo_width_x $MACRO_ROWS_HALO_X -halo_width_y $MACRO_ROWS_HALO_Y
set row_x_limit [expr {$kx0 - [dbu $MACRO_ROWS_HALO_X]}]
set row_y_limit [expr {$ky0 - [dbu $MACRO_ROWS_HALO_Y]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $row_x_limit || [$box yMax] <= $row_y_limit} {
    continue
  }
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($row_x_limit - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $core_site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
  }
}

source flow/pins.tcl
source flow/scan_swap.tcl

tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL

source flow/pdn.tcl

# figures
set report [open $RESULTS_DIR/reports/floorplan.rpt w]
# the band's density inside its fence, as the placer sees it
lassign [floorplan_regions] - planned_regions
lassign [keepout_box] kx0 ky0 kx1 ky1
set band_free 0.0
foreach box [lrange [lsearch -index 0 -inline $planned_regions north_band] 1 end] {
  lassign $box bx0 by0 bx1 by1
  set overlap [expr {max(0, min($bx1, $kx1) - max($bx0, $kx0)) * max(0, min($by1, $ky1) - max($by0, $ky0))}]
  set band_free [expr {$band_free + [um [expr {$bx1 - $bx0}]] * [um [expr {$by1 - $by0}]] - [um [um $overlap]]}]
}
puts $report "cell_area_um2 [format %.0f $cell_area]"
puts $report "band_cell_area_um2 [format %.0f $band_area]"
puts $report "die_um [format %.2f $die_width] x [format %.2f $die_height]"
puts $report "die_area_mm2 [format %.3f [expr {$die_width * $die_height / 1e6}]]"
puts $report "core_um [format %.2f $core_x0] [format %.2f $core_y0] [format %.2f $core_x1] [format %.2f $core_y1]"
puts $report "utilization [format %.3f $utilization]"
puts $report "strip_um [format %.2f $strip] [format %.2f $east_strip]"
puts $report "column_gap_um [format %.2f $gap]"
puts $report "channel_um [lmap h $channel_heights {format %.2f $h}]"
puts $report "band_um [format %.2f $band_height]"
puts $report "band_density [format %.3f [expr {$band_area / $band_free}]]"
puts $report "band_needed_um [format %.1f $band_needed]"
puts $report "control_um [format %.2f $control_width] x [format %.2f $control_height]"
puts $report "control_cell_area_um2 [format %.0f $control_area]"
puts $report "control_density [format %.3f [expr {$control_area / ($control_width * $control_height)}]]"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [sram_instances]] {
  lassign [$inst getLocation] x y
  puts $report "macro [$inst getName] [format %.2f [um $x]] [format %.2f [um $y]] [$inst getOrient]"
}
close $report
puts [exec cat $RESULTS_DIR/reports/floorplan.rpt]

write_db $RESULTS_DIR/2_floorplan.odb
write_def $RESULTS_DIR/2_floorplan.def
