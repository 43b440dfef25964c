Aligner: first floorplan, placement and global route
====================================================

Run of commit ``79630f7`` (``make aligner-place aligner-route`` with the
stock tree, 4 threads), with the partition's routed views.

Synthesis gave 15,887 cells with 2,911 registers, against the estimate of
13,500. The die is 2324.64 x 2222.64 um and the starting utilization 52.6 %.

The first floorplan put the memory columns high under a 250 um north strip
and forced the correlator, LMS, configuration and recombiner logic into
that strip with a placement region. Wirelength doubled (2.8 to 3.5 million
um against 1.5 million) and global routing overflowed by 7,000 to 14,000
tracks, 2,782 of them on Metal2 in one inner channel. The columns now stand
90 um above the partitions and the logic settles in the north strip without
a region. The stock macro step had also added a 40 um halo to every macro,
which closed the pin channels; the floorplan now sets its own halos.

.. list-table::
   :header-rows: 1

   * - figure
     - first floorplan
     - final floorplan
   * - global route overflow
     - 7,000 to 14,000 tracks
     - 0 on every channel
   * - setup WNS, slow, placed
     -
     - -1.513 ns (ports only)
   * - register to register, slow, placed
     -
     - +0.130 ns

Every failing endpoint after placement was a port. The recombiner outputs
missed by about 0.88 ns because their registers had lost the planned 1.2 ns
latency (see ``aligner/first-route.rst``), and the scan inputs of the
partition chains missed by up to 1.51 ns because they were timed in func
with the recombiner's 4.9 ns budget. Both were constraint faults and were
fixed before the clock tree.
