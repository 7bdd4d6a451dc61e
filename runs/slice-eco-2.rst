slice-eco-2: the slice ECO with routed-net slew buffering, signed off
=====================================================================

This run repeated the slice's finish and ECO stages from the routed database of slice-route-6
(RTL ab1413f) on the ECO script of commit f68b5f2, in a build folder of its own, and wrote the
views, then ran ``signoff run signoff/tbin_slice.toml --record``. Changes against slice-eco-1:

- the ECO reads the extracted parasitics once for each corner (before, one read without a
  corner, after which the flow saw only 1 hold endpoint under its 5 ps margin while sign-off
  read +1.3 ps);
- hold repair keeps 8 ps instead of 5, because hold inside a block reads a few ps worse in flat
  timing across the hierarchy than alone;
- after repair, every pin still over the slew limit on the extracted parasitics gets a buffer
  halfway between its driver and the load. It found one, the pin of slice-eco-1's miss
  (``u_entry_store/bank_error[1]``, 445.8 ps), and buffered it.

The ECO found 10 slew violations for repair and 4 hold endpoints, unrouted 2,878 nets
(2,817 of them beside changed cells), and the router went from 8,710 violations after its
first iteration to 715, 337, 24 and 0.

The first sign-off run passed every check but ``electrical``, which failed only because its
pending row (``tbin_slice:electrical``) no longer had a miss to cover. With the row removed, the
second whole run gave **SIGNOFF PASS** (27 checks passed; frozen, antenna, rebuilt, levels, goals,
faults and record not applicable): setup +8.4 ps, hold +5.1 ps, power 33.76 mW, 23,548 timed
endpoints. The excerpt is ``excerpts/slice-eco-2_signoff.txt``; ``signoff.csv`` holds its figures.

Not in this run: the top of top-route-3 was built on the views of slice-eco-1, not on these.
The project's padding report finds 258 padded cells without their free site on this database
(257 on slice-eco-1); they come from the legalisation in the global-route stage, which runs
without the padding (0 misses after the clock tree, 253 after global route).
