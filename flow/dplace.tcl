source flow/common.tcl
read_db $RESULTS_DIR/3_2_scan.odb
read_mode_constraints func
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set block [ord::get_db_block]

# ties
foreach tie [list $TIE_LOW $TIE_HIGH] {
  lassign $tie cell port
  repair_tie_fanout -separation 1 [get_full_name [lindex [get_lib_cells */$cell] 0]]/$port
}

# Scan enable and the resets reach thousands of pins, and repair_design
# buffers such a net as one long chain. Each gets a balanced tree by
# location instead: every level splits the loads into four equal groups,
# halving twice along the wider side, down to leaves of about 32 loads.

# subtree over the loads, each {iterm x y}, returned as its buffer's {input x y}
proc fanout_tree {name loads depth} {
  if {$depth == 0} {
    set children $loads
    set cell $::FANOUT_TREE_LEAF_BUFFER
  } else {
    set children {}
    foreach half [split_by_location $loads] {
      foreach quarter [split_by_location $half] {
        lappend children [fanout_tree $name $quarter [expr {$depth - 1}]]
      }
    }
    set cell $::FANOUT_TREE_BRANCH_BUFFER
  }
  set block [ord::get_db_block]
  set buffer_name "${name}_tree_[incr ::tree_buffers]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $buffer_name]
  set net [odb::dbNet_create $block "${buffer_name}_net"]
  [$buffer findITerm X] connect $net
  set x 0
  set y 0
  foreach child $children {
    lassign $child iterm child_x child_y
    $iterm disconnect
    $iterm connect $net
    incr x $child_x
    incr y $child_y
  }
  set x [expr {$x / [llength $children]}]
  set y [expr {$y / [llength $children]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $x $y]
}

set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $FANOUT_TREE_MIN_LOADS} {
    continue
  }
  if {"CLOCK" ni [lmap iterm [$net getITerms] {[$iterm getMTerm] getSigType}]} {
    lappend tree_nets $net
  }
}
set tree_report {}
foreach net $tree_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[centre [$iterm getInst]]]
    }
  }
  set name [string map {\\ {} [ _ ] _ / _ . _} [$net getName]]
  set depth [expr {max(0, round(log([llength $loads] / double($FANOUT_TREE_LEAF_LOADS)) / log(4.0)))}]
  set tree_buffers 0
  [lindex [fanout_tree $name $loads $depth] 0] connect $net
  lappend tree_report "[$net getName] [llength $loads] loads, $tree_buffers buffers in [expr {$depth + 1}] levels"
}
global_connect

# Every port that switches meets a buffer of its own next to its pin, so the
# chip top sees one known load and drive at each pin. The two test controls
# are constant in every mode and are left out.
buffer_ports -inputs -outputs
global_connect

# electrical repair, with the test controls free so that the scan enable
# tree is repaired too, then legalization and setup at the slow corner
estimate_parasitics -placement
free_test_controls
repair_design
hold_test_controls func

# Later steps leave the scan enable tree, with the repeaters that
# repair_design gave its long nets, as it is. The net is constant in every
# mode, so nothing times it, and setup repair would take its buffers out for
# area and chain new ones.
set scan_tree_nets [list [port_input_net $SCAN_ENABLE]]
set scan_tree_cells {}
for {set i 0} {$i < [llength $scan_tree_nets]} {incr i} {
  foreach iterm [[lindex $scan_tree_nets $i] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {__(clk)?(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
      lappend scan_tree_cells [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend scan_tree_nets [$output getNet]
        }
      }
    }
  }
}
set_dont_touch [get_cells $scan_tree_cells]
set_dont_touch [get_nets [lmap net $scan_tree_nets {$net getName}]]
puts "scan enable tree kept: [llength $scan_tree_cells] cells"

# The conb tie cell breaks npc.2 beside some cells, so it is padded by a site.
set_placement_padding -masters [lindex $TIE_LOW 0] -left $CELL_PAD_CONB -right $CELL_PAD_CONB
detailed_placement

# The repair ends by sizing every cell together for slack and area, as at
# global route. On route-29 every endpoint was over the 1.154 ns margin
# (+1.283 ns) before that sizing and placement ended at +0.831 ns, with
# 3,794 cells taken down in the repair; on route-30, +1.298 ns before and
# +0.048 ns after. With -skip_size_down no cell gets a smaller size, and
# placement ended at +1.329 ns (route-31).
estimate_parasitics -placement
repair_timing -setup -setup_margin $PLACE_SETUP_MARGIN -skip_last_gasp -skip_size_down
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

# scan enable and reset trees, as repair left them
foreach line $tree_report {
  puts "fanout tree: $line"
}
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
write_stage_slack place
report_checks -path_delay max -group_path_count 5 -format end > $RESULTS_DIR/reports/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 \
  > $RESULTS_DIR/reports/place_paths.rpt
report_design_area
