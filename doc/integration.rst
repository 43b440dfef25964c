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

``make handoff`` writes the views below into ``build/handoff``, taken from the
databases that the last sign-off runs of both levels judged. It stops when a
source is missing or empty, or when a sign-off run recorded the source under
its path with another checksum. ``MANIFEST`` names the commit and whether the
tree was clean, each sign-off run with its verdict, and for each view its
source and SHA-256 checksum.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - ``band/band.lef``
     - abstract of the partition
   * - ``band/band_slow.lib``, ``band_typ.lib``, ``band_fast.lib``
     - timing models of the partition at 1.08 V and 125 C, 1.20 V and 25 C,
       and 1.32 V and -40 C
   * - ``band/band.gds``, ``band.v``
     - layout and netlist of the partition
   * - ``band/band_slow.spef``, ``band_typ.spef``, ``band_fast.spef``
     - parasitics of the partition at each corner, with the kit's extraction
       rules and the corner's wire capacitance
   * - ``band/band_func.sdc``, ``band_shift.sdc``
     - constraints of the partition in each mode
   * - ``aligner/aligner.gds``
     - layout of the block, with the partitions and the SRAMs merged in
   * - ``aligner/aligner.lef``
     - abstract of the block
   * - ``aligner/aligner_slow.lib``, ``aligner_typ.lib``, ``aligner_fast.lib``
     - timing models of the block in functional mode, at the corners of the
       partition's models
   * - ``aligner/aligner.v``
     - netlist of the block
   * - ``aligner/aligner_slow.spef``, ``aligner_typ.spef``, ``aligner_fast.spef``
     - parasitics of the block's own wires at each corner
   * - ``aligner/aligner_func.sdc``, ``aligner_shift.sdc``
     - constraints of the block in each mode
   * - ``aligner/trunk_report.txt``
     - clock arrivals by region and at each regional clock gate

The constraints are those of the flow, resolved on the routed design with
propagated clocks, and source no other file. Each timing model is written
from the functional constraints without their driving cells and from that
corner's SPEF. The SRAMs have no view at -40 C, so the fast
models take their -55 C view.
