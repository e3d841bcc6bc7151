Run 006: a first clock tree at the top
======================================

The top's placed trial of run 005 was given a clock tree by the partitions' stage script, with the top's
settings. The dedupe was still the stand-in of run 005, without arcs, so these are estimates.

On the lane's placed abstract the tree came out at 544 to 615 ps with a 625 ps slew, and the worst slew sat
on the lane's own clock pin:

.. code-block:: text

   [INFO CTS-0901]  Latency 543.6 - 614.3 ps, skew 70.8 ps, largest slew at a register 625.4 ps, wire 12605 um
   [WARNING CTS-0915] ... The worst is at clknet_leaf_2_core_clk: slews of 625 and 488 ps, a pulse of 335 ps.

That pin drives the lane's 11,000 flops directly, because the abstract was written before the lane had a
tree. An abstract written from the lane's clock-tree stage has a single buffer behind the pin and carries the
lane's insertion delay (251 to 293 ps at the slow corner, as max_clock_tree_path), which the tree builder
balances against. With it the slew fell to 33 ps and setup after repair to +8.3 ps. Hold at the fast corner
stayed 54 ps short on the input ports of the record link and the sample link:

.. code-block:: text

   Startpoint: rec_data[47] (input port clocked by core_clk)
   Endpoint: u_record_input.arrived_data[47]$_DFF_P_
   ...
   -60.0   slack (VIOLATED)

The port budgets count from the register nearest the mean clock arrival, and the port registers under the
record and sample pins are clocked 54 to 60 ps after it, so a minimum input delay of 0 misses hold there. A
skew limit of 30 ps on the tree did not change that (-60.0 ps).

=============================== ================ ================ ================
Figure                          Placed abstract  Clock-tree        Same, skew limit
                                of the lane      abstract          30 ps
=============================== ================ ================ ================
core_clk latency (ps)           544 to 615       272 to 543        314 to 581
Largest slew at a register (ps) 625              33                33
Setup slack after repair (ps)   -163.1           +8.3              +24.2
Hold slack after repair (ps)    -79.6            -53.9             -60.0
=============================== ================ ================ ================

What follows: the partitions' abstracts for the top must come from their clock-tree stage, and the top's
own tree has to hold its port registers within 30 ps of the mean, as the plan asks, before its routing is
worth running. Routing of the top was not run.
