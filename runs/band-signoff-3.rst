Band: third whole sign-off, with the partition bench
====================================================

Run of the working tree at ``7b75ddb`` (``signoff run signoff/band.toml
--record -j 8``, 6 minutes 22 seconds). The partition was rebuilt from the
clock tree with the shift constraints of ``f647150``, and its timing views
were written each on its own corner's extraction (``runs/flow-correlation.rst``);
those flow changes were committed after the run.

.. code-block:: text

   PASS  bench        12 of 12 items passed, 22 s
   PASS  coverage     3 of 3 items passed, 26 s
   PASS  slack        30 of 30 items passed, 65 s
   PASS  mutants      2 of 2 items passed, 298 s
           note: survivor 92 (control): rtl/band/band_fir.sv:28: ... u_fir_i.delay_line
           note: survivor 94 (control): rtl/band/band_fir.sv:28: ... u_fir_q.delay_line
           note: survivor 108 (control): rtl/band/band_fir.sv:28: ... u_fir_i.delay_line
   PASS  lvs          9 of 9 items passed, 299 s
   PASS  drc          3 of 3 items passed, 378 s
   SIGNOFF PASS band: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

The partition bench (``runs/band-partition-bench.rst``) catches 17 of 20
control mutants and 30 of 30 general ones, so the control bar is met and
its pending row is gone. The three survivors remove the reset of the last
two FIR delay-line stages, which no output shows because the tap set that
reset leaves active gives those stages zero weight until a new set arrives,
by which time the stale values have shifted out.

The flow's final timing now reads the same figures as sign-off on this
layout.

.. list-table::
   :header-rows: 1

   * - check
     - flow, final stage
     - sign-off
   * - setup, func, slow
     - +0.738
     - +0.738
   * - hold, func, fast
     - +0.137
     - +0.137
   * - setup, shift, slow
     - +18.577
     - +18.577
   * - hold, shift, fast
     - +0.137
     - +0.137

Other figures: 14,280 placed cells (no fill or taps), 191,742 um2 of cells,
power 12.69 mW on the partition bench's workload (13.26 mW before, on the
top's workload), IR drop within its limit. Density was not checked by the
deck.
