Aligner: third whole sign-off, after the grid fix
=================================================

Run of commit ``e84d8b5`` (``signoff run signoff/aligner.toml --record``, 8
threads, 58 minutes 42 seconds) on the top rebuilt from the floorplan with
the grid of ``b13de2e``.

.. code-block:: text

   FAIL  slack  setup/func/slow_1p08V_125C: -0.12562 ns,
                u_adapt.u_correlator.pass[3] to u_adapt.u_correlator.b_now[23];
                1 of 7046 endpoints miss
   FAIL  drc    pending/rule/M4.b: nothing fails under the pending row: remove the row
   OPEN  levels band: build/signoff/band/report.json says OPEN
   SIGNOFF FAIL aligner (not signed off): 27 passed; failed: drc, slack; open: levels

The kit's deck now finds no Metal4 marker, so DRC is clean and its pending
row is removed. LVS, routing, antenna, grid, power (79.8 mW), IR drop
(0.19 %), mutants (26 of 30, 17 of 20), coverage and the other timing
checks passed; hold slack is +0.049 ns.

The rebuild from the floorplan moved placement. One path of the correlator,
from the pass counter through the b-operand select into ``b_now[23]``,
misses setup by 0.126 ns at sign-off's maximum RC, where the flow's own
extraction read +0.407 ns for the whole design. The layout before the grid
change met setup by 0.385 ns. The next step is a scripted ECO on the routed
database (resize or rebuffer that path), then a new sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - run of ``3898d61``
     - run of ``e84d8b5``
   * - DRC markers
     - 1532
     - 0
   * - setup slack, slow
     - +0.385 ns
     - -0.126 ns
   * - hold slack
     - +0.090 ns
     - +0.049 ns
   * - power
     - 79.5 mW
     - 79.8 mW
