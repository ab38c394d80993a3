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
