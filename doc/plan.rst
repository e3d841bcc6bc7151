Chiffon-VTF plan
================

Chiffon-VTF is the virtual-texture feedback unit of one raster back-end of the GPU. After opaque resolve it looks at
every visible sample of a 32x32 tile, works out which texture page that sample reads at its mip level, and writes the
list of distinct pages of the tile to a ring buffer in memory. The GPU carries eight of these blocks. The block is built
in ASAP7 for 1.35 GHz at the SS corner (0.63 V, 100 C).

This page is the specification behind the RTL. It explains how the block works, how it is split into partitions and laid
out, and how clocks, resets, power and timing are planned. Everything that is seen at the ports and registers, with
every format, is in the interface specification and is not repeated here. Every size, count and delay below was
planned before the first run, unless a run is named with it. Figures that depend on the SRAM models are estimates,
because those models have a typical view only.

Data flow
---------

Two links bring a tile in. The tile buffer sends the tile's visible samples as beats of eight 32-bit slots, one beat a
cycle, so a fully covered tile of 1,024 samples takes 128 beats. The setup unit sends the tile's primitive records, one
256-bit record a cycle and 1 to 64 a tile. A record carries the plane equations u/w, v/w and 1/w and a texture
descriptor.

The top writes record ``k`` of tile ``n`` at address ``k`` of half ``n%2`` of every pipe's setup store, where ``n``
counts the tiles since the last core reset from 0, whatever tile number ``TILE_PRESET`` has set. It then sends
slot ``s`` of each sample beat to lane ``s/2``, pipe ``s%2``, so every lane works on the same tile and the dispatcher
never has to balance anything. A pipe reads its sample's record from its store, evaluates the planes at the sample,
forms the texture-space derivatives, picks the mip level and builds a 44-bit page key. Each lane drops keys that repeat
what it has just sent and passes the rest, two at a time, to the dedupe partition, followed by a tile marker.

The dedupe hashes each key to one of eight banks and looks it up. A key not yet seen in the current tile is a first
sighting and is appended to the current half of a double-buffered list. When all four lanes' markers have arrived and
the last first sighting is written, the tile closes. The write master in the top then reads that half and writes a
header beat and the entries to the ring over AXI4, while the next tile fills the other half.

For example, a tile covered by one large triangle on a 1024 x 1024 texture at mip level 4 gives the same key at every
one of its 1,024 samples. Each lane filter sends that key a handful of times, the dedupe merges the copies from the four
lanes, and the ring receives two beats: the header and one entry.

With two pipes per lane the block takes one beat a cycle, which is one tile every 128 cycles. With one pipe per lane a
beat takes two cycles and a tile 256.

Levels and names
----------------

The block has three levels. The lane and the dedupe are hardened partitions, and the top places four lanes and one
dedupe around its own logic.

================= ================ ======================== ====================================== ===============
Level             Module           Instances                SRAMs                                  Planned cells
================= ================ ======================== ====================================== ===============
Lane partition    ``vtf_lane``     ``u_lane0`` to           4 x ``fakeram7_64x256`` each           60,000 each
                                   ``u_lane3``
Dedupe partition  ``vtf_dedupe``   ``u_dedupe``             8 x ``fakeram_256x64``,                25,000
                                                            2 x ``fakeram7_128x64``
Top               ``chiffon_vtf``                           none                                   15,000
================= ================ ======================== ====================================== ===============

That is 280,000 cells and 26 SRAMs in all. Every SRAM is instantiated through a wrapper, and every clock gate through
``vtf_clock_gate``, which also takes ``scan_en`` on the cell's test enable.

==================== ===================== ========== ================ ======= ======================================
Macro                Wrapper               Words x    LEF size (um)    Count   Use
                                           bits
==================== ===================== ========== ================ ======= ======================================
``fakeram7_64x256``  ``vtf_sram_64x256``   64 x 256   33.25 x 46.8     16      Setup store, one macro per pipe and
                                                                               half
``fakeram_256x64``   ``vtf_sram_256x64``   256 x 64   16.72 x 42.0     8       Dedupe banks
``fakeram7_128x64``  ``vtf_sram_128x64``   128 x 64   16.72 x 21.6     2       List halves
==================== ===================== ========== ================ ======= ======================================

Each macro is single ported and takes one access a cycle, with read data in the next cycle. All of its signal pins sit
on one long edge, on M4.

The sizing parameter is ``PIPES_PER_LANE`` in the package ``vtf_pkg``. It is planned at 2, and 1 is accepted if the cell
count has to come down. The top instantiates the partitions without overriding any parameter, so the package alone sets
the build. The package also holds the field positions, queue depths and scan chain counts that the RTL, the reference
model and the testbench share.

Lane pipe
---------

A lane has ``PIPES_PER_LANE`` pipes, and each pipe owns a setup store of two macros, one for each half. A pipe takes one
sample a cycle and never stalls. Back-pressure works at the lane's input instead, through the ready-with-slack link
described in the interface specification.

The table counts cycles from the lane's ``smp_`` port. The steps are those of the section Pipe arithmetic below.

======= ======== ===========================================================================================
Cycle   Stage    Work
======= ======== ===========================================================================================
0                Sample on the ``smp_`` port, taken into the L0 register at the end of the cycle
1       L0       The L0 register drives the store address (half and primitive index) into the macro
2       L1       Store read data, through the half select, into the read data register
3       L2       Record fields, coefficients and x, y to internal numbers, clamp operands loaded (with the
                 late change, with the record's own clamp merged in)
4-5     L3-L4    U, V and Q (step 1)
6-8     L5-L7    W = 1/Q and the four derivative numerators (steps 2 and 3)
9-10    L8-L9    u = U W and v = V W, and in parallel the texture scaling, the largest numerator and the log2
                 terms (steps 4 and 5)
11      L10      Bias and clamp to the mip level (steps 5 and 6)
12      L11      Fixed point, clamp or repeat, page x and y, the key and the lane filter, into the output
                 register (steps 7 to 9)
13               Key on the ``key_`` port
======= ======== ===========================================================================================

Latency is counted from port to port. A sample on ``smp_`` in cycle 0 has its key on ``key_`` in cycle 13, one cycle
inside the limit of 14. The late change, a per-primitive clamp read from the record's spare byte, fits into the
existing stages (see `Per-primitive mip clamp`_), so that cycle is still spare.

With one pipe per lane, the two slots of a beat go through the same pipe one cycle apart, and the lane sends their keys
together in cycle 14. That meets the limit, and the late change adds no stage there either.

A multiply is given two stages. The plane evaluation fits in two because x and y have at most five significant bits, so
each product there is only 17 by 5 bits. The true derivatives are W^2 times the numerators, and we take W^2 in the log
domain as 2 log2 W, because a full multiply in that path would cost two more stages.

A sample gives no key, and is counted as rejected, when its primitive index is not below the tile's record count, when a
coefficient of its record is not a number, or when Q is zero or negative. The lane sums its rejected samples and sends
the count with its tile marker.

The lane filter compares each key with the last four keys that the lane sent and with the other pipe's key of the same
beat, and drops repeats. It empties at every tile marker, because a key dropped across a tile boundary would be missing
from the next tile's list. A beat whose keys were both dropped is not sent at all.

The output register doubles as the head of the lane's output FIFO. While the FIFO is empty a beat goes straight into it
and onto the port, and otherwise the beat joins the FIFO behind those waiting. The FIFO holds 32 beats, and the lane
lowers ``smp_ready`` once its free space, less the beats still in the pipe, falls below the link's slack of 8 beats (see
`Sizes and margins`_). After the tile's last sample the lane sends its tile marker behind its keys.

The lane reads store half 0 for the first tile after reset and changes halves at every ``smp_last``, and the top's
broadcast writes half 0 with the first tile's records after reset and changes halves at every tile's last record.
Both follow these toggles and never the tile number, so a preset of ``TILE_PRESET`` to an odd value does not move a
tile into the other half. The record count of each half comes from the ``rec_last`` write (``rec_addr`` + 1).

The lane takes its copy of ``LOD.BIAS``, ``LOD.MIN`` and ``LOD.MAX`` from its port register at the tile's first beat
and holds it in a tile register for the tile's other beats. The copy chosen for a beat then goes down the pipe with
it, through the L0 and L1 registers, and is merged with the record's clamp at L2. Each sample is therefore clamped
with the values of its own tile even when the next tile's first beat follows its tile's last beat with no gap. For
example, with ``LOD.MIN`` written to 0x80 during tile 5 and tile 6 right behind it, a sample of level 2 in tile 5's
last beat keeps level 2, and the same sample in tile 6's first beat gives level 8.

Number formats
--------------

The coefficient format (24-bit float with a bias of 63), the record and its texture descriptor, the page key, the header
and the list entry are defined in the interface specification (sections Setup record link, Page keys and Tile lists), as
is the lane-to-dedupe beat (section Partition ports). The descriptor carries one clamp bit for each axis, which selects
clamp or repeat addressing before the page numbers are formed (step 7). The formats below are internal.

======================== ======== ===================================================================================
Value                    Bits     Format
======================== ======== ===================================================================================
Internal number          28       Sign, 10-bit two's-complement exponent ``E`` and 17-bit mantissa ``M`` with its
                                  leading one in bit 16 (section Pipe arithmetic)
LOD                      16       Signed, in 1/16 of a level, saturated after the bias
Fixed-point coordinate   24       Signed ``F`` with 16 fraction bits, saturated at 2^23 - 1
Texture coordinate       16       ``T``, after clamp or repeat
Bank entry               64       Valid in bit 63, tile epoch in bits 62:44, key in bits 43:0
Victim entry             45       Valid and key, with no epoch because the table empties when a tile closes
Append queue entry       44       Key
======================== ======== ===================================================================================

Pipe arithmetic
---------------

Every pipe computes one key from one sample and its primitive's record. The arithmetic is defined here bit for bit, and
the reference model (``model/vtf_model.py``) follows it step by step.

Internal numbers
~~~~~~~~~~~~~~~~

Inside the pipe a number is a sign, a signed exponent ``E`` and a 17-bit mantissa ``M`` with its leading one in bit 16,
or zero. Its value is (-1)^sign x M x 2^(E-16). The exponent has no range limit in this definition; the RTL carries it
in 10 bits, which no input can overflow.

A record coefficient with exponent field ``e`` from 1 to 126 and fraction ``f`` becomes ``E = e - 63``, ``M = 2^16 + f``.
A field ``e`` = 0 gives zero. A field ``e`` = 127 marks the sample as rejected.

The integer coordinates x and y (0 to 31) become numbers: zero for 0, and otherwise ``E`` = the position of the leading
one (0 to 4) and ``M = x << (16 - E)``.

Every operation truncates toward zero. Normalizing a nonzero magnitude ``S`` whose leading one is in bit ``p`` gives
``M = S >> (p - 16)`` when ``p`` >= 16 and ``M = S << (16 - p)`` otherwise.

Multiply
  The product of two nonzero numbers has the sign of their signs' difference, and ``P = Ma x Mb`` (33 or 34 bits).
  If bit 33 of ``P`` is set, ``M = P >> 17`` and ``E = Ea + Eb + 1``; otherwise ``M = P >> 16`` and ``E = Ea + Eb``.
  A zero operand gives zero.

Sum
  The sum of two or three numbers aligns each nonzero term to the largest exponent ``Emax`` among them, with 8 guard
  bits: ``T = (M << 8) >> (Emax - E)``, which is 0 when the shift is 25 or more. The signed terms are added exactly. A
  zero total gives zero. Otherwise the magnitude ``S`` is normalized to ``M``, with ``E = Emax + p - 24`` for its leading
  one in bit ``p``, and the total's sign.

Reciprocal
  For a positive ``Q`` with fraction bits ``q = Mq - 2^16``, let ``i = q >> 9`` (7 bits) and ``t = q & 511``. With the
  table ``R[k] = floor((2^24 - 1) / (128 + k))`` for k = 0 to 128, the reciprocal is ``M = R[i] - (((R[i] - R[i+1]) x t)
  >> 9)`` and ``E = -Eq - 1``. ``M`` lies from 2^16 to 2^17 - 1, and its error is below 2^-15 of the value.

log2
  The log2 of a nonzero number, in 1/16 of a unit, is ``L = 16 E + ((M >> 12) & 15)``.

Steps
~~~~~

For a sample at (x, y) with coefficients Au to Cq:

1. ``U = sum(Au x, Bu y, Cu)``, ``V = sum(Av x, Bv y, Cv)``, ``Q = sum(Aq x, Bq y, Cq)``, each product by the multiply
   above.
2. A zero or negative ``Q`` rejects the sample. Otherwise ``W`` is the reciprocal of ``Q``.
3. The derivative numerators are ``Nux = sum(Au Q, -(U Aq))``, ``Nuy = sum(Bu Q, -(U Bq))``, ``Nvx = sum(Av Q, -(V Aq))``
   and ``Nvy = sum(Bv Q, -(V Bq))``. The true derivative is W^2 times each, which the LOD takes in the log domain.
4. Texture scaling adds the texture's log2 width to the exponents of ``Nux`` and ``Nuy``, and its log2 height to those of
   ``Nvx`` and ``Nvy``. The largest of the four scaled numbers by magnitude is the one with the largest exponent, and among
   equal exponents the largest mantissa. Zero is below every nonzero number.
5. If all four are zero, the LOD is -32768. Otherwise ``lod = L(largest) + 2 L(W) + BIAS``, with ``BIAS`` sign-extended
   from 8 bits, computed without overflow and then saturated to the 16-bit signed range.
6. In the frozen lane the clamp bounds are ``low = MIN`` and ``high = min(MAX, 16 x last level)``, and the record's
   spare byte is not read. With the late change the record's clamp gives ``lowest`` = bits 251:248 and ``highest`` =
   15 - bits 255:252, and the bounds are ``low = max(MIN, 16 x lowest)`` and ``high = min(MAX, 16 x min(last level,
   highest))``. In both, the clamped LOD is ``min(max(lod, low), high)``, which is ``high`` wherever ``low`` lies above
   it, and the mip level is that value shifted right by 4 (0 to 15).
7. ``u = U W`` and ``v = V W``, by the multiply above. Each becomes a fixed-point value with 16 fraction bits, ``F =
   trunc(|u| x 2^16)`` saturated at 2^23 - 1, negated for a negative ``u``. With repeat addressing the texture coordinate
   is ``T = F & 0xFFFF``; with clamp addressing it is ``T = 0`` for ``F < 0``, ``0xFFFF`` for ``F > 0xFFFF`` and ``F``
   otherwise.
8. With ``s = log2 width - mip - 7``, page x is ``T >> (16 - s)`` for ``s`` of 1 or more, and 0 otherwise. Page y uses
   ``v``, the log2 height and clamp v alike.
9. The key is ``{texture id, mip, page y, page x}``.

Example
~~~~~~~

A primitive with ``Au = 2^-5``, ``Cu = 0``, ``Bv = 2^-5``, ``Cv = 0``, ``Cq = 1`` and every other coefficient zero maps the
tile once onto the texture. On a 1024 x 1024 texture with 11 levels (last level 10) and ``LOD`` at its reset value, the
sample at (17, 3) has ``U = 17/32``, ``V = 3/32``, ``Q = 1`` and ``W`` = 1 - 2^-17 (the table's value at ``q`` = 0). The
numerators are ``Nux = Nvy = 2^-5`` and the others zero. Scaled by 2^10 the largest is 2^5, with ``L = 80``, and ``L(W) =
16 x (-1) + 15 = -1``, so ``lod = 78``, which is 4.875 levels, and the mip level is 4. At level 4 the texture is 64
texels wide, so ``s`` = 10 - 4 - 7 < 1 and both page numbers are 0. The key is ``{id, 4, 0, 0}``.

Per-primitive mip clamp
-----------------------

In the frozen lane the record's spare byte, ``rec_data[255:248]`` with bit 255 the most significant, is written into
the setup store with the rest of the record and never read. The store's read data register takes bits 245:0 alone,
so no key depends on the byte. That lane is still built, tested and signed off as it stands.

The late change moves the mip clamp into the setup record. The byte gives a lowest and a highest level for its
primitive (interface specification, sections Setup record link and Per-primitive mip clamp), and step 6 combines them
with the register clamp and the texture's last level. A zero byte gives the keys of the frozen lane. The lane's RTL and
layout are frozen, so the change goes into all four lanes as an ECO on the routed lane. It keeps the outline, the ports
and the flop instance names of the frozen netlist, and adds no stage.

The ECO may change at most 3% of the frozen lane's instances. An instance is a component of the frozen lane's final
DEF that is not fill (``FILLER*`` or ``DECAP*`` cells), so the count takes in logic, flops, clock tree, hold and
repair buffers, tap cells and the four macros. The frozen lane has 75,443 such instances (and 124,164 fill cells), so
the limit is 2,263. An instance is changed when it is added, removed, resized (another master) or moved (another
location or orientation) between the frozen DEF and the ECO's. Fill is laid again after every change, so its changes
are counted apart, and the share with fill, against all 199,607 components, must stay within 3% too. The ECO's
current run changes 130 instances (106 added, 23 removed, one resized), 0.17%.

The clamp operands already travel down the pipe as registers from L2 to L10, so the change adds the byte to the read
path and merges it into those operands at L2. Nothing after L2 changes.

======= ===================================================================================================
Stage   Change
======= ===================================================================================================
L1      The store's read data register takes the spare byte as ``read_spare``, through the same half select as
        the rest of the record
L2      ``min_l2`` takes 16 x ``lowest`` where the whole levels of ``MIN`` (bits 7:4 of the field, register
        bits 15:12) are below ``lowest``, and ``MIN`` otherwise.
        ``last_level_l2`` takes ``highest`` where that is below the last level, and the last level otherwise
L3      As before, ``clamp_l3.high`` is the smaller of ``max_l2`` and 16 x ``last_level_l2``
======= ===================================================================================================

Both merges are exact forms of step 6. ``max(MIN, 16 x lowest)`` needs only the whole levels of ``MIN``, because
``MIN`` is at least 16 x ``lowest`` exactly when its bits 7:4 are at least ``lowest``, and the highest level folds
into the last level before the existing compare with ``MAX``. Each pipe gains 8 read data flops, their 8 select
cells, two 4-bit compares and 12 bits of select, about 60 cells, so a lane gains about 120. The latency stays 13
cycles, and 14 with one pipe per lane.

The 16 new flops (``read_spare``, eight in each pipe's store) sit beside the read data register and share its clock,
the pipe's gated L1 clock. Its gate opens for a live sample and is held open by ``scan_en``, so the new flops shift
with the rest. The physical ECO swaps them to scan flops (``SDFHx1``) in its patch step, as the frozen flow did. After
their placement it hangs each on the clock tree leaf of the nearest flop that the patched netlist clocks alike, gives
it the scan enable of its nearest frozen scan flop, and stitches it into that flop's chain right behind it. No chain
or scan port is added. Which chains grow depends on the placement, so the lengths are read from each run. The frozen
lane's eight chains hold 1,376 flops, the last 1,375 (11,007 in all). On the ECO's current final netlist the scan
shift check passes 11,023 flops on chains of 1,377, 1,383, 1,380, 1,380, 1,376, 1,376, 1,376 and 1,375, well under
the limit of 2,000.

Nothing of the clamp is held from one sample to the next. Each sample reads its own record, its byte is held with it
in the L1 read data register, and from L2 on the merged ``min_l2`` and ``last_level_l2`` carry the clamp with the
sample. Neighbouring samples of one pipe can therefore carry different clamps. For example, with ``LOD`` at its reset
value (``MIN`` 0, ``MAX`` 0xF0) and a texture whose last level is 10, pipe 0 takes a sample of primitive 3, whose byte
0x96 allows level 6 alone, and in the next cycle a sample of primitive 4, whose byte is zero and whose own level is 2.
The first key names level 6 and the second level 2. The lane filter compares whole keys, so both are sent.

The byte is written into the store with its record, into half ``n%2`` for the ``n``-th tile since the core reset
(see `Lane pipe`_), and each sample reads it from the half of its own tile, as it reads the coefficients. While the
records of tile ``n+1`` are written into one half,
the samples of tile ``n`` read the other, so a record being replaced never reaches a sample in flight. Unlike
``LOD.MIN`` and ``LOD.MAX``, which the lane takes at each tile's first beat, the byte needs no capture at the tile
start. For example, with ``LOD`` at its reset value and a texture whose last level is 10, tile 5 reads half 1, where
its record 3 has a zero byte, while tile 6's record 3 with byte 0x0F (lowest level 15) is written into half 0. Tile
5's samples of primitive 3 keep their own levels, and every sample of primitive 3 in tile 6 names level 10, the last
level, because the upper bound wins over a lowest level above it.

Stop on error
-------------

Release 1.4 adds ``CTRL.STOP_ON_ERROR`` (interface specification, section Stop on error) to the top as a metal-only
change: the base layers of the routed top stay as they are, and the change is made from spare cells (see `Spare
cells`_) by rewiring them on the metal layers. The released RTL stays as it is. The change's RTL, model and bench edits
are patches in ``eco/`` that make applies to a copy of the late change's sources, and the level that carries it is
``chiffon_vtf_metal_eco``, the top on the ECO lanes with the change.

The function needs two registers and a handful of gates.

=================================== ============ ==================================================================
Part                                Clock        Function
=================================== ============ ==================================================================
``u_registers.stop_on_error``       reg_clk      Written from ``write_data[1]`` by a ``CTRL`` write with strobe 0,
                                                 cleared by the register reset
``error_held``                      core_clk     The write master's error event (``control_events[1]``) one core
                                                 cycle later, without reset
Clear term                                       ``stop_on_error`` and (the event or ``error_held``)
``ring_enable`` next state                       The present next state and not the clear term, so the clear wins
                                                 over a write in the same register cycle
Read-back                                        Bit 1 of the read data register takes ``stop_on_error`` on a read
                                                 of ``CTRL``
=================================== ============ ==================================================================

The error event is one core cycle long, and ``reg_clk`` rises with every second ``core_clk`` edge. Together with
``error_held`` the event is two core cycles long, so exactly one register clock edge samples it: the core edge at which
``AXI_ERRORS`` counts the response, if that is a register edge, and otherwise the next. That is the register cycle in
which the interface specification wants ``ENABLE`` cleared. The counter's add input and ``error_held`` both take
``control_events[1]`` at the same core edge, so the count and the clear fall into the same register cycle. The path
from the event register and ``error_held`` to ``ring_enable`` is a crossing between the two related clocks, timed in
the core clock's period like the toggles that already cross the other way. The event register's place follows the
placement: it stood about 220 um east of ``ring_enable`` in one trial layout and stands about 45 um from it in the
release's, both inside the 250 um that a wire may run without a stage. The change list puts two spare buffers a third
and two thirds of the way in either case.
Its hold at the fast corner, and ``reg_clk``'s allowed lead and lag, are measured again on the changed layout.

In the netlist the change is built from the spares nearest to the registers that it reads:

* the stop register is a spare flop on ``reg_clk`` and ``error_held`` a spare flop on ``core_clk``, each already on a
  scan chain of its own clock, so both keep full scan and neither chain changes length;
* the full write decode (address held, data held, address mapped, index 1 and strobe 0), the stop register's select
  and reset, the clear term and the full read decode (read held and ripe, mapped, index 1) are 25 two-input gates,
  inverters and AND-OR cells, and two spare buffers carry the error event a third and two thirds of the way from the
  event register to ``ring_enable``. Each takes the free spare of its type nearest to the registers and gates that it
  reads and feeds, 27 cells and the two flops from five islands in all. No address bit is left out, so no other
  address can write the bit;
* the read-back gate includes the read data register's own load condition (read held and ripe), so bit 1 changes only
  in the cycle in which the read data is captured, as every other bit does;
* two existing nets are cut at one pin each: the D pin of ``ring_enable`` and of ``s_axil_rdata[1]`` move to the outputs
  of the new gates, whose inputs take the old nets.

No cell is added, removed, moved or resized. The changed nets are the spares' input and output nets, the two cut nets,
the register outputs that gain a pin and the islands' tie nets, which lose the pins that the change takes. Those nets
are routed again on M2 to M5. Every net that reaches M6 or above is held fixed, so that those layers, the power grid
on them and the fill stay as they are. The others keep their wires but may be moved to make way, because held fixed
too they left end-of-line faults beside an island's pins that no route of the changed nets could clear. A net that
gains a pin and had wire on M6 would be routed again below it as a whole, since the router routes such a net anew,
and would change M6 and V5 as well. In the release's layout no changed net has wire on M6, so the masks that change
are M1 to M5 and the vias V1 to V4, nine in all, and the level's frozen check holds V6 to V9 and M7 to M9 to the
start. The stage writes the layers that
changed with each run (``reports/layers.txt``).

The change is proved equal to the patched RTL by the project's equivalence job on the level's final netlist, and timed
by sign-off at both corners and by flat timing. The new paths run from the register slave's flops and the event
register to the two flops and to the read data register, in the register clock's 1.48 ns period or, for the event, the
core clock's 0.74 ns, against at most a few hundred um of wire.

Dedupe
------

The dedupe keeps a table of the keys seen in the current tile and lists each key at its first sighting. The table is
spread over eight banks of 256 rows, and a key's bank and row come from the 11-bit hash given in the interface
specification (section Tile lists). An entry holds a valid bit, a 19-bit tile epoch and the key. A lookup hits when the
entry is valid and holds the same key and the current epoch. A row that is empty or holds an older epoch takes the new
key, which is then a first sighting. A row that holds another key of the current tile is never replaced, because the key
in it would be listed a second time when it came back.

======= ==========================================================================================================
Cycle   Work
======= ==========================================================================================================
D0      Lane queue head, hash to bank (3 bits) and row (8 bits)
D1      Issue
D2      Crossbar transit to the bank's side of the spine
D3      Bank input register, which drives the macro, and the read at the end of the cycle
D4      Read data into the read data register
D5      Epoch-and-key compare, forwarding, victim table compare and write decision, in one cycle
D6      Bank write on a miss at the end of the cycle, and append of a first sighting
======= ==========================================================================================================

A lookup takes 7 cycles from its acceptance at D0 to the append when nothing contends. D5 is the one stage in the block
that must compare, forward and decide in a single cycle, and it is placed beside its bank for that reason.

Reservations and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every read reserves its bank's write cycle three cycles after the read, whether it hits or misses. A read therefore
never shares a cycle with a write, every lookup has the same latency, and decisions leave each bank in issue order. A
later read of the same row can still miss a write that is not yet in the macro, so D5 takes the entry from the bank's
write-stage register (the entry being written this cycle) or its written-stage register (the one written in the last
cycle) instead of the read data, whenever either holds the same row, the younger first.

For example, take three lookups X, Y and Z of one row that issue in consecutive cycles:

========= ======= ======= ========== ======= ===========================================================
Lookup    Issue   Read    Decision   Write   Entry used at the decision
========= ======= ======= ========== ======= ===========================================================
X         t       t+2     t+4        t+5     Read data
Y         t+1     t+3     t+5        t+6     X from the write-stage register
Z         t+2     t+4     t+6        t+7     Y from the write-stage register, else X from the written-stage
                                             register
========= ======= ======= ========== ======= ===========================================================

The read cycles t+5 to t+7 now belong to the three writes, so the next lookup of that bank issues at t+6 and reads the
macro after all three writes. Two forwarding registers are therefore enough. A victim entry is written at the end of the
decision cycle, so the next decision already sees it.

Victim table and retry
~~~~~~~~~~~~~~~~~~~~~~

Each bank has a victim table of four entries, which empties when the tile closes. A key whose row holds another key of
the current tile goes into the victim table, and that is a first sighting too. A key that finds its row taken and the
victim table full is looked up again in the next row of its bank (row + 1, modulo 256), and so on, until it finds itself
or a free row. The probe order is fixed and rows are never freed within a tile, so every later sighting of that key
follows the same rows and finds it.

Six keys A to F of one tile that share a row show the case. A takes the row, B to E fill the victim table, and F is
retried in the next row and takes it if that row is free. Dropping F instead, as an earlier version of this plan did,
lost a page although the list had room.

While a retry waits in its bank's retry queue, and from a retry's issue to its decision, no lane key issues, and the
retry goes ahead of the lane heads as soon as its bank's read cycle is free. Keys that issued between the first attempt
and its decision are not held back, so a retried key can be listed after keys of its own lane that issued up to 6
cycles after it, however many rows its probe takes.

Once the tile's list holds 128 keys, a probe goes no farther past its own row than the farthest row that the bank gave
a key of this tile while the list was filling. Every key of the list lies within that reach, so a key that is in the
list is always found, and a key that is not found by then is dropped and counted. Before the list is full a probe
always ends at a free row or at the key itself, because 128 keys cannot fill a bank's 256 rows.

Issue
~~~~~

Each lane has one input queue of 10 beats, two keys wide, in sample order. Every cycle the issue stage looks at the
oldest key of each of the four queues, starting from the lane after the one that led in the previous cycle. Equal keys
among the four heads become one lookup, and the others count as hits. This matters because the neighbouring samples of a
beat go to all four lanes, so one page usually reaches the dedupe four times in the same or nearby cycles. A key issues
when no other head has taken its bank in that cycle and its read cycle is not reserved. A lane whose head is blocked
waits, with the keys behind it, while the other lanes go on.

That issue order is the arrival order of the interface specification. Within a lane it is the sample order, and across
lanes it is free.

At most one lookup per bank enters each stage, so at most 48 lookups (8 banks x 6 stages) are between D1 and D6. Issue
stops while the append queue has fewer than 48 free entries, so every lookup in flight can always append.

List and tile close
~~~~~~~~~~~~~~~~~~~

First sightings enter an append queue of 64 entries at D6 and leave it one a cycle for the current list half. A tile
lists at most 128 keys. A first sighting beyond that is dropped and counted in the tile's header, but it is still
entered in its bank, so it is counted once.

The halves hold their keys packed, because a 44-bit key in each 64-bit row would leave the macro and the drain port too
slow for full tiles (List half cycle). Key ``j`` of a tile takes bits ``44j`` to ``44j+43`` of the half's bit stream,
and row ``r`` holds bits ``64r`` to ``64r+63``, so sixteen keys fill eleven rows and 128 keys fill 88. A key leaving
the append queue is registered once and then merged into a packing register, and each row is written when its 64 bits
are complete. The row that is only partly filled at the end of the tile is written in the cycle of the tile's close,
with its unused bits zero. A list of ``n`` keys therefore takes ``ceil(44n/64)`` rows.

After the dedupe accepts lane ``i``'s tile marker it holds ``key_ready[i]`` low until the tile closes. A tile closes
when all four markers are in, no lookup is in flight, the append queue is empty and the key register in front of the packing
register is empty. The closed half
is then offered on the ``drain_`` port with its header (tile number, entries, dropped keys, and the rejected samples
summed over the four markers), and the tile count advances.

The two list halves are the two ``fakeram7_128x64`` macros. They alternate by a toggle, not by the tile count, so a
preset of the tile count can never send a tile into the half that is still draining. A tile's keys are accepted only
once the half that it will fill has been drained or discarded, so a slow fabric backs up through the lane FIFOs to
``smp_ready``.

Epoch and bank clear
~~~~~~~~~~~~~~~~~~~~

The epoch is the tile count modulo 2^19, and an entry with an older epoch counts as free. That saves clearing the banks
at every tile. They are cleared, one row a cycle in all eight banks together (256 cycles), after a core reset, when the
epoch wraps, and after a preset of the tile count. A preset is applied only while no tile is open and no list is
draining, and keys wait for the clear that follows it.

Top
---

The top holds the dispatcher, the setup broadcast, the write master and the registers. Its core logic sits in the south
strip under the pins, and the registers for the north lanes sit in the channel between the lane rows.

Dispatcher and broadcast
~~~~~~~~~~~~~~~~~~~~~~~~

The dispatcher registers each sample beat and sends slots ``2i`` and ``2i+1`` to lane ``i``. All four lanes take the
same beat in the same cycle, so the dispatcher sends a beat only when its registered copy of every lane's ready is high,
and ``smp_ready`` at the block's port is high only when all four lanes can accept. With one pipe per lane it sends a
beat at most every second cycle.

The broadcast writes record ``k`` of tile ``n`` to address ``k`` of half ``n%2`` in every pipe at once. Samples of tile
``n`` are held until its last record has been sent, and records of tile ``n+1`` are held until every pipe has read its
last sample of tile ``n-1``. A pipe never stalls, so that read happens a fixed number of cycles after the top sent the
beat, and the top simply counts them. A record load takes at most 64 cycles of a 128-cycle tile, so the stores never
stall a full-rate tile.

Sample beats, records and configuration reach all four lanes in the same cycle. The north lanes get theirs through a
register in the channel between the rows, and the south lanes through a matching register in the strip.

Write master
~~~~~~~~~~~~

The write master turns each closed list half into a header beat and the entries, two to a 128-bit beat. A list of ``n``
entries is ``b = 1 + ceil(n/2)`` beats, 65 at most.

1. When a closed half is offered, the master samples ``CTRL.ENABLE``, ``RING_BASE``, ``RING_SIZE`` and ``RING_RDPTR``.
   That is the list's start.
2. If the unit is disabled, the ring size is 0 or above 4096, a pointer lies outside the ring, or the list does not
   fit, the list is discarded and counted, and the half is freed at once. A list fits when ``b`` is at most ``ring
   beats - 1 - used``, where ``used`` is the distance from ``RING_RDPTR`` to the next write offset. That offset is the
   end of the newest list still waiting for its responses, or ``RING_WRPTR`` when none waits. One beat always stays
   free, so equal pointers mean an empty ring.
3. Otherwise the master reads the half's ``ceil(44n/64)`` rows, one a cycle, unpacks them into beats, and writes the
   list from the next write offset with the values it sampled, whatever the registers do meanwhile. Bursts are INCR of
   at most 16 beats with one ID, up to eight are outstanding, and none crosses a 4 KB boundary. The ring is a whole
   number of 4 KB pages, so its end is such a boundary too.
4. After the last write response of the list and of every list before it, ``RING_WRPTR`` moves past the list and the
   list is counted as written. If a register reset or a write to ``RING_BASE_LO``, ``RING_BASE_HI`` or ``RING_SIZE``
   came after the list's start, the pointer stays, and that list and every list still waiting for its responses are
   counted as discarded. A ring write or reset mark that arrives in the cycle of the last response spoils the list
   too, so a list that starts in that cycle from ``RING_WRPTR`` never lands behind a pointer that moves on. A list
   that starts while the register reset's mark is up takes ``ENABLE`` as 0, because the mark reaches the master two
   core cycles before the registers' reset values do.

The master sends the addresses and beats of one list at a time, and takes the next list as soon as those of the list
before are out, while up to four lists wait for their responses. The rows go through an unpacking register of 88 bits,
which passes a beat on as soon as it holds two keys, or the last key of an odd list. Rows and pairs are whole bytes
and the odd last key empties the register, so it counts what it holds in bytes, and the row's shift into it takes
whole bytes (four select stages, not seven). Each row read reserves places in a six-beat queue for the beats that the
row completes (none, one, or two for the last row of a list such as 7, 13 or 125 keys, which completes a pair and the
odd last key), so that a read is issued only when its beats will find room, and the write channel sends a beat in
every cycle in which the queue holds one. An address goes out as soon as an outstanding place is free and never waits
for the data, and the data never waits for the address. A fabric that takes a burst's data only after its address
therefore slows the master down but cannot stop it, because the addresses go out in burst order and each place frees
with the response to a burst whose data went first.

The list's start is the cycle in which the master takes the offer and samples the registers. That is as soon as the
list before it has sent its addresses and beats, also while four lists wait for their responses, and the master starts
sending the list once fewer than four wait. A ring write or a register reset spoils
every list started before it, and a list started after it is written to the new ring from ``RING_WRPTR``. ``RING_WRPTR`` is published in list order, so it is
always the end of a whole list, and a list discarded after its start leaves no hole, because the next list starts
from ``RING_WRPTR`` again. The half is freed as soon as its entries have been read, so the dedupe can refill it while
the responses come back. An error response is counted and the list is still published.

For example, in a ring of one page (256 beats) with ``RING_RDPTR`` at 0 and ``RING_WRPTR`` at 200, ``used`` is 200 and
55 beats are free. A full list of 65 beats is discarded, and a list of 30 beats is written and moves the pointer to 230.

A discarded list never stalls the block, so an unconfigured unit or a full ring loses lists but never stops the GPU.

Registers
~~~~~~~~~

The AXI4-Lite slave and the register file run on ``reg_clk`` at the west end of the strip. The register map is in the
interface specification. Everything else in the top runs on ``core_clk``, and the two sides meet as follows.

=============================================== ============= ================================================================
Signal                                          Direction     Handling
=============================================== ============= ================================================================
``LOD`` fields                                  reg to core   Copied into core registers, which each lane samples at tile start
``CTRL.ENABLE``, ``RING_BASE``, ``RING_SIZE``,  reg to core   Sampled by the write master at list start
``RING_RDPTR``
Ring reprogram and register reset marks         reg to core   Spoil every list in flight, also in its last response's cycle
``TILE_PRESET`` request and value               reg to core   Taken once, applied when no tile is open or draining
``RING_WRPTR``                                  core to reg   Held for two core cycles and taken at the next register edge
Counters                                        core to reg   Counted on ``core_clk``, read through the register read mux
``STATUS`` fields, ``TILE_COUNT``               core to reg   Levels that change at most once a tile
Core reset (stage 1 of its tree)                core to reg   Sampled on ``reg_clk``, holds the slave off and clears the counters
=============================================== ============= ================================================================

The core side needs to know which core cycle ends a register cycle. A toggle register on ``reg_clk``, sampled on
``core_clk``, gives that phase, so a register-side pulse is taken exactly once.

Clocking
--------

========== ========== ============ ==================================================
Clock      Port       Period       Used in
========== ========== ============ ==================================================
core_clk   core_clk   740.7 ps     All three levels
reg_clk    reg_clk    1,481.4 ps   Top only (AXI4-Lite slave and register file)
========== ========== ============ ==================================================

``reg_clk`` is made outside the block by dividing ``core_clk`` by two, and it reaches the west edge rising with every
second rising edge of ``core_clk``. The constraints give both clocks the same time origin, so every path between them is
timed as a synchronous path of one core period, the closest pair of edges, with no exception. Both trees are balanced to
the same insertion delay in the top. The partitions see ``core_clk`` alone.

In the shift mode both clock ports carry the 100 MHz scan clock.

Clock trees of the top
~~~~~~~~~~~~~~~~~~~~~~

Both clock ports sit on the west edge, 13 um above the die's corner, at the end of the strip. The top's own sinks are
5,729 ``core_clk`` scan flops and ten clock gates, in the strip from x = 114 to 423 um and in the two row channels, and
218 ``reg_clk`` flops at the strip's west end. The partitions' clock pins face the strip or the row channels:

============ ================ ======================================= ==========================================
Partition    Clock pin (um)   Insertion in its slow view, min to max  Way from the port
============ ================ ======================================= ==========================================
``u_lane0``  161, 22.7        about 185 to 225 ps                     Along the strip, 161 um
``u_dedupe`` 267, 22.7        about 215 to 295 ps                     Along the strip, 267 um
``u_lane1``  391, 22.7        about 185 to 225 ps                     Along the strip, 391 um
``u_lane2``  161, 154.5       about 185 to 225 ps                     Strip, then 130 um north over ``u_lane0``
``u_lane3``  391, 154.5       about 185 to 225 ps                     Strip, then 130 um north over ``u_lane1``
============ ================ ======================================= ==========================================

A view's min and max clock tree paths are its earliest and latest flops, read at the slew that its pin sees. We
take the middle of the two as the partition's mean. The views count from the pin, since they are written without a
driving cell on the clock port, so they read about 20 ps less than a partition's own sign-off, which counts from
the driver ahead of the port.

The clock is built as three trees that meet only at the ports:

================== ========================= ============================================= ============================
Tree               Root                      Sinks                                         Delay section
================== ========================= ============================================= ============================
Partition trunk    Buffer beside the         The five partition clock pins, balanced by    At most one cell, just
                   ``core_clk`` port         the tree builder against their insertion      ahead of the pin
``core_clk``       ``core_clk`` port         The top's ``core_clk`` flops and clock        At the root, shared by
registers                                    gates, built with the partitions' pins off    every ``core_clk`` register
``reg_clk``        ``reg_clk`` port          The 218 ``reg_clk`` flops                     At the root
registers
================== ========================= ============================================= ============================

The target latency is the latest partition's mean, since nothing in the top can bring a partition's flops earlier
than its trunk allows. Every other end is brought to the target by its delay section, a row of ``BUFx2`` cells at
one place, grown one cell at a time while that brings the end closer to the target. Arrivals are compared as the
timer reads them late at the slow corner, with the 5% late derate on the top's trees (``CLOCK_LATE_DERATE = 1.0``
in the top's settings divides by nothing), against the views' insertion, which carries none. Taken back to their
value before the derate (1.05), the arrivals set the top's registers 37 ps after the partitions' mean in flat
timing, which then missed setup on the ``m_axi`` outputs by 35.6 ps (run 034). Read late as they are, the registers
sit about 15 ps before that mean and every flat path meets. The balance rests on that one trial, and the target is
not taken from the partitions' registers as flat timing measures them (listed as a weakness). A section at a register tree's root is shared by every
register of that clock, so its derates cancel on paths between two registers of one clock. They do not cancel
on paths between the clocks or on port paths, whose reference register shares no credited clock path with the
capturing one. The register trees are built alone, so that the tree builder pads no branch of them against the
partitions.

``reg_clk`` is a port of its own, made outside the block, and cannot share a buffer with ``core_clk``. It is
planned in the same step: its tree is built by the same call, and its root section is sized against the same
target, in the same cells, beside ``core_clk``'s at the west edge. Nothing is added to either clock after the plan
except where the ECO stage trims a section.

The trees are planned on placement estimates, which read the trunk's long wires about 20% slow (lane 3's pin
366 ps estimated against 292 ps extracted, run 034). The ECO stage therefore measures the partitions and both
register trees again on extracted wires and takes out the root cells by which a register tree is too late, before
any repair. The script that builds all of this is ``flow/chiffon_vtf/cts.tcl``, with ``clock_plan.tcl`` for what it
shares with the ECO stage. It finds the partitions' pins, the sinks and the roots by query, and reads the
insertion delays from the partitions' views.

=============================================== ================
Figure (slow corner, read late, as compared)    Run 037, ps
=============================================== ================
``u_lane3`` pin and its flops                   368 and 576
``u_dedupe`` pin and its flops                  270 and 525
``core_clk`` register tree alone, mean          396
``reg_clk`` register tree alone, mean           173
Target                                          576
Root sections, ``core_clk`` and ``reg_clk``     10 and 21 cells
Extracted in the ECO stage: partitions' latest  539
Cells then taken out, ``core_clk``, ``reg_clk`` 0 and 1
=============================================== ================

The views of release 1.2 carry the scan ports' arcs (`Modes and scan`_); their clock tree paths read about 15 ps
later than release 1.1's (run 035: lane 3 352 and 560 ps, target 560 ps, sections of 9 and 22 cells).

Modes, corners and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same trees carry the 100 MHz scan clock in the shift mode, where every path has 10 ns and hold and ``scan_en``'s
transitions count.
The plan balances at the slow corner. The root sections are ``BUFx2`` cells, which scale from the slow to the fast
corner by about 0.55 where the trees and the partitions' insertion scale by about 0.63, so ``reg_clk``, whose
section is longer, moves from a few picoseconds late at the slow corner to a few picoseconds early at the fast
one. The hold repair covers that, since it runs at both corners. Paths between ``reg_clk`` and ``core_clk`` share
no clock path, so the derates on both trees count in full there. The constraints give the two ports no skew
between them, so the block assumes that ``reg_clk`` reaches its port with ``core_clk``'s edge. How far it may lead
or lag at each corner comes from the crossings' worst slack each way, and the chip integration notes (Clocks) give
the figures that bind every version handed over. The input and output budgets count from the
registers' mean arrival, and sign-off holds every register on a port path within 5% of the period (37 ps) of that
mean.

Scan order and hold repair
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's chains are stitched a first time after global placement, by location, and again after the trees are
built, in the trees' order. The tree is walked from each clock port, the nearest branch first, and each leaf's
flops are taken by nearest neighbour, so that a link joins flops on one leaf buffer or on neighbouring ones. The
core flops make three chains of 1,910 flops and the ``reg_clk`` flops the fourth, of 218.

Hold is repaired once, in the ECO stage on extracted wires, with the kit's hold cells (``HB1xp67`` to ``HB4xp67``)
and no slack kept in hand at ends that meet the margin of 12 ps. Registers behind the clock gates capture from
ungated neighbours across the gate's branch, which sign-off reads about 6 ps worse than the router's extraction
(run 034), so a second pass pads those ends alone to 15 ps.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and synchronous to their own clocks. Nothing in the block resets
asynchronously. Each reset is taken into a register at the west edge and distributed through a tree of registers.

============ =================== ==========================================================================================
Stage        Register            Place
============ =================== ==========================================================================================
1            Edge register       West end of the strip
2            Strip register      Strip, on the way to the middle of the die
3            Strip register      Strip, in the middle of the die
4            Group register      One for each partition and each group of top logic, beside its loads, in the strip or,
                                 for ``u_lane2`` and ``u_lane3``, in the row channel
5            Boundary register   Inside each partition at its reset port, driving the partition's flops through a buffer
                                 tree
============ =================== ==========================================================================================

The stage 4 registers hold equal values and must stay separate, because each sits next to its own loads. The register
reset has two stages on ``reg_clk``, the edge register and a register beside the register file and the slave, which are
its leaves. The core side takes the register reset from the second stage into a register of its own.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must stay low at the pin until its effect has gone all the way round, down the tree to the deepest flop and back
to the furthest logic that listens to that flop. Otherwise a listener can leave reset while results from before the
reset are still arriving. For the core reset the furthest listener is the register side, which reads the core's status
and counter events.

=================================================================== =============
Core reset                                                          Core cycles
=================================================================== =============
Pin through stages 1 to 5 to a partition's boundary register        5
The partition's flops take their reset value                        1
The partition's output register                                     1
Back through the top's stages to the west end                       3
The register side's input register                                  1
Wait for the next register edge                                     up to 2
Round trip                                                          13
One more stage each way, if layout needs it                         2
Rounded up to whole register cycles                                 16
=================================================================== =============

=================================================================== ================
Register reset                                                      Register cycles
=================================================================== ================
Pin through both stages to the register file and slave              2
The register takes its reset value                                  1
The core side's input register, seen at the next register edge      1
Minimum length                                                      4
=================================================================== ================

So the core reset lasts at least 16 core cycles (8 register cycles) and the register reset at least 4 register cycles.
Both figures are in ``vtf_pkg`` for the testbench. The register tree stays within the strip's west end and keeps no
reserve. A core tree that grows by more than one stage each way at layout would need a longer core reset.

Outcomes
~~~~~~~~

=================== ================================== ===================================== ================================
Case                Core side                          Register side                         Ports
=================== ================================== ===================================== ================================
Core reset alone    Pipelines, queues, the stores'     Registers keep their values. RC       ``smp_ready`` and ``rec_ready``
                    tile state, the tile counter and   counters are cleared. ``CORE_BUSY``   are low until the bank clear
                    the AXI4 master are cleared. The   reads 1 until the clear ends.         ends. No AXI4 valid. The
                    banks are cleared after it. Lists                                        AXI4-Lite readies are low.
                    not yet published are lost.
Register reset      Tiles keep flowing. The lanes      Every register returns to its reset   The AXI4-Lite readies are low
alone               take the reset LOD values at the   value, and a transfer in progress     until the reset ends.
                    next tile. Every started list is   ends without a response.
                    finished and not published. A
                    preset that the top still holds
                    is dropped, one already with the
                    dedupe is applied.
Both, in any order  As for the core reset              As for the register reset             Both
=================== ================================== ===================================== ================================

After the core reset the dedupe's flops leave reset about 6 cycles after the pin rises, the clear takes 256 cycles, and
the busy flag takes about six more to reach the ready registers, so ``smp_ready`` and ``rec_ready`` rise about 270
cycles after the pin rises, within the 300 that the interface specification allows.

No port accepts a transfer while the logic behind it is in reset. The ready outputs are registers, so they fall a few
edges of their clock after the pin (interface specification, Clocks and resets). The tile buffer, the setup unit and
the fabric stop's AXI4 port are reset with ``core_rst_n``, so nothing is offered on those links in that time.

Modes and scan
--------------

======== =========== ==================================================== ===================================
Mode     ``scan_en`` Clocks                                               Timing
======== =========== ==================================================== ===================================
func     0           ``core_clk`` 1.35 GHz, ``reg_clk`` 675 MHz           As in `Timing budgets`_
shift    free        Both clock ports carry the 100 MHz scan clock        10 ns period, 4 ns at every port
======== =========== ==================================================== ===================================

The shift mode leaves ``scan_en`` free, so that its own transitions are timed. The enable switches only in cycles of
the scan clock: it falls after the last shift edge and must be 0 at every scan flop and clock gate by the capture
edge, and it rises after the capture edge and must be 1 everywhere by the next shift edge. With an input budget of 0
to 4 ns from the scan clock's edge (interface specification, Scan), the mode's setup check at the next edge covers
its settling before a capture and before the next shift, and its hold check at the same edge covers a change that
would reach a flop too soon after the edge that it follows. Both run on the rising and the falling transition, at
both corners, at each level and across the levels (``make level-timing`` and ``make flat-timing`` give the worst
setup and hold at the enable pins). With the enable free, the flops' D paths are timed at the scan clock as well,
which the functional mode covers at full speed. Sign-off's functional mode still holds ``scan_en`` at 0.

Full scan is inserted after floorplanning at every level. A chain holds at most 2,000 flops and never mixes ``core_clk``
and ``reg_clk`` registers, so no lockup latch is needed. Each level has the ports ``scan_en``, ``scan_in[N-1:0]`` and
``scan_out[N-1:0]``, declared in the RTL with the outputs tied low until the chains are stitched. Every clock gate takes
``scan_en`` on its test enable, so every gated register shifts. The partitions' chains are wired from the top's scan
pins with no logic in between. The functional mode now treats the top's own chain inputs (``scan_in[0]`` to
``scan_in[3]``) as it treats the partitions' and times no setup from them, because with ``scan_en`` at 0 they have no
effect (``make equivalence-chiffon_vtf``), but it keeps their hold, which the flow pads for the shift mode.

======================== =========================== ======== ================== =============================
Level                    Package constant            Chains   Planned flops      Flops per chain
======================== =========================== ======== ================== =============================
Lane, each               ``LANE_SCAN_CHAINS``        8        12,000             1,500
Dedupe                   ``DEDUPE_SCAN_CHAINS``      10       11,800             about 1,180
Top, ``core_clk``        ``TOP_CORE_SCAN_CHAINS``    3        4,050              1,350
Top, ``reg_clk``         ``TOP_REG_SCAN_CHAINS``     1        650                650
Block                    ``SCAN_CHAINS``             46       64,500
======================== =========================== ======== ================== =============================

The counts are those of ``vtf_pkg``. The planned flops are the first plan's figures. The top as built has 5,729
``core_clk`` flops in chains of 1,910 and 218 ``reg_clk`` flops in one chain, so its core chains are 90 flops short
of the limit of 2,000. The assignment of the 46 chains to the top-level scan pins is in the chip integration notes.

Floorplan
---------

The die is a 2:1 rectangle with its long side south. It was planned at about 480 x 240 um and is frozen at
552.528 x 277.56 um (153,360 um^2, 1.99:1), from the partition outlines and channels below, which were sized from the
area after scan insertion (see `Frozen outline`_). Heights are whole multiples of 2.16 um (eight cell rows) and widths
of 0.432 um (whole sites and M5 tracks), so that the pins of neighbouring partitions meet on the same tracks. The origin
is the die's south-west corner, and all figures below are in um. The top's floorplan then moves each partition by at
most 24 nm, so that its pins fall on the top's own M4 and M5 tracks.

========================== ===================== ==================== ================= ==================
Region                     Owner                 x                    y                 Size
========================== ===================== ==================== ================= ==================
South strip                Top                   0 to 552.528         0 to 20.52        552.528 x 20.52
Strip channel              Top                   0 to 552.528         20.52 to 22.68    552.528 x 2.16
``u_lane0``                Lane, R0              0 to 219.024         22.68 to 145.8    219.024 x 123.12
``u_lane1``                Lane, mirrored (MY)   333.504 to 552.528   22.68 to 145.8    219.024 x 123.12
``u_lane2``                Lane, R0              0 to 219.024         154.44 to 277.56  219.024 x 123.12
``u_lane3``                Lane, mirrored (MY)   333.504 to 552.528   154.44 to 277.56  219.024 x 123.12
``u_dedupe``               Dedupe, R0            223.344 to 329.184   22.68 to 277.56   105.84 x 254.88
Row channel, west          Top                   0 to 219.024         145.8 to 154.44   219.024 x 8.64
Row channel, east          Top                   333.504 to 552.528   145.8 to 154.44   219.024 x 8.64
Spine channel, west        Top                   219.024 to 223.344   22.68 to 277.56   4.32 x 254.88
Spine channel, east        Top                   329.184 to 333.504   22.68 to 277.56   4.32 x 254.88
========================== ===================== ==================== ================= ==================

The strip along the south edge holds the top logic under its pins and carries the top's east-west wires. Those cannot
cross the partitions, because over them the top has only M7, which is vertical. Above the strip the dedupe forms a spine
in the middle of the die, and the lanes sit two on each side of it, lane 0 south-west, lane 1 south-east, lane 2
north-west and lane 3 north-east. The east lanes are mirrored, so that every lane's inner end, with its inputs and its
key outputs, faces the spine.

Channels are at most 10 um. The lane-to-spine channels carry only the key links. A lane's key pins sit on its inner edge
at the same heights as the dedupe's pins for that lane, so each key wire is a straight M4 run from a lane's output
register to the dedupe's input register. The row channel holds the top's registers for the north lanes, which the top
reaches on M7 over the inner ends of the south lanes. Top cells are kept off the partitions.

Inside a lane
~~~~~~~~~~~~~

In the lane's own frame the inner end is east. The four store macros sit at the outer (west) end in two columns, one
pipe's pair to a column, the outer column at x 2.08 to 35.33 and the inner one at x 45.33 to 78.58, each with its two
macros at y 3.96 to 50.76 and 52.92 to 99.72. The macros are placed MY, which turns their pin edge toward the spine. The
10 um channel between the columns is kept for the outer column's wires (a soft blockage, so taps and repair buffers may
still go there). Those wires also cross the inner column on M5 and M6, above the macros' obstructions on M1 to M4.

The records, configuration, samples, clock, reset and scan enter the lane's south edge at its inner end (x 108 to 198),
in that order from west to east, so the records land nearest the stores. The top's strip therefore carries only short
hops, and the lane carries the record bus to its stores itself. The pipes run from the stores back toward the spine, and
the key outputs leave on the east edge.

Inside the spine
~~~~~~~~~~~~~~~~

The banks stand in two columns of four along the centre line, 2.16 um apart, with their pins facing outward toward the
issue logic and the lanes. In the spine's frame the west column (x 18.27 to 34.99) is placed R0 and the east column (x
37.15 to 53.87) MY, with the banks at y 30.24, 74.4, 118.56 and 162.72, each 42 um high. The two list macros sit at the
south end (y 6.48 to 28.08), oriented like the banks above them, next to the drain pins. The drain, status,
configuration, clock, reset and scan pins share a 60 um span in the middle of the south edge. The issue logic and the
crossbar fill the 18 um wide strips along both sides.

Pins
~~~~

The south edge carries, from west to east, the sample link under lane 0's inner end, the record link under the spine
and the AXI4 master under lane 1's inner end, each in bit order, on M5. The west edge carries the AXI4-Lite slave, the
clocks, the resets and the scan ports within the strip, on M4 and M6. The span and order of every pin are in the chip
integration notes.

Partitions route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only.

Power grid
----------

==================== ================================ ======================================================= ==============
Level                Rails                            Straps                                                  Supply pins
==================== ================================ ======================================================= ==============
Lane, dedupe         M1 and M2, along the cell rows   M5 (0.12 um) and M6 (0.288 um), a VDD and VSS pair      M6
                                                      every 10.8 um. M5 straps every 4.8 um over the macros
                                                      join the macros' M4 rails to M6
Top                  M1 and M2 in the strip and       M5 in the strip and channels, every 10.8 um. M7 (0.544  M9 feed points
                     channels                         um) over the whole die, a pair every 10.8 um. M8 and M9
                                                      (1.6 um), VDD and VSS alternating every 12.5 um
==================== ================================ ======================================================= ==============

The feed points are on the M9 straps every 25 um in both directions, where the GPU's grid above connects, which gives
about 200 for each net. The top's M7 straps cross the partitions' M6 supply pins and connect to them with vias.

Static IR drop is limited to 3% per rail, 18.9 mV at 0.63 V. Drops add across the levels, so each partition is held to
1.0% (6.3 mV) from its M6 pins, and the top to 2.0% (12.6 mV) from the feed points to the partitions' pins and its own
cells. The analysis adds 2.0 mW for each ``fakeram7_64x256`` or ``fakeram_256x64`` and 1.0 mW for each
``fakeram7_128x64``. That is 8.0 mW in each lane and 18.0 mW in the dedupe, 50.0 mW in the block, or about 79 mA before
any logic. The logic's power comes from the activity of the sustained workload, which has not been run yet.

The top's IR run loads each partition's supply pins with that partition's full power from the sustained workload, macros
included. A top run without it would see only the top's own 15,000 cells and would understate the drop in the top's
grid, which carries the whole block's current.

Spare cells
-----------

Every level carries spare cells from release 1.4 on, so that a later change of function can be made in metal alone.
The lane, the dedupe and the top are laid out again for that from their unchanged RTL, through their own flows, and
the late change is taken again as an ECO on the new lane's routed database with its patch unchanged, so the ECO lane
carries the lane's spares too. Every figure of those levels (clock trees, crossings, chain lengths, ``reg_clk``'s
lead and lag) is measured again on the new layouts. The spares stand in islands of one fixed mix, placed by a scripted stage of the floorplan (``flow/common/spares.tcl``) after
the grid and the taps and before global placement. The stage finds the level's rows, macros and blockages by query,
lays a grid of islands over the rows at the pitch that the level's settings give, and skips places over macros, their
halos and hard blockages. Spares are ``FIXED`` and ``dont_touch``, so placement flows around them and no repair resizes,
moves or removes them. Their names start with ``spare_``, and every count of cells in the documents gives them apart
from the function's cells.

The mix follows the cells that fixes take. The late change added 109 cells to the lane: 26 ``AO32``, 16 scan flops,
23 buffers and 44 two- and three-input gates and inverters. A general fix needs mostly two-input gates and inverters,
some AND-OR and select logic, a flop now and then and a constant, so an island holds:

============================== ======= =============================================================================
Cell                           Count   Use
============================== ======= =============================================================================
``NAND2x1``, ``NOR2x1``        2 each  Any two-input function with the inverters
``AND2x2``, ``OR2x2``          1 each
``INVx1``                      2
``BUFx2``                      1       A longer wire or a delay
``AO21x1``, ``AOI21x1``,       1 each  AND-OR terms; ``AO22x1`` with an inverter is a 2:1 select (the kit has no
``OAI21x1``, ``AO22x1``                MUX2 cell)
``XOR2x1``                     1       Compares and parity
``SDFHx1``                     1       A scan flop on ``core_clk``; at the top's west end a second one on ``reg_clk``
``TIELOx1``, ``TIEHIx1``       1 each  The low tie holds every spare input, the high tie is a spare constant
============================== ======= =============================================================================

That is 17 cells an island. About 1% of a level's cells is the order of size, and the distance below sets the count:
39 islands (663 cells, 1.0% of the lane's 69,561 other cells) in a lane, 39 (663, 1.1%) in the dedupe and 16 (275,
1.2%) at the top. An island's inputs are tied low through its own
``TIELOx1`` and its outputs are left open, so a spare draws only leakage. Each spare flop has its D pin tied low, its
clock on its clock's tree and its scan enable on ``scan_en``, and the flow's stitcher puts it on a chain of its clock
like any other flop, and the chain lengths in the documents count the spare flops. The kit's scan flop has only an
inverted output, and a register must keep its own polarity for the equivalence proof, so a fix that uses a spare
flop rewires only its D pin to the register's true next state and reads the register through an inverter (or
through logic written for the complement) from the output that already feeds the next scan input. The chains keep
their order and length and the flop stays scanned. Scan patterns are generated again after any such fix.

In a partition the core is cut into grid cells of at most 25 x 25 um (25 x 30 in the dedupe), and each cell's island
stands at the centre of the free row points in it, so that every row point is within 25 um (Manhattan) of an island
centre. The stage stops the floorplan if one is farther. Places over a macro or its halo and in hard blockages are
skipped. An island stands in two rows, about 6 um wide, so the lane's 10 um channel between its store columns, a soft
blockage that taps and buffers may use too, gets three islands of its own. At the top the grid is 80 x 80 um over the
strip and the row channels, which puts every row point within 50 um, and three more islands stand beside the register
slave, the register file and the core control, where a trial placement finds them. No island falls into the 4.32 um
spine channels. Only those three carry the ``reg_clk`` flop, so that the ``reg_clk`` tree, the register reset and the
``reg_clk`` chain stay at the register end of the strip.

A spare gate at the grid's worst distance drives about 25 um of wire, about 10 to 20 ps at the slow corner with the
islands' x1 cells. That suits register-to-register logic inside a level. A fix on a port path, which has at
most a few tens of ps in hand, or farther from an island takes a spare ``BUFx2`` along the way. A metal-only fix
cannot add hold buffers, so each fix reports the hold slack of its new paths at the fast corner and uses a spare
buffer as a delay where it falls short.
An island takes about 1.8 um^2, so the spares add about 0.3% to a partition's utilization and about 0.1% to the top's
rows. Each island's tie net, with about 31 pins, is the only new wire before routing, and the repairs leave it
alone. The stage writes ``reports/spares.txt`` for each level
with the islands, the cells by type and the worst distance, and the run records give them.

Timing budgets
--------------

Every path at the slow corner includes the scan flops, the clock gates, 5% OCV, and 20 ps of setup and 8 ps of hold
uncertainty. Registers sit at every partition port and every SRAM pin. Port budgets at every level count from the mean
clock arrival at the port registers, so a level's own insertion delay does not eat its budget.

================== ============ ============= ===============================================================
Interface          Clock        Outside       Inside the block
================== ============ ============= ===============================================================
Sample link        core_clk     260 ps        460.7 ps
Setup record link  core_clk     370 ps        350.7 ps
AXI4 master        core_clk     300 ps        420.7 ps
AXI4-Lite slave    reg_clk      740 ps        721.4 ps
Clocks, resets                  Half a period Half a period
Scan (shift)                    4 ns          5.98 ns of the 10 ns period
================== ============ ============= ===============================================================

The inside share is the period less the outside delay and the setup uncertainty, and it pays for the port register's
clock-to-output or setup time and the wire to the pin.

At a partition boundary each side gets half the period, 370.35 ps, counted from the mean clock arrival at its own port
registers. Every partition port is registered, so a hop from a lane to the dedupe is output register, pin, channel, pin
and input register in one period. Each level's port registers are clocked within 30 ps of the mean. The top's tree is
balanced to the partitions' insertion delay (about 300 ps planned for a lane), so that the top's registers and the
partitions' port registers share one mean arrival, and the GPU balances its own tree to ours.

A wire that would stay longer than about 250 um gets a pipeline stage in the RTL. The long buses are the records and
samples to the north lanes, which get the row channel register, the record bus inside a lane from its inner end to the
stores, and the dedupe's crossbar (about 200 um), which is D2.

LVT is the base threshold voltage, and SLVT is allowed on at most 28% of the cells at every level. No other Vt is used.

The SRAM models have a typical view only, so paths at the macro pins are estimates until a slow view exists. The models
give 218 ps from clock to read data and 50 ps of setup, and the typical-only derate of 10% makes that about 240 ps and
55 ps. The read data register is the first thing after every macro, so a read path is the access time, a 2:1 select and
a short wire, well inside one period.

Sizes and margins
-----------------

Cells and area
~~~~~~~~~~~~~~

The area estimate uses the library's sizes: a flop of 0.2916 um^2 (``DFFHQNx1``), a scan flop 0.0729 um^2 larger
(``SDFHx1`` is 0.27 um longer), an assumed mean of 0.08 um^2 for every other cell, and hold buffers of 0.0729 um^2
(``BUFx2``) for 5% of the cells. The flop counts come from the storage in each level. A lane has two pipes of 12 stages
about 300 bits wide (7,200 flops), an output FIFO of 32 x 91 bits (2,912) and about 1,900 in its port registers, filter
and control. The dedupe has its lane queues (4 x 10 x 91 = 3,640), the append queue (64 x 44 = 2,816), the victim tables
(8 x 4 x 45 = 1,440) and about 3,900 in the bank pipelines and control. The top's flops are mostly the link registers
(about 2,500).

=============== ========== ========= =============== ======== ============== ============ ========= ===========
Level           Cells      Flops     Synthesized     Scan     Hold buffers   Placed cells Macros    Total
                                     (um^2)          (um^2)   (um^2)         (um^2)       (um^2)    (um^2)
=============== ========== ========= =============== ======== ============== ============ ========= ===========
Lane, each      60,000     12,000    7,339           875      219            8,433        6,224     14,657
Dedupe          25,000     11,800    4,497           860      91             5,448        6,340     11,788
Top             15,000     4,700     2,195           343      55             2,592                  2,592
Block           280,000    64,500    36,048          4,702    1,021          41,771       31,238    73,009
=============== ========== ========= =============== ======== ============== ============ ========= ===========

The macro areas follow from the LEF sizes: 33.25 x 46.8 = 1,556.1 um^2 for a 64x256 (16 make 24,898), 16.72 x 42.0 =
702.2 um^2 for a 256x64 (8 make 5,618) and 16.72 x 21.6 = 361.2 um^2 for a 128x64 (2 make 722).

Die and utilization
~~~~~~~~~~~~~~~~~~~

Utilization is counted as the floorplan check holds it. In a partition it is the area of every cell and macro over the
core, and at the top the area of the top's own cells over the top's rows, beside the whole block over the die. On the
planned die of 480.816 x 238.68 um (114,761 um^2) the planned 73,009 um^2 was 63.6%.

Frozen outline
~~~~~~~~~~~~~~

The outline is frozen with the RTL. Each partition's core was sized from its first synthesis with scan flops swapped
in, so that its cells and memories fill about 60% of the core at the start of placement. The clock tree, repair and
hold buffers then take it to about 63% at the end of routing, within the 62 +- 4% that the floorplan check allows. A
lane holds 15,849 um^2 of cells and memories, and the dedupe 15,427 um^2, each in a core of about 26,200 um^2. The lane
height then sets the die's height, and with the spine and the channels its width, so the die came out 1.99:1.

================= ================== ========================= ===================================================
Level             Outline (um)       At the start of placement Source
================= ================== ========================= ===================================================
Lane              219.024 x 123.12   60.4% of the core         floorplan check on the placed lane
Dedupe            105.84 x 254.88    58.9% of the core         floorplan check on the placed dedupe
Top               552.528 x 277.56   top cells 23.9% of rows   floorplan check on the placed top
Block, whole      153,360 um^2       53.6% of the die          82,147 um^2 of cells and memories at all levels
================= ================== ========================= ===================================================

The whole die starts below 62% because the south strip and the channels are sized by their wires, not their cells.
The strip is 22.68 um high for its tracks (see below), and its rows hold only the top's 3,324 um^2 of cells. A change
of size after the freeze goes into the lane columns and rows, and needs a reason from a report, a review finding or a
failing test, as every RTL change does.

South strip tracks
~~~~~~~~~~~~~~~~~~

Over the partitions the top has only M7, so every east-west top wire runs in the strip and the strip channel above it,
22.68 um in all (design review, R10). M2 is left to the cells, and the top has no straps on M4 or M6, so its horizontal
tracks are on those two layers.

======== ============ ===================== =================================
Layer    Pitch (um)   Tracks in 22.68 um    Free after local use
======== ============ ===================== =================================
M4       0.048        472                   about 400
M6       0.064        354                   about 340
Total                 826                   about 740
======== ============ ===================== =================================

The busiest cut is just east of the spine. There the record bus on its way to the east lanes (265 wires: data, valid,
half, address and last), the AXI4 wires on their way from their pins to the write master (up to 206), and what is left
of the east lanes' samples, configuration and scan (about 60) meet, about 530 wires against about 740 free tracks, or
72%. Under the middle of the spine the record bus, the samples for the east lanes (2 x 67) and their configuration and
scan come to about 460. A 14 um strip would offer about 510 tracks and fail the first cut.

Each north lane takes about 374 wires on M7 over the inner 90 um of the south lane below it. That strip of M7 has about
1,400 tracks, about 1,250 after the top's M7 straps, so it is less than a third full.

Queues
~~~~~~

=========================== ========== ====================================================================================
Queue                       Depth      Derivation
=========================== ========== ====================================================================================
Lane output FIFO            32 beats   12 beats in the pipe, one in the output register, 8 of sample-link slack and the
                                       marker make 22 for lossless back-pressure. The other 10 let a lane run ahead while
                                       the dedupe holds ``key_ready`` low at a tile close.
Dedupe lane queue           10 beats   The key link's slack of 6 beats plus its round trip of 4 cycles, so that
                                       ``key_ready`` can stay high at one beat a cycle
Append queue                64         48 lookups in flight (8 banks x 6 stages) plus 16, so that issue pauses only when
                                       17 or more appends are waiting
Victim table                4 a bank
List half                   88 rows    One ``fakeram7_128x64``, of which a full list of 128 packed keys fills 88 rows
Write master beat queue     6 beats    A row's read holds its places for seven cycles, until a cycle after its beats
                                       have left the queue. Seven rows complete at most 6 beats (448 bits and the 87
                                       held before them make at most six pairs of 88 bits), so reads never wait on the
                                       queue while the fabric takes every beat. An
                                       entry holds the 88 bits of a pair or a header and a flag, and takes the beat's
                                       layout on its way to the write channel
AXI4 bursts outstanding     8          Of at most 16 beats each, for five bursts a tile at 103 cycles each (below)
=========================== ========== ====================================================================================

A tile whose last issue cycle brings eight new keys in eight banks leaves eight appends behind it, and three such beats
in a row leave 21 queued. The tile closes only after the queue has written its last entry.

List half cycle
~~~~~~~~~~~~~~~

Each half alternates between the fill of one tile and the drain of that tile's list, and it must be free again by the
time the tile after next opens. In release 1.2, with one key in each 64-bit row, full 128-key tiles took 158 cycles a
tile whatever the fabric's latency (run 038). The write master's drain of a list set the rate: 128 reads, 15 cycles in
which reads waited for a place in the four-beat queue, 7 cycles from the last read to ``drain_done``, 4 for the
handoff to the next offer, 3 for the fit check and the header cycle. The dedupe's fill was hidden behind it, but at one
key a cycle it alone took 134 cycles a tile (6 from the open to the first write, then 128 writes), and a first packed
design that kept one key a cycle read 136.

Packed, a full list takes 88 rows. The half does at most 88 writes and 88 reads in its 256 cycles, the drain port
carries a full list in 88 cycles of each 128, and the append queue hands over two keys a cycle whenever the packing
register has room, so a full tile's keys reach the half in about 90 cycles. Tiles then follow each other at the rate
of the samples, and each takes at least 128 cycles when its lanes deliver their keys at the sample port's full rate.
The dedupe issues at most one key of each lane a cycle, so a tile keeps 128 cycles only while each lane sends it at
most 128 keys after the lane's own filter, which the workloads do.

For full tiles back to back, counted from the cycle ``c`` in which tile ``n`` closes in a half:

=============== ===================================================================================================
Cycle           Event
=============== ===================================================================================================
``c``           Tile ``n`` closes, and its last row is written
``c+2``         ``drain_valid`` at the dedupe's port
``c+3``         The write master registers the offer and samples the ring registers
``c+7``         Fit check done (three cycles), header beat into the queue
``c+8``         First row read issued
``c+95``        Last of the 88 row reads issued, with no cycle lost
``c+100``       Last row in the write master
``c+102``       ``drain_done`` at the dedupe's port
``c+104``       The half is free, and a tile can open in it
``c+128``       Earliest open of tile ``n+2``, which needs this half
=============== ===================================================================================================

The half is free 24 cycles before it is needed, which is the margin for stalls of the row reads. Reads stall only when
the beat queue is full, which happens only while the fabric holds ``m_axi_wready`` low.

The write master must also keep the bursts going. A full list is 65 beats, and it always takes five bursts, because the
first burst runs to the next 16-beat boundary and the other four carry at most 64 beats. With responses ``L`` cycles
late, a burst holds its outstanding place for at least ``L + 3`` cycles (its address goes out once the place frees,
after its beats, and the response is registered twice before the place is counted free). Five bursts a tile need
``5 (L + 3)`` place-cycles in each 128 cycles. Four places give 512, against 515 at ``L`` = 100, so four would no
longer keep up once the rows are fast enough. Five places would carry ``L`` up to 125 cycles. We take eight, which
carry ``L`` up to 201 cycles and keep the queue pointers in three bits. Lists wait for their responses from their first
write cycle to their last response, about ``100 + L`` cycles, so at ``L`` = 100 two lists wait at a time and the queue
of four lists does not limit the rate below ``L`` of about 400.

With the packed rows, two keys a cycle into the packing register and eight places, full tiles keep 128 cycles a tile
under the interface specification's fabric. A slower fabric
lowers the rate once ``5 (L + 3)`` exceeds the eight places' 1,024 place-cycles a tile, and back-pressure then reaches
``smp_ready`` through the list halves.

Pin counts
~~~~~~~~~~

The south edge carries 724 pins: 259 for the sample link, 259 for the record link and 206 for the AXI4 master. The west
edge carries 203: 106 for the AXI4-Lite slave, 4 for the two clocks and two resets, and 93 for scan (``scan_en`` and 46
chains in and out). The top's final layout has these 927 pins.

Status of the figures
---------------------

The figures on this page were planned before the first run, except where a run is named with them. Cell and flop
counts, areas, utilizations, track counts, insertion delays and the reset timing are planned from the library's cell
sizes and the technology's pitches. The macro sizes come from their LEF views. The timing and power figures that
involve the SRAMs are estimates, because the SRAM models have a typical view only. Each planned figure will be replaced by
the figure of the run that measures it, and the runs that cover the design review are listed in the design review table.

The late change is specified on this page and in the interface specification, and its RTL, model and testbench changes
are kept as patches against the frozen sources. Its layout figures (instances changed, chain lengths, slack) come from
the ECO's runs on the frozen lane's final database and change with each run.
