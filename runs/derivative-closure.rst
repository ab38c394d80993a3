Eight-lane derivative, closure
==============================

The first pass of ``vpc_slice_l8`` (``runs/derivative.rst``) signed off with
its ``core_clk`` tree built by the four-lane settings. This record covers the
cause of that tree's skew, the tree that replaced it, the placement of the
SRAM read data registers, and the worst paths before and after. The RTL is
that of commit a153592 throughout. Layout figures come from the development
build of commit 336664e, whose final DEF (94857be6) the later commits rebuild
unchanged, unless a table names another build.

Cause of the first pass's skew
------------------------------

``make tree-analysis GRADE=l8`` (``scripts/clock_sinks.tcl`` and
``scripts/tree_report.py``) lists every clock sink and tree cell with its
place and its arrival at the slow corner without derates, on the router's
extraction of a routed layout or on a stage's estimate. On the first pass's
routed layout (final DEF 206a3990) it reads:

.. list-table:: ``core_clk`` insertion by sink class, first pass, routed
   :header-rows: 1

   * - sinks
     - count
     - min / mean / max
     - spread
   * - free registers
     - 2,743
     - 4.085 / 4.509 / 4.713 ns
     - 0.628 ns
   * - registers behind the 108 register clock gates
     - 7,552
     - 4.218 / 4.563 / 4.741 ns
     - 0.524 ns
   * - spare flops
     - 30
     - 4.025 / 4.464 / 4.701 ns
     - 0.676 ns
   * - SRAM clock pins
     - 18
     - 4.133 / 4.373 / 4.604 ns
     - 0.471 ns

.. list-table:: register insertion by place, mean / spread in ns, bins of 409 x 411 um, north row first
   :header-rows: 1

   * - x 0
     - 409
     - 818
     - 1,227
     - 1,636
     - 2,045
     - 2,454
     - 2,863 um
   * - 
     - 4.08/0.00
     - 4.24/0.01
     - 4.33/0.34
     - 4.57/0.10
     - 4.55/0.30
     - 4.41/0.16
     - 4.42/0.23
   * - 
     - 4.38/0.39
     - 4.41/0.11
     - 4.52/0.10
     - 4.62/0.26
     - 4.60/0.32
     - 4.54/0.36
     - 4.50/0.30
   * - 4.38/0.11
     - 4.36/0.16
     - 4.36/0.20
     - 4.29/0.39
     - 4.58/0.29
     - 4.58/0.31
     - 4.54/0.33
     - 4.51/0.23

The west half of the die (ingress parser, issue sequencer, banks 0 and 1)
arrives up to 0.3 ns before the band's middle (register file, corner-turn
staging). Every class spreads over 0.47 to 0.68 ns on its own, so no class
or gate sets the skew. The gates sit by their registers: the median
distance from a gate to its registers' centroid is 19 um and the largest is
120 um (lane 1's chain gate, whose 208 registers reach 521 um). The builder
balanced the gated branches by their depth: their clock pins are reached at
2.923 to 3.910 ns, and the time from a gate's clock pin to its registers is
0.415 to 1.756 ns.

The branches of the two extreme registers are 11 and 12 levels deep, each
level 0.2 to 0.5 ns. The earliest, ``spare08_flop`` at (706, 1,185) um,
arrives at 4.025 ns through a single-load ``clkbuf_16``; the latest,
``u_corner_turn.g_stage[17].value[6]`` at (1,760, 981) um, at 4.741 ns
through its gate and two levels below it.

The same tree, timed on the placement estimate that the builder worked
with (``make tree-analysis CHECK_DB=build/vpc_slice_l8/cts.odb``), reads
0.345 ns of skew (4.165 to 4.509 ns). Routing added the rest. Register by
register, the placement estimate foretells the routed arrival poorly: the
correlation is 0.36 and the residual spreads by 0.094 ns (standard
deviation). Each tree stage's delay came out between 0.047 ns faster and
0.060 ns slower than its estimate, the long trunks on met3 and met4 faster
and the short nets in the crowded band slower, and these errors add up down
11 to 12 levels. The global-route estimate of the same layout foretells the
routed arrivals with a correlation of 0.89, so the error lies in the wire
values of the placement estimate, the platform's values scaled by corner
(``flow/open.tcl``), which know neither the coupling of neighbouring wires
nor the layer that a net takes.

Attempts
--------

Each attempt was built from the first pass's placed database (commit
f5e91a0's flow) through ``make final`` with one change, and judged by
``make tree-analysis`` on the routed layout and by sign-off's parasitics,
slack, clocks and power groups (``signoff run ... --only
parasitics,slack,clocks,power``, own ``--out``). The register skew is that
of ``make tree-analysis`` (as ``make measure`` reads it); sign-off's figure
is the skew between registers joined by a timed path, derates included.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 14 16

   * - tree
     - register skew
     - sign-off skew
     - setup
     - hold
     - power / logic
     - buffers, insertion
   * - first pass, platform wire values
     - 0.716 ns
     - 0.773 ns
     - +0.527 ns
     - +0.071 ns
     - 113.08 / 48.87 mW
     - 1,683, 4.55 ns mean
   * - no skew on purpose (``-useful_skew 0 -may_skew 0``)
     - 0.710 ns
     - not run
     - +0.353 ns (route)
     - not run
     - not run
     - the same tree
   * - ``repair_clock_tree`` after detailed route, on the extraction
     - 0.497 ns
     - not run
     - +0.347 ns (route)
     - not run
     - not run
     - 80 clock cells changed, insertion +0.3 ns
   * - ``repair_clock_tree`` after global route
     - 586 to 572 ps by its own count
     - not run
     - -0.278 ns (estimate)
     - not run
     - not run
     - the stage failed the overflow check
   * - built on the kit's maximum extraction rules
     - 0.279 ns
     - 0.320 ns
     - +1.165 ns
     - +0.077 ns
     - 115.00 / 50.79 mW
     - 1,759, 3.93 ns mean
   * - built on the kit's nominal extraction rules (adopted)
     - 0.311 ns
     - 0.321 ns
     - +0.999 ns
     - +0.097 ns
     - 113.06 / 48.85 mW
     - 1,612, 3.58 ns mean

Without skew on purpose the builder made the same tree: it had spent none.
The repair after detailed routing evens the routed tree by adding delay, and
on the trees built on extraction rules every one of its rounds was undone.
The repair at global route cost 0.28 ns of setup on the estimate.

Built on extraction rules (``set_extraction_rules_file`` before the tree),
the estimates foretell the router's extraction, and the tree is balanced
against the wires as they will be. On the adopted tree the placement
estimate with the nominal rules reads 0.259 ns and correlates with the
routed arrivals at 0.89 (residual 0.022 ns), where the platform's values
read 0.606 ns on the same tree and correlate at 0.36.

The maximum rules balance best, but the builder sizes the tree for the slow
corner's resistance: 32 more ``clkbuf_16`` and 101 more ``clkbuf_8``, 0.85 mW
more clock power, and 1.0 mW more in the repairs after it, which puts the
layout over both power goals (at most 115.0 and 50.0 mW). Four ways to give
that back were built on it, none within the goals:

.. list-table::
   :header-rows: 1

   * - on the tree of the maximum rules
     - register skew
     - setup
     - power / logic
   * - platform values for the stage's repairs
     - 0.283 ns
     - +1.080 ns
     - 115.06 / 50.85 mW
   * - no setup margin in the tree's stage
     - 0.270 ns
     - +1.290 ns
     - 115.46 / 51.25 mW
   * - ``repair_timing -recover_power 100`` after the tree
     - 0.279 ns
     - +0.591 ns
     - 114.42 / 50.21 mW
   * - the same after global route
     - 0.272 ns
     - +1.007 ns
     - 114.86 / 50.65 mW

The nominal rules keep the forecast of where and on which layer the wires
run, and size the tree for nominal resistance, as the platform's values did.
That tree has 71 buffers fewer than the first pass and draws 0.33 mW less
clock power (12.42 against 12.75 mW), and the layout's power equals the
first pass's.

Placement changes move the result. With the nominal rules, three other
placements read 0.345 ns (the placer's routability mode aiming at 90% of
the routing capacity), 0.401 ns (that mode and strips for all nine read
registers) and 0.433 ns (a strip for the corner-turn read register, see
below). The builder's bound stays 0.4 ns, so a placement change in the
derivative has to be judged again by ``make tree-analysis`` on its routed
layout.

The tree as built
-----------------

``flow/vpc_slice_l8.tcl`` sets ``clock_tree_wires nominal``, and
``flow/cts.tcl`` then reads the kit's nominal extraction rules before the
tree is built, for the tree and the repairs of its stage. Every other
setting of the tree is the four-lane one (``flow/settings.tcl``): leaf
clusters of at most 30 registers within 100 um, a sink slew of 0.25 ns, a
skew bound of 0.4 ns, ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16`` with a
``clkbuf_16`` root. The four-lane grades keep the platform's values, so
their layouts are unchanged (final DEFs 9d4a8641 and 22281dc3 rebuilt with
this flow).

.. list-table:: ``core_clk`` insertion by sink class, routed, adopted tree
   :header-rows: 1

   * - sinks
     - count
     - min / mean / max
     - spread
   * - free registers
     - 2,743
     - 3.428 / 3.563 / 3.673 ns
     - 0.246 ns
   * - gated registers
     - 7,552
     - 3.401 / 3.577 / 3.712 ns
     - 0.311 ns
   * - spare flops
     - 30
     - 3.458 / 3.583 / 3.671 ns
     - 0.212 ns
   * - SRAM clock pins
     - 18
     - 3.512 / 3.613 / 3.715 ns
     - 0.202 ns

Insertion fell from 4.55 to 3.58 ns (mean) and the depth from 11 to 12
levels to 9 to 10. Every bin of the place table lies within 3.52 to 3.65
ns. The spare flops now sit within the registers' range, on branches
balanced with their neighbours, without a setting of their own. The
earliest register is ``u_egress_buffer.header[3]`` (3.401 ns, behind the
header gate) and the latest ``u_sample_regfile.dist_sample[184]`` (3.712
ns, behind the distance-select gate, whose 192 registers reach 515 um and
take four levels below it).

The timer's ``report_clock_skew`` on the routed layout (router's extraction,
slow corner, OCV derates) reads 2.248 ns for setup and 1.541 ns for hold.
Both are set by a clock gate's enable check, from
``u_sample_regfile.active`` (clock at 3.776 ns) to the clock pin of the
distance-select gate (1.766 ns): the builder reaches each gate early by the
depth of the branch below it, and the report counts the gate's pin as a
register. Between registers, sign-off's clock check reads 0.321 ns of skew
on timed paths, derates included, and every gate's enable path meets setup
and hold.

The four-lane trees were built the same way as the first pass's. On the
82.5 MHz grade's released layout (final DEF 9d4a8641) the placement estimate
with the platform's values reads 0.251 ns of register skew on the built tree,
the routed layout 0.452 ns, and the correlation is 0.50; with the nominal
rules the estimate reads 0.395 ns and correlates at 0.96. The cause found
here applies to them. Their trees stay as released.

Read data registers
-------------------

``make read-registers GRADE=l8`` gives each SRAM's read data register
against its read data pins (``runs/derivative.rst``, Layout readings before
the tree design). In the first pass the eight banks' registers lie 33 to 132
um (mean) from their pins and the corner turn's 317 um, at its SRAM's
north-east corner, pulled east towards the staging that it feeds. Every
read data path has more than 4.4 ns of setup slack in its half cycle.

The flow can place a read data register in a strip along its SRAM's read
data pins (``read_register_macros`` and ``read_register_strip`` in
``flow/settings.tcl``, applied in ``flow/global_place.tcl``): its flops are
found through the nets of the SRAM's ``dout1`` pins and put in an inclusive
region 20 um deep beside the pins, which the global placer keeps. The
regions are made before global placement, since the scan swap replaces the
flops and drops them from any group made earlier. Two uses were built with
the adopted tree:

.. list-table::
   :header-rows: 1

   * - read registers placed by their SRAMs
     - effect on the read path
     - effect on the rest
   * - the corner turn's only
     - 317 to 77 um from its pins (mean), delay 0.708 to 0.774 ns and slack
       +4.588 to +4.631 ns on the router's extraction
     - register skew 0.433 ns, setup -0.028 ns after detailed route (worst
       path from the ingress parser's header to the corner-turn SRAM's write
       address, 1,819 um of wire)
   * - all nine
     - each within its strip
     - global route over capacity at four gcell edges in the band (the
       stage stops)

The read data paths gain nothing that they need, and the constrained flops
change the whole placement: the band's congestion and the worst paths move
with it. The derivative therefore leaves the read registers to the placer
(``read_register_macros`` empty), and the specification states the
placement as built.

Where the corner turn's neighbours lie
--------------------------------------

In the adopted layout, as in the first pass, the corner-turn staging (792
flops), the register file (811) and the selects (384) lie together at x
1,693 to 2,283 um, centroids about 1,750 um east of the corner-turn SRAM's
read port at (367, 1,173) um, among the lanes that they feed. The issue
sequencer's 52 flops spread from x 830 to 1,683 um. Only the read data
register sits by the SRAM. The staging is fed by the read register over the
band, a path with more than 5.8 ns of slack, while the staging, the register
file and the selects feed all eight lanes every cycle over wires that this
placement keeps short.

Setup by stage
--------------

``make stage-paths GRADE=l8`` on the adopted layout reads, for ``core_clk``
in the flow's constraints:

.. list-table::
   :header-rows: 1

   * - stage
     - first pass (f5e91a0)
     - adopted tree (336664e)
   * - after the tree, placement estimate
     - +0.671 ns
     - +0.938 ns
   * - after global route and its repair, global-route estimate
     - +0.083 ns
     - +0.565 ns
   * - after detailed route, router's extraction
     - +0.353 ns
     - +0.836 ns

The first pass's drop at global route and its recovery after detailed
route come from the global-route estimate, which put about twice the
extracted capacitance on the short nets between single-strength gates
(lane 0's 36-stage accumulator path lost 0.70 ns there), and from a setup
repair of that stage that was taken back because it cost hold slack
(``runs/derivative.rst``, Setup slack by stage). The adopted layout drops
0.37 ns at global route for the same reason, from a start 0.27 ns higher,
since its tree costs the worst paths less skew: their worst endpoint after
the tree (lane 0's multiplier, ``dist_pipe`` to ``product``) takes 27 cell
stages and 0.58 ns of skew, and after detailed routing the worst are the
lanes' multipliers with 24 stages and 0.07 to 0.27 ns of skew.

Worst paths at sign-off
-----------------------

``make worst-paths GRADE=l8`` on the adopted layout, with the parasitics of
its sign-off run with ``--record`` (Sign-off, below), gives +0.997 ns of
setup and +0.097 ns of hold, against sign-off's +0.999 and +0.097 ns. The
columns are those of ``runs/derivative.rst`` (Worst paths at sign-off),
which lists the first pass's ten paths, with the routed length of the
path's nets added.

.. list-table::
   :header-rows: 1

   * - setup, slow corner
     - stages
     - cells / wires / skew
     - wire (pin to pin, longest, routed), wire load
     - slack
   * - ``g_lane[3]`` ``mantissa_q[1]`` to ``product_qq[19]``
     - 24
     - 10.004 / 0.016 / 0.286 ns
     - 286 um, 63 um, 480 um, 86 fF
     - +0.997 ns
   * - ``g_lane[3]`` ``mantissa_q[1]`` to ``product_qq[20]``
     - 24
     - 10.002 / 0.016 / 0.286 ns
     - 289 um, 63 um, 479 um, 86 fF
     - +1.012 ns
   * - ``g_lane[2]`` ``mantissa_i[2]`` to ``product_qi[20]``
     - 24
     - 10.190 / 0.010 / 0.048 ns
     - 302 um, 38 um, 455 um, 87 fF
     - +1.055 ns
   * - ``g_lane[2]`` ``mantissa_i[2]`` to ``product_qi[21]``
     - 24
     - 10.394 / 0.010 / 0.044 ns
     - 303 um, 38 um, 458 um, 87 fF
     - +1.066 ns
   * - ``g_lane[3]`` ``mantissa_q[1]`` to ``product_qq[21]``
     - 25
     - 10.128 / 0.017 / 0.286 ns
     - 298 um, 63 um, 490 um, 88 fF
     - +1.071 ns

.. list-table::
   :header-rows: 1

   * - hold, fast corner (to the scan input ``SCD``)
     - stages
     - cells / wires / skew
     - wire (pin to pin)
     - slack
   * - ``g_lane[0]`` ``chain_i[0][1]`` to ``scaled_q[2]``
     - 1
     - 0.216 / 0.000 / 0.133 ns
     - 21 um
     - +0.097 ns
   * - ``g_lane[0]`` ``chain_i[0][8]`` to ``scaled_q[0]``
     - 1
     - 0.217 / 0.000 / 0.131 ns
     - 31 um
     - +0.100 ns
   * - ``u_egress_buffer`` ``g_entry[1].word[58]`` to ``g_entry[7].word[31]``
     - 1
     - 0.199 / 0.000 / 0.113 ns
     - 16 um
     - +0.100 ns
   * - ``g_lane[5]`` ``dist_pipe[2][19]`` to ``g_lane[3]`` ``chain_i[1][6]``
     - 1
     - 0.219 / 0.000 / 0.136 ns
     - 49 um
     - +0.101 ns
   * - ``g_lane[5]`` ``dist_pipe[1][9]`` to ``g_lane[3]`` ``chain_q[1][24]``
     - 1
     - 0.219 / 0.000 / 0.131 ns
     - 38 um
     - +0.105 ns

The worst setup paths are still inside single lanes, and cell stages still
limit them, but they are now the multipliers (``mantissa`` to ``product``,
24 or 25 stages, 10.0 to 10.4 ns of cells). The first pass's two worst,
lane 1's interpolator paths of 14 and 15 stages, lost 0.344 ns to skew
there, and no interpolator path is now among the five. The skew on the five is
0.04 to 0.29 ns, against 0.07 to 0.44 ns before, and no wire exceeds 63 um.
The worst hold paths are still one-stage scan connections to a neighbour's
``SCD``, two of them between lanes 5 and 3 where a chain crosses, and skew
still limits them: the capture clock is 0.11 to 0.14 ns later than the
launch clock, against 0.12 to 0.21 ns in the first pass. No SRAM path is
among either five.

Global route at the staging and register file
---------------------------------------------

Of the 21 layouts built for this record, 8 stopped at the global route
stage's overflow check (design review D9): 1 to 12 gcell edges over their
adjusted capacity, all between x 1,900 and 2,100 um and y 840 and 1,080 um,
over the corner-turn staging, the register file and the selects, where
about 2,000 flops and their multiplexers are placed within some 460 x 480
um. Every edge had free tracks (GRT-9010). Changes of placement (read
register strips), of the stage's repairs (margins, power recovery) and of
the tree's slew aim each tipped it. The placer's routability mode aiming at
90% of capacity removed it in the four layouts built with it, at 1.0 mW more
power (114.05 against 113.06 mW) and 0.345 ns of skew, and is not used: the
adopted layout routes with no edge over capacity.

Sign-off
--------

The record of both configurations was renewed on the adopted layout by
sign-off runs with ``--record`` limited to the checks that give the
recorded figures (size, placement, routing, corners, parasitics, slack,
clocks, SDC, constrained, exceptions and power, with frozen and the goals at
the ECO), on the working tree of commit b718d6f, whose
``runs/signoff.csv`` commit e4f1778 holds. Every check run passed, but
for the goals in the two short runs that recorded the logic power (power,
goals and record alone), which lacked the figures of the checks left out.
The
bench figures are those of the first pass's record, since the RTL and bench
are unchanged. The ECO's frozen check reads the except list regenerated
from the ECO on this base (``make eco-except GRADE=l8``, 73 names). The
whole sign-off of both configurations is part of release 1.4
(``runs/release-1.4.rst``).

.. list-table:: sign-off figures (setup at ss_100C_1v60, hold at ff_n40C_1v95, power at the workload)
   :header-rows: 1

   * - figure
     - ``vpc_slice_l8`` first pass (f5e91a0)
     - ``vpc_slice_l8``
     - ``vpc_slice_l8_eco``
     - limit
   * - setup slack
     - +0.527 ns
     - +0.999 ns
     - +1.002 ns
     - 0
   * - hold slack
     - +0.071 ns
     - +0.097 ns
     - +0.097 ns
     - 0
   * - ``core_clk`` register skew on timed paths
     - 0.773 ns
     - 0.321 ns
     - 0.320 ns
     -
   * - ``core_clk`` insertion, mean over registers (``make tree-analysis``)
     - 4.55 ns
     - 3.58 ns
     - not read (tree kept)
     -
   * - power
     - 113.08 mW
     - 113.06 mW
     - 113.07 mW
     - 115.0 mW
   * - logic power
     - 48.87 mW
     - 48.85 mW
     - 48.86 mW
     - 50.0 mW
   * - clock power
     - 12.75 mW
     - 12.42 mW
     - 12.42 mW
     -
   * - cell area
     - 613,475 um2
     - 620,309 um2
     - 621,029 um2
     -
   * - wire length
     - 3.281 m
     - 3.306 m
     - 3.320 m
     -
   * - ECO cells changed (added and moved)
     -
     -
     - 178
     - 300

The project's own checks ran on the same build (``GRADE=l8``): the cycle
check passed its 24 runs (base and ECO), the directed runs their four, scan
shift its 16 chains, the four-state check both starts, and the density check
with li1 at 42.5% clear against 40%. The base and the ECO netlists are
proved equal to their RTL (1,066 of 1,066 points each), the floorplan check
passed, and the two port-gate mutants and both ECO mutants were caught.
``make issue-loop GRADE=l8`` reads +4.504 ns of setup into the issue
decision and +3.190 ns out of it on the routed base, +0.883 and +0.428 ns of
hold, with its 158 loads behind 37 buffers and inverters in 14 levels.

The check of design review M15 (``make clock-spacing-nets GRADE=l8``) finds
163 nets within the clock rule's spacing of a clock wire on this layout,
against 92 in the first pass. Every shape of 158 of them lies within 1 um of
a clock cell pin (127 on met1), and the other five lie within 2.3 um of a
clock buffer's output, on met2 to met4 beside the wire that leaves it. Every
shape counted is beside clock wire that the DEF writes as TAPER, as in the
first pass. Why the count rose with a tree of fewer buffers (1,612 against
1,683 on ``core_clk``) was not traced.
