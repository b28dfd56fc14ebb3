# design
set DESIGN_NAME zomba_srf

# floorplan outline
set CORE_UTILIZATION 0.55
set CORE_ASPECT_RATIO 1.25
set DIE_AREA_LIMIT 7.0e6
set CORE_MARGIN_X 5.52
set CORE_MARGIN_Y 5.44

# No outline under the area limit routes, so the outline is fixed from the
# wire demand of a global route (scripts/outline_from_demand.py, make
# channel-demand) as the smallest 1.25:1 rectangle whose channels stay under
# 90% of their tracks. With both empty the die follows the cell area at the
# utilization above.
set DIE_WIDTH 2926.63
set DIE_HEIGHT 3658.29

# RAM array: four bank rows of three, and above them the constant row with
# the two constant RAMs at its east end. The west end of the constant row is
# the pixel control region, close to square, and the program RAM stands above
# it at the west end of the north band, its port 0 facing the sequencer and
# its port 1 the vertex half.
set ARRAY_COLUMNS 3
set BANK_ROWS 4
set COLUMN_GAP 60.0
set STRIP_MIN_WIDTH 60.0
set MACRO_ROWS_HALO_X 2.76
set MACRO_ROWS_HALO_Y 2.72
set ROW_ORIENTATIONS {R0 MX R0 MX R0}
set PROGRAM_ORIENTATION R0

# regions of the pixel control and the texture edge unit, sized from their
# own cells
set PIXEL_CONTROL_UNITS {u_pixel.u_quad_table u_pixel.u_pixel_seq u_pixel.u_write_arb u_pixel.u_operand_path
  u_pixel.u_tex_path u_pixel.u_quad_header_queue u_pixel.u_quad_in u_pixel.u_rop_out u_regs u_apb}
set PIXEL_CONTROL_MAX_DENSITY 0.5
set TEXTURE_EDGE_UNITS {u_pixel.u_tex_edge}
set TEXTURE_EDGE_MAX_DENSITY 0.6

# Routing over the RAM edges worked with each top edge 0.8 um above a multiple
# of 6.9 um, so channel heights come in steps of 6.9 um.
set SRAM_Y_GRID 6.9
set SRAM_TOP_OFFSET 0.8

# Channels, south to north, below each bank row and below the constant row,
# each from its worst count of horizontal wires in the global route at 9.69
# mm2 over 90% of the 2.94 usable tracks per um. The spare height is shared
# evenly.
set CHANNEL_LONG_WIRES {542 410 725 330 436}
set CHANNEL_SPARE_SHARES {1 1 1 1 1}
set CHANNEL_TRUNK_TRACKS 3
set CHANNEL_TRACKS_PER_UM 2.65
set BAND_MAX_DENSITY 0.55
set BAND_MIN_HEIGHT 100.0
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
set PLACE_DENSITY 0.5

# Timing-driven global placement sized and buffered the netlist while the
# cells still overlapped, and kept a third more cell area. Repair works on
# the legal places instead.
set GPL_TIMING_DRIVEN 0
set GPL_ROUTABILITY_DRIVEN 0
set MOUTH_BLOCKAGE_LENGTH 40.0
set GAP_MAX_DENSITY 25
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
