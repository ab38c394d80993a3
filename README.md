# vpc_slice

`vpc_slice` is one slice of a G.fast vectoring engine. It applies y = x + Cx to 96 tones of an
eight-line vectoring group, as a precoder downstream and a crosstalk canceller upstream. Samples and
in-band control arrive on a 128-bit valid/ready stream at a 100 MHz link clock, the arithmetic runs
on an 82.5 MHz core clock (100 MHz in the second speed grade), and results leave on a second stream.
It is one flat sky130hd block of about 26,000 synthesized cells with nine SRAM macros (a 512x32
corner-turn buffer and eight 256x32 coefficient banks), specified in `doc/spec.rst` and
`doc/interface.rst`.

![layout](doc/layout.png)

The routed 82.5 MHz base of release 1.5 (final DEF aa793d36) as cell density: the corner-turn SRAM in
the west, the eight banks in four lane columns along the north and south edges, and the logic
between them.

## Targets and results

Figures are from sign-off of the layouts of commit 5f5c4a6 (`runs/release-1.5.rst`): the bases' from the
release run on a fresh clone, the ECO and metal revisions' from their whole sign-off in the working
tree of that commit, on final DEFs equal to the release run's. Setup is at ss_100C_1v60 and hold at
ff_n40C_1v95, with extracted parasitics and 5% OCV. The eight-lane derivative's figures, against its
own limits, follow under its heading.

| target | specification | 82.5 MHz grade | 100 MHz grade | source |
|---|---|---|---|---|
| core clock | 82.5 MHz (12.121 ns) or 100 MHz (10.0 ns), 3% setup uncertainty | setup +1.383 ns, hold +0.067 ns (ECO +1.363 / +0.074, metal +1.382 / +0.067) | setup +0.839 ns, hold +0.083 ns (ECO +0.841 / +0.084, metal +0.839 / +0.083) | sign-off slack |
| link clock | 100 MHz (10.0 ns), asynchronous | met, crossings bounded to 10 ns | met, crossings bounded to 10 ns | sign-off slack, crossings |
| port budgets | ingress 4.0 ns, egress 4.5 ns, strobe 5.5 ns | met; port skew 0.252 ns | met; port skew 0.300 ns | sign-off clocks, sdc |
| modes | functional, scan shift at 20 MHz | both timed at three corners | both timed at three corners | sign-off slack |
| scan and clock gating | full scan, gating throughout | 8,827 scan flops and 34 spare flops in 16 chains; 119 clock gates, 18 of them on SRAM ports | the same | `make scan-sim`, `make fpcheck`, synthesis |
| floorplan | about 2:1 at 45%, die at most 5,260,000 um2 | 3,209.4 x 1,604.8 um core; die 5,253,236 um2; utilization 44.8%, 37,334 placed cells with 105 spare modules | the same outline; 44.9%, 37,828 placed cells with 107 spare modules | sign-off placement and goals, `make fpcheck` |
| pins | ingress west, egress east, rest south; as in release 1.1 | 304 pins equal to release 1.1's, at all three revisions | the same | `make pin-release`, `make pin-compare` |
| layers | signals met1 to met4, grid met4 and met5 | as specified | as specified | sign-off routing, `make fpcheck` |
| static IR drop | 3% per rail | 0.27% (4.8 mV) | 0.31% (5.6 mV) | sign-off ir (estimate: typical SRAM model) |
| latency | at most 80 core cycles | 53, 69 with the group's beats back to back | 54 with the link drifting, 68 back to back | bench |
| throughput | one group every 56 core cycles | 56 | 56 | bench workload |
| cycle-exact model | every issue, drop and egress write on the model's cycle | equal in every run of the three revisions, and in the directed cases of the base and ECO | the same | `make cycle-check`, `make directed`, `make metal-cycle-check` |
| function against release 1.3 | the same, cycle for cycle, apart from the two port repairs of release 1.5 | 892 of 892 points proved against release 1.3's RTL with the repairs applied, SRAM wrappers as black boxes | the same RTL | `make release-equivalence` |
| size | about 35,000 cells planned; sign-off allows 52,500 synthesized | 26,110 synthesized | 26,848 synthesized | sign-off size |
| power, release 1.2 goals | at most 74.0 mW, logic at most 30.0 mW (82.5 MHz); 83.0 and 37.5 mW (100 MHz) | 72.4 mW, logic 29.68 mW (ECO 72.5 / 29.69, metal 72.5 / 29.69) | 80.3 mW, logic 36.55 mW (ECO 80.3 / 36.56, metal 80.3 / 36.56) | sign-off power and goals (estimate) |
| DRC and LVS | clean | no marker, LVS clean, density deck passes, at all three revisions | the same | sign-off drc, lvs, `make density` |
| ECO | functional change by script on the routed base, at most 300 cells | 151 changed, 0 moved, 0 resized; 1,002 of 1,002 points proved | 134 changed, 0 moved, 0 resized; 1,002 of 1,002 points proved | sign-off frozen and goals, `make eco-equivalence` |
| spare cells | modules from the data flow, every placed cell within about 200 um of one, at least two in each control unit | 105 modules, 30 `core_clk` and 4 `link_clk` spare flops; farthest cell 190.6 um | 107 modules, the same flops; farthest cell 191.0 um | `make fpcheck` |
| metal-only change | F1 by rewiring spares alone: no cell added or moved, met4 to met5 and the base layers unchanged | 0 cells changed, 27 spares and 52 nets; 1,002 of 1,002 points proved against the patched RTL | 0 cells changed, 25 spares and 46 nets; 1,002 of 1,002 points proved | sign-off frozen and goals, `make metal-equivalence` |

The power figures hold 38.0 mW of SRAM access budget (4 mW a bank, 6 mW the corner turn), which
sign-off's configuration adds to the macros for the IR analysis. The macros' own Liberty power is
their clock power, about 4.8 mW at 82.5 MHz once gated. `logic_power_mw` is everything but the
macros.

## Status

Release 1.5 is open. Its release run, one clean `make signoff` of commit 5f5c4a6, gave SIGNOFF PASS at
the three bases and stopped at the first ECO's record check, since the commit's `runs/signoff.csv`
still held the changed cell count of the earlier ECO; the five ECO and metal configurations were then
signed off whole in the working tree with their records renewed: SIGNOFF PASS at 30 checks each
(`runs/release-1.5.rst`). One clean `make signoff` of all eight is still to come. The release
repairs three faults at the ports (`runs/port-repairs.rst`): a status beat no longer takes an egress
entry that a group decided in the same cycle has reserved, a strobe during an earlier strobe's
discards takes effect after them, in order, and in the ECO revisions a coefficient write waits only
for a group in flight of its own direction. Each repair has a bench test that fails without it
(`status_room`, `strobe_flush`, `write_other_direction`, and the random `strobe_storm`), and
`write_hazard_direction` judges the ECO's hold rule by direction; they run as directed cases in CI and
in each grade's own checks. All eight layouts are built anew from synthesis; the issue-loop ECO drives the
kept write-rule net `commit_ok` anew in place, so it changes 151, 134 and 223 cells
(82.5 MHz, 100 MHz, eight lanes). The 82.5 MHz grade's clock trees are built on the kit's nominal
extraction rules with leaf clusters of 35 (`runs/four-lane-tree.rst`); its `core_clk` register skew
is 0.356 ns (`make measure`). The layout scripts outside `tools/` call OpenROAD's commands only
(`make command-check`). Sign-off's `size` check reads the locked `cells` as the planned size and
allows 1.5 times it. CI passes on a clean checkout of commit 14731d5 with an empty HOME in
1,131 s (25 passed, 0 failed). The design review findings are rows R1 to R23, S1 to
S3, C1 to C6, P1 to P10, M1 to M15 and D1 to D9 of `doc/design_review.rst`. Open:

- The release run of release 1.5: one clean `make signoff` of all eight configurations.
- Clock skew at eight lanes. `core_clk` register skew reads 0.478 ns on the router's extraction
  (`make measure`) against the tree builder's bound of 0.4 ns, where release 1.4's tree on the same
  settings read 0.311 ns; every timing check passes, and the cause was not analysed.
- Clock skew at 100 MHz. `core_clk` register skew reads 0.526 ns on the router's extraction (`make
  measure`) against the tree builder's bound of 0.4 ns, and every timing check passes. The grade
  keeps release 1.4's tree settings, since five trees on the nominal rules lost setup slack
  (`runs/four-lane-tree.rst`, Attempts). Its setup slack is +0.839 ns against release 1.4's +0.991 ns,
  now held by the lanes' products, which the new synthesis maps differently.
- The logic power margin at 82.5 MHz is 0.32 mW under the goal of 30.0 mW.
- The bench's transaction model discards at a strobe every held group of a dropped symbol anywhere
  in the window, where the rule stops at the first held group of a kept symbol; `strobe_storm`
  applies its strobes by the rule itself, and every other test passes with the model as it is
  (`runs/port-repairs.rst`).
- The release equivalence proof with the egress repair left out of its reference ended without a
  verdict (search budget spent), so no counterexample stands behind that part of the proof.
- The scratch route of a metal change keeps the clock rule's spacing (M12), but its global route
  derates no capacity for held wiring. The bases have 116, 110 and 118 nets within that spacing of a
  clock wire (82.5 MHz, 100 MHz, eight lanes, `make clock-spacing-nets`), every one beside the TAPER
  wire by which the router reaches a pin of a ruled clock net (M15).
- The RTL fails in the simulator when the slice starts in two states from random values, as a
  register behind a closed gate gets no reset edge at time zero; sign-off's bench and its gate-level
  runs from random starts pass (M13).
- SRAM timing and power rest on the macros' typical model with a 10% derate, so those figures and
  the Liberty views' SRAM arcs are estimates.
- Two power savings of release 1.2 were tried and left out: the corner turn's window head behind a
  gate (P4) and the lanes' sample copies.

## Eight-lane derivative

`vpc_slice_l8` is the same RTL at `LANES` = 8, so that a slice carries 192 tones, with 512-word
banks and its own outline, at 82.5 MHz (`designs/vpc_slice_l8.json`, `signoff/vpc_slice_l8.toml`,
`signoff/vpc_slice_l8_eco.toml` with the locked `signoff/vpc_slice_l8.limits.toml`, built by
`make ... GRADE=l8`). Its RTL, frozen at commit a153592 after its first pass, takes the port repairs
of release 1.5. Its outline is the one that 45% gives at 2:1: a die of 3,812.0 x 1,917.6 um and a
core of 3,791.8 x 1,895.8 um. Its `core_clk` tree is built on the kit's nominal extraction rules
(`runs/derivative-closure.rst`, with the first pass in `runs/derivative.rst`). Figures of the layouts
of commit 5f5c4a6 (final DEFs 6dab7b14 and a58dbd3c, `runs/release-1.5.rst`), the base's from the
release run and the ECO's from its whole sign-off in the working tree:

| figure | limit | `vpc_slice_l8` | `vpc_slice_l8_eco` |
|---|---|---|---|
| sign-off | | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| `core_clk` register skew | tree builder's bound 0.4 ns | 0.478 ns, open (sign-off 0.506) | sign-off 0.519 ns |
| setup, hold | met | +1.074 ns, +0.091 ns | +1.074 ns, +0.091 ns |
| power, logic power | at most 115.0 and 50.0 mW | 113.16 mW, 48.94 mW | 113.19 mW, 48.97 mW |
| die area | at most 7,310,000 um2 | 7,309,930 um2 | 7,309,930 um2 |
| group interval, latency | at most 28 and 80 cycles | 28, 53 | 28, 53 |
| synthesized cells | planned 40,000, at most 60,000 | 40,201 (11,330 registers) | 40,335 (11,332 registers) |
| ECO | at most 300 cells changed | | 223 |
| static IR drop | at most 3% | 0.40% | 0.40% |
| DRC, LVS | clean | clean | clean |

The SRAM read data registers lie 33 to 132 um (mean) from their banks' read pins and 317 um from the
corner turn's in release 1.4's derivative, each path with more than 4.5 ns of slack; placing them by
their macros was tried and left off.

## Building and testing

The project needs the machine's sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools given with their versions and steps in `tools/README.rst`, OpenROAD, Yosys,
Verilator, KLayout, Python 3, Tcl and the sky130A kit in `$PDK_ROOT`. CI runs `.ci/run`, which
checks for the tools and runs `make ci`: the command check of the layout scripts, sign-off's lock,
design, bench, mutant and coverage checks,
the cycle check of both revisions with the directed cases, the mutants that undo the port repairs,
the proof against release 1.3's RTL with those repairs and the SRAM port-gate mutants, then for each grade the flow through detailed placement with the proof of
its netlist, the floorplan and scan check and sign-off's early run (the 100 MHz grade after
sign-off's lock, design and bench checks), and the same for the eight-lane derivative after its
function checks, cycle check and directed cases. `make signoff` builds and signs off all eight configurations, both grades side by side with the derivative, from a clean
checkout, with the project's own checks. Targets take `GRADE=100mhz` for the 100 MHz grade and
`GRADE=l8` for the eight-lane derivative (`make signoff-l8` for its whole sign-off), and write to
`build/`, and `doc/integration.rst` lists them with the repository's folders.
