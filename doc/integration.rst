Integration notes
=================

The slice is delivered as a hard block with nine SRAM macros inside. The
chip instantiates 22 copies, one for each range of 96 tones. This note gives
what chip integration needs beyond the interface description.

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
met5 straps, 59 of each, which run west to east over the whole block and
the SRAMs. The SRAMs' ``vccd1`` and ``vssd1`` are joined to them inside the
block.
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
pin resets the whole block, and both must be held low for at least four
``core_clk`` cycles. Both clocks must run during reset release.

Test
----

``scan_en`` and ``scan_mode`` are held at 0 in the functional mode. In the
shift mode both are 1 and both clocks run at 20 MHz. The 16 chains are
ordered by location, three on ``link_clk`` (chains 0 to 2) and thirteen on
``core_clk``, and the chain lists are written by the layout flow to
``build/vpc_slice/reports/scan_chains.txt``.

Revisions
---------

Two revisions are built from the same checkout. The base revision holds a
group's issue for a queued coefficient write to its anchors in either
direction. The ECO revision, made from the base layout by a functional ECO,
holds it only for a write of the group's own direction. The two revisions
have the same pins, macros, clock tree and floorplan.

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
     - the views of the base, ECO and metal revisions (Views, above)
   * - ``eco``, ``eco-equivalence``, ``eco-issue-loop``
     - the issue-loop ECO on the routed base, its proof against the
       patched RTL and its issue loop
   * - ``metal``, ``metal-equivalence``, ``metal-cycle-check``,
       ``metal-mutants``, ``metal-masks``
     - the metal revision, its proof against the patched RTL, its cycle
       check, its two written mutants and its masks against the base's GDS
   * - ``picture``, ``metal-picture``
     - ``doc/layout.png`` and ``doc/metal_layout.png``
   * - ``ci``
     - the steps of continuous integration (``README.md``)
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
     - every revision of both grades from a clean checkout to GDS, each
       with a whole sign-off run and the project's own checks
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
