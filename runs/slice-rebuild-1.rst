slice-rebuild-1: the slice rebuilt from synthesis in an empty build folder
==========================================================================

slice-vt-1 was signed off on slice-eco-6's ECO database, which an earlier flow had made, so it was
not known whether ``make slice`` from a clean checkout reaches the same result through the
present stage order (finish, ECO, VT swap, views). This run checked that.

A worktree at commit e85b196 with an empty build folder ran ``make slice`` with the slice's
stage threads (4, and 6 for detailed routing and the ECO), then a whole
``signoff run signoff/tbin_slice.toml``. The stages took about 1 hour 50 minutes from synthesis to
the views, and the sign-off run 14 minutes. The ECO and VT stages logged::

    eco: 38 pins over the slew limit after repair
    eco: the router left no violation
    worst slack max -4.4
    vt: 28 cells swapped to SLVT
    worst slack max 11.8
    worst slack min 5.8

The netlist of ``6_eco`` and the slow and fast Liberty views and the LEF abstract are identical,
byte for byte, to those of slice-vt-1, so the top runs built on slice-vt-1's views are built on
what a clean run gives. The sign-off run gave **SIGNOFF PASS** (29 checks passed; frozen,
antenna, rebuilt, levels and faults not applicable), setup +11.8 ps and hold +5.3 ps. The excerpt
is ``excerpts/slice-rebuild-1_signoff.txt``. It ran without ``--record``, so ``signoff.csv`` keeps
slice-vt-1's row, whose figures are the same.

The later commits 6d807f5 and 5a00ff0 change how the slice's stages write their output and the
ECO's slew-buffer procedure; the VT stage of 6d807f5 was run again on slice-vt-1's ECO database and
swapped the same 28 cells into the same netlist. A clean run on those commits has not been made.
