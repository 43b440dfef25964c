ECO 1: adaptation hold on the routed top
========================================

Release 1.1 adds ``HOLD`` (bits 14:12 of ``CTRL``) to the routed top of
release 1.0 by ECO, with placement frozen. The 1.0 base has no spare cells,
so the change uses new cells on every layer. The released RTL, flow and
database are left as they are: ``eco/rtl.patch`` changes
``aligner_regs.sv`` in a copy of the RTL (a ``HOLD`` register written with
``CTRL``, read back in bits 14:12, and the LMS load of band N gated by bit
11+N), and ``make eco1-finish`` takes the rebuilt 1.0 top
(``6_final.odb``) through these steps, each of which saves its result:

.. list-table::
   :header-rows: 1

   * - step
     - script
     - result
   * - synthesis of the patched RTL, as the 1.0 top was synthesized
     - ``tools/synth.tcl``
     - ``build/eco1/synth/aligner.v``
   * - netlist edits against the 1.0 database
     - ``flow/eco/netlist_patch.py``
     - ``build/eco1/patch/edits.tcl``
   * - edits, dead gates, places, clock, scan, repair of the new cells,
       incremental global route
     - ``flow/eco/apply.tcl``
     - ``build/eco1/stages/1_patch.odb``
   * - detailed route and antenna rounds
     - ``flow/eco/route.tcl``
     - ``build/eco1/stages/2_route.odb``
   * - fill, final views and GDS merge, by the 1.0 flow's own steps
     - variant ``eco1`` of the stock flow
     - ``results/.../aligner/eco1/6_final.*``

Netlist edits
-------------

Registers of the new synthesis are paired with the database's by name. A
register whose next state changed, or reads a new register, is given its new
function in one of two ways. Where the old cone with one net x replaced by x
gated with a ``HOLD`` bit equals the new cone, the loads of x in that cone
move to one new gate; otherwise the register's new cone is copied, reusing
every database net whose function is equal, and the old gates left without
a load are removed. Functions are compared by simulation of both netlists on
4,096 random patterns and 4,096 patterns that SAT found to flip the 693 nets
that random patterns left constant, such as the LMS update cycle, which
comes once per 8,192-cycle window. Each patch point is proved by SAT before
it is used, and the whole result by sign-off's ``equiv`` and ``rtl`` checks.

In the run of this record 108 registers changed: the 96 delay and gain
registers of bands 1 to 3 took one patch point per band (the band's LMS load
gated by its ``HOLD`` bit with an ``sg13g2_or2_1``), and the 12 response
data registers of bits 12 to 14 took their cones (30 gates, replacing 22).

.. list-table::
   :header-rows: 1

   * - cells
     - function
   * - 3 ``sg13g2_or2_1``
     - patch points, one per band
   * - 30 gates
     - read of ``HOLD`` into the response data
   * - 3 ``sg13g2_sdfrbpq_1``, 2 ``sg13g2_tiehi``
     - the ``HOLD`` register, a scan flop as every register of the top, and
       the ties of its unused resets (the repair merged a third)
   * - 1 ``sg13g2_buf_8``
     - leaf buffer of ``clk_top_north`` for the new register
   * - 6 ``sg13g2_buf_1``
     - repair of new loads over the fanout limit of 8

Placement, clock and scan
-------------------------

Fill is taken out, every released cell is locked, and the new cells start at
the mean of their nets and are legalised into free sites; the largest move
was 36.7 um. Every leaf of ``clk_top_north`` near the new register already
drives 8 sinks, the kit's fanout limit, and the nearest leaf with room lies
about 580 um away and also clocks the tap table. An earlier run of this
stage put two of the three bits on that leaf: the tap table's address hold
at the fast corner fell from +0.075 to +0.060 ns, since the leaf's added wire
delayed the memory's clock. The register now has a leaf buffer of its own,
a copy of the nearest leaf buffer on that buffer's branch, and the top's
hold is back at +0.075 ns. The three bits are stitched into chain 13 after
``u_config.u_regs.gain[3]``, on the same tree, so no lockup latch is needed;
the chain grows from 362 to 365 flops.

The repair step sizes and buffers only new cells and nets with a new pin:
every other cell and net is held with dont-touch. It added six buffers on
new nets over the fanout limit and merged one tie into another; setup
(+0.68 ns on placement estimates) and hold needed no change on new paths.

Failed on the way
-----------------

The first run copied every changed register's cone: 622 cells added, 426
removed, 1,776 nets rerouted. The goals of ``signoff/aligner-eco1.toml``
were set from that plan before the first sign-off run, at a tenth over its
counts (690, 470, 1,320 nets), and that run missed the reroute goal: the
plan counted the 1,196 nets whose pins changed, while sign-off also counts
the nets of new and removed cells. The goals were left as set, and the
patch points took the ECO well under them. That run also showed three
faults that are fixed in the scripts: setup of -0.107 ns into
``gain[69]`` through copied gates at their smallest size (hence the repair
of new cells), 14 nets without parasitics because new names were written
without the database's escaped brackets, and six fanout violations on
register outputs that the new cones loaded. A later run found the edits
changed from run to run with Python's hash seed; gate inputs are now walked
in sorted order and two runs with different seeds wrote the same edits.

Results
-------

The whole sign-off of the ECO layout, ``signoff run
signoff/aligner-eco1.toml --record`` on the working tree of commit
``4b60467`` (61 minutes, most of it in DRC), ended:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 261 s
   PASS  equiv        6 of 6 items passed, 259 s
   PASS  rtl          7 of 7 items passed, 837 s
   PASS  bench        20 of 20 items passed, 644 s
   PASS  mutants      2 of 2 items passed, 1204 s
   PASS  lvs          12 of 12 items passed, 1052 s
   PASS  drc          3 of 3 items passed, 3663 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS aligner-eco1: 31 passed; not applicable: rebuilt, faults, record

It wrote the ``aligner-eco1`` rows of ``runs/signoff.csv``. Mutants on the
patched RTL: 26 of 30 and 17 of 20, the same seven survivors as release 1.0
(``aligner-mutant-survivors.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO
   * - setup slack, func, slow / fast
     - +0.661 / +1.760 ns
     - +0.661 / +1.760 ns
   * - hold slack, func, slow / fast
     - +0.282 / +0.075 ns
     - +0.282 / +0.075 ns
   * - hold slack, shift, slow / fast
     - +0.440 / +0.142 ns
     - +0.440 / +0.142 ns
   * - cells added, removed, resized, moved
     -
     - 45, 22, 0, 0
   * - nets rerouted (sign-off's count)
     -
     - 164
   * - cell area
     - 366,565 um2
     - 366,940 um2
   * - power on the bench workload
     - 78.61 mW
     - 78.65 mW
   * - chain 13
     - 362 flops
     - 365 flops

Slack figures are from the flow's timing of each final layout, which reads
the same as sign-off on both (``flow-correlation.rst``). ``make
eco1-finish`` took 3 minutes 46 seconds on 8 threads, most of it in the
extraction and timing of the final layout.
