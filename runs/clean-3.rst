clean-3: make signoff with the top's trunk routed first
=======================================================

This run is ``make signoff HANDOFF_RUN=clean-3`` on commit 70b4e20, in a fresh clone of the
repository beside the locked limits, with an empty build folder, started at 00:53 UTC. It is the
first whole run with the top's trunk routed alone before its other nets (commit 7d897e6) and with
the top's VT stage swapping slew drivers to SLVT (commit 8349af1). The slice's flow is that of
clean-2. Threads and cores are those of the committed makefiles at that commit (slice stages on 4
threads and its routing on 6, the top's stages on 4 and its routing and ECO on 8). Sign-off's lock
check applied at both levels and passed.

Slice
-----

The slice went from synthesis to its views in 1 hour 52 minutes (00:53 to 02:45), byte-identical
to clean-2's and slice-route-11's final database, and its sign-off gave the same figures::

    figures: ... cell_area_um2=5828.5 ... setup_slack_ns=0.030325 hold_slack_ns=0.006186 ...
    SIGNOFF PASS tbin_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

The top's floorplan, placement, clock tree and global route took 12 minutes (02:45 to 02:57). The
trunk stage routed 217 trunk nets alone in 19 minutes on eight threads with no violation and
handed none back. The detailed route round the fixed trunk went from 15,819 violations to 0 in
1 hour 16 minutes, against 59 minutes in clean-2. The ECO read
the gpu_clk registers at slow from 422.7 to 519.6 ps and raised the gates to 444.6 ps with 19 gate
delay buffers, repaired 722 slew pins to 19, kept 217 trunk nets as fixed wire and routed 7 again
(leaf nets that its delay buffers made trunk nets), and routed every other net again in 1 hour 34
minutes (15,765, 2,042, 1,184, 157, 47, 36 ... 0). The VT stage swapped 68 cells to RVT and one
slew driver to SLVT. The final database was written at 06:11.

The whole sign-off run of the top gives::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 89 s
    PASS  ir           2 of 2 items passed, 1404 s
    PASS  mutants      2 of 2 items passed, 1995 s
    PASS  drc          3 of 3 items passed, 2088 s
    figures: bench_inserts_per_cycle=4 ... bench_inserts_per_cycle_unsorted=0.14
             bench_resolve_latency_cycles=10 synth_cells=16224 ... cell_area_um2=4708.8
             power_mw=288.05 period_ns=1.25 setup_slack_ns=0.060599 hold_slack_ns=0.000699 ...
    SIGNOFF PASS tbin_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The worst slew is 309.4 ps at SS (``u_apb/_156_/B``). Static IR drop is 1.58% (VDD) and 1.75%
(VSS) at the top, as in clean-2. Coverage and the mutants check give the figures of clean-2 (the
top's survivor again at ``tbin_bucket_buffers.sv`` line 428).

Own checks and hand-off
-----------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``slice-ci``, ``slice-floorplan-targets``
     - pass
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
     - pass in ``func`` and ``shift`` at slow and fast; setup +30.3 ps (``shift`` +894.5 ps),
       hold +9.1 ps slow and +0.7 ps fast
   * - ``hierarchy-skew``
     - pass; 84.1 ps at slow, 58.5 ps at fast
   * - ``clock-trunk-layers``
     - fail; slice 17 segments (5.8 um) below M5, top 219 segments (77.9 um) below M6
   * - ``own-timing-tests``
     - pass; each script fails its bad input
   * - ``final-rules`` (padding at both levels, reserved M7 tracks)
     - pass; 0 padding misses, the reserved M7 tracks empty
   * - ``handoff`` (views, ``pin-order-check``, view check, manifest)
     - pass; 199 and 1,696 pins match their pin orders, the views agree

The target ended at 06:54 with exit status 2, after 6 hours 1 minute, because the trunk-layer
check failed. Every group of own checks ran to its end.

The excerpt ``excerpts/clean-3_signoff.txt`` holds the verdict lines, and
``pictures/tbin_top_clean3.png`` is clean-3's final top.

Clock trunk at the top
----------------------

The top's trunk below M6 beyond pin access fell from 865 segments (359.2 um) in clean-2 to 219
(77.9 um). On the trunk stage's own database it was 207 segments (71.1 um), so the route round
the fixed trunk and the ECO added 12 segments, on the nets that the ECO routed again. The slice
keeps its 17 segments (5.8 um), which the slice's later trunk passes remove (slice-route-12).

What the run shows
------------------

One ``make signoff`` from an empty folder now gives SIGNOFF PASS at both levels, with the lock check
applied, and the top's VT stage removes the slew miss that clean-2 had. Routing the top's trunk
first cut its wire below M6 to a quarter, at the cost of the 19-minute trunk stage, 17 minutes more
in the detailed route and 35 more in the ECO's route than in clean-2. The trunk-layer reports still fail at both levels, so
the design is not signed off. The slice's later trunk passes (slice-route-12) and the top's
(trunk-probe-5) are the next step and have not run whole.
