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
release 1.0.

![aligner, routed](doc/figures/aligner_routed.png)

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

Releases 1.0, 1.1 and 2.0 are signed off. In the release run of commit
`ee8984b` (release 2.0) `band`, `aligner` (release 1.0 rebuilt),
`aligner-eco1` (release 1.1), `band-150` and `aligner-150` (release 2.0)
ended SIGNOFF PASS under the release bars, and the project's own scripts
passed on the three top layouts: reset check, scan shift through all 16
chains, floorplan targets, trunk report, gate enables, SRAM hold and flat
timing, and the 1.0 bench on the 1.1 RTL. The release runs of commits
`9d56bc7` (release 1.0) and `5b9e489` (release 1.1) are recorded in
`runs/release-1.0.rst` and `runs/release-1.1.rst`. `signoff/pending` is
empty.

Closed: the specification and interface, the reference model, the RTL of
both levels (frozen at `8f65d4e`, see `runs/rtl-freeze.rst`; release 1.1
changes it only by `eco/rtl.patch`), the top's twelve-run testbench and the
partition's eight-run bench, constraints for both modes, both levels through
routing and GDS, the partition's abstract and Liberty views, the ECO of
release 1.1 on the routed top, the 150 MHz grade of release 2.0 at both
levels with its own constraints, capture placement and timing repair stage,
the hand-off views of all three releases, and the integration notes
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
  (`doc/integration.rst`).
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
| `eco/` | release 1.1 as patches of `rtl/` and `tb/` that make applies to copies in `build/` |
| `model/` | bit-exact reference model used by the testbenches |
| `tb/` | the top-level testbench (twelve runs), the partition bench (eight runs), the reset bench and the scan shift bench |
| `flow/` | constraints by level and mode (those of the 150 MHz grade end in `_150`), the floorplan, grid, clock and routing scripts of each level and the grade's configurations (`config_150.mk`), shared hooks, the ECO stage of release 1.1 (`flow/eco/`), the grade's build rules (`flow/grade.mk`) with its capture placement and timing repair stage, the hand-off, and the project's own checks (`flow/checks/`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations, the locked limits and the list of open items (`signoff/pending`) |
| `designs/` | design descriptions of both levels and of each release's configuration for the sign-off command |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the project's checks are seen to fail on |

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
a clean and two bad merges, and coverage with mutants. It ends with a line
`N passed, N failed`.

`make -j 2 signoff` rebuilds release 1.0 from a clean checkout to GDS, makes
the release 1.1 ECO on its routed top (`make eco1-finish`; its netlist
patch step installs python-sat from PyPI into `build/pyenv`), builds the
150 MHz grade of release 2.0 beside it (`make GRADE=150 ...`, on the pins of
the routed 1.0 levels), runs the whole sign-off of `band`, `aligner`,
`aligner-eco1`, `band-150` and `aligner-150`, and then the project's own
checks on every top layout. `make signoff SIGNOFF_FLAGS=--release` does the
same under the release bars. `make handoff` then writes the integration
views of release 1.0 into `build/handoff/`, and
`make handoff HANDOFF_RELEASE=1.1` and `HANDOFF_RELEASE=2.0` those of
releases 1.1 and 2.0 into `build/handoff-1.1/` and `build/handoff-2.0/`,
each with a manifest of checksums; the 2.0 hand-off also holds both
abstracts to release 1.0's. `make release-excerpts` copies a sign-off run's
verdict lines into `runs/`, with paths relative to the repository. `build/` is where
every result goes; it is never committed.
