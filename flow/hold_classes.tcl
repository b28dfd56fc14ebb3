set setup_dir [expr {[info exists ::env(SETUP_DIR)] ? $::env(SETUP_DIR) : "build/setup"}]
set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/zomba_srf"}]
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set after_def [expr {[info exists ::env(HOLD_AFTER_DEF)] ? $::env(HOLD_AFTER_DEF) : "$results_dir/5_eco.def"}]
set out_dir [expr {[info exists ::env(HOLD_OUT_DIR)] ? $::env(HOLD_OUT_DIR) : "$results_dir/reports"}]
source $setup_dir/platform.tcl
source $setup_dir/cells.tcl
source flow/settings.tcl

# hold is timed at the fast corner alone, so a pin's early arrival is that corner's
define_corners fast
read_liberty -corner fast $LIB_FAST
read_liberty -corner fast $SRAM_LIB
read_db $results_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc_dir/zomba_srf_func.sdc
read_spef -corner fast $results_dir/5_route_fast.spef
set block [ord::get_db_block]

# hold buffers of the ECO: cells of its DEF that the routed database lacks,
# with the pins that each one drives
set new_buffers {}
set fanout {}
set handle [open $after_def]
set section {}
set pins {}
set reading 0
while {[gets $handle line] >= 0} {
  if {[regexp {^(COMPONENTS|NETS|END)\M} $line -> word]} {
    set section $word
    continue
  }
  if {$section eq "COMPONENTS" && [regexp {^\s*- (hold\d+) } $line -> name]} {
    if {[$block findInst $name] eq "NULL"} {
      dict set new_buffers $name 1
    }
  } elseif {$section eq "NETS"} {
    if {[regexp {^\s*- } $line]} {
      set pins {}
      set reading 1
    }
    if {!$reading} {
      continue
    }
    foreach {- inst pin} [regexp -all -inline {\( (\S+) (\S+) \)} [lindex [split $line "+;"] 0]] {
      lappend pins [list $inst $pin]
    }
    if {[regexp {[+;]} $line]} {
      set reading 0
      foreach entry $pins {
        lassign $entry inst pin
        if {$pin eq "X" && [dict exists $new_buffers $inst]} {
          dict set fanout $inst [lsearch -all -inline -not -exact $pins $entry]
        }
      }
    }
  }
}
close $handle
puts "new hold buffers: [dict size $new_buffers], [dict size $fanout] with loads"

# pins of the routed design behind each new buffer, through the buffers
# that follow it
proc protected_pins {buffer} {
  set found {}
  foreach entry [dict get $::fanout $buffer] {
    lassign $entry inst pin
    if {[dict exists $::new_buffers $inst]} {
      lappend found {*}[protected_pins $inst]
    } elseif {$inst eq "PIN"} {
      lappend found [get_ports $pin]
    } else {
      lappend found [get_pins $inst/$pin]
    }
  }
  return [lsort -unique $found]
}

proc master_of {object} {
  if {[catch {get_cells -of_objects $object} cell] || $cell eq {}} {
    return NULL
  }
  return [[ord::get_db] findMaster [get_property $cell ref_name]]
}

# endpoint of a protected pin: the pin itself at a register, RAM or port,
# else the end of the worst hold path through it
proc endpoints_of {object} {
  set master [master_of $object]
  if {$master eq "NULL" || [$master isSequential] || [$master isBlock]} {
    return [list $object]
  }
  set worst {}
  foreach path [find_timing_paths -through $object -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq {} || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return [expr {$worst eq {} ? {} : [list [get_property $worst endpoint]]}]
}

# clock pin of a path's start: a register's own, the latch's enable, or the
# RAM port's clock
proc clock_pin_of {start} {
  set master [master_of $start]
  if {$master eq "NULL"} {
    return {}
  }
  set cell [get_cells -of_objects $start]
  if {[$master isBlock]} {
    set port [expr {[regexp {(dout|clk)1} [get_property $start name]] ? 1 : 0}]
    return [get_pins -of_objects $cell -filter "name == clk$port"]
  }
  foreach name {CLK GATE_N GATE CLK_N} {
    set pin [get_pins -quiet -of_objects $cell -filter "name == $name"]
    if {$pin ne {}} {
      return $pin
    }
  }
  return {}
}

proc clock_arrival {pin} {
  return [get_property $pin arrival_min_rise]
}

# class of a hold path from its two ends
proc path_class {start end} {
  set start_master [master_of $start]
  set end_master [master_of $end]
  if {[get_property $end name] eq "SCD"} {
    return scan
  }
  if {($start_master ne "NULL" && [$start_master isBlock]) || ($end_master ne "NULL" && [$end_master isBlock])} {
    return ram
  }
  if {$start_master eq "NULL"} {
    return input_port
  }
  if {$end_master eq "NULL"} {
    return output_port
  }
  if {[get_property $end name] in {RESET_B SET_B}} {
    return reset
  }
  if {[$end_master getName] in $::CLOCK_GATE} {
    return clock_gate
  }
  return register
}

# each endpoint's worst hold path on the routed design: slack, clock skew
# (capture minus launch early clock arrival) and data delay from the launch
# clock edge
set endpoint_buffers {}
set buffer_endpoints {}
dict for {buffer -} $new_buffers {
  set ends {}
  foreach pin [protected_pins $buffer] {
    lappend ends {*}[endpoints_of $pin]
  }
  set ends [lsort -unique $ends]
  dict set buffer_endpoints $buffer $ends
  foreach end $ends {
    dict lappend endpoint_buffers $end $buffer
  }
}

set table [open $out_dir/hold_endpoints.tsv w]
puts $table "endpoint\tclass\tbuffers\tslack\tskew\tdata_delay\tstartpoint\tsame_leaf"
set classes {}
dict for {end buffers} $endpoint_buffers {
  set path [lindex [find_timing_paths -to $end -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq {}} {
    error "no hold path to [get_full_name $end]"
  }
  set start [get_property $path startpoint]
  set slack [get_property $path slack]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set class [path_class $start $end]
  set skew NA
  set delay NA
  set same_leaf NA
  set capture_pin [get_property $path endpoint_clock_pin]
  set launch_pin [clock_pin_of $start]
  if {$launch_pin ne {} && $capture_pin ne {}} {
    set launch [clock_arrival $launch_pin]
    set skew [format %.3f [expr {[clock_arrival $capture_pin] - $launch}]]
    set delay [format %.3f [expr {$arrival - $launch}]]
    set same_leaf [expr {[get_full_name [get_nets -of_objects $launch_pin]] eq [get_full_name [get_nets -of_objects $capture_pin]]}]
  }
  puts $table "[get_full_name $end]\t$class\t[llength $buffers]\t[format %.3f $slack]\t$skew\t$delay\t[get_full_name $start]\t$same_leaf"
  dict set classes $end $class
}
close $table

# a buffer belongs to the class of the endpoints that it protects, or to
# mixed where they differ
set buffer_classes {}
dict for {buffer ends} $buffer_endpoints {
  set kinds [lsort -unique [lmap end $ends {dict get $classes $end}]]
  dict incr buffer_classes [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : [llength $kinds] == 0 ? "none" : "mixed"}]
}

# least, tenth, median, ninetieth and greatest value
proc spread {values} {
  set values [lsort -real [lsearch -all -inline -not -exact $values NA]]
  set count [llength $values]
  if {$count == 0} {
    return "-"
  }
  return [join [lmap share {0 0.1 0.5 0.9 1} {lindex $values [expr {int($share * ($count - 1) + 0.5)}]}] " / "]
}

set handle [open $out_dir/hold_classes.txt w]
puts $handle "new hold buffers [dict size $new_buffers]"
puts $handle "values: least / 10% / median / 90% / greatest, before the ECO at the fast corner"
puts $handle [format "%-12s %9s %7s %7s %9s  %-38s %-38s %s" class endpoints failing buffers same_leaf "slack (ns)" "skew (ns)" "data delay (ns)"]
set rows [open $out_dir/hold_endpoints.tsv]
gets $rows
while {[gets $rows line] >= 0} {
  lassign [split $line \t] - class - slack skew delay - same_leaf
  foreach name {slack skew delay same_leaf} {
    lappend column($class,$name) [set $name]
  }
}
close $rows
foreach class [lsort -unique [concat [dict values $classes] [dict keys $buffer_classes]]] {
  set count [expr {[info exists column($class,slack)] ? [llength $column($class,slack)] : 0}]
  set buffers [expr {[dict exists $buffer_classes $class] ? [dict get $buffer_classes $class] : 0}]
  set values [lmap name {slack skew delay} {expr {$count == 0 ? "-" : [spread $column($class,$name)]}}]
  set failing [expr {$count == 0 ? 0 : [llength [lmap slack $column($class,slack) {expr {$slack < $ECO_HOLD_MARGIN ? 1 : [continue]}}]]}]
  set same_leaf [expr {$count == 0 ? 0 : [llength [lsearch -all -exact $column($class,same_leaf) 1]]}]
  puts $handle [format "%-12s %9d %7d %7d %9d  %-38s %-38s %s" $class $count $failing $buffers $same_leaf {*}$values]
}
close $handle
