Surviving mutants
=================

Sign-off's mutant check (``signoff run signoff/vpc_slice.toml --only
mutants``) draws 30 mutants over all modules and 20 in control logic from
the synthesized RTL. The bench catches 28 of 30 and 20 of 20, at commit
e2ed742 and at the commit of the whole sign-off run. The two that survive
are below. Each is also written as an RTL patch in ``tests/mutants/``, so
that it can be simulated and checked for equivalence on its own. The third
row is not drawn by sign-off. It is written for row S2 of the design review
and also survives the port-level bench.

.. list-table::
   :header-rows: 1

   * - mutant
     - mutated line
     - outcome
   * - 1, ``round_valid_stuck_high``
     - ``rtl/mac_lane.sv:433``, in lane 2, victim 1:
       ``.enable(round_valid && round_victim == VW'(victim))`` with
       ``round_valid`` stuck at 1
     - killed by ``make cycle-check``; the equivalence run was undecided
   * - 6, ``write_sync_without_reset``
     - ``rtl/sync_bits.sv:13``, in ``u_ingress_fifo.u_write_sync``: the
       second stage ``sync`` loses its reset
     - survives sign-off's bench; killed by ``make mutant-scan-sim``
   * - written, ``hazard_hold_extra_cycle``
     - ``rtl/issue_sequencer.sv:134``: ``decide`` also waits on a new
       register ``hazard_hold``, set when the hazard alone held a ready
       decision
     - passes the port-level bench at both grades; killed by ``make
       mutant-cycle-check`` at both

Release 1.2
-----------

The RTL of release 1.2 (commit aeb8537) changes sign-off's draw. The bench
catches 27 of 30 and 20 of 20 (``signoff run signoff/vpc_slice.toml
--only mutants,coverage``, working tree of commit 3b6d489). Two survivors
are mutants 1 and 6 above under the new numbering (0 and 6). The third is
new; five more are set aside by sign-off.

.. list-table::
   :header-rows: 1

   * - mutant
     - mutated line
     - outcome
   * - 31, ``accumulate_valid_without_reset``
     - ``rtl/mac_lane.sv:298``, in lane 3: ``accumulate_valid`` loses its
       reset
     - survives sign-off's bench and ``make mutant-cycle-check`` (12 runs
       pass: within any legal reset the register loads the reset
       ``scale_valid`` at an edge); killed by ``make mutant-scan-sim``
       (``SCAN FAIL``, 1 mismatch at the test-mode reset)
   * - written, ``sram_write_gate_late``
     - ``rtl/sram_bank.sv``: the write port's gate enabled by
       ``wr_after`` alone, a cycle late (design review P2)
     - killed by ``make power-mutants``: 12 of 12 runs fail, the banks read
       unwritten words
   * - written, ``sram_read_gate_no_after``
     - ``rtl/sram_bank.sv``: the read port's gate enabled by ``rd_en``
       alone, without the cycle after an access (design review P1)
     - killed by ``make power-mutants``: 12 of 12 runs fail on the
       wrapper's assertion; no bench check sees it, since no model shows
       the open word line

Sign-off sets aside, among others, the write port's flag stuck at 0
(mutants 94 and 98, the case of ``sram_read_gate_no_after`` on the write
port) and a gate enable stuck at 1 (mutant 12, which only costs power).

Mutant 1
--------

The enable of the result register's clock gate loses ``round_valid``. The
register of lane 2, victim 1 then loads the rounding stage in every cycle
in which ``round_victim`` is 1, not only in the cycle after the victim's
last product. After a group's last round ``round_victim`` stays at 1, so
the register follows the accumulator chain once the next group starts to
accumulate. The egress buffer has written that line by then (line 5 at
D+69, spec, Egress buffer), so the ports see no difference, and the
sign-off bench, which stays at the ports, cannot see it. The
specification says that each result stays visible until the next group's
result of the same victim.

``make cycle-check`` now checks that property: the probe in
``tb/cycle_probe.sv`` fails a run when a lane's result changes in a cycle
without its done flag. On the mutant's RTL the workload run fails with
``result of lane 2, victim 1 changed at core cycle 2051 without its done
flag``, and on the RTL all 24 runs pass.

The equivalence run of the mutant against the RTL (``make
mutant-equivalence``, 1,500 s budget, four threads) ended ``INCONCLUSIVE
(exit 2)``: no trace in which the designs part was found, and no relation
between the registers was proved. The checker also compares the clock
gate's enable pin as a point of its own, and that pin does differ.

The ``round_valid`` term serves the function. Without it the 96 flops of
each result register are clocked in about half of all cycles instead of
once a group, and the register no longer holds its result for the 56
cycles that the specification gives.

Mutant 6
--------

The second stage of the write-pointer synchronizer into the core domain
loses its asynchronous reset. The equivalence run against the RTL (``make
mutant-equivalence``) found the designs not equivalent (``NOT-EQUIVALENT
(exit 1)``, first difference at the corner-turn SRAM's port 0 select after
24 frames, with an incomplete witness). The checker leaves the reset
inputs free after the initial reset.

In the functional mode the mutant cannot be told apart from the RTL. The
stage's reset comes from the core domain's ``reset_sync``, whose release
waits for two core clock edges, so the reset always spans a clock edge and
the stage loads the reset first stage in either design. The sign-off bench
runs in the functional mode only, so the mutant survives it.

In ``scan_mode`` the reset synchronizers are bypassed, and the interface
(Test modes) states that a tester then controls every flop's reset
directly. The mutant breaks that for four flops. ``make scan-sim`` now
checks it: with the chains filled with ones, and then with zeros, it
pulses ``core_rst_n`` and then ``link_rst_n`` for 10 ns with both clocks
idle, and unloads every chain. Every flop whose register has an
asynchronous reset in the synthesized RTL must show its reset value, and
every other flop the bit that it held. The reset values are taken by
register name from the synthesis of the unchanged RTL, not from the
netlist under test.

``make mutant-scan-sim MUTANT=tests/mutants/write_sync_without_reset.patch``
lays the mutant's RTL out through placement and scan stitching and runs
that check on its placed netlist. It fails with four mismatches, the four
bits of ``u_ingress_fifo.u_write_sync.sync`` still at 1 after the
``core_rst_n`` pulse::

    ERROR chain 3 at 122045.0 ns: shift 1906 shows 1, expected bit 1307 of its pattern, 0
    SCAN FAIL: 4 mismatches
    caught tests/mutants/write_sync_without_reset.patch: 4 mismatches shown

The placed netlist of the RTL passes the same check, with 685 flops reset
to 0 and 5 set to 1 at each pulse (commit of this change, on the placed
design of the 82.5 MHz base).

Mutant hazard_hold_extra_cycle
------------------------------

A pending coefficient write to the staged group's anchors holds the issue
decision until the write commits. In the mutant each such hold lasts one
core cycle longer, and everything else is as in the RTL. The group then
issues one cycle late, and so do the groups behind it.

The bench on the mutant's RTL without the probe, in the simulator with each
design file's plusargs, passes all 12 runs at 100 MHz (link at 10.07 and
9.93 ns) and at 82.5 MHz. Its spacing check gives a held group up to 64
core cycles plus one link period, so one more cycle of hold is not seen at
the ports. ``make GRADE=100mhz mutant-cycle-check
MUTANT=tests/mutants/hazard_hold_extra_cycle.patch`` fails 3 of 12 runs on
the issue decision (``test=random,seed=1,phases=4`` at core cycle 4680,
``test=strobes``, ``test=egress_hold``), and the same target at 82.5 MHz
fails 4 of 12. The runs are recorded in ``runs/bench-100mhz.rst``. Its
equivalence run was not made.

Lane count from the design file
-------------------------------

With the lane count taken from the design file (commit 6c2a0a0), sign-off's
draw over all modules (``signoff run signoff/vpc_slice.toml --only
lock,design,bench,mutants,coverage``) leaves four survivors. Three are
mutants 1, 6 and 31 of the sections above, now numbered 0, 7 and 28. The
fourth is new.

.. list-table::
   :header-rows: 1

   * - mutant
     - mutated line
     - outcome
   * - 31, ``tail_exp_stuck_low``
     - ``rtl/issue_sequencer.sv:210``: ``tail_exp``, the exponent-word flag
       of entry 1 of the sequencer's copy of the write queue, stuck at 0
     - survives sign-off's bench and ``make mutant-cycle-check`` at four
       and eight lanes; killed by ``make mutant-directed`` at both

Mutant tail_exp_stuck_low
-------------------------

A write that waits in entry 1 of the queue holds the staged group through
``reads_word``, and a block-exponent word holds every group. In the mutant
an exponent word in entry 1 holds nothing, and it keeps the cleared flag
when it moves up to the head. The staged group then issues as soon as the
head entry alone allows it, three cycles early, and the exponent word is
written in the next cycle without regard to the group now in flight.
Because that group reads the exponent word at D+3, it still reads the new
word. The results differ only when the exponent write is taken in the cycle
of the decision itself, which the bench cannot time from the link clock.
None of the twelve runs of the design files queues an exponent word behind
a held write while the next group is staged, so neither the ports nor the
cycle check see the mutant.

The bench case ``+test=exp_queue`` builds that queue. Groups k (odd) and
k + 1 of a symbol wait complete for their strobe. Ten cycles after the
strobe, in the flight of group k, the bench sends an anchor write to pair
k / 2, which group k alone reads, and then a write of a block-exponent word
of the same direction. The anchor write waits at the head until group k's
flight ends, and the exponent word waits behind it. Group k must read the
old anchor and exponent words, and group k + 1 the new exponent word. By
the issue sequencer's rules in the specification, the anchor write is done
in D+56 of group k (D+28 at eight lanes), the exponent word in the cycle
after, and group k + 1 issues in D+59 (D+31). The case fails when the first beats of
the two groups are not 59 core cycles apart (31 at eight lanes) within one
link period. It runs four times, once in each symbol count, in alternating
directions.

No design-file run selects the case, because the four-lane bench holds
sign-off's limit of twelve runs and those runs keep release 1.3's output.
``make directed`` runs ``+test=exp_queue`` with seed 1, and with seed 2 at
another link phase, as the cycle check runs the bench, on the RTL and on the ECO revision, and fails unless
every run ends with ``BENCH PASS``. ``make mutant-directed MUTANT=...``
runs the same cases on a mutant's patched copy of the RTL and fails unless
a run ends with ``BENCH FAIL`` or an assertion of the mutant's RTL. With
the probe bound in, the mutant fails on the issue decision::

    [exp_queue t=28110.918 ns core 2319 link 2811] MISMATCH cycle model, base revision, core cycle 2319: issue decision, DUT 1 model 0
    caught tests/mutants/tail_exp_stuck_low.patch: 2 directed runs failed

With the probe left out (``BENCH_FILES="model/vpc_model.sv
tb/vpc_slice_tb.sv"``), it fails at the ports::

    [exp_queue t=31426.285 ns core 2592 link 3142] MISMATCH first beats of groups 1 and 2 of symbol 0 are 680.000 ns apart, the queued exponent word did not hold group 2

.. list-table::
   :header-rows: 1

   * - run (``CHECK_THREADS=4``)
     - four lanes
     - eight lanes (``GRADE=l8``)
   * - ``make directed``, RTL
     - 4 of 4 pass (base and ECO, two seeds each)
     - 4 of 4 pass
   * - the same without the probe, RTL
     - 2 of 2 pass, first beats 710 to 720 ns apart
     - 2 of 2 pass, 370 to 380 ns apart
   * - ``make mutant-directed``
     - 2 of 2 fail, issue decision at core cycle 2319
     - 2 of 2 fail, issue decision at core cycle 3634
   * - the same without the probe
     - 2 of 2 fail, first beats 680 ns apart
     - 2 of 2 fail, 340 ns apart
   * - ``make mutant-cycle-check``
     - 12 of 12 pass, not caught
     - 12 of 12 pass, not caught

At 100 MHz ``make directed`` passes 4 of 4 and ``make mutant-directed``
fails 2 of 2. Under Verilator, the two directed runs on sign-off's bench
build at four lanes pass.

The four-lane runs of the design file still print release 1.3's lines.
``make cycle-check`` passes 24 of 24, and ``make bench-compare`` finds
221,083 lines of the 12 base logs equal to release 1.3's, and the same for
the 12 ECO logs. ``signoff run signoff/vpc_slice.toml --only
lock,design,bench`` passes 16 of 16, and its 12 logs equal release 1.3's
in 469 lines. The sign-off draw above, repeated after the change, still
lists mutant 31 as a survivor, since sign-off runs only the design file's
runs. The eight-lane cycle check, sign-off of the eight-lane configuration
and ``make mutant-equivalence`` on the new patch were not run.

Port gates of the 512-word wrapper
----------------------------------

At eight lanes every coefficient bank and the corner turn take the 512-word
wrapper ``rtl/sram_ct.sv``, so the port-gate mutants of ``rtl/sram_bank.sv``
change nothing there. ``sram_ct_write_gate_late`` and
``sram_ct_read_gate_no_after`` in ``tests/mutants/`` make the same two edits
in ``sram_ct``. ``make power-mutants GRADE=l8`` runs them in place of the
``sram_bank`` pair and is one of the derivative's CI steps (30 s). The
four-lane grades still run the ``sram_bank`` pair, which fails 12 of 12
runs for each mutant as before. At four lanes the corner turn alone takes
``sram_ct``. Its two mutants were run there by hand with ``make
mutant-cycle-check MUTANT=...``, and they are not part of the four-lane
target. Runs on the working tree of commit a1c96d6 with
``CHECK_THREADS=4``:

.. list-table::
   :header-rows: 1

   * - mutant
     - eight lanes, all banks and the corner turn
     - four lanes, corner turn
   * - ``sram_ct_write_gate_late``
     - caught, 12 of 12 runs fail (``BENCH FAIL``, the egress beats of
       group 0 saturated at (2047,2047))
     - caught, 12 of 12 (``BENCH FAIL``, tones 0 and 1 of group 0
       saturated)
   * - ``sram_ct_read_gate_no_after``
     - caught, 12 of 12 runs fail on the wrapper's assertion (design review
       P1), while the bench passes every run
     - caught, 12 of 12, the same way

The read-gate mutant's runs log every assertion failure. At eight lanes the
12 logs take 459 MB.

ECO revisions
-------------

Sign-off's draw over the issue-loop ECO's RTL leaves a survivor that the
base does not have: ``'head_dir == stage_dir' stuck at 1`` in the ECO's
hazard, which holds an issue behind a write of either direction, as the
base does. It survived the ECO configuration's bench in release 1.3
(mutant 31 of ``vpc_slice_eco``) and survives it at eight lanes (mutant 28
of ``vpc_slice_l8_eco``, whose draw also lists ``tail_exp`` stuck at 0 and
the write-pointer synchronizer). Both are written as patches of the ECO's
copy of the RTL in ``tests/mutants/eco/``. They were run by hand, each
patched into the copy that ``make eco-rtl ECO_BLD=<folder>`` writes, with
the base RTL unchanged, at commit e04dbdf:

.. list-table::
   :header-rows: 1

   * - mutant of the ECO revision
     - four lanes
     - eight lanes
   * - ``hazard_any_direction``, ``make cycle-check ECO_BLD=<folder>``
     - caught, 2 of 12 ECO runs (issue decision one cycle late against the
       model in ``egress_hold`` and ``random`` with seed 1)
     - caught, 1 of 12 (``egress_hold``)
   * - ``tail_exp_stuck_low``, ``make directed ECO_BLD=<folder>``
     - caught, 2 of 2 ECO runs
     - caught, 2 of 2

``make eco-mutants`` runs this procedure at the grade given. Each mutant
gets its own copy of the ECO's RTL in
``build/mutants<grade suffix>/eco_<name>``, so the ECO build folders that
sign-off reads are never written. The target fails when a patch does not
apply, when the base runs of the check fail (the ECO runs then never
start), or when no ECO run ends with ``BENCH FAIL`` or an assertion of the
mutant's RTL. It prints one line per mutant, for example::

    caught tests/mutants/eco/hazard_any_direction.patch: 2 runs failed

``make signoff-grade`` runs it after the ECO's own checks, and
``signoff-l8`` has it as its last step. Runs on the working tree of commit
a1c96d6 with ``CHECK_THREADS=4``, each grade in 30 to 50 s:

.. list-table::
   :header-rows: 1

   * - mutant of the ECO revision
     - 82.5 MHz
     - 100 MHz
     - eight lanes
   * - ``hazard_any_direction``, cycle check
     - caught, 2 of 12 ECO runs (``random`` with seed 1, ``egress_hold``)
     - caught, 1 of 12 (``egress_hold``)
     - caught, 1 of 12 (``egress_hold``)
   * - ``tail_exp_stuck_low``, directed cases
     - caught, 2 of 2
     - caught, 2 of 2
     - caught, 2 of 2

The base runs passed in every case. With a patch that changes only a
comment of the ECO's issue sequencer in place of ``hazard_any_direction``,
all 24 runs passed and the target failed with ``FAIL eco-mutant: ... not
caught``. An empty patch failed the same way, and a patch whose context does
not match stopped the target at ``patch``.

