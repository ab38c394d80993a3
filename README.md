# vpc_slice

`vpc_slice` is one slice of a G.fast vectoring engine: it applies y = x + Cx
to 96 tones of an eight-line vectoring group, as a precoder downstream and a
crosstalk canceller upstream. Samples and in-band control arrive on a
128-bit valid/ready stream on a 100 MHz link clock, the arithmetic runs on an
82.5 MHz core clock (100 MHz in the second speed grade), and results leave on a second stream. The block is one
flat level on sky130hd with nine SRAM macros (one 512x32 corner-turn buffer
and eight 256x32 coefficient banks), about 26,000 synthesized cells.

![layout](doc/layout.png)

The routed base revision of release 1.2 at 82.5 MHz with release 1.1's
pins (final DEF f46ff078, built alike from commits 95da621 and e7ca364), drawn as cell density: the corner-turn SRAM
on the west side, the eight coefficient banks in four lane columns along
the north and south edges, and the logic between them.

## Release 1.2

Release 1.2 lowers the power of both grades with the same function cycle
for cycle and the same outline, pins, macro places and power grid
(`doc/spec.rst`, Power; `runs/power-recovery.rst`). Each SRAM port's clock
is gated to the cycle of an access and the cycle after it, registers that
hold their value on most cycles move behind clock gates, and the clock tree
is built with larger leaf clusters and a looser skew bound, which takes
the padding off the free part of the tree. The RTL is proved equal to
release 1.1's with the two SRAM wrappers as black boxes (`make
release-equivalence`).

Release 1.2 is closed at commit e7ca364: one `make signoff THREADS=8` on a
fresh clone with an empty build folder gave SIGNOFF PASS at all four
revisions (both grades, base and ECO) with every own check passing, in 127
minutes (`runs/release-1.2.rst`). Its layouts keep release 1.1's 304 pins
(`make pin-release`). An earlier clean run, of commit 6aa271c, passed too
but had moved 265 pins; commit 95da621 restored them and commit b000b74
corrected the ECO's placement of its new flops.

Release 1.1 (commit b393c98, `runs/release-1.1.rst`) added the 100 MHz
grade; release 1.0 is commit 95a0931 (`runs/release-1.0.rst`). Both stay
buildable at their commits. Release notes for integration are in
`doc/release.rst`.

## Targets and results

Figures are from sign-off of the base revision of each grade (ECO where
marked) in the release run of commit e7ca364, at ss_100C_1v60 for setup
and ff_n40C_1v95 for hold, with extracted parasitics and 5% OCV
(`runs/release-1.2.rst`).

| target | specification | 82.5 MHz grade | 100 MHz grade | source |
|---|---|---|---|---|
| core clock | 82.5 MHz (12.121 ns) or 100 MHz (10.0 ns), 3% setup uncertainty | setup +1.279 ns, hold +0.082 ns | setup +0.993 ns, hold +0.060 ns (ECO +0.064) | sign-off slack |
| link clock | 100 MHz (10.0 ns), asynchronous | met, crossings bounded to 10 ns | met, crossings bounded to 10 ns | sign-off slack, crossings |
| port budgets | ingress 4.0 ns, egress 4.5 ns, strobe 5.5 ns | met; port skew 0.335 ns | met; port skew 0.272 ns | sign-off clocks, sdc |
| modes | functional, scan shift at 20 MHz | both timed at three corners | both timed at three corners | sign-off slack |
| scan and clock gating | full scan, gating throughout | 8,823 scan flops in 16 chains; 119 clock gates, 18 of them on SRAM ports | the same | `make scan-sim`, synthesis |
| floorplan | about 2:1 at 45%, die at most 5,260,000 um2 | 3,209.4 x 1,604.8 um core; die 5,253,236 um2; utilization 44.5%, 35,127 placed cells | the same outline; 44.6%, 36,815 placed cells | sign-off placement and goals |
| pins | ingress west, egress east, rest south; as in release 1.1 | 304 pins equal to release 1.1's | the same | `make pin-release` |
| layers | signals met1 to met4, grid met4 and met5 | as specified | as specified | sign-off routing, `make fpcheck` |
| static IR drop | 3% per rail | 0.27% (4.8 mV) | 0.30% (5.4 mV) | sign-off ir (estimate: typical SRAM model) |
| latency | at most 80 core cycles | 53, 69 with the group's beats back to back | 54 with the link drifting, 68 back to back | bench |
| throughput | one group every 56 core cycles | 56 | 56 | bench workload |
| cycle-exact model | every issue, drop and egress write on the model's cycle | equal in all 12 runs, both revisions | equal in all 12 runs, both revisions | `make cycle-check` |
| function against release 1.1 | the same, cycle for cycle | 868 of 868 points proved, SRAM wrappers as black boxes | the same RTL | `make release-equivalence` |
| size | about 35,000 cells planned | 26,019 synthesized | 26,832 synthesized | sign-off size |
| power, release 1.2 goals | at most 74.0 mW, logic at most 30.0 mW (82.5 MHz); 83.0 and 37.5 mW (100 MHz) | 71.9 mW, logic 29.1 mW (ECO 71.9 / 29.1) | 79.0 mW, logic 35.2 mW (ECO 79.0 / 35.3) | sign-off power and goals (estimate) |
| DRC and LVS | clean | no marker, LVS clean, density deck passes, at both revisions | the same | sign-off drc, lvs, `make density` |
| ECO | functional change by script on the routed base, at most 300 cells | 133 changed (sign-off), 0 moved; 1,002 of 1,002 points proved | 143 changed, 0 moved; 1,002 of 1,002 points proved | sign-off frozen and goals, `make eco-equivalence` |

The power figures hold 38.0 mW of SRAM access budget (4 mW a bank, 6 mW the
corner turn), which sign-off's configuration adds to the macros for the IR
analysis; the macros' own Liberty power is their clock power, about 4.8 mW
at 82.5 MHz once gated. `logic_power_mw` is everything but the macros.

## Status

The RTL of release 1.1 was frozen at commit 8dcc713 (assertions changed in
5995c9b). Release 1.2 changes it in commit aeb8537: clock gates and their
enables only, so every register keeps its released value on every cycle
(`make release-equivalence`).

Closed:

- Release 1.2: SIGNOFF PASS at all four revisions in one clean `make
  signoff` of commit e7ca364, with DRC, LVS, IR and every own check
  (`runs/release-1.2.rst`).
- Power: 71.9 mW at 82.5 MHz (logic 29.1 mW, goal 74.0 / 30.0 mW) and
  79.0 mW at 100 MHz (logic 35.2 mW, goal 83.0 / 37.5 mW) in the release
  run of commit e7ca364, against 99.0 and 113.5 mW in release 1.1; each ECO adds at most
  0.015 mW (`runs/power-recovery.rst`, design review P1 to P3).
- The RTL of release 1.2 is proved equal to release 1.1's with the SRAM
  wrappers as black boxes (`make release-equivalence`, 868 of 868 points),
  and the wrappers' gates by the bench, the cycle check and two written
  mutants, each seen to fail (`make power-mutants`).
- Pins, outline and macro places equal release 1.1's (`make pin-release`,
  design review P9).
- The ECO script gives distant new loads of a base driver their own
  buffer, places new flops among their clock net's sinks, and stops on any
  limit violation at the pins that it made or rewired (P8, P10); both ECOs
  prove equal to the patched RTL (1,002 of 1,002 points), and the issue
  loop closes in one cycle at both grades (`doc/issue_loop.rst`).
- Sign-off's DRC leaves out density. The kit's density deck passes on every
  revision's GDS of commit e7ca364 (`make density`); minimum density is left to the chip's
  fill, since the block holds no fill.
- The reference model is cycle-exact in the core domain: `make
  cycle-check` compares every issue decision, drop and egress write with
  the slice in all twelve bench runs of both revisions of each grade.
- Sign-off's bench catches 27 of 30 mutants of the release 1.2 RTL and 20
  of 20 in control logic. The three survivors are killed by the project's
  own checks (`runs/mutants.rst`): a result register clocked without its
  done flag by `make cycle-check`, and the write-pointer synchronizer's
  second stage and a lane's accumulate flag, each without its reset, by
  `make mutant-scan-sim`.
- Assertions start after the first reset, and the four-state check passes
  from both starts.
- The project's own checks pass, and each was seen to fail on a bad input
  (`runs/own-checks.rst`).
- The design review findings are rows R1 to R23, S1 to S3, C1 to C6 and P1
  to P10 of `doc/design_review.rst`.
- CI (`make ci`) passes on a clean checkout of commit afe1510 with an
  empty HOME in 9.4 minutes (13 passed, 0 failed).

Open:

- Clock skew. The release 1.2 trees trade skew for power: `core_clk`
  register skew reads 0.512 ns at 82.5 MHz and 0.445 ns at 100 MHz on the
  router's extraction (`make measure` in the release run of commit e7ca364), against
  0.300 and 0.317 ns in
  release 1.1 and over the tree builder's bound of 0.4 ns on its own
  estimate. Every timing check of sign-off passes with it
  (`runs/power-recovery.rst`, design review P6).
- SRAM timing and power rest on the macros' typical model with a 10%
  derate, so those figures and the Liberty views' SRAM arcs are estimates.
  The macros' word-line rule that the port gates keep (design review P1)
  is in no simulation model; an assertion in each wrapper checks it on the
  RTL only.
- Two power savings were tried and left out: the corner turn's window head
  behind a gate fails sign-off's Verilator bench though the simulator's
  cycle check passes it (P4), and the lanes' sample copies behind a gate
  left the proof against release 1.1 undecided after 34 minutes (about 0.9
  mW at 82.5 MHz).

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
coverage), the cycle check of both revisions, the proof of the RTL against
release 1.1's RTL, the two mutants of the SRAM port gates, the flow through detailed
placement, the equivalence proof of the placed netlist against the RTL, the
floorplan and scan check and sign-off's early run on the placed design; and,
for the 100 MHz grade, sign-off's lock, design and bench checks and the same
flow, proof, floorplan check and early run. Every target takes
`GRADE=100mhz` for the 100 MHz grade. Other targets: `make route` and
`make final` (layout to GDS), `make handoff` and `make eco-handoff` (views
for chip integration), `make scan-sim`, `make xcheck`, `make measure`,
`make density`, `make issue-loop`, `make cycle-check`, `make
release-equivalence` and `make power-mutants` (the project's own checks),
`make
GRADE=100mhz pin-compare` (the grade's outline and pins against the 82.5
MHz grade's), `make pin-release` (each routed layout's pins against
release 1.1's, from `flow/vpc_slice_pins.def`), `make mutant-equivalence` (the surviving mutants against the
RTL), `make mutant-cycle-check MUTANT=tests/mutants/NAME.patch` (the cycle
check on one mutant, failing when no run catches it), `make
mutant-scan-sim MUTANT=tests/mutants/NAME.patch` (scan shift and the
test-mode reset on one mutant laid out through placement), `make eco` and `make
eco-equivalence` (the ECO revision), and `make signoff` (every revision of
both grades from a clean checkout to GDS, each with a whole sign-off run and
the project's own checks).

`build/` holds every output; it may be a link to a cache folder.
