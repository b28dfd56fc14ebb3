# VIEW_CORNER is slow or fast for that corner's parasitics and timing model,
# or none for the abstract, netlist and constraints. Each corner runs in a
# session of its own, because with both corners loaded the fast model can
# take the slow clock-to-output delays, which would hide hold misses at the top.
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
if {$corner ni {slow fast none}} {
  error "VIEW_CORNER must be slow, fast or none, not '$corner'"
}

if {$corner eq "none"} {
  source flow/common.tcl
  set views_dir $RESULTS_DIR/views
  file mkdir $views_dir
  read_db $RESULTS_DIR/6_final.odb
  set ::clock_tree_built 1
  read_mode_constraints func
  set block [ord::get_db_block]

  # The abstract blocks every layer that the block uses over the whole
  # outline. The block uses met1 to met5 across its area, so the top cannot
  # route over it anyway, and drawn shape by shape the abstract was 27 MB,
  # nearly all of it well shapes.
  set lef_file $views_dir/$DESIGN_NAME.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # pins, obstructions and grid pins of the abstract
  set handle [open $lef_file]
  set section {}
  set pin {}
  set pin_shapes {}
  set obstruction_layers {}
  foreach line [split [read $handle] \n] {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        set width [lindex $words 1]
        set height [lindex $words 3]
      }
      PIN {
        set pin [lindex $words 1]
        set section pin
      }
      OBS {
        set section obstruction
      }
      LAYER {
        set layer [lindex $words 1]
        if {$section eq "obstruction" && $layer ni $obstruction_layers} {
          lappend obstruction_layers $layer
        }
      }
      RECT {
        if {$section eq "pin"} {
          dict lappend pin_shapes $pin [list $layer {*}[lrange $words 1 4]]
        }
      }
      END {
        if {[llength $words] == 1 && $section eq "obstruction"} {
          set section {}
        }
      }
    }
  }
  close $handle

  set faults {}
  set signal_pins 0
  set grid_pins 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $pin_shapes $name]} {
      lappend faults "pin $name is missing"
      continue
    }
    set shapes [dict get $pin_shapes $name]
    if {[$bterm getSigType] in {POWER GROUND}} {
      incr grid_pins
      if {[lsearch -index 0 $shapes $POWER_LAYER] < 0} {
        lappend faults "grid pin $name has no $POWER_LAYER shape"
      }
      continue
    }
    incr signal_pins
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$layer ni [list $IO_PLACER_H $IO_PLACER_V]} {
        lappend faults "pin $name is on $layer"
      }
      if {$x0 > 0 && $y0 > 0 && $x1 < $width && $y1 < $height} {
        lappend faults "pin $name stands off the edge at $x0 $y0"
      }
    }
  }
  foreach layer $SIGNAL_LAYERS {
    if {$layer ni $obstruction_layers} {
      lappend faults "no obstruction on $layer"
    }
  }
  puts "abstract: $width x $height um, $signal_pins signal pins, $grid_pins grid pins,\
    obstructions on [join $obstruction_layers {, }]"
  if {[llength $faults] > 0} {
    puts [join [lrange $faults 0 19] \n]
    error "abstract $lef_file has [llength $faults] faults"
  }

  # netlist and constraints
  write_verilog -remove_cells [concat $TAP_CELL $FILL_CELLS $DECAP_CELLS] $views_dir/$DESIGN_NAME.v
  write_sdc $views_dir/$DESIGN_NAME.sdc
  exit
}

set SETUP_DIR [expr {[info exists ::env(SETUP_DIR)] ? $::env(SETUP_DIR) : "build/setup"}]
set RESULTS_DIR [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/zomba_srf"}]
set SDC_DIR [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
source $SETUP_DIR/platform.tcl
source $SETUP_DIR/cells.tcl
source flow/settings.tcl
set views_dir $RESULTS_DIR/views
file mkdir $views_dir

# this corner's libraries, the RAMs' typical view in both
read_liberty [dict get [list slow $LIB_SLOW fast $LIB_FAST] $corner]
read_liberty $SRAM_LIB
read_db $RESULTS_DIR/6_final.odb

# parasitics of this corner
source tools/extract.tcl
set rules [dict get {slow max fast min} $corner]
define_process_corner -ext_model_index 0 X
extract_routed $PDK_DIR/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
set spef_file $views_dir/${DESIGN_NAME}_$corner.spef
write_spef $spef_file
read_spef $spef_file

# The model is written without the input driving cell, since its delay
# would go into every arc and be counted again by the driver at the top.
set sdc_file $views_dir/${DESIGN_NAME}_func_model_$corner.sdc
set handle [open $SDC_DIR/${DESIGN_NAME}_func.sdc]
set lines [split [read -nonewline $handle] \n]
close $handle
set handle [open $sdc_file w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $handle
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# timing model
write_timing_model -library_name ${DESIGN_NAME}_$corner $views_dir/${DESIGN_NAME}_$corner.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
