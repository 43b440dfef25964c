Band: first whole sign-off
==========================

Run of commit ``b09c7e6`` (``signoff run signoff/band.toml``, 3 threads,
23 minutes). 25 checks passed, among them bench (through the top's bench),
coverage, gatesim, equiv, rtl, structure, crossings, slack in both modes at
both corners, clocks, electrical, routing, antenna, grid, power (13.3 mW on
the workload), ir, DRC and LVS.

.. code-block:: text

   FAIL  design   fail macros: 2 macros of the RTL are missing from "macros"
                  fail clocks: {"port": "clk_scan", ...}
   FAIL  mutants  fail all: 63.333 % (at least 85), 19 of 30 caught
                  fail control: 60 % (at least 70), 12 of 20 caught
   ERROR record   runs/signoff.csv has no row for band

The design description listed a scan clock port that the partition does
not have and left out the memories of the top's bench; both are mended.
The mutants that survive are mostly reset values and low-order bits that
the lane mask or the LMS decisions hide from the block's outputs; the bench
is being extended for them (see ``signoff/pending``).

Figures: setup slack +0.682 ns, hold slack +0.126 ns, core area
325,060 um2, cell area 192,420 um2, wire length 488,640 um, power 13.257 mW.
