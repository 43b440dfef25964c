Trial of the metal-only ECO on the routed top of release 2.1
============================================================

Release 2.1 places spare-cell clusters in the 150 MHz grade so that a later
fix changes only the metal and via masks. This trial makes one such fix on
a copy of the final routed 2.1 top, from spare cells alone, and takes it
through the final report, the GDS merge, the frozen check and the
equivalence proof. The change is not released. The RTL, bench and model
stay as they are, and ``eco/trial/`` holds its patches and edit list.

The run of this record used the top of ``build/aligner-150-spare`` whose
``6_final.v`` has the SHA-256
``8d96c807b965dbdb9b9c6b2097188cc3d29addaf1cefb49121fbc291370ba4b8``. Its
copy in ``build/trial21/start`` carries the same checksums for the ODB,
DEF, netlist and SDC.

The change
----------

STATUS gains a sticky overrun flag. A read that the response queue drops
(the event that the overrun counter at 0x001C counts) sets it, and any
write to STATUS clears it. A drop in the clearing cycle leaves it set, and
the block reset clears it. Software can then poll STATUS alone instead of
reading the counter.

.. list-table::
   :header-rows: 1

   * - register
     - bit
     - name
     - reset
     - access
   * - STATUS (0x0008)
     - 15
     - OVERRUN
     - 0
     - read, any write clears

``eco/trial/rtl.patch`` adds the register to ``aligner_regs.sv`` and
``eco/trial/bench.patch`` adds the test ``overrun_flag`` with the model's
copy of the flag. Both apply on top of the release 1.1 patches, as ``make
GRADE=150 SPARE=1 metal-src`` does into ``build/trial21/src``. The bench
compares STATUS bit 15 only in that test, because the bench learns of a
dropped read only when a later response arrives. ``metal-bench`` passed the
test on the patched RTL and saw it fail on the RTL before the change::

   overrun_flag pass     0.1 s
   1 passed, 0 failed
   overrun_flag FAIL     0.4 s  (/work/main/build/trial21/bench-before/overrun_flag.log)
   ERROR cycle 279 (c=262, window 0): read of 0008 returned 000021ff, expected 0000a1ff (mask 0007f1ff)

Stage
-----

``flow/eco/metal.mk`` copies the routed top into ``build/trial21/start``
with its checksums and never writes into the release build. ``metal-edits``
opens an incremental global route and sources the edit list, whose commands
can only take a spare input off its tie, give an open spare output a new
net, connect a spare flop's D and move the loads of a net onto a spare's
output. ``metal-route`` runs the detailed route with antennas cured by metal
bridges alone and fails unless every cell stands as it stood. The stock
flow's report and GDS steps then run on variant ``trial21``.

Net names other than registers' change with each build of the top, so the
edit list records the checksum of the netlist it was traced on, and the
edit step refuses any other. ``make GRADE=150 SPARE=1 metal-cases`` showed
the stage refuse a design register as a spare, a pin already off its tie, a
spare output that is not open, a net under dont_touch, an edit list of
another build and a spare moved by one site, and wire
``spare_config_antennanp_0`` when a spare gate reads the net of
``u_band0/cv_run``.

Edits
-----

The config cluster is still the nearest to the cells that the flag reads
and feeds, about 90 um from their centre against 175 um for the LMS
cluster, and its seven spares were still free. The edit list was traced
again on this build from the registers outward. Register and synthesis
names held (``read_strobe``, ``write_strobe``, ``occupancy[2]``,
``_02753_``). The address decode and the reset branch of the earlier list
were repair nets that this build no longer has.

.. list-table::
   :header-rows: 1

   * - spare (config cluster)
     - cell
     - function
   * - ``spare_config_nand2_1_2``
     - ``sg13g2_nand2_1``
     - not (``read_strobe`` and ``occupancy[2]``), no overrun
   * - ``spare_config_nand2_1_0``
     - ``sg13g2_nand2_1``
     - not (``write_strobe`` and address 0x0008), no clear
   * - ``spare_config_nand2_1_1``
     - ``sg13g2_nand2_1``
     - not (flag and no clear)
   * - ``spare_config_a21oi_1_0``
     - ``sg13g2_a21oi_1``
     - next state, held at 0 by ``net13972`` (``top_rst_n`` inverted)
   * - ``spare_config_sdfrbpq_1_0``
     - ``sg13g2_sdfrbpq_1``
     - the flag, still in its scan chain
   * - ``spare_config_nand2_1_3``
     - ``sg13g2_nand2_1``
     - not (address 0x0008 and flag)
   * - ``spare_config_and2_1_0``
     - ``sg13g2_and2_1``
     - joins the flag into bit 15 of the read data (``_02753_``), whose
       buffer ``rebuffer11104`` now reads the spare's output

The address decode is taken from ``net11632``, the buffered branch of the
decode inverter (``net7466``), and the reset from ``net13972``, whose driver
stands 32 um from the cluster. Each tapped net is held to at most 8 loads by
the electrical check, and the inverter's own net already had 8. Both
tapped nets now carry exactly 8.

Results
-------

The edits touched 18 nets: 6 functional nets that the spares read or feed,
the flop's Q, 5 tie nets and 6 new nets. No cell was added, removed,
resized or moved, and the router changed no other wire.

.. code-block:: text

   router violations: 0.
   antenna violations left: 0
   PASS  frozen       6 of 6 items passed, 69 s
   PASS  antenna      1 of 1 items passed, 128 s
   PASS  electrical   19 of 19 items passed, 146 s
   PASS  routing      6 of 6 items passed, 214 s
   equivalence: exit 0

The frozen check of ``signoff/aligner-150-spare-trial.toml`` keeps
``base_layers``, ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and
``outline`` against the start copy. It reported 0 cells added, removed,
resized and moved and 18 nets rerouted. The equivalence tool proved the
edited netlist and the final netlist equal to the patched RTL (exit 0). An
edit list with the STATUS select of ``spare_config_nand2_1_3`` moved onto
``write_strobe`` was not proved (exit 2 after 220 s), and neither was the
unchanged start netlist in the earlier run. The scan shift of the trial's
netlist passed on all 16 chains with 7,428 scan flops chained.

.. list-table::
   :header-rows: 1

   * - figure
     - routed top
     - trial
   * - setup slack, func, slow / fast
     - +0.385 / +1.519 ns
     - +0.385 / +1.519 ns
   * - hold slack, func, slow / fast
     - +0.307 / +0.109 ns
     - +0.307 / +0.109 ns
   * - hold slack, shift, slow / fast
     - +0.436 / +0.137 ns
     - +0.436 / +0.137 ns
   * - setup / hold slack through bit 15 of the read data
     - +2.167 / +0.449 ns
     - +1.698 / +0.546 ns
   * - setup / hold slack through ``net11632``
     - +2.116 / +0.890 ns
     - +1.875 / +0.842 ns
   * - setup / hold slack through ``net13972``
     - +1.658 / +0.602 ns
     - +1.591 / +0.627 ns
   * - Metal2 / Metal3 / Metal4 / Metal5 of the 18 nets
     - 218 / 189 / 111 / 124 um
     - 217 / 477 / 380 / 739 um
   * - Via1 / Via2 / Via3 / Via4 cuts of the 18 nets
     - 74 / 49 / 6 / 4
     - 80 / 70 / 16 / 12

Setup is taken at the slow corner and hold at the fast corner, on the
extracted wires of each layout. Metal1 changed only under the new Via1
cuts, and TopMetal1 and TopMetal2 not at all. On the new paths the flag's D
keeps +2.576 ns of setup and +0.291 ns of hold, and the flag's Q into the
next scan flop +0.202 ns of hold in func mode.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - ``metal-edits``, ``metal-route``
     - 1 s, 3 s
   * - ``metal-finish`` (report, GDS and merge check)
     - 58 s
   * - ``metal-layers``, ``metal-timing``
     - 14 s, 97 s
   * - frozen group of sign-off
     - 70 s
   * - ``metal-equivalence-edits``, ``metal-equivalence``
     - 22 s, 23 s
   * - ``metal-cases``, ``metal-bench``
     - 7 s, 384 s
   * - routing, antenna and electrical groups of sign-off
     - 216 s

The commands ran at 4 threads, in this order::

   make GRADE=150 SPARE=1 metal-edits metal-route metal-finish metal-layers metal-timing
   signoff run signoff/aligner-150-spare-trial.toml --only frozen --out build/signoff/aligner-150-spare-trial-frozen -j 4
   make GRADE=150 SPARE=1 metal-equivalence-edits metal-equivalence metal-cases metal-bench
   signoff run signoff/aligner-150-spare-trial.toml --only routing,antenna,electrical --out build/signoff/aligner-150-spare-trial-extra -j 4
   SCAN_SHIFT_OUT=build/trial21/scan_shift tools/scan_shift.sh aligner \
      build/trial21/work/results/ihp-sg13g2/aligner/trial21/6_final.v build/band-150-spare/results/ihp-sg13g2/band/base/6_final.v

Failed on the way
-----------------

The top was built four times while the trial was prepared, and each build
renamed the reset tree's branches and the repair buffers. The list traced
on the previous build (``0697e81c...3d2a``) used ``_02539_`` for the
address decode and ``net10692`` for the reset, and neither net exists in
the final build, where the decode inverter became ``rebuffer7474``. The
edit step refused that list on its checksum before any edit. The
equivalence tool refuses its setting for unread spare registers on this top
(``tools/README.rst``), and the unread spare flops pass without it.

Not checked
-----------

DRC, LVS and the timing groups of sign-off were not run on the trial. The
diode rule was exercised on a case only, since no net of the trial is
driven by a partition. The routed netlist was not simulated with the bench.
The slacks of the new and tapped paths were read by queries on the stage
report's parasitics, which no make target repeats. A metal-only fix cannot
resize or buffer, so a path that missed, or a tapped net over 8 loads,
would need other spares.
