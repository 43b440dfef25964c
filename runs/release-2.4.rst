Release 2.4 runs
================

Release 2.4 mends the LMS gain update: the partition's lower edge is taken
before the band's gain, and each gain part steps by
``sgn(1024 Con - g Pb)`` toward ``1024 Con / Pb`` (specification, "LMS"
and "Release 2.4"). The runs below were made in the main checkout on the
layouts that ``make GRADE=150 LP=1`` built from the sources of ``d524874``
(partition) and ``ad08c7c`` (top), with the flow of ``64877e2``. The
partition was built a second time at ``64877e2``, after an equivalence run
had placed it again on a configuration edit that was then dropped; its
routed DEF came out byte for byte the same (sha256 ``8e22020f...``), and
both levels were signed off again on it.

Cause
-----

The earlier rule took b after the adapting band's gain g, so its error
``Con - Pb`` is ``conj(g)`` times the descent direction, and the update
turns by ``-arg(g)``. Near the target it converges only while the seam's
phase is within 90 degrees. The top bench's new cases, written from the
reported failure, show it on the RTL of release 2.3:

.. list-table::
   :header-rows: 1

   * - case (300 windows, STEP 15)
     - RTL of 2.3: GAIN_1 to GAIN_3
     - RTL of 2.4: gains
     - RTL of 2.4: seams off 1
   * - ``seam_phase`` (every seam -0.9)
     - ``07ff0800``, ``080f07ff``, ``07ff005e`` (rails)
     - -1136, +1264, -1391+15j
     - 0.8, 0.7, 1.5 %
   * - ``seam_matched`` (matched, odd parity)
     - ``07ff0800``, ``082d07c3``, ``07ff0d70``
     - -1016, +1009-15j, -1001+15j
     - 0.7, 2.2, 1.2 %

Each case takes 270 to 300 s in the simulator; with the LMS file of 2.3 put
back alone, both fail again.

Design choices
--------------

A one-cycle 12 x 34 multiply of the gain by ``Pb`` was estimated in
synthesis at about -0.37 ns at the slow corner, so the LMS forms both
products by one multiplier bit a cycle in 26 cycles. A standalone run of
the LMS against exact products (3,000 cases, signs only) found no
mismatch. The review of the change (``doc/design_review.rst``, M1 to M7)
also found that ``(Pa + Pb) >> 3`` falls to 0 on a seam of a few quiet
samples, so the threshold now never falls below 64.

The first partition build looped for good in the low-power leaf sizing,
whose walk to a clock root followed data buffers into cells without an A
or CLK input; the walk now starts only from buffers whose loads are all
clock pins, and the sized leaves are the same set.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - band-150-lp
     - aligner-150-lp
   * - sign-off
     - SIGNOFF PASS: power 13.142 mW, setup +0.440, hold +0.122 ns;
       mutants 100 %, 85 % control; coverage 100 %, 100 %
     - power 78.83 mW, setup +0.447, hold +0.120 ns; mutants 86.7 %,
       85 % control; coverage 99.0 %, 98.7 %; its first run failed only
       ``record`` (figures against the 2.3 rows of ``runs/signoff.csv``),
       and the run after the rows were written and the partition was signed
       off again gave SIGNOFF PASS (``runs/release/2.4/``)
   * - footprint against 2.3
     - equal
     - equal
   * - reset, scan shift, floorplan targets
     - pass, 2 of 2 chains, pass
     - pass, 16 of 16 chains, 28 of 28
   * - equivalence (partition)
     - EQUIVALENT
     -
   * - gate tables, gate enables
     - pass
     - pass, 584 of 584
   * - SRAM hold, flat timing
     -
     - 30 of 30; 12 of 12 (setup +0.177, hold +0.085 ns)
   * - trunk report
     -
     - 21 of 22: top registers 2.072 to 2.702 ns, skew 0.630 ns against 0.5
   * - spare check
     - 6 of 7: 6 tap registers at 400.1 to 422.6 um against 400
     - 6 of 7: ``u_read_index.lone_wait[3][3]`` at 691.0 um against 650
   * - served slack, tenth percentile
     - 0.718 ns (needs 0.32)
     - 1.247 ns (needs 1.28)

Open
----

Four project checks miss and stand in ``signoff/pending`` with their
causes. In the trunk report the banks behind the ungated inferred gates
arrive about 0.2 ns after the balance step's estimate and the LMS
registers on the correlator gate's direct buffer about 0.37 ns before it.
In the partition the tap registers moved to the south-east corner and the
gain registers to the north-east, some 650 um apart; one attempt, the
taps cluster at the centre of their smallest Manhattan ball, gave 10
registers and 424.7 um and was dropped. No fix of the trunk, the top's
spare distance or the top's served slack was tried. The hand-off of 2.4
was not written.

The CI of ``fce6a4d`` in a clean clone with an empty HOME passed 13 of 14
steps; ``ci-gates`` failed because the gate tables' map still held the LMS
lines of 2.3, which ``5a3c438`` mends; the CI of ``64877e2`` in a clean clone with an empty HOME then passed 14 of 14 steps in about 28 minutes.
