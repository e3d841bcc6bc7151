Release 1.3: full tiles at 128 cycles, the dedupe and the top rebuilt
======================================================================

The RTL of run 038 (packed list halves, two keys a cycle into the list, the unpacking write master with eight
outstanding bursts) was taken through the dedupe's and the top's flows, with the lanes and the ECO lane untouched.
Trials ran in the working build with eight threads; sign-off's slack group ran alone on each trial with an output
folder of its own (``--only slack``). The release figures come from one ``make signoff RECORD=1 SIGNOFF_JOBS=5
THREADS=8`` on a clean clone of commit ``adb4f6e`` with an empty build folder, 01:42 to 03:38 (6,999 s). Its lane,
dedupe and top layouts are byte for byte those of the last trials.

Trials
------

========================================== ================= ================= ============ ===========================
Trial                                      Dedupe setup/hold Top setup/hold    Hold buffers Outcome
========================================== ================= ================= ============ ===========================
First dedupe layout, hold margin 10 ps     +15.1 / +4.7 ps                                  Both under release 1.2's
First top                                                                                   Placement stopped: 6,377
                                                                                            core flops need chains of
                                                                                            2,126 (limit 2,000)
Queue of 88-bit entries, six deep          +15.1 / +4.7 ps   +13.0 / +3.2 ps   1,398
Top hold margin 20 ps                                        flow +1.5 ps      6,773        Rejected
Dedupe address fix, hold margin 15 ps;     +51.6 / +10.7 ps  +31.3 / +11.3 ps  1,600
top's own passes for crossings and inputs
The dedupe's delay section on extracted                      +31.0 / +11.3 ps  1,573        Released
wires
========================================== ================= ================= ============ ===========================

Causes and fixes, in order:

- The dedupe's worst setup ran from the ``drain_read`` port through the read strobe into the enables of the list
  macros' address registers. The address registers now follow ``drain_addr`` whenever the half is not written, so
  the strobe reaches only the macro enables. Its worst hold at FF was on scan links between banks, 4.4 ps below the
  flow's own figure; the hold margin went from 10 to 15 ps.
- The write master's beat queue of eight 128-bit entries and the staging register took the top's core flops from
  about 5,750 to 6,377. The entries now hold the 88 bits of a pair or of a header's fields and a flag, and take the
  beat's layout on the way to the write channel; the queue is six deep, which the plan derives (Queues). The core
  chains hold 3 x 1,920 flops.
- ``m_axi_wready`` reached the queue's reservation count through the load of the next beat and bound the top's
  setup (+13.0 ps). A place is now given back a cycle after its beat left.
- The preset crossing from ``reg_clk`` to ``core_clk`` read +3.2 ps at FF where the flow had +11.6 ps, because
  sign-off's extraction puts the deep ``core_clk`` leaves about 8 ps later; an ``smp_data`` input read +6.3 ps. A
  hold margin of 20 ps everywhere put 6,773 hold buffers into the top, over the limit of 3,700. The ECO stage now
  pads only the crossings (12 + 10 ps) and then only the input ports' paths (12 + 4 ps): 29 and 12 buffers. On the
  way it turned out that ``read_sdc`` had left the gated registers' pass's exceptions in place, so the last pass had
  seen only the gated ends; each pass now takes its own exceptions back with ``unset_path_exceptions``.
- Review row C3: on the extracted wires the dedupe's flops came 24.8 ps before the partitions' 530.0 ps target.
  One more delay cell at its clock pin brought them to 8.2 ps before (a second one would have overshot).
- The functional mode takes no setup from the top's own chain inputs (the partitions' were already false paths),
  since with ``scan_en`` at 0 they reach only unselected SI pins; their hold stays timed because the flow pads those
  links for the shift mode. On release 1.2's layout that moved the functional worst setup from +23.6 ps
  (``scan_in[1]``) to +44.8 ps.

Sign-off, clean clone
---------------------

======================= ===================================================================================
Level                   Result
======================= ===================================================================================
``vtf_lane``            SIGNOFF PASS: 27 passed (unchanged layout: +46.9 / +6.6 ps)
``vtf_dedupe``          SIGNOFF PASS: 27 passed; setup +51.6 ps (SS), hold +10.7 ps (FF); 80.8 mW; IR 0.50%
``vtf_lane_eco``        SIGNOFF PASS: 28 passed (+46.9 / +5.5 ps)
``chiffon_vtf``         SIGNOFF OPEN: 27 passed; open: ir (3.52% VDD, 3.85% VSS, the 'tool:' rows)
``chiffon_vtf_eco``     SIGNOFF OPEN: 27 passed; open: ir (3.88% VDD, 4.24% VSS, the 'tool:' rows)
======================= ===================================================================================

Top: setup +31.0 ps at SS, hold +11.3 ps at FF, the same on the ECO lanes; clock latency 511 ps; 22,056 placed
cells, 3,755 um2; 1,573 hold buffers. The goals on ``bench_tile_cycles_late_fabric`` and
``bench_tile_cycles_late_fabric_full_lists`` read 128 at both tops. The dedupe: 44,908 cells synthesized (44,897
counted, 50,000 planned), utilization 63.8%, chains of at most 1,565 flops.

===================================== ================= =================
Figure                                Release 1.2       Release 1.3
===================================== ================= =================
Full tiles, responses 100 cycles late 158               128
Dedupe cells (synthesized)            43,560            44,908
Top cells (synthesized)               13,715            14,401
Top placed cells, area                20,714, 3,615 um2 22,056, 3,755 um2
Dedupe setup / hold                   +16.1 / +8.3 ps   +51.6 / +10.7 ps
Top setup / hold                      +23.6 / +8.3 ps   +31.0 / +11.3 ps
Top hold buffers                      1,342             1,573
Dedupe power                          80.0 mW           80.8 mW
Top's own power                       15.6 mW           15.7 mW
===================================== ================= =================

Project checks (``make checks checks-bad partition-benches``) passed, among them: flat timing +19.3 ps setup (slow)
and +7.6 ps hold (fast), +6.1 ps on the ECO lanes, both modes; ``make ir-top`` 1.50% / 1.59% (top), 2.04% at the
dedupe's VSS pins with its own drop; ``make ir-top-eco`` 1.53% / 1.62%; ``reg_clk`` may lead by 23.0 ps and lag by
42.3 ps (fast corner; 84.0 and 65.4 ps at the slow one); ``scan_en``'s worst hold 30.8 ps in the lane, 34.5 ps in
the dedupe, 25.0 ps at the top on the views and 22.8 ps flat (FF); scan shift through all 46 chains; the mutant
proofs of 101 and 26 and their bad inputs.

The equivalence checks of the two tops (``make equivalence-chiffon_vtf`` and ``equivalence-chiffon_vtf_eco``)
ended undecided (exit 2, 7 minutes each): no relation was found between the registers, and the checker named the
write master's ``phase[2:0]``, which is always a multiple of 8 from reset and which synthesis left out, as
registers without a partner. That failed the run (``signoff: failed: equivalence-chiffon_vtf_eco
equivalence-chiffon_vtf``). Sign-off's own equivalence group passed at every level. A second try on the working
build's identical netlist, from reset with both resets named (``equivalence_resets_chiffon_vtf='core_rst_n
reg_rst_n'``), ran 03:44 to 04:04 beside the first release run and ended undecided too (exit 2, budget spent after
1,196 s). The jobs stay as they were and the item stays open.

Mutants
-------

Top 29/30 and 20/20 (survivor 24, the record gap of the tile order, as before). Dedupe 27/30 with one proved
equivalent by sign-off, and 19/20 with one set aside. Survivors:

- 7 (new): ``list_take[1]`` stuck at 0 in the close's busy term. A transfer to the list needs an entry in the
  append queue, whose emptiness the close already requires, so no test can kill it. The equivalence checker on the
  whole dedupe ended undecided after 1,058 s; it stays listed.
- 24 (``rst_n`` stuck at 1 for ``retry_valid``): differs at the bank's pins in the first cycle of a reset; with
  resets of two cycles or more (the interface asks for 16) it looks equivalent, but neither the equivalence checker
  (exit 2, 503 s) nor the model checker (stopped at 1,500 s) decided. Listed.
- 26 (``take_victim`` stuck at 1 on ``victim_key``): the equivalence checker ended undecided (exit 2), the open model
  checker proved it from reset (PDR, unbounded, 38 s), ``make mutant-model-m26``.
- Control 102 (run 037's 101, ``bank_taken[3]`` on ``d2_lane``): proved by the equivalence checker in two parts,
  ``make mutant-equivalence`` (41 s and 6 s); the last step, that the lanes are read only beside their valids, was
  read in the RTL, not proved.

Excerpts
--------

From the run's log (``make signoff``)::

    vtf_lane_eco: SIGNOFF PASS vtf_lane_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    vtf_lane: SIGNOFF PASS vtf_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    vtf_dedupe: SIGNOFF PASS vtf_dedupe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    chiffon_vtf_eco: SIGNOFF OPEN chiffon_vtf_eco (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    chiffon_vtf: SIGNOFF OPEN chiffon_vtf (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    late-fabric-full: FIGURE tile_cycles_late_fabric_full_lists 128
    mutant-model-m26: proved
    signoff: failed: equivalence-chiffon_vtf_eco equivalence-chiffon_vtf

From the top's report: ``goals bench_tile_cycles_late_fabric_full_lists pass 128 (at most 128)``, ``mutants all
96.667 % (at least 85), 29 of 30 caught``, ``ir drop/VSS fail 3.8497 % (at most 2), 26.9 mV at u_lane3``.

Bench changes
-------------

The dedupe's partition bench and the dedupe's and the top's unit benches test internals that the packed rows
change, so each of their checks was kept or replaced by a stronger one:

================================================== ============================================================
Check before                                       Check now, and why
================================================== ============================================================
Dedupe benches: ``n`` entries read, bits 63:44 of  ``ceil(44n/64)`` rows read, keys unpacked from the bit
each entry zero                                    stream; every bit is key data except the padding, and the last
                                                   row must be zero above bit ``44n``. The read buffer is poisoned
                                                   before each list, so stale data cannot pass
Dedupe unit bench: list offered after the close    Also offered no more than 2 cycles after its close when the
                                                   other half is free (measured 2)
Dedupe partition bench: lookup figure              ``key_offer - marker_offer`` instead of ``+ 1``: a lone key now
                                                   waits one cycle in the key register before the close; the
                                                   limit of 7 stays (measured 7)
Dedupe partition bench, ``+test=reset``            Also requires a row read under way when the core reset comes
Top unit bench: the dedupe model's entries carry   A second round of ``sizes`` fills the padding above ``44n``
``20'hABCDE`` in bits 63:44                        with ones; every beat is compared whole
Top unit bench: no entry read beyond the count     No row beyond ``ceil(44n/64)``, rows in order from 0 and each
                                                   once, ``drain_done`` only after every row (or with no read for
                                                   a list discarded at its start)
Top unit bench: at most four bursts outstanding    At most ``AXI_MAX_OUTSTANDING`` (8), and the ``outstanding``
                                                   case must reach 8
New in the top unit bench                          No address or beat left over after a list; no beat before its
                                                   address in ``data_after_address``; the core reset lands in a
                                                   partly read list; ``end_hold`` reaches the last row's two beats
                                                   waiting for room; a full list's ``drain_done`` at most 102
                                                   cycles after its offer (measured 100); ``wait_idle`` fails after
                                                   20,000 cycles instead of at the bench's time-out
================================================== ============================================================

New directed tests: the dedupe bench's ``+test=sizes`` (1 to 128 keys, 0 after 128), ``+test=handoff`` (a read of
row 0 in the offer's first cycle, the next tile written into the freed half, done to reopen 4 cycles) and
``+test=back_to_back`` (twelve full tiles, close to ``drain_done`` 102 cycles, 128 cycles a tile); the top's unit
bench cases ``sizes``, ``end_hold``, ``data_after_address`` and ``outstanding`` (8 places reached at 200-cycle
responses). Ten faults planted by hand in copies of the new logic were each caught: pair room off by four bits, the
flush skipped or written one row on, the close not waiting for the key register, held bits kept at the close (all
by the dedupe benches, and most by the top bench), the unpacking shift off by eight bits, one place reserved for
the last row instead of two, the queue check one too loose, ``wlast`` early, and nine places (by the top's unit
bench; the locked top bench also catches four of these but misses the two reservation faults).

Release runs
------------

Each top's ``signoff run --release`` ran on this run's build with eleven jobs and an output folder of its own, the
frozen top from 03:58 to 04:25 and the top on the ECO lanes from 04:25 to 04:51. The first ran beside the second
equivalence try above (four threads) until 04:04; nothing else ran beside them. Each reached its last line::

    SIGNOFF FAIL chiffon_vtf (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF FAIL chiffon_vtf_eco (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults

Every bar passed (DRC, LVS, the gate-level runs, mutants, slack, goals, record and the rest) but ``ir``, the two
static IR rows that ``signoff/pending`` lists with 'tool:' reasons and that a release run does not let stay open.
In the clean clone the lock check found no locked folder beside the checkout and read not applicable, in the record
run and in the release runs alike; run from the working checkout, ``signoff run --only lock`` passed at all five
levels (3 of 3 items each).
