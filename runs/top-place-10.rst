top-place-10: a probe of a wider central fence and a thinner placement at the top
================================================================================

This probe ran the top from the floorplan to global routing on the flow of commit ad2a067 with
three changes that were not committed: the central units' fence spans 360 um of the spine
instead of 220 um, global placement aims at a density of 0.45 instead of 0.6, and global routing
derates M2 by 0.4 and M3 by 0.3 (M4 to M7 by 0.15). It used the slice views of slice-eco-1, the
same as top-route-2. Its aim was fewer router violations on M2 and M3, where the detailed route
of top-route-1 stalled: the placed picture of top-place-9 shows the central fence packed at the
placer's density while the rest of the spine is nearly empty.

.. image:: pictures/tbin_top_place10.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-2 (committed flow)
     - top-place-10 (probe)
   * - setup WNS after placement
     - +6.8 ps
     - +24.4 ps
   * - setup and hold WNS after the tree
     - -1.3 and +8.2 ps
     - +10.3 and +8.9 ps
   * - hold buffers after the tree
     - 3,091
     - 3,213
   * - global-route overflow
     - 0, in 7 minutes
     - 124 (114 of it on M6) after ten extra iterations, in 22 minutes
   * - global-route demand on M2
     - 473,680
     - 397,521
   * - global-route wire
     - 837,873 um
     - 866,809 um
   * - setup WNS after repair at global route
     - -43.7 ps (one endpoint, ``fab_out_valid``)
     - +2.0 ps
   * - hold WNS after repair at global route
     - +9.2 ps
     - -17.0 ps, after about an hour of hold repair that added two buffers

The probe stopped in the incremental global route after repair, which fails on congestion
(``GRT-0116``) because only the first global route allows it. So the thinner placement helped setup, and
the lower M2 demand came from the heavier M2 derating (top-place-11, with the committed derating,
put 476,392 on M2), but the extra M2 and M3 derating pushed the spine's M6 over
its capacity where the collect FIFOs sit, and hold repair on those detoured wires made no
progress. Its effect on detailed routing was not measured. A next try would keep the committed
derating (which routed with no overflow) and take only the wider fence and the lower density.
