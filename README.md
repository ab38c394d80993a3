# vpc_slice

`vpc_slice` is one slice of a G.fast vectoring engine: it applies y = x + Cx
to 96 tones of an eight-line vectoring group, as a precoder downstream and a
crosstalk canceller upstream. Samples and in-band control arrive on a
128-bit valid/ready stream on a 100 MHz link clock, the arithmetic runs on an
82.5 MHz core clock, and results leave on a second stream. The block is one
flat level on sky130hd with nine SRAM macros (one 512x32 corner-turn buffer
and eight 256x32 coefficient banks), about 26,000 synthesized cells.

![layout](doc/layout.png)

The routed base revision of release 1.0 (commit 95a0931), drawn as cell
density: the corner-turn SRAM on the west side, the eight coefficient banks
in four lane columns along the north and south edges, and the logic between
them.

## Release 1.0

Release 1.0 is commit 95a0931. One `make signoff` on a clean checkout of it,
with an empty build folder, built both revisions to GDS with their hand-off
views and gave `SIGNOFF PASS vpc_slice: 30 passed` and `SIGNOFF PASS
vpc_slice_eco: 31 passed`, with the project's own checks passing, in 93
minutes (`runs/release-1.0.rst`). The release notes for integration are in
`doc/release.rst`. Later commits change documents only.

## Targets and results

Figures are from that run's sign-off of the base revision, at ss_100C_1v60
for setup and ff_n40C_1v95 for hold, with extracted parasitics and 5% OCV,
unless the row says otherwise. The ECO revision's figures agree within the
last digit given except where the row says so.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 82.5 MHz (12.121 ns), 3% setup uncertainty | setup slack +1.235 ns, hold slack +0.059 ns (worst of both clocks and both modes), both revisions | sign-off slack |
| link clock | 100 MHz (10.0 ns), asynchronous | met, crossings bounded to 10 ns | sign-off slack, crossings |
| port budgets | ingress 4.0 ns, egress 4.5 ns, strobe 5.5 ns | met from the mean clock arrival; port skew 0.162 ns | sign-off sdc, clocks |
| modes | functional, scan shift at 20 MHz | both timed at three corners | sign-off slack |
| scan and clock gating | full scan, gating throughout | 8,814 scan flops in 16 chains; 93 clock gates | `make scan-sim`, synthesis |
| floorplan | about 2:1 at 45%, die at most 5,260,000 um2 | 3,209.4 x 1,604.8 um core (2.000), 44.6%; die 5,253,430 um2 | sign-off placement and goals, `make measure` |
| pins | ingress west, egress east, rest south | as specified | `make fpcheck`, `make measure` |
| layers | signals met1 to met4, grid met4 and met5 | as specified | sign-off routing, `make fpcheck` |
| static IR drop | 3% per rail | 0.40% (7.1 mV), fed at both ends of the met5 straps | sign-off ir (estimate: typical SRAM model) |
| latency | at most 80 core cycles | 53 (uncontended), 69 with the group's beats back to back | bench |
| throughput | one group every 56 core cycles | 56 | bench workload |
| cycle-exact model | the model gives every issue, drop and egress write cycle | equal in every core cycle of all 12 runs, both revisions | `make cycle-check` |
| size | about 35,000 cells planned | 25,810 synthesized, 34,590 placed (ECO 34,644) | sign-off size, placement |
| power | (budget for IR: 4 mW a bank, 6 mW the corner turn) | 99.0 mW at the workload (ECO 99.1 mW), 68.0 mW in the SRAMs | sign-off power (estimate) |
| DRC and LVS | clean | no DRC marker; LVS clean, SRAMs as the kit's black boxes; density not checked | sign-off drc, lvs |
| ECO | functional change by script on the routed base | 119 cells added, 65 swept, 0 moved; equivalent to the patched RTL (924 of 924 points) | sign-off frozen, `make eco-equivalence` |

## Status

The RTL is frozen at commit 8dcc713. Since then only its assertions changed
(commit 5995c9b, which leaves the synthesized netlist identical).

Closed:

- Both revisions sign off from a clean checkout, and the layout rebuilds
  byte for byte (`runs/release-1.0.rst`). Each revision's hand-off views
  (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by mode) build
  by `make handoff` and `make eco-handoff`.
- The reference model is cycle-exact in the core domain: `make
  cycle-check` compares every issue decision, drop and egress write with
  the slice in all twelve bench runs of both revisions. Sign-off's bench
  stays at the ports, as its rules require, so the comparison runs with a
  probe bound in from `tb/cycle_probe.sv`.
- The testbench's twelve runs pass in sign-off at both revisions; 28 of 30
  mutants over all modules and 20 of 20 in control logic are caught by the
  sign-off bench; lines are 100% and branches 99.6% covered.
- Assertions start after the first reset, and the four-state check passes
  from both starts, resets asserted at time 0 and reset pins high at time 0.
- The equivalence proofs of the placed base and of the ECO's final netlist
  prove every compare point (924 of 924).
- The ECO's frozen except list is generated, and `make eco` fails when the
  configuration differs from it.
- The project's own checks pass, and each was seen to fail on a bad input
  (`runs/own-checks.rst`).
- The design review findings are rows R1 to R23 of `doc/design_review.rst`.
- CI (`make ci`) passes on a clean checkout with an empty HOME in about
  seven minutes.

Open:

- Mutant 6 of sign-off's draw (the write-pointer synchronizer's second
  stage without reset) survives. It differs from the RTL only after a core
  reset shorter than one core cycle, which the interface excludes, so no
  legal test kills it (`runs/mutants.rst`). Mutant 1 survives sign-off's
  port-level bench and is killed by `make cycle-check`; its equivalence
  run was undecided.
- SRAM timing and power rest on the macros' typical model with a 10%
  derate, so those figures and the Liberty views' SRAM arcs are estimates.
- The clock tree meets its 0.15 ns skew bound on placement estimates but
  reads 0.292 ns on extracted wires, between gated branches in the middle
  band; no routed trial lowered it (`doc/spec.rst`, Clocks). Every timing
  check passes with it.
- Sign-off's DRC does not check density.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (`spec.rst`), the interface (`interface.rst`), the design review (`design_review.rst`) and the integration notes |
| `rtl/` | SystemVerilog, one module per file; the top is `vpc_slice.sv` |
| `model/` | the reference model and the core domain's cycle model, used by the testbench |
| `tb/` | the self-checking top-level testbench, and the probe that the cycle check binds into it |
| `tests/` | benches of the project's own checks (scan shift, four-state reset check) and the surviving mutants as patches |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own mode |
| `flow/` | one layout script per stage and the settings by stage |
| `scripts/` | the floorplan and scan check, the scan chain tracer, the measurement of targets that sign-off does not judge |
| `eco/` | the functional ECO: the RTL patch and its scripts |
| `signoff/` | the sign-off configuration and the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The machine's `signoff` command is the project's sign-off and is required,
with the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, Yosys, Verilator and KLayout, and the sky130A
kit in `$PDK_ROOT`. The test command, which CI runs, is

    make ci

It runs sign-off's function checks (lock, design, bench, mutants,
coverage), the cycle check of both revisions, the flow through
detailed placement, the equivalence proof of the placed netlist against the
RTL, the floorplan and scan check and sign-off's early run on the placed
design. Other targets: `make route` and `make final` (layout to GDS),
`make handoff` and `make eco-handoff` (views for chip integration), `make scan-sim`, `make xcheck`
`make measure`, `make issue-loop` and `make cycle-check` (the project's own checks), `make mutant-equivalence` (the surviving mutants against the RTL), `make mutant-cycle-check MUTANT=tests/mutants/NAME.patch` (the cycle check on one mutant, failing when no run catches it), and `make eco` and `make eco-equivalence` (the ECO revision), and
`make signoff` (both revisions from a clean checkout to GDS, each with a
whole sign-off run and the project's own checks).

`build/` holds every output; it may be a link to a cache folder.
