Dedupe models
=============

The dedupe's tile protocol and its bank pipeline were model-checked in Murphi before the RTL was
written. Both models are in ``model/murphi`` and run with ``make model``, outside CI. Each checks
one small configuration exhaustively in about a minute with four threads. ``make model-mutants``
takes one rule out of a model at a time and passes only when the model then reports an error.

Tile protocol model
-------------------

The model ``tile_protocol.m`` holds two lanes, their queues in the dedupe, the lookups between issue
and decision, the append queue, the two list halves and the top's side of the drain port. Each lane
sends its keys and then its tile marker under the ready-with-slack rule. A beat that arrives at a
full lane queue, an append into a half that the open tile does not own and a ``drain_done`` for a
half that is not the one offered are errors.

============================== ===================================================================
Size                           Value in the model (design value)
============================== ===================================================================
Lanes                          2 (4)
Tiles                          3, so that the first half is used twice
Keys                           3, a symmetric type, so that lanes collide
Keys a lane sends in a tile    2 in lane 0's first tile, 1 in every other tile
List cap                       2 (128)
Key link slack                 2 beats, lane queue of 2 beats (6 and 12)
Lookups in flight              1 (48), append queue of 2 (64)
Tile count                     modulo 2, epoch is the count modulo 2 (2^32 and 2^19)
Presets                        1, of any value, at any time
============================== ===================================================================

It checks the following, and finishes without an error after 21.7 million states in 74 s:

* Ownership: the open tile owns the filling half, which is never offered to the drain, at most one
  half fills, and the top reads only a closed half.
* Data: each list holds every distinct key of its tile once, below the cap, and the header's
  dropped count is the number of keys beyond it.
* Order: a key is listed after every earlier key of at least one lane that sighted it.
* Deadlock: from every state the model can go on until every tile is listed and drained.

It leaves out the core reset, the rejected-sample counts, the per-bank detail of the lookup (the
bank is an ideal set of keys with epochs) and the bank clear's length, which is one step.

Bank pipeline model
-------------------

The model ``bank_pipeline.m`` is cycle by cycle, with one rule for one clock edge. It holds two lane
queues, the issue stage with the round-robin of heads and the merging of equal heads, the write
reservation, the crossbar stage (D2), the read (D3), the read data (D4), the decision (D5) with
forwarding from the write-stage and written-stage registers and the victim table, the write (D6),
the written stage (D7) and a retry queue. Nothing else stalls or bypasses. Each cycle, each lane
may or may not receive a key.

============================== ===================================================================
Size                           Value in the model (design value)
============================== ===================================================================
Banks                          1 (8)
Rows                           3, keys 0 to 2 on row 0 and key 3 on row 1 (256)
Victim entries                 1 (4)
Keys a lane sends              3, of 4 values
Start state                    rows 0 and 1 empty or holding an older tile's entry
============================== ===================================================================

It checks that no key is inserted twice, that no key is lost once every lookup has finished, that a
read never shares a cycle with a write, and that some lane head leaves its queue or some key is
listed within 24 cycles while work is waiting. It finishes after 3.0 million states in 11 s, with
the retry queue holding two keys in some states and both forwarding paths in use.

It leaves out the epoch change between tiles (one tile only), the list cap, the append queue and
the second bank, so it does not check that no other bank issues while a retry waits.

Decisions
---------

The models needed the following readings of the interface, which the RTL follows.

* A tile opens when its first key or marker issues, and not when its half becomes free. Otherwise a
  tile would be open whenever the dedupe is idle, and a preset, which waits until no tile is open,
  would never apply.
* While a preset waits, no tile opens. Otherwise a stream of tiles could delay it without end.
* A lane's ``key_ready`` stays low from the marker's arrival at the lane queue until the tile
  closes, counted per marker, because a lane can send a second marker within the slack.
* A retry is pending while it waits in a retry queue. Lanes issue again once the retry has left the
  queue, while it is still in the pipeline.
* A tile closes only when no lookup has issued for six cycles, no retry waits, the append queue is
  empty and its last entry has been written.

Findings
--------

* After ``drain_done``, ``drain_valid`` and ``drain_half`` can still show the drained half for one
  cycle, because both ends register the port. A top that takes a list whenever ``drain_valid`` is
  high drains the same half twice (the model's counterexample, mutation 6). The top must take a list
  only when ``drain_half`` is the half after the one that it drained last, starting from half 0
  after a core reset.
* With a bank whose rows and victim entries are all held by keys of the tile, a key retries forever
  (the bank model with two rows). In the design this needs more than 260 keys of one tile in one
  bank, so it can only happen after the list is full. Once the list holds 128 entries, a key that
  finds its row and victim entries taken is therefore dropped and counted without a retry. Such a
  key is not entered in its bank, so a later sighting in the same tile counts it again.
* Applying a preset while a list drains breaks nothing in the model, because the halves alternate by
  the toggle and not by the tile count. The RTL still waits for the drain, as the interface states.
* The order of the two forwarding paths never matters within one tile, because a row that one
  lookup writes is held by the current tile for the next lookup, which then never writes it. Tiles
  do not overlap in the pipeline, since a tile closes only after its last lookup. The RTL keeps the
  younger-first order.

Directed tests from the models
------------------------------

Each counterexample that the models gave is a directed case in the unit testbench
(``tb/unit/vtf_dedupe_unit_tb.sv``), and the top's testbench should repeat the first one.

=========================================== ========================================================
Counterexample                              Test
=========================================== ========================================================
Stale ``drain_valid`` after ``drain_done``  The drain agent takes a list only from the expected
                                            half. At the top: close two tiles back to back, answer
                                            the first with ``drain_done`` at once and check that
                                            the next list taken is in the other half.
Tile closed with appends still queued       The last beats of a tile carry a new key in every lane
(mutation 1)                                right before the markers, and the list is checked.
Tile opened into a half that still drains   The drain is held while three tiles are sent. The third
(mutation 2)                                must not open, and its keys wait in the lane queues.
Preset without a bank clear (mutation 3)    A tile, a preset back to its own number, and the same
                                            tile again, whose keys must all be listed.
Read in the cycle of a write (bank model    Keys of one bank on consecutive cycles, with a bench
mutation 1)                                 check that no bank decides a write in a cycle in which
                                            its crossbar stage holds a read.
Same row missed in the written stage (bank  Equal keys from several lanes on one bank in
mutation 2)                                 consecutive cycles, each listed once.
Retry without end on a full bank            A tile of 140 keys whose last eight share one row, so
                                            that they find the victim entries full after the list
                                            is full. They are dropped and the tile closes.
=========================================== ========================================================
