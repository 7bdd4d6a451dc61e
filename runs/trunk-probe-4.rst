trunk-probe-4: the top's trunk routed first
============================================

This is the fifth attempt at the clock-trunk layer rule and the first at the top with the trunk
routed ahead of the other nets through the whole route. trunk-probe-3 had put the pre-route into
the slice's flow, but the top's trunk alone kept 6 router violations after 63 iterations under the
slice's windows and 0.25 um windows on M5. This probe finds the cause of each of those violations,
widens the windows where the cause lies, and routes the rest of the top round the fixed trunk.

Every probe started from the top's ``5_3_global_route.odb`` of release-1 (the same file as in
top-route-10), on four threads. The figures are those of the project's trunk script
(``scripts/clock_trunk_layers.tcl``) on the probe databases. The probe scripts are not kept in the
repository. The flow change that followed was run on a second top, as stated at the end.

Cause of the last violations
----------------------------

The six violations that trunk-probe-3's top probe could not clear were::

  Metal Spacing  net:VDD net:clknet_3_2_1_fab_clk                      on M5
  Short          net:VSS net:clknet_0_u_collect/g_return[1].u_fifo/... on M5
  Metal Spacing  net:fab_clk net:fab_in_data[330]                      on M4, at x 0
  Metal Spacing  net:fab_clk obstruction                               on M4, at x 0
  Short          two entry-clock roots of u_collect/g_return[3]        on M5
  Short          obstruction, an entry-clock root of g_return[3]       on M2

Two lie on the spine's M5 power straps. A VDD and VSS pair is 0.312 um wide, and a window that
reaches 0.25 um across from a pin under the pair leaves no room for the V4 and V5 stack beside
it. Two lie at the ``fab_clk`` port, which the pin placer had put on M4 at 144.012 um among the
fabric bus pins on the west edge, so its route had to leave on M4 between two bus pins. The last
two lie between windows of neighbouring entry-clock nets in the collect FIFOs.

Changes
-------

- M5 windows reach 0.45 um both ways, enough to clear a strap pair, and still inside the 0.5 um of
  pin access.
- M2 to M4 windows reach 0.45 um along and 0.1 um across (0.05 before).
- ``fab_clk`` moves to M6, on the first free M6 track above the fabric bus (157.968 um).
- The global router's M8 guides are left out, as in the detailed route stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - probe
     - windows (along and across, um)
     - trunk alone
     - below M6 beyond pin access
   * - trunk-probe-3 (top)
     - M2 to M4 0.45 and 0.05, M5 0.25 and 0.25
     - 6 violations after 63 iterations, 2 h 48 min
     - not measured
   * - A
     - M2 to M4 0.45 and 0.1, M5 0.45 and 0.45
     - 540 violations after the first iteration, 0 after the fourth, 34 min, peak 9.1 GB
     - 195 segments, 63.5 um
   * - B
     - M2 to M4 0.25 and 0.1, M5 0.25 and 0.45
     - 768, then 12 after the eighth (limit), on 2 nets, 57 min, peak 16.9 GB
     - 149 segments, 40.6 um, 2 nets without wire

Probe A's 218 trunk nets were then fixed, and every other net was routed round them in a second
session, as in the slice's flow. The route went from 15,326 violations after the first iteration
to 0 after the seventh, in 2 hours 7 minutes on four threads (peak 16.8 GB), against 15,484 to 0
in 82 minutes on eight threads for release-1's top. The trunk kept its wire exactly::

  clock_trunk_layers: 6606.4 um of trunk wire, 282.05 um of it pin access below M6, 1665 patches below M6
  FIGURE clock_trunk_below_M6_um 63.494
  clock_trunk_layers: FAIL, 195 trunk segments below M6 beyond pin access

Release-1's final top had 870 segments (392.3 um), so the routed top carries about a sixth of that
wire below M6.

Where the rest lies
-------------------

In probe A, M2 has 35 segments (28.4 um), M3 38 (7.0 um), M4 40 (6.4 um) and M5 82 (21.7 um).
The M2 segments are jogs of about 1 um from a trunk buffer's input pin across the window of its
own output pin, which belongs to the next trunk net. For example, ``clock_tap_4`` (BUFx16f) has
its input pin at x 76.05 um and the jog on net ``clock_trunk_west_out`` runs to x 77.265 um. The
windows of one cell's pins merge, so the blockages cannot stop such a jog. The M5 segments join
windows of neighbouring pins 0.45 um along. Probe B's shorter windows halved the M3 to M5 figure
but not M2's, and left 2 nets with violations after 8 iterations.

ECO on the probe's route
------------------------

The top's ECO with the flow change below ran on probe A's routed database, on four threads: it
added 436 new or resized cells, kept 218 trunk nets as fixed wire and routed again the 8 that it
had changed. Those are leaf nets of the tree whose gate loads its gate delay buffers replaced, so
they became trunk nets, and the ECO's own route gives them no trunk layers. Its detailed route
went from 15,099 violations to 18 in seven iterations and was then stopped unfinished, so there
is no trunk figure after the ECO.

Flow change
-----------

The top's flow now has a stage ``trunk`` between global and detailed routing. It routes the trunks
of all three clocks alone with probe A's windows for at most 8 iterations, and a net still in a
violation then loses its wire and is routed with the other nets. The detailed route stage reads the
trunk's database and hands the trunk back as routed wire at its end. The ECO keeps every trunk net
whose cells it did not change as fixed wire and routes the rest again. ``fab_clk`` is placed on
M6 by the floorplan, and ``doc/pins/tbin_top.pins`` was written again from that floorplan.

A top built with this flow up to the trunk stage, on three threads from the slice views of
clean-2, placed ``fab_clk`` at 157.968 um on M6 and routed 217 trunk nets alone from 517
violations to 0, with none handed back. Its detailed route, ECO and sign-off were not run in this
probe, and no full ``make signoff`` has run with the change.

Not run
-------

- A variant with M2 to M4 at 0.45 and M5 at 0.25 along was not run.
- No probe removed the jogs across a cell's own output window. That needs windows for each net,
  which the router does not take in one pass (trunk-probe-3).
