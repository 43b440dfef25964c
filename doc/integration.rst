Integration notes
=================

The aligner is delivered as a hard block with its partitions already placed
inside it. This chapter lists what the chip must provide around it and what
the hand-off contains.

Pins and edges
--------------

The die is 2324.64 x 2226.42 um. Pins on the north and south edges are on
Metal4, and pins on the west edge on Metal3. Positions are the pin centres
in the block's own coordinates, from the routed layout.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - position
   * - north
     - ``clk_smp``
     - x = 1162.56 um
   * - north
     - ``rc_data``, ``rc_valid``, ``rc_side*``, ``rc_pkt*``, ``rst_n``
     - x = 1047.36 to 1328.16 um
   * - south
     - ``clk_bN``
     - x = 285.12, 774.72, 1264.32 and 1753.92 um for N = 0 to 3
   * - south
     - ``cvN_i``, ``cvN_q``, ``cvN_rst_n``
     - within 75 um of ``clk_bN`` (band 0 from x = 233.28 to 359.04 um)
   * - west
     - ``clk_scan``, ``test_mode``, ``scan_en``
     - y = 819.84, 824.04 and 828.24 um
   * - west
     - ``scan_in``, ``scan_out``
     - y = 752.64 to 895.44 um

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

The block balances its own trees and meets its port budgets at the pins, so
the chip needs no clock latency of its own for them. The budgets count from
the clock's edge at the block's pin, with the data of the table below
arriving or leaving within the window given (slow corner, the block's own
tree included).

.. list-table::
   :header-rows: 1

   * - ports
     - clock at the pin
     - window
   * - ``cvN_*`` inputs
     - ``clk_bN``
     - valid from 3.4 ns after the edge to 1.2 ns after the next
   * - ``rc_pkt*`` inputs
     - ``clk_smp``
     - valid from 4.9 ns after the edge to 1.5 ns after the next
   * - ``rc_data``, ``rc_valid``, ``rc_side*`` outputs
     - ``clk_smp``
     - change no earlier than the edge and settle within 2.62 ns of it,
       which leaves the chip 4.9 ns of the cycle
   * - ``scan_in`` inputs
     - ``clk_scan``
     - valid from 16.0 ns after the edge to 2.0 ns after the next
   * - ``scan_out`` outputs
     - ``clk_scan``
     - change no earlier than the edge and settle within 24.0 ns of it

Inside the block the recombiner port registers are clocked 0.82 to 0.84 ns
after the ``clk_smp`` pin, the top's registers and memories 2.05 to 2.36 ns
after it, the partitions' registers 3.29 to 3.39 ns after it, and each
partition's ``clk_bN`` capture registers 0.87 to 0.90 ns after the
``clk_bN`` pin (trunk report, slow corner, latest arrivals). The insertion limits are in
:doc:`specification`.

Resets
------

``rst_n`` is asynchronous at the block edge and must stay low for at least
4 ``clk_smp`` cycles. Each ``cvN_rst_n`` is timed like its converter's data
and must stay low for at least 4 ``clk_bN`` cycles. The converter system must
release the four converter resets on samples whose indices are equal modulo 8.
It may release them at once (a common release, after which the aligner
reloads its read index) or one at a time, in which case the aligner keeps the
band's lanes at zero if its lag leaves the FIFO's safe range. ``rst_n`` may be
released before or after the converter resets. It must be released
synchronously to ``clk_smp`` if the recombiner shifts band N by
``(-1)^(N c)``, because the window cycle ``c`` is counted from the end of
reset and is not seen at the ports (see :doc:`interface`, "Recombiner lanes").

Supply
------

The block's grid is on Metal5, TopMetal1 and TopMetal2. The chip connects
``VDD`` and ``VSS`` on the TopMetal2 straps. The static IR-drop limit of the
block is 3 % per rail, shared as 1.5 % to the top and 1.5 % to each
partition, so the chip's own drop to the block's straps comes on top of it.
The IR-drop figures of the block's sign-off were computed with ideal
supplies on every TopMetal2 strap of the top and every Metal4 supply pin of
the partition. A chip that feeds the straps from fewer points sees more
drop, and its own analysis must include the block's grid.

Memories
--------

The 13 SRAMs are instances of ``RM_IHPSG13_1P_256x48_c2_bm_bist`` and
``RM_IHPSG13_1P_256x64_c2_bm_bist``. Their BIST ports are tied inactive
(``A_BIST_EN``, ``A_BIST_CLK``, the BIST strobes, address, data and mask at
0), and ``A_DLY`` is tied to 1 as the memory's datasheet asks. The memories
are disabled while ``test_mode`` is high and have no access from outside the
block.

Antennas
--------

Inside the block every net is cured by the router. Each partition input has
a diode inside the partition beside the cell that it drives, and the top
places another beside the partition's pin. The block's own input pins have
no diode at the pin.

The abstracts of both levels, ``aligner.lef`` and ``band.lef``, carry
antenna values on every signal pin, under ``ANTENNAMODEL OXIDE1``. Each pin
gives the metal area already on its net inside the abstract, layer by layer
(``ANTENNAPARTIALMETALAREA``, with side and cut areas). Each input also
gives the gate area that it drives (``ANTENNAGATEAREA``) and the cumulative
ratios reached inside below the pin's layer (``ANTENNAMAXAREACAR``,
``ANTENNAMAXSIDEAREACAR``, ``ANTENNAMAXCUTCAR``), and each output the
diffusion area of its driver (``ANTENNADIFFAREA``). All 122 inputs of the
partition also give the diffusion of the diode inside it. Of the block's 135
inputs only 6 give a diffusion area, so the chip's wires into the other 129
are protected by nothing inside the block. The chip's router must read
these values with the block's abstract and cure each net into the block
against them. On an input, the chip's metal on each layer counts together
with the pin's partial area of that layer over the pin's gate area, and the
cumulative ratio starts from the pin's value. An output's diffusion counts
as a diode on the net that it drives. Both abstracts of release 1.1 are
byte-equal to those of 1.0, so the values hold for both releases.

The partition and the block of both releases pass sign-off's antenna and
DRC checks. A stricter copy of the kit's antenna deck, run on the merged
GDS files of release 1.1, found no marker. It was removed afterwards,
because it copied and edited the kit's deck for a check that sign-off
already makes and the project does not write (``runs/release-1.1.rst``).

Test
----

In scan shift ``test_mode`` is high for the whole test, which selects
``clk_scan`` at every clock entry and opens every clock gate, and
``scan_en`` is high while shifting. There are 16 chains of at most 600 flops.
The block's modes are functional and scan shift. Shift constraints leave out
the hold checks on the functional D pins of each partition's FIFO read
registers and synchronizer first stages, which shift does not select.

Capture is not one of the block's modes. With ``test_mode`` high every
``clk_bN`` tree takes ``clk_scan`` about 2.3 ns before the partitions'
``clk_smp`` trees, so a capture pulse that clocks both sides of a capture FIFO
at once is a hold race of that size from the FIFO entries into the read
registers, and from the write pointer and running flag into the
synchronizers. Test generation must either give the ``clk_bN`` side and the
``clk_smp`` side capture pulses of their own (one tree per capture pulse), or
mask the read registers and synchronizer first stages (``u_fifo.sample_*``
and ``u_fifo.u_sync_*.stage1`` in each partition) as unknown in every pattern
that pulses both. The scan shift bench never lowers ``scan_en`` and asserts
that it is high at every ``clk_scan`` edge.

Estimates
---------

The top was timed and its power and IR drop computed with each partition as
its abstract and Liberty views, not flat; the flat timing of the project's
own check is the cross-check. The SRAMs have slow, typical and fast Liberty
views, but the fast corner of the SRAMs is at -55 C where the cells' is at
-40 C, so fast-corner figures of paths into and out of the memories rest on
that view. The top's power counts each copy of the partition at the power
of the partition's own sign-off run, on the partition bench's workload and
not on the top's traffic, so the block's power figure is an estimate.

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

Release 1.1
-----------

Release 1.1 adds ``HOLD`` to ``CTRL`` (see the interface) by an ECO on the
routed top of release 1.0. The pins, the outline, the place of every
released cell, the partitions and the clock tree's released cells and sinks
are unchanged, so the partition's views are those of 1.0 and the block's
abstract keeps its pins. The ECO adds 45 cells and removes 22:

.. list-table::
   :header-rows: 1

   * - cells
     - function
   * - 3 ``sg13g2_or2_1``
     - each band's LMS load held off while its ``HOLD`` bit is set
   * - 30 gates
     - the new read of ``CTRL`` into the response data, replacing 22 gates
   * - 3 ``sg13g2_sdfrbpq_1`` and 2 ``sg13g2_tiehi``
     - the ``HOLD`` register and the ties of its unused resets
   * - 1 ``sg13g2_buf_8``
     - a leaf of the ``clk_top_north`` tree for the ``HOLD`` register
   * - 6 ``sg13g2_buf_1``
     - buffers of new nets over the fanout limit

The ``HOLD`` register is on scan chain 13, between
``u_config.u_regs.gain[3]`` and ``u_window.window_count[19]``, which makes
that chain 365 flops long (362 in release 1.0). The other chains are as in
1.0. ``make handoff HANDOFF_RELEASE=1.1`` writes the views of release 1.1
into ``build/handoff-1.1``, with the top's views taken from the ECO layout
and the partition's from the rebuilt 1.0 partition. Its ``MANIFEST`` shows
each partition view equal to the 1.0 manifest's by checksum, and the GDS
equal once the dates in its headers are masked.


Release 2.0
-----------

Release 2.0 is the 150 MHz grade of the block (see the specification's
section "150 MHz grade"). It drops into the place of release 1.0: the die,
the partition outline, every pin with its layer, shape and place, the pin
order and the supply pins are those of release 1.0, and the abstracts of
both levels equal release 1.0's in every line but their antenna areas.
The chip floorplan, the block's supply connection and the pin tables above
stand as they are.

What changes for the chip is the clock and the windows at the pins:

.. list-table::
   :header-rows: 1

   * - ports
     - clock at the pin
     - window in release 2.0
   * - ``clk_smp``, ``clk_b0`` to ``clk_b3``
     -
     - 150.0 MHz (6.667 ns), the converters' 1.2 GS/s divided by eight
   * - ``cvN_*`` inputs
     - ``clk_bN``
     - valid from 3.4 ns after the edge to 1.2 ns after the next, as in 1.0
   * - ``rc_pkt*`` inputs
     - ``clk_smp``
     - valid from 4.334 ns after the edge to 1.5 ns after the next
   * - ``rc_data``, ``rc_valid``, ``rc_side*`` outputs
     - ``clk_smp``
     - change no earlier than the edge and settle within 2.333 ns of it,
       which leaves the chip 4.334 ns of the cycle
   * - scan ports
     - ``clk_scan``
     - as in release 1.0, at 25 MHz

The scan chains are stitched by place in each layout, so the order of the
flops on the grade's chains differs from release 1.0's, on the same ports
and within the same limit of 600 flops. Test generation takes the chains
from the grade's netlists. Power rises with the clock and the larger repair of the
shorter period, and the IR drop with it (figures in ``runs/release-2.0.rst``).

``make handoff HANDOFF_RELEASE=2.0`` writes the views of release 2.0 into
``build/handoff-2.0``, with the table of views above, from the grade's
layouts and its constraints. It stops if either abstract differs from
release 1.0's beyond its antenna lines, after checking that the 1.0
abstracts it compares with carry the checksums of the 1.0 release.


Release 2.1
-----------

Release 2.1 is the 150 MHz grade of release 2.0 laid out again with
clusters of spare cells in both levels, so that a later logic fix can be
made in the metal and via layers alone (see the specification's section
"Spare cells" for the clusters and their mix). It drops into the place of
release 1.0 and of release 2.0. The die, the partition outline, every pin
with its layer, shape and place, the pin order and the supply pins are
those of release 1.0, and the abstracts of both levels equal release 1.0's
in every line but their antenna areas. The function, the clocks and the
windows at the pins are those of release 2.0, so the tables above stand for
release 2.1 as well.

The spare cells take no part in the function. Their inputs are held by
tie cells of their own cluster, their outputs are open, and each spare flop
is clocked from the tree of the registers that its cluster serves and is
stitched into a scan chain. Test generation takes the chains from the
netlists of release 2.1.

Hand-off
~~~~~~~~

``make handoff HANDOFF_RELEASE=2.1`` writes the views of release 2.1 into
``build/handoff-2.1`` from the layouts of the spare grade and the
constraints of release 2.0. It writes every view of the table under
"Hand-off views" and adds a list of the spare cells of each level. Like the
hand-off of release 2.0, it stops if either abstract differs from release
1.0's beyond its antenna lines.

``band/band_spares.csv`` holds the partition's spares in the partition's
coordinates. ``aligner/aligner_spares.csv`` holds the top's spares and then
the spares of ``u_band0`` to ``u_band3`` in the block's coordinates, each
named ``u_bandN/`` and the spare's name. Both lists are written from the
routed DEF files and the spare plans (``flow/spare/band.json`` and
``flow/spare/aligner.json``) by ``flow/spare/spare_list.py``, which stops
when a planned cluster or spare cell is missing from a layout or a
partition instance is missing from the top. Each row is one spare cell:

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - ``instance``
     - name of the cell, ``<prefix>_<cell>_<n>`` with the cell's name
       without ``sg13g2_`` (for example ``spare_fifo_nand2_1_3``)
   * - ``cell``
     - library cell
   * - ``cluster``
     - cluster of the plan
   * - ``x_um``, ``y_um``
     - lower left corner of the placed cell in um
   * - ``orientation``
     - DEF orientation of the cell in the same coordinates
   * - ``clock_net``
     - leaf net on the flop's ``CLK`` pin, empty for other cells
   * - ``clock_source``
     - clock gate output or port at the root of that net's tree, with
       ``port`` before a port's name, empty for other cells

In the block's list a partition's spare is moved and turned with its
partition instance, and a clock tree that starts at a partition port is
followed into the top, so the source of the spare flops on ``clk_b`` is the
band's clock mux (``u_clocking.u_bN_mux.u_mux/X``).

Metal fixes
~~~~~~~~~~~

A metal fix is mapped by hand onto the spare cells of the cluster nearest
to the changed logic and, where those are not enough, of its neighbour. The
mapping is written as an edit list (``eco/trial/edits.tcl`` is an example),
traced on the netlist of the routed top that it applies to. The list names
that netlist's SHA-256, because every build of the top renames its repair
nets. The metal-only ECO stage (``flow/eco/metal.mk``) applies the list to
a copy of the routed top:

.. code-block:: text

   make GRADE=150 SPARE=1 METAL_EDITS=LIST metal-edits metal-route metal-finish

It connects spare inputs to functional nets in place of their ties, gives
spare outputs their nets and moves loads onto them, and wires a spare diode
of the same cluster to every spare gate that a partition output newly
drives. It then reroutes every touched net, repairs antennas only by layer
changes, and writes the final report and a new GDS with every cell and fill
cell in place. It stops if any cell was added, removed, moved or changed.
The change itself is given as patches of the RTL and bench
(``METAL_RTL_PATCHES``, ``METAL_BENCH_PATCHES``). The target
``metal-equivalence`` proves the new netlist against the patched RTL, and
``metal-layers`` lists the layers of the changed wiring.

Because every cell keeps its place, the front-end layers (``Activ``,
``GatPoly``, ``NWell``, ``nSD``, ``pSD``) and the contacts (``Cont``) are
unchanged, and so are the cells' own shapes. A spare rewiring may change
these masks and no other:

.. list-table::
   :header-rows: 1

   * - layers
     - GDS layer
     - change
   * - ``Metal1``
     - 8/0
     - via landings on the cells' ``Metal1`` pins
   * - ``Via1``, ``Via2``, ``Via3``
     - 19/0, 29/0, 49/0
     - vias of the new wiring
   * - ``Metal2``, ``Metal3``, ``Metal4``
     - 10/0, 30/0, 50/0
     - wires
   * - ``Via4``, ``Metal5``
     - 66/0, 67/0
     - in a fix of the top only, since the partition routes up to
       ``Metal4``

``TopVia1``, ``TopMetal1``, ``TopVia2`` and ``TopMetal2`` carry the supply
grid and are unchanged. The trial fix of ``runs/trial-eco-2.1.rst`` changed
wires on ``Metal1`` to ``Metal5`` and cuts on ``Via1`` to ``Via4``.

In release 2.1 the stage worked on the top only. From release 2.2 it works
on either level (``METAL_LEVEL=band`` or ``aligner``), and the edit lists
are derived from the patched RTL (see "Release 2.2"). A fix in the partition
changes all four bands alike, because the block places one partition GDS
four times, so a fix that must reach one band only is made in the top, with
the top's spares, on that band's pins.

A change is not metal-only, and needs a new layout, if it needs any of the
following:

- more spare cells than a cluster and its neighbour hold,
- more hold delay on a path than the two delay cells of a cluster give (a
  new path from the top into a partition needs about 2.5 of them per pin),
- a new register on a clock that no spare flop of the nearby clusters has,
- a new position in a scan chain.

Release 2.2
-----------

Release 2.2 is release 2.1 with two changes of function, made in the metal
and via layers alone through spares of release 2.1 (see the interface's
section "Release 2.2"):

- the lanes ``lane_i`` and ``lane_q`` of every band carry -2047 where the
  gain output is -2048; the edges are unchanged,
- ``STATUS`` bit 19 is the sticky flag ``SEAM_LOST``, cleared by any write
  to ``STATUS``.

It drops into the place of releases 2.1, 2.0 and 1.0. Every cell, tap, fill
cell and diode stands where release 2.1 has it, and the die, the pins, the
pin order, the supply pins and the clock trees are those of 2.1. Both
abstracts equal release 2.1's but for their antenna lines, and the
partition's abstract came out equal in every line. The windows at the pins
are those of release 2.0.

Masks
~~~~~

Only the masks of the table under "Metal fixes" change, within each level's
routing layers. ``metal-layers`` counted the changed wiring of the fix:

.. list-table::
   :header-rows: 1

   * - level
     - layers changed
     - layers unchanged
     - nets rerouted
   * - ``band``
     - ``Metal1`` (via landings), ``Via1`` to ``Via3``, ``Metal2`` to
       ``Metal4``
     - ``Via4`` and above
     - 72
   * - ``aligner``
     - ``Metal1`` (via landings), ``Via1`` to ``Via4``, ``Metal2`` to
       ``Metal5``
     - ``TopVia1`` and above
     - 37

A chip that takes release 2.2 therefore orders new masks for ``Metal1`` to
``Metal5`` and ``Via1`` to ``Via4`` of the block. The partition's change
lies in its own GDS, which the block places four times. The router rewired
four partition nets that no edit touched, on the same layers, and in the
top the wires of one clock net, ``clknet_1_0_0__00954_``, with no change to
its pins; the frozen check of sign-off found the clock tree unchanged.

Spares used and left
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - spares used
     - clusters
     - left
   * - ``band``
     - 24 of 180 (nor2, nand2, or2, a21oi and inverters)
     - ``spare_edges`` 9, ``spare_taps`` 7, ``spare_fir`` 6, ``spare_fifo`` 2
     - 156
   * - ``aligner``
     - 12 of 585, one of them the flop ``spare_config_sdfrbpq_1_0``
     - ``spare_corr_b`` 6, ``spare_config`` 5, ``spare_mem3`` 1
     - 573

The partition's spares used are the same in all four bands. The spare lists
of the hand-off (``make handoff HANDOFF_RELEASE=2.2``) have a column
``used_by`` that reads ``eco2`` for each spare that the fix uses and is
empty for the others. Every served register keeps a free spare of each
kind within the bound of its level. ``spare_edges`` has no free or2 left, nor
``spare_config`` an a21oi or ``spare_corr_b`` an xnor2 or o21ai, and the
spare check names such kinds used up near a served register.

The flag is held by ``spare_config_sdfrbpq_1_0``, which keeps its clock
(``clk_smp`` through the free top tree), its reset tie and its place in its
scan chain. Test generation takes the chains from the netlists of release
2.2, in which that flop now holds the flag.

Taps on held nets
~~~~~~~~~~~~~~~~~

The hold repair of release 2.1 left 302 nets of the top under
``dont_touch``, because other loads of those nets lie within 0.75 ns of
setup. A fix must not load them as they are. It taps the copy of the signal
after the net's hold-side buffer, or it lifts ``dont_touch`` on that one net
with the edit command ``lift_dont_touch``, after which ``metal-paths``
reports the setup of each of the net's loads for the record. The fix of
release 2.2 tapped no held net and lifted none.

Release 2.3
-----------

Release 2.3 is the low-power layout of the 150 MHz grade, built again from
the sources of release 2.2 with register clock gates inferred by synthesis
(the specification's section "Release 2.3"). Its function, ports and
registers are those of release 2.2, and it drops into the place of release
2.2 (and so of 2.1, 2.0 and 1.0): the die, the pins, the pin order and the
supply pins are those of 2.1, which sign-off's frozen check holds on both
levels, and ``make handoff HANDOFF_RELEASE=2.3`` compares both abstracts with
release 2.2's but for their antenna lines. Everything else is a new layout:
every cell, the clock trees and the wiring of every layer, so a chip that
takes release 2.3 takes all of its masks.

Clocks and test
~~~~~~~~~~~~~~~

Each inferred gate (``sg13g2_slgcp_1``, named ``clockgate$_N``) has its test
enable on ``scan_en``, so that every gate passes the clock while the chains
shift and every flop shifts. In capture the gates follow their enables as in
functional operation. The chains are stitched again: test generation takes
them from the netlists of release 2.3, not from those of 2.2. The clock
targets of the chapter "Clocks" hold as the trunk report of the release run
gives them (``runs/release/2.3/``).

Spares
~~~~~~

The spare plans of release 2.1 (180 cells a partition, 585 in the top) are
placed again on the new layout, so every spare stands somewhere new and the
spare lists of release 2.2 do not apply. The hand-off of release 2.3 writes
new lists (``band/band_spares.csv`` and ``aligner/aligner_spares.csv``, the
top's with the partitions' spares in its own coordinates), with every spare
free. The edit lists of release 2.2 are not part of release 2.3: its RTL
already carries that fix.


Release 2.4
-----------

Release 2.4 is release 2.3 with the LMS gain update that converges at any
seam phase (the specification's section "Release 2.4"). Releases 1.0 to 2.3
step the gain along a direction turned by the band's own gain, so a seam
whose relative phase is beyond 90 degrees runs its band's gain into the
rails, and a chip that takes one of them must keep every seam within 90
degrees (the converters' relative phase and the reset parity together).
Release 2.4 has the ports, registers and packets of release 2.3; the values
that ``GAIN_1`` to ``GAIN_3`` reach and the windows in which ``SEAM_LOST``
sets differ, as the specification and the interface describe.

Release 2.4 drops into the place of release 2.3. Both levels take their die,
pins, pin order and supply pins from the footprints in ``flow/footprint/``,
which equal those of the routed 2.3 levels, and ``make signoff`` compares
each routed level with its footprint. Every cell, tree and wire is new, so a
chip that takes release 2.4 takes all of its masks, its chains from its own
netlists and its spare lists from its own hand-off (``make handoff``). The
metal-only ECO stage of releases 2.1 and 2.2 (``flow/eco/``) runs at commit
``164b13a`` on the layouts of release 2.1 and has not been carried to
release 2.4's build, so a metal-only fix of 2.4 needs that stage ported
first.

In release 2.4 the spare clusters stand where the levels' joint spare
placement put them, which is not always beside the registers whose names
they carry; ``band_spares.csv`` and ``aligner_spares.csv`` of the hand-off
give each spare's place. The routed top has 23 inferred clock gates more
than its synthesized netlist: each gate over eight registers is copied in
the layout, on the same clock, enable and test enable, and the copies are
named ``clockgate$_N`` like the others. Test and equivalence flows of the
chip take the routed netlist of the hand-off.
