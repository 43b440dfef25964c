Aligner: second whole sign-off and the Metal4 markers
=====================================================

Run of commit ``3898d61`` (``signoff run signoff/aligner.toml --record``, 6
threads), with the chain inputs into the partitions listed as crossings and
the partition's own whole run OPEN.

.. code-block:: text

   FAIL  drc     fail rule/M4.b: 1532 of 'M4.b: Min. Metal4 space or notch:
                 0.21 um' at (825.88, 1111.32) in aligner and 1529 more
   OPEN  levels  fail band: build/signoff/band/report.json says OPEN
   SIGNOFF FAIL aligner (not signed off): 28 passed; failed: drc; open: levels

Crossings now pass. Mutants caught 26 of 30 and 17 of 20, coverage 99.7 %
of lines and 99.4 % of branches, power 79.5 mW on the workload with the
partitions, static IR drop 0.20 % fed over the block's TopMetal2 supply
pins, clock slew 57 ps, port skew 0.10 ns.

Diagnosis of the Metal4 markers. Every marker pairs the Metal4 pad of a
rail via stack of the top's grid (Metal1 rail to TopMetal1 stripe, cell
``VIA_via3_4_2200_440_1_5_410_410``) with a signal wire, wire and via pad,
or via pad of the top's routing (1,388 wire, 189 with via pads, by a
shape-by-shape classification). The partition's GDS holds a via cell of the
same name with a 2.2 um Metal4 pad, and the GDS merge joins cells by name,
so each of the top's stacks took on that 2.2 um pad in place of its own
1.84 um one. The router had kept its wires 0.38 um from the pad it knew,
which left them 0.2 um from the merged one. The router's own check could
not see it.

Fix (commit ``b13de2e``): the TopMetal1 stripes are 2.4 um wide, so the
stacks are generated under a name of their own. A rebuild from the
floorplan gave the kit's Metal4 and Metal2 space rules no marker, router
DRC 0, and slow setup +0.407 ns, fast hold +0.053 ns in func. A sturdier fix
would rename cells in the merge step; as it stands, a partition via of the
same name and another shape would bring the fault back.
