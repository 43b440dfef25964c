Aligner: designed clock tree, routing and GDS
=============================================

Run of ``make aligner-cts aligner-grt aligner-route aligner-finish`` on the
placement of the same session, 8 threads, with the partition's views from
``build/band/views``. The stages' own times were 29 s (tree and repair), 11 s
(global route), 5 s (detailed route) and 12 s (fill, final report and GDS
merge). The stage reports add about a minute each. The excerpts are in
``cts.txt``, ``grt.txt``, ``route.txt``, ``finish.txt`` and ``signoff.txt``.

Constraints
-----------

The recombiner port registers had no latency in the placed timing, although
the constraints set 1.2 ns on their clock pins. The scan swap after the
floorplan makes every flop anew, and the new pins lose what was set on the
old ones, so the written constraints kept only the latencies of the
memories, the partitions and the clock. The floorplan hook now reads the
constraints again after the swap. With the latency in place the worst
recombiner output went from -0.91 ns to -0.02 ns at placement, which the
repair after the tree clears.

The chain ports were timed in func with the recombiner port's 4.9 ns. They
carry nothing there, so inputs and outputs now leave 1.0 ns of the period to
the outside world, counted from the mean register arrival. In shift the recombiner
outputs keep the mean as reference but are held 2.0 ns less, because their
registers run about 1.5 ns ahead of the mean on their own tree. Holding them
to the mean cost about 1 ns of delay cells on each output, which func could
not pay (setup fell to +0.001 ns).

Clock tree
----------

The trunk is placed by ``clock_trunk.tcl`` ahead of the tree step: the scan
mux under the north pin, buffers every 260 um south through the north strip,
down the west inner channel and east along the seam gap to an H-tree of
seven buffers that ends beside each partition's ``clk_smp`` pin. The
recombiner registers hang on a tap at the mux, the top's registers on three
taps by region, and each regional gate on a tap of its own. The tree step
builds only below the taps and gate outputs. ``clock_balance.tcl`` then adds
buffers ahead of the taps until every group meets at one mean arrival, and
splits any net that the tree step left over a fanout of 8. ``clk_scan`` gets
two buffered lines of its own, since placement had buffered it for muxes
that the trunk script moves.

.. list-table:: Clock regions at the slow corner, extracted, final layout
   :header-rows: 1

   * - region
     - target
     - result
   * - recombiner port registers
     - 1.2 ns, skew 0.5 ns
     - 0.732 to 0.768 ns, skew 0.037 ns
   * - top registers and SRAM clock pins
     - 3.0 ns, skew 0.5 ns
     - 1.762 to 2.079 ns, skew 0.318 ns
   * - SRAM clock pins
     - early side of the region
     - 1.774 to 1.903 ns, mean 1.820 against 2.006
   * - regional gates
     - ahead of their registers
     - history 0.968 ns, correlator 1.156 ns
   * - partition ``clk_smp`` pins
     - within 0.3 ns
     - 1.852 to 1.861 ns
   * - partition registers
     - 4.6 ns, about 3.5 ns
     - 2.984 to 3.089 ns
   * - ``clk_bN`` capture registers
     - 1.0 ns
     - 0.795 to 0.812 ns

Three settings were found on the way. Without a skew bound the tree step
spent 0.86 ns of skew in the history tree on setup, which the balance step
cannot undo, so the bound of 0.2 ns stays. The shift scenes are defined after
the parasitics were estimated and were repaired against bare pins (clock at
the partitions 2.2 ns instead of 4.1 ns), so the repair hook estimates again
after defining them. A hold margin of 0.1 ns left 2 SRAM data inputs
0.003 ns short at sign-off's fast corner, so the margin is 0.15 ns.

Results
-------

.. list-table:: Worst slack in ns, func, and the layout
   :header-rows: 1

   * - stage
     - setup slow
     - hold slow
     - setup fast
     - hold fast
     - layout
   * - tree (placement estimate)
     - +0.335
     - +0.236
     - +1.562
     - +0.150
     - 53 % utilization
   * - global route (placement estimate)
     - +0.335
     - +0.236
     - +1.562
     - +0.150
     - overflow 0, 890 partition diodes
   * - detailed route (extracted)
     - +0.392
     - +0.188
     - +1.639
     - +0.108
     - 0 router violations, 0 antenna violations
   * - final (extracted)
     - +0.392
     - +0.188
     - +1.639
     - +0.108
     - 2,662,955 um2 with macros
   * - sign-off (timing, layout)
     - +0.385
     - +0.219
     - +2.361
     - +0.090
     - 15 of 15 checks pass

Shift closes with at least +0.151 ns of hold and +4.7 ns of setup at both
corners. The total negative slack is 0 in every mode and corner.

Sign-off sees the recombiner registers 1.45 ns ahead of the clock's mean,
over the port-skew limit of 0.5 ns, as the specification places them. They
are listed under ``[[timing.offset]]`` in the configuration.

Not checked here: the kit's DRC and LVS decks on the merged GDS, the
stricter antenna deck that ``signoff help closing`` gives for the partition
pins, equivalence of the routed netlist, and a flat timing run through the
partitions' own netlists.
