Runs
====

One row per run that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% derates and 30 ps of setup uncertainty; hold at the
fast corner with 8 ps. Placement timing uses ideal clocks and estimated
parasitics. A dash marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - ``f24d3ed`` (two refit files older)
     - ``bvh_lane``
     - synthesis, 60,200 cells
     - -
     - -
     - -
     - -
     - -
     - 8,155 cells, 8,427 macros
     - ``synthesis-first.rst``
   * - 2
     - ``902d677``
     - ``flaxen_bvh``
     - synthesis, 266,500 cells
     - -
     - -
     - -
     - -
     - -
     - 28,996 cells, 2,897 macros
     - ``synthesis-first.rst``
   * - 3
     - ``f24d3ed`` (two refit files older)
     - ``bvh_lane``
     - detailed placement, 60,607 cells
     - 0 (+41.5)
     - 0
     - -0.3
     - -
     - -
     - 158.1 x 202.0 die, 54.9% used
     - ``lane-placement.rst``
   * - 4
     - ``902d677``
     - both
     - testbench, 12 runs
     - -
     - -
     - -
     - -
     - -
     - 6,926 build cycles, 465 conflict
     - ``../doc/verification.rst``
   * - 5
     - ``902d677``
     - both
     - mutants, Yosys-read design failed
     - -
     - -
     - -
     - -
     - -
     - -
     - ``yosys-part-select.rst``
   * - 6
     - ``d2044bb``
     - both
     - mutants
     - -
     - -
     - -
     - -
     - -
     - lane 23/30, top 25/30
     - ``mutants-first.rst``
   * - 7
     - ``d2044bb``
     - both
     - mutants, better tests
     - -
     - -
     - -
     - -
     - -
     - lane 24/30, top 26/30
     - ``mutants-first.rst``
   * - 8
     - ``902d677`` (packer before ``d2044bb``)
     - ``flaxen_bvh``
     - detailed placement, 287,915 cells
     - -1,464.7
     - -3,715,918
     - -0.2
     - -
     - -
     - 461.5 x 413.9 die
     - ``top-placement.rst``
   * - 9
     - ``f24d3ed``
     - ``bvh_lane``
     - detailed placement, 60,923 cells
     - 0 (+62.1)
     - 0
     - -0.4
     - -
     - -
     - 158.1 x 202.0 die, 55.0% used
     - ``lane-placement.rst``
   * - 10
     - ``fa11c50``
     - ``flaxen_bvh``
     - detailed placement, 156,966 cells
     - -1,063.4
     - -4,199,394
     - 0
     - -
     - -
     - 408.5 x 413.9 die, spine 92.3 um
     - ``top-placement.rst``
   * - 11
     - ``f24d3ed``
     - ``bvh_lane``
     - clock tree, three ways of hanging the SRAMs
     - 0
     - 0
     - 0 (estimated), 9,144 hold buffers
     - -
     - -
     - 71,111 cells, 57.9% used
     - ``lane-route.rst``
   * - 12
     - ``f24d3ed``
     - ``bvh_lane``
     - detailed route, timing ECO, fill, GDS, views
     - -1.5
     - -2.2
     - 0
     - 0
     - 0 (router)
     - 72,709 cells, 58.4% used
     - ``lane-route.rst``
   * - 13
     - ``f5e7ed6`` and the lane's own bench
     - both
     - coverage and mutants
     - -
     - -
     - -
     - -
     - -
     - lane 26/30, 99.8% lines; top 26/30, 99.3% lines
     - ``../doc/verification.rst``
   * - 14
     - ``4a105a4``
     - ``flaxen_bvh``
     - synthesis of the pipelined packer, testbench, mutants
     - -16 (no wires)
     - -120
     - -
     - -
     - -
     - 150,855 cells; 6,934 build cycles, 465 conflict
     - ``packer-pipeline.rst``
   * - 15
     - ``fa11c50``
     - ``flaxen_bvh``
     - global route of three floorplans
     - -
     - -
     - -
     - 1,225 to 0
     - -
     - 427.3 x 413.9 die (try 3)
     - ``top-congestion.rst``
   * - 16
     - ``4a105a4``
     - ``flaxen_bvh``
     - detailed placement on placed lane abstracts
     - -307.2
     - -1,429,316
     - -0.1
     - 0 (run 15)
     - -
     - 435.9 x 413.9 die, 161,868 cells
     - ``top-placement.rst``
   * - 17
     - ``f24d3ed``
     - ``bvh_lane``
     - ``signoff run``: 23 passed, 5 failed
     - -1.5
     - -2.2
     - +5.3
     - -
     - 0 judged
     - IR 0.565%, slew misses at 44 pins, 54.9 mW
     - ``lane-signoff.rst``
   * - 18
     - ``f24d3ed``
     - ``bvh_lane``
     - ``signoff run --record``: SIGNOFF OPEN, 24 passed
     - -1.5
     - -2.2
     - +5.3
     - -
     - 0 judged
     - open: IR, slew, setup
     - ``lane-signoff.rst``
   * - 19
     - ``9b77ab7``
     - ``flaxen_bvh``
     - detailed placement (scratch folder, 7 threads, on run 12's lane views)
     - -150.7
     - -522,400
     - -94.8 (before the tree)
     - -
     - -
     - 155,634 cells, 85.2% used
     - ``top-placement.rst``
   * - 20
     - ``9b77ab7`` (lane RTL as ``f24d3ed``)
     - ``bvh_lane``
     - rebuilt from synthesis to GDS and views, ``make lane THREADS=8``
     - 0.0
     - 0.0
     - 0.0
     - 0
     - -
     - 71,968 cells, 58.2% used, 15.7% SLVT
     - ``lane-route.rst``
   * - 21
     - ``e23b642`` (lane RTL as ``f24d3ed``)
     - ``bvh_lane``
     - ``signoff run -j 6 --record``: SIGNOFF PASS, 27 passed
     - +2.2
     - 0
     - +10.0
     - -
     - 0
     - IR 0.403% VDD, 0 slew misses, 54.9 mW
     - ``lane-signoff.rst``
   * - 22
     - ``f575a14``
     - ``flaxen_bvh``
     - detailed placement on run 20's lane views, ``make`` with 8 threads
     - -237.7
     - -918,795
     - -34.8 (before the tree)
     - -
     - -
     - 155,504 cells, 85.1% used, 6.2% SLVT
     - ``top-placement.rst``
   * - 23
     - ``fbb30ed``
     - ``bvh_packer``
     - synthesis of the packer alone without wires (scratch pre-screen, SS libraries, no derate or uncertainty)
     - -
     - -
     - -
     - -
     - -
     - worst arrival 922 ps before, about 737 ps after; 117,057 cells
     - ``top-placement.rst``
   * - 24
     - ``fbb30ed`` (lane RTL as ``f24d3ed``)
     - ``bvh_lane``
     - rebuilt from an empty build folder to GDS and views, ``make lane THREADS=8`` (62 minutes)
     - 0.0
     - 0.0
     - 0.0
     - 0
     - -
     - 71,968 cells, 58.2% used, 15.7% SLVT (as run 20)
     - ``lane-route.rst``
   * - 25
     - ``fbb30ed``
     - ``flaxen_bvh``
     - detailed placement on run 24's lane views, ``make`` with 8 threads
     - -101.9
     - -67,836
     - -35.5 (before the tree)
     - -
     - -
     - 155,460 cells, 84.8% used, 9.2% SLVT
     - ``top-placement.rst``
   * - 26
     - ``fbb30ed`` (lane RTL as ``f24d3ed``)
     - ``bvh_lane``
     - ``signoff run -j 4`` on run 24's lane (not recorded)
     - +2.2
     - 0
     - +10.0
     - -
     - 0
     - SIGNOFF PASS, 28 passed, 54.9 mW
     - ``lane-signoff.rst``
   * - 27
     - ``885a6da``
     - both
     - ``.ci/run`` on a clean clone with an empty HOME: 8 passed, 0 failed
     - -
     - -
     - -
     - -
     - -
     - top mutants 26 of 30, control 18 of 20; top lines 99.5%, branches 97.8%
     - ``../doc/verification.rst``
   * - 28
     - ``fbb30ed``, constraints ``fbb30ed`` and ``885a6da``
     - ``flaxen_bvh``
     - clock tree stage by ``make`` (8 threads), twice; setup repair stopped
     - -819.2, then -387.5 (before repair)
     - -
     - -
     - -
     - -
     - no database; 8,745 failing endpoints
     - ``top-clock.rst``
   * - 29
     - ``fbb30ed``, constraints ``885a6da``
     - ``flaxen_bvh``
     - clock tree without repair (scratch folder, 6 threads)
     - -497.2 (a constraint error), -354.1 at a gate enable
     - -
     - -
     - -
     - -
     - registers at 1,016.7 ps, 8,311 failing endpoints
     - ``top-clock.rst``
   * - 30
     - ``c2c077c``
     - both
     - ``.ci/run`` on a clean clone with an empty HOME, with a scratch clock tree run beside it: 7 passed, 1 failed
     - -
     - -
     - -
     - -
     - -
     - top mutants 25 of 30: mutant 27 (``pack_phase`` stuck at 1 in the fabric's write valid) stayed a survivor where run 27 set it aside
     - ``../doc/verification.rst``
   * - 31
     - ``0707206``
     - both
     - ``.ci/run`` on a clean clone with an empty HOME, nothing else running (29 minutes): 8 passed, 0 failed
     - -
     - -
     - -
     - -
     - -
     - top mutants 26 of 30 (13, 27 and 31 set aside), control 18 of 20
     - ``../doc/verification.rst``
   * - 32
     - ``9e7300e``
     - ``flaxen_bvh``
     - detailed placement on run 24's lane views, ``make`` with 8 threads
     - -72.0
     - -147,961
     - -34.8 (before the tree)
     - -
     - -
     - 154,708 cells, 84.7% used, 10.8% SLVT
     - ``top-placement.rst``
   * - 33
     - ``9e7300e``
     - ``flaxen_bvh``
     - clock tree by ``make`` with 8 threads, hold repair only (62 minutes)
     - -334.3
     - -825,718
     - -113.4 (-109.7 slow)
     - -
     - -
     - 179,392 cells, 86.0% used, 21,406 hold buffers
     - ``top-clock.rst``
   * - 34
     - ``9e7300e``
     - ``flaxen_bvh``
     - global route on run 33; hold repair stopped after 47 minutes
     - -
     - -
     - -133.1 (before repair)
     - 0
     - -
     - 2,195,551 um of wire, 44.8% of the resource
     - ``top-clock.rst``
   * - 35
     - ``4b09d25`` with the restructured expansion choice (scratch branch, dropped)
     - ``flaxen_bvh``
     - detailed placement on run 24's lane views, 8 threads, scratch folder
     - -109.4
     - -338,466
     - -35.3 (before the tree)
     - -
     - -
     - 159,502 cells, 84.6% used, 11.0% SLVT
     - ``top-placement.rst``
   * - 36
     - ``6add163`` (lane RTL as ``f24d3ed``)
     - ``bvh_lane``
     - ``make lane`` with 8 threads from the floorplan, after the flow settings moved into each level's settings (62 minutes)
     - +2.2 (as run 26)
     - 0
     - +10.0 (as run 26)
     - 0
     - -
     - 71,968 cells; the final database is byte for byte run 24's, so the views' stamps did not change
     - ``lane-route.rst``
   * - 37
     - ``9e7300e`` with the gate nesting removed (scratch branch)
     - ``flaxen_bvh``
     - detailed placement, then the clock stage without repair, 8 threads, scratch folders
     - -171.4 placed, -484.2 after the tree
     - -644,328 placed, -1,088,681 after the tree
     - -85.7 (after the tree, before repair)
     - -
     - -
     - 155,818 cells placed, 84.8% used, 8.3% SLVT; registers at 776.5 ps
     - ``top-clock.rst``
   * - 38
     - ``cedf1bd``
     - both
     - ``.ci/run`` on a clean clone with an empty HOME, nothing else running: 7 passed, 1 failed
     - -
     - -
     - -
     - -
     - -
     - top mutants 25 of 30: mutant 27 stays a survivor, its proof and scan-mode analysis stopped at their CPU limits
     - ``../doc/verification.rst``
   * - 39
     - ``cedf1bd`` with ``patience`` 8 and 16 (scratch clones)
     - ``flaxen_bvh``
     - ``signoff run --only lock,design,bench,coverage,mutants -j 4``, both at once
     - -
     - -
     - -
     - -
     - -
     - 25 of 30 in both; the proofs' CPU limits stay 20 s and 101 s
     - ``../doc/verification.rst``
   * - 40
     - ``760a99f``
     - both
     - ``.ci/run`` on a clean clone with an empty HOME, nothing else running (31 minutes): 8 passed, 0 failed
     - -
     - -
     - -
     - -
     - -
     - top mutants 25 of 30, open under its pending row; top lines 99.5%, branches 97.8%
     - ``../doc/verification.rst``
   * - 41
     - ``9e7300e`` (scratch stage on runs 32 and 37)
     - ``flaxen_bvh``
     - clock gates split into copies of at most 24 pins, tree and slew repair, no hold repair
     - -541.4 nested, -503.9 without nesting
     - -1,328,832 nested, -1,427,156 without nesting
     - -189.4 nested, -117.8 without nesting
     - -
     - -
     - 1,605 and 1,298 copies; not taken into the flow
     - ``top-clock.rst``
   * - 42
     - ``9e7300e`` (flow ``09e98c1``, sign-off configuration ``f05f5e7``)
     - ``flaxen_bvh``
     - routed to GDS on run 33's tree; ``signoff run`` in full; flat timing, scan shift, clock report, top check
     - -343.9 (sign-off, func SS)
     - -1,017,752
     - -105.8 SS, -93.2 FF (sign-off)
     - 0
     - 0 after detailed routing; sign-off DRC passes on 370 of 1,848 windows
     - 179,424 cells, 86.0% used, 9.3% SLVT, 1,835,897 um of wire
     - ``top-route.rst``
   * - 43
     - ``e056826`` (scratch clone)
     - ``bvh_lane``
     - ``make lane`` from the floorplan after the routed hold setting
     - as run 24
     - as run 24
     - as run 24
     - 0
     - 0
     - databases and views hash as before
     - ``lane-route.rst``
   * - 44
     - ``b50460d``
     - ``bvh_lane``
     - ``signoff run -j 4 --record`` on the routed lane of run 43
     - +2.2
     - 0
     - +10.0
     - -
     - 0
     - SIGNOFF FAIL, 26 passed; gatesim failed on the top's assertions before reset
     - ``lane-signoff.rst``
   * - 45
     - ``9e7300e`` (scratch)
     - ``flaxen_bvh``
     - run 32's placed database, repaired again in two more rounds
     - -50.8 after round 2, -48.4 after round 3
     - -46,423 after round 2, -22,233 after round 3
     - -
     - -
     - -
     - -
     - ``top-placement.rst``
   * - 47
     - ``1473a94``
     - ``bvh_lane``
     - ``signoff run -j 3 --record`` on the routed lane of run 43
     - +2.2
     - 0
     - +10.0
     - -
     - 0
     - SIGNOFF PASS, 27 passed, 54.9 mW; the top's levels check then passes
     - ``lane-signoff.rst``
   * - 46
     - ``1473a94``
     - ``flaxen_bvh``
     - placement, three repair rounds (synthesis 148,409 cells); then the clock tree and global routing, stopped before detailed routing
     - -73.3 placed; -602.2 after the tree, -593.2 after global routing
     - -151,095 placed; -789,320 after global routing
     - -35.7 placed; -122.1 after global routing
     - 0
     - -
     - 155,410 cells placed, 179,583 after global routing, 86.1% used, 9.6% SLVT
     - ``top-placement.rst``, ``top-clock.rst``
   * - 48
     - ``1473a94``
     - ``flaxen_bvh``
     - scratch: the clock stage of ``f72a1c9`` without its repair steps, on run 46's placed top
     - -622.5 after the tree
     - -759,368
     - -128.2
     - -
     - -
     - 158,586 cells; balance chain of 9 buffers, -2.6 ps left; 94 of 130 clock gates miss
     - ``top-clock.rst``
   * - 49
     - ``1473a94``
     - ``bvh_lane``
     - ``make lane`` from the clock stage (buffers named apart from their nets), then ``signoff run -j 4 --record``
     - +2.2
     - 0
     - +10.0
     - 0
     - 0
     - SIGNOFF PASS, 28 passed, goals included; 71,968 cells, die 31,921 um2; no unresolved SPEF pin in the ECO stage
     - ``lane-signoff.rst``
   * - 50
     - ``1473a94``
     - ``flaxen_bvh``
     - ``make top`` on commit ``30c5c7a``: placement, clock tree, global routing; detailed routing killed out of memory
     - -57.7 placed; -381.8 after the tree; -382.1 after global routing
     - -49,853 placed; -722,934 after global routing
     - -126.9 after global routing
     - 0
     - -
     - 155,691 cells placed, 181,726 after global routing, 11.3% SLVT placed
     - ``top-clock.rst``
   * - 51
     - working copy on ``1473a94``: no register behind two clock gates
     - ``flaxen_bvh``
     - scratch: placement with one repair round, the clock stage without its repair steps
     - -60.7 placed; -252.6 after the tree
     - -113,506 placed; -504,693 after the tree
     - -76.2 after the tree
     - -
     - -
     - 155,676 cells placed, 158,968 after the tree; 80 of 160 gates miss, registers at 696.6 ps
     - ``top-clock.rst``
   * - 52
     - ``1473a94`` (lane RTL unchanged since)
     - ``bvh_lane``
     - ``make lane`` from an empty build folder on commit ``69ee831``
     - 0.0 (flow); +2.2 by sign-off
     - 0
     - +10.0 by sign-off
     - 0
     - 0
     - 71,968 cells, the same summary as run 49; ``signoff run --record`` then ``--release``: SIGNOFF PASS, 29 passed
     - ``eco-parity.rst``
   * - 53
     - ``10b7434``: gate enables taken off their gates
     - ``flaxen_bvh``
     - ``make top`` on ``711d318`` to placement; the tree by hand on ``584b8d5`` in a scratch folder
     - -67.8 placed; -323.5 after the tree
     - -118,638 placed; -636,656 after the tree
     - -64.4 after the tree
     - -
     - -
     - 160,585 cells placed, 182,655 after the tree with 18,499 hold buffers (RSZ-0064); registers at 688.2 ps
     - ``top-clock.rst``
   * - 54
     - ``eco/parity.patch``
     - ``bvh_lane`` ECO
     - ``make eco`` on ``09746ce``, then sign-off of a first timing stage (9 threshold swaps)
     - -35.5 (flow) before the swaps; +11.0 (flow) after
     - -81 before the swaps
     - -2.7 by sign-off
     - 0
     - 26 open nets at the swapped cells
     - 412 cells added, 8 removed; goals pass (0.6% changed, none moved)
     - ``eco-parity.rst``
   * - 55
     - ``eco/parity.patch``
     - ``bvh_lane`` ECO
     - ``make eco`` on ``bbdd595``: swaps, 32 hold buffers, a full reroute after DRT-1231
     - -9.5 (flow)
     - -24.3
     - 0.0 (flow)
     - -
     - 7 router violations
     - not signed off
     - ``eco-parity.rst``
   * - 56
     - ``eco/parity.patch``
     - ``bvh_lane`` ECO
     - ``make eco`` on ``127170b``: swaps, 32 hold buffers a site apart, a full reroute after DRT-1231
     - 0.0 (flow)
     - 0
     - 0.0 (flow)
     - -
     - 11 router violations
     - not signed off
     - ``eco-parity.rst``
   * - 57
     - ``eco/parity.patch``
     - ``bvh_lane`` ECO
     - ``make eco`` on ``7d53b07``: 9 threshold swaps, 26 nets routed again; ``signoff run -j 5``
     - +10.9 by sign-off
     - 0
     - +10.3 by sign-off
     - 0
     - 0
     - SIGNOFF PASS, 29 passed, in a second run with ``--record``; 0.596% of cells changed, none moved
     - ``eco-parity.rst``
   * - 58
     - ``10b7434``
     - ``flaxen_bvh``
     - the clock stage of ``5f65cf2`` (chains stitched again by clock leaf) by hand on run 53's placement, scratch, 6 threads
     - -322.2 after the tree
     - -884,224 after the tree
     - 0.0 at SS and FF
     - -
     - -
     - 172,608 cells with 7,019 hold buffers (RSZ-0064, +2.1 ps at the worst endpoint)
     - ``top-clock.rst``
   * - 59
     - ``10b7434``
     - ``flaxen_bvh``
     - the clock stage of ``5e005fc`` (chain links over 10 um buffered) by hand on run 53's placement, scratch, 6 threads
     - -322.2 after the tree
     - -646,610 after the tree
     - 0.0 at SS and FF
     - -
     - -
     - 175,728 cells with 7,142 hold buffers (RSZ-0064)
     - ``top-clock.rst``
   * - 60
     - ``10b7434``
     - ``flaxen_bvh``
     - ``make`` of the top's clock stage on ``5f65cf2``: placement with the clock gates' lead; stopped in the third repair round to land
     - -79.0 after two of three rounds, with the gates' lead
     - -32,605 after two rounds
     - -
     - -
     - -
     - -
     - ``top-clock.rst``
   * - 61
     - ``10b7434``
     - ``flaxen_bvh``
     - ``make`` on ``0957e9c`` (placement, two repair rounds) and ``00fdb97`` (clock stage without setup repair, with ``make -o 3_place.odb``) to global route
     - -78.9 placed, -212.1 after the tree, -257.9 at global route
     - -191,684 placed, -761,988 after the tree, -967,285 at global route
     - 0.0 at SS and FF after the tree; -62.0 at SS and -36.4 at FF at global route
     - 0
     - -
     - 175,695 cells with 7,290 hold buffers
     - ``top-clock.rst``
   * - 62
     - ``10b7434``
     - ``flaxen_bvh``
     - scratch script on run 61's clock stage database: delay buffers ahead of the clock pins of 22 early gates, 4 threads
     - -212.5 before and -204.8 after, in the script's own timing
     - -929,839 before and -876,156 after
     - -
     - -
     - -
     - -
     - ``top-clock.rst``
   * - 63
     - ``10b7434``
     - ``flaxen_bvh``
     - scratch trials on run 61's placement (tree options, gate copies, zero-skew pass; 3 or 4 threads), then ``make -o 3_place.odb`` on ``11a83f8`` with 8 threads: clock stage, global route and detailed route (2 h 26 min)
     - -166.2 in the chosen scratch trial; -187.6 after the tree, -260.3 at global route, -259.9 routed (final stage's report)
     - -697,200 in the trial; -731,183 after the tree, -1,017,555 at global route, -1,353,604 routed
     - 0.0 at SS and FF after the tree; -0.8 at SS and -26.6 at FF at global route; -4.6 at SS and -22.2 at FF routed
     - 0
     - 5 shorts of port pins with supply nets on M6 at the west edge
     - 174,973 cells with 5,719 hold buffers after the tree, 175,086 routed
     - ``top-clock.rst``
   * - 64
     - ``e7be137`` (lane RTL unchanged)
     - ``bvh_lane``
     - ``make lane`` from an empty build folder on commit ``5ad3d36``, 8 threads (65 minutes of stages)
     - 0.0 (flow); sign-off passes
     - 0
     - 0.0 (flow)
     - 0
     - 0
     - 71,968 cells, the same summary as runs 49 and 52; ``signoff run`` without ``--record``: SIGNOFF PASS, 29 passed
     - ``ring-mend.rst``
   * - 64
     - ``e7be137``
     - ``flaxen_bvh``
     - ``make top`` on commit ``5ad3d36``, 8 threads: synthesis (152,263 cells), placement with two repair rounds, clock stage, global route, detailed route (1 h 45 min), final; then ``make flat-timing`` on commit ``9bb4295``
     - -85.3 placed, -228.8 after the tree, -273.5 at global route, -293.9 routed (final stage's report)
     - -37,940 placed, -463,574 after the tree, -799,694 at global route, -1,101,241 routed
     - 0.0 at SS and FF after the tree; -38.7 at SS and -68.9 at FF at global route; -62.0 at SS and -93.1 at FF routed
     - 0
     - 0 after the eighth pass
     - 175,450 cells with 7,876 hold buffers after the tree, 175,522 routed
     - ``ring-mend.rst``
   * - 64
     - ``e7be137``
     - ``flaxen_bvh``
     - ``signoff run signoff/flaxen_bvh.toml -j 6`` on run 64's final databases (commit ``efcf9e0``), after the lane's sign-off again on the same commit (SIGNOFF PASS, 29 passed)
     - -293.9 at SS, -5.8 at TT, met at FF (sign-off)
     - -1,107,000 at SS
     - -60.8 at SS, -81.1 at TT, -95.9 at FF in both modes
     - -
     - drc passes (378 of 1,890 windows)
     - SIGNOFF FAIL, 21 passed: gatesim 12 of 24 (lane RTL checks before reset, third random start), die area 180,955 um2 over 180,000; ir 2.977% and 2.893%, slew, clock slew and port skew open; routing and structure pass but for their old pending rows
     - ``ring-mend.rst``
   * - 65
     - ``e7be137``
     - ``flaxen_bvh``
     - clock stage of commit ``c31f6c4`` (routed clock wire estimate, SRAM targets at SS) and global route in a scratch build from run 64's placement, 8 threads; detailed routing stopped for memory
     - -211.3 after the tree (new estimate), -224.4 at global route
     - -532,623 after the tree, -596,119 at global route
     - 0.0 at SS and -31.2 at FF after the tree (RSZ-0064); -18.7 at SS and -32.1 at FF at global route
     - 0
     - -
     - 180,359 cells with 12,291 hold buffers after the tree, 180,442 at global route
     - ``ring-mend.rst``
   * - 66
     - ``251e023``
     - ``bvh_lane``
     - ``make lane`` on commit ``4ca0ec3``, 8 threads, to its views; ``signoff run signoff/bvh_lane.toml -j 4``: 26 passed, failed die area (32,049 um2 over 31,925), record and rtl; the top started on it and was stopped in placement
     - 0.0 (flow), +7.1 by sign-off
     - 0
     - 0.0 (flow), +11.6 by sign-off
     - 0
     - drc passes (68 of 336 windows)
     - 72,981 cells, lane 158.058 x 202.770 um
     - ``reset-watch.rst``
   * - 67
     - ``251e023``
     - ``bvh_lane``
     - ``make lane`` on commit ``da56b11`` (lane height capped at its die area), 8 threads, to its views; ``signoff run signoff/bvh_lane.toml -j 4`` on ``22497dc``: 27 passed, failed rtl (``tool:`` row) and record
     - 0.0 (flow), +6.0 by sign-off
     - 0
     - 0.0 (flow), +12.5 by sign-off
     - 0
     - drc passes (68 of 336 windows)
     - 73,094 cells, lane 158.058 x 201.960 um (31,921 um2)
     - ``reset-watch.rst``
   * - 67
     - ``eco/parity.patch`` on ``251e023``
     - ``bvh_lane`` ECO
     - ``make eco eco-views`` on ``22497dc``, 8 threads (both stages full-rerouted after DRT-1231); ``signoff run signoff/bvh_lane_eco.toml -j 3 --record`` on ``9bb4295``; ``make parity``: 36 of 36 on the netlist
     - 0.0 (flow), +6.4 by sign-off
     - 0
     - 0.0 (flow), +13.7 by sign-off
     - 0
     - 0 (timing stage's full route); drc passes
     - SIGNOFF PASS, 29 passed; 73,498 cells, 0.577% changed by sign-off
     - ``reset-watch.rst``
   * - 67
     - ``251e023``
     - ``flaxen_bvh``
     - ``make top`` on commit ``da56b11``, 8 threads: synthesis (152,593 cells), placement; resumed on ``9bb4295``: clock tree; global route stopped in extra iteration 51 of 100 after 125 minutes
     - -60.2 placed, -184.6 after the tree
     - -108,793 placed, -508,547 after the tree
     - -62.4 at FF placed, -4.7 at FF after the tree (8,131 hold buffers)
     - 7,567 before rip-up, not cleared
     - -
     - 158,440 cells placed, 175,647 after the tree; die 434.862 x 413.910 um (179,993 um2)
     - ``reset-watch.rst``
   * - 67 probes
     - ``251e023``
     - ``flaxen_bvh``
     - global-route probes on run 67's clock stage, 4 threads each (scratch scripts, then ``make grt-probe`` of ``f49dc96``): 0 iterations with the stage's settings, with M8 open at no capacity, with M8 and M9 open; 30 iterations with the stage's settings and with M8 open at no capacity
     - -
     - -
     - -
     - 7,567 before rip-up (6,998 with M8 at no capacity, 243 with M8 and M9 open); 672 after 30 iterations (732 with M8 at no capacity), in one spot on the fabric pins' escape at the south edge
     - -
     - M7 over the lanes has no free track for the global router while M7 is its top signal layer
     - ``reset-watch.rst``
   * - 68
     - ``251e023``
     - ``flaxen_bvh``
     - ``make top`` on commit ``473e1ed`` (the top's hold repair may use the kit's hold cells), 8 threads, from run 67's placement: clock stage (2,506 s), global route (9 extra iterations), detailed route (4,853 s), final
     - -185.1 after the tree, -241.8 at global route, -225.9 routed (final stage's report)
     - -500,618 after the tree, -588,845 at global route, -796,204 routed
     - -29.9 at FF after the tree (3,474 hold buffers, ``HB4xp67``; RSZ-0064); -107.6 at FF at global route; -33.0 at SS and -79.2 at FF routed
     - 6,034 before rip-up (``make grt-probe``), 0 after 9 iterations
     - 0 after the router's fifth pass
     - 171,615 cells after the tree, 171,736 routed
     - ``reset-watch.rst``
   * - 68 probes
     - ``251e023``
     - ``flaxen_bvh``
     - scratch reads and hold-repair trials, 4 threads each: on run 67's clock stage, cell area by bin, hold chains of the fabric inputs, and a repair with the hold cells freed (101 buffers at a 40 ps margin); on run 68's clock stage, ``make grt-probe`` and a repair with ``HB1xp67`` alone freed
     - -
     - -
     - -29.9 to -10.6 at FF in the ``HB1xp67`` trial (944 cells, RSZ-0064)
     - 6,034 before rip-up on run 68's clock stage, none along the south edge (run 67: 1,525 there)
     - -
     - run 67: 3,124 ``BUFx2`` hold buffers on 526 fabric inputs, rows 95 to 100% full at the south edge; the trial repair inserted ``HB4xp67`` only
     - ``reset-watch.rst``
   * - 68
     - ``251e023``
     - ``flaxen_bvh``
     - ``signoff run signoff/flaxen_bvh.toml`` on run 68's final databases (commit ``bf19183``) in three runs with their own ``--out``: all but drc and routing (``-j 6``), drc (``-j 4``), routing (``-j 1``, after a first run killed for memory); ``make flat-timing``, ``flat-timing-eco``, ``clock-report``, ``scan-shift-top``, ``eco-top``, ``views-top``
     - -225.9 at SS, met at TT and FF (sign-off); flat timing the same
     - -795,600 at SS
     - -33.0 at SS, -60.5 at TT, -76.5 at FF in both modes (sign-off); -84.8 at FF in flat timing
     - -
     - drc passes (370 of 1,848 windows), routing passes
     - SIGNOFF FAIL, 20 passed, on a stale die-area row (die 179,993.7 um2, within its limit; row removed); slack, electrical, clocks (clock slew 89.9 ps at TT), ir (3.274%), levels and record open; lvs, equiv, gatesim 24 of 24, crossings, placement, grid, power, port skew pass; scan shift through 21 chains passes
     - ``reset-watch.rst``
