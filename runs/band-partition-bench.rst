Band: partition bench and mutants
=================================

The partition is now signed off with its own bench, ``band_tb``
(``tb/band_tb.sv`` and ``tb/band_tb_pkg.sv``), in place of the top's bench
with ``u_band0`` as the instance. The bench drives the partition's ports
directly and compares every output except ``scan_out`` in every cycle
against a cycle-by-cycle reference written from the specification and the
band-path functions of ``model/bsa_model_pkg.sv``. Runs of the working tree
at commit ``faef74e`` with the new bench, 4 threads:

.. code-block:: text

   signoff run signoff/band.toml --only design,bench,coverage,mutants --out build/tbband/so-mut -j 4
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        12 of 12 items passed, 48 s
   PASS  coverage     3 of 3 items passed, 48 s
   FAIL  mutants      2 of 3 items passed, 96 s
           fail pending/control: nothing fails under the pending row band:mutants:control: remove the row

   signoff run signoff/band.toml --only gatesim --out build/tbband/so-gates -j 4
   PASS  gatesim      16 of 16 items passed, 64 s

The mutants check fails only on the pending row, which still records the
control draw at 65 %. Both draws now pass their bars.

.. list-table::
   :header-rows: 1

   * - figure
     - top's bench (``band-signoff-2.rst``)
     - partition bench
   * - general mutants caught
     - 26 of 30
     - 30 of 30
   * - control mutants caught
     - 13 of 20
     - 17 of 20
   * - line and branch coverage
     - 100 %, 100 %
     - 100 %, 100 %
   * - RTL simulation, all runs
     - 15.9 s
     - 0.14 s
   * - workload cycles
     - not printed
     - 16,455

The four reset survivors of the top's bench (FIFO entries under
``cv_rst_n``, products, edge phase and the active-set enable in reset) are
caught by runs in which no swap follows the reset, the reset is one to four
cycles long in mid-traffic, and the converter is reset alone while the read
index keeps running. Four faults written by hand into a copy of the RTL
under ``build/tbband/bad/`` (delay line held in reset, edge phase not reset,
active set not reset, FIFO entries not cleared) each failed between two and
five of the eight runs.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - clk_b phase
     - what it drives
   * - ``workload``
     - 0.23 T
     - two windows of the top's schedule (swap at ``c = 0``, load at
       ``c = 8004``) on a tone with noise, for the power activity
   * - ``reset_hold``
     - 0.61 T
     - resets of 1 to 4 cycles after a wide active set, with no swap after
       them, a load before a reset, a load in ``c = 0`` and swap in ``c = 1``,
       and a reset at each of the 16 edge phases
   * - ``reset_smp``
     - 0.87 T
     - 40 random resets of 1 to 5 cycles with loads, swaps and stops around
       and inside them
   * - ``reset_cv``
     - 0.38 T
     - lone converter resets released at each of the 8 write-to-read lags
       (the run fails if a lag is missing), and one across a band reset
   * - ``gate``
     - 0.12 T
     - 24 stops, the gate closing on a swap cycle, loads and swaps while
       stopped, random single-cycle stops, a reset while stopped
   * - ``swaps``
     - 0.74 T
     - a swap at each edge phase, load and swap in one cycle, back-to-back
       swaps, a load in every cycle
   * - ``saturate``
     - 0.49 T
     - full-scale input through large taps and gains, and the peak patterns
       that drive each of the four edge sums past full scale (the run fails
       if any of the FIR, gain or edge sums never saturates)
   * - ``phases``
     - 0.05 T, drifting by 0.85 T
     - six common converter releases with the top's index reload, while
       clk_b slips across almost the whole cycle

Survivors
---------

Mutants 92, 94 and 108 remove the reset of ``delay_line[4]`` of the I FIR
and of ``delay_line[5]`` of both FIRs. Three input sequences were tried:

* ``reset_hold``, a reset of 1 to 4 cycles in traffic after an active set
  with every tap non-zero, followed by 45 cycles without a swap;
* ``reset_smp``, 40 random resets with loads, swaps and stops in and around
  them;
* ``reset_hold``, a load in the first cycle after reset and a swap in the
  second, with the band stopped or running, which is the earliest that a new
  tap set can reach the products.

No output shows these faults. A stale ``delay_line[5]`` reaches the products
only on the first band clock edge after reset, and a stale
``delay_line[4]`` on the first edge (through ``h4``) and the second (through
``h5``, after one shift). Every edge after reset also shifts the line, and
both of these edges use the active set that reset leaves in place, whose
``h4`` and ``h5`` are zero. A new set needs one edge to reach the shadow set
and another to reach the active set, so the third edge is the first that
can use a non-zero ``h4`` or ``h5``, and by then the stale values have
left the line.

Reference choices
-----------------

Where the specification gives no cycle-level value, the reference takes
the following, and the bench depends on each:

* the data registers (read register, delay line, FIR and gain stages,
  lanes, edge sums and edge outputs) reset to zero, and the FIFO entries are
  cleared while ``cv_rst_n`` is low;
* after ``rst_n`` without a swap, the edge phase is that of window cycle 0;
* ``edge_*`` hold the last edge sample between ``edge_valid`` cycles;
* the one edge sample whose span a swap off the running phase interrupts is
  not compared (its ``edge_valid`` is), and each run prints how many there
  were;
* the partition's ``rst_n`` may be low for a single cycle.

``scan_out`` is not compared. The specification gives it no value outside
shift mode, and in the routed netlist it is driven by a data flop.
