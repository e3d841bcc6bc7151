Full tiles: where the cycles went, and the packed list halves
=============================================================

Release 1.2 took 158 cycles a tile for full 128-key tiles with write responses 100 cycles late
(``make late-fabric-full``), against the specification's 128. The top's bench was traced cycle by cycle for
``+test=workload_late_full`` at response delays of 0, 50 and 100 cycles, with a trace module bound beside the
unchanged bench in Verilator (not committed). Every figure below is from those runs.

Release 1.2, where the cycles went
----------------------------------

The trace contradicts two things that the documents said. The rate was 158 cycles a tile at every delay, not 134
with a fabric that answers at once, and the four outstanding bursts cost nothing: with the fabric's own events
left out, the traces at delays 0, 50 and 100 were identical. The write master's drain of one list set the rate.
One period, from ``drain_done`` of tile 9's list (cycle 2218) to that of tile 10's (2376):

============================================================== ======
Part of the period                                             Cycles
============================================================== ======
``drain_done`` to the half's release and the next offer taken  4
Fit check (three stages)                                       3
Header cycle, in which no read issues                          1
Entry reads                                                    128
Reads waiting for a place in the four-beat queue               15
Last read to ``drain_done``                                    7
Total                                                          158
============================================================== ======

A read of an even entry reserved a beat place, which came back only when the beat was loaded into the write
channel, and the write channel sent a beat at most every second cycle. The round trip was nine cycles against four
places, so the master issued eight reads in every nine cycles. The dedupe's fill was hidden behind the drain: 6
cycles from the tile's open to its first write, then 128 writes, one a cycle, so the dedupe alone needed 134 cycles
a tile for such tiles. The last address of a list went out only 8 cycles before the list was done at delay 100, so
the four places would have bound next.

Release 1.3, the change
-----------------------

Three limits had to go: the drain of 128 entries through a port that carries one 64-bit word a cycle, the fill of
128 entries at one a cycle, and the outstanding places. The keys are packed 44 bits apiece into the 64-bit rows of
the list halves (88 rows for 128 keys), the append queue hands over two keys a cycle when the packing register has
room, the write master unpacks the rows into beats through a six-beat queue and sends a beat every cycle, and eight
bursts may be outstanding (plan, List half cycle and Queues).

A first version that kept one key a cycle into the list read 136 cycles a tile at delays 0 and 100: the halves were
free 103 cycles after each close, but each tile took 136 cycles from open to close, with issue held on the append
queue's room for about 60 cycles a tile. With two keys a cycle the append queue held at most 9 entries, and a full
tile took 62 single and 33 double transfers into the list.

The trace of the final RTL at delay 100, for the list that closes at cycle 2048:

======= ===============================================================================================
Cycle   Event
======= ===============================================================================================
2048    Tile closes in half 1 (its last row is written), the next tile opens in half 0 a cycle later
2052    The write master takes the offer, fit check 2053 to 2054
2055    Header beat into the queue
2056    First row read, and the list's first address (places in use: 5)
2067    Fifth and last address (places in use: 8)
2143    Last of the 88 row reads, none of them delayed
2151    ``drain_done`` seen, the half is free at 2152
2176    Next close, 128 cycles after 2048
======= ===============================================================================================

The half is free 104 cycles after its close, as the plan's table gives, so 24 cycles are left before the tile after
next could need it.

Rate of full 128-key tiles against the response delay (``make late-fabric-full RESPONSE_DELAY=N``, 32 tiles, the
rate from the fifth):

================ ====== ======
Response delay   1.2    1.3
================ ====== ======
0                158    128
50               158    128
100              158    128
120                     128
150                     128
200                     128
250                     155
300                     184
================ ====== ======

The rate gives out between 200 and 250 cycles, where five bursts a tile need more than the eight places' 1,024
place-cycles (plan, List half cycle). ``make late-fabric-full-bad`` runs the 250-cycle case and must see it miss.
The other tests of the top's bench passed on the final RTL: ``workload`` 128, ``workload_late`` 128, ``basic``
(sample to list 44 to 45 cycles, one more than before for the key register in front of the packing register),
``errors``, ``fabric``, ``epoch``, ``control``, ``core_reset`` and both ``reset_lengths`` runs.

Not checked here: the trace module itself was not tested against a bad input, and the cycle numbers come from one
seed of one scenario.
