Releases
========

Each release is built from one checkout by ``make signoff`` and stays
buildable at its commit.

.. list-table::
   :header-rows: 1

   * - release
     - closed at
     - configurations
     - record
   * - 1.0
     - 95a0931
     - ``vpc_slice``, ``vpc_slice_eco``
     - ``runs/release-1.0.rst``
   * - 1.1
     - b393c98
     - 1.0 and the 100 MHz grade, ``vpc_slice_100mhz`` and
       ``vpc_slice_100mhz_eco``
     - ``runs/release-1.1.rst``
   * - 1.2
     - e7ca364
     - the four of 1.1, at lower power
     - ``runs/release-1.2.rst``
   * - 1.3
     - b46a561
     - the four of 1.1 with spare cells, and the metal revisions
       ``vpc_slice_metal`` and ``vpc_slice_100mhz_metal``
     - ``runs/release-1.3.rst``
   * - 1.4
     - e4f1778
     - the six of 1.3, and the eight-lane derivative ``vpc_slice_l8`` and
       ``vpc_slice_l8_eco``
     - ``runs/release-1.4.rst``
   * - 1.5
     - open: its release run stopped at the record check
     - the eight of 1.4 with the port repairs, all laid out anew, and the
       82.5 MHz grade's trees on the nominal rules
     - ``runs/release-1.5.rst``

The RTL of release 1.1 was frozen at commit 8dcc713, with assertions
changed in 5995c9b. Release 1.2 changes it in commit aeb8537, in clock
gates and their enables only, so every register keeps its released value on
every cycle (``make release-equivalence``). Release 1.3 changes only
comments in the base RTL (commit 3b1887c, the netlist unchanged byte for
byte), and F1 is a patch applied to a copy. Commit a153592 generalizes the
text to the lane count of the design file; at four lanes it proves equal to
release 1.3's RTL and gives the same netlists byte for byte, and at eight
lanes it is the RTL of the derivative ``vpc_slice_l8``, frozen there after
its first pass through sign-off (``runs/derivative.rst``). The derivative
and the six four-lane configurations are signed off together in release
1.4.

Release 1.5
-----------

Release 1.5 repairs three faults at the ports and revises the layouts of
all eight configurations. The egress buffer no longer lets a status beat
and a group decided in the same cycle take its last entries together, and
the corner turn applies a strobe that arrives during an earlier strobe's
discards after them, in order; both repairs lie in RTL that every
configuration shares (commit c403f2f). In the ECO revisions a coefficient
write waits only for a group in flight of its own direction
(``eco/issue_sequencer.patch``). Each repair has a bench test that fails
without it (``runs/port-repairs.rst``). The 82.5 MHz grade's clock trees are
built on the kit's nominal extraction rules with leaf clusters of 35
(``runs/four-lane-tree.rst``); the 100 MHz grade and the derivative keep
their tree settings. Every layout is built anew from synthesis, the
issue-loop ECO and F1 are made again by their scripts, the ECO drives the
kept write-rule net ``commit_ok`` anew in place, and ``doc/interface.rst``
states the strobe discards, the latency and the ECO's write rule as built.

Changed for integration: the netlists, final DEFs and with them every view
of the eight configurations, the function in the two fault cases above and
the ECO's write rule. Pins (304 equal to release 1.1's), outline, ports,
port budgets, clocks, modes and the function in every other case are
unchanged.

Open: one clean ``make signoff`` of all eight configurations. The release
run of commit 5f5c4a6 signed off the three bases and stopped at the first
ECO's record check, since ``runs/signoff.csv`` of that commit still held
the ECO's changed cell count of the earlier layout; the five ECO and metal
configurations were then signed off whole in the working tree with their
records renewed (``runs/release-1.5.rst``).

Release 1.4's layouts are rebuilt from its commit: ``git checkout
e4f1778``, then ``make final eco metal`` and ``make final eco metal
GRADE=100mhz``, ``make final eco GRADE=l8``, or ``make signoff`` for all
eight with their sign-off, in an empty build folder. Those final DEFs were
rebuilt equal in its release run (``runs/release-1.4.rst``) and again from
the working tree of commit c1e151d.

Release 1.4
-----------

Release 1.4 adds the eight-lane derivative ``vpc_slice_l8`` and its
issue-loop ECO ``vpc_slice_l8_eco`` to the six four-lane configurations of
release 1.3. The derivative is the RTL of commit a153592 at ``LANES`` = 8:
192 tones a slice, so that 22 slices tile the 212 MHz profile, with nine
512-word SRAMs, an outline of 3,812.0 x 1,917.6 um and the 82.5 MHz grade's
clocks, constraints, modes and pins (``doc/integration.rst``, Eight-lane
derivative). All eight configurations are built from one checkout by
``make signoff``, whose release run of commit e4f1778 gave SIGNOFF PASS at
all eight with every own check passing (``runs/release-1.4.rst``).

Unchanged for integration: the four-lane configurations' netlists and final
DEFs (9d4a8641, 74ab5c4b, 80af740c at 82.5 MHz and 22281dc3, 844ec688,
7121fc62 at 100 MHz), and with them their views, pins, outline, power grid,
port budgets and function.

The derivative, against its own locked limits:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - ``vpc_slice_l8``
     - ``vpc_slice_l8_eco``
   * - sign-off
     -
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - setup, hold
     - met
     - +0.999 ns, +0.097 ns
     - +1.002 ns, +0.097 ns
   * - ``core_clk`` register skew
     - tree builder's bound 0.4 ns
     - 0.311 ns (``make measure``), 0.321 ns on timed paths
     - 0.320 ns on timed paths
   * - power, logic power
     - at most 115.0 and 50.0 mW
     - 113.06 mW, 48.85 mW
     - 113.07 mW, 48.86 mW
   * - die area
     - at most 7,310,000 um2
     - 7,309,930 um2
     - 7,309,930 um2
   * - static IR drop
     - 3%
     - 0.40%
     - 0.40%
   * - group interval, latency
     - at most 28 and 80 cycles
     - 28, 53
     - 28, 53
   * - cells changed by the ECO
     - at most 300
     -
     - 178

Closed in release 1.4:

- The derivative's ``core_clk`` tree is built on the kit's nominal
  extraction rules, from which the tree builder's estimates foretell the
  routed arrivals (correlation 0.89, against 0.36 on the platform's wire
  values). Register skew fell from 0.716 to 0.311 ns (sign-off's figure
  0.773 to 0.321 ns), within the builder's bound of 0.4 ns, with setup
  +0.527 to +0.999 ns, hold +0.071 to +0.097 ns and 71 fewer buffers
  (``runs/derivative-closure.rst``).
- Each SRAM's read data register is measured against its read pins; the
  banks' lie 33 to 132 um away and the corner turn's 317 um, every path
  with more than 4.5 ns of slack. Placing them by their macros was built,
  gained nothing that the paths need and moved the band's congestion, so
  the flow leaves them to the placer and the specification states the
  placement as built.
- Written mutants of the SRAM wrapper's port gates that the eight-lane
  banks use, caught by 12 runs each at eight lanes and in CI; ``make
  eco-mutants`` for the ECO revisions' written mutants, caught at all
  three grades in the release run.
- The cell count: synthesis counts 40,243 cells with the nine SRAM macros
  and sign-off 40,234 standard cells, which the specification gives.
- ``make handoff GRADE=l8`` builds both derivative revisions' GDS, LEF,
  Liberty views by corner, netlist, SPEF and SDC.
- ``make signoff`` runs the two four-lane grades and the derivative side by
  side at four threads each, with one whole sign-off run at a time.

The release run was one ``make signoff`` on a fresh clone with an empty
build folder. It gave SIGNOFF PASS at all eight configurations with every
own check passing, in 249 minutes, and every final DEF equals the
development build's. Commits after e4f1778 add documents and records.

Open after release 1.4: the four-lane trees keep their skew (0.503 and 0.563
ns on timed paths), whose cause, the platform's wire values, the derivative
removed; design review M15 at every layout; the typical-only SRAM model.

Release 1.3
-----------

Release 1.3 adds spare cells to both grades' base layouts and a metal-only
revision of each base, ``vpc_slice_metal`` and ``vpc_slice_100mhz_metal``,
which carries the change F1. All six configurations (base, issue-loop ECO
and metal revision of each grade) are built from one checkout by ``make
signoff``, whose release run of commit b46a561 gave SIGNOFF PASS at all six
with every own check passing (``runs/release-1.3.rst``).

Unchanged for integration: the outline, every pin and its shape, the macro
places and orientations, the power grid and supply feeds (``make
pin-release`` compares each of the six layouts' pins with release 1.1's),
the port budgets and modes, the views' names and set, and the function of
the base and ECO revisions cycle for cycle (the same bench and cycle
model).

Changed:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - release 1.3
   * - status report bit 87
     - zero
     - ``window_restarted`` in the metal revisions (``doc/interface.rst``,
       Status report); zero in the base and ECO revisions
   * - spare cells
     - none
     - 106 modules at 82.5 MHz and 111 at 100 MHz, with 34 spare flops
       each (``doc/spec.rst``, Floorplan, Spare modules)
   * - power at the workload, 82.5 MHz
     - 71.9 mW, of which logic 29.1 mW
     - 72.6 mW, of which logic 29.9 mW, at all three revisions
   * - the same at 100 MHz
     - 79.0 mW, of which logic 35.2 mW
     - 79.7 mW, of which logic 35.9 mW
   * - core clock tree, register skew (82.5 / 100 MHz)
     - 0.512 / 0.445 ns
     - 0.452 / 0.569 ns; every timing check passes
   * - timing arcs of the views
     - as built
     - rebuilt from the new layouts; the port budgets are met as before

A chip that takes a metal revision changes the masks mcon, met1, via, met2,
via2 and met3 of the block only; its base layers and met4 to met5 are those
of the base revision of the same grade, which sign-off's frozen check of the
revision holds.

The spares are there so that a fix that arrives after the base masks are
made can be done by rewiring free gates and flops on mcon, met1, via, met2,
via2 and met3, with the base layers, the clock tree and met4 and above left
as they are (``doc/spec.rst``, Metal revision and Floorplan, Spare modules;
``runs/metal-eco.rst``). Each module holds the design's own gate kinds, a
hold delay cell, a diode and a tie cell, and the modules of the control
units also hold a scan flop on an ungated leaf of its clock. F1 adds the
sticky flag ``window_restarted`` in bit 87 of the status report. Its RTL,
model and bench changes are patches in ``eco/metal/`` that make applies to
a copy, so the base keeps the function, bench and model of release 1.2.

The release run was one ``make signoff THREADS=8`` on a fresh clone with an
empty build folder. It gave SIGNOFF PASS at all six configurations with
every own check passing, in 192 minutes. The metal revisions change 0 cells
(28 and 31 spares rewired, 53 and 56 nets rerouted) and prove equal to the
patched RTL. Commits after b46a561 add documents and ``make metal-masks``.

Closed in release 1.3:

- Spare modules in both bases: 106 and 111 modules, each of two NAND2, two
  NOR2, two inverters, a 2:1 mux, an AOI21, an OAI21, two buffers of drive
  4, a hold delay cell, a diode and a tie cell, with 30 ``core_clk`` and 4
  ``link_clk`` scan flops in the control units' modules. ``make fpcheck``
  checks their kinds, flops by clock, the 200 um reach, two modules in
  each control unit and the band's 400 um spacing, and fails on a
  placement without them. With the spares unconnected, the placed netlist
  proves equal to the RTL (1,002 of 1,002 points) and the scan shift
  passes through every chain (design review M5, M9 to M11).
- The metal-only change F1 at both grades: no cell added or moved, and
  sign-off's frozen check keeps ports, pins, pin order, outline, clock
  tree, placement and base layers with met4, via3, via4 and met5. The
  revision proves equal to the patched RTL with the flag flop's pair named
  (``make metal-equivalence``), only mcon, met1, via, met2, via2 and met3
  differ from the base's GDS (``make metal-masks``), and its bench, cycle
  check and two written mutants pass or are caught (M1 to M3, M6 to M8).
- Power: every configuration keeps the release 1.2 goals. The spares cost
  0.74 mW of logic power at 82.5 MHz (29.87 mW against release 1.2's
  29.13, goal 30.0) and 0.69 mW at 100 MHz (35.94 against 35.25, goal
  37.5), and each later revision adds at most 0.02 mW (M4).
- The issue-loop ECO is rebuilt on the new bases with the same patch and
  script, 136 and 152 cells changed, no spare taken, and proves equal to
  its patched RTL (1,002 of 1,002 points).
- Pins, outline, macro places and grid equal release 1.1's at all six
  revisions (``make pin-release``).
- The reference model is cycle-exact in the core domain at every revision
  (``make cycle-check``, ``make metal-cycle-check``).
- Sign-off's bench catches 27 of 30 mutants of the RTL and 20 of 20 in
  control logic, and the three survivors are killed by the project's own
  checks (``runs/mutants.rst``).
- The project's own checks pass, and each was seen to fail on a bad input
  (``runs/own-checks.rst``).
- Design review P4 is explained: the gated window head of the power trial
  fails in the two-state bench because its one-hot reset value gets no
  reset edge at time zero, a simulation artefact, not an RTL fault.
- CI (``make ci``) passes on a clean checkout of commit ad4a114 with an
  empty HOME in 509 s (13 passed, 0 failed).

Release 1.2
-----------

Release 1.2 lowers the power of all four revisions (82.5 MHz and 100 MHz,
base and ECO) and keeps everything else that the chip sees
(``runs/power-recovery.rst``). All four are
built from one checkout by ``make signoff``, whose release run of commit
e7ca364 gave SIGNOFF PASS at all four with every own check passing
(``runs/release-1.2.rst``).

Unchanged for integration: the outline, every pin and its shape, the macro
places and orientations, the power grid and supply feeds (``make
GRADE=100mhz pin-compare`` compares the grade's abstract with the 82.5 MHz
grade's, both rebuilt, and ``make pin-release`` each layout's pins with
release 1.1's), the port budgets and modes, the function cycle for
cycle (the same bench and cycle model), and the views' names and set.

Changed:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 1.2
   * - power at the workload, 82.5 MHz (sign-off's power check, tt corner,
       typical SRAM model, with 38.0 mW of SRAM access budget)
     - 99.0 mW, of which logic 31.0 mW
     - 71.9 mW, of which logic 29.1 mW (ECO 71.9 / 29.1)
   * - the same at 100 MHz
     - 113.5 mW, of which logic 39.1 mW
     - 79.0 mW, of which logic 35.2 mW (ECO 79.0 / 35.3)
   * - SRAM clock pins
     - clocked on every core edge
     - each port clocked in the cycles of its accesses, the cycle after
       each, and during reset and shift
   * - core clock tree
     - register skew 0.300 / 0.317 ns (82.5 / 100 MHz)
     - 0.512 / 0.445 ns; every timing check passes
   * - timing arcs of the views
     - as built
     - rebuilt from the new layouts; the port budgets are met as before

The Liberty views carry timing only: they declare a leakage unit and no
power tables, so the chip's power and supply analysis takes the figures
above (and the SRAM budgets of the specification), not the views. The
SRAM ports are deselected by the core clock edges within each reset, which
the interface's minimum reset (four ``core_clk`` cycles, ``doc/interface.rst``,
Resets) and the synchronizer's release after it provide; a chip that leaves
scan test resets the block in the functional mode, with the clocks running,
before use.

Release 1.1
-----------

Release 1.1 adds a 100 MHz speed grade of the slice, ``vpc_slice_100mhz``,
with its ECO revision, and keeps the 82.5 MHz revisions of release 1.0 as
they were. All four are built from one checkout of commit b393c98 by
``make signoff``, which is recorded in ``runs/release-1.1.rst``.

The 100 MHz grade is the same RTL, cycle for cycle, laid out for a core
clock of 10.0 ns with 0.300 ns of setup uncertainty. Its outline, pins,
macro places, power grid and supply feeds equal those of the 82.5 MHz
grade, and ``make GRADE=100mhz pin-compare`` checks the abstracts. For
integration the grade differs only in its core clock: the chip gives
``core_clk`` a period of 10.0 ns and reads the grade's own views, whose
arcs follow from its own layout.

.. list-table::
   :header-rows: 1

   * - revision
     - built by
     - views in
   * - 100 MHz base
     - ``make GRADE=100mhz final handoff``
     - ``build/vpc_slice_100mhz/handoff/``
   * - 100 MHz ECO, the same patch and script as the 82.5 MHz ECO
     - ``make GRADE=100mhz eco eco-handoff``
     - ``build/vpc_slice_100mhz_eco/handoff/``

The views are the same set as below, named after the top module, and the
grade's SDC files carry its core period. At the workload the grade draws
an estimated 113.5 mW against 99.0 mW at 82.5 MHz (sign-off's power check,
typical corner, typical SRAM model), so the chip's supply analysis takes
the grade's figure where it is used. The release notes of 1.0 below hold
for both grades.

Release 1.0
-----------

Release 1.0 of ``vpc_slice`` holds two revisions of the slice, built from
one checkout of commit 95a0931 by ``make signoff``. Both sign off; the
run is recorded in ``runs/release-1.0.rst``.

Revisions
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - revision
     - what it is
     - built by
     - views in
   * - base
     - the slice as specified: a queued coefficient write to a group's
       anchors holds that group's issue in either direction
     - ``make final handoff``
     - ``build/vpc_slice/handoff/``
   * - ECO
     - the base layout with the issue sequencer's functional ECO: only a
       write of the staged group's own direction holds its issue (patch in
       ``eco/``); same pins, macros, floorplan and clock tree, 119 cells
       added and 65 swept, none of the base's cells moved
     - ``make eco eco-handoff``
     - ``build/vpc_slice_eco/handoff/``

Views
~~~~~

Each revision's folder holds the same set, named after the top module.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``vpc_slice.gds``
     - the layout, with the kit's cell and SRAM layouts merged and pins on
       the drawing and pin layers
   * - ``vpc_slice.lef``
     - abstract with pins and detailed obstructions on met1 to met4, and
       the supply straps on met5
   * - ``vpc_slice.v``
     - the final netlist, without fill, decap and tap cells
   * - ``vpc_slice_<corner>.lib``
     - timing view at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each
       written in a session that holds that corner alone
   * - ``vpc_slice_<corner>.spef``
     - parasitics of that corner, from the kit's max, nominal and min
       extraction rules
   * - ``vpc_slice_func.sdc``, ``vpc_slice_shift.sdc``
     - the constraints of each mode as the timer reads them, with the
       port budgets resolved

The timing views cover the functional mode. They are written from the
functional constraints without driving cells, so the clock-to-output and
setup arcs carry no input slew of the block's own choosing. The shift mode
(20 MHz, ``scan_en`` and ``scan_mode`` high) is given by its SDC and is
timed by sign-off at all three corners, but has no timing view.

Estimates and limits
~~~~~~~~~~~~~~~~~~~~

- The SRAMs have a typical model only. Their arcs in every view are the
  typical ones with a 10% derate, so SRAM timing and power are estimates.
- Power (99.0 mW for the base and 99.1 mW for the ECO at the workload) is an estimate of sign-off's power check
  at the typical corner, with the SRAMs' typical model.
- The static drop (0.40% of the supply, 7.1 mV) assumes the chip feeds the met5 straps at both
  ends. A chip grid that feeds them elsewhere must repeat the analysis.
- Both resets must be held low for at least four ``core_clk`` cycles. A
  shorter pulse can leave a stale beat in the ingress FIFO
  (``runs/mutants.rst``).
- The clock tree's skew at the slow corner is 0.292 ns, over the flow's own
  bound of 0.15 ns. It is met in every sign-off check, and its cause is
  given in ``doc/spec.rst`` (Clocks).
- The line DSPs can schedule against the cycle model in ``model/``, which
  matches the slice cycle for cycle in the core domain
  (``make cycle-check``).
