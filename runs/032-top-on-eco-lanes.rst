The top on the ECO lanes, with the lanes as levels
==================================================

In run 031 the sign-off command printed SIGNOFF PASS for the top on the ECO lanes, but that configuration gave the
lane macro a netlist. The command then took each lane as a hardened block of its netlist, whose power is only what
its Liberty states (none): the power check counted 96.6 mW for the whole block, the IR check passed at 1.91% with
no lane current, and the check of the levels listed the dedupe alone. Commit ``c066f18`` drops the netlist, so that
each lane is a level judged by the ECO lane's own run, as in the frozen top's configuration, and the top on the ECO
lanes was run again whole on run 031's build folder (``--out build/signoff/chiffon_vtf_eco_032``, four jobs).

================= =================================== ====================================================
check             run 031 (lane macro with a netlist) run 032 (lanes as levels)
================= =================================== ====================================================
power             96.6 mW, each lane 0 mW             409.6 mW, each lane 78.26 mW from its own run
ir                pass, 1.91% / 1.87% at u_dedupe     open (tool rows), 3.88% at u_lane2, 4.24% at u_lane3
levels            vtf_dedupe only                     vtf_lane (ECO) and vtf_dedupe, both PASS
slack             +15.1 ps setup, +8.2 ps hold        the same
drc, lvs, gatesim pass                                pass
mutants           29 / 30, 20 / 20                    29 / 30, 20 / 20 (survivor: tile order #24)
record            not applicable (recording run)      fail: power 409.64 mW against 96.595 recorded
verdict           SIGNOFF PASS (not taken)            SIGNOFF FAIL on the record alone, IR open
================= =================================== ====================================================

The only failure is the record, which compares the run's figures with those recorded from run 031's flawed
configuration. The power group was run once more with ``--record`` (``--only power``) to record the lane-inclusive
figure. The IR rows are those of the frozen top, drawn the same way, and ``make ir-top-eco`` (run 031) stands in
for them at 1.79% (VDD) and 1.54% (VSS). The ECO lane's power run is the lane bench's workload (78.3 mW), not the
top bench's share of it as for the frozen lane (71.0 mW), so the ECO version's power is an upper figure.

With the power recorded again, the top on the ECO lanes was run whole once more on the same build (run 033,
``--out build/signoff/chiffon_vtf_eco_033``, four jobs): SIGNOFF OPEN, 28 checks passed, the record among them, and
only the IR rows open (``open: ir``).
