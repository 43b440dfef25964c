Runs
====

Each row is one run that decided something. Slack is in ns at the slow
corner (setup) and at the worse of the two corners (hold), in func mode
unless stated. Overflow is global-route overflow in tracks and DRC the
router's or the deck's violation count. The record of each run is beside
this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - band first placement
     - ``974b8e2``
     - placement
     - +0.917
     - 0
     - +0.399 (ideal clocks)
     -
     -
     - 186,914 um2 cells
     - ``band-first-placement.rst``
   * - band routing and views
     - ``6587ec8``
     - GDS, LEF, Liberty
     - +0.711
     - 0
     - +0.136
     - 0
     - 0
     - 192,423 um2 cells, 59.2 %
     - ``band-route.rst``
   * - band first whole sign-off
     - ``b09c7e6``
     - sign-off
     - +0.682
     - 0
     - +0.126
     - 0
     - 0 (KLayout deck)
     - 192,420 um2 cells
     - ``band-signoff-1.rst``
   * - aligner first floorplan
     - ``79630f7``
     - global route
     - -1.513 (ports)
     - -96.3
     - -0.858 (ideal clocks)
     - 7,000 to 14,000, then 0
     -
     - 5.00 mm2 core
     - ``aligner-first-placement.rst``
   * - aligner designed trunk and routing
     - ``328bbbe``
     - GDS
     - +0.392
     - 0
     - +0.108
     - 0
     - 0
     - 363,800 um2 cells, 53 %
     - ``aligner/first-route.rst``
   * - aligner coverage and mutants
     - ``0f9f62e``
     - RTL
     -
     -
     -
     -
     -
     -
     - ``mutants-1.rst``
   * - RTL freeze
     - ``8f65d4e``
     - RTL
     -
     -
     -
     -
     -
     - band core 325,064 um2, top core 5.004 mm2
     - ``rtl-freeze.rst``
   * - band second whole sign-off
     - ``667f2eb``
     - sign-off
     - +0.682
     - 0
     - +0.126
     - 0
     - 0
     - 192,423 um2 cells
     - ``band-signoff-2.rst``
   * - aligner first whole sign-off
     - ``898be5e``
     - sign-off
     - +0.385
     - 0
     - +0.090
     - 0
     - 1532 (M4.b)
     - 363,780 um2 cells
     - ``aligner-signoff-1.rst``
   * - aligner second whole sign-off
     - ``3898d61``
     - sign-off
     - +0.385
     - 0
     - +0.090
     - 0
     - 1532 (M4.b)
     - 363,780 um2 cells
     - ``aligner-signoff-2.rst``
   * - aligner third whole sign-off
     - ``e84d8b5``
     - sign-off
     - -0.126
     - -0.126
     - +0.049
     - 0
     - 0
     - 362,860 um2 cells
     - ``aligner-signoff-3.rst``
   * - flow timing against sign-off
     - ``e84d8b5``, ``667f2eb``
     - final stage
     - -0.126 (was +0.407 in the flow)
     - -0.126
     - +0.049
     -
     -
     -
     - ``flow-correlation.rst``
   * - band partition bench
     - ``7b75ddb``
     - RTL, netlists
     -
     -
     -
     -
     -
     -
     - ``band-partition-bench.rst``
   * - band third whole sign-off
     - ``7b75ddb`` (working tree)
     - sign-off, SIGNOFF PASS
     - +0.738
     - 0
     - +0.137
     - 0
     - 0
     - 191,742 um2 cells
     - ``band-signoff-3.rst``
   * - aligner fourth whole sign-off
     - ``bcf27d0`` (working tree)
     - sign-off, SIGNOFF PASS
     - +0.661
     - 0
     - +0.075
     - 5, then 0
     - 0
     - 366,565 um2 cells, 53.2 %
     - ``aligner-signoff-4.rst``
   * - release 1.0, clean checkout, release bars
     - ``9d56bc7``
     - sign-off, SIGNOFF PASS on both levels, hand-off
     - +0.738 band, +0.661 top
     - 0
     - +0.137 band, +0.075 top
     - 0 band, 5 then 0 top
     - 0
     - 191,742 and 366,565 um2 cells
     - ``release-1.0.rst``
   * - ECO 1 (release 1.1), whole cones copied
     - ``a581b72`` (working tree)
     - ECO layout, sign-off groups
     - -0.107, then +0.364 after a repair of new cells
     -
     - +0.061
     -
     -
     - 622 cells added, 1,776 nets rerouted (goal 1,320)
     - ``eco1.rst``
   * - ECO 1 (release 1.1), patch points, whole sign-off
     - ``4b60467`` (working tree)
     - sign-off, SIGNOFF PASS
     - +0.661
     - 0
     - +0.075
     -
     - 0
     - 45 cells added, 22 removed, 164 nets rerouted
     - ``eco1.rst``
   * - release 1.1, clean checkout, release bars
     - ``5b9e489``
     - sign-off, SIGNOFF PASS on band, aligner (1.0) and aligner-eco1 (1.1), hand-off of both releases
     - +0.738 band, +0.661 both tops
     - 0
     - +0.137 band, +0.075 both tops
     -
     - 0
     - 1.0 views rebuilt equal to the release's; 45 cells added, 22 removed, 164 nets rerouted
     - ``release-1.1.rst``
   * - strict antenna check on the release 1.1 run's GDS (check removed since)
     - ``60962d2`` (script), layouts of ``5b9e489``
     - merged GDS of band, 1.0 top and 1.1 top
     -
     -
     -
     -
     -
     - 0 markers on each (the check, an edited copy of the kit's antenna deck, was removed because sign-off judges antennas)
     - ``release-1.1.rst``
   * - 150 MHz grade: release 1.0 layouts timed at 6.667 ns
     - ``3161788``, layouts of ``5b9e489``
     - sign-off timing of each level, flat and gate checks
     - -0.190 top (history read), -0.113 band, -0.521 flat (chain input)
     - -0.95 top, -1.61 band
     - +0.075 top, +0.035 flat
     -
     -
     - active-tap gate enable +0.063
     - ``grade150-baseline.rst``
   * - 150 MHz grade: partition with the released pins
     - ``93a6987`` (working tree)
     - sign-off, SIGNOFF PASS but for the record
     - +0.506
     - 0
     - +0.147
     - 0
     - 0
     - 196,430 um2 cells, 14.97 mW
     - ``grade150-top.rst``
   * - 150 MHz grade: top with capture registers beside the memories
     - ``92204c8`` (working tree)
     - sign-off timing, project's checks
     - +0.158, flat +0.012
     - 0
     - +0.070, flat +0.022
     - 2 edges, 11 tracks at global route
     - 0
     - trunk, gate and SRAM hold checks passed
     - ``grade150-top.rst``
   * - 150 MHz grade: top rebuilt from the committed constraints
     - ``92204c8``
     - routed top
     - -0.040 (reset register into ``b_now``)
     - -0.040
     - +0.078
     - 2 edges, 4 tracks at global route
     - 0
     -
     - ``grade150-top.rst``
   * - 150 MHz grade: timing repair stage on the routed top
     - ``127c377``
     - routed top, then whole sign-off of both levels
     - +0.407
     - 0
     - +0.116
     -
     - 0
     - 1 cell resized, 12 hold buffers, 36 nets rerouted
     - ``grade150-top.rst``
   * - release 2.0, clean checkout, release bars
     - ``ee8984b``
     - sign-off, SIGNOFF PASS on band, aligner (1.0), aligner-eco1 (1.1), band-150 and aligner-150; hand-off of three releases
     - +0.506 band-150, +0.407 aligner-150
     - 0
     - +0.147 band-150, +0.089 aligner-150 (shift, slow)
     -
     - 0
     - 1.0 and 1.1 views rebuilt equal to their releases'; 2.0 abstracts equal to 1.0's but for antenna lines
     - ``release-2.0.rst``
   * - release 2.1 spare layouts, three builds of the clusters
     - ``2c3b88b`` to ``e9a39a7`` (working tree)
     - sign-off, SIGNOFF PASS on band-150-spare and aligner-150-spare with --record
     - +0.540 band-150-spare, +0.385 aligner-150-spare
     - 0
     - +0.138 band-150-spare, +0.109 aligner-150-spare
     - 1 edge
     - 0
     - 180 and 585 spare cells; spare check 7 of 7 on both levels
     - ``spare-placement-2.1.rst``
   * - release 2.1 metal-only ECO trial on the final routed 2.1 top
     - ``e9a39a7`` (working tree)
     - ECO layout, sign-off frozen, routing, antenna and electrical groups
     - +0.385
     - 0
     - +0.109
     -
     - 0
     - 7 spare cells used, no cell added or moved, 18 nets rerouted
     - ``trial-eco-2.1.rst``
   * - release 2.1, clean checkout, release bars
     - ``0cc5a2f``
     - sign-off, SIGNOFF PASS on all seven configurations; hand-off of four releases
     - +0.540 band-150-spare, +0.385 aligner-150-spare
     - 0
     - +0.138 band-150-spare, +0.109 aligner-150-spare
     - 1 edge
     - 0
     - 1.0, 1.1 and 2.0 views equal to their manifests; 2.1 abstracts equal to 1.0's but for antenna lines
     - ``release-2.1.rst``
   * - release 2.2, clean checkout, release bars
     - ``0cc1959``
     - sign-off, SIGNOFF PASS on all nine configurations; hand-off of five releases
     - +0.384 band-150-eco2, +0.385 aligner-150-eco2
     - 0
     - +0.138 band-150-eco2, +0.109 aligner-150-eco2
     -
     - 0
     - ECO 2: 0 cells changed, 72 and 37 nets rerouted; 1.0 to 2.1 views equal to their manifests
     - ``release-2.2.rst``, ``eco2.rst``
   * - first 2.3 build (superseded), clean checkout, release bars
     - ``937417a``
     - sign-off, SIGNOFF PASS on band-150-lp and aligner-150-lp (the older releases not run)
     - +0.494 band-150-lp, +0.443 aligner-150-lp
     - 0
     - +0.121 band-150-lp, +0.112 aligner-150-lp
     -
     - 0
     - power 12.92 and 77.78 mW (2.2: 14.69 and 91.18); trunk report 20 of 22, top spare distance open
     - ``release-2.3.rst``
   * - release 2.3, low-power build, clean checkout, release bars
     - ``f315bb7``
     - sign-off, SIGNOFF PASS on band-150-lp and aligner-150-lp; every project check passed
     - +0.494 band-150-lp, +0.380 aligner-150-lp
     - 0
     - +0.121 band-150-lp, +0.121 aligner-150-lp
     -
     - 0
     - power 12.92 and 78.19 mW (2.2: 14.69 and 91.18); trunk report 22 of 22, spare check 7 of 7 on both levels; hand-off with new spare lists
     - ``release-2.3.rst``
   * - releases 1.0 to 2.2 rebuilt, clean checkout, release bars
     - ``aa323e2``
     - sign-off, SIGNOFF PASS on all eleven configurations; the 2.3 checks of that commit failed, the 2.2 checks ran after
     -
     - 0
     -
     -
     - 0
     - 1.0 to 2.2 views equal to their manifests
     - ``release-2.3.rst``
   * - release run of 1.0 to 2.3, clean checkout, release bars
     - ``aa1f783``
     - sign-off, SIGNOFF PASS on all eleven configurations, every project check passed; hand-off of six releases
     - +0.494 band-150-lp, +0.380 aligner-150-lp
     - 0
     - +0.121 band-150-lp, +0.121 aligner-150-lp
     -
     - 0
     - 1.0 to 2.3 views equal to their manifests; 2.3 abstracts equal to 2.2's but for antenna lines
     - ``release-2.3.rst``
   * - release 2.4, both levels, main checkout
     - ``64877e2``
     - sign-off of ``band-150-lp`` and ``aligner-150-lp``; project checks with four misses
     - +0.440 band-150-lp, +0.447 aligner-150-lp
     - 0
     - +0.122 band-150-lp, +0.120 aligner-150-lp
     - 0
     - 0
     - power 13.14 and 78.83 mW; trunk skew 0.630 ns; spare distance 422.6 and 691.0 um; served slack 1.247 ns at p10 in the top
     - ``release-2.4.rst``
   * - release 2.4, second layout, main checkout
     - ``e38e961``
     - sign-off of ``band-150-lp`` and ``aligner-150-lp``; every project check; hand-off
     - +0.504 band-150-lp, +0.461 aligner-150-lp
     - 0
     - +0.125 band-150-lp, +0.120 aligner-150-lp
     - 0
     - 0
     - power 13.17 and 79.25 mW; trunk skew 0.353 ns; spare distance 373.1 and 588.7 um; served slack 1.373 ns at p10 in the top; 25 hand-off views
     - ``release-2.4.rst``
   * - release 2.4, clean checkout, release bars
     - ``dd758fa``
     - sign-off, SIGNOFF PASS on band-150-lp and aligner-150-lp; every project check passed; hand-off
     - +0.504 band-150-lp, +0.461 aligner-150-lp
     - 0
     - +0.125 band-150-lp, +0.120 aligner-150-lp
     - 0
     - 0
     - layouts byte for byte those of the main checkout; 25 hand-off views equal to the manifest
     - ``release-2.4.rst``
