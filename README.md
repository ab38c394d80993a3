# vpc_slice

`vpc_slice` is one slice of a G.fast vectoring engine: it applies y = x + Cx
to 96 tones of an eight-line vectoring group, as a precoder downstream and a
crosstalk canceller upstream. Samples and in-band control arrive on a
128-bit valid/ready stream on a 100 MHz link clock, the arithmetic runs on an
82.5 MHz core clock (100 MHz in the second speed grade), and results leave on a second stream. The block is one
flat level on sky130hd with nine SRAM macros (one 512x32 corner-turn buffer
and eight 256x32 coefficient banks), about 26,000 synthesized cells.

![layout](doc/layout.png)

The routed base revision of release 1.3 at 82.5 MHz with release 1.1's
pins (final DEF 9d4a8641), drawn as cell density: the corner-turn SRAM
on the west side, the eight coefficient banks in four lane columns along
the north and south edges, and the logic between them.

## Release 1.3

Release 1.3 puts spare cells into both grades' base layouts and makes one
late functional change, F1, in metal alone on each grade's routed base
(`doc/spec.rst`, Metal revision and Floorplan, Spare modules;
`runs/metal-eco.rst`). The spares are there so that a fix that arrives
after the base masks are made can be done by rewiring free gates and flops
on mcon, met1, via, met2, via2 and met3, with the base layers, the clock
tree and met4 and above left as they are. Each module holds the design's
own gate kinds, a hold delay cell, a diode and a tie cell; the modules of
the control units also hold a scan flop on an ungated leaf of its clock.
F1 adds a sticky flag, `window_restarted`, in bit 87 of the status report
(`doc/interface.rst`). Its RTL, model and bench changes are patches in
`eco/metal/` that make applies to a copy, so the base keeps the function,
bench and model of release 1.2.

Release 1.3 is closed at commit b46a561: one `make signoff THREADS=8` on
a fresh clone with an empty build folder gave SIGNOFF PASS at all six
configurations, the base, the issue-loop ECO (`vpc_slice_eco`) and the
metal revision (`vpc_slice_metal`) of each grade, with every own check
passing, in 192 minutes (`runs/release-1.3.rst`). The metal revisions
change 0 cells (28 and 31 spares rewired, 53 and 56 nets rerouted) and
prove equal to the patched RTL. Commits after b46a561 add documents and
`make metal-masks`.

## Release 1.2

Release 1.2 lowered the power of both grades with the same function cycle
for cycle and the same outline, pins, macro places and power grid
(`runs/power-recovery.rst`), and is closed at commit e7ca364 with SIGNOFF
PASS at all four revisions of one clean `make signoff`
(`runs/release-1.2.rst`). Release 1.1 (commit b393c98,
`runs/release-1.1.rst`) added the 100 MHz grade; release 1.0 is commit
95a0931 (`runs/release-1.0.rst`). All stay buildable at their commits.
Release notes for integration are in `doc/release.rst`.

## Targets and results

Figures are from sign-off of the base revision of each grade (ECO and
metal revision where marked) in the release run of commit b46a561, whose
layouts equal those of commit f1299b7, at ss_100C_1v60 for setup and
ff_n40C_1v95 for hold, with extracted parasitics and 5% OCV
(`runs/release-1.3.rst`, `runs/metal-eco.rst`).

| target | specification | 82.5 MHz grade | 100 MHz grade | source |
|---|---|---|---|---|
| core clock | 82.5 MHz (12.121 ns) or 100 MHz (10.0 ns), 3% setup uncertainty | setup +1.114 ns, hold +0.092 ns (all three revisions) | setup +0.991 ns, hold +0.067 ns (ECO +0.975 / +0.071, metal +0.980 / +0.068) | sign-off slack |
| link clock | 100 MHz (10.0 ns), asynchronous | met, crossings bounded to 10 ns | met, crossings bounded to 10 ns | sign-off slack, crossings |
| port budgets | ingress 4.0 ns, egress 4.5 ns, strobe 5.5 ns | met; port skew 0.340 ns | met; port skew 0.395 ns | sign-off clocks, sdc |
| modes | functional, scan shift at 20 MHz | both timed at three corners | both timed at three corners | sign-off slack |
| scan and clock gating | full scan, gating throughout | 8,823 scan flops and 34 spare flops in 16 chains; 119 clock gates, 18 of them on SRAM ports | the same | `make scan-sim`, synthesis |
| floorplan | about 2:1 at 45%, die at most 5,260,000 um2 | 3,209.4 x 1,604.8 um core; die 5,253,236 um2; utilization 44.8%, 36,911 placed cells with 106 spare modules | the same outline; 44.9%, 38,069 placed cells with 111 spare modules | sign-off placement and goals |
| pins | ingress west, egress east, rest south; as in release 1.1 | 304 pins equal to release 1.1's, at all three revisions | the same | `make pin-release` |
| layers | signals met1 to met4, grid met4 and met5 | as specified | as specified | sign-off routing, `make fpcheck` |
| static IR drop | 3% per rail | 0.27% (4.8 mV) | 0.31% (5.5 mV) | sign-off ir (estimate: typical SRAM model) |
| latency | at most 80 core cycles | 53, 69 with the group's beats back to back | 54 with the link drifting, 68 back to back | bench |
| throughput | one group every 56 core cycles | 56 | 56 | bench workload |
| cycle-exact model | every issue, drop and egress write on the model's cycle | equal in all 12 runs of each of the three revisions | the same | `make cycle-check` |
| function against release 1.1 | the same, cycle for cycle | 868 of 868 points proved, SRAM wrappers as black boxes | the same RTL | `make release-equivalence` |
| size | about 35,000 cells planned | 26,019 synthesized | 26,832 synthesized | sign-off size |
| power, release 1.2 goals | at most 74.0 mW, logic at most 30.0 mW (82.5 MHz); 83.0 and 37.5 mW (100 MHz) | 72.6 mW, logic 29.87 mW (ECO 72.7 / 29.88, metal 72.6 / 29.88) | 79.7 mW, logic 35.94 mW (ECO 79.7 / 35.96, metal 79.7 / 35.95) | sign-off power and goals (estimate) |
| DRC and LVS | clean | no marker, LVS clean, density deck passes, at all three revisions | the same | sign-off drc, lvs, `make density` |
| ECO | functional change by script on the routed base, at most 300 cells | 136 changed (sign-off), 0 moved, no spare taken; 1,002 of 1,002 points proved | 152 changed, 0 moved, no spare taken; 1,002 of 1,002 points proved | sign-off frozen and goals, `make eco-equivalence` |
| spare cells | modules from the data flow, every placed cell within about 200 um of one, at least two in each control unit | 106 modules, 30 `core_clk` and 4 `link_clk` spare flops; farthest cell 190.4 um | 111 modules, the same flops; farthest cell 196.3 um | `make fpcheck` |
| metal-only change | F1 by rewiring spares alone: no cell added or moved, met4 to met5 and the base layers unchanged | 0 cells changed, 28 spares and 53 nets; 1,002 of 1,002 points proved against the patched RTL | 0 cells changed, 31 spares and 56 nets; 1,002 of 1,002 points proved | sign-off frozen and goals, `make metal-equivalence`, `make metal-masks` |

The power figures hold 38.0 mW of SRAM access budget (4 mW a bank, 6 mW the
corner turn), which sign-off's configuration adds to the macros for the IR
analysis; the macros' own Liberty power is their clock power, about 4.8 mW
at 82.5 MHz once gated. `logic_power_mw` is everything but the macros.

## Status

The RTL of release 1.1 was frozen at commit 8dcc713 (assertions changed in
5995c9b). Release 1.2 changes it in commit aeb8537: clock gates and their
enables only, so every register keeps its released value on every cycle
(`make release-equivalence`). Release 1.3 changes only comments in the
base RTL (commit 3b1887c, the netlist unchanged byte for byte); F1 is a
patch of a copy.

Closed:

- Release 1.3: SIGNOFF PASS at all six configurations in one clean `make
  signoff` of commit b46a561, with DRC, LVS, IR and every own check
  (`runs/release-1.3.rst`). Release 1.2 passed at its four revisions at
  commit e7ca364 (`runs/release-1.2.rst`).
- Spare modules in both bases: 106 and 111 modules, each of two NAND2, two
  NOR2, two inverters, a 2:1 mux, an AOI21, an OAI21, two buffers of drive
  4, a hold delay cell, a diode and a tie cell, with 30 `core_clk` and 4
  `link_clk` scan flops in the control units' modules. `make fpcheck`
  checks their kinds, flops by clock, the 200 um reach, two modules in
  each control unit and the band's 400 um spacing, and fails on a
  placement without them. With the spares unconnected, the placed netlist
  proves equal to the RTL (1,002 of 1,002 points) and the scan shift passes
  through every chain (design review M5, M9 to M11).
- The metal-only change F1 at both grades: no cell added or moved, sign-off's
  frozen check keeps ports, pins, pin order, outline, clock tree, placement
  and base layers with met4, via3, via4 and met5; the revision proves equal
  to the patched RTL with the flag flop's pair named (`make
  metal-equivalence`), only mcon, met1, via, met2, via2 and met3 differ
  from the base's GDS (`make metal-masks`), and its bench, cycle check and
  two written mutants pass or are caught (M1 to M3, M6 to M8).
- Power: every configuration keeps the release 1.2 goals. The spares cost
  0.74 mW of logic power at 82.5 MHz (29.87 mW against release 1.2's
  29.13, goal 30.0) and 0.69 mW at 100 MHz (35.94 against 35.25, goal
  37.5); each later revision adds at most 0.02 mW (M4).
- The issue-loop ECO is rebuilt on the new bases with the same patch and
  script, 136 and 152 cells changed, no spare taken, and proves equal to
  its patched RTL (1,002 of 1,002 points).
- Pins, outline, macro places and grid equal release 1.1's at all six
  revisions (`make pin-release`).
- The reference model is cycle-exact in the core domain at every revision
  (`make cycle-check`, `make metal-cycle-check`).
- Sign-off's bench catches 27 of 30 mutants of the RTL and 20 of 20 in
  control logic; the three survivors are killed by the project's own checks
  (`runs/mutants.rst`).
- The project's own checks pass, and each was seen to fail on a bad input
  (`runs/own-checks.rst`).
- Design review P4 is explained: the gated window head of the power trial
  fails in the two-state bench because its one-hot reset value gets no
  reset edge at time zero, a simulation artefact, not an RTL fault.
- The design review findings are rows R1 to R23, S1 to S3, C1 to C6, P1
  to P10 and M1 to M14 of `doc/design_review.rst`.
- CI (`make ci`) passes on a clean checkout of commit ad4a114 with an
  empty HOME in 509 s (13 passed, 0 failed).

Open:

- Clock skew. `core_clk` register skew reads 0.452 ns at 82.5 MHz and
  0.569 ns at 100 MHz on the router's extraction (`make measure`, commit
  f1299b7), against 0.512 and 0.445 ns in release 1.2 and the tree
  builder's bound of 0.4 ns; sign-off's clock skew figure reads 0.503 and
  0.563 ns. Every timing check of sign-off passes with it.
- The logic power margin at 82.5 MHz is 0.12 mW under the goal of 30.0 mW.
  A later metal change that adds switching on long wires has that much room.
- The scratch route of a metal change holds the clock nets without their
  non-default spacing, and its global route derates no capacity for held
  wiring (M12). A changed net may pass 0.3 to 0.705 um from a clock wire.
- The RTL fails in the simulator when the slice starts in two states from
  random values, as a register behind a closed gate gets no reset edge at
  time zero; sign-off's bench and its gate-level runs from random starts
  pass (M13).
- SRAM timing and power rest on the macros' typical model with a 10%
  derate, so those figures and the Liberty views' SRAM arcs are estimates.
- Two power savings of release 1.2 were tried and left out: the corner
  turn's window head behind a gate (P4) and the lanes' sample copies.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (`spec.rst`), the interface (`interface.rst`), the design review (`design_review.rst`) and the integration notes |
| `rtl/` | SystemVerilog, one module per file; the top is `vpc_slice.sv` |
| `model/` | the reference model and the core domain's cycle model, used by the testbench |
| `tb/` | the self-checking top-level testbench, and the probe that the cycle check binds into it |
| `tests/` | benches of the project's own checks (scan shift, four-state reset check), the surviving mutants and the written mutants of F1 as patches |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own mode, for each grade, with each grade's core clock in one file |
| `flow/` | one layout script per stage, the settings by stage, and the 100 MHz grade's own settings |
| `scripts/` | the floorplan and scan check, the scan chain tracer, the measurement of targets that sign-off does not judge |
| `eco/` | the issue-loop ECO (its RTL patch and script) and the metal-only change F1 (`eco/metal/`: patches of the RTL, model and bench; `metal.tcl` and `metal_final.tcl`) |
| `signoff/` | the sign-off configuration of each revision and grade, and the locked limits |
| `designs/` | the design files of the ECO and metal revisions and of the 100 MHz grade (`design.json` is the 82.5 MHz base) |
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
eco-equivalence` (the ECO revision), `make metal`, `make metal-equivalence`,
`make metal-cycle-check`, `make metal-mutants`, `make metal-masks` and
`make metal-picture` (the metal revision), `make tree-power` (the clock trees' buffers and their
power before routing), and `make signoff` (every revision of
both grades from a clean checkout to GDS, each with a whole sign-off run and
the project's own checks).

`build/` holds every output; it may be a link to a cache folder.
