top-route-8: the top with the fixes that top-route-7's sign-off called for
=========================================================================

This run builds the top from synthesis on the flow of commit 909dec4 (ECO and finish on the flow
of commit 2b7fe1b), with the views of the slice of slice-route-9 written from its routed and
extracted database (``6_final.odb``), before its ECO, so that the top could start while the slice's
ECO ran. Against top-route-7 it changes:

- the slice's M6 ground straps lie half a pitch from the power straps, so the top's M8 pairs come
  every 5.4 um (16.2 um before) over every slice strap;
- the spine's M6 straps are spread the same way, and global routing runs resistance-aware, which
  assigns the clock nets to layers first (top-trunk-probe-1);
- the M7 power straps run to the die edge (V7.M7.EN.1);
- rows stand in the edge channels under the north port field and the scan ports, so each input's
  buffer sits at its pin;
- the top places the slice's tap master, TAPCELL_ASAP7_75t_L;
- the fabric bus is placed in bit order at the same heights on both edges;
- slew is held to 300 ps from placement on and repaired on global routes;
- the ECO repairs setup and hold with 20 ps to spare and slew to 280 ps.

A first detailed route stopped at once on an M8 guide::

    [ERROR DRT-0155] Guide in net apb_pwdata[10] uses layer M8 (16) that is outside the allowed
    routing range [M2 (4), M7 (14)] with via access on [M1 (2)].

With rows at the north edge, a net whose M7 pin and buffer share one routing cell got an M8 guide
beside its M7 one (267 such guides). Detailed routing and the ECO now remove the M8 guides first
(commit 909dec4); every stage ran again from the floorplan, since the procedure sits in the
libraries file that each stage reads.

.. list-table::
   :header-rows: 1

   * - stage
     - top-route-8
     - top-route-7
   * - power grid, M8 pair pitch
     - 5.4 um
     - 16.2 um
   * - placement, slew repair and setup WNS
     - 1,010 nets (6,811 buffers), +11.8 ps
     - not recorded
   * - clock tree: slice latency of the views at SS, delay buffers
     - 216.1 ps, 9 (top registers -184.4 ps from the slice registers before balancing)
     - 218.8 ps, 4 (-95.6 ps)
   * - clock tree, setup and hold WNS
     - +35.2 ps, +7.7 ps
     - +48.1 ps, +8.0 ps
   * - global route: overflow, wire length, slew repair, setup and hold WNS
     - 0, 834,261 um, 47 nets (74 buffers), +47.7 ps, +10.0 ps
     - 0, not recorded, none, +70.9 ps, +9.4 ps
   * - detailed route, violations after each iteration
     - 15,547, 3,129, 2,206, 79, 10, 7, 7, 1 (eight iterations at 1), 0, after iteration 16
     - 18,806 ... 2, 0 after iteration 11

ECO
---

On its routed database the ECO read setup +38.1 ps and hold -4.6 ps before repair. The first ECO
(commit 2b7fe1b) repaired hold with 20 ps to spare. That took 3,236 buffers at 3,176 endpoints,
nearly all scan inputs fed from a neighbouring flop, whose hold slack lies between 10 and 20 ps,
and the incremental global route then stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The ECO now repairs hold with 10 ps to spare (92 endpoints, 97 buffers) and lets its incremental
global route hand overflow to detailed routing, as the global-route stage does (commit 3f1d0ca).
