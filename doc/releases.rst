Releases
========

The aligner has seven releases. Releases 1.0 and
1.1 run at 133.0 MHz. Releases 2.0 to 2.4 form the 150.0 MHz grade, which
drops into the place of release 1.0; 2.1 adds spare cells for metal-only
fixes, 2.2 is the first such fix, 2.3 is a low-power build of 2.2, and 2.4
is 2.3 with the mended LMS gain update. Releases 1.0 to 2.3 are built and
signed off at commit ``164b13a``, and this tree builds release 2.4 alone. Releases 1.0 to 2.2
are each a commit from whose clean checkout ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt the layouts and signed them off under the
release bars, and ``make handoff`` wrote the integration views. Every such
release run also rebuilt and signed off the releases before it. Release
2.3 is ``f315bb7``, whose clean checkout signed off its two configurations;
the full release run came from ``aa1f783``, which adds only records and
documents to it, and covered all six releases. Release 2.4 is
``dd758fa``, whose clean checkout rebuilt and signed off its two
configurations under the release bars and wrote its hand-off; releases 1.0
to 2.3 were not rebuilt in that run, since this tree no longer builds them.
The newest release comes first below.
The figures are at the slow corner (1.08 V, 125 C) with 5 % OCV unless
stated.

Release 2.4
-----------

:Commit: ``dd758fa`` (release run from its clean checkout; figures in ``runs/release-2.4.rst``)
:Configurations: ``band-150-lp`` and ``aligner-150-lp``
:Run records: ``runs/release-2.4.rst``

Release 2.4 is release 2.3 with the LMS gain update that reaches any seam
phase: the partition's lower edge is taken before the band's gain, and each
part of the gain steps toward ``1024 Con / Pb`` (the specification's
section "Release 2.4"). Releases 1.0 to 2.3 carry the earlier update, which
converges only while a seam's phase is within 90 degrees and otherwise runs
the gains into the rails; they are built and handed off at commit
``164b13a``. Release 2.4 is built from the tree's sources by the flow of
release 2.3 on the footprints of the released levels, and drops into the
place of release 2.3.

.. list-table::
   :header-rows: 1

   * - target at 150 MHz
     - limit or goal
     - band-150-lp
     - aligner-150-lp
     - source
   * - power on the bench workload
     - 13.2 mW and 82.0 mW
     - 13.17 mW (2.3: 12.92)
     - 79.25 mW (2.3: 78.19)
     - sign-off
   * - clock
     - 6.667 ns
     - setup slack +0.504 ns
     - setup slack +0.461 ns
     - sign-off
   * - hold, both modes, slow and fast
     - 0 ns
     - +0.125 ns
     - +0.120 ns
     - sign-off
   * - ports, pins, pin order, outline
     - those of 2.3
     - equal to the footprint
     - equal to the footprint
     - footprint comparison, sign-off (frozen)
   * - seam cases from the reset gain, 300 windows
     - every seam within a few percent of 1
     - 
     - ``seam_phase`` 0.8, 0.7, 1.5 %; ``seam_matched`` 0.7, 2.2, 1.2 %
     - ``tb/run.sh``
   * - spare check, distance to a spare
     - 400 um and 650 um
     - 7 of 7, 373.1 um
     - 7 of 7, 588.7 um
     - spare check
   * - top registers from ``clk_smp``
     - 3.0 ns and 0.5 ns skew
     - 
     - 2.079 to 2.431 ns, skew 0.353 ns
     - trunk report (22 of 22)
   * - served registers' setup slack, tenth percentile
     - 0.32 ns and 1.28 ns
     - 0.731 ns
     - 1.373 ns
     - ``served-slack``
   * - gate enables
     - 
     - 
     - 676 of 676
     - project's checks
   * - DRC, LVS, antenna
     - no violation
     - clean
     - clean
     - sign-off
   * - mutants
     - 85 %, 70 % in control
     - 100 %, 85 %
     - 86.7 %, 85 %
     - sign-off
   * - coverage
     - 90 % lines and branches
     - 100 %, 100 %
     - 99.0 %, 98.7 %
     - sign-off

Limits of release 2.4:

- The top's balance step reads offsets measured on a routed top of its own
  placement (``flow/aligner/balance_offsets_150_lp.txt``). A change ahead of
  the tree step (sources, partition views, placement settings) needs
  ``make aligner-balance-offsets`` and a build from the tree stage again:
  with offsets of another placement the sets stood 0.529 ns apart.
- Thin margins: the partition's power is 13.172 mW against 13.2 mW, and the
  flat check's fast-corner hold and the least SRAM input hold are +0.058 ns.
- The seam cases cover seams at 180 degrees with real ratios; no bench run
  drives a 90 or 135 degree seam, a complex target, a quiet seam or a
  ``GAIN_N`` write between the LMS's gain sample and its update.
- The top's netlist has 23 inferred gates more than its synthesized
  netlist (copies of gates over eight registers, ``clockgate$_N``).
- Sign-off (version 1.6d) ran 862 of the kit's KLayout rules on both
  levels, the extra decks among them; density was not checked.

Release 2.3
-----------

:Commit: ``f315bb7``
:Configurations: ``band-150-lp`` and ``aligner-150-lp``
:Run records: ``runs/release-2.3.rst``, ``runs/release/2.3/`` (verdict
   lines, trunk report, spare check reports), ``runs/power-2.2.rst``

Release 2.3 has the function of release 2.2, from the same RTL, and drops
into its place. Synthesis infers clock gates from the registers' load
enables (39 in the partition, 96 in the top), the partition's sample clock
leaves are smaller buffers, and the partition's cells are sized down to a
0.45 ns setup margin. In the top the inferred gates hang on taps of their
own, balanced on the registers behind them, and the spare clusters stand at
the centres of their registers. From a clean checkout of the commit,
``make -j 2 signoff-150-lp SIGNOFF_FLAGS=--release`` signed off both levels
with SIGNOFF PASS, and every project check of the target passed.
``make handoff HANDOFF_RELEASE=2.3`` wrote its views with new spare lists,
and both abstracts equal release 2.2's but for their antenna lines. A clean
checkout of ``aa1f783`` (the release commit with records added) then ran
``make -j 3 signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS on all eleven
configurations with every project check passing, and the views of 1.0 to
2.3 equal to their manifests (``runs/release-2.3.rst``).

.. figure:: ../runs/figures/aligner-150-lp_gates.png
   :width: 90 %

   Part of the routed top of release 2.3 with its clock gates highlighted.

.. list-table::
   :header-rows: 1

   * - target at 150 MHz
     - limit or goal
     - band-150-lp
     - aligner-150-lp
     - source
   * - power on the bench workload
     - 13.2 mW and 82.0 mW
     - 12.92 mW (2.2: 14.69)
     - 78.19 mW (2.2: 91.18)
     - sign-off
   * - clock
     - 6.667 ns
     - setup slack +0.494 ns
     - setup slack +0.380 ns
     - sign-off
   * - hold, both modes, slow and fast
     - 0 ns
     - +0.121 ns (fast)
     - +0.121 ns
     - sign-off
   * - ports, pins, pin order, outline of 2.1
     - unchanged
     - 0 changes
     - 0 changes
     - sign-off (frozen)
   * - flat timing on the kit's Liberty
     - above +0.1 ns
     -
     - setup +0.203 ns, hold +0.053 ns
     - ``flat timing``
   * - served registers' setup slack, tenth percentile
     - 0.32 ns and 1.28 ns
     - 0.757 ns
     - 1.364 ns
     - ``served-slack``
   * - spare check, distance to a spare
     - 400 um and 650 um
     - 7 of 7, 351.5 um
     - 7 of 7, 606.8 um
     - spare check
   * - top registers from ``clk_smp``, ``clk_bN`` capture registers
     - 3.0 ns and 0.5 ns skew; 1.0 ns
     -
     - 2.011 to 2.503 ns, skew 0.492 ns; 0.909 to 0.953 ns
     - trunk report (22 of 22)
   * - gate enables, SRAM hold
     -
     -
     - 560 of 560; 30 of 30 (+0.053 ns)
     - project's checks
   * - DRC, LVS, antenna
     - no violation
     - clean
     - clean
     - sign-off
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 100 %, 85 %
     - 86.7 %, 85 %
     - sign-off
   * - coverage
     - 90 % lines and branches
     - 100 %, 100 %
     - 99.7 %, 99.5 %
     - sign-off

Limits of release 2.3:

- The thinnest margins are the SRAM input hold at the fast corner,
  +0.053 ns (``u_adapt.u_history.g_memory[3]``, ``A_DIN[6]``; 2.2:
  +0.079 ns) in the flat check and the SRAM report, and the top registers'
  skew in the trunk report, 0.492 ns against 0.5 ns.
- The balance step of the top estimates clock wires with values measured on
  the routed clock nets of the first layout of this top (1.104 ohm/um and
  0.1396 fF/um). A layout that routes its clock on other layers needs them
  measured again.
- Banks whose enable synthesis does not take are not gated: the history
  read capture has no load enable in the RTL, and the history write packing
  and the fetched tap sets keep their multiplexers.
- The top's power counts each band at its own bench's figure (12.92 mW);
  on the top's workload the power analysis puts the bands at 13.50 to
  14.30 mW, and the block at 81.73 mW against sign-off's 78.19 mW.
- The ``scan_in[11]`` chain input still carries four
  ``sg13g2_dlygate4sd3_1`` ahead of its first flop, as in 2.1 and 2.2. They
  come from the ``func`` hold repair: the port's minimum input delay is 0 ns
  against ``clk_smp``, and the flop is clocked about 0.97 ns after the pin
  at the fast corner. A ``func`` false path into the scan inputs would
  remove them but changes the constraints that 2.0 to 2.2 share, so it was
  not made (``runs/release-2.3.rst``).
- The power cases come from an activity harness that restates the benches'
  stimulus tasks (they are local to the locked bench) and checks nothing.

Release 2.2
-----------

:Commit: ``0cc1959``
:Configurations: ``band-150-eco2`` and ``aligner-150-eco2``
:Run records: ``runs/release-2.2.rst`` (release run), ``runs/release/2.2/``
   (verdict lines, trunk report, spare check reports, manifest),
   ``runs/eco2.rst`` (the fix)

Release 2.2 is release 2.1 changed in the metal and via layers alone,
through its spare cells: in the partition a lane never reads -2048
(symmetric lanes), and in the top ``STATUS`` bit 19 ``SEAM_LOST`` is a
sticky flag set when the LMS update skips a seam with valid history. The
edit lists were derived from the patched RTL's synthesized cones, proved
equal to it before routing, and routed on copies of the 2.1 levels with no
cell added, removed, resized or moved. From a clean checkout of the commit,
``make -j 4 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4`` signed off all
nine configurations of releases 1.0 to 2.2 again, each with SIGNOFF PASS,
and ``make handoff`` wrote the views of all five releases; those of 1.0 to
2.1 equal their manifests, and both abstracts of 2.2 equal 2.1's but for
their antenna lines.

.. figure:: ../runs/figures/aligner-150-eco2_spares.png
   :width: 90 %

   The routed top of release 2.2 with the spares and nets of the fix
   highlighted.

.. list-table::
   :header-rows: 1

   * - target at 150 MHz
     - limit or goal
     - band-150-eco2
     - aligner-150-eco2
     - source
   * - clock
     - 6.667 ns
     - setup slack +0.384 ns
     - setup slack +0.385 ns
     - sign-off
   * - hold, both modes, slow and fast
     - 0 ns
     - +0.138 ns (fast)
     - +0.109 ns (func, fast)
     - sign-off
   * - metal-only fix
     - 0 cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - sign-off (goals, frozen)
   * - nets rerouted
     - at most 75 and 50
     - 72
     - 37
     - sign-off
   * - base layers, clock tree, ports, pins, pin order, outline of 2.1
     - unchanged
     - 0 changes
     - 0 changes
     - sign-off (frozen)
   * - layers changed by the fix
     - Metal1 to Metal4 / Metal5
     - Metal1 (via landings) to Metal4
     - Metal1 (via landings) to Metal5
     - ``metal-layers``
   * - new paths, worst setup / hold
     - 0 ns
     - +0.945 / +0.453 ns
     - +1.167 / +0.324 ns
     - ``metal-paths``
   * - spare check, distance to a free spare
     - 400 um and 650 um
     - 8 of 8, 375.6 um (24 spares used)
     - 8 of 8, 617.0 um (12 used)
     - spare check
   * - trunk, gate enables, SRAM hold, flat timing
     - as 2.1
     - 
     - 22 of 22; 20 of 20; 30 of 30 (+0.079 ns); 12 of 12, setup +0.112 ns
     - project's checks
   * - power on the bench workload
     - 
     - 14.69 mW
     - 91.18 mW
     - sign-off
   * - DRC, LVS, antenna
     - no violation
     - clean
     - clean
     - sign-off
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 100 %, 85 %
     - 86.7 %, 85 %
     - sign-off
   * - coverage
     - 90 % lines and branches
     - 100 %, 100 %
     - 99.7 %, 99.5 %
     - sign-off

Release 2.1
-----------

:Commit: ``0cc5a2f``
:Configurations: ``band-150-spare`` and ``aligner-150-spare``
:Run records: ``runs/release-2.1.rst`` (release run), ``runs/release/2.1/``
   (verdict lines, trunk report, spare check reports, manifest),
   ``runs/spare-placement-2.1.rst`` and ``runs/trial-eco-2.1.rst``

Release 2.1 is the 150 MHz grade of release 2.0 laid out again with 1,305
spare cells, so that a later fix can be made in the metal and via layers
alone. Each partition holds four clusters of 45 cells and the top holds
thirteen, one of them in each of the six memory pin channels
(``doc/specification.rst``, "Spare cells"). Function, RTL, bench and
constraints are those of release 2.0. Both levels keep the outline, pins,
pin order and supply pins of release 1.0, so 2.1 drops into the place of
releases 1.0 and 2.0. Spare flops are on the clocks and chains of their
clusters, and the project's spare check holds every cluster, tie, input,
output, clock and chain of both routed levels to the plan.

A metal-only ECO stage is part of the flow (``make GRADE=150 SPARE=1
metal-...``). It was tried, unreleased, on a copy of the routed top, where
a sticky status flag was made from seven spares with no cell added or moved
(``runs/trial-eco-2.1.rst``). The spare placement and the fixes of the two
review findings of release 2.0 are recorded in
``runs/spare-placement-2.1.rst``.

From a clean checkout of the commit, ``make -j 3 signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5`` rebuilt releases 1.0, 1.1, 2.0 and
2.1 and signed off all seven configurations again, each with SIGNOFF PASS.
The project's scripts ran on every layout, the spare check among them.
``make handoff`` then wrote the views of all four releases. Those of 1.0,
1.1 and 2.0 equal their release manifests, and both abstracts of 2.1 equal
1.0's but for their antenna lines.

.. figure:: figures/aligner-150-spare_spares.png
   :width: 90 %

   The routed top of release 2.1 around its 13 spare clusters, which are
   highlighted.

Every figure in the table is from the release run, with release 2.0's
figure beside it.

.. list-table::
   :header-rows: 1

   * - target at 150 MHz
     - limit or goal
     - band-150-spare
     - aligner-150-spare
     - release 2.0 (band, top)
     - source
   * - clock
     - 6.667 ns
     - setup slack +0.540 ns
     - setup slack +0.385 ns
     - +0.506, +0.407 ns
     - sign-off
   * - hold, both modes, slow and fast
     - 0 ns
     - +0.138 ns (fast)
     - +0.109 ns (func, fast), +0.436 ns (shift, slow)
     - +0.147; +0.116, +0.089 ns
     - sign-off
   * - recombiner port budget, FIFO crossing, bench
     - as release 2.0
     - 6.4 ns
     - met; 1.000 sample per clock, update every 8,192 cycles, latency 12
     - as 2.1
     - sign-off, bench ``workload``
   * - recombiner port registers
     - 1.2 ns, skew 0.5 ns
     -
     - 0.86 to 0.88 ns, skew 0.024 ns (116 registers and 4 spare flops)
     - 0.76 to 0.77, 0.014 ns
     - trunk report
   * - top registers and SRAM clock pins
     - 3.0 ns, skew 0.5 ns
     -
     - 2.03 to 2.34 ns, skew 0.313 ns
     - 2.19 to 2.57, 0.379 ns
     - trunk report
   * - partition clock pins
     - within 0.3 ns
     -
     - 0.007 ns
     - 0.018 ns
     - trunk report
   * - partition registers
     - 4.6 ns, skew 0.5 ns
     -
     - 3.33 to 3.46 ns, skew 0.123 ns
     - 3.40 to 3.48, 0.056 ns
     - trunk report
   * - clk_bN capture registers
     - 1.0 ns, skew 0.5 ns
     -
     - 0.87 to 0.88 ns, skew 0.010 ns
     - 0.82 to 0.83, 0.013 ns
     - trunk report
   * - regional gate enables
     - setup and hold against the gate's clock
     - setup +1.333 ns (band gate), +1.637 ns (active-tap gate), hold +0.775 ns (fast)
     - setup +2.015 ns, hold +0.537 ns (fast)
     - +1.052, +1.890, +0.784; +2.428, +0.588 ns
     - gate-enable check
   * - flat timing across the hierarchy
     - 0 ns
     -
     - setup +0.152 ns, hold +0.079 ns (func, fast), +0.108 ns (shift, fast), +0.400 ns (shift, slow)
     - +0.216, +0.080, +0.096, +0.009 ns
     - flat timing check
   * - SRAM input hold, fast
     - 0 ns
     -
     - +0.079 ns (tap table ``A_DIN[35]``)
     - +0.080 ns
     - SRAM hold check
   * - ports, pins, pin order, outline of release 1.0
     - unchanged
     - 0 changes
     - 0 changes
     - 0, 0
     - sign-off frozen
   * - static IR drop
     - 1.5 % per level
     - 0.04 %
     - 0.21 %
     - 0.06, 0.22 %
     - sign-off (fed over the block's supply pins)
   * - power on the bench workload
     -
     - 14.61 mW (partition bench)
     - 90.86 mW (partitions included)
     - 14.97, 91.54 mW
     - sign-off
   * - placed cells, spares included (no fill)
     -
     - 14,658
     - 24,372 (block 83,004)
     - 14,602, 23,641 (82,049)
     - sign-off
   * - placed cells of the design, spares left out
     - 83,500 planned (band 17,500, top 13,500)
     - 14,478
     - 23,787 (block 81,699)
     - as above
     - sign-off less the spare count
   * - spare cells
     - 45 a cluster
     - 180 in 4 clusters
     - 585 in 13 clusters
     - none
     - spare check
   * - spare check (mix, ties, inputs, outputs, clocks, chains, distance)
     - 7 items; 400 um and 650 um
     - 7 of 7, worst 376 um
     - 7 of 7, worst 617 um
     -
     - spare check
   * - DRC and LVS
     - no violation
     - clean
     - clean
     - clean
     - sign-off
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - as 2.1
     - sign-off
   * - coverage
     - 90 % lines and branches
     - 100 %, 100 %
     - 99.7 %, 99.4 %
     - as 2.1
     - sign-off

Where a figure of release 2.0 got worse, the cause is known and the target
still holds with room:

- Top setup (+0.407 to +0.385 ns). The worst path is now a history read
  (5.57 ns of clock-to-output) into its capture register in the pin channel
  of memory 2. That memory is clocked 0.17 ns after the register on the
  history gate's tree, which was built anew with the 24 spare flops of the
  channel clusters on it.
- Top hold at the fast corner (+0.116 to +0.109 ns) and SRAM input hold
  (+0.080 to +0.079 ns). These are the same class of path as in 2.0,
  history write data and tap table data into the memories' data inputs,
  met with the repair's margin.
- Partition hold (+0.147 to +0.138 ns) and partition register skew (0.056
  to 0.123 ns). The chains are now stitched after a real first placement,
  whereas release 2.0's partition skipped it and stitched in netlist order.
  The worst hold is therefore a chain step into a lockup latch, and the
  partition's tree was built on the new placement with 14 spare flops on
  it.
- Flat setup in func (+0.216 to +0.152 ns, timed on the kit's slower cell
  Liberty). The path is the correlator's multiply into ``product[1][22]``,
  whose capture clock arrives 0.16 ns earlier than in 2.0 and its data
  0.09 ns earlier, because the correlator's branch was balanced anew with
  the gate clocked at 1.05 ns (1.45 ns in 2.0). The same move takes the
  correlator gate's enable setup from +3.43 to +2.02 ns.
- Active-tap gate enable (+1.890 to +1.637 ns), recombiner skew (0.014 to
  0.024 ns) and the clk_bN insertion (0.83 to 0.88 ns). These come from the
  trees of the rebuilt layouts, with spare flops on the recombiner's local
  tree and on ``clk_b``.

Limits of release 2.1:

- The thinnest margins are the SRAM input hold at the fast corner,
  +0.079 ns, the top's hold, +0.109 ns, and the flat setup in func on the
  kit's Liberty, +0.152 ns (the correlator's multiply).
- The 302 nets that the hold-apart step keeps from the repair stay
  dont-touch in the routed top. Padding shift in the routed repair put
  about 1.8 ns of delay cells on the chain input ``scan_in[11]``, whose
  func setup is +0.81 ns (``runs/spare-placement-2.1.rst``).
- The spare distance bounds (400 um in the partition, 650 um in the top)
  were set from the 2.1 layouts, not derived from a timing budget. A fix is
  metal-only only within a cluster and its neighbour, with at most two
  delay cells of hold on a path.
- The metal-only stage works on the top. A partition fix would need the
  same stage on the partition, which was not written or tried. The trial
  was checked by the frozen, routing, antenna and electrical groups, the
  router and the equivalence proof, not by DRC, LVS or timing sign-off, and
  its edit list is tied to one build of the top
  (``runs/trial-eco-2.1.rst``).
- The equivalence tool refuses to leave the spare flops unread unless every
  register is reset through a clear pin. The partition's run therefore
  proves the function with registers free and names the 16 spare flops
  from the netlist. Their own connections rest on the spare check and the
  scan shift check.

Release 2.0
-----------

:Commit: ``ee8984b``
:Configurations: ``band-150`` and ``aligner-150``
:Run records: ``runs/release-2.0.rst`` (release run), ``runs/release/2.0/``,
   ``runs/grade150-baseline.rst`` and ``runs/grade150-top.rst``

Release 2.0 runs the function of release 1.1 with ``clk_smp`` and
``clk_b0`` to ``clk_b3`` at 150.0 MHz (6.667 ns) and drops into the place of
release 1.0. Both levels keep the outline, pins, pin order and supply pins
of 1.0, which the ``[frozen]`` table of sign-off holds against the routed
1.0 layouts, and both abstracts equal 1.0's but for their antenna areas.
The RTL and bench are those of release 1.1, unchanged. The grade was closed
by placing each history capture register beside its memory output, a
2.0 ns budget for the partition's gate controls, synthesis and repair at
the shorter period, and a timing repair stage on the routed top
(``runs/grade150-baseline.rst``, ``runs/grade150-top.rst``).

From a clean checkout of the commit, ``make -j 2 signoff
SIGNOFF_FLAGS=--release`` rebuilt releases 1.0, 1.1 and 2.0 and ended
SIGNOFF PASS on all five configurations, and the project's scripts passed
on every top layout.

.. figure:: ../runs/figures/aligner-150_capture.png
   :width: 90 %

   Release 2.0, the history capture registers in the memories' pin
   channels.

Every figure in the table is from the release run.

.. list-table::
   :header-rows: 1

   * - target at 150 MHz
     - limit or goal
     - band-150
     - aligner-150
     - source
   * - clock
     - 6.667 ns (150.0 MHz)
     - setup slack +0.506 ns
     - setup slack +0.407 ns
     - sign-off
   * - hold, both modes, slow and fast
     - 0 ns
     - +0.147 ns (fast)
     - +0.116 ns (func, fast), +0.089 ns (shift, slow)
     - sign-off
   * - recombiner port budget
     - 4.334 ns in and out, input at least 1.5 ns
     -
     - met
     - sign-off port budgets
   * - capture FIFO crossing
     - 6.6 ns at most (6.4 ns set)
     - 6.4 ns
     -
     - sign-off ``max_delays_ns``
   * - throughput
     - 1 sample per clock per band
     -
     - 1.000
     - bench ``workload`` at 6.667 ns
   * - LMS update
     - every 8,192 cycles
     -
     - 8,192
     - bench ``workload``
   * - latency
     - 12 cycles, equal in all bands
     -
     - 12
     - bench ``workload``, ``phases``, ``gate``
   * - recombiner port registers
     - 1.2 ns, skew 0.5 ns
     -
     - 0.76 to 0.77 ns, skew 0.014 ns
     - trunk report
   * - top registers and SRAM clock pins
     - 3.0 ns, skew 0.5 ns
     -
     - 2.19 to 2.57 ns, skew 0.379 ns
     - trunk report
   * - partition clock pins
     - within 0.3 ns
     -
     - 0.018 ns
     - trunk report
   * - partition registers
     - 4.6 ns, skew 0.5 ns
     -
     - 3.40 to 3.48 ns, skew 0.056 ns
     - trunk report
   * - clk_bN capture registers
     - 1.0 ns, skew 0.5 ns
     -
     - 0.82 to 0.83 ns, skew 0.013 ns
     - trunk report
   * - regional gate enables
     - setup and hold against the gate's own clock
     - setup +1.052 ns (band gate), +1.890 ns (active-tap gate), hold +0.784 ns (fast)
     - setup +2.428 ns, hold +0.588 ns (fast)
     - gate-enable check
   * - flat timing across the hierarchy
     - 0 ns
     -
     - setup +0.216 ns, hold +0.080 ns (func, fast), +0.009 ns (shift, slow)
     - flat timing check
   * - ports, pins, pin order, outline of release 1.0
     - unchanged
     - 0 changes
     - 0 changes
     - sign-off frozen
   * - outline
     - band 342,000 um2, top 5,220,000 um2
     - 338,948 um2
     - 5,175,625 um2
     - sign-off goals
   * - static IR drop
     - 1.5 % per level
     - 0.06 %
     - 0.22 %
     - sign-off (fed over the block's supply pins)
   * - power on the bench workload
     -
     - 14.97 mW (partition bench)
     - 91.5 mW (partitions included)
     - sign-off
   * - placed cells (no fill or taps)
     - 83,500 planned (band 17,500, top 13,500)
     - 14,602
     - 23,641 (block 82,049)
     - sign-off
   * - DRC and LVS
     - no violation
     - clean
     - clean
     - sign-off
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - sign-off
   * - coverage
     - 90 % lines and branches
     - 100 % lines, 100 % branches
     - 99.7 % lines, 99.4 % branches
     - sign-off

Limits of release 2.0:

- The thinnest margins are the flat hold in shift at the slow corner,
  +0.009 ns at a scan input of the correlator's product register, and the
  flat setup in func, +0.216 ns.
- The top's global route left 2 overflowing edges, which the detailed
  router closed.
- The chains keep release 1.0's ports with the flops in another order
  (``doc/integration.rst``).
- The partition skipped the first placement, since every pin was placed,
  and its chains were stitched in netlist order. Release 2.1 places first.

Release 1.1
-----------

:Commit: ``5b9e489``
:Configurations: ``aligner-eco1``, on the partitions of release 1.0
:Run records: ``runs/release-1.1.rst`` (release run), ``runs/release/1.1/``,
   ``runs/eco1.rst`` and ``runs/aligner-mutant-survivors.rst``

Release 1.1 adds ``HOLD`` (bits 14:12 of ``CTRL``), a per-band hold of the
LMS update, by a functional ECO on the routed top of release 1.0 with
placement frozen (``runs/eco1.rst``). The partitions and their views are
those of release 1.0. From a clean checkout of the commit, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt release 1.0, made the ECO on its routed
top, ran the sign-off command under the release bars on ``band``,
``aligner`` and ``aligner-eco1`` and then the project's own checks on both
top layouts. ``make handoff`` wrote the views of both releases. All three
configurations ended SIGNOFF PASS.

.. figure:: ../runs/figures/aligner_eco1_cells.png
   :width: 60 %

   Release 1.1, the cells added by the ECO on the routed top.

Every figure in the table is from the release run, configuration
``aligner-eco1``, except where another run is named. The release 1.0 column
is from the release run of ``9d56bc7``.

.. list-table::
   :header-rows: 1

   * - target
     - goal or limit
     - release 1.0
     - release 1.1
     - source
   * - setup slack, slow
     - 0 ns
     - +0.661 ns
     - +0.661 ns
     - sign-off
   * - hold slack, worst corner
     - 0 ns
     - +0.075 ns (func, fast)
     - +0.075 ns (func, fast)
     - sign-off
   * - cells added by the ECO
     - 690
     -
     - 45
     - sign-off goals
   * - cells removed by the ECO
     - 470
     -
     - 22
     - sign-off goals
   * - released cells moved
     - 0
     -
     - 0
     - sign-off goals
   * - nets rerouted
     - 1,320
     -
     - 164
     - sign-off goals
   * - ports, pins, pin order, outline, placement, clock tree of 1.0
     - unchanged but for the listed exceptions
     -
     - unchanged
     - sign-off frozen
   * - scan chain 13
     -
     - 362 flops
     - 365 flops
     - scan shift check
   * - power on the bench workload
     -
     - 78.61 mW
     - 78.65 mW
     - sign-off
   * - mutants, all and control
     - 26 of 30, 14 of 20 in control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - sign-off
   * - coverage
     - 90 % lines and branches
     - 99.7 %, 99.4 %
     - 99.7 %, 99.4 %
     - sign-off
   * - DRC and LVS
     - no violation
     - clean
     - clean
     - sign-off

The release 1.0 views that this run rebuilt equal the 1.0 release's by
checksum (GDS and SPEF once their header dates are masked), so the ECO
started from the released layout. A stricter antenna check was added after
the release commit and found no marker on the merged GDS files of this run.
It has since been removed, because it was an edited copy of the kit's
antenna deck, and antennas are a check that sign-off makes and the project
does not write.

With ``HOLD`` at 0 the 1.1 design passes every run of the 1.0 bench
unchanged (``make eco1-bench-1.0``), and the 1.1 bench adds a run ``hold``.
That run releases a held band and checks that its delay steps toward band 0
from the next update. The run ends before the band settles, so its
convergence after release is judged by direction, not by the final value
(``runs/eco1.rst``). The seven mutant survivors of the top are answered in
``runs/aligner-mutant-survivors.rst``.

Release 1.0
-----------

:Commit: ``9d56bc7``
:Configurations: ``band`` and ``aligner``
:Run records: ``runs/release-1.0.rst`` (release run), ``runs/release/``
   (``band_signoff.txt``, ``aligner_signoff.txt``, ``MANIFEST``),
   ``runs/flow-correlation.rst`` and ``runs/aligner-signoff-4.rst``

From a clean checkout of the commit, ``make signoff SIGNOFF_FLAGS=--release``
rebuilt both levels to GDS and ran the sign-off command under the release
bars on each, followed by the project's own checks, and ``make handoff``
wrote the integration views. Both levels ended SIGNOFF PASS.

.. figure:: figures/aligner_routed.png
   :width: 70 %

   Release 1.0, the routed top with its 13 memories and four partitions.

Every figure in the table is from the release run, except where another run
is named.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - band
     - aligner
     - source
   * - clock
     - 7.518 ns (133.0 MHz)
     - setup slack +0.738 ns
     - setup slack +0.661 ns
     - sign-off
   * - hold, both modes, slow and fast
     - 0 ns
     - +0.137 ns (func, fast)
     - +0.075 ns (func, fast)
     - sign-off
   * - throughput
     - 1 sample per clock per band
     -
     - 1.000
     - bench ``workload``
   * - LMS update
     - every 8,192 cycles
     -
     - 8,192
     - bench ``workload``
   * - latency, converter port to recombiner port
     - 12 cycles, equal in all bands
     -
     - 12
     - bench ``workload``, ``phases``, ``gate``
   * - recombiner port registers
     - 1.2 ns, skew 0.5 ns
     -
     - 0.82 to 0.84 ns, skew 0.017 ns
     - trunk report
   * - top registers and SRAM clock pins
     - 3.0 ns, skew 0.5 ns
     -
     - 2.05 to 2.36 ns, skew 0.31 ns
     - trunk report
   * - partition clock pins
     - within 0.3 ns
     -
     - 0.014 ns
     - trunk report
   * - partition registers
     - 4.6 ns, skew 0.5 ns
     -
     - 3.29 to 3.39 ns, skew 0.087 ns
     - trunk report
   * - clk_bN capture registers
     - 1.0 ns, skew 0.5 ns
     -
     - 0.87 to 0.90 ns, skew 0.019 ns
     - trunk report
   * - regional gate enables
     - setup and hold met against the gate's own clock
     - setup +0.914 ns, hold +0.698 ns (fast)
     - setup +3.579 ns, hold +0.537 ns (fast)
     - gate-enable check
   * - flat timing across the hierarchy
     - 0 ns
     -
     - setup +0.330 ns, hold +0.035 ns (func), +0.076 ns (shift)
     - flat timing check
   * - outline
     - band 342,000 um2, top 5,220,000 um2
     - 338,948 um2
     - 5,175,625 um2
     - sign-off goals
   * - static IR drop
     - 1.5 % per level
     - 0.03 %
     - 0.19 %
     - sign-off (fed over the block's supply pins)
   * - power on the bench workload
     -
     - 12.7 mW (partition bench)
     - 78.6 mW (partitions included)
     - sign-off
   * - placed cells (no fill or taps)
     - 83,500 planned (band 17,500, top 13,500)
     - 14,280
     - 23,446 (block 80,566)
     - sign-off
   * - DRC and LVS
     - no violation
     - clean
     - clean
     - sign-off
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - sign-off
   * - coverage
     - 90 % lines and branches
     - 100 % lines, 100 % branches
     - 99.7 % lines, 99.4 % branches
     - sign-off

The timing of each routed stage in the flow reads the same slack as
sign-off on both levels (``runs/flow-correlation.rst``,
``runs/aligner-signoff-4.rst``). The top's global route left 5 overflowing
edges in the correlator, which the detailed router closed
(``runs/aligner-signoff-4.rst``).

Limits of every release
-----------------------

- Mutants survive within the bars. Three control mutants of the partition
  are reset values of the last FIR delay-line stages that no output shows
  (``runs/band-partition-bench.rst``), and seven survive in the top. For
  each of the top's, the input sequences tried and the reason that no
  output shows it are in ``runs/aligner-mutant-survivors.rst``. Two gate
  mutants show only in power, and no legal observer inside the design was
  found. The others are reset values that no output depends on, one
  redundant term, and one reset that shows only below the minimum ``rst_n``
  width. These are reasoned, not proved.
- The IR-drop figures assume ideal supplies on every top-metal strap, and
  the top's power counts each partition at its own bench's power, so both
  are estimates (``doc/integration.rst``).
- Capture across the capture FIFOs is not one of the block's modes, and
  test generation must follow ``doc/integration.rst``.
- The project's flat timing, gate-enable, trunk and SRAM hold checks time
  the cells with the kit's own Liberty (revision 0.1.4), while the flow,
  sign-off and the partition's views use the platform's copy (revision
  0.1.3), which is about 4 % faster on the partition's long paths. The
  checks' figures therefore stand below sign-off's. The checks were kept on
  the stricter copy (``runs/grade150-baseline.rst``).
- Sign-off's DRC ran only the kit's main rules. The kit's extra rules and
  its density rules were not run on either level in any release, because
  the sign-off command leaves the extra rules out of a release run of over
  10,000 cells and the configurations do not ask for density. The release
  runs of 1.1, 2.0 and 2.1 note both on every configuration
  (``runs/release/1.1/``, ``runs/release/2.0/``, ``runs/release/2.1/``).
  The excerpts of the 1.0 release run keep no note lines. That run used the
  same command version under the same bars, on designs of 12,826 and 16,009
  synthesized cells with configurations that do not ask for density
  either, and the release 1.1 run notes both on the rebuilt 1.0 layouts,
  which equal the released ones.
