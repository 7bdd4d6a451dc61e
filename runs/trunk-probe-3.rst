trunk-probe-3: routing the clock trunk first and fixing it
==========================================================

This is the fourth attempt at the clock-trunk layer rule. trunk-probe-2 routed the trunk alone under
lower-layer blockages and left 5.8 um in the slice, but did not show that the other nets route
round a fixed trunk, and no flow carried the trunk's wire to the final database. This attempt puts
the pre-route into the slice's flow, both before the first detailed route and in the ECO, and asks
three further questions in probes: whether the nets left below the layers can be routed again with
windows round their own pins only, whether windows of different nets can be kept apart, and
whether the top's trunk converges under windows shaped like the rule.

Every probe started from the databases of release-1: the slice's ``6_1_groute.odb`` and the top's
``5_3_global_route.odb``, both the same files as in slice-vt-1 and top-route-10. The figures are
those of the project's trunk script (``scripts/clock_trunk_layers.tcl``) on the probe databases.
The probe scripts are not kept in the repository.

Trunk alone in the flow
-----------------------

``flow/common/trunk.tcl`` finds the trunk nets from each clock port (every sink a buffer, an
inverter or a partition's clock pin), marks every other signal net special so that the router
leaves it alone, blocks M2 to M4 (slice) outside a window round each trunk pin, routes the trunk
with its global-route guides, and removes the blockages. A window reaches 0.45 um along its layer
and 0.05 um across, so a jog inside it ends within the 0.5 um of pin access that the rule allows.
On the slice this gives the same wire as the blockage probe of trunk-probe-2: 127 trunk nets,
5,792.1 um of trunk wire, 17 segments (5.8 um) below M5, 0 router violations after 12 minutes on
six threads.

::

  clock_trunk_layers: 5792.1 um of trunk wire, 181.41 um of it pin access below M5, 1715 patches below M5
  FIGURE clock_trunk_below_M5_um 5.823
  clock_trunk_layers: FAIL, 17 trunk segments below M5 beyond pin access

Fixing the trunk's wire
-----------------------

The first full route of the slice round the pre-routed trunk ended with no violation, but the trunk
had 39 segments (20.9 um) below M5 afterwards, and its length had changed from 5,792.1 to
5,794.0 um. The router had moved trunk wire near the violations that it repaired. The net's wire
type had been set to ``FIXED`` with ``dbNet::setWireType``, which the DEF writer shows, but the
router takes a path as fixed only from the type inside the wire's encoding, and that was still
``ROUTED`` on all 13,011 paths (read back with the wire decoder).

``trunk::set_wire_type`` therefore writes each trunk wire again with the encoder, with every path
of the new type, and copies the router's patches from the raw encoding, since the Tcl decoder
gives no patch size. Checked on the slice's trunk database: the DEF written after the rewrite
equals the DEF before it line for line, all 13,011 paths decode as ``FIXED``, and writing them back
as ``ROUTED`` changes only the type word of the 127 nets.

A second route in one session
-----------------------------

The ECO first routed the trunk and then every other net in one session, as it had routed every net
before. The second detailed route stopped at once::

  [WARNING DRT-0216] Pin PIN/command_data[28] not covered by guide.
  [ERROR DRT-0218] Guide is not connected to design for net _00_

The router's pin access from the first run covers only the trunk's pins, and the second run does not
compute it again for the nets that the first set aside. The ECO was then split into three stages
with a database between them (repair and global route, the trunk alone, every other net). Its
trunk stage crashed in the router's last step on three and on six threads::

  Signal 11 received
   2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
   3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*) in /usr/local/bin/openroad.bin

The ECO's input still holds the access points of the earlier route, which the stages before it do
not. The ECO does not need a trunk route of its own, however: repair leaves clock nets alone and
legalization moves only new and resized cells. On the ECO database of this run, none of the 7,529
clock-net pins had moved or changed cell against ``6_final.odb``, and no clock net had gained or
lost a pin. The ECO therefore keeps the trunk's wire, fixed, and routes every other net again round
it. It stops with an error if a cell on a trunk net was changed or moved.

Probes that failed
------------------

.. list-table::
   :header-rows: 1

   * - probe
     - what it tried
     - outcome
   * - own windows only
     - route the 13 slice nets with segments below M5 again, with windows round their own pins only
       and the other trunk nets' wire fixed
     - 1,307 violations at 30% of the first iteration, then 5,785 with windows left round the fixed
       wire; the fixed wire's pin-access shapes sit under the new blockages. Stopped.
   * - windows kept apart
     - cut each pair of windows of different nets on the same tracks at the middle between their
       pins, leaving 0.05 um of blockage
     - 208 violations at the tenth iteration and 385 at the eighteenth, against 0 after four
       iterations with whole windows. Stopped.
   * - top, M5 windows 0.35 um along and 0.15 um across
     - the slice's windows on M2 to M4 and narrow ones on M5
     - 47 violations from the sixth iteration on, 28 of them M5 spacing at blockage edges. Stopped
       after 40 minutes on four threads.

Slice flow
----------

The slice's flow now routes the trunk alone after global routing (stage ``trunk``), routes every
other net round it (stage ``droute``), and keeps it through the ECO. The trunk's wire is handed back
as ``ROUTED`` once every net is routed. The run that built the slice this way is recorded as
slice-route-10.

Not run
-------

The top's flow is unchanged. A probe of the top's trunk with the flow's procedures, the slice's
windows on M2 to M4 and windows of 0.25 um both ways on M5 kept 6 to 14 router violations from the
fifth iteration on and ended with 6 after 63 iterations (2 hours 48 minutes on four threads),
so the route of the other nets round it was not run. The nets left below the layers in the slice use
windows of other trunk nets' pins, as trunk-probe-2 found, and no probe above removed them.
