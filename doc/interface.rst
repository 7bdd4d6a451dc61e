==============================
Transparency binner interface
==============================

``tbin_top`` takes primitives and resolve requests on two valid/ready ports and returns sorted
tile lists on a third, all on ``gpu_clk``. An APB slave on ``pclk`` sets the bin window and reads
the status and the event counters. The L2 fabric's return bus passes from the west edge to the
east edge on ``fab_clk``. Inside, eight copies of ``tbin_slice`` each hold the lists of 64 tiles.
This page gives what you see at the ports and registers of both levels, fully enough to check
the block against a reference model.

Top ports
=========

``tbin_top`` has no parameters that you set. Every input and output listed with a clock is
sampled or driven at the rising edge of that clock, and no combinational path runs from an input
to an output, with one exception. ``gpu_rst_n`` reaches ``intake_ready``, ``resolve_ready`` and
``list_valid``, and ``presetn`` reaches ``apb_pready``, through the asynchronous clear of the
domain's reset synchronizer and an AND gate, so these outputs fall as soon as the reset falls
(see Resets at the ports). ``fab_out_valid`` comes straight from its flop.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``gpu_clk``
     - in
     - 1
     -
     - Binner clock, 800 MHz.
   * - ``fab_clk``
     - in
     - 1
     -
     - Fabric clock, 1.0 GHz.
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz.
   * - ``gpu_rst_n``
     - in
     - 1
     - async
     - Reset of the ``gpu_clk`` domain, active low.
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - Reset of the ``fab_clk`` domain, active low.
   * - ``presetn``
     - in
     - 1
     - async
     - Reset of the APB slave, active low.
   * - ``intake_valid``
     - in
     - 1
     - ``gpu_clk``
     - A primitive is offered.
   * - ``intake_ready``
     - out
     - 1
     - ``gpu_clk``
     - The block takes the offered primitive.
   * - ``intake_data``
     - in
     - 128
     - ``gpu_clk``
     - Primitive, see Intake format.
   * - ``resolve_valid``
     - in
     - 1
     - ``gpu_clk``
     - A resolve request is offered.
   * - ``resolve_ready``
     - out
     - 1
     - ``gpu_clk``
     - The block takes the offered request.
   * - ``resolve_data``
     - in
     - 16
     - ``gpu_clk``
     - Tile and tag, see Resolve format.
   * - ``list_valid``
     - out
     - 1
     - ``gpu_clk``
     - A list beat is offered.
   * - ``list_ready``
     - in
     - 1
     - ``gpu_clk``
     - The blender takes the offered beat.
   * - ``list_data``
     - out
     - 80
     - ``gpu_clk``
     - List beat, see List format.
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address.
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - Slave selected.
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - Access phase.
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - 1 for a write.
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data, valid in the completing cycle of a read.
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - The access completes in this cycle.
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - The completing access failed, see APB registers.
   * - ``fab_in_valid``
     - in
     - 1
     - ``fab_clk``
     - Fabric beat valid, west edge.
   * - ``fab_in_data``
     - in
     - 512
     - ``fab_clk``
     - Fabric beat data, west edge.
   * - ``fab_out_valid``
     - out
     - 1
     - ``fab_clk``
     - ``fab_in_valid`` two edges later, east edge.
   * - ``fab_out_data``
     - out
     - 512
     - ``fab_clk``
     - ``fab_in_data`` two edges later, east edge.
   * - ``scan_en``
     - in
     - 1
     -
     - 1 in the ``shift`` mode, 0 in the functional mode.
   * - ``scan_in``
     - in
     - 176
     - shift
     - Chain inputs. Bits [20k+19:20k] feed slice k, bits [175:160] the top's chains.
   * - ``scan_out``
     - out
     - 176
     - shift
     - Chain outputs, numbered as ``scan_in``.

Slice ports
===========

``tbin_slice`` has one parameter, ``OPEN_BUFFERS`` (2 to 6, default 2), which changes only its
timing. All its ports are on the spine edge and run on ``gpu_clk``. Every port is registered
inside the slice.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``gpu_clk``
     - in
     - 1
     - Clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low.
   * - ``command_valid``
     - in
     - 1
     - A command is sent in this cycle. Allowed only while the top holds a command credit.
   * - ``command_data``
     - in
     - 69
     - Command, see Slice command format.
   * - ``command_credit``
     - out
     - 1
     - One-cycle pulse for each command that enters the execute register, so the 8-entry
       command FIFO behind it never overflows.
   * - ``list_valid``
     - out
     - 1
     - A beat is sent in this cycle. Sent only while the slice holds a list credit, which it
       takes when it issues the beat.
   * - ``list_data``
     - out
     - 77
     - Beat, see Slice list format.
   * - ``list_credit``
     - in
     - 1
     - One-cycle pulse for each beat taken from the top's 4-entry return FIFO.
   * - ``event_insert``
     - out
     - 1
     - One pulse for each insert command executed, whatever splits or flushes it caused.
   * - ``event_split``
     - out
     - 1
     - One pulse for each chunk split of either kind.
   * - ``event_early_flush``
     - out
     - 1
     - One pulse for each early flush.
   * - ``event_parity``
     - out
     - 3
     - Number of parity mismatches found in this cycle.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_in``
     - in
     - 20
     - Chain inputs.
   * - ``scan_out``
     - out
     - 20
     - Chain outputs.

Data formats
============

Intake
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - Bits
     - Meaning
   * - depth
     - [31:0]
     - Nearest depth, FP32.
   * - x_min, y_min
     - [47:32], [63:48]
     - Upper-left pixel of the box, screen pixels, unsigned.
   * - x_max, y_max
     - [79:64], [95:80]
     - Lower-right pixel of the box, inclusive.
   * - prim_id
     - [117:96]
     - Primitive ID, returned in every beat of the primitive.
   * - reserved
     - [127:118]
     - Must be 0.

The key is ``depth[31:8]`` when ``depth[31]`` is 0, and 0 when it is 1. A larger key is farther,
and lists leave farthest first. Entries with equal keys leave in the order in which their
primitives were accepted.

Window and tiles
----------------

The window origin (``origin_x``, ``origin_y``) comes from the ``WINDOW_ORIGIN`` register, as it
stands when the primitive is accepted (see Ordering and collisions). The box is made relative to
it with 17-bit signed arithmetic (``rx = x - origin_x``, ``ry = y - origin_y``), and the window
is ``rx`` 0 to 1023 by ``ry`` 0 to 511. A primitive is dropped (counted in
``DROPPED``, nothing binned) when ``x_max < x_min``, ``y_max < y_min`` or the box lies wholly
outside the window. Otherwise the box is clipped to the window.

A tile is ``tx = rx[9:5]`` (0 to 31) and ``ty = ry[8:5]`` (0 to 15), numbered ``{ty[3:0], tx[4:0]}``.
It belongs to slice ``s = {ty[0], tx[1:0]}`` as local tile ``l = {ty[3:1], tx[4:2]}``, and the
global tile is ``{l[5:3], s[2], l[2:0], s[1:0]}``.

The clipped tile range ``tx0..tx1`` by ``ty0..ty1`` is visited in 2x2 blocks starting at
``(tx0, ty0)`` with a stride of 2, x fastest. A block holds the tiles ``bx..min(bx+1, tx1)`` by
``by..min(by+1, ty1)``, and each of its tiles belongs to a different slice.

In a tile, subtile column ``sx`` (0 to 3) is covered when the clipped box overlaps the pixels
``32 tx + 8 sx`` to ``32 tx + 8 sx + 7`` in x, and row ``sy`` likewise in y. Mask bit ``4 sy + sx``
is set when both are covered.

Resolve
-------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - Bits
     - Meaning
   * - tile
     - [8:0]
     - Global tile ``{ty, tx}``.
   * - tag
     - [15:9]
     - Returned in every beat of the list. Use 0 to 126.

Tag 127 marks early-flush beats. A resolve with tag 127 is counted in ``FORMAT_ERRORS`` and
executed as given.

List
----

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - Bits
     - Meaning
   * - key
     - [23:0]
     - Entry key.
   * - prim_id
     - [45:24]
     - Entry primitive ID.
   * - mask
     - [61:46]
     - Entry subtile mask.
   * - last
     - [62]
     - Final beat of the burst.
   * - partial
     - [63]
     - The tile has lost entries to an early flush since its previous resolve, or this is an
       early-flush beat.
   * - tile
     - [72:64]
     - Global tile.
   * - tag
     - [79:73]
     - Resolve tag, or 127 for an early flush.

A burst is the beats of one resolve or one early flush, ending with the beat that has ``last``
set. An empty tile resolves to one beat with key, prim_id and mask 0, ``last`` 1 and ``partial``
equal to the tile's flag.

Slice command and slice list
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - ``command_data`` field
     - Bits
     - Meaning
   * - key
     - [23:0]
     - Insert key. For a resolve, the tag in [6:0] and 0 above.
   * - prim_id
     - [45:24]
     - Insert primitive ID, 0 for a resolve.
   * - mask
     - [61:46]
     - Insert mask, 0 for a resolve.
   * - local tile
     - [67:62]
     - ``{ty[3:1], tx[4:2]}``.
   * - resolve
     - [68]
     - 1 for a resolve, 0 for an insert.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Slice ``list_data`` field
     - Bits
     - Meaning
   * - key, prim_id, mask
     - [23:0], [45:24], [61:46]
     - As in the top's list beat.
   * - last, partial
     - [62], [63]
     - As in the top's list beat.
   * - local tile
     - [69:64]
     - The top adds the slice number to form the global tile.
   * - tag
     - [76:70]
     - As in the top's list beat.

SRAM words
----------

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Word
     - Bits
     - Contents
   * - Entry
     - [23:0], [45:24], [61:46]
     - Key, primitive ID, mask.
   * - Entry
     - [62]
     - XOR of bits [31:0].
   * - Entry
     - [63]
     - XOR of bits [61:32].
   * - Header
     - [23:0]
     - Split key.
   * - Header
     - [34:24]
     - Entry count of the architecture's format. Not kept, reads 0.
   * - Header
     - [41:35], [48:42]
     - First chunk, chain length in chunks.
   * - Header
     - [61:49]
     - 0.
   * - Header
     - [62], [63]
     - XOR of bits [31:0], XOR of bits [61:32].

The header SRAM holds the word of slot ``q`` of local tile ``l`` at address ``{l, q}``. Entry
``e`` of chunk ``c`` sits in entry SRAM ``e[1:0]`` at address ``{c, e[2]}``. The last chunk of a
chain points to itself. The slice does not keep the entry count of the architecture's header
format, because no operation reads it. The Specification, section Stored words, gives the
reason in full.

A flipped bit leaves the lists unchanged, because a word is used and delivered as stored, and
only ``PARITY_ERRORS`` moves. A header word is checked on every read. An entry is checked when its
chunk opens and when a resolve or an early flush streams a closed chunk from the banks. The reads
of a chunk's last entry that a chain walk or a cut makes to learn the chunk's lowest key are not
checked, and neither is a beat of an open chunk. The count for a corrupted entry therefore
depends on timing. It is exactly one for an entry in a closed chunk that is resolved or flushed
without being opened again, whether or not a walk or a cut read it.

Handshakes
==========

A transfer on a valid/ready port takes place at a rising edge at which valid and ready are both
high. The block's ready outputs come from registers and never depend on valid in the same cycle.
Once the block raises ``list_valid``, it keeps it high and ``list_data`` steady until the
transfer, unless ``gpu_rst_n`` falls. The reset drops ``list_valid`` without a transfer, and a
burst in progress then never gets its beat with ``last``, so you must discard a partial burst when
the ``gpu_clk`` domain is reset. The block does not require you to hold ``intake_valid`` or
``resolve_valid``, and an offer that you withdraw before a transfer is not taken.
``intake_ready`` is low while a resolve waits in the front.

Between the top and a slice, the top starts with 8 command credits per slice and spends one for
each ``command_valid``, and the slice starts with 4 list credits and spends one for each beat it
sends. A one-cycle credit pulse returns one credit. Both sides reset their counts with the
``gpu_clk`` reset.

The fabric bus has no handshake. ``fab_out_valid`` and ``fab_out_data`` equal ``fab_in_valid``
and ``fab_in_data`` two ``fab_clk`` rising edges earlier. ``fab_out_data`` is defined only when
``fab_out_valid`` is 1. ``fab_out_valid`` comes straight from the east stage's valid flop, so a
fabric reset clears it at the next ``fab_clk`` edge and not at once.

APB registers
=============

The slave follows the APB protocol with ``apb_pready`` and ``apb_pslverr``. Registers are 32 bits
wide at word-aligned byte addresses. An access completes in the cycle in which ``apb_psel``,
``apb_penable`` and ``apb_pready`` are high, at the latest in the 16th ``pclk`` cycle counted from
its setup phase. An access to a ``gpu_clk`` register crosses by a four-phase handshake and takes
about 4 wait states. ``STATUS`` takes 1 wait state, and so does an error decoded in the ``pclk``
domain: an unmapped address, a write to a read-only register, or an access to a ``gpu_clk``
register while the synchronized ``GPU_READY`` is already 0 in its first access cycle. An access
whose crossing has started when ``GPU_READY`` falls ends with ``apb_pslverr`` = 1 once ``pclk``
sees the fall, after more wait states (for example 4 or 5 for a reset 2 cycles into the access),
and at the latest in the 16th cycle.

You must keep ``apb_psel`` high until ``apb_pready``, as APB requires. A master that drops
``apb_psel`` during the wait states can leave a request pending, and the next access may then
complete with the pending request's data.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 12 10 38

   * - Address
     - Name
     - Access
     - Reset
     - Domain
     - Contents
   * - 0x000
     - ``CONTROL``
     - RW
     - 0x00000000
     - gpu
     - Bit 0 ``CLEAR_COUNTERS``. Writing 1 clears every event counter. Reads 0. Bits [31:1]
       read 0 and ignore writes.
   * - 0x004
     - ``WINDOW_ORIGIN``
     - RW
     - 0x00000000
     - gpu
     - Bits [15:0] ``origin_x``, bits [31:16] ``origin_y``, screen pixels. A primitive uses the
       value in force at the ``gpu_clk`` edge at which it is accepted. A read returns the last
       value written.
   * - 0x008
     - ``STATUS``
     - RO
     - live
     - pclk
     - Bit 0 ``GPU_READY``, the ``gpu_clk`` domain is out of reset. Bit 1 ``BUSY``, a primitive,
       command or beat is in flight in the ``gpu_clk`` domain. Bits [31:2] read 0. ``BUSY``
       reads 0 while the ``gpu_clk`` domain is in reset.
   * - 0x010
     - ``FORMAT_ERRORS``
     - RO
     - 0x00000000
     - gpu
     - Primitives with reserved bits set or depth[31] = 1, and resolves with tag 127.
   * - 0x014
     - ``DROPPED``
     - RO
     - 0x00000000
     - gpu
     - Primitives dropped for an empty box or a box wholly outside the window.
   * - 0x018
     - ``INSERTS``
     - RO
     - 0x00000000
     - gpu
     - Tile inserts executed by the slices, one for each tile of each binned primitive.
   * - 0x01C
     - ``SPLITS``
     - RO
     - 0x00000000
     - gpu
     - Chunk splits.
   * - 0x020
     - ``EARLY_FLUSHES``
     - RO
     - 0x00000000
     - gpu
     - Early flushes.
   * - 0x024
     - ``PARITY_ERRORS``
     - RO
     - 0x00000000
     - gpu
     - Parity mismatches found.

The counters are 32 bits wide and wrap. A primitive with a format error is still binned (key 0
for depth[31] = 1) and counts once in ``FORMAT_ERRORS`` even with both errors, and it also
counts in ``DROPPED`` if it is dropped. ``GPU_READY`` and ``BUSY`` pass through a synchronizer, so
they lag the ``gpu_clk`` domain by 2 to 3 ``pclk`` cycles. A ``STATUS`` read returns the levels
that ``pclk`` holds in the first cycle of its access phase. ``BUSY`` is 1 while any stage of the
top holds a primitive, command or beat, or any slice has commands or early flushes whose work
has not ended.

The outcome of every access is as follows.

.. list-table::
   :header-rows: 1
   :widths: 45 15 15 25

   * - Access
     - ``apb_pslverr``
     - ``apb_prdata``
     - Effect
   * - Read of ``STATUS``
     - 0
     - Status
     - None. Never an error, also during a ``gpu_clk`` reset.
   * - Read of a ``gpu_clk`` register while ``GPU_READY`` is 1
     - 0
     - Value
     - None. ``CONTROL`` reads 0.
   * - Write of ``CONTROL`` or ``WINDOW_ORIGIN`` while ``GPU_READY`` is 1
     - 0
     - 0
     - Taken once by the ``gpu_clk`` domain, at the edge given in Ordering and collisions,
       before ``apb_pready``.
   * - Unmapped address: bits [1:0] not 0, 0x00C, 0x028 and above
     - 1
     - 0
     - None.
   * - Write to ``STATUS`` or to a counter
     - 1
     - 0
     - None.
   * - Any access to a ``gpu_clk`` register while the synchronized ``GPU_READY`` is 0
     - 1
     - 0
     - None.

A read of a gpu register returns its value in one ``gpu_clk`` cycle during the access, held steady
while it crosses. Every write, and every access that ends with ``apb_pslverr`` = 1, returns
``apb_prdata`` = 0.

Resets at the ports
===================

The minimum length of each reset is given in the Specification, section Clocks and resets.
Edges are counted on the domain's own clock, and edge 1 is the first rising edge after the reset
input rises. You must not assume an exact edge within a stated window, because the release passes
through a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Reset
     - While low
     - After release
   * - ``gpu_rst_n``
     - ``intake_ready``, ``resolve_ready`` and ``list_valid`` fall as soon as ``gpu_rst_n``
       falls, without waiting for an edge. A transfer is never taken while the reset is low. A
       list burst in progress ends without a beat with ``last``. If the reset falls shortly
       before an edge, you may still see ``intake_ready`` or ``resolve_ready`` high at that edge,
       and the transfer is lost with the rest of the domain's state.
     - ``intake_ready`` and ``resolve_ready`` rise after the 3rd edge (the 4th when the release
       falls close to edge 1), so a transfer offered from the start is taken at the 4th edge.
       Every tile is empty, and the counters and the window origin are 0. ``GPU_READY`` reads 1
       about 3 ``gpu_clk`` cycles plus 2 to 3 ``pclk`` cycles after the release.
   * - ``fab_rst_n``
     - ``fab_out_valid`` falls at the first ``fab_clk`` edge with the reset low, so the beat in
       the east stage can still be taken at that edge. The beat in the west stage is lost.
     - ``fab_in_valid`` is ignored at the first 2 edges. A beat at the 3rd edge or later is
       carried (the 4th when the release falls close to edge 1).
   * - ``presetn``
     - ``apb_pready`` falls as soon as ``presetn`` falls, and the slave ignores ``apb_psel``.
       ``apb_pslverr`` is 0 from the first edge.
     - An access that starts in the first cycle after the release is held for about 2 ``pclk``
       cycles, until the slave leaves reset, and then completes normally.
   * - ``rst_n`` (slice)
     - From the second ``gpu_clk`` edge with ``rst_n`` low, ``command_credit``, ``list_valid``
       and the event outputs are 0, and ``command_valid`` is ignored from the first.
     - A command sent in the first cycle after an edge with ``rst_n`` high is taken. Every tile
       is empty and the slice holds 4 list credits.

Ordering and collisions
=======================

The following table gives the outcome wherever two requests can meet on one address or
resource. Where it says the order is free, any of the stated outcomes is correct.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Intake and resolve accepted in the same cycle
     - The primitive comes first. If it covers the resolved tile, its entry is in the list.
   * - Primitive accepted in an earlier cycle than a resolve
     - The resolve sees it. Its entry is in the list, unless an early flush removed it before.
   * - Primitive accepted in a later cycle than a resolve
     - It is never in that resolve's list. It goes to the tile's next list.
   * - Two resolves of one tile
     - The second lists the entries inserted between them, or gives the empty-tile beat.
   * - Insert and resolve to one tile in one slice
     - The slice executes its commands in order. The resolve delivers every entry of the tile
       from earlier inserts, then the tile is empty.
   * - Early flush and resolve of one tile, flush caused by an earlier insert
     - The flush burst (tag 127) leaves the slice before the resolve's burst. The flushed entries
       do not appear again, and every beat of the resolve has ``partial`` set.
   * - Early flush and resolve of one tile, flush caused by a later insert
     - The resolve's burst leaves first and is complete, with ``partial`` as the tile's flag was
       before the flush. The flush sets the flag again for the next list.
   * - Bursts of one slice
     - They leave in command order and never interleave.
   * - Bursts of different slices
     - The arbiter grants round robin among the slices with a waiting beat and holds the grant
       until ``last``. Beats of one burst are consecutive on the list port. The order between
       bursts of different slices is free, and a waiting slice is granted after at most 7 other
       bursts.
   * - Window origin write against primitives in flight
     - The write takes effect at one ``gpu_clk`` rising edge, the 3rd after the ``pclk`` rising
       edge that ends the first cycle of its access phase. The request crosses through a two-flop
       synchronizer, so when it reaches the synchronizer too late for the setup time of the 1st
       edge, the write takes effect at the 4th edge instead. Which of the two edges an access gets
       in silicon is free. A simulation without delays, in which no ``gpu_clk`` edge coincides
       with that ``pclk`` edge, always gives the 3rd. A primitive accepted at that
       edge or at an earlier one is clipped and expanded with the old origin, and a primitive
       accepted at a later edge with the new one, however long either waits in the block. Every
       primitive uses one origin for all its blocks. So every primitive accepted before the access
       phase begins keeps the old origin, and every primitive accepted after the write completes
       uses the new one.
   * - Intake and origin write in the same cycle
     - The primitive accepted at the edge at which the write takes effect uses the old origin.
   * - Window origin write while the intake is stalled
     - The write waits for no primitive. Without a reset it completes after 4 wait states (in
       the 5th cycle of its access phase), the same as any other access to a ``gpu_clk``
       register, also while a primitive that covers the whole window (128 blocks) holds the
       expansion unit and the intake buffer is full, or while the slices hold back their command
       credits. A reset during the write follows the reset rows below, and the write never
       hangs.
   * - ``CLEAR_COUNTERS`` against events
     - The write is executed once, at the edge at which a ``WINDOW_ORIGIN`` write in its place
       would take effect, and the counters clear at the next edge. A counter adds an event about
       3 ``gpu_clk`` cycles after its pulse, and a clear wins over the sums of its own cycle.
       Events from about 2 cycles before the clear takes effect may therefore be lost, and the
       order is free for them. Earlier events are cleared, and every later event is counted, also
       those counted before the write completes. An insert that its slice executes without waiting
       is counted 9 edges after its primitive is accepted, so the clear removes the inserts of
       the primitives accepted up to 8 edges before the write takes effect and keeps the later
       ones (run ``test=write_edge``).
   * - Counter read against events
     - The value is that of one ``gpu_clk`` cycle between the start and the end of the access.
       Two reads are not a common snapshot.
   * - APB access while ``gpu_rst_n`` is low
     - Once the synchronized ``GPU_READY`` is 0, an access to a gpu register completes with
       ``apb_pslverr`` = 1 and no effect. ``STATUS`` never fails, and its ``GPU_READY`` reads 0
       from 2 to 3 ``pclk`` cycles after the fall.
   * - APB access in flight when ``gpu_rst_n`` falls
     - It never hangs. If the ``gpu_clk`` domain has not executed it, it completes with
       ``apb_pslverr`` = 1 and no effect. If it was executed and acknowledged before ``pclk``
       sees ``GPU_READY`` fall, it completes with ``apb_pslverr`` = 0. A read then returns the
       value taken before the reset, and the effect of a write is undone by the reset. If it was
       executed but the acknowledge was lost, it completes with ``apb_pslverr`` = 1 and its
       effect is undone.
   * - APB access in the first cycles after ``gpu_rst_n`` rises
     - An access to a gpu register completes with ``apb_pslverr`` = 1 and no effect until
       ``GPU_READY`` reaches ``pclk``, about 3 ``gpu_clk`` cycles plus 2 to 3 ``pclk`` cycles
       after the release. From then on it completes normally.
   * - APB access in flight when ``presetn`` falls
     - It is abandoned without hanging either side. A write to a gpu register in flight may or
       may not take effect, and the order is free. An access in the first cycle after the
       release is held for about 2 ``pclk`` cycles and then completes normally.
   * - Fabric beats when ``fab_rst_n`` falls
     - ``fab_out_valid`` falls at the first ``fab_clk`` edge of the reset. The beat in the east
       stage can still be taken at that edge, and the beat in the west stage is lost. Beats in the
       first 2 edges after the release are ignored. ``gpu_clk`` and APB traffic are not
       affected, and a ``gpu_clk`` or APB reset does not disturb the fabric bus.
