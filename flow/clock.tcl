# Clock tree procedures shared by the tree and ECO stages: the RAM clock
# buffers and the repair of clock-pin slew.

# Nets of the ungated tree below a clock port: driven by a clock buffer or
# inverter, reached from the port through buffers and an even number of
# inverters only. Each comes as {net arrival {x y} ...}, with the late
# arrival at its driver's output and the places of its pins.
proc ungated_tree_nets {port} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set repeaters [concat $::CLOCK_BUFFERS $::CLOCK_INVERTERS]
  set found {}
  foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq {} || [[[$driver getInst] getMaster] getName] ni $repeaters} {
      continue
    }
    set inverted 0
    set source $driver
    while {$source ne {} && [[[$source getInst] getMaster] getName] in $repeaters} {
      if {[[[$source getInst] getMaster] getName] in $::CLOCK_INVERTERS} {
        set inverted [expr {!$inverted}]
      }
      set input [[[$source getInst] findITerm A] getNet]
      set source [driver_of $input]
    }
    if {$source ne {} || $input ne $port_net || $inverted} {
      continue
    }
    set output [get_pins "[string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]"]
    set places {}
    foreach iterm [$net getITerms] {
      lappend places [centre [$iterm getInst]]
    }
    lappend found [list $net [get_property $output arrival_max_rise] $places]
  }
  return $found
}

# mean late arrival at the register clock pins of a clock
proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getName] in $::CLOCK_GATE} {
      continue
    }
    foreach pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/CLK"] {
      if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "no register clock pin of $clock"
  }
  return [expr {$sum / $count}]
}

# Each RAM clock pin gets a chain of clock buffers of its own, fed from the
# ungated tree net within RAM_CLOCK_MAX_TAP_UM that needs the fewest buffers
# to bring the pin to the registers' mean, and of those the nearest. A tap
# over RAM_CLOCK_NEAR_UM away gets a head buffer there, so that the long
# wire hangs on a buffer of its own and not on the tree. The last buffer
# stands beside the pin, and delay buffers are added ahead of it, a round
# at a time, until the pin arrives within RAM_CLOCK_TOLERANCE of the mean.
# The pins come as {iterm port ...}, disconnected.
proc place_beside {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc new_ram_clock_buffer {master} {
  set block [ord::get_db_block]
  set name "ram_clock_buffer_[incr ::ram_clock_buffers]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  return $buffer
}

proc ram_clock_buffers {pins} {
  set ::ram_clock_buffers 0
  set trees [dict create]
  set means [dict create]
  set chains {}
  set taken {}
  foreach {iterm port} $pins {
    if {![dict exists $trees $port]} {
      dict set trees $port [ungated_tree_nets $port]
      dict set means $port [mean_register_arrival $port]
    }
    set target [dict get $means $port]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    # Where no tap within reach is late enough, the earliest limit is dropped
    # and the chain takes more delay buffers, rather than the tree stage
    # stopping on one RAM pin.
    set best {}
    foreach max_early [list $::RAM_CLOCK_MAX_EARLY inf] {
      if {$best ne {}} {
        break
      }
      if {$max_early eq "inf"} {
        puts "RAM clock: no tap of $port within $::RAM_CLOCK_MAX_EARLY ns of the mean near [[$iterm getInst] getName], the earliness limit dropped"
      }
      foreach candidate [dict get $trees $port] {
        lassign $candidate net arrival places
        if {($max_early ne "inf" && $arrival < $target - $max_early) || [$net getName] in $taken} {
          continue
        }
        set drive [regexp -inline {\d+$} [[[[driver_of $net] getInst] getMaster] getName]]
        if {$drive < $::RAM_CLOCK_MIN_TAP_DRIVE} {
          continue
        }
        foreach place $places {
          lassign $place px py
          set distance [expr {abs($px - $x) + abs($py - $y)}]
          if {[um $distance] > $::RAM_CLOCK_MAX_TAP_UM} {
            continue
          }
          set earliest [expr {$arrival + $::RAM_CLOCK_TAP_DELAY}]
          set far [expr {[um $distance] > $::RAM_CLOCK_NEAR_UM}]
          if {$far} {
            set earliest [expr {$earliest + $::RAM_CLOCK_STAGE_DELAY + [um $distance] * $::RAM_CLOCK_WIRE_DELAY / 1000.0}]
          }
          if {$earliest > $target + $::RAM_CLOCK_TOLERANCE} {
            continue
          }
          set short [expr {$target - $::RAM_CLOCK_TOLERANCE - $earliest}]
          set buffers [expr {1 + $far + max(0, int(ceil($short / $::RAM_CLOCK_STAGE_DELAY)))}]
          if {$best eq {} || $buffers < [lindex $best 5] || ($buffers == [lindex $best 5] && $distance < [lindex $best 2])} {
            set best [list $net $arrival $distance $px $py $buffers]
          }
        }
      }
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$best eq {}} {
      error "no ungated tree net of $port within $::RAM_CLOCK_MAX_TAP_UM um of $name"
    }
    lassign $best net arrival distance px py
    lappend taken [$net getName]

    # the last buffer stands just outside the RAM's halo, level with the pin
    set macro [[$iterm getInst] getBBox]
    set gap [dbu [expr {$::MACRO_ROWS_HALO_X + 5.0}]]
    set bx [expr {$x - [$macro xMin] < [$macro xMax] - $x ? [$macro xMin] - $gap : [$macro xMax] + $gap}]
    set last [new_ram_clock_buffer $::RAM_CLOCK_BUFFER]
    place_beside $last $bx $y
    $iterm connect [[$last findITerm X] getNet]
    set head $last
    if {[um $distance] > $::RAM_CLOCK_NEAR_UM} {
      set head [new_ram_clock_buffer $::RAM_CLOCK_HEAD_BUFFER]
      place_beside $head $px $py
      [$last findITerm A] connect [[$head findITerm X] getNet]
    }
    [$head findITerm A] connect $net
    lappend chains [list $iterm $last $bx $y $target]
    puts [format "%s: fed from %s (arrival %.2f ns, mean %.2f ns), %.0f um away" \
      $name [$net getName] $arrival $target [um $distance]]
  }

  # delay beside the pin until it arrives with the registers
  for {set round 1} {$round <= $::RAM_CLOCK_ROUNDS} {incr round} {
    estimate_parasitics -placement
    set added 0
    foreach chain $chains {
      lassign $chain iterm last bx by target
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin arrival_max_rise] >= $target - $::RAM_CLOCK_TOLERANCE} {
        continue
      }
      set input [[$last findITerm A] getNet]
      set delay [new_ram_clock_buffer $::CLOCK_DELAY_BUFFER]
      place_beside $delay $bx $by
      [$last findITerm A] disconnect
      [$delay findITerm A] connect $input
      [$last findITerm A] connect [[$delay findITerm X] getNet]
      incr added
    }
    puts "RAM clock round $round: $added buffers added"
    if {$added == 0} {
      break
    }
  }
  estimate_parasitics -placement
  foreach chain $chains {
    lassign $chain iterm last bx by target
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    puts [format "%s/%s arrives at %.3f ns, mean %.3f ns, slew %.3f ns" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [get_property $pin arrival_max_rise] $target [get_property $pin slew_max_rise]]
  }
}

# Clock pins over the slew target at the slow corner, each as {pin slew net}.
# Register clock pins, latch enables and RAM clocks count, as at sign-off.
proc slow_clock_pins {target} {
  set over {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set names {clk0 clk1}
    } elseif {[$master isSequential] && [$master getName] ni $::CLOCK_GATE} {
      set names {CLK GATE_N}
    } else {
      continue
    }
    foreach name $names {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/$name"]
      if {$pin eq {}} {
        continue
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $target} {
        lappend over [list $pin $slew [$iterm getNet]]
      }
    }
  }
  return $over
}

# The driver of each clock net with a clock pin over the target takes the
# next larger clock buffer, inverter or clock gate, for up to the given
# number of rounds. The caller's parasitics are made again by the script
# that it passes. Returns the clock pins still over.
proc repair_clock_pin_slew {target rounds parasitics} {
  set families [list $::CLOCK_BUFFERS $::CLOCK_INVERTERS $::CLOCK_GATE]
  for {set round 1} {$round <= $rounds} {incr round} {
    set over [slow_clock_pins $target]
    set drivers [dict create]
    foreach entry $over {
      set driver [driver_of [lindex $entry 2]]
      if {$driver ne {}} {
        dict set drivers [$driver getInst] 1
      }
    }
    # A driver at its largest size passes the step to the cell that drives
    # its input, since a slow input edge then sets its output slew.
    set resized 0
    foreach inst [dict keys $drivers] {
      while {$inst ne {}} {
        set name [[$inst getMaster] getName]
        set next {}
        foreach family $families {
          if {$name in $family} {
            set sizes [lsort -integer [lmap cell $family {regexp -inline {\d+$} $cell}]]
            set next [lindex $sizes [expr {[lsearch -integer $sizes [regexp -inline {\d+$} $name]] + 1}]]
          }
        }
        if {$next ne {}} {
          $inst swapMaster [[ord::get_db] findMaster [regsub {\d+$} $name $next]]
          incr resized
          break
        }
        set input [$inst findITerm [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]]
        set upstream [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? {} : [driver_of [$input getNet]]}]
        set inst [expr {$upstream eq {} ? {} : [$upstream getInst]}]
        if {$inst ne {} && [[$inst getMaster] getName] ni [concat {*}$families]} {
          set inst {}
        }
      }
    }
    puts "clock-pin slew round $round: [llength $over] pins over [format %.3f $target] ns, $resized drivers resized"
    if {$resized == 0} {
      break
    }
    uplevel #0 $parasitics
  }
  set over [slow_clock_pins $target]
  puts "clock-pin slew: [llength $over] pins over [format %.3f $target] ns at the slow corner"
  return $over
}

# Branches whose registers arrive more than the spread before the registers'
# mean, each as {head deficit}. A branch is headed by the clock gate above its
# registers, or by the leaf driver where no gate is.
proc early_clock_branches {clock spread} {
  set mean [mean_register_arrival $clock]
  set earliest [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getName] in $::CLOCK_GATE} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/CLK"]
    if {$pin eq {} || $clock ni [lmap found [get_property $pin clocks] {get_name $found}]} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver eq {}} {
      continue
    }
    set head [$driver getInst]
    set above $driver
    while {$above ne {} && [[[$above getInst] getMaster] getName] ni $::CLOCK_GATE} {
      set input [[$above getInst] findITerm A]
      set above [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? {} : [driver_of [$input getNet]]}]
    }
    if {$above ne {}} {
      set head [$above getInst]
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $earliest $head] || $arrival < [dict get $earliest $head]} {
      dict set earliest $head $arrival
    }
  }
  set early {}
  dict for {head arrival} $earliest {
    if {$arrival < $mean - $spread} {
      lappend early [list $head [expr {$mean - $spread - $arrival}]]
    }
  }
  return $early
}

# a clock buffer ahead of the branch's head, beside it, to delay the branch
proc delay_clock_branch {head} {
  set block [ord::get_db_block]
  set input [$head findITerm [expr {[[$head getMaster] getName] in $::CLOCK_GATE ? "CLK" : "A"}]]
  set source [$input getNet]
  set name "clock_delay_[incr ::clock_delays]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::CLOCK_DELAY_BUFFER] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  $input connect $net
  lassign [centre $head] x y
  place_beside $buffer $x $y
}
