Aligner: first coverage and mutants
===================================

Run of commit ``0f9f62e`` (``signoff run signoff/aligner.toml --only
coverage,mutants``, 4 threads, 7 minutes 22 seconds). Coverage passed
(lines and branches over 90 %). Mutants caught 23 of 30 in the general draw
(85 % needed) and 16 of 20 in control logic (70 % needed).

.. code-block:: text

   FAIL  mutants  fail all: 76.667 % (at least 85), 23 of 30 caught
   survivor 0   band_saturate.sv:11  u_band1 lower-edge sum saturation, value[12] stuck at 1
   survivor 18  bsa_sram_256x48.sv:16  history memory [3][1] write_data[12] stuck at 1
   survivor 24  bsa_sync2.sv:14  u_band1 write-pointer synchronizer bit 1 stuck at 0
   survivor 94  aligner_lms.sv:123  'pass == LATE' stuck at 1
   survivor 106 aligner_regs.sv:59  counter_clear[4] stuck at 0

The saturate run drove only two of the six edge sums past full scale, the
lone out-of-step releases did not cover every band, no run moved a delay
index by an early-late decision, and no run cleared ``ERR_TAPHALF``. These
gaps in the bench are being closed. Four more survivors (reset values of
the correlator operand and of band 0's gain output, the band gate enable
and the correlator gate's test input stuck high) change nothing that
reaches the block's outputs in the runs' traffic.
