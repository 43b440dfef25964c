Band: clock tree, routing, GDS and views
========================================

Run of commit ``6587ec8`` (``make band-cts band-route band-finish
band-views``, 8 threads). Excerpts of the stage reports are in ``band/``.

.. list-table:: Slack in ns, slow / fast corner
   :header-rows: 1

   * - stage
     - func setup
     - func hold
     - shift hold
     - clk_smp registers from the pin
   * - placed (ideal clocks)
     - 0.917
     - 0.399
     -
     -
   * - tree, estimated wires
     - 0.414 / 1.778
     - 0.406 / 0.139
     - 0.206 / 0.025
     - 1.219 to 1.293 ns
   * - routed, extracted
     - 0.711 / 1.817
     - 0.392 / 0.136
     - 0.392 / 0.136
     - 1.132 to 1.228 ns
   * - sign-off (maximum RC)
     - 0.682 / 1.858
     - 0.397 / 0.138
     - 0.397 / 0.126
     - mean 1.204 ns

Global route overflow was 319 tracks at first and cleared in two more
rounds, with 35 % usage. The router left no violation and the antenna check
none. The ``clk_b`` registers sit 0.50 to 0.51 ns from their pin.

The shift constraints time paths that func leaves out: with one scan clock
on both trees, the ``clk_b`` to ``clk_smp`` paths into the synchronizers'
first stages and the FIFO read registers need hold repair. The repair
therefore loads func and shift as two modes; it took 28 hold buffers and
0.43 ns of func setup at the tree stage, which came back after global route.
A buffer distance of 100 um in the tree settings pushed the shift-mode port
skew to 0.774 ns against sign-off's 0.8 ns, so that setting was dropped
(0.568 ns without it).

One antenna diode is placed beside the cell that each partition input
drives (122 in all), because the partition's abstract carries no antenna
values for the top to check against. The Liberty views were written one
corner to a session; ``lane_i[0]`` clock-to-output reads 0.675 ns fast,
1.000 ns typical and 1.584 ns slow.
