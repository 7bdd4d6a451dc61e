slice-route-7: the slice routed again with the padding kept through global route
================================================================================

This run took the slice of slice-route-6 (RTL ab1413f) from its clock tree through the
shift-hold repair, global route, detailed route and finish stages again, on the flow of commit
f32b551, which applies the placement padding in the shift-hold, global-route and ECO stages. It
ran in a build folder of its own, on 4 threads and 6 for the router.

- detailed route: 13,200 violations after iteration 0, then 2,171, 1,567, 24 and 0 (1 hour
  13 minutes);
- the padding report (``scripts/top_padding.tcl``) on the finished database ``6_final.odb``:
  **0 of 13,260** padded cells without their free site, against 258 on slice-eco-2.

So the padding lost before came from the legalisation in the global-route stage, and keeping the
padding there mends it without a cost in routing.

The ECO on this database (slice-eco-3) is the first run of the slice ECO on the shared ECO
procedures. Its first run stopped in the router on a pin without access point
(``u_manager/chunk_count[407]`` SI, DRT-1231), whose name the retry could not read, since the
session log is written in blocks. The retry now reads the router's output from a string. The
second run stopped at the same pin because the cell was looked up without the escapes that the
router prints; that is mended too. The third run had not finished when these results were
committed, so this database has no views and no sign-off yet.
