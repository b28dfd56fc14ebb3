add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $PDN_MET4_WIDTH -pitch $PDN_MET4_PITCH -offset $PDN_MET4_OFFSET
add_pdn_stripe -grid core_grid -layer met5 -width $PDN_MET5_WIDTH -pitch $PDN_MET5_PITCH -offset $PDN_MET5_OFFSET \
  -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# the rams' own met4 rings join the met5 straps over them
define_pdn_grid -name sram_grid -macro -cells $SRAM_MACRO -voltage_domains CORE \
  -halo [list $PDN_MACRO_HALO] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen -dont_add_pins

# The chip feeds the grid only at the ends of the met5 straps, so the block
# pins are short boxes at the west and east edges and not whole straps.
set met5 [[ord::get_db_tech] findLayer met5]
set pin_length [dbu $PDN_PIN_LENGTH]
set die [$block getDieArea]
set sources [open $RESULTS_DIR/power_sources.txt w]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $met5} {
        continue
      }
      set y0 [$sbox yMin]
      set y1 [$sbox yMax]
      foreach {edge x0 x1} [list west [$die xMin] [expr {[$die xMin] + $pin_length}] \
                                 east [expr {[$die xMax] - $pin_length}] [$die xMax]] {
        if {($edge eq "west" && [$sbox xMin] > [$die xMin]) || ($edge eq "east" && [$sbox xMax] < [$die xMax])} {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $met5 $x0 [$sbox yMin] $x1 [$sbox yMax]
        $bpin setPlacementStatus FIRM
        puts $sources "$net_name met5 [format %.3f [um [expr {($x0 + $x1) / 2}]]] [format %.3f [um [expr {($y0 + $y1) / 2}]]]"
      }
    }
  }
}
close $sources

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}
