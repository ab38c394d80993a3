Eight-lane derivative, first pass
=================================

``vpc_slice_l8`` is the slice at ``LANES`` = 8, built from the same RTL with
``VPC_LANES=8`` in ``designs/vpc_slice_l8.json`` and laid out by the same
flow with ``flow/vpc_slice_l8.tcl`` (``make ... GRADE=l8``). This record
covers its first synthesis, the floorplan and its derivation, the placed and
routed figures, the first whole sign-off of the base and of the issue-loop
ECO, and the RTL freeze. The RTL is that of commit a153592; the figures
come from the development build of commit f5e91a0 unless another commit is
named.

Generalization
--------------

The RTL, the bench, the cycle model and the probe take the lane count from
the design file in one change (commit a153592, design review D4). The
four-lane elaboration keeps the released function.

.. list-table::
   :header-rows: 1

   * - check at four lanes
     - result
   * - ``make release-equivalence`` against release 1.3 (b46a561)
     - 892 of 892 points proved, SRAM wrappers as black boxes; the proof
       fails on an RTL with ``in_ready`` reset to 1 (NOT-EQUIVALENT, 52 s)
   * - synthesis netlists, base, ECO and metal revision
     - byte for byte those of release 1.3 at both grades (82.5 MHz eecbc713,
       e8d086db, cc7b46bb; 100 MHz bf4d21cd, ca5aa4d4, 94b4ed00)
   * - final DEFs of the bases and ECO revisions, rebuilt with the new RTL,
       flow and constraints (commit 6c2a0a0) and on a clean clone of commit
       6c2a0a0 (``make final eco metal``)
     - equal to release 1.3: 9d4a8641, 74ab5c4b, 22281dc3, 844ec688
   * - metal revisions, same clone
     - 80af740c (82.5 MHz) and 7121fc62 (100 MHz): the changed nets' routes
       differ, by the fix of design review M12 (``runs/metal-eco.rst``);
       1,002 of 1,002 points proved, only mcon to met3 differ from the
       base (``make metal-masks``), 12 of 12 cycle-check runs pass
   * - bench logs against release 1.3's (``make bench-compare``)
     - equal, run times aside, for sign-off's bench of both grades and the
       cycle check's base, ECO and metal logs of both grades; the script
       fails on a log with one changed line and on a missing log
   * - sign-off's mutants and coverage (``--only
       lock,design,bench,mutants,coverage``)
     - pass; survivors 0 (``round_valid`` stuck at 1), 7 (write-pointer
       synchronizer without reset), 28 (``accumulate_valid`` without reset)
       and 31 (``tail_exp`` stuck at 0)

The generalized text changes sign-off's mutant draw, which adds survivor 31.
The three survivors of release 1.3 are still killed by the project's own
checks: ``make mutant-cycle-check`` catches ``round_valid_stuck_high`` (12
runs fail) and ``make mutant-scan-sim`` catches
``write_sync_without_reset`` (4 mismatches) and
``accumulate_valid_without_reset`` (1 mismatch). The new survivor is killed
by the directed case ``exp_queue`` (``make mutant-directed``, at four and
eight lanes), which the design-file runs cannot hold, since the four-lane
bench keeps twelve runs and release 1.3's lines (``runs/mutants.rst``). The
port-gate mutants are caught (``make power-mutants``, 12 of 12 runs fail
each).

First synthesis
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - synthesized (``make synth GRADE=l8``)
   * - cells
     - about 39,000
     - 40,243
   * - registers
     - about 11,000
     - 11,326
   * - cell area without macros
     - 
     - 440,072 um2

Each added lane costs about 3,556 cells against the planned 3,250, so the
specification now gives about 40,000 cells. The cell count stands at 52% of
the locked ceiling of 78,000.

Outline
-------

The floorplan sizes the core from the macros and the planned placed cell
area at 45% and 2:1 (``flow/floorplan.tcl``). The nine macros take
2,560,846 um2. A trial placement with the plan's cell area of 0.76 mm2
gave a core of 3,889.8 x 1,944.8 um, placed at 42.7%, since the cells
placed smaller than planned. The derivative's setting of 594,000 um2 then
places the cells at 45% of a 2:1 core.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 3,791.78 x 1,895.84 um (7,188,608 um2), aspect 2.000
   * - die
     - 3,812.02 x 1,917.60 um (7,309,930 um2), a 10 um margin
   * - placed utilization (``make measure``, cells, taps and macros)
     - 45.2% (613,475 + 76,097 + 2,560,846 um2); 44.9% at placement
   * - corner-turn SRAM
     - (29.90, 757.26) um, R0, mid-height of the west column
   * - lane columns, banks 2c north in MX and 2c+1 south in R0
     - x = 759.46, 1,482.58, 2,205.70 and 2,928.82 um (pitch 723.12 um);
       north row at y = 1,433.46 um, south row at y = 67.26 um
   * - band between the bank rows
     - 949.7 um
   * - pins
     - 302 signal pins, release 1.1's pins spread over the new edges on
       their own sides and in their order (130 west, 130 east, 42 south)

The trial with the plan's area also left one gcell edge one track over its
adjusted capacity at global route (x 2,100 um, y 858 um in the band), which
the flow's overflow check stops on; the 45% outline routed without overflow.

Placement
---------

The lanes are left to the placer (design review D3), which gathers them in
the band between x 1,700 and 2,720 um, as it did at four lanes. The table
comes from ``scripts/unit_positions.tcl`` on the placed DEF: median cell
positions, and Manhattan distances from a lane's median to the median of its
bank's read data register and of its own sample selects in the register
file.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - median x, y (um)
     - its bank's column (um)
     - to its bank's read register
     - to its selects
   * - ``g_lane[0]``
     - 705
     - 1,703, 1,005
     - 759 to 1,443
     - 946 um
     - 429 um
   * - ``g_lane[1]``
     - 704
     - 1,835, 714
     - 759 to 1,443
     - 870 um
     - 239 um
   * - ``g_lane[2]``
     - 704
     - 2,123, 1,228
     - 1,483 to 2,166
     - 492 um
     - 106 um
   * - ``g_lane[3]``
     - 704
     - 2,120, 679
     - 1,483 to 2,166
     - 457 um
     - 161 um
   * - ``g_lane[4]``
     - 704
     - 2,332, 1,148
     - 2,206 to 2,889
     - 452 um
     - 185 um
   * - ``g_lane[5]``
     - 704
     - 2,466, 670
     - 2,206 to 2,889
     - 251 um
     - 476 um
   * - ``g_lane[6]``
     - 704
     - 2,517, 1,117
     - 2,929 to 3,612
     - 968 um
     - 332 um
   * - ``g_lane[7]``
     - 704
     - 2,716, 850
     - 2,929 to 3,612
     - 797 um
     - 740 um
   * - ``u_sample_regfile``
     - 811
     - 1,927, 978
     -
     -
     -
   * - ``u_corner_turn``
     - 1,126
     - 1,771, 899
     -
     -
     -
   * - ``u_egress_buffer``
     - 1,949
     - 2,757, 826
     -
     -
     -
   * - ``u_ingress_fifo``
     - 924
     - 236, 646
     -
     -
     -
   * - ``u_ingress_parser``
     - 288
     - 401, 711
     -
     -
     -

The farthest bank read register lies 968 um from its lane and the farthest
selects 740 um, well inside the budgets of about 2.5 and 3 mm. Wire length
after legalization is 2,823,080 um (``logs/detail_place.log``), against
1,927,905 um at four lanes; the half-perimeter length by cell centres is
3,078,501 um. The register file and the corner turn's staging sit in the
middle of the band rather than at its west end, beside the lanes that they
feed, while the corner-turn SRAM stays in the west column.

Placed timing at the slow corner with scan flops, clock gates, OCV and
uncertainty, ideal clocks, is +1.385 ns on ``core_clk`` (11.4% of the
period) and +2.783 ns on ``link_clk``, so no path is cut in the RTL and no
stage is added on the transport from the selects (design review D6).

.. list-table::
   :header-rows: 1

   * - stage (slow corner setup / fast corner hold, ``core_clk``)
     - setup
     - hold
   * - detailed placement, ideal clocks
     - +1.385 ns
     -
   * - clock tree, after repair
     - +0.671 ns
     - +0.120 ns
   * - global route, after repair
     - +0.083 ns
     - +0.119 ns
   * - detailed route, router's extraction
     - +0.353 ns
     - +0.083 ns
   * - sign-off, extracted, three corners
     - +0.527 ns
     - +0.071 ns

Clock tree, spares and scan
---------------------------

The trees are built with the four-lane settings, including the builder's
skew bound of 0.4 ns. ``make measure`` on the routed layout with the
router's slow-corner extraction reads:

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - skew
     - insertion min / mean / max
     - buffers
   * - ``core_clk``
     - 10,325 registers, 18 SRAM clock pins
     - 0.716 ns (registers), 0.471 ns (SRAM pins)
     - 4.025 / 4.548 / 4.741 ns
     - 1,684 (681 free, 1,003 behind 126 gates), 9 to 12 levels
   * - ``link_clk``
     - 1,035 registers
     - 0.229 ns
     - 3.927 / 3.998 / 4.156 ns
     - 219, 9 to 11 levels

The register skew of ``core_clk`` is over the builder's bound, as at four
lanes (0.452 and 0.569 ns); the earliest sink is a spare flop and the latest
a staging register of the corner turn. Sign-off's clock check passes with it
(clock skew 0.773 ns by its own measure, slew 120 ps), and every timing
check passes. It stays an open item.

``make fpcheck`` passes its nine checks: 143 spare modules with 30 spare
flops on ``core_clk`` and 4 on ``link_clk``, every placed cell within
197.0 um of a module, 7, 15, 5, 14 and 14 modules counted for the parser,
the corner turn, the sequencer, the egress buffer and the ingress FIFO, 17
along the band with a widest gap of 345.0 um; 16 chains of 345 flops on
``link_clk`` and 794 or 795 on ``core_clk``.

First sign-off
--------------

The first whole run of ``signoff run signoff/vpc_slice_l8.toml`` (working
tree of commit 6e505da, before the constraint fix) ended SIGNOFF FAIL with
28 checks passed; its longest checks were DRC (2,276 s) and LVS (1,154 s).

.. code-block:: text

   FAIL  sdc          19 of 21 items passed, 329 s
           fail read/func: constraints/vpc_slice.sdc:35: cell 'sky130_sram_1kbyte_1rw1r_32x256_8' not found
           fail read/shift: constraints/vpc_slice.sdc:35: cell 'sky130_sram_1kbyte_1rw1r_32x256_8' not found
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for vpc_slice_l8: run once with --record, and commit it

The constraints named both SRAM views for their derate, and sign-off loads
only the views of the configuration's own macros. Commit 6c2a0a0 derates the
views that are loaded and stops when none is. The flow loads both views, so
the layouts of all seven configurations stayed byte for byte the same. The
record needs a run with ``--record``.

The second whole run, on commit f5e91a0 with ``--record``, ended SIGNOFF
PASS with 29 checks passed (frozen, rebuilt, levels, faults and record not
applicable), and wrote the derivative's rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 218 s
           note: survivor 7 (all): rtl/sync_bits.sv:13: u_ingress_fifo.u_write_sync.sync is never reset
           note: survivor 28 (all): rtl/issue_sequencer.sv:210: u_issue_sequencer.tail_exp stuck at 0
   PASS  lvs          10 of 10 items passed, 1116 s
   PASS  drc          3 of 3 items passed, 2208 s
   figures: bench_group_interval_cycles=28 bench_latency_cycles=53 bench_burst_latency_cycles=68 synth_cells=40234 die_area_um2=7.3099e+06 core_area_um2=7.1886e+06 cell_area_um2=6.1347e+05 wire_length_um=3.2813e+06 power_mw=113.08 period_ns=12.121 setup_slack_ns=0.52671 hold_slack_ns=0.07069 timed_endpoints=48543 exceptions=14 excepted_endpoints=964 max_delays_ns=10
   SIGNOFF PASS vpc_slice_l8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off, ``report.json``)
     - value
   * - setup slack, ss_100C_1v60
     - +0.527 ns
   * - hold slack, ff_n40C_1v95
     - +0.071 ns
   * - DRC, LVS, antenna
     - 0 markers, clean, pass
   * - static IR drop
     - 0.40% (7.3 mV), limit 3%
   * - power at the typical corner
     - 113.08 mW, 64.21 mW of it in the macros and 12.75 mW in the clock
       trees
   * - clock skew, insertion, slew (sign-off's own measure)
     - 0.773 ns, 4.673 ns, 120 ps
   * - port skew
     - 0.577 ns
   * - placed cells, utilization
     - 55,912, 45.2%
   * - mutants caught, all and control
     - 93.3% (28 of 30) and 100%
   * - coverage, lines and branches
     - 100% and 99.3%
   * - group interval, latency, burst latency
     - 28, 53 and 68 cycles (limits 28 and 80)

Sign-off's survivors at eight lanes are killed by the project's own checks:
survivor 7 by ``make mutant-scan-sim GRADE=l8`` (4 mismatches) and survivor
28 by ``make mutant-directed GRADE=l8`` (the directed case ``exp_queue``,
``runs/mutants.rst``). Sign-off counts 40,234 cells in the
synthesized netlist, against 40,243 in the synthesis report; the difference
of nine cells was not traced.

Issue-loop ECO
--------------

``make eco GRADE=l8`` applies the issue-loop ECO (``eco/issue_sequencer.patch``,
the same patch as at four lanes) to the derivative's routed base: 180 cells
added, 72 swept, 262 nets rerouted, with ``core_clk`` setup +0.356 ns and
hold +0.083 ns on the flow's extraction. Its final DEF is 2a15b9ec. The
frozen check's except list (74 names) is generated into
``signoff/vpc_slice_l8_eco.toml`` by ``make eco-except GRADE=l8``.

The whole run of ``signoff run signoff/vpc_slice_l8_eco.toml --record`` on
commit e04dbdf ended SIGNOFF PASS with 30 checks passed.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 365 s
           note: clock_tree: frozen.except allows 2 changes
           note: placement: frozen.except allows 72 changes
   PASS  lvs          10 of 10 items passed, 1123 s
   PASS  drc          3 of 3 items passed, 2115 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_group_interval_cycles=28 bench_latency_cycles=53 bench_burst_latency_cycles=68 synth_cells=40164 die_area_um2=7.3099e+06 core_area_um2=7.1886e+06 cell_area_um2=6.1421e+05 wire_length_um=3.2956e+06 power_mw=113.1 period_ns=12.121 setup_slack_ns=0.5316 hold_slack_ns=0.074523 timed_endpoints=48551 exceptions=14 excepted_endpoints=964 max_delays_ns=10 eco_cells_changed=180
   SIGNOFF PASS vpc_slice_l8_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO changes 180 cells (180 added, none moved) against the limit of 300,
with setup +0.532 ns, hold +0.075 ns, IR drop 0.40% and 113.10 mW. The
ECO netlist proves equal to the patched RTL (``make eco-equivalence
GRADE=l8``: 1,066 of 1,066 points), and its own checks pass (``make eco-own
GRADE=l8``): ``SCAN PASS: 16 chains``, ``XCHECK PASS`` from both starts,
``make measure`` (45.2%, ``core_clk`` register skew 0.710 ns, group interval
28, latency 53), density, and the issue loop on the routed ECO (slack
+3.116 ns into the decision and +1.837 ns out of it at the slow corner,
+0.887 and +0.475 ns of hold at the fast corner).

Sign-off's mutant check of the ECO catches 27 of 30 over all modules. Its
survivors are the write-pointer synchronizer (killed by ``make
mutant-scan-sim``), ``tail_exp`` stuck at 0 and the ECO hazard's direction
compare stuck at 1; the last two are killed by the directed case and by the
cycle check of the ECO revision (``runs/mutants.rst``, ECO revisions).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make cycle-check GRADE=l8``
     - 24 of 24 runs, base and ECO, cycle for cycle with the model and its
       rule D1
   * - ``make directed GRADE=l8``
     - 4 of 4 runs pass
   * - ``make scan-sim GRADE=l8``
     - ``SCAN PASS: 16 chains``, traced and equal to the stitch report
   * - ``make xcheck GRADE=l8``
     - ``XCHECK PASS`` from both starts
   * - ``make equivalence GRADE=l8`` (placed netlist)
     - 1,066 of 1,066 points proved; 11,461 registers in the reference and
       11,495 in the netlist (the 34 spare flops)
   * - ``make issue-loop GRADE=l8``
     - the decision flop drives 158 loads behind 40 buffers in 16 levels;
       slack +4.213 ns into it and +1.860 ns out of it on the routed layout
   * - ``make density GRADE=l8``
     - passes
   * - ``make measure GRADE=l8``
     - utilization, aspect, pins, group interval 28 and latency 53 met
   * - ``make mutant-scan-sim GRADE=l8 MUTANT=tests/mutants/write_sync_without_reset.patch``
     - caught, 4 mismatches (sign-off's survivor 7 at eight lanes)

Power
-----

Sign-off's power check at the typical corner over the workload run reads
113.08 mW: 64.21 mW in the macros (54 mW of IR budgets and 10.21 mW of
their Liberty clock power) and 48.87 mW of logic, with 12.75 mW in the clock
trees. Each bank's macro draws 1.013 to 1.017 mW by its Liberty view and
the corner turn's 2.091 mW (design review D5 estimated about 1.4 mW a bank).
Static IR drop reads 0.40% (7.3 mV) against 3%. The derivative's power goals
of 115.0 and 50.0 mW were set in its locked limits from these figures.

Design review rows
------------------

The outcome of each row D1 to D6 of ``doc/design_review.rst``, from the runs
above.

.. list-table::
   :header-rows: 1

   * - row
     - outcome
   * - D1
     - The eight-lane workload prints ``FIGURE group_interval_cycles 28``
       (sign-off's bench, goal at most 28); the cycle check passes 24 of 24
       runs at eight lanes; the four-lane logs equal release 1.3's. A scratch
       copy of the RTL with the early start turned off printed 29 and
       failed the bench.
   * - D2
     - ``vpc_slice_l8`` signs off against its own locked limits (SIGNOFF
       PASS, group interval 28, latency 53); its power, 113.1 mW with
       48.9 mW of logic, is the basis of its power goals.
   * - D3
     - The lanes are left to the placer, which gathers them in the band;
       the farthest lane lies 968 um from its bank's read register and
       740 um from its selects, and placed slack is +1.385 ns.
   * - D4
     - One change (commit a153592): 892 of 892 points against release 1.3,
       four-lane netlists and final DEFs unchanged, ``make final eco metal``
       from a clean clone at both grades, bench logs equal.
   * - D5
     - Each bank's macro draws 1.013 to 1.017 mW by its Liberty view at
       eight lanes, under the review's estimate of about 1.4 mW.
   * - D6
     - No stage is added: placed slack is 11.4% of the period, and routed
       slack +0.527 ns at sign-off.

Not checked
-----------

- The port-gate mutants patch ``rtl/sram_bank.sv``, which the eight-lane
  banks do not use; at eight lanes the banks sit in ``sram_ct``, and no
  written mutant of its gates is run (sign-off's own mutants are drawn over
  it).
- ``round_valid_stuck_high`` targets a second victim, which the eight-lane
  lanes do not have.
- The eight-lane bench has no release to be compared with.

Layout readings before the tree design
--------------------------------------

The derivative's clock tree and placement guides are to be redesigned, and
these readings of the routed base are what the new layout will be compared
with. They come from the layout of the build of commit f5e91a0 (final DEF
206a3990), which the flow of commit a1c96d6 rebuilds unchanged, timed with
the functional constraints and the parasitics of its sign-off run unless a
table says otherwise. Each reading is a make target that reads any
revision's database, keeps its table under ``build/own_l8`` and prints it.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - reading
   * - ``make read-registers GRADE=l8``
     - ``scripts/read_registers.tcl``
     - each SRAM's read data register, and the corner turn's neighbours
       against its SRAM
   * - ``make worst-paths GRADE=l8``
     - ``scripts/worst_paths.tcl``
     - the five worst setup paths at the slow corner and hold paths at the
       fast corner
   * - ``make stage-paths GRADE=l8``
     - ``scripts/worst_paths.tcl``
     - ``core_clk`` setup after the tree, global route and detailed route
   * - ``make clock-spacing-nets GRADE=l8``
     - ``scripts/clock_spacing_nets.py``
     - signal nets within the clock rule's spacing of a clock wire

``CHECK_DB`` names another database, ``CHECK_SPEF`` and ``CHECK_SPEF_FAST``
its parasitics, and ``SIGNOFF_PARASITICS`` another sign-off's folder. The
ECO revision (final DEF 2a15b9ec) was read with
``CHECK_DB=build/vpc_slice_l8_eco/final/final.def
SIGNOFF_PARASITICS=build/signoff/vpc_slice_l8_eco/parasitics``.
``make worst-paths`` times a database before routing with
``WORST_PARASITICS=placement`` or ``global_routing``.

Read data registers
~~~~~~~~~~~~~~~~~~~

A macro's read data register is the 32 flops whose D pin its ``dout1``
pins reach, here through at most two buffers or inverters. Distances are
Manhattan, from each flop's centre to its own ``dout1`` pin. The delay runs
from the launching falling edge at ``clk1`` to the data at D, as the macro's
clock-to-output and the wires and cells after it. The slack is setup at the
slow corner with ``ss_100C_1v60.spef``.

.. list-table::
   :header-rows: 1

   * - macro
     - flops to their pins, mean / farthest
     - worst delay, clock-to-output + after
     - setup slack
   * - ``g_bank[0]``
     - 123 / 260 um
     - 0.799 ns (0.474 + 0.325)
     - +4.655 ns
   * - ``g_bank[1]``
     - 127 / 336 um
     - 0.792 ns (0.429 + 0.363)
     - +4.405 ns
   * - ``g_bank[2]``
     - 33 / 98 um
     - 0.642 ns (0.446 + 0.196)
     - +4.814 ns
   * - ``g_bank[3]``
     - 48 / 121 um
     - 0.683 ns (0.468 + 0.215)
     - +4.742 ns
   * - ``g_bank[4]``
     - 51 / 152 um
     - 0.726 ns (0.428 + 0.298)
     - +4.636 ns
   * - ``g_bank[5]``
     - 38 / 100 um
     - 0.687 ns (0.432 + 0.254)
     - +4.641 ns
   * - ``g_bank[6]``
     - 114 / 335 um
     - 0.849 ns (0.487 + 0.362)
     - +4.708 ns
   * - ``g_bank[7]``
     - 132 / 302 um
     - 0.784 ns (0.429 + 0.355)
     - +4.555 ns
   * - ``u_corner_turn``
     - 317 / 458 um
     - 0.977 ns (0.446 + 0.531)
     - +4.571 ns

Every read register lies within 460 um of its pins. The read data leave
the macro after the falling edge and are captured at the next rising one,
and every register keeps more than 4.4 ns of that half cycle. The ECO
revision reads the same to within 3 ps.

The specification's Floorplan section puts the staging register, the
register file, the selects and the sequencer at the west end of the band,
beside the corner-turn SRAM's read port. The SRAM spans x 29.9 to 713.0 um
and y 757.3 to 1,173.8 um, with its read port on the top edge, centred at
(367, 1,173) um. The selects are the ``dist_sample`` and ``vict_sample``
flops of ``u_sample_regfile``, and the register file is the rest of that
unit's flops.

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - x span
     - centroid
     - centroid to read port
   * - corner-turn read register
     - 32
     - 595 to 737 um
     - 674, 1,179 um
     - 313 um
   * - staging (``u_corner_turn.g_stage*``)
     - 792
     - 1,706 to 2,167 um
     - 1,921, 973 um
     - 1,755 um
   * - register file
     - 811
     - 1,716 to 2,172 um
     - 1,930, 973 um
     - 1,764 um
   * - selects
     - 384
     - 1,693 to 2,283 um
     - 2,082, 973 um
     - 1,916 um
   * - issue sequencer
     - 52
     - 830 to 1,682 um
     - 1,104, 703 um
     - 1,207 um

Only the read register sits by the SRAM, at its north-east corner. The
staging, the register file and the selects lie together about 1,000 um east
of the band's west end (lane column 0 begins at x 759 um), among the lanes
that they feed, as the medians under Placement showed, and the sequencer's
flops spread between them and the SRAM. The layout therefore does not follow
the specification's paragraph. The read register's outputs reach the
staging with +5.888 ns of setup slack, over wires of at most 334 um. The
four-lane base places its staging the same way (x 1,607 to 2,089 um,
1,643 um from the read port).

Worst paths at sign-off
~~~~~~~~~~~~~~~~~~~~~~~

``make worst-paths GRADE=l8`` reads the final DEF with sign-off's
parasitics and constraints and gives +0.526 ns of setup and +0.070 ns of
hold, against sign-off's +0.527 and +0.071 ns. The cell delay includes each
wire's load on its driver, so the wire delay is only the RC delay from driver
pin to load pin, and the wire capacitance of the path's nets is listed
beside it. The skew is what the clocks cost the slack after pessimism
removal. The wire length is the Manhattan distance from each driver pin to
its load pin, summed along the path.

.. list-table::
   :header-rows: 1

   * - setup, slow corner
     - stages
     - cells / wires / skew
     - wire, longest wire, wire load
     - slack
   * - ``g_lane[1]`` ``interp_tone[0]`` to ``mantissa_i[9]``
     - 15
     - 10.411 / 0.014 / 0.344 ns
     - 178 um, 53 um, 77 fF
     - +0.526 ns
   * - ``g_lane[1]`` ``interp_tone[0]`` to ``mantissa_i[8]``
     - 14
     - 10.285 / 0.013 / 0.344 ns
     - 168 um, 53 um, 75 fF
     - +0.648 ns
   * - ``g_lane[2]`` ``dist_pipe[3][0]`` to ``product_qi[20]``
     - 24
     - 10.508 / 0.019 / 0.131 ns
     - 400 um, 162 um, 199 fF
     - +0.649 ns
   * - ``g_lane[5]`` ``interp_tone[0]`` to ``mantissa_q[9]``
     - 15
     - 10.568 / 0.010 / 0.066 ns
     - 167 um, 54 um, 63 fF
     - +0.663 ns
   * - ``g_lane[5]`` ``dist_pipe[3][3]`` to ``product_qi[20]``
     - 19
     - 10.157 / 0.013 / 0.443 ns
     - 374 um, 116 um, 94 fF
     - +0.697 ns

.. list-table::
   :header-rows: 1

   * - hold, fast corner (to the scan input ``SCD``)
     - stages
     - cells / wires / skew
     - wire
     - slack
   * - ``g_lane[0]`` ``group[5]`` to ``shift[2]``
     - 1
     - 0.201 / 0.000 / 0.143 ns
     - 24 um
     - +0.070 ns
   * - ``g_lane[5]`` ``scaled_i[1]`` to ``chain_q[1][7]``
     - 1
     - 0.240 / 0.000 / 0.183 ns
     - 32 um
     - +0.078 ns
   * - ``g_lane[5]`` ``scaled_q[6]`` to ``chain_i[0][1]``
     - 1
     - 0.239 / 0.001 / 0.182 ns
     - 45 um
     - +0.078 ns
   * - ``g_lane[2]`` ``dist_pipe[1][19]`` to
       ``u_sample_regfile.dist_sample[61]``
     - 2
     - 0.286 / 0.001 / 0.210 ns
     - 65 um
     - +0.085 ns
   * - ``u_egress_buffer`` ``g_entry[9].word[25]`` to ``g_entry[3].word[25]``
     - 1
     - 0.194 / 0.000 / 0.116 ns
     - 10 um
     - +0.087 ns

Each worst setup path lies inside one lane, in the interpolator
(``interp_tone`` to ``mantissa``) or a multiplier (``dist_pipe`` to
``product``). Their cell stages limit them: 14 to 24 stages take 10.2 to
10.6 ns, no wire is longer than 162 um, and the clocks take 0.07 to 0.44 ns.
The worst hold paths are scan connections from a flop to its neighbour in
the chain with one or two stages. After pessimism removal their capture
clock is 0.12 to 0.21 ns later than their launch clock, so skew limits
them. No SRAM path is among
either five. The ECO revision reads +0.531 and +0.074 ns on the same paths
(sign-off: +0.532 and +0.075 ns).

Setup slack by stage
~~~~~~~~~~~~~~~~~~~~

``make stage-paths GRADE=l8`` times ``core_clk`` on ``cts.odb`` with the
placement estimate, ``groute.odb`` with the global-route estimate and
``route.odb`` with the router's extraction, each with the flow's constraints
as the stage timed it. It gives the stage reports' +0.671, +0.083 and
+0.353 ns, and then times the worst endpoints of every stage at each stage.
The three that were worst read as follows, with the wire capacitance of the
path's nets in parentheses.

.. list-table::
   :header-rows: 1

   * - endpoint (worst after)
     - stages
     - tree, placement estimate
     - global route, its estimate
     - detailed route, extracted
   * - ``g_lane[4].u_lane.chain_i[0][22]`` (tree)
     - 27
     - +0.671 ns (75 fF)
     - +0.385 ns (118 fF)
     - +0.851 ns (98 fF)
   * - ``g_lane[0].u_lane.chain_i[0][25]`` (global route)
     - 36
     - +0.780 ns (191 fF)
     - +0.083 ns (277 fF)
     - +0.644 ns (262 fF)
   * - ``g_lane[1].u_lane.mantissa_i[9]`` (detailed route)
     - 15
     - +0.870 ns (76 fF)
     - +0.250 ns (118 fF)
     - +0.353 ns (97 fF)

The drop at global route comes from its estimate. The global routes came to
4,320,667 um of wire, against 3,281,290 um after detailed routing and a
placed half-perimeter length of 3,014,322 um (stage logs). On lane 0's
accumulator path (``accumulate_first`` to ``chain_i[0][25]``, 36 stages)
the estimate put about twice the extracted capacitance on the short nets
between single-strength gates, for example 4.3 fF on the first ``nand2_1``
against 1.5 fF extracted and 1.2 fF at placement, and less on the path's one
long wire (518 um, driven by an ``inv_6``: 109 fF against 131 fF). The
path's cell delay rose from 10.197 to 10.902 ns, and read net by net most of
the rise is on the short nets. The stage's reports read::

   global route, before repair
   core_clk  slow      -0.306    -2.524      30     0.427     0.000       0
   global route, after repair
   core_clk  slow       0.083     0.000       0     0.493     0.000       0

The stage's log shows that its setup repair, which had reached +0.564 ns,
was taken back because it cost hold slack. The stage ended at +0.083 ns,
under its setup margin of 0.1 ns.

Detailed routing's extraction brought the short nets back near the
placement estimate and lane 0's path to +0.644 ns. The worst path became
lane 1's interpolator path (``interp_tone[0]`` to ``mantissa_i[9]``), which
had +0.870 ns after the tree. Two of its cells were made smaller during the
global-route stage, an ``inv_4`` with 17 loads to an ``inv_2`` and a full
adder from ``fa_2`` to ``fa_1``, and they take 0.29 ns more than after the
tree. Its nets also extract at 97 fF against 76 fF at placement, and its
clocks cost 0.352 ns against 0.304 ns. The log does not say which repair
step changed the two cells. Sign-off's extraction gives the same path 77 fF
and +0.526 ns.

Cell count
~~~~~~~~~~

The nine cells are the nine SRAM macros. The synthesis report counts them
among its 40,243 cells (``synth/synth_cells.txt``: 9 of
``sky130_sram_2kbyte_1rw1r_32x512_8``), and the synthesized netlist holds
40,234 standard cells, which sign-off records as ``synth_cells``. Sign-off's
size check judges 40,197 cells, with buffers and ties aside. The four-lane
base differs by the same nine macros (26,028 and 26,019). The specification
should give 40,234 standard cells and nine SRAM macros, which is the figure
recorded in ``runs/signoff.csv`` for every configuration. Its first-synthesis
figures of 25,500 and 18,997 cells are synthesis report counts with their
macros.

Clock rule spacing
~~~~~~~~~~~~~~~~~~

The figures of design review M15 were made with
``scripts/metal_clock_spacing.py``, given every regular net that is not
``USE CLOCK`` as a changed net (35,419 of 37,056 nets at 82.5 MHz). The
script has no option or mode for this. ``make clock-spacing-nets`` runs the
script's check in the same way from ``scripts/clock_spacing_nets.py``. It
then places each shape under the rule against the pins of the clock
buffers, inverters and gates (within 1 um, ``CLOCK_PIN_REACH``), and against
the clock wire beside it. On the four-lane base at 82.5 MHz (final DEF
9d4a8641, that of release 1.3) it gives M15's 96 nets and 496 shapes again.

.. list-table::
   :header-rows: 1

   * - figure
     - ``vpc_slice_l8``
     - ``vpc_slice``, for comparison
   * - signal nets, clock nets (under the rule)
     - 54,354, 2,039 (47)
     - 35,419, 1,637 (31)
   * - nets within the rule's spacing of a clock wire
     - 92 (349 shapes)
     - 96 (496 shapes)
   * - every shape within 1 um of a clock cell pin
     - 91 (at most 0.76 um)
     - 95 (at most 0.65 um)
   * - the rest
     - 1, ``net426`` on met3
     - 1, ``net865`` on met4
   * - only beside clock wire that the DEF writes as TAPER
     - 92
     - 96

At eight lanes the 91 nets lie on met1 (82), met2 (9), li1 (2) and met4 (1),
some on two layers, where the tree's ruled nets leave or reach a buffer or
gate. The one other,
``net426``, a repeater net from ``rebuffer426`` to ``rebuffer425``, runs on
met3 0.688 um from the root net ``clknet_0_core_clk`` (rule 0.705 um) at
(2,161, 486) um. There the root net turns on met3 round the north-east
corner of bank 3, in the 40 um channel to bank 4, and the turn is written
as TAPER away from any pin. The router's log reports two places where it
could not keep the rule's spacing and wrote the wire as TAPER, and this turn
is most likely one of them. All 349 shapes lie beside clock wire written as
TAPER, which by the DEF's meaning takes the default width and spacing. The
check holds such wire to the rule all the same.

Checks of the readings
~~~~~~~~~~~~~~~~~~~~~~

Each target was seen to fail on a bad input. ``make read-registers`` stops on
a missing database or SPEF and on a SPEF with an unparsed line, ``make
worst-paths`` on a missing fast-corner SPEF, an unknown kind of parasitics
and an endpoint that names no pin, ``make stage-paths`` on a missing stage
database, and ``make clock-spacing-nets`` on a missing DEF and on a DEF with
a line in its nets that is no statement.

Not checked:

- No database of this derivative without SRAMs exists, so the stop of
  ``read-registers`` on a layout without macros was not seen.
- The distances of the read registers are straight-line, from cell centres
  to pin centres, not routed lengths.
- The ECO revision was read with ``read-registers`` and ``worst-paths``
  only.
- The four-lane base was read only to compare, with the router's extraction
  for ``read-registers``, since its build holds no sign-off parasitics.
