Trial of the metal-only ECO on the routed top of release 2.1
============================================================

Release 2.1 places spare-cell clusters in the 150 MHz grade so that a later
fix changes only the metal and via masks. This trial makes one such fix on
a copy of the routed 2.1 top, from spare cells alone, and takes it through
the final report, the GDS merge, the frozen check and the equivalence
proof. The change is not released: the RTL, bench and model stay as they
are, and ``eco/trial/`` holds its patches and edit list.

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
     - read; any write clears

``eco/trial/rtl.patch`` adds the register to ``aligner_regs.sv`` and
``eco/trial/bench.patch`` adds the test ``overrun_flag`` with the model's
copy of the flag. Both apply on top of the release 1.1 patches, as
``make GRADE=150 SPARE=1 metal-src`` does into ``build/trial21/src``. The
bench compares STATUS bit 15 only in that test, because the bench learns of
a dropped read only when a later response arrives. ``make GRADE=150
SPARE=1 metal-bench`` runs it on the patched RTL, where it must pass, and on
the RTL before the change, where it must fail::

   overrun_flag pass     0.1 s
   1 passed, 0 failed
   overrun_flag FAIL     0.1 s  (build/trial21/bench-before/overrun_flag.log)
   ERROR cycle 279 (c=262, window 0): read of 0008 returned 000021ff, expected 0000a1ff (mask 0007f1ff)
   ERROR cycle 289 (c=272, window 0): read of 0008 returned 000041ff, expected 0000c1ff (mask 0007f1ff)
   ERROR cycle 531 (c=514, window 0): read of 0008 returned 000061ff, expected 0000e1ff (mask 0007f1ff)

Stage
-----

``flow/eco/metal.mk`` copies the routed top (``6_final`` of
``build/aligner-150-spare``) into ``build/trial21/start`` with its
checksums, and never writes into the release build.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - result
   * - ``metal-edits``
     - ``flow/eco/metal_edits.tcl``
     - ``build/trial21/stages/1_edits.odb`` and its netlist
   * - ``metal-route``
     - ``flow/eco/metal_route.tcl``
     - ``build/trial21/stages/2_route.odb``
   * - ``metal-finish``
     - the stock flow's ``do-6_report do-gds``, variant ``trial21``
     - ``build/trial21/work/results/ihp-sg13g2/aligner/trial21/6_final.*``
   * - ``metal-equivalence-edits``, ``metal-equivalence``
     - the top's equivalence job in ``tools/``
     - ``build/trial21/equivalence*/out``
   * - ``metal-timing``, ``metal-layers``
     - the top's stage report, ``flow/eco/metal_layers.tcl``
     - ``build/trial21/stages/trial21.txt``, ``build/trial21/layers.txt``

The edit step opens an incremental global route and sources the edit list,
whose commands can only take a spare input off its tie onto a functional
net, give an open spare output a new net, connect a spare flop's D (its
clock, scan and reset pins stay), and move the loads of a functional net
onto a spare's output. The spares and their tie nets are held with
dont_touch, which the step lifts for each edit and sets again. Every spare
gate that a partition output newly drives gets a free diode of its own
cluster. The wires of every touched net, tie nets included, are destroyed
before the global route is closed. The route step runs the detailed route
with antennas cured by metal bridges alone (``-bridge_antennas``, then up
to three rounds of ``repair_antennas -jumper_only``), and fails unless
every cell stands as it stood before the edits. ``metal.mk`` fails on any
router or antenna violation left.

Names of nets other than registers change with each build of the top, so
the edit list names the checksum of the netlist it was traced on, and the
edit step refuses another. ``make metal-cases`` shows the stage refuse a
design register as a spare, a pin already off its tie, a spare output that
is not open, a net under dont_touch, an edit list of another build and a
spare moved by one site, and wire ``spare_config_antennanp_0`` when a spare
gate reads ``u_band0/cv_run``.

Edits
-----

The config cluster lies nearest to the cells that the flag reads and
feeds, about 130 um from their centre. The LMS cluster lies 145 um away,
but its flops hang on the correlator's gated clock, and those of the config
cluster on the same tree as ``u_config``. The edit list was traced on the build whose
``6_final.v`` has the SHA-256 ``0697e81c...3d2a``, from the named
registers outward.

.. list-table::
   :header-rows: 1

   * - spare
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
     - next state, held at 0 by ``net10692`` (``top_rst_n`` inverted)
   * - ``spare_config_sdfrbpq_1_0``
     - ``sg13g2_sdfrbpq_1``
     - the flag, still in its scan chain
   * - ``spare_config_nand2_1_3``
     - ``sg13g2_nand2_1``
     - not (address 0x0008 and flag)
   * - ``spare_config_and2_1_0``
     - ``sg13g2_and2_1``
     - joins the flag into bit 15 of the read data (``_02753_``), whose
       buffer now reads the spare's output

Results
-------

The edits touched 18 nets: the 6 functional nets that the spares read or
feed, the flop's Q, 5 tie nets and 6 new nets. The router moved no other
wire, and no cell was added, removed, resized or moved.

.. code-block:: text

   router violations: 0.
   antenna violations left: 0
   PASS  frozen       6 of 6 items passed, 58 s
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
     assuming inputs held at constants: scan_en=0; ... boxes, compared at their pins alone: 17

The frozen check of ``signoff/aligner-150-spare-trial.toml`` keeps
``base_layers``, ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and
``outline`` against the start copy, and reported 0 cells added, removed,
resized and moved, and 18 nets rerouted. On a copy with one spare moved by
one site it failed ``base_layers``. The equivalence proof of the edited
netlist took 21 s and that of the final netlist 22 s, at 4 threads. The
same job on the start netlist against the patched RTL ended in exit 2
after 206 s (no relation found for the register it lacks). ``make
metal-synth`` synthesizes the patched RTL for the configuration's
``files.synth`` (2,915 registers, one more than the 2.1 top's synthesis),
and nothing of it enters the layout.

.. list-table::
   :header-rows: 1

   * - figure
     - routed top
     - trial
   * - setup slack, func, slow / fast
     - +0.472 / +1.535 ns
     - +0.472 / +1.535 ns
   * - hold slack, func, slow / fast
     - +0.319 / +0.109 ns
     - +0.319 / +0.109 ns
   * - hold slack, shift, slow / fast
     - +0.424 / +0.137 ns
     - +0.424 / +0.137 ns
   * - Metal2 / Metal3 / Metal4 / Metal5 of the 18 nets
     - 130 / 266 / 124 / 0 um
     - 267 / 584 / 290 / 549 um
   * - Via1 / Via2 / Via3 / Via4 cuts of the 18 nets
     - 68 / 52 / 2 / 0
     - 74 / 68 / 14 / 10

Metal1 changed only under the new Via1 cuts, and TopMetal1 and TopMetal2
not at all. On the new paths the flag's D keeps +2.898 ns of setup and
+0.292 ns of hold, and bit 15 into the response slots +1.764 ns and
+0.580 ns, each at its worse corner. From the copied start to the merged
GDS the stage took about a minute (edits 2 s, route 3 s, final report and
GDS 53 s), the two proofs 21 s and 22 s, the stage report 96 s and the
frozen check 58 s.

Failed on the way
-----------------

The top was built three times while this trial ran, and each build renamed
the reset tree's branches and the repair buffers. The first edit list,
traced on the build before the partition was rebuilt, used a NAND gate of
the overrun counter's own logic, which the next build no longer had. The
second named a reset branch that the third lacked. The edit step now
checks the netlist's checksum before it edits. The spares came FIRM and
under dont_touch, as did their tie nets, so the first edit stopped on
ODB-0370. The equivalence tool refused its setting for unread spare
registers on this top (``tools/README.rst``), and the unread spare flops
pass without it.

Not checked
-----------

Only the frozen group of sign-off was run, so DRC, LVS, antennas on the
GDS and the electrical limits are unchecked on the trial. The diode rule
was exercised on a case only, since no net of the trial is driven by a
partition. The routed netlist was not simulated, and the scan shift
through the chain that holds the used flop was not run. A metal-only fix
cannot resize or buffer, so a path that missed would need other spares.
