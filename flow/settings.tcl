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
# The strips and column gaps give 866 um across the bank rows, and the
# vertical wires past them needed 479 um at 90% (route-12). The east strip is
# cut to its least width, so the pixel control region, which spans the
# constant row up to the constant RAMs, gains that width.
set EAST_STRIP_WIDTH $STRIP_MIN_WIDTH
set MACRO_ROWS_HALO_X 2.76
set MACRO_ROWS_HALO_Y 2.72
set ROW_ORIENTATIONS {R0 MX R0 MX R0}
set PROGRAM_ORIENTATION R0

# regions of the pixel control and the texture edge unit, sized from their
# own cells. Repair, clock buffers and scan grow a region's cells by about a
# quarter after the floorplan, and route-8's pixel control region, planned
# at 0.50, was placed at 0.55 to 0.70 and overflowed on its global route.
# At 0.447 its quad table still overflowed (route-12), so it takes the width
# that the east strip gives up and the height that the program RAM above it
# leaves under the core's top edge and the rows for the RAM's pins there.
set PIXEL_CONTROL_UNITS {u_pixel.u_quad_table u_pixel.u_pixel_seq u_pixel.u_write_arb u_pixel.u_operand_path
  u_pixel.u_tex_path u_pixel.u_quad_header_queue u_pixel.u_quad_in u_pixel.u_rop_out u_regs u_apb}
set PIXEL_CONTROL_MAX_DENSITY 0.41
# The top bank row's port 0 pins face the pixel control region, where its
# registers had no room: 53 of the 120 nets through the worst gcells at the
# region's foot were bank 3's on route-17. A strip at the region's foot
# belongs to bank 3.
set TOP_BANK_STRIP 27.6
# Rows above the program RAM hold the buffers of its port 1 outputs, whose
# pins face the core's north edge and allow 0.028 pF. With 6 um left there
# (route-11), 30 of them stayed over that limit at the ECO's end.
set PROGRAM_PIN_ROWS 30.0
set TEXTURE_EDGE_UNITS {u_pixel.u_tex_edge}
set TEXTURE_EDGE_MAX_DENSITY 0.6

# Routing over the RAM edges worked with each top edge 0.8 um above a multiple
# of 6.9 um, so channel heights come in steps of 6.9 um.
set SRAM_Y_GRID 6.9
set SRAM_TOP_OFFSET 0.8

# Channels, south to north, below each bank row and below the constant row,
# each from its worst count of horizontal wires in the global route of
# band-1 at 10.706 mm2 (make channel-demand) over 2.65 tracks per um, which
# is 90% of the horizontal tracks that the global route leaves with 0.45 of
# met1 kept back and 78% of those it leaves with 0.30 (below). On that route
# they ran at 59% to 79% of their tracks, and
# the height that they give up goes to the north band and the pixel control
# region. The spare height is shared evenly.
set CHANNEL_LONG_WIRES {494 394 663 322 309}
set CHANNEL_SPARE_SHARES {1 1 1 1 1}
set CHANNEL_TRUNK_TRACKS 3
set CHANNEL_TRACKS_PER_UM 2.65
# The band was planned at 0.50 over the core's width, which held 0.63 in its
# fence, and placed at 0.65 to 0.70 on route-8 and band-1, where its global
# route overflowed. It is now planned inside its fence. Planned at 0.517 and
# placed at 0.554, it overflows at 24 gcell edges on route-18. The
# constant commit's cells asked 711.1 um of a 710.0 um band at 0.52 with
# every channel at its minimum, so the band is planned at 0.525.
set BAND_MAX_DENSITY 0.525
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
set TEST_MODE_PORT test_mode
set SCAN_IN_PORT scan_in
set SCAN_OUT_PORT scan_out
set SCAN_LOCKUP_CELL sky130_fd_sc_hd__dlxtn_1
set SCAN_SYNC_MODULES {srf_sync srf_reset_sync}
set SCAN_COLUMN_WIDTH 20.0
set SCAN_MAIN_CLOCK clk

# placement. At a target density of 0.5 the placer packed the pixel control
# region's busiest logic at 0.55 to 0.65 and left its edges light; at 0.45
# and 0.40 the global route's overflow fell from 2,982 gcell edges to 2,490
# and 2,428 (band-4 to band-6). Inside the pixel control and band fences,
# which are fuller, the placer spreads the cells at their own density.
set PLACE_DENSITY 0.40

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
set FANOUT_TREE_LEAF_BUFFER sky130_fd_sc_hd__buf_8
set FANOUT_TREE_BRANCH_BUFFER sky130_fd_sc_hd__buf_8
# Repair aims at the stage margins of the Specification (12%, 8% and 5% of
# the period after placement, clock tree and global route).
set PLACE_SETUP_MARGIN 1.154

# clock tree
set CTS_ROOT_BUFFER sky130_fd_sc_hd__clkbuf_16
# The tree's limits at the slow corner: clock-pin slew from sign-off's
# 150 ps at the typical corner (see below), and skew under sign-off's
# 0.5 ns spread of port registers about the mean, less 0.05 ns for routing.
set CTS_MAX_SINK_SLEW 0.24
set CTS_MAX_SLEW 0.19
set CTS_MAX_SKEW 0.45
set CTS_SETUP_MARGIN 0.769
set CTS_HOLD_MARGIN 0.1
# Sign-off bounds clock-pin slew at 150 ps at the typical corner. On
# sign-off-6 the slow corner's clock-pin slew was 1.60 times the typical
# one, which makes 0.24 ns at the slow corner; the tree stage aims 0.04 ns
# under that on placement estimates, the ECO 0.02 ns under on extraction.
set CTS_CLOCK_PIN_SLEW 0.20
set ECO_CLOCK_PIN_SLEW 0.22
# The tree is balanced on estimates, and on the extracted routes of clock-4
# the pixel control's gated branches came out up to 0.58 ns early. The ECO
# delays a branch whose registers arrive more than 0.35 ns before the mean,
# which leaves 0.15 ns of sign-off's 0.5 ns spread for the difference between
# the flow's extraction and sign-off's.
set ECO_CLOCK_SPREAD 0.35
set CLOCK_DELAY_BUFFER sky130_fd_sc_hd__clkbuf_2
set CLOCK_PIN_SLEW_ROUNDS 4
# RAM clock buffer chains (flow/clock.tcl). The head buffer at a far tap
# drives up to 600 um of wire, the last buffer drives the RAM clock pin
# (0.007 pF), and the delay buffers between them (CLOCK_DELAY_BUFFER) drive
# only the next buffer beside them.
set RAM_CLOCK_HEAD_BUFFER sky130_fd_sc_hd__clkbuf_8
set RAM_CLOCK_BUFFER sky130_fd_sc_hd__clkbuf_4
set RAM_CLOCK_MAX_TAP_UM 600.0
set RAM_CLOCK_NEAR_UM 100.0
set RAM_CLOCK_MAX_EARLY 2.0
set RAM_CLOCK_TOLERANCE 0.1
# Delays at the slow corner, as the tree stage measured them: 0.23 to
# 0.47 ns for the buffer on the tap, which sees the tree's slew, 0.16 to
# 0.22 ns for each further buffer, and about 0.5 ns per mm for the head's
# wire.
set RAM_CLOCK_TAP_DELAY 0.4
set RAM_CLOCK_STAGE_DELAY 0.2
set RAM_CLOCK_WIRE_DELAY 0.5
# A chain loads its tap with its first input and wire. On route-18, chains
# on two nets that a clkbuf_1 and a clkbuf_2 drive made every register below
# them up to 0.29 ns later. Taps are therefore driven by a clock cell of
# size 4 or more, and each feeds one chain.
set RAM_CLOCK_MIN_TAP_DRIVE 4
set RAM_CLOCK_ROUNDS 8

# ECO on the routed database
set ECO_ROUNDS 8
# repeater for nets over a limit whose drivers are at their largest size
set ECO_REPEATER sky130_fd_sc_hd__buf_8
set ECO_REPEATER_REACH 20.0
# Sign-off times each corner alone, so its port budgets count from the
# register nearest the slow corner's mean clock arrival, where the flow, with
# both corners loaded, takes the register nearest both means. On the first
# run of the present clock tree that moved a port path by 0.105 ns, and
# sign-off's extraction of the final layout took another 0.030 ns from it,
# so setup is repaired to 0.15 ns. Slew and capacitance are repaired 20%
# under their limits, since the scan enable tree's longest nets came out up
# to 5% over at sign-off where the flow saw them under, and a net repaired in
# a round came out up to 10% over after its detailed route (clock-5).
set ECO_SETUP_MARGIN 0.15
set ECO_SLEW_MARGIN 20
# Wires over 1 mm get repeaters. The enables of the vertex file's clock gates
# ran 2.5 mm on route-6 and reached the gates with 1.46 ns of slew, which
# buffering by the setup repair alone did not mend (clock-7 and clock-8).
set ECO_MAX_WIRE_LENGTH 1000
set ECO_CAP_MARGIN 20
# Hold is repaired to 0.01 ns. At a picosecond under zero the flow left three
# scan paths at +0.001 ns that sign-off found 0.006 ns short at the fast
# corner (clock-4), and at 0.02 ns an earlier route took 6,557 buffers for
# 152 failing ends.
set ECO_HOLD_MARGIN 0.01
# Beside some cells these break npc.2 (a conb_1 in route-3, an and2_0 after
# a clkbuf_1 and after an and3b_1 in sign-off-7), so the ECO keeps them a
# site from their neighbours.
set NPC_PAD_MASTERS {sky130_fd_sc_hd__and2_0}

# routing
set SIGNAL_LAYERS {met1 met2 met3 met4}
# The detailed router lays clock trunks on met3 and met4 wherever their
# guides lie. Given the whole signal range, the global router put long
# trunks on met1 and met2, and the estimates on its routes, which price each
# layer by its own resistance, had registers clocked 0.57 ns later than
# extracted (route-18). The global router is held to the trunks' layers.
set CLOCK_MIN_ROUTING_LAYER met3
set GRID_LAYERS {met1 met4 met5}
# met1 and met2 also reach the cell pins, so they keep more tracks back.
# Over the pixel control region's read logic the detailed router lays as
# much horizontal wire as the global router allows with 0.45 kept back on
# met1, with no violation, and at 0.45 the global router leads the nets
# that cross that logic round it at several times their length.
set GRT_LAYER_ADJUSTMENTS {met1 0.30 met2 0.35 met3 0.1 met4 0.1}
# The global-route stage's margin is 0.481 ns (5% of the period). The steps
# after its repair (legalization, the incremental route of the nets that it
# changed and the antenna repair) took 0.169 ns of the repair's slack on
# route-29 and 0.063 ns on route-31, so the repair aims at the margin plus
# that larger loss.
set GRT_SETUP_MARGIN 0.65
set ANTENNA_RATIO_MARGIN 30
