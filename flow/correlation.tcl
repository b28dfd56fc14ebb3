source flow/common.tcl

set routed_db $RESULTS_DIR/6_final.odb
if {![file exists $routed_db]} {
  set routed_db $RESULTS_DIR/5_route.odb
}
if {[info exists ::env(CORRELATION_DB)]} {
  set routed_db $::env(CORRELATION_DB)
}
file delete -force $RESULTS_DIR/reports/rc_correlation.txt
read_db $routed_db
set ::clock_tree_built 1
read_mode_constraints func
# the global-route stage's own estimate set-up
estimate_from_rules
set block [ord::get_db_block]
set layers {met1 met2 met3 met4}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $values $middle]
  }
  return [expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}]
}

# Theil's line through {x y} pairs, as {slope intercept}: the median slope
# between each point and the one half the list further on in x. A few long
# nets in open space would tilt a least-squares line.
proc fit_line {points} {
  set points [lsort -real -index 0 $points]
  set half [expr {[llength $points] / 2}]
  set slopes {}
  foreach low [lrange $points 0 [expr {$half - 1}]] high [lrange $points $half [expr {2 * $half - 1}]] {
    lassign $low x0 y0
    lassign $high x1 y1
    if {$x1 > $x0} {
      lappend slopes [expr {($y1 - $y0) / ($x1 - $x0)}]
    }
  }
  set slope [median $slopes]
  set intercept [median [lmap point $points {expr {[lindex $point 1] - $slope * [lindex $point 0]}}]]
  return [list $slope $intercept]
}

# median clock arrival at the register clock pins
proc clock_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  return [median $arrivals]
}

# slow corner table in ohm and fF per um, vias in ohm per cut
set table_r {}
set table_c {}
set table_via {}
set handle [open $RC_FILE]
foreach line [split [read $handle] \n] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    dict set table_r $layer [expr {$resistance * 1e3}]
    dict set table_c $layer [expr {$capacitance * 1e3}]
  } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via resistance]} {
    dict set table_via $via [expr {$resistance * 1e3}]
  }
}
close $handle

# estimated timing, as the stages before routing see it
set estimate global_routing
if {[catch {estimate_parasitics -global_routing} message]} {
  puts "no global routes to estimate from ($message), so the estimate is taken from placement"
  set estimate placement
  estimate_parasitics -placement
}
# port budgets on the estimated wires, as the stage before routing has them
read_mode_constraints func
estimate_from_rules
estimate_parasitics -$estimate
set estimated_slack {}
foreach pin [sta::endpoints] {
  dict set estimated_slack [get_full_name $pin] [get_property $pin slack_max]
}
set clock_pins [all_registers -clock_pins]
set estimated_clock [clock_arrival $clock_pins]

# Nets in a short share metal with another net, so their extracted R and C
# belong to neither. They are left out of the layer figures.
set shorted {}
set drc_report $RESULTS_DIR/reports/route_drc.rpt
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set in_short 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set in_short [string match -nocase "*short*" $type]
    } elseif {$in_short && [regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set shorted $name 1
        }
      }
    }
  }
  close $handle
}

# A net counts for a layer when at least 90% of its routed length and 10 um
# lie on that layer. Below 10 um the pin shapes and vias of a net outweigh
# its wire.
set min_share 0.9
set min_length 10.0
set candidates {}
set left_out 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  set lengths {}
  set via_r 0.0
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set cuts 0
      foreach box [[$shape getTechVia] getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
          set cut_layer [[$box getTechLayer] getName]
          incr cuts
        }
      }
      set via_r [expr {$via_r + [dict get $table_via $cut_layer] / $cuts}]
    } elseif {[$shape isSegment]} {
      dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
    }
  }
  set lengths [dict map {layer length} $lengths {um $length}]
  set total [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
  foreach layer $layers {
    if {![dict exists $lengths $layer]} {
      continue
    }
    set length [dict get $lengths $layer]
    if {$length < $min_share * $total || $length < $min_length} {
      continue
    }
    if {[dict exists $shorted [$net getName]]} {
      incr left_out
    } else {
      dict set candidates [$net getName] [list $layer $lengths $via_r]
    }
  }
}

# extraction with the rules that the slow table comes from
source tools/extract.tcl
set rules rules.openrcx.sky130A.max.calibre
extract_routed $RESULTS_DIR/rc_correlation {slow max}
set spef $RESULTS_DIR/rc_correlation_slow.spef

# extracted timing
read_spef $spef
# and on the extracted wires, as the ECO and sign-off have them
read_mode_constraints func
set extracted_slack {}
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack]} {
    lappend extracted_slack [list [get_full_name $pin] $slack]
  }
}
set extracted_clock [clock_arrival $clock_pins]

# R and C of the chosen nets from the SPEF. Pin loads are not in it,
# and each net's total R holds its vias. The SPEF escapes more characters
# than the database does, so names are matched without their backslashes.
set plain_names {}
dict for {name candidate} $candidates {
  dict set plain_names [string map {\\ {}} $name] $name
}
set spef_names {}
set extracted {}
set r_scale 1.0
set c_scale 1.0
set section header
set handle [open $spef]
while {[gets $handle line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -glob -- [lindex $words 0] {
    "\\*R_UNIT" {
      set r_scale [expr {[lindex $words 1] * ([lindex $words 2] eq "KOHM" ? 1e3 : 1.0)}]
    }
    "\\*C_UNIT" {
      set c_scale [expr {[lindex $words 1] * ([lindex $words 2] eq "PF" ? 1e3 : 1.0)}]
    }
    "\\*NAME_MAP" {
      set section names
    }
    "\\*D_NET" {
      set name [string map {\\ {}} [lindex $words 1]]
      if {[dict exists $spef_names $name]} {
        set name [dict get $spef_names $name]
      }
      if {[dict exists $plain_names $name]} {
        set name [dict get $plain_names $name]
      }
      set net_c [expr {[lindex $words 2] * $c_scale}]
      set net_r 0.0
      set section net
    }
    "\\*RES" {
      set section resistors
    }
    "\\*END" {
      dict set extracted $name [list $net_r $net_c]
      set section net_end
    }
    default {
      if {$section eq "resistors" && [llength $words] == 4} {
        set net_r [expr {$net_r + [lindex $words 3] * $r_scale}]
      } elseif {$section eq "names" && [llength $words] == 2} {
        dict set spef_names [lindex $words 0] [string map {\\ {}} [lindex $words 1]]
      }
    }
  }
}
close $handle

# Per net, the extracted value less the table value of its other layers
# is what its main layer carries.
set points_r {}
set points_c {}
set via_ratios {}
set handle [open $RESULTS_DIR/reports/rc_correlation_nets.txt w]
puts $handle "net layer length_um via_r_ohm extracted_r_ohm extracted_c_ff table_r_ohm table_c_ff"
dict for {name candidate} $candidates {
  if {![dict exists $extracted $name]} {
    continue
  }
  lassign $candidate layer lengths via_r
  lassign [dict get $extracted $name] net_r net_c
  set other_r 0.0
  set other_c 0.0
  dict for {other length} $lengths {
    if {$other ne $layer} {
      set other_r [expr {$other_r + $length * [dict get $table_r $other]}]
      set other_c [expr {$other_c + $length * [dict get $table_c $other]}]
    }
  }
  set length [dict get $lengths $layer]
  set main_r [expr {$length * [dict get $table_r $layer]}]
  set main_c [expr {$length * [dict get $table_c $layer]}]
  dict lappend points_r $layer [list $length [expr {$net_r - $via_r - $other_r}]]
  dict lappend points_c $layer [list $length [expr {$net_c - $other_c}]]
  if {$via_r > 0} {
    lappend via_ratios [expr {($net_r - $other_r - $main_r) / $via_r}]
  }
  puts $handle [format "%s %s %.3f %.3f %.3f %.4f %.3f %.4f" $name $layer $length $via_r $net_r $net_c \
    [expr {$main_r + $other_r + $via_r}] [expr {$main_c + $other_c}]]
}
close $handle

# endpoint slack, extracted against estimated
set period [get_property [get_clocks clk] period]
set limit [expr {0.03 * $period}]
set worst [lrange [lsort -real -index 1 $extracted_slack] 0 999]
set largest 0.0
set sum 0.0
set within 0
set compared 0
set handle [open $RESULTS_DIR/reports/rc_correlation_endpoints.txt w]
puts $handle "endpoint estimated_ns extracted_ns difference_ns"
foreach endpoint $worst {
  lassign $endpoint name slack
  if {![dict exists $estimated_slack $name] || ![string is double -strict [dict get $estimated_slack $name]]} {
    puts $handle "$name - [format %.3f $slack] -"
    continue
  }
  set difference [expr {[dict get $estimated_slack $name] - $slack}]
  puts $handle [format "%s %.3f %.3f %.3f" $name [dict get $estimated_slack $name] $slack $difference]
  set largest [expr {max($largest, abs($difference))}]
  set sum [expr {$sum + $difference}]
  if {abs($difference) <= $limit} {
    incr within
  }
  incr compared
}
close $handle

# The slope of a layer's extracted R or C against length on it is the
# layer's own figure. The intercept is the fixed part of each net (pin
# shapes and via landings), which no per-um value can hold, so it is
# reported on its own line with the median over nets of extracted to table.
set handle [open $RESULTS_DIR/reports/rc_correlation.txt w]
puts $handle "database $routed_db"
puts $handle "rules [file tail $rules]"
puts $handle "estimate $estimate"
puts $handle "nets_left_out_shorted $left_out"
puts $handle "layer nets table_r_ohm_um extracted_r_ohm_um r_ratio table_c_ff_um extracted_c_ff_um c_ratio"
set details {}
foreach layer $layers {
  set unit_r [dict get $table_r $layer]
  set unit_c [dict get $table_c $layer]
  if {![dict exists $points_r $layer] || [llength [dict get $points_r $layer]] < 2} {
    puts $handle [format "%s 0 %.4f - - %.4f - -" $layer $unit_r $unit_c]
    continue
  }
  lassign [fit_line [dict get $points_r $layer]] r_slope r_intercept
  lassign [fit_line [dict get $points_c $layer]] c_slope c_intercept
  puts $handle [format "%s %d %.4f %.4f %.3f %.4f %.4f %.3f" $layer [llength [dict get $points_r $layer]] \
    $unit_r $r_slope [expr {$r_slope / $unit_r}] $unit_c $c_slope [expr {$c_slope / $unit_c}]]
  set r_ratios [lmap point [dict get $points_r $layer] {expr {[lindex $point 1] / ([lindex $point 0] * $unit_r)}}]
  set c_ratios [lmap point [dict get $points_c $layer] {expr {[lindex $point 1] / ([lindex $point 0] * $unit_c)}}]
  lappend details [format "intercept %s %.3f %.3f" $layer $r_intercept $c_intercept]
  lappend details [format "net_median %s %.3f %.3f" $layer [median $r_ratios] [median $c_ratios]]
}
foreach line $details {
  puts $handle $line
}
if {[llength $via_ratios] > 0} {
  puts $handle [format "via_r_ratio %.3f" [median $via_ratios]]
}
puts $handle [format "clock_arrival_estimated_ns %.3f" $estimated_clock]
puts $handle [format "clock_arrival_extracted_ns %.3f" $extracted_clock]
puts $handle [format "period_ns %.3f" $period]
puts $handle [format "limit_ns %.3f" $limit]
puts $handle "endpoints $compared"
if {$compared > 0} {
  puts $handle [format "worst_extracted_slack_ns %.3f" [lindex $worst 0 1]]
  puts $handle [format "largest_difference_ns %.3f" $largest]
  puts $handle [format "mean_difference_ns %.3f" [expr {$sum / $compared}]]
  puts $handle [format "within_limit %.4f" [expr {double($within) / $compared}]]
}
close $handle
set handle [open $RESULTS_DIR/reports/rc_correlation.txt]
puts [read $handle]
close $handle
