# vpc_slice

`vpc_slice` is one slice of a G.fast vectoring engine: it applies y = x + Cx
to 96 tones of an eight-line vectoring group, as a precoder downstream and a
crosstalk canceller upstream. Samples and in-band control arrive on a
128-bit valid/ready stream on a 100 MHz link clock, the arithmetic runs on an
82.5 MHz core clock, and results leave on a second stream. The block is one
flat level on sky130hd with nine SRAM macros (one 512x32 corner-turn buffer
and eight 256x32 coefficient banks), about 26,000 synthesized cells.

![layout](doc/layout.png)

The routed base revision (commit 5c82b9d), drawn as cell density: the
corner-turn SRAM on the west side, the eight coefficient banks in four lane
columns along the north and south edges, and the logic between them.

## Targets and results

Figures are from the whole sign-off run of commit 5c82b9d (`signoff run
signoff/vpc_slice.toml`), at ss_100C_1v60 for setup and ff_n40C_1v95 for
hold, with extracted parasitics and 5% OCV, unless the row says otherwise.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 82.5 MHz (12.121 ns), 3% setup uncertainty | setup slack +1.235 ns, hold slack +0.059 ns (worst of both clocks and both modes) | sign-off slack |
| link clock | 100 MHz (10.0 ns), asynchronous | met, crossings bounded to 10 ns | sign-off slack, crossings |
| port budgets | ingress 4.0 ns, egress 4.5 ns, strobe 5.5 ns | met from the mean clock arrival; port skew 0.162 ns | sign-off sdc, clocks |
| modes | functional, scan shift at 20 MHz | both timed at three corners | sign-off slack |
| scan and clock gating | full scan, gating throughout | 8,814 scan flops in 16 chains; 93 clock gates | `make scan-sim`, synthesis |
| floorplan | about 2:1 at 45% | 3,209.4 x 1,604.8 um core (2.000), 44.6% | sign-off placement, `make measure` |
| pins | ingress west, egress east, rest south | as specified | `make fpcheck`, `make measure` |
| layers | signals met1 to met4, grid met4 and met5 | as specified | sign-off routing, `make fpcheck` |
| static IR drop | 3% per rail | 0.40% (7.1 mV), fed at both ends of the met5 straps | sign-off ir (estimate: typical SRAM model) |
| latency | at most 80 core cycles | 53 (uncontended), 69 with the group's beats back to back | bench |
| throughput | one group every 56 core cycles | 56 | bench workload |
| size | about 35,000 cells planned | 25,810 synthesized, 34,590 placed | sign-off size, placement |
| power | (budget for IR: 4 mW a bank, 6 mW the corner turn) | 99.0 mW at the workload, 68.0 mW in the SRAMs | sign-off power (estimate) |
| DRC and LVS | clean | no DRC marker; LVS clean, SRAMs as the kit's black boxes | sign-off drc, lvs |


## Status

The RTL is frozen at commit 8dcc713: it has not changed since, and later
changes need a reason from a report, a review or a failing test.

Closed:

- The base revision signs off: the whole run of `signoff run signoff/vpc_slice.toml` on
  the build of commit 5c82b9d gave `SIGNOFF PASS vpc_slice: 29 passed` (the
  report lines are in `runs/signoff-base.rst`). The commits after it add
  one bench case, documents and the ECO, and leave the RTL, constraints and
  layout scripts of the base as they were.
- The testbench's twelve runs pass on the RTL and on both netlists from
  random and all-ones starts; 28 of 30 mutants over all modules and 20 of
  20 in control logic are caught, and the two left change nothing at the
  ports; lines are 100% and branches 99.6% covered (the one branch left is
  the reset bypass of test mode, which the scan simulation exercises).
- The ECO revision signs off: `signoff run signoff/vpc_slice_eco.toml` on
  the ECO build of commit 6a92df1 gave `SIGNOFF PASS vpc_slice_eco: 30
  passed`, with the frozen check against the base's layout and 119 cells
  added, none moved (`runs/eco.rst`).
- The project's own checks pass: scan shift through all 16 chains, the
  four-state reset check, the floorplan and scan check and the measurement
  of the targets that sign-off does not judge. Each was seen to fail on a
  bad input (`runs/own-checks.rst`).
- CI (`make ci`) passes on a clean checkout with an empty HOME in about eight
  minutes.

Open:

- The reference model reproduces results, drops and the issue order
  exactly, but not the issue cycle: the testbench checks the spacing of
  groups at the ports, within one link period, rather than comparing
  decisions cycle by cycle.
- Several RTL assertions read registers before the first reset has acted,
  so a four-state run with the reset pins high at time 0 reports them; the
  testbench holds both resets from time 0.
- SRAM timing and power rest on the macros' typical model with a 10%
  derate, so those figures and the Liberty views' SRAM arcs are estimates.
- The placer clusters the register file, staging and lanes in the middle
  band instead of spreading them as the plan drew them; timing and routing
  close this way.


## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (`spec.rst`), the interface (`interface.rst`), the design review (`design_review.rst`) and the integration notes |
| `rtl/` | SystemVerilog, one module per file; the top is `vpc_slice.sv` |
| `model/` | the reference model used by the testbench |
| `tb/` | the self-checking top-level testbench |
| `tests/` | benches of the project's own checks (scan shift, four-state reset check) |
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
coverage), the flow through
detailed placement, the equivalence proof of the placed netlist against the
RTL, the floorplan and scan check and sign-off's early run on the placed
design. Other targets: `make route` and `make final` (layout to GDS),
`make handoff` (views for chip integration), `make scan-sim`, `make xcheck`
and `make measure` (the project's own checks), and `make eco` and `make eco-equivalence` (the ECO revision), and
`make signoff` (both revisions from a clean checkout to GDS, each with a
whole sign-off run and the project's own checks).

`build/` holds every output; it may be a link to a cache folder.
