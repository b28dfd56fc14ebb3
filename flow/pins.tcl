set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
lassign [floorplan_regions] array_rows array_regions

proc bus {name high {low 0}} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc region_box {name} {
  foreach region $::array_regions {
    if {[lindex $region 0] eq $name} {
      return [lmap v [lindex $region 1] {um $v}]
    }
  }
  error "no region $name"
}

# Spreads the pins evenly over the stretch from..to of an edge, on free
# tracks of the edge's layer, at least pitch tracks apart. With a fractional
# step the pins fill the whole stretch, each on the track nearest its share.
proc place_edge_pins {edge pins from to {pitch 1} {fractional 0}} {
  if {[llength $pins] == 0} {
    return
  }
  if {$edge in {west east}} {
    set layer [$::tech findLayer $::IO_PLACER_H]
  } else {
    set layer [$::tech findLayer $::IO_PLACER_V]
  }
  set track_pitch [um [$layer getPitch]]
  set offset [um [$layer getOffset]]
  set first [expr {int(ceil(($from - $offset) / $track_pitch))}]
  set last [expr {int(floor(($to - $offset) / $track_pitch))}]
  set tracks [expr {$last - $first + 1}]
  set count [llength $pins]
  if {$count * $pitch > $tracks} {
    error "[llength $pins] pins need [expr {$count * $pitch}] tracks on the $edge edge from $from to $to, which has $tracks"
  }
  if {$fractional} {
    set step [expr {max($pitch, double($tracks - 1) / max(1, $count - 1))}]
    set start $first
  } else {
    set step [expr {max($pitch, $tracks / $count)}]
    set start [expr {$first + ($tracks - $step * ($count - 1) - 1) / 2}]
  }
  set width [um [$layer getWidth]]
  set length 1.0
  set index 0
  foreach pin $pins {
    set position [expr {$offset + ($start + round($index * $step)) * $track_pitch}]
    switch $edge {
      west  { set location [list [expr {$length / 2}] $position]; set size [list $length $width] }
      east  { set location [list [expr {$::die_x1 - $length / 2}] $position]; set size [list $length $width] }
      south { set location [list $position [expr {$length / 2}]]; set size [list $width $length] }
      north { set location [list $position [expr {$::die_y1 - $length / 2}]]; set size [list $width $length] }
    }
    place_pin -pin_name $pin -layer [$layer getName] -location $location -pin_size $size
    incr index
  }
}

# a stretch for count pins centred on a point, moved inside low..high
proc centred {centre count pitch layer low high} {
  set half [expr {$count * $pitch * [um [[$::tech findLayer $layer] getPitch]] / 2.0 + 1.0}]
  set from [expr {max($low, $centre - $half)}]
  set to [expr {min($high, $from + 2.0 * $half)}]
  return [list [expr {$to - 2.0 * $half}] $to]
}

set low_limit $PIN_CORNER_CLEARANCE
set east_limit [expr {$die_y1 - $KEEPOUT_SIZE - $PIN_KEEPOUT_CLEARANCE}]
set north_limit [expr {$die_x1 - $KEEPOUT_SIZE - $PIN_KEEPOUT_CLEARANCE}]

# east: each bank's operand quarter and result quarter at its channel mouths
proc bank_port1_pins {bank} {
  set base [expr {144 * $bank}]
  return [bus pa_op_data [expr {$base + $::PA_PORT1_BITS - 1}] $base]
}
proc bank_port0_pins {bank} {
  set base [expr {144 * $bank}]
  return [concat [bus pa_op_data [expr {$base + 143}] [expr {$base + $::PA_PORT1_BITS}]] \
    [bus pa_res_data [expr {48 * $bank + 47}] [expr {48 * $bank}]]]
}
set pa_control [concat pa_op_valid pa_op_first [bus pa_op_code 7] [bus pa_op_tag 10] \
  pa_res_valid pa_res_first [bus pa_res_tag 10]]
set mouth_pins [list \
  [bank_port0_pins 0] \
  [concat [bank_port1_pins 0] [bank_port1_pins 1]] \
  [concat [bank_port0_pins 1] $pa_control [bank_port0_pins 2]] \
  [concat [bank_port1_pins 2] [bank_port1_pins 3]] \
  [bank_port0_pins 3]]
for {set channel 0} {$channel < 5} {incr channel} {
  lassign [region_box channel_$channel] x0 y0 x1 y1
  set pins [lindex $mouth_pins $channel]
  lassign [centred [expr {($y0 + $y1) / 2}] [llength $pins] $PIN_BANK_PITCH_TRACKS $IO_PLACER_H \
    $low_limit $east_limit] from to
  place_edge_pins east $pins $from $to $PIN_BANK_PITCH_TRACKS
}

# west: quad input and export slices beside their bank's row
for {set bank 0} {$bank < 4} {incr bank} {
  lassign [lindex $array_rows $bank] x0 y0 x1 y1
  set pins [concat [bus rq_data [expr {96 * $bank + 95}] [expr {96 * $bank}]] \
    [bus rop_data [expr {64 * $bank + 63}] [expr {64 * $bank}]]]
  place_edge_pins west $pins [um $y0] [um $y1]
}
lassign [region_box pixel_control] x0 y0 x1 y1
place_edge_pins west [concat rq_valid rq_ready [bus rq_data 415 384] rop_valid rop_ready [bus rop_quad 31]] \
  $y0 $y1

# west: scan ports in the mouths of the four bank channels, clocks and test
# in the middle one
set scan_pins {}
for {set chain 0} {$chain < $SCAN_CHAIN_COUNT} {incr chain} {
  lappend scan_pins "$SCAN_IN_PORT\[$chain\]" "$SCAN_OUT_PORT\[$chain\]"
}
set per_mouth [expr {int(ceil([llength $scan_pins] / 8.0)) * 2}]
for {set channel 0} {$channel < 4} {incr channel} {
  lassign [region_box channel_$channel] x0 y0 x1 y1
  set pins [lrange $scan_pins [expr {$channel * $per_mouth}] [expr {($channel + 1) * $per_mouth - 1}]]
  if {$channel == 2} {
    set pins [concat [lrange $pins 0 [expr {[llength $pins] / 2 - 1}]] \
      clk rst_n test_mode $SCAN_ENABLE [lrange $pins [expr {[llength $pins] / 2}] end]]
  }
  place_edge_pins west $pins $y0 $y1
}

# west: APB beside the program RAM at the west end of the north band
lassign [region_box pixel_control] x0 y0 x1 y1
place_edge_pins west [concat pclk presetn apb_sel apb_enable apb_write apb_ready apb_slverr \
  [bus apb_addr 15] [bus apb_wdata 31] [bus apb_rdata 31]] $y1 [expr {$die_y1 - $low_limit}]

# north: fetch, vertex ALU and vertex output, between the program RAM and
# the keep-out. The vertex file is placed by bit, so each bit's fetch input,
# three operands, result and output stand side by side over its column,
# with the control pins of the three interfaces in the middle. They spread
# over the band's whole width, where the integer step had left the first
# 145 um and the last 145 um without pins (design review row y).
set north_pins {}
for {set bit 0} {$bit < 128} {incr bit} {
  if {$bit == 64} {
    lappend north_pins vf_valid vf_ready vf_last {*}[bus vf_reg 3] \
      va_op_valid {*}[bus va_op_code 7] {*}[bus va_op_tag 6] va_res_valid {*}[bus va_res_tag 6] \
      vo_valid vo_ready vo_last {*}[bus vo_reg 3]
  }
  lappend north_pins "vf_data\[$bit\]" "va_op_data\[$bit\]" "va_op_data\[[expr {128 + $bit}]\]" \
    "va_op_data\[[expr {256 + $bit}]\]" "va_res_data\[$bit\]" "vo_data\[$bit\]"
}
set band_boxes [lrange [lsearch -index 0 -inline $array_regions north_band] 1 end]
set north_low [expr {[um [tcl::mathfunc::min {*}[lmap box $band_boxes {lindex $box 0}]]] + $PIN_CORNER_CLEARANCE}]
place_edge_pins north $north_pins $north_low $north_limit 1 1

# south: texture slices, banks 1 and 3 at the west end, bank 0 and the
# control under the middle, bank 2 at the east end
proc texture_pins {bank} {
  return [concat [bus tx_req_coord [expr {72 * $bank + 71}] [expr {72 * $bank}]] \
    [bus tx_ret_data [expr {64 * $bank + 63}] [expr {64 * $bank}]]]
}
set tx_control [concat tx_req_valid tx_req_ready [bus tx_req_tag 10] [bus tx_req_sampler 3] \
  tx_ret_valid tx_ret_ready [bus tx_ret_tag 10]]
set slice [expr {136 * $PIN_BANK_PITCH_TRACKS * [um [[$tech findLayer $IO_PLACER_V] getPitch]] + 2.0}]
set middle [expr {$die_x1 / 2}]
place_edge_pins south [texture_pins 1] $low_limit [expr {$low_limit + $slice}] $PIN_BANK_PITCH_TRACKS
place_edge_pins south [texture_pins 3] [expr {$low_limit + $slice}] [expr {$low_limit + 2 * $slice}] $PIN_BANK_PITCH_TRACKS
place_edge_pins south $tx_control [expr {$middle - $slice / 2 - 40.0}] [expr {$middle - $slice / 2}] 1
place_edge_pins south [texture_pins 0] [expr {$middle - $slice / 2}] [expr {$middle + $slice / 2}] $PIN_BANK_PITCH_TRACKS
place_edge_pins south [texture_pins 2] [expr {$die_x1 - $low_limit - $slice}] [expr {$die_x1 - $low_limit}] $PIN_BANK_PITCH_TRACKS

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: [lrange $unplaced 0 20]"
}
