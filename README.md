# Sanford-BSA band-seam aligner

The band-seam aligner sits between the four band converters of a four-band
frequency-interleaved digitizer and its recombiner. It captures each band's
12-bit complex samples on the converter's forwarded clock, corrects each
band's fractional delay and complex gain, and passes the four bands to the
recombiner at one sample per clock per band. The correction is blind. The
overlap edges of neighbouring bands are correlated on live signal, and a
sign-error LMS loop moves bands 1 to 3 toward band 0 once per 8,192-cycle
window. Configuration packets arrive in-band on the recombiner's return lane.

The block is built in IHP SG13G2 as four hardened `band` partitions under
the `aligner` top with 13 SRAM macros. Releases 1.0 and 1.1 run at
133.0 MHz. Releases 2.0 and 2.1 form a 150.0 MHz grade that drops into the
place of release 1.0, and 2.1 adds spare cells for metal-only fixes. Each
release, with its figures and limits, is described in `doc/releases.rst`.

![release 2.1, routed top around its spare clusters](doc/figures/aligner-150-spare_spares.png)

## Targets and results of release 2.1

Release 2.1 is commit `0cc5a2f`. Every figure below is from its release
run (`runs/release-2.1.rst`), at the slow corner with 5 % OCV unless
stated. In the run column, sign-off is the sign-off command on the
column's configuration, whose verdict lines are in
`runs/release/2.1/band-150-spare_signoff.txt` and
`runs/release/2.1/aligner-150-spare_signoff.txt`. The other runs are the
project's scripts that the same `make signoff` ran on those layouts, with
their reports in `runs/release/2.1/`.

| target at 150 MHz | limit or goal | band-150-spare | aligner-150-spare | run |
|---|---|---|---|---|
| clock | 6.667 ns | setup slack +0.540 ns | setup slack +0.385 ns | sign-off |
| hold, both modes, slow and fast | 0 ns | +0.138 ns (fast) | +0.109 ns (func, fast), +0.436 ns (shift, slow) | sign-off |
| capture FIFO crossing | 6.6 ns at most (6.4 ns set) | 6.4 ns | | sign-off |
| recombiner port budget | 4.334 ns in and out, input at least 1.5 ns | | met | sign-off |
| throughput, LMS update, latency | 1 sample per clock per band, every 8,192 cycles, 12 cycles | | 1.000, 8,192, 12 | sign-off, bench `workload` |
| recombiner port registers | 1.2 ns, skew 0.5 ns | | 0.86 to 0.88 ns, skew 0.024 ns (116 registers and 4 spare flops) | trunk report |
| top registers and SRAM clock pins | 3.0 ns, skew 0.5 ns | | 2.03 to 2.34 ns, skew 0.313 ns | trunk report |
| partition clock pins | within 0.3 ns | | 0.007 ns | trunk report |
| partition registers | 4.6 ns, skew 0.5 ns | | 3.33 to 3.46 ns, skew 0.123 ns | trunk report |
| clk_bN capture registers | 1.0 ns, skew 0.5 ns | | 0.87 to 0.88 ns, skew 0.010 ns | trunk report |
| regional gate enables | setup and hold against the gate's clock | setup +1.333 ns (band gate), +1.637 ns (active-tap gate), hold +0.775 ns (fast) | setup +2.015 ns, hold +0.537 ns (fast) | gate-enable check |
| flat timing across the hierarchy | 0 ns | | setup +0.152 ns, hold +0.079 ns (func, fast), +0.108 ns (shift, fast), +0.400 ns (shift, slow) | flat timing check |
| SRAM input hold, fast | 0 ns | | +0.079 ns (tap table `A_DIN[35]`) | SRAM hold check |
| ports, pins, pin order, outline of release 1.0 | unchanged | 0 changes | 0 changes | sign-off |
| static IR drop | 1.5 % per level | 0.04 % | 0.21 % | sign-off |
| power on the bench workload | | 14.61 mW (partition bench) | 90.86 mW (partitions included) | sign-off |
| placed cells, spares included (no fill) | | 14,658 | 24,372 (block 83,004) | sign-off |
| placed cells of the design, spares left out | 83,500 planned (band 17,500, top 13,500) | 14,478 | 23,787 (block 81,699) | sign-off less the spare count |
| spare cells | 45 a cluster | 180 in 4 clusters | 585 in 13 clusters | spare check |
| spare check (mix, ties, inputs, outputs, clocks, chains, distance) | 7 items; 400 um and 650 um | 7 of 7, worst 376 um | 7 of 7, worst 617 um | spare check |
| DRC and LVS | no violation | clean | clean | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | 26 of 30, 17 of 20 | sign-off |
| coverage | 90 % lines and branches | 100 %, 100 % | 99.7 %, 99.4 % | sign-off |

The tables of releases 2.0, 1.1 and 1.0, and the cause of every 2.1 figure
that is worse than in 2.0, are in `doc/releases.rst`.

## Status

Releases 1.0, 1.1, 2.0 and 2.1 are signed off. The release run of 2.1
signed off all seven configurations again under the release bars, from
`band` and `aligner` of release 1.0 to `band-150-spare` and
`aligner-150-spare`, and the project's scripts passed on the four top
layouts and on both levels of 2.1. Open items are listed in
`signoff/pending`, which is empty.

Closed are the specification and interface, the reference model, the RTL of
both levels (frozen at `8f65d4e`, see `runs/rtl-freeze.rst`, and changed for
release 1.1 only by `eco/rtl.patch`), the top's twelve-run testbench and the
partition's eight-run bench, constraints for both modes, both levels through
routing and GDS with the partition's abstract and Liberty views, the ECO of
release 1.1, the 150 MHz grade, the spare cells of release 2.1 with the
spare check, the metal-only ECO stage and its trial, the hand-off views of
all four releases with the spare lists of 2.1, and the integration notes
(`doc/integration.rst`).

## Known limits

Each limit is given in full, with its record, in `doc/releases.rst`.

- Three control mutants of the partition and seven mutants of the top
  survive within the bars. Why no output shows them is reasoned, not proved.
- The IR-drop figures assume ideal supplies, and the top's power counts
  each partition at its own bench's power, so both are estimates.
- Capture across the capture FIFOs is not one of the block's modes. Test
  generation must follow `doc/integration.rst`.
- The project's timing checks use the kit's cell Liberty (revision 0.1.4),
  which is slower than the platform's copy that the flow and sign-off use,
  so their figures stand below sign-off's.
- Sign-off's DRC ran only the kit's main rules in every release. The extra
  rules and the density rules were not run.
- In release 2.1 the thinnest margins are the SRAM input hold, +0.079 ns,
  the top's hold, +0.109 ns, and the flat setup in func, +0.152 ns.
- A metal-only fix on release 2.1 stays within a spare cluster and its
  neighbour, with at most two delay cells of hold on a path. The stage was
  written and tried for the top only, and its trial was not checked by DRC,
  LVS or timing sign-off.

## Building and testing

The project needs the machine's EDA tools on the PATH: the sign-off command
`signoff`, the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, Yosys, Verilator and KLayout (with its Python
module), with the IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts in
`$FLOW_HOME`. Only `signoff`'s verdict SIGNOFF PASS counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the design and bench checks of both levels, of the patched release
1.1 copy and of the 150 MHz grade, the partition's flow through global
placement with its equivalence proof, the early constraint runs, the
floorplan targets, the reset and scan shift checks, the GDS merge check on a
clean and two bad merges, the spare check and the spare list on their good
and bad cases, and coverage with mutants. It ends with a line
`N passed, N failed`.

| command | what it does |
|---|---|
| `make -j 3 signoff` | rebuilds release 1.0 to GDS, makes the 1.1 ECO on its routed top, builds releases 2.0 and 2.1 (`make GRADE=150 ...` and `make GRADE=150 SPARE=1 ...`) on the pins of the routed 1.0 levels, signs off all seven configurations and runs the project's checks on every top layout and on both levels of 2.1 |
| `make signoff SIGNOFF_FLAGS=--release` | the same under the release bars |
| `make handoff` | the integration views of release 1.0 in `build/handoff/`, with a manifest of checksums |
| `make handoff HANDOFF_RELEASE=2.1` | the views of release 2.1 in `build/handoff-2.1/`, with the spare lists, and likewise for 1.1 and 2.0 |
| `make GRADE=150 SPARE=1 METAL_EDITS=LIST metal-edits metal-route metal-finish`, then `metal-equivalence` | a metal-only fix on release 2.1 (`doc/integration.rst`) |
| `make release-excerpts` | copies a sign-off run's verdict lines into `runs/` |

The ECO step of release 1.1 (`make eco1-finish`) installs python-sat from
PyPI into `build/pyenv`. Every result goes to `build/`, which is never
committed.

## Repository

| folder | contents |
|---|---|
| `doc/` | the specification (`specification.rst`), ports and registers (`interface.rst`), integration notes, the design review table, the releases (`releases.rst`) |
| `rtl/` | SystemVerilog of release 1.0 (`common/`, `band/`, `top/`) |
| `eco/` | release 1.1 as patches of `rtl/` and `tb/`, and the trial fix of release 2.1 (`eco/trial/`) |
| `model/` | bit-exact reference model |
| `tb/` | testbenches of the top and the partition, reset bench, scan shift bench |
| `flow/` | constraints by level and mode (the grade's end in `_150`), layout scripts of each level, the grade's configurations (`config_150.mk`, `config_150_spare.mk`) and build rules (`flow/grade.mk`), the ECO stages of releases 1.1 and 2.1 (`flow/eco/`), the spare plans and stage (`flow/spare/`), the hand-off and the project's checks (`flow/checks/`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items, design descriptions |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the checks are seen to fail on |
