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
133.0 MHz, and releases 2.0 to 2.4 form a 150.0 MHz grade that drops into
the place of release 1.0. Release 2.4, the one that this tree builds, is
the low-power build of release 2.3 with an LMS gain update that converges
at any seam phase. Releases 1.0 to 2.3 carry a gain update that converges
only while a seam's phase is within 90 degrees; they are built and handed
off at commit `164b13a`. Each release, with its figures and limits, is
described in `doc/releases.rst`.

![release 2.4, routed top](doc/figures/aligner-150-lp_routed.png)

## Targets and results of release 2.4

Every figure below is from the release run of release 2.4: a clean
checkout of `dd758fa`, `make -j 2 signoff SIGNOFF_FLAGS=--release`, whose
layouts equal those of the main checkout's runs on `e38e961`, recorded in
`runs/release-2.4.rst` (verdict lines in `runs/release/2.4/`), at the slow
corner with 5 % OCV unless stated. Power is at the typical corner on the
benches' workloads.

| target at 150 MHz | limit or goal | band-150-lp | aligner-150-lp | run |
|---|---|---|---|---|
| seams from the reset gain, 300 windows | within a few percent of 1 | | `seam_phase` 0.8, 0.7, 1.5 %; `seam_matched` 0.7, 2.2, 1.2 % (both fail on 2.3's RTL) | `tb/run.sh` |
| power | 13.2 mW and 82.0 mW | 13.17 mW (2.3: 12.92) | 79.25 mW (2.3: 78.19) | sign-off |
| clock | 6.667 ns | setup slack +0.504 ns | setup slack +0.461 ns | sign-off |
| hold, both modes, slow and fast | 0 ns | +0.125 ns | +0.120 ns | sign-off |
| ports, pins, pin order, outline | those of 2.3 | equal | equal | footprint comparison, sign-off (frozen) |
| flat timing on the kit's Liberty | 0 ns; the sizing aims at +0.1 ns of setup | | setup +0.206 ns, hold +0.058 ns | flat timing |
| served registers' slack, tenth percentile | 0.32 ns and 1.28 ns | 0.731 ns | 1.373 ns | `served-slack` |
| spare check, distance to a spare | 400 um and 650 um | 7 of 7, 373.1 um | 7 of 7, 588.7 um | spare check |
| top registers | 3.0 ns, skew 0.5 ns | | 2.431 ns, skew 0.353 ns | trunk report (22 of 22) |
| gate enables, SRAM hold | | | 676 of 676; 30 of 30 | project's checks |
| DRC, LVS, antenna | no violation | clean | clean | sign-off |
| mutants | 85 %, 70 % in control | 100 %, 85 % | 86.7 %, 85 % | sign-off |
| coverage | 90 % lines and branches | 100 %, 100 % | 99.0 %, 98.7 % | sign-off |

## Status

Release 2.4 is released at `dd758fa`: from its clean checkout, `make
signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS on `band-150-lp` and
`aligner-150-lp`, and every project check passed (footprints, reset, scan
shift, floorplan targets, spare check, partition equivalence, served slack,
gate tables, trunk report, gate enables, SRAM hold, flat timing).
`signoff/pending` is empty. `make handoff` wrote its 25 views, equal to the
manifest in `runs/release/2.4/MANIFEST`.

Closed are the specification and interface, the reference model, the RTL
of both levels with the mended LMS, the benches with the two seam cases
(`seam_phase`, `seam_matched`, which fail on the RTL of release 2.3),
constraints for both modes, both levels through routing and GDS, the
footprint comparison with release 2.3, the hand-off and the integration
notes (`doc/integration.rst`).

CI (`.ci/run`) passed in a clean clone of `dd758fa` with an empty HOME:
14 passed, 0 failed, in 61 minutes (beside the release run); later commits
touch records and documents only.

Releases 1.0 to 2.3 were signed off at `164b13a` and `aa1f783`
(`runs/release-2.3.rst`). Their sources are the tree's sources before the
change, with the patches in `eco/` and `eco/eco2/`; their configurations,
the ECO stages of 1.1 and 2.2 (`flow/eco/`) and the metal-only fix stage of
2.1 run at `164b13a` and are outside this tree's build and CI.

## Known limits

Each limit is given in full, with its record, in `doc/releases.rst`.

- Releases 1.0 to 2.3 diverge at a seam whose phase is beyond 90 degrees,
  which a converter pair or the reset's cycle parity can give; a chip on
  one of them must keep every seam within 90 degrees.
- The LMS adapts a band only while its lower edge, before its gain, is
  within about 18 dB of its neighbour's upper edge, and `SEAM_LOST` also
  sets while a gain passes through zero (`doc/design_review.rst`, M3 and
  M5).
- The threshold floor of 64 (review case M2) is reasoned and iterated; no
  bench run drives a seam of a few quiet samples.
- Control mutants survive within the bars in both levels. Why no output
  shows them is reasoned, not proved.
- The IR-drop figures assume ideal supplies, and the top's power counts
  each partition at its own bench's power, so both are estimates.
- Capture across the capture FIFOs is not one of the block's modes. Test
  generation must follow `doc/integration.rst`.
- The project's timing checks use the kit's cell Liberty (revision 0.1.4),
  which is slower than the platform's copy that the flow and sign-off use.
- Sign-off's DRC (version 1.6d) ran 862 of the kit's KLayout rules on both
  2.4 levels, the extra decks among them; density was not checked. Releases
  1.0 to 2.3 ran only the main rules.
- The metal-only ECO stage has not been carried to release 2.4's build.
- Placement and repair estimate wires with the platform's values; routed
  figures come from sign-off's extraction (`runs/flow-correlation.rst`).
- The top's clock balance reads offsets measured on a routed top of its own
  placement (`flow/aligner/balance_offsets_150_lp.txt`); any change ahead of
  the tree step needs `make aligner-balance-offsets` and a build from the
  tree stage again.
- Thin margins: the partition's power is 13.172 mW against 13.2 mW, and the
  flat check's fast-corner hold and the least SRAM input hold are +0.058 ns.

## Building and testing

The project needs the machine's EDA tools on the PATH: the sign-off command
`signoff`, the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, Yosys, Verilator and KLayout (with its Python
module), with the IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts in
`$FLOW_HOME`. Only `signoff`'s verdict SIGNOFF PASS counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs, on the low-power 150 MHz build, the design and sign-off bench
checks of both levels, every test of the project's own benches (the seam
cases `seam_phase` and `seam_matched` among them, about five minutes
each), the partition's flow through global placement with its equivalence
proof, the early constraint runs, the floorplan targets, the reset and scan
shift checks, the GDS merge check on a clean and two bad merges, the spare
check and the spare list on their good and bad cases, the footprint
comparison on its good and bad cases, the gate tables on their bad cases,
the power breakdown on its bad inputs, and coverage with mutants. It ends
with a line `N passed, N failed`.

| command | what it does |
|---|---|
| `make -j 2 signoff` | builds release 2.4 (`make GRADE=150 LP=1 ...`) on the footprints in `flow/footprint/`, signs off `band-150-lp` and `aligner-150-lp`, compares each routed level with its footprint and runs the project's checks on both levels |
| `make signoff SIGNOFF_FLAGS=--release` | the same under the release bars |
| `make GRADE=150 LP=1 aligner-balance-offsets` | writes the top clock balance's offsets from the routed top in `build/` into `flow/aligner/balance_offsets_150_lp.txt`, for the next build from the tree stage |
| `make handoff` | the integration views of release 2.4 in `build/handoff-2.4/`, with the spare lists and a manifest of checksums |
| `make handoff-compare` | compares the views that `make handoff` wrote with the manifest in `runs/release/2.4/` |
| `make release-excerpts RELEASE_RECORD_DIR=DIR` | copies the sign-off runs' verdict lines into a record folder |
| `TB_OUT=build/tb tb/run.sh [TEST ...]` | the top's own bench, every test or those named |

Every result goes to `build/`, which is never committed.

## Repository

| folder | contents |
|---|---|
| `doc/` | the specification (`specification.rst`), ports and registers (`interface.rst`), integration notes, the design review table, the releases (`releases.rst`) |
| `rtl/` | SystemVerilog of release 2.4 (`common/`, `band/`, `top/`) |
| `eco/` | the changes of releases 1.1 and 2.2 as patches of the sources of release 1.0, and the trial fix of release 2.1 (`eco/trial/`), kept as records; they apply at commit `164b13a` |
| `model/` | bit-exact reference model |
| `tb/` | testbenches of the top and the partition, reset bench, scan shift bench, and the activity harness of the power analysis (`tb/activity/`, which checks nothing) |
| `flow/` | constraints by level and mode (the grade's end in `_150`), layout scripts of each level, the grade's configurations (`config_150.mk`, `config_150_spare.mk`, `config_150_lp.mk`, layered in that order) and build rules (`flow/grade.mk`), the footprints of the released levels (`flow/footprint/`), the ECO stages of releases 1.1, 2.1 and 2.2 (`flow/eco/`, run at `164b13a`; the build takes only the slack script from it), the spare plans and stage (`flow/spare/`), the power breakdown (`flow/power/`), the hand-off and the project's checks (`flow/checks/`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/`, `designs/` | sign-off configurations of release 2.4, the locked limits of every release, open items, design descriptions |
| `runs/` | the table of runs, a record of each run that decided something, and crops of layouts (`runs/figures/`) |
| `tests/cases/` | bad inputs that the checks are seen to fail on |
