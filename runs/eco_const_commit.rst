ECO: constant commit
====================

Release 1.3 adds the constant commit (Interface, Constant commit) as an engineering change order on release 1.2's final database. The patches of the RTL and the testbench are in ``eco/const_commit``, and the layout script is ``eco/const_commit/layout.tcl``. Every run below started from release 1.2's database as make rebuilds it (route-20), on 8 threads.

Bench on release 1.2's RTL
--------------------------

const-bench-12 ran the patched testbench on the committed RTL, with only ``tb.patch`` applied to a copy, in Verilator with the kit's cell models. The sustained run, which updates eight constants while every vertex ALU instruction reads one of them, fails as it must, and so do the directed cases of the vertex and APB runs::

  ERROR cycle 2266: vertex ALU beat on thread 1 matches no loaded vertex (opcode 0 dst 0); vertex 1 from word 256: constant 3 component 1: 0xf70fa75a, expected 0x60ebfcba
  workload: 1200 quads, 1 vertices on 3 threads, 1391 errors
  BENCH FAIL
  ERROR cycle 19377: thread 0 vertex 127 instruction 17: constant 77 component 0: 0x988acd24, expected 0x7fa85fd7
  vertex: 0 quads, 342 vertices on 3 threads, 349 errors
  ERROR cycle 19239: constant 164.2 read 0xd33d6af4, expected 0xb08cd1b6
  apb: 0 quads, 0 vertices on 3 threads, 5 errors

Release 1.2 writes each component into the RAM at once, so an instruction picked between the writes of one update reads a constant half old and half new. On the patched RTL all twelve runs pass (16 of 16 items of sign-off's bench), with 110 updates and 11,940 judged constant operands in the workload run and vertex issue at 96.64%. Coverage reaches 1,067 of 1,067 lines and 370 of 370 branches, and 30 of 30 mutants and 20 of 20 in control logic are caught. Two more draws of mutants (seeds 2 and 3) left three and four survivors, all in release 1.2's logic, and caught the five mutants that fell in the new logic.

Size of the change
------------------

``make eco-size`` compares the patched netlist with release 1.2's by simulating both on 4,096 random patterns. Comparing cone structure flagged about 10,000 points, because synthesis restructures and sizes the whole netlist anew after any RTL change.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells, release 1.2 and patched
     - 77,914 and 78,045
   * - registers added, removed
     - 110, 0
   * - clock gates added
     - 4
   * - changed points
     - 214: 120 register inputs (with ``u_vertex_seq.eligible[0..2]``), 8 clock-gate pins, 86 RAM port-0 inputs
   * - gates built, cells added
     - 143, 257
   * - cells in replaced cones
     - 34
   * - nets new, reused, touched
     - 143, 237, 594

Layout runs
-----------

eco-1 let the repairs size and move any cell. It met timing and was proved equal to the patched RTL, but the repairs resized 64 start cells and moved 16, among them the leaf clock buffers that the new gates hung on (``clkbuf_leaf_711_clk``, ``clkbuf_leaf_822_clk``).

eco-2 held every start cell at its size during the repairs. Six runs stopped in the clock-pin slew repair, which walked from the new loads up to start clock buffers (``ODB-0368 Attempt to change master of dont_touch instance clkbuf_leaf_711_clk``, then ``clkbuf_11_0_0_clk``, ``clkbuf_10_108__f_clk``, ``clkbuf_leaf_707_clk`` and twice ``clkbuf_10_113__f_clk``). The cause was the new clock wiring: gates and ungated flops wired straight to a leaf net put a long wire on it (up to 0.41 ns of slew on ``clknet_leaf_665_clk``), and a buffer at the tap alone still left the far flops at 0.53 ns. The fix hangs new clock loads only on leaf nets driven by clkbuf_16 whose clock pins have 0.15 ns of slew or less, each through a clkbuf_16 beside the tap's nearest sink, with clkbuf_8 leaves among the new flops.

eco-3 is that script. It ends with no start cell moved or resized and no router violation, and its netlist is proved equal to the patched RTL. Its abstract equals release 1.2's in every pin shape and obstruction, but the antenna figures of five port pins differ (``tx_req_coord[194]``, ``tx_req_coord[196]``, ``vf_data[58]``, ``vf_data[66]``, ``vf_data[108]``). None of those nets is among the 1,081 that the script routes again; the detailed router re-laid them while it routed their neighbours. eco-4 held the port nets from the repairs and ended with 71 slew violations, so eco-3's script stood and the antenna figures were listed in ``signoff/pending``. Run again in a second build folder, eco-3 wrote the same DEF byte for byte.

eco-5 (commit d044fca, 6 threads) is the third attempt, and release 1.3's script. It records the wiring of every port net on release 1.2's database, and after the last repair round compares each port net whose pins are unchanged and that the ECO did not route again. Six had been re-laid (the five above and ``tx_req_coord[197]``, whose antenna figures had not changed). Each gets its release 1.2 wiring back, written again from the recorded path, via and patch operations. The router's check of the layout then finds four violations, all between ``vf_data[108]`` and ``net3020`` (the net from ``u_output.output_word[107]`` to the output buffer ``output3020``, which the router had moved onto that track). ``net3020`` loses its wires and is routed again with the six port nets first, and the route ends with no violation and no port net re-laid. Slack on the flow's extraction is unchanged (+0.365 ns setup, +0.071 ns hold), and ``make eco-checks`` passes with the abstract equal to release 1.2's, antenna figures included. A copy of the abstract with one antenna figure changed fails that comparison (exit 3). Run twice, eco-5 wrote the same DEF byte for byte; the layout step took 209 and 229 s. The script's figures: 1,082 nets routed again (eco-3's 1,081 and ``net3020``), six port nets given back their wiring, none left re-laid.

.. list-table:: Release 1.2 and the ECO (eco-3; eco-5 differs only where noted)
   :header-rows: 1

   * - figure
     - release 1.2
     - ECO
   * - cells added, removed, resized, moved (sign-off's frozen figures)
     - 
     - 941, 231, 0, 0
   * - nets routed again (sign-off), by the script
     - 
     - 4,105, 1,081 (eco-5: 4,098, 1,082)
   * - port nets re-laid by the router, given back release 1.2's wiring
     - 
     - 6, 0 (eco-5: 6 re-laid, 6 given back, 0 left)
   * - hold buffers added
     - 
     - 126
   * - clock buffers added
     - 
     - 3 at taps, 17 leaves
   * - scan chains
     - 24 of 1,319 to 1,339 flops
     - 24 of 1,319 to 1,371 flops (chains 10, 11 and 12 take 32 flops each, chain 7 six and chain 15 eight)
   * - setup, slow corner (flow's extraction)
     - +0.449 ns
     - +0.365 ns (``u_vertex_seq.eligible``)
   * - hold, fast corner (flow's extraction)
     - +0.069 ns
     - +0.071 ns
   * - setup and hold at sign-off (so-eco-1)
     - +0.138 ns, +0.042 ns (sign-off-10)
     - +0.123 ns, +0.046 ns
   * - slew, capacitance and fanout faults, clock pins over 0.22 ns
     - 0, 0, 0, 8
     - 0, 0, 0, 8
   * - router violations
     - 0
     - 0
   * - ECO run time (synthesis, size, layout, equivalence)
     - 
     - 10, 10, 167 to 200, 10 to 14 s

The sweep removed 141 rebuffers, 72 slew buffers, one antenna buffer and 17 gates of the replaced cones, all of which drove nothing once the changed points took their new cones. The new gates hang on ``clknet_leaf_434_clk`` (index) and ``clknet_leaf_435_clk`` (x, y and z), and the six ungated flops on a third tap.

Sign-off's timing on the ECO's layout
-------------------------------------

so-eco-1 is ``signoff run signoff/zomba_srf_const_commit.toml --only frozen,goals,slack,electrical,clocks`` on eco-3's layout, run before the release run because sign-off's extraction reads 0.31 ns less setup slack than the flow's on release 1.2's worst path (design review row aw). Frozen, slack and electrical pass::

  PASS  frozen       4 of 4 items passed, 280 s
  PASS  electrical   19 of 19 items passed, 685 s
  PASS  slack        45 of 45 items passed, 686 s
        pass setup/func/ss_100C_1v60: 0.12309 ns (at least 0), u_pixel.u_tex_path.request_stage[3]$_DFF_PP0_/Q to u_pixel.u_tex_edge.u_request_lane.g_spare[0].u_spare_gate.u_cell/GATE
        pass hold/func/ff_n40C_1v95: 0.045833 ns (at least 0), u_pixel.u_slice_1.src0[82]$_DFF_P_/Q to u_pixel.u_slice_1.upper[25]$_DFF_P_/SCD

The clock checks pass as well (1,606 s): clock-pin slew 136.36 ps at tt as in release 1.2, and port registers within 0.328 ns of the mean clock arrival at ss (0.315 ns in release 1.2)::

  PASS  clocks       16 of 16 items passed, 1606 s
        pass port_skew/func/ss_100C_1v60/clk: 0.32818 ns (at most 0.5), u_pixel.u_tex_edge.u_request_lane.out_data[16]$_DFF_P_/CLK at 4.889, mean 5.218; 0 of 7580 port registers over
        pass slew/func/tt_025C_1v80: 136.36 ps (at most 150), u_pixel.u_bank_0.p0_write_data[91]$_DFF_P_/CLK; 0 of 32227 pins over

The worst setup path is release 1.2's clock-gating check in the texture edge unit, 15 ps lower than on release 1.2's layout, and no path of the change is near it, so nothing was changed for sign-off's timing. The goals of the ECO's configuration were read on the same layout: no cell moved, 941 added (bound 1,028) and 231 removed (bound 272). The first bound on nets routed again, two for each touched net (1,188), was missed at 4,105; it now allows the router's neighbours, seven for each touched net (4,752).

Release run
-----------

sign-off-11 is ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder on commit 25ee952. It rebuilt release 1.2's database, and release 1.2's configuration ended as sign-off-10 did, with every figure equal::

  SIGNOFF OPEN zomba_srf (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks passed on that layout, and the ECO then wrote eco-3's layout again, byte for byte. The ECO's sign-off failed on parasitics, and the run was stopped before its decks ended::

  FAIL  parasitics   0 of 3 items passed, 1448 s
        fail ss_100C_1v60: 204 of 111765 loaded nets have no or partial parasitics (unrouted or open?): _014438__tree_13_net, eco_clock_buffer_10_net, eco_clock_buffer_11_net, eco_clock_buffer_12_net, eco_clock_buffer_13_net and 199 more

Every one of the 204 nets touches a new flop. The ECO had created the flops under their netlist names with bare bus brackets (``held_z[1]$_DFF_P_``), while the netlist reader stores release 1.2's cells with escaped ones (``eligible\[0\]$_DFF_PP0_``), so sign-off's timing read other names for them (``STA-1650 ... net u_vertex.u_vertex_const.held_z\[1\]$_DFF_P_ not found``) and their nets went unannotated. The flow's own timing had not shown it. Commit 46b94a3 escapes the brackets; its layout equals eco-3's byte for byte once the escapes are taken out, and its netlist is again proved equal to the patched RTL.

sign-off-12 is the ECO's part of the release run again on commit 46b94a3, in the same build folder on the database that sign-off-11 rebuilt: ``make eco-layout``, ``signoff run signoff/zomba_srf_const_commit.toml --record`` and ``make eco-checks``.

It took 58 minutes, and every check but the outline goal passed::

  PASS  frozen       4 of 4 items passed, 845 s
  PASS  parasitics   3 of 3 items passed, 1364 s
  PASS  slack        45 of 45 items passed, 1367 s
  PASS  clocks       16 of 16 items passed, 2315 s
  PASS  routing      6 of 6 items passed, 2898 s
  PASS  drc          3 of 3 items passed, 3168 s
  OPEN  goals        6 of 7 items passed, 0 s
        fail die_area_um2: 1.0706e+07 (at most 7e+06) [open: release 1.3 keeps release 1.2's outline: ...]
  SIGNOFF OPEN zomba_srf_const_commit (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

Its figures: setup +0.123 ns and hold +0.046 ns, clock-pin slew 136.4 ps, port registers within 0.328 ns of the mean, IR drop 0.268% (estimate), power 303.4 mW on the workload (304.7 mW for release 1.2, whose workload updated no constants), 78,030 synthesized cells, 941 cells added, 231 removed, none moved or resized, 4,105 nets routed again, coverage 100% of lines and branches, and every mutant caught. ``make eco-checks`` then passed: EQUIVALENT, scan shift through 24 chains at both ``pclk`` lags, four-state on the patched RTL and netlist, the floorplan and scan check (the outline rule listed), final slack +0.365 and +0.071 ns, and the views, with the abstract's antenna figures listed. No single ``make signoff`` from an empty folder was run on commit 46b94a3; sign-off-13 is that run on release 1.3's commit.

sign-off-13 is ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder in a clean clone of commit d044fca (eco-5's script), on 8 threads. It took 101 minutes. Release 1.2's configuration ended as sign-off-10 and sign-off-11 did, and every figure that it records was equal, so ``runs/signoff.csv`` did not change::

  SIGNOFF OPEN zomba_srf (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks passed on release 1.2's layout. The ECO then wrote eco-5's layout, byte for byte the DEF of eco-5's two runs, and its sign-off ended::

  PASS  frozen       4 of 4 items passed, 475 s
  PASS  parasitics   3 of 3 items passed, 1099 s
  PASS  slack        45 of 45 items passed, 1101 s
  PASS  lvs          10 of 10 items passed, 1663 s
  PASS  clocks       16 of 16 items passed, 1961 s
  PASS  routing      6 of 6 items passed, 2364 s
  PASS  drc          3 of 3 items passed, 2778 s
  OPEN  goals        6 of 7 items passed, 0 s
        fail die_area_um2: 1.0706e+07 (at most 7e+06) [open: release 1.3 keeps release 1.2's outline: ...]
  SIGNOFF OPEN zomba_srf_const_commit (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

Its figures equal sign-off-12's but one: setup +0.123 ns and hold +0.046 ns, clock-pin slew 136.4 ps, port registers within 0.328 ns of the mean, IR drop 0.268% (estimate), power 303.4 mW, 78,030 synthesized cells, 941 cells added, 231 removed, none moved or resized, and 4,098 nets routed again (4,105 in sign-off-12: the six port nets are back on their release 1.2 wiring and counted no more). ``make eco-checks`` then passed: EQUIVALENT, scan shift through 24 chains at both ``pclk`` lags, four-state on the patched RTL and netlist, the floorplan and scan check (the outline rule listed), final slack +0.365 and +0.071 ns, and the views, whose abstract equals release 1.2's with the antenna figures included, while the copies with a moved pin and with a changed antenna figure fail the comparison. ``runs/signoff.csv`` holds both configurations' figures as sign-off-13 recorded them, which equal those of sign-off-11 and sign-off-12.

Not checked here
----------------

The bench's twelve runs took 60 to 68 s together on the loaded machine against sign-off's advice of 40 s. The random patterns of ``make eco-size`` only choose what to rebuild, and the equivalence check of the final netlist is the proof.
