set scan_twin [dict create {*}$SCAN_FLOPS]
set scan_enable_net [port_input_net $SCAN_ENABLE]

# The twin keeps the name and every connection of the flop, and its scan
# enable joins scan_en. Scan data stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twin $plain]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twin $plain]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$twin has no pin $pin of $plain"
    }
    $iterm connect $net
  }
  [$inst findITerm SCE] connect $scan_enable_net
  incr swapped
}
puts "scan swap: $swapped flops"

# Synthesis ties the test pin of the clock gates that it infers low, and
# those join scan_en here.
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $CLOCK_GATE} {
    continue
  }
  set test_pin [$inst findITerm SCE]
  set net [$test_pin getNet]
  if {$net eq $scan_enable_net} {
    continue
  }
  $test_pin disconnect
  $test_pin connect $scan_enable_net
  if {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver ne {}} {
      remove_unused_tie [$driver getInst]
    }
  }
  incr joined
}
puts "scan enable joined to $joined clock gates"
