Issue loop closure
==================

The issue decision checks, once a cycle, that staging holds all eight lines
of the next group, that the group's symbol is known, that the egress buffer
has room, that the lane interval has run out and that no queued coefficient
write hazards the group. Its result loads the sample register file through
eight clock gates, starts the four lanes, releases staging, reserves egress
entries and feeds the next cycle's decision. The line DSPs schedule against
the cycle-exact behaviour, so the loop has to close in one cycle at
12.121 ns.

Structure
---------

The decision is a flop, ``u_issue_sequencer.issue``. Its D input is the AND
of the conditions as they stand in the cycle before, each of them a
register or a few gates on registers (``doc/spec.rst``, Issue sequencer). So
the flop's output drives its fanout with no logic in front, and the depth
of the loop is the depth of the condition logic, which sits inside the
sequencer. The alternative of deciding from the current cycle's state
would have put the hazard compare, the egress credit and the staging flags
in series with the fanout tree.

Nothing was restructured after the first verified RTL, so no proof of a
restructured ``issue_sequencer`` against it was needed. A later
restructuring of this logic has to be proved equal, cycle for cycle, to
``rtl/issue_sequencer.sv`` as of commit 8dcc713 by a miter of the two
proved constant zero by SAT with sweeping of the shared logic, as the talk
"AIG" describes in sections 3.3.2 and 3.3.4 and the slides "ABC Past and
Future" describe on slide 11 (Verification).

Figures
-------

``make issue-loop`` reports the decision flop's fanout tree and its worst
setup paths in and out at placement (ideal clocks, placement estimates) and
on the routed design (propagated clocks, extracted wires) at ss_100C_1v60,
and its worst hold paths on the routed design at ff_n40C_1v95, in a session
that holds the fast corner alone. No derate is applied. ``make
eco-issue-loop`` does the same for the ECO revision on its routed design.
The figures below are from release 1.2: ``make issue-loop`` and ``make
eco-issue-loop`` at both grades on the bases of commit ce21b25 and the
ECOs of commit 29ccf84, whose final DEFs (82.5 MHz base ca0d509a and ECO
7ce5b0fb, 100 MHz base c9316835 and ECO bd664568) the release run of ``make
signoff`` rebuilds (``runs/release-1.2.rst``). Path names are those
of ``u_issue_sequencer`` unless given in full; the write port gate of a
bank is the clock gate cell of its SRAM's write port, whose enable the
decision reaches through the bank's write request.

.. list-table::
   :header-rows: 1

   * - revision and stage
     - check
     - path into the decision
     - slack
     - path out of the decision
     - slack
   * - base, placed
     - setup
     - ``interval[0]`` to ``issue``
     - +5.930 ns
     - ``issue`` to ``g_lane[3].u_lane.read_disturber[3]``
     - +4.400 ns
   * - base, routed
     - setup
     - ``interval[0]`` to ``issue``
     - +5.641 ns
     - ``issue`` to the write port gate of ``g_bank[7]``
     - +3.664 ns
   * - base, routed
     - hold
     - ``entry_valid[0]`` to ``issue``
     - +0.580 ns
     - ``issue`` to ``issue_dir``
     - +0.332 ns
   * - ECO, routed
     - setup
     - ``u_corner_turn.stage_symbol[1]`` to ``issue``
     - +2.713 ns
     - ``issue`` to the write port gate of ``g_bank[7]``
     - +3.491 ns
   * - ECO, routed
     - hold
     - ``head_dir`` to ``issue``
     - +1.076 ns
     - ``issue`` to ``interval[1]``
     - +0.382 ns

.. list-table::
   :header-rows: 1

   * - revision
     - fanout tree of the decision
   * - base
     - 98 loads behind 23 buffers and inverters in 10 levels
   * - ECO
     - 99 loads behind 24 buffers and inverters in 10 levels

Release 1.2 adds two loads to the decision: the enables of the SRAM port
clock gates follow the banks' access requests, and the worst path out of
the routed decision now ends at the write port gate of the last bank,
about 2.3 mm east of the sequencer, in place of the last lane's read
schedule in release 1.0 (+2.984 ns); it keeps 3.664 ns. The loads are otherwise the clock-gate enables of the
register file, the lanes' start logic, the staging release and the egress
reservation. The register file's 768 flops sit behind the eight line gates,
so the decision reaches about a thousand flops without driving them
directly.

The ECO's new cone adds the direction compare in front of the decision. Its
worst input path starts at the corner turn's staged symbol and keeps 2.713
ns of setup slack, 2.928 ns less than the base's worst input path (release
1.0: 3.903 ns, 1.529 ns less). The ECO reads base registers through
buffers set beside them where its gates lie far away (``doc/design_review.rst``,
P8), which can put a buffer's delay on the input path; the path was not
read stage by stage against the base's. The paths out
of the decision lose 0.173 ns. The ECO's loop closes in one cycle as the
base's does.

Speed grade 100 MHz
-------------------

The 100 MHz grade has the same RTL and so the same loop, which has to close
in one cycle at 10.0 ns. ``make GRADE=100mhz issue-loop`` and ``make
GRADE=100mhz eco-issue-loop`` report it as above, on the same commit's
layouts.

.. list-table::
   :header-rows: 1

   * - revision and stage
     - check
     - path into the decision
     - slack
     - path out of the decision
     - slack
   * - base, placed
     - setup
     - ``issue`` to ``issue``
     - +3.012 ns
     - ``issue`` to ``issue_group[1]``
     - +2.603 ns
   * - base, routed
     - setup
     - ``issue`` to ``issue``
     - +2.394 ns
     - ``issue`` to ``issue_dir``
     - +1.843 ns
   * - base, routed
     - hold
     - ``head_exp`` to ``issue``
     - +0.672 ns
     - ``issue`` to ``u_sample_regfile.tone[1]``
     - +0.309 ns
   * - ECO, routed
     - setup
     - ``u_corner_turn.stage_group[1]`` to ``issue``
     - +1.448 ns
     - ``issue`` to the write port gate of ``g_bank[7]``
     - +2.024 ns
   * - ECO, routed
     - hold
     - ``head_dir`` to ``issue``
     - +0.997 ns
     - ``issue`` to ``u_sample_regfile.tone[1]``
     - +0.339 ns

The decision drives 98 loads behind 30 buffers and inverters in 8 levels
in the base revision, and 100 loads behind 34 in 8 levels in the ECO
revision. The ECO's direction compare takes 0.946 ns of the input path's
slack, and the worst path out moves to the last bank's write port gate
after the ECO's incremental route, keeping 2.024 ns, so the ECO's loop
closes in one cycle at 10.0 ns, as the base's does (release 1.1: +2.619 ns
in, +1.974 ns out).

The first ECO script of release 1.2 left the 100 MHz ECO revision's worst
path, outside the loop, at +0.177 ns and one net over the slew limit
(``doc/design_review.rst``, P8); the figures above are from the script as
corrected, at commit 29ccf84.
