Flat timing in the mirrored lanes, and the lane's setup margin
==============================================================

Flat timing (``make flat-timing``, run 024's layouts) missed setup by 4.0 ps at the slow corner in lanes 1 and 3,
on the path from ``g_pipe[0].u_pipe.g_plane[1].u_plane.aligned_l3[2][4]`` to ``magnitude_l4[13]``, where lanes 0 and
2 read +15.2 ps. We loaded the check's own session (its script, netlists, parasitics and settings, slow corner,
four threads) and reported that path in all four instances with slews, loads and the clock paths expanded.

The clocks are not the cause. The top's tree delivers core_clk to the lanes' root buffers as below, and the two
mirrored lanes sit neither earliest nor latest. Clock reconvergence pessimism removes the common part, and launch
and capture move together within 0.9 ps.

==== ======================= ================= ================ ================ ====== ========
lane root buffer arrival, ps root buffer slew  launch flop, ps  capture flop, ps CRPR   slack
==== ======================= ================= ================ ================ ====== ========
0    441.40                  44.46             686.97           598.87           52.23  +15.22
1    434.28                  44.18             679.79           592.55           51.38  -3.99
2    418.99                  32.73             661.25           575.61           49.79  +15.25
3    430.86                  28.93             671.93           585.15           50.93  -3.97
==== ======================= ================= ================ ================ ====== ========

Nor are the parasitics. Every lane instance takes the same SPEF by path, and the check's session lists the same
127 unannotated drivers in each lane (the full adders' unused CON outputs, identical names in all four). The data
path is the same in all four instances arc by arc (same cells, slews within 0.01 ps, same loads), except three
full-adder carry arcs:

=========================== ============== ======== ================= ========================= ==========================
arc                         input slew, ps load, fF delay, lane 0 / 1 output slew, lane 0 / 1   other inputs
=========================== ============== ======== ================= ========================= ==========================
``_106408_`` CI to CON      20.57          1.80     28.50 / 33.92     46.48 / 48.91             A, B from the same launch
``_106935_`` A to CON       46.48 / 48.91  0.78     32.82 / 39.78     52.46 / 55.10             B, CI from the same launch
``_108302_`` CI to CON      25.64          1.51     36.64 / 42.90     65.04 / 67.04             A, B from the same launch
=========================== ============== ======== ================= ========================= ==========================

The arrival times at all three inputs of ``_106408_`` are the same in lanes 0 and 1 after the 7.18 ps shift of the
lane's clock (A 1123.93 / 1116.76, B 1078.96 / 1071.78, CI 1170.13 / 1162.95 ps), and so are their slews. Every
input of these adders comes from the same 27 to 42 launch registers of the plane's aligned_l3 stage, so the timer
times the carry arcs as switching together with a second input of the same signal. With that joint-input timing
turned off in a probe session (the setting is named in ``tools/logs/flat-timing-joint-inputs.txt``; the check
keeps its own settings), the four lanes read +15.46, +15.46, +15.49 and +15.49 ps. The lane alone, timed in the same way from its own netlist
and SPEF, reads +15.23 ps, unchanged with the clock's source latency from 0 to 460 ps, its drive from BUFx2 to
BUFx24 (15.18 to 15.25 ps) and the port budgets of every input from 0 to 300 ps. We did not reproduce the
difference on a smaller case, so the cause inside the timer is not isolated: two instances with the same inputs,
slews and loads get two delays for one arc, and the three arcs in lanes 1 and 3 are 5.4 to 7.0 ps slower.

The fix is in the lane, whose path had little margin. The lane's clock-tree and routing stages now repair setup
with 25 ps in hand (``SETUP_MARGIN``) and may take SLVT cells (the specification allows them on 28% of the cells).
The dedupe takes the same scripts with a margin of 0, and its final layout came out byte for byte the same.

============================================ ================== ================== ======================
lane                                         final stage setup  sign-off setup     flat, func slow
============================================ ================== ================== ======================
run 024 (no margin, LVT only)                +5.9 ps            +12.3 ps           -4.0 ps (lanes 1, 3)
25 ps margin, LVT and SLVT                   +40.2 ps           +46.9 ps           +16.2 ps (all lanes)
============================================ ================== ================== ======================

The flat figures of the second row come from the check's script on the rebuilt lane with run 024's top and dedupe;
the func fast, shift slow and shift fast sessions read +167.7 / +7.6, +5035.4 / +23.3 and +5453.7 / +7.6 ps
(setup / hold). The lane's cells went from 16,815 to 16,452 um2, with 12,868 of 69,285 instances in SLVT (18.6%).
The lane's whole sign-off run on the rebuilt layout (commit ce7d87c, four jobs) passed every check except the
record of figures: setup +46.9 ps, hold +6.6 ps, 71.0 mW, 10,135 um2 of standard cells, against the figures
recorded from run 024 (+12.3 ps, 10,498 um2). The next recorded run writes the new figures. The pending row of the
flat miss is removed with this change.
