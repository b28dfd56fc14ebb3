set session [expr {[info exists ::env(VIEW_SESSION)] ? $::env(VIEW_SESSION) : ""}]
if {$session ni {abstract func shift ss tt ff}} {
  error "VIEW_SESSION must be abstract, func, shift, ss, tt or ff, not '$session'"
}

# abstract and netlist
if {$session eq "abstract"} {
  source flow/common.tcl
  set views_dir $RESULTS_DIR/views
  file mkdir $views_dir
  read_db $RESULTS_DIR/6_final.odb
  set block [ord::get_db_block]
  set die [$block getDieArea]

  set lef_file $views_dir/$DESIGN_NAME.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # The cover obstruction of the abstract also covers the pins, which the
  # router at the top then cannot reach, and the keep-out, where the chip puts
  # its process monitor. Each covered layer is drawn again as the die less a
  # notch of one pitch round every pin on it, and every layer below the grid
  # also less the keep-out.
  set handle [open $lef_file]
  set text [read $handle]
  close $handle
  set start [string first "\n  OBS\n" $text]
  if {$start < 0} {
    error "$lef_file has no obstruction section"
  }
  set covered [regexp -all -inline -line {^\s*LAYER (\S+) ;} [string range $text $start end]]
  set covered [lmap {match layer} $covered {set layer}]

  set notches {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set pitch [$layer getPitch]
        set notch [odb::newSetFromRect [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - $pitch}] \
          [expr {[$box xMax] + $pitch}] [expr {[$box yMax] + $pitch}]]
        dict lappend notches [$layer getName] $notch
      }
    }
  }

  set obstructions "  OBS\n"
  foreach layer $covered {
    set cover [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    if {$layer ne $POWER_LAYER} {
      set cover [odb::subtractSet $cover [odb::newSetFromRect {*}[keepout_box]]]
    }
    if {[dict exists $notches $layer]} {
      set cover [odb::subtractSet $cover [odb::orSets [dict get $notches $layer]]]
    }
    append obstructions "    LAYER $layer ;\n"
    foreach rect [odb::getRectangles $cover] {
      append obstructions [format "     RECT  %.3f %.3f %.3f %.3f ;\n" \
        [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
    }
  }
  append obstructions "  END\nEND $DESIGN_NAME\nEND LIBRARY\n"
  set handle [open $lef_file w]
  puts -nonewline $handle "[string range $text 0 $start]$obstructions"
  close $handle

  # pins, obstructions and grid pins as written
  set handle [open $lef_file]
  set section {}
  set pin {}
  set pin_shapes {}
  set obstruction_shapes {}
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
      }
      RECT {
        if {$section eq "pin"} {
          dict lappend pin_shapes $pin [list $layer {*}[lrange $words 1 4]]
        } elseif {$section eq "obstruction"} {
          dict lappend obstruction_shapes $layer [lrange $words 1 4]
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
  set pin_sets {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $pin_shapes $name]} {
      lappend faults "pin $name is missing"
      continue
    }
    set shapes [dict get $pin_shapes $name]
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      dict lappend pin_sets $layer [odb::newSetFromRect [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      incr grid_pins
      set straps 0
      foreach wire [[$bterm getNet] getSWires] {
        foreach box [$wire getWires] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $POWER_LAYER} {
            incr straps
          }
        }
      }
      set west [llength [lsearch -all -exact -index 1 $shapes 0]]
      set east [llength [lsearch -all -exact -index 3 $shapes $width]]
      if {[lsearch -index 0 -not $shapes $POWER_LAYER] >= 0 || $west != $straps || $east != $straps} {
        lappend faults "grid pin $name has $west west and $east east $POWER_LAYER ends for $straps straps"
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
  set keepout [odb::newSetFromRect {*}[keepout_box]]
  foreach layer [concat $SIGNAL_LAYERS $POWER_LAYER] {
    if {![dict exists $obstruction_shapes $layer]} {
      lappend faults "no obstruction on $layer"
      continue
    }
    set cover [odb::orSets [lmap rect [dict get $obstruction_shapes $layer] {
      odb::newSetFromRect {*}[lmap value $rect {dbu $value}]
    }]]
    if {[dict exists $pin_sets $layer] && [llength [odb::getRectangles [odb::andSet $cover [odb::orSets [dict get $pin_sets $layer]]]]] > 0} {
      lappend faults "the obstruction on $layer covers pins"
    }
    if {$layer in $KEEPOUT_LAYERS && [llength [odb::getRectangles [odb::andSet $cover $keepout]]] > 0} {
      lappend faults "the obstruction on $layer reaches into the keep-out"
    }
  }
  puts "abstract: $width x $height um, $signal_pins signal pins, $grid_pins grid pins,\
    obstructions on [join [dict keys $obstruction_shapes] {, }]"
  if {[llength $faults] > 0} {
    puts [join [lrange $faults 0 19] \n]
    error "abstract $lef_file has [llength $faults] faults"
  }

  write_verilog -remove_cells [concat $TAP_CELL $FILL_CELLS $DECAP_CELLS] $views_dir/$DESIGN_NAME.v
  exit
}

# constraints of one mode, as every stage of the flow reads them
if {$session in {func shift}} {
  source flow/common.tcl
  read_db $RESULTS_DIR/6_final.odb
  set ::clock_tree_built 1
  read_mode_constraints $session
  write_sdc $RESULTS_DIR/views/${DESIGN_NAME}_$session.sdc
  exit
}

# One corner alone. With several corners loaded, the model of the fast
# corner takes the clock-to-output delays of the slow one, which would hide
# hold misses at the top.
set SETUP_DIR [expr {[info exists ::env(SETUP_DIR)] ? $::env(SETUP_DIR) : "build/setup"}]
set RESULTS_DIR [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/zomba_srf"}]
set SDC_DIR [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
source $SETUP_DIR/platform.tcl
source $SETUP_DIR/cells.tcl
source flow/settings.tcl
set views_dir $RESULTS_DIR/views
file mkdir $views_dir

# cells of this corner and the RAMs' typical view
read_liberty [dict get [list ss $LIB_SLOW tt $LIB_TYP ff $LIB_FAST] $session]
read_liberty $SRAM_LIB
read_db $RESULTS_DIR/6_final.odb

# parasitics from the kit's extraction rules of this corner
source tools/extract.tcl
extract_routed $views_dir/$DESIGN_NAME [list $session [dict get {ss max tt nom ff min} $session]]
set spef_file $views_dir/${DESIGN_NAME}_$session.spef
file delete $views_dir/${DESIGN_NAME}_$session.extract.log
read_spef $spef_file

# The model is written without the driving cell of the inputs. Its delay
# would go into every arc, on the clock port into every clock-to-output and
# check, and the real driver at the top would then be counted twice.
set model_dir $RESULTS_DIR/model
file mkdir $model_dir
set sdc_file $model_dir/${DESIGN_NAME}_func_$session.sdc
set handle [open $SDC_DIR/${DESIGN_NAME}_func.sdc]
set lines [split [read -nonewline $handle] \n]
close $handle
set handle [open $sdc_file w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $handle
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

write_timing_model -library_name ${DESIGN_NAME}_$session $views_dir/${DESIGN_NAME}_$session.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# clock arrival at the registers, midway between early and late, which the
# port budgets are measured from
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  puts [format "%s at %d registers: mean %.3f ns, %.3f to %.3f ns" [get_name $clock] [llength $arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
