# Sanford-BSA band-seam aligner

The band-seam aligner sits between the four band converters of a four-band
frequency-interleaved digitizer and its recombiner. It captures each band's
12-bit complex samples on the converter's forwarded clock, corrects each
band's fractional delay and complex gain, and passes the four bands to the
recombiner at one sample per clock per band. The correction is blind: the
overlap edges of neighbouring bands are correlated on live signal, and a
sign-error LMS loop moves bands 1 to 3 toward band 0 once per 8,192-cycle
window. Configuration packets arrive in-band on the recombiner's return lane.

The block is built in IHP SG13G2 as four hardened `band` partitions under
the `aligner` top with 13 SRAM macros: at 133.0 MHz in releases 1.0 and 1.1,
and at 150.0 MHz in release 2.0, a speed grade that drops into the place of
release 1.0, and in release 2.1, the same grade with spare cells for
metal-only fixes.

![aligner, routed](doc/figures/aligner_routed.png)

## Release 2.1, the 150 MHz grade with spare cells

Release 2.1 is commit `0cc5a2f`. It is the 150 MHz grade of release 2.0
laid out again with 1,305 spare cells, so that a later fix can be made in
the metal and via layers alone: four clusters of 45 cells in each
partition and thirteen in the top, one of them in each of the six memory
pin channels (`doc/specification.rst`, "Spare cells"). Function, RTL,
bench and constraints are those of release 2.0, and both levels keep the
outline, pins, pin order and supply pins of release 1.0, so 2.1 drops into
the place of releases 1.0 and 2.0. Spare flops are on their clusters'
clocks and chains, and the project's spare check holds every cluster, tie,
input, output, clock and chain of both routed levels to the plan. A
metal-only ECO stage is part of the flow (`make GRADE=150 SPARE=1
metal-...`) and was tried, unreleased, on a copy of the routed top: a
sticky status flag made from seven spares, with no cell added or moved
(`runs/trial-eco-2.1.rst`). From a clean checkout of that commit,
`make -j 3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5` rebuilt releases
1.0, 1.1, 2.0 and 2.1, signed off all seven configurations again (SIGNOFF
PASS on each) and ran the project's scripts on every layout, the spare
check among them, and `make handoff` wrote the views of all four releases,
those of 1.0, 1.1 and 2.0 equal to their release manifests
(`runs/release-2.1.rst`). The spare placement and the fixes of release
2.0's two review findings are recorded in `runs/spare-placement-2.1.rst`.

![release 2.1, spare clusters in the top](doc/figures/aligner-150-spare_spares.png)

Every figure below is from the release run, configurations `band-150-spare`
and `aligner-150-spare`, at the slow corner with 5 % OCV unless stated,
with release 2.0's figure beside it.

| target at 150 MHz | limit or goal | band-150-spare | aligner-150-spare | release 2.0 (band, top) | source |
|---|---|---|---|---|---|
| clock | 6.667 ns | setup slack +0.540 ns | setup slack +0.385 ns | +0.506, +0.407 ns | sign-off |
| hold, both modes, slow and fast | 0 ns | +0.138 ns (fast) | +0.109 ns (func, fast), +0.436 ns (shift, slow) | +0.147; +0.116, +0.089 ns | sign-off |
| recombiner port budget, FIFO crossing, bench | as release 2.0 | 6.4 ns | met; 1.000 sample per clock, update every 8,192 cycles, latency 12 | as 2.1 | sign-off, bench `workload` |
| recombiner port registers | 1.2 ns, skew 0.5 ns | | 0.86 to 0.88 ns, skew 0.024 ns (116 registers and 4 spare flops) | 0.76 to 0.77, 0.014 ns | trunk report |
| top registers and SRAM clock pins | 3.0 ns, skew 0.5 ns | | 2.03 to 2.34 ns, skew 0.313 ns | 2.19 to 2.57, 0.379 ns | trunk report |
| partition clock pins | within 0.3 ns | | 0.007 ns | 0.018 ns | trunk report |
| partition registers | 4.6 ns, skew 0.5 ns | | 3.33 to 3.46 ns, skew 0.123 ns | 3.40 to 3.48, 0.056 ns | trunk report |
| clk_bN capture registers | 1.0 ns, skew 0.5 ns | | 0.87 to 0.88 ns, skew 0.010 ns | 0.82 to 0.83, 0.013 ns | trunk report |
| regional gate enables | setup and hold against the gate's clock | setup +1.333 ns (band gate), +1.637 ns (active-tap gate), hold +0.775 ns (fast) | setup +2.015 ns, hold +0.537 ns (fast) | +1.052, +1.890, +0.784; +2.428, +0.588 ns | gate-enable check |
| flat timing across the hierarchy | 0 ns | | setup +0.152 ns, hold +0.079 ns (func, fast), +0.108 ns (shift, fast), +0.400 ns (shift, slow) | +0.216, +0.080, +0.096, +0.009 ns | flat timing check |
| SRAM input hold, fast | 0 ns | | +0.079 ns (tap table `A_DIN[35]`) | +0.080 ns | SRAM hold check |
| ports, pins, pin order, outline of release 1.0 | unchanged | 0 changes | 0 changes | 0, 0 | sign-off frozen |
| static IR drop | 1.5 % per level | 0.04 % | 0.21 % | 0.06, 0.22 % | sign-off (fed over the block's supply pins) |
| power on the bench workload | | 14.61 mW (partition bench) | 90.86 mW (partitions included) | 14.97, 91.54 mW | sign-off |
| placed cells, spares included (no fill) | | 14,658 | 24,372 (block 83,004) | 14,602, 23,641 (82,049) | sign-off |
| placed cells of the design, spares left out | 83,500 planned (band 17,500, top 13,500) | 14,478 | 23,787 (block 81,699) | as above | sign-off less the spare count |
| spare cells | 45 a cluster | 180 in 4 clusters | 585 in 13 clusters | none | spare check |
| spare check (mix, ties, inputs, outputs, clocks, chains, distance) | 7 items; 400 um and 650 um | 7 of 7, worst 376 um | 7 of 7, worst 617 um | | spare check |
| DRC and LVS | no violation | clean | clean | clean | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | 26 of 30, 17 of 20 | as 2.1 | sign-off |
| coverage | 90 % lines and branches | 100 %, 100 % | 99.7 %, 99.4 % | as 2.1 | sign-off |

Where a figure of release 2.0 got worse, the cause is known and the target
still holds with room:

- Top setup (+0.407 to +0.385 ns): the worst path is now a history read
  (5.57 ns of clock-to-output) into its capture register in memory 2's pin
  channel, whose memory is clocked 0.17 ns after the register on the
  history gate's tree, which was built anew with the channel clusters'
  24 spare flops on it.
- Top hold at the fast corner (+0.116 to +0.109 ns) and SRAM input hold
  (+0.080 to +0.079 ns): the same class as in 2.0, history write data and
  tap table data into the memories' data inputs, met with the repair's
  margin.
- Partition hold (+0.147 to +0.138 ns) and partition register skew (0.056
  to 0.123 ns): the chains are now stitched after a real first placement
  (release 2.0's partition skipped it and stitched in netlist order), so
  the worst hold is a chain step into a lockup latch, and the partition's
  tree was built on the new placement with 14 spare flops on it.
- Flat setup in func (+0.216 to +0.152 ns, timed on the kit's slower cell
  Liberty): the correlator's multiply into `product[1][22]`, whose capture
  clock arrives 0.16 ns earlier than in 2.0 and its data 0.09 ns earlier,
  as the correlator's branch was balanced anew with the gate clocked at
  1.05 ns (1.45 ns in 2.0). The same move takes the correlator gate's
  enable setup from +3.43 to +2.02 ns.
- Active-tap gate enable (+1.890 to +1.637 ns), recombiner skew (0.014 to
  0.024 ns) and the clk_bN insertion (0.83 to 0.88 ns): the trees of the
  rebuilt layouts, with spare flops on the recombiner's local tree and on
  `clk_b`.

## Release 2.0, the 150 MHz grade

Release 2.0 is commit `ee8984b`. It runs the function of release 1.1 with
`clk_smp` and `clk_b0` to `clk_b3` at 150.0 MHz (6.667 ns) and drops into
the place of release 1.0: both levels keep the outline, pins, pin order and
supply pins of 1.0, which sign-off's `[frozen]` table holds against the
routed 1.0 layouts, and both abstracts equal 1.0's but for their antenna
areas. The RTL and bench are those of release 1.1, unchanged. The grade was
closed by placing each history capture register beside its memory output,
a 2.0 ns budget for the partition's gate controls, synthesis and repair at
the shorter period, and a timing repair stage on the routed top
(`runs/grade150-baseline.rst`, `runs/grade150-top.rst`). From a clean
checkout of that commit, `make -j 2 signoff SIGNOFF_FLAGS=--release` rebuilt
releases 1.0, 1.1 and 2.0 and ended SIGNOFF PASS on all five
configurations, and the project's scripts passed on every top layout
(`runs/release-2.0.rst`).

![release 2.0, history capture registers in the memories' pin channels](doc/figures/aligner-150_capture.png)

Every figure below is from that release run, configurations `band-150` and
`aligner-150`, at the slow corner with 5 % OCV unless stated.

| target at 150 MHz | limit or goal | band-150 | aligner-150 | source |
|---|---|---|---|---|
| clock | 6.667 ns (150.0 MHz) | setup slack +0.506 ns | setup slack +0.407 ns | sign-off |
| hold, both modes, slow and fast | 0 ns | +0.147 ns (fast) | +0.116 ns (func, fast), +0.089 ns (shift, slow) | sign-off |
| recombiner port budget | 4.334 ns in and out, input at least 1.5 ns | | met | sign-off port budgets |
| capture FIFO crossing | 6.6 ns at most (6.4 ns set) | 6.4 ns | | sign-off `max_delays_ns` |
| throughput | 1 sample per clock per band | | 1.000 | bench `workload` at 6.667 ns |
| LMS update | every 8,192 cycles | | 8,192 | bench `workload` |
| latency | 12 cycles, equal in all bands | | 12 | bench `workload`, `phases`, `gate` |
| recombiner port registers | 1.2 ns, skew 0.5 ns | | 0.76 to 0.77 ns, skew 0.014 ns | trunk report |
| top registers and SRAM clock pins | 3.0 ns, skew 0.5 ns | | 2.19 to 2.57 ns, skew 0.379 ns | trunk report |
| partition clock pins | within 0.3 ns | | 0.018 ns | trunk report |
| partition registers | 4.6 ns, skew 0.5 ns | | 3.40 to 3.48 ns, skew 0.056 ns | trunk report |
| clk_bN capture registers | 1.0 ns, skew 0.5 ns | | 0.82 to 0.83 ns, skew 0.013 ns | trunk report |
| regional gate enables | setup and hold against the gate's own clock | setup +1.052 ns (band gate), +1.890 ns (active-tap gate), hold +0.784 ns (fast) | setup +2.428 ns, hold +0.588 ns (fast) | gate-enable check |
| flat timing across the hierarchy | 0 ns | | setup +0.216 ns, hold +0.080 ns (func, fast), +0.009 ns (shift, slow) | flat timing check |
| ports, pins, pin order, outline of release 1.0 | unchanged | 0 changes | 0 changes | sign-off frozen |
| outline | band 342,000 um2, top 5,220,000 um2 | 338,948 um2 | 5,175,625 um2 | sign-off goals |
| static IR drop | 1.5 % per level | 0.06 % | 0.22 % | sign-off (fed over the block's supply pins) |
| power on the bench workload | | 14.97 mW (partition bench) | 91.5 mW (partitions included) | sign-off |
| placed cells (no fill or taps) | 83,500 planned (band 17,500, top 13,500) | 14,602 | 23,641 (block 82,049) | sign-off |
| DRC and LVS | no violation | clean | clean | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | 26 of 30, 17 of 20 | sign-off |
| coverage | 90 % lines and branches | 100 % lines, 100 % branches | 99.7 % lines, 99.4 % branches | sign-off |

## Release 1.0

Release 1.0 is commit `9d56bc7`. From a clean checkout of that commit,
`make signoff SIGNOFF_FLAGS=--release` rebuilt both levels to GDS and ran the
sign-off command under the release bars on each, followed by the project's
own checks, and `make handoff` wrote the integration views. Both levels
ended SIGNOFF PASS. The run is recorded in `runs/release-1.0.rst`.

## Release 1.1

Release 1.1 is commit `5b9e489`. It adds `HOLD` (bits 14:12 of `CTRL`), a
per-band hold of the LMS update, by a functional ECO on the routed top of
release 1.0 with placement frozen (`runs/eco1.rst`). The partitions and
their views are those of release 1.0. From a clean checkout of that commit,
`make signoff SIGNOFF_FLAGS=--release` rebuilt release 1.0, made the ECO on
its routed top, ran the sign-off command under the release bars on `band`,
`aligner` and `aligner-eco1` and then the project's own checks on both top
layouts, and `make handoff` wrote the views of both releases. All three
configurations ended SIGNOFF PASS. The run is recorded in
`runs/release-1.1.rst`.

![release 1.1, cells added by the ECO](doc/figures/aligner_eco1_cells.png)

Every figure below is from that release run, configuration `aligner-eco1`,
except where another run is named; the release 1.0 column is from the
release run of `9d56bc7`.

| target | goal or limit | release 1.0 | release 1.1 | source |
|---|---|---|---|---|
| setup slack, slow | 0 ns | +0.661 ns | +0.661 ns | sign-off |
| hold slack, worst corner | 0 ns | +0.075 ns (func, fast) | +0.075 ns (func, fast) | sign-off |
| cells added by the ECO | 690 | | 45 | sign-off goals |
| cells removed by the ECO | 470 | | 22 | sign-off goals |
| released cells moved | 0 | | 0 | sign-off goals |
| nets rerouted | 1,320 | | 164 | sign-off goals |
| ports, pins, pin order, outline, placement, clock tree of 1.0 | unchanged but for the listed exceptions | | unchanged | sign-off frozen |
| scan chain 13 | | 362 flops | 365 flops | scan shift check |
| power on the bench workload | | 78.61 mW | 78.65 mW | sign-off |
| mutants, all and control | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | 26 of 30, 17 of 20 | sign-off |
| coverage | 90 % lines and branches | 99.7 %, 99.4 % | 99.7 %, 99.4 % | sign-off |
| DRC and LVS | no violation | clean | clean | sign-off |

The release 1.0 views that this run rebuilt equal the 1.0 release's by
checksum (GDS and SPEF once their header dates are masked), so the ECO
started from the released layout. A stricter antenna check was added after
the release commit and found no marker on this run's merged GDS files. It
has since been removed, because it was an edited copy of the kit's antenna
deck, and antennas are a check that sign-off makes and the project does not
write (`runs/release-1.1.rst`).

With `HOLD` at 0 the 1.1 design passes every run of the 1.0 bench
unchanged (`make eco1-bench-1.0`), and the 1.1 bench adds a run `hold`. The
seven mutant survivors of the top are answered in
`runs/aligner-mutant-survivors.rst`.

## Targets and results of release 1.0

Every figure below is from the release run of commit `9d56bc7`, at the
slow corner (1.08 V, 125 C) with 5 % OCV unless stated, except where another
run is named. The run records are in `runs/`.

| target | limit | band | aligner | source |
|---|---|---|---|---|
| clock | 7.518 ns (133.0 MHz) | setup slack +0.738 ns | setup slack +0.661 ns | sign-off |
| hold, both modes, slow and fast | 0 ns | +0.137 ns (func, fast) | +0.075 ns (func, fast) | sign-off |
| throughput | 1 sample per clock per band | | 1.000 | bench `workload` |
| LMS update | every 8,192 cycles | | 8,192 | bench `workload` |
| latency, converter port to recombiner port | 12 cycles, equal in all bands | | 12 | bench `workload`, `phases`, `gate` |
| recombiner port registers | 1.2 ns, skew 0.5 ns | | 0.82 to 0.84 ns, skew 0.017 ns | trunk report |
| top registers and SRAM clock pins | 3.0 ns, skew 0.5 ns | | 2.05 to 2.36 ns, skew 0.31 ns | trunk report |
| partition clock pins | within 0.3 ns | | 0.014 ns | trunk report |
| partition registers | 4.6 ns, skew 0.5 ns | | 3.29 to 3.39 ns, skew 0.087 ns | trunk report |
| clk_bN capture registers | 1.0 ns, skew 0.5 ns | | 0.87 to 0.90 ns, skew 0.019 ns | trunk report |
| regional gate enables | setup and hold met against the gate's own clock | setup +0.914 ns, hold +0.698 ns (fast) | setup +3.579 ns, hold +0.537 ns (fast) | gate-enable check |
| flat timing across the hierarchy | 0 ns | | setup +0.330 ns, hold +0.035 ns (func), +0.076 ns (shift) | flat timing check |
| outline | band 342,000 um2, top 5,220,000 um2 | 338,948 um2 | 5,175,625 um2 | sign-off goals |
| static IR drop | 1.5 % per level | 0.03 % | 0.19 % | sign-off (fed over the block's supply pins) |
| power on the bench workload | | 12.7 mW (partition bench) | 78.6 mW (partitions included) | sign-off |
| placed cells (no fill or taps) | 83,500 planned (band 17,500, top 13,500) | 14,280 | 23,446 (block 80,566) | sign-off |
| DRC and LVS | no violation | clean | clean | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | 26 of 30, 17 of 20 | sign-off |
| coverage | 90 % lines and branches | 100 % lines, 100 % branches | 99.7 % lines, 99.4 % branches | sign-off |

The flow's own timing of each routed stage reads the same slack as sign-off
on both levels (`runs/flow-correlation.rst`, `runs/aligner-signoff-4.rst`).

## Status

Releases 1.0, 1.1, 2.0 and 2.1 are signed off. In the release run of commit
`0cc5a2f` (release 2.1) `band`, `aligner` (release 1.0 rebuilt),
`aligner-eco1` (release 1.1), `band-150` and `aligner-150` (release 2.0),
`band-150-spare` and `aligner-150-spare` (release 2.1) ended SIGNOFF PASS
under the release bars, and the project's own scripts passed on the four
top layouts: reset check, scan shift through all 16 chains, floorplan
targets, trunk report, gate enables, SRAM hold and flat timing, the 1.0
bench on the 1.1 RTL, and on release 2.1 the spare check of both levels and
the partition's equivalence. The release runs of commits `9d56bc7`
(release 1.0), `5b9e489` (release 1.1) and `ee8984b` (release 2.0) are
recorded in `runs/release-1.0.rst`, `runs/release-1.1.rst` and
`runs/release-2.0.rst`. `signoff/pending` is empty.

Closed: the specification and interface, the reference model, the RTL of
both levels (frozen at `8f65d4e`, see `runs/rtl-freeze.rst`; release 1.1
changes it only by `eco/rtl.patch`), the top's twelve-run testbench and the
partition's eight-run bench, constraints for both modes, both levels through
routing and GDS, the partition's abstract and Liberty views, the ECO of
release 1.1 on the routed top, the 150 MHz grade of release 2.0 at both
levels with its own constraints, capture placement and timing repair stage,
the spare cells of release 2.1 at both levels with the spare check, the
metal-only ECO stage and its trial, the hand-off views of all four releases
with the spare lists of 2.1, and the integration notes
(`doc/integration.rst`).

Known limits, each written down where it applies:

- Mutants survive within the bars: three control mutants of the partition,
  reset values of the last FIR delay-line stages that no output shows
  (`runs/band-partition-bench.rst`), and seven of the top. For each of the
  top's, the input sequences tried and the reason that no output shows it
  are in `runs/aligner-mutant-survivors.rst`: two gate mutants show only in
  power, and no legal observer inside the design was found; the others are
  reset values no output depends on, one redundant term, and one reset that
  shows only below the minimum `rst_n` width. These are reasoned, not
  proved.
- The `hold` run of the 1.1 bench releases a held band and checks that its
  delay steps toward band 0 from the next update; the run ends before the
  band settles, so its convergence after release is judged by direction,
  not by the final value (`runs/eco1.rst`).
- The top's global route left 5 overflowing edges in the correlator before
  the detailed router closed them (`runs/aligner-signoff-4.rst`).
- The IR-drop figures assume ideal supplies on every top-metal strap, and
  the top's power counts each partition at its own bench's power, so both
  are estimates (`doc/integration.rst`).
- Capture across the capture FIFOs is not one of the block's modes; test
  generation must follow `doc/integration.rst`.
- The project's flat timing, gate-enable, trunk and SRAM hold checks time
  the cells with the kit's own Liberty (revision 0.1.4), while the flow,
  sign-off and the partition's views use the platform's copy (revision
  0.1.3), which is about 4 % faster on the partition's long paths. The
  checks' figures therefore stand below sign-off's; the checks were kept
  on the stricter copy (`runs/grade150-baseline.rst`).
- In release 2.0 the thinnest margins are the flat hold in shift at the
  slow corner, +0.009 ns at a scan input of the correlator's
  product register, and the flat setup in func, +0.216 ns. The grade's
  top left 2 overflowing global-route edges that the detailed router closed,
  and its chains keep release 1.0's ports with the flops in another order
  (`doc/integration.rst`). Release 2.0's partition skipped the first
  placement, since every pin was placed, and its chains were stitched in
  netlist order; release 2.1 places first.
- In release 2.1 the thinnest margins are the SRAM input hold at the fast
  corner, +0.079 ns, the top's hold, +0.109 ns, and the flat setup in func
  on the kit's Liberty, +0.152 ns (the correlator's multiply). The 302 nets
  that the hold-apart step keeps from the repair stay dont-touch in the
  routed top, and padding shift in the routed repair put about 1.8 ns of
  delay cells on the chain input `scan_in[11]` (func setup +0.81 ns there)
  (`runs/spare-placement-2.1.rst`).
- The spare distance bounds (400 um in the partition, 650 um in the top)
  were set from the 2.1 layouts, not derived from a timing budget. A fix
  is metal-only only within a cluster and its neighbour, with at most two
  delay cells of hold on a path. The metal-only stage works on the top; a
  partition fix would need the same stage on the partition, which was not
  written or tried. Its trial was checked by the frozen, routing, antenna
  and electrical groups, the router and the equivalence proof, not by DRC,
  LVS or timing sign-off, and the edit list is tied to one build of the top
  (`runs/trial-eco-2.1.rst`).
- The equivalence tool refuses to name the spare flops itself
  (`unread: spare` needs every register reset through a clear pin); the
  partition's run proves the function with registers free and names the
  16 spare flops from the netlist, and their own connections rest on the
  spare check and the scan shift check.
- Sign-off's DRC ran only the kit's main rules. The kit's extra rules and
  its density rules were not run on either level in release 1.0 or 1.1,
  because the sign-off command leaves the extra rules out of a release run of
  over 10,000 cells and the configurations do not ask for density. The
  release 1.1 run notes both for `band`, `aligner` and `aligner-eco1`
  (`runs/release/1.1/*_signoff.txt`). The excerpts of the 1.0 release run in
  `runs/release/` keep no note lines. That run used the same command
  version under the same bars, on designs of 12,826 and 16,009 synthesized
  cells, with configurations that do not ask for density either, and the
  release 1.1 run notes both on the rebuilt 1.0 layouts, which equal the
  released ones. The same stands for any later release signed off by this
  command.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (`specification.rst`), ports and registers (`interface.rst`), integration notes, the design review table |
| `rtl/` | SystemVerilog of release 1.0: `common/` cell wrappers, `band/` the partition, `top/` the top level |
| `eco/` | release 1.1 as patches of `rtl/` and `tb/` that make applies to copies in `build/`, and the unreleased trial fix of release 2.1 (`eco/trial/`) with its edit list |
| `model/` | bit-exact reference model used by the testbenches |
| `tb/` | the top-level testbench (twelve runs), the partition bench (eight runs), the reset bench and the scan shift bench |
| `flow/` | constraints by level and mode (those of the 150 MHz grade end in `_150`), the floorplan, grid, clock and routing scripts of each level and the grade's configurations (`config_150.mk`, and `config_150_spare.mk` for release 2.1), shared hooks, the ECO stage of release 1.1 and the metal-only ECO stage of release 2.1 (`flow/eco/`), the grade's build rules (`flow/grade.mk`) with its capture placement and timing repair stage, the spare plans, spare stage and hold scripts of release 2.1 (`flow/spare/`), the hand-off, and the project's own checks (`flow/checks/`, the spare check among them) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations, the locked limits and the list of open items (`signoff/pending`) |
| `designs/` | design descriptions of both levels and of each release's configuration for the sign-off command |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the project's checks are seen to fail on, and the generators of the spare check's, spare list's and metal-only stage's cases |

## Building and testing

The project needs the machine's EDA tools on the PATH: the sign-off command
`signoff`, the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, Yosys, Verilator and KLayout (with its Python
module), with the IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts in
`$FLOW_HOME`. Only `signoff`'s verdict SIGNOFF PASS counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the design and bench checks of both levels, of the patched release
1.1 copy and of the 150 MHz grade (three at a time), the partition's flow
through global placement with its equivalence proof, the early constraint
runs of both levels and of the grade's synthesized netlists, the floorplan
targets of both placed levels, the reset and scan shift checks (with the
scan bench's assertion seen to fail on a bad shift), the GDS merge check on
a clean and two bad merges, the spare check and the spare list on their
good and bad cases, and coverage with mutants. It ends with a line
`N passed, N failed`.

`make -j 3 signoff` rebuilds release 1.0 from a clean checkout to GDS, makes
the release 1.1 ECO on its routed top (`make eco1-finish`; its netlist
patch step installs python-sat from PyPI into `build/pyenv`), builds the
150 MHz grade of release 2.0 and its spare layout of release 2.1 beside it
(`make GRADE=150 ...` and `make GRADE=150 SPARE=1 ...`, on the pins of the
routed 1.0 levels), runs the whole sign-off of `band`, `aligner`,
`aligner-eco1`, `band-150`, `aligner-150`, `band-150-spare` and
`aligner-150-spare`, and then the project's own checks on every top layout,
and on release 2.1 also the spare check of both levels and the partition's
equivalence with its spare flops. `make signoff SIGNOFF_FLAGS=--release`
does the same under the release bars. `make handoff` then writes the
integration views of release 1.0 into `build/handoff/`, and
`make handoff HANDOFF_RELEASE=1.1`, `2.0` and `2.1` those of the later
releases into `build/handoff-1.1/`, `build/handoff-2.0/` and
`build/handoff-2.1/`, each with a manifest of checksums; the 2.0 and 2.1
hand-offs also hold both abstracts to release 1.0's, and the 2.1 hand-off
lists the spares of each level. A metal-only fix on release 2.1 is made
with `make GRADE=150 SPARE=1 METAL_EDITS=LIST metal-edits metal-route
metal-finish`, then `metal-equivalence` (`doc/integration.rst`).
`make release-excerpts` copies a sign-off run's
verdict lines into `runs/`, with paths relative to the repository. `build/` is where
every result goes; it is never committed.
