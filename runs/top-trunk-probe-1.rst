top-trunk-probe-1: why the top's clock trunk leaves M6 and M7
==============================================================

The clock-trunk layer report finds 931 trunk segments below M6 beyond pin access on the routed
top of top-route-7 (``6_route.odb``), 761.8 um in all, against 915 segments and 663.9 um on
top-route-6::

    clock_trunk_layers: 219 trunk nets, 574 leaf nets
    clock_trunk_layers: 6439.3 um of trunk wire, 425.97 um of it pin access below M6, 1299 patches below M6
    gpu_clk  clock_trunk_root_out                     M4       62.208  (294.060 130.524) (356.268 130.524)
    fab_clk  clknet_3_4_1_fab_clk                     M4       59.031  (493.317 142.092) (552.348 142.092)
    gpu_clk  delaynet_4_gpu_clk                       M4       18.345  (359.196 129.132) (377.541 129.132)
    FIGURE clock_trunk_below_M6_um 761.764

This probe re-ran only the global route on the clock-tree database of top-route-7
(``5_cts.odb``), on one thread, with the layer ranges, derating and options of the global-route
stage but without its timing repair and incremental route. It measured the guide length of the
219 trunk nets on M2 to M5, counting each step between two routing cells (0.57 um) unless both
cells hold a pin of the net. The baseline equals the stage's own global route (839,840 um, no
overflow). Its 513.0 um on 13 nets is within 1.1 um of the guides that the stage wrote after its
repair (514.1 um on the same 13 nets), so the repair after the tree adds nothing of note.

Cause
-----

The global router gives every clock net without a register clock pin the M6 to M7 range of
``set_routing_layers -clock``. As in the slice (slice-trunk-probe-1), its layer assignment lowers
a net's range without a message as soon as one edge finds no layer of the range with a free track,
and the lowered range then holds for the rest of the net. The net's other edges then go to M4 and
M5, which lie nearer its pins. At the top, M6 is the only horizontal layer of the range, so every
horizontal edge of the trunk depends on M6 alone.

Two things leave an M6 edge without a free track. The first is the spine's M6 strap pairs
(0.288 + 0.096 + 0.288 um every 5.4 um). Counted from the track grid with 0.032 um of spacing, they
leave no M6 track in 5 of the spine's 89 routing-cell rows and two or three tracks in 8 more. Five
of the seven lowered nets that carry routed wire below M6 have a horizontal edge in such a row.
``clock_trunk_root_out``, for example, runs 62.7 um in the row from y = 129.96 um, where the pair
at 129.969 to 130.641 um leaves no track, and the report's longest segment is its M4 wire in that
row. The second is the spine's
signal wire. ``delaynet_4_gpu_clk`` and ``clknet_2_1__leaf_gpu_clk_regs`` run only in rows with
seven tracks after derating, and other nets' M6 guides fill all seven at their lowered edges. The
layer assignment (OpenROAD's FastRoute source) takes nets with a non-default rule first and the
others by wire length per pin, so the long trunk nets with few pins come after most signal nets.
Only the 146 nets at the root of each tree carry the tree builder's rule (each clock port's or
clock gate's output net and the ``clknet_0_*`` net after it). With every M6 strap
and its vias removed, two trunk nets still dropped (139.1 um) in full rows.

Each of the 931 routed segments and every lowered guide lies in the spine (y = 119.3 to 168.8 um).
The M8 pairs over the slices and their via stacks therefore play no part. The slice's ``gpu_clk``
pin is on M5 (0.024 x 0.384 um on its edge), and the tap nets reach it over one to three routing
cells on M2 to M5 (8.6 um in every probe).

Where the routed figure comes from
----------------------------------

Each routed segment of the report was compared with the guides that top-route-7's global-route
stage wrote for its net (``5_3_global_route.odb``).

.. list-table::
   :header-rows: 1

   * - routed segments below M6
     - segments
     - length (um)
     - nets
   * - inside a guide on the same layer longer than one routing cell (global route)
     - 102
     - 416.1
     - 7
   * - inside the via-stack guide of a pin's own routing cell
     - 472
     - 91.0
     - 115
   * - outside the lower guides, within two routing cells of a pin
     - 291
     - 214.1
     - 112
   * - outside the lower guides, farther from a pin
     - 66
     - 40.6
     - 30

So 416.1 um (55%) comes from the global route's layer assignment, on the seven nets above. The
other 345.7 um lies on M6 and M7 guides and comes from detailed routing, mostly as pin escapes of
0.5 to 2 um on M2 to M5 (95.9 um of them on M2), beyond the report's reach of 0.5 um. The 146
root nets with the tree builder's double-spacing rule carry 265.3 um of it (1.8 um per net), and
the 73 other trunk nets 80.3 um (1.1 um per net).

Probes
------

Each probe changes one thing against the baseline, or two or three where the table says so. The
strap probes edit the power shapes of the database copy. They move the spine's VSS straps and
their vias by 3.084 um, so that each VSS strap sits half a pitch (2.7 um) from its VDD strap.

.. list-table::
   :header-rows: 1

   * - global route probe on top-route-7's tree
     - trunk guide on M2 to M5 (um)
     - nets
     - overflow
     - wire length (um)
     - global route (s)
   * - stage settings
     - 513.0
     - 13
     - 0
     - 839,840
     - 357
   * - M6 derating 0
     - 220.0
     - 11
     - 0
     - 840,698
     - 108
   * - M6 straps and their vias removed
     - 139.1
     - 8
     - 0
     - 839,185
     - 44
   * - VSS strap half a pitch from VDD
     - 188.7
     - 11
     - 0
     - 848,020
     - 90
   * - VSS strap half a pitch from VDD, M6 derating 0
     - 162.4
     - 9
     - 0
     - 837,042
     - 45
   * - ``global_route -resistance_aware``
     - 26.2
     - 10
     - 0
     - 838,990
     - 504
   * - tree builder's rule on every trunk net
     - 42.8
     - 7
     - 0
     - 839,412
     - 335
   * - VSS strap half a pitch from VDD, ``-resistance_aware``
     - 12.0
     - 9
     - 0
     - 836,846
     - 408
   * - VSS strap half a pitch from VDD, rule on every trunk net
     - 8.6
     - 6
     - 0
     - 847,297
     - 95
   * - VSS strap half a pitch from VDD, M6 derating 0, ``-resistance_aware``
     - 10.3
     - 7
     - 0
     - 829,908
     - 282
   * - VSS strap half a pitch from VDD, ``-resistance_aware``, no rule on any net
     - 10.3
     - 7
     - 0
     - 830,939
     - 235

Neither change is enough alone. Spreading the straps or removing them leaves the late
long nets to drop in rows that signal wire fills, and a different net drops in each run. Taking
clock nets first (``-resistance_aware`` orders clock nets ahead of the others in layer assignment)
removes the long drops, but short ones stay in rows under a strap pair. With both, the tap nets'
access to the slice pin (8.6 um) is all that is left with the rule, and 3.4 um more on three nets
with ``-resistance_aware``. In the rule probe without spread straps, the router took the rule off
one net to reduce congestion (``GRT-0273``), and that net dropped 34.2 um. The spread straps also
cut the router's extra iterations from 15 to 6.

Fix, not yet applied
--------------------

The global-route stage should take clock nets first, with ``-resistance_aware`` added to its
``global_route`` command, and the spine's VSS and VDD straps should sit half a pitch apart
(``m6_strap_spacing`` 2.412 um). The option is preferred to a rule on every trunk net, because
the rule nets carry more detailed-routing wire below M6 per net, and the router drops a rule
under congestion. Without any rule, the option and the spread straps still leave only 10.3 um.
The floorplan keeps the fabric pins out of one band per strap pair, which for spread straps would
cover 3.2 of every 5.4 um of the side edges, so its band must be drawn around each strap instead.
None of these changes has been run through the floorplan, power grid, timing repair or detailed
routing.

Not covered: detailed routing was not run, so the 345.7 um that it adds on top of the guides was
not probed, and the routed figure after the fix is not known. The report would still fail unless
the pin escapes change. Whether the root nets' rule lengthens them was not tested. The timing of
``-resistance_aware`` after repair, its effect on the incremental routes of the global-route and
ECO stages, the IR drop of the spread straps and the final database were not checked. The strap
probes moved shapes in the database rather than building the grid again.
