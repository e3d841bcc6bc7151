Run 008: the project's own checks on the design as it stands
=============================================================

We added four checks beside sign-off, in ``flow/checks.mk``: the unit testbenches in Verilator (``make unit``),
a four-state simulation of the whole RTL in which no control output may be unknown after reset (``make
xcheck``), a shift simulation through every scan chain of each level's stitched netlist (``make scan-shift``)
and flat timing across the levels (``make flat-timing``). Each was first run on its bad input, and each failed
there as it should.

Results
-------

============================ ================================================= ===========================
Check                        Input                                             Result
============================ ================================================= ===========================
``unit-lane``                200 generated tiles, seed 1                       pass, 954 key beats, 13 cycles
``unit-dedupe``              directed cases and 200 random tiles               pass
``unit-top``                 every scenario of the bench                       pass
``xcheck``                   RTL, 1,012 cycles after reset, three tiles        pass, 0 unknown outputs
``scan-shift-vtf_lane``      ``build/vtf_lane/4_route.v``                      pass, 8 chains, longest 1,376
``scan-shift-vtf_dedupe``    ``build/vtf_dedupe/4_route.v``                    pass, 10 chains, longest 1,549
``scan-shift-chiffon_vtf``   ``build/chiffon_vtf/2_place.v``                   fail, the netlist is missing
``flat-timing``              ``build/chiffon_vtf``                             fail, no layout of the top
============================ ================================================= ===========================

The X check resets both domains at their minimum lengths (16 core cycles, 4 register cycles), waits out the
bank clear, then writes and reads registers, sends two tiles with a register reset in the second, and a core
reset alone in the middle of a tile. Every valid, ready and last output and ``scan_out`` is checked in every
core cycle after the first reset, and the AXI4 address fields and the AXI4-Lite responses while their valid
is high.

In the scan check every flop starts unknown, so a chain of L flops shows its first known bit after L edges,
and from then on its own pattern, inverted for odd L. At both partitions the chain lengths add up to every
flop of the netlist (11,007 and 15,485).

Bad inputs
----------

================================ ============================================================================
Target                           How the check fails
================================ ============================================================================
``unit-lane-bad``                The first key beat of the expected file has both keys changed in bit 0. The
                                 bench reports ``0 passed, 1 failed`` (and still exits 0, so the target reads
                                 its summary line).
``xcheck-bad``                   A copy of the RTL with ``address_held`` left out of the AXI4-Lite slave's
                                 reset. ``s_axil_awready`` is unknown from cycle 281 on, and the first
                                 register write never completes.
``scan-shift-bad``               ``tests/cases/checks/scan_broken.v``: chain 0 passes (4 flops), chain 1 is
                                 cut (1,104 bits differ), chain 2 mixes clocks (no bit comes out) and chain 3
                                 has 2,001 flops.
``flat-timing-bad``              The lane alone with its clock at 100 ps: setup -624.4 ps fails, and passes
                                 once a pending file lists ``flat_setup_func_slow``.
================================ ============================================================================

.. code-block:: text

   scan_shift: chain 1 on core_clk: length 1, 1104 bits differ from the pattern
   scan_shift: chain 2 on core_clk: length 0, no bit came out
   scan_shift: chain 3 on core_clk: length 2001, longer than 2000 flops
   flat_timing: flat_setup_func_slow worst -624.4 ps, total -4490910.4 ps, negative
   flat_timing: FAIL: negative slack in func at slow that signoff/pending does not list

Trials on the top
-----------------

The top has not yet been placed under ``build/chiffon_vtf``, so both top checks fail there. We tried them on
the top's trial layout (``build/top_trial_cts``), which was built on a stand-in dedupe with 6 scan chains
where the current dedupe has 10.

By hand, with an empty dedupe of the old width, the scan check shifted the top's three ``core_clk`` chains
(1,877 flops each) and the 32 lane chains on ``core_clk``, and the ``reg_clk`` chain (218 flops) alone on
``reg_clk``, with every other chain idle on the other clock.

Flat timing read every level and its parasitics (the partitions routed and extracted, the top from its
clock-tree stage with estimated wires), but the link gave four of the dedupe's chain inputs no driver. The
check now fails on any partition input left open at the top, so it stops there:

.. code-block:: text

   flat_timing: FAIL: u_dedupe/scan_in[6] is not connected at the top

The figures that it gave before that test existed (setup -135.1 ps and hold -128.7 ps in the functional mode)
come from mismatched levels and are not recorded as results.

Not run
-------

The scan and flat timing checks of the top wait for a top layout built on the current partitions. The RTL's
own assertions are left out of the X check, because ``read_write_apart`` and ``no_overflow`` fire in the
first cycles, while the registered reset that disables them is still unknown. The benches run those
assertions with a known reset.
