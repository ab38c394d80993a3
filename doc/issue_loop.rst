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
The figures below are from the release run of ``make signoff`` on a clean
checkout of commit 95a0931 (``runs/release-1.0.rst``).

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
     - +5.604 ns
     - ``issue`` to ``g_bank[6]`` SRAM
     - +3.632 ns
   * - base, routed
     - setup
     - ``issue`` to ``issue``
     - +5.432 ns
     - ``issue`` to ``g_lane[3].u_lane.rd_en[1]``
     - +2.984 ns
   * - base, routed
     - hold
     - ``tail_exp`` to ``issue``
     - +0.706 ns
     - ``issue`` to ``g_lane[0].u_lane.dist_pipe[2][7]``
     - +0.324 ns
   * - ECO, routed
     - setup
     - ``interval[3]`` to ``issue``
     - +3.903 ns
     - ``issue`` to ``g_lane[3].u_lane.rd_en[1]``
     - +2.991 ns
   * - ECO, routed
     - hold
     - ``previous_known`` to ``issue``
     - +0.830 ns
     - ``issue`` to ``g_lane[0].u_lane.dist_pipe[2][7]``
     - +0.323 ns

.. list-table::
   :header-rows: 1

   * - revision
     - fanout tree of the decision
   * - base
     - 96 loads behind 25 buffers and inverters in 11 levels
   * - ECO
     - 97 loads behind 27 buffers and inverters in 11 levels

The worst load of the decision in both revisions is the first bank read
enable of the last lane, about 2.3 mm east of the sequencer: the decision
crosses the die through its buffer tree and then the lane's read schedule
logic. The loads are the clock-gate enables of the register file, the lanes'
start logic, the staging release and the egress reservation. The register
file's 768 flops sit behind the eight line gates, so the decision reaches
about a thousand flops without driving them directly.

The ECO's new cone adds the direction compare in front of the decision. Its
worst input path starts at the lane interval counter and keeps 3.903 ns of
setup slack, 1.529 ns less than the base's worst input path, and the paths
out of the decision are unchanged within 7 ps. The ECO's loop closes in one
cycle as the base's does.

Speed grade 100 MHz
-------------------

The 100 MHz grade has the same RTL and so the same loop, which has to close
in one cycle at 10.0 ns. ``make GRADE=100mhz issue-loop`` and ``make
GRADE=100mhz eco-issue-loop`` report it as above. The figures are from the
grade's build of commit 201a0cb, whose layout the release run rebuilds.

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
     - +4.640 ns
     - ``issue`` to ``g_lane[3].u_lane.read_pair[3]``
     - +3.021 ns
   * - base, routed
     - setup
     - ``issue`` to ``issue``
     - +4.444 ns
     - ``issue`` to ``g_lane[3].u_lane.read_pair[3]``
     - +2.415 ns
   * - base, routed
     - hold
     - ``head_exp`` to ``issue``
     - +0.463 ns
     - ``issue`` to ``issue_dir``
     - +0.271 ns
   * - ECO, routed
     - setup
     - ``u_corner_turn.stage_group[2]`` to ``issue``
     - +2.619 ns
     - ``issue`` to ``g_lane[3].u_lane.read_pair[3]``
     - +1.974 ns
   * - ECO, routed
     - hold
     - ``entry_valid[0]`` to ``issue``
     - +0.685 ns
     - ``issue`` to ``issue_dir``
     - +0.400 ns

The decision drives 96 loads behind 23 buffers and inverters in 11 levels
in the base revision, and 97 loads behind 27 in 11 levels in the ECO
revision. The worst load is again in the last lane's read schedule. The
ECO's direction compare takes 1.825 ns of the input path's slack, and its
incremental route lengthens the worst path out by 0.441 ns, so the ECO's
loop keeps 1.974 ns at 10.0 ns and closes in one cycle, as the base's does.
