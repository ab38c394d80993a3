Speed grade 100 MHz: timing closure
===================================

The grade is the released RTL laid out for a 10.0 ns core clock with 0.300
ns of setup uncertainty, on the 82.5 MHz grade's outline, macro places, pins
and power grid. Release 1.0's layout would miss 10 ns on 128 core endpoints
(doc/spec.rst, and its sign-off at 82.5 MHz less 2.057 ns): 119 in the lanes
at -0.82 ns, where the multipliers are mapped as ripple arrays, and 9 from
the parser's header decode to the ingress FIFO pop and the corner-turn write
at -0.53 ns. Every run below was made with ``make GRADE=100mhz`` at eight
threads, in a build folder of its own, and read at placement and global
route before any detailed routing.

Slack is the worst of ``core_clk`` at ss_100C_1v60 in the flow's reports
(``build/vpc_slice_100mhz/reports``): ideal clocks at placement, the built
tree on placement estimates after the tree, global-route estimates after
repair, and the router's own extraction at the end.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed
     - tree
     - global route
     - overflow
     - final
   * - ``g1``, commit a31cc2f
     - synthesis at the grade's period, released flow
     - +1.242
     - +0.470
     - +0.112
     - 3 edges
     - not routed
   * - ``g2``
     - synthesis keeps 0.45 ns for the clock tree
     - +1.545
     - +0.818
     - +0.500
     - 1 edge
     - not routed
   * - ``g3``
     - as g1, synthesis at high effort
     - netlist equal to g1's
     -
     -
     -
     -
   * - ``g4``
     - g2, placement density 0.55
     -
     -
     - +0.053
     - 1 edge
     - not routed
   * - ``g5``, commit 1403acb
     - g2, placement density 0.50
     -
     -
     - +0.429
     - 0
     - +0.691
   * - ``g6``, commit 957f336
     - g5 with the 82.5 MHz grade's pins
     - +1.298
     - +1.041
     - +0.768
     - 1 edge
     - not routed
   * - ``g7``
     - g6, routability-driven placement at 0.50 and 0.60
     - +1.537, +1.241
     -
     - +0.519, +0.729
     - 1 edge each
     - not routed
   * - ``g8``, commit 201a0cb
     - g6 at density 0.60, global-route reserves 0.05, 0.05, 0, 0
     - +1.241
     -
     - +0.734
     - 0
     - +0.992

Synthesis
---------

The synthesis of g1 read the grade's flow constraints (10.0 ns, 0.300 ns
uncertainty, 5% derates) and met them by its own estimate with 0.19 ns to
spare, with its latest path from the parser's header register to the
ingress FIFO's read pointer. Synthesis times paths with ideal clocks. At the
first global route of g1, before repair, the same endpoints had -0.245 ns,
and the path classes under 0.3 ns were::

    count  worst   startpoint -> endpoint
       4  -0.245  u_ingress_parser.header[*] -> u_ingress_fifo.read_gray[*]
      41  -0.227  g_lane[*].u_lane.mantissa_i[*] -> g_lane[*].u_lane.product_ii[*]
      23  -0.113  g_lane[*].u_lane.accumulate_first -> g_lane[*].u_lane.chain_q[*][*]
      23  -0.108  g_lane[*].u_lane.accumulate_first -> g_lane[*].u_lane.chain_i[*][*]
      78  -0.103  g_lane[*].u_lane.product_qq[*] -> g_lane[*].u_lane.scaled_i[*]
      38  +0.043  g_lane[*].u_lane.mantissa_i[*] -> g_lane[*].u_lane.product_qi[*]

The 0.43 ns between the two is what the built tree takes from a path: its
skew, and the 5% derate on the branches below the common point of a tree
with about 3.5 ns of insertion. The grade's synthesis constraints
(``constraints/synth_100mhz.sdc``) therefore add 0.45 ns of setup
uncertainty on the core clock, for synthesis alone. With the tighter
target, synthesis rebuilt the lane products and accumulator chains and the
parser's decode for depth, as delay-aware rewriting and balancing do (the
talk "AIG", sections 3.2.1 and 3.2.3: rewriting within the slack of each
node, and balancing that lowers depth without adding area), and its
estimate gained 0.29 ns for 0.006% more cell area. Placement gained 0.30
ns, the tree 0.35 ns and global route 0.39 ns. A build at higher effort (g3) gave the same netlist, since the
synthesis kept its medium build as the better one.

Routing
-------

With the grade's faster arithmetic and 279 more hold buffers, one spot of
the band between the bank rows, near x 1850 um and y 850 um, crowds the
global route. The edges there carry the sample register file's line buses,
the lanes' result buses and the core clock's trunk. g1 to g7 each ended the
last global route with one to three gcell edges over their adjusted
capacity, all with free tracks, at every density tried and with
routability-driven placement. Lower density spread the cells (g5 had no
overflow), but g6, the same settings with the released pins, overflowed
again, so density alone was not a margin. The layer reserves were set for
the 82.5 MHz grade, whose first route overflowed by some 300 tracks with the
stock cuts; with 12% of the tracks in use over the die the grade's reserves
are smaller (``flow/vpc_slice_100mhz.tcl``), and g8 routes without overflow
at the released density, with its tightest gcell at 119% of what detailed
routing fills, over 0.9% of the die. Detailed routing ended with no
violation.

Result
------

On g8 the worst core paths after routing, extracted, were::

    count  worst   startpoint -> endpoint
       1  +0.992  u_ingress_parser.header[*] -> u_ingress_parser.u_beat_gate.u_cell/GATE
      16  +1.160  g_lane[*].u_lane.mantissa_q[*] -> g_lane[*].u_lane.product_qq[*]
       6  +1.166  g_lane[*].u_lane.accumulate_first -> g_lane[*].u_lane.chain_i[*][*]
      22  +1.300  g_lane[*].u_lane.mantissa_i[*] -> g_lane[*].u_lane.product_ii[*]
       2  +1.301  u_ingress_parser.header[*] -> u_ingress_fifo.read_gray[*]
       8  +1.315  u_ingress_parser.header[*] -> u_corner_turn.write_address[*]

and 104 core endpoints lie within 1.5 ns. Sign-off's timing and layout
groups on g8 (``signoff run signoff/vpc_slice_100mhz.toml --only
timing,layout``) passed 15 of 15 checks, with setup slack +1.121 ns, hold
slack +0.091 ns, 113.5 mW at the workload (an estimate, typical-only SRAM
model) and the IR check passing. No endpoint failed, so no ECO stage of
timing repair was needed on the routed database.

The RTL did not change. The equivalence proof of the placed grade against
the RTL proved 924 of 924 compare points (``make GRADE=100mhz equivalence``).
``make GRADE=100mhz pin-compare`` found the outline and 304 pins with 656
shapes equal to the 82.5 MHz grade's abstract. The same target failed on
g5, whose pins the flow had placed anew (263 differences), and on a copy of
the abstract with one pin moved by 1 um.

Not run here: the whole sign-off and DRC of the grade, which are in
``runs/release-1.1.rst``.
