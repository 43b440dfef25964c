Power
=====

The block draws its power in the partition ``band``, which is hardened once
and placed four times (``u_band0`` to ``u_band3``), and in the top
``aligner`` with its 13 SRAM macros. Sign-off reports each level on its own
final netlist at the typical corner (``typ_1p20V_25C``), with extracted
parasitics, the functional constraints of the level and the activity of a
zero-delay run of the level's workload. The top's figure counts its own
cells and macros, and each partition at the figure of the partition run.
Glitches are not counted, since the runs have no cell delays.

Where the power goes is reported by ``make power-report``, on the same
inputs, with the power of every cell grouped by kind and by clock region.
``make power-table`` runs every case of a level and checks the rule on
closed regional gates.

Method
------

Activity
~~~~~~~~

The testbench runs on the routed netlists with the PDK's cell and SRAM
models, without delays (``tools/netlist_activity.sh``). The top's run takes
the partition's netlist for the four bands. The simulator counts the
toggles and the time at 0 and 1 of every net under the design's scope and
writes them as SAIF. The density of each net (toggles per ns over the
window) and its duty are set on every pin of the net, clock pins included,
so that a closed gate shows up as a still clock net. The timer gives the
tree of a clock port its clock's toggle rate whatever the annotation says,
so a clock whose port toggles in the run at a rate more than 1 % from the
clock's is defined again at the period of the measured rate (a stopped
clock at 10\ :sup:`9` ns). Before this, a band whose converter clock was
stopped still counted 1.81 mW of ``clk_b`` tree and capture registers.

The kit's flop models start at X, and a behavioural SRAM returns X from a
word that was never written. Silicon has no such state, and an X read keeps
the datapath behind it still for as long as the word is unread, which left
about 4,000 nets of the adaptation path unknown for 10 to 30 % of the top's
workload. The run therefore starts every flop from a seeded random value,
every other variable from zero, and preloads every SRAM word with a seeded
random pattern (``flow/power/preload.py``). This added 0.3 mW to the top's
own part and nothing to the partition.

Every pin on a net counts toward the annotation. Pins without a net (the
unused outputs of spare cells) are left out. A run must annotate at least
95 % of the pins.

Timer
~~~~~

OpenSTA (``sta``) reads the typical Liberty of the cells, the SRAMs
(``RM_IHPSG13_1P_256x48_c2_bm_bist`` and ``_256x64_``) and, at the top, the
partition's abstract ``band_typ.lib``, then the final netlist, the typical
SPEF of the stage and the functional SDC of the level with the clock tree
built (``::clock_tree_built`` set, clocks propagated). The SDC's driving
cells and output loads therefore enter the power as they enter the timing.
``report_power -instances`` gives the internal, switching and leakage power
of every cell, and their sum must equal the timer's own total.

The timer gives no switching power on the output pins of the SRAMs and of
the partition instances, although their nets carry activity. The report
adds it for every such net as 0.5 C V\ :sup:`2` times the toggle density,
with C the net's extracted capacitance and its pins, and counts it under
macros (``wires of macro pins``). On release 2.2 this was 0.331 mW at the
top, 0.010 mW of it on SRAM outputs, and nothing in the partition.

Groups
~~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - cells
   * - clock network
     - every cell that is not a register whose output carries a clock: tree
       buffers and inverters, clock muxes and clock gates, with the
       switching power of the clock nets that they drive
   * - registers
     - flip-flops and latches (scan lockup latches included), with the
       internal power of their clock pins
   * - combinational
     - every other standard cell
   * - macros
     - the SRAMs, and the wires of macro and partition output pins
   * - leakage
     - the leakage of every cell, on a line of its own
   * - partitions
     - at the top, each partition instance at the partition run's figure

The macro cells are named by pattern (``POWER_MACROS``), since the SRAM
Liberty does not mark them. At the top the partition instances carry no
power of their own in the timer, and the report fails if they do.

Regions
~~~~~~~

The regional gates and clock ports of each level are listed in
``flow/power/band.regions`` and ``flow/power/aligner.regions``.

.. list-table::
   :header-rows: 1

   * - level
     - region
     - starts at
   * - band
     - ``u_band_gate``
     - ``u_band_gate.u_icg``
   * - band
     - ``u_taps.u_active_gate``
     - ``u_taps.u_active_gate.u_icg``, below ``u_band_gate``
   * - band
     - ``clk_smp`` ungated
     - port ``clk_smp``
   * - band
     - ``clk_b`` capture side (the capture FIFO's write side)
     - port ``clk_b``
   * - band
     - read multiplexer
     - combinational cells that reach only ``u_fifo.sample_*``
   * - aligner
     - ``u_adapt.u_history_gate``
     - ``u_adapt.u_history_gate.u_icg``
   * - aligner
     - ``u_adapt.u_correlator_gate``
     - ``u_adapt.u_correlator_gate.u_icg``
   * - aligner
     - ``clk_smp`` ungated
     - port ``clk_smp``
   * - aligner
     - ``clk_b0..3`` trees and muxes
     - ports ``clk_b0`` to ``clk_b3`` (``clk_scan`` is held in func and not traced)

A register, SRAM or partition pin belongs to the region found by tracing its
clock pin back through the clock network to the first regional gate or
clock port. Clock gates that are not listed, such as the gates that
synthesis infers in release 2.3 (``clockgate$_12``), are traced through, so
the list holds only the regional gates on every release. A clock tree cell
or gate belongs to the region in which its own clock input lies, and a
regional gate cell to its own region. This is the region shared by every
register that the cell drives, so the trunk above a gate, which keeps
toggling when the gate is closed, stays in the region above it.

A combinational cell belongs to the regions of the registers, SRAMs,
partition pins and clock gate enables that its output reaches first, and
output ports count toward ``clk_smp`` ungated. Where its output reaches
several regions, its power is split evenly between them. The rule follows
the capturing register, whose clock decides whether the logic's result is
used, and it puts the logic behind a closed gate into that gate's region,
where the gate would have to stop its inputs to save it. The read
multiplexer of the capture FIFO is carved out of ``u_band_gate`` into a
line of its own, because its inputs are written on ``clk_b`` and it keeps
toggling while the band gate is closed and the converter clock runs.

Checks
~~~~~~

A report fails (a ``FAIL`` line and a non-zero exit) if an input is
missing, if the activity file has a line that is not understood, if the
activity annotates less than 95 % of the pins, if the cells do not add up
to the timer's total, if a regional gate of the list is missing or a group
has no power, or, on the full span, if the figure is more than 3 % from
sign-off's ``power_mw``. At the top, sign-off's ``power_mw`` counts the
partitions at what their Liberty states, which is nothing, so it is
compared with the top's own part.

``make power-cases`` runs the bad inputs of ``tests/cases/power/`` (a
design of two flops behind a gate, written by ``make_cases.py``) in about
a second:

.. list-table::
   :header-rows: 1

   * - case
     - input
     - expected
   * - ``control``
     - full activity
     - ``PASS``, 100 % annotated
   * - ``figure_near``
     - expected figure 2 % above the measured one
     - ``PASS``
   * - ``figure_far``
     - expected figure 10 % above the measured one
     - ``FAIL``, outside 3 %
   * - ``sparse``
     - activity on 4 of 10 nets
     - ``FAIL``, 38.9 % annotated
   * - ``garbled``
     - an activity line cut short
     - ``FAIL``, line not understood
   * - ``no_gate``
     - a regional gate that the netlist lacks
     - ``FAIL``
   * - ``missing_spef``
     - a missing SPEF on the partition's real run
     - ``FAIL``, missing input

Usage
~~~~~

.. code-block:: none

   make power-report POWER_LEVEL=band POWER_RELEASE=2.2 POWER_CASE=full
   make power-report POWER_LEVEL=aligner POWER_RELEASE=2.2 POWER_CASE=full
   make power-table POWER_LEVEL=aligner POWER_RELEASE=2.2
   make power-cases

``POWER_RELEASE=2.3`` takes the layouts of ``build/band-150-lp`` and
``build/aligner-150-lp`` (``results/ihp-sg13g2/LEVEL/base``,
``stages/final_spef/typ.spef``) and their sign-off runs
``build/signoff/band-150-lp`` and ``aligner-150-lp``. Release 2.2's are
``build/signoff/band-150-eco2`` and ``aligner-150-eco2``. Every
input can be given on the command line (``POWER_BAND_NETLIST``,
``POWER_ALIGNER_SPEF``, ``POWER_SIGNOFF`` and so on). The top's full span
first runs the partition's full span when its result is missing. Results go
to ``build/power/RELEASE/LEVEL/CASE/``: ``report.txt``, ``summary.json`` and,
for the top, a folder per partition instance with the partition's power on
the top's activity. The cases other than ``full`` run only at the top, on
the activity harness below. Their window starts late, so the run is made
twice, the second time counting from the window's start, and the report
fails if the activity does not span the harness's window. A top run takes
about 6 minutes for the full span, a partition run about 20 s.

Activity harness
----------------

The power cases that the benches do not run take their activity from the
harness ``aligner_activity`` (``tb/activity/aligner_activity.sv``). It
instantiates ``aligner`` as ``dut`` with the port connections of the top
bench and drives nothing but the ports, so the same harness runs on the RTL
and on the routed netlists at zero delay. It checks nothing. The locked
benches remain the only judge of function, and the harness is an input to
power analysis alone. It writes no file, and the simulation command adds the
dump. The full-span case is the bench's own workload (``aligner_tb`` with
``+test=workload``) and is not run here.

Stimulus
~~~~~~~~

The harness imports ``aligner_tb_pkg`` and ``bsa_model_pkg`` and takes the
register map, packet building, tap sets, CTRL and gain values and the noise
source from them. The bench's tasks are local to the module ``aligner_tb``,
which cannot be instantiated without its own ``aligner`` and test, so the
harness restates the few that it needs with the bench's timing:

* ``clk_smp`` and the four converter clocks at the period of
  ``+period_ns``, with the converter clocks 1.301, -2.099, 3.301 and 0.701 ns
  from ``clk_smp``;
* converter samples of the workload (common noise source of amplitude 600,
  band delays of 0, 1, 0 and 2 samples, gains 1024, 900, 1100 and 980),
  and every input driven 2 ns after its clock edge;
* the bring-up of the bench (converter resets released together on the
  sixth edge, ``rst_n`` released in cycle 14), then the workload's set-up:
  tap sets 0 to 255, ``DELAY_N`` of 128, 124, 132 and 128, ``GAIN_2`` of
  1000 + j24 and a ``CTRL`` write with ``FETCH`` set and ``GAIN_STEP`` 4;
* the workload's 16 register reads in every window, from ``c = 1000`` and
  around the LMS update, so that the packet port and the sideband carry the
  same traffic as in the full-span case.

Cases
~~~~~

Each case differs from the workload only in its ``CTRL`` write and in the
converters of bands 1 to 3.

.. list-table::
   :header-rows: 1

   * - ``+case=``
     - ``ADAPT``
     - ``BAND_EN``
     - converters 1 to 3
   * - ``frozen``
     - 0
     - ``1111``
     - converting
   * - ``narrow_stopped``
     - 1
     - ``0001``
     - held in reset, clocks stopped low
   * - ``narrow_running``
     - 1
     - ``0001``
     - converting
   * - ``idle``
     - 1
     - ``0000``
     - converting

In ``frozen`` the history write and correlator gates stay closed and the
delay and gain registers keep their written values. In the narrow cases and
in ``idle`` no seam has valid history, so the LMS makes no update, but the
history write and the correlator still run because ``ADAPT`` is set.

A converter clock is stopped only after its converter has been reset. The
``CTRL`` write switches the band off first. ``cvN_rst_n`` then goes low and
stays low for 9 edges of the running clock, which exceeds the minimum of 4
``clk_bN`` cycles at which the converter-running flag is seen low in the
``clk_smp`` domain. The clock is then held low after a full high phase, with
the reset still low. The reset is synchronous, so a clock stopped with
``cvN_rst_n`` high would freeze the band's running flag, write pointer and
FIFO entries as they stood, and ``STATUS`` would report the converter as
running.

Window
~~~~~~

The case is set in window 0, by about cycle 5,250, and windows 1 and 2
settle. The swap at the start of window 1 applies the tap sets fetched under
the case. The correlator of window 1 reads history from window 0, part of
it never written, and its sums stay unknown into window 2 until its first
pass there clears them. The steady-state window is window 3, or
``+windows=N`` windows from its start, so that it holds every step of the
window schedule exactly once. Its ends lie before the ``clk_smp`` edges that
start ``c = 0``, in the longest span of the period in which no clock edge
and no input change falls (0.733 ns before the edge at 6.667 ns), so that
each edge counts exactly once. The harness prints both ends in ns of
simulation time and stops with ``$finish`` at the end of the window:

.. code-block:: none

   FIGURE window_from_ns 163960.798
   FIGURE window_to_ns 218576.862
   FIGURE window_cycles 8192
   ACTIVITY DONE case=idle

At 6.667 ns all four cases have this window, 8,192 cycles of ``clk_smp``,
on the RTL and on the routed netlists. Within it no net of the block is
unknown in ``narrow_stopped``, ``narrow_running`` and ``idle``. In
``frozen`` the history memories are never accessed, so their outputs and
the read capture registers stay unknown throughout, without toggling.

Runs
~~~~

``flow/power/activity.mk`` applies the patches of release 2.2 to a copy of
the sources in ``build/activity/src`` and runs the cases at 6.667 ns.

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - output
   * - ``activity-rtl``
     - every case on the RTL of release 2.2, a few seconds each
     - ``build/activity/rtl/CASE.log`` and ``CASE.saif``
   * - ``activity-netlist``
     - case ``CASE`` (default ``idle``) on ``NETLIST_TOP`` and
       ``NETLIST_BAND``, the routed netlists of release 2.2 by default, with
       the cell and SRAM models of the PDK, 20 to 40 s
     - ``build/activity/netlist/CASE.log`` and ``CASE.saif``

Both run through the simulation script of the power breakdown
(``tools/netlist_activity.sh``), from a seeded random power-up state. A run
fails if the simulator exits with an error, if its log holds an error, or
if it does not print ``ACTIVITY DONE``. The toggle counts cover the whole
run under the scope ``aligner_activity.dut``.

Release 2.2
-----------

The figures below come from the runs recorded in ``runs/power-2.2.rst``.

Full span
~~~~~~~~~

The full span is the sign-off workload of each level: 109,719.819 ns of
``band_tb`` and 656,336.148 ns of ``aligner_tb``, every pin annotated.

.. list-table::
   :header-rows: 1

   * - group (mW)
     - band
     - aligner, own part
   * - clock network
     - 2.705
     - 9.809
   * - registers
     - 8.024
     - 17.798
   * - combinational
     - 3.961
     - 3.061
   * - macros
     - 0
     - 0.982 (0.331 of it on the wires of macro pins)
   * - leakage
     - 0.002
     - 0.007
   * - total
     - 14.692
     - 31.657
   * - sign-off
     - 14.691
     - 32.415
   * - difference
     - +0.01 %
     - -2.34 %

With the four partitions at 14.692 mW the top comes to 90.426 mW, against
91.18 mW at sign-off. The timer alone, without the wires of macro pins,
gives 31.326 mW for the top's own part (-3.36 %). Its internal power is
within 0.03 % of sign-off's, and the rest of the difference, 0.75 mW, is
switching power. Its cause was not found.

.. list-table::
   :header-rows: 1

   * - region, dynamic (mW)
     - band
   * - ``u_band_gate``
     - 12.348
   * - ``u_taps.u_active_gate``
     - 0.011
   * - ``clk_smp`` ungated
     - 0.286
   * - ``clk_b`` capture side
     - 1.941
   * - read multiplexer
     - 0.104

.. list-table::
   :header-rows: 1

   * - region, dynamic (mW)
     - aligner, own part
   * - ``u_adapt.u_history_gate``
     - 8.854
   * - ``u_adapt.u_correlator_gate``
     - 6.962
   * - ``clk_smp`` ungated
     - 15.670
   * - ``clk_b0..3`` trees and muxes
     - 0.165

In the partition, 84 % of the dynamic power lies behind ``u_band_gate``,
which is open for the whole workload. Registers take 55 % of the partition
and 56 % of the top's own part, and the clock network another 18 and 31 %.
The gate of the active tap set lets through about 0.1 % of the clock's
edges, around swaps.

On the top's workload the four bands draw 15.300, 15.860, 16.105 and
15.702 mW (their own runs on the top's activity), 62.97 mW in all, against
the 58.77 mW that the count at the partition run's figure gives. The top's
converter data is noise, where the partition bench's is a tone, so the
count at the partition's figure understates the top by 4.2 mW (4.6 %).

Cases
~~~~~

The other cases run on the activity harness, in its window of 8,192 cycles
(54,616.064 ns). The partitions are counted at their own runs on the
case's activity.

.. list-table::
   :header-rows: 1

   * - case (mW)
     - total
     - own part
     - partitions
     - clock network
     - registers
     - combinational
     - macros
   * - full
     - 90.426
     - 31.657
     - 58.770
     - 9.809
     - 17.798
     - 3.061
     - 0.982
   * - frozen
     - 79.271
     - 16.697
     - 62.575
     - 5.359
     - 10.007
     - 0.966
     - 0.358
   * - narrow_stopped
     - 46.837
     - 30.589
     - 16.248
     - 9.994
     - 18.427
     - 1.399
     - 0.763
   * - narrow_running
     - 53.415
     - 30.785
     - 22.630
     - 10.070
     - 18.423
     - 1.448
     - 0.837
   * - idle
     - 39.597
     - 29.961
     - 9.636
     - 10.070
     - 18.229
     - 0.890
     - 0.765

.. list-table::
   :header-rows: 1

   * - region, dynamic (mW)
     - full
     - frozen
     - narrow_stopped
     - narrow_running
     - idle
   * - ``u_adapt.u_history_gate``
     - 8.854
     - 0.417
     - 10.088
     - 10.088
     - 10.103
   * - ``u_adapt.u_correlator_gate``
     - 6.962
     - 0.115
     - 5.181
     - 5.181
     - 4.555
   * - ``clk_smp`` ungated
     - 15.670
     - 15.994
     - 15.255
     - 15.345
     - 15.132
   * - ``clk_b0..3`` trees and muxes
     - 0.165
     - 0.164
     - 0.059
     - 0.164
     - 0.164

A band that is switched off draws 0.282 mW with its converter clock
stopped and 2.41 mW with it running, of which the ``clk_b`` capture side
takes 1.981 mW, the read multiplexer 0.109 mW and the region behind the
closed band gate 0.080 mW. A running band draws 15.40 mW in the narrow
cases.

Closed gates
~~~~~~~~~~~~

A closed regional gate must leave at most 10 % of its region's full-span
dynamic power with the converter clocks stopped. The converter clocks reach
none of the top's gated regions, so the top's gates are held to the rule in
every case. A partition's gates are held to it where their band's converter
clock is stopped, against the same band's region in the top's full span.

.. list-table::
   :header-rows: 1

   * - case
     - gate
     - left (mW)
     - full span (mW)
     - share
     - verdict
   * - frozen
     - ``u_adapt.u_history_gate``
     - 0.417
     - 8.854
     - 4.7 %
     - pass
   * - frozen
     - ``u_adapt.u_correlator_gate``
     - 0.115
     - 6.962
     - 1.7 %
     - pass
   * - narrow_stopped
     - ``u_band_gate`` of bands 1 to 3
     - 0.005
     - 13.308 to 13.713
     - 0.04 %
     - pass
   * - narrow_running, idle
     - ``u_band_gate`` of a stopped band
     - 0.080
     - 12.908 to 13.713
     - 0.6 %
     - not under the rule (converter clock running)

The gate of the active tap set is closed in every case, the full span
included, so its share says nothing about the rule. In the history region
most of what the closed gate leaves is combinational logic (0.272 mW).

Not covered
~~~~~~~~~~~

The partition bench runs only the full span, so the partition's cases come
from the top's runs. Glitch power is not counted. The residual 2.3 % of the
top's own part against sign-off is unexplained.
