Band: second whole sign-off
===========================

Run of commit ``667f2eb`` (``signoff run signoff/band.toml --record``, 8
threads, 14 minutes 53 seconds), after the design description was mended
and the partition's bench was given every run of the top's bench.

.. code-block:: text

   OPEN  mutants  fail control: 65 % (at least 70), 13 of 20 caught
   SIGNOFF OPEN band (not signed off): 26 passed; open: mutants

Every other check passed, DRC and LVS included. The general draw now
catches 26 of 30 (19 of 30 with the workload alone). The seven control
survivors are the reset values of the FIR delay line and products, of the
FIFO entries under ``cv_rst_n`` and of the edge phase, and the active-set
gate enable held open in reset. After ``rst_n`` the lanes stay masked for 16
cycles and the swap in the first cycle after reset reloads the active set,
and no window is valid before ``ADAPT`` has been set for a whole window, so
none of these values reaches an output under any legal input. The proof
stayed undecided on them, so they count as survivors; the row stands in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow
     - +0.682 ns
   * - hold slack, worst (shift, fast)
     - +0.126 ns
   * - power on the workload
     - 13.26 mW
   * - static IR drop
     - 0.04 % (fed over its Metal4 pins)
   * - clock slew at typical
     - 59 ps
   * - core area
     - 325,064 um2
