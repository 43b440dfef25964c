Low-power build of release 2.3
==============================

Release 2.3 synthesizes the sources of release 2.2 again with clock gates
inferred from the registers' load enables (``make GRADE=150 LP=1 ...``,
configurations ``band-150-lp`` and ``aligner-150-lp``), places them with the
spare plans of release 2.1 and builds new trees and routes. The figures
below are from the main checkout: the partition of commit ``1468221``
(signed off in ``build/signoff/band-150-lp``) and the top of commit
``e7286d5`` (``build/signoff/aligner-150-lp``). Sign-off ended SIGNOFF PASS
on both, with the rows in ``runs/signoff.csv``.

A clean checkout of ``937417a`` then ran ``make -j 3 signoff-150-lp
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5`` (26 minutes to its stop). It built
releases 1.0 and 2.1 for their pins and frozen starts, built both levels of
2.3 again and signed them off under the release bars: SIGNOFF PASS on
``band-150-lp`` and ``aligner-150-lp``, with the same figures as the main
checkout to the last digit (12.921 and 77.778 mW, setup +0.494 and +0.443
ns, hold +0.121 and +0.112 ns). The project's checks of the target then
passed scan shift, floorplan targets and the partition's spare check and
stopped at the top's spare distance; run by hand in the same clone, the
partition's equivalence, the served slack, the gate tables, gate enables
(560 of 560), SRAM hold (30 of 30) and flat timing (+0.218 ns) passed and
the trunk report failed the same two items. Verdict lines and reports are
in ``runs/release/2.3/``. Releases 1.0 to 2.2 were not signed off again in
this run.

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

Synthesis inferred 115 gates for 875 flops, 96 after joining. The first top
put a tree only below gates with more than 8 flops and drew 26.05 mW for
its own part, but its setup fell to +0.208 ns, since the gates driving
their banks directly were late and slow at the correlator's counters, and
the partition had shown that such gates fail the clock slew. Every inferred
gate now gets a tree, the scan mux of each ``clk_bN`` drives the partition
pin without the buffer that 2.0 to 2.2 put ahead of it (pin at 0.205 ns
instead of 0.301 ns), and the routed repair keeps 0.45 ns of setup for the
flat check instead of 0.05 ns.

.. list-table:: Top, bench workload, typical corner, bands at 12.92 mW
   :header-rows: 1

   * - figure
     - release 2.2
     - release 2.3
   * - power, all levels
     - 91.18 mW
     - 77.78 mW (-14.7 %)
   * - the top's own part
     - 32.42 mW
     - 26.09 mW
   * - setup, hold (sign-off)
     - +0.385, +0.109 ns
     - +0.443, +0.112 ns
   * - flat check on the kit's Liberty, func setup and hold
     - +0.112, +0.079 ns
     - +0.218, +0.073 ns
   * - served registers' setup slack, tenth percentile
     - 1.345 ns (2.1)
     - 1.309 ns (needs 1.28)
   * - ``clk_bN`` capture registers from the port
     - 0.815 to 0.824 ns (2.1)
     - 0.909 to 0.953 ns
   * - gate enables (project's report), SRAM hold
     - 20 of 20; 30 of 30
     - 560 of 560; 30 of 30, worst +0.073 ns
   * - trunk report
     - 22 of 22
     - 20 of 22
   * - spare check
     - 8 of 8, 617.0 um
     - 6 of 7, 8 registers at 650.2 to 676.3 um

The thinnest margin of release 2.3 is the SRAM input hold at the fast
corner, +0.073 ns (2.2: +0.079 ns), in both the flat check and the SRAM
report.

Power by case
-------------

``make power-table POWER_LEVEL=aligner POWER_RELEASE=2.3`` at commit
``7616e63`` (on the main checkout's layouts, which equal the release
run's) reproduced the top's own part within 2.12 % of sign-off (25.545
against 26.098 mW) and the partition within 0.01 %. Against release 2.2
(``runs/power-2.2.rst``), in mW:

.. list-table::
   :header-rows: 1

   * - case
     - 2.2 total
     - 2.3 total
     - 2.3 top's own part
   * - full span, adapting
     - 90.43
     - 77.24
     - 25.55
   * - adaptation frozen
     - 79.27
     - 66.82
     - 11.52
   * - narrow span, converter clocks stopped
     - 46.84
     - 38.44
     - 23.93
   * - narrow span, converter clocks running
     - 53.42
     - 42.67
     - 24.06
   * - idle, converter clocks running
     - 39.60
     - 29.83
     - 23.15

Every closed regional gate under the rule leaves at most 10 % of its
region's full-span dynamic power: the history gate 4.8 % and the correlator
gate 2.2 % when adaptation is frozen, a stopped band's gate under 0.1 %.
With its converter clock running, a switched-off band's gate leaves 0.6 to
0.7 %, reported apart as the rule asks.

What is open
------------

The trunk report fails two items: the top registers reach 3.037 ns against
3.0 ns and spread 0.744 ns against 0.5 ns. The flops behind inferred gates
arrive a gate and a buffer, about 0.6 ns, after the other flops of their
group, because the trunk step builds each tap's tree and each gate's tree on
its own and balances only the taps. Two restructured trunks were tried and
dropped at the tree step without routing: one that gave the inferred gates
taps of their own (the correlator's 24 inferred gates, behind the regional
gate, came out at a mean of 3.49 ns) and one that split the correlator
gate's output into a tap for its own flops and one for the inferred gates
(the weak regional gate drove both over long wires and the balance aim rose
to 3.19 ns). The top therefore stays as signed off, with both items in
``signoff/pending``.

The spare check fails its distance item in the top: eight registers of the
tap fetch and the tap table lie 650.2 to 676.3 um from a spare of some
kinds, against 650 um. The partition passes.

Not run for 2.3: the hand-off views, a sign-off of the older releases in
the same run, and the kit's extra DRC and density rules (as in every
release).
