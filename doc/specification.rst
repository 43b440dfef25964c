Band-seam aligner specification
===============================

The band-seam aligner sits between four on-die band converters and the
recombiner of a four-band frequency-interleaved digitizer. Each converter
delivers one band as 12-bit complex baseband at 133.0 MHz on its own forwarded
clock. The aligner corrects the fractional delay and complex gain of each band
so that the overlapping band edges line up, and passes the four corrected
bands to the recombiner at one sample per clock per band. The correction is
blind. Each band's overlap edges are correlated against its neighbour's on
live signal, and a sign-error LMS loop moves bands 1 to 3 toward band 0 once
per 8,192-cycle window.

The design is implemented in IHP SG13G2 as a two-level hierarchy. The hardened
partition ``band`` holds one band's signal path and is placed four times
(``u_band0`` to ``u_band3``). The top level ``aligner`` holds the seam
history memories, the correlator, the LMS loop, the tap table, the
configuration port and the recombiner port. Ports, packets and registers are
specified in :doc:`interface`, and what chip integration provides in
:doc:`integration`.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - use
   * - ``clk_smp``
     - 133.0 MHz (7.518 ns)
     - chip clock pad, north edge
     - everything but the capture FIFO write side
   * - ``clk_b0`` to ``clk_b3``
     - 133.0 MHz, mesochronous
     - forwarded by each converter, south edge
     - write side of that band's capture FIFO
   * - ``clk_scan``
     - 25 MHz (40 ns)
     - test pad, west edge
     - every flop in scan shift

The converter clocks have the frequency of ``clk_smp`` and a phase that is
unknown and drifts slowly. They are treated as asynchronous to ``clk_smp``.
At each clock entry a scan clock mux selects ``clk_scan`` when ``test_mode``
is high.

Every flop has a synchronous reset. ``rst_n`` is asynchronous at the block
edge. It passes a two-flop synchronizer in the top and then one register stage
for each region (the top's own logic and each partition), so every
``clk_smp`` region leaves reset on the same edge. If ``rst_n`` is first
sampled high at edge E0, the regions are out of reset from the cycle after
edge E0+2. ``cvN_rst_n`` is a synchronous input of the ``clk_bN`` domain,
timed like the converter data, so that its release falls on a known sample.
It resets the write side of band N's capture FIFO only.

.. list-table:: Minimum reset widths
   :header-rows: 1

   * - reset
     - minimum low time
     - reason
   * - ``rst_n``
     - 4 ``clk_smp`` cycles
     - two synchronizer stages and one region stage, then one full cycle of
       synchronous reset with every clock gate held open
   * - ``cvN_rst_n``
     - 4 ``clk_bN`` cycles
     - the converter-running flag must be seen low by the two-flop
       synchronizer in the ``clk_smp`` domain

Every regional clock gate is held open while its region is in reset, so that
the synchronous resets reach the flops behind it.

Reset clears every data register of the signal path to zero (the read
register, the FIR delay line and stages, the gain stages, the lane outputs,
the edge sums and the edge outputs). The tap and gain sets take the values
given under "Tap and gain registers". Reset wins over a ``load`` or ``swap``
in the same cycle. At a partition's own port ``rst_n`` may be low for a
single cycle; the widths above are those of the block's pins.

Signal path
-----------

Number formats
~~~~~~~~~~~~~~

All values are two's complement. ``sat12(x)`` limits ``x`` to -2048 to 2047.
``x >>> k`` is an arithmetic right shift, so ``(x + 2^(k-1)) >>> k`` rounds
half up.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - scale
   * - converter sample I, Q
     - 12 bits
     - integer
   * - FIR tap
     - 10 bits
     - value / 256 (unit gain is 256)
   * - complex gain gI, gQ
     - 12 bits each
     - value / 1024 (unit gain is 1024 + j0)
   * - band output, edge sample
     - 12 + 12 bits
     - integer
   * - delay index
     - 8 bits unsigned
     - 0 to 255, selects a tap set whose delay grows with the index

Capture FIFO
~~~~~~~~~~~~

Each partition captures its converter's sample into an 8-entry register FIFO
on every ``clk_b`` edge at which ``cv_rst_n`` is high, at write index ``w``,
and then increments ``w`` modulo 8. While ``cv_rst_n`` is low, ``w`` and
every entry are cleared and no sample is written, so the first sample after
a release goes to entry 0. The write pointer (``w`` after the increment) is kept in Gray code in
the ``clk_b`` domain and passes a two-flop synchronizer into the partition's
ungated ``clk_smp`` logic. A second two-flop synchronizer carries the
converter-running flag (``cv_rst_n`` registered in the ``clk_b`` domain).
The top uses each partition's ``cv_run`` and ``wr_ptr_sync`` as the second
synchronizer stage gives them, with no further register.

All four partitions are read at one common read index ``r``, which is kept in
the top's ungated ``clk_smp`` logic and advances by one every cycle. The
partition's read register captures entry ``r`` on every cycle in which its
band clock runs.

The read index is loaded from the synchronized write pointer ``ws`` of the
reference band, which is the lowest-numbered band whose converter runs:
``r = ws - 1`` (modulo 8), the newest entry that the synchronizer shows as
written. A load happens:

* 4 cycles after reset ends, or as soon after as some converter runs;
* 4 cycles after a common converter release, which is the first cycle in
  which all four converter-running flags are high after a cycle in which all
  four were low.

The measured lag of band N is ``L_N = (ws_N - r) mod 8``, with ``ws_N`` of
the evaluating cycle and ``r`` the index used in the next cycle, at a load and
at a lone release alike. The reference band has ``L = 1`` at the load. A band
released in step with the reference has ``L_N`` of 0, 1 or 2, depending on its
clock phase. Band N's lanes are enabled (``lane_ok_N``) when ``L_N`` is 0 to
3, evaluated in each load cycle and 4 cycles after each release of band N
alone. Outside that range a read could meet a write of the same entry, so the
lanes stay at zero until the next load. ``lane_ok_N`` is low from the cycle
after the converter-running flag of band N falls, for as long as that flag is
low.

Derivation of the lag. The sample written into entry ``e`` at time ``t`` is
seen by the synchronizer at the first ``clk_smp`` edge after ``t`` (after
``δ``, 0 < δ <= T) and leaves it one cycle later. The top loads ``r = e`` at
the next edge, and the read register captures entry ``e`` one edge after
that, at ``t + δ + 3T``. That is 3 to 4 cycles for the reference band. Another
band's write time differs from the reference band's by less than one cycle,
so over all phases an entry is read 2 to 5 cycles after it is written. It is
overwritten 8 cycles after it is written, which leaves 3 cycles of margin
against drift and against the synchronizer's decision at a load.

Why the read index reloads. After a common converter release all write
indices restart at 0. Without a reload the old read index could sit anywhere
relative to the new writes, so latency could grow past 12 cycles or a read
could tear an entry that ``clk_b`` is writing.

Fractional-delay FIR
~~~~~~~~~~~~~~~~~~~~

``FIR_TAPS`` is 6. The same real taps ``h0`` to ``h5`` filter I and Q:
``y[n] = sat12((h0 x[n] + h1 x[n-1] + ... + h5 x[n-5] + 128) >>> 8)``,
where ``x[n]`` is the newest sample. The FIR has three pipeline stages
(products, adder tree, round and saturate). Every output uses one tap set
throughout, either the old or the new one across a swap.

Tap and gain registers
~~~~~~~~~~~~~~~~~~~~~~

Each partition holds a shadow set (six taps and the complex gain, 84 bits)
and an active set. The top writes the shadow set over the shared 84-bit load
bus with the partition's own ``load`` strobe. The active set is clocked
through its own clock gate, whose enable is ``swap``, so it copies the shadow
set on the edge that ends the swap cycle in all four partitions at once.
After reset both sets hold taps ``{0, 0, 256, 0, 0, 0}`` (a pure delay of two
samples) and gain 1024 + j0.

.. list-table:: Load bus
   :header-rows: 1

   * - bits
     - field
   * - 9:0 ... 59:50
     - taps ``h0`` to ``h5``, 10 bits each
   * - 71:60
     - gI
   * - 83:72
     - gQ

Complex gain
~~~~~~~~~~~~

``zI = sat12((yI gI - yQ gQ + 512) >>> 10)`` and
``zQ = sat12((yI gQ + yQ gI + 512) >>> 10)``, in two pipeline stages. The
gain products use the active gain directly, so a new gain reaches
``rc_data`` three cycles ahead of the new taps (from ``c = 5`` of the window,
against ``c = 8`` for the taps).

Edge extraction
~~~~~~~~~~~~~~~

The partition rotates each FIR output by ``j^n`` for the lower edge and each
gain output by ``(-j)^n`` for the upper edge. ``n`` counts gain outputs from
the phase restart, and a FIR output takes the ``n`` of the gain output that it
becomes two cycles later, so both edges of an edge sample span the same
samples: the lower edge before the band's gain, the upper edge after it. The
LMS compares band N's lower edge, before band N's gain, with band N-1's upper
edge, after band N-1's gain (see `LMS`_). ``j^n`` maps (I, Q) to (I, Q),
(-Q, I), (-I, -Q) and (Q, -I) for ``n mod 4`` = 0 to 3, and ``(-j)^n`` to
(I, Q), (Q, -I), (-I, -Q) and (-Q, I). Each edge is summed over 16
consecutive samples with 13-bit rotated terms and a 17-bit sum, and gives one
edge sample ``sat12((sum + 8) >>> 4)`` per component every 16 cycles. The sum
phase restarts on ``swap``, so that edge sample 0 of every window starts with
the first sample filtered by the new taps. Reset sets the phase that window
cycle 0 has (term ``(c - 6) mod 16`` of the upper edge, that is 10, and two
terms further on the lower edge), so a partition that sees no swap after
reset keeps the window's phase. A swap that falls off that phase restarts
the sum, and the edge sample whose span it cuts has no defined value;
``edge_valid`` keeps its schedule. The lower edge's sum runs two cycles ahead
of the upper edge's, so the lower edge outputs take a new edge sample two
cycles before the upper edge outputs; both hold edge sample ``m`` from the
cycle in which ``edge_valid`` is high until two cycles before the next one.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Stages from the converter port to the recombiner port
   :header-rows: 1

   * - stage
     - clock
     - cycles
   * - capture FIFO write at the ``clk_b`` edge
     - ``clk_bN``
     - 0
   * - synchronizer, read index and read register
     - ``clk_smp``
     - 2 to 5 (3 to 4 for the reference band)
   * - FIR: products, adder tree, round and saturate
     - ``clk_smp``
     - 3
   * - gain: products, sum with round and saturate
     - ``clk_smp``
     - 2
   * - partition output register
     - ``clk_smp``
     - 1
   * - recombiner port register
     - ``clk_smp``
     - 1

Latency is the time from the ``clk_bN`` edge that writes a sample to the
``clk_smp`` edge that launches it onto ``rc_data``, rounded up to whole
``clk_smp`` cycles. Latency is counted on the newest sample's path, through
tap ``h0``. The tap set's own delay comes on top of it. It is 10 + δ/T cycles
for the reference band, so it rounds to 11, or to 12 when the synchronizer
takes its later decision at the load. Over all converter phases it is at most 12. Because every band is read
at the common index, sample n of every band leaves on the same ``rc_data``
cycle whatever the ``clk_b`` phases, and the alignment of the bands holds
however their clocks drift within the FIFO's margin.

Window schedule
---------------

A 13-bit window counter ``c`` in the top's ungated logic runs from 0 to 8191
from the end of reset, and a window count increments when it wraps. The
``swap`` flop is high during cycle ``c = 0`` of every window, including the
first cycle after reset, and the first ``rc_data`` sample filtered by the new
taps appears at ``c = 8``. For a load at cycle t the loaded index is first
used in cycle t+1. The converter-running flags are ignored in the first two
cycles after reset, while the partitions' synchronizers refill.

.. list-table:: Window w, by cycle of ``c``
   :header-rows: 1

   * - cycles
     - unit
     - action
   * - 0
     - tap fetch
     - ``swap`` high: active taps and gain copy the shadow sets at the end of
       the cycle
   * - 8 to 8191, 0 to 7 of w+1
     - partitions, history write
     - edge samples 0 to 511 of window w; each pair is written to bank
       ``w mod 2`` of its stream at word address ``m / 2``
   * - 64 to 6975
     - correlator
     - reads bank ``(w-1) mod 2``; seam s (0 to 2), pass q (0 to 3) runs in
       cycles 64 + 576 (4s + q) onwards
   * - 7040
     - LMS
     - updates the delay index and gain of bands 1 to 3 from the results
       of window w-1's data
   * - 8000 to 8003
     - tap fetch
     - reads the tap table at the delay index of band 0 to 3
   * - 8004 to 8011
     - tap fetch
     - loads each partition's shadow set (taps and gain register)
   * - 8191
     - tap fetch
     - sets the ``swap`` flop for cycle 0

The partition presents edge sample ``m`` on its ``edge_*`` outputs with
``edge_valid`` high in cycle ``c = 16m + 22`` (modulo 8192), so the pair of edge
samples 510 and 511 of window w is complete at ``c = 6`` of window w+1. Edge sample ``m``
of window w for band N covers the samples that appear on band N's
``rc_data`` lanes (before the lane mask) at ``c = 8 + 16m`` to
``8 + 16m + 15``, with rotation index ``n = c - 8`` modulo 4: the upper edge
sums those rotated gain outputs, and the lower edge sums the same samples'
rotated FIR outputs, before the gain.

The correlator, the LMS and the history write run only while ``ADAPT`` is
set. ``FETCH`` controls the tap fetch and the shadow loads as given under
`Tap fetch and swap`_. The ``swap`` pulse comes in every window, so with
``FETCH`` clear the active set is reloaded with an unchanged shadow set.

Seams and streams
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - seam
     - stream a (reference side)
     - stream b (adapting side)
     - adapting band
   * - 0
     - band 0 upper edge
     - band 1 lower edge
     - 1
   * - 1
     - band 1 upper edge
     - band 2 lower edge
     - 2
   * - 2
     - band 2 upper edge
     - band 3 lower edge
     - 3

Each of the six streams has a ping and a pong memory
(``RM_IHPSG13_1P_256x48_c2_bm_bist``). A 48-bit word holds two edge samples:
bits 11:0 I and 23:12 Q of the even sample, bits 35:24 I and 47:36 Q of the
odd one.

Stream validity
~~~~~~~~~~~~~~~

Each stream and bank has a valid bit. It is set when the last word of the
window is written if the band's lane mask (see `Gating, freeze and restart`_)
was open on every ``rc_data`` cycle of the window's edge span (``c = 8`` of
window w to ``c = 7`` of window w+1) and ``ADAPT`` was set in every cycle
from ``c = 0`` of the window to that write. It is cleared when the bank is
written again and in any cycle in which ``ADAPT`` is low, so an update needs
``ADAPT`` high without a break from ``c = 0`` of the window that wrote the
data to the LMS update that uses it. A seam
adapts only when both of its streams are valid in the bank that the
correlator reads. A window that holds reset, stopped, unwritten or
out-of-phase data is therefore never used.

Correlator
~~~~~~~~~~

For seam s, with ``a[m]`` and ``b[m]`` the two streams (m = 0 to 511):

* ``Pa = sum |a[m]|^2`` and ``Pb = sum |b[m]|^2`` (33 bits unsigned);
* ``Con = sum a[m] conj(b[m])``;
* ``Cearly = sum over m = 1 to 511 of a[m] conj(b[m-1])``;
* ``Clate = sum over m = 0 to 510 of a[m] conj(b[m+1])``.

``a conj(b)`` has real part ``aI bI + aQ bQ`` and imaginary part
``aQ bI - aI bQ``. The sums are exact (34 bits signed). One complex
multiply-accumulate computes them in four passes a seam: powers, on-time,
early and late.

LMS
~~~

``mag(z) = max(|Re z|, |Im z|) + (min(|Re z|, |Im z|) >> 1)``. For seam s and
adapting band k = s + 1, stream b is band k's lower edge before its gain, and
stream a is band k-1's upper edge after band k-1's gain. With
``Tg = max((Pa + Pb) >> 3, 64)`` and ``Td = (Pa + Pb) >> 6``:

* gain: only if ``mag(Con) > Tg``,
  ``gI = sat12(gI + STEP sgn(1024 Re Con - gI Pb))`` and
  ``gQ = sat12(gQ + STEP sgn(1024 Im Con - gQ Pb))``, where the ``gI`` and
  ``gQ`` inside ``sgn`` are band k's gain register as it stands in cycle
  ``c = 1159 + 2304 s``, the second result cycle of the seam's on-time pass;
* delay: only if ``mag(Con) > Tg`` and
  ``|mag(Clate) - mag(Cearly)| > Td``, the delay index moves by one toward
  ``-sgn(mag(Clate) - mag(Cearly))`` and stays within 0 to 255.

``sgn`` is -1, 0 or +1 of the exact value, and ``STEP`` is the ``GAIN_STEP``
field of ``CTRL``. The gain update descends ``sum |a - g b / 1024|^2`` in
``g = gI + j gQ``. Its descent direction is ``Con - g Pb / 1024``, which is
``Pb (g* - g) / 1024`` with ``g* = 1024 Con / Pb``, the gain that matches the
seam, so each part of the gain steps toward that part of ``g*`` whatever the
seam's phase, from the reset gain to any ``g*`` that the register holds and
that passes the usable-signal decision. With full correlation that decision
needs ``|g*|`` above about 130, so band k's lower edge, before its gain,
must be within about 18 dB of band k-1's upper edge.
Because b is taken before band k's gain, neither the update's direction nor
the usable-signal decision depends on that gain. A seam without usable
signal (the on-time correlation at most ``Tg``, an eighth of the summed edge
powers and never below 64) makes no update, so a seam that holds only independent noise keeps the last
good delay and gain. The decision does depend on band k-1's gain, which
scales stream a: while that gain is near zero, seam s waits, and it goes on
as that gain moves away (a band that passes from one sign of its gain to the
other does so). A stronger late correlation means that band k lags its neighbour, so
its delay index falls. Band 0 is the reference and is set only by
configuration.

Release 1.1 adds ``HOLD`` (bits 14:12 of ``CTRL``), which lets software keep
a calibrated delay and gain for one band while the others track. While band
k's bit is set, the update leaves its delay index and gain as they are. The
correlation of its seam, the seam-valid bits, the tap fetch and the swap go
on as before, so the band keeps its taps and all four bands still change
sets on the same sample. The update at ``c = 7040`` reads the bits as they
stand at the start of that cycle, and a configuration write applies to a
held band as to any other.

Tap fetch and swap
~~~~~~~~~~~~~~~~~~

The tap table (``RM_IHPSG13_1P_256x64_c2_bm_bist``) holds 256 sets of six
10-bit taps, tap ``hi`` in bits ``10i+9:10i``. At ``c = 8000`` the tap fetch
reads the set at each band's delay index as it stands in that cycle, and
then loads each partition's shadow set with that set and the band's gain
register, both as they stand in cycle 8000. A fetch starts only if ``FETCH``
is set in cycle 8000, and it stops for the rest of the window in the first
cycle in which ``FETCH`` is clear. Band N's shadow set is loaded in cycle
8005 + 2N. The fetch has priority over the configuration port, whose waiting
access is held in a one-entry buffer and made in cycle 8004. The swap at
the next window boundary then applies the new sets to all four bands on the
same sample.

Gating, freeze and restart
--------------------------

.. list-table:: Regional clock gates
   :header-rows: 1

   * - region
     - enable
   * - partition N (root of its ``clk_smp`` tree)
     - ``BAND_EN[N]``, or ``swap``, or partition N's ``load``, or reset
   * - active tap set in each partition
     - ``swap``, or reset
   * - history write
     - ``ADAPT``, or reset
   * - correlator and LMS
     - ``ADAPT`` and ``64 <= c <= 7047``, or reset

In ``shift`` mode every gate passes its clock.

Lane mask. The top keeps a flag ``index_ok``, which is low in reset and from
the cycle after a common converter release to the load 4 cycles after it,
even where the post-reset load falls in between, and rises in the cycle in
which the loaded index is first used. ``lane_ok_N`` takes its value in that
same cycle. Band N is good in a cycle when ``BAND_EN[N]``,
its converter-running flag, ``lane_ok_N`` and ``index_ok`` are all high. On
an ``rc_data`` cycle the lanes of band N carry its output only if band N was
good in each of the previous 16 cycles, and read zero otherwise.
``rc_valid`` is high on a cycle only if ``index_ok`` was high in each of the
previous 16 cycles.

When ``BAND_EN[N]`` falls the band's ``clk_smp`` logic stops with its state
held. Its gate still opens for the swap and shadow-load cycles, so a stopped
band never misses a tap set, and its lanes read zero. When ``BAND_EN[N]`` rises again the read
side resumes at the running common index, the FIR delay line refills, and
the lanes carry output again 16 cycles later, with the same latency and taps
as before the stop.

A converter reset of one band stops that band's writes and zeroes its lanes.
A release in step with the other bands (on a sample whose index is equal
modulo 8) gives the same lag as before, so the band resumes aligned. A
release k samples out of step moves the band's lag by k. If the lag stays
within 0 to 3 the band resumes k samples away from the others, and otherwise
its lanes stay at zero, until the next common release. Such a band is not
aligned, and its latency can reach 13 cycles; the 12-cycle limit holds for
bands released in step.

When ``ADAPT`` is clear, the history write and the correlator are stopped,
the LMS makes no update and the delay and gain registers hold their values.
``rst_n`` alone resets every ``clk_smp`` region, including the read index and
the configuration port, and leaves the FIFO write sides running. Each
``cvN_rst_n`` alone resets only band N's FIFO write side.

Scan
----

In ``shift`` mode (``test_mode`` high) ``clk_scan`` drives every clock tree,
every clock gate passes its clock, and the SRAMs are disabled. Every flop but
the first stage of each synchronizer is on a chain of at most 600 flops. Each
partition has two chains, on ``scan_in[2N+1:2N]`` and ``scan_out[2N+1:2N]``,
and the top's flops make up chains 8 to 15. A lockup latch is placed wherever
a chain passes from one clock tree to another. ``scan_en`` selects shift.

Floorplan
---------

.. list-table:: Outlines
   :header-rows: 1

   * - level
     - shape
     - starting utilization
   * - ``band``
     - 1.6:1, long side vertical
     - 58 %
   * - ``aligner``
     - rectangle
     - 52 %

Starting utilization counts standard cells, macros and partition outlines
over the core area, after scan insertion and before the tree and repair.

The partition places its logic in data-flow order from south to north. The
converter pins, ``clk_b`` and ``cv_rst_n`` are on the south edge, every other
pin is on the north edge, and ``clk_smp`` is at the middle of the north edge.
It routes and straps on Metal1 to Metal4, with supply pins on Metal4.

The four partitions sit in a row along the top's south edge, at most 30 um
apart, each under its converter pins. The three seam columns of four history
macros sit above them in facing pairs around 80 to 100 um pin channels that
hold the read capture and write logic. A column (596 um) is wider than a
partition pitch, so the columns are spaced to leave two inner vertical
channels of at least 150 um and two outer ones, each column as near its seam
as that allows. The macros and partitions block Metal1 to Metal4, so every
north-south wire uses these channels. The tap table, correlator, LMS and
configuration logic fill a strip below the north edge. The recombiner pins
are grouped on the north edge within about 300 um of the ``clk_smp`` entry.
The test pins are on the west edge. The top builds its grid on Metal5,
TopMetal1 and TopMetal2, with Metal5 straps crossing the SRAM and partition
supply pins, and routes signals up to Metal5. The static IR-drop limit of 3 %
is shared as 1.5 % to the top and 1.5 % to each partition.

Sizes and margins
~~~~~~~~~~~~~~~~~

The partition synthesizes to 12,826 cells and 163,641 um2 (run record
``runs/band-first-placement.rst``). Counting every flop as its scan version
and one tie cell per tied pin gives 187,752 um2, which at 58 % needs a core
of about 323,700 um2. On the site and track grid that is a core of
450.24 x 721.98 um with margins of 4.8 um at the sides and 7.56 um at top
and bottom, so the die is 459.84 x 737.10 um (1.60:1).

The top row holds four partitions with three gaps of 29.76 um, 1928.64 um
in all. Each seam column is one memory wide (596.48 um). Three columns with
two inner channels of 150.4 um and two outer channels of about 100 um need
about 2290 um, which is wider than the partition row, so the die
(2324.64 x 2222.64 um) is widened by about 181 um on each side of the row.
Each column holds stream a of its seam in the lower pair and stream b in the
upper pair, bank 0 in the lower, mirrored macro of a pair. A column stands
90 um above the partitions, and the north strip above the columns (about
660 um) holds the tap table on the north edge and the control logic. Memories
have a 10 um halo and partitions a 5 um halo, and soft blockages keep
standard cells out of the four vertical channels beside the columns.

The inner channels carry the lanes, the load bus, the control bits and the
read data, some 400 to 550 wires, on Metal2 and Metal4 at about 2.5 usable
tracks per um, so 150 um gives about 375 tracks a layer against at most 550
wires over two layers.

The plan allowed 17,500 placed cells for each partition and 13,500 for the
top, 83,500 in all. Placed and routed, with scan flops, clock trees, repair
and hold buffers and without fill and tap cells, the partition has 14,280
cells and the top 23,446, so the block has 80,566 (sign-off runs recorded in
``runs/band-signoff-3.rst`` and ``runs/aligner-signoff-4.rst``). The top
exceeds its share by 9,946 cells. Synthesis gave it 15,126 logic cells, and
the layout added 8,320 (clock trunk and trees, repair and hold buffers,
antenna diodes and lockup latches). The partition stays below its share
with ``FIR_TAPS`` at 6.

Clocking
--------

``clk_smp`` enters at the middle of the north edge. A short local tree clocks
the recombiner port registers. A trunk runs south down an inner channel and
splits as an H-tree to the four partition clock pins. Branches off the trunk
clock the top's logic and memories, and each regional gate sits at the root
of its region, so every gate is clocked earlier than the flops it drives.

.. list-table:: Clock targets at the slow corner
   :header-rows: 1

   * - region
     - insertion delay from the port
     - skew
   * - recombiner port registers
     - 1.2 ns max
     - 0.5 ns max
   * - top registers and SRAM clock pins
     - 3.0 ns max
     - 0.5 ns max
   * - partition clock pins
     - arrivals within 0.3 ns of one another
     -
   * - partition registers
     - 4.6 ns max
     - 0.5 ns max in each partition
   * - ``clk_bN`` capture registers
     - 1.0 ns max from the ``clk_bN`` port
     - 0.5 ns max

The SRAM clock pins are placed on the early side of their region, because a
read has 5.6 ns of clock-to-output at the slow corner while the inputs need up
to 1.38 ns of hold. Paths from top flops into the partitions cross up to about
2.1 ns of skew in the hold direction (top flops as early as 2.5 ns, partition
flops as late as 4.6 ns), and paths from the partitions to the recombiner
registers cross up to about 3.9 ns in the setup direction and stay
single-cycle. The trunk aims at partition flops near 3.5 ns to shrink both; the built
trunk puts them at about 3.2 ns, which is within the limit and shrinks both
skews further.

The recombiner port registers are clocked about 1.2 ns ahead of the top's
other registers on purpose, because the port is timed at its pins. The
sign-off configuration lists them as registers clocked apart for pin timing,
so that their offset from the mean arrival of the top's registers is not
taken as port skew.
Each ``clk_bN`` enters at the south edge beside its partition, through its
scan mux, and reaches only that partition's capture FIFO.

150 MHz grade
-------------

Release 2.0 is a speed grade of the block: the function of release 1.1,
with ``HOLD``, behind converters at 1.2 GS/s, so ``clk_smp`` and
``clk_b0`` to ``clk_b3`` run at 150.0 MHz (6.667 ns). ``clk_scan`` stays
at 25 MHz and scan shift, its constraints and its chains are unchanged.
Every other target of this specification stands as written: uncertainty,
5 % OCV, the corners, the insertion and skew limits of every region, the
arrival spread at the partition clock pins, the latency of at most 12
cycles equal in all bands, the one-cycle swap, the gate enables against
their own gate, the layers, IR drop shared as 1.5 % per level, one sample
per clock per band and one update per 8,192-cycle window. The RTL and the
bench are those of release 1.1, and the latency figures of "Pipeline and
latency" hold in cycles.

The grade is a drop-in for release 1.0 at chip level. Both levels keep the
outline, the pins with their shapes and order, and the supply pins of
release 1.0, so the chip floorplan and the partition's footprint are
unchanged. Each level's pins are copied from its routed layout of release
1.0, and each level's sign-off holds ports, pins, pin order and outline
against that layout. Macro placement, placement, clock trees, repair and
routing are redone at 6.667 ns. The grade is built with ``make GRADE=150``
and signed off as ``band-150`` and ``aligner-150``.

.. list-table:: Budgets of the grade
   :header-rows: 1

   * - budget
     - release 1.0 and 1.1
     - 150 MHz grade
   * - period of ``clk_smp`` and ``clk_bN``
     - 7.518 ns
     - 6.667 ns
   * - recombiner input and output delay, from the clock's edge at the pin
     - 4.9 ns, input at least 1.5 ns
     - 4.334 ns, input at least 1.5 ns
   * - converter data valid after ``clk_bN`` at the pin
     - 1.2 to 3.4 ns
     - 1.2 to 3.4 ns
   * - capture FIFO crossing, ``clk_bN`` to ``clk_smp``
     - 7.5 ns
     - 6.4 ns
   * - partition data inputs (``rd_index``, ``load``, ``load_data``), after
       the partition's mean register arrival
     - 0.3 to 3.0 ns
     - 0.3 to 3.0 ns
   * - partition gate controls (``rst_n``, ``swap``, ``band_en``)
     - 0.3 to 3.0 ns
     - 0.3 to 2.0 ns
   * - partition outputs
     - 0 to 5.0 ns
     - 0 to 5.0 ns
   * - chain ports in func, after the top's mean register arrival
     - 0 to 1.0 ns
     - 0 to 1.0 ns

The recombiner budget is 65 % of the period, 4.3335 ns rounded up. It
leaves an output 2.333 ns from the port's clock edge for the local tree's
insertion, the register's clock-to-output and the wire to the pin, and an
input the same after the tree for setup. The FIFO crossing is bounded below
the period, so that a bit of the Gray write pointer never lags a whole
write and the synchronized pointer is at most one cycle old when the read
index is loaded. The latency then stays at 12.

The partition's clock gates are clocked 0.3 to 0.7 ns ahead of its
registers, and their enables come from ``rst_n``, ``swap`` and ``band_en``
through the reset's fanout tree. With 3.0 ns for those inputs the
active-tap gate kept 0.06 ns at 6.667 ns, so the gate controls are given
2.0 ns. The top's registers are clocked about 1.2 ns ahead of the
partition's, so the swap and reset registers of the top meet 2.0 ns
without an early branch of the trunk, and the flat timing of the block
times the whole path.

A history memory's read has about 5.5 ns of clock-to-output at the slow
corner. Each capture register, with the cells back to the memory output,
is placed in the pin channel beside the output that it captures, so that
the read keeps a single cycle with the memory on the same branch as the
top's registers. Other placement, tree and repair settings are those of
release 1.0, but for a setup margin of 0.3 ns in the partition's repair.

Spare cells
-----------

Release 2.1 is the 150 MHz grade laid out again with spare cells in both
levels, so that a later fix can be made in metal and via layers alone, with
every cell, tap and fill cell of the base in place. Function, RTL, bench,
constraints, outline, pins, pin order and supply pins are those of release
2.0, so 2.1 drops into the place of releases 1.0 and 2.0. It is built with
``make GRADE=150 SPARE=1`` and signed off as ``band-150-spare`` and
``aligner-150-spare``. The plans of both levels are ``flow/spare/band.json``
and ``flow/spare/aligner.json``, which the flow and the spare check read.

Clusters
~~~~~~~~

Spares stand in clusters of 45 cells (about 650 um2). The mix is sized
from release 1.1's change, the per-band adaptation hold, which added
3 registers, a clock leaf buffer, 6 buffers and about 35 gates to the LMS
and configuration logic. One cluster and its neighbour hold a change of that
size, with inverter pairs where buffers run short.

.. list-table:: Cells of one cluster
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``sg13g2_sdfrbpq_1``
     - 4
     - register, on the clock and chain of the registers served
   * - ``sg13g2_dlygate4sd3_1``
     - 2
     - hold delay, the cell that hold repair uses
   * - ``sg13g2_buf_4``
     - 2
     - buffer
   * - ``sg13g2_inv_1``, ``sg13g2_inv_4``
     - 2 each
     - inverter
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 4 each
     - gates
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1``,
       ``sg13g2_xnor2_1``, ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``,
       ``sg13g2_o21ai_1``
     - 2 each
     - gates
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1, 8
     - ties for the 66 tied pins, at most 8 on each
   * - ``sg13g2_antennanp``
     - 2
     - antenna diode, unconnected

The partition holds four clusters, one in each stage of its data flow, and
the top holds thirteen. A cluster's flops are on the clock of the registers
that it serves, ahead of any gate that those registers are behind.

.. list-table:: Clusters of the partition
   :header-rows: 1

   * - cluster
     - registers served
     - spare flops
   * - ``spare_fifo``
     - capture FIFO entries, write pointer, read registers
     - 2 on ``clk_b``, 2 behind the band gate
   * - ``spare_fir``
     - both FIR filters
     - 2 behind the active-tap gate, 2 behind the band gate
   * - ``spare_taps``
     - tap and gain registers, complex gain
     - 2 behind the active-tap gate, 2 behind the band gate
   * - ``spare_edges``
     - edge sums and lane outputs
     - 4 behind the band gate

.. list-table:: Clusters of the top
   :header-rows: 1

   * - cluster
     - registers served
     - spare flops
   * - ``spare_corr_a``
     - correlator, southern half by place
     - 2 behind the correlator gate, 2 on ``clk_smp`` for the correlator's
       control registers
   * - ``spare_corr_b``
     - correlator, northern half by place
     - 4 behind the correlator gate
   * - ``spare_lms``
     - LMS, window counter, the history's and the correlator's control,
       read index, block reset
     - 2 behind the correlator gate, 2 on ``clk_smp``
   * - ``spare_fetch``
     - tap fetch
     - 4 on ``clk_smp``
   * - ``spare_config``
     - configuration port, registers and tap table
     - 4 on ``clk_smp``
   * - ``u_rc_out.spare_rc``
     - recombiner output and port
     - 4 on the port registers' local tree
   * - ``spare_clocking``
     - partition resets and read index outputs, in the seam gap
     - 4 on ``clk_smp``
   * - ``spare_mem0`` to ``spare_mem5``
     - history capture and write data of memory 0 to 5, in its pin channel
     - 4 behind the history gate

A cluster in each of the six memory pin channels is needed because
Metal1 to Metal4 cannot cross a macro pair, so a register in one channel is
about 900 um of wire from the other channel around the macros. That makes
180 spare cells in each partition (1.2 % of its cells) and 585 in the top
(2.5 %), 1,305 in the block. Sign-off's placed-cell figure counts them;
the design's own count, which is compared with the planned 83,500 cells,
leaves them out.

Placement, ties and clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Spares are created by a stage of their own after a first, timing-driven
global placement and before the chains are stitched by location. Each
cluster is a block of rows 40 um wide at the median of the registers that
it serves, or at the middle of its memory's pin channel, moved to the least
crowded free rows within 30 um (partition) or 40 um (top) of that point,
or within twice that where none is free. Rows under blockages, macro halos
and earlier clusters are not free. The cells are fixed there, so the main
placement fills around them. The first placement is timing-driven, as the
main one is, so that port registers already stand near their pins.

In the top of release 2.3 the clusters that stand at a median stand
instead at the centre of the smallest Manhattan ball around the registers
that they serve, which bounds the farthest register rather than the typical
one: at the medians, the 2.3 placement left eight registers of the tap
fetch and the tap table 650.2 to 676.3 um from a spare. The recombiner's
cluster keeps its median, so that its flops stay on the port registers'
local tree at the top edge. The plan (cells, mix, clocks and the registers
each cluster serves) is that of release 2.1.

In release 2.4 the clusters of both levels, but for the pin channels' and
the recombiner's, are placed together. Since a register counts the spares
of every cluster of its level, a corner that lies between clusters can stay
far from all of them when each cluster looks only at its own registers: at
those points the 2.4 placement left six partition tap registers 400.1 to
422.6 um and one top register 691.0 um from a spare. Starting from the
points above, each cluster in turn moves, on a grid over the served
registers, to where the farthest served register (at the first placement)
lies nearest to a spare of every kind and to a spare flop on its own clock,
until no move helps; the recombiner's flops count only for its port
registers (``flow/spare/joint_targets.py``). A cluster may therefore stand
away from the registers whose name it carries. A moved cluster lengthens
its spare flops' clock wires, so the partition's clusters move only as far
as a worst distance of 340 um at the first placement needs, and then as
little as they can: moved for the least worst distance, they cost the
partition's clock tree 0.22 mW. The top's clusters move for the least worst
distance.

Every spare input is tied through the cluster's tie cells, never to a rail:
gate inputs and flop ``D`` to the eight ``sg13g2_tielo`` cells, flop
``RESET_B`` to the ``sg13g2_tiehi``, at most 8 pins on each tie. Gate
outputs and both diode pins are open. Gates, ties, diodes and tie nets are
dont-touch, so repair and buffer removal keep them. Spare flops are not,
because the tree builder must reach them.

Each spare flop is joined to its clock net before the tree is built, since
a fix that later adds a flop to a leaf moves that leaf's other sinks
(release 1.1 lost 15 ps of hold on the tap table so). Its ``SCE`` is on
``scan_en``, and the chains are stitched with it, so each spare flop is on a
chain of its own clock region: partition chains hold 560 flops against the
limit of 600, and the top's 369. The recombiner spares are named under
``u_rc_out`` and hang on the port registers' local tree, so the port
registers' timing entries and the trunk report's recombiner region count
them against 1.2 ns and 0.5 ns.

Every served register must lie within 400 um (partition) or 650 um (top),
in Manhattan distance, of a spare of each kind in any cluster of its level,
and of a spare flop on its own clock. The bounds were first set from the
layouts of release 2.1, whose farthest registers, at the far corner of the
FIR and at the east end of the tap table's capture row, stand 376 um and
617 um from a spare (``runs/spare-placement-2.1.rst``).

The fix of release 2.2 measured what a spare's distance costs
(``make eco2-checks``, target ``metal-bounds``, ``runs/eco2.rst``). On its
new nets the wire delay at the slow corner is 38 ps/mm in the partition and
51 ps/mm in the top, so the wire to a spare and back at the bound costs
less than 0.1 ns. The larger cost is the load that a tap puts on the
tapped net's driver: its other loads lost 0.95 ns of setup per mm of wire
added in the partition and 2.16 ns/mm in the top (least squares over 26 and
15 tapped nets), and a tap added 0.85 um and 0.91 um of wire for each um
from the driver to the spare. A tap at distance ``d`` therefore costs about
0.81 ns/mm times ``d`` in the partition and 1.97 ns/mm times ``d`` in the
top. The bound is the distance at which a tap would take the setup slack of
a served register at the tenth percentile of its level (0.736 ns of the
partition's 1,100 served registers, 1.345 ns of the top's 2,895, at their
outputs on the routed 2.1 layouts): 912 um in the partition and 682 um in
the top. Both bounds of the plan lie within these, so they stand. At the
bounds a tap costs about 0.32 ns in the partition and 1.28 ns in the top,
and up to 1.07 ns and 1.71 ns on the weakest drivers measured, which a fix
must check on its own paths (``metal-paths``). The spare check reads the
same bounds on both releases, and a derived fix takes a spare only where
every served register keeps a free spare of that kind within the bound.

The bound does not cover the registers below the tenth percentile. On the
routed 2.1 top the least served slack is 0.485 ns, and a tap at 650 um
would cost about 1.28 ns, more than such a register has. Three things stand
for them. The derivation taps a net with at least 1.5 ns of setup slack
wherever a net with the value has it, and takes a net short of slack only
where no other net carries the value, saying so in its notes. ``metal-paths``
then times every load of every tapped net on the routed fix, so that a loss
shows before the fix is released. Where a tap would cost more than its net
has, the fix takes a spare buffer beside the net's driver and taps the
buffer's output, so that the driver sees one pin and not the wire to the
spare; the derivation does not make that edit itself. The fix of release
2.2 took one net short of slack (the partition's ``result_q[0]``, 0.703 ns,
426 um from its spare), which lost 0.319 ns and needed no buffer.

On the layouts of release 2.3 (``make served-slack``, release run of
``runs/release-2.3.rst``) the partition's 1,100 served registers have
0.494 ns least and 0.757 ns at the tenth percentile, and the top's 2,896
0.467 ns least and 1.364 ns at the tenth percentile, so the bounds at
the fitted rates are about 940 um and 690 um, and both bounds of the plan
lie within them. At the top's least slack, 0.467 ns, a tap at the 650 um
bound would again cost more than the register has, and the three measures
above stand for it.

The equivalence run of the partition names its spare flops as registers
that nothing reads. With ``scan_en`` held low their outputs reach only the
next flop's scan input, so with registers compared free they take part in
no compare point, and the proof lets off nothing that the functional
netlist reads. It does not prove the spares' own connections (ties, clock,
chain), which the spare check and the scan shift check cover.

Metal-only fixes
~~~~~~~~~~~~~~~~

A metal-only fix reconnects spares and routes the changed nets. It may
connect spare inputs to functional nets and take them off their ties,
connect spare outputs, and rewire a spare flop's ``D`` and ``Q``; the flop
keeps its clock, reset tie, scan enable and chain. Antennas are repaired
only by layer changes or by wiring a spare diode, never by adding a cell,
and every gate newly driven by a partition output gets a spare diode, as
the top's flow gives a diode to every gate that a partition drives: the
partition's abstract stands for its own diodes only, not for the top's wire
through the channels. A partition fix
changes all four bands alike; a fix for one band goes in the top.

A fix is not metal-only if it needs more cells than a cluster and its
neighbour hold, hold delay beyond two delay cells on a path (a new path
from the top into a partition needs about 2.5 per pin), a register on a
clock that no nearby spare flop is on, or a new chain position.

Release 2.2
-----------

Release 2.2 is release 2.1 with two changes of function, both made in the
metal and via layers alone through the spare cells of release 2.1. Every
cell, tap and fill cell, the base layers, the outline, the pins, the pin
order and the supply pins of release 2.1 are kept. The change is kept as
patches in ``eco/eco2/`` over release 1.1's sources, and ``rtl/`` holds it.

Symmetric lanes
~~~~~~~~~~~~~~~

The recombiner negates the samples of a band whose spectrum it flips, and
-2048 has no negative in 12 bits. From release 2.2 the partition's output
register therefore sends -2047 where the gain output is -2048. Bit 0 of
``lane_i`` and of ``lane_q`` is loaded with
``result[0] | (result[11] & ~|result[10:1])``, where ``result`` is that
component of the complex gain output, and bits 11:1 are loaded as before.
No other value changes, and the register keeps its synchronous reset to
zero.

The edge extraction takes the gain outputs for the upper edge and the FIR
outputs for the lower edge (see `Edge extraction`_), so the edge samples and
everything that the top computes from them see -2048 as before.

Seam-lost flag
~~~~~~~~~~~~~~

A seam whose streams are both valid but whose on-time correlation is at
most ``Tg`` makes no update (see `LMS`_). Software needs to learn that
adaptation skipped a seam for too little signal without reading the block
every window, so release 2.2 adds the sticky flag ``SEAM_LOST`` in bit 19 of
``STATUS``. The LMS forms its set term in the update cycle:

``seam_lost_set = lms_cycle & ADAPT & |(seam_ready & ~seam_gain)``

``lms_cycle`` is high in cycle ``c = 7040``, ``seam_ready[s]`` is high when
both streams of seam s are valid in the bank that the correlator read, and
``seam_gain[s]`` is the gain decision ``mag(Con) > Tg`` of seam s. The flag
register stands with the configuration registers on the free ``clk_smp``,
never behind the history or correlator gate, so a write is not lost while
those gates are closed. Reset clears the flag, the set term sets it and any
write to ``STATUS`` clears it. A set and a clear in the same cycle leave it
set. ``HOLD`` has no effect on the flag.

The seam-valid bits 18:16 report history validity. They read 0 in the
updates after adaptation starts, until a whole window has been written with
``ADAPT`` set, and for a seam beside a band switched off. The flag stays 0
in both cases. A seam that holds only noise in its overlap keeps its
seam-valid bit at 1 and sets the flag.

Metal-only implementation
~~~~~~~~~~~~~~~~~~~~~~~~~

The partition is changed on Metal1 to Metal4 and Via1 to Via3, and the top
on Metal1 to Metal5 and Via1 to Via4. The partition fix reaches all four
bands, because the block places one partition GDS four times.

In the partition the spares drive the ``D`` pin of each lane's bit 0 flop
alone, with ``rst_n & (result[0] | (result[11] & ~|result[10:1]))``. The
synchronous reset is part of the flop's ``D`` logic, so the new gates take
``rst_n`` from the reset net, and ``result[0]`` keeps its other loads, the
edge rotation among them. In the top the set term is made from spares of
the cluster nearest to its inputs and carried to the configuration cluster
on one net. There a spare flop on ``clk_smp`` holds the flag, with its
reset, set and clear in its ``D`` logic, since the flop's own reset pin
stays on its tie, and spare gates add it to bit 19 of the read data ahead
of the four response slots.

The edit lists are not written by hand. ``flow/eco/derive_edits.py``
derives them from the synthesized netlist of the patched RTL and the routed
netlist of release 2.1: it finds the registers whose next state changed,
takes the patched logic of each down to nets that the layout already has,
maps it onto the spare kinds of the nearest clusters, and picks taps under
8 loads, off held nets and with at least 1.5 ns of setup slack where the
layout has such a net. It then simulates the edited netlist against the
patched one at every register, macro input and port, and the equivalence
tool proves the edited netlist before it is routed.

A new load goes only on a net with fewer than 8 loads, or after an existing
buffer of that net, so that no net passes the fanout limit of 8.

.. list-table:: Expected cost of the fix
   :header-rows: 1

   * - level
     - spares
     - clusters
     - nets rerouted
   * - ``band``
     - about 24
     - ``spare_edges`` and its neighbour ``spare_taps``
     - about 60
   * - ``aligner``
     - about 16
     - ``spare_lms`` (set term) and ``spare_config`` (flag and read data)
     - about 40

The figures are estimates from the size of the two changes. The run
records in ``runs/`` give those of the fix as routed.

Release 2.3
-----------

Release 2.3 is a low-power build of the 150 MHz grade. Its function is that
of release 2.2, from the same RTL, benches and model, so it is a drop-in for release 2.2 with the
outline, pins, pin order and supply pins of release 1.0. Synthesis, the
floorplan's contents, placement, clock trees and routing are made anew. The
spares are placed by the plans of release 2.1 and keep the bounds of the
spare check. The power goals are 13.2 mW for the partition on its bench's
workload and 82.0 mW for the top on its bench's workload with each band
counted at the partition's figure, 10 % below release 2.2 (14.69 and
91.18 mW).

Clock gates
~~~~~~~~~~~

Synthesis turns the load enables that the RTL already has into clock gates
of the kit's cell ``sg13g2_slgcp_1``, where at least 8 register bits share
an enable. No gate is written into the RTL, so the mutant draw and the
benches are those of release 2.2. A bank with more bits than one gate
drives is split, and gates of one clock and one enable are joined again
until each serves at least 8 flops. The tree step puts a buffer below each
gate, because a gate driving its bank itself leaves the flops' clock slew
above sign-off's 150 ps at the typical corner.

Every inferred gate has ``scan_en`` on its test enable, so it passes the
clock while the chains shift and acts on its enable in capture. In ``func``
``scan_en`` is low, and the equivalence proof models each gate as the
enable of its flops with ``scan_en`` held at 0. The regional gates keep
``test_mode`` on their test enables. A scan chain that passes from one bank
to another below the same regional gate or clock port needs no lockup
latch, because the registers behind a gate arrive with their neighbours:
in the partition the tree step balances the tree through the gates, and in
the top the balance step lines up the taps that carry the gates (see below).

The gates are listed by bank in `Clock gates of release 2.3`_, generated
from the synthesized netlists. The project's gate enable report lists them
by bank after the regional gates, with the setup and hold slack of each
gate's enable at its own clock pin, which sign-off times as clock-gating
checks.

Clock trees and sizing
~~~~~~~~~~~~~~~~~~~~~~

The capture side of the partition gains the gate and its buffer as a level
of its tree, which would take the ``clk_bN`` capture registers past their
1.0 ns from the ``clk_bN`` port. In the top the scan mux of each ``clk_bN``
therefore drives the partition's ``clk_b`` pin without the buffer that
releases 2.0 to 2.2 put ahead of it, which moves the pin about 0.1 ns
earlier. The leaf buffers of the partition's ``clk_smp`` tree, each
driving 8 flops or fewer nearby, are ``sg13g2_buf_2`` instead of
``sg13g2_buf_4``.

In the top, the registers behind an inferred gate arrive a gate, a buffer
and a tree level after the gate's clock pin, 0.3 to 0.6 ns at the slow
corner, so a gate does not share a tap with the registers beside it. The
gates of the ungated ``clk_smp`` logic hang on a tap of their own, and the
gates behind the correlator's regional gate on one of two buffers beside
that gate, the other taking the regional gate's own registers; the
regional gate drives only those two short wires. The balance step then
delays each tap until the mean arrival of the registers it serves, counted
behind the gates, meets the latest group's, and below the correlator gate
it delays the earlier of its two buffers to the same aim. It estimates
clock wires with the resistance and capacitance per micron of the layers
that the routed clock nets take (about 1.10 ohm and 0.140 fF, weighted by
the first 2.3 top's clock wire lengths on ``Metal2`` to ``Metal5``),
because the platform's ``Metal2`` values put the groups' routed means 0.1
to 0.3 ns apart. The history gate has no inferred gate behind it.

In release 2.4 two further steps hold the top's registers within 0.5 ns.
The tree step builds two more levels below an inferred gate with more
registers than a leaf takes, which put the registers of gates with 10 to
21 registers up to 0.3 ns after those of eight-register gates on the same
tap; each such gate is therefore copied, with the same clock, enable and
test enable, until no copy drives more than eight registers (copies are
named ``clockgate$_N`` like the gates that synthesis inferred). And the
estimates still put the sets' routed arrivals early by 0.01 to 0.43 ns,
differently by set (a tap's group, or one of the two buffers below the
correlator gate), so the balance step adds to each set's estimated mean an
offset measured on a routed top of the same placement: the routed midrange
of the set's clock pins, memories included, less the estimate
(``make aligner-balance-offsets``, ``flow/aligner/balance_offsets_150_lp.txt``).
The step then lines up the sets' expected routed midranges at the latest
set's, and at least at 2.2 ns.

After the repair against the built tree, cells on paths with more than
0.45 ns of setup slack are sized down in the partition. The margin keeps the
flat check on the kit's Liberty, which reads the partition's paths about
0.27 ns slower than sign-off, above 0.1 ns, and keeps the tenth-percentile
setup slack of the registers that the spares serve above the 0.32 ns that
the partition's spare distance bound needs. The top is not sized down,
since its bound needs 1.28 ns at those registers; in release 2.4 its repair
after the tree works to a setup margin of 1.4 ns, since at 0.5 ns the new
correlator and LMS paths left 1.247 ns at the tenth percentile.

Power analysis
~~~~~~~~~~~~~~

Power is analysed by group and region from the routed levels in
``doc/power.rst``. Memories are enabled only in a cycle that writes or reads
them, and every read feeds a correlator pass, so release 2.3 leaves them as
they are.

.. _Clock gates of release 2.3:

.. include:: gates-2.3.rst

Release 2.4
-----------

Release 2.4 is release 2.3 with the lower edge taken before the band's gain
(see `Edge extraction`_) and the gain update and usable-signal threshold of
`LMS`_. Releases 1.0 to 2.3 take the lower edge after the gain and step the
gain by ``sgn(Re Con - Pb)`` and ``sgn(Im Con)``, which converges only while
a seam's phase is within 90 degrees. The sources are those in ``rtl/``,
``tb/`` and ``model/``, and the layout is built anew by the flow of release
2.3 with its settings, and with three changes to them: the spare clusters
are placed together (`Placement, ties and clocks`_), the top's inferred
gates over eight registers are copied and its balance step reads measured
offsets (`Clock trees and sizing`_), and the top's repair after the tree
works to a setup margin of 1.4 ns. Both levels keep the outline, pins, pin
order and supply pins of release 2.3, which the floorplans copy from the
footprints in ``flow/footprint/``. The spare plans (cells, mix, clocks and
served registers) are those of release 2.1.

The products ``gI Pb`` and ``gQ Pb`` are formed by one multiplier bit a
cycle in the LMS, from the second result cycle of the seam's on-time pass,
so both signs stand 26 cycles later, well before the sums clear for the
next pass.
