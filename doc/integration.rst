Integration notes
=================

The slice is delivered as a hard block with nine SRAM macros inside. A
chip for the 106 MHz profile instantiates 22 copies, one for each range of
96 tones. The eight-lane derivative carries 192 tones for the 212 MHz
profile (Eight-lane derivative, below). This note gives what chip
integration needs beyond the interface description.

Views
-----

``make handoff`` writes the base revision's views into
``build/vpc_slice/handoff/`` and ``make eco-handoff`` the ECO revision's into
``build/vpc_slice_eco/handoff/``, by the same rules: the GDS,
a LEF abstract (about 15 MB, because it keeps the detailed obstructions),
Liberty timing views at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the
final netlist, SPEF for each corner and the SDC of each mode as the timer
reads it. The Liberty views are written one corner a session from an SDC
without driving cells, so that the fast view carries fast clock-to-output
delays. SRAM timing inside the views rests on the SRAMs' typical model with
a 10% derate, so those arcs are estimates. The release notes
(``doc/release.rst``) list what each release and revision contains.

The 100 MHz grade's views are written the same way by ``make GRADE=100mhz
handoff`` and ``make GRADE=100mhz eco-handoff`` into
``build/vpc_slice_100mhz/handoff/`` and ``build/vpc_slice_100mhz_eco/handoff/``.
Its abstract has the outline, pins and supply straps of the 82.5 MHz
grade, so either grade takes the same place on the chip, with
``core_clk`` at 10.0 ns for the 100 MHz grade.

Pins and supplies
-----------------

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
   * - west
     - ``in_valid``, ``in_ready``, ``in_data``
     - met3
   * - east
     - ``out_valid``, ``out_ready``, ``out_data``
     - met3
   * - south
     - clocks, resets, ``frame_*``, ``scan_*``
     - met2

Signals use met1 to met4 only, so the chip may route over the block on
met5 between the block's straps. The supply pins ``VDD`` and ``VSS`` are the
met5 straps, 59 of each in the four-lane block, which run west to east over
the whole block and the SRAMs. The SRAMs' ``vccd1`` and ``vssd1`` are joined
to them inside the block.
The chip grid should meet them at both ends of each strap. The static drop
inside the block is analysed with the supply fed there, and the block's
share of the chip's drop budget is the specification's 3% per rail, so the
chip grid above it must keep its own drop within what remains of the chip
budget.

Density and fill
----------------

The GDS holds no metal fill. It meets the kit's density deck, which limits
the share of the die that each layer from li1 to met5 may cover (``make
density``). The tightest layer is li1, with 43.5% of the die clear at 82.5
MHz and 43.6% at 100 MHz, against the deck's minimum of 40% (release 1.1
build). The minimum
density of each layer is left to the chip's fill.

Clocks and resets
-----------------

``core_clk`` and ``link_clk`` enter on the south edge and are buffered inside
the block. The link clock reaches both the west and the east edge, so its
insertion delay is the larger of the two. Port budgets count from the mean
clock arrival at the port registers, as the timing views give it. The two
clocks are asynchronous and may start and stop independently. Either reset
pin resets the whole block, and a reset, alone or with the other, must be
held low for at least four ``core_clk`` cycles. Both clocks must run during
reset release.

Test
----

``scan_en`` and ``scan_mode`` are held at 0 in the functional mode. In the
shift mode both are 1 and both clocks run at 20 MHz. The 16 chains are
ordered by location, three on ``link_clk`` (chains 0 to 2) and thirteen on
``core_clk``, and the chain lists are written by the layout flow to
``build/vpc_slice/reports/scan_chains.txt``.

Revisions
---------

The base and the ECO revision are built from the same checkout, with the
metal revision of ``doc/release.rst`` beside them. The base revision holds a
group's issue for a queued coefficient write to its anchors in either
direction. The ECO revision, made from the base layout by a functional ECO,
holds it only for a write of the group's own direction. The two revisions
have the same pins, macros, clock tree and floorplan.

Eight-lane derivative
---------------------

``vpc_slice_l8`` is the slice at eight lanes, which carries 192 tones. It
has the ports, clocks, constraints and timing limits of the 82.5 MHz grade,
nine 512-word SRAM macros (``sky130_sram_2kbyte_1rw1r_32x512_8``) and an
outline of its own. It is built as a base and an issue-loop ECO revision,
``vpc_slice_l8_eco``, which have the same pins, macros, clock tree and
floorplan. There is no metal revision. The layout described here is the
one with the ``core_clk`` tree built on the kit's nominal extraction rules
(commit 336664e, final DEF 94857be6). Its routed figures come from
``runs/derivative-closure.rst`` (sign-off's parasitics, slack, clocks and
power checks, and ``make tree-analysis``, on that build) unless another
record is named.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 3,812.02 x 1,917.60 um, 7,309,930 um2 (locked at most 7,310,000 um2)
   * - core
     - 3,791.78 x 1,895.84 um inside a 10 um margin
   * - macros
     - nine of 683.1 x 416.54 um (2,560,846 um2), the corner-turn SRAM in
       the west column at mid-height and the banks in four lane columns
       along the north and south edges
   * - utilization
     - 45.2% of the core with macros and taps (``make measure`` on the
       first pass, ``runs/derivative.rst``, Outline)

The outline is locked in ``signoff/vpc_slice_l8.limits.toml`` and the clock
tree did not change it. The die is 582.4 um wider and 291.0 um taller than
the four-lane block's, so the derivative does not fit the four-lane block's
place on the chip.

Pins
~~~~

The derivative has the four-lane block's 302 signal pins, with the same
names, widths, directions and clocks, on the same edges and layers and in
the same order. The floorplan spreads release 1.1's pins
(``flow/vpc_slice_pins.def``) over the longer edges (``pins_scaled`` in
``flow/vpc_slice_l8.tcl``). Each pin keeps its fraction of its edge, on the
nearest track of its layer, and the east pins keep their distance from the
east edge. The spans below are pin centres by that rule.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - span, eight lanes
     - span, four lanes
   * - west
     - ``in_valid``, ``in_ready``, ``in_data`` (130)
     - met3
     - y 2 to 1,915 um
     - y 2 to 1,624 um
   * - east
     - ``out_valid``, ``out_ready``, ``out_data`` (130)
     - met3
     - y 663 to 1,048 um
     - y 562 to 888 um
   * - south
     - clocks, resets, ``frame_*``, ``scan_*`` (42)
     - met2
     - x 3 to 3,809 um
     - x 2 to 3,228 um

Only the header bits of a beat differ. The group field takes six bits and
the coefficient word address nine, so the fields below them move down by
one bit (interface description, Beat format). Bit 114 then carries the
egress direction of a sample beat and the lowest word address bit of a
coefficient write. Bits 113 to 96 are reserved (114 to 96 at four lanes),
so ``in_data[113:96]`` are not read and ``out_data[113:96]`` are driven low.

Supplies
~~~~~~~~

The derivative keeps the four-lane grid: met1 rails, met4 stripes of 1.6 um
at a pitch of 27.14 um, and met5 straps of 1.6 um at a pitch of 27.2 um,
which run west to east over the whole block and the SRAMs and are the
supply pins. The SRAMs' ``vccd1`` and ``vssd1`` are joined to them inside
the block. The taller die carries more straps.

.. list-table::
   :header-rows: 1

   * - pin
     - met5 straps
     - strap centres
     - supply points
   * - ``VDD``
     - 70
     - y 24.48 to 1,901.28 um
     - 140
   * - ``VSS``
     - 69
     - y 38.08 to 1,887.68 um
     - 138

The chip grid must meet every strap at both ends, 0.8 um inside the west
and east edges (x 0.80 and 3,811.22 um), because the block's static drop is
analysed with the supply fed at those points alone (``[power]`` in
``signoff/vpc_slice_l8.toml``, written by ``scripts/power_sources.py`` from
the final DEF). Signals stay on met1 to met4, so the chip may route on met5
between the straps.

Power and IR drop
~~~~~~~~~~~~~~~~~

Power is sign-off's figure at tt_025C_1v80 over the bench's workload run
with extracted parasitics. It holds the SRAM access budget of the IR
analysis, 6 mW for each of the nine macros (54 mW), on top of the macros'
Liberty power. Power comes from the sign-off runs of the adopted layout in
``runs/derivative-closure.rst`` (Sign-off), and IR drop from sign-off's IR
check run alone on the same build (commit b718d6f), with the worst point at
bank 3 (1,824, 276 um).

.. list-table::
   :header-rows: 1

   * - figure
     - ``vpc_slice_l8``
     - ``vpc_slice_l8_eco``
     - limit
   * - power
     - 113.06 mW
     - 113.07 mW
     - 115.0 mW
   * - logic power (power less the macros)
     - 48.85 mW
     - 48.86 mW
     - 50.0 mW
   * - static IR drop, ``VDD``
     - 0.40% (7.27 mV)
     - 0.40% (7.27 mV)
     - 3% (54 mV)
   * - static IR drop, ``VSS``
     - 0.40% (7.18 mV)
     - 0.40% (7.19 mV)
     - 3% (54 mV)

At 1.80 V the base's power is a supply current of 62.8 mA, about 0.45 mA
at each of the 140 ``VDD`` supply points. The block's share of the chip's
drop budget is the specification's 3% per rail, as at four lanes, so the
chip grid must hold its drop to the strap ends within what remains of the
chip budget.

Group interval and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~

The line DSPs schedule against the cycle-exact reference model, and every
issue, drop and egress write of both revisions falls on the model's cycle
(``make cycle-check GRADE=l8`` and ``make directed GRADE=l8``). The bench
figures below are those of sign-off's bench on the RTL with the port repairs
of release 1.5, in the release run of commit 5f5c4a6
(``runs/release-1.5.rst``), the same as on the RTL of commit a153592.

.. list-table::
   :header-rows: 1

   * - figure
     - bench
     - specification
   * - group interval (``bench_group_interval_cycles``)
     - 28 core cycles (339.4 ns)
     - at most 28
   * - uncontended latency (``bench_latency_cycles``)
     - 53 core cycles (642.4 ns)
     - at most 80, planned 54
   * - latency with the group's eight beats back to back
       (``bench_burst_latency_cycles``)
     - 68 core cycles (824.2 ns)
     - three cycles more for each earlier beat of the group still in the
       ingress FIFO

In sustained traffic, groups issue exactly 28 cycles apart. At that
interval the corner turn has no spare cycle, so a line whose beats arrive
late delays the next issue by as many cycles. At four lanes the lane
interval hides up to 27 such cycles (``doc/spec.rst``, Corner-turn buffer).

Tiling the 212 MHz profile
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 212 MHz profile has 4,096 subcarriers, twice the 106 MHz profile's
2,048, at the same spacing and symbol period, and the chip tiles the same
22 slices over them.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - derivation
   * - tones a slice must carry
     - 187, or 188 in whole groups (47)
     - 4,096 / 22 = 186.2
   * - tones a slice carries
     - 192 (48 groups)
     - 24 tones a lane
   * - tones of 22 slices
     - 4,224, 128 (3.1%) over the profile
     - 22 x 192
   * - core cycles a symbol
     - 1,344 of 1,716 (16.3 of 20.8 us), 372 (21.7%) spare
     - 48 groups x 28 cycles
   * - sample beats a symbol, each stream
     - 384
     - 8 lines x 48 groups
   * - corner-turn writes a symbol
     - 1,152 of 1,716 cycles (67%)
     - three writes a beat
   * - link cycles a symbol, each stream
     - 384 of 2,080 (18.5%)
     - 20.8 us at 10.0 ns
   * - power of 22 slices at tt_025C_1v80
     - 2.49 W, 1.19 W of it SRAM access budget
     - 22 x 113.06 mW, 22 x 54 mW

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

Clocks, resets and test modes are those of the four-lane block. The routed
``core_clk`` tree reaches its registers at 3.401 to 3.712 ns, 3.58 ns on
average (``make tree-analysis GRADE=l8``, slow corner, router's extraction,
no derates), and sign-off reads 0.321 ns of skew between registers on timed
paths. The adopted layout was built from the first pass's placed database,
so its 16 chains are those of the first pass: 345 flops in each of chains
0 to 2 on ``link_clk`` and 794 or 795 in each of chains 3 to 15 on
``core_clk`` (``make fpcheck``, ``runs/derivative.rst``). The chain lists
are written to ``build/vpc_slice_l8/reports/scan_chains.txt``.

Hand-off views
~~~~~~~~~~~~~~

``make handoff GRADE=l8`` writes the views of both revisions, by the rules
of the four-lane views (Views, above), into ``build/vpc_slice_l8/handoff/``
and ``build/vpc_slice_l8_eco/handoff/``. The base's views come from final
DEF 94857be6 and the ECO's from final DEF 78b5b5b5.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - GDS
     - ``vpc_slice.gds``
   * - abstract
     - ``vpc_slice.lef``
   * - timing
     - ``vpc_slice_ss_100C_1v60.lib``, ``vpc_slice_tt_025C_1v80.lib``,
       ``vpc_slice_ff_n40C_1v95.lib``, one corner a session, from
       ``constraints/func.sdc`` without its driving cells
   * - netlist
     - ``vpc_slice.v``, the final netlist
   * - parasitics
     - ``vpc_slice_ss_100C_1v60.spef``, ``vpc_slice_tt_025C_1v80.spef``,
       ``vpc_slice_ff_n40C_1v95.spef``, written in the timing view's session
   * - constraints
     - ``vpc_slice_func.sdc``, ``vpc_slice_shift.sdc``, the 82.5 MHz grade's
       modes as the timer reads them

The views name the cell ``vpc_slice``, as the four-lane views do, so a chip
library can hold the derivative or the four-lane block, not both. The SRAM
arcs in the timing views are estimates, as at four lanes. ``make
signoff-l8`` builds both revisions and their views, then runs the base's
sign-off and own checks, and the ECO's proof, sign-off, own checks and
written mutants. Every step runs, and the target fails at the end if any
step failed. ``make signoff`` runs it beside the two four-lane grades.

Building
--------

Every output goes to ``build/``, which may be a link to a cache folder. The
targets below build and check the 82.5 MHz grade. ``GRADE=100mhz`` selects
the 100 MHz grade and ``GRADE=l8`` the eight-lane derivative, which has a
base and an issue-loop ECO revision only. ``THREADS`` sets the threads of
each layout step (8 by default).

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``synth``, ``floorplan``, ``pdn``, ``place``, ``cts``, ``groute``,
       ``route``, ``final``
     - the layout flow stage by stage, each from the checkpoint of the one
       before; ``make`` alone runs to ``place``, and ``final`` writes the
       GDS
   * - ``handoff``, ``eco-handoff``, ``metal-handoff``
     - the views of the base, ECO and metal revisions (Views, above);
       with ``GRADE=l8``, ``handoff`` builds those of the base and the ECO
   * - ``eco``, ``eco-equivalence``, ``eco-issue-loop``
     - the issue-loop ECO on the routed base, its proof against the
       patched RTL and its issue loop
   * - ``metal``, ``metal-equivalence``, ``metal-cycle-check``,
       ``metal-mutants``, ``metal-masks``
     - the metal revision, its proof against the patched RTL, its cycle
       check, its two written mutants and its masks against the base's GDS
   * - ``picture``, ``metal-picture``
     - ``doc/layout.png`` (``doc/layout_l8.png`` with ``GRADE=l8``) and
       ``doc/metal_layout.png``
   * - ``ci``
     - the steps of continuous integration (``README.md``)
   * - ``command-check``
     - the layout scripts outside ``tools/`` against the commands that the
       router has and OpenROAD lacks (``tools/README.rst``)
   * - ``tree-analysis``
     - every clock sink and tree cell with its arrival, on the routed layout
       or a stage's estimate (``TREE_ESTIMATE``, ``TREE_ESTIMATE_WIRES``),
       correlated with another analysis with ``TREE_AGAINST``
   * - ``equivalence``, ``fpcheck``, ``early``
     - the placed netlist proved against the RTL, the floorplan and scan
       check, and sign-off's early run on the placed design
   * - ``cycle-check``
     - the bench with the cycle model's probe, on both revisions
   * - ``scan-sim``, ``xcheck``
     - scan shift through every chain, and the four-state reset check of the
       RTL
   * - ``measure``, ``density``, ``issue-loop``, ``tree-power``
     - the targets that sign-off does not judge, the kit's density deck,
       the issue loop's paths at placement and after routing, and the clock
       trees' buffers and power before routing
   * - ``release-equivalence``, ``power-mutants``
     - the RTL at the design file's lane count proved against release 1.3's,
       with the SRAM wrappers as black boxes, and the written mutants of the
       SRAM port gates
   * - ``directed``, ``mutant-directed MUTANT=...``
     - the directed bench cases that no design file lists (``exp_queue``),
       under the cycle check, on the RTL and on a mutant's copy
   * - ``bench-compare REFERENCE=... LOGS=...``
     - bench logs against those of a release, line for line without run
       times
   * - ``metal-clock-spacing``
     - the metal revision's changed wires against the clock wires, under
       the clock rule's spacing
   * - ``signoff-l8``
     - the whole sign-off of the eight-lane derivative's base and ECO, each
       with its hand-off views and own checks
   * - ``pin-release``, ``GRADE=100mhz pin-compare``
     - each routed layout's pins against release 1.1's (from
       ``flow/vpc_slice_pins.def``), and the 100 MHz grade's outline and
       pins against the 82.5 MHz grade's
   * - ``mutant-equivalence``,
       ``mutant-cycle-check MUTANT=tests/mutants/NAME.patch``,
       ``mutant-scan-sim MUTANT=tests/mutants/NAME.patch``
     - the surviving mutants proved against the RTL, the cycle check on one
       mutant (failing when no run catches it), and scan shift and the
       test-mode reset on one mutant laid out through placement
   * - ``signoff``
     - every revision of both grades and of the eight-lane derivative
       (``signoff-l8``) from a clean checkout to GDS, the three side by
       side, each with a whole sign-off run and the project's own checks
   * - ``clean``
     - removes the configuration's build folder

Repository
----------

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - ``doc/``
     - the specification (``spec.rst``), the interface (``interface.rst``),
       the design review (``design_review.rst``), the issue loop
       (``issue_loop.rst``), the release notes and these notes
   * - ``rtl/``
     - SystemVerilog, one module per file; the top is ``vpc_slice.sv``
   * - ``model/``
     - the reference model and the core domain's cycle model, used by the
       testbench
   * - ``tb/``
     - the self-checking top-level testbench, and the probe that the cycle
       check binds into it
   * - ``tests/``
     - benches of the project's own checks (scan shift, four-state reset
       check), the surviving mutants and the written mutants of F1 as
       patches
   * - ``constraints/``
     - SDC by mode (``func``, ``shift``) and the flow's own mode, for each
       grade, with each grade's core clock in one file
   * - ``flow/``
     - one layout script per stage, the settings by stage, and each
       configuration's own settings
   * - ``scripts/``
     - the floorplan and scan check, the scan chain tracer, the
       measurement of targets that sign-off does not judge
   * - ``eco/``
     - the issue-loop ECO (its RTL patch and script) and the metal-only
       change F1 (``eco/metal/``: patches of the RTL, model and bench;
       ``metal.tcl`` and ``metal_final.tcl``)
   * - ``signoff/``
     - the sign-off configuration of each revision and grade, and the
       locked limits
   * - ``designs/``
     - the design files of the ECO and metal revisions, the 100 MHz grade
       and the eight-lane derivative (``design.json`` is the 82.5 MHz base)
   * - ``runs/``
     - the table of runs and a record of each run that decided something
   * - ``tools/``
     - everything that names the synthesis, layout, simulation and
       equivalence tools; see ``tools/README.rst``
