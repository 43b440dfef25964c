Design review
=============

The plan was reviewed before design work against the requirements alone. A
second reading of the plan added cases S1 to S5. Each row gives the failing
case, its severity, the fix now in the specification (or the reason for none)
and the bench run or flow run that covers it. Bench runs are named by their
plusargs (``+test=NAME``) in ``tb/aligner_tb.sv``. A row whose cover is not
yet run says so. The change of release 2.4 to the LMS was reviewed in the
same way, against the requirements, the plan and the changed specification,
with the loop iterated on ideal streams from 0 to 180 degrees of seam phase
and ratios of 0.5 to 1.9; it added cases M1 to M7.

.. list-table::
   :header-rows: 1
   :widths: 6 10 40 30 14

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Four separate synchronizer decisions set the four read pointers, so
       bands captured 0.4 ns apart around a ``clk_smp`` edge left the FIFOs a
       cycle apart and ``rc_data`` carried one band a sample late.
     - One common read index in the top's ungated logic, loaded from the
       reference band's synchronized write pointer; converter resets are
       synchronous inputs released in step modulo 8; a gate restart resumes
       at the running index.
     - ``phases``, ``gate``
   * - R2
     - serious
     - A 4-entry FIFO was overwritten 5.5 ns before the read at a fill of
       two, and latency counted from an edge after the port read 13 at half
       of all phases.
     - 8-entry FIFO, read index one entry behind the synchronized pointer,
       latency counted from the converter port over all phases (at most 12).
     - ``phases`` (``FIGURE latency_cycles``)
   * - R3
     - serious
     - Synchronous resets never reached flops behind a closed gate, so taps,
       a gated band and the LMS state stayed unknown after reset.
     - Every gate is held open in reset; minimum reset widths are stated.
     - ``reset_smp``; four-state reset check (``tools/reset_check.sh``)
   * - R4
     - serious
     - A tap set written as two halves could be fetched between them, so a
       band ran a window on a mixed set.
     - The low half is staged and the 64-bit word is written in one access
       with the high half.
     - ``taptable``
   * - R5
     - serious
     - Without visible packet boundaries a bad PID lost the next good packet,
       and after reset the receiver could start in mid-frame.
     - Frame low between packets, end at the frame's fall, length checked by
       type, arming on the first low frame after reset, one idle cycle
       between responses.
     - ``packets``, ``reset_smp``
   * - R6
     - serious
     - 9-byte responses outran back-to-back 5-byte reads, so about the 16th
       read of a burst was lost silently.
     - Stated read spacing of 10 cycles, a 4-entry queue, and an overrun
       counter for reads that break the spacing.
     - ``reads``
   * - R7
     - serious
     - Seam columns (596 um) are wider than a partition pitch, and the
       north-south wiring channels were not budgeted.
     - Columns spaced for two inner channels of at least 150 um, die widened
       as needed, trunk down an inner channel.
     - per-channel global-route overflow of the top: 0 on every channel
       (run record in runs/)
   * - R8
     - not changed
     - The cell ceilings are twice the estimates.
     - None; the counts are estimates. Each level's synthesized count is
       compared with 17,500 and 13,500.
     - first synthesis (run record in runs/)
   * - R9
     - minor
     - The 60-bit load bus had no room for the gain.
     - 84-bit bus, one load per band.
     - ``taptable``
   * - R10
     - minor
     - Early SRAM clocks still leave about 0.5 ns of input hold to repair at
       the slow corner.
     - About 900 delay cells budgeted at the macro inputs.
     - per-pin SRAM hold report (``flow/checks/run_sram_hold.sh``): worst
       +0.094 ns at fast on the routed top
   * - R11
     - minor
     - Inter-region skews read from the region maxima: up to 2.1 ns of hold
       skew into the partitions and 3.9 ns of setup skew to the recombiner
       registers.
     - Skews restated, delay cells near the partition pins, partition flops
       aimed near 3.5 ns.
     - flat timing across the hierarchy (``flow/checks/run_flat_timing.sh``):
       func met at both corners; shift hold open (``signoff/pending``)
   * - R12
     - minor
     - The CRC residual holds for one bit order only.
     - The bit order is stated with the residual and a worked example.
     - ``packets``
   * - S1
     - serious
     - A common converter release while ``rst_n`` stays high restarts the
       write indices but not the read index, so the lag could become 7
       (latency 3 cycles too long) or 0 (torn samples).
     - The read index reloads 4 cycles after every common release; a band
       released alone keeps its lanes at zero if its lag is outside 0 to 3.
     - ``reset_cv`` (each band released alone at all eight offsets)
   * - S2
     - serious
     - A dropped low half left the previous set's low half staged, so the
       next high half wrote a mixed set, and resending the low half alone
       never repaired it.
     - The staged half holds its set number and a valid bit; a high half
       that does not match is dropped and counted in ``ERR_TAPHALF``; both
       halves are resent.
     - ``taptable``
   * - S3
     - serious
     - A seam with only independent noise in its overlap still took a full
       sign-error step every window, so the delay index random-walked.
     - No update when the on-time correlation is at most an eighth of the
       summed edge powers, or (for delay) when the early-late difference is
       at most a sixty-fourth of them.
     - ``lms_limits``, ``edges``
   * - S4
     - serious
     - The LMS adapted on windows holding reset, stopped, out-of-phase or
       unwritten data (for example band 0 held in converter reset).
     - A valid bit per stream and bank, set only if the band's lanes were
       open for the whole edge span and adaptation was on; a seam adapts only
       when both of its streams are valid.
     - ``lms_limits``
   * - S5
     - serious
     - Subtracting three or four entries from the synchronized pointer put
       the read 5 to 7 cycles behind the write, and latency reached 13 or 14.
     - The read index is the synchronized pointer less one; the derivation
       (2 to 5 cycles from write to read over all phases) is in the
       specification.
     - ``phases``

150 MHz grade
-------------

The plan of the 150 MHz grade (release 2.0) was read against its timing
budgets at 6.667 ns. Each case below is covered by the timing of the
release 1.0 layouts at 6.667 ns (``runs/grade150-baseline.rst``) and by the
checks of the grade's own layouts (``runs/grade150-top.rst``, and the
release run in ``runs/release-2.0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 10 40 30 14

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - serious
     - The block's worst path is flat across the hierarchy, +0.330 ns at
       7.518 ns and about -0.52 ns at 6.667 ns. If it is a partition output
       into the recombiner registers, no stage can be added.
     - Timed flat first. The worst flat path of the 1.0 layouts at
       6.667 ns (-0.521 ns) was a chain input in func, whose budget the
       flat session counted from the partitions' registers instead of the
       top's; the flat check now counts it as the top alone does. Partition
       outputs kept +0.470 ns, so the trunk was left as planned.
     - flat timing check of the grade's layouts
   * - G2
     - serious
     - The active-tap gate enable keeps about +0.06 ns at 6.667 ns, and
       less in a partition whose clock pin arrives early.
     - The gate's enable passes the reset's fanout tree inside the
       partition. The gate controls get 2.0 ns of the partition's input
       budget in place of 3.0 ns, which the top's registers meet; no early
       trunk branch was needed.
     - gate enable check, flat timing check
   * - G3
     - serious
     - The tap table read was estimated at about -0.13 ns, and the history
       read at about -0.19 ns.
     - Measured on the 1.0 layout, the tap table read keeps +0.130 ns. The
       history read missed by 0.190 ns, 0.49 ns of it in a buffer driving
       the wire to a capture register placed toward the correlator; the
       capture registers are placed beside their memory outputs.
     - top timing of the grade; ``taptable`` on the unchanged RTL
   * - G4
     - minor
     - The FIFO pointer bound of 7.5 ns lets a Gray pointer bit lag a whole
       write at 6.667 ns, and the latency reach 13.
     - 6.4 ns in the partition's constraints; the flat check reads it from
       them.
     - sign-off ``max_delays_ns``; ``phases`` (latency 12)
   * - G5
     - minor
     - The recombiner budget of 4.333 ns was 0.5 ps under 65 % of the
       period.
     - 4.334 ns in the limits and the constraints.
     - sign-off's port budget check

Spare cells (release 2.1)
-------------------------

The plan of release 2.1 was read against what a metal-only fix needs from
the base layout. Each case below is covered by a check of the 2.1 layouts
(``runs/spare-placement-2.1.rst``, ``runs/trial-eco-2.1.rst`` and the
release run in ``runs/release-2.1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 10 40 30 14

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - serious
     - One tie-high and one tie-low cell fed a cluster's 66 to 74 tied
       pins, against the kit's fanout limit of 8, and repair cannot split
       the nets of dont-touch spares.
     - Nine tie cells a cluster (one tie-high for the four resets, eight
       tie-low), none driving more than 8 pins.
     - sign-off ``electrical`` on both 2.1 levels; spare check items 2
       and 3
   * - P2
     - serious
     - Spare flops added after scan stitching sit on no chain, which fails
       the floorplan and scan shift checks and leaves a used spare outside
       full scan.
     - Spares are created after a first placement and before the chains
       are stitched, so every spare flop is on its region's chain
       (partition chains of 560 flops). The partition's equivalence run
       names the spare flops, which no compare point reads.
     - floorplan check and scan shift check on the 2.1 layouts; spare
       check item 6; the equivalence run of ``band-150-spare``
   * - P3
     - serious
     - The recombiner cluster's flops have no port connection, so the
       trunk report would count them with the top's registers and read
       about 1.8 ns of skew against 0.5 ns.
     - The recombiner spares are named under ``u_rc_out``, hang on the
       port registers' local tree and are counted in its region.
     - trunk report on the 2.1 top; spare check item 5
   * - P4
     - serious
     - One cluster per memory column sat between its two pin channels,
       inside the halos, about 900 um of wire from the other channel.
     - One cluster in each of the six pin channels, thirteen in the top.
     - spare check item 7 on the 2.1 top
   * - P5
     - serious
     - No cluster held an antenna diode, so a metal-only route that
       repairs antennas adds cells and breaks the base layers.
     - Two unconnected diodes a cluster. The metal-only stage repairs
       antennas by layer changes or spare diodes only and wires a spare
       diode to every gate newly driven by a partition output.
     - the trial fix's ``[frozen]`` run with base layers kept; spare check
       item 1; ``make metal-cases``

Metal-only ECO 2 (release 2.2)
------------------------------

The plan of release 2.2 was read against the function that it changes and
against what the spares of release 2.1 can do in metal alone. Each case
below is covered by the named bench test, by the equivalence runs of the
fixed layouts or by the cases of the metal-only stage, and the run records
of release 2.2 in ``runs/`` give their results.

.. list-table::
   :header-rows: 1
   :widths: 6 10 40 30 14

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - serious
     - A flag set when a seam was not ready reports history validity, not
       signal. It would set at every adaptation start and on every update
       with a band switched off (``BAND_EN`` of ``0111`` leaves seam 2 never
       ready), while a seam holding only noise left it at 0.
     - The flag sets when ``ADAPT`` is 1 in the update cycle and some seam
       has ``seam_ready & ~seam_gain``. The interface states how the flag
       differs from bits 18:16.
     - the top bench's ``seam_lost``, run after ``lms_limits`` (noise-only
       overlap, adaptation start, a band switched off), and sign-off's
       bench on ``aligner-150-eco2``
   * - E2
     - serious
     - Moving every load of ``result[0]`` onto the new logic would also
       change the edges, which take ``result[0]`` into their rotation.
       Moving the lane flop's whole ``D`` net would drop its synchronous
       reset, and a buffer added to a net at 8 loads makes 9.
     - The spares drive only the ``D`` pin of the lane's bit 0 flop, with
       ``rst_n & (result[0] | (result[11] & ~|result[10:1]))`` and a tap on
       the reset net. The metal-only stage moves a single pin and has a
       case that refuses a bad move. A new load goes only on a net under 8
       loads or after an existing buffer of that net.
     - equivalence of the edited partition before routing; sign-off
       ``equiv``, ``rtl`` and ``electrical`` on ``band-150-eco2``; the
       stage's cases (``make metal-cases``); ``runs/eco2.rst``

Minor points were settled as follows: the flag is cleared by any write to
``STATUS`` rather than by a new write-one-to-clear rule, dont-touch is not
lifted wholesale from the top's 302 hold-apart nets, both benches keep
separate model values for lanes and edges, and the bench's ``STATUS`` mask
gains bit 19.

Low-power build (release 2.3)
-----------------------------

The plan of release 2.3 was read against the targets that the grade already
holds and against what the locked benches can judge. Each case below names
the run that covers it; the release run of 2.3 is recorded in
``runs/release-2.3.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 10 40 30 14

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - L1
     - serious
     - Sizing down to +0.2 ns at a level's sign-off would leave the flat
       check, which times the same paths on the kit's slower Liberty about
       0.27 ns (partition) and 0.23 ns (top) lower, below zero. It would
       also spend the served registers' slack on which the spare distance
       bounds rest (0.32 ns in the partition and 1.28 ns in the top at the
       tenth percentile).
     - Sizing stops where the flat check would fall below +0.1 ns or the
       tenth-percentile slack of the served registers below 0.32 ns
       (partition) or 1.28 ns (top). The partition is sized down only on
       paths with more than 0.45 ns of setup slack, and the top not at all;
       the routed top's repair keeps 0.45 ns of setup. The record gives both
       figures before and after.
     - the project's flat timing and ``make served-slack`` on the 2.3
       layouts (``runs/release-2.3.rst``)
   * - L2
     - serious
     - The top catches 26 of 30 mutants on release 2.2. A clock gate written
       into the RTL adds sites that only power shows (a test enable stuck
       open), and with the benches locked one such site in the draw would
       take the top below its bar with no test that may be added.
     - Gates are inferred by synthesis from the load enables of the 2.2
       RTL, so the RTL and its mutant draw are those of 2.2; no gate is
       written into the RTL. The netlist is proved against the RTL with the
       gates modelled as enables.
     - sign-off ``mutants``, ``rtl`` and ``equiv`` on ``band-150-lp`` and
       ``aligner-150-lp``; the partition's equivalence run
   * - L3
     - serious
     - The narrow-span and idle cases, and the 10 % rule with converter
       clocks stopped, cannot be measured on the locked benches: no run
       stops a converter clock or holds band 0 alone.
     - The cases come from an activity harness of their own
       (``tb/activity/``), driven through the benches' stimulus tasks and
       checking nothing; the full-span case is sign-off's workload, which
       the power script first reproduces within 3 %. With a converter clock
       running, the write side and the read multiplexer behind a closed gate
       are reported by themselves.
     - the power script's case tables on 2.2 (``runs/power-2.2.rst``) and
       2.3 (``runs/release-2.3.rst``, ``doc/power.rst``)
   * - M1
     - serious
     - The gain update ``gI += STEP sgn(Re Con - Pb)``,
       ``gQ += STEP sgn(Im Con)``, with b taken after the adapting band's
       gain g, steps along ``conj(g)`` times the descent direction, so it
       converges only while the seam's phase is within 90 degrees. Every
       seam at 180 degrees and a ratio of 0.9 (expected gains about -1138,
       +1264, -1405) ran all three gains into the rails in 300 windows, and
       matched converters released on the odd parity drove them to
       ``|g| = 2.8``. The usable-signal decision scaled with g, so a gain
       passing near zero stopped its seam for good.
     - The lower edge is taken before the band's gain, and each part of the
       gain steps by ``sgn(1024 Con - g Pb)``, toward ``1024 Con / Pb``, so
       neither the direction nor the decision depends on the band's own
       gain. The iteration converges at every phase and ratio in range.
     - ``seam_phase`` and ``seam_matched`` (``tb/run.sh``, 300 windows from
       the reset gain, each seam checked in the window counter's frame),
       which fail on the RTL of release 2.3
   * - M2
     - serious
     - ``Tg = (Pa + Pb) >> 3`` is 0 when the summed powers are below 8: a
       seam whose edges hold a single pair of opposite samples of 1 has
       ``mag(Con) = 1 > 0`` and updates. Edge noise of 0.6 LSB gave 774
       such updates in 100,000 windows, enough to walk a settled gain to
       zero in seconds.
     - ``Tg`` never falls below 64; the iteration then made no update in
       100,000 windows at any noise from 0.3 to 64 LSB.
     - reasoned and iterated only; no bench run drives a quiet seam
   * - M3
     - moderate
     - The usable-signal decision needs ``|1024 Con / Pb|`` above about
       130 with full correlation, so a band whose lower edge stands more
       than about 18 dB above its neighbour's upper edge never adapts.
     - None in the logic; the specification states the range.
     - not run
   * - M4
     - moderate
     - A 12 x 34 multiply of the gain by ``Pb`` in one 6.667 ns cycle
       missed the slow corner by about 0.37 ns in synthesis, with no room
       for the compare.
     - One multiplier bit a cycle, 26 cycles for both parts, well inside
       the 62 cycles before the sums clear.
     - ``seam_phase``, ``seam_matched`` and the model comparison of every
       bench run; sign-off ``slack`` on ``aligner-150-lp``
   * - M5
     - minor
     - ``SEAM_LOST`` also sets while a gain passes near zero on its way to
       the other sign, since the next seam sees too little signal for a few
       windows (16 to 19 windows at STEP 15 in the 180-degree case).
     - The interface says so, and that software reads it once the gains
       have settled.
     - not run
   * - M6
     - minor
     - The specification gave the gradient with the wrong sign
       (``-(Con - g Pb / 1024)`` for the descent direction).
     - Corrected; the rule itself was right.
     - not applicable
   * - M7
     - minor
     - A ``GAIN_N`` write between the cycle in which the LMS takes the
       gain for its products and the update at 7040 had no stated outcome.
     - The interface states that the update steps the written value by
       the signs taken from the value before the write.
     - not run
