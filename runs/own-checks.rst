The project's own checks on good and bad inputs
===============================================

Each check that the project writes was run on the design and once on an
input made wrong on purpose (under ``build/own/bad/`` and
``build/flowdev/bad/``, not committed), to see it fail.

.. list-table::
   :header-rows: 1

   * - check
     - on the design
     - bad input
     - result on the bad input
   * - ``make fpcheck``
     - ``fpcheck: 8 passed, 0 failed`` on the placed DEF
     - the placed DEF with bank 2 turned from MX to R0
     - ``FAIL macro placement and orientation: bank 2 is R0 in the north,
       not MX in the north``, exit 1; a missing DEF gives ``FAIL fpcheck
       could not run``
   * - ``make scan-sim``
     - ``SCAN PASS: 16 chains``, 8,814 scan flops, chains of 340 to 341
       (link) and 599 to 600 (core), on the routed netlist, and also on the
       placed and clock-tree netlists; since the test-mode reset phase,
       685 flops reset to 0 and 5 set to 1 by each reset pin
     - a netlist copy with the scan inputs of the 300th flop of chains 5
       and 6 swapped; a copy with that flop's scan input tied to 0; the
       placed netlist of mutant 6, whose write-pointer synchronizer's
       second stage has no reset (``make mutant-scan-sim``)
     - the tracer finds both chains broken (lengths 600 and 599 against
       599 and 600), the shift shows 226 mismatches; the tied copy stops
       after 299 flops and leaves 300 flops in no chain; the mutant gives
       ``SCAN FAIL: 4 mismatches`` after the ``core_rst_n`` pulse
   * - ``make xcheck``
     - ``XCHECK PASS``: 2,400 core and 2,910 link edges, 172 beats in and
       35 out, no unknown on ``in_ready``, ``out_valid`` or ``scan_out``
       after the resets
     - an RTL copy whose egress write pointer has no reset
     - ``out_valid`` unknown 5,510 times, ``XCHECK FAIL``
   * - ``make density``
     - ``PASS density`` on the four GDS files of the release 1.1 build
       (commit b393c98); on the 100 MHz base, clear area li1 43.6%, met1
       80.0%, met2 91.5%, met3 94.0%, met4 90.1%, met5 88.4%, no marker
     - a copy of that GDS with a sheet of li1 over the western fifth of
       the die; an empty log
     - ``li1 clear area 37.2%, at least 40% FAIL``, 391 markers, ``FAIL
       density``, exit 1; ``FAIL density: no figure for li1, m1, m2, m3,
       m4, m5``
   * - ``make measure``
     - ``PASS measure`` on the routed DEF
     - a DEF with four SRAMs added, 58.9% utilization; asking for the tree
       figures on the placed DEF; bench logs with an interval of 57
     - ``FAIL measure: utilization``; ``not built``; the interval figure
       fails
   * - flow stage checks (``flow/checks.tcl`` and the log scan in
       ``tools/tools.mk``)
     - every stage passes
     - a copy of the constraints with an input delay on a port that does
       not exist; a copy of the floorplan script that moves the corner-turn
       SRAM onto banks 1 and 3
     - the floorplan stage stops on ``[WARNING STA-0366] port
       'no_such_port' not found``; global placement stops on
       ``g_bank\[1\].u_bank.u_sram.u_macro overlaps
       u_corner_turn.u_sram.u_macro`` and three more
   * - ``make xcheck``, start ``powerup_high``
     - ``XCHECK PASS`` with both reset pins high for 20 core cycles from
       time 0 and then asserted (commit 5995c9b)
     - the RTL of commit beffdfd, whose assertions read registers before
       the first reset; a copy with the sequencer's issue assertion made
       ``assert (!issue)``
     - 21 assertion failures before the first reset, exit 1; the false
       assertion fails after the reset, exit 1
   * - ``make eco`` (frozen except list)
     - ``eco except: 67 names, as in signoff/vpc_slice_eco.toml``
     - the ECO configuration with ``_18396_`` left out of the list
     - ``not in signoff/vpc_slice_eco.toml: _18396_`` and ``FAIL eco
       except``, exit 1
   * - ``make equivalence`` and ``make eco-equivalence`` (compare points)
     - 924 of 924 compare points proved, 0 unproved, on the placed base and
       on the ECO's final netlist
     - the report of the checker's run on the mutant
       ``write_sync_without_reset`` (``make mutant-equivalence``)
     - ``940 comparable, 940 compared, 0 proved, 940 unproved; verdict
       NOT-EQUIVALENT`` and ``FAIL equivalence points``, exit 1
   * - ``make mutant-cycle-check``
     - ``caught tests/mutants/hazard_hold_extra_cycle.patch: 3 runs
       failed`` at 100 MHz, 4 at 82.5 MHz (commit 00f5fa4)
     - ``MUTANT=tests/mutants/write_sync_without_reset.patch``, which no
       legal run kills
     - all 12 runs pass and ``FAIL mutant-cycle-check: ... not caught``,
       exit 2
   * - ``make release-equivalence``
     - ``868 comparable, 868 compared, 868 proved, 0 unproved``, verdict
       EQUIVALENT with ``clock_gates: as_enables`` named (commit 7ecf5c4)
     - a copy of that RTL whose presence gate is enabled by ``advance``
       alone; and, while the change was being built, an RTL whose wrappers
       had a new reset pin
     - ``Verdict: NOT-EQUIVALENT (exit 1)``, with
       ``u_corner_turn.u_presence_gate.u_cell`` as the suspect; and
       ``INCONCLUSIVE (exit 2): unmatched-free-variables``; both exit 2
       from make
   * - ``make power-mutants`` (``make mutant-cycle-check`` on the two port
       gate mutants)
     - ``caught tests/mutants/sram_write_gate_late.patch: 12 runs failed``
       (bench mismatches) and ``caught
       tests/mutants/sram_read_gate_no_after.patch: 12 runs failed``
       (assertion ``the read port stayed selected while its clock was
       held``), commit aeb8537
     - the read port mutant before the target counted an assertion of the
       mutant's RTL as caught
     - ``FAIL mutant-cycle-check: ... not caught``, exit 2, although every
       run had failed on the assertion; the target now counts such runs
   * - ``make GRADE=100mhz pin-compare``
     - ``lef pins: outline and 304 pins with 656 shapes equal`` (commit
       201a0cb)
     - the grade's abstract of commit 1403acb, whose pins the flow had
       placed from its own netlist, and a copy of the released abstract
       with ``core_clk`` moved by 1 um
     - ``FAIL lef pins: 263 differences`` and ``FAIL lef pins: 1
       differences`` with the pin named, exit 1
   * - ``make GRADE=100mhz scan-sim``
     - ``SCAN PASS: 16 chains`` on the grade's final netlist (commit
       a57aa21)
     - the grade's final netlist with the trace of commit e5564c7, which
       followed a repeater that antenna repair had left with an open output
     - ``FAIL scan chains could not be traced``, exit 1; this was a fault of
       the trace, not of the chains, and the trace was mended
   * - the ECO stage's stop on limit violations (``make eco``,
       ``eco/eco.tcl``), commit 29ccf84
     - ``limit violations: 0 at pins that the ECO made or rewired`` at
       both grades (9 at pins of the 82.5 MHz base, a fifo data net that
       the stage's extraction reads at 0.81 ns and sign-off's electrical
       check passes)
     - the same script with the separation of new loads turned off
       (``separate_um`` 1e9, a scratch copy outside the repository) on the
       100 MHz base of commit ce21b25
     - ``5 pins that the ECO made or rewired are over their slew or
       capacitance limit, such as wire13798/A``, exit 1
   * - ``make pin-release`` (commit 95da621)
     - ``pin compare: 304 pins equal`` at all four layouts of commit
       b000b74, in the release run of commit e7ca364, and on release 1.1's
       final DEF
     - the four final DEFs of the clean run of commit 6aa271c
     - ``FAIL pin compare: 265 of 304 pins differ ... such as core_clk,
       core_rst_n, frame_strobe``, exit 1
   * - ``make fpcheck``, spare modules (kinds and tie connections, spare
       flops by clock, every placed cell within 200 um of a module, two
       modules a control unit, gaps along the band)
     - ``PASS spare modules`` on the placed DEF: 106 modules, 30 spare
       flops on ``core_clk`` and 4 on ``link_clk``, farthest placed cell
       190.4 um (82.5 MHz); 111 modules, 196.3 um (100 MHz)
     - release 1.2's placed DEF, which has no spares
     - ``FAIL spare modules: 1 miss(es)`` with ``no spare module in the
       layout``
   * - ``make metal-equivalence`` (the metal revision's final netlist
       against the patched RTL, with the flag flop's name pair stated)
     - ``pair: spare04_flop in the layout is
       u_ingress_parser.window_restarted$_DFFE_PP0P_ of the patched RTL's
       synthesis``, 1,002 of 1,002 points proved
     - the patched RTL with the mutant ``clear_ignored`` as the reference
     - verdict ``NOT-EQUIVALENT``
   * - ``make metal-cycle-check`` and ``make metal-mutants`` (the metal
       bench's twelve runs on the patched RTL against the patched cycle
       model, status words bit for bit; each written mutant must fail a run)
     - 12 of 12 runs at both grades
     - ``tests/mutants/metal/clear_ignored.patch`` and
       ``tests/mutants/metal/set_late.patch``
     - ``clear_ignored`` fails 4 runs (``latency``, ``skew``,
       ``counters``, ``restart``) and ``set_late`` one (``restart``), so
       both are caught
   * - ``make tree-power`` (buffers and power of the free and gated parts
       of each clock tree, and the spare flops on free leaves, on the
       database after the tree)
     - 82.5 MHz: ``core_clk`` 376 free and 924 gated buffers, 30 spare flops
       on free leaves, 5.647 mW free and 7.362 mW in all; 100 MHz: 406 and
       991 buffers, 6.722 and 9.261 mW
     - none yet
     - not yet seen to fail
   * - the metal revision's own electrical check (``eco/metal_final.tcl``,
       any slew or capacitance miss at a pin of a changed net)
     - ``metal revision: no slew or load miss on the 53 changed nets`` at
       82.5 MHz, 56 nets at 100 MHz (commit f1299b7)
     - none yet (the first layout's 14 misses were found by sign-off's
       electrical check)
     - not yet seen to fail
   * - the ECO's except list (``make eco``), which may name no spare cell
     - the lists of both ECOs on the bases with spares, 63 and 62 names
       without a spare (commit a724c43)
     - none yet
     - not yet seen to fail

Four checks of release 1.3 have not yet been seen to fail on a bad input:
``make tree-power``, the metal revision's electrical check, the except
list's refusal of spare cells, and ``make metal-mutants`` with a mutant that
no run kills.

The X check is lenient on data: in RTL an ``if`` on an unknown takes the
else branch, so unwritten banks give saturated results rather than unknown
ones. It runs one seed and one traffic pattern. The scan simulation tests
shifting and the test-mode reset, not capture.

``make metal-masks`` (``scripts/mask_diff.py``) compares the metal
revision's GDS with its base's on every layer and datatype that either
holds, merged over the hierarchy, and fails where a layer outside mcon,
met1, via, met2, via2 and met3 differs. It passes at both grades on the
layouts of commit b46a561 and fails on the 82.5 MHz ECO revision's GDS
against its base (li1, nwell, via3, met4 and nine more layers differ).
