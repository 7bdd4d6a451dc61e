release-1: the release run
==========================

This run is ``make signoff HANDOFF_RUN=release-1`` on commit f0d83aa, in a fresh clone of the
repository with an empty build folder, started at 06:51 UTC. It is the release run of release 1.0.
The threads and cores are those of the committed makefiles (slice stages on 4 threads, its routing
on 6, the top's stages on 4 and its routing and ECO on 8). Commit f0d83aa differs from clean-1's
bd4eba3 in documents, the fabric stage check and the sign-off target, which now runs the top's
sign-off, the own checks in three groups and the hand-off views side by side once the top is built.
No flow script, constraint or RTL file changed.

Layout
------

The slice went from synthesis to its views in 1 hour 25 minutes (06:51 to 08:16), the top from its
floorplan to its final database in 3 hours 4 minutes (08:16 to 11:20). Detailed routing of the top
took 82 minutes (15,484 violations to 0) and the ECO's routing 84 minutes (15,118, 3,541 ... 19 ...
0). Every database of both levels, the final DEF, the netlists and the slice's Liberty and LEF
views are byte-identical to those of clean-1, and so to slice-vt-1 and top-route-10. The two
synthesis netlists differ from clean-1's only in the source paths of their attributes (the clone's
folder), and the top's GDS only in the dates of its library and structure records.

Sign-off
--------

::

    figures: synth_cells=40995 cell_area_um2=5827 power_mw=33.743 period_ns=1.25
             setup_slack_ns=0.011792 hold_slack_ns=0.005324 timed_endpoints=23548 ...
    SIGNOFF PASS tbin_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_inserts_per_cycle=4 ... bench_inserts_per_cycle_unsorted=0.14
             bench_resolve_latency_cycles=10 synth_cells=16224 cell_area_um2=4706.6
             power_mw=288.01 period_ns=1.25 setup_slack_ns=0.041123 hold_slack_ns=0.003231 ...
    PASS  mutants      2 of 2 items passed, 2490 s
    PASS  drc          3 of 3 items passed, 2518 s
    SIGNOFF PASS tbin_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's sign-off ran beside the top's layout (08:16 to 08:22). The top's ran from 11:21 to
12:03. Static IR is 0.40% and 0.46% in the slice and 1.58% and 1.75% at the top. Coverage is
99.71% of lines and 98.81% of branches in the slice and 99.49% and 98.48% at the top. The mutants
check catches 30 of 30 and 20 of 20 in the slice and 29 of 30 and 20 of 20 at the top, whose
survivor is the one at ``tbin_bucket_buffers.sv`` line 428 that the README lists. The figures
equal those of slice-vt-1, top-route-10 and clean-1.

Own checks and hand-off
-----------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slice CI checks and floorplan targets (``ci``, ``utilization``, ``slvt``, ``chains``,
       ``floorplan``)
     - pass; utilization 49.93% at start, SLVT 16.56% of placed cells, 5,654 flops on 20 chains
   * - ``top-ci`` (channels, reserved tracks and padding at placement, outline)
     - pass; widest channel 7.056 um, 0 padding misses of 6,996, die 168,627.6 um²
   * - ``shift-sim-slice``, ``shift-sim-top``
     - pass; 20 of 20 and 176 of 176 chains
   * - ``fourstate``
     - pass at both levels, every reset sequence
   * - ``own-sim-tests``
     - pass; each script fails its bad inputs
   * - ``fabric-stages``, ``fabric-stages-test``
     - pass; 513 of 513 bits; fails on each damaged database
   * - ``flat-timing``
     - pass in ``func`` and ``shift`` at slow and fast; setup +11.8 ps (``shift`` +890.6 ps),
       hold +5.2 ps slow and +2.6 ps fast
   * - ``hierarchy-skew``
     - pass; 74.2 ps at slow, 58.6 ps at fast
   * - ``clock-trunk-layers``
     - fail; slice 176 segments (85.7 um) below M5, top 870 segments (392.3 um) below M6
   * - ``own-timing-tests``
     - pass; each script fails its bad input
   * - ``final-rules`` (padding at both levels, reserved M7 tracks)
     - pass; 0 padding misses, 0 shapes on reserved tracks
   * - ``handoff`` (views, ``pin-order-check``, view check, manifest)
     - pass; 199 and 1,696 pins match their pin orders, the views agree, the manifest names
       release-1 and commit f0d83aa with no uncommitted change

The target ended at 12:05 with exit status 2, because the trunk-layer check failed. Every other
group of checks finished and passed. In the last step each group's sub-make took part in the
parallel job slots, so ``hierarchy-skew``, ``clock-trunk-layers`` and ``own-timing-tests`` ran side
by side on core 14. The two timing cases of ``own-timing-tests``, which write the same placement
inputs, ran one after the other. The README lists this among the weaknesses.

The excerpt ``excerpts/release-1_signoff.txt`` holds the verdict lines.

What the run shows
------------------

One ``make signoff`` from an empty build folder rebuilds both levels byte for byte, gives SIGNOFF
PASS at ``tbin_slice`` and ``tbin_top``, runs every own check inside the target and writes the
hand-off views. The own checks pass except the clock-trunk layer reports, whose misses stand in
``signoff/pending`` with the cell count and the unsorted insert rate, so the design is not signed
off. ``signoff run --release`` was not run at either level, because items are open at both.
