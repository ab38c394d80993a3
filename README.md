# vpc_slice

`vpc_slice` is one slice of a G.fast vectoring engine. It applies y = x + Cx to 96 tones of an
eight-line vectoring group, as a precoder downstream and a crosstalk canceller upstream. Samples and
in-band control arrive on a 128-bit valid/ready stream at a 100 MHz link clock, the arithmetic runs
on an 82.5 MHz core clock (100 MHz in the second speed grade), and results leave on a second stream.
It is one flat sky130hd block of about 26,000 synthesized cells with nine SRAM macros (a 512x32
corner-turn buffer and eight 256x32 coefficient banks), specified in `doc/spec.rst` and
`doc/interface.rst`.

![layout](doc/layout.png)

The routed 82.5 MHz base of release 1.5 with release 1.1's pins (final DEF 392fbe23) as cell
density: the corner-turn SRAM in the west, the eight banks in four lane columns along the north and
south edges, and the logic between them.

## Targets and results

Figures are from sign-off of each grade's base (ECO and metal revision where marked), at
ss_100C_1v60 for setup and ff_n40C_1v95 for hold, with extracted parasitics and 5% OCV. The 100 MHz
grade's are from the release run of commit e4f1778 (`runs/release-1.4.rst`, `runs/metal-eco.rst`).
The 82.5 MHz grade's are from the whole sign-off of its three release 1.5 layouts on a fresh clone
of commit 25d8e2c (`runs/four-lane-tree.rst`, Whole sign-off), where the 1.4 run gave the same
figure, and otherwise from release 1.4's run, whose outline, pins and placement the new layouts
keep. The eight-lane derivative's figures, against its own limits, follow under its heading.

| target | specification | 82.5 MHz grade | 100 MHz grade | source |
|---|---|---|---|---|
| core clock | 82.5 MHz (12.121 ns) or 100 MHz (10.0 ns), 3% setup uncertainty | setup +1.265 ns, hold +0.095 ns (all three revisions) | setup +0.991 ns, hold +0.067 ns (ECO +0.975 / +0.071, metal +0.980 / +0.067) | sign-off slack |
| link clock | 100 MHz (10.0 ns), asynchronous | met, crossings bounded to 10 ns | met, crossings bounded to 10 ns | sign-off slack, crossings |
| port budgets | ingress 4.0 ns, egress 4.5 ns, strobe 5.5 ns | met; port skew 0.198 ns | met; port skew 0.395 ns | sign-off clocks, sdc |
| modes | functional, scan shift at 20 MHz | both timed at three corners | both timed at three corners | sign-off slack |
| scan and clock gating | full scan, gating throughout | 8,823 scan flops and 34 spare flops in 16 chains; 119 clock gates, 18 of them on SRAM ports | the same | `make scan-sim`, synthesis |
| floorplan | about 2:1 at 45%, die at most 5,260,000 um2 | 3,209.4 x 1,604.8 um core; die 5,253,236 um2; utilization 44.7%, 36,604 placed cells with 106 spare modules | the same outline; 44.9%, 38,069 placed cells with 111 spare modules | sign-off placement and goals |
| pins | ingress west, egress east, rest south; as in release 1.1 | 304 pins equal to release 1.1's, at all three revisions | the same | `make pin-release` |
| layers | signals met1 to met4, grid met4 and met5 | as specified | as specified | sign-off routing, `make fpcheck` |
| static IR drop | 3% per rail | 0.27% (4.8 mV) | 0.31% (5.5 mV) | sign-off ir (estimate: typical SRAM model) |
| latency | at most 80 core cycles | 53, 69 with the group's beats back to back | 54 with the link drifting, 68 back to back | bench |
| throughput | one group every 56 core cycles | 56 | 56 | bench workload |
| cycle-exact model | every issue, drop and egress write on the model's cycle | equal in all 12 runs of each of the three revisions | the same | `make cycle-check` |
| function against release 1.3 | the same, cycle for cycle | 892 of 892 points proved for the generalized RTL at four lanes, SRAM wrappers as black boxes (commit a153592) | the same RTL | `make release-equivalence` |
| size | about 35,000 cells planned; sign-off allows 52,500 synthesized | 26,019 synthesized | 26,832 synthesized | sign-off size |
| power, release 1.2 goals | at most 74.0 mW, logic at most 30.0 mW (82.5 MHz); 83.0 and 37.5 mW (100 MHz) | 72.0 mW, logic 29.27 mW (ECO 72.1 / 29.28, metal 72.0 / 29.28) | 79.7 mW, logic 35.94 mW (ECO 79.7 / 35.96, metal 79.7 / 35.94) | sign-off power and goals (estimate) |
| DRC and LVS | clean | no marker, LVS clean, density deck passes, at all three revisions | the same | sign-off drc, lvs, `make density` |
| ECO | functional change by script on the routed base, at most 300 cells | 134 changed (sign-off), 0 moved, no spare taken; 1,002 of 1,002 points proved | 152 changed, 0 moved, no spare taken; 1,002 of 1,002 points proved | sign-off frozen and goals, `make eco-equivalence` |
| spare cells | modules from the data flow, every placed cell within about 200 um of one, at least two in each control unit | 106 modules, 30 `core_clk` and 4 `link_clk` spare flops; farthest cell 190.4 um | 111 modules, the same flops; farthest cell 196.3 um | `make fpcheck` |
| metal-only change | F1 by rewiring spares alone: no cell added or moved, met4 to met5 and the base layers unchanged | 0 cells changed, 26 spares and 49 nets; 1,002 of 1,002 points proved against the patched RTL | 0 cells changed, 31 spares and 56 nets; 1,002 of 1,002 points proved | sign-off frozen and goals, `make metal-equivalence`, `make metal-masks` |

The power figures hold 38.0 mW of SRAM access budget (4 mW a bank, 6 mW the corner turn), which
sign-off's configuration adds to the macros for the IR analysis. The macros' own Liberty power is
their clock power, about 4.8 mW at 82.5 MHz once gated. `logic_power_mw` is everything but the
macros.

## Status

Release 1.5 is open: its layouts are built and recorded, and the three 82.5 MHz configurations
signed off whole (SIGNOFF PASS 29, 30 and 30 checks, with every own check, on a fresh clone of
commit 25d8e2c), but its release run, one clean `make signoff` of all eight configurations, is
still to come (`doc/release.rst`). It is an
all-layer revision of the 82.5 MHz grade: the clock trees are built on the kit's nominal extraction
rules with leaf clusters of 35, and the issue-loop ECO and F1 are regenerated by their scripts
(`runs/four-lane-tree.rst`). `core_clk` register skew there is 0.310 ns (`make measure`, was 0.452)
and 0.368 ns on timed paths (was 0.503). The layout scripts outside `tools/` call OpenROAD's commands
only (`make command-check`); the tree's wire model is set from `tools/tree_wires.tcl`, since
OpenROAD's per-layer values from the same rules foretell the routed arrivals little better than the
platform's (`tools/README.rst`).

Release 1.4 is closed at commit e4f1778: one clean `make signoff`, the three grades side by side,
gave SIGNOFF PASS at all eight configurations with DRC, LVS, IR and every own check, in 249 minutes
(`runs/release-1.4.rst`); its layouts rebuild from that commit. The 100 MHz configurations and the
derivative are unchanged in release 1.5. CI passes on a clean checkout of commit 25d8e2c with an
empty HOME in 750 s (23 passed, 0 failed, the command check included). The design review findings are rows R1 to R23, S1 to S3,
C1 to C6, P1 to P10, M1 to M15 and D1 to D9 of `doc/design_review.rst`. Open:

- Release 1.5's release run, one clean `make signoff` of all eight configurations.
- Clock skew at 100 MHz. `core_clk` register skew reads 0.569 ns on the router's extraction (`make
  measure`, release 1.4) against the tree builder's bound of 0.4 ns; sign-off reads 0.563 ns, and
  every timing check passes. The grade keeps release 1.4's tree: on the nominal rules the skew fell
  to 0.29 to 0.35 ns, but in five attempts the setup slack stayed 0.15 to 0.69 ns under release
  1.4's +0.991 ns, held by the ingress parser's beat gate enable, whose clock pin the balanced trees
  reach 1.59 ns before its launching register (`runs/four-lane-tree.rst`, Attempts).
- The logic power margin at 82.5 MHz is 0.73 mW under the goal of 30.0 mW (0.12 mW in release 1.4),
  by the record run of the release 1.5 base.
- The scratch route of a metal change now keeps the clock rule's spacing (M12, commit 9e1f464:
  nearest changed wire 1.035 um at 82.5 MHz and 0.810 um at 100 MHz on met3, rule 0.705 um), but
  its global route still derates no capacity for held wiring. The bases themselves have 69 (82.5 MHz, release 1.5)
  and 81 nets within that spacing of a clock wire, and the eight-lane base 163; nearly all lie at
  clock cell pins, and every one beside the TAPER wire by which the router reaches a pin of a ruled
  clock net, whose count follows the nets under the rule (M15).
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
`make ... GRADE=l8`). Its RTL is frozen at commit a153592, with the outline that 45% gives at 2:1: a
die of 3,812.0 x 1,917.6 um and a core of 3,791.8 x 1,895.8 um, placed at 45.3%. Its `core_clk`
tree is built on the kit's nominal extraction rules, from which the tree builder's estimates foretell
the routed arrivals (`runs/derivative-closure.rst`, with the first pass in `runs/derivative.rst`).
Figures of the adopted layout (final DEFs 94857be6 and 78b5b5b5) from the release run of commit
e4f1778 (`runs/release-1.4.rst`), with the first pass's from `runs/derivative.rst`:

| figure | limit | first pass | `vpc_slice_l8` | `vpc_slice_l8_eco` |
|---|---|---|---|---|
| sign-off | | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| `core_clk` register skew | tree builder's bound 0.4 ns | 0.716 ns (sign-off 0.773) | 0.311 ns (sign-off 0.321) | sign-off 0.320 ns |
| setup, hold | met | +0.527 ns, +0.071 ns | +0.999 ns, +0.097 ns | +1.002 ns, +0.097 ns |
| power, logic power | at most 115.0 and 50.0 mW | 113.08 mW, 48.87 mW | 113.06 mW, 48.85 mW | 113.07 mW, 48.86 mW |
| die area | at most 7,310,000 um2 | 7,309,930 um2 | 7,309,930 um2 | 7,309,930 um2 |
| group interval, latency | at most 28 and 80 cycles | 28, 53 | 28, 53 | 28, 53 |
| synthesized cells | planned 40,000, at most 60,000 | 40,234 (11,326 registers) | 40,234 | 40,164 (11,328 registers) |
| ECO | at most 300 cells changed | 180 | | 178 |
| static IR drop | at most 3% | 0.40% | 0.40% | 0.40% |
| DRC, LVS | clean | clean | clean | clean |

The SRAM read data registers lie 33 to 132 um (mean) from their banks' read pins and 317 um from the
corner turn's, each path with more than 4.5 ns of slack; placing them by their macros was tried and
left off.

## Building and testing

The project needs the machine's sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools given with their versions and steps in `tools/README.rst`, OpenROAD, Yosys,
Verilator, KLayout, Python 3, Tcl and the sky130A kit in `$PDK_ROOT`. CI runs `.ci/run`, which
checks for the tools and runs `make ci`: the command check of the layout scripts, sign-off's lock,
design, bench, mutant and coverage checks,
the cycle check of both revisions with the directed cases, the proof against release 1.3's RTL and
the SRAM port-gate mutants, then for each grade the flow through detailed placement with the proof of
its netlist, the floorplan and scan check and sign-off's early run (the 100 MHz grade after
sign-off's lock, design and bench checks), and the same for the eight-lane derivative after its
function checks, cycle check and directed cases. `make signoff` builds and signs off all eight configurations, both grades side by side with the derivative, from a clean
checkout, with the project's own checks. Targets take `GRADE=100mhz` for the 100 MHz grade and
`GRADE=l8` for the eight-lane derivative (`make signoff-l8` for its whole sign-off), and write to
`build/`, and `doc/integration.rst` lists them with the repository's folders.
