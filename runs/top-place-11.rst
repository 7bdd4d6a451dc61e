top-place-11: the wider central fence and thinner placement on the committed derating, to global route
=======================================================================================================

The probe of top-place-10 again (central fence over 360 um of the spine, placement density
0.45), this time on the committed global-route derating (M2 0.25, M3 to M7 0.15) and on the flow
of commit ef59b47, which also keeps the placement padding in the global-route stage and names
the clock-trunk nets apart from their buffers. The floorplan and density changes are not
committed. It ran on two cores beside the sign-off run, with the slice views of slice-eco-1.

- after the tree: setup WNS +10.3 ps, hold WNS +8.9 ps, 3,213 hold buffers (the same as
  top-place-10, whose stages up to the tree were the same);
- global route: **no overflow**, M2 demand 476,392 (38.0% of its resource), M4 412,994;
- its repair and detailed routing had not run when the results were committed, so its effect on
  the router's violations over the collect FIFOs is still to be measured.

So the thinner central placement routes globally on the committed derating, with better slack
after the tree than top-route-2 (-1.3 and +8.2 ps). It is the candidate for the next top run.
