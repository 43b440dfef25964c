150 MHz grade: release 1.0 layouts timed at 6.667 ns
====================================================

Before any change for the grade, the routed layouts of release 1.0 (as
rebuilt by the release 1.1 run, ``release-1.1.rst``) were timed against the
grade's constraints at commit ``3161788``: the period of 6.667 ns, the
capture FIFO bound of 6.4 ns and the recombiner budget of 4.334 ns, with
every other budget of release 1.0. The runs were:

.. code-block:: text

   signoff run signoff/band-150.toml -D layout=band --only timing          each level alone,
   signoff run signoff/aligner-150.toml -D layout=aligner -D band=band \     both modes, slow,
       -D band_views=build/band/views --only timing                         typical and fast
   GRADE=150 flow/checks/run_flat_timing.sh build/signoff/aligner build/signoff/band
   GRADE=150 flow/checks/run_gate_enables.sh aligner build/signoff/aligner build/signoff/band

and a timing session of the top alone (the platform's Liberty, as the flow
and sign-off read it) for the 30 worst endpoints and the tap table's
outputs.

Results by class
----------------

Slack in ns at the slow corner in func mode unless stated. The estimate is
the one of the specification's section on the grade, from the 1.0 figures.

.. list-table::
   :header-rows: 1

   * - class
     - estimate
     - measured
     - worst path
   * - worst flat path across the hierarchy
     - about -0.52
     - -0.521 (TNS -113.4)
     - ``scan_in[8]`` to the scan input of ``u_adapt.u_history.even_sample[4][23]``
   * - partition outputs into the top (flat)
     - about -0.52, if this class
     - +0.470
     - ``u_band3`` write pointer synchronizer to ``u_read_index.lane_ok[3]``
   * - history SRAM read (top alone)
     - about -0.19
     - -0.190, 19 endpoints, TNS -0.95
     - ``g_memory[3].g_bank[1]`` ``A_DOUT[44]`` to ``capture[3][1][44]``
   * - tap table read (top alone)
     - about -0.13
     - +0.130
     - ``A_DOUT[5]`` to ``u_tap_fetch.fetched_set[2][5]``
   * - correlator multiply-accumulate (top alone)
     - not listed
     - -0.02 to +0.02
     - ``u_adapt.u_correlator.product[1][21]``, ``sum_im[29]``
   * - partition FIR and gain (partition alone)
     - about -0.11
     - -0.113, 32 endpoints, TNS -1.61
     - ``u_taps.gain_i[1]`` to ``u_gain.product_ii[22]``
   * - partition clock pin minimum period (top, from the partition's view)
     - not listed
     - -0.113
     - ``u_band0/clk_smp``, the same FIR and gain paths
   * - active-tap gate enable (partition, against its own clock)
     - about +0.06
     - +0.063
     - ``rst_n`` through the reset's fanout tree to ``u_taps.u_active_gate.u_icg/GATE``
   * - band gate enable
     - not listed
     - +0.555
     -
   * - top gate enables (history, correlator)
     - not listed
     - +2.728, +2.766
     -
   * - partition outputs (partition alone)
     - not listed
     - +0.383
     - ``wr_ptr_sync[0]``
   * - recombiner outputs (top alone)
     - 2.10 ns from the port clock edge
     - +0.585
     - ``rc_data[30]``
   * - hold, func, fast (top, partition, flat)
     - unchanged
     - +0.075, +0.137, +0.035
     - the period does not enter hold
   * - shift, flat
     - unchanged
     - setup +4.700, hold +0.076 (fast)
     -

Two estimates are corrected. The worst flat path is not a partition output
(those keep +0.470 ns) but a chain input in func mode. The top's
constraints count the chain inputs from the mean clock arrival of the
registers in the session. Alone, those are the top's registers, near
2.2 ns; in the flat session the partitions' 3,636 registers outnumber the
top's and move the reference to a partition register at 3.26 ns, so the
window moves 1 ns later and the hold buffers of the chain input then fail
setup. The same path gave the +0.330 ns of release 1.0. The tap table read
keeps +0.130 ns, so it was not the estimated miss.

The flat session and the gate check also read the partition's own long
paths slower than sign-off does: the flat session put the FIR product and
edge-sum paths inside the partitions at -0.39 to -0.44 ns, where sign-off of
the partition alone reads -0.113 ns. The difference is the cell Liberty.
The project's checks read the kit's own copy (revision 0.1.4), while the
flow, sign-off and the partition's views read the platform's copy (revision
0.1.3), which is about 4 % faster on these paths. The checks were left on
the kit's copy, which is the stricter, and the partition of the grade is
repaired with 0.3 ns of setup margin to pass them.

Fixes taken into the grade
--------------------------

- The flat check counts the top's chain port budgets in func from the top
  register nearest the top's own mean arrival, as the top alone counts
  them. Counted so, the worst flat path of the 1.0 layouts at 6.667 ns is
  -0.442 ns, inside the partitions, on the kit's Liberty. (Counting the
  chain inputs from the clock pin in the grade's constraints was tried
  first; sign-off holds those budgets against the mean arrival, so it was
  dropped.)
- The history read is taken at its cause, the wire: of the 0.80 ns from
  ``A_DOUT[44]`` to its capture register, 0.49 ns is a buffer driving 89 fF
  of wire, because the timing-driven placer pulled the register toward the
  correlator. The grade places every capture register, and the cells back
  to the memory output, in the pin channel beside its output
  (``grade150-top.rst``).
- The partition's gate controls (``rst_n``, ``swap``, ``band_en``) get an
  input budget of 2.0 ns in place of 3.0 ns. The top's registers clock
  about 1.1 ns ahead of the partition's, so their arrival at the partition
  pins stays well inside it, and the active-tap gate gains 1 ns. An early
  trunk branch for the swap and reset flops is not needed for this budget.
- Both levels are synthesized and repaired at 6.667 ns, the partition with
  a setup margin of 0.3 ns, so that the FIR, gain and correlator paths are
  mapped for the shorter period. No RTL change is needed at this point.
- The FIFO pointer bound is 6.4 ns in the partition's constraints and in the
  flat check, which takes it from them.

Not run here: power and IR drop at 6.667 ns, which follow from the grade's
own layouts.
