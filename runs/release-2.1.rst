Release 2.1
===========

Release 2.1 is commit ``0cc5a2f``, the 150 MHz grade of the block with
spare cells in both levels. In a clean clone of that commit beside the main
checkout, with ``build/`` empty, these ran once, one after the other:

.. code-block:: text

   make -j 3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5    96 minutes 13 seconds
   make handoff                                                26 seconds
   make handoff HANDOFF_RELEASE=1.1                            29 seconds
   make handoff HANDOFF_RELEASE=2.0                            28 seconds
   make handoff HANDOFF_RELEASE=2.1                            37 seconds

``make -j 3 signoff`` rebuilt the partition and the top of release 1.0 from
synthesis to GDS, made the release 1.1 ECO on the rebuilt top, built the
levels of release 2.0 and of release 2.1 on the pins of the rebuilt 1.0
levels, ran ``signoff run --release`` on all seven configurations, each on
its own folder with 5 threads and at most three at a time, and then the
project's own scripts on the four top layouts and on both levels of 2.1.
So every older release was signed off again, not only rebuilt. The verdict
lines are in ``runs/release/2.1/`` (written by ``make release-excerpts``):

.. code-block:: text

   SIGNOFF PASS band: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS aligner: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS aligner-eco1: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS band-150: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS aligner-150: 32 passed; not applicable: rebuilt, faults
   PASS  frozen       4 of 4 items passed, 133 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS band-150-spare: 30 passed; not applicable: macros, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 239 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS aligner-150-spare: 32 passed; not applicable: rebuilt, faults

The record check compared the main figures of ``band-150-spare`` and
``aligner-150-spare`` with ``runs/signoff.csv``, recorded from working-tree
builds of the same files (``spare-placement-2.1.rst``). The routed DEFs of
both 2.1 levels and the top's netlist of this run are byte-equal to those
builds', so the trial ECO's edit list, traced on the netlist with SHA-256
``8d96c807...0ba4b8``, applies to the released top.

The project's scripts
---------------------

Every script of ``make signoff`` ended with no failed item. On release 2.1:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scan shift, partition and top
     - 2 of 2 and 16 of 16 chains shift (partition chains of 560 flops, the
       top's of 369 and one of 365)
   * - floorplan targets, partition and top
     - 14 of 14 and 28 of 28; every flop but the first synchronizer stages
       on a chain
   * - spare check, partition
     - 7 of 7: 4 clusters of 45 cells, 36 ties of at most 8 pins, 264
       tied inputs, 16 spare flops on their clocks and chains, worst
       distance 375.6 um against 400 (``runs/release/2.1/spare_check_band.txt``)
   * - spare check, top
     - 7 of 7: 13 clusters, 117 ties, 858 tied inputs, 52 spare flops,
       2,895 served registers, worst distance 617.0 um against 650
       (``runs/release/2.1/spare_check_aligner.txt``)
   * - equivalence of the partition
     - EQUIVALENT, with the 16 spare flops named as read by no compare
       point
   * - trunk report
     - 22 of 22 (``runs/release/2.1/trunk_report-150-spare.txt``); the
       recombiner region counts 120 pins, its 116 registers and the
       cluster's 4 spare flops, at 0.856 to 0.879 ns
   * - gate enables
     - 20 of 20; worst setup +1.333 ns (band gate, slow), worst hold
       +0.537 ns (correlator gate, fast)
   * - SRAM hold
     - 30 of 30; worst +0.079 ns (tap table ``A_DIN[35]``, fast)
   * - flat timing
     - 12 of 12; setup +0.152 ns (func, slow), hold +0.079 ns (func,
       fast), +0.108 ns (shift, fast) and +0.400 ns (shift, slow)

The equivalence run printed what the proof assumed:

.. code-block:: text

   equivalence: 16 spare flops read by no compare point: spare_edges_sdfrbpq_1_0 ... spare_taps_sdfrbpq_1_3
   equivalence: inputs held at constants: scan_en=0; the golden powers up in whatever state serves;
   control_rule: off (glitches on clocks and resets are not looked for); cells of the candidate that only load a net let off: 8

So the proof lets off glitches on clocks and resets, the power-up state,
and 8 cells that only load a net; the spare flops' own ties, clocks and
chains rest on the spare check and the scan shift check.

The flat hold in shift at the slow corner, +0.009 ns in release 2.0, reads
+0.400 ns, and the shared hold check passed on the route (no hold cell
ahead of an endpoint under 0.3 ns of setup), as ``spare-placement-2.1.rst``
expects.

The hand-offs
-------------

``make handoff HANDOFF_RELEASE=2.1`` wrote 25 views into
``build/handoff-2.1`` with their manifest, copied to
``runs/release/2.1/MANIFEST``: the 23 views of release 2.0's hand-off and
the spare lists ``band/band_spares.csv`` (180 spares) and
``aligner/aligner_spares.csv`` (585 in the top and 180 for each of
``u_band0`` to ``u_band3`` in the block's coordinates). Both abstracts
equal those of release 1.0 but for their antenna lines:

.. code-block:: text

   band/band.lef equal to runs/release/MANIFEST but for its antenna lines, compared with build/handoff/band/band.lef
   aligner/aligner.lef equal to runs/release/MANIFEST but for its antenna lines, compared with build/handoff/aligner/aligner.lef

The views of releases 1.0, 1.1 and 2.0 written in this run equal their
release manifests (``runs/release/MANIFEST`` with ``runs/release/DATELESS``,
``runs/release/1.1/MANIFEST`` and ``runs/release/2.0/MANIFEST``): 14 views of
each byte for byte and the 8 GDS and SPEF views once the dates in their
headers are masked. The trunk reports differ only in their run-time lines
(1.0's against the release 2.0 run's copy, 38 s against 28 s; 1.1's against
``runs/release/1.1/trunk_report-eco1.txt``, 30 s against 29 s; 2.0's against
``runs/release/2.0/trunk_report-150.txt``, 26 s against 28 s). The
comparison was made with a short script outside the repository that reads
both manifests' checksums.

Not run here
------------

The metal-only trial is not part of the release run; it is recorded on the
same top in ``trial-eco-2.1.rst``. The kit's extra DRC rules and density
rules were not run on either level, as in every earlier release. CI ran
``.ci/run`` in a clean clone of ``0cc5a2f`` with an empty ``HOME``, beside
this run: 11 passed, 0 failed, in 20 minutes 25 seconds.
