# design
set DESIGN_NAME zomba_srf

# floorplan outline
set CORE_UTILIZATION 0.55
set CORE_ASPECT_RATIO 1.25
set DIE_AREA_LIMIT 7.0e6
set CORE_MARGIN_X 5.52
set CORE_MARGIN_Y 5.44

# The outline is fixed at RTL freeze by filling in both. While they are empty,
# the die follows the synthesized cell area.
set DIE_WIDTH {}
set DIE_HEIGHT {}

# ram array
set ARRAY_COLUMNS 3
set ARRAY_ROWS 5
set COLUMN_GAP 60.0
set STRIP_MIN_WIDTH 60.0
set MACRO_ROWS_HALO_X 2.76
set MACRO_ROWS_HALO_Y 2.72
set ROW_ORIENTATIONS {R0 MX R0 MX R0}

# Routing over the RAM edges worked with each top edge 0.8 um above a multiple
# of 6.9 um, so channel heights come in steps of 6.9 um.
set SRAM_Y_GRID 6.9
set SRAM_TOP_OFFSET 0.8

# Channels, south to north, and the north band. The middle channel, between
# the port 0 sides of banks 1 and 2, takes all the height that is left and
# holds the pixel control (quad table, sequencer, write-back queue and
# texture path), which the placer spread over five equal channels before.
set CHANNEL_LONG_WIRES {80 80 80 80 80}
set CHANNEL_SPARE_SHARES {0 0 1 0 0}
set CHANNEL_TRUNK_TRACKS 3
set CHANNEL_TRACKS_PER_UM 2.9
set BAND_MAX_DENSITY 0.66
set BAND_UNITS {u_vertex}

# keep-out for the process monitor
set KEEPOUT_SIZE 250.0
set KEEPOUT_LAYERS {met1 met2 met3 met4}

# pins
set IO_PLACER_H met3
set IO_PLACER_V met2
set PIN_CORNER_CLEARANCE 20.0
set PIN_KEEPOUT_CLEARANCE 10.0
set PIN_BANK_PITCH_TRACKS 2
set PA_PORT1_BITS 96

# power grid
set PDN_RAIL_WIDTH 0.48
set PDN_MET4_WIDTH 1.6
set PDN_MET4_PITCH 27.14
set PDN_MET4_OFFSET 13.57
set PDN_MET5_WIDTH 3.2
set PDN_MET5_PITCH 27.2
set PDN_MET5_OFFSET 13.6
set PDN_PIN_LENGTH 4.0
set PDN_MACRO_HALO 2.0
set TAP_DISTANCE 14

# scan
set SCAN_CHAIN_COUNT 24
set SCAN_ENABLE scan_en
set SCAN_IN_PORT scan_in
set SCAN_OUT_PORT scan_out
set SCAN_LOCKUP_CELL sky130_fd_sc_hd__dlxtn_1
set SCAN_SYNC_MODULES {srf_sync srf_reset_sync}
set SCAN_COLUMN_WIDTH 20.0
set SCAN_MAIN_CLOCK clk

# placement
set PLACE_DENSITY 0.62

# Timing-driven global placement sized and buffered the netlist while the
# cells still overlapped, and kept a third more cell area. Repair works on
# the legal places instead.
set GPL_TIMING_DRIVEN 0
set GPL_ROUTABILITY_DRIVEN 0
set MOUTH_BLOCKAGE_LENGTH 40.0
set GAP_MAX_DENSITY 25
set GATED_CLOCK_NET_WEIGHT 3
set CELL_PAD_CONB 1
set FANOUT_TREE_MIN_LOADS 500
set FANOUT_TREE_LEAF_LOADS 32
set FANOUT_TREE_LEAF_BUFFER sky130_fd_sc_hd__buf_4
set FANOUT_TREE_BRANCH_BUFFER sky130_fd_sc_hd__buf_8
set PLACE_SETUP_MARGIN 0.0

# clock tree
set CTS_ROOT_BUFFER sky130_fd_sc_hd__clkbuf_16
set CTS_MAX_SLEW 0.25
set CTS_SETUP_MARGIN 0.0
set CTS_HOLD_MARGIN 0.1

# routing
set SIGNAL_LAYERS {met1 met2 met3 met4}
set GRID_LAYERS {met1 met4 met5}
# met1 and met2 also reach the cell pins, so they keep more tracks back
set GRT_LAYER_ADJUSTMENTS {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set GRT_SETUP_MARGIN 0.0
set ANTENNA_RATIO_MARGIN 30
