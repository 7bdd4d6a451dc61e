slice-route-10: the slice with its clock trunk routed first
============================================================

This run rebuilt the slice from its global route with the trunk pre-route of trunk-probe-3 (commit
01dcee5): ``make slice`` in the working build folder, whose stages up to ``groute`` were those of
release-1 and stayed up to date. The stages ``trunk``, ``droute``, ``finish``, ``eco``, ``vt``,
``gds`` and the views ran again on six threads for routing and four otherwise. The top was not
rebuilt.

Cause and fix
-------------

In release-1 the slice's trunk had 176 segments (85.7 um) below M5 beyond pin access. Most lie
within a few microns of pins, where the detailed router leaves a clock net's guides for a shorter
path on M4 (trunk-probe-2). The flow now routes the 127 trunk nets alone under M2 to M4 blockages
that leave only windows round their pins, fixes their wire, and routes the other nets round it in a
session of its own. The ECO keeps the trunk fixed instead of routing it again.

Results
-------

The trunk stage took 12 minutes on six threads and left no router violation. The detailed route
of every other net round the fixed trunk also ended with none, but took 48 minutes against 34 in
release-1. The trunk came through it and through the ECO's route (43 minutes) unchanged: 127
trunk nets, 5,792.1 um of trunk wire, 17 segments (5.8 um) below M5 on ``6_route.odb``,
``6_eco_route.odb`` and the final ``6_eco.odb``. The ECO kept all 127 trunk nets as fixed wire and
routed the other 43,423 again.

::

  eco: 127 trunk nets kept as fixed wire
  eco: 43423 nets to route again
  clock_trunk_layers: 5792.1 um of trunk wire, 181.41 um of it pin access below M5, 1715 patches below M5
  FIGURE clock_trunk_below_M5_um 5.823
  clock_trunk_layers: FAIL, 17 trunk segments below M5 beyond pin access

The 17 segments are M4 jogs of 0.03 to 1.25 um on 13 nets, each through the window of a nearby pin
of another trunk net (the same segments as the trunk routed alone).

Sign-off of the final database (``runs/excerpts/slice-route-10_signoff.txt``) failed on slew alone::

  fail slew/func/SS: 17 pins over; worst u_manager/_26088_/A2 0.3327 ns (at most 0.32)
  fail slew/func/FF: 31 pins over; worst u_manager/_26088_/A2 0.3445 ns (at most 0.32)
  SIGNOFF FAIL tbin_slice (not signed off): 28 passed; failed: electrical

The 17 pins at SS are loads of one net, ``u_manager/net3803``, 83 pins driven by one BUFx10.
Repair had left it under its 300 ps aim on the parasitics of the first route, and it grew when the
ECO routed it again. In release-1 the same net had read over the aim, so the ECO had buffered its
far loads (``eco_slew_buf``) and the VT stage had later swapped its driver to SLVT. With the trunk
fixed, the first route's parasitics differ, the ECO's repair took another course, and its VT stage
swapped no cell to SLVT (28 in slice-vt-1).

.. list-table::
   :header-rows: 1

   * - figure
     - release-1 (slice-vt-1)
     - slice-route-10
   * - trunk segments below M5 beyond pin access
     - 176 (85.7 um)
     - 17 (5.8 um)
   * - setup slack, sign-off
     - +11.8 ps
     - +6.6 ps
   * - hold slack, sign-off
     - +5.3 ps
     - +6.1 ps
   * - slew, sign-off
     - pass
     - 17 pins over 320 ps at SS, worst 332.7 ps
   * - cell area
     - 5,827.0 um2
     - 5,822.1 um2
   * - power
     - 33.74 mW
     - 33.74 mW
   * - padding misses
     - 0
     - 0

Fix that followed
-----------------

The ECO's slew aim moves from 300 to 280 ps, leaving 40 ps for the growth of a net that is routed
again (run slice-route-11).

Not run
-------

The top was not rebuilt on this slice, so the skew and flat timing across the hierarchy, the
top's sign-off and the hand-off views were not run with it. The slice's CI checks and floorplan
targets read the placed database, which this run did not change.
