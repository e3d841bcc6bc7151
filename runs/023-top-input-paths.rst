Top: the input paths' setup, and the static IR analysis tried again
===================================================================

The top's run 021 missed setup by 7.8 ps on 18 input paths (the record link and the register chain's scan
input), whose hold buffers the ECO stage's hold repair adds after its setup repair. Four changes to the ECO
stage were each built on a copy of the routed top (the stages before it unchanged, four threads) and judged by
the sign-off command's timing and electrical groups alone (``--only slack,electrical -D layout=build/top_X``).

===================================================== =========== =========== =========== ===================== ===================
ECO stage                                             cells added nets routed final setup sign-off setup / hold sign-off electrical
===================================================== =========== =========== =========== ===================== ===================
as in run 021                                         1,334       3,724       +5.5        -7.8 / +8.5           pass
hold repair told to keep the setup margin             1,334       3,724       +5.5        -7.8 / +8.5           pass
second setup repair, then a slew and load repair      5,818       16,138      -195.7      -194.4 / +8.4         pass
the router's own sign-off estimate before the repairs 5,222       22,354      -223.2      -11.5 / +9.9          pass
second setup repair with buffering (run 021's trial)  1,334       6,895       +20.4       +10.6 / +8.4          fail (slew)
second setup repair by sizing alone (kept)            1,334       6,895       +21.4       +7.7 / +8.3           pass
===================================================== =========== =========== =========== ===================== ===================

Given the setup margin as well, the hold repair built the same layout as before (second row). The router's
sign-off estimate read the layout over 200 ps worse than the sign-off command does, and its repairs added
5,222 cells for a worse result. A second setup repair on global-route estimates that may only resize cells
keeps the buffers of the hold repair and wins back their delay on the input paths, with no new buffer to break
the slew limit. That is now the ECO stage (flow/chiffon_vtf/eco.tcl). The final stage reads +21.4 ps setup and
+9.1 ps hold, the router reports no violation, and the sign-off command's groups read +7.7 ps setup and
+8.3 ps hold.

The sign-off command at version 1.6d was asked for the top's static IR drop again (``--only ir``). The first
try, on a new build folder before any partition had been run again, passed at 1.65% (VDD) and 1.34% (VSS): its
script gave each partition 0.0 mW, since a partition's power comes from its own run, and said nothing of it. Once
the lane's run was back (the dedupe's was being redone), the second try gave each lane 71.9 mW, drawn again at
one node in the lane's centre, and read 4.31% (VDD, u_lane2) and 4.89% (VSS, u_lane3), as in run 019. The two
rows that start with 'tool:' stay in ``signoff/pending``, with these findings; ``make ir-share`` stands in as
before.

Flat timing on the new top (``make flat-timing``) has its only miss inside the mirrored lanes 1 and 3, -4.0 ps
at the slow corner from aligned_l3 to magnitude_l4[13] of pipe 0, plane 1; the top's record inputs now meet.
The same path reads +15.2 ps in lanes 0 and 2. The netlist and parasitics of the four lanes are the same; the
difference lies in three full-adder carry arcs, each 5.5 to 7.0 ps slower in lanes 1 and 3, which the router's
timer times as switching together with another input that carries the same signal. With that joint timing
turned off in a probe session (not part of the check), all four lanes read +15.5 ps. The check keeps its
timing as it is, and the miss stays listed.
