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

``make issue-loop`` reports the decision flop's input path, its fanout tree
and its worst load, at placement (ideal clocks, placement estimates) and on
the routed design (propagated clocks, extracted wires), at ss_100C_1v60.
The figures below are from the build of commit c168d72.

.. list-table::
   :header-rows: 1

   * - stage
     - path into the decision
     - slack
     - path out of the decision
     - slack
     - fanout tree
   * - placed
     - ``interval[1]`` to ``issue``, 14 cells
     - +5.312 ns
     - ``issue`` to ``g_lane[3].u_lane.rd_en[1]``
     - +3.182 ns
     - 99 loads, 23 repeaters, 12 levels
   * - routed
     - ``interval[1]`` to ``issue``, 14 cells, 5.57 ns of data path
     - +4.986 ns
     - ``issue`` to ``g_lane[3].u_lane.rd_en[1]``
     - +3.185 ns
     - 99 loads, 22 repeaters, 13 levels

The routed input path, from the report::

    u_issue_sequencer.interval[1]$_DFFE_PP0P_/CLK   3.850
    ..._DFFE_PP0P_/Q (sdfrtp_1)                     4.707
    _18779_/X (or4_4)                               7.754
    _24352_/X (and3_2)                              9.765
    u_issue_sequencer.issue$_DFF_PP0_/D            10.275
    slack (MET)                                     4.986

The worst load of the decision is the first bank read enable of the last
lane, 2.3 mm east of the sequencer: the decision crosses the die through
its buffer tree (about 3.2 ns) and then the lane's read schedule logic. The
99 loads are the clock-gate enables of the register file, the lanes' start
logic, the staging release and the egress reservation. The register file's
768 flops sit behind the eight line gates, so the decision reaches about a
thousand flops without driving them directly.
