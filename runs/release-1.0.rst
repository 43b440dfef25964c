Release 1.0
===========

Release 1.0 is commit ``9d56bc7``. In a clean clone of that commit, with
``build/`` empty, these ran once, one after the other, with 8 sign-off
threads:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release    43 minutes 6 seconds
   make handoff                            19 seconds

``make signoff`` rebuilt the partition and the top from synthesis to GDS,
ran ``signoff run --release`` on the partition and then on the top, and then
ran the project's own scripts on the sign-off runs' layouts and parasitics.
The release bars leave nothing open, so these two runs are the whole
sign-off and the release runs at once. The verdict lines are in
``runs/release/band_signoff.txt`` and ``runs/release/aligner_signoff.txt``.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS band: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS aligner: 31 passed; not applicable: frozen, rebuilt, faults

The record check compared each level's main figures with ``runs/signoff.csv``
(written by the runs of ``band-signoff-3.rst`` and ``aligner-signoff-4.rst``)
and found them within 2 %; the slack, area and power figures are equal to
those runs'.

Project scripts
---------------

.. code-block:: text

   tools/reset_check.sh                  reset check: PASS, rc_valid first high at cycle 28
   tools/scan_shift.sh band              2 passed, 0 failed
   tools/scan_shift.sh aligner           16 passed, 0 failed
   run_floorplan_check.sh band           14 passed, 0 failed
   run_floorplan_check.sh aligner        28 passed, 0 failed
   run_trunk_report.sh aligner           22 passed, 0 failed
   run_gate_enables.sh aligner           20 passed, 0 failed
   run_sram_hold.sh                      30 passed, 0 failed
   run_flat_timing.sh                    12 passed, 0 failed

The trunk report is in ``runs/aligner/trunk_report.txt`` and in the
hand-off. Flat timing across the hierarchy reads +0.330 ns setup at slow
and +0.035 ns hold at fast in func, and +0.359 and +0.076 ns of hold in
shift.

Hand-off
--------

``make handoff`` wrote 23 views, each listed in ``MANIFEST`` with its
sign-off run, source and SHA-256 checksum, under the line ``commit
9d56bc764de13379de3f4a1ca10518a01163bbbf, tree clean``. The manifest is
copied to ``runs/release/MANIFEST``; the views themselves (GDS, netlists,
SPEF) are not committed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - band
     - aligner
   * - setup slack, slow
     - +0.738 ns
     - +0.661 ns
   * - hold slack, worst corner
     - +0.137 ns (fast)
     - +0.075 ns (fast)
   * - die area
     - 338,948 um2
     - 5,175,625 um2
   * - placed cells (no fill or taps)
     - 14,280
     - 23,446
   * - cell area, utilization
     - 191,742 um2, 59.0 %
     - 366,565 um2, 53.2 %
   * - power on the bench workload
     - 12.69 mW
     - 78.61 mW
   * - static IR drop
     - 0.03 %
     - 0.19 %
   * - DRC, LVS
     - clean
     - clean
   * - mutants, all and control
     - 30 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - coverage, lines and branches
     - 100 %, 100 %
     - 99.7 %, 99.4 %
