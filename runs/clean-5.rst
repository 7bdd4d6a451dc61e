clean-5: make signoff with the trunk overlap guard and scan_en launched on pclk
=================================================================================

This run is ``make signoff HANDOFF_RUN=clean-5`` in a fresh clone of the repository beside the
locked limits, started at 21:42 UTC on commit ab9dcc6. The clone's build folder was a copy of
clean-4's, so a stage ran again only where the content of its inputs had changed. Both synthesis
stages ran again, because the checkout's path is part of their command line, and the slice's
floorplan ran again on the new netlist (whose source attributes name the path); it wrote the same
database, so the slice's power grid, scan, placement, clock tree and global route were taken from
clean-4 as up to date. Every later stage of both levels ran: the trunk stages changed with
f014bfd, the VT stages with fea6107, and the top's stages with the new slice views and the scan
constraints of 603ca44. At 22:03, before either sign-off, the clone moved to commit f68f41b, which
changes only ``runs/signoff.csv`` (the top's figures renewed with ``signoff run --record`` on
clean-4's top) and ``signoff/pending`` (the rows that this run decides removed). Sign-off's lock
check applied at both levels and passed.

Slice
-----

The trunk stage took 24 minutes on twelve threads. Its first pass routed the 127 trunk nets alone,
the second found 13 nets below M5 beyond pin access and routed 8 again, and the third found 5 and
routed 4 again. The overlap guard then found the third pass's metal on the kept net, as in
clean-4::

    trunk: metal of clknet_0_u_command\/entry_clock\[4\] and clknet_0_u_command\/entry_clock\[6\] on M4 at 34.629 6.864 um
    trunk: pass 3 left violations, so the database of the pass before stands

so the second pass's database went on to the detailed route (29 minutes, 13,849, 1,662, 1,005,
35, 5, 5, 0 violations). The ECO (31 minutes) buffered 35 slew pins and routed every net but the
127 trunk nets again with no violation left. The VT stage found 67 endpoints under its 10 ps
setup margin (worst -5.2 ps), swapped 111 cells to SLVT and read the parasitics again: worst
+31.4 ps, equal to sign-off's, at an SLVT share of 15.45%, under 24.5%, so it swapped none back.

The slice's sign-off passed at 23:37::

    PASS  slack        36 of 36 items passed, 119 s
    PASS  lvs          7 of 7 items passed, 176 s
    PASS  routing      6 of 6 items passed, 343 s
    PASS  record       15 of 15 items passed, 0 s
    figures: ... setup_slack_ns=0.031422 hold_slack_ns=0.005891 timed_endpoints=29217 exceptions=1
    SIGNOFF PASS tbin_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +31.4 ps and hold +5.9 ps at FF, ``shift`` setup +1,150.8 ps at SS with ``scan_en``
free, static IR drop 0.40% (VDD) and 0.46% (VSS). The short of clean-4 is gone with the refused third
pass. The price is on the trunk layers: the four nets that the third pass would have mended keep
their M4 jogs, so the slice has 7 segments (1.356 um) below M5 beyond pin access, against 2
(0.657 um) in clean-4.

Top
---

The top's floorplan to global route took 16 minutes (23:13 to 23:29). The trunk stage took 57
minutes: 217 trunk nets alone, then 74 stray nets with 32 routed again, then 52 with 25 routed
again, and the overlap guard found nothing in either later pass. The detailed route took 80
minutes (15,300 ... 0 violations). The ECO (82 minutes) read the ``gpu_clk`` registers at slow
from 407.0 to 502.2 ps and raised the gates to 427.2 ps with 20 gate delay buffers, repaired 690
slew pins to 22, kept 217 trunk nets as fixed wire and routed 8 again, and routed the other
33,085 nets with no violation left. The VT stage swapped 117 cells to RVT on hold paths, read the
parasitics again (worst hold on its own timing from -7.0 to +2.2 ps) and found the SLVT
share at 14.76%. The final database was written at 03:14, 5 hours 32 minutes after the start.

The top's sign-off passed at 04:10::

    PASS  electrical   13 of 13 items passed, 146 s
    PASS  slack        36 of 36 items passed, 148 s
    PASS  routing      6 of 6 items passed, 1484 s
    PASS  drc          3 of 3 items passed, 3100 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... setup_slack_ns=0.085789 hold_slack_ns=0.005269 timed_endpoints=29599 exceptions=21
             excepted_endpoints=9042 max_delays_ns=12.25
    SIGNOFF PASS tbin_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup is +85.8 ps at SS (``shift`` +900.8 ps), hold +5.3 ps at FF and +7.6 ps at SS in both
modes, the worst slew 295.4 ps at SS against 320 ps, static IR drop 1.58% (VDD) and 1.75% (VSS),
and ``gpu_clk`` skew at the ports 48.9 ps. The recorded figures renewed from clean-4 held: setup
moved from +84.8 to +85.8 ps and the constraint figures were equal.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``top-ci``, ``shift-sim-slice``, ``shift-sim-top``, ``fourstate``, ``own-sim-tests``
     - pass; 20 of 20 and 176 of 176 chains shift, no control output unknown after any reset
       sequence, each script fails its bad inputs
   * - ``fabric-stages``, ``fabric-stages-test``
     - pass
   * - ``flat-timing``
     - pass in both modes at both corners: ``func`` setup +35.6 ps, hold +7.6 ps at slow and
       +3.7 ps at fast; ``shift`` setup +763.6 ps, hold +7.6 and +3.7 ps, every one of 50,673
       scan-enable pins timed
   * - ``hierarchy-skew``
     - pass; 79.0 ps at slow, 64.0 ps at fast
   * - ``clock-trunk-layers``
     - fail; slice 7 segments (1.356 um) below M5, top 101 segments (42.151 um) below M6
   * - ``own-timing-tests``
     - pass; each flat-timing, skew and trunk-layer case fails its bad input
   * - ``final-rules``
     - pass; 0 padding misses at both levels, the reserved M7 tracks empty, SLVT 15.45% in the
       slice and 14.76% at the top
   * - ``top-rule-tests``
     - pass; each rule script fails its damaged top, the SLVT share at 100.00% among them
   * - ``handoff``, ``handoff-tests``, ``pin-order-check``
     - pass; the views agree, the top's Liberty views carry the four reset arcs, and the check
       fails each of its six damaged inputs

``make signoff`` ended with exit status 2 at 04:20, 6 hours 38 minutes after its start, on ``clock-trunk-layers`` alone, which every recipe line still ran past.

The three checks of the constraints
-----------------------------------

Reset paths to the outputs, flat, in ``func`` (bound less output delay, slack at SS and FF):

.. list-table::
   :header-rows: 1

   * - path
     - SS
     - FF
   * - ``gpu_rst_n`` to ``intake_ready``
     - +130.9 ps
     - +368.1 ps
   * - ``gpu_rst_n`` to ``resolve_ready``
     - +215.8 ps
     - +421.2 ps
   * - ``gpu_rst_n`` to ``list_valid``
     - +57.5 ps
     - +342.7 ps
   * - ``presetn`` to ``apb_pready``
     - +4,592.2 ps
     - +4,761.7 ps

In ``shift`` every bound is 5 ns and the least slack is +4,307.5 ps. The hand-off's top Liberty
views of all three corners carry the four arcs.

SLVT share on the final databases: slice 15.45%, top 14.76%, both under 25%; neither VT stage
swapped any cell back to LVT.

``scan_en``: sign-off's ``shift`` mode passed at both levels with ``scan_en`` free, and flat
timing in ``shift`` times all 50,673 scan-enable and test-enable pins (clean-4: 79 without a hold
check), worst setup +763.6 ps at SS and hold +24.4 ps at SS and +28.3 ps at FF.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - clean-4
     - clean-5
   * - slice sign-off
     - FAIL (short, record)
     - PASS
   * - top sign-off
     - FAIL (levels, record)
     - PASS
   * - slice setup, hold (sign-off)
     - +33.5, +3.9 ps
     - +31.4, +5.9 ps
   * - top setup, hold (sign-off)
     - +84.8, +0.9 ps
     - +85.8, +5.3 ps
   * - flat hold at fast
     - +0.9 ps
     - +3.7 ps
   * - scan-enable pins without a check
     - 79
     - 0
   * - least reset-path slack
     - +54.2 ps
     - +57.5 ps
   * - trunk below its layers, slice
     - 2 segments, 0.657 um
     - 7 segments, 1.356 um
   * - trunk below its layers, top
     - 96 segments, 104.3 um
     - 101 segments, 42.151 um

What the run shows
------------------

All three checks of the constraints run in ``make signoff`` and pass, and sign-off gives SIGNOFF
PASS at both levels on one run. The design is still not signed off, because the clock-trunk
layer reports fail at both levels and the cell count misses the plan (``signoff/pending``).
Where clean-4's worst hold at FF (+0.9 ps) came from was read in its sign-off report: a scan
stitch from a ``u_collect`` FIFO flop to a ``u_distribute`` drop-register flop, whose capture
clock the ECO had delayed with a gate delay buffer ahead of the drop gate.
