slice-route-9: the slice with its M6 straps spread over the pitch
=================================================================

This run rebuilds the slice from its power grid on the flow of commit 9cfcc21, which places each
M6 ground strap half a pitch (2.7 um) from its power strap and leaves M6 underated in global
routing, the fix that slice-trunk-probe-1 found for the clock trunk. Synthesis and the floorplan
were unchanged and were not rerun. The run shared the machine with the top's ECO and sign-off, so
its times are longer than those of slice-route-8.

.. list-table::
   :header-rows: 1

   * - stage
     - slice-route-9
     - slice-route-8
   * - placement, setup WNS and TNS
     - +2.1 ps, 0
     - -3.0 ps, -6.5 ps
   * - clock tree, setup and hold WNS
     - +0.1 ps, +8.0 ps
     - not recorded
   * - global route, overflow, wire length
     - 0, 391,507 um (M6 11.2% used)
     - 0, 395,531 um (M6 12.3% used)
   * - detailed route, violations after each iteration
     - 13,452, 2,230, 1,716, 44, 0 (64 min, 6 threads)
     - 13,200 ... 24, 0
   * - clock trunk below M5 beyond pin access, routed database
     - 171 segments, 86.4 um
     - 250 segments, 325.3 um
   * - clock trunk below M5 after the ECO
     - 178 segments, 93.9 um
     - 246 segments, 326.2 um (slice-eco-4)

The trunk's wire below M5 fell to just over a quarter. What is left lies within a few microns of
the pins of the trunk's buffers and clock gates (up to 3.8 um on M4), where the detailed router
leaves the guide's layers to reach a pin; global routing no longer takes a trunk net off M5 and
M6. The report counts as pin access only wire within 0.5 um of a pin, less than one routing cell.

ECO
---

The ECO stage repaired 17 slew violations (30 buffers) and 20 hold endpoints (24 buffers), found
no setup violation on the parasitics of the routed database, buffered 34 pins over the slew limit,
and routed all 43,594 signal nets again to no violation (13,513, 2,243, 1,579, 35, 0; 50 minutes).
A sign-off run on that database was stopped after its first 21 checks, since one had failed::

    FAIL  slack        35 of 36 items passed, 191 s
            fail setup/func/SS: -0.011184 ns (at least 0), u_manager/link_old[0]$_DFFE_PP_/QN to
            u_manager/chunk_next[496]$_DFFE_PP_/D; 44 of 11669 endpoints miss, by 0.2455 ns in all

lvs, macros, electrical, power, exceptions, routing and bench passed before it was stopped; drc,
ir, mutants, coverage and gatesim did not run. Routing every net again moved setup by about 12 ps
on the bucket manager's chunk table, where slice-eco-4 had kept +0.6 ps. The ECO now repairs setup
with 15 ps to spare (commit 5089134), and the ECO stage ran again on the same routed database.

slice-eco-5
-----------

The second ECO (commit 5089134) found 122 endpoints under the 15 ps margin, resized 16 cells
(2 up, 14 to a faster threshold voltage) and could do no more on the chunk table's paths; it
repaired 17 slew violations and 20 hold endpoints and routed every net again to no violation
(13,656, 2,286, ..., 1, 1, 0). The whole sign-off run ended in SIGNOFF FAIL on slack alone::

    fail setup/func/SS: -0.015344 ns (at least 0), u_manager/link_old[0]$_DFFE_PP_/QN to
    u_manager/chunk_next[491]$_DFFE_PP_/D; 17 of 11669 endpoints miss, by 0.07394 ns in all
    SIGNOFF FAIL tbin_slice (not signed off): 27 passed; failed: slack

.. list-table::
   :header-rows: 1

   * - figure
     - slice-eco-5
     - slice-eco-4
   * - setup WNS at SS, failing endpoints
     - -15.3 ps, 17
     - +0.6 ps, 0
   * - hold WNS
     - +5.0 ps (FF)
     - +5.8 ps
   * - static IR drop
     - 0.46%
     - within 0.5%
   * - power
     - 33.74 mW
     - 33.76 mW
   * - clock trunk below M5 beyond pin access
     - 172 segments, 88.9 um
     - 246 segments, 326.2 um

Every other check passes, DRC, LVS and IR among them. The margin did not help, because repair
finds no move on these paths once they are routed: the chunk table's next-chunk registers hang off
one register each of the link walk, and their slack was already +0.1 ps at the clock tree and
+2.1 ps at placement. The spread straps changed the placement and routing enough to move these
paths by about 15 ps either way. A fix belongs before routing (setup margin in the global-route
stage's repair, or in placement), and has not been run. slice-eco-4 stays the signed-off slice,
but the top from top-route-8 on is built over the spread straps of this one.

slice-route-10 and slice-eco-6
------------------------------

The slice ran again from global routing with setup repaired to 15 ps to spare there (commit
3b0f104), where cells can still move. Detailed routing went 13,679, 2,087, 1,825, 51, 0, and the
ECO routed every net again to no violation (13,559, 2,044, 1,578, 36, 1, 1, 0). The whole sign-off
run ends in SIGNOFF OPEN, with every check passing but setup::

    fail setup/func/SS: -0.004374 ns (at least 0), u_manager/link_old[0]$_DFFE_PP_/QN to
    u_manager/chunk_next[201]$_DFFE_PP_/D; 12 of 11669 endpoints miss, by 0.02863 ns in all
    SIGNOFF OPEN tbin_slice (not signed off): 27 passed; open: slack

Setup moved from -15.3 ps on 17 endpoints to -4.4 ps on 12, on the same chunk-table paths. Hold
+5.3 ps, IR drop 0.46%, 33.74 mW. The top of top-route-8 was built and signed off on the views of
slice-eco-5, not on these.
