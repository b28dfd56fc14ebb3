source flow/common.tcl
read_db $RESULTS_DIR/3_2_scan.odb
read_mode_constraints func
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set block [ord::get_db_block]

# ties and electrical repair
foreach tie [list $TIE_LOW $TIE_HIGH] {
  lassign $tie cell port
  repair_tie_fanout -separation 1 [get_full_name [lindex [get_lib_cells */$cell] 0]]/$port
}
estimate_parasitics -placement
repair_design

# The conb tie cell breaks npc.2 beside some cells, so it is padded by a site.
set_placement_padding -masters [lindex $TIE_LOW 0] -left $CELL_PAD_CONB -right $CELL_PAD_CONB
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $RESULTS_DIR/3_place.odb
write_def $RESULTS_DIR/3_place.def

# density by region
lassign [floorplan_regions] array_rows array_regions
set report [open $RESULTS_DIR/reports/place_density.rpt w]
puts $report "region cell_um2 free_um2 density"
set keepout [keepout_box]
foreach region $array_regions {
  set name [lindex $region 0]
  set cells 0.0
  set free 0.0
  foreach box [lrange $region 1 end] {
    lassign $box x0 y0 x1 y1
    set free [expr {$free + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
    lassign $keepout kx0 ky0 kx1 ky1
    set ox [expr {min($x1, $kx1) - max($x0, $kx0)}]
    set oy [expr {min($y1, $ky1) - max($y0, $ky0)}]
    if {$ox > 0 && $oy > 0} {
      set free [expr {$free - [um $ox] * [um $oy]}]
    }
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
  }
  puts $report "$name [format %.0f $cells] [format %.0f $free] [format %.3f [expr {$cells / $free}]]"
}
close $report
puts [exec cat $RESULTS_DIR/reports/place_density.rpt]

# scan enable tree
set sinks 0
set other_loads 0
set repeaters 0
set depth 0
set level [list [$block findNet $SCAN_ENABLE]]
while {[llength $level] > 0} {
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set outputs {}
      set inputs 0
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend outputs [$pin getNet]
        } elseif {[$pin isInputSignal]} {
          incr inputs
        }
      }
      if {[[$iterm getMTerm] getName] eq "SCE"} {
        incr sinks
      } elseif {$inputs == 1 && [llength $outputs] == 1} {
        incr repeaters
        lappend next {*}$outputs
      } else {
        incr other_loads
      }
    }
  }
  set level $next
  incr depth
}
puts "scan enable: $sinks SCE pins and $other_loads other loads behind $repeaters buffers and inverters, [expr {$depth - 1}] levels"

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end > $RESULTS_DIR/reports/place_timing.rpt

# congestion estimate
check_routability -allow_congestion -report_file $RESULTS_DIR/reports/place_congestion.rpt
