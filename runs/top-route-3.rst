top-route-3: the top routed with capped router iterations, final database, GDS and a first sign-off run
=========================================================================================================

This run took the global route of top-route-2 (same database) through detailed routing with
the router's iterations capped at ``TOP_ROUTE_END_ITER=2`` (iterations 0, 1 and 2, 8 threads),
then the final stage straight from the routed database (``TOP_FINISH_FROM=6_route``, no ECO):
fill, port-net names, ``final.odb``, and the GDS merged with the slice GDS of slice-eco-1. The
command was ``make top-final TOP_ROUTE_END_ITER=2 TOP_FINISH_FROM=6_route`` on the flow of commit
f68b5f2, with the finish stage's empty-SRAM setting added after its first try (the GDS merge
stopped on the SRAM cells inside the slice GDS, which have no layout).

The router's violations were 21,570, 5,535 and 4,438 after iterations 0 to 2, the same figures
as top-route-2 at 6 threads; it took 1 hour 26 minutes. So the top has a final database and a
GDS, but its wiring still has 4,438 router violations.

.. image:: pictures/tbin_top_route3.png
   :width: 600

Sign-off
--------

``signoff run signoff/tbin_top.toml`` (all checks, drc included) was started on this database;
the checks that had finished when the results were committed (see the excerpt
``excerpts/top-route-3_signoff.txt``):

- pass: lock, size, placement, design, grid, corners, macros, exceptions, constrained, sdc,
  bench, coverage;
- fail ``slack``: hold misses at 1,026 of 11,319 endpoints at SS (worst -70.4 ps, from the slice
  port ``list_data`` into the collect FIFOs), 1,131 at TT and 1,373 at FF; setup -30.9 ps at
  ``fab_out_valid`` alone (its register, ``u_fabric_pipe/out_valid``, is outside the fabric fence);
- fail ``electrical``: 202 pins over the 320 ps slew limit at SS (worst 500.5 ps in
  ``u_distribute``);
- fail ``parasitics``: the 13 nets of the top's own clock trunk have no parasitics. The trunk's
  nets carry the same names as their buffers (``clock_tap_0`` and so on), which a Verilog
  netlist cannot hold;
- error ``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``, ``ir``: Yosys stops on the
  written netlist for the same name clash (``clock_tap_0`` is a cell and a signal).

No ECO ran on this route, and the hold misses and slew pins are what the top's ECO stage
(flow/top/eco.tcl) is for. The name clash comes from the clock-tree stage's trunk buffers and
needs that stage to name its nets apart, which reruns the top from the tree.

- fail ``lvs``: 340 shorts, from the unfinished route, and 2,904 n-wells that reach no tap,
  whose cause has not been read yet;
- fail ``routing``: the router's violations (687 M2 end-of-line keep-outs, 134 V3 cut spacings,
  17 cut shorts and the rest);
- error ``gatesim``: the same netlist name clash;
- ``drc``, ``mutants``, ``levels`` and the project checks had not finished when the run was
  stopped at landing, so this run gives no verdict.

Own checks on this database: the padding report finds 218 padded cells without their free site
(``padding_final``); the reserved-track script stops with an error on the router's patch
rectangles (``reserved_tracks_final``), so it measured nothing on the routed top.

Flat timing and skew across the hierarchy
-----------------------------------------

``make flat-timing hierarchy-skew`` on this top and the slice of slice-eco-1 (the one it was built
on), both extracted (the project's script gives the trunk nets names of their own in its netlist
and parasitics). The sessions that finished before the results were committed:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS
     - hold WNS
     - across the slice boundary
   * - func, slow
     - -30.9 ps (``fab_out_valid`` alone)
     - -2.1 ps (2 endpoints)
     - setup +263.0 ps, hold -2.1 ps
   * - func, fast
     - not read
     - +4.5 ps
     - hold +5.4 ps

``gpu_clk`` skew across the hierarchy, func at slow: 63.4 ps, against the 100 ps limit. The shift
mode and the fast corner's skew had not finished and were stopped at landing.

Flat timing sees 2 hold misses at slow where sign-off, timing the slices through their Liberty
views, sees 1,026. The likely cause, not yet shown by a run: in sign-off's netlist the 13 trunk
nets carry no parasitics (the name clash), so the clock reaches the slices with no trunk wire
delay, earlier than it does, and every path out of a slice reads that much shorter for hold.
The clock-tree stage now names those nets apart (commit ef59b47), which reruns the top from
the tree.

Second sign-off run
-------------------

A second whole run on this database, with the slice views and sign-off report of slice-eco-1 that
it was built on (``signoff run signoff/tbin_top.toml -D top_build=... -D slice_views=...
-D slice_report=...``), was stopped at landing after 66 minutes, with drc at 169 of its 343
windows and mutants unfinished. It repeated the first run's results and added two
(``excerpts/top-route-3_signoff-2.txt``):

- fail ``clocks``: clock slew 62.63 ps at TT (limit 60 ps) at the clock pin of
  ``u_fabric_pipe/out_valid``, the register outside the fabric fence, in both modes;
- pass ``bench``, ``macros`` and ``coverage``; ``rtl``, ``structure``, ``crossings``,
  ``equiv``, ``power`` and ``ir`` stop on the written netlist as before.

The lvs check's 2,904 n-wells without a tap all lie inside the slices (the listed places repeat
at the same point of slices 2 and 3). A KLayout merge of the NWELL layer of the slice GDS gives
372 wells a slice, 2,976 in eight, and the slice's own run on the same GDS reads 0, so the top's
check most likely counts the slices' wells without seeing their taps. This is not confirmed, and
no ``tool:`` row is written for it yet.
