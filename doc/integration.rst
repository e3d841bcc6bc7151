Chiffon-VTF chip integration notes
==================================

Chiffon-VTF is one hard block, placed once behind each raster back-end's tile buffer. It takes the sample link from the
tile buffer and the setup record link from the setup unit, writes page lists to memory through an AXI4 master on the
fabric stop, and is programmed through an AXI4-Lite slave. These notes give what chip integration needs around the
block: its outline and pins, its clocks and resets, its power feed and its scan ports. The ports, formats and registers
themselves are in the interface specification, and the reasoning behind the figures is in the plan. Positions and
counts are those of the frozen layout.

Outline
-------

The block is 552.528 x 277.56 um (1.99:1) with its long side south, frozen with the RTL. Its origin is the south-west
corner. Signals use M1 to M7, and M8 and M9 carry the block's power grid only. Every wide
interface is on the south edge, and everything else is on the west edge. The north and east edges have no pins.

South edge
----------

The south edge holds, from west to east, the sample link, the setup record link and the AXI4 master, each in its own
span. Within a span the handshake and marker pins come first, then the vectors, each from bit 0 at the west to its top
bit at the east. The AXI4 master's pins run by channel (write address, write data, write response), and within a channel
by name. The pins are on M5, at least 0.096 um apart.

====== =================== =============================================================================== ====== ============
Order  Interface           Pins, west to east                                                              Count  x (um)
====== =================== =============================================================================== ====== ============
1      Sample link         ``smp_valid``, ``smp_ready``, ``smp_last``, ``smp_data[0]`` to                  259    119.024 to
                           ``smp_data[255]``                                                                      219.024
2      Setup record link   ``rec_valid``, ``rec_ready``, ``rec_last``, ``rec_data[0]`` to                  259    223.344 to
                           ``rec_data[255]``                                                                      329.184
3      AXI4 master         ``m_axi_awaddr[0..39]``, ``m_axi_awburst[0..1]``, ``m_axi_awlen[0..7]``,        206    333.504 to
                           ``m_axi_awready``, ``m_axi_awsize[0..2]``, ``m_axi_awvalid``,                          432.504
                           ``m_axi_wdata[0..127]``, ``m_axi_wlast``, ``m_axi_wready``,
                           ``m_axi_wstrb[0..15]``, ``m_axi_wvalid``, ``m_axi_bready``,
                           ``m_axi_bresp[0..1]``, ``m_axi_bvalid``
====== =================== =============================================================================== ====== ============

The tile buffer abuts the block, so its pins must line up with the sample link's. The setup unit and the fabric stop
reach theirs over the GPU's own routing.

West edge
---------

The west edge holds, from south to north, the AXI4-Lite slave, the clocks and resets, and the scan ports, all within the
block's south strip (y 0.5 to 22.18 um) and on M4 and M6.

====== =================== =============================================================================== ======
Order  Group               Pins, south to north                                                            Count
====== =================== =============================================================================== ======
1      AXI4-Lite slave     ``s_axil_*`` by name, each vector from bit 0, from                              106
                           ``s_axil_araddr[0]`` to ``s_axil_wvalid``
2      Clocks and resets   ``core_clk``, ``reg_clk``, ``core_rst_n``, ``reg_rst_n``                        4
3      Scan                ``scan_en``, ``scan_in[0]`` to ``scan_in[45]``, ``scan_out[0]`` to              93
                           ``scan_out[45]``
====== =================== =============================================================================== ======

Clocks
------

``core_clk`` runs at 1.35 GHz (740.7 ps) and ``reg_clk`` at 675 MHz (1,481.4 ps). ``reg_clk`` must be ``core_clk``
divided by two from the same source, rising with every second rising edge of ``core_clk``. The block times every path
between the two clocks as a synchronous path of one core period, so the two must arrive at its pins together. The
constraints put no skew between the two ports; the crossings' slack, which already allows the specification's clock
uncertainty (20 ps for setup, 8 ps for hold), is what the chip's clock plan may spend. If ``reg_clk``'s edge leads
``core_clk``'s at the pins, paths into ``reg_clk`` registers lose setup and paths out of them lose hold; if it lags,
the other two. The worst slack each way at the base top in run 045 (``make flat-timing``, across the levels, which
equals the top's own timing on the partitions' views, ``make level-timing``) is:

=========== ========================================= =========================================
Corner      ``core_clk`` to ``reg_clk``, setup / hold ``reg_clk`` to ``core_clk``, setup / hold
=========== ========================================= =========================================
Slow (SS)   +155.0 / +38.8 ps                         +101.8 / +66.6 ps
Fast (FF)   +382.3 / +22.5 ps                         +386.5 / +21.9 ps
=========== ========================================= =========================================

The lead that ``reg_clk`` may take is bounded by the hold of ``reg_clk`` to ``core_clk`` paths (a counter clear's
toggle into the core's clear detector at the fast corner), and the lag by the hold of ``core_clk`` to ``reg_clk`` paths (a list
counter into the AXI4-Lite read data). The fast corner binds both ways. The chip's clock plan must hold to the last
column of this table, which binds every version handed over:

============================================== ========== ============== ============ ==============
Figure (run 045)                               Base top   Top on the     Metal-only   Every version
                                                          ECO lanes      top
============================================== ========== ============== ============ ==============
``reg_clk`` may lead ``core_clk`` at the pins  21.9 ps    21.9 ps        22.0 ps      21.9 ps
``reg_clk`` may lag ``core_clk`` at the pins   22.5 ps    22.5 ps        22.5 ps      22.5 ps
Port reference, ``core_clk`` at SS             533 ps     533 ps         534 ps       533 to 534 ps
============================================== ========== ============== ============ ==============

So ``reg_clk``'s rising edge must reach its pin within that lead before and that lag after the ``core_clk`` edge that
it shares, at every corner. Flat timing moves ``reg_clk`` by each figure and reads a worst crossing slack of 0.0 ps.
The figures hold for these layouts only, and hold repair on a later layout changes them.

The port budgets count from the port reference, the mean clock arrival at the block's port registers, which is its
insertion delay from the clock pin. The GPU balances its own tree to ours, so that the registers at the far ends of
every link (the tile buffer, the setup unit, the fabric stop and the register master) are clocked at that same mean
arrival. The delays outside the block are then at most the budgets below.

================== ============ ==================
Interface          Clock        Outside the block
================== ============ ==================
Sample link        core_clk     260 ps each way
Setup record link  core_clk     370 ps each way
AXI4 master        core_clk     300 ps each way
AXI4-Lite slave    reg_clk      740 ps each way
================== ============ ==================

Each port's budget counts from one register of the top for each clock and corner, the one whose clock arrival lies
nearest the mean of the top's own registers. The partitions' registers stay out of that mean, since the top's timing
sees the partitions through their timing views, and flat timing across the levels picks its reference the same way
(it used to take every register of the flat netlist, and then fell on a lane register). On release 1.3's layouts that
moved the hold of ``m_axi_wdata[45]`` at the fast corner from +3.5 ps to +21.1 ps in flat timing; the top's sign-off
read +45.9 ps there. The two still differ by the timers: with the same reference register the sign-off timing takes
that register's early clock arrival for a port's hold, where flat timing takes the late one less the shared clock
path, about 17 ps apart, and the two pick neighbouring registers near the same mean, about 9 ps apart. The flat
figures are the ones to hold the GPU's side against. In run 045 flat timing reads the outputs' worst hold at the fast
corner as +20.7 ps (``m_axi_bready``) and the inputs' as +10.7 ps (``rec_data[242]``).

In the shift mode both clock pins carry the 100 MHz scan clock.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and synchronous to their own clocks. The core reset must last at least
16 ``core_clk`` cycles and the register reset at least 4 ``reg_clk`` cycles. They may be asserted alone or together, in
any order.

The links carry no tile number, so both ends of each must restart together. The tile buffer, the setup unit and the
fabric stop's AXI4 port must therefore be reset with ``core_rst_n``, in the same cycles as the block. After the core
reset the block keeps ``smp_ready`` and ``rec_ready`` low for at most 300 cycles while it clears its tables, and then
the first beat and the first record on each link start a new tile. A burst that was under way at the reset is abandoned
on both sides, so the fabric stop owes no response and expects no data afterwards.

A register reset ends any AXI4-Lite transfer in progress without a response, so the register master's port on the GPU
side must be reset with ``reg_rst_n``. During a core reset, and while the block clears its tables after it, the slave
accepts no transfer, and the register master must wait for it (about 300 core cycles at most).

Power
-----

The block has one supply, VDD, and one ground, VSS. Its top grid has straps on M7, M8 and M9, with VDD and VSS pairs on
M9 every 25 um. The feed points are on those M9 straps every 25 um in both directions, 242 for each net, and the
GPU's grid above must connect to every one of them.

Static IR drop inside the block is held to 3% of the supply (18.9 mV at 0.63 V), counted from the feed points. It is
shared between the levels, 2.0% in the top's grid and 1.0% in each partition, since the two drops add. Each lane draws
about 103 mA and the dedupe about 114 mA through their M6 supply pins from the top's M7 straps, and the top's own cells
about 25 mA. The top's grid has a second set of M8 straps, a quarter of the feed pitch from the first, and 242 feed
points for each net. Any drop in the
GPU's grid above the feed points is outside that share. The analysis counts 2.0 mW for each of the 24 larger SRAMs and
1.0 mW for each of the two smaller ones, 50.0 mW in all, on top of the logic's power from the sustained workload.

Scan
----

The block has full scan with 46 chains of at most 2,000 flops each. No chain mixes the two clock domains. In the shift
mode both clock pins carry the 100 MHz scan clock, and every scan port has a budget of 4 ns outside the block.
``scan_en`` switches in that mode, falling before the capture edge and rising after it, with the same 4 ns budget
from the scan clock's edge (interface specification, Scan), and its paths to every scan flop and clock gate are timed
at both corners at every level. The partitions' timing views carry arcs for ``scan_en`` and their chain ports, so a
top-level timing run of the shift mode times them through the views. ``scan_in[3]`` and ``scan_out[3]`` are timed
on ``reg_clk``.

================ ============================ ================
Chains           Registers                    Clock
================ ============================ ================
0 to 2           Top, core logic              ``core_clk``
3                Top, register file           ``reg_clk``
4 to 11          ``u_lane0``                  ``core_clk``
12 to 19         ``u_lane1``                  ``core_clk``
20 to 27         ``u_lane2``                  ``core_clk``
28 to 35         ``u_lane3``                  ``core_clk``
36 to 45         ``u_dedupe``                 ``core_clk``
================ ============================ ================

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Chain 3 shifts on the scan clock that ``reg_clk`` carries in
the shift mode, so both clock pins must receive it. The late change adds 16 flops to each lane, which the ECO swaps to
scan flops and stitches into the lane's own chains, so the numbering above holds for both versions. The spare cells'
flops sit on their level's chains like any other flop (three on chain 3, the rest on ``core_clk`` chains), and the
metal-only change keeps the two that it takes where they are, so the numbering holds for all three versions. Scan
patterns are generated again for each version.

Hand-off
--------

Three versions of the block are handed over. The base version is built from the released RTL and scripts, with
spare cells at every level (plan, section Spare cells). The ECO version takes the per-primitive mip clamp (plan,
section Per-primitive mip clamp) into every lane as an ECO on the lane's routed database, and leaves the top's layout
and the dedupe as they are. The metal-only version is the ECO version with ``CTRL.STOP_ON_ERROR`` (plan and
interface specification, sections Stop on error) made from the top's spares: its base layers are those of the other
two, and only the metals M1 to M5 and the vias V1 to V4 of the top differ. All three are rebuilt from a clean
checkout with ``make views``, which puts every item below under ``build/``. Generated views are built, never committed.

=============================== =========================================================================================
Item                            Where ``make views`` puts it
=============================== =========================================================================================
Frozen lane                     ``build/vtf_lane/6_final.odb`` (database), ``6_final.gds``, and ``views/``: ``vtf_lane.gds``,
                                ``vtf_lane.lef``, ``vtf_lane_ss.lib``, ``vtf_lane_tt.lib``, ``vtf_lane_ff.lib``, ``vtf_lane.v``,
                                ``vtf_lane.spef``, ``vtf_lane.func.sdc`` and ``vtf_lane.shift.sdc``
Dedupe                          ``build/vtf_dedupe/6_final.odb``, ``6_final.gds`` and ``views/``, named as for the lane
Frozen top                      ``build/chiffon_vtf/6_final.odb``, ``6_final.gds`` (merged with every partition's GDS)
                                and ``views/``, named as for the lane
ECO lane                        ``build/vtf_lane_eco/6_final.odb``, ``6_final.gds`` and ``views/``, under the cell name
                                ``vtf_lane`` that the top instantiates
Top on the ECO lanes            ``build/chiffon_vtf_eco/6_final.gds``, the frozen top's layout merged with the ECO lane's GDS
ECO patch                       ``eco/lane_rtl.patch`` (the lane's RTL), ``eco/model.patch`` and ``eco/benches.patch``,
                                applied by ``make eco-src`` to a copy in ``build/eco/src``
Metal-only top                  ``build/chiffon_vtf_metal_eco/6_final.odb``, ``6_final.gds`` (merged with the ECO lanes
                                and the dedupe), ``6_final.patch`` (every pin that the change rewired and its net),
                                ``reports/layers.txt`` (the layers that changed) and ``views/``, named as for the top
Metal-only patch                ``eco/stop_rtl.patch``, ``eco/stop_model.patch`` and ``eco/stop_benches.patch``, applied
                                by ``make metal-eco-src`` to a copy of the ECO version's sources in ``build/metal_eco/src``
=============================== =========================================================================================

``make vtf_lane``, ``make vtf_dedupe`` and ``make chiffon_vtf`` build the frozen levels to GDS. ``make vtf_lane_eco``
applies the patches, synthesizes the patched RTL, copies the changed cones into the frozen lane's routed database,
places and routes only the changed cells and nets, repairs and fills, and writes the ECO lane's GDS and views.
``make gds-chiffon_vtf_eco`` merges the frozen top with the ECO lane. ``make chiffon_vtf_metal_eco`` rewires the top's
spares on its routed database and routes the changed nets again, with no cell added, removed, moved or resized.
``make signoff`` runs the sign-off command on all six (the lane, the dedupe, the top, the ECO lane, the top on it and
the metal-only top) and the project's own checks.

Each level's spare cells stand in islands named ``spare_iNN_*``; ``reports/spares.txt`` in each level's build folder
lists the islands, their places and the cells by type, and the metal-only top's ``6_final.patch`` names the 29 that
the change took. The rest stay free for later fixes in metal, with their inputs tied low and their flops on the scan
chains.

Each partition's timing views are written in a session of their own for each corner, from an SDC without the
driving cells. The timing views give the partitions' clock insertion delay, which the top's tree balances against,
and so set the port reference (section Clocks).

Open items
----------

The README's Status section lists every item that is open at the figures' commit, with its best figure and its cause.
Among them is the sign-off command's own static IR check of the top, whose rows start with 'tool:' because it draws
each partition's current at one node (``make ir-top`` stands in).
