Chiffon-VTF design review
=========================

The plan was reviewed before any design work, by working concrete cases through it against the requirements. A first
review found R1 to R13, and a second review of the revised plan found S1 to S5. The runs that closed the frozen design
found T1 to T5, a review of the late change's plan (the per-primitive mip clamp) found E1 to E9, and a review of
the top's clock plan (the plan's Clocking section) across modes and corners found C1 to C10, and a review of the
packed list halves and the write master of release 1.3 (the plan's List half cycle, Queues and Write master sections)
found L1 to L14. A review of release 1.4's spare cells and its metal-only change (the plan's Spare cells and Stop on
error sections, and the interface specification's Stop on error) found P1 to P9 and M1 to M9, and the metal-only
change's first runs found P10. Each row gives the failing case, its
severity, the fix now in the plan or the interface specification (or why there is none), and the test or run that
shows it.

A test named ``+test=NAME`` is a run of the top-level testbench, and the scenario in parentheses is its set of tiles in
``tests/cases``. The lane bench (``tb/vtf_tb_lane.sv``) and the dedupe bench (``tb/vtf_tb_dedupe.sv``) are the
partitions' own testbenches, and a run record is a file in ``runs/``. Where a test or run does not exist yet, or has
not passed yet, the entry says planned.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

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
     - ``+test=workload`` (36 tiles of 64 small primitives on 12 textures) prints ``tile_cycles`` and fails above 128.
       ``+test=errors`` (one_page) puts every beat's eight samples on one page. The dedupe bench's ``+test=random``
       sends one page from all four lanes in the same beats.
   * - R2
     - Keys A and B of a tile shared a row. B replaced A, and A was listed twice.
     - Serious
     - A row holding a current-tile key is never replaced. The newcomer goes into a four-entry victim table of its
       bank.
     - ``+test=errors`` (collide: two, four, five and six keys on one row, then nine keys over two rows from all
       lanes), the dedupe bench's ``+test=collisions`` (2 to 20 keys on one row), and the bank pipeline model in
       ``make model``
   * - R3
     - The tile closed with first sightings still queued, and a small append queue overflowed after beats of eight new
       keys.
     - Serious
     - The append queue holds 64, issue stops below 48 free, and a tile closes only after the queue's last write.
     - ``+test=errors`` (last_beats: eight beats of eight new pages in eight banks, then the same tile cut to its last
       three beats), with each list and header checked
   * - R4
     - Under drain back-pressure the keys of tile n+2 appended into the half that still drained tile n.
     - Serious
     - A tile's keys are accepted only once its half has drained or been discarded.
     - ``+test=fabric`` (40 short tiles with AW and W ready at 20 to 40% and responses after 20 to 120 cycles, then
       a full ring held for 14 tiles), and the dedupe bench's ``+test=random`` with the drain held up to 80 cycles
   * - R5
     - A core reset alone in mid-tile left the setup unit mid-stream, and later tiles used the wrong records.
     - Serious
     - The tile buffer and the setup unit are reset with ``core_rst_n``, so both links restart at a tile boundary.
     - ``+test=core_reset``, first case: a core reset 300 cycles into six workload tiles, then checked lists
   * - R6
     - A core reset alone in mid-burst left the fabric owing responses, and AXI4-Lite accepted a write that was then
       lost.
     - Serious
     - The fabric stop's AXI4 port is reset with ``core_rst_n``, and the slave accepts nothing during a core reset and
       the bank clear.
     - ``+test=core_reset``: a core reset with two bursts outstanding, and a LOD write issued during a core reset,
       which must wait and then take effect
   * - R7
     - A preset of the tile count to a used epoch gave stale hits, and an even preset sent the next tile into the
       draining half.
     - Serious
     - The halves alternate by a toggle, and a preset applies only while no tile is open or draining, followed by a
       bank clear.
     - ``+test=epoch`` (repeat: the same keys in every tile, across a preset below the wrap, the wrap, a preset back
       to a used count and one written while lists drain) and the dedupe bench's ``+test=epoch``
   * - R8
     - An outline sized at 62% of the synthesized area rose to about 65% after scan insertion.
     - Serious
     - The outline is fixed at RTL freeze from the area after scan insertion, with an allowance for hold buffers.
     - The floorplan check on the placed design of each level with the frozen outline (plan, Frozen outline): lane
       60.4%, dedupe 58.9%, top rows 23.9%
   * - R9
     - A lane's clock tree of about 300 ps, timed from the clock port, took more than half the period before any wire.
     - Serious
     - Budgets count from the mean clock arrival at the port registers, which sit within 30 ps of it, and the top's
       tree is balanced to the partitions.
     - Sign-off's port and clock checks on every routed level (runs 018, 020 and 021: the top's port registers within
       11 ps of their mean on ``core_clk``) and ``make flat-timing`` across the levels
   * - R10
     - A 14 um south strip had to carry 450 to 500 east-west wires on about 500 tracks.
     - Serious
     - The lanes take their inputs at their inner end and the strip grows to about 20 um (about 630 free tracks for
       about 460 wires).
     - Run 012: the top's global routing on both partitions' abstracts, with no overflow in the strip
   * - R11
     - Counted from port to port, the pipe took 14 cycles, and an output FIFO stage made 15.
     - Minor
     - Key forming and the filter share the last stage, and the output register is the FIFO's head (13 cycles).
     - The lane bench, which prints ``lane_latency_cycles`` (13) for a lone sample in each slot pair and fails above
       14
   * - R12
     - With one queue per pipe, lane beats (A, B), (A dropped, C), (D, C dropped) were listed A, B, D, C.
     - Minor
     - One queue per lane, two keys wide, in sample order.
     - ``+test=basic`` (lanes: one lane at a time with the list checked in sample order, and this case itself), and
       the dedupe bench's ``+test=random``, which checks each lane's order
   * - R13
     - A list half's fill (128) and drain (129) take 257 cycles against the 256 of two tiles.
     - Minor
     - None until release 1.2. Release 1.3 packs the keys 44 bits apiece into the rows, so a full list takes 88
       rows, and hands two keys a cycle to the list (plan, List half cycle; rows L1 to L14).
     - ``+test=errors`` (full_list) checks lists of 128, 129 and 200 keys. ``+test=workload_late_full`` measured 158
       cycles a tile for full 128-key tiles in release 1.2 at every response delay (run 038), and 128 in release 1.3.
   * - S1
     - Six keys of a tile on one bank row. The sixth found the victim table full and was dropped although the list had
       room.
     - Serious
     - The key is looked up again in the next row of its bank until it finds itself or a free row (interface
       specification, Tile lists).
     - ``+test=errors`` (collide: six keys on one row, and long_rows: thirteen keys of one row sent twice, in every
       bank), the dedupe bench's ``+test=collisions`` (6 to 20 keys on one
       row, two full rows of one bank, and in every bank thirteen keys of one row sent twice), and the bank pipeline
       model
   * - S2
     - A register reset or a disable during a list write had no defined outcome.
     - Serious
     - Enable, base, size and pointers are sampled at the list's start and the list is finished with them. A register
       reset or a ring reprogram after the start suppresses the pointer update (interface specification, Ring buffer).
     - ``+test=control``: disabled lists, a ring reprogram and a register reset each during a list write
   * - S3
     - Ring-full behaviour was undefined, and one reading of it hung the GPU.
     - Serious
     - A list starts only if it fits with one beat kept free, and is otherwise discarded and counted. The write pointer
       is published after the list's last response.
     - ``+test=fabric``: 14 workload tiles into a ring of 256 beats that is not read, then the ring read and wrapped
   * - S4
     - Page keys were undefined for texture coordinates outside 0 to 1.
     - Serious
     - A clamp or repeat bit for each axis in the descriptor, applied before the page numbers (plan, Pipe arithmetic,
       step 7).
     - ``+test=basic`` (outside: coordinates from -3 to 3 in both address modes), checked against the reference model
   * - S5
     - The top's IR-drop run left out the partitions' current.
     - Serious
     - The top's IR-drop run loads each partition's supply pins with its full power from the sustained workload, SRAMs
       included.
     - Runs 019, 021, 023 and 024: sign-off loads each partition with its own run's power (a lane 71.9 mW), but
       draws it at one node in the partition's centre, also at version 1.6d, so its figure stays open. ``make ir-top``
       (run 026) solves the top's grid with each partition's measured current on its own M6 pins.
   * - T1
     - Flat timing read -4.0 ps in lanes 1 and 3 on a path that read +15.2 ps in lanes 0 and 2, with one netlist and
       one set of parasitics.
     - Serious
     - The clocks and parasitics were the same. Three adder carry arcs with the same input slews, arrivals and loads
       were timed 5.4 to 7.0 ps slower in two instances by the timer's joint-input timing. The lane now repairs setup
       with 25 ps in hand and may take SLVT cells.
     - Run 025, ``make flat-timing``
   * - T2
     - The write master waited for a list's last response before the next list. With responses 100 cycles late, tiles
       of 96 keys took 218 cycles and the workload 180, against 128.
     - Serious
     - The master takes the next list once the addresses and beats of the one before are out, up to four lists wait
       for their responses, and each is published in list order. The interface specification states the fabric's
       requirements, under which tiles of up to 96 keys keep 128 cycles. Full 128-key tiles take 158 and stay a listed
       miss.
     - ``+test=workload_late`` (128, and 218 on the old master, 148 with 150-cycle responses),
       ``+test=workload_late_full`` (158, ``make late-fabric-full``), and the top unit bench: lists in flight together,
       error responses with a later list in flight, a ring write and a register reset with two lists waiting, a core
       reset behind a published list
   * - T3
     - The top's IR stand-in added the top's own cells' drop to each partition's own drop and left out the partitions'
       current in the top's grid, and the top's VDD read 2.01% under the whole current.
     - Serious
     - A static analysis of the top's grid with each partition's current on its own M6 pins (``make ir-top``), and a
       second set of M8 straps in the top's grid.
     - Run 026, ``make ir-top`` and ``make ir-top-bad`` (three of every four M8 straps removed)
   * - T4
     - The top added 14,109 hold buffers, and its flow read the input paths 14 ps better than sign-off.
     - Minor
     - The port budgets took their reference register before any parasitics, and hold was repaired three times on
       three estimates of the tree. The route, ECO and final stages now read the constraints on each new set of
       parasitics, and hold is repaired once more only on extracted wires.
     - Run 027 (11,129 hold buffers, eight of sign-off's ten worst ends within 1 ps)
   * - T5
     - The lane's two protocol assertions fired from the random start state of gate-level runs and had been removed.
     - Minor
     - Both are held off until the partition's reset has been seen low.
     - ``make bench-lane-bad`` (``+test=store_clash``, ``+test=fifo_overrun``), and run 028 (21 random-start seeds)
   * - E1
     - The plan and the interface specification described only the lane with the late change. The frozen lane,
       which is still built, tested and signed off, had lost its rule that the record's spare byte is stored and not
       read.
     - Serious
     - Both documents give the two rules side by side. The record table gives bits 255:248 as stored and not read in
       the frozen lane and as the clamp with the late change, and step 6 of the pipe arithmetic gives both sets of
       bounds. The frozen RTL carries ``rec_data[255:248]`` to the macros' data inputs: the port register takes all
       256 bits (``rtl/vtf_lane.sv`` lines 20 and 93), the pipe passes them on (``vtf_lane.sv`` 205,
       ``vtf_lane_pipe.sv`` 14 and 185) to ``write_data[255:0]`` of the store (``vtf_lane_setup_store.sv`` 10 and 33)
       and on to ``wd_in`` (``vtf_sram_64x256.sv`` 7 and 16). The read data register takes bits 245:0 alone
       (``vtf_lane_setup_store.sv`` 42 to 44).
     - ``make unit-lane``, the frozen lane's unit bench, unchanged: 4,681 of its 4,708 random records (seed 1) have a
       nonzero spare byte, and all 954 key beats match the frozen model, which ignores the byte. ``make
       bench-eco-bad``: the patched benches' ``+test=lane``, ``+test=mip_clamp`` and ``+test=workload`` fail on the
       frozen RTL, so the byte matters only with the late change.
   * - E2
     - "Records of tile ``n`` go into half ``n%2``" can be read with ``n`` as the tile number. After a core reset and
       ``TILE_PRESET`` = 1 the first tile is tile 1, whose records would then go into half 1 while the lanes read
       half 0.
     - Moderate
     - ``n`` counts the tiles since the last core reset, from 0. The top's broadcast and the lane's read half are
       toggles that start at half 0 after the reset and change at each tile's last record and each ``smp_last``
       (interface specification, Partition ports, and plan, Data flow and Lane pipe).
     - ``+test=mip_clamp`` on the patched copy, last part (scenario clamp_preset): a core reset, ``TILE_PRESET`` = 1,
       then one tile whose record 0 has byte 0xF0 (highest level 0) over samples of level 5. The list of tile 1 must
       hold the model's keys at level 0, with no sample rejected. It fails on a hand mutant of the top that takes
       each lane's ``rec_buffer`` XOR ``TILE_PRESET`` bit 0 (2 entries listed, 18 expected).
   * - E3
     - The plan did not say when the lane's copy of ``LOD.MIN`` and ``LOD.MAX`` is taken relative to the L2 merge. A
       copy read at L2 from the tile register would clamp a tile's last beat with the next tile's values when that
       tile follows with no gap.
     - Minor
     - Plan, Lane pipe: the copy is taken from the port register at the tile's first beat, and the copy chosen for
       each beat goes down the pipe with it through the L0 and L1 registers to the merge at L2.
     - The lane bench's ``+test=lane`` on the patched copy, for each lane (scenarios clamp_copy_before and
       clamp_copy_after): ``LOD.MIN`` raised to 0x80 after tile n's first beat, tile n+1's first beat in the cycle
       after tile n's last, zero bytes and samples of level 2. Tile n's keys must name level 2 and tile n+1's level
       8. ``make eco-mutants``, row 24 (``lod_min`` from ``tile_lod``), is caught by this case alone. The bench
       without it let that mutant through.
   * - E4
     - The plan did not say how the 16 new flops are scanned and clocked.
     - Minor
     - Plan, Per-primitive mip clamp: ``read_spare`` shares the read data register's gated L1 clock, which
       ``scan_en`` holds open. The physical ECO swaps the new flops to ``SDFHx1``, joins each to the clock tree leaf
       of the nearest flop clocked alike, and stitches it into the chain of its nearest frozen scan flop. No chain or
       scan port is added.
     - ``make scan-shift-vtf_lane_eco``, run as the lane's scan shift check on a copy of the ECO's current final
       netlist: 11,023 flops on the eight chains, 1,375 to 1,383 long (the frozen lane's are 1,375 and 1,376). The
       16 ``read_spare`` flops in that netlist are ``SDFHx1`` on leaves of the L1 clock's tree.
   * - E5
     - The 3% limit on the ECO was taken against 57,700 instances, a figure found nowhere else, and neither an
       instance nor a change was defined.
     - Minor
     - Plan, Per-primitive mip clamp, from the ECO's count: an instance is a component of the frozen lane's final DEF
       that is not fill (``FILLER*``, ``DECAP*``), so tap cells, buffers and the macros count. A change is an
       addition, removal, resize or move. Fill changes are counted apart, and the share with them is held to 3% too.
       The base is 75,443 instances and the limit 2,263.
     - ``make eco-count`` (``scripts/eco_count/eco_count.py``), run here on the ECO's current final DEF: 130 of
       75,443 changed (0.17%), 943 of 199,607 with fill (0.47%), PASS. ``make eco-count-bad`` fails on 4% of
       moved instances.
   * - E6
     - "The lowest and highest level that its keys may name" is untrue where the lowest level lies above an upper
       bound. Byte 0xA9 gives level 5, below the lowest level 9.
     - Minor
     - Interface specification, Per-primitive mip clamp: a key never names a level above the highest, and names none
       below the lowest unless the lowest lies above one of the upper bounds.
     - The 0xA9 example in the lane and top benches' clamp scenarios (clamp_reset, clamp_min, clamp_both,
       clamp_max), and the model's self-test
   * - E7
     - "0x96 allows level 6 alone" needs ``MAX`` of at least 0x60 and a last level of at least 6, and "every sample
       of primitive 3 in tile 6 names the texture's last level" needs ``MAX`` of at least 16 times the last level.
       Neither example gave its settings.
     - Minor
     - Both plan examples now state ``LOD`` at its reset value (``MIN`` 0, ``MAX`` 0xF0) and a last level of 10, and
       the interface specification's example table gives the reset value.
     - The model's self-test (0x96 gives level 6 and 0x0F level 10 under those settings), run by ``make eco-src``
   * - E8
     - Notation. ``LOD.MIN[7:4]`` could be read as register bits 7:4, which are ``BIAS``. The byte's bit order was not
       given. "Its byte rides with it in the stage registers" conflicted with the stage table, where the byte is held
       at L1 and merged at L2. "Keeps the register names" could mean the register map.
     - Minor
     - Plan: bits 7:4 of the ``MIN`` field (register bits 15:12), the byte as ``rec_data[255:248]`` with bit 255 the
       most significant (also in the interface specification), the byte held in the L1 read data register and
       merged into ``min_l2`` and ``last_level_l2`` at L2, and the flop instance names of the frozen netlist kept.
     - Wording only. The mutants that compare the fraction of ``MIN`` or swap the byte's fields are caught by
       ``make eco-mutants``.
   * - E9
     - Outside the change. The plan counted 42 scan chains (85 scan pins), 106 pins for the AXI4-Lite slave with the
       clocks and resets, and 195 on the west edge. ``vtf_pkg`` and the interface specification give 46 chains (4 in
       the top, 8 in each lane, 10 in the dedupe).
     - Minor
     - Plan, Pin counts and Modes and scan: 203 west pins, 106 for the AXI4-Lite slave, 4 for the clocks and resets
       and 93 for scan, and 10 dedupe chains and 46 in the block. The chip integration notes still give 42 chains.
     - The top's final DEF has 927 pins: 724 for the south links and 203 for the AXI4-Lite slave, clocks, resets and
       scan (46 ``scan_in`` and 46 ``scan_out``).
   * - C1
     - The ECO stage's trim of the root delay sections logged a cell taken out, but removed none: the cells were
       dont_touch, and the cell it picked drove the port.
     - Serious
     - The stage lifts dont_touch from the cells it trims, takes them from the tree's side, and stops when the count
       left is not what it logged.
     - Run 034 (the count check stopped a build on the port-side cell), run 035 (two ``reg_clk`` cells taken out)
   * - C2
     - The plan compared late-derated arrivals with the views' insertion, which carries no derate, so the registers
       read about 20 ps later than they were. The middle of a view's min and max also reads 20 to 40 ps below the
       partitions' own register means.
     - Moderate
     - Release 1.1 said arrivals were compared before the late derate, but the flow compares them as read late
       (``CLOCK_LATE_DERATE = 1.0``): the trial that took them back to before the derate set the top's registers
       37 ps after the partitions' mean in flat timing and missed setup on the ``m_axi`` outputs by 35.6 ps. The
       plan's Clocking section now says what is built and why. The middle of the views' min and max is kept: the
       views count from the pin, and the partitions' own sign-off counts from the driver ahead of their clock port.
       A trial with the latest flop in its place set the top's registers 40 ps after the partitions' mean in flat
       timing, which then failed (-9.9 ps hold and -4.0 ps setup at the slow corner). The target is not taken from
       the partitions' registers as flat timing measures them; the setting rests on run 034's trial (listed weakness).
     - Run 034 (the trials), flat timing of runs 035 and 037
   * - C3
     - A partition section is one ``BUFx2`` (about 40 ps at the pin's slew), could leave its end further from the
       target, and is not redone on extracted wires, where lane 3 is no longer the latest partition.
     - Moderate
     - A cell that leaves its end further from the target is taken out again. Every partition's section, the
       lanes' included, is set again in the top's ECO stage from its flops' arrival on the extracted wires. In run
       045 the lanes' flops sat 15 to 46 ps before the dedupe's there, and one or two cells more brought every
       partition within 6.5 ps before and 9.2 ps after the target.
     - Run 035's tree log and flat timing, the ECO logs of runs 039, 040 and 045
   * - C4
     - The plan balances at the slow corner. ``BUFx2`` sections scale by about 0.55 to the fast corner, the trees and
       the partitions' insertion by about 0.63, so ``reg_clk`` moves against ``core_clk`` between the corners.
     - Moderate
     - None in the plan. Hold is repaired at both corners, and the plan states the effect.
     - Sign-off's hold at the fast corner in run 035
   * - C5
     - The constraints give the two clock ports no skew between them, so a ``reg_clk`` edge that arrives after
       ``core_clk``'s by more than the crossings' hold slack at the fast corner breaks them.
     - Moderate
     - The constraints keep both ports on one edge. The chip integration notes (Clocks) give how far ``reg_clk`` may
       lead and lag ``core_clk`` at the pins, at each corner, from the crossings' worst setup and hold slack each way:
       23.0 ps of lead and 42.3 ps of lag in release 1.3, both bound at the fast corner (17.9 and 42.9 ps in
       release 1.2). ``make flat-timing`` and ``make level-timing`` print the four slacks and the two figures, and
       move ``reg_clk`` by each to show the crossings' slack at zero.
     - Runs 037 and 039 (flat timing and the top on the views)
   * - C6
     - The plan said the root sections' derates cancel on every path within a clock. On port paths the reference
       register gets no reconvergence credit, so about a tenth of the latency counts against each budget.
     - Moderate
     - The Clocking section now says where they cancel. The budgets are unchanged, and the hold repair pads the
       input ports.
     - Run 035's hold cells on input ports (hold groups report)
   * - C7
     - The ``scan_en`` tree is 29 levels and about 1.6 ns deep at the slow corner, and no mode times its transitions.
     - Minor
     - The shift mode of every level leaves ``scan_en`` free, with the budget of 0 to 4 ns from the scan clock's edge
       that the interface specification states, so both transitions are timed for setup at the next edge and hold
       at the same one, at both corners, at each level, through the partitions' views at the top, and across the
       levels. The plan (Modes and scan) says why that covers the enable's fall before a capture and its rise after.
       ``make scan-enable-bad`` shows the lines failing where the mode holds the enable.
     - Run 037: ``make level-timing`` and ``make flat-timing`` (worst at SE pins), sign-off's shift mode
   * - C8
     - The core chains hold 1,910 flops against a limit of 2,000, and the plan still gave 1,350. ``scan_in[3]`` and
       ``scan_out[3]`` carry the ``reg_clk`` chain but are constrained on ``core_clk``.
     - Minor
     - The plan's table now gives the chains as built. ``scan_in[3]`` and ``scan_out[3]`` are timed on ``reg_clk`` in
       both modes. The hold cells on ``scan_in[3]`` stay at two (``make hold-groups-chiffon_vtf``: two before and two
       after, fast-corner slack 19.7 and 14.4 ps at the chain's first flop): the two clocks' mean arrivals lie within a
       few picoseconds, so the change of clock moved little, and the cells pad the port's 0 ps hold budget against
       that flop.
     - ``make scan-shift``, runs 036 and 037
   * - C9
     - The plan said the register trees' leaves lie at most 14 ps apart. With the gated branches they span 35 ps at
       the slow corner.
     - Minor
     - Claim removed.
     - Run 034 probe
   * - C10
     - The plan cited 30 ps for the port registers' spread, which the specification does not give. Sign-off holds
       them within 5% of the period.
     - Minor
     - The plan cites 5% of the period (37 ps).
     - Sign-off's clocks check, run 035
   * - L1
     - The plan said a burst's address goes out after its beats once the outstanding places are the limit. A master
       that waits for the data before the address breaks AXI4, and a fabric that takes data only after the address
       would stop it.
     - Major (wording)
     - The master never held the address for the data, and the plan now says so: an address goes out as soon as a
       place is free, the data never waits for the address, and a fabric that takes the data only after the address
       slows the master but cannot stop it.
     - The top's unit bench, ``data_after_address`` (``wready`` only after the burst's address, responses 150 cycles
       late): every list written and published in order
   * - L2
     - The 24-cycle margin of a half assumes tiles 128 cycles apart, but a tile's close can come late when appends
       queue up behind its last markers.
     - Minor
     - The append queue now hands over two keys a cycle, so a full tile's appends take about 90 cycles, and the close
       follows the last marker by a few cycles. The plan bounds the rate by the lanes' key delivery instead.
     - ``+test=workload_late_full`` at response delays of 0 to 200 cycles (128 cycles a tile, run 038)
   * - L3
     - The dedupe issues at most one key of each lane a cycle, so a lane that sends more than 128 keys in a tile
       after its filter slows the tile whatever the list halves do.
     - Minor (limit before this change)
     - The plan (List half cycle) states the condition for 128 cycles a tile: at most 128 keys from each lane after
       its filter.
     - None. The workloads stay inside it (``+test=workload``, ``+test=workload_late_full``).
   * - L4
     - The list's start was named three ways (when offered, when taken, when the registers are sampled).
     - Minor
     - The plan defines the start as the cycle in which the master takes the offer.
     - The top's unit bench sweep of a ring write against a list start (run 029)
   * - L5
     - Which lists a ring write spoils was ambiguous.
     - Minor
     - Every list started before the write is spoiled, and a later one is written to the new ring from
       ``RING_WRPTR`` (plan, Write master).
     - The top's unit bench, ring write with two lists waiting (run 029)
   * - L6
     - A register reset with several lists waiting named one list.
     - Minor
     - The plan's Outcomes table says every started list is finished and not published.
     - The top's unit bench, register reset with lists waiting (run 029)
   * - L7
     - The plan dropped a pending preset at a register reset, the interface specification applies one that the
       dedupe already holds.
     - Minor
     - The plan now says what the interface specification says.
     - ``+test=control``
   * - L8
     - The plan said counter increments cross to ``reg_clk`` as pulses held for two cycles, so two events in
       consecutive core cycles, such as error responses, could be counted once.
     - Minor (wording)
     - The counters live on ``core_clk`` and count every cycle's event, and the register clock reads them through
       its read mux. The plan's table now says so.
     - ``+test=errors``
   * - L9
     - A response owed before a core reset could be taken after it as the response to a new burst.
     - Minor
     - The interface specification (Fabric requirements) now asks that the fabric's AXI4 port resets with
       ``core_rst_n``.
     - ``+test=core_reset``
   * - L10
     - The drain port did not say which half a read goes to, when ``drain_done`` may come, what the last row holds
       above the list, or what a list of no entries reads.
     - Minor
     - The interface specification (Partition ports) states all four.
     - The dedupe bench's ``+test=sizes`` (lists of 0 to 128 keys, padding above bit ``44n`` zero) and
       ``+test=handoff`` (a read of row 0 in the first cycle of the offer, the next tile written into the freed half)
   * - L11
     - The close condition named the packing register, where a key still to be merged waits in the key register in
       front of it.
     - Minor
     - The plan names the key register, and the RTL closes only when it is empty.
     - Every run of the dedupe bench fails when the close does not wait for the key register (a fault planted by
       hand, run 039)
   * - L12
     - The last row of a list such as 7, 13 or 125 keys completes a pair and the odd last key, so it needs two
       places in the beat queue.
     - Minor (wording)
     - The plan says a row reserves none, one or two places.
     - The top's unit bench, ``end_hold`` (lists of 7, 13 and 125 keys with ``wready`` held low for 20 cycles at
       each of the last six rows)
   * - L13
     - The rule that each burst ends at a 16-beat boundary or at the list's end was given only in the plan.
     - Minor
     - The interface specification states it.
     - ``+test=fabric`` and the locked bench's checks of every burst
   * - L14
     - The plan cited four places' 512 place-cycles as the reason for 158 cycles a tile, where release 1.2 lost its
       cycles in the drain, and spoke of two changes where there are three.
     - Note
     - Reworded, with the drain's budget from run 038.
     - Run 038
   * - P1
     - The plan put spares into every level before global placement, while the lane was frozen and changed only by an
       ECO under a 3% limit, and the top's clock figures dated from before its spares.
     - Serious
     - The plan (Spare cells) says that release 1.4 lays the lane, the dedupe and the top out again from their
       unchanged RTL, takes the late change again on the new lane, and measures every figure again.
     - Run record 041 (every level rebuilt with spares, the late change's count 152 of 73,380 instances, 0.21%); the
       record run of release 1.4
   * - P2
     - The kit's scan flop has only an inverted output, and the plan took a used spare flop's Q from it.
       STOP_ON_ERROR would then read 1 after reset.
     - Serious
     - The plan says a used spare flop holds the register's true next state and is read through an inverter. The
       change's stop register is read through ``stop`` (an inverter) and its read-back and select use the true value.
     - ``make equivalence-chiffon_vtf_metal_eco`` (the changed netlist against the patched RTL);
       ``+test=stop_readback`` and ``+test=stop_resets`` read 0 after each reset
   * - P3
     - The 28 um distance held only in open rows. Near the lane's macros, in the channel between its store columns
       and at the top a fix could lie 60 to 90 um from an island.
     - Moderate
     - The stage now cuts the core into grid cells of at most 25 um and stops the floorplan when a row point lies
       farther from an island than the level's limit (25 um in the partitions, 60 at the top). The lane's store
       channel gets islands of its own. A fix on a port path or beyond the grid's distance takes a spare buffer or
       inverter pair on the way.
     - ``reports/spares.txt`` of each level: 24.2 um worst in both partitions, 49.2 um at the top (run 041). The
       stage failed at 24.33 um with a limit of 20 um set in a trial copy.
   * - P4
     - A ``reg_clk`` spare flop in every island of the top would stretch the ``reg_clk`` tree, its reset and its
       chain across the die.
     - Moderate
     - Only the three islands beside the register slave, the register file and the core control carry a ``reg_clk``
       flop (setting SPARE_NEAR_CLOCKS).
     - ``make scan-shift`` (the ``reg_clk`` chain holds 221 flops, the release's 218 and three spares);
       ``reports/spares.txt``
   * - P5
     - Islands could stand in the lane's soft-blocked store channel, in front of macro pin edges and in the top's
       spine channels.
     - Minor
     - The store channel gets three islands, since the distance needs them and the channel admits taps and buffers
       already; its wires pass over them on M5 and M6. No island falls into the spine channels. Places in front of
       pin edges are not excluded.
     - Run 041 (routing of every level clean, no overflow)
   * - P6
     - A metal-only fix cannot add hold buffers, and the plan kept no hold in hand for its new paths.
     - Moderate
     - The plan asks each fix to report its new paths' hold at the fast corner and to use a spare buffer as a delay
       where one falls short.
     - Run 042: the change's new paths read at least +26.0 ps of hold at the fast corner
   * - P7
     - Routing the change on M2 to M5 leaves only M4 for east-west wires in the strip, with no figure of free tracks.
     - Minor
     - The change's nets stay within the west 200 um of the strip. The router routed them with every other wire fixed
       and without violations.
     - Run 042 (54 nets routed again; sign-off's frozen check holds V6 to V9 and M7 to M9), run 045 (55 nets, M1 to M5 and V1 to V4)
   * - P8
     - The island counts did not follow from the stated grid, and the chain lengths did not say whether spare flops
       count.
     - Minor
     - The plan gives the counts that the grid gives (39, 39 and 16 islands) and counts spare flops in the chains.
     - ``reports/spares.txt``; ``make scan-shift`` counts every flop of the netlists
   * - P9
     - The new crossing between the clocks was not named, and scan patterns must be generated again after a fix with
       a spare flop.
     - Note
     - The plan's Stop on error section names the crossing and its timing; pattern generation lies outside this
       project.
     - Flat timing on the changed level (``make flat-timing-chiffon_vtf_metal_eco``)
   * - P10
     - A used spare's output and its tied neighbour's first input took pin vias on one M2 track 54 nm apart in an
       island of abutted cells, an end-of-line fault (Lef58EolKeepOut) that no route of the changed nets could clear.
     - Serious
     - Island cells stand two sites apart (SPARE_GAP_SITES), and the metal-only stage checks the whole layout after
       its route.
     - Run 042 (the check after the route finds no violation); run 041 (every level rebuilt with the gaps)
   * - M1
     - The clear path from the error event to ``ENABLE`` crosses from ``core_clk`` to ``reg_clk`` in one core period
       over up to a few hundred um.
     - Moderate
     - The event register stood up to 220 um from ``ring_enable`` in the trial layouts (about 45 um in the release's). The change carries the event through two spare buffers, at a third and two thirds of the way.
     - Run 042: the path reads +282.5 ps of setup at the slow corner on the router's extraction; sign-off's slack check of the level
   * - M2
     - One of ``error_held``'s two paths is short and hold-critical, and the new crossing could lower ``reg_clk``'s
       allowed lag.
     - Moderate
     - Measured on the changed layout.
     - Run 042 (worst hold of the new paths +26.0 ps at the fast corner); flat timing of the level gives ``reg_clk``'s lead and lag
   * - M3
     - Full read and write decodes need about 30 cells, more than two islands hold.
     - Minor
     - The change takes 27 cells and two flops from the five islands nearest the registers that it reads, with every address bit decoded.
     - Run 042 (the spares used); ``+test=stop_readback`` writes CTRL through unmapped addresses
   * - M4
     - The read-back gate must include the read data register's load condition, or bit 1 could change while the data
       waits.
     - Moderate
     - The gate includes read held and ripe, as the register's own load does.
     - ``make equivalence-chiffon_vtf_metal_eco``; ``+test=stop_timing`` reads around a clear
   * - M5
     - The count and the clear must fall in the same register cycle, which the documents asserted without showing.
     - Moderate
     - The plan shows that the counter's add input and ``error_held`` take the same event at the same core edge.
     - ``+test=stop_timing`` (writes and reads at 12 points around a count, at two response latencies, so both clock
       alignments occur)
   * - M6
     - The specification did not say that one write sets ``ENABLE`` and ``STOP_ON_ERROR`` at the same edge.
     - Minor
     - The interface specification says so.
     - ``+test=stop_readback``
   * - M7
     - An error just before a core reset could leave ``ENABLE`` at 0 while the reset clears ``AXI_ERRORS``, with no
       cause visible.
     - Minor
     - The interface specification says so.
     - ``+test=stop_resets``
   * - M8
     - The lists already taken are still written after the clear, so a ring does not stop at the first failed write,
       and their errors can clear ``ENABLE`` again after software sets it.
     - Minor (wording)
     - The interface specification says that no new list is taken and that up to five lists already taken are still
       written.
     - ``+test=stop_lists``
   * - M9
     - A ``CTRL`` write against a clearing response, in all eight combinations and both clock alignments, a register
       reset, a write during a list, a second error, a clearing write of ``AXI_ERRORS`` and a saturated counter were
       worked through and found consistent.
     - Note
     - None needed.
     - ``+test=stop_timing``, ``+test=stop_during_list``, ``+test=stop_lists``; the saturated counter is not tested
       (no short run reaches it)
