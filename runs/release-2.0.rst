Release 2.0
===========

Release 2.0 is commit ``ee8984b``, the 150 MHz grade of the block. In a
clean clone of that commit beside the main checkout, with ``build/`` empty,
these ran once, one after the other:

.. code-block:: text

   make -j 2 signoff SIGNOFF_FLAGS=--release             71 minutes 54 seconds
   make handoff                                          26 seconds
   make handoff HANDOFF_RELEASE=1.1                      30 seconds
   make handoff HANDOFF_RELEASE=2.0                      27 seconds

``make -j 2 signoff`` rebuilt the partition and the top of release 1.0 from
synthesis to GDS, made the release 1.1 ECO on the rebuilt top, built the
grade's partition and top on the pins of the rebuilt 1.0 levels, ran
``signoff run --release`` on ``band``, ``aligner``, ``aligner-eco1``,
``band-150`` and ``aligner-150``, each on its own folder with 8 threads and
at most two at a time, and then the project's own scripts on the three top
layouts. The verdict lines are in ``runs/release/2.0/`` (written by ``make
release-excerpts``):

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS band: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS aligner: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  frozen       7 of 7 items passed, 234 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS aligner-eco1: 32 passed; not applicable: rebuilt, faults
   PASS  frozen       4 of 4 items passed, 85 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS band-150: 30 passed; not applicable: macros, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 180 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS aligner-150: 32 passed; not applicable: rebuilt, faults

The record check compared each configuration's main figures with
``runs/signoff.csv``, where ``band-150`` and ``aligner-150`` were recorded
from working-tree builds of the same files (``grade150-top.rst``). The
grade's routed top of this run is byte-equal to that build's (``6_final.def``
compared with ``cmp``), as the flow repeats exactly at a fixed thread count.

The rebuilt releases
--------------------

The views of release 1.0 and 1.1 written by ``make handoff`` in this run
equal those of their release runs (``runs/release/MANIFEST`` and
``runs/release/1.1/MANIFEST``): 14 views of each byte for byte, the 8 GDS
and SPEF views once the dates in their headers are masked. The trunk
reports differ only in their run-time lines: 1.0's from the copy of the
release 1.1 run (28 s against 38 s), 1.1's from
``runs/release/1.1/trunk_report-eco1.txt`` (28 s against 29 s). The hand-off of 1.0
and 1.1 also confirmed its own ``--same`` comparisons (both netlists of
1.0, and all eleven partition views of 1.1 equal to 1.0's). So ``make``
still rebuilds releases 1.0 and 1.1 as they were released.

The grade
---------

``band-150`` and ``aligner-150`` figures, from the ``report.json`` of each
run, at the slow corner unless stated:

.. list-table::
   :header-rows: 1

   * - figure
     - band-150
     - aligner-150
     - limit or goal
   * - setup slack, func, slow / typ / fast
     - +0.506 / +0.854 / +1.056 ns
     - +0.407 ns (slow)
     - 0
   * - hold slack, func / shift, fast
     - +0.147 / +0.147 ns
     - +0.116 / +0.133 ns
     - 0
   * - hold slack, shift, slow
     - +0.444 ns
     - +0.089 ns
     - 0
   * - ports, pins, pin order, outline against release 1.0
     - 0 changes each
     - 0 changes each
     - unchanged
   * - die area
     - 338,948 um2
     - 5,175,625 um2
     - 342,000 and 5,220,000 um2
   * - placed cells (no fill or taps)
     - 14,602
     - 23,641, block 82,049
     - 83,500 planned
   * - cell area
     - 196,425 um2
     - 371,937 um2
     -
   * - power on the bench workload (typical corner)
     - 14.97 mW
     - 91.54 mW, each partition counted at 14.97 mW
     -
   * - static IR drop
     - 0.055 %
     - 0.220 %
     - 1.5 % per level
   * - bench at 6.667 ns
     - 8 runs
     - 13 runs; 1.000 samples per clock, update every 8,192 cycles, latency 12
     - 1, 8,192, 12
   * - mutants, all and control
     - 30 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 85 %, 70 %
   * - coverage, lines and branches
     - 100 %, 100 %
     - 99.7 % (784 of 786), 99.4 % (359 of 361)
     - 90 %
   * - DRC, LVS
     - clean
     - clean
     -

Release 1.0 at 133 MHz drew 12.7 mW in the partition and 78.6 mW in the
block, so the grade draws 18 % and 16 % more, against the 13 % of the
clock alone: the shorter period took more and larger repair cells. Sign-off's
notes of the grade, read from ``runs/release/2.0/``: the ``rtl`` equivalence
rests for 72 correlator product bits of the top and 332 FIR product bits of
the partition on 20,000 random cycles rather than a proof, as in the earlier
releases; the kit's extra DRC rules and density were not run (sign-off
leaves them out above 10,000 cells); IR drop is static with ideal supplies on
the top-metal pins. The seven mutant survivors of the top are those of
release 1.1 (``aligner-mutant-survivors.rst``).

Project scripts on the grade
----------------------------

``make signoff`` ran them on the grade's layouts and sign-off runs
(``signoff-own-150``), all passing:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - reset check on the release 1.1 RTL
     - PASS, X start and two random starts, 1,220 cycles
   * - scan shift, partition and top netlists
     - 2 and 16 chains passed, 1,104 and 7,312 scan flops chained
   * - floorplan targets
     - 14 of 14 (partition, 58.2 % starting utilization), 28 of 28 (top,
       52.6 %)
   * - trunk report
     - 22 of 22 (``runs/release/2.0/trunk_report-150.txt``)
   * - gate enables
     - 20 of 20; worst setup +1.052 ns (band gate, slow), worst hold
       +0.588 ns (correlator gate, fast)
   * - SRAM hold
     - 30 of 30; worst +0.080 ns (history ``A_DIN[33]``, fast), none under
       0.1 ns at slow
   * - flat timing
     - 12 of 12; setup +0.216 ns (func, slow), hold +0.080 ns (func, fast),
       +0.009 ns (shift, slow) and +0.096 ns (shift, fast)

The flat hold of +0.009 ns in shift at the slow corner is a scan input of
``u_adapt.u_correlator.product[0][7]``, behind the correlator gate; sign-off
of the top alone reads the same pin at +0.089 ns. The flat check reads the
kit's slower cell Liberty (``grade150-baseline.rst``).

Hand-off of release 2.0
-----------------------

``make handoff HANDOFF_RELEASE=2.0`` wrote 23 views into
``build/handoff-2.0`` with their manifest, copied to
``runs/release/2.0/MANIFEST``. Both abstracts equal those of release 1.0 in
every line but their antenna lines:

.. code-block:: text

   band/band.lef equal to runs/release/MANIFEST but for its antenna lines, compared with build/handoff/band/band.lef
   aligner/aligner.lef equal to runs/release/MANIFEST but for its antenna lines, compared with build/handoff/aligner/aligner.lef

Not run in this release: the strict antenna check of release 1.1, which
was removed because sign-off judges antennas itself.

Two attempts before
-------------------

The first release run, of ``1f14b46``, stopped in the
partition's floorplan: under ``make -j 2`` the stock flow's own make ran its
steps in parallel and found no rule for ``2_1_floorplan.sdc``. Every stock
flow call now runs serially (``-j 1``), which changes no result.

The second, of ``3892c8a``, signed off ``band``, ``band-150`` and
``aligner`` (SIGNOFF PASS each), but ``aligner-150`` failed LVS:

.. code-block:: text

   FAIL  lvs          11 of 12 items passed, 1477 s
           fail gds/macros: 1 macros differ from their own GDS files: band

The parent make had exported release 1.0's partition views and GDS to the
grade's sub-make, whose conditional assignments then kept them, so the
grade's top was placed on the 1.0 partition's timing views and merged with
the 1.0 partition's GDS. The top's partition views and GDS are now set in
the makefile and never taken from the environment (``ee8984b``), and the
run was stopped and made again from a new clone.
