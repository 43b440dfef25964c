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
