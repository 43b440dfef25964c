Metal-only ECO 2 on both levels of release 2.1
==============================================

Release 2.2 makes two function changes through the spare cells of release
2.1, one in each level, with every cell, tap, fill cell and diode left
where it stands: symmetric lanes in the partition (a lane reads -2047
where the gain output is -2048) and the sticky ``SEAM_LOST`` flag in bit 19
of ``STATUS`` in the top. ``eco/eco2/rtl.patch`` and
``eco/eco2/bench.patch`` carry the change over the RTL and benches of
release 1.1. ``flow/eco/eco2.mk`` runs the metal-only stage on a copy of
each routed 2.1 level in ``build/eco2/band`` and ``build/eco2/aligner`` and
never writes into the 2.1 builds. The starts are the 2.1 layouts of the
release run of ``0cc5a2f``: the partition's netlist has the SHA-256
``651c6dfe...``, the top's ``8d96c807...``.

The partition's figures of this record are from the main checkout at
commit ``bc15ada``, whose partition edit list the release run of
``0cc1959`` (``release-2.2.rst``) wrote again byte for byte from a clean
checkout, with the same figures. The top's figures are from that release
run: the main build's top list had been derived from a start slack kept
from an earlier partition view (fixed in ``0cc1959``), and differed.

Derivation
----------

The edit lists are derived, not traced. ``make eco2`` synthesizes the
patched RTL of each level as the level was synthesized, writes the start's
cell places, held nets and worst setup slack at every driver, and runs
``flow/eco/derive_edits.py``:

- both netlists are simulated on the same 6,144 random patterns, each
  register output, input port and macro output a free variable shared by
  name; parts of the patterns are biased towards ones or zeros, and 2,048
  take values that the solver (Z3) found for rare nets near the change, so
  that wide decodes such as the update cycle ``c = 7040`` and the
  ``STATUS`` address are hit;
- a register, macro input or port whose next value differs is changed;
  registers of the patched netlist that the layout lacks are new, and each
  takes a spare flop of the cluster that serves its unit, on the same
  clock;
- each changed input is rebuilt from the patched logic down to nets whose
  value the layout has, or from a few layout nets that give a whole node
  (resubstitution), mapped by Yosys and ABC onto the spare kinds, and
  placed gate by gate on the nearest cluster with a fitting free spare
  (NOR2 by AOI21 with both inputs joined, NAND2 by OAI21 likewise, where the
  cluster has no NOR2 or NAND2 left);
- registers whose changed inputs share a net take the new logic at that
  net, whose loads then move (``take_loads``); otherwise one pin moves
  (``move_pin``);
- a tap goes on a net under 8 loads, never on a held net, and with at
  least 1.5 ns of setup slack at the start where the layout has such a net
  of the same value;
- a spare is taken only if every served register keeps a free spare of its
  kind within the plan's distance bound (400 um, 650 um), measured as the
  spare check measures; otherwise a spare of a farther cluster stands in;
- the routed netlist with the edits is simulated against the patched one
  at all 2,295 (partition) and 9,304 (top) registers, macro inputs and
  ports on three more sets of patterns.

.. code-block:: text

   derive edits: changed points: 2
   derive edits:   lane_i[0]$_SDFF_PP0_/D
   derive edits:   lane_q[0]$_SDFF_PP0_/D
   derive edits: eco2_lane0: 11 gates for _11799_
   derive edits: eco2_lane1: 13 gates for _11787_
   derive edits: the edited netlist equals the patched one at all 2295 points on 3 more seeds of 6144 bits

   derive edits: register u_config.u_regs.seam_lost$_SDFFE_PP0P_ on spare_config_sdfrbpq_1_0 (spare_config, clock u_clocking.u_smp_mux.u_mux/X)
   derive edits: rare nets near the change: 26, 26 with patterns from the solver
   derive edits: changed points: 4   (u_config.u_resp_tx.slot_data[19], [51], [83], [115])
   derive edits: points ... share _02790_, whose loads move
   derive edits: eco2_seam0: 9 gates for _13894_
   derive edits: eco2_seam1: 2 gates for _02790_
   derive edits: the edited netlist equals the patched one at all 9304 points on 3 more seeds of 6144 bits

``metal-derive-cases`` moves one spare input of each derived list onto
another tapped net and sees the same check fail (``the edited netlist
differs from the patched one at 1 points: lane_i[0]$_SDFF_PP0_/D``). The
equivalence tool proved each edited netlist equal to the patched RTL before
the route, in 10 s (partition) and 32 s (top).

The derived lists are kept as ``runs/eco2/band_edits.tcl`` and
``runs/eco2/aligner_edits.tcl`` (written by ``derive_edits.py``, copied
from the release run).

Edits
-----

.. list-table::
   :header-rows: 1

   * - level
     - spares
     - by cluster
     - moves
     - nets rerouted
   * - ``band``
     - 24: 11 nor2, 4 nand2, 4 or2, 3 a21oi, 2 inverters
     - ``spare_edges`` 9, ``spare_taps`` 7, ``spare_fir`` 6, ``spare_fifo`` 2
     - the ``D`` pin of ``lane_i[0]`` and of ``lane_q[0]``
     - 72
   * - ``aligner``
     - 12: 3 a21oi, 3 o21ai, 2 xnor2, 1 or2, 2 inverters and the
       flop ``spare_config_sdfrbpq_1_0``
     - ``spare_corr_b`` 6 (set term), ``spare_config`` 5 (set term, next
       state, flag, read data), ``spare_mem3`` 1 (set term)
     - the 4 loads of ``_02790_``, bit 19 of the read data into the
       response slots
     - 37

In the partition each lane's new logic reads ``result[1]`` to
``result[11]`` of its component, some of them through their existing
buffered copies, ``result[0]``, and a branch of the reset net, and drives
the lane register's ``D`` pin alone. The old ``D`` gate is left with no
load, and ``result[0]`` keeps every load it had. In the top the set term
was placed on ``spare_corr_b``, the cluster nearest the LMS registers and
the history's valid bits that it reads, rather than on ``spare_lms`` as the
plan expected, and the flag's next state on ``spare_config``, beside the
flop. The clear decode reads the existing ``STATUS`` read decode and
``write_strobe``. No held net was tapped, and no ``dont_touch`` was lifted.
In the partition the nearest clusters' last nor2, or2 and a21oi would have
left lane and edge registers up to 671 um from a free one, so the
derivation took those gates from ``spare_fir`` and ``spare_fifo``.

The plan expected about 24 and 16 spares and 60 and 40 rerouted nets. The
partition used 24 spares, the top 12. The partition rerouted 72 nets: 68
with changed pins and 4 that the router rewired beside them. The top
rerouted 37: 36 with changed pins and the clock net
``clknet_1_0_0__00954_``, whose wires the detailed
router moved without a change to its pins.

Layout
------

.. code-block:: text

   band:    router violations: 0.   antenna violations left: 0
   aligner: router violations: 0.   antenna violations left: 0

The frozen group of sign-off, on the release run, is in
``release-2.2.rst``.

``metal-layers``, wiring of the changed nets before and after:

.. list-table::
   :header-rows: 1

   * - layer
     - band
     - aligner
   * - Metal1
     - via landings only
     - via landings only
   * - Via1 / Via2 / Via3 / Via4 cuts
     - 311 to 333 / 245 to 330 / 64 to 207 / none
     - 141 to 151 / 114 to 150 / 33 to 67 / 30 to 79
   * - Metal2 / Metal3 / Metal4 / Metal5 um
     - 788 to 1,205 / 1,574 to 5,873 / 1,047 to 5,755 / none
     - 409 to 768 / 724 to 1,293 / 980 to 2,504 / 1,302 to 3,883
   * - TopVia1 and above
     - none
     - none

The partition's abstract written from the edited layout equals release
2.1's in every line, and the top's stage report gives the same setup and
hold as the start.

Timing
------

Setup at the slow corner and hold at the fast one, in func, on the
extracted wires of each layout (``metal-timing``, ``metal-paths``):

.. list-table::
   :header-rows: 1

   * - figure
     - start (2.1)
     - 2.2
   * - partition setup / hold
     - +0.540 / +0.138 ns
     - +0.384 / +0.138 ns
   * - top setup / hold
     - +0.385 / +0.109 ns
     - +0.385 / +0.109 ns
   * - new partition paths, worst setup / hold
     - 
     - +0.945 / +0.453 ns (``lane_q[0]``'s ``D``)
   * - new top paths, worst setup / hold
     - 
     - +1.167 / +0.324 ns (the flag's ``D``)
   * - partition tapped nets, worst design load
     - +0.703 ns (``result_q[0]``)
     - +0.384 ns
   * - top tapped nets, worst design load
     - +1.658 ns (``net10701``)
     - +1.247 ns (``net10763``)

The partition's worst path is now through ``result_q[0]``, which the fix
taps 426 um from its driver. No other net has its value, and its 0.703 ns
of slack lies below the 1.5 ns that a tap should have, so the derivation
took it and said so. It lost 0.319 ns. Shift mode kept more than 19 ns of
setup on every new and tapped net, and its hold equals func's.

Wire delay and distance
-----------------------

``metal-wires`` and ``metal-bounds`` give the figures that the
specification's spare distance bounds rest on:

.. code-block:: text

   band:    wire delay 38.4 ps/mm fitted, at most 100.0 ps/mm, 24 nets
            setup lost 0.95 ns/mm of wire fitted, at most 3.14 ns/mm, 26 nets
            wire added 0.85 um for each um from driver to spare, 26 taps
            1100 served registers, setup slack at their outputs 0.540 ns least, 0.736 ns at the tenth percentile
            a tap at 912 um costs the tenth-percentile slack at the fitted rate (plan bound 400 um)
   aligner: wire delay 50.9 ps/mm fitted, at most 55.6 ps/mm, 11 nets
            setup lost 2.16 ns/mm of wire fitted, at most 3.71 ns/mm, 15 nets
            wire added 0.91 um for each um from driver to spare, 15 taps
            2895 served registers, setup slack at their outputs 0.485 ns least, 1.345 ns at the tenth percentile
            a tap at 682 um costs the tenth-percentile slack at the fitted rate (plan bound 650 um)

Both bounds stand, so the spare check reads the same bounds on 2.1 and
2.2. On 2.2 its distance item is taken over free spares: every served
register stays within 400 um (partition, worst 376 um) and 650 um (top,
worst 617 um) of a free spare of each kind.

Run times
---------

At 4 threads, in a separate folder at commit ``6be8919`` (before the
derivation kept spares for the bound; its lists were byte-equal to the
main build's of that commit):

.. list-table::
   :header-rows: 1

   * - step
     - band
     - aligner
   * - synthesis of the patched RTL
     - 4 s
     - 7 s
   * - start's stage report and slack
     - 67 s
     - 151 s
   * - derivation
     - 10 s
     - 19 s
   * - edits, equivalence before the route, route
     - 1 s, 10 s, 1 s
     - 1 s, 32 s, 3 s
   * - finish (report, GDS) and stage report
     - 16 s, about 120 s
     - 71 s, 128 s

Failed on the way
-----------------

The first derivation saw only ``lane_q[0]`` change: ``result == -2048``
needs eleven bits at zero, which plain random patterns hit about once in
2,048. Biased parts of the patterns found both lanes, and the solver's
patterns were added for the top's decodes, without which the four response
slots did not show the change either.

The first routed partition tapped ``_00019_`` and ``_00021_``, nets of the
gain's saturation with +0.891 ns of slack, 300 um away, and its setup fell
to -0.356 ns. The derivation then took the start's slack into account, and
the second build kept +0.411 ns. That build used up the nor2, or2 and a21oi
of ``spare_edges``, and the spare check's distance item failed on 282
registers, up to 671 um from a free one. Keeping the last spare of every
kind in every cluster moved the top's set term through ``spare_mem3`` and
cost the top 2.5 ns of setup (-2.144 ns), so the derivation now keeps a
spare only where taking it would break the bound. Measured from cell
centres, three lane registers still came out at 401 to 407 um; measured
from the placed corners, as the spare check does, none. The top's first derivation, before
resubstitution, rebuilt the history's valid bits from 12 registers and took
32 spares over six clusters; with it, 12.

The top bench had fourteen runs with the two new tests, and sign-off's
design check allows twelve. ``symmetric_lanes`` and ``seam_lost`` now
follow ``edges`` and ``lms_limits`` in one run each, as ``hold`` follows
``reads``.

Not checked
-----------

The derivation's simulation is no proof, and the equivalence tool's is the
one that counts. The derived lists were read but not traced gate by gate.
The kit's extra DRC rules and density rules were not run. The clock net
that the router rewired was checked only through the top's clock arrivals
in the trunk report and sign-off's timing.
