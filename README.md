# vpc_slice

`vpc_slice` is one slice of a G.fast vectoring engine: it applies y = x + Cx
to 96 tones of an eight-line vectoring group, as a precoder downstream and a
crosstalk canceller upstream. Samples and in-band control arrive on a
128-bit valid/ready stream on a 100 MHz link clock, the arithmetic runs on an
82.5 MHz core clock (100 MHz in the second speed grade), and results leave on a second stream. The block is one
flat level on sky130hd with nine SRAM macros (one 512x32 corner-turn buffer
and eight 256x32 coefficient banks), about 26,000 synthesized cells.

![layout](doc/layout.png)

The routed base revision of release 1.0 (commit 95a0931), drawn as cell
density: the corner-turn SRAM on the west side, the eight coefficient banks
in four lane columns along the north and south edges, and the logic between
them.

## Release 1.1

Release 1.1 adds a 100 MHz speed grade, `vpc_slice_100mhz`, with its ECO
revision, to the two 82.5 MHz revisions of release 1.0. It is the same RTL,
cycle for cycle, on the same outline, pins, macro places and power grid,
laid out for a 10.0 ns core clock (`doc/spec.rst`, Speed grades). One
`make signoff` on a clean checkout builds all four revisions to GDS with
their hand-off views, runs each one's whole sign-off and the project's own
checks, and is recorded in `runs/release-1.1.rst`. Release notes for
integration are in `doc/release.rst`. Release 1.0 is commit 95a0931
(`runs/release-1.0.rst`).

The release run of commit b393c98 (`runs/release-1.1.rst`), `make signoff`
on a fresh clone with an empty build folder, ended with exit 0 after 116
minutes:

    SIGNOFF PASS vpc_slice_100mhz: 30 passed
    SIGNOFF PASS vpc_slice_100mhz_eco: 31 passed
    SIGNOFF PASS vpc_slice: 30 passed
    SIGNOFF PASS vpc_slice_eco: 31 passed

Every own check passed in the same run, and the 82.5 MHz layouts are byte
for byte those of release 1.0. Release 1.1 is signed off. Two own checks
added since (the test-mode reset in `make scan-sim`, and `make density`)
pass on that build's four revisions, and a second clean `make signoff` of
commit 9d3e84f, which runs them, gave the same four verdicts and layouts
with every own check passing.

## Targets and results

Figures are from sign-off of the base revision of each grade, at
ss_100C_1v60 for setup and ff_n40C_1v95 for hold, with extracted parasitics
and 5% OCV, unless the row says otherwise; the ECO revisions agree within
the last digit given except where the row says so. The 82.5 MHz column is
the release 1.0 run of commit 95a0931, whose layout the release 1.1 run
rebuilds byte for byte. The 100 MHz column is the release 1.1 run of commit b393c98.

| target | specification | 82.5 MHz grade | 100 MHz grade | source |
|---|---|---|---|---|
| core clock | 82.5 MHz (12.121 ns) or 100 MHz (10.0 ns), 3% setup uncertainty | setup +1.235 ns, hold +0.059 ns | setup +1.121 ns (ECO +1.118), hold +0.091 ns | sign-off slack |
| link clock | 100 MHz (10.0 ns), asynchronous | met, crossings bounded to 10 ns | met, crossings bounded to 10 ns | sign-off slack, crossings |
| port budgets | ingress 4.0 ns, egress 4.5 ns, strobe 5.5 ns | met; port skew 0.162 ns | met; port skew 0.189 ns (ECO 0.174) | sign-off sdc, clocks |
| modes | functional, scan shift at 20 MHz | both timed at three corners | both timed at three corners | sign-off slack |
| scan and clock gating | full scan, gating throughout | 8,814 scan flops in 16 chains; 93 clock gates | the same | `make scan-sim`, synthesis |
| floorplan | about 2:1 at 45%, die at most 5,260,000 um2 | 3,209.4 x 1,604.8 um core, 44.6%; die 5,253,430 um2 | the same outline, 44.8% | sign-off placement and goals, `make measure` |
| pins | ingress west, egress east, rest south | as specified | equal to the 82.5 MHz grade's, 304 pins | `make fpcheck`, `make GRADE=100mhz pin-compare` |
| layers | signals met1 to met4, grid met4 and met5 | as specified | as specified | sign-off routing, `make fpcheck` |
| static IR drop | 3% per rail | 0.40% (7.1 mV) | 0.44% (8.0 mV) | sign-off ir (estimate: typical SRAM model) |
| latency | at most 80 core cycles | 53, 69 with the group's beats back to back | 54 with the link drifting (52 to 55 by phase), 68 back to back | bench |
| throughput | one group every 56 core cycles | 56 | 56 | bench workload |
| cycle-exact model | every issue, drop and egress write on the model's cycle | equal in all 12 runs, both revisions | equal in all 12 runs, both revisions | `make cycle-check` |
| size | about 35,000 cells planned | 25,810 synthesized, 34,590 placed (ECO 34,644) | 26,718 synthesized, 35,875 placed (ECO 35,929) | sign-off size, placement |
| power | (budget for IR: 4 mW a bank, 6 mW the corner turn) | 99.0 mW at the workload | 113.5 mW at the workload | sign-off power (estimate) |
| DRC and LVS | clean | no marker; LVS clean; kit density deck passes, li1 43.5% clear (at least 40%) | no marker; LVS clean; kit density deck passes, li1 43.6% clear | sign-off drc, lvs, `make density` |
| ECO | functional change by script on the routed base, at most 300 cells | 119 added, 65 swept, 0 moved; 924 of 924 points proved | 115 added, 61 swept, 0 moved; 924 of 924 points proved | sign-off frozen, `make eco-equivalence` |

## Status

The RTL is frozen at commit 8dcc713. Since then only its assertions changed
(commit 5995c9b, which leaves the synthesized netlist identical). Release
1.1 did not change it.

Closed:

- All four revisions of release 1.1 sign off in one `make signoff` from a
  clean checkout of commit b393c98 (`runs/release-1.1.rst`).
- Sign-off's DRC leaves out density. The kit's density deck, which limits
  how much of the die each layer covers, passes on every revision's GDS
  (`make density`); minimum density is left to the chip's fill, since the
  block holds no fill.
- The 82.5 MHz revisions sign off from a clean checkout and their layout
  rebuilds byte for byte (`runs/release-1.0.rst`). Each revision's
  hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by
  mode) build by `make handoff` and `make eco-handoff`, with `GRADE=100mhz`
  for the 100 MHz grade.
- The 100 MHz grade closes at 10 ns without an RTL change: its synthesis
  keeps room for the clock tree, and its global route has smaller reserves
  (`runs/closure-100mhz.rst`). Its pins and outline equal the 82.5 MHz
  grade's (`make GRADE=100mhz pin-compare`).
- The reference model is cycle-exact in the core domain: `make
  cycle-check` compares every issue decision, drop and egress write with
  the slice in all twelve bench runs of both revisions of each grade. The
  100 MHz grade's runs drift the link clock against the core clock, and the
  cycle check catches a hold one cycle too long that the port-level bench
  passes (`runs/bench-100mhz.rst`).
- The testbench's twelve runs pass in sign-off at every revision; 28 of 30
  mutants over all modules and 20 of 20 in control logic are caught by the
  sign-off bench at 82.5 MHz; lines are 100% and branches 99.6% covered.
- The two mutants that survive sign-off's bench are killed by the
  project's own checks (`runs/mutants.rst`): mutant 1 (a result register
  clocked without its done flag) by `make cycle-check`, and mutant 6 (the
  write-pointer synchronizer's second stage without reset) by the test-mode
  reset phase of `make scan-sim`, run on the mutant by `make
  mutant-scan-sim`.
- Assertions start after the first reset, and the four-state check passes
  from both starts.
- The equivalence proofs of the placed designs and of the ECOs' final
  netlists prove every compare point (924 of 924).
- The ECOs' frozen except lists are generated, and `make eco` fails when a
  configuration differs from its list.
- The project's own checks pass, and each was seen to fail on a bad input
  (`runs/own-checks.rst`).
- The design review findings are rows R1 to R23, S1 to S3 and C1 to C6 of
  `doc/design_review.rst`.
- CI (`make ci`) passes on a clean checkout of commit d34dff4 with an
  empty HOME in 6.3 minutes (11 passed, 0 failed).

Open:

- SRAM timing and power rest on the macros' typical model with a 10%
  derate, so those figures and the Liberty views' SRAM arcs are estimates.
- The clock trees are the builder's own. Core skew reads 0.292 ns at 82.5
  MHz and 0.315 ns at 100 MHz on extracted wires, against the flow's 0.15
  ns bound. The builder balances every branch to the deep gated ones, and
  none of the sink clusters, buffer distances, wide trunk wires or gate
  copies tried at 100 MHz lowered skew without losing setup slack
  (`runs/clock-tree-100mhz.rst`). Every timing check passes with it.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (`spec.rst`), the interface (`interface.rst`), the design review (`design_review.rst`) and the integration notes |
| `rtl/` | SystemVerilog, one module per file; the top is `vpc_slice.sv` |
| `model/` | the reference model and the core domain's cycle model, used by the testbench |
| `tb/` | the self-checking top-level testbench, and the probe that the cycle check binds into it |
| `tests/` | benches of the project's own checks (scan shift, four-state reset check) and the surviving mutants as patches |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own mode, for each grade, with each grade's core clock in one file |
| `flow/` | one layout script per stage, the settings by stage, and the 100 MHz grade's own settings |
| `scripts/` | the floorplan and scan check, the scan chain tracer, the measurement of targets that sign-off does not judge |
| `eco/` | the functional ECO: the RTL patch and its scripts |
| `signoff/` | the sign-off configuration of each revision and grade, and the locked limits |
| `designs/` | the design files of the ECO revision and of the 100 MHz grade (`design.json` is the 82.5 MHz base) |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The machine's `signoff` command is the project's sign-off and is required,
with the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, Yosys, Verilator and KLayout, and the sky130A
kit in `$PDK_ROOT`. The test command, which CI runs, is

    make ci

It runs sign-off's function checks (lock, design, bench, mutants,
coverage), the cycle check of both revisions, the flow through detailed
placement, the equivalence proof of the placed netlist against the RTL, the
floorplan and scan check and sign-off's early run on the placed design; and,
for the 100 MHz grade, sign-off's lock, design and bench checks and the same
flow, proof, floorplan check and early run. Every target takes
`GRADE=100mhz` for the 100 MHz grade. Other targets: `make route` and
`make final` (layout to GDS), `make handoff` and `make eco-handoff` (views
for chip integration), `make scan-sim`, `make xcheck`, `make measure`,
`make density`, `make issue-loop` and `make cycle-check` (the project's
own checks), `make
GRADE=100mhz pin-compare` (the grade's outline and pins against the 82.5
MHz grade's), `make mutant-equivalence` (the surviving mutants against the
RTL), `make mutant-cycle-check MUTANT=tests/mutants/NAME.patch` (the cycle
check on one mutant, failing when no run catches it), `make
mutant-scan-sim MUTANT=tests/mutants/NAME.patch` (scan shift and the
test-mode reset on one mutant laid out through placement), `make eco` and `make
eco-equivalence` (the ECO revision), and `make signoff` (every revision of
both grades from a clean checkout to GDS, each with a whole sign-off run and
the project's own checks).

`build/` holds every output; it may be a link to a cache folder.
