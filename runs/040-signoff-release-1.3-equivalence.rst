Release 1.3, second record: the top's equivalence decided
=========================================================

Run 039 left the project's equivalence jobs of both tops undecided (exit 2), which failed its ``make signoff``. This
run mends their causes in the write master's RTL, rebuilds the top and records release 1.3 again from one ``make
signoff RECORD=1 SIGNOFF_JOBS=5`` on a clean clone of commit ``be523e9`` with an empty build folder. The lanes, the
ECO lane and the dedupe keep run 039's RTL and layouts: their final DEFs in this run are byte for byte those of the
working build that made run 039's figures.

Trials
------

Each trial rebuilt the top from synthesis in the working build with eight threads (about two minutes to GDS for
both tops); the project's equivalence job ran on it, and sign-off's slack group alone (``--only slack``, an output
folder of its own).

=============================================== ==================== ================= ===========================
Trial                                           Equivalence job      Top setup/hold    Outcome
=============================================== ==================== ================= ===========================
Run 039's netlist                               exit 2, undecided                      Registers without partner:
                                                                                       ``phase[2:0]``,
                                                                                       ``beats_reserved[6:2]``
Phase in bytes, beats reserved modulo 4         exit 2 on the                          104 points of
(synthesized netlist only)                      synthesized netlist                    ``m_axi_wdata`` differ
Queue head selected entry by entry              exit 0 on the          +6.1 / +9.2 ps  Worst path through the
                                                synthesized and                        row shift
                                                both final netlists
Bits held counted in bytes                      exit 0, both tops      +31.4 / +9.9 ps Released
=============================================== ==================== ================= ===========================

Causes and fixes, in order:

- The checker named golden registers without a partner: the write master's ``phase``, whose three low bits are 0
  from reset (rows and pairs are 64 and 88 bits), and ``beats_reserved`` above bit 1, which only a 2-bit difference
  read. Synthesis had left both out. The phase now counts bytes (0 to 10) and the beats reserved are counted modulo
  4; nothing that the RTL computes changed.
- On the synthesized netlist the job then stopped on 104 differing points at ``m_axi_wdata``. The reference
  synthesis reported the cause: the beat queue's head read ``queue[queue_read]`` with a 3-bit index into six
  entries, so indices 6 and 7 read past the array, which the reference leaves as x and the netlist fills with any
  value. The head is now selected entry by entry, with entry 0 as the default. Both tops' final netlists proved equal
  to the RTL (exit 0).
- That layout's worst setup path ran from ``unpack_count[0]`` through the unpacking register's row shift into the
  beat queue (+6.1 ps; run 039 had +31.0 ps elsewhere). The count of bits held is always a multiple of 8 for the
  same reason as the phase, so it now counts bytes and the shift takes whole bytes: four select stages instead of
  seven. The worst path moved to ``u_reset.reset_master`` to ``m_axi_awvalid`` (+31.4 ps).

Beside these, two findings that did not change the layout:

- Four faults were planted by hand in the new counts (the row shift one byte on, the phase's wrap one byte late, the
  last row's owed beats one short, the queue head's default entry). The top's unit bench caught three; the late wrap
  passed every case, because no hold of ``wready`` filled the beat queue just before the row whose beat it reserves
  late. The unit bench's new case ``row_hold`` holds ``wready`` from each of 22 consecutive rows of a full list and
  catches it. Whether the locked top bench catches it was not tried.
- The dedupe's mutant 7 (``list_take[1]`` left out of the list's busy term at the tile close), which the equivalence
  checker left undecided on the whole dedupe, is proved by the open synthesis suite's equivalence passes on the
  whole dedupe: every register, output and net of the RTL and the mutant paired by name, all but the mutated net,
  34,322 pairs proved in 70 s (``make mutant-structural-m7``); the bad input, which leaves the packing register out
  of the same term, leaves the tile close unproved (``make mutant-structural-m7-bad``).

A first start of this record at 06:01 on commit ``7aa800b`` stopped at the tops' sign-off when the disk filled
(``No space left on device``); old build folders outside the repository were removed and the run started again
from an empty build folder.

Sign-off, clean clone
---------------------

``make signoff RECORD=1 SIGNOFF_JOBS=5`` ran from 06:59 to 08:18 (78 minutes). Its last line: ``signoff: every
level ran, and the project's checks passed`` (exit 0).

======================= ===================================================================================
Level                   Result
======================= ===================================================================================
``vtf_lane``            SIGNOFF PASS: 27 passed (unchanged layout: +46.9 / +6.6 ps)
``vtf_dedupe``          SIGNOFF PASS: 27 passed; setup +51.6 ps (SS), hold +10.7 ps (FF); 80.8 mW; IR 0.50%
``vtf_lane_eco``        SIGNOFF PASS: 28 passed (+46.9 / +5.5 ps)
``chiffon_vtf``         SIGNOFF OPEN: 27 passed; open: ir (3.52% VDD, 3.85% VSS, the 'tool:' rows)
``chiffon_vtf_eco``     SIGNOFF OPEN: 27 passed; open: ir (3.88% VDD, 4.24% VSS, the 'tool:' rows)
======================= ===================================================================================

The IR rows were tried again with sign-off 1.6d and read as in runs 035, 037 and 039.

===================================== ================= ================= =================
Figure                                Release 1.2       Run 039           Run 040
===================================== ================= ================= =================
Top cells (synthesized, sign-off)     13,715            14,401            14,227
Top placed cells, area                20,714, 3,615 um2 22,056, 3,755 um2 21,849, 3,706 um2
Top setup (SS) / hold (FF)            +23.6 / +8.3 ps   +31.0 / +11.3 ps  +31.4 / +9.9 ps
Top hold buffers                      1,342             1,573             1,507
Top core_clk / reg_clk latency (SS)   513 ps            511 ps            512 / 502 ps
Top's own power                       15.6 mW           15.7 mW           15.8 mW
Equivalence jobs of the tops          proved            undecided         proved
Full tiles, responses 100 cycles late 158               128               128
===================================== ================= ================= =================

Both tops' goals on ``bench_tile_cycles_late_fabric`` and ``bench_tile_cycles_late_fabric_full_lists`` read 128.
Top coverage 100% of lines and 99.6% of branches; mutants top 29 of 30 and 20 of 20; dedupe ``93.333 % (at least
85), 28 of 30 caught (1 others proved equivalent, 1 set aside)`` and 19 of 20 (1 set aside), with survivors 7, 24
and control 102 and mutant 26 set aside by sign-off. Sign-off counts 288,545 cells at all levels.

Project checks (``make checks checks-bad partition-benches``, the late change's checks, and the equivalence of every
level) all passed:

- The equivalence jobs of all five levels: exit 0.
- Flat timing, frozen lanes: functional setup +13.1 ps (slow), hold +3.5 ps (fast; the output port
  ``m_axi_wdata[45]``); shift mode hold +7.6 ps (fast). On the ECO lanes: +13.2 ps, +1.7 ps and +6.1 ps. No negative
  slack in either mode at either corner.
- ``reg_clk`` may lead ``core_clk`` by 21.9 ps and lag it by 45.3 ps at the fast corner (62.6 and 85.8 ps at the
  slow one).
- ``scan_en``'s worst setup / hold at the enable pins: lane +4,601.2 / +30.8 ps and dedupe +4,330.9 / +34.5 ps
  (unchanged), top on the views +3,559.4 / +57.1 ps, flat +3,550.7 / +59.5 ps (ECO lanes: hold +57.8 ps).
- ``make ir-top``: top 1.53% VDD and 1.64% VSS, the dedupe's pins 2.04% with its own drop; ``make ir-top-eco``:
  1.56% and 1.66%.
- Scan shift through 45 core chains (longest 1,919 flops) and one ``reg_clk`` chain of 218, 65,651 flops in all.
- The full-list rate under a late fabric: 128 cycles (``late-fabric-full``), 155 at 250-cycle responses (the bad
  input). The mutant proofs of 102 (two parts), 26 and 7, each with its bad input.
- The late change: 142 of 72,445 instances changed (0.20%).
- The dedupe's delay section at the top (review row C3): its flops 8.3 ps before the partitions' target on the
  extracted wires, one cell longer than the floorplan's section.

Release runs
------------

Each top's ``signoff run --release`` ran on this run's build with eleven jobs and an output folder of its own, alone
on the machine: the frozen top from 08:20 to 08:41, the top on the ECO lanes from 08:41 to 09:05. Each reached its
last line::

    SIGNOFF FAIL chiffon_vtf (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF FAIL chiffon_vtf_eco (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults

Every bar passed (DRC in 1,259 and 1,434 s, LVS, the gate-level runs, mutants, slack, equivalence, goals, record and
the rest) but ``ir``, the two static IR rows that ``signoff/pending`` lists with 'tool:' reasons and that a release
run does not let stay open. In the clean clone the lock check found no locked folder beside the checkout and read
not applicable, as in run 039. Run from the working checkout after the release runs, ``signoff run --only lock``
passed at all five levels.

Excerpts
--------

From the run's log (``make signoff``)::

    vtf_lane_eco: SIGNOFF PASS vtf_lane_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    vtf_lane: SIGNOFF PASS vtf_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    vtf_dedupe: SIGNOFF PASS vtf_dedupe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    chiffon_vtf_eco: SIGNOFF OPEN chiffon_vtf_eco (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    chiffon_vtf: SIGNOFF OPEN chiffon_vtf (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    late-fabric-full: FIGURE tile_cycles_late_fabric_full_lists 128
    mutant-structural-m7: proved
    signoff: every level ran, and the project's checks passed

From the top's report: ``equiv registers pass 5974 of 5974 registers' next states proved equal to the synthesised
netlist``, ``goals bench_tile_cycles_late_fabric_full_lists pass 128 (at most 128)``, ``slack setup/func/SS pass
0.03143 ns (at least 0), u_reset.reset_master$_DFF_P_/QN to u_write_master.m_axi_awvalid$_SDFFE_PP0P_/D``, ``ir
drop/VSS fail 3.8496 % (at most 2), 26.9 mV at u_lane3``.
