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

Second layout: the four misses
------------------------------

The first layout (``ad08c7c``) left four of the project's checks open. The
machine was replaced between sessions, so the first layout was first built
again from ``7fca47d`` (same figures: spare check 422.6 and 691.0 um,
served slack 1.247 ns at p10; top registers 2.025 to 2.628 ns in the flow's
own extraction, where sign-off read 2.072 to 2.702 ns), and each miss was
read before it was changed.

Trunk. Arrivals by set in the flow's extraction, slow corner: the gates of
the ungated logic with eight registers stood at 2.307 to 2.389 ns, those with
10 to 21 registers at 2.394 to 2.628 ns, with two more levels of the tree
below them; the same held behind the correlator gate (2.062 to 2.286 ns,
the larger gates last). The balance step's estimates stood above the routed
arrivals by 0.16 (gates, north) to 0.38 ns (middle), differently by set, so
sets estimated equal came out 0.2 ns apart. Two changes went into one run:
each inferred gate over eight registers is copied (21 gates, 23 copies), and
the balance step adds each set's measured offset, the routed midrange less
its estimate (``make aligner-balance-offsets``). The offsets follow the
placement: measured on one placement and used on another (the partition had
changed under it), they left 2.143 to 2.672 ns; measured on the placement
they are used with, 2.089 to 2.358 ns in a first trial and 2.051 to
2.394 ns in the build signed off below, whose own offsets lie within
0.05 ns of the ones it read. A new placement of the top therefore needs
``make aligner-balance-offsets`` and a rebuild from the tree stage.

Spares. The check counts every cluster of a level, but each cluster stood
at a point of its own registers. Placed together (``joint_targets.py``),
the partition's clusters reached 341.6 um, but moved up to 110 um and cost
the partition's clock tree 0.22 mW (13.465 mW against the 13.2 mW goal:
clock tree 2.201 against 1.985 mW, logic 4.195 against 4.121 mW, in
sign-off's power run of both layouts); moved only as far as an estimated
340 um needs, 373.1 um at 13.172 mW. The top's clusters, moved for the least
worst distance: 588.7 um.

Served slack. Of the top's 2,972 served registers 312 stood under 1.28 ns
against 297 allowed at the tenth percentile: the recombiner's 96 output
registers (0.78 to 0.84 ns, set by the port budget), and the correlator's
products, operands and sums and the LMS power and magnitude registers. The
top's repair after the tree now works to 1.4 ns: 1.371 to 1.391 ns at p10 in
the builds since.

Second layout's sign-off (main checkout, layouts of ``e38e961``, runs with
``--record``; records of ``dd758fa``):

.. list-table::
   :header-rows: 1

   * - check
     - band-150-lp
     - aligner-150-lp
   * - sign-off
     - SIGNOFF PASS: power 13.172 mW, setup +0.504, hold +0.125 ns;
       mutants 100 %, 85 % control; coverage 100 %, 100 %
     - SIGNOFF PASS: power 79.245 mW, setup +0.461, hold +0.120 ns;
       mutants 86.7 %, 85 % control; coverage 99.0 %, 98.7 %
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
     - pass, 676 of 676 (125 inferred gates, 23 of them copies)
   * - SRAM hold, flat timing
     -
     - 30 of 30 (least +0.058 ns at the fast corner, pins under 0.1 ns listed by the check); 12 of 12 (setup +0.206, hold +0.058 ns)
   * - trunk report
     -
     - 22 of 22: top registers and SRAM clock pins 2.079 to 2.431 ns,
       skew 0.353 ns
   * - spare check
     - 7 of 7: 373.1 um
     - 7 of 7: 588.7 um
   * - served slack, tenth percentile
     - 0.731 ns (needs 0.32)
     - 1.373 ns (needs 1.28)
   * - hand-off
     - 25 views (``runs/release/2.4/MANIFEST``), ``handoff-compare`` 25 of 25 equal
     -

The sign-off runs' first attempts failed ``record`` only (the partition's
wire length 2 % over its row), and were made again with ``--record``, which
wrote the rows of ``runs/signoff.csv``. The top's synthesized netlist on
this machine has 15,629 cells for sign-off against 15,617 in the first
layout's runs; the sources are the same, and the difference was not
looked into. The manifest names the tree as having uncommitted changes;
they were the records and documents of ``dd758fa``.

Release run
-----------

A clean clone of ``dd758fa`` outside the project's parent folder ran
``make -j 2 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6`` (61 minutes,
status 0, beside the CI run below): SIGNOFF PASS on ``band-150-lp`` and
``aligner-150-lp`` under the release bars, with every project check passing
and the same figures as above (``lock`` not applicable outside the parent
folder). Both routed DEFs were byte for byte those of the main checkout.
``make handoff`` and ``make handoff-compare`` in that clone: 25 of 25 views
as in the manifest of the main checkout, which was then replaced by the
clone's (``runs/release/2.4/MANIFEST``, tree clean); the verdict lines,
trunk report and spare checks in ``runs/release/2.4/`` are those of the
release run.

CI: ``.ci/run`` in a clean clone of ``dd758fa`` with an empty HOME, beside
the release run: 14 passed, 0 failed (61 minutes).

Open
----

Nothing stands in ``signoff/pending``.

The CI of ``fce6a4d`` in a clean clone with an empty HOME passed 13 of 14
steps; ``ci-gates`` failed because the gate tables' map still held the LMS
lines of 2.3, which ``5a3c438`` mends; the CI of ``64877e2`` in a clean clone with an empty HOME then passed 14 of 14 steps in about 28 minutes.
