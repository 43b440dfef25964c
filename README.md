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
133.0 MHz. Releases 2.0 to 2.3 form a 150.0 MHz grade that drops into the
place of release 1.0; 2.1 adds spare cells for metal-only fixes, 2.2 is
the first such fix, and 2.3 is a low-power build of 2.2 with clock gates
inferred by synthesis. Each release, with its figures and limits, is
described in `doc/releases.rst`.

![release 2.3, routed top](doc/figures/aligner-150-lp_routed.png)

## Targets and results of release 2.3

Release 2.3 has the function of release 2.2 from the same RTL, at 12 % less
power in the partition and 14 % less in the block. Every figure below is
from the release runs of clean checkouts of `f315bb7` and `aa1f783`, which
gave the same figures (record `runs/release-2.3.rst`, verdict lines and reports in
`runs/release/2.3/`), at the slow corner with 5 % OCV unless stated. Power
is at the typical corner on the benches' workloads.

| target at 150 MHz | limit or goal | band-150-lp | aligner-150-lp | run |
|---|---|---|---|---|
| power | 13.2 mW and 82.0 mW | 12.92 mW (2.2: 14.69) | 78.19 mW (2.2: 91.18) | sign-off |
| clock | 6.667 ns | setup slack +0.494 ns | setup slack +0.380 ns | sign-off |
| hold, both modes, slow and fast | 0 ns | +0.121 ns | +0.121 ns | sign-off |
| ports, pins, pin order, outline | those of 2.1 | unchanged | unchanged | sign-off (frozen) |
| flat timing on the kit's Liberty | above +0.1 ns | | setup +0.203 ns, hold +0.053 ns | flat timing |
| served registers' slack, tenth percentile | 0.32 ns and 1.28 ns | 0.757 ns | 1.364 ns | `served-slack` |
| spare check, distance to a spare | 400 um and 650 um | 7 of 7, 351.5 um | 7 of 7, 606.8 um | spare check |
| top registers, `clk_bN` capture registers | 3.0 ns, skew 0.5 ns; 1.0 ns | | 2.503 ns, skew 0.492 ns; 0.953 ns | trunk report (22 of 22) |
| gate enables, SRAM hold | | | 560 of 560; 30 of 30 | project's checks |
| DRC, LVS, antenna | no violation | clean | clean | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 100 %, 85 % | 86.7 %, 85 % | sign-off |
| coverage | 90 % lines and branches | 100 %, 100 % | 99.7 %, 99.5 % | sign-off |

The tables of releases 2.2 to 1.0 are in `doc/releases.rst`.

## Status

Releases 1.0 to 2.3 are signed off. From a clean checkout of `aa1f783`,
`make -j 3 signoff SIGNOFF_FLAGS=--release` rebuilt all six releases and
ended SIGNOFF PASS on all eleven configurations, with every project check
passing (77 minutes); `make handoff` then wrote the views of every release,
those of 1.0 to 2.3 equal to their manifests, and both 2.3 abstracts equal
to 2.2's but for their antenna lines. Release 2.3 is `f315bb7`, whose own
release run gave the same figures. Nothing stands in `signoff/pending`.
The figures in this README come from those runs (`runs/release-2.3.rst`).

Closed are the specification and interface, the reference model, the RTL of
both levels (frozen at `8f65d4e`, changed for release 1.1 by `eco/rtl.patch`
and for release 2.2 by `eco/eco2/rtl.patch`), the benches, constraints for
both modes, both levels through routing and GDS, the ECO of release 1.1, the
150 MHz grade, the spare cells of release 2.1 with the spare check, the
metal-only ECO 2 of release 2.2, the low-power build of release 2.3 with its
gate tables (`doc/gates-2.3.rst`) and power analysis (`doc/power.rst`), the
hand-off views of releases 1.0 to 2.3, and the integration notes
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
- In release 2.3 the thinnest margins are the SRAM input hold at the fast
  corner, +0.053 ns (2.2: +0.079 ns), and the top registers' skew,
  0.492 ns against 0.5 ns. The top's clock balance estimates clock wires
  with values measured on its own first routed layout.
- The top's power counts each partition at its own bench's power; on the
  top's workload the 2.3 block draws 81.73 mW by the power analysis
  against sign-off's 78.19 mW, still under the 82.0 mW goal.
- The `scan_in[11]` chain input carries four delay cells ahead of its first
  flop in releases 2.1 to 2.3, put there by the `func` hold repair against
  the port's 0 ns minimum input delay; the `func` false path that would
  remove them changes constraints that 2.0 to 2.2 share and was not made.
- Release 2.3 gates no register bank whose enable synthesis does not take:
  the history read capture has no load enable in the RTL, and the history
  write packing and the fetched tap sets keep their multiplexers.
- Release 2.2's edit lists rest on simulation of both netlists; the
  equivalence tool's proof before the route is what shows them right.

## Building and testing

The project needs the machine's EDA tools on the PATH: the sign-off command
`signoff`, the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, Yosys, Verilator and KLayout (with its Python
module), with the IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts in
`$FLOW_HOME`. Only `signoff`'s verdict SIGNOFF PASS counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the design and bench checks of both levels, of the patched release
1.1 copy, of the 150 MHz grade and of releases 2.2 and 2.3, the partition's flow through global
placement with its equivalence proof, the early constraint runs, the
floorplan targets, the reset and scan shift checks, the GDS merge check on a
clean and two bad merges, the spare check and the spare list on their good
and bad cases, the gate tables of release 2.3 on their bad cases, and
coverage with mutants. It ends with a line
`N passed, N failed`.

| command | what it does |
|---|---|
| `make -j 3 signoff` | rebuilds release 1.0 to GDS, makes the 1.1 ECO on its routed top, builds releases 2.0 and 2.1 (`make GRADE=150 ...` and `make GRADE=150 SPARE=1 ...`) on the pins of the routed 1.0 levels, makes the metal-only ECO 2 of release 2.2 on copies of the routed 2.1 levels, builds release 2.3 (`make GRADE=150 LP=1 ...`), signs off all eleven configurations and runs the project's checks on every top layout and on both levels of 2.1, 2.2 and 2.3 |
| `make signoff SIGNOFF_FLAGS=--release` | the same under the release bars |
| `make handoff` | the integration views of release 1.0 in `build/handoff/`, with a manifest of checksums |
| `make -j 3 signoff-150-lp` | builds release 2.3 (`make GRADE=150 LP=1 ...`), signs off `band-150-lp` and `aligner-150-lp` and runs the project's checks on both levels |
| `make handoff HANDOFF_RELEASE=2.1` | the views of release 2.1 in `build/handoff-2.1/`, with the spare lists, and likewise for 1.1, 2.0, 2.2 and 2.3 (2.3 compares its abstracts with those in `build/handoff-2.2/`, which must be written first) |
| `make handoff-compare HANDOFF_RELEASE=2.1` | compares the views that `make handoff` wrote for a release (1.0 to 2.3) with that release's manifest in `runs/release/` |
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
| `eco/` | release 1.1 as patches of `rtl/` and `tb/`, release 2.2 as patches over them (`eco/eco2/`), and the trial fix of release 2.1 (`eco/trial/`) |
| `model/` | bit-exact reference model |
| `tb/` | testbenches of the top and the partition, reset bench, scan shift bench, and the activity harness of the power analysis (`tb/activity/`, which checks nothing) |
| `flow/` | constraints by level and mode (the grade's end in `_150`), layout scripts of each level, the grade's configurations (`config_150.mk`, `config_150_spare.mk`, `config_150_lp.mk`) and build rules (`flow/grade.mk`), the ECO stages of releases 1.1, 2.1 and 2.2 (`flow/eco/`), the spare plans and stage (`flow/spare/`), the power breakdown (`flow/power/`), the hand-off and the project's checks (`flow/checks/`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items, design descriptions |
| `runs/` | the table of runs, a record of each run that decided something, and crops of layouts (`runs/figures/`) |
| `tests/cases/` | bad inputs that the checks are seen to fail on |
