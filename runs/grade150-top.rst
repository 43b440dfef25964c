150 MHz grade: first layouts of both levels
===========================================

The grade's partition and top were built in the working tree from commit
``9cf3b6c`` on, with ``make GRADE=150``, on the die and pins of release 1.0
and with the fixes of ``grade150-baseline.rst``. Each idea was judged at
placement or global route before the next stage.

Partition
---------

The first partition took its pins from the stock pin placement, as release
1.0 does, and ``[frozen]`` of ``band-150`` failed: 197 pins and 198 places
in the pin order differed from release 1.0, because the placer puts pins
near the logic of a new netlist. The second takes every pin's layer, place
and size from the routed partition of release 1.0
(``flow/common/copy_pins.tcl``), with the gate controls budgeted at 2.0 ns
and a setup margin of 0.3 ns in repair.

.. list-table::
   :header-rows: 1

   * - figure
     - first partition
     - second partition
   * - synthesized cells
     - 12,857
     - 13,003
   * - setup, func, slow, after the tree (flow)
     - +0.328
     - +0.416
   * - setup, func, slow, routed (flow)
     - +0.397
     - +0.506
   * - hold, func, fast, routed (flow)
     - +0.134
     - +0.147
   * - active-tap gate enable, slow
     - not run
     - +1.890 (band gate +1.052)
   * - frozen ports, pins, pin order, outline
     - 2 of 4
     - 4 of 4

The second partition's abstract equals release 1.0's in every line but its
antenna areas. Its whole sign-off passed every check but ``record``, which
needs a recorded run (setup +0.506 ns, hold +0.147 ns, 14.97 mW on the
partition bench, DRC and LVS clean). A second whole sign-off with
``--record`` ended SIGNOFF PASS and wrote the figures that the release run
compared with (``release-2.0.rst``).

Top
---

Three placements were judged before the tree.

1. The memories on a tap of their own, clocked at 1.95 ns. The tree step
   found one memory on the root net: the twelve history memories are clocked
   behind the history gate, so the tap served only the tap table, and the
   idea was dropped. The placed history read of ``g_memory[0].g_bank[1]``
   was +0.233 ns (planned latencies, slow corner).
2. Each capture register and the gate ahead of its D pin moved beside the
   memory output after global placement. The history read fell to
   +0.053 ns: the path kept two buffers from the timing-driven placement,
   one of them 300 um away where the register had been.
3. The register and every cell back to the memory output that has a single
   load moved beside the output (``flow/aligner/capture_places.tcl``). No
   history read remained among the worst paths; the worst register path
   was the tap table read at +0.394 ns and the worst port path
   ``rc_data[91]`` at +0.233 ns with the planned latency of 1.2 ns.

The placed scan clock of the grade's netlist had an inverter pair where the
release had buffers, which the trunk script did not remove; it now removes
either (release 1.0's chain holds only buffers, so its trunk is unchanged).

After the tree the flow read +0.373 ns. At global route its own timing,
with placement wire estimates, read -0.490 ns on the partition lanes into
``u_rc_out`` (a ``sg13g2_buf_1`` and a ``sg13g2_nor2b_2`` driving the 2 mm to
the north edge), while the repair at global route, on the global routes'
parasitics, ended with every endpoint within its 0.5 ns margin. Global
route left 2 overflowing edges (11 tracks), as release 1.0 left 5. Detailed
routing was started on the repair's reading and closed both: no violation,
no antenna, and extracted timing put the lanes at +0.312 ns or more.

.. list-table::
   :header-rows: 1

   * - figure, slow corner unless stated
     - release 1.0 at 6.667 ns
     - grade
   * - setup, func, top alone (sign-off timing)
     - -0.190 (history read)
     - +0.158 (correlator ``pass`` to ``b_now``)
   * - hold, func, fast (sign-off timing)
     - +0.075
     - +0.070
   * - flat setup, func
     - -0.521 (-0.442 counting chain ports from the top's registers)
     - +0.012
   * - flat hold, func, fast
     - +0.035
     - +0.022
   * - partition outputs into the top, flat
     - +0.470
     - +0.185 (``u_fifo.u_sync_cv_run`` to ``u_read_index.lane_ok``)
   * - recombiner port registers
     - 0.82 to 0.84
     - 0.77 to 0.79
   * - top registers and SRAM clock pins, skew
     - 2.05 to 2.36, 0.31
     - 2.07 to 2.40, 0.33
   * - partition clock pins
     - 2.04 to 2.05
     - 2.160 to 2.163
   * - partition registers
     - 3.29 to 3.39
     - 3.42 to 3.48
   * - top gate enables, setup
     - +2.728, +2.766
     - +3.813, +3.167
   * - SRAM input hold, fast
     - not run
     - +0.060 (tap table ``A_DIN[49]``)

The flat figures are from the project's check, which times cells with the
kit's Liberty (revision 0.1.4, about 4 % slower than the platform's copy
that sign-off reads), so they stand below sign-off's. The flat setup
margin of +0.012 ns is that of the correlator path above.

This top was built while the grade's constraints still counted the chain
inputs from the clock pin (2.2 to 3.4 ns), which sign-off's port budget
check rejects; the constraints were returned to release 1.0's budgets and
the flat check counts them from the top's registers instead. A whole
sign-off of this layout was stopped in DRC, after the other checks had
passed (LVS, bench at 6.667 ns, mutants, power, IR drop, frozen), because
a release must be recorded on the layout that the committed files build.

Rebuilt top and the timing repair stage
---------------------------------------

Rebuilt from synthesis with the committed constraints at ``92204c8``, the
top routed with no violation but missed setup by 0.040 ns (TNS -0.040, one
endpoint): ``u_clocking.top_rst_n`` reached ``u_adapt.u_correlator.b_now[12]``
through a hold buffer and a ``sg13g2_dlygate4sd3_1`` (0.73 ns) that the
hold repair had put on the reset register's output for other endpoints.
Placement moved enough to change which paths the repair touched, so the
+0.158 ns of the first top did not repeat.

That miss is fixed by a scripted stage on the routed database
(``flow/aligner/timing_eco.tcl``, ``make GRADE=150`` runs it between
routing and finishing): the routed top is read with the route stage's
extracted wires at both corners, ``repair_timing`` repairs setup and then
hold with 0.05 ns of margin, and only the nets of cells that were added,
resized or moved are routed again. The routed database before it is kept
as ``5_2_route_routed.odb``.

.. code-block:: text

   worst slack max -0.040
   worst slack min 0.078
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 12 hold buffers.
   timing eco: 18 cells added, resized or moved, 36 nets routed again
   router violations: 0.

.. list-table::
   :header-rows: 1

   * - figure, from the flow's extraction
     - routed
     - after the timing repair
   * - setup, func, slow
     - -0.040
     - +0.407
   * - hold, func, fast
     - +0.078
     - +0.116
   * - hold, shift, fast
     - +0.088
     - +0.133
