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
133.0 MHz. Releases 2.0 to 2.2 form a 150.0 MHz grade that drops into the
place of release 1.0; 2.1 adds spare cells for metal-only fixes, and 2.2 is
the first such fix, made on the routed layouts of 2.1 through those spares.
Each release, with its figures and limits, is described in
`doc/releases.rst`.

![release 2.2, routed top with the spares and nets of the fix](doc/figures/aligner-150-eco2_spares.png)

## Targets and results of release 2.2

Release 2.2 is commit `0cc1959`, a metal-only fix of release 2.1 through
its spare cells: symmetric lanes in the partition and the sticky
`SEAM_LOST` flag (bit 19 of `STATUS`) in the top. Every figure below is
from its release run (`runs/release-2.2.rst`, verdict lines and reports in
`runs/release/2.2/`, the fix in `runs/eco2.rst`), at the slow corner with
5 % OCV unless stated.

| target at 150 MHz | limit or goal | band-150-eco2 | aligner-150-eco2 | run |
|---|---|---|---|---|
| clock | 6.667 ns | setup slack +0.384 ns | setup slack +0.385 ns | sign-off |
| hold, both modes, slow and fast | 0 ns | +0.138 ns (fast) | +0.109 ns (func, fast) | sign-off |
| metal-only fix | 0 cells added, removed, resized, moved | 0, 0, 0, 0 | 0, 0, 0, 0 | sign-off (goals, frozen) |
| nets rerouted | at most 75 and 50 | 72 | 37 | sign-off |
| base layers, clock tree, ports, pins, pin order, outline of 2.1 | unchanged | 0 changes | 0 changes | sign-off (frozen) |
| layers changed by the fix | Metal1 to Metal4 / Metal5 | Metal1 (via landings) to Metal4 | Metal1 (via landings) to Metal5 | `metal-layers` |
| new paths, worst setup / hold | 0 ns | +0.945 / +0.453 ns | +1.167 / +0.324 ns | `metal-paths` |
| spare check, distance to a free spare | 400 um and 650 um | 8 of 8, 375.6 um (24 spares used) | 8 of 8, 617.0 um (12 used) | spare check |
| trunk, gate enables, SRAM hold, flat timing | as 2.1 | | 22 of 22; 20 of 20; 30 of 30 (+0.079 ns); 12 of 12, setup +0.112 ns | project's checks |
| power on the bench workload | | 14.69 mW | 91.18 mW | sign-off |
| DRC, LVS, antenna | no violation | clean | clean | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 100 %, 85 % | 86.7 %, 85 % | sign-off |
| coverage | 90 % lines and branches | 100 %, 100 % | 99.7 %, 99.5 % | sign-off |

The tables of releases 2.1, 2.0, 1.1 and 1.0 are in `doc/releases.rst`.

## Status

Releases 1.0, 1.1, 2.0, 2.1 and 2.2 are signed off. The release run of 2.2
signed off all nine configurations again under the release bars, from
`band` and `aligner` of release 1.0 to `band-150-eco2` and
`aligner-150-eco2`; the project's scripts passed on every layout and on
both levels of 2.2, and the views of 1.0 to 2.1 written in that run equal
their manifests. Open items are listed in `signoff/pending`, which is empty.

Closed are the specification and interface, the reference model, the RTL of
both levels (frozen at `8f65d4e`, changed for release 1.1 by `eco/rtl.patch`
and for release 2.2 by `eco/eco2/rtl.patch`), the benches, constraints for
both modes, both levels through routing and GDS, the ECO of release 1.1, the
150 MHz grade, the spare cells of release 2.1 with the spare check, the
metal-only ECO 2 of release 2.2 with its derived edit lists, the hand-off
views of all five releases, and the integration notes (`doc/integration.rst`).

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
- In release 2.2 the thinnest margins are the SRAM input hold, +0.079 ns,
  the top's hold, +0.109 ns, and the flat setup in func, +0.112 ns (2.1:
  +0.152 ns; release run of `0cc1959`, `runs/release-2.2.rst`).
- The derived edit lists rest on simulation of both netlists; the
  equivalence tool's proof before the route is what shows them right. The
  derivation's cone mapping uses Yosys and ABC (`tools/README.rst`), and its
  patterns use Z3.
- In release 2.2 the partition's worst path runs through `result_q[0]`,
  which the fix taps with 0.703 ns of slack at the start, below the 1.5 ns
  the derivation asks of a tap (no other net carries its value); it lost
  0.319 ns. The partition rerouted 72 nets against a bound of 75.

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
