Late change: per-primitive mip clamp
====================================

The lane's RTL is frozen, so the per-primitive mip clamp (plan, section Per-primitive mip clamp) is kept here as
patches against the checkout. ``make eco-src`` copies ``rtl/``, ``sim/``, ``tb/``, ``tests/``, ``model/`` and
``designs/`` to ``build/eco/src``, applies the patches there without fuzz, runs the patched model's self-test and
writes the test vectors again from the patched generator. The checkout's own files are left as they are.

The patches apply to the checkout's files without fuzz. ``benches.patch`` was last written against the top testbench
of release 1.4, with its cases ``row_hold`` and ``end_hold``. They were started on commit
``532fa34`` and carried onto the later commits by three-way merges of the work tree.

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
