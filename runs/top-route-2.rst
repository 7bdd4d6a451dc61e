top-route-2: the frozen top routed on the views of the slice's ECO, detailed routing stopped at iteration 2
==========================================================================================================

The top's placement (top-place-9 settings, RTL of 0272bac) was redone on the slice views of
slice-eco-1, and the clock tree and global route followed on the committed flow of commit
d37d6ca (global-route derating M2 0.25, M3 to M7 0.15, M8 1.0).

Clock tree and global route
---------------------------

- Tree: 3,091 hold buffers; setup WNS -1.3 ps and hold WNS +8.2 ps on placement parasitics.
- Global route: no overflow, 837,873 um of wire, 7 minutes. After repair on global-route
  parasitics the setup WNS is -43.7 ps at one endpoint, ``fab_out_valid``, and hold is +9.2 ps.
  That endpoint's register, ``u_fabric_pipe/out_valid``, is not in the fabric stage's fence (the
  fence takes the cells named ``east_*`` and ``west_*``), so it sits away from its port and
  drives it over two long buffered wires (one of them 101.9 ps of wire delay); repair found no
  move.

Detailed route
--------------

At 6 threads, beside other runs, the router's iterations took 38 and 52 minutes:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
   * - 0
     - 21,570
   * - 1
     - 5,535
   * - 2
     - 4,438

After iteration 2, 4,265 of the 4,438 violations lie in the spine, and 2,237 of them in one box
of 75 x 25 um at the spine's centre (x 250 to 325 um, y 140 to 165 um), over the collect
unit's return FIFOs and their gated clocks. Most are end-of-line keep-outs on M2 and M4 and
spacing on M3. The router's per-iteration reports (``route_drc.rpt-N.rpt`` in the build folder)
show this; the distribution was counted from the second one.

The run was stopped after iteration 2, because at that rate it would not converge within the
session. In its place the same global route was routed again with the router's iterations
capped (``TOP_ROUTE_END_ITER=2``), so that the top has a database, a GDS and a sign-off run,
however dirty; see top-route-3.

What it decided
---------------

The violations are a local density problem at the centre of the spine, not a shortage of
tracks: the spine as a whole uses 38% of M2 and 31% of M4 at global route. The fix to try is to
spread the central units, the wider fence and lower density of top-place-10, on the committed
derating, which routed with no overflow. The fabric output register should join its fence.
