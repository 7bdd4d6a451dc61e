=================
Integration notes
=================

``tbin_top`` is a hard macro that you place twice in the GPU, once for each half of the shader
array. It contains eight placed copies of the hardened partition ``tbin_slice`` and 40
``fakeram_256x64`` SRAMs. Its ports and registers are specified in the Interface, and its
floorplan, clocking and budgets in the Specification. The top level is not signed off yet, and
every figure that still misses is listed under Open items.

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
south edges and from the south end of the west and east edges. The top file was written from
top-route-6, whose pins are these. The four north clock and reset pins are ``gpu_clk``,
``gpu_rst_n``, ``pclk`` and ``presetn`` from west to east, and the scan field holds ``scan_en``,
``scan_in[175:0]`` and ``scan_out[175:0]``.

=====  ==========================  ======  ======================  ==================
Edge   Pins                        Layer   Pitch (um)              Offsets (um)
=====  ==========================  ======  ======================  ==================
North  intake (130)                M7      0.128                   244.624 to 261.136
North  resolve (18)                M7      0.128                   261.264 to 263.440
North  clocks and resets (4)       M7      0.128                   287.120 to 287.504
North  APB (81)                    M7      0.128                   287.632 to 297.872
North  sorted list (82)            M7      0.128                   331.920 to 342.288
West   fabric in (513)             M4, M6  0.144 (M4), 0.128 (M6)  118.544 to 168.720
West   ``fab_rst_n``, ``fab_clk``  M4                              138.540, 168.636
East   fabric out (513)            M4, M6  0.144 (M4), 0.128 (M6)  118.544 to 168.720
South  scan (353)                  M7      0.128                   270.992 to 316.048
=====  ==========================  ======  ======================  ==================

Each fabric edge has 192 pins on M4 and 321 on M6. In top-route-6, and so in the file, the fabric
bits are in no particular order and the two edges differ. From top-route-8 on the floorplan script
(``flow/top/floorplan.tcl``, section "Place the fabric bus in bit order") places the bus in bit
order at the same heights on both edges, valid first from the south end of the spine at y 118.8 um.
It uses every other M6 track off the power-strap bands and every third M4 track, merged by height,
so every bit leaves the east edge where it entered the west edge. The file keeps the top-route-6
order until ``make pin-order`` is run on a top-route-8 database. Take the fabric positions from
the file only after that.

The slice file comes from the signed-off slice-eco-4. Every slice pin is on M5 on the spine edge,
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
On the final database of top-route-7 the reserved-track report finds 0 of 5,510 signal shapes and
0 of 16,414 power shapes on them.

The LEF abstract obstructs M7 in strips of 0.080 um that leave a channel of 0.176 um centred on
each reserved track, so a chip wire of the minimum width (0.032 um) on the track keeps its
0.072 um of spacing to both strips. Every other obstructed layer, M8, M9 and the Vt layers
included, is obstructed over the whole outline. ``flow/handoff/export.tcl`` writes these
obstructions.

Power
=====

The block has one supply, ``VDD`` and ``VSS``. Its grid (``flow/top/pdn.tcl``) is a mesh of M8
strap pairs, 1.6 um wide and laid over the slices' M6 straps, and of M9 strap pairs, 1.6 um wide
and 10 um apart. The M8 pairs are 16.2 um apart in top-route-7 and 5.4 um apart from top-route-8
on. Flip-chip bumps feed the mesh on a 50 um pitch for each rail. The 72 ``VDD`` bumps sit at
(25 + 50i, 25 + 50j) um and the 55 ``VSS`` bumps at (50 + 50i, 50 + 50j) um from the lower left
corner, each a 16 um pad that feeds every M9 strap of its net under it at five points.
``signoff/tbin_top_bumps.toml`` lists these feed points, generated by ``scripts/top_bumps.tcl``.
They are the sources of the IR analysis, so the figures below hold only if your bumps sit there.

The static IR limit of 2.5% per rail is shared between the levels, because their drops add. Each
SRAM is counted at 3 mW. The drop outside the bumps is yours.

==========  ==============  ==========================================  ====================
Level       Share           Latest figure                               Run
==========  ==============  ==========================================  ====================
Slice       0.5%            within its share, no figure in the record   slice-eco-4 sign-off
Top         2.0%            3.19% on ``VDD``, 3.39% on ``VSS``, a miss  top-route-7 sign-off
Block       2.5% per rail   not met, since the top misses its share
==========  ==============  ==========================================  ====================

Clocks
======

======== ======== ========================================== ====================================
Clock    Period   Pin (top-route-6 pin order)                Serves
======== ======== ========================================== ====================================
gpu_clk  1.25 ns  North edge, M7, x 287.120 um (near middle) Everything except the fabric and APB
fab_clk  1.0 ns   West edge, M4, y 168.636 um                The two fabric stages
pclk     10.0 ns  North edge, M7, x 287.376 um               The APB slave
======== ======== ========================================== ====================================

The three clocks are asynchronous to each other, and no clock is divided. ``gpu_clk`` runs as an
M7 trunk from its pin to the spine and as a balanced M6 tree along it to the top's registers and
the eight slice clock pins. On the extracted top-route-6 with slice-eco-4 (``make hierarchy-skew``)
it reaches the top's registers 435.0 to 510.9 ps after the pin at SS and 251.1 to 295.5 ps at FF,
and the slices' registers 503.9 to 559.6 ps and 305.4 to 347.7 ps. The skew across the hierarchy
is 124.6 ps at SS, a miss against 100 ps, and 96.6 ps at FF. The clock tree of top-route-7 was
balanced to the signed-off slice latency (218.8 ps at SS) and gave a register mean of 517.7 ps at
SS and 291.5 ps at FF before routing. The skew has not yet been measured on top-route-7.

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
output. The minimum lengths below are copied from the Specification, section Resets, and the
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
a slice, slice-eco-4). In the scan stage of top-route-7, chains 160 to 162 hold 342 ``fab_clk``
flops each, chains 163 to 174 hold 346 or 347 ``gpu_clk`` flops and chain 175 holds 78 ``pclk``
flops. The reset synchronizer flops stay out of the chains. In the ``shift`` mode ``scan_en`` is
1, every clock runs at 10.0 ns and every clock gate is open. The shift simulation of top-route-6
with slice-eco-4 shifted through all 176 chains in 667 cycles at 10 ns.

Views
=====

``make handoff`` (``flow/handoff/handoff.mk``) writes the views of both levels from their final
databases, runs ``make pin-order-check`` and a check that holds the views against each other and
against the sign-off configuration, and then writes ``manifest.txt``. The manifest names the
hand-off run, the commit, the source databases and each file with its size, SHA-256 and the
script that wrote it. No run record holds a hand-off yet.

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

The last sign-off of the top (top-route-7) ended in SIGNOFF FAIL. It also failed the macros and
exceptions checks, which are not open items. Its run record shows the macros check passing on the
design, with its pending entry since removed, and the exceptions miss coming from SDC lines that
changed while the run read them. The flow of top-route-8 changes each top item below, and that run
has no figures yet.

==================  ===========================================================  ==================
Item                Figure                                                       Run
==================  ===========================================================  ==================
Top slack           Setup -13.9 ps at SS on ``list_valid`` from the ``gpu_clk``  top-route-7
                    reset synchronizer. Hold -4.1 ps at SS (4 endpoints) and
                    -12.8 ps at FF (56), intake ports into the intake buffer.
Top slew            20 pins over the 320 ps limit at SS, worst 429.1 ps on the   top-route-7
                    buffer of ``scan_in[14]``.
Top IR drop         3.19% on ``VDD`` and 3.39% on ``VSS`` against 2.0%. With     top-route-7
                    each slice's current drawn along its M6 pins, the project's
                    top-grid-drop check reads 2.83% and 2.55% on top-route-6.
Top LVS             2,904 n-wells without a tap, all inside the slices, where    top-route-7
                    the slice's own check reads 0.
Top DRC             V7.M7.EN.1 at 10 places on the south edge. 343 of 1,711      top-route-7
                    windows were checked.
Hierarchy skew      124.6 ps at SS and 96.6 ps at FF against 100 ps.             top-route-6 with
                                                                                 slice-eco-4
Flat timing         Hold -23.7 ps at FF on 110 endpoints across the slice        top-route-6 with
                    boundary, and +0.6 ps on top-route-7. In the ``shift`` mode  slice-eco-4
                    28,123 endpoints are unconstrained.
Clock trunk layers  Slice 246 segments below M5 (326.2 um), and 171 (86.4 um)    slice-eco-4,
                    on slice-route-9. Top 917 segments below M6 (759.1 um).      top-route-7
Cell count          344,232 cells at synthesis and 379,965 placed, against       slice-route-8,
                    195,000.                                                     slice-eco-4,
                                                                                 top-route-6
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
``make signoff``          Rebuilds every level from a clean checkout and runs the sign-off and the
                          project's own checks. It takes hours.
``make handoff``          Writes the views and the manifest of both levels from the final databases.
``make pin-order``        Writes the pin order files from the final databases, and
                          ``make pin-order-check`` compares the databases with them.
``make pictures``         Draws the layout pictures of both levels into ``runs/pictures``.
========================  ==========================================================================
