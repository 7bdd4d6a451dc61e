slice-route-11: the ECO's slew aim at 280 ps
=============================================

slice-route-10 routed the slice's trunk first and kept it through the ECO, but its sign-off failed
on slew: 17 pins at SS up to 332.7 ps, all loads of ``u_manager/net3803`` (83 pins), which the
ECO's repair had left under its 300 ps aim and which grew when the ECO routed it again. This run
lowers the ECO's aim to 280 ps (``flow/slice/eco.tcl``, committed as 120c0f4 after the run with
the content it ran) and runs the ECO, VT, GDS and view stages again on the same ``6_final.odb``.
Nothing before the ECO changed.

At 280 ps the ECO found 33 pins over its aim and buffered them, among them the loads of
``net3803``::

  eco: 33 pins over the slew limit
  eco: buffered u_manager/_24706_/B at 66.3 58.0 (4.0 um above or below its driver)
  eco: 127 trunk nets kept as fixed wire
  eco: 43479 nets to route again
  eco: the router left no violation

The route took 38 minutes on six threads. The VT stage then swapped 149 cells to SLVT (none in
slice-route-10), which moved setup from +6.6 to +30.3 ps. The SLVT share of the final database is
15.55% (``scripts/slice_slvt.tcl`` on ``6_eco.odb``), within the 25% limit.

Sign-off of the final database (``runs/excerpts/slice-route-11_signoff.txt``) passed every check.
It still reported ``electrical`` as failed, only because the pending row of slice-route-10 no
longer had anything under it::

  fail pending/*: nothing fails under the pending row tbin_slice:electrical: remove the row
  SIGNOFF FAIL tbin_slice (not signed off): 28 passed; failed: electrical

The row is removed with this record. Sign-off was not run again after that.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1 (slice-vt-1)
     - slice-route-10
     - slice-route-11
   * - trunk segments below M5 beyond pin access
     - 176 (85.7 um)
     - 17 (5.8 um)
     - 17 (5.8 um)
   * - setup slack, sign-off
     - +11.8 ps
     - +6.6 ps
     - +30.3 ps
   * - hold slack, sign-off
     - +5.3 ps
     - +6.1 ps
     - +6.2 ps
   * - slew, sign-off
     - pass
     - 17 pins over at SS, worst 332.7 ps
     - pass
   * - cell area
     - 5,827.0 um2
     - 5,822.1 um2
     - 5,828.5 um2
   * - power
     - 33.74 mW
     - 33.74 mW
     - 33.75 mW
   * - padding misses
     - 0
     - 0
     - 0

The routed slice is ``runs/pictures/tbin_slice_route11.png``. Its abstract is the same file as
release-1's (the LEF was compared byte for byte).

Not run
-------

The top was not rebuilt on this slice, so skew and flat timing across the hierarchy, the top's
sign-off and the hand-off views were not run with it. No full ``make signoff`` has run with the
trunk route in the slice's flow.
