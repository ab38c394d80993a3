Metal-only change of release 1.3
================================

Release 1.3 adds a metal-only revision to each grade, made on the grade's
routed base from its spare cells (``doc/spec.rst``, Metal revision, and
Floorplan, Spare modules). The change F1 adds the sticky flag
``window_restarted`` in bit 87 of the status report. ``make metal`` runs
``eco/metal.tcl`` on the base's final database, routes the changed nets in a
session of their own, splices them back and extracts and checks the result
in ``eco/metal_final.tcl``. The figures below come from the development
copies of commit f1299b7 unless another commit is named.

Spare modules
-------------

The spares stage places 106 modules at 82.5 MHz and 111 at 100 MHz, with 30
spare flops on ``core_clk`` and 4 on ``link_clk`` at each grade. A first
version covered only the cells and pins placed at its stage. Repair and the
tree later put buffers into the free core, and 16 of them lay over 200 um
from every module (the worst at 337 um). The modules now cover every bin of
the free core, which takes the count well above the plan's estimate of about
60 modules and 900 cells, to 1,518 cells at 82.5 MHz (design review M10 and
M11). ``make fpcheck`` on the placed DEF counts the modules of each control
unit by the register nearest the module's centre.

.. list-table::
   :header-rows: 1

   * - modules counted for the unit
     - 82.5 MHz
     - 100 MHz
   * - ``u_ingress_parser``
     - 7
     - 11
   * - ``u_corner_turn``
     - 16
     - 21
   * - ``u_issue_sequencer``
     - 6
     - 5
   * - ``u_egress_buffer``
     - 18
     - 15
   * - ``u_ingress_fifo``
     - 15
     - 12
   * - along the band's line, widest gap
     - 14, 321.1 um
     - 13, 321.1 um
   * - farthest placed cell from a module
     - 190.4 um
     - 196.3 um

With the spares the placed netlist proves equal to the RTL (``make
equivalence``: 1,002 of 1,002 points, 8,942 registers in the reference and
8,976 in the netlist at 82.5 MHz, the difference being the 34 spare flops),
the scan simulation passes with the spare flops in the chains (``SCAN PASS:
16 chains``), and the placement's utilization reads 44.2%.

The spare flops join the free leaves of the rebuilt trees, all 34 of them at
82.5 MHz. The table compares the trees with release 1.2's, from ``make
tree-power`` on the database after the tree (typical library, placement
estimate) and ``make measure`` on the final layout.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` unless named
     - 82.5 MHz, release 1.2
     - 82.5 MHz, spares
     - 100 MHz, release 1.2
     - 100 MHz, spares
   * - register skew (ns)
     - 0.512
     - 0.452
     - 0.445
     - 0.569
   * - buffer levels
     - 7 to 10
     - 7 to 10
     - 8 to 10
     - 6 to 9
   * - buffers, free and gated
     - 266, 851
     - 376, 924
     - 351, 939
     - 406, 991
   * - free-buffer power (mW)
     - 5.400
     - 5.647
     - 6.897
     - 6.722
   * - power of all buffers (mW)
     - 7.246
     - 7.362
     - 9.466
     - 9.261
   * - ``link_clk`` register skew (ns)
     - 0.296
     - 0.311
     - 0.297
     - 0.215

At 82.5 MHz the free part of the tree grew by 110 buffers and 0.247 mW,
about 7 uW for each spare flop against the 3.2 uW that the plan allowed for
a flop's share of the tree. At 100 MHz the rebuilt tree came out 0.175 mW
lower. The builder's result moves with its placement by more than the spares
cost, as the plan expected, and the power goals are left to sign-off.

Mapping of F1 onto spares
-------------------------

The script takes free spares only: a gate whose output is unloaded, or a
flop whose data input is still on its tie cell. It taps register outputs
through their repair trees, and only nets without wiring on met4 or above.
The counters' clear is an AND of eight terms of the parser's beat register,
built from NAND2, NOR2 and inverters by polarity. An OAI21 and an inverter
form the flag's next state, which enters the flag flop through the module's
delay cell for hold, since the spare flop sits on an ungated leaf. Bit 87
is spliced on the net of the egress entries' common tree whose driver is
nearest a free AOI21. The AOI21 takes the flag on A1, bit 107 on A2 and the
old bit on B1, and an inverter follows it, with a spare buffer after that
when the loads lie over 60 um away. The flag's wire runs to the splice over
spare ``buf_4`` cells at most 400 um apart, the chain with the fewest
buffers found by a breadth-first search, and any far load gets a spare
buffer beside its driver. No cell is added or moved. The change report at
82.5 MHz gives::

    register u_ingress_parser.window_restarted is spare flop spare04_flop at (561.4, 556.2)
    status bit 87 spliced at rebuffer10917 (inv_2) on net10686, bit 107 from net7829
    flag wire hops: spare101_buf_1 (519, 322), spare76_buf_1 (819, 363), spare05_buf_1 (881, 578), spare19_buf_1 (988, 611), spare37_buf_1 (1152, 815), spare38_buf_1 (1473, 815), spare39_buf_1 (1794, 815), spare14_buf_1 (2073, 796), spare41_buf_1 (2435, 815)
    spares used: 28 (1 sdfrtp, 4 nor2, 3 nand2, 15 buf, 1 o21ai, 2 inv, 1 dlygate4sd3, 1 a21oi)

.. list-table::
   :header-rows: 1

   * - spares used
     - 82.5 MHz
     - 100 MHz
   * - ``sdfrtp``
     - 1
     - 1
   * - ``nand2_1``
     - 3
     - 3
   * - ``nor2_1``
     - 4
     - 4
   * - ``inv_1``
     - 2
     - 4
   * - ``o21ai_1``
     - 1
     - 1
   * - ``a21oi_1``
     - 1
     - 1
   * - ``dlygate4sd3_1``
     - 1
     - 1
   * - ``buf_4``
     - 15
     - 16
   * - all
     - 28 of 1,518
     - 31 of 1,588

The flag flop keeps its spare's name, so ``make metal-equivalence`` states
the pair (``spare04_flop`` in the layout is
``u_ingress_parser.window_restarted$_DFFE_PP0P_`` of the patched RTL's
synthesis) and proves 1,002 of 1,002 points against the patched RTL.

Routing
-------

``scripts/metal_route.py`` splits the patched DEF so that only the nets
whose pins changed are routed, with every other net held as special wiring.
``flow/metal_route.tcl`` routes them on met1 to met3 alone, and the result
is spliced into the patched DEF. Before routing the script stops if a cell
was added or moved or a changed net has wiring on met4 or above. After
routing it stops on any router violation, on held wiring that changed and on
wiring above met3. The route is tried up to three times, and each retry
passes over the spares next to a router violation or without pin access
(``scripts/metal_avoid.py``). At 82.5 MHz the first attempt routed. At 100
MHz the first left 6 violations near ``spare39`` and ``spare40``, and the
second routed.

.. list-table::
   :header-rows: 1

   * - changed nets and their wire
     - 82.5 MHz
     - 100 MHz
   * - nets
     - 53
     - 56
   * - met1
     - 343.5 um
     - 304.6 um
   * - met2
     - 1,891.5 um
     - 2,017.8 um
   * - met3
     - 4,052.8 um
     - 4,173.5 um

The revision's own record (``reports/metal_record.txt``) names the layers
of the removed and new wiring: li1, mcon, met1, via, met2, via2 and met3, li1
only as the enclosures of the vias onto cell pins. ``make metal-masks``
(``scripts/mask_diff.py``) compares the revision's GDS with its base's on
every layer, merged over the whole hierarchy, and fails where a layer
outside mcon, met1, via, met2, via2 and met3 differs. On the layouts of
commit b46a561:

.. list-table::
   :header-rows: 1

   * - layer (GDS)
     - 82.5 MHz, shapes that differ
     - 100 MHz, shapes that differ
   * - mcon (67/44)
     - 315
     - 317
   * - met1 (68/20)
     - 2,076
     - 2,421
   * - via (68/44)
     - 283
     - 267
   * - met2 (69/20)
     - 2,897
     - 2,946
   * - via2 (69/44)
     - 373
     - 364
   * - met3 (70/20)
     - 1,425
     - 1,361
   * - the other 45 layers, li1, via3, met4, via4 and met5 among them
     - none
     - none

On the 82.5 MHz ECO revision, whose new cells change the base layers, the
same comparison fails with 13 layers outside the allowed masks (li1, nwell,
via3 and met4 among them).

Antenna
-------

The scratch route's antenna check reads 0 violations at both grades. The flag's
wire, some 2.1 to 3.0 mm long, is broken by the band's spare buffers into
segments of at most 400 um, within the limit of met3 into a buffer or AOI21
input. No diode was used.

Timing
------

Slack in ns from the flow's own report after extraction, at the slow corner
with the max rules and the fast corner with the min rules.

.. list-table::
   :header-rows: 1

   * - layout
     - ``core_clk`` setup, slow
     - ``core_clk`` hold, fast
   * - 82.5 MHz base, final
     - +1.023
     - +0.101
   * - 82.5 MHz metal revision
     - +1.017
     - +0.102
   * - 100 MHz base, final
     - +0.875
     - +0.076
   * - 100 MHz metal revision
     - +0.866
     - +0.079

Electrical limits
-----------------

Sign-off's electrical check failed on the first 82.5 MHz layout, which used
20 spares::

    fail slew/func/ss_100C_1v60: 14 pins over; worst spare41_a21oi_1/B1 1.296 ns (at most 0.75), _22028_/Y 1.296 ns (at most 0.75)

The old bit 87 reached the spare AOI21 from a ``nand4_1`` (``_22028_``), and
the restart tap (1.205 ns) and the flag flop's output (1.132 ns) drove their
far loads alone. The script of commit f1299b7 splices bit 87 where the
driver is nearest a free AOI21, buffers the spliced bit when its loads lie
over 60 um away and feeds each far load through a spare buffer beside its
driver (design review M7). ``eco/metal_final.tcl`` now stops on any slew or
capacitance miss on a changed net. It reads none on the 56 changed nets at
100 MHz, nor at 82.5 MHz::

    metal revision: no slew or load miss on the 53 changed nets

Runs that failed
----------------

- The first placement of the modules left 16 repair buffers over 200 um
  from every module (above, design review M10).
- With the four restart cases as runs of their own, the metal
  configuration's bench passed 20 of 20 items with 16 runs, and sign-off's
  design check then failed with ``bench/runs: 16 runs (at most 12)``. One
  run (``+test=restart``) now holds the four cases, and the metal design
  files keep the base's runs without the second seed of ``reset_min``
  (design review M6).
- The scan trace found no reset value for the spare flops, which have no
  register in the RTL. A spare flop now takes it from its own cell (commit
  6ef7120, design review M9).
- A first attempt at 82.5 MHz left two shorts on met1 between the A1 and A2
  wires at ``spare07_a21oi_1``, under the base's met1 wiring of its
  neighbours. The second attempt passed over ``spare07`` (design review
  M8).
- The first 82.5 MHz layout failed sign-off's electrical check (above).

What was not checked
--------------------

- Up to release 1.3 the held clock nets lost their non-default spacing in
  the scratch session, and changed nets passed 0.25 to 0.37 um from them
  on met2 and met3. The scratch session now holds that spacing (below,
  Clock spacing of the changed nets).
- The scratch session's global route derates no capacity for the held
  wiring, and the session has no timing. Timing is read only after the
  splice.
- A changed net loses all of its base wiring. Only nets whose pins change
  are rerouted.
- These limits were seen when the method was first tried on release 1.2's
  layout.
- The metal bench leaves out the second seed of ``reset_min``.
- The committed RTL fails in the simulator with the slice in two states
  from random values (seed 1), because ``write_restart`` keeps a start
  value of 1 behind its closed gate. Sign-off's bench starts from 0 (design
  review M13).
- DRC and LVS of the layouts of commit f1299b7 were left to the release
  run (below); DRC (1,808 s) and LVS passed on the first 82.5 MHz metal
  layout, whose base is the same.

Sign-off of commit f1299b7
--------------------------

Sign-off ran on each of the six layouts with every check but DRC and LVS,
recording the figures in ``runs/signoff.csv`` (``signoff run ... --only
... --record``). Every check that ran passed.

.. list-table::
   :header-rows: 1

   * - configuration
     - checks passed
     - setup, hold (ns)
     - power, logic (mW)
     - cells changed
   * - ``vpc_slice``
     - 26
     - +1.114, +0.092
     - 72.640, 29.871
     -
   * - ``vpc_slice_eco``
     - 27
     - +1.114, +0.092
     - 72.652, 29.883
     - 136 added, 61 removed, 0 moved
   * - ``vpc_slice_metal``
     - 27
     - +1.114, +0.092
     - 72.644, 29.875
     - 0 (53 nets rerouted)
   * - ``vpc_slice_100mhz``
     - 26
     - +0.991, +0.067
     - 79.673, 35.937
     -
   * - ``vpc_slice_100mhz_eco``
     - 27
     - +0.975, +0.071
     - 79.692, 35.956
     - 152 added, 60 removed, 0 moved
   * - ``vpc_slice_100mhz_metal``
     - 27
     - +0.980, +0.068
     - 79.682, 35.946
     - 0 (56 nets rerouted)

The metal revisions' met4 wire length equals the base's (264,815.9 um at
82.5 MHz and 283,189.6 um at 100 MHz), and sign-off's frozen check passed
with met4, via3, via4 and met5 named. Against release 1.2 the bases' logic
power rose by 0.74 mW at 82.5 MHz. By sign-off's power split
(``scripts/power_split.py``) 0.21 mW of it is the clock buffers, 0.14 mW
the 1,518 spare cells themselves (the spare flops' clock pins and leakage),
and 0.33 mW the lanes, whose placement the spares moved. That leaves 0.12
mW under the logic goal of 30.0 mW at 82.5 MHz, and each later revision
adds at most 0.02 mW.

Clock spacing of the changed nets
---------------------------------

The upper nets of each clock tree carry the non-default rule ``CTS_NDR_0``
(31 nets at 82.5 MHz and 26 at 100 MHz). Its spacing is 0.58 um on li1,
0.40 um on met1, 0.64 um on met2 and 0.705 um on met3. In the scratch
session these nets are special wiring, which has no rule, so the router
held the changed nets only to the LEF's spacing from them.
``scripts/metal_clock_spacing.py`` measures the smallest distance from
every wire and via of the changed nets to every clock wire, layer by
layer, and fails where a wire under a rule is closer than the rule's
spacing. ``make metal`` runs it on each revision and writes
``reports/metal_clock_spacing.txt``, and ``make metal-clock-spacing`` runs
it on any built revision (``METAL_BLD``). On the metal layouts of release
1.3 it fails at both grades::

    met2: 1047 shapes; ruled clock wire 0.250 um (rule 0.640), net2364 to clknet_3_0__f_core_clk at (542.04, 566.03)
    met3: 674 shapes; ruled clock wire 0.355 um (rule 0.705), net2364 to clknet_4_0__f_core_clk at (541.95, 565.93)
    FAIL metal clock spacing: 6 changed nets closer than the clock rule's spacing (34 shapes)

A first attempt set the rule on the held clock nets in the scratch
session. The router's output did not change by one shape, with the same
0.355 um on met3, so the router ignores a rule on special wiring.
``scripts/metal_route.py split`` now also writes every shape of a held
net under a rule, on li1 to met3, as a routing blockage of the same
rectangle with the rule's spacing (``+ SPACING 705`` on met3). That gives
1,630 blockages at 82.5 MHz and 1,271 at 100 MHz. The router keeps that
spacing, and its own check flags base wiring inside it, for example
``_17309_`` at 0.335 um from ``clknet_leaf_1_core_clk`` on met3.

The base itself comes closer than the rule in places, mostly at the pins
of the tree's buffers on met1 and met2. The same script run on every
signal net of the bases finds 96 nets (496 shapes) at 82.5 MHz and 81
nets (391 shapes) at 100 MHz. Held wiring also overlaps the blockages of
its own net. ``flow/metal_route.tcl`` therefore counts only the markers
that name a changed net, writes them to ``metal_route_drc.rpt`` for the
retries, and reports the rest (2,120 at 82.5 MHz and 1,647 at 100 MHz,
all between held wiring and a blockage).

Both revisions were rebuilt on the released bases with
``make metal THREADS=4 -o build/vpc_slice/final/final.odb`` and
``make metal GRADE=100mhz THREADS=4 -o build/vpc_slice_100mhz/final/final.odb``.
The mapping onto spares and the patched layouts equal release 1.3's, and
so do the final netlists. The retries went as before, with the first
attempt routed at 82.5 MHz and the second, passing over ``spare39`` and
``spare40``, at 100 MHz. Distances are the nearest clock wire under the
rule, in um.

.. list-table::
   :header-rows: 1

   * - figure
     - 82.5 MHz, release 1.3
     - 82.5 MHz, rebuilt
     - 100 MHz, release 1.3
     - 100 MHz, rebuilt
   * - met1 (rule 0.40)
     - 3.154
     - 3.135
     - 2.520
     - 2.520
   * - met2 (rule 0.64)
     - 0.250
     - 1.630
     - 0.250
     - 0.710
   * - met3 (rule 0.705)
     - 0.355
     - 1.035
     - 0.365
     - 0.810
   * - changed nets under the rule
     - 6
     - 0
     - 4
     - 0
   * - new wire on met1, met2, met3 (um)
     - 343, 1,891, 4,052
     - 346, 1,950, 4,045
     - 304, 2,018, 4,173
     - 315, 2,056, 4,134
   * - ``core_clk`` setup slow, hold fast (ns), flow
     - +1.017, +0.102
     - +1.017, +0.102
     - +0.866, +0.079
     - +0.867, +0.078
   * - setup, hold (ns), sign-off
     - +1.114, +0.092
     - +1.114, +0.092
     - +0.980, +0.068
     - +0.980, +0.067

On li1 the nearest ruled clock wire stays at 3.272 um (82.5 MHz) and
2.658 um (100 MHz). Sign-off ran on each rebuilt revision with
``signoff run signoff/vpc_slice_metal.toml --only
lock,routing,frozen,slack,electrical,clocks --out build/m12/signoff_82``
(and ``signoff_100`` for ``vpc_slice_100mhz_metal``). All six checks
passed at both grades. The frozen check reads no cell added, removed,
resized or moved, 53 and 56 nets rerouted, and no change on met4, via3,
via4 and met5. The routing check reads no open, short or rule violation.
Its note that nets with a non-default rule were held to the LEF's spacing
stays, since sign-off's checker does not apply the rule.
``make metal-masks`` finds only mcon, met1, via, met2, via2 and met3
changed at both grades, and ``make metal-picture`` redrew
``doc/metal_layout.png``.

Not run on the rebuilt revisions: ``make metal-equivalence``, whose
synthesis of the patched RTL waits for the RTL now being changed (the
final netlists equal release 1.3's, which passed), sign-off's DRC, LVS,
antenna, power and bench checks, and the hand-off views. The global
route of the scratch session still derates no capacity for the held
wiring.

Release 1.5: the 82.5 MHz metal revision on the new base
--------------------------------------------------------

Release 1.5 rebuilds the 82.5 MHz base with a new clock tree
(``runs/four-lane-tree.rst``), and ``make metal`` ran F1 by its script on
that base (final DEF 392fbe23; revision final DEF 0b661e51). The change
report gives::

    register u_ingress_parser.window_restarted is spare flop spare04_flop at (561.4, 556.2)
    status bit 87 spliced at rebuffer10893 (inv_2) on net10662, bit 107 from net7829
    flag wire hops: spare05_buf_1 (881, 578), spare19_buf_1 (988, 611), spare37_buf_1 (1152, 815), spare38_buf_1 (1473, 815), spare39_buf_1 (1794, 815), spare14_buf_1 (2073, 796), spare41_buf_1 (2436, 815)
    spares used: 26 (1 sdfrtp, 4 nor2, 3 nand2, 12 buf, 3 inv, 1 o21ai, 1 dlygate4sd3, 1 a21oi)

49 nets were rerouted (53 on release 1.4's base), and no cell was added or
moved. The M12 check of ``make metal`` passed: the nearest clock wire
under the rule lies 1.040 um from a changed wire on met3 (rule 0.705 um),
0.671 um on met2 (rule 0.640 um), 2.203 um on met1 and 2.905 um on li1.
``make metal-equivalence`` proved 1,002 of 1,002 points, ``make
metal-masks`` found only mcon, met1, via, met2, via2 and met3 changed, and
sign-off's frozen check (in the record run, ``runs/four-lane-tree.rst``,
Sign-off) read no cell added, removed, resized or moved and met4, via3,
via4 and met5 unchanged. ``doc/metal_layout.png`` is redrawn from this
revision. The 100 MHz metal revision is that of release 1.4.
