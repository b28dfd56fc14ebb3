Release notes
=============

Release 1.0
-----------

Release 1.0 is commit 4999f5f. Its whole sign-off, ``make signoff`` from an empty build folder (sign-off-8, recorded in runs/), ends ``SIGNOFF OPEN zomba_srf (not signed off): 28 passed; open: electrical, goals``. The block is therefore not signed off. Setup (+0.145 ns at ss) and hold (+0.064 ns) are met in both modes with extracted parasitics and 5% OCV, as are the clock checks, DRC, LVS, antennas, routing, IR drop (0.29% and 0.27%, estimates), equivalence, the testbench on RTL and netlists, coverage and mutants.

The release holds the RTL at VERTEX_THREADS = 3, the testbench, the constraints of both modes, the flow from synthesis to GDS with the post-route ECO, the hand-off views that ``make views`` writes (described in the Integration notes) and the flow release for later blocks (Flow release).

Open items, each with its figure and cause, as ``signoff/pending`` lists them:

- the outline: 10.706 mm2 against under 7 mm2, a target missed by four attempts, because RAM rows that block met1 to met4 leave too few routing tracks in a 7 mm2 outline (Specification, Track budget); the floorplan check's outline rule fails with it;
- slew over 1.5 ns at three pins at ss (worst 2.557 ns), on nets in the north band that the ECO's last round routed with detours where the global route is 125% full, and whose drivers are at their largest size;
- the setup margin after global route (-2.453 ns against +0.481 ns), set by the vertex file's clock-gate enables (design review row ad);
- the correlation of estimated and extracted slack over the 1,000 worst endpoints (largest difference 2.767 ns against 0.288 ns), while the RC table itself is within 2% on every layer;
- the global route's 8,034 overflowing gcell edges, which detailed routing closes with no violation.

The figures of every RAM path rest on the RAMs' typical-only timing view and are estimates.
