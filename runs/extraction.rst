Flow extraction against sign-off's (extract-1)
==============================================

On release 1.2's layout the flow's final setup slack at ss was +0.449 ns and sign-off's +0.138 ns (sign-off-10). Extract-1 takes that layout again, as sign-off-13 rebuilt it from route-20, and times it in the final stage with two extractions: the place-and-route tool's own, which the flow used up to now, and OpenROAD's, which sign-off uses. OpenROAD's extraction is run by the ECO stage's procedure of commit 0524718. The flow side is the final stage's timing on the ECO database with both corners loaded, and its endpoint table is compared with sign-off-13's timing folder of the functional mode by ``scripts/signoff_agreement.py``.

Cause
-----

Both extractions read the same routed wires and the same rules of the kit (``rules.openrcx.sky130A.max.calibre`` and ``min``), and still disagree net by net. The tool's extractor puts a median 17% more capacitance on short nets than OpenROAD's, and its figures for the clock trunks range from 11% under OpenROAD's to 50% over them. Where the trunks and long nets of a path come out light in the flow, its launch clock is early and its data fast, and the worst path, a texture request bit into the enable of a spare clock gate of the texture edge unit, read 0.310 ns kinder in the flow than at sign-off. Every input, option and setting that could differ between the two runs was changed one at a time. Apart from via resistance, which the flow already takes from its technology LEF, only the extractor itself moved the figures:

.. list-table::
   :header-rows: 1

   * - run compared
     - against
     - C median (p5, p95)
     - R median (p5, p95)
   * - the tool's extraction, run again on the ECO database
     - the flow's own SPEF
     - 1.000 (1.000, 1.000)
     - 1.000 (1.000, 1.000)
   * - OpenROAD on the final DEF, with sign-off's via resistances
     - sign-off's SPEF
     - 1.000 (1.000, 1.000)
     - 1.000 (1.000, 1.000)
   * - the tool on the ECO database, without fill
     - the tool on the final layout
     - 1.000 (0.993, 1.000)
     - 1.000 (1.000, 1.000)
   * - OpenROAD on the ECO layout, without fill
     - OpenROAD on the final layout
     - 1.000 (1.000, 1.000)
     - 1.000 (1.000, 1.000)
   * - the tool reading the DEF instead of the database, and with the flow's cell LEF instead of the platform's (two runs)
     - the tool on the database
     - 1.000 (1.000, 1.000)
     - 1.000 (1.000, 1.000)
   * - the tool without connection faults accepted, at high effort, and on one thread (three runs)
     - the tool as in the flow
     - 1.000 (1.000, 1.000)
     - 1.000 (1.000, 1.000)
   * - OpenROAD on two threads
     - OpenROAD on one thread
     - 1.000 (1.000, 1.000)
     - 1.000 (1.000, 1.000)
   * - the tool with via resistance guessed from the cut sizes
     - the tool with sign-off's via resistances
     - 1.000 (1.000, 1.000)
     - 0.748 (0.524, 0.955)
   * - three older extraction engines of the tool, each alone
     - OpenROAD
     - 1.086 (0.933, 1.379)
     - 0.976 (0.956, 0.992)
   * - the tool with OpenROAD's command options, or with a fourth older engine
     - OpenROAD
     - 1.173 (0.960, 1.490)
     - 0.972 (0.949, 0.990)
   * - the tool as in the flow
     - OpenROAD
     - 1.174 (0.961, 1.490)
     - 0.973 (0.949, 0.990)

Each ratio is the first column's figure over the second's, over all 111,143 nets that both extractions load. Three older engines come closer on short nets, but leave the trunks as far off.

Fix
---

The ECO stage, the hand-off views and the correlation now write the routed database as DEF and extract it with OpenROAD, one process for each corner run side by side, and read the SPEFs back into the tool (``extract_routed`` of the tool procedures, ``flow/extract.tcl``). The final stage keeps reading the ECO stage's SPEFs, since fill changes no net. Both corners take 64 s on this layout, against about 16 s for each corner with the tool's extractor.

The final stage also writes ``reports/final_endpoints.tsv``, one line for each timed endpoint with its setup slack at the slow corner and its hold slack at the fast corner, from which ``scripts/signoff_agreement.py`` checks the flow against sign-off's timing folder.

Parasitics, sign-off's over the flow's, by class of net (in the tool's SPEF the inputs ``apb_addr[0]`` and ``apb_addr[1]`` have no load, so they are left out of the columns before the fix):

.. list-table::
   :header-rows: 1

   * - class
     - nets
     - C at ss, before: median (p5, p95)
     - R at ss, before: median
     - C at ff, before: median (p5, p95)
     - R at ff, before: median
     - after, both corners
   * - clock trunks
     - 1,526
     - 1.036 (0.667, 1.125)
     - 1.021
     - 1.053 (0.694, 1.170)
     - 1.014
     - 1.000 (1.000, 1.000)
   * - clock leaves
     - 4,399
     - 0.843 (0.731, 1.019)
     - 1.032
     - 0.868 (0.755, 1.045)
     - 1.025
     - 1.000 (1.000, 1.000)
   * - data nets over 1 mm
     - 407
     - 1.010 (0.960, 1.069)
     - 1.019
     - 1.034 (0.981, 1.102)
     - 1.017
     - 1.000 (1.000, 1.000)
   * - the rest
     - 104,811
     - 0.853 (0.669, 1.040)
     - 1.028
     - 0.871 (0.683, 1.063)
     - 1.020
     - 1.000 (1.000, 1.000)
   * - met1 (main layer, nets of 100 um and over)
     - 9,024
     - 0.951 (0.821, 1.050)
     - 1.023
     - 0.975 (0.848, 1.086)
     - 1.020
     - 1.000 (1.000, 1.000)
   * - met2
     - 5,263
     - 0.940 (0.844, 1.042)
     - 1.026
     - 0.956 (0.865, 1.070)
     - 1.022
     - 1.000 (1.000, 1.000)
   * - met3
     - 8,099
     - 1.014 (0.937, 1.129)
     - 1.023
     - 1.040 (0.958, 1.182)
     - 1.018
     - 1.000 (1.000, 1.000)
   * - met4
     - 4,268
     - 1.041 (0.976, 1.118)
     - 1.019
     - 1.046 (0.984, 1.144)
     - 1.015
     - 1.000 (1.000, 1.000)

After the fix every R and C ratio is 1.000 at the 5th, 50th and 95th percentile in both corners.

Timing
------

The agreement targets of this release are the worst setup slack at ss and the worst hold slack at ff within 0.03 ns of sign-off's, and each of the 1,000 worst setup endpoints by sign-off's slack within 1% of the period (0.096 ns). Differences are the flow's slack less sign-off's:

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - flow before
     - flow after
   * - worst setup, ss (ns)
     - +0.1382
     - +0.4486 (+0.3104)
     - +0.1374 (-0.0008)
   * - worst hold, ff (ns)
     - +0.0421
     - +0.0687 (+0.0266)
     - +0.0422 (+0.0001)
   * - 1,000 worst setup endpoints within 0.096 ns
     -
     - 825
     - 984
   * - largest difference (ns)
     -
     - -0.4433 (``tx_ret_ready``)
     - -0.4650 (``tx_req_tag[2]``)
   * - misses: output port, input port, register, RAM pin, clock gate
     -
     - 15, 5, 145, 0, 10
     - 16, 0, 0, 0, 0

The script's summary after the fix::

  worst setup, ss          +0.1374   +0.1382    -0.0008  0.030 within
  worst hold, ff           +0.0422   +0.0421    +0.0001  0.030 within
  1000 worst setup endpoints by sign-off slack (+1.2991 ns and below): 984 within 0.0961 ns (1% of 9.615 ns), largest difference -0.4650 ns at tx_req_tag[2]
  misses by class: output port 16, input port 0, register 0, RAM pin 0, clock-gate 0
  sign-off agreement: FAIL, 16 of the 1000 worst endpoints beyond 0.0961 ns

Output ports
------------

The 16 misses that are left are outputs of the texture request, the ROP data and the pixel ALU tag, and each is 0.462 to 0.465 ns pessimistic in the flow. Their parasitics agree, and the difference lies in the timers. Output budgets count from the register nearest the mean clock arrival (``-reference_pin``). Sign-off's timer takes that register's late clock arrival, 5.4646 ns at ss, with no reconvergence credit. The tool's timer takes the early arrival of its reference register, 4.9445 ns, and adds a credit of 0.0569 ns for the clock path that it shares with the launch register. The required times of the flow's path to ``tx_req_tag[2]`` (slack +0.5255 ns, sign-off +0.9905 ns) and of OpenROAD on sign-off's parasitics to ``tx_req_tag[0]``, which has the same budget::

  flow      14.5595 ^ u_vertex.u_vertex_regs.g_input_thread[0].g_input[7].g_group[13].bits[1]$_DFF_P_/CLK
            -0.2900   clock uncertainty
             0.0569   clock reconvergence pessimism
            -5.0000   output external delay
             9.3265   data required time
  sign-off  15.0796 ^ u_pixel.u_quad_header_queue.g_entry[81].entry_header[15]$_DFF_P_/CLK
            -0.2900   clock uncertainty
             0.0000   clock reconvergence pessimism
            -5.0000   output external delay
             9.7896   data required time

The two sessions also pick different registers as the reference, but their early arrivals in the flow are 4.9437 and 4.9445 ns, so the choice accounts for none of the difference. The late less the early arrival, less the credit, is 0.463 ns, which is the whole difference. The flow is therefore pessimistic on outputs and can repair paths that sign-off passes, but it misses none. The endpoint target stays missed until the flow times output budgets from the reference register's late arrival.

Not checked
-----------

Extract-1 did not run the whole flow. The ECO stage's repairs were not redone with the new parasitics, and the views and the correlation were not run on this layout. Release 1.4's layout has not been compared. Hold was compared at its worst endpoint only, and the typical corner and the shift mode not at all. Sign-off was not run again, and the figures are against sign-off-13's folder. Every slack that ends at or starts from a RAM pin is an estimate, since the RAMs have a typical timing view only.
