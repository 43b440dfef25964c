# Sanford-BSA band-seam aligner

The band-seam aligner sits between the four band converters of a four-band
frequency-interleaved digitizer and its recombiner. It captures each band's
12-bit complex samples on the converter's forwarded clock, corrects each
band's fractional delay and complex gain, and passes the four bands to the
recombiner at one sample per clock per band. The correction is blind: the
overlap edges of neighbouring bands are correlated on live signal, and a
sign-error LMS loop moves bands 1 to 3 toward band 0 once per 8,192-cycle
window. Configuration packets arrive in-band on the recombiner's return lane.

The block is built in IHP SG13G2 at 133.0 MHz as four hardened `band`
partitions under the `aligner` top with 13 SRAM macros.

![aligner, placed](doc/figures/aligner_placed.png)

## Targets and results

Figures are from the runs of the commits named, at the slow corner
(1.08 V, 125 C) with 5 % OCV unless stated. The run records are in `runs/`.

| target | limit | band | aligner | run |
|---|---|---|---|---|
| clock | 7.518 ns (133.0 MHz) | setup slack +0.682 ns | setup slack -0.126 ns on one endpoint (+0.385 ns before the grid fix, `3898d61`) | sign-off, `667f2eb` and `e84d8b5` |
| hold, both modes, slow and fast | 0 ns | +0.126 ns (shift, fast) | +0.049 ns | same |
| throughput | 1 sample per clock per band | 1.000 | 1.000 | bench `workload` |
| LMS update | every 8,192 cycles | 8,192 | 8,192 | bench `workload` |
| latency, converter port to recombiner port | 12 cycles, equal in all bands | 12 | 12 | bench `workload`, `phases` |
| recombiner port registers | 1.2 ns, skew 0.5 ns | | 0.78 to 0.82 ns, skew 0.04 ns | trunk report, `328bbbe` |
| top registers and SRAM clock pins | 3.0 ns, skew 0.5 ns | | 1.87 to 2.22 ns, skew 0.35 ns | trunk report |
| partition clock pins | within 0.3 ns | | 0.009 ns | trunk report |
| partition registers | 4.6 ns, skew 0.5 ns | 1.17 to 1.27 ns from the partition pin | 3.17 to 3.28 ns, skew 0.105 ns | trunk report |
| clk_bN capture registers | 1.0 ns, skew 0.5 ns | 0.55 to 0.57 ns from the partition pin | 0.86 to 0.88 ns, skew 0.016 ns | trunk report |
| regional gate enables | setup and hold met against the gate's own clock | met (+0.70 ns hold at fast) | met (+0.49 ns hold at fast) | gate-enable check |
| starting utilization | band 58 %, top 52 % | 57.8 % | 52.6 % | floorplan check |
| channels between partitions | 30 um | | 29.76 um | floorplan check |
| static IR drop | 1.5 % per level | 0.04 % | 0.19 % | sign-off (fed over the block's supply pins) |
| power on the bench workload | | 13.3 mW | 79.8 mW (partitions included) | sign-off |
| cells (estimate) | band 17,500, top 13,500 | 12,826 | 15,887 | first synthesis |
| DRC and LVS | no violation | clean | clean at `e84d8b5` (1532 Metal4 markers at `3898d61`, fixed in `b13de2e`) | sign-off |
| mutants | 85 % of 30, 70 % of 20 in control | 26 of 30, 13 of 20 | 26 of 30, 17 of 20 | sign-off, `667f2eb`, `e84d8b5` |
| coverage | 90 % lines and branches | 100 % lines, 97.7 % branches | 99.7 % lines, 99.4 % branches | sign-off |

## Status

The design is not signed off. The last whole sign-off of the partition
(commit `667f2eb`) ended SIGNOFF OPEN with 26 checks passed, and the last of
the top (commit `e84d8b5`) ended SIGNOFF FAIL with 27 checks passed. Every
open item stands in `signoff/pending` with its figure and cause:

- the partition's control mutants, 13 of 20 caught against 14 needed; the
  seven survivors are reset values that the lane mask and the swap after
  reset hide from every output, and the proof stayed undecided on them;
- the top's `levels` check, open while the partition is;
- one setup path of the top's correlator, -0.126 ns at the slow corner
  after the rebuild that cleared the Metal4 markers, to be closed by a
  scripted ECO;
- the project's flat shift-mode hold across the partitions' FIFO crossings.

Closed: the specification and interface, the reference model, the RTL of
both levels, the eleven-run testbench, constraints for both modes, both
levels on their designed floorplans and clock trunk through routing and GDS
(DRC and LVS clean on both), the partition's abstract and Liberty views, and
the project's own checks (floorplan targets, reset check, scan shift through
all 16 chains, trunk report, gate enables, SRAM hold, flat timing). The
figures above name the commits of their runs; the table of runs is in
`runs/index.rst`.

## RTL freeze

The RTL is frozen at commit `8f65d4e` (see `runs/rtl-freeze.rst`). The band's
die is 459.84 x 737.10 um with a core of 450.24 x 721.98 um, and the top's
die is 2324.64 x 2222.64 um with a core of 2290.08 x 2184.84 um.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (`specification.rst`), ports and registers (`interface.rst`), integration notes, the design review table |
| `rtl/` | SystemVerilog: `common/` cell wrappers, `band/` the partition, `top/` the top level |
| `model/` | bit-exact reference model used by the testbench |
| `tb/` | the top-level testbench (ten runs), the reset bench and the scan shift bench |
| `flow/` | constraints by level and mode, the floorplan, grid, clock, routing and ECO scripts of each level, shared hooks, and the project's own checks (`flow/checks/`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations, the locked limits and the list of open items (`signoff/pending`) |
| `designs/` | design descriptions of both levels for the sign-off command |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the machine's EDA tools on the PATH: the sign-off command
`signoff`, the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, Yosys, Verilator and KLayout, with the IHP
SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts in `$FLOW_HOME`. Only
`signoff`'s verdict SIGNOFF PASS counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the design and bench checks of both levels, the partition's flow
through global placement with its equivalence proof, the early constraint
runs of both levels, the floorplan targets of both placed levels, the reset
and scan shift checks, and coverage with mutants. It ends with a line
`N passed, N failed`.

`make band-finish band-views` and `make aligner-finish` build the layouts,
and `make signoff` rebuilds every level from a clean checkout and runs the
whole sign-off. `build/` is where every result goes; it is never committed.
