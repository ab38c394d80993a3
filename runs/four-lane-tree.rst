Four-lane clock trees on their cause (release 1.5)
==================================================

Release 1.4 kept the four-lane ``core_clk`` trees, which read 0.452 ns
(82.5 MHz) and 0.569 ns (100 MHz) of register skew by ``make measure``
against the tree builder's bound of 0.4 ns, while the eight-lane
derivative had found the cause and built its tree on the kit's nominal
extraction rules (``runs/derivative-closure.rst``). This record covers the
wire model in OpenROAD's commands, the cause at the four-lane grades, the
attempts at each grade, the worst paths before and after, and the ECO and
metal revisions of the new 82.5 MHz base. RTL, pins, outline, macro places,
spare modules and the placement before the tree are those of release 1.4:
the placed DEFs of all three configurations are unchanged (0783018b,
c5c84d97, 6023f015).

Every layout below was built from the placed database of release 1.4 by
``make final`` with the named settings in a build folder of its own, and
judged by ``make measure`` and ``make tree-analysis`` (slow corner without
derates, the router's extraction, ``reports/route_slow.spef``) and by
sign-off's slack, clocks, power and electrical checks (``signoff run ...
--only slack,clocks,power,electrical``, own ``--out``). The register skew is
that of ``make measure``; sign-off's skew is between registers joined by a
timed path, derates included. The figures of release 1.4 come from its
release run (``runs/release-1.4.rst``) and from its build folder.

Wire model
----------

``flow/cts.tcl`` called ``set_extraction_rules_file``, a command of the
router's own that OpenROAD lacks. The OpenROAD form of the same rules is
per-layer resistance and capacitance: ``scripts/nominal_rc.py`` takes, for
each of li1 to met5, the resistance of a minimum-width wire and the
capacitance of a minimum-width wire between the layers below and above it
with a neighbour one free track away on each side (twice the coupling and
fringe that the rules give at that spacing), and writes ``set_layer_rc``
and ``set_wire_rc`` lines (signal wires on met1 and met2, clock wires on
met3 and met4). ``make tree-analysis`` timed each routed tree on the
estimate of each wire model and correlated the register arrivals with the
routed ones (``TREE_AGAINST``):

.. list-table:: placement estimate against the routed ``core_clk`` register arrivals, release 1.4 trees
   :header-rows: 1

   * - layout
     - platform's values
     - OpenROAD per-layer form of the nominal rules
     - nominal rules (router's command)
   * - 82.5 MHz, 9d4a8641
     - 0.500 (residual 0.065 ns)
     - 0.610 (0.060 ns)
     - 0.957 (0.025 ns)
   * - 100 MHz, 22281dc3
     - 0.714 (0.060 ns)
     - 0.783 (0.055 ns)
     - 0.975 (0.020 ns)
   * - eight lanes, 94857be6
     - 0.355 (0.095 ns)
     - 0.337 (0.098 ns)
     - 0.893 (0.022 ns)

The per-layer form foretells the routed arrivals little better than the
platform's values, since one value a layer knows neither how crowded a wire
is nor which layer a short net takes. Values for an isolated wire (no
coupling) raised the eight-lane correlation only from 0.91 to 0.93 over all
clock pins, against 0.99 on the rules. Built on the per-layer form (the
tree and the repairs after it), the eight-lane tree read 0.334 ns of skew on
the builder's estimate against 0.280 ns, its ``link_clk`` tree 0.117 ns
against 0.057 ns, setup slack after the tree +0.568 ns against +0.938 ns,
and its global route ended 6 tracks over capacity, which fails the stage.

The router's command therefore stays, in ``tools/tree_wires.tcl``, which
the tree stage sources through ``TREE_WIRES`` (``tools/tools.mk``); the
OpenROAD form is the portable fallback (``tools/README.rst``, Wire model of
the clock tree). ``make command-check`` lists the commands of both tools and
fails where a file of ``flow/``, ``scripts/``, ``eco/`` or ``constraints/``
calls a command of the router's own; it passes on the 46 files and fails on
release 1.4's ``flow/cts.tcl`` and ``scripts/clock_sinks.tcl``. The
derivative's final DEFs are unchanged (94857be6, 78b5b5b5).

Cause at the four-lane grades
-----------------------------

On the release 1.4 trees (platform's values) the placement estimate read
0.251 ns of register skew at 82.5 MHz and 0.327 ns at 100 MHz; routed, they
read 0.452 and 0.569 ns. The same trees timed on the nominal rules read
0.395 and 0.568 ns, within 0.06 ns of the routed figures, with residuals of
0.025 and 0.020 ns: the builder balanced against an estimate that could not
see the routed skew, as at eight lanes.

.. list-table:: ``core_clk`` insertion by sink class, routed, 82.5 MHz (min / mean / max, spread, ns)
   :header-rows: 1

   * - sinks
     - count
     - release 1.4 (9d4a8641)
     - release 1.5 (392fbe23)
   * - free registers
     - 1,524
     - 3.566 / 3.831 / 3.970, 0.404
     - 3.469 / 3.646 / 3.780, 0.310
   * - gated registers
     - 6,277
     - 3.678 / 3.895 / 4.019, 0.341
     - 3.539 / 3.661 / 3.759, 0.219
   * - spare flops
     - 30
     - 3.619 / 3.773 / 3.956, 0.337
     - 3.469 / 3.659 / 3.748, 0.279
   * - SRAM clock pins
     - 18
     - 3.673 / 3.809 / 3.982, 0.309
     - 3.531 / 3.806 / 3.943, 0.411

.. list-table:: ``core_clk`` register insertion by place at 82.5 MHz, mean / spread in ns, bins of 362 x 341 um, north row first (the south row holds no register)
   :header-rows: 1

   * - layout
     - x 0
     - 362
     - 724
     - 1,086
     - 1,448
     - 1,810
     - 2,172
     - 2,534 um
   * - 1.4 north
     - 
     - 
     - 3.79/0.00
     - 
     - 3.79/0.14
     - 3.83/0.27
     - 3.82/0.22
     - 3.87/0.22
   * - 1.4 middle
     - 
     - 
     - 3.79/0.19
     - 3.75/0.06
     - 3.82/0.32
     - 3.91/0.28
     - 3.90/0.32
     - 3.91/0.24
   * - 1.4 south
     - 3.82/0.17
     - 3.80/0.20
     - 3.79/0.25
     - 3.73/0.20
     - 3.79/0.29
     - 3.90/0.30
     - 3.93/0.17
     - 3.93/0.24
   * - 1.5 north
     - 
     - 
     - 3.64/0.00
     - 
     - 3.67/0.08
     - 3.64/0.11
     - 3.66/0.18
     - 3.65/0.14
   * - 1.5 middle
     - 
     - 
     - 3.66/0.21
     - 3.67/0.14
     - 3.64/0.20
     - 3.65/0.16
     - 3.63/0.18
     - 3.68/0.26
   * - 1.5 south
     - 3.72/0.09
     - 3.68/0.17
     - 3.66/0.14
     - 3.67/0.23
     - 3.65/0.14
     - 3.64/0.15
     - 3.65/0.19
     - 3.70/0.16

Release 1.4's east half (register file, egress buffer, lanes 2 and 3)
arrived about 0.1 ns after its west half; the new tree spreads the bins'
means over 0.09 ns. On the new tree the rules' estimate correlates with the
routed arrivals at 0.903 (residual 0.019 ns); the correlation is lower than
on the old tree because the arrivals spread less.

.. list-table:: ``core_clk`` insertion by sink class, routed, 100 MHz (min / mean / max, spread, ns)
   :header-rows: 1

   * - sinks
     - count
     - release 1.4 and 1.5 (22281dc3)
     - tree on the rules, attempt 1 (not adopted)
   * - free registers
     - 1,524
     - 3.380 / 3.710 / 3.856, 0.476
     - 3.819 / 3.964 / 4.104, 0.286
   * - gated registers
     - 6,277
     - 3.603 / 3.812 / 3.949, 0.346
     - 3.906 / 3.997 / 4.104, 0.197
   * - spare flops
     - 30
     - 3.388 / 3.623 / 3.815, 0.427
     - 3.844 / 3.963 / 4.098, 0.254
   * - SRAM clock pins
     - 18
     - 3.481 / 3.643 / 3.795, 0.313
     - 3.902 / 4.099 / 4.303, 0.401

Attempts
--------

Each attempt is named by the settings that it adds to those of release 1.4
(``flow/settings.tcl``, ``flow/vpc_slice_100mhz.tcl`` of commit c1e151d).
The attempts were built with the settings named in a grade file of their
own (``GRADE_SETTINGS``) and the flow that commit e53469f holds, where
attempt 2's repairs on the corners' values became the option
``cts_repair_wires corner`` after attempts 2 and 3 at 82.5 MHz and 2 to 4
at 100 MHz had been built with them unconditional; ``power_recovery_margin`` ran ``repair_timing
-recover_power 100`` down to that slack after the repairs of the tree stage,
and was removed once no grade took it. The targets are those of the issue:
register skew within 0.4 ns, setup and hold no worse than release 1.4, and
the locked power goals (82.5 MHz: 74.0 mW, logic 30.0 mW; 100 MHz: 83.0 and
37.5 mW).

.. list-table:: 82.5 MHz
   :header-rows: 1
   :widths: 32 9 9 9 9 14 8 10

   * - tree
     - register skew
     - sign-off skew
     - setup
     - hold
     - power / logic (mW)
     - clock power
     - tree buffers core / link
   * - release 1.4: platform's values, clusters of 30
     - 0.452
     - 0.503
     - +1.114
     - +0.092
     - 72.640 / 29.871
     - 7.925
     - 1,300 / 216
   * - 1: tree and the repairs after it on the nominal rules (the derivative's way)
     - 0.379
     - 0.401
     - +1.049
     - +0.099
     - 72.905 / 30.151
     - 8.179
     - 1,250 / 215
   * - 2: as 1, repairs after the tree on each corner's values (``cts_repair_wires corner``)
     - 0.382
     - 0.412
     - +1.375
     - +0.088
     - 72.930 / 30.161
     - 8.193
     - 1,250 / 215
   * - 3: as 2, with ``power_recovery_margin 0.5``
     - 0.355
     - 0.372
     - +0.780
     - +0.083
     - 72.621 / 29.852
     - 8.169
     - 1,250 / 215
   * - **4: as 2, leaf clusters of 35 (adopted)**
     - 0.310
     - 0.368
     - +1.265
     - +0.095
     - 72.040 / 29.274
     - 7.613
     - 1,256 / 254

.. list-table:: 100 MHz
   :header-rows: 1
   :widths: 32 9 9 9 9 14 8 10

   * - tree
     - register skew
     - sign-off skew
     - setup
     - hold
     - power / logic (mW)
     - clock power
     - tree buffers core / link
   * - **release 1.4: platform's values, clusters of 30 (kept)**
     - 0.569
     - 0.563
     - +0.991
     - +0.067
     - 79.673 / 35.937
     - 9.441
     - 1,397 / 239
   * - 1: tree and repairs on the nominal rules
     - 0.286
     - 0.294
     - +0.301
     - +0.088
     - 79.295 / 35.551
     - 9.607
     - 1,281 / 213
   * - 2: as 1, repairs on each corner's values
     - 0.294
     - 0.308
     - +0.786
     - +0.086
     - 79.178 / 35.443
     - 9.612
     - 1,281 / 213
   * - 3: as 2, setup margin of the repairs after the tree 0.5 ns
     - 0.296
     - 0.311
     - +0.845
     - +0.081
     - 79.417 / 35.681
     - 9.604
     - 1,281 / 213
   * - 4: as 3, setup margin of the repairs at global route 0.6 ns
     - 0.309
     - 0.307
     - +0.751
     - +0.084
     - 79.902 / 36.166
     - 9.610
     - 1,281 / 213
   * - 5: as 2, leaf clusters of 35
     - 0.345
     - 0.352
     - +0.659
     - +0.086
     - 80.094 / 36.359
     - 10.282
     - 1,413 / 236

Attempt 1 at 100 MHz also failed sign-off's electrical check: the slew at
``g_bank[1].u_bank.u_sram.u_macro/addr1[3]`` was 0.860 ns against 0.75 ns.
Attempts 2 to 5 passed it.

Reasons, attempt by attempt:

- Attempt 1 builds the tree as the derivative does. The repairs after the
  tree then also work on the nominal rules, on which the slow corner's
  wires read faster than the maximum rules that sign-off extracts them
  with, so they stopped short: setup fell by 0.07 and 0.69 ns.
- Attempt 2 gives the repairs after the tree the corners' values that
  every later stage uses (``corner_wire_values`` in ``flow/open.tcl``).
  Setup at 82.5 MHz rose to +1.375 ns. The power stayed 0.27 mW over
  release 1.4, all of it in the clock network: on the rules' capacitance the
  builder took larger buffers, most visibly at the ``link_clk`` leaves
  (106 ``clkbuf_8`` and 55 ``clkbuf_4`` against 78 and 84), which
  ``make tree-power`` puts at 0.28 mW on its own.
- Attempt 3 gave setup slack back for power. It met the logic goal only by
  spending setup down to +0.780 ns.
- Attempt 4 at 82.5 MHz takes leaf clusters of 35 within 100 um, which
  release 1.2 measured as the cheapest free clock (5.41 against 5.92 mW on
  the placement estimate) and turned down because on the platform's values
  it raised the builder's skew to 0.435 ns at 82.5 MHz and 0.531 ns at 100
  MHz (``runs/power-recovery.rst``). On the rules, which foretell the routed
  skew, the routed tree reads 0.310 ns, with 0.58 mW less clock power
  than attempt 2.
- At 100 MHz every tree on the rules lost setup at the same endpoint, the
  enable of the ingress parser's beat gate
  (``u_ingress_parser.header[3]`` to ``u_beat_gate.u_cell/GATE``, 20 to 27
  stages with a 440 um wire). Its slack in release 1.4, +0.987 ns, came
  with the gate's clock pin reached 1.522 ns before the launching
  register; on the trees of the rules the gate sits one level deeper (its
  first buffer drives 14 buffers, against 3) and its pin is reached 1.585
  to 1.590 ns before, and the repairs left the path 0.15 ns slower. Raising
  the repairs' margin after the tree (3) brought +0.06 ns; raising it at
  global route as well (4) made the repair give up on that path
  (``RSZ-0062``) at 0.7 mW more. The lanes' multiplier paths, which in
  release 1.4 kept +1.2 to +1.3 ns with 0.34 ns of skew in their favour,
  came to +0.88 to +1.15 ns on the balanced trees. Clusters of 35 (5) cost
  0.67 mW more clock power at 100 MHz, and setup fell to +0.659 ns.

The 100 MHz grade therefore keeps release 1.4's tree
(``flow/vpc_slice_100mhz.tcl`` sets the platform's values and clusters of
30). Its best tree on the rules, attempt 3, halves the register skew
(0.296 ns) and keeps hold and power, but its setup slack is +0.845 ns, 0.146
ns under release 1.4. The eight-lane derivative keeps clusters of 30 and the
repairs on the rules (``flow/vpc_slice_l8.tcl``): with the repairs on the
corners' values its flow slack after routing fell from +0.836 to +0.445 ns.

Worst paths
-----------

``make worst-paths`` on each final DEF with sign-off's parasitics of that
layout: the five worst setup endpoints at ss_100C_1v60 and the five worst
hold endpoints at ff_n40C_1v95 (func mode). ``skew`` is what clock skew
costs the path; ``limit`` is the script's reading of what limits it.

82.5 MHz, release 1.4 (9d4a8641)::

   setup  slack  start -> end                                                       stages  delay  skew  limit
   1      1.113  g_lane[1].mantissa_i[1] -> g_lane[1].product_qi[20]                  23    9.947  0.257  cell stages
   2      1.183  g_lane[1].mantissa_i[1] -> g_lane[1].product_qi[16]                  21    9.968  0.166  cell stages
   3      1.207  g_lane[1].mantissa_i[1] -> g_lane[1].product_qi[21]                  24   10.055  0.258  cell stages
   4      1.232  g_lane[1].mantissa_i[1] -> g_lane[1].product_qi[15]                  20    9.896  0.173  cell stages
   5      1.331  g_lane[1].mantissa_i[1] -> g_lane[1].product_qi[19]                  23    9.812  0.173  cell stages
   hold
   1      0.086  port scan_in[3] -> u_ingress_parser.payload[70] (SCD)                  1    0.181  -      short path
   2      0.092  g_lane[2].scale_valid -> g_lane[2].chain_i[1][2] (SCD)                 1    0.204  0.125  clock skew
   3      0.093  g_bank[5] rd_data[22] -> g_lane[2].chain_i[1][7] (SCD)                 1    0.236  0.159  clock skew
   4      0.093  u_corner_turn.g_stage[8].value[24] -> u_sample_regfile.dist_sample[45] 1   0.220  0.143  clock skew
   5      0.095  g_lane[2].multiply_last -> g_lane[2].chain_i[2][0] (SCD)               1    0.207  0.125  clock skew

82.5 MHz, release 1.5 (392fbe23)::

   setup  slack  start -> end                                                       stages  delay  skew  limit
   1      1.263  g_lane[0].mantissa_i[1] -> g_lane[0].product_qi[20]                  23    9.910  0.152  cell stages
   2      1.356  g_lane[0].mantissa_q[1] -> g_lane[0].product_qq[20]                  22    9.799  0.152  cell stages
   3      1.374  g_lane[0].mantissa_q[1] -> g_lane[0].product_qq[21]                  23    9.796  0.152  cell stages
   4      1.411  g_lane[0].interp_tone[0] -> g_lane[0].mantissa_i[9]                  15    9.780  0.111  cell stages
   5      1.413  g_lane[1].accumulate_first -> g_lane[1].chain_q[0][23]               30    9.682  0.222  cell stages
   hold
   1      0.095  u_corner_turn.g_stage[12].value[12] -> g_stage[13].value[28] (SCD)    1    0.202  0.119  clock skew
   2      0.102  u_corner_turn.g_stage[16].value[11] -> u_sample_regfile line_data[43] 1   0.197  0.085  short path
   3      0.103  port scan_in[1] -> u_ingress_fifo.g_entry[3].word[27] (SCD)            1    0.167  -      short path
   4      0.104  u_corner_turn.g_stage[17].value[0] -> u_sample_regfile line_data[64]  1    0.204  0.091  short path
   5      0.105  u_corner_turn.g_stage[17].value[19] -> u_sample_regfile line_data[83] 1   0.203  0.088  short path

Setup at 82.5 MHz is held, before and after, by the lanes' complex
multipliers (20 to 30 cell stages within one lane, wires under 0.07 ns);
the new tree costs them 0.11 to 0.22 ns of skew against 0.17 to 0.26 ns.
Hold, before and after, is held by one-stage scan and pipeline neighbours,
whose margin is the clock skew between them, and by the scan inputs, whose
budget the SDC sets; the worst rose from +0.086 to +0.095 ns.

100 MHz, release 1.4 and 1.5 (22281dc3)::

   setup  slack  start -> end                                                       stages  delay  skew  limit
   1      0.987  u_ingress_parser.header[3] -> u_beat_gate.u_cell/GATE                21    6.808  1.522  long wire, 446 um
   2      1.198  g_lane[0].interp_tone[0] -> g_lane[0].mantissa_q[9]                  14    8.026  0.015  cell stages
   3      1.201  g_lane[2].interp_tone[0] -> g_lane[2].mantissa_i[9]                  14    8.000  0.038  cell stages
   4      1.304  g_lane[1].mantissa_i[0] -> g_lane[1].product_ii[20]                  23    7.617  0.336  cell stages
   5      1.313  u_ingress_parser.header[3] -> u_ingress_fifo.read_gray[2]            23    7.498  0.223  long wire, 444 um
   hold
   1      0.067  g_lane[0].dist_pipe[1][21] -> g_lane[0].dist_pipe[1][6] (SCD)          2    0.261  0.203  clock skew
   2      0.073  g_lane[0].dist_pipe[1][8] -> g_lane[0].dist_pipe[2][8]                 1    0.219  0.140  clock skew
   3      0.081  g_lane[0].dist_pipe[2][16] -> g_lane[0].dist_pipe[3][3] (SCD)          2    0.276  0.203  clock skew
   4      0.081  g_lane[0].dist_pipe[2][17] -> u_sample_regfile.dist_sample[21] (SCD)   1    0.235  0.173  clock skew
   5      0.082  g_lane[0].dist_pipe[2][23] -> g_lane[0].dist_pipe[2][8] (SCD)          1    0.209  0.141  clock skew

At 100 MHz the beat gate's enable holds setup (a clock gate's pin is
reached earlier than its registers by the depth of the branch below it),
then the lanes' multipliers and the parser's 444 um path into the ingress
FIFO's read pointer. Hold is held by lane 0's distance pipeline and its scan
neighbours, where up to 0.2 ns of skew works against it. The best tree on
the rules (attempt 3, not adopted) had the beat gate path at +0.842 ns
(skew 1.585 ns), then lane 3's and lane 1's multipliers at +0.883 to
+0.954 ns, and hold at +0.081 ns on one-stage corner-turn scan neighbours.

ECO and metal revisions of the new 82.5 MHz base
------------------------------------------------

Both ran by their scripts on the new base (final DEF 392fbe23):

- The issue-loop ECO (``make eco``, final DEF 916413f3): 134 cells added and
  60 swept, 211 nets rerouted by the script, no spare taken
  (``reports/eco_changes.txt``); sign-off counts 134 cells changed, none
  moved or resized, and 303 nets whose wiring changed.
  The frozen check's except list was regenerated (``make eco-except``, 62
  names: two new, three no longer changed), and ``make eco-equivalence``
  proved 1,002 of 1,002 points.
- The metal-only change F1 (``make metal``, final DEF 0b661e51): 26 spares
  used and 49 nets changed, no cell added or moved (``runs/metal-eco.rst``,
  Release 1.5); ``make metal-equivalence`` proved 1,002 of 1,002 points with
  ``spare04_flop`` paired to ``u_ingress_parser.window_restarted``.
  ``make metal-masks`` found only mcon, met1, via, met2, via2 and met3
  changed, and the M12 check of ``make metal`` passed (nearest ruled clock
  wire 1.040 um from a changed wire on met3, rule 0.705 um).
- The written ECO mutants (``make eco-mutants``) were caught at both
  grades: ``hazard_any_direction`` by the cycle check (1 run failed at 100
  MHz, 2 at 82.5 MHz) and ``tail_exp_stuck_low`` by the directed case
  ``exp_queue`` (2 runs at each grade).

The 100 MHz grade's ECO and metal revisions are those of release 1.4,
since its base is unchanged. With the flow of this revision the five
unchanged configurations rebuild to release 1.4's final DEFs (22281dc3,
844ec688, 7121fc62 at 100 MHz, 94857be6 and 78b5b5b5 at eight lanes, by
``make final eco metal GRADE=100mhz`` and ``make final eco GRADE=l8`` in the
working tree).

M15
---

``make clock-spacing-nets`` on the new 82.5 MHz base (392fbe23) finds 69
nets with 334 shapes within the clock rule's spacing of a clock wire, where
release 1.4's base had 96: 68 with every shape within 1 um of a clock cell
pin (met1 59 nets, met2 15, li1 2), and one other, ``net11253``, 0.595 um
from ``clknet_leaf_0_link_clk`` on met2 (rule 0.640 um), 1.53 um from the
output of an ingress FIFO clock gate. Every shape counted lies beside clock
wire that the DEF writes as TAPER. The 100 MHz base is that of release 1.4
(81 nets).

The eight-lane count had risen from 92 to 163 with a tree of fewer
buffers, and five of its nets lay off the 1 um reach. Counted on the four
final DEFs at hand, the nets follow the TAPER segments of the clock nets
under the non-default rule, at 0.20 to 0.23 nets a segment:

.. list-table::
   :header-rows: 1

   * - layout
     - clock nets under the rule
     - TAPER segments (um)
     - nets counted
   * - 82.5 MHz, release 1.4 (9d4a8641)
     - 31
     - 433 (71)
     - 96
   * - 82.5 MHz, release 1.5 (392fbe23)
     - 24
     - 348 (77)
     - 69
   * - 100 MHz (22281dc3)
     - 26
     - 352 (58)
     - 81
   * - eight lanes (94857be6)
     - 78
     - 726 (165)
     - 163

The builder puts the rule on half of each tree's levels, never on the nets
at registers (its default), and the adopted eight-lane tree has 78 such
nets against 24 to 31 at four lanes;
each of their pins is reached by a TAPER wire at the default width and
spacing, beside which the router may place other nets. The nets off the 1 um
reach lie along the same TAPER wires, which run up to 2.3 um from the pin
that they reach. The eight-lane first pass (206a3990) was not rebuilt, so
its own count of tapers is not measured. The weakness stays open as before
(no limit judges the rule's spacing, and the coupling is in the extracted
parasitics that sign-off times).

Sign-off
--------

The record of the three 82.5 MHz configurations was renewed on the new
layouts by sign-off runs with ``--record`` limited to the checks that give
the recorded figures (size, placement, routing, corners, parasitics, slack,
clocks, SDC, constrained, exceptions, power and goals, with frozen at the
ECO and the metal revision), on the working tree after commit e53469f.
Every check run passed but the goals, which lacked the bench figures of the
checks left out; the bench figures in ``runs/signoff.csv`` stay those of
release 1.4, since RTL and bench are unchanged. The whole sign-off of all
eight configurations is the release run of release 1.5.

.. list-table:: sign-off figures of the 82.5 MHz configurations (setup at ss_100C_1v60, hold at ff_n40C_1v95)
   :header-rows: 1

   * - figure
     - release 1.4 base
     - ``vpc_slice``
     - ``vpc_slice_eco``
     - ``vpc_slice_metal``
     - limit
   * - final DEF
     - 9d4a8641
     - 392fbe23
     - 916413f3
     - 0b661e51
     -
   * - setup, hold (ns)
     - +1.114, +0.092
     - +1.265, +0.095
     - +1.265, +0.095
     - +1.265, +0.095
     - met
   * - clock skew, mean insertion (ns)
     - 0.503, 3.985
     - 0.368, 3.807
     - 0.383, 3.809
     - 0.368, 3.808
     -
   * - port skew (ns)
     - 0.340
     - 0.198
     - 0.199
     - 0.198
     -
   * - power, logic power (mW)
     - 72.640, 29.871
     - 72.040, 29.274
     - 72.051, 29.284
     - 72.045, 29.279
     - 74.0, 30.0
   * - cell area (um2)
     - 442,591
     - 436,821
     - 437,301
     - 436,821
     -
   * - cells changed
     -
     -
     - 134 (limit 300), 0 moved
     - 0, 49 nets rerouted
     -

The logic power margin at 82.5 MHz is now 0.73 mW (0.12 mW in release 1.4).

Whole sign-off of the 82.5 MHz configurations
---------------------------------------------

``make signoff-grade THREADS=8 CHECK_THREADS=8`` ran on a fresh clone of
commit 25d8e2c with an empty build folder, from 18:33 to 19:48 UTC (75
minutes; the three whole sign-off runs of the grade with its hand-off views
and own checks). It is not the release run of release 1.5, which signs off
all eight configurations at once. It ended with exit 0, and the clone's
final DEFs equal the development build's (392fbe23, 916413f3, 0b661e51).

::

   SIGNOFF PASS vpc_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS vpc_slice_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS vpc_slice_metal: 30 passed; not applicable: lock, rebuilt, levels, faults

DRC took 1,249 to 1,318 s a configuration with no marker, LVS 657 to 740 s
and was clean, and the static IR drop is 0.27% (4.78 mV) at all three. The
record check compared every figure with ``runs/signoff.csv`` and passed.
Lock is not applicable in a clone; ``signoff run --only lock`` passes at
the three configurations in the working tree. Own checks of the same run,
all passing: the cycle check (12 runs at each of the base, the ECO and the
metal revision), the directed cases, ``SCAN PASS: 16 chains`` at the base
and the metal revision, the four-state check, ``make measure`` (``core_clk``
register skew 0.310 ns), ``make density``, the issue loop
(``doc/issue_loop.rst``), the proof against release 1.3's RTL (892 of 892
points), the port-gate mutants (12 runs failed each), the ECO's and the
metal revision's proofs (1,002 of 1,002 points each), the ECO mutants, the
metal mutants (``clear_ignored`` by 4 runs, ``set_late`` by 1), ``make
metal-masks``, the M12 check and ``make pin-release`` (304 pins equal at all
three revisions).
