source flow/common.tcl
read_db $RESULTS_DIR/3_1_gplace.odb
set block [ord::get_db_block]
set db [ord::get_db]
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]

# clock root and edge of a clock net, through clock gates, buffers and inverters
proc clock_source {net} {
  set start $net
  if {[info exists ::clock_cache($start)]} {
    return $::clock_cache($start)
  }
  set inverted 0
  set result {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set port {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne {}} {
      set result [list $port [expr {$inverted ? "fall" : "rise"}]]
      break
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      break
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
      set net [$clock_pin getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    if {[string match *inv* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[lindex $inputs 0] getNet]
  }
  set ::clock_cache($start) $result
  return $result
}

# scan flops by clock domain, by their scan data pin, since placement may
# have resized a twin
set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    error "[$inst getName] has no rising-edge clock pin"
  }
  set source [clock_source [$clock_pin getNet]]
  if {$source eq {}} {
    error "no clock port found for [$inst getName]"
  }
  dict lappend domains [join $source :] $inst
}
set main_domain "$SCAN_MAIN_CLOCK:rise"
if {![dict exists $domains $main_domain]} {
  error "no scan flops on $main_domain"
}
dict for {domain insts} $domains {
  puts "scan domain $domain: [llength $insts] flops"
}

# synchronizer instances named in the RTL
proc sync_instance_names {files modules} {
  set names {}
  foreach file $files {
    set handle [open $file]
    set text [read $handle]
    close $handle
    regsub -all {//[^\n]*} $text {} text
    regsub -all {/\*.*?\*/} $text {} text
    foreach module $modules {
      set start 0
      while {[regexp -indices -start $start "\\m$module\\M" $text match]} {
        set position [expr {[lindex $match 1] + 1}]
        set start $position
        set rest [string trimleft [string range $text $position end]]
        if {[string index $rest 0] eq "#"} {
          set rest [string trimleft [string range $rest 1 end]]
          set level 0
          for {set i 0} {$i < [string length $rest]} {incr i} {
            set char [string index $rest $i]
            if {$char eq "("} {
              incr level
            } elseif {$char eq ")"} {
              incr level -1
              if {$level == 0} {
                break
              }
            }
          }
          set rest [string trimleft [string range $rest [expr {$i + 1}] end]]
        }
        if {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s*(\[[^\]]*\]\s*)?\(} $rest -> name]} {
          lappend names $name
        }
      }
    }
  }
  return [lsort -unique $names]
}
set sync_names [sync_instance_names [glob -nocomplain $rtl_dir/*.sv $rtl_dir/*.v] $SCAN_SYNC_MODULES]
puts "synchronizer instances: $sync_names"

# The first stage of each synchronizer is the flop whose output feeds
# another flop of the same instance and whose input comes from outside it.
set first_stages {}
set sync_flops {}
if {[llength $sync_names] > 0} {
  set pattern "^(.*(?:^|\[./\])(?:[join $sync_names |]))\[./\]"
  set groups {}
  dict for {domain insts} $domains {
    foreach inst $insts {
      if {[regexp $pattern [$inst getName] -> prefix]} {
        dict lappend groups $prefix $inst
      }
    }
  }
  dict for {prefix members} $groups {
    foreach inst $members {
      dict set sync_flops $inst 1
    }
    set feeds {}
    set fed {}
    foreach inst $members {
      set q [$inst findITerm Q]
      if {$q eq "NULL" || [$q getNet] eq "NULL"} {
        continue
      }
      set nets [list [$q getNet]]
      while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set cell [$load getInst]
          if {[[$load getMTerm] getName] eq "D" && [lsearch -exact $members $cell] >= 0} {
            dict set feeds $inst 1
            dict set fed $cell 1
          } elseif {[is_buffer $cell] && [[$cell findITerm X] getNet] ne "NULL"} {
            lappend nets [[$cell findITerm X] getNet]
          }
        }
      }
    }
    foreach inst $members {
      if {[dict exists $feeds $inst] && ![dict exists $fed $inst]} {
        dict set first_stages $inst 1
      }
    }
  }
}
puts "synchronizer first stages: [dict size $first_stages]"

# Serpentine through a set of flops: the lower half runs east in columns,
# the upper half back west, so each chain starts and ends on the west side.
proc serpentine {insts column_width} {
  set items [lmap inst $insts {concat $inst [centre $inst]}]
  set items [lsort -integer -index 2 $items]
  set half [expr {[llength $items] / 2}]
  set order {}
  foreach part [list [lrange $items 0 [expr {$half - 1}]] [lrange $items $half end]] direction {east west} {
    set keyed {}
    foreach item $part {
      set column [expr {int([lindex $item 1] / $column_width)}]
      set rank [expr {$direction eq "east" ? $column : -$column}]
      set y [expr {$column % 2 ? -[lindex $item 2] : [lindex $item 2]}]
      lappend keyed [list [lindex $item 0] $rank $y]
    }
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# chains by location: main clock flops in bands from south to north, other
# domains as segments behind a lockup latch in the band of their centre
set column_width [dbu $SCAN_COLUMN_WIDTH]
set main [lmap inst [dict get $domains $main_domain] {list $inst [lindex [centre $inst] 1]}]
set main [lmap item [lsort -integer -index 1 $main] {lindex $item 0}]
set total 0
dict for {domain insts} $domains {
  incr total [llength $insts]
}
set length [expr {int(ceil($total / double($SCAN_CHAIN_COUNT)))}]
set band_length [expr {int(ceil([llength $main] / double($SCAN_CHAIN_COUNT)))}]
set hosted {}
dict for {domain insts} $domains {
  if {$domain eq $main_domain} {
    continue
  }
  set sum 0
  foreach inst $insts {
    incr sum [lindex [centre $inst] 1]
  }
  set y [expr {$sum / [llength $insts]}]
  set rank 0
  foreach inst $main {
    if {[lindex [centre $inst] 1] >= $y} {
      break
    }
    incr rank
  }
  dict lappend hosted [expr {min($rank / $band_length, $SCAN_CHAIN_COUNT - 1)}] $domain
}
set chains {}
set start 0
for {set chain 0} {$chain < $SCAN_CHAIN_COUNT} {incr chain} {
  set size $length
  if {[dict exists $hosted $chain]} {
    foreach domain [dict get $hosted $chain] {
      incr size -[llength [dict get $domains $domain]]
    }
  }
  set members [lrange $main $start [expr {$start + $size - 1}]]
  incr start $size
  set order [serpentine $members $column_width]
  if {[dict exists $hosted $chain]} {
    foreach domain [dict get $hosted $chain] {
      lappend order lockup {*}[serpentine [dict get $domains $domain] $column_width]
    }
  }
  lappend chains $order
}
if {$start < [llength $main]} {
  error "[expr {[llength $main] - $start}] flops left over after the chains"
}

# No chain ends on a synchronizer's flop. A first stage there fails the
# crossing rules, and a later one made the chain of the pclk flops end in
# the reset synchronizer on some placements and in the APB bridge on others.
set chains [lmap order $chains {
  set last [expr {[llength $order] - 1}]
  if {[dict exists $sync_flops [lindex $order $last]]} {
    for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
      set candidate [lindex $order $i]
      if {$candidate ne "lockup" && ![dict exists $sync_flops $candidate]} {
        break
      }
    }
    set order [concat [lreplace $order $i $i] [list $candidate]]
  }
  set order
}]

# stitch
proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}
set lockup_master [$db findMaster $SCAN_LOCKUP_CELL]
set listing [open $RESULTS_DIR/scan_chains.txt w]
puts $listing "chain position instance cell clock"
set lockups 0
for {set chain 0} {$chain < $SCAN_CHAIN_COUNT} {incr chain} {
  set order [lindex $chains $chain]
  set net [port_input_net "$SCAN_IN_PORT\[$chain\]"]
  set previous {}
  set position 0
  foreach item $order {
    if {$item eq "lockup"} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain\_$lockups"]
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_$chain\_$lockups\_q"]
      [$latch findITerm Q] connect $net
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      puts $listing "$chain - [$latch getName] $SCAN_LOCKUP_CELL [lindex [clock_source [[$previous findITerm CLK] getNet]] 0]"
      incr lockups
      continue
    }
    [$item findITerm SCD] connect $net
    set net [output_net $item]
    puts $listing "$chain $position [string map {\\ {}} [$item getName]] [[$item getMaster] getName] [lindex [clock_source [[$item findITerm CLK] getNet]] 0]"
    set previous $item
    incr position
  }
  # The tie that held the port low gives way to the chain, behind the port
  # buffer where synthesis put one.
  set out_port [$block findBTerm "$SCAN_OUT_PORT\[$chain\]"]
  set load {}
  set tied [$out_port getNet]
  set driver [driver_of $tied]
  while {$driver ne {} && [is_buffer [$driver getInst]]} {
    set load [[$driver getInst] findITerm A]
    set tied [$load getNet]
    set driver [driver_of $tied]
  }
  if {$load eq {}} {
    $out_port disconnect
    $out_port connect $net
  } else {
    $load disconnect
    $load connect $net
  }
  if {$driver ne {}} {
    remove_unused_tie [$driver getInst]
  }
}
close $listing
global_connect

puts "scan chains: $SCAN_CHAIN_COUNT of up to $length flops, $lockups lockup latches"
write_db $RESULTS_DIR/3_2_scan.odb
