Aligner: fourth whole sign-off, SIGNOFF PASS
============================================

Run of the working tree at ``bcf27d0`` (``signoff run signoff/aligner.toml
--record -j 8``, 56 minutes 48 seconds), on the top rebuilt from synthesis
on the partition's views of ``band-signoff-3.rst``, with the wire estimates
and setup margin of ``cd9ecab`` and the bench of ``bcf27d0``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 322 s
   PASS  bench        20 of 20 items passed, 370 s
   PASS  gatesim      24 of 24 items passed, 632 s
   PASS  power        7 of 7 items passed, 683 s
   PASS  lvs          12 of 12 items passed, 1040 s
   PASS  mutants      2 of 2 items passed, 1088 s
   PASS  drc          3 of 3 items passed, 3401 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS aligner: 30 passed; not applicable: frozen, rebuilt, faults, record

The correlator path that failed the third sign-off by 0.126 ns now has
+0.66 ns or more; the worst setup path of the top is the history memory's
read (``A_DOUT[44]`` of ``g_memory[3].g_bank[1]``) at +0.661 ns, so no path
of the correlator lies within 50 ps of failing. The flow's final timing and
sign-off agree to the picosecond on both modes and corners.

.. list-table::
   :header-rows: 1

   * - check
     - flow, final stage
     - sign-off
   * - setup, func, slow
     - +0.661
     - +0.661
   * - hold, func, fast
     - +0.075
     - +0.075
   * - setup, shift, slow
     - +4.702
     - +4.702
   * - hold, shift, fast
     - +0.142
     - +0.142

Global routing left 5 overflowing edges of 1 to 2 tracks each, at the
correlator's ``b_now`` operand nets (``congestion.rpt``), after the setup
margin added buffers there; the detailed router closed them with no
violation. Detailed routing ran without first clearing them, since the
route stage follows global routing in one scripted target.

Other figures: 23,446 placed cells in the top (no fill or taps), 366,565 um2
of cells, 53.2 % utilization, power 78.6 mW with the partitions counted at
their own run's power, IR drop 0.19 %, mutants 26 of 30 and 17 of 20,
coverage 99.7 % of lines and 99.4 % of branches. The project's trunk report,
gate-enable, SRAM-hold and flat timing checks, run on this layout through
sign-off's timing-only run, all passed (flat shift hold +0.359 ns at slow and
+0.076 ns at fast).

Mutant survivors of this run, within the bars (26 of 30 and 17 of 20):

.. code-block:: text

   3  (all)     aligner_correlator.sv:112  a reset constant of operand_b, bit 16
   10 (all)     band_gain.sv:57            a reset constant of u_band0.u_gain.result_i, bit 0
   21 (all)     band.sv:48                 band gate enable of u_band1 stuck open
   23 (all)     bsa_clock_gate.sv:8        test_mode stuck high at the correlator gate's SCE
   94 (control) aligner_lms.sv:123         'pass[1:0] == LATE' stuck true in seam_delay
   95 (control) aligner_tap_fetch.sv:70    reset of fetched_set lost
   98 (control) aligner_pkt_rx.sv:88       reset of error_pid lost

Survivor 21 shows only in power, since a band's lanes are masked and its
edge data invalid while its gate would be closed. The other six were not
analysed in this run; no better test was written for them.
