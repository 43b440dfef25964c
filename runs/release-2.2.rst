Release 2.2
===========

Release 2.2 is commit ``0cc1959``: the metal-only ECO 2 on both levels of
release 2.1 (``eco2.rst``). In a clean clone of that commit, with
``build/`` empty, these ran once, one after the other:

.. code-block:: text

   make -j 4 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4    98 minutes 21 seconds
   make handoff                                                30 seconds
   make handoff HANDOFF_RELEASE=1.1                            43 seconds
   make handoff HANDOFF_RELEASE=2.0                            41 seconds
   make handoff HANDOFF_RELEASE=2.1                            46 seconds
   make handoff HANDOFF_RELEASE=2.2                            43 seconds
   make handoff-compare HANDOFF_RELEASE=1.0, 1.1, 2.0, 2.1     19, 17, 25, 15 seconds

``make signoff`` rebuilt releases 1.0 to 2.1, made ECO 2 on copies of the
routed 2.1 levels and signed off all nine configurations again under the
release bars. The verdict lines are in ``runs/release/2.2/`` (written by
``make release-excerpts``):

.. code-block:: text

   SIGNOFF PASS band: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS aligner: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS aligner-eco1: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS band-150: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS aligner-150: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS band-150-spare: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS aligner-150-spare: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS band-150-eco2: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS aligner-150-eco2: 32 passed; not applicable: rebuilt, faults

On ``band-150-eco2`` and ``aligner-150-eco2`` the frozen group passed 6 of
6 (base layers, clock tree, ports, pins, pin order, outline: 0 changes) and
the goals read 0 cells added, removed, resized and moved, with 72 nets
rerouted against 75 and 37 against 50. Setup +0.384 and +0.385 ns, hold
+0.138 and +0.109 ns; mutants 100 % and 86.7 % (control 85 % both),
coverage 100 %/100 % and 99.7 %/99.5 %; power 14.69 and 91.18 mW; record
18 of 18 against ``runs/signoff.csv``; the top's levels item read
``band-150-eco2``.

The project's scripts on 2.2
----------------------------

All passed with no failed item: reset check; scan shift 2 of 2 and 16 of
16 chains; floorplan targets 14 of 14 and 28 of 28 (read on the placed 2.1
layouts); spare check 8 of 8 on both levels (24 and 12 spares used by the
fix, worst distance to a free spare 375.6 and 617.0 um;
``runs/release/2.2/spare_check_*.txt``); trunk report 22 of 22
(``trunk_report-150-eco2.txt``); gate enables 20 of 20, worst setup
+1.309 ns (band gate), hold +0.537 ns; SRAM hold 30 of 30, worst +0.079 ns
(tap table ``A_DIN[35]``); flat timing 12 of 12, setup +0.112 ns in func
at the slow corner (2.1: +0.152 ns), on the same path as the partition's
worst, ``u_gain.result_q[0]`` to ``u_edges.u_sum_lo_q.edge_sample[8]``,
timed here with the kit's slower Liberty; the partition's equivalence
EQUIVALENT. ``make eco2-checks`` passed: derivation cases, equivalence of
each edited netlist before the route and of the routed one, layers, paths,
wires, bounds, the stage's cases and the benches (the new tests fail on
the 2.1 RTL and pass on 2.2).

The hand-offs
-------------

``make handoff HANDOFF_RELEASE=2.2`` wrote 25 views
(``runs/release/2.2/MANIFEST``); both abstracts equal release 2.1's but for
their antenna lines, and the spare lists mark 24 partition spares and 108
in the top's list (12 of the top and 24 in each band) as used by ``eco2``.
``make handoff-compare`` found the views of 1.0 (22 of 23, the trunk
report not compared since no copy of 1.0's was kept), 1.1 (23 of 23), 2.0
(23 of 23) and 2.1 (25 of 25) as in their manifests, GDS and SPEF with the
dates in their headers masked and trunk reports but for run-time lines.

Not run here
------------

The kit's extra DRC rules and density rules were not run. CI ran
``.ci/run`` in a clean clone of ``0cc1959`` with an empty ``HOME``: 11
passed, 0 failed, in 18 minutes 44 seconds.
