trunk-probe-5: stray trunk nets routed again
============================================

This is the sixth attempt at the clock-trunk layer rule. trunk-probe-4 left the trunk segments
below the trunk layers that jog across the window of a neighbouring trunk pin, mostly a buffer's
own output pin, because one set of blockages serves every trunk net that the router routes in one
session. This probe routes such nets again in a session of their own, with windows round their
own pins only and the rest of the trunk fixed as obstacle.

The figures are those of the project's trunk script (``scripts/clock_trunk_layers.tcl``) on the
probe databases. The probe scripts are not kept in the repository. The flow change that followed
is in commit 1916aad and its successors.

Method
------

A pass reads the database of the pass before, finds the trunk nets that have a segment below the
trunk layers with an end beyond 0.5 um of every pin of the net (the rule's own measure), destroys
their wire, and routes them alone. Every other trunk net keeps its fixed wire and its guides, and
every other net is set aside, as in the first pass. Each pass is an OpenROAD session of its own:
a second detailed route in one session stopped at once in an earlier probe with::

  [WARNING DRT-0215] Pin u_buffers/g_buffer\[1\].g_half\[0\].u_gate/u_icg/GCLK not covered by guide.
  [ERROR DRT-0218] Guide is not connected to design for net u_buffers/half_clock\[2\]

That earlier probe (not kept) had routed the slice's trunk in four groups of nets whose pins lie
at least 0.3 um apart, one group a session. It went from 17 segments to 3 (0.9 um), but each group
cost two sweeps of the whole die (12 minutes on four threads even for a group of seven nets), so
four to nine groups would have added one to three hours to each level's route.

Slice
-----

On clean-2's slice trunk database (equal to clean-3's), the 13 nets with segments below M5 were
routed again on two threads: 38 violations after the first iteration, 0 after the third, and the
trunk script then passed::

  clock_trunk_layers: 5795.8 um of trunk wire, 179.54 um of it pin access below M5, 1723 patches below M5
  FIGURE clock_trunk_below_M5_um 0.000
  clock_trunk_layers: PASS, no trunk wire below M5 beyond pin access

The flow's own trunk stage with the change, run on six threads in a clone of commit 1916aad
(slice-route-12), gave the same 13 nets in its second pass, routed them in 9 minutes with no
violation, and found no stray net in its third pass.

Top
---

On trunk-probe-4's top trunk database (195 segments, 63.5 um below M6) on three threads:

.. list-table::
   :header-rows: 1

   * - pass
     - nets routed again
     - router
     - below M6 beyond pin access
   * - trunk-probe-4 (first pass)
     - 218 (the whole trunk)
     - 0 violations after the fourth iteration
     - 195 segments, 63.5 um
   * - second
     - 63 (every stray net)
     - 0 violations, 35 min
     - 118 segments, 38.6 um
   * - third
     - 23 of 46 stray nets, those whose windows lie apart
     - 0 violations, 35 min
     - 73 segments, 26.8 um, on 37 nets

The second pass routed all 63 stray nets together, so a buffer's input net could still jog across
the window of its own output net when both were stray (``clock_trunk_west_out`` kept its 1.188 um
M2 jog at ``clock_tap_0``). The third pass therefore routed only nets whose windows lie apart and
share no cell, leaving the others for a later pass. Of its 23 nets, 14 stayed stray, each with one
short M5 segment (0.28 to 0.33 um) at a corner of its pin's M5 window. The M5 windows reach 0.45 um
both ways, so a via beside a pin can sit 0.45 um across and 0.41 um along from it, 0.8 um away by
the rule's measure, which adds the two distances. The windows on M2 to M4 (0.45 along and 0.1
across) keep a wire's centre line within 0.5 um.

Narrower M5 windows
-------------------

Two variants of the M5 windows were started from clean-3's own global route (``fab_clk`` already on
M6), with the flow's first pass on three threads:

.. list-table::
   :header-rows: 1

   * - M5 window
     - violations after each iteration
     - outcome
   * - 0.1 um along, 0.45 um across
     - 640, 187, 150
     - stopped after the third iteration
   * - a cross of 0.45 um across and 0.05 um along, and the other way round
     - 757, 250, 226, 135, 117, 109, 99, 95
     - 19 nets handed back with 95 violations after the eighth iteration; 185 segments (56.5 um)
       below M6 on the other 198; its second pass (28 of 51 stray nets) was stopped unfinished

Both converge more slowly than the square windows of trunk-probe-4 (540 violations, 0 after the
fourth iteration), and the cross handed 19 nets back to the main route, so neither was put into
the flow. On clean-3's own trunk stage (square windows, eight threads) the first pass left 207
segments (71.1 um).

Change
------

- The trunk stage of both levels runs three passes (``TRUNK_PASSES``): the whole trunk, then the
  stray nets twice, each later pass routing only those whose windows lie apart and that share no
  cell (commits 1916aad and 2e94b4b). A pass that leaves a router violation keeps the database of
  the pass before it.
- The windows are those of trunk-probe-4. At the top, three passes are expected to leave about 73
  segments (27 um) below M6 on the trunk stage's database, most of them at the corners of the M5
  windows.

Not run
-------

- No whole run has used the later passes. clean-3 ran on commit 70b4e20, before them.
- The top's later passes have run only on trunk-probe-4's database, not in the flow's own stage,
  and the top's detailed route and ECO round a trunk from them have not run.
- The top's ECO still routes the trunk nets that its gate delay buffers create with the other nets.
