=================
Integration notes
=================

``tbin_top`` is a hard macro that you place twice in the GPU, once for each half of the shader
array. It contains eight placed copies of the hardened partition ``tbin_slice`` and 40
``fakeram_256x64`` SRAMs. Its ports and registers are specified in the Interface, and its
floorplan, clocking and budgets in the Specification. Both levels pass the sign-off command
(slice-vt-1 and top-route-10, and again in the release run release-1, which rebuilt both final
databases byte for byte), but the design is not signed off, and every figure that still misses is
listed under Open items. The figures below name slice-vt-1 and top-route-10, and they are the
release's figures too.

Outline and placement
=====================

The outline is 586.980 x 287.280 um and was fixed at RTL freeze. Two rows of four slices of
137.970 x 114.210 um face a horizontal spine from y 118.530 to 168.750 um, and the south row is
the north row mirrored about the x axis. Place the block unrotated (R0) or mirrored about the x
axis (MX). Both keep the reserved M7 tracks and the M9 straps vertical and at the x positions
given below, whereas a rotation by 90 degrees turns them across your own M7 and M9. Choose the
position so that the reserved tracks fall on your M7 track grid and the bump feed points (see
Power) lie under your bumps.

Pins
====

The pin orders are the generated files ``doc/pins/tbin_top.pins`` and ``doc/pins/tbin_slice.pins``.
``scripts/pin_order.tcl`` writes them from the final databases (``make pin-order``), and
``make pin-order-check`` holds the databases to them. Each line gives a pin's interface, edge,
order along the edge, layer, offset and pitch. Offsets run from the west end of the north and
south edges and from the south end of the west and east edges. The top file was written again
from the floorplan of the current flow, which puts ``fab_clk`` on M6 at 157.968 um. The final
databases of release 1.0 (top-route-10, release-1) and of clean-2 have it on M4 at 144.012 um and
match the earlier file in all 1,696 pins. The four north clock and reset pins are
``gpu_clk``, ``gpu_rst_n``, ``pclk`` and ``presetn`` from west to east, and the scan field holds
``scan_en``, ``scan_in[175:0]`` and ``scan_out[175:0]``.

=====  ==========================  ======  ======================  ==================
Edge   Pins                        Layer   Pitch (um)              Offsets (um)
=====  ==========================  ======  ======================  ==================
North  intake (130)                M7      0.128                   244.624 to 261.136
North  resolve (18)                M7      0.128                   261.264 to 263.440
North  clocks and resets (4)       M7      0.128                   287.120 to 287.504
North  APB (81)                    M7      0.128                   287.632 to 297.872
North  sorted list (82)            M7      0.128                   331.920 to 342.288
West   fabric in (513)             M4, M6  0.100 or more           118.800 to 157.840
West   ``fab_rst_n``, ``fab_clk``  M4, M6                          143.292, 157.968
East   fabric out (513)            M4, M6  0.100 or more           118.800 to 157.840
South  scan (353)                  M7      0.128                   270.992 to 316.048
=====  ==========================  ======  ======================  ==================

The fabric bus stands in bit order at the same heights on both edges, valid first from the south
end at y 118.800 um, on every other M6 track off the power-strap bands and every third M4 track,
merged by height (``flow/top/floorplan.tcl``, section "Place the fabric bus in bit order"). Every
bit therefore leaves the east edge at the height where it entered the west edge, and
``make pin-order-fabric`` checks this on the final database.

The slice file comes from the signed-off slice-vt-1. Every slice pin is on M5 on the spine edge,
which is the south edge of the slice as drawn.

=============================================================  ==============  ===================
Pins                                                           Pitch (um)      Offsets (um)
=============================================================  ==============  ===================
``scan_in[19:0]``, ``scan_en``                                 0.672 to 0.720  3.084 to 16.956
``rst_n``                                                                      17.676
``command_valid``, ``command_data``, ``command_credit`` (71)   0.672 to 0.720  18.348 to 66.972
``gpu_clk``                                                                    68.988
``list_credit``, ``list_valid``, ``list_data`` (79)            0.576 to 0.624  71.004 to 118.908
``event_*`` (6)                                                0.576 to 0.624  119.532 to 122.604
``scan_out[19:0]``                                             0.576 to 0.624  123.228 to 134.892
=============================================================  ==============  ===================

Layers
======

The block routes signals on M1 to M7, the slices on M1 to M6 only, and uses M8 and M9 for power
only. Every fourth M7 track over the whole outline is reserved for your routes across the GPU.
The reserved tracks lie at x = 0.208 + k * 0.256 um (k = 0 to 2,292) from the west edge, which is
every fourth track of the M7 grid of 0.064 um pitch from offset 0.016 um. The block's own M7
track grid leaves them out, and no signal wire, power shape or via pad of the block sits on them.
On the final database of top-route-10 the reserved-track report finds 0 of 6,292 signal shapes and
0 of 23,799 power shapes on them.

The LEF abstract obstructs M7 in strips of 0.080 um that leave a channel of 0.176 um centred on
each reserved track, so a chip wire of the minimum width (0.032 um) on the track keeps its
0.072 um of spacing to both strips. Every other obstructed layer, M8, M9 and the Vt layers
included, is obstructed over the whole outline. ``flow/handoff/export.tcl`` writes these
obstructions.

Power
=====

The block has one supply, ``VDD`` and ``VSS``. Its grid (``flow/top/pdn.tcl``) is a mesh of M8
strap pairs, 1.6 um wide and laid over the slices' M6 straps, and of M9 strap pairs, 1.6 um wide
and 10 um apart. The M8 pairs are 5.4 um apart. Flip-chip bumps feed the mesh on a 50 um pitch for each rail. The 72 ``VDD`` bumps sit at
(25 + 50i, 25 + 50j) um and the 55 ``VSS`` bumps at (50 + 50i, 50 + 50j) um from the lower left
corner, each a 16 um pad that feeds every M9 strap of its net under it at five points.
``signoff/tbin_top_bumps.toml`` lists these feed points, generated by ``scripts/top_bumps.tcl``.
They are the sources of the IR analysis, so the figures below hold only if your bumps sit there.

The static IR limit of 2.5% per rail is shared between the levels, because their drops add. The
sign-off counts each SRAM at its Liberty power on the bench's activity plus 3 mW, about 5.3 mW in
slice-vt-1, which is more than the 3 mW a SRAM that the limit asks for. The drop outside the bumps
is yours.

==========  ==============  ==========================================  ====================
Level       Share           Figure                                      Run
==========  ==============  ==========================================  ====================
Slice       0.5%            0.40% on ``VDD``, 0.46% on ``VSS``          slice-vt-1 sign-off
Top         2.0%            1.58% on ``VDD``, 1.75% on ``VSS``          top-route-10 sign-off
Block       2.5% per rail   1.98% on ``VDD``, 2.21% on ``VSS``          sum of the two
==========  ==============  ==========================================  ====================

Clocks
======

======== ======== ========================================== ====================================
Clock    Period   Pin (``doc/pins/tbin_top.pins``)            Serves
======== ======== ========================================== ====================================
gpu_clk  1.25 ns  North edge, M7, x 287.120 um (near middle) Everything except the fabric and APB
fab_clk  1.0 ns   West edge, M6, y 157.968 um                The two fabric stages
pclk     10.0 ns  North edge, M7, x 287.376 um               The APB slave
======== ======== ========================================== ====================================

The three clocks are asynchronous to each other, and no clock is divided. ``gpu_clk`` runs as an
M7 trunk from its pin to the spine and as a balanced M6 tree along it to the top's registers and
the eight slice clock pins. The top's tree is balanced to the slice latency that the slice's
views give (216.6 ps at SS, 133.9 ps at FF), and the ECO then delays each clock gate whose
registers arrive more than 75 ps before the latest top register. On the extracted top-route-10
with slice-vt-1 (``make hierarchy-skew``) ``gpu_clk`` reaches the top's registers 476.2 to
550.4 ps after the pin at SS and 272.1 to 317.8 ps at FF, and the skew across the hierarchy,
slice registers and SRAM clock pins included, is 74.2 ps at SS and 58.6 ps at FF against 100 ps.

The port budgets count from the mean clock arrival at the port registers, and the Liberty arcs
already contain the tree. Your side of each path gets the outside share below.

========================  ====================  ============
Ports                     Outside share         Outside time
========================  ====================  ============
Intake and resolve        45% of ``gpu_clk``    562.5 ps
Sorted list               40% of ``gpu_clk``    500 ps
Fabric input and output   50% of ``fab_clk``    500 ps
APB                       50% of ``pclk``       5.0 ns
========================  ====================  ============

Resets
======

Every reset is active low, asserted asynchronously and released through a synchronizer in its own
domain. You can assert and release the resets in any order, but the clock of a domain must run
while its reset is low. ``intake_ready``, ``resolve_ready``, ``list_valid`` and ``apb_pready``
fall as soon as their reset falls. These are the only combinational paths from an input to an
output. The top's Liberty views carry them as arcs from ``gpu_rst_n`` and ``presetn``, and the
Specification, section Timing budgets, gives their bounds. The minimum lengths below are copied from the Specification, section Resets, and the
Interface, section Resets at the ports, gives the cycle from which each port accepts transfers
again.

=============  ====================================================
Reset          Minimum low time
=============  ====================================================
``gpu_rst_n``  32 ``gpu_clk`` cycles and 4 ``pclk`` periods (40 ns)
``fab_rst_n``  4 ``fab_clk`` cycles
``presetn``    4 ``pclk`` cycles
=============  ====================================================

Scan
====

The block has full scan with 176 chains of at most 400 flops, one clock domain to a chain, each
from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 159 belong to the slices (slice k uses chains
20k to 20k+19) and chains 160 to 175 to the top. Each slice chain holds 282 or 283 flops (5,654
a slice, slice-vt-1). In top-route-10, chains 160 to 162 hold 342 ``fab_clk``
flops each, chains 163 to 174 hold 346 or 347 ``gpu_clk`` flops and chain 175 holds 78 ``pclk``
flops. The reset synchronizer flops stay out of the chains. The tester holds ``scan_en`` at 1
while it shifts, with every clock at 10.0 ns, and every clock gate is then open. The ``shift``
constraints leave ``scan_en`` free, so its paths to every scan-enable pin are timed within the
10 ns period after the tester's 5 ns. The shift simulation of top-route-10's
final netlist (``make shift-sim-top``) shifted through all 176 chains in 667 cycles at 10 ns.

Views
=====

``make handoff`` (``flow/handoff/handoff.mk``) writes the views of both levels from their final
databases, runs ``make pin-order-check`` and a check that holds the views against each other and
against the sign-off configuration, and then writes ``manifest.txt``. The manifest names the
hand-off run, the commit, the source databases and each file with its size, SHA-256 and the
script that wrote it. The hand-off of release 1.0 is run release-1, written by ``make signoff``
on the rebuilt final databases, and it passed its view check and the pin order check.

========  ==========================================================================================
View      Contents
========  ==========================================================================================
GDS       Routed layout with fill, copied from the final stage together with the final database.
LEF       Abstract with the pins and the obstructions described under Layers.
Liberty   Functional mode, one file per corner: SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
          (0.77 V, 0 C). Each is written in a session of its own with that corner only, on the
          extracted parasitics, from the SDC without driving cells. The arcs count from the clock
          port and include the clock tree. ``VDD`` and ``VSS`` appear as plain input pins.
Netlist   Verilog of each level, with and without supply pins.
SPEF      One file per level, which serves every corner, because ASAP7 has one extraction rule set.
SDC       One file per mode (``func``, ``shift``) and level, written by ``write_sdc``. The port
          delays name an internal register clock pin as reference, so they serve timing on the
          netlist rather than on the Liberty abstract. Times are in ps and capacitances in fF.
========  ==========================================================================================

The SRAM has one Liberty model, typical only, which is used under a 10% derate at every corner.
Every arc of the Liberty views and every timing figure that passes through an SRAM is therefore an
estimate.

Open items
==========

The release run release-1, one ``make signoff`` from an empty build folder, gave SIGNOFF PASS at
both levels, and every own check passed except the clock-trunk layer reports. The design is
therefore not signed off, and the items below stay open. ``signoff run --release`` was not run.
The later whole run clean-3, with both levels' trunks routed first, gave SIGNOFF PASS at both
levels with the lock check applied, and the trunk figures below.

==================  ===========================================================  ==================
Item                Figure                                                       Run
==================  ===========================================================  ==================
Clock trunk layers  Slice 17 segments below M5 beyond pin access (5.8 um).       clean-3,
                    Top 219 segments below M6 (77.9 um), 865 before the top      slice-route-12,
                    routed its trunk first (clean-2). The rest are jogs          trunk-probe-5
                    through windows of neighbouring trunk pins and, at the
                    top, vias at the corners of the M5 windows. The current
                    flow routes the stray trunk nets again in later passes,
                    which met the slice's rule (0 segments) in
                    slice-route-12 and left 73 segments (26.8 um) on a top
                    probe. No whole run has used those passes yet.
Cell count          344,184 cells at synthesis and 377,053 placed, against       release-1
                    195,000.
Unsorted keys       0.140 inserts a cycle with 300 random keys on one 2x2        bench
                    block, against 4 in depth order.                             ``test=unsorted``
==================  ===========================================================  ==================

Build targets
=============

========================  ==========================================================================
Target                    Result
========================  ==========================================================================
``make bench``            Runs the slice and top testbenches on the RTL.
``make model``            Runs the Murphi models of the bucket store, outside CI.
``make slice``            Builds ``tbin_slice`` from the RTL to GDS and writes its views.
``make top``              Builds ``tbin_top`` to GDS on the finished slice.
``make signoff``          Rebuilds every level from a clean checkout and runs the sign-off, the
                          project's own checks and ``make handoff``. It took six hours in clean-3.
``make handoff``          Writes the views and the manifest of both levels from the final databases.
``make pin-order``        Writes the pin order files from the final databases, and
                          ``make pin-order-check`` compares the databases with them.
``make pictures``         Draws the layout pictures of both levels into ``runs/pictures``.
========================  ==========================================================================
