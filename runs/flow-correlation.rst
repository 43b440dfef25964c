Flow timing against sign-off
============================

On the top's third whole sign-off (run of ``e84d8b5``) the flow's final
report read +0.407 ns of setup slack at the slow corner, while sign-off read
-0.126 ns on the same database, on the correlator path from
``u_adapt.u_correlator.pass[3]`` to ``b_now[23]``. Repair and any ECO that
steer by the flow's numbers would leave such a path short.

Cause
-----

Three differences between the two timings were found by timing that path
stage by stage in both.

* Extraction rules. The flow extracted with the platform's own rules file,
  sign-off with the kit's (``IHP_rcx_patterns.rules``).
* Corner capacitance. Sign-off scales every capacitance of its extraction
  by 1.12 at the slow corner and by 0.88 at the fast one (the SPEF's
  ``C_UNIT``); the flow timed both corners on nominal capacitance.
* Layer values of the database. Every stage of the flow sources the
  platform's wire estimates, which write their layer and via values into
  the saved database. The via resistance there is a tenth of the
  technology LEF's (2 ohm for ``Via1`` to ``Via4`` where the LEF gives 20),
  and the extractor reads it. Sign-off builds its database from the DEF and
  the LEFs, so it has the LEF's values.

With those three corrected in a router session the path read -0.118 ns, and
the band's worst path still read 73 ps pessimistic (0.609 against 0.682 ns).
The remaining gap is the router's own extractor, which gave 1 to 4% more
capacitance per net than the open tool on the same DEF and rules (37.7
against 37.0 fF on the band's ``u_taps.gain_i[1]`` net).

Fix
---

A routed stage is now timed as sign-off times it: ``flow/common/extract.tcl``
reads the stage's DEF with the LEFs in the open tool, extracts once with the
kit's rules and writes a SPEF for each corner with the corner's capacitance
scale, and ``flow/common/stage_report.tcl`` reads the DEF and that corner's
SPEF, one mode and corner a session. The partition's timing views are now
written each on its own corner's SPEF, where before all three read the
flow's nominal extraction.

Wire estimates of placement and repair
--------------------------------------

Placement, the tree step and every repair before the route estimate wires
with the platform's values (``setRC.tcl``), at both levels and in every
release. The top's configuration exported a setting that named
``flow/common/set_rc.tcl`` (the technology's via resistance and each
corner's capacitance scale) for the placer and the repairs, but no script of
the flow reads that setting, so it had no effect and was removed. Only the
ECO stage of release 1.1 reads ``set_rc.tcl``. Every routed figure comes
from sign-off's extraction as described above.

Figures
-------

Slack in ns, worst over all endpoints of the group (sign-off's setup and
output setup items, and its hold and output hold items, whichever is less).

.. list-table::
   :header-rows: 1

   * - level, database
     - check
     - flow before
     - flow after
     - sign-off
   * - band, run of ``667f2eb``
     - setup, func, slow
     - +0.711
     - +0.682
     - +0.682
   * - band, run of ``667f2eb``
     - hold, func, fast
     - +0.136
     - +0.138
     - +0.138
   * - band, run of ``667f2eb``
     - setup, shift, slow
     - +18.649
     - +18.600
     - +18.600
   * - band, run of ``667f2eb``
     - hold, shift, fast
     - +0.136
     - +0.126
     - +0.126
   * - aligner, run of ``e84d8b5``
     - setup, func, slow
     - +0.407
     - -0.126
     - -0.126
   * - aligner, run of ``e84d8b5``
     - hold, func, fast
     - +0.053
     - not run
     - +0.049

The band's "after" column was timed on sign-off's copy of the partition's
DEF with the shift constraints of that run. The partition's views of that
run were rewritten before the top's other corners were timed again, so the
top's "after" column has its one setup figure only; the new layouts of both
levels are compared in the records of their next sign-offs.
