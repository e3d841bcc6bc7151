Chiffon-VTF design review
=========================

The plan was reviewed before any design work, by working concrete cases through it against the requirements. A first
review found R1 to R13, and a second review of the revised plan found S1 to S5. Each row gives the failing case, its
severity, the fix now in the plan or the interface specification (or why there is none), and the test or run that will
show it. Tests are runs of the top-level testbench with ``+test=NAME``. None of these tests or runs exists yet, so every
entry in the last column is planned.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A page seen by four lanes serialized on one bank, and issue stopped at the first blocked head. Tiles of 48 to
       64 primitives on 12 to 16 textures took 145 to 180 cycles.
     - Serious
     - Equal keys among the four lane heads become one lookup, and a blocked lane waits while the others issue.
     - ``+test=sustained`` with many small primitives on several textures, ``tile_cycles`` at most 128 (planned)
   * - R2
     - Keys A and B of a tile shared a row. B replaced A, and A was listed twice.
     - Serious
     - A row holding a current-tile key is never replaced. The newcomer goes into a four-entry victim table of its
       bank.
     - ``+test=row_collisions`` with two, four and five keys on a row, and the bank pipeline model in ``make model``
       (planned)
   * - R3
     - The tile closed with first sightings still queued, and a small append queue overflowed after beats of eight new
       keys.
     - Serious
     - The append queue holds 64, issue stops below 48 free, and a tile closes only after the queue's last write.
     - ``+test=last_beat_new_pages`` (planned)
   * - R4
     - Under drain back-pressure the keys of tile n+2 appended into the half that still drained tile n.
     - Serious
     - A tile's keys are accepted only once its half has drained or been discarded.
     - ``+test=drain_backpressure`` with slow write responses and short tiles, and ``+test=ring_full`` (planned)
   * - R5
     - A core reset alone in mid-tile left the setup unit mid-stream, and later tiles used the wrong records.
     - Serious
     - The tile buffer and the setup unit are reset with ``core_rst_n``, so both links restart at a tile boundary.
     - ``+test=core_reset_mid_tile`` (planned)
   * - R6
     - A core reset alone in mid-burst left the fabric owing responses, and AXI4-Lite accepted a write that was then
       lost.
     - Serious
     - The fabric stop's AXI4 port is reset with ``core_rst_n``, and the slave accepts nothing during a core reset and
       the bank clear.
     - ``+test=core_reset_mid_burst`` and ``+test=axil_during_core_reset`` (planned)
   * - R7
     - A preset of the tile count to a used epoch gave stale hits, and an even preset sent the next tile into the
       draining half.
     - Serious
     - The halves alternate by a toggle, and a preset applies only while no tile is open or draining, followed by a
       bank clear.
     - ``+test=tile_preset`` with a preset below the wrap, the wrap and a preset back to a used count (planned)
   * - R8
     - An outline sized at 62% of the synthesized area rose to about 65% after scan insertion.
     - Serious
     - The outline is fixed at RTL freeze from the area after scan insertion, with an allowance for hold buffers.
     - The floorplan check's utilization at the start of placement, at every level (planned)
   * - R9
     - A lane's clock tree of about 300 ps, timed from the clock port, took more than half the period before any wire.
     - Serious
     - Budgets count from the mean clock arrival at the port registers, which sit within 30 ps of it, and the top's
       tree is balanced to the partitions.
     - Sign-off's port and clock checks at every level, and the flat timing across the levels (planned)
   * - R10
     - A 14 um south strip had to carry 450 to 500 east-west wires on about 500 tracks.
     - Serious
     - The lanes take their inputs at their inner end and the strip grows to about 20 um (about 630 free tracks for
       about 460 wires).
     - The top's global routing, with no overflow in the strip's congestion map (planned)
   * - R11
     - Counted from port to port, the pipe took 14 cycles, and an output FIFO stage made 15.
     - Minor
     - Key forming and the filter share the last stage, and the output register is the FIFO's head (13 cycles).
     - A testbench assertion of at most 14 cycles from ``smp_`` to ``key_`` in every run, with the measured figure
       reported (planned)
   * - R12
     - With one queue per pipe, lane beats (A, B), (A dropped, C), (D, C dropped) were listed A, B, D, C.
     - Minor
     - One queue per lane, two keys wide, in sample order.
     - ``+test=lane_order`` (planned)
   * - R13
     - A list half's fill (128) and drain (129) take 257 cycles against the 256 of two tiles.
     - Minor
     - None. It only slows runs of tiles that each list more than about 126 keys, and the plan states it.
     - ``+test=full_lists`` reports the tile rate (planned)
   * - S1
     - Six keys of a tile on one bank row. The sixth found the victim table full and was dropped although the list had
       room.
     - Serious
     - The key is looked up again in the next row of its bank until it finds itself or a free row (interface
       specification, Tile lists).
     - ``+test=row_collisions`` with six and more keys on a row, and the bank pipeline model (planned)
   * - S2
     - A register reset or a disable during a list write had no defined outcome.
     - Serious
     - Enable, base, size and pointers are sampled at the list's start and the list is finished with them. A register
       reset or a ring reprogram after the start suppresses the pointer update (interface specification, Ring buffer).
     - ``+test=reg_reset_mid_list`` and ``+test=ring_reprogram_mid_list`` (planned)
   * - S3
     - Ring-full behaviour was undefined, and one reading of it hung the GPU.
     - Serious
     - A list starts only if it fits with one beat kept free, and is otherwise discarded and counted. The write pointer
       is published after the list's last response.
     - ``+test=ring_full`` (planned)
   * - S4
     - Page keys were undefined for texture coordinates outside 0 to 1.
     - Serious
     - A clamp or repeat bit for each axis in the descriptor, applied before the page numbers (plan, Pipe arithmetic,
       step 7).
     - ``+test=address_modes`` with coordinates outside 0 to 1 on both axes, checked against the reference model
       (planned)
   * - S5
     - The top's IR-drop run left out the partitions' current.
     - Serious
     - The top's IR run loads each partition's supply pins with its full power from the sustained workload, SRAMs
       included.
     - The top's IR-drop check in the first full sign-off pass (planned)
