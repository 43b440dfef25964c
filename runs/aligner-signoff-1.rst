Aligner: first whole sign-off
=============================

Run of commit ``898be5e`` (``signoff run signoff/aligner.toml``, 6 threads,
64 minutes 53 seconds, 52 of them in DRC).

.. code-block:: text

   FAIL  crossings  4 crossings with no [[crossing]] entry: scan_in[0] (clk_smp)
                    to u_band0.scan_in[0] (clk_b0) and 3 more
   FAIL  drc        fail rule/M4.b: 1532 of 'M4.b: Min. Metal4 space or notch:
                    0.21 um' at (825.88, 1111.32) in aligner and 1529 more
   FAIL  levels     fail band: build/signoff/band/report.json says FAIL
   ERROR record     runs/signoff.csv has no row for aligner
   SIGNOFF FAIL aligner (not signed off): 27 passed

Passed: lock, design, size, structure, placement, antenna, grid, parasitics,
electrical, slack (36 items, both modes, both corners), corners, bench,
equiv, constrained, exceptions, clocks, coverage, sdc, routing, gatesim,
macros, power (79.5 mW on the workload), rtl, ir, LVS, mutants and goals.

The partition chains begin on each partition's ``clk_b`` flops, which the
crossing search sees as a ``clk_smp`` input entering a ``clk_b`` domain; in
func the scan enable holds those flops on their functional inputs, so the
chain inputs are now listed with that reason. The partition had not yet
passed its own whole run when this one started. The Metal4 markers are
short notches and spacings of 0.2 um next to the partitions' and the
memories' Metal4 supply pins, which the router's checker does not see; the
cause is traced in the power grid and routing around the macros.

Setup slack +0.385 ns, hold slack +0.090 ns, core area 5.0035 mm2,
standard-cell area 363,780 um2, wire length 2.016 m.
