clean-1: make signoff from an empty build folder
================================================

This run is ``make signoff`` on commit bd4eba3, started at 00:41 UTC in an empty build folder, with
the threads and cores of the committed makefiles (slice stages on 4 threads, its routing on 6, the
top's stages on 4 and its routing and ECO on 8). It is the first run of the whole sign-off target
from a clean checkout. The target builds the slice, with the top's synthesis beside it, then runs
the slice's sign-off beside the top's layout, then the top's sign-off and the project's own checks.

Slice
-----

The slice went from synthesis to its views in 1 hour 41 minutes (00:41 to 02:22). Its final
database, netlist and slow, typical and fast Liberty and LEF views are byte-identical to those of
slice-vt-1 and slice-rebuild-1, so the later slice changes (6d807f5, 5a00ff0, e9f8f20) change
nothing in the result. The whole sign-off run of the slice gives::

    figures: ... synth_cells=40995 ... cell_area_um2=5827 ... power_mw=33.743 period_ns=1.25
             setup_slack_ns=0.011792 hold_slack_ns=0.005324 timed_endpoints=23548 ...
    SIGNOFF PASS tbin_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slice's CI checks and floorplan targets that the target runs after it pass (``ci``,
``utilization``, ``slvt``, ``chains``, ``floorplan``).

Top
---

The top's synthesis ran beside the slice. Its floorplan, power grid, scan, placement, clock tree
and global route took 22 minutes (02:22 to 02:44), and every database up to the global route is
byte-identical to top-route-10's. Detailed routing took 94 minutes on 8 threads (02:44 to 04:18),
from 15,484 violations to 0, and its database is again byte-identical to top-route-10's. The
extracted SPEF differs only in its date line. The ECO read the same figures as top-route-10's
(registers from 410.7 to 513.9 ps, gates raised to 438.9 ps, 23 gate delay buffers).
The ECO took 80 minutes and the router's violations fell exactly as in top-route-10 (15,118,
3,541, 2,440, 92, 25, 19 ... 0). The ECO, VT and final databases, the final DEF and the netlist are
byte-identical to top-route-10's, and the GDS differs only in its header date. The final database
was written at 05:40. The whole sign-off run of the top gives the figures of top-route-10::

    figures: bench_inserts_per_cycle=4 ... bench_inserts_per_cycle_unsorted=0.14
             bench_resolve_latency_cycles=10 synth_cells=16224 ... cell_area_um2=4706.6
             power_mw=288.01 period_ns=1.25 setup_slack_ns=0.041123 hold_slack_ns=0.003231 ...
    PASS  drc          3 of 3 items passed, 2028 s
    PASS  mutants      2 of 2 items passed, 2034 s
    SIGNOFF PASS tbin_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

The project's own checks were started by hand beside the top's sign-off, with the same targets
as the sign-off target and on the same build folder, and the target itself was stopped after the
top's verdict, before it reached them. They give:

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
   * - ``fabric-stages``, ``fabric-stages-test`` (commit 9a8d987, run from that checkout)
     - pass; 513 of 513 bits; fails on each damaged database
   * - ``flat-timing``
     - pass in ``func`` and ``shift`` at slow and fast; setup +11.8 ps, hold +5.2 ps slow and
       +2.6 ps fast
   * - ``hierarchy-skew``
     - pass; 74.2 ps at slow, 58.6 ps at fast (the fast corner in the second sitting)
   * - ``clock-trunk-layers``
     - fail; slice 176 segments (85.7 um) below M5, top 870 segments (392.3 um) below M6
   * - ``final-rules`` (padding at both levels, reserved M7 tracks)
     - pass; 0 padding misses, 0 shapes on reserved tracks
   * - ``own-timing-tests`` (second sitting)
     - pass; flat timing fails at 1000 ps (setup missed by 227.1 ps), the skew check fails with six
       delay cells ahead of one slice (912.1 ps), the trunk check fails with a trunk on M3
       (177 segments, 104.5 um)

Second sitting
--------------

The fast corner of ``hierarchy-skew`` and ``own-timing-tests`` were stopped unfinished in the
first sitting, so that the run could be recorded within its time. They were run afterwards on the
same build folder from commit f0d83aa, whose timing scripts and test cases are those of bd4eba3
(``make hierarchy-skew`` and ``make own-timing-tests``), and both pass. The slow corner of the skew
check gave 74.2 ps again.

What the run shows
------------------

A clean build of the current flow reproduces the signed-off slice and top byte for byte, and both
levels give SIGNOFF PASS in one ``make signoff`` from an empty build folder. The hand-edited stamps
of top-route-10 (its record) did not hide a change: the clean run rebuilt those stages from
scratch. The design is still not signed off, because the clock-trunk layer reports fail on both
final databases and the cell count misses the plan (``signoff/pending``). The own checks ran by
hand beside the target, not inside it.
