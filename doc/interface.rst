Chiffon-VTF interface
=====================

Chiffon-VTF takes the visible samples and the primitive setup records of each 32x32 tile and writes the list of texture pages
that the tile touches to a ring buffer in memory. This page gives every port, format and register that is seen from outside
the block, and the outcome wherever two requests meet on one address or resource. The internal partition ports are given
at the end, since the partition sign-off runs are judged at them.

All times are in cycles of ``core_clk`` (740.7 ps) unless a register cycle is named. A transfer on a valid/ready link takes
place in a cycle where both are high at the rising edge.

Clocks and resets
-----------------

=============== ====== ========================================================================================
Port            Dir    Description
=============== ====== ========================================================================================
``core_clk``    in     1.35 GHz core clock.
``reg_clk``     in     675 MHz register clock, ``core_clk`` divided by two outside the block. It rises with every
                       second rising edge of ``core_clk``.
``core_rst_n``  in     Core reset, active low, synchronous to ``core_clk``. At least 16 ``core_clk`` cycles long.
``reg_rst_n``   in     Register reset, active low, synchronous to ``reg_clk``. At least 4 ``reg_clk`` cycles long.
=============== ====== ========================================================================================

A core reset clears every pipeline, queue, the setup stores' tile state, the tile counter, the dedupe banks and the AXI4
master. After ``core_rst_n`` rises, ``smp_ready`` and ``rec_ready`` stay low while the dedupe clears its banks, for at most
300 cycles, and then rise. The first sample beat and the first record after that belong to a new tile. The AXI4-Lite slave
accepts no transfer while the core reset is low or the banks are clearing (``s_axil_awready``, ``s_axil_wready`` and
``s_axil_arready`` are low); a read of ``STATUS`` in the first cycle after that returns ``CORE_BUSY`` = 0.

A register reset returns every register to its reset value and ends any AXI4-Lite transfer in progress. Tiles keep flowing.
The lanes take the new LOD settings at the next tile start. The write master finishes a list that it has started with
the values that it sampled at the list's start but does not publish it, and it discards every list that starts while
the reset lasts (see `Ring buffer`_).

Both resets may be asserted together and in any order. The ready outputs are registered. ``smp_ready`` and
``rec_ready`` fall at the second ``core_clk`` edge after ``core_rst_n`` falls. The AXI4-Lite readies fall by the second
``reg_clk`` edge after ``core_rst_n`` falls, and a write that completes before then takes effect. They fall at the
third ``reg_clk`` edge after ``reg_rst_n`` falls. A register reset sends no response for a transfer that it ends, so
the GPU's register master must be reset with ``reg_rst_n``.

Scan
----

=========================== ===== ==================================================================================
Port                        Dir   Description
=========================== ===== ==================================================================================
``scan_en``                 in    Shift enable, 0 in functional operation
``scan_in[45:0]``           in    Chain inputs
``scan_out[45:0]``          out   Chain outputs
=========================== ===== ==================================================================================

Chains 0 to 2 hold the top's ``core_clk`` registers and chain 3 its ``reg_clk`` registers. Chains 4 to 35 are the lanes'
(eight per lane, lane 0 first), and chains 36 to 45 the dedupe's. No chain is longer than 2,000 flops, and none mixes the
two clocks. In shift mode both clock ports carry the 100 MHz shift clock. ``scan_in[3]`` and ``scan_out[3]`` are timed
against ``reg_clk``, and the other scan ports against ``core_clk``.

The tester changes ``scan_en``, like every scan input, between 0 and 4.0 ns after a rising edge of the scan clock, and
samples the scan outputs at most 4.0 ns before the next one. Both figures count from the scan clock's mean arrival at
the block's registers, as every budget of the block does (chip integration notes, Clocks). ``scan_en`` falls after
the last shift edge and before the capture edge, and rises after the capture edge and before the next shift edge,
each time in a scan clock cycle of its own. The block then needs it at every scan flop and every clock gate's test
enable by the next edge (setup), and not before the hold time after the edge it follows (hold), which the shift
mode's constraints time at both corners.

Sample link
-----------

=================== ===== ===============================================================
Port                Dir   Description
=================== ===== ===============================================================
``smp_valid``       in    Beat valid
``smp_ready``       out   Beat accepted when high with ``smp_valid``
``smp_data[255:0]`` in    Eight sample slots, slot ``s`` in bits ``32s+31:32s``
``smp_last``        in    Last beat of the tile
=================== ===== ===============================================================

=========== ======== ======================================================================
Slot bits   Field    Meaning
=========== ======== ======================================================================
4:0         x        Sample column in the tile
9:5         y        Sample row in the tile
15:10       prim     Primitive index, the record number in the tile's setup records
30:16       --       Zero
31          valid    The slot holds a sample
=========== ======== ======================================================================

Every tile has at least one beat, and a tile may have any number of beats. A beat may hold no valid slot. Valid slots
may hold any positions in any order, repeats included. Slot ``s`` is evaluated by lane ``s/2``, pipe ``s%2``.

Setup record link
-----------------

=================== ===== ===============================================================
Port                Dir   Description
=================== ===== ===============================================================
``rec_valid``       in    Record valid
``rec_ready``       out   Record accepted when high with ``rec_valid``
``rec_data[255:0]`` in    One primitive record
``rec_last``        in    Last record of the tile
=================== ===== ===============================================================

Record ``k`` of a tile is primitive ``k``. Every tile has 1 to 64 records; a record after the 64th in one tile is ignored.
The records of tile ``n+1`` are accepted while the samples of tile ``n`` are evaluated. Each link has a four-entry queue
at its port that takes beats or records whatever the other link does, and the block sends a tile's beats on to the
lanes only after its last record. So up to four beats of tile ``n`` can be accepted before its last record, and up to
four records after those of tile ``n+1`` (of tile ``n+2``, or of several short tiles) before the last beat of tile
``n``. They wait in the block.

========== =============================================================================================
Bits       Field
========== =============================================================================================
23:0       ``Au``, coefficient of x in the u/w plane
47:24      ``Bu``, coefficient of y in the u/w plane
71:48      ``Cu``, constant of the u/w plane
95:72      ``Av``
119:96     ``Bv``
143:120    ``Cv``
167:144    ``Aq``, coefficient of x in the 1/w plane
191:168    ``Bq``
215:192    ``Cq``
231:216    Texture id
235:232    log2 of the texture width in texels (0 to 15)
239:236    log2 of the texture height in texels (0 to 15)
243:240    Last mip level of the texture (0 to 15)
244        Clamp u: 1 clamps u to [0, 1), 0 repeats u
245        Clamp v
247:246    Zero
251:248    Frozen lane: stored and not read. Late change: lowest mip level of the primitive (0 to 15)
255:252    Frozen lane: stored and not read. Late change: highest mip level of the primitive, stored as 15
           minus the level
========== =============================================================================================

Both versions of the lane are built and signed off. The frozen lane writes the whole record, spare byte included,
into its setup store and never reads bits 255:248, so its keys do not depend on them. The lane with the late change
reads them as the record's own mip clamp (see `Per-primitive mip clamp`_). A driver that leaves the byte at zero gets
the same keys from both.

A coefficient is a 24-bit float: sign in bit 23, a 7-bit exponent ``e`` with bias 63 in bits 22:16 and a 16-bit fraction
``f``. With ``e`` from 1 to 126 the value is (-1)^sign x 2^(e-63) x (1 + f/2^16). With ``e`` = 0 the value is zero, whatever
``f``. With ``e`` = 127 the coefficient is not a number, and every sample of that primitive is rejected.

The planes are in tile sample coordinates: plane P has the value ``A x + B y + C`` at the sample in column x and row y.

Page keys
---------

A sample's key is 44 bits: texture id in bits 43:28, mip level in 27:24, page y in 23:12 and page x in 11:0. A page is
128 x 128 texels of its mip level. The arithmetic that gives the key is defined bit for bit in the plan (section Pipe
arithmetic), and the reference model in ``model/`` computes it.

A sample is rejected, gives no key and is counted in ``SAMPLES_REJECTED`` when its primitive index is not below the tile's
record count, when one of its primitive's nine coefficients is not a number, or when its 1/w value Q is zero or negative.

Per-primitive mip clamp
-----------------------

This section holds for the lane with the late change. The frozen lane stores the byte and ignores it.

The record's spare byte, ``rec_data[255:248]`` with bit 255 the most significant, holds a mip clamp for its primitive,
a lowest level in bits 251:248 and a highest level in bits 255:252. The highest level is stored as 15 minus the level,
so that a zero byte allows levels 0 to 15 and a driver that leaves the byte at zero gets the keys that it got before
the change. A key never names a level above the highest, and names none below the lowest unless the lowest lies above
one of the upper bounds (byte 0xA9, lowest 9 and highest 5, gives level 5).

The record's clamp is combined with the two clamps that already apply, and none replaces another. The lower bound is
the higher of ``LOD.MIN`` and the lowest level, and the upper bound is the lowest of ``LOD.MAX``, the texture's last
level and the highest level. Where the lower bound lies above the upper bound, the upper bound wins, as it already did
for ``LOD.MIN`` above ``LOD.MAX``. The plan gives the bounds bit for bit (section Pipe arithmetic, step 6).

The register clamp is kept because it serves a driver that does not write the byte, and a driver that moves its clamp
into the records leaves ``LOD.MIN`` and ``LOD.MAX`` at their reset values, which bound nothing. The last level stays a
bound of its own, because a key must never name a level that the texture does not have, whatever the record says.

Each sample is clamped with the byte of its own record, read from the same store half as its coefficients, so samples
of different primitives can carry different clamps in neighbouring cycles of one pipe, and records written for the next
tile never reach a sample of the current one.

The examples assume a texture whose last level is 10 and a sample whose level without any clamp would be the one in the
third column. The reset value of ``LOD`` is ``BIAS`` 0, ``MIN`` 0 and ``MAX`` 0xF0, which bound nothing.

=================================== ======== ============ ========================================== ===============
Case                                Byte     Level        ``LOD`` register                           Level in the
                                             unclamped                                               key
=================================== ======== ============ ========================================== ===============
Zero byte                           0x00     7            Reset value (``MIN`` 0, ``MAX`` 0xF0)      7
Zero byte                           0x00     7            ``MIN`` 0x80, ``MAX`` 0xF0                 8
Lowest 3, highest 6                 0x93     7            Reset value                                6
Lowest 9 above highest 5            0xA9     7            Reset value                                5
Highest 13 above the last level     0x20     12           Reset value                                10
Lowest 12 above the last level      0x0C     2            Reset value                                10
Lowest 2, highest 12, with MIN      0x32     1            ``MIN`` 0x48 (4.5 levels), ``MAX`` 0xF0    4
Lowest 0, highest 12, with MAX      0x30     9            ``MIN`` 0, ``MAX`` 0x50 (5 levels)         5
=================================== ======== ============ ========================================== ===============

Tile lists
----------

A tile's list holds each distinct key of the tile once, in arrival order, up to 128 keys. The keys of one lane are in
sample order: slot order within a beat and beat order within the tile. Keys from different lanes may be interleaved in
any order. A key that appears in several lanes is listed at the position of one of its sightings.

Only a key beyond the 128th distinct key of a tile is lost. It is counted in the tile's header as a dropped key and in
``KEYS_DROPPED``. It is entered in its bank when it finds a free row or victim entry, and then counted once; otherwise
each sighting counts.

The dedupe spreads keys over eight banks of 256 rows. A key ``k`` goes to bank ``h[2:0]`` and row ``h[10:3]`` of the
11-bit hash ``h = k[10:0] ^ k[21:11] ^ k[32:22] ^ k[43:33]``. In each bank the first key of a tile that reaches a row
takes it, and later distinct keys of that tile on the same row take the bank's four victim entries. A key that finds its
row taken and the victim entries full is looked up again in the next row of its bank (row + 1, modulo 256), and so on,
until it finds itself or a free row. Once the tile has 128 entries, such a key that is not in the list is dropped and
counted, and a later sighting of it in the same tile may be counted again. While such a retry is pending no other
lookup issues. A retried key can be listed after keys of its own lane that issued up to 6
cycles after it; apart from that the list keeps each lane's sample order.

The list is written to the ring as one header beat followed by the entries, two to a beat.

=========== ===============================================================================
Header bits Field
=========== ===============================================================================
31:0        Tile number: the tile count when the tile opened
47:32       Entries in this list (0 to 128)
63:48       Keys dropped in this tile
95:64       Samples rejected in this tile
127:96      Zero
=========== ===============================================================================

Entry ``j`` of the list is in beat ``1 + j/2``, bits ``64(j%2)+43:64(j%2)``, with bits 63:44 of its half zero. An odd
count leaves the upper half of the last beat zero. A list of ``n`` entries takes ``1 + ceil(n/2)`` beats, 65 at most.

AXI4 write master
-----------------

====================== ===== ===================================================
Port                   Dir   Description
====================== ===== ===================================================
``m_axi_awvalid``      out   Write address valid
``m_axi_awready``      in    Write address ready
``m_axi_awaddr[39:0]`` out   Burst address, 16-byte aligned
``m_axi_awlen[7:0]``   out   Beats minus one, 0 to 15
``m_axi_awsize[2:0]``  out   Always 4 (16 bytes)
``m_axi_awburst[1:0]`` out   Always 1 (INCR)
``m_axi_wvalid``       out   Write data valid
``m_axi_wready``       in    Write data ready
``m_axi_wdata[127:0]`` out   Write data
``m_axi_wstrb[15:0]``  out   Always all ones
``m_axi_wlast``        out   Last beat of a burst
``m_axi_bvalid``       in    Write response valid
``m_axi_bready``       out   Write response ready
``m_axi_bresp[1:0]``   in    Write response
====================== ===== ===================================================

Every transaction uses one ID, so the fabric returns responses in order. Bursts are INCR of 1 to 16 beats, each ends at a
16-beat boundary or at the list's end, and none crosses a 4 KB boundary. At most eight bursts are outstanding (address accepted, response not yet received). A burst's data may be
sent before or after its address. An error response (``bresp`` not 0) is counted in ``AXI_ERRORS``; the list is still
published.

Fabric requirements
-------------------

The unit takes one tile every 128 cycles only while the fabric keeps up with the write master. It does so when both of
these hold:

* ``m_axi_awready`` and ``m_axi_wready`` are high whenever the master offers an address or a beat, so that every
  transfer is taken in the cycle in which it is offered.
* Every write response (``m_axi_bvalid``) comes at most 100 cycles after the later of the burst's address and its last
  beat.

The fabric's side of the AXI4 port must be reset with ``core_rst_n``, so that no response owed before a core reset is
taken after it.

With such a fabric the rate holds for every list, up to full lists of 128 keys (65 beats). The master sends the beats
of one list at a time, at up to one a cycle, and takes the next list as soon as the addresses and beats of the one
before are out, while that list still waits for its responses. A full list always takes five bursts, whatever its ring
offset. For example, a list of 65 beats that starts at offset 15 is sent as bursts of 1, 16, 16, 16 and 16 beats. Each
burst holds one of the eight outstanding places from its address until its response, about 103 cycles under this
fabric, so five bursts a tile need about 515 of the 1,024 place-cycles that eight places give in 128 cycles. The rate
holds with responses up to about 200 cycles late. A slower fabric lowers the rate, and the back-pressure reaches
``smp_ready`` through the list halves.

Ring buffer
-----------

The ring is ``RING_SIZE`` pages of 4 KB at ``RING_BASE``, which is 4 KB aligned. Offsets into it count 16-byte beats.
A list of ``b`` beats is written at the beats from ``RING_WRPTR`` on, wrapping at the ring's end.

* When a list is ready, the master samples ``CTRL.ENABLE``, ``RING_BASE``, ``RING_SIZE`` and ``RING_RDPTR``.
* If the unit is disabled, the ring size is 0 or above 4096, a pointer lies outside the ring, or the list does not fit,
  the list is discarded and counted in ``LISTS_DISCARDED``. A list fits when ``b`` is at most the free space,
  ``ring beats - 1 - used``, where ``used`` is the distance from ``RING_RDPTR`` to the master's next write offset. That
  offset is the end of the newest list that still waits for its responses and has not been spoiled (see below), and
  ``RING_WRPTR`` when there is none. One beat always stays free, so equal pointers mean empty.
* Otherwise the list is written with the sampled values to the end, whatever the registers do meanwhile.
* After the last write response of the list, and of every list before it, ``RING_WRPTR`` advances past it and
  ``LISTS_WRITTEN`` counts it, unless a register reset or a write to ``RING_BASE_LO``, ``RING_BASE_HI`` or ``RING_SIZE``
  reached the write master (see `Registers`_) after the list's start and before its last response was taken at the
  port. At the ports a ring write counts from the ``reg_clk`` edge that raises its ``s_axil_bvalid``: a last response
  taken at that edge or before it publishes the list, and one taken after it does not. Such a list is counted in
  ``LISTS_DISCARDED`` instead, and so is every list that is still waiting for its responses at that time. The next list starts at ``RING_WRPTR``, so discarded lists leave no
  hole in the ring, and ``RING_WRPTR`` never moves back.

A discarded list never stalls the block, so an unconfigured unit or a full ring loses lists and never stops the GPU.
Software reads the ring from ``RING_RDPTR`` up to ``RING_WRPTR`` and then writes ``RING_RDPTR``.

AXI4-Lite register slave
------------------------

========================= ===== ==========================================
Port                      Dir   Description
========================= ===== ==========================================
``s_axil_awvalid``        in
``s_axil_awready``        out
``s_axil_awaddr[11:0]``   in    Byte address; bits 1:0 are ignored
``s_axil_wvalid``         in
``s_axil_wready``         out
``s_axil_wdata[31:0]``    in
``s_axil_wstrb[3:0]``     in    Byte enables
``s_axil_bvalid``         out
``s_axil_bready``         in
``s_axil_bresp[1:0]``     out   0, or 2 for an address outside the map
``s_axil_arvalid``        in
``s_axil_arready``        out
``s_axil_araddr[11:0]``   in
``s_axil_rvalid``         out
``s_axil_rready``         in
``s_axil_rdata[31:0]``    out
``s_axil_rresp[1:0]``     out   0, or 2 for an address outside the map
========================= ===== ==========================================

These ports are on ``reg_clk``. The slave takes one write and one read at a time. A write needs its address and data; it
may receive them in either order or together. When a read and a write are accepted in the same cycle, the write takes
effect first.

Registers
---------

====== ==================== ====== ============ ======================================================================
Offset Name                 Access Reset        Fields
====== ==================== ====== ============ ======================================================================
0x000  ``ID``               RO     0x5654_4601  Block identifier
0x004  ``CTRL``             RW     0x0000_0000  [0] ``ENABLE``: lists are written to the ring; [1] ``STOP_ON_ERROR``
                                                (section Stop on error)
0x008  ``STATUS``           RO     --           [0] ``CORE_BUSY``: core reset or bank clear under way; [1] ``TILE_OPEN``:
                                                1 while the dedupe holds an open tile, from the issue of its first key
                                                or marker to the close of its list; [2] ``DRAINING``;
                                                [3] ``PRESET_PENDING``
0x00C  ``LOD``              RW     0x00F0_0000  [7:0] ``BIAS``, signed, 1/16 of a level; [15:8] ``MIN`` and [23:16]
                                                ``MAX``, unsigned, 1/16 of a level
0x010  ``RING_BASE_LO``     RW     0x0000_0000  [31:12] ring base address bits 31:12; bits 11:0 read zero
0x014  ``RING_BASE_HI``     RW     0x0000_0000  [7:0] ring base address bits 39:32
0x018  ``RING_SIZE``        RW     0x0000_0000  [12:0] ring size in 4 KB pages, 0 to 4096; 0 or more than 4096 disables the ring
0x01C  ``RING_RDPTR``       RW     0x0000_0000  [19:0] read offset in beats
0x020  ``RING_WRPTR``       RO     0x0000_0000  [19:0] write offset in beats, after the last published list
0x024  ``TILE_COUNT``       RO     0x0000_0000  Number of the next tile to open
0x028  ``TILE_PRESET``      RW     0x0000_0000  Writing sets the next tile number (see below); reads the last value written
0x02C  ``LISTS_WRITTEN``    RC     0x0000_0000  Lists published to the ring
0x030  ``LISTS_DISCARDED``  RC     0x0000_0000  Lists discarded
0x034  ``KEYS_DROPPED``     RC     0x0000_0000  Keys dropped, summed over tiles
0x038  ``SAMPLES_REJECTED`` RC     0x0000_0000  Samples rejected
0x03C  ``AXI_ERRORS``       RC     0x0000_0000  Write responses with an error
====== ==================== ====== ============ ======================================================================

Bits outside the fields read 0 and ignore writes. RC counters are 32 bits, stop at their maximum and are cleared by a
write of any value, by either reset, and by nothing else. Either reset holds them at 0 while it lasts. A counter event
in the cycle of its clearing write is lost. Writes to RO registers are ignored with a 0 response. Write strobes apply to
RW registers by byte.

The lanes take the LOD fields with the first beat of each tile, when it is sent on to them. That is once the beats
before it and the tile's last record have been sent to the lanes and the lanes have room, at the earliest 2 cycles
after the beat is accepted and 11 cycles after the last record is accepted. A write accepted before a tile's first
beat applies to that tile. A write accepted later applies to it if the beat is sent on 3 or more cycles after the write
is accepted, and otherwise from the next tile.

``TILE_COUNT`` is cleared by a core reset. It advances by one when a tile closes, and its low 19 bits are the tile epoch.
At a wrap of those bits, and after a core reset, the banks are cleared before the next tile's keys are accepted.

``RING_WRPTR`` is cleared by a register reset alone; a core reset and a ring reprogram leave it. Any write clears an RC
counter, whatever its strobes, and any write to ``RING_BASE_LO``, ``RING_BASE_HI`` or ``RING_SIZE`` counts as a ring
reprogram. ``KEYS_DROPPED`` and ``SAMPLES_REJECTED`` add each list's header fields when the master takes the list, whether
it is written or discarded. The master writes one list at a time and takes the next once the addresses and beats of the
one before are out, and up to four lists can wait for their responses. ``STATUS.DRAINING`` is high while a list is
offered, being written or waiting for a response. It sends a write address at most every second cycle and a data beat in
any cycle. ``s_axil_rvalid`` rises at the second ``reg_clk`` edge after the edge that accepts the read address.

Counted from the ``reg_clk`` edge that accepts it, a write reaches the core after 3 core cycles for a counter clear or
``TILE_PRESET`` and reaches the write master after 4 for ``CTRL`` and the ring registers, which every list that the
master takes from then on samples, and a read returns an event in the counters and ``RING_WRPTR`` when its
``s_axil_rvalid`` rises at least 4 cycles after a write response is taken at the port, or 7 cycles after the master
takes a list.

A write to ``TILE_PRESET`` sets ``PRESET_PENDING``. The preset is applied in the first cycle in which no tile is open and
no list is draining; then ``TILE_COUNT`` takes the written value, every bank is cleared, and ``PRESET_PENDING`` falls.
A second write before that replaces the value. Keys of the next tile wait for the clear. A register reset clears a
preset that the top still holds; one already handed to the dedupe is applied. A pending preset survives a core
reset and is applied after that reset's bank clear.

Stop on error
-------------

This section holds for the top after its metal-only change (release 1.4, level ``chiffon_vtf_metal_eco``). The
other tops read ``CTRL`` bit 1 as 0 and ignore writes to it.

``CTRL`` bit 1 is ``STOP_ON_ERROR`` (RW, reset 0). It shares byte 0 with ``ENABLE``, so a write with
``s_axil_wstrb[0]`` set writes both, and ``CTRL`` reads back both. While ``STOP_ON_ERROR`` is 1, every write response
with an error clears ``ENABLE``. ``ENABLE`` reads 0 from the first register clock edge at or after the core clock edge
at which ``AXI_ERRORS`` counts the response, that is, in the register cycle of the count. The response clears
``ENABLE`` even when its count is lost to a clearing write of ``AXI_ERRORS`` or the counter stands at its maximum.
A ``CTRL`` write sets both bits at the same register clock edge. Software that wants no new list taken after a
failed write sets both bits, and after handling the error writes ``ENABLE`` again. The lists that the master had
already taken are still written (the list already taken and up to four waiting for their responses), so their
responses, errors included, can come after that write and clear ``ENABLE`` once more.

The clear has the effect of a write of 0 to ``ENABLE`` in that register cycle:

* A list that the master has already taken with ``ENABLE`` at 1 is written to its end and published as before, the
  list whose response failed included. Every list that the master takes afterwards is discarded and counted in
  ``LISTS_DISCARDED``, and its header fields in ``KEYS_DROPPED`` and ``SAMPLES_REJECTED``, until software sets
  ``ENABLE`` again.
* A ``CTRL`` write in the register cycle of a clearing response leaves ``ENABLE`` at 0, whatever it writes there, and
  its ``STOP_ON_ERROR`` value takes effect. Whether that response clears ``ENABLE`` depends on ``STOP_ON_ERROR`` as it
  was before the write.
* A further error while ``ENABLE`` is 0 is counted in ``AXI_ERRORS`` and does nothing else. An error counted after
  software has set ``ENABLE`` again clears it again.
* A write of ``STOP_ON_ERROR`` while lists are in flight governs every response counted from the next register cycle
  on, those of lists taken earlier included.
* A register reset clears ``STOP_ON_ERROR`` and ``ENABLE``, also against a response counted during it. A core reset
  leaves both. No response owed before a core reset is counted after it (section Fabric requirements), so no error
  from before a core reset clears ``ENABLE`` after the register cycle of its count. The core reset clears
  ``AXI_ERRORS``, so after an error just before a core reset ``ENABLE`` can read 0 with ``AXI_ERRORS`` at 0.

With ``STOP_ON_ERROR`` at 0 the block behaves exactly as the top of release 1.3.

Partition ports
---------------

Each partition registers every input and output at its boundary. The partitions see ``core_clk`` alone, with the core
reset that the top has registered.

``vtf_lane`` (four instances, ``u_lane0`` to ``u_lane3``):

============================ ===== ==================================================================================
Port                         Dir   Description
============================ ===== ==================================================================================
``core_clk``, ``core_rst_n`` in    Clock and registered core reset
``scan_en``                  in    Scan shift enable
``scan_in[7:0]``             in    Scan chain inputs
``scan_out[7:0]``            out   Scan chain outputs
``cfg_lod_bias[7:0]``        in    ``LOD.BIAS``
``cfg_lod_min[7:0]``         in    ``LOD.MIN``
``cfg_lod_max[7:0]``         in    ``LOD.MAX``
``rec_valid``                in    Record write strobe, taken every cycle it is high
``rec_buffer``               in    Store half to write
``rec_addr[5:0]``            in    Record number
``rec_last``                 in    Last record of the tile: the half's record count is ``rec_addr + 1``
``rec_data[255:0]``          in    Record
``smp_valid``                in    Sample beat, taken every cycle it is high
``smp_data[63:0]``           in    Slots ``2i`` (bits 31:0) and ``2i+1`` of the top's beat
``smp_last``                 in    Last beat of the tile
``smp_ready``                out   The lane has room for at least 8 more beats
``key_valid``                out   Key beat, taken every cycle it is high
``key_ready``                in    The dedupe has room for at least 6 more beats
``key_mask[1:0]``            out   Which of the two keys are present
``key_data[87:0]``           out   First key in 43:0, second in 87:44; for a marker, the tile's rejected samples in 15:0
``key_last``                 out   Tile marker: the beat carries no key
============================ ===== ==================================================================================

The lane reads half 0 of its stores for the first tile after reset and alternates at each ``smp_last``. The top writes
half ``n%2`` with the records of tile ``n``, where ``n`` counts the tiles since the last core reset from 0. It is not
the tile number, which ``TILE_PRESET`` can set to any value, so the records of tile 1 after a reset and a preset of 1
still go into half 0. The top sends no sample of a tile before its last record has been sent, nor a record of tile
``n+1`` before the last sample of tile ``n-1`` has been read. With one pipe per lane, the top sends a beat at most
every second cycle.

Two partition links use ready with slack instead of a handshake, since both ends are registered. The receiver takes every
beat that is valid, and lowers its ready while it has room for fewer beats than the link's slack. The sender stops within
that slack: a beat leaves the sender only in a cycle where the sender's registered copy of ready is high. The slack is 8
beats for the samples into a lane (the top's round trip is at most 6 cycles) and 6 beats for the keys into the dedupe
(a round trip of at most 4 cycles).

``vtf_dedupe`` (``u_dedupe``):

============================== ===== ===========================================================================
Port                           Dir   Description
============================== ===== ===========================================================================
``core_clk``, ``core_rst_n``   in    Clock and registered core reset
``scan_en``                    in    Scan shift enable
``scan_in[9:0]``               in    Scan chain inputs
``scan_out[9:0]``              out   Scan chain outputs
``key_valid[3:0]``             in    Per lane, as the lane's ``key_`` port
``key_ready[3:0]``             out   Room for at least 6 more beats, per lane
``key_mask[7:0]``              in    Lane ``i`` in bits ``2i+1:2i``
``key_data[351:0]``            in    Lane ``i`` in bits ``88i+87:88i``
``key_last[3:0]``              in
``cfg_preset_valid``           in    Pulse: apply ``cfg_preset_count`` as the next tile number
``cfg_preset_count[31:0]``     in
``drain_valid``                out   A closed list half is ready to drain
``drain_half``                 out   Which half
``drain_tile[31:0]``           out   Header: tile number
``drain_count[7:0]``           out   Header: entries
``drain_dropped[15:0]``        out   Header: dropped keys
``drain_rejected[15:0]``       out   Header: rejected samples
``drain_read``                 in    Read strobe for one row, rows in increasing order from 0
``drain_addr[6:0]``            in    Row to read, 0 to ``ceil(44n/64) - 1`` for ``n`` entries
``drain_data[63:0]``           out   Row of packed keys (key ``j`` in bits ``44j`` to ``44j+43`` of the rows taken in
                                     order), 3 cycles after ``drain_read`` at the ports
``drain_done``                 in    Pulse: the half is free; ``drain_valid`` may stay high for one more cycle with the old half
``stat_tile_count[31:0]``      out   ``TILE_COUNT``
``stat_tile_open``             out
``stat_busy``                  out   Core reset or bank clear under way
``stat_preset_pending``        out
============================== ===== ===========================================================================

Drain reads go to the offered half. The bits of the last row above bit ``44n`` are zero, and a list of no entries has
no rows, so the top sends ``drain_done`` without a read. ``drain_done`` may come in any cycle after the last read,
because the dedupe writes the freed half no sooner than seven cycles after it opens a tile there.
