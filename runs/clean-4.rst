clean-4: make signoff with the reset arcs, scan_en and the SLVT share timed and checked
=======================================================================================

This run is ``make signoff HANDOFF_RUN=clean-4`` in a fresh clone of the repository beside the
locked limits, with an empty build folder, started at 14:24 UTC on commit 847cd58. While the
slice's trunk was being routed the clone moved to commit 0957675, which changes no input of a
stage that had run (it adds the own checks, the documents and a fix of the SLVT hold-down), so
every stage ran with the files of 0957675. It is the first whole run with the trunk stage's later
passes and with route stages on twelve threads. The commit enables the timer's asynchronous clear
arcs in every timing and view session, bounds ``presetn`` by one ``pclk`` period and every reset
by 10 ns in ``shift``, leaves ``scan_en`` free in the ``shift`` mode of both levels, repairs the
slice's hold with ``scan_en`` free, and holds the SLVT share in the VT stages of both levels.
Sign-off's lock check applied at both levels and passed.

Slice
-----

The slice went from synthesis to its views in 1 hour 50 minutes (14:24 to 16:14). The trunk's
second pass routed 8 of 13 stray nets again and the third 4 of 5, each without a violation
reported by the router. The detailed route took 30 minutes (13,867, 1,622 ... 0 violations) and
the ECO 30 minutes. The slice's sign-off failed::

    FAIL  lvs          6 of 7 items passed, 164 s
    FAIL  routing      4 of 6 items passed, 449 s
    FAIL  record       13 of 15 items passed, 0 s
    figures: ... setup_slack_ns=0.033467 hold_slack_ns=0.003898 ... timed_endpoints=29217 exceptions=1
    SIGNOFF FAIL tbin_slice (not signed off): 26 passed; failed: routing, lvs, record; ...

The routing and LVS items name one short on M4 between two trunk nets::

    rules/Short/M4: clknet_0_u_command/entry_clock[4] and clknet_0_u_command/entry_clock[6] at 34.663 6.876 um

The trunk databases of each pass show where it came from. After the second pass, ``entry_clock[6]``
has an M4 jog from x 34.380 to 34.764 um at y 6.876 um between two M5 wires. The third pass routed
``entry_clock[4]`` again with the other 123 trunk nets as fixed wire, and laid its M3 to M4 via and
a 27 nm M4 stub on that jog, with no violation in its own report. The short then stayed through the
detailed route and the ECO, since both nets were fixed wire there. Commit f014bfd adds
``trunk::overlaps``, which decodes the metal of the rerouted and the kept nets, and a later pass
now stands only if it finds none. On this run's databases it names the overlap after the third
pass and nothing after the second (and nothing after the top's second and third passes).

The record items fail as the constraints change expects: with ``scan_en`` free in ``shift`` the
timed endpoints rose from 23,548 to 29,217, and the exceptions fell from 2 to 1 with the case
analysis gone from the shift file. Slack, clocks, corners and every timing item passed, the
shift mode included, so ``scan_en`` met setup and hold to every scan-enable pin of the slice at
SS and FF (setup +1,116.8 ps in shift at SS, hold +3.9 ps at FF over all endpoints).

Top
---

The top's floorplan, placement, clock tree and global route took 14 minutes (16:14 to 16:28).
The trunk stage took 52 minutes on twelve threads: the first pass routed the 217 trunk nets alone
(19 minutes), the second found 73 stray nets and routed 30 of them again, the third found 51 and
routed 28 again, all without a violation reported. ``trunk::overlaps`` finds no overlap on the
second and third passes' databases. The detailed route round the fixed trunk took 71 minutes
(15,440 ... 0 violations). The ECO read the ``gpu_clk`` registers at slow from 414.2 to 511.4 ps
and raised the gates to 436.4 ps with 10 gate delay buffers, repaired 712 slew pins to 18, kept
217 trunk nets as fixed wire and routed 5 again, and routed every other net again in about 80
minutes (15,306, 1,766, 1,231, 80, 10, 9, 9, 0). The VT stage swapped 257 cells to RVT on hold
paths and no slew driver, and found the SLVT share at 14.76%, under 24.5%, so it swapped none to
LVT. The final database was written at 19:56 and the target stopped at 19:57 with exit status 2,
5 hours 33 minutes after its start.

The target stopped there because the recipe's second line, which ran the slice's sign-off beside
the top's build, returned the slice's failure, and make ran no later line. The parasitics for the
own checks, the top's sign-off, the own checks and the hand-off were therefore run by hand in the
same clone at 19:59 with the recipe's last two lines unchanged (``make OWN_CPUS=13
own-hierarchy-inputs``, then ``make -j5 -k signoff-top-checks signoff-own-function
signoff-own-flat signoff-own-rules signoff-handoff HANDOFF_RUN=clean-4``). Commit 5b78f2f makes
the recipe run every line and fail at its end.

The top's sign-off passed every check of its own and failed on two::

    PASS  slack        36 of 36 items passed, 147 s
    PASS  routing      6 of 6 items passed, 1344 s
    PASS  drc          3 of 3 items passed, 2668 s
    FAIL  record       14 of 19 items passed, 0 s
    figures: ... cell_area_um2=4691.9 ... setup_slack_ns=0.084827 hold_slack_ns=0.000868
             timed_endpoints=29599 exceptions=21 excepted_endpoints=594 max_delays_ns=12.25
    SIGNOFF FAIL tbin_top (not signed off): 28 passed; failed: levels, record; ...

``levels`` fails because the slice's report says FAIL. ``record`` fails on figures that the
constraints moved (timed endpoints 24,270 to 29,599, exceptions 22 to 21, excepted endpoints 436
to 594, the sum of the bounds 2.25 to 12.25 ns) and on setup, which rose from +41.1 to +84.8 ps.
Setup in ``shift`` at SS is +894.7 ps and hold +0.9 ps at FF in both modes. The worst slew is
301.4 ps at SS, static IR drop 1.75%, and gpu_clk skew at the ports 76.7 ps. The top's record was
not renewed in this session.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``top-ci`` (channels, reserved tracks and padding at placement, outline)
     - pass
   * - ``shift-sim-slice``, ``shift-sim-top``, ``fourstate``, ``own-sim-tests``
     - pass; 20 of 20 and 176 of 176 chains shift, no control output unknown after any reset sequence, each script fails its bad inputs
   * - ``flat-timing``
     - ``func`` passes at both corners: setup +37.7 ps, hold +7.0 ps at slow and +0.9 ps at fast.
       ``shift`` fails at both corners: setup +749.6 ps and hold +7.0 and +0.9 ps, but 79 of
       50,673 scan-enable pins have no timed check
   * - ``hierarchy-skew``
     - pass; 81.7 ps at slow, 61.6 ps at fast
   * - ``clock-trunk-layers``
     - fail; slice 2 segments (0.657 um) below M5, top 96 segments (104.3 um) below M6
   * - ``own-timing-tests``
     - pass; the flat timing fails with gpu_clk at 1,000 ps, with the clear arcs off (no path from each reset to its output) and with ``scan_en`` held at 1 in ``shift`` (50,673 of 50,673 pins untimed); the skew and trunk-layer scripts fail their bad inputs
   * - ``final-rules`` (padding and SLVT share at both levels, reserved M7 tracks)
     - pass; 0 padding misses at both levels, the reserved M7 tracks empty, SLVT 15.59% in the slice and 14.76% at the top
   * - ``top-rule-tests``
     - pass; each rule script fails its damaged placed top, the SLVT share at 100.00% on the top swapped wholly to SLVT
   * - ``handoff``, ``handoff-tests``
     - pass; the views agree, the top's Liberty views carry the four reset arcs, and the check
       fails each of the six damaged inputs, ``missing_reset_arc`` among them

The three checks of the constraints
-----------------------------------

Reset paths to the outputs. Flat timing now times the four paths at both corners of both modes.
In ``func`` at SS (bound, arrival, slack)::

    gpu_rst_n to intake_ready:  arrival 511.7 ps, required 687.5 ps, slack 175.8 ps
    gpu_rst_n to resolve_ready: arrival 523.1 ps, required 687.5 ps, slack 164.4 ps
    gpu_rst_n to list_valid:    arrival 695.8 ps, required 750.0 ps, slack 54.2 ps
    presetn to apb_pready:      arrival 412.4 ps, required 5000.0 ps, slack 4587.6 ps

At FF the slacks are 383.6, 395.4, 339.2 and 4,759.8 ps, and in ``shift`` every bound is 5 ns.
With the arcs left off, as before this commit, the same script on the same design fails with "no
path from gpu_rst_n to intake_ready is timed" for each of the four (``own-timing-tests``). The
hand-off check finds the arcs from ``gpu_rst_n`` and ``presetn`` in all three top Liberty views,
and fails the view whose ``presetn`` arcs were related to ``pclk`` instead.

SLVT share. ``make final-rules`` now counts it on both final databases: the slice holds 15.59% and the top 14.76%, both under 25%. The VT stages
found 15.59% in the slice and 14.76% at the top, under 24.5%, and swapped nothing back. The top
counted 17.55% at placement and 15.06% after the clock tree, so the later stages added RVT and
LVT cells faster than SLVT. The check fails on a placed top swapped wholly to SLVT
(``top-rule-tests``).

``scan_en``. The shift files of both levels leave ``scan_en`` free, so sign-off's ``shift`` mode
now times it at both levels, and its slack and timing checks passed there. Flat timing in
``shift`` reports 50,673 scan-enable and test-enable pins: 50,594 with timed setup and hold (worst
+749.6 ps and +23.4 ps at SS, +26.6 ps hold at FF) and 79 with no hold check. Those are the
pclk-domain scan flops of ``u_apb``: ``scan_en`` was launched on ``gpu_clk`` only, and the
crossing's false hold path from ``gpu_clk`` to ``pclk`` removed their hold check. Commit 603ca44
launches ``scan_en`` on ``pclk`` too. On clean-4's final top with its extracted parasitics every
one of the top's 5,321 pins is then timed, with +316.1 ps of hold into ``u_apb``; a launch on
``fab_clk`` as well gave -114.9 ps from ``fab_clk``'s early tree onto ``gpu_clk`` pins, which no
tester edge makes, so it was left out. With ``scan_en`` held at 1, as before this work, every one
of the 50,673 pins is untimed and the script fails (``own-timing-tests``).

What the run shows
------------------

The three checks now run in ``make signoff``, and each was seen to fail on the timing or views
of the old constraints. The reset arcs are timed and met at both corners and are in the hand-off
views. The SLVT share is counted on both final databases and is under the limit. ``scan_en`` is
timed at both levels by sign-off and across the hierarchy by flat timing, which found the pclk
pins untimed; the fix (603ca44) was checked on this run's top only and has not run whole.

Neither level is signed off in clean-4. The slice fails on a short that the trunk stage's third
pass made (mended in f014bfd, not yet run), and on record figures that the constraints moved
(renewed for the slice in aa7fad5). The top fails only because the slice does and on record
figures, which were not renewed. The recipe of ``make signoff`` stopped after the slice's failure
and is mended (5b78f2f). The next whole run needs f014bfd, 603ca44, the top's record renewed
with ``signoff run --record``, and the VT stages' parasitic reading of fea6107, which no run has
used either.
