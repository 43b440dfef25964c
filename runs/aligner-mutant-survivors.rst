Aligner: the mutant survivors of the fourth sign-off
====================================================

The fourth whole sign-off of the top (``runs/aligner-signoff-4.rst``) left
seven mutants alive within the bars, with 26 of 30 caught in the general
draw and 17 of 20 in control logic. The released RTL and the draw are
unchanged here. Each survivor was answered with a test in the top's bench,
or with the input sequence that was tried and the reason that no output
depends on the change. Each survivor was also placed by hand in a copy of
``rtl/`` (mutant 10 in all four bands), and all seven copies pass all 12
runs of the extended bench.

Bench additions
---------------

Three runs were extended, and all 12 runs pass on the 1.0 RTL
(``tb/run.sh``, and ``signoff run signoff/aligner.toml --only design,bench``
with 14 of 14 and 20 of 20 items). Each new check was seen to fail on a copy
of ``rtl/`` with a fault placed by hand, built and run by ``tb/run.sh`` with
``TB_RTL`` set to that copy.

.. list-table::
   :header-rows: 1

   * - run
     - added
     - fault, and the failure it gave
   * - ``reset_smp``
     - Every error counter above zero and read back, a response cut by
       ``rst_n``, a bad PID whose frame ends into the first reset cycle, then
       a read of ``ERR_PID`` whose frame rises in the first cycle that the
       receiver takes after the reset, and reads of the other counters.
     - Counter resets removed. The first read after the reset gives ``read
       of 0010 returned 00000001, expected 00000000``.
   * - ``reset_cv``
     - On each of the six lone converter releases, ``STATUS`` sampled in the
       first cycle in which the synchronized running flag is high, or in the
       cycle before.
     - Running bits of ``STATUS`` one cycle late. ``read of 0008 returned
       000071dd, expected 000071df``.
   * - ``lms_limits``
     - ``rst_n`` in the shadow loads after bands 0 and 1 took theirs, the
       first fetch after the reset checked in ``DELAY_N`` and on the lanes,
       then an update with band 1 one sample late, band 2 on time and band 3
       one sample early, which must move ``DELAY_1`` to ``DELAY_3`` by -1, 0
       and +1, and the fetch of the moved indices checked on the lanes.
     - LMS direction inverted. ``read of 0048 returned 00000003, expected
       00000001`` and ``fetch of the moved indices: band 1 lanes fit 0 runs
       of samples under the active set``. Band 3 loaded with band 2's set.
       ``first fetch after reset: band 3 lanes fit 0 runs of samples``.

The two ``lms_limits`` faults also break the earlier windows of the run, and
the bench shows only its first 40 errors, so their messages above were read
from a copy of the bench with that limit lifted. The run fails either way.
``lms_limits`` now simulates 493 us instead of 300 us, ``reset_smp`` 198 us
instead of 195 us, and the 12 runs took 24.4 s in the sign-off bench check,
on a machine shared with two other builds.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - 3 (all)
     - reset value of the correlator's ``operand_b``, bit 16
     - no output depends on it
   * - 10 (all)
     - reset value of band 0's ``result_i``, bit 0
     - no output depends on it
   * - 21 (all)
     - band 1's gate enable stuck at 1
     - only power shows it
   * - 23 (all)
     - test pin of the correlator gate stuck at 1
     - only power shows it
   * - 94 (control)
     - ``pass[1:0] == LATE`` stuck true for ``seam_delay``
     - redundant term
   * - 95 (control)
     - reset of ``fetched_set`` lost
     - no output depends on it
   * - 98 (control)
     - reset of ``error_pid`` lost
     - shows only below the minimum ``rst_n`` width

Mutant 98. ``error_pid`` is a one-cycle pulse of ``frame_end & ~pid_ok``,
and ``frame_end`` needs ``armed``, which the first reset cycle clears.
Without its reset the pulse can therefore appear only in the second reset
cycle, while the counter that it feeds is still held in reset. A region
reset of two cycles or more hides it, and the 4-cycle minimum of ``rst_n``
gives four. The new ``reset_smp`` sequence and the bad-PID frames of
``packets`` that end at seven successive offsets around a reset, one of them
into the first reset cycle, pass on the mutant. A pulse of ``rst_n`` that the synchronizer sees at one edge only,
with the bad frame ending into that single reset cycle, does show it
(``ERR_PID`` reads 1 where the 1.0 RTL reads 0). The specification states
no behaviour below the minimum width, so that sequence is not in the bench.

Mutant 95. ``fetched_set`` reaches a partition only through ``load_data`` in
a cycle with a ``load`` strobe. A strobe needs ``FETCH`` set without a break
from ``c = 8000`` to the strobe, and by then the fetch has written all 84
bits of every band's entry (the gains at ``c = 8000`` and the taps of band N
at ``c = 8001 + N``). Reset clears ``step`` and ``fetch_window``, so a fetch
cut by reset loads nothing, and the first fetch after it writes every entry
again before its first strobe. The new ``lms_limits`` sequence shows the
fetch after a reset on ``DELAY_N`` and on the lanes, and passes on the
mutant.

Mutant 94. ``seam_delay[s]`` is read only by the update at ``c = 7040``. With
the term stuck true it is written at ``result_step[3]`` of all four passes
of seam s, in the order power, on-time, early and late, at
``c = 585 + 576 (4s + q)`` for pass q. The late pass writes last, at
``c = 2313``, 4617 and 6921 for seams 0, 1 and 2, and writes the value that
the RTL writes. An update uses a seam only if both of its streams are valid,
which needs ``ADAPT`` high without a break from ``c = 0`` of the previous
window to the update. The correlator gate is then open from ``c = 64`` to
7047 of the update's window, so the late pass of every seam is clocked after
the other three and before ``c = 7040``. If ``ADAPT`` falls anywhere in that
span, the valid bits clear and the update uses no seam, and the next window
writes ``seam_delay`` again from its own passes. The term is therefore
redundant. The ``ADAPT`` changes of ``gate_adapt`` (at ``c = 0``, 1, 3000,
7040, 7041, 7200 and 8100) and the direction checks of ``lms_limits`` pass
on the mutant.

Mutant 3. The correlator gate is open in reset and in the first cycle after
it, so the reset value of ``operand_b`` (``b_q`` = 16) is squared into
``product[3]`` at the end of that cycle, and it is held while ``ADAPT``
stays clear. The first gated edge after ``ADAPT`` is set adds it to
``sum_im``. Every pass clears the sums at tick 5, so the value is lost
unless ``ADAPT`` rises in the middle of a pass. It then spoils only that
pass, in a window whose data no update may use, and every later window
rewrites all LMS step registers before its update.

Mutant 10. The reset value of band 0's ``result_i`` (1 instead of 0) stands
for one cycle, ``c = 0`` after reset. The lane register passes it to
``rc_data`` at ``c = 2``, where the lanes are masked until 16 cycles after
``index_ok`` rises. The edge sums add it, rotated, to a span whose other
terms come from the zeroed pipeline, and ``(sum + 8) >>> 4`` rounds the
resulting -1 to 0. That span closes edge sample 511 of the window before the
reset, whose valid bit reset has cleared.

Mutant 21. Band 1's gate stuck open keeps its ``clk_smp`` logic running while
``BAND_EN[1]`` is low. A lane on ``rc_data`` depends on read-register
captures made 8 to 13 cycles earlier, inside the 16 cycles that the mask
waits after the band is good again. The edge phase, held in a stopped band,
restarts on every swap, and a window whose span holds a stop is never valid.
No output changes, and only power shows the mutant.

Mutant 23. With the correlator gate's test pin stuck high, the correlator and
the LMS step registers are clocked in every cycle. With ``ADAPT`` clear the
step registers then follow the idle correlator, but an update needs a full
window of ``ADAPT``, in which every pass rewrites them before ``c = 7040``.
Outside ``c = 64`` to 7047 the correlator only moves zeros. No output
changes, and only power shows the mutant.

Observers for the clock gates
-----------------------------

An assertion that a gated clock does not toggle while its enable is low
would catch mutants 21 and 23, but it needs a clock inside the design. This
was tried on a small case with one gated region and its test pin stuck high,
and a bench that binds a checker to the region's module. On the RTL the
checker fired (``Assertion failed in gated_tb.dut.u_region.u_watch``) while
the outputs agreed. Sign-off's design check rejected the bench
(``fail bench/inside: 1 places where the bench reaches inside the design:
tb/gated_tb.sv:14 bind gated_region``). After flattening, as gatesim does,
the bound module was gone and the simulator dropped the checker without a
warning, so the fault passed. A bind to the kit's gate cell survived
flattening in that case, and it was rejected in the same way. In the top's
own gate netlist the gate cells are written out as expressions (gatesim's
``flat.sv``, at ``// u_adapt.u_correlator_gate.u_icg``), so such a bind
finds nothing at the correlator gate. The partitions stay instances of
``band`` there, so a bind could reach band 1's gate, but the bench rule
forbids it. No legal observer was found.

Catch counts
------------

Run of the working tree with the extended bench (``signoff run
signoff/aligner.toml --only mutants -j 4``, 482 s):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 482 s
   all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - draw
     - bar
     - fourth sign-off
     - extended bench
   * - all
     - 85 %
     - 26 of 30
     - 26 of 30
   * - control
     - 70 %
     - 17 of 20
     - 17 of 20

The same seven mutants survive, and the verdicts of the others are
unchanged. A later run of commit ``d65a34e`` with the extended
bench (``signoff run signoff/aligner.toml --only
design,bench,gatesim,coverage,mutants``) passed the bench (12 runs), gatesim
(24 items), coverage (99.7 % of lines, 99.4 % of branches, as before) and
mutants with the same counts. The partition's bench is unchanged, so the
partition's counts stay those of its third sign-off: 30 of 30 and 17 of 20
(``band-signoff-3.rst``).
