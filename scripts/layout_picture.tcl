set setup_dir [expr {[info exists ::env(SETUP_DIR)] ? $::env(SETUP_DIR) : "build/setup"}]
set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/zomba_srf"}]
set def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$results_dir/3_place.def"}]
source $setup_dir/platform.tcl

read_lef $TECH_LEF
read_lef $SC_LEF
read_lef $SRAM_LEF
read_def $def

# cells, macros and pins, with the supply rails and straps hidden
set options {}
foreach layer {met1 met4 met5} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {"Heat Maps/Placement Density" true}
save_image -width 480 {*}$options $results_dir/layout.png
