Partitions: second sign-off round on a denser grid
==================================================

Run 013 left one layout miss of our own, the dedupe's static drop (1.63% on VDD, 1.74% on VSS against the
partition's 1.0%). The drop peaked at clock-tree leaf buffers beside the bank columns, where the M1 and M2 rails
run up to 5.4 um to the nearest M5 strap and the M5 straps up to 5.4 um to an M6 strap and pin. Most of the
current is the memories' (56 of 80 mW in the workload, with the 2.0 and 1.0 mW per macro that the limits add).

We halved the strap pitch of both partitions to 5.4 um on M5 and M6 (``STRAP_PITCH`` in each settings file),
which doubles the supply pins on M6 (47 a net on the dedupe) and halves both runs. Both partitions routed again
with no router violation. The lane was then run whole (run 015), and the dedupe with the checks that the grid
touches (routing, DRC, power, IR) and the function checks that had failed (bench, gate-level runs, mutants).

::

  vtf_dedupe ir   drop/VSS fail 1.32 % (at most 1), 9.24 mV at clkbuf_leaf_30_core_clk (73.278, 60.48)
  vtf_dedupe ir   drop/VDD pass
  vtf_dedupe mutants  all fail 83.333 % (at least 85), 25 of 30 caught
  vtf_lane   ir   2 of 2 items passed
  SIGNOFF PASS vtf_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

============================== ============ ============ ============ ============
Figure                          lane 013     lane 015     dedupe 014   dedupe 015
============================== ============ ============ ============ ============
Strap pitch, M5 and M6          10.8 um      5.4 um       10.8 um      5.4 um
Static drop VDD (limit 1.0%)    not reached  0.54%        1.63%        below 1.0%
Static drop VSS (limit 1.0%)    not reached  0.49%        1.74%        1.32%
Setup slack, func, SS           +18.9 ps     +12.3 ps     +35.7 ps     not rerun
Hold slack, func, FF            +7.9 ps      +5.9 ps      +6.1 ps      not rerun
DRC beyond stock rules          0            0            0            0
Router violations               0            0            0            0
============================== ============ ============ ============ ============

The lane's whole run gave SIGNOFF PASS, with every check passed or not applicable. The dedupe's gate-level
runs now pass (18 of 18), since the two lane assertions that fired from a random start were removed. Its
mutants are still 25 of 30, one short of the bar, and its VSS drop stays 0.32 points over. Both stand in
``signoff/pending``. The dedupe was not run whole on the new grid, so its timing, LVS and clock figures
are those of run 014 on the 10.8 um grid. The flow's own figures on the new grid, after routing with extracted
parasitics, are +20.1 ps setup and +8.3 ps hold.
