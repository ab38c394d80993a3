Design review
=============

The plan was read against the requirements by readers who had no part in
it. Each reading worked concrete cases through the plan and recomputed its
budgets. Every fault that could be shown with a failing case is listed
below with the fix that went into the specification and the test or run
that covers it. Runs are named by their plusargs in ``design.json``, and
for rows S1 to S3 in ``designs/vpc_slice_100mhz.json``. Rows S1 to S3 come
from a reading of the 100 MHz speed grade against its budgets and at the
mode changes, with the timing reports and bench of release 1.0 at hand.
Rows C1 to C6 are the faults that the grade's timing closure showed, each
with the run that showed it. Rows P1 to P3 come from a reading of the
power recovery of release 1.2 (``doc/spec.rst``, Power) with the released
RTL, the macros' behavioural model, Liberty and netlist, and sign-off's
power check at hand; rows P4 to P10 are faults that the work itself showed
(``runs/power-recovery.rst``). Rows M1 to M5 come from a reading of the
metal-only change of release 1.3 (``doc/spec.rst``, Metal revision and
Floorplan) with the released RTL, flow and ECO scripts, sign-off's frozen
check and the kit's LEF, Liberty and antenna rules at hand, and rows M6 to
M15 are faults and open weaknesses that the work itself showed
(``runs/metal-eco.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - high
     - Groups issue 56 cycles apart. The last product of group g read the
       register file in the cycle that g+1 was loaded, and the odd victims'
       own samples were added about eight cycles after the reload, so lines
       1, 3, 5 and 7 gave x(g+1) + C x(g) in sustained traffic.
     - The victim's own sample enters with the first product of each victim
       and tone. Every register file read for g falls in D+1 to D+56, before
       the load of g+1 (``doc/spec.rst``, Lane schedule).
     - ``test=workload``: different random samples in every group, checked
       line by line; assertion in ``sample_regfile`` that no select of g
       follows D+56.
   * - R2
     - high
     - Block exponents stored per anchor pair. Group 3 interpolated A(3)
       from pair 1 (exponent 2) and A(4) from pair 2 (exponent 0), so a flat
       coefficient of 0.125 read 0.078 or 0.31 on odd groups.
     - One block exponent per victim, disturber and direction, for all
       tones, in one word per direction.
     - ``test=latency``: a flat coefficient written with different
       mantissas and exponents, odd groups at t = 1 to 3.
   * - R3
     - medium
     - Egress held, then released. The decision held at D and D+1, so
       group 5 issued one cycle after group 4 and copied a staging register
       that still held group 4.
     - The decision also needs the lane interval counter at zero and
       staging full, both registered a cycle ahead; the decision is a flop.
     - ``test=strobes``: egress stall and release; assertions in
       ``issue_sequencer`` that decisions are 56 cycles apart and staging
       is full at every issue.
   * - R4
     - high
     - One line 16 groups behind. Sixteen slots held groups k to k+15, the
       leading beat for k+16 needed k's slot, the parser stalled, and the
       lagging beat sat behind it in the shared FIFO.
     - 21 slots of 24 words. The parser never stalls on an incomplete
       group; beats beyond the window are dropped and counted.
     - ``test=skew``: one line 15, 16 and 21 groups behind for three
       symbols; no drop at 15 and 16, counted drops at 21, a coefficient
       write behind the samples still lands.
   * - R5
     - high
     - A reset in mid-symbol lost group 0 of the next symbol's parity, and
       every later symbol was processed one period late with the other
       direction's coefficients. A lost or doubled strobe did the same.
     - The strobe carries the symbol count modulo 4, the header and egress
       beats carry it, and groups of stale counts are dropped at the strobe.
     - ``test=reset_core`` and ``test=reset_link``: each reset released
       mid-symbol at each count; ``test=strobes``: a missing and a doubled
       strobe, ``out_ready`` low across two strobes.
   * - R6
     - medium
     - The ECO's direction flop on a gated leaf that pulses only at issue
       kept a stale direction, so a downstream write did not hold the issue.
     - Each new flop loads with its queue entry and sits on that entry's
       clock leaf.
     - ``test=strobes``: other-direction writes, then a same-direction
       write queued with no issue while the previous group reads the shared
       pair; it fails on an ECO copy whose direction flops keep a stale
       value. Equivalence of the ECO netlist with the patched RTL.
   * - R7
     - medium
     - A reset during a coefficient burst dropped accepted writes while the
       SRAM kept the new anchors, with no sign to the host.
     - Accepted writes may be lost at reset, and every reset sets the sticky
       flag ``coef_unconfirmed`` that ``COMMAND.confirm`` clears.
     - ``test=reset_core`` and ``test=reset_link``: each reset during a
       write burst, checking the flag and the bank contents.
   * - R8
     - low
     - The throughput figure as a mean issue interval read 1,716 / 24 = 72
       at the real strobe spacing.
     - The figure is the spacing of first egress beats from a symbol's first
       to its last group.
     - ``test=workload`` prints ``group_interval_cycles``.
   * - R9
     - low
     - Back-to-back beats add three cycles each, so the port-to-port latency
       read about 69 cycles.
     - The figure is taken for a last beat that enters an empty FIFO.
     - ``test=latency`` prints ``latency_cycles`` and
       ``burst_latency_cycles``.
   * - R10
     - low
     - The utilization left out tap cells and growth after synthesis.
     - Utilization counts taps and macros; the core is sized with growth.
     - ``make fpcheck`` on the placed design and ``make measure`` on the
       routed one (44.5%).
   * - R11
     - low
     - The SRAMs' address and mask pins carry a 0.04 ns slew limit that no
       cell meets at the slow corner (182 pins).
     - The pins are listed as macro pins and held to an SDC transition
       limit.
     - Sign-off's electrical check at the slow corner: worst 0.456 ns on
       ``addr0`` against the SDC's 0.75 ns.
   * - R12
     - high
     - A lost beat of line 0 for group 0 while line 7 lagged. Group 0 never
       completed, lines 0 to 6 sent groups beyond the window and were
       dropped, and after the strobe the next symbol's group 0 lacked seven
       lines. The window never moved again.
     - A line that sends a later group while the oldest group lacks it
       discards that group, so the window moves on.
     - ``test=skew``: a lost beat while another line lags 16 groups.
   * - R13
     - high
     - A line 16 groups behind, within the required skew. At the next strobe
       groups 15 to 23 still lacked that line and, being of neither the new
       symbol nor the next, were dropped: nine groups lost every symbol.
     - At a strobe the previous symbol stays known with its own direction
       and its groups issue first. Only older groups are dropped.
     - ``test=skew``: a line 16 groups behind across a strobe.
   * - R14
     - medium
     - All lines sent a symbol ahead of its strobe. 21 complete groups
       filled the slots, group 21's first beat lay beyond the window and was
       dropped, so that group and the rest of the symbol were lost.
     - A beat beyond the window waits while the oldest group is complete,
       and is dropped only when that group is incomplete.
     - ``test=skew``: all slots full of complete groups before the strobe.
   * - R15
     - high
     - The reference model matched results, drops and order, and the bench
       checked group spacing at the ports within one link period, so an
       issue decision one core cycle late passed every run, although the
       line DSPs schedule against the cycle-exact behaviour.
     - A cycle model of the core domain from its boundary (beats read from
       the ingress FIFO, registered strobes, the egress read pointer as the
       core domain sees it) gives every issue decision, drop and egress
       write, with the base and ECO hazard rules (``doc/spec.rst``,
       Reference model boundary).
     - ``make cycle-check``: all twelve runs of each revision compared
       cycle for cycle. The base RTL under the ECO model fails on the issue
       decision at core cycle 3722 of ``test=random``.
   * - R16
     - medium
     - An issued group with ``out_ready`` held low while its fourth of eight
       beats is offered, across one strobe and across two.
     - None needed in the RTL. The beat holds until accepted, all eight
       carry the group's own symbol count, and the interface states what
       becomes of the groups behind it (Where requests meet).
     - ``test=egress_hold``: both variants, with ``out_valid`` and
       ``out_data`` checked stable while held.
   * - R17
     - medium
     - The ECO revision had no hand-off views and no issue-loop record of
       its own.
     - ``make eco-handoff`` builds its GDS, LEF, Liberty at three corners,
       netlist, SPEF and SDC by mode into ``build/vpc_slice_eco/handoff``.
       ``make signoff`` runs the measurement and the issue loop on it.
     - ``make signoff`` (``runs/release-1.0.rst``); ``doc/issue_loop.rst``.
   * - R18
     - medium
     - The frozen check's except list was typed by hand from synthesis
       names, so a base rebuilt with other names left it stale.
     - The ECO script writes the cells that it adds and sweeps, and
       ``make eco`` fails when the configuration's generated list differs.
     - ``make eco``, seen to fail with one name left out
       (``runs/own-checks.rst``).
   * - R19
     - low
     - Two mutants survived the bench without a name or a reason.
     - Named with their lines. Mutant 1 is killed by the result-stability
       check of the cycle check. Mutant 6 cannot be seen in the functional
       mode, whose reset always spans a core clock edge, and is killed by
       the test-mode reset phase of the scan simulation, in which each
       reset pin reaches every flop directly.
     - ``make cycle-check`` on the patch of mutant 1; ``make
       mutant-scan-sim`` on the patch of mutant 6; ``make
       mutant-equivalence`` (``runs/mutants.rst``).
   * - R20
     - low
     - With both reset pins high from time 0, the reset synchronizers
       release without a reset and 21 assertions fired on unknown
       registers.
     - Every assertion waits for the first reset, by a simulation-only flag
       in its module. The synthesized netlist is unchanged.
     - ``make xcheck``, start ``powerup_high``.
   * - R21
     - low
     - Clock skew of 0.292 ns at the slow corner against the tree's own
       bound of 0.15 ns, with hold at +0.059 ns.
     - None. The tree meets the bound on placement estimates (0.132 ns);
       the skew lies between gated branches once wires are extracted, and
       no routed trial lowered it (``doc/spec.rst``, Clocks).
     - ``make measure``, per clock, registers and SRAM clock pins apart.
   * - R22
     - low
     - The floorplan section placed the lanes in columns between their
       banks; the placer gathers them in the middle band.
     - The specification describes what is built. Lanes held in regions
       over their columns doubled the wire length and missed setup by
       1.274 ns at placement (``doc/spec.rst``, Floorplan).
     - one placement run with regions, against ``make place``.
   * - R23
     - low
     - Sign-off's RTL check rests the lanes' 288 product registers on
       random cycles; whether the equivalence proof of the placed netlist
       covers every point was not recorded.
     - The proof compares all 924 points, among them 130 outputs and 515
       macro pins, with registers free, so the product registers are covered
       through what they reach. ``make equivalence`` now fails on any
       unproved point.
     - ``make equivalence`` and ``make eco-equivalence``: 924 of 924
       proved, 0 unproved.
   * - S1
     - high
     - Both clocks at 10.0 ns with a fixed phase (3.7 ns) keep one order of
       edges for a whole run. The core never sees a pointer move by two
       between its edges, a core faster than the link is never simulated,
       and each reset meets one point of a transfer between clocks.
     - The grade's design files run the link at 10.07 ns in some runs and
       9.93 ns in others, within 1% of its period, so the phase sweeps
       every 143 core cycles. The workload keeps the link slower, at
       10.07 ns, for the power check.
     - The grade's bench under sign-off, 12 of 12 runs passing, six with
       the link at each period; ``make GRADE=100mhz cycle-check``, every
       core cycle of 24 runs equal to the model
       (``runs/bench-100mhz.rst``).
   * - S2
     - medium
     - The spacing checks allow one link period of quantization, a whole
       core cycle at 10/10 ns. A group held one cycle too long reads
       570.000 ns against a limit of 570.01 ns, and a 55-cycle spacing
       550.000 ns against 549.99 ns.
     - The cycle check compares every issue and egress write with the model
       at the grade. The port checks alone do not catch a hold that is one
       cycle long, because a held group is allowed 64 cycles, whatever the
       phase.
     - ``make GRADE=100mhz mutant-cycle-check
       MUTANT=tests/mutants/hazard_hold_extra_cycle.patch``: 3 of 12 runs
       fail on the issue decision, first ``test=random,seed=1,phases=4`` at
       core cycle 4680. The bench without the probe passes the mutant in
       12 of 12 runs at both grades (``runs/mutants.rst``).
   * - S3
     - low
     - The latency of 53 was read at one clock relation. Port to port it
       is the core-side count plus two crossings, so at 10/10 ns it reads
       N + 3 at one phase and up to N + 4, 55, at the worst.
     - The grade's figure is 52 to 55 cycles (limit 80), and the same-cycle
       rule is stated at the core-side boundary.
     - ``test=latency`` with the link at 10.07 ns: 54 in each of four
       groups, burst latency 68. No run with the link at 9.93 ns measures
       latency.
   * - C1
     - high
     - Release 1.0's layout at 10 ns: 119 lane endpoints at -0.82 ns (about
       ten full adders in series in the products and accumulator chains)
       and 9 from the parser's header decode at -0.53 ns. Synthesis at the
       grade's period met its own estimate by 0.19 ns, but the first global
       route after the tree read -0.245 ns on the same parser path and
       -0.227 ns on the lane products, because synthesis times with ideal
       clocks.
     - The grade's synthesis constraints keep 0.45 ns of the core period
       for the tree's skew and derate, so the lanes and the parser's decode
       are built for depth. No RTL change.
     - ``runs/closure-100mhz.rst``, runs g1 and g2: global route +0.112 to
       +0.500 ns; final g8 +0.992 ns, sign-off +1.121 ns.
   * - C2
     - medium
     - The lanes in regions over whole bank columns (doc/spec.rst,
       Floorplan) doubled wire length at 82.5 MHz. At 10 ns a trial with
       regions sized to each lane was planned, should the lane or crossbar
       paths limit.
     - With C1 the lane paths keep +1.16 ns and the crossbar +1.35 ns after
       routing, so they do not limit, and the placement stays as released.
     - ``runs/closure-100mhz.rst``, Result: path classes of g8.
   * - C3
     - medium
     - The core tree has 10 to 12 buffers on every path at the grade, and
       0.286 ns of register skew against the flow's 0.15 ns bound. The
       builder keeps its whole skew bound in reserve for routing and
       balances the free branches to the gated ones, whose registers lie
       spread among other gates' registers.
     - Sink clusters derived from the leaf load, a shorter buffer distance,
       wide and spaced trunk wires and copies of the clock gates were
       built. None lowered skew without losing setup slack, so the stock
       tree stands, with every timing check met. Open.
     - ``runs/clock-tree-100mhz.rst``; ``make GRADE=100mhz measure``.
   * - C4
     - high
     - The flow placed pins from the netlist, so the grade's own synthesis
       moved 263 of 304 pins and the grade would not take the 82.5 MHz
       grade's place on the chip.
     - The grade's floorplan takes every pin shape from the 82.5 MHz
       grade's placed DEF.
     - ``make GRADE=100mhz pin-compare``: outline and 304 pins with 656
       shapes equal; failed on the earlier layout and on a copy with one pin
       moved.
   * - C5
     - medium
     - One spot of the band between the bank rows (x 1850 um, y 850 um)
       kept one to three gcell edges over capacity at every placement
       density tried, with the grade's larger arithmetic, its hold buffers
       and the clock trunk there.
     - Smaller global-route reserves for the grade (0.05 on met1 and met2,
       none above), with 12% of the tracks in use over the die.
     - ``runs/closure-100mhz.rst``, runs g4 to g8; detailed routing without
       a violation.
   * - C6
     - medium
     - The scan trace stopped on the grade's netlist at a repeater that
       antenna repair had left with an open output on a scan net.
     - ``scripts/scan_chains.tcl`` skips such gates and takes a flop's
       connected output.
     - ``make GRADE=100mhz scan-sim``: 16 chains traced and shifted.
   * - P1
     - high
     - A port's clock gated to its accesses alone: after a bank read at
       word w the port registers itself selected, its clock then stays low,
       and the macro keeps row w's word line on for tens of cycles (some
       370 between symbols), while a coefficient write to w may commit on
       port 0. The same follows each write, after power-up and after the
       last shift edge. No simulation model shows it.
     - Each port's gate is enabled in the cycle of an access and in the
       cycle after it, so an edge deselects the port after every access.
       The wrapper's ``scan_en``, raised by the parent during the core
       reset, opens the gates, so the edges within any reset deselect both
       ports.
     - Assertion in ``sram_bank`` and ``sram_ct`` that a port registered as
       selected gets the next edge; ``tests/mutants/sram_read_gate_no_after.patch``
       (the gate without the second cycle) fails it in all 12 runs of
       ``make power-mutants``; bench and ``make cycle-check`` on the RTL
       and, in sign-off, on the final netlists.
   * - P2
     - medium
     - A proof against the released RTL with the macros as black boxes
       fails on the 18 clock pins, which lack the released edges in cycles
       without an access; registers moved behind new gates need options
       that the plan did not name.
     - The proof takes the SRAM wrappers, whose ports stay as released, as
       black boxes, and the new gates as enables (``clock_gates:
       as_enables``, named by the pass line). No cloned gates were needed.
     - ``make release-equivalence``: 868 of 868 points proved; it fails on
       an RTL whose presence gate lacks ``write_last`` (NOT-EQUIVALENT, the
       gate named). ``tests/mutants/sram_write_gate_late.patch`` (the write
       port's gate enabled a cycle late) fails the bench's checks in 12 of
       12 runs.
   * - P3
     - low
     - The ECO revisions are held to the same goals; an ECO adds power on a
       frozen tree and can't win it back.
     - Each base keeps its ECO's increment below each goal, read in the
       same loop as the ECO's timing.
     - ``signoff run ... --only power,goals`` of each ECO: +0.010 mW
       (82.5 MHz) and +0.021 mW (100 MHz) on the development layouts of
       commit 832ad4f; sign-off of both ECO revisions in the release run.
   * - P4
     - medium
     - The corner turn's window head behind a gate enabled by
       ``write_restart || advance`` passed the simulator's 24 cycle-check
       runs, but sign-off's bench, built by Verilator, failed 8 of 12 runs
       with the slice no longer issuing. The two runs differ from the first
       core cycle of the power-on reset, where ``head_select`` and
       ``base_select`` hold 1 in the simulator and 0 in Verilator. The
       bench holds ``core_rst_n`` low from time 0. In four states
       ``core_reset_n`` falls from X at time 0 and the asynchronous reset
       acts, but Verilator starts every variable at 0, so the reset has no
       falling edge, and the gate stays closed through the reset. The head
       keeps 0 instead of its one-hot reset value, no slot is ever the
       head's, and no group completes. The four runs that pass reset the
       core again in mid-run.
     - None in the RTL. The fault is in the simulation model, because the
       flops' asynchronous set and reset act on the level in silicon.
       Every other register behind a gate resets to 0, which is also
       Verilator's start value. The window head stays on the free clock
       (0.19 mW at 82.5 MHz). A gated head must have its gate opened
       during reset, as the SRAM wrappers' gates are (``test_enable``
       driven by ``scan_en || !rst_n``).
     - Sign-off's bench on the committed RTL, 16 of 16 items. With the
       gated head it passes 8 of 16 items, and with the gate also open in
       reset 16 of 16. The simulator, with the slice in two states started
       at 0, fails all 12 runs with the gated head (``+test=workload``:
       issue decision, DUT 0 model 1, at core cycle 2012) and passes all 12
       on the committed RTL.
   * - P5
     - medium
     - A reset pin on the SRAM wrappers, for the flag that reset sets: the
       equivalence checker refuses a black box with a pin that the released
       box lacks, so the proof of P2 could not run.
     - The reset reaches the gates through the wrapper's ``scan_en``
       (``scan_en || !rst_n`` in the parent); the proof's reference takes
       the same change at the boxes' pins
       (``tests/equivalence/released_wrapper_reset.patch``).
     - ``make release-equivalence``; ``make xcheck`` from both starts; the
       bench's reset runs.
   * - P6
     - medium
     - With the 26 new shallow gated branches the stock tree grew three
       levels deeper and put 409 buffers on the free clock, so the logic's
       power rose by 0.30 mW at 82.5 MHz instead of falling.
     - Leaf clusters of 30 within 100 um and a skew bound of 0.4 ns: 378
       free buffers and 1.47 mW less clock power at 82.5 MHz. Register skew
       rose to 0.49 ns (82.5 MHz) and 0.52 ns (100 MHz). Open as a
       weakness: the skew is over the builder's bound on its estimate.
     - ``runs/power-recovery.rst``, Step 2; ``make measure``; sign-off's
       slack and clock checks.
   * - P7
     - low
     - With the kept tree the 82.5 MHz global route left one gcell edge of
       the band between the bank rows one track over capacity.
     - The grade takes the 100 MHz grade's global-route reserves.
     - The flow's overflow check; detailed routing and DRC in sign-off.
   * - P8
     - high
     - On the release 1.2 base at 100 MHz the ECO's new cone read
       ``u_ingress_parser.header[11]``, a single-strength scan flop, 375 um
       away, and the ECO's repair buffered the whole net from the far end:
       sign-off's electrical check of ``vpc_slice_100mhz_eco`` failed in the
       first release run of commit 58ad3ad (slew 1.193 ns at the flop's
       output, at most 0.75 ns), and the revision's worst setup path
       (``header[11]`` to ``bad_beats[15]``) kept only +0.177 ns. The ECO
       stage's own table had read the slew (1.31 ns) and -0.139 ns of setup
       and did not stop.
     - The ECO script gives each base driver whose net gains new gates more
       than 50 um away a buffer beside it that drives the new gates alone,
       repairs the new nets to a slew margin of 40% and a capacitance margin
       of 30% (the flow's are 15% and 10%), and stops on any slew or
       capacitance violation at a pin that it made or rewired. The same
       script serves both bases.
     - ``make eco`` at both grades: 0 violations at the ECO's pins, ECO
       stage setup +0.873 ns (100 MHz) and +0.787 ns (82.5 MHz); the script
       with the separation turned off fails the stage on the 100 MHz base
       (5 pins, ``runs/own-checks.rst``); sign-off's electrical and slack
       checks in the release run (``runs/release-1.2.rst``).
   * - P9
     - high
     - Release 1.2's floorplan placed the pins anew from the changed
       netlist: 265 of 304 pins of both grades stood elsewhere than in
       release 1.1, against the specification's unchanged pins. The
       comparison of the two grades of one build could not show it, and
       the clean run of commit 6aa271c passed every check.
     - Both grades place their pins from release 1.1's PINS section
       (``flow/vpc_slice_pins.def``, written by ``scripts/pin_def.py``).
     - ``make pin-release`` in ``make signoff``: fails on the layouts of
       commit 6aa271c (265 of 304 differ), passes on release 1.1's DEF and
       on the four layouts of commit b000b74 (304 equal), and on all four
       in the release run of commit e7ca364 (``runs/release-1.2.rst``).
   * - P10
     - medium
     - With release 1.1's pins the 100 MHz ECO's new tail direction flop,
       placed by its data neighbours, stood 240 um from the other flops of
       its clock gate, whose output has no buffer: 14 sinks at 331 ps of
       clock slew (at most 150 ps) in sign-off's clock check.
     - The ECO script places each new flop among the other sinks of its
       clock net (commit b000b74).
     - Sign-off's clock check of both ECOs on the build of commit b000b74
       (16 of 16 items), and the whole sign-off of both ECOs in the release
       run of commit e7ca364 (``runs/release-1.2.rst``).
   * - M1
     - high
     - The ECO flow's route rips up each touched net and runs incremental
       global and detailed routing on the routed database. There it also
       moves neighbouring nets and the clock trunks on met3 and met4, and a
       lowered top layer stops at the old guides. A moved trunk, or a
       changed net's met4 taken away, changes met4 or via3, and the frozen
       check's layers item fails.
     - The nets whose pins change are routed in a scratch session from the
       base's DEF on met1 to met3, with every other net held as special
       wiring, and spliced into the patched DEF. The script stops when held
       wiring changed or a changed net has wiring above met3.
     - Sign-off's frozen check of both metal revisions, with met4, via3,
       via4 and met5 named, in the release run.
   * - M2
     - medium
     - The resynthesized patch has a cone back to surviving register names.
       Bit 87 of the egress write word became an 8:1 mux over the four
       lanes' result registers and the status decode, and the clear was
       rebuilt from eight parser bits, about 20 gates with seven 2:1 muxes
       and kinds (mux4, nand3, o21ba) that no module holds.
     - The change is a difference at nets driven by registers that keep
       their names, mapped by function onto the module's kinds. The flag's
       next state comes from the corner turn's registered restart and the
       parser's command decode, and bit 87 is ORed with the flag where bit
       107 marks a status word (one AOI21 and one inverter).
     - ``make metal-equivalence``: 1,002 of 1,002 points proved, with the
       flag flop's name pair stated. Spares used at commit f1299b7: 28 at
       82.5 MHz and 31 at 100 MHz (``runs/metal-eco.rst``). Sign-off's
       equivalence check of both metal revisions in the release run.
   * - M3
     - medium
     - The flag's wire runs 2.1 to 3.0 mm from the flag flop in the west to
       the egress buffer. On met3 from a flop output into an AOI21 input,
       2 mm gives an antenna ratio of about 12,900 against a limit near
       2,800, and a diode raises the limit by about 6%. With met4 frozen the
       router can't hop up a layer.
     - Modules along the transport band at most 400 um apart, each with two
       buffers of drive 4, and the flag wire broken by spare buffers at most
       400 um apart. The diode stays in the modules for short nets.
     - The scratch route's antenna report: 0 violations at 82.5 MHz (commit
       f1299b7). Sign-off's antenna check of both metal revisions in the
       release run.
   * - M4
     - low
     - Spare flop power was first taken at about half. An always-clocked
       holding register took 3.9 uW in release 1.1 and the free tree adds
       about 3.2 uW a sink, so 60 flops would cost 0.43 mW at 82.5 MHz
       against the ECO revision's margin of 0.86 mW, and close tree
       settings move the free tree's power by more than that.
     - Spare flops only in the control units' modules (30 on ``core_clk``,
       four on ``link_clk``), budgeted at 7 uW each. The free tree's power
       is read on the placement before routing.
     - ``make tree-power``: free-buffer power of ``core_clk`` 5.647 mW at
       82.5 MHz and 6.722 mW at 100 MHz, against 5.400 and 6.897 mW in
       release 1.2. Sign-off's power goals of the six configurations in
       the release run.
   * - M5
     - low
     - Every spare flop was on the core clock. A metal fix on the link side
       of either crossing that needs a state bit would have no flop of its
       clock, and a new link sink would change the tree's met3 and met4
       wiring.
     - Two spare flops on ``link_clk`` in each FIFO region (the ingress
       FIFO and the egress buffer's link side), on the link reset and in
       link chains.
     - ``make fpcheck``: 30 spare flops on ``core_clk`` and 4 on
       ``link_clk`` at both grades. ``make scan-sim``: ``SCAN PASS: 16
       chains`` with the spare flops.
   * - M6
     - medium
     - The metal configuration's bench passed 20 of 20 items with 16 runs,
       the base's twelve and four restart cases, but sign-off's design
       check allows twelve: ``bench/runs: 16 runs (at most 12)``.
     - One run (``+test=restart``) holds the four restart cases (reset,
       traffic, clear, status). The metal design files keep the base's runs
       without the second seed of ``reset_min``, and that run.
     - ``make metal-cycle-check``: 12 of 12 runs at both grades.
       ``make metal-mutants``: ``clear_ignored`` caught by 4 runs and
       ``set_late`` by one. Sign-off's design and bench checks of both
       metal revisions in the release run.
   * - M7
     - high
     - The first metal layout at 82.5 MHz failed sign-off's electrical
       check with 14 pins over the slew limit at the slow corner, among them
       the old bit 87 at the AOI21's input (``spare41_a21oi_1/B1``, 1.296
       ns against 0.75 ns), the restart tap (1.205 ns) and the flag flop's
       output (1.132 ns). Drivers of the smallest size drove the new wires
       to far loads alone.
     - Bit 87 is spliced on the net of the egress entries' common tree
       whose driver is nearest a free AOI21, with a spare buffer after the
       inverter when the loads lie over 60 um away, and a far load gets a
       spare buffer beside its driver. ``eco/metal_final.tcl`` stops on
       any slew or capacitance miss on a changed net.
     - ``make metal`` at commit f1299b7: no slew or load miss on the 53
       (82.5 MHz) and 56 (100 MHz) changed nets. Sign-off's electrical
       check of both metal revisions in the release run.
   * - M8
     - medium
     - In a first attempt at 82.5 MHz the router left two shorts on met1
       between the A1 and A2 wires at ``spare07_a21oi_1``, whose pins lie
       under the base's met1 wiring of its neighbours. At 100 MHz the
       first attempt left 6 violations near ``spare39`` and ``spare40``.
     - The script makes up to three attempts, each passing over the spares
       next to a router violation or without pin access.
     - ``make metal`` at commit f1299b7: first attempt at 82.5 MHz, second
       at 100 MHz. Sign-off's routing and DRC checks of both metal
       revisions in the release run.
   * - M9
     - medium
     - The scan trace takes each flop's reset value from its register in
       the reference netlist, and the RTL has no register for a spare flop,
       so the 34 spare flops had no reset value in the trace.
     - A spare flop takes its reset value from its own cell (commit
       6ef7120).
     - ``make scan-sim``: ``SCAN PASS: 16 chains`` with the spare flops.
   * - M10
     - medium
     - A first placement of the modules covered only the cells and pins
       placed at its stage. Repair and the tree later put cells in the free
       core, and 16 of them, buffers that repair added for load slew, lay
       over 200 um from every module (the worst at 337 um).
     - Every 20 um bin of the core outside the macros lies within 185 um of
       a module (``doc/spec.rst``, Floorplan, Spare modules).
     - ``make fpcheck``: farthest placed cell 190.4 um from a module at
       82.5 MHz and 196.3 um at 100 MHz.
   * - M11
     - low
     - The plan estimated about 60 modules and 900 cells. The rule for the
       free core needs 106 modules at 82.5 MHz and 111 at 100 MHz, about
       1,500 cells (1,518 at 82.5 MHz).
     - None. The count follows from the reach rule. Utilization reads 44.2%
       on the 82.5 MHz placement, and the tree's power is read before
       routing (M4).
     - ``make fpcheck``; ``make tree-power``; sign-off's power goals of the
       six configurations in the release run.
   * - M12
     - low
     - In the scratch session the held clock nets lose their non-default
       spacing, so a changed net may pass closer to a clock wire than the
       rule's 0.64 um on met2 and 0.705 um on met3 (release 1.3: 0.250 um
       on met2 and 0.355 um on met3 at 82.5 MHz). No rule of the kit is
       broken, and sign-off's DRC does not judge the spacing. The session's global route also derates no capacity for the
       held wiring, and it has no timing.
     - The split writes every shape of a held net under a non-default
       rule, on li1 to met3, as a routing blockage with the rule's spacing,
       which the router keeps. A rule set on the held special nets changed
       no shape. Router markers between held wiring and these blockages
       are the base's own and are not counted. The global route's capacity
       and the session's missing timing stay open, and timing is read
       after the splice on the revision's extraction.
     - ``make metal`` runs ``scripts/metal_clock_spacing.py`` on each
       revision (also ``make metal-clock-spacing``). It fails on release
       1.3's layouts (6 changed nets, 0.355 um on met3 at 82.5 MHz, and 4
       nets, 0.365 um at 100 MHz) and passes on the rebuilt ones (nearest
       1.035 um and 0.810 um on met3). Sign-off's routing, frozen, slack,
       electrical and clock checks of both rebuilt revisions
       (``runs/metal-eco.rst``, Clock spacing of the changed nets).
   * - M13
     - low
     - With the slice in two states started from random values (seed 1),
       the committed RTL fails in the simulator, because ``write_restart``
       keeps a start value of 1 behind its closed gate and gets no reset
       edge. The flag of the metal revision is set from that register.
     - None in the RTL. The flops' asynchronous reset acts on the level in
       silicon (P4). Open as a weakness of the simulation start state.
     - Sign-off's bench, which starts two-state values at 0, and its
       gate-level simulation from random starts, for each configuration in
       the release run.
   * - M14
     - medium
     - The plan budgeted about 0.25 mW for the spares at 82.5 MHz. The
       bases' logic power rose by 0.74 mW against release 1.2 (29.87 mW,
       goal 30.0): 0.21 mW in the clock buffers, 0.14 mW in the spare cells
       and 0.33 mW in the lanes, whose placement the spares moved
       (``scripts/power_split.py`` on sign-off's power check).
     - None. Every configuration keeps the goals, with 0.12 mW to spare at
       82.5 MHz and 1.55 mW at 100 MHz; a later metal change has that room.
     - Sign-off's power and goals checks of the six configurations
       (``runs/metal-eco.rst``).
   * - M15
     - low
     - The check of M12, run on every signal net of the base layouts,
       finds 96 nets at 82.5 MHz and 81 at 100 MHz within the clock rule's
       spacing of a clock wire, most of them at clock buffer pins on met1
       and met2, where the detailed router gives up the rule's extra
       spacing to reach the pin.
     - None. Open as a weakness of the base layouts; no limit of the
       specification or check of sign-off judges the rule's spacing, and
       the coupling is inside the extracted parasitics that sign-off times.
     - ``scripts/metal_clock_spacing.py`` on all signal nets of each base
       (``runs/metal-eco.rst``, Clock spacing of the changed nets). At eight
       lanes (first-pass layout, final DEF 206a3990) the same check finds
       92 nets with 349 shapes. Every shape of 91 of them lies within 1 um
       of a pin of a clock buffer, inverter or gate, mostly on met1 (82
       nets). The other, ``net426`` on met3, runs 0.688 um from the root net
       (rule 0.705 um) where the root net turns round the north-east corner
       of bank 3 in the channel to bank 4. At both lane counts every shape
       counted lies beside clock wire that the DEF writes as TAPER, which
       takes the default width and spacing, so the router gave the rule up
       there (``make clock-spacing-nets``, ``runs/derivative.rst``, Layout
       readings before the tree design). On the adopted eight-lane layout
       (tree on the kit's nominal rules, final DEF 94857be6) the check
       finds 163 nets with 728 shapes, 158 of them at clock cell pins
       (met1 127 nets), and five others on met2 to met4 within 2.3 um of a
       clock buffer's output, beside its TAPER wire
       (``runs/derivative-closure.rst``, Sign-off). On the 82.5 MHz base of
       release 1.5 (tree on the rules, final DEF 392fbe23) it finds 69 nets
       with 334 shapes, 68 at clock cell pins (met1 59 nets) and one,
       ``net11253`` on met2 and met3, 1.53 um from a clock gate's output,
       all beside TAPER wire. The count follows the TAPER segments of the
       clock nets under the rule: 0.20 to 0.23 counted nets a segment on
       all four layouts read (82.5 MHz 96 of 433 and 69 of 348, 100 MHz 81
       of 352, eight lanes 163 of 726); the adopted eight-lane tree has 78
       clock nets under the rule against 24 to 31 at four lanes, and so
       more tapers. The nets off the 1 um reach are the same case: the
       router's taper runs further than 1 um from the pin it reaches
       (``runs/four-lane-tree.rst``, M15). The eight-lane first pass's
       layout was not rebuilt, so its taper count is not measured.

Sound on the readings: throughput (56 products a lane, 1,344 of 1,716 cycles
a symbol), anchor packing (25 anchors in 13 words), bank read bandwidth,
egress credits, write-queue progress, FIFO pointer reset with either reset,
single-clock scan chains, macro area (1.810 mm2), macro pin sides against
the orientations, the slow-corner paths, hold at the fast corner, SRAM power
against its budget and the IR-drop estimate.

Eight-lane derivative
---------------------

Rows D1 to D6 come from a reading of the eight-lane derivative
``vpc_slice_l8`` (``doc/spec.rst``, Eight-lane derivative, and the
eight-lane figures beside the four-lane ones) in ordinary operation, at the
limits and mode changes and against the budgets, with the released RTL,
specification and interface, the issue-loop and metal patches, the locked
limits and the 512-word macro's LEF at hand. Runs are named by their
plusargs in ``designs/vpc_slice_l8.json``. The outcome of each test or run
is recorded in ``runs/derivative.rst``. Rows D7 to D9 come from the readings
of the derivative's routed layout that closed its clock tree, recorded in
``runs/derivative-closure.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - D1
     - high
     - Sustained traffic, group k issued in D. As released, staging is
       freed in D+1, the loader reads D+2 to D+25, staging is full in D+28
       and group k+1 issues in D+29, one cycle over the interval of 28.
     - At eight lanes the loader also starts in the cycle of issue: reads
       D+1 to D+24, staging full in D+27, next issue in D+28. The register
       file has loaded group k at edge D+1, before the first new word
       reaches staging. Four lanes keep the released start, and the model
       takes the same rule (``doc/spec.rst``, Corner-turn buffer).
     - ``+test=workload`` of the derivative: ``FIGURE
       group_interval_cycles`` against the locked goal of at most 28.
       ``make GRADE=l8 cycle-check``. The four-lane bench logs compared
       line for line with release 1.3's.
   * - D2
     - medium
     - The four-lane limits hold the group interval to at most 56, which a
       29-cycle design passes and which could not carry 192 tones. Their
       power goals (74.0 and 30.0 mW) stand against about 69 mW of macro
       power, 54 mW of it IR budgets, and some 45 mW of logic at eight
       lanes.
     - The derivative has its own locked limits, ``vpc_slice_l8.limits.toml``:
       group interval at most 28, no four-lane power goal. Its outline and
       power goals join at its RTL freeze, from its first routed layout.
     - Sign-off of ``vpc_slice_l8`` and ``vpc_slice_l8_eco`` with those
       limits.
   * - D3
     - medium
     - Holding each lane at its bank by half the band (about 725 x 496 um)
       repeats the four-lane trial in which regions over a column spread
       the lanes, doubled the wire length (1.93 to 3.76 million um) and
       failed timing inside a lane (-1.274 ns). A one-victim lane is
       smaller still.
     - The lanes are left to the placer unless a trial shows otherwise,
       with the bank's registered read data budgeted for up to about 2.5
       mm to its lane. A region, where used, is the lane's own placed area
       at its bank's read register (``doc/spec.rst``, Floorplan).
     - The derivative's placement (``make GRADE=l8 place``): lane
       positions, wire length after legalization and placed slack.
   * - D4
     - medium
     - The released RTL does not elaborate at eight lanes (5-bit group,
       4-bit pair, 8-bit word address, a 7-bit corner-turn sequence with a
       negative wrap, the parser's stored header bits, a zero-width victim
       index, the 256-word macro). Generalizing it breaks the issue-loop
       patch's context and may break the metal patches, so both four-lane
       ECO revisions fail to build from a clean checkout, and the locked
       bench and model fail the lock check.
     - The generalization lands as one change that proves the four-lane
       elaboration equal to the released RTL, regenerates the ECO and metal
       patches on the new text, and signs off the six four-lane
       configurations again in the release run. The bench and model leave
       the lock for this change and are locked again at the derivative's
       release.
     - ``make release-equivalence``. ``make eco`` and ``make metal`` from a
       clean checkout. The four-lane bench logs compared line for line with
       release 1.3's. Sign-off of the six four-lane configurations in the
       release run.
   * - D5
     - low
     - A lane reads its bank in 15 of 28 cycles (words A and B of each of
       seven pairs, and the exponent word), not 8, so the read port's gate
       is open in 22 of 28 cycles, about 1.4 mW a bank.
     - The specification gives 15 reads and 22 open cycles in 28
       (``doc/spec.rst``, Power).
     - Sign-off's power check of ``vpc_slice_l8`` at its first routed
       layout.
   * - D6
     - low
     - A register stage added on the transport from the selects to a far
       lane breaks the product schedule. The victim's own sample is
       visible in the cycle of the first accumulate, and a disturber stage
       pairs x of step j-1 with m of step j.
     - A stage on the disturber path replaces one of the lane's three delay
       registers, and a stage on the victim path moves the victim select
       one step earlier, the same for every lane, so products and egress
       writes keep their cycles (``doc/spec.rst``, Floorplan).
     - ``make GRADE=l8 cycle-check`` and sign-off's bench of
       ``vpc_slice_l8`` after any such stage.
   * - D7
     - medium
     - The derivative's ``core_clk`` tree, built with the four-lane
       settings, reads 0.716 ns of register skew once routed, over the
       builder's bound of 0.4 ns, where its placement estimate read 0.345
       ns. The platform's wire values foretell the routed arrivals poorly
       (correlation 0.36 over the registers), and the errors of 11 to 12
       levels add up.
     - The tree is built on the kit's nominal extraction rules
       (``clock_tree_wires`` in ``flow/vpc_slice_l8.tcl``): 0.311 ns routed,
       setup +0.999 ns, hold +0.097 ns, power unchanged. The four-lane trees
       have the same cause and stay as released.
     - ``make tree-analysis GRADE=l8`` on the routed layout and on
       ``cts.odb``; sign-off's clocks, slack and power checks
       (``runs/derivative-closure.rst``).
   * - D8
     - low
     - The specification puts the corner-turn staging, the register file,
       the selects and the sequencer at the band's west end beside the
       corner-turn SRAM's read port; the placer puts them about 1,750 um
       east of it, among the lanes, and the corner turn's read register 317
       um from its pins.
     - None in the layout. Placing the read register by its SRAM gains
       nothing on a path with 4.5 ns of slack and moves the whole placement
       (setup -0.028 ns after routing in the trial); the specification
       states the placement as built.
     - ``make read-registers GRADE=l8`` with and without
       ``read_register_macros`` (``runs/derivative-closure.rst``).
   * - D9
     - low
     - Global routing runs at the adjusted capacity over the staging and
       register file cluster in the band (x 1,900 to 2,100 um, y 840 to
       1,080 um): of the 21 layouts built for the tree and the read
       registers, 8 left 1 to 12 gcell edges over it, after a change of
       placement or of the repairs, which stops the flow.
     - None for the adopted placement, which routes without overflow. Any
       placement change of the derivative is first taken through global
       route; the placer's routability mode at 90% of capacity cured it at
       1 mW of power.
     - ``make final GRADE=l8``, the stage's overflow check
       (``runs/derivative-closure.rst``).

Sound on the reading: the group arithmetic (48 x 28 = 1,344 of 1,716 cycles
a symbol), the 512-word bank map (400 words with a 9-bit address), the
corner turn's 17 of 21 slots for 16 groups of skew and 504 of 512 words,
the header fields against the configuration register field, the parser's
24 of 28 cycles a group, the lane results at D+37 and the egress writes to
D+44, the egress credit before the next decision, the latency of 54 cycles,
the macro area (2.561 mm2), the cell and core estimates (about 39,000
cells, 3,850 x 1,925 um at 44.8%), the width of 3,783 um, the macro pin
sides against the orientations, IR drop of roughly 0.5 to 1%, and the
bench's time.
