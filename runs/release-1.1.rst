Release 1.1
===========

Release 1.1 is commit ``5b9e489``. It adds ``HOLD`` to ``CTRL`` by the ECO
of ``eco1.rst`` on the routed top of release 1.0. In a clean clone of that
commit, with ``build/`` empty, these ran once, one after the other, with 8
sign-off threads:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release                  83 minutes 36 seconds
   make handoff                                          31 seconds
   make handoff HANDOFF_RELEASE=1.1                      34 seconds

``make signoff`` rebuilt the partition and the top of release 1.0 from
synthesis to GDS, made the ECO on the rebuilt top (``make eco1-finish``),
and ran ``signoff run --release`` on ``band``, ``aligner`` and
``aligner-eco1``, each on its own folder, and then the project's own scripts
on both top layouts. The verdict lines are in ``runs/release/1.1/`` (the
1.0 release's stay in ``runs/release/``):

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS band: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS aligner: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  frozen       7 of 7 items passed, 259 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS aligner-eco1: 32 passed; not applicable: rebuilt, faults

The record check compared each configuration's main figures with
``runs/signoff.csv`` and found them within 2 %.

The rebuilt release 1.0
-----------------------

The release 1.0 views written by ``make handoff`` in this run equal those
of the 1.0 release run (``runs/release/MANIFEST``) by checksum: netlists,
LEF, Liberty at three corners and constraints byte for byte, and the GDS
and SPEF files once the dates in their headers are masked (``python3
flow/handoff.py dateless``, compared with ``runs/release/DATELESS``). The
trunk report differs only in its run-time line (36 s against 38 s). So the
top that the ECO started from is the released layout.

ECO and its sign-off
--------------------

``aligner-eco1`` figures, from ``build/signoff/aligner-eco1/report.json``
of this run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``aligner`` in this run)
     - release 1.1 (``aligner-eco1``)
     - goal or limit
   * - setup slack, func, slow / typ / fast
     - +0.661 / +2.401 / +2.409 ns
     - +0.661 / +2.402 / +2.409 ns
     - 0
   * - hold slack, func, slow / typ / fast
     - +0.282 / +0.158 / +0.075 ns
     - +0.282 / +0.158 / +0.075 ns
     - 0
   * - hold slack, shift, slow / typ / fast
     - +0.440 / +0.262 / +0.142 ns
     - +0.440 / +0.262 / +0.142 ns
     - 0
   * - cells added, removed, resized, moved
     -
     - 45, 22, 0, 0
     - added 690, removed 470, moved 0
   * - nets rerouted
     -
     - 164
     - 1,320
   * - frozen: ports, pins, pin order, outline, placement, clock tree
     -
     - 0 changes each, besides the 22 placement and 4 clock-tree
       exceptions listed in ``signoff/aligner-eco1.toml``; no listed name
       without a change
     - unchanged
   * - cell area
     - 366,565 um2
     - 366,944 um2
     -
   * - power on the bench workload
     - 78.61 mW
     - 78.65 mW
     -
   * - mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 85 %, 70 %
   * - coverage, lines and branches
     - 99.7 %, 99.4 %
     - 99.7 % (784 of 786), 99.4 % (359 of 361)
     - 90 %
   * - DRC, LVS
     - clean
     - clean
     -

The ``aligner-eco1`` mutants are the seven survivors of release 1.0
(``aligner-mutant-survivors.rst``). Sign-off's notes of this run, read from
``runs/release/1.1/``: the ``rtl`` equivalence of each top rests for 72
correlator product bits (of 12,184 compare points on the ECO top) on 20,000
random cycles rather than a proof, as in release 1.0; the kit's extra DRC
rules and density were not run (sign-off leaves them out above 10,000
cells), and IR drop is static with ideal supplies on the top-metal pins.

Project scripts
---------------

On the release 1.0 top, as in ``release-1.0.rst``, and on the release 1.1
top:

.. code-block:: text

   tools/reset_check.sh                  reset check: PASS, rc_valid first high at cycle 28 (both RTLs)
   tools/scan_shift.sh band              2 passed, 0 failed
   tools/scan_shift.sh aligner           16 passed, 0 failed (1.0), 16 passed, 0 failed (1.1)
   run_floorplan_check.sh band           14 passed, 0 failed
   run_floorplan_check.sh aligner        28 passed, 0 failed (1.0), 28 passed, 0 failed (1.1)
   run_trunk_report.sh aligner           22 passed, 0 failed (1.0), 22 passed, 0 failed (1.1)
   run_gate_enables.sh aligner           20 passed, 0 failed (1.0), 20 passed, 0 failed (1.1)
   run_sram_hold.sh                      30 passed, 0 failed (1.0), 30 passed, 0 failed (1.1)
   run_flat_timing.sh                    12 passed, 0 failed (1.0), 12 passed, 0 failed (1.1)
   make eco1-bench-1.0                   12 passed, 0 failed (the 1.0 bench on the 1.1 RTL)

Flat timing of the 1.1 top across the hierarchy reads +0.330 ns setup at
slow and +0.035 ns hold at fast in func, and +0.359 and +0.076 ns of hold in
shift, as in release 1.0. The trunk report of the ECO layout is in
``runs/release/1.1/trunk_report-eco1.txt`` and in the 1.1 hand-off.

Strict antenna check
--------------------

The strict antenna check (``flow/checks/strict_antenna.py``) was added after
the release commit, so it was not part of this run's ``make signoff``. It
was run by hand on this run's merged GDS files with 4 threads each and found
0 markers on band (5 minutes), 0 on the release 1.0 top (23 minutes) and 0
on the release 1.1 top (22 minutes). Then ``make antenna-strict`` of commit
``3a95595``, in the same clone and on the same layouts, ran the three in 52
minutes 33 seconds with the same result.

The check has since been removed with its make targets, its CI step and its
test cases. It wrote an edited copy of the kit's antenna deck and ran it on
layouts that sign-off already judges for antennas, and the project does not
write its own version of a check that sign-off makes. Sign-off's antenna
check passed on ``band``, ``aligner`` and ``aligner-eco1`` in this run.

Hand-off
--------

``make handoff`` wrote the 23 views of release 1.0 and checked the netlists
of both levels against ``runs/release/MANIFEST``. ``make handoff
HANDOFF_RELEASE=1.1`` wrote the 23 views of release 1.1 into
``build/handoff-1.1``, with the top's views from the ECO layout, and found
every partition view equal to release 1.0's: LEF, Liberty, netlist and
constraints by checksum, GDS and SPEF but for the dates in their headers.
The top's abstract is also byte-equal to 1.0's, since pins and outline did
not change. The manifest, under the line ``commit
5b9e48909d8e0ae60caeebb12348ad18eb27e2f9, tree clean``, is copied to
``runs/release/1.1/MANIFEST``; the views themselves are not committed.
