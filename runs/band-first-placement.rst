Band: first synthesis and placement
===================================

Run of commit ``974b8e2`` (``make band-place``, 4 threads).

Synthesis gave 12,826 cells with 1,108 registers and 163,641 um2 of cell
area, 27 % under the 17,500 cells of the estimate. ``FIR_TAPS`` is already at
the top of its accepted range of 4 to 6, so it stays at 6. Nothing was added
to reach the estimate.

The outline is sized from the synthesized area with every flop counted as
its scan version and one tie cell per tied pin, since the floorplan step adds
them. That gives a core of 450.24 x 721.98 um in a die of 459.84 x 737.10 um
(1.60:1) and a starting utilization of 57.8 %.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - scan flops on two chains
     - 1,104 (552 and 552), 3 lockup latches
   * - setup WNS, slow, ``func``, placed
     - +0.917 ns
   * - hold WNS, slow, placed (ideal clocks)
     - +0.399 ns
   * - setup WNS, slow, ``shift``
     - +18.44 ns
   * - worst setup path
     - active tap register to FIR product

Placement put the units in data-flow order from south to north (mean
heights: FIFO 110 um, FIR about 290 um, gain 627 um, output registers
658 um). The equivalence proof of the placed netlist against the RTL passed
in about 7 s. Timing here uses the planned clock latencies of the
constraints, not a built tree.
