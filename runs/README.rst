Runs
====

Each row is one run of the flow that decided something. Times are in picoseconds at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 3% setup uncertainty, with placement parasitics and an
ideal clock unless the stage says otherwise. Cell area is standard cells without fill. The record
of each run stands beside this table, and the pictures are in ``pictures``.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area (um2)
     - RTL
   * - slice-synth-1
     - tbin_slice
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,498 (43,879 cells)
     - 8032da4 (``OPEN_BUFFERS`` 4)
   * - slice-place-1
     - tbin_slice
     - placement
     - -153.8
     - -140,200
     - not run
     - not run
     - not run
     - not recorded
     - 8032da4 (``OPEN_BUFFERS`` 4)
   * - slice-place-2
     - tbin_slice
     - placement
     - +4.8
     - 0
     - not run
     - not run
     - not run
     - 5,858 at start
     - working tree of 19:18 (``OPEN_BUFFERS`` 4)
   * - slice-place-4
     - tbin_slice
     - clock tree, global route probe
     - -3.3 after tree, -65.8 at global route
     - -5.9 after tree
     - +5.2 after tree, -10.1 at global route
     - 0
     - not run
     - 4,685 at start
     - working tree of 20:38 (``OPEN_BUFFERS`` 2)
   * - slice-place-5
     - tbin_slice
     - placement
     - +9.8
     - 0
     - not run
     - not run
     - not run
     - 4,753 at start
     - 74ed854
   * - slice-place-6
     - tbin_slice
     - placement
     - -3.0
     - -6.5
     - not run
     - not run
     - not run
     - 5,495 at start (41,000 cells)
     - ab1413f
   * - top-place-5
     - tbin_top
     - placement
     - -71.1
     - -9,090
     - not run
     - not run
     - not run
     - not recorded
     - 616b028
   * - top-place-8
     - tbin_top
     - placement
     - -5.8
     - -9.5
     - not run
     - not run
     - not run
     - 22,800 cells
     - working tree of 20:54
   * - top-cts-2
     - tbin_top
     - clock tree, global route stopped
     - -30.1
     - -3,542
     - -7.7
     - 254,443 (one-iteration probe)
     - not run
     - 22,800 cells before the tree
     - working tree of 20:54
   * - top-place-9
     - tbin_top
     - placement
     - +1.4
     - 0
     - not run
     - not run
     - not run
     - 24,099 cells
     - ab1413f
   * - slice-route-5
     - tbin_slice
     - clock tree, global route, detailed route unfinished
     - +1.6 at global route
     - 0 at global route
     - +10.0 at global route
     - 0
     - 1,907 after the 3rd iteration
     - 8,674 after the tree
     - 74ed854
   * - top-groute-9
     - tbin_top
     - global route probe on top-place-9
     - n/a
     - n/a
     - n/a
     - 45,001 with M7 as top layer, 0 with M8 in range at full derating
     - not run
     - 24,099 cells
     - ab1413f
   * - slice-route-6
     - tbin_slice
     - routed, GDS and views; first whole sign-off run
     - -20.7 (sign-off, func SS)
     - -2,156 (sign-off)
     - met (sign-off, SS and FF)
     - 0
     - 0 router violations; DRC and LVS pass at sign-off
     - 41,000 cells at synthesis
     - ab1413f
   * - slice-eco-1
     - tbin_slice
     - ECO on the routed slice, GDS, views; whole sign-off run
     - +7.9 (sign-off)
     - 0
     - +1.3 (sign-off)
     - 0
     - 0 router violations; DRC and LVS pass; 1 slew pin over
     - 5,876.8 (40,995 cells at synthesis)
     - ab1413f
   * - top-route-1
     - tbin_top
     - clock tree, global route; detailed route unfinished
     - -52.1 at global route
     - not recorded
     - +8.9 at global route
     - 0
     - 21,754 after iteration 0, 5,362 after iteration 1
     - not recorded
     - 0272bac
   * - top-place-10
     - tbin_top
     - probe: wider central fence, density 0.45, heavier derating; stopped in global route
     - +2.0 after repair at global route
     - not recorded
     - -17.0 at global route
     - 124
     - not run
     - not recorded
     - 0272bac
   * - top-route-2
     - tbin_top
     - clock tree, global route; detailed route stopped after iteration 2
     - -43.7 at global route
     - -43.7 at global route
     - +9.2 at global route
     - 0
     - 4,438 after iteration 2
     - not recorded
     - 0272bac
   * - slice-eco-2
     - tbin_slice
     - ECO with slew buffering, GDS, views; whole sign-off run: SIGNOFF PASS
     - +8.4 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - 5,877.5 (40,995 cells at synthesis)
     - ab1413f
   * - top-place-11
     - tbin_top
     - probe: wider central fence and density 0.45 on the committed derating; global route
     - +10.3 after the tree
     - 0 after the tree
     - +8.9 after the tree
     - 0
     - not run
     - not recorded
     - 0272bac
   * - top-route-3
     - tbin_top
     - routed with 3 router iterations, final database, GDS; first sign-off run
     - -30.9 (sign-off, one port)
     - not recorded
     - -70.4 (sign-off, 1,026 endpoints)
     - 0
     - 4,438 router violations
     - not recorded
     - 0272bac
   * - slice-route-7
     - tbin_slice
     - routed again from the clock tree with the padding kept; finish
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0 router violations
     - not recorded
     - ab1413f
   * - top-route-4
     - tbin_top
     - wider central fence, slice-eco-2 views; detailed route stopped after iteration 26
     - +63.5 at global route
     - 0 at global route
     - +5.2 at global route
     - 0
     - 106 after iteration 26, all at the fabric pins
     - not recorded
     - 0272bac
   * - top-route-5
     - tbin_top
     - as top-route-4 with the fabric pins off the M6 straps; detailed route stopped in iteration 1
     - +69.1 at global route
     - 0 at global route
     - +8.1 at global route
     - 0
     - 19,066 after iteration 0
     - not recorded
     - 0272bac
   * - slice-route-8
     - tbin_slice
     - rebuilt from synthesis on a new machine; routed and finished
     - -3.0 at placement
     - -6.5 at placement
     - not recorded
     - 0
     - 0 router violations
     - not recorded
     - ab1413f
   * - slice-trunk-probe-1
     - tbin_slice
     - probe: global route of slice-route-8's tree with other M6 strap spacing and derating
     - n/a
     - n/a
     - n/a
     - 0
     - not run
     - n/a
     - ab1413f
   * - slice-eco-3
     - tbin_slice
     - ECO on the shared procedures; router stayed at 692 violations
     - +3.1 after repair
     - not recorded
     - +8.1 after repair
     - 0
     - 692 router violations
     - not recorded
     - ab1413f
   * - slice-eco-4
     - tbin_slice
     - ECO routing every net again, GDS, views; whole sign-off run: SIGNOFF PASS
     - +0.6 (sign-off)
     - 0
     - +5.8 (sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - 5,877.6 (40,995 cells at synthesis)
     - ab1413f
   * - top-route-6
     - tbin_top
     - routed with no violation, final database without ECO, GDS; first whole sign-off run
     - +17.7 (sign-off)
     - 0
     - -18.8 (sign-off, SS; -16.6 at FF)
     - 0
     - 0 router violations; DRC fails two rules
     - 4,507 (16,224 cells at synthesis)
     - 0272bac
   * - top-route-7
     - tbin_top
     - on the slice-eco-4 views with the whole outline obstructed; ECO routing every net again, GDS;
       whole sign-off run: SIGNOFF FAIL (macros row to remove, exceptions read mid-edit), open ir,
       drc, lvs, slack, electrical
     - -13.9 (sign-off)
     - -0.014 ns (sign-off)
     - -4.1 (sign-off, SS; -12.8 at FF)
     - 0
     - 0 router violations; DRC fails V7.M7.EN.1 only
     - 4,534 (sign-off)
     - 0272bac
   * - slice-route-9
     - tbin_slice
     - M6 straps spread over the pitch; routed, ECO; sign-off stopped on setup
     - -11.2 (sign-off, stopped)
     - -0.246 ns (sign-off)
     - not reached
     - 0
     - 0 router violations
     - not recorded
     - ab1413f
   * - slice-eco-5
     - tbin_slice
     - slice-route-9 with the ECO repairing setup with 15 ps to spare; whole sign-off run: SIGNOFF
       FAIL on setup alone
     - -15.3 (sign-off)
     - -0.074 ns (sign-off)
     - +5.0 (sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - 5,826.8 (sign-off)
     - ab1413f
   * - top-trunk-probe-1
     - tbin_top
     - probe: global route of top-route-7's tree with other M6 strap spacing, derating and options
     - n/a
     - n/a
     - n/a
     - 0
     - not run
     - n/a
     - 0272bac
   * - slice-eco-6
     - tbin_slice
     - slice-route-10 (setup repaired with 15 ps to spare at global route) and its ECO; whole
       sign-off run: SIGNOFF OPEN on setup alone
     - -4.4 (sign-off)
     - -0.029 ns (sign-off)
     - +5.3 (sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - 5,827.0 (sign-off)
     - ab1413f
   * - top-route-8
     - tbin_top
     - on the slice-eco-5 views with the grid, port-row, tap, trunk and fabric-order changes; ECO
       routing every net again, GDS; whole sign-off run (see its record)
     - setup met at every corner (sign-off)
     - 0
     - -5.1 (sign-off, SS; -8.4 at FF)
     - 0
     - 0 router violations
     - not recorded
     - 0272bac
   * - slice-eco-7
     - tbin_slice
     - slice-route-10 with slew buffers ahead of setup repair in the ECO; whole sign-off run: SIGNOFF
       OPEN on setup alone
     - -16.6 (sign-off)
     - -0.621 ns (sign-off)
     - +5.3 (sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - 5,827 (sign-off)
     - ab1413f
   * - slice-vt-1
     - tbin_slice
     - slice-eco-6's ECO database through the VT-swap stage (28 cells to SLVT); whole sign-off run:
       SIGNOFF PASS
     - +11.8 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - 5,827 (sign-off)
     - ab1413f
   * - top-route-9
     - tbin_top
     - rebuilt from the floorplan on the slice-eco-6 views, trunk in the spine; routed, ECO, GDS;
       whole sign-off of the routed database, and a limited one of the final database
     - setup met at every corner (sign-off, final)
     - 0
     - met at every corner (sign-off, final); -28.3 before the ECO
     - 0
     - 0 router violations
     - not recorded
     - 0272bac
   * - slice-rebuild-1
     - tbin_slice
     - ``make slice`` from synthesis in an empty build folder (flow of commit e85b196); whole
       sign-off run: SIGNOFF PASS; netlist and views identical to slice-vt-1's
     - +11.8 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - 5,827 (sign-off)
     - ab1413f
   * - top-route-10
     - tbin_top
     - rebuilt from the floorplan on the slice-vt-1 views with slew margins, clock-gate delays in
       the ECO and the VT stage; whole sign-off run: SIGNOFF PASS
     - +41.1 (sign-off)
     - 0
     - +3.2 (sign-off); -2.1 before the VT stage
     - 0
     - 0 router violations; DRC and LVS pass
     - 4,706.6 (sign-off)
     - 0272bac
   * - trunk-probe-2
     - both
     - probe: detailed routing of the clock trunk alone, with and without M2 to M4 (slice) or M2 to
       M5 (top) blocked outside the trunk pins' reach, on the global routes of slice-vt-1 and
       top-route-10
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 router violations in the slice with windows shaped like the rule, and at the top with
       square windows
     - n/a
     - 0272bac
   * - clean-1
     - both
     - ``make signoff`` on commit bd4eba3 in an empty build folder: both levels to GDS, SIGNOFF
       PASS at both; final databases identical to slice-vt-1 and top-route-10; own checks run
       beside it, trunk layers fail
     - +11.8 slice, +41.1 top (sign-off)
     - 0
     - +5.3 slice, +3.2 top (sign-off)
     - 0
     - 0 router violations; DRC and LVS pass at both levels
     - 5,827 slice, 4,706.6 top (sign-off)
     - 0272bac
   * - release-1
     - both
     - release run: ``make signoff`` on commit f0d83aa in an empty build folder, both levels to
       GDS, SIGNOFF PASS at both, own checks and hand-off inside the target; final databases
       identical to clean-1; trunk layers fail
     - +11.8 slice, +41.1 top (sign-off)
     - 0
     - +5.3 slice, +3.2 top (sign-off)
     - 0
     - 0 router violations; DRC and LVS pass at both levels
     - 5,827 slice, 4,706.6 top (sign-off)
     - 0272bac
   * - trunk-probe-3
     - both
     - probe: trunk routed alone with windows round its own pins, fixed, and the other nets routed
       round it (slice); own-window passes, windows kept apart, and the top's trunk alone with M5
       windows
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 router violations for the slice's trunk alone and the route round it; the other probes
       stopped with violations (top: 6 after 63 iterations)
     - n/a
     - 0272bac
   * - slice-route-10
     - tbin_slice
     - rebuilt from the global route with the trunk routed first (commit 01dcee5), ECO, VT, GDS,
       views; whole sign-off: SIGNOFF FAIL on slew; trunk 17 segments (5.8 um) below M5
     - +6.6 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - 5,822.1 (sign-off)
     - 0272bac
   * - slice-route-11
     - tbin_slice
     - slice-route-10's final database through the ECO again with its slew aim at 280 ps, VT, GDS,
       views; whole sign-off: every check passed, the pending row of slice-route-10 left over;
       trunk 17 segments (5.8 um) below M5
     - +30.3 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - 5,828.5 (sign-off)
     - 0272bac
   * - trunk-probe-4
     - tbin_top
     - probe from release-1's global route: the top's trunk routed alone with wider windows and
       ``fab_clk`` on M6, fixed, and every other net routed round it; the ECO's trunk handling on
       that route; 195 trunk segments (63.5 um) below M6
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 router violations for the trunk alone and for the route round it
     - n/a
     - 0272bac
   * - clean-2
     - both
     - ``make signoff`` on commit 74e59a5 from an empty build folder, the slice's trunk routed
       first; SIGNOFF PASS at the slice, SIGNOFF FAIL at the top on one slew pin; own checks pass
       except the trunk layers (slice 17 segments, 5.8 um; top 865, 359.2 um)
     - +30.3 slice, +50.2 top (sign-off)
     - 0
     - +6.2 slice, +1.5 top (sign-off)
     - 0
     - 0 router violations; DRC and LVS pass at both levels
     - 5,828.5 slice, 4,704.7 top (sign-off)
     - 0272bac
   * - clean-2-vt
     - tbin_top
     - clean-2's ECO database through the VT stage of commit 8349af1 (one slew driver to SLVT) and
       the final stage; whole sign-off: SIGNOFF PASS, worst slew 313.6 ps
     - +50.2 (sign-off)
     - 0
     - +1.5 (sign-off)
     - 0
     - DRC and LVS pass
     - 4,704.7 (sign-off)
     - 0272bac
   * - clean-3
     - both
     - ``make signoff`` on commit 70b4e20 from an empty build folder beside the locked limits, both
       trunks routed first; SIGNOFF PASS at both levels; own checks pass except the trunk layers
       (slice 17 segments, 5.8 um; top 219, 77.9 um)
     - +30.3 slice, +60.6 top (sign-off)
     - 0
     - +6.2 slice, +0.7 top (sign-off)
     - 0
     - 0 router violations; DRC and LVS pass at both levels
     - 5,828.5 slice, 4,708.8 top (sign-off)
     - 0272bac
   * - trunk-probe-5
     - both
     - probes: the trunk nets that leave the trunk layers routed again alone in later passes; slice
       17 segments to 0 on clean-2's trunk database; top 195 to 118 to 73 (26.8 um) below M6 on
       trunk-probe-4's; narrower M5 windows converged more slowly
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 router violations in every later pass
     - n/a
     - 0272bac
   * - slice-route-12
     - tbin_slice
     - ``make slice`` on commit 1916aad from clean-3's global route: trunk in three passes (13 nets
       again in the second), route, ECO, VT, views; whole sign-off: SIGNOFF PASS; trunk 0
       segments below M5
     - +26.6 (sign-off)
     - 0
     - +5.9 (sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - 5,828.7 (sign-off)
     - 0272bac
   * - clean-4
     - both
     - ``make signoff`` on commit 0957675 from an empty build folder beside the locked limits:
       reset arcs timed, ``scan_en`` free in ``shift``, SLVT share counted; slice SIGNOFF FAIL on
       one trunk short from the third trunk pass and on recorded figures; top SIGNOFF FAIL on
       ``levels`` and recorded figures only; flat ``shift`` leaves 79 ``pclk`` scan-enable pins
       untimed; trunk below the layers: slice 2 segments, top 96
     - +33.5 slice, +84.8 top (sign-off)
     - 0
     - +3.9 slice, +0.9 top (sign-off)
     - 0
     - slice: 1 short in sign-off's routing and LVS, router 0; top: 0, DRC and LVS pass
     - 5,831.0 slice, 4,691.9 top (sign-off)
     - 0272bac

   * - clean-5
     - both
     - ``make signoff`` started on commit ab9dcc6 in a clone whose build folder held clean-4's
       results (slice stages to global route up to date), signed off on f68f41b: the trunk
       overlap guard kept the slice's second pass, ``scan_en`` launched on ``pclk`` too; SIGNOFF
       PASS at both levels; every own check passes but the trunk layers (slice 7 segments, top
       101)
     - +31.4 slice, +85.8 top (sign-off)
     - 0
     - +5.9 slice, +5.3 top (sign-off)
     - 0
     - 0 router violations; DRC and LVS pass at both levels
     - 5,830.9 slice, 4,701.4 top (sign-off)
     - 0272bac

The slice RTL changed between its runs, so each row names the RTL it used. Rows that name a
working tree ran on RTL between two commits.

``signoff.csv`` holds the figures of the last recorded sign-off run of each level. It is written by
``signoff run signoff/NAME.toml --record`` (slice-eco-4 and the second run on top-route-6) and is
not edited by hand.
