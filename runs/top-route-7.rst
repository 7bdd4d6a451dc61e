top-route-7: the top on the signed-off slice views with the whole outline obstructed
====================================================================================

This run builds the top again on the views of slice-eco-4, written with the abstract that
obstructs the slice's whole outline (commit b327fe9), on the flow of commit 0ff3cb8. It follows
top-route-6, whose slice views came from the slice's clock tree.

.. list-table::
   :header-rows: 1

   * - stage
     - top-route-7
     - top-route-6
   * - clock tree: slice latency of the views at SS
     - 218.8 ps (194.2 to 243.4)
     - 177.9 ps (149.3 to 206.5)
   * - clock tree: delay buffers, top registers against slice registers
     - 4, -1.6 ps
     - 2, -1.9 ps
   * - clock tree, setup and hold WNS
     - +48.1 ps, +8.0 ps
     - +48.1 ps, +8.0 ps
   * - global route, overflow, setup and hold WNS
     - 0, +70.9 ps, +9.4 ps
     - 0, +70.0 ps, +6.2 ps
   * - detailed route, violations after each iteration
     - 18,806, 3,741, 2,784, 172, 88, 48, 42, 42, 2, 2, 2, 0
     - 19,715, 3,701, 2,884, 127, 32, 23, 23, 4, 4, 4, 4, 0

Detailed routing ended on **no violation** after iteration 11, in about 1 hour 4 minutes on 8
threads, with the whole slice outline obstructed. The tree was balanced to the slice's signed-off
latency (218.8 ps at SS), so the 40 ps offset of top-route-6 is gone at the clock tree.

ECO and finish
--------------

The ECO stage of commit b10a921 ran on the routed database with its extracted parasitics: setup
+12.0 ps and hold -3.3 ps before repair. Repair found 257 slew violations (259 buffers, 21 cells
resized), no setup violation and 22 hold endpoints (42 buffers), and buffered 127 pins that stayed
over the slew limit. It then unrouted all 30,707 signal nets and routed them again on the guides of
the incremental global route. The router went 18,870, 3,578, 2,844, 140, 6, 5, 5, 4, 4, 4, 4, 0
and ended on no violation after iteration 11, in 61 minutes on 8 threads; the stage's new check
read its report and passed. The finish stage placed 107,702 fill cells and wrote the GDS.

Sign-off
--------

A whole ``signoff run`` (58 minutes, with other runs on the machine) ended in SIGNOFF FAIL::

    SIGNOFF FAIL tbin_top (not signed off): 22 passed; failed: macros, exceptions; open: ir, drc, lvs, slack, electrical

.. list-table::
   :header-rows: 1

   * - check
     - top-route-7
     - top-route-6
   * - slack
     - setup: list_valid from the gpu_clk reset synchronizer -13.9 ps at SS; hold -4.1 ps at SS
       (4 endpoints), -12.8 ps at FF (56), intake ports into the intake buffer
     - setup +17.7 ps; hold -18.8 ps at SS (7), -16.6 ps at FF (115)
   * - electrical
     - 20 pins over 320 ps at SS, 19 of them scan and APB input buffers fed over 120 um of M7
       from their pins (worst input759/A on scan_in[14], 429.1 ps)
     - 143 pins
   * - lvs
     - no short; 2,904 n-wells without a tap
     - 2 shorts; 2,904 n-wells
   * - drc
     - V7.M7.EN.1 at the same 10 places on the south edge; V2.S.2 gone
     - V2.S.2 twice, V7.M7.EN.1 ten times
   * - macros
     - passes; the pending row is to go
     - LEF differs
   * - ir
     - 3.19% VDD, 3.39% VSS (grid unchanged)
     - the same
   * - exceptions
     - 3 of 22 without a reason
     - passes

The exceptions miss is not the design's: the top SDCs gained three lines (the driving cell's
guard for the views) while the run was reading them, so the reasons were looked up three lines
off. The SDC in the tree passes as before. The own checks on this final database read: padding
0 misses, reserved tracks 0, clock trunk below M6 917 segments (759.1 um), and flat timing at the
fast corner hold +0.6 ps (func), so the slice-boundary hold misses of top-route-6 are gone.

The run showed what the next top (top-route-8) changes: M7 power straps to the die edge (V7),
rows at the port fields so each port's buffer sits at its pin (slew), the slice's tap master at the
top (wells), a denser M8 grid from the spread slice straps (IR), and margins in the ECO because
routing every net again moved hold by up to 18 ps, setup by 14 ps and single slews by 100 ps.
