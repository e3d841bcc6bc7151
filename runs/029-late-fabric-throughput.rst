Throughput with a fabric that answers late
==========================================

The write master took one list at a time and waited for the list's last write response before it took the next.
No run measured the tile rate with late responses, so the top's bench got a sustained workload of long lists with
every address and beat taken at once and every write response 100 cycles after the later of the burst's address
and its last beat (``+test=workload_late``, 32 tiles, the rate measured from the fifth tile on). The interface
specification now states these as the fabric's requirements (section Fabric requirements).

The first runs, on the frozen write master, failed:

========================================= =============== =========== ==========
lists                                     responses after old master  new master
========================================= =============== =========== ==========
``+test=workload`` (about 60 keys a tile) 2 to 6 cycles   128         128
the same tiles                            100 cycles      180         128
80 keys                                   100 cycles      198         128
96 keys (``tile_cycles_late_fabric``)     100 cycles      218 (fails) 128
112 keys                                  0 / 100 cycles  139 / 237   138 / 138
128 keys (``workload_late_full``)         0 / 100 cycles  159 / 257   158 / 158
========================================= =============== =========== ==========

The failing run is the reason for the RTL change. The master now takes the next list as soon as the addresses and
beats of the one before are out. Up to four lists wait for their responses, each burst is tagged with whether it
ends its list, and ``RING_WRPTR`` is published from the head of that queue, only after all of a list's responses
and those of every list before it. A ring reprogram or a register reset spoils every waiting list, and the next
list starts at the published pointer, so no hole is left in the ring. ``STATUS.DRAINING`` stays high while lists
wait. The top's unit bench checks the publish order on every response and runs five lists in flight, error
responses with a later list in flight, a ring write and a register reset with two lists waiting, a core reset
behind a published list, and two sweeps that make a ring write meet a list start and a discard meet a spoiled
list's completion. Eleven faults planted by hand in copies of the new master were each caught by the unit bench,
and a queue overflow also by the top bench.

With the new master, lists of 96 keys keep 128 cycles with responses up to 120 cycles late, and read 129 at 130
and 148 at 150 (``+response_delay=150``, the run in which the test was seen to fail). Random delays of 0 to 100
cycles gave 128 for three seeds. Both simulators give the same figures.

Full lists of 128 keys do not reach 128 cycles a tile with any write master. With a fabric that answers at once
the lanes and the dedupe alone take 134 cycles a tile for them, so the plan's estimate (review row R13) was
optimistic, and with 100-cycle responses five of the four outstanding bursts would be needed. A 96-key list is
49 beats, the longest list that never needs more than four bursts wherever it starts in the ring. The full-list run
stays in as ``+test=workload_late_full`` (``make late-fabric-full``), fails at 158 cycles, and is listed in
``signoff/pending``. The sign-off command's bench runs ``+test=workload_late`` on the 96-key lists.

The top's sign-off bench, coverage and mutant groups on the new master (``--only bench,coverage,mutants``, two
jobs): 14 of 14 bench items, lines 100% (1,232 of 1,232) and branches 99.6%, mutants 29 of 30 and 20 of 20.

Of run 024's surviving mutants of the top, the site of #4 (the reset value of ``m_axi_awlen``) is gone, since the
register now loads with its address and is read only while ``m_axi_awvalid`` is high. #96 forced ``half_known``,
which was always set on leaving the idle state: the register is gone, ``last_half`` resets to 1, and the mutant of
that reset value stops every top test. #23 survives:

``23,all,survived,,rtl/vtf_top_tile_order.sv:25: 'record_gap[sample_half] == 4'd0' stuck at 1 ... u_dispatch.samples_allowed``
   It lets samples go out up to 7 cycles earlier. In the lanes' setup stores the read still comes at least one
   cycle after the tile's last record write (9 cycles normally), so the keys do not change. The top's unit bench
   kills it ("sample of tile 1 before its last record"), but the top's bench can see only the block's ports, where
   nothing specifies that margin. It is not equivalent, and stays listed.

The write master synthesized alone with port budgets of 100 ps came to 3,966 cells against 3,674; the top's layout
was run again with it (see the README's figures).
