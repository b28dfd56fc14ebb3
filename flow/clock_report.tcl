# Insertion delay, skew and slew of the clock trees at the register and RAM
# clock pins. The late arrival at the slow corner and the early arrival at
# the fast corner each give their own spread, since with both corners loaded
# the timer keeps the latest and the earliest of the two.
set report_file $RESULTS_DIR/reports/${clock_report_stage}_clocks.txt
set sinks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $CLOCK_GATE} {
    continue
  }
  if {[$master isSequential]} {
    lappend sinks [get_pins -quiet "[string map {\\ {}} [$inst getName]]/CLK"]
    lappend sinks [get_pins -quiet "[string map {\\ {}} [$inst getName]]/GATE_N"]
  } elseif {[$master isBlock]} {
    foreach pin {clk0 clk1} {
      lappend sinks [get_pins -quiet "[$inst getName]/$pin"]
    }
  }
}

set handle [open $report_file w]
puts $handle "clock sinks slow_min_ns slow_mean_ns slow_max_ns slow_skew_ns fast_min_ns fast_max_ns fast_skew_ns slew_max_ns"
foreach clock {clk pclk} {
  set late {}
  set early {}
  set slews {}
  foreach pin [concat {*}$sinks] {
    if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} {
      continue
    }
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
    lappend slews [get_property $pin slew_max_rise]
  }
  set count [llength $late]
  if {$count == 0} {
    close $handle
    error "no clock pin of $clock found"
  }
  set slow_min [tcl::mathfunc::min {*}$late]
  set slow_max [tcl::mathfunc::max {*}$late]
  set fast_min [tcl::mathfunc::min {*}$early]
  set fast_max [tcl::mathfunc::max {*}$early]
  puts $handle [format "%s %d %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f" $clock $count $slow_min \
    [expr {[tcl::mathop::+ {*}$late] / $count}] $slow_max [expr {$slow_max - $slow_min}] \
    $fast_min $fast_max [expr {$fast_max - $fast_min}] [tcl::mathfunc::max {*}$slews]]
}
close $handle
puts [exec cat $report_file]
