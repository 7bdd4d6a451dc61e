clean-2: make signoff with the slice's trunk routed first
=========================================================

This run is ``make signoff HANDOFF_RUN=clean-2`` on commit 74e59a5, in a fresh clone of the
repository with an empty build folder, started at 18:44 UTC. It is the first run of the whole
sign-off target since the slice's flow routes its clock trunk before the other nets (slice-route-10
and slice-route-11) and since the own-check groups run their sub-makes with ``-j1``. The threads and
cores are those of the committed makefiles (slice stages on 4 threads, its routing on 6, the top's
stages on 4 and its routing and ECO on 8). The top's flow is that of release-1. The clone lay in
a folder without the locked limits beside it, so sign-off reported ``lock`` as not applicable at
both levels. ``signoff run --only lock`` on the same ``signoff/`` files passed at both levels
afterwards.

Slice
-----

The slice went from synthesis to its views in 1 hour 46 minutes (18:44 to 20:30). Its trunk stage,
final database and slow, typical and fast Liberty and LEF views are byte-identical to those of
slice-route-11. Its sign-off gives the figures of slice-route-11::

    figures: ... synth_cells=40995 ... cell_area_um2=5828.5 ... power_mw=33.745 period_ns=1.25
             setup_slack_ns=0.030325 hold_slack_ns=0.006186 timed_endpoints=23548 ...
    SIGNOFF PASS tbin_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The slice's CI checks and floorplan targets pass (utilization 49.93% at start, 6,488 SLVT cells of
39,172 at placement, 5,654 flops on 20 chains).

Top
---

The slice's Liberty views differ from release-1's, so the top's placement, tree and routes are new;
its floorplan, power grid and scan databases are byte-identical to release-1's. The top went from
its floorplan to its final database in 2 hours 18 minutes (20:30 to 22:48). Detailed routing took
59 minutes on 8 threads (15,516 violations to 0). The ECO read gpu_clk registers at SS from 402.4
to 502.4 ps, raised the gates to 427.4 ps with 21 gate delay buffers, repaired 734 slew pins to 20,
and routed every net again in 59 minutes (15,686, 3,745, 2,383, 136 ... 0). The VT stage swapped 7
cells to RVT. The final database was written at 22:48. The whole sign-off run of the top gives::

    figures: bench_inserts_per_cycle=4 ... bench_inserts_per_cycle_unsorted=0.14
             bench_resolve_latency_cycles=10 synth_cells=16224 ... cell_area_um2=4704.7
             power_mw=288.01 period_ns=1.25 setup_slack_ns=0.050163 hold_slack_ns=0.001512 ...
    FAIL  electrical   11 of 13 items passed, 85 s
            fail slew/func/SS: 1 pins over; worst u_front/u_intake_buffer/_0858_/A2 0.3447 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst u_front/u_intake_buffer/_0858_/A2 0.3447 ns (at most 0.32)
    PASS  drc          3 of 3 items passed, 2108 s
    PASS  mutants      2 of 2 items passed, 2137 s
    SIGNOFF FAIL tbin_top (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults

Static IR drop is 1.58% and 1.75% at the top (0.40% and 0.46% in the slice). Coverage and the
mutants check give the figures of release-1 (the top's survivor is again the one at
``tbin_bucket_buffers.sv`` line 428).

Own checks and hand-off
-----------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``top-ci`` (channels, reserved tracks and padding at placement, outline)
     - pass; widest channel 7.056 um
   * - ``shift-sim-slice``, ``shift-sim-top``
     - pass; 20 of 20 and 176 of 176 chains
   * - ``fourstate``
     - pass at both levels, every reset sequence
   * - ``own-sim-tests``
     - pass; each script fails its bad inputs
   * - ``fabric-stages``, ``fabric-stages-test``
     - pass; 513 of 513 bits; fails on each damaged database
   * - ``flat-timing``
     - pass in ``func`` and ``shift`` at slow and fast; setup +30.3 ps (``shift`` +890.0 ps),
       hold +9.7 ps slow and +1.5 ps fast
   * - ``hierarchy-skew``
     - pass; 80.4 ps at slow, 58.5 ps at fast
   * - ``clock-trunk-layers``
     - fail; slice 17 segments (5.8 um) below M5, top 865 segments (359.2 um) below M6
   * - ``own-timing-tests``
     - pass; each script fails its bad input
   * - ``final-rules`` (padding at both levels, reserved M7 tracks)
     - pass; 0 padding misses, the reserved M7 tracks empty
   * - ``handoff`` (views, ``pin-order-check``, view check, manifest)
     - pass; 199 and 1,696 pins match their pin orders, the views agree

The target ended at 23:25 with exit status 2, after 4 hours 41 minutes, because the top's sign-off
and the trunk-layer check failed. Every group of own checks ran its targets one after another, and
every group ran to its end.

Slew at the top
---------------

The pin over the limit is the only load of a BUFx2 (``wire14263``, LVT) that repair had put in the
north port row. It drives 117 um of wire (40.5 fF) down to the spine, where the ECO's repair had
read it under its 250 ps aim before every net was routed again. On clean-2's own extracted
database the pin reads 344.7 ps, as at sign-off. The same cell in SLVT, which has the same
footprint, reads 313.6 ps there. The top's VT stage therefore swaps the drivers of pins over 310 ps
to SLVT after its hold swaps (commit 8349af1), and reports hold again. Applied to clean-2's ECO
database in the clone (the VT and final stages run again), it swapped that one buffer, and the
project's worst hold stayed at -0.1 ps as before the swap (sign-off read +1.5 ps). This step is
recorded as clean-2-vt. Its whole sign-off run, in a folder of its own, gives::

    PASS  electrical   13 of 13 items passed, 82 s
    PASS  drc          3 of 3 items passed, 1971 s
    PASS  mutants      2 of 2 items passed, 1884 s
    figures: ... cell_area_um2=4704.7 ... power_mw=288.01 period_ns=1.25 setup_slack_ns=0.050163
             hold_slack_ns=0.001512 ...
    SIGNOFF PASS tbin_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The worst slew is now 313.6 ps at that pin. The own checks, the layout picture and the hand-off
views were not run again on the swapped database. The flat timing, skew, rule and trunk figures
above were measured on clean-2's final database before the swap, which changed one cell's flavour
and no wire.

The excerpts ``excerpts/clean-2_signoff.txt`` and ``excerpts/clean-2-vt_signoff.txt`` hold the
verdict lines, and ``pictures/tbin_top_clean2.png`` is clean-2's final top.

What the run shows
------------------

The slice's flow with its trunk routed first rebuilds from an empty folder byte for byte equal to
slice-route-11 and signs off. A top built on that slice meets timing, skew and flat timing in both
modes, but routing every net again in its ECO left one port wire over the slew limit, which the VT
stage now swaps away without moving a wire. The trunk-layer reports still fail: 17 segments in the
slice and 865 at the top, whose flow in this run did not route its trunk first. The cell count and
the unsorted insert rate stay open as before, so the design is not signed off.
