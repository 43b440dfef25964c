Integration notes
=================

The aligner is delivered as a hard block with its partitions already placed
inside it. This chapter lists what the chip must provide around it and what
the hand-off contains.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - entry
     - provided by the chip
   * - ``clk_smp``
     - middle of the north edge
     - 133.0 MHz from the chip's clock pad, the converters' 1.064 GS/s
       divided by eight
   * - ``clk_b0`` to ``clk_b3``
     - south edge, beside partition N
     - each converter's forwarded clock, with its data
   * - ``clk_scan``
     - west edge
     - 25 MHz from a test pad

The block balances its own trees. Insertion delays and skews are given in
:doc:`specification` and reported in the trunk report of each run.

Resets
------

``rst_n`` is asynchronous at the block edge and must stay low for at least
4 ``clk_smp`` cycles. Each ``cvN_rst_n`` is timed like its converter's data
and must stay low for at least 4 ``clk_bN`` cycles. The converter system must
release the four converter resets on samples whose indices are equal modulo 8.
It may release them at once (a common release, after which the aligner
reloads its read index) or one at a time, in which case the aligner keeps the
band's lanes at zero if its lag leaves the FIFO's safe range.

Pins and edges
--------------

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north
     - ``clk_smp``, ``rst_n``, ``rc_*`` within about 300 um of ``clk_smp``
   * - south
     - ``clk_bN``, ``cvN_rst_n``, ``cvN_i``, ``cvN_q`` under partition N
   * - west
     - ``clk_scan``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

Supply
------

The block's grid is on Metal5, TopMetal1 and TopMetal2. The chip connects
``VDD`` and ``VSS`` on the TopMetal2 straps. The static IR-drop limit of the
block is 3 % per rail, shared as 1.5 % to the top and 1.5 % to each
partition, so the chip's own drop to the block's straps comes on top of it.

Test
----

In scan shift ``test_mode`` is high for the whole test, which selects
``clk_scan`` at every clock entry and opens every clock gate, and
``scan_en`` is high while shifting. There are 16 chains of at most 600 flops.
The SRAMs are disabled while ``test_mode`` is high and have no BIST access
from outside the block.

Hand-off views
--------------

``make handoff`` collects, from one clean run: the GDS of the top and of the
partition, the partition's LEF abstract and its Liberty views at the slow,
typical and fast corners, the top's netlist and SPEF, the constraints of both
modes, and the trunk report.
