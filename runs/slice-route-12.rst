slice-route-12: the slice's stray trunk nets routed again
=========================================================

This run is ``make slice`` on commit 1916aad in a clone of its own, whose slice folder held
clean-3's slice databases up to global routing, so that the stages up to there were found up to
date (synthesis and the floorplan ran again and gave the same floorplan). It is the first run of
the slice's trunk stage with its later passes (trunk-probe-5). The stages ran with the committed
thread counts (4, and 6 for routing), on four to seven cores beside clean-3, so their times are
longer than in a whole run. The slice's sign-off was then run on its final database.

Trunk stage
-----------

The first pass routed the 127 trunk nets alone as before, in 12 min 51 s, and wrote a database
equal to clean-3's trunk database. The second found 13 nets with wire below M5 beyond pin access
and routed them again alone, with the other 114 fixed, in 9 min 19 s and without violation::

  trunk: 13 nets leave M5 beyond pin access and are routed again: clknet_1_0__leaf_gpu_clk ...
  trunk: 13 trunk nets routed alone, 114 kept, 43381 other nets set aside
  trunk: 0 violations left on 0 trunk nets

The third pass found no stray net. The detailed route round the fixed trunk went to 0 violations
in 62 minutes on six threads over four cores. The ECO kept all 127 trunk nets as fixed wire and
routed every other net again with no violation.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - clean-3 (slice of commit 70b4e20)
     - slice-route-12
   * - trunk below M5 beyond pin access
     - 17 segments, 5.8 um
     - 0
   * - setup WNS at sign-off
     - +30.3 ps
     - +26.6 ps
   * - hold WNS at sign-off
     - +6.2 ps
     - +5.9 ps
   * - cell area
     - 5,828.5 um²
     - 5,828.7 um²
   * - sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed

The trunk-layer script on the final database::

  clock_trunk_layers: 5795.8 um of trunk wire, 179.54 um of it pin access below M5, 1723 patches below M5
  FIGURE clock_trunk_below_M5_um 0.000
  clock_trunk_layers: PASS, no trunk wire below M5 beyond pin access

The sign-off's verdict lines are in ``excerpts/slice-route-12_signoff.txt`` and the picture of the
final database is ``pictures/tbin_slice_route12.png``.

Not run
-------

No top was built on this slice, so the skew, flat timing and top figures of a whole run are not
known for it. The slice's CI and floorplan targets, its hand-off views and the own checks other
than the trunk-layer script were not run on it. The route stages now run on 12 threads (commit
a5586a0), so a whole run will not rebuild this database exactly.
