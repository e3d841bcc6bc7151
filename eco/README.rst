Late change: per-primitive mip clamp
====================================

The lane's RTL is frozen, so the per-primitive mip clamp (plan, section Per-primitive mip clamp) is kept here as
patches against the checkout. ``make eco-src`` copies ``rtl/``, ``sim/``, ``tb/``, ``tests/``, ``model/`` and
``designs/`` to ``build/eco/src``, applies the patches there without fuzz, runs the patched model's self-test and
writes the test vectors again from the patched generator. The checkout's own files are left as they are.

The patches apply to the checkout's files without fuzz. ``benches.patch`` and ``model.patch`` were last written
against the generator with the full list scenario's reach tile and the model with its retry lag. They were started on
commit ``532fa34`` and carried onto the later commits by three-way merges of the work tree.

=========================== =====================================================================================
Patch                       Contents
=========================== =====================================================================================
``lane_rtl.patch``          The setup store's ``read_spare`` register, and the merge of the record's clamp into
                            ``min_l2`` and ``last_level_l2`` in the pipe
``model.patch``             Step 6 with the record's clamp, ``clamp_byte``, and self-test cases from the
                            interface specification's examples
``benches.patch``           Random clamps in the workload, the directed clamp scenarios, the lane bench's
                            overlapped tiles and its ``LOD.MIN`` change between back-to-back tiles, the top
                            bench's ``mip_clamp`` test with tile 1 after a core reset and a preset, and the
                            vectors' folder in the generated include
=========================== =====================================================================================

The patches are generated, and are not edited by hand. ``eco/make_patches.sh WORK`` writes them as ``diff -u`` of each
checkout file against its changed copy in the work tree ``WORK``, which must first be merged onto the checkout's
current files (``git merge-file``, with the checkout version of the last merge as the base).

========================== ==========================================================================================
Target                     Runs
========================== ==========================================================================================
``eco-src``                The patched copy in ``build/eco/src``
``eco-lint``               Lint of the lane and the top on the copy
``eco-synth``              Synthesis of the patched lane with the frozen lane's settings, in ``build/eco/synth``
``bench-lane-eco``         The lane bench on the copy (``+test=lane``), with ``FIGURE lane_latency_cycles``
``bench-top-eco``          The top bench's ``+test=workload`` and ``+test=mip_clamp`` on the copy
``unit-lane-eco``          The lane's unit bench on the copy, random records and spare bytes against the model
``eco-mutants``            The lane bench on each mutant in ``eco/clamp_mutants.tsv``: the new logic, and the
                           ``LOD`` copy that it meets at L2
``bench-eco-bad``          The patched benches on the frozen RTL, where every run must fail
========================== ==========================================================================================

The sign-off of the changed lane and of the top on it reads ``designs/vtf_lane_eco.json`` and
``designs/chiffon_vtf_eco.json``, copies of the frozen levels' files whose RTL, benches, model and vectors are those of
``build/eco/src``. The benches run from the project's root and find their vectors through ``CASES_DIR`` in the
generated ``vtf_cases.svh``, which names the folder that the generator wrote.

Metal change: CTRL.STOP_ON_ERROR
================================

Release 1.4 adds ``CTRL.STOP_ON_ERROR`` (bit 1) to the top after the late change, as a metal-only change made with
spare cells. While the bit is set, every write response with an error clears ``CTRL.ENABLE`` in the register cycle in
which ``AXI_ERRORS`` counts it, so lists that the master takes afterwards are discarded until software sets ``ENABLE``
again. The RTL side is one register on each clock and a few gates. ``stop_on_error`` sits in ``u_registers`` next to
``ENABLE``. ``error_held`` is a core clock register without reset that stretches the write master's error event to two
core cycles, so that exactly one register clock edge sees it. The clear is applied after any ``CTRL`` write in the same
cycle and is decided by the bit as it stood before that write.

``make metal-eco-src`` runs ``make eco-src`` and then copies ``build/eco/src`` to ``build/metal_eco/src``, applies the
patches below there without fuzz, runs the patched model's self-test and writes the vectors again into the copy.

======================== ====================================================================================
Patch                    Contents
======================== ====================================================================================
``stop_rtl.patch``       ``stop_on_error`` with its write, reset, read-back and clear of ``ring_enable`` in
                         ``vtf_top_registers.sv``, and ``error_held`` with the ``error_event`` wiring in
                         ``chiffon_vtf.sv``
``stop_model.patch``     ``Control`` in the Python model, the register cycle of ``CTRL`` with the clear, and
                         self-test cases for the clear's priority and for a second error
``stop_benches.patch``   The top bench's STOP cases, and a follower of ``CTRL`` that checks every ``CTRL``
                         read in them against the register clock edge at which a write or a clear must land
======================== ====================================================================================

These patches apply to the copy in ``build/eco/src``, not to the checkout. ``eco/make_stop_patches.sh WORK`` writes
them as ``diff -u`` of each file of that copy against its changed version in the work tree ``WORK`` (by default
``build/stop_work``), so ``make eco-src`` must have run on the current checkout first. They were written against the
copy made from commit ``8ebc1b0``; ``stop_benches.patch`` was last written against the copy with the top bench's
``ring_publish`` and ``reset_start`` cases, and ``stop_model.patch`` against the copy with the model's retry lag.

The bench's new cases are selected with ``+test=``:

====================== ======================================================================================
Case                   Checks
====================== ======================================================================================
``stop_readback``      Read-back of both bits, the byte 0 strobe, error responses with the bit at 0 (lists
                       published and ``ENABLE`` kept), and the bit at 1 with ``ENABLE`` at 0
``stop_lists``         Lists in flight at the first error are published, later lists are discarded and
                       counted, further errors are only counted, ``ENABLE`` set again writes lists, a full list
                       refused at its first burst is still written to its end, and a later error stops again
``stop_timing``        A ``CTRL`` write or read launched at each of 12 core cycles around an error's count, for
                       five pairs of old and written values, and a clearing write of ``AXI_ERRORS`` likewise
``stop_during_list``   ``STOP_ON_ERROR`` cleared and set while a list's responses are owed, and set between the
                       responses of one list
``stop_resets``        Register reset clears the bit, errors counted during a register reset, core reset keeps
                       both bits, responses owed at a core reset, and an error just before a core reset
``stop_on_error``      The five cases above in one run
``control_stop``       ``+test=control``, ``ring_publish`` and ``reset_start``, followed by ``stop_on_error``
====================== ======================================================================================

``stop_timing`` fails unless every pair of values met an error in the write's own register cycle, and unless some
read returned the register as it stood at the clear's edge and at the edge before it. An error counted with
``AXI_ERRORS`` at its maximum is not tried, because no short run brings the counter near its top.

========================== ==================================================================================
Target                     Runs
========================== ==================================================================================
``metal-eco-src``          The patched copy in ``build/metal_eco/src``
``bench-top-stop``         Every STOP case and ``+test=workload`` on the copy
``bench-stop-bad``         The STOP cases on the late change's RTL, which has no ``STOP_ON_ERROR``, where each
                           run must end in ``BENCH FAIL``
``stop-mutants``           The five STOP cases on each mutant in ``eco/stop_mutants.tsv``, which one of them
                           must catch
========================== ==================================================================================

The sign-off of this level reads ``designs/chiffon_vtf_metal_eco.json``, a copy of ``designs/chiffon_vtf_eco.json``
on ``build/metal_eco/src``. Sign-off takes at most twelve bench runs, so ``+test=control_stop`` stands in that file
where the late change's level has ``+test=control_ring`` (``+test=control`` followed by ``ring_publish`` and
``reset_start``, which the base top runs as ``+test=control`` and ``+test=ring_races``).
