Release 1.4: spare cells at every level
=======================================

Release 1.3 had no spare cells. This run puts islands of spares into the lane, the dedupe and the top by a scripted
floorplan stage (``flow/common/spares.tcl``, plan section Spare cells), rebuilds every level through its committed
flow from the unchanged RTL, takes the late change again on the new lane database with its patch unchanged, and
brings each level back within 5 ps of setup (slow corner) and 2 ps of hold (fast corner) of release 1.3.

Each trial rebuilt the levels in the working build (one to five minutes a level) and read sign-off's slack group
alone on each (``signoff run ... --only slack``, an output folder of its own). The router's own figures come from
each level's final stage.

Islands
-------

=========== ======== ============ ============================ ================== ====================================
Level       Islands  Spare cells  Grid                         Worst distance     Spare flops
=========== ======== ============ ============================ ================== ====================================
Lane        39       663          25 x 25 um (9 x 5 cells)     24.3 um (25 limit) 39 on ``core_clk``
Dedupe      39       663          25 x 30 um (5 x 9 cells)     24.2 um (25 limit) 39 on ``core_clk``
Top         16       275          80 x 80 um (7 x 4 cells),    49.2 um (60 limit) 16 on ``core_clk``, 3 on ``reg_clk``
                                  3 beside u_axil_slave,                          (beside the register modules only)
                                  u_registers, u_core_control
=========== ======== ============ ============================ ================== ====================================

An island holds 2 NAND2x1, 2 NOR2x1, AND2x2, OR2x2, 2 INVx1, BUFx2, AO21x1, AOI21x1, OAI21x1, AO22x1, XOR2x1, an
SDFHx1, TIELOx1 and TIEHIx1 (the kit's xp sizes are on the flow's dont-use list), in two rows with two sites between
cells. The stage stopped the floorplan as it should when a trial copy of the dedupe's settings set the distance limit
to 20 um (worst 24.33 um).

Trials
------

======================================= ============= ============= ============= ============= ========================
Trial                                   Lane          ECO lane      Dedupe        Top           Outcome
======================================= ============= ============= ============= ============= ========================
Release 1.3 (run 040)                   +46.9 / +6.6  +46.9 / +5.5  +51.6 / +10.7 +31.4 / +9.9
Islands abutted                         +44.1 / +5.3  +44.1 / +5.0  +44.9 / -5.7                Dedupe hold: lane-queue
                                                                                                 port registers lost
                                                                                                 23 ps from the route
                                                                                                 stage's repair to the
                                                                                                 routed wires
Dedupe pads ends after routing (12 ps),                             +79.2 / +11.8 +6.9 / +8.4   Top: an input hold cell
setup margin 50                                                                                  on m_axi_wready's trunk
                                                                                                 took 45 ps of setup
Top's hold repair keeps 25 ps of setup; +44.1 / +5.3  +44.1 / +5.0  +79.2 / +11.8 +38.1 / +8.2  Met, but the metal-only
late change's slew repair keeps 5%                                                               change met end-of-line
                                                                                                 faults in abutted
                                                                                                 islands (run 042)
Two sites between island cells          +53.6 / +0.8  +53.6 / +1.0  +79.9 / +11.8 -3.2 / +6.1   Lane: input ports; top:
                                                                                                 m_axi_wready again
                                                                                                 (load buffers and the
                                                                                                 write master clocked
                                                                                                 68 ps before the port
                                                                                                 reference)
Top's repair may take SLVT; lane pads   +53.6 / +0.1  +53.6 / +1.0                +26.9 / +4.7  Lane: input ports still;
ends after routing (10 ps)                                                                       top: paths into the
                                                                                                 partitions' pins
Lane inputs 8 ps more after routing;    +53.6 / +8.1  +53.5 / +4.9  +79.9 / +11.8 +39.8 / +9.5  Released
top pads paths into the partitions
(6 ps more) and gated ends (6 ps more)
======================================= ============= ============= ============= ============= ========================

Figures are setup at SS / hold at FF in ps. Empty cells were not run in that trial.

The causes, in the order found:

- The dedupe's worst hold was a port path (``key_data[97]`` into ``g_lane[1].u_queue.in_data[9]``) whose capture
  clock arrives 24 ps after the mean that the port budgets count from. The route stage's repair saw +15 ps on
  estimated wires and the routed layout read -7.8 ps. A partition may now repair hold once more after detailed routing,
  on extracted wires, with only the nets into the ends that miss ``ROUTED_HOLD_MARGIN`` open to change (13 ends in the
  dedupe). The dedupe's bank-to-append paths, which had +51.6 ps in release 1.3 without a margin asking for it, are
  now repaired to ``SETUP_MARGIN`` 50.
- At the top, the ECO stage's pass for input hold put a hold cell on the trunk of ``m_axi_wready`` ahead of its
  setup path into the write master's queue count. Hold repair now keeps ``ECO_HOLD_SETUP_MARGIN`` (25 ps) of setup.
- The ECO lane's slew repair left one patch buffer 0.9 ps over the 320 ps limit after routing; it keeps 5% in hand.
- The metal-only change (run 042) could not clear an end-of-line fault between a used spare's output and its tied
  neighbour's first input, whose pin vias shared an M2 track 54 nm apart. Island cells now stand two sites apart,
  which moved every layout once more.
- The lane's input ports then read +0.1 ps: sign-off's port reference register reads them up to 10 ps later than the
  router's does. Inputs get 8 ps more in the routed repair (217 ends).
- The top's ``m_axi_wready`` path read -3.2 ps through three load buffers from the pin, into a write master clocked
  68 ps before the port reference. The top's repair may now use SLVT, as the partitions' does (synthesis stays
  LVT), which left 1.4% of the top's cells SLVT. The top's hold into the partitions' pins (+4.7 ps) and behind its
  clock gates (+7.1 ps) then got passes with 6 ps more each.

After
-----

================== ============ ============ ============ ============ ==============================================
Level              Setup (SS)   Hold (FF)    Utilization  SLVT share   Scan chains
================== ============ ============ ============ ============ ==============================================
Lane               +53.6 ps     +8.1 ps      60.0%        14.5%        8 x 1,379 to 1,381 (release: 1,375 to 1,376)
ECO lane           +53.5 ps     +4.9 ps                                the lane's, with the patch's 16 flops
Dedupe             +79.9 ps     +11.8 ps     59.9%        1.9%         10 x 1,567 to 1,569 (1,564 to 1,565)
Top                +39.8 ps     +9.5 ps      25.5% rows   1.4%         3 x 1,924 core, 1 x 221 reg (1,919, 218)
================== ============ ============ ============ ============ ==============================================

Utilization and SLVT share come from the floorplan check on the placed layouts, the chains from ``make scan-shift``
(every chain flushes, 65,929 flops with the ECO lanes). The late change: 135 of 74,268 instances changed (0.18%,
limit 3%). ``make equivalence-vtf_lane``, ``-vtf_dedupe`` and ``-chiffon_vtf`` proved each level's netlist equal to
its RTL with the spares in it, and sign-off's equivalence checks of the lane accepted the spare flops (compared with
``scan_en`` at 0). Flat timing and the per-level timing passed with the abutted islands (run 041's third trial) and
were run again by the record of release 1.4.

Not run here: sign-off's other groups, which the record run of release 1.4 makes on these layouts.
