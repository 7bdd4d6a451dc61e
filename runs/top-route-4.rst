top-route-4: wider central fence to detailed route, stopped at the fabric pins
==============================================================================

This run took the top from its floorplan with the central fence widened to 360 um of the spine,
placement at density 0.45, and the fabric's output valid flop fenced with the east stage (commit
f32b551), on the views of the signed-off slice-eco-2, through the clock tree, global route and
detailed route. The router ran uncapped on 8 threads.

- after the tree: setup WNS +41.3 ps, hold WNS +8.3 ps;
- global route: no overflow, setup WNS +63.5 ps and hold WNS +5.2 ps after repair;
- detailed route: 20,331 violations after iteration 0, then 4,848, 3,990, 815, 577, 473 and
  373 after iteration 7, and 106 after iteration 26 (top-route-3 stopped at 4,438 after
  iteration 2). From iteration 7 on, every violation lay within 7 um of the west or east die
  edge, 105 of the 106 on a fabric data net.

The cause is the pin placement. The pins are placed in the floorplan stage, before the power
grid exists, so the pin placer did not see the spine's full-width M6 straps (a VSS and VDD pair
every 5.4 um). It put fabric pins on M6 on top of or beside the straps: 118 fabric pins stood
closer than the 0.072 um spacing of wide M6, and the router cannot move a pin. The run was
stopped after iteration 26, since the last iterations took 2 to 3 minutes each without
progress (114 for five iterations, 106 to 183 after).

The fix (commit 0198c4a) leaves every M6 strap pair of the spine out of both side edges, with
two M6 pitches to spare, when the pins are placed. At the new floorplan no fabric pin stands
within 0.072 um of a strap (checked on the power-grid database of a floorplan-only run). The
next run, top-route-5, routes with it.

No final database came from this run, so it has no sign-off. The iteration reports are the
router's own ``route_drc.rpt-N.rpt`` files.

top-route-5, the same with the pins kept off the straps (commit 0198c4a), reached: setup WNS
+48.1 ps and hold WNS +8.0 ps after the tree, no overflow and setup +69.1 ps, hold +8.1 ps at
global route, and 19,066 router violations after iteration 0. Its detailed route was stopped
during iteration 1 to free the cores for the sign-off run when these results were committed, so
whether the fabric pins route clean is still open. Its global-route database stands for the next
run of the detailed-routing stage.
