Release 1.4: CTRL.STOP_ON_ERROR as a metal-only change
=======================================================

This run takes ``CTRL.STOP_ON_ERROR`` (interface specification, section Stop on error) into the routed top of
release 1.4 as a metal-only change, from the spares of run 041, and makes it the level ``chiffon_vtf_metal_eco``:
the top on the ECO lanes with the change. The stage is ``make chiffon_vtf_metal_eco`` (``flow/chiffon_vtf_metal_eco``).
Each trial reran the stage on the working build's routed top, 20 s to a minute each, and read the router's timing
of the new paths and a check of the whole layout after the route. Sign-off's figures of the level come from the
record of release 1.4 (run 043).

Trials
------

================================================ ================================ ===================================
Trial                                            Result                           Cause and next step
================================================ ================================ ===================================
Gates take the nearest spare in the change's     -176.9 ps on the clear path,     A NAND2 drove 150 um of wire, and
order, detailed routing capped at M5             -143.4 ps at s_axil_rdata[1]     an OR far from the read data
                                                                                  register lengthened its own path;
                                                                                  capped at M5 the router routed
                                                                                  3,881 nets with upper wire anew
Gates next to the cut pins placed first, each    -6.1 ps, then +16.2 ps with a    The event register stood about
near what it reads and feeds; router's top at M7 buffer halfway on the clear path 220 um from ring_enable in that
                                                                                  layout; new nets used M6 and M7
Every net but the changed ones held fixed, the   0 violations in the route, but   Pin vias of a used spare's output
route capped at M5                               3 end-of-line faults (M2) in a   and its tied neighbour's input on
                                                 check of the whole layout        one M2 track 54 nm apart
Two sites between island cells (run 041); only   no violation; -25.7 ps on the    Two inverters at one island drove
nets with wire above M5 held fixed               clear path                       157 um
Two spare buffers at a third and two thirds of   no violation; the new paths      Released
the way; the spare flops named as their          +211.8 ps setup, +26.0 ps hold
registers for the equivalence job
================================================ ================================ ===================================

The router's count after its own call left the end-of-line faults out, and ``detailed_route -check_only`` on the
whole layout found them; the stage now runs that check after every route and stops if faults remain after two more
routes. Held fixed too, the nets beside an island's pins left faults that no route of the changed nets could clear,
so only nets that reach above M5 are held. The others keep their wires and may be moved to make way.

The change
----------

========================== =========================================== ==========================================
Gate                       Spare                                       Function
========================== =========================================== ==========================================
``stop_on_error``          ``spare_i13_flop_reg_clk`` (SDFHx1)         the new register on ``reg_clk``
``error_held``             ``spare_i14_flop_core_clk`` (SDFHx1)        the error event a core cycle later
write decode, select,      13 cells of islands i02, i13, i14           ``CTRL`` at index 1 with the write enable
reset (13 gates)                                                       and strobe 0, the AO22 select, the reset
clear (6 gates)            islands i02, i04, i14 (two BUFx2)           ``stop`` and (event or ``error_held``)
read-back (8 gates)        islands i00, i13                            read held and ripe, mapped, index 1
========================== =========================================== ==========================================

29 spares of five islands (i00, i02, i04, i13, i14), listed with every pin and net in ``6_final.patch``. Two pins
change their nets: ``u_registers.ring_enable/D`` and ``u_axil_slave.s_axil_rdata[1]/D``. No cell is added, removed,
moved or resized.

54 nets are routed again: the new gates' and flops' output nets, the two cut nets, the register outputs that gain a
pin and the five islands' tie nets. ``reports/layers.txt`` gives the layers whose wires or vias changed against the top's routed DEF::

    layers: M6 changed on 1 nets: N:_05913_
    layers: V5 changed on 1 nets: N:_05913_
    layers: 11 layers changed: M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5

Net ``_05913_`` is the register reset's (``u_reset.reg_reset``), which the stop register's reset reads. It had wire on
M6, and the router routes a net with wire above its top layer anew as a whole, so its old M6 trunk went below. The
masks that change are M1 to M6 and V1 to V5, eleven; sign-off's frozen check of the level holds V6 to V9 and M7 to M9
(with the base layers, ports, pins, pin order and outline) to the routed top.

New paths
---------

The router's extraction of the changed layout, worst path into each new end (ps):

================================== ========================= ========== ========= ========== =========
End                                From                      Setup SS   Hold SS   Setup FF   Hold FF
================================== ========================= ========== ========= ========== =========
``error_held`` (spare flop)        event register            +530.0     +75.7     +625.1     +26.0
``s_axil_rdata[1]``                a core_clk counter        +211.8     +117.4    +444.4     +55.7
``ring_enable``                    event register            +282.5     +194.0    +483.2     +88.8
``stop_on_error`` (spare flop)     the register slave        +921.2     +97.9     +1,188.5   +43.9
================================== ========================= ========== ========= ========== =========

The level's worst paths are the top's own: +19.2 ps setup at SS and +12.0 ps hold at FF on the router's extraction,
as on the routed top before the change.

Equivalence
-----------

From the layout's names the project's equivalence job found no relation between the two spare flops and the new
registers (undecided, exit 2, 300 s; the same with the resets named). The stage now writes ``6_final.registers`` (each
spare flop and the RTL register that it took), and ``scripts/metal_eco/rename.py`` gives the job a copy of the
netlist with those names: ``Verdict: EQUIVALENT (exit 0)``. With the clear's NAND tied to the stop bit on both inputs
(``make equivalence-chiffon_vtf_metal_eco-bad``) the job ends ``NOT-EQUIVALENT (exit 1)``.

Not done here: sign-off of the level, which the record run makes.
