Release 2.3
===========

Release 2.3 synthesizes the sources of release 2.2 again with clock gates
inferred from the registers' load enables (``make GRADE=150 LP=1 ...``,
configurations ``band-150-lp`` and ``aligner-150-lp``), places them with the
spare plans of release 2.1 and builds new trees and routes. Release 2.3 is
commit ``f315bb7``: the partition as first signed off at ``1468221`` (its
build is unchanged since), and the top with the inferred gates on taps of
their own and the spare clusters at the centres of their registers
(``58bc4c5`` to ``70e5c12``).

The release run
---------------

In a clean clone of ``f315bb7``, with ``build/`` empty:

.. code-block:: text

   make -j 2 signoff-150-lp SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4    40 minutes 44 seconds

It built releases 1.0 and 2.1 for their pins and frozen starts, built both
levels of 2.3 and signed them off under the release bars, and ran the
project's checks on both levels. Its verdicts and figures equal those of
the full release run below, whose verdict lines (``make release-excerpts``),
trunk report and spare check reports are in ``runs/release/2.3/``:

.. code-block:: text

   SIGNOFF PASS band-150-lp: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
   SIGNOFF PASS aligner-150-lp: 31 passed; not applicable: lock, rebuilt, faults

``lock`` reads a folder beside the checkout that a clone elsewhere does not
have; ``signoff lock`` in the main checkout passed (0 of 50 locked files
missing or changed). Power 12.921 and 78.194 mW against the goals of 13.2
and 82.0 mW (release 2.2: 14.69 and 91.18 mW, so -12.0 % and -14.2 %);
setup +0.494 and +0.380 ns, hold +0.121 and +0.121 ns; mutants 100 % and
86.7 % (control 85 % both); coverage 100 %/100 % and 99.7 %/99.5 %; DRC,
LVS and antenna clean; the top's ``levels`` item read ``band-150-lp``.

Every project check of the target passed: scan shift 2 of 2 and 16 of 16
chains (3 and 2 lockup latches); floorplan targets 14 of 14 and 28 of 28;
spare check 7 of 7 on both levels (worst distance 351.5 um against 400 and
606.8 um against 650); the partition's equivalence EQUIVALENT with the
gates modelled as enables (``scan_en`` held at 0); served-register slack
0.757 ns at the tenth percentile (0.494 ns least) in the partition and
1.364 ns (0.467 ns least) in the top, against 0.32 and 1.28 ns; gate tables
of the specification; trunk report 22 of 22; gate enables 560 of 560, the
least enable hold +0.591 ns (history gate, fast); SRAM hold 30 of 30, worst
+0.053 ns (``u_adapt.u_history.g_memory[3]``, ``A_DIN[6]``, fast corner);
flat timing 12 of 12, func setup +0.203 ns at the slow corner and hold
+0.053 ns at the fast one.

Where the power went
--------------------

Sign-off's own instance lists of release 2.2 (``signoff run ... --only
power``) put 2.70 mW of the partition's 14.69 mW in the clock tree and
8.02 mW in the registers, 1.12 mW of it in the 192 capture FIFO flops and
0.34 mW in the shadow taps, all of them clocked every cycle and loaded
rarely. The top's own part (32.4 mW) held 9.8 mW of clock tree and 17.7 mW
of registers, 5.0 mW of it in banks that synthesis can gate (configuration
registers, counters, response slots, tap fetch, LMS state). The history
read capture (3.0 mW) has no load enable in the RTL, and the history write
packing and the fetched tap sets (2.1 mW) kept their multiplexers in
synthesis, so none of them is gated. The project's breakdown by group and
region is in ``doc/power.rst`` and ``runs/power-2.2.rst``.

Partition
---------

Synthesis inferred 41 gates for 324 flops (FIFO entries, edge samples,
shadow taps and gain); joining gates of one enable left 39, each on 8 flops
or more. The first layout drew 13.31 mW, and its ``clk_b`` registers sat at
0.67 to 0.76 ns from the pin, which with the top's 0.31 ns ahead of the pin
passes the capture side's 1.0 ns.

The scan stitch had treated every gate's output as a tree of its own and put
42 lockup latches into the chains, one beside almost every gate. It now
follows a clock through inferred gates to its parent tree (3 latches). A
run that gave every net behind a gate its own tree (``-clk_nets``) lost the
balance through the gates (``clk_smp`` skew 1.78 ns) and was dropped. A run
with buffers of the tree limited to ``buf_2`` and ``buf_4`` made the trees
deeper (``clk_smp`` at 2.0 to 2.2 ns) and drew more power (13.30 mW).

Taking out the tree step's buffer below each gate saved 0.04 mW but left
256 flops' clock pins at 237 ps of slew at the typical corner, against
sign-off's 150 ps, so the buffers stay. What made the difference was the
leaves of the ``clk_smp`` tree: 106 ``buf_4`` leaves driving 8 flops or
fewer each became ``buf_2`` after the tree step, before the repair
(``flow/common/post_cts_lp.tcl``). Cells on paths with more than 0.45 ns of
setup slack are then sized down (``repair_timing -recover_power``).

.. list-table:: Partition, bench workload, typical corner
   :header-rows: 1

   * - figure
     - release 2.2
     - release 2.3
   * - power
     - 14.69 mW
     - 12.92 mW (-12.0 %)
   * - clock tree, registers, logic (sign-off's groups)
     - 2.70, 8.02, 3.96 mW
     - 2.15, 6.94, 3.83 mW
   * - setup, hold (sign-off)
     - +0.384, +0.138 ns
     - +0.494, +0.121 ns
   * - ``clk_smp`` registers, slow corner, from the pin
     - 1.206 to 1.311 ns (2.1)
     - 1.239 to 1.357 ns
   * - ``clk_b`` registers, slow corner, from the pin
     - 0.503 to 0.512 ns (2.1)
     - 0.646 to 0.683 ns
   * - served registers' setup slack, tenth percentile
     - 0.736 ns (2.1)
     - 0.757 ns (needs 0.32)
   * - spare check
     - 8 of 8, 375.6 um
     - 7 of 7, 351.5 um
   * - mutants, coverage
     - 100 %, 85 %; 100 %, 100 %
     - the same

Top
---

Synthesis inferred 115 gates for 875 flops, 96 after joining: 74 in the
ungated ``clk_smp`` logic and 22 behind the correlator's regional gate, none
behind the history gate. The first top put a tree only below gates with
more than 8 flops and drew 26.05 mW for its own part, but its setup fell to
+0.208 ns, since the gates driving their banks directly were late and slow
at the correlator's counters, and the partition had shown that such gates
fail the clock slew. Every inferred gate now gets a tree, the scan mux of
each ``clk_bN`` drives the partition pin without the buffer that 2.0 to 2.2
put ahead of it (pin at 0.205 ns instead of 0.301 ns), and the routed
repair keeps 0.45 ns of setup for the flat check instead of 0.05 ns. That
top was signed off at ``e7286d5`` (77.778 mW, the row of ``runs/signoff.csv``)
and released from ``937417a`` with two of the project's checks failing.

Trunk: three attempts
~~~~~~~~~~~~~~~~~~~~~

In that top the registers behind the inferred gates arrived 0.35 to 0.6 ns
after their neighbours (top registers 2.292 to 3.037 ns, skew 0.744 ns,
against 3.0 and 0.5 ns), because the tree step balances a gate's clock pin
with the registers beside it, and the gate, its buffer and its own tree
come after. Read on its extracted layout, the lag was 0.33 ns behind a gate
of 8 flops and up to 0.56 ns behind one of 14.

1. The gates on taps of their own, the correlator's behind a tap on its
   regional gate's output: dropped at the tree step, since the correlator's
   gated registers could not be brought earlier than the regional gate and
   came out at a mean of 3.49 ns (placement estimate).
2. The regional gate's output split into a tap for its own registers and
   one for its inferred gates, each at the middle of its sinks: dropped at
   the tree step, since the weak gate cell drove both long wires and the
   balance aim rose to 3.19 ns.
3. Each gate's clock pin moved up its built tree by the lag (this session's
   first try): the tree's upper nets had 8 loads already, copies of their
   drivers added load to the regional gate's output, and the groups' means
   rose to 3.0 to 3.1 ns; dropped at the tree step. The try that stands
   then takes the taps of attempt 1 and the split of attempt 2 with the two
   buffers beside the regional gate, so that its weak output drives two
   short wires, and balances each tap on the registers behind its gates.
   Routed, the groups' means still lay 0.1 to 0.3 ns apart (top registers
   2.063 to 2.655 ns, skew 0.591 ns): the balance step estimated clock
   wires with the platform's ``Metal2`` resistance, 2.49 ohm/um, where the
   routed clock wires lie mostly on ``Metal4`` and ``Metal5`` (14, 19, 27 and
   36 mm on ``Metal2`` to ``Metal5``, 1.10 ohm/um and 0.140 fF/um weighted).
   With those values for the balance step alone, the top registers come to
   2.011 to 2.503 ns and skew 0.492 ns (SRAM clock pins 2.103 to 2.302 ns),
   and the trunk report passes 22 of 22.

The last layout also places the spare clusters that 2.1 puts at a median
at the centre of the smallest Manhattan ball around their registers (the
recombiner's excepted). At the medians the earlier top left eight
registers of the tap fetch and the tap table 650.2 to 676.3 um from a spare;
with only those two clusters moved, the new placement left two correlator
registers 803 and 814 um from a spare flop on their clock; with all six
moved, the worst distance is 606.8 um.

.. list-table:: Top, bench workload, typical corner, bands at 12.92 mW
   :header-rows: 1

   * - figure
     - release 2.2
     - 2.3 at ``e7286d5``
     - release 2.3
   * - power, all levels
     - 91.18 mW
     - 77.78 mW
     - 78.19 mW (-14.2 %)
   * - the top's own part
     - 32.42 mW
     - 26.09 mW
     - 26.51 mW
   * - setup, hold (sign-off)
     - +0.385, +0.109 ns
     - +0.443, +0.112 ns
     - +0.380, +0.121 ns
   * - flat check on the kit's Liberty, func setup and hold
     - +0.112, +0.079 ns
     - +0.218, +0.073 ns
     - +0.203, +0.053 ns
   * - served registers' setup slack, tenth percentile
     - 1.345 ns (2.1)
     - 1.309 ns
     - 1.364 ns (needs 1.28)
   * - top registers from ``clk_smp``
     - 2.05 to 2.36 ns (2.1)
     - 2.292 to 3.037 ns, skew 0.744 ns
     - 2.011 to 2.503 ns, skew 0.492 ns
   * - ``clk_bN`` capture registers from the port
     - 0.815 to 0.824 ns (2.1)
     - 0.909 to 0.953 ns
     - 0.909 to 0.953 ns
   * - gate enables (project's report), SRAM hold
     - 20 of 20; 30 of 30
     - 560 of 560; 30 of 30, worst +0.073 ns
     - 560 of 560; 30 of 30, worst +0.053 ns
   * - trunk report
     - 22 of 22
     - 20 of 22
     - 22 of 22
   * - spare check
     - 8 of 8, 617.0 um
     - 6 of 7, 8 registers at 650.2 to 676.3 um
     - 7 of 7, 606.8 um

The gate taps cost 0.42 mW of the top's own part against ``e7286d5``: the
taps, the two buffers below the correlator gate and the delays ahead of
the early taps. The thinnest margins of release 2.3 are the SRAM input hold
at the fast corner, +0.053 ns in both the flat check and the SRAM report,
and the trunk report's skew, 0.492 ns against 0.5 ns.

Power by case
-------------

In the release run's clone, after the run: ``make power-table
POWER_LEVEL=aligner POWER_RELEASE=2.3`` (24 minutes 35 seconds) reproduced
the partition within +0.01 % of its sign-off (12.923 against 12.921 mW) and
the top's own part within -2.08 % (25.961 against 26.514 mW). Against
release 2.2 (``runs/power-2.2.rst``), in mW:

.. list-table::
   :header-rows: 1

   * - case
     - 2.2 total
     - 2.3 total
     - 2.3 top's own part
   * - full span, adapting
     - 90.43
     - 77.65
     - 25.96
   * - adaptation frozen
     - 79.27
     - 66.87
     - 11.56
   * - narrow span, converter clocks stopped
     - 46.84
     - 39.01
     - 24.50
   * - narrow span, converter clocks running
     - 53.42
     - 43.24
     - 24.63
   * - idle, converter clocks running
     - 39.60
     - 30.42
     - 23.74

By group in the full span, the top's own part is 8.48 mW of clock network,
13.27 mW of registers, 3.23 mW of combinational logic, 0.98 mW of macro
pins and 0.01 mW of leakage; by region, 10.78 mW of ungated ``clk_smp``
logic, 9.16 mW behind the history gate, 5.93 mW behind the correlator gate
and 0.10 mW in the ``clk_bN`` trees and muxes. On the top's workload the
four bands draw 13.50, 14.06, 14.30 and 13.92 mW, so the block draws
81.73 mW where sign-off, which counts each band at its bench's 12.92 mW,
reads 78.19 mW.

Every closed regional gate under the rule leaves at most 10 % of its
region's full-span dynamic power: the history gate 4.7 % and the correlator
gate 2.0 % when adaptation is frozen, a stopped band's gate under 0.1 %.
With its converter clock running, a switched-off band's gate leaves 0.6 to
0.7 %, reported apart as the rule asks.

Levers and what each saved
--------------------------

Sign-off power on the benches' workloads, typical corner, in mW; each step
is a layout that was routed and measured.

.. list-table::
   :header-rows: 1

   * - lever
     - partition
     - top's own part
   * - release 2.2
     - 14.69
     - 32.42
   * - inferred register clock gates (first layouts)
     - 13.31 (-1.38)
     - 26.05 (-6.37)
   * - partition: ``clk_smp`` leaves ``buf_4`` to ``buf_2`` and sizing down
       above 0.45 ns of slack; top: a tree below every gate, ``clk_bN``
       without its pin buffer, 0.45 ns kept in the routed repair
     - 12.92 (-0.39)
     - 26.09 (+0.04)
   * - top: gates on taps of their own, spare clusters at their centres
       (release 2.3)
     -
     - 26.51 (+0.42)

Memories were left as they are: every read feeds a correlator pass, and the
breakdown puts the macro pins at 0.98 mW of the top's own part. The clock
tree lever took the partition's smaller leaves; the top's trunk took no
saving, and its taps for the gates cost 0.42 mW. Clock routing rules for
the upper layers and a trunk tuned against the hold delay cells at the
macro inputs and partition pins were not tried.

The ``scan_in[11]`` input still carries four ``sg13g2_dlygate4sd3_1``
(``input8509``, ``hold12425``, ``hold12426``, ``hold14601``) ahead of its
first flop, ``u_adapt.u_correlator.product[2][1]``, behind the correlator
gate. Traced with OpenROAD's timer on the release run's layout and
parasitics: in ``func`` the port's minimum input delay is 0 ns against
``clk_smp``, while that flop is clocked about 0.97 ns after the clock pin
at the fast corner, so the hold repair of ``func`` pads the path into the
flop's scan input (the cells take 1.17 ns at the fast corner and 2.89 ns at
the slow one; ``func`` hold slack +0.362 ns fast). In ``shift`` the port's
2.0 ns input delay needs none of them (+1.82 ns of hold slack). The fix at
the cause is a ``func`` false path from the ``scan_in`` ports into the scan
inputs, which ``scan_en`` held at 0 leaves unread, with a structural proof
as the exception rule asks. It changes the grade's constraints that
releases 2.0 to 2.2 share, so it was not made in this release.

Releases 1.0 to 2.3 in one release run
---------------------------------------

Two earlier runs of this session covered the older releases in part: a
clean clone of ``aa323e2`` (before this release's top changes) ran ``make
-j 2 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4`` for 103 minutes,
signed off all eleven configurations and stopped on the project's checks of
the 2.3 top of that commit (its spare check, as recorded above); its views
of 1.0 to 2.2 equalled their manifests. The run that stands is the
following one.

In a clean clone of ``aa1f783`` (``f315bb7`` with records and documents
added), with ``build/`` empty:

.. code-block:: text

   make -j 3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4         77 minutes 16 seconds
   make handoff HANDOFF_RELEASE=1.0, 1.1, 2.0, 2.1, 2.2, 2.3         12, 12, 11, 14, 14, 13 seconds
   make handoff-compare HANDOFF_RELEASE=1.0, 1.1, 2.0, 2.1, 2.2, 2.3  5 to 6 seconds each

``make signoff`` rebuilt releases 1.0 to 2.3, signed off all eleven
configurations under the release bars and ran the project's checks of
every release, and ended with status 0. The verdict lines
(``runs/release/2.3/*_signoff.txt``, ``make release-excerpts``):

.. code-block:: text

   SIGNOFF PASS band: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS aligner: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS aligner-eco1: 31 passed; not applicable: lock, rebuilt, faults
   SIGNOFF PASS band-150: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
   SIGNOFF PASS aligner-150: 31 passed; not applicable: lock, rebuilt, faults
   SIGNOFF PASS band-150-spare: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
   SIGNOFF PASS aligner-150-spare: 31 passed; not applicable: lock, rebuilt, faults
   SIGNOFF PASS band-150-eco2: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
   SIGNOFF PASS aligner-150-eco2: 31 passed; not applicable: lock, rebuilt, faults
   SIGNOFF PASS band-150-lp: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
   SIGNOFF PASS aligner-150-lp: 31 passed; not applicable: lock, rebuilt, faults

The 2.3 figures equal those of the release run above to the last digit
(12.921 and 78.194 mW, setup +0.494 and +0.380 ns, hold +0.121 ns), the
trunk report is the same file, and the 2.3 hand-off's views equal the
manifest written from the ``f315bb7`` clone (GDS and SPEF but for the dates
in their headers). The comparisons:

.. code-block:: text

   1.0: 22 of 23 views as in runs/release/MANIFEST, 1 not compared (no copy of 1.0's trunk report was kept)
   1.1: 23 of 23 views as in runs/release/1.1/MANIFEST
   2.0: 23 of 23 views as in runs/release/2.0/MANIFEST
   2.1: 25 of 25 views as in runs/release/2.1/MANIFEST
   2.2: 25 of 25 views as in runs/release/2.2/MANIFEST
   2.3: 25 of 25 views as in runs/release/2.3/MANIFEST

Hand-off of 2.3
---------------

In the clone of ``f315bb7``, ``make handoff HANDOFF_RELEASE=2.3`` with
``HANDOFF_DROP_IN_2.2`` naming the 2.2 hand-off of the ``aa323e2`` clone
(14 seconds) wrote the 25 views of release 2.3, with spare lists of 180 cells for the
partition and 1,305 for the top (its 585 and the partitions' 720 in its
coordinates), every spare free. Both abstracts equal release 2.2's but for
their antenna lines; the 2.2 abstracts it compared with were first checked
against ``runs/release/2.2/MANIFEST``. The manifest is in
``runs/release/2.3/MANIFEST``, and ``make handoff-compare
HANDOFF_RELEASE=2.3`` on the same views passed 25 of 25. In the clone of
``aa1f783`` the hand-off compared its abstracts with that clone's own 2.2
hand-off, with the same result.

Continuous integration
----------------------

``.ci/run`` in a clean clone of ``2ead537`` with an empty ``HOME``: 13
passed, 0 failed (537 seconds). The commits after it change records, the
README and ``doc/releases.rst`` only.

Not done and known weaknesses
-----------------------------

- The ``scan_in[11]`` delay cells were not traced or removed.
- The balance step's clock wire values were measured on the first routed
  layout of this top; a layout that moves its clock to other layers needs
  them measured again. The trunk skew is 0.492 ns against 0.5 ns.
- Banks whose enable synthesis does not take stay ungated: the history read
  capture, the history write packing and the fetched tap sets.
- The power analysis preloads the SRAM models with random words, adds macro
  and partition pin switching from extracted capacitance, and leaves
  2.08 % of the top's own part unexplained; the activity harness restates
  the benches' stimulus tasks and was compared with the workload at the
  ports by hand once.
- The kit's extra DRC and density rules were not run, as in every release.
