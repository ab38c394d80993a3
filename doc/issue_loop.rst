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
eco-issue-loop`` at both grades on the bases of commit 95da621 and the
ECOs of commit b000b74, whose layouts take release 1.1's pins (final DEFs:
82.5 MHz base f46ff078 and ECO 1dc39a1a, 100 MHz base 260fb926 and ECO
0a7d236f). Path names are
those of ``u_issue_sequencer`` unless given in full.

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
     - +5.449 ns
     - ``issue`` to ``g_lane[3].u_lane.read_disturber[5]``
     - +3.696 ns
   * - base, routed
     - setup
     - ``interval[0]`` to ``issue``
     - +5.053 ns
     - ``issue`` to ``g_lane[3].u_lane.read_disturber[5]``
     - +2.024 ns
   * - base, routed
     - hold
     - ``entry_valid[0]`` to ``issue``
     - +0.527 ns
     - ``issue`` to ``g_lane[0].u_lane.exponent[8]``
     - +0.208 ns
   * - ECO, routed
     - setup
     - ``u_corner_turn.stage_group[0]`` to ``issue``
     - +4.460 ns
     - ``issue`` to ``g_lane[3].u_lane.read_disturber[5]``
     - +1.920 ns
   * - ECO, routed
     - hold
     - ``previous_known`` to ``issue``
     - +0.871 ns
     - ``issue`` to ``g_lane[0].u_lane.exponent[8]``
     - +0.259 ns

.. list-table::
   :header-rows: 1

   * - revision
     - fanout tree of the decision
   * - base
     - 98 loads behind 24 buffers and inverters in 15 levels
   * - ECO
     - 99 loads behind 25 buffers and inverters in 15 levels

Release 1.2 adds two loads to the decision, the enables of the SRAM port
clock gates, which follow the banks' access requests. The worst load is
again in the last lane's read schedule, about 2.3 mm east of the
sequencer. The loads are otherwise the clock-gate enables of the register
file, the lanes' start logic, the staging release and the egress
reservation. The register file's 768 flops sit behind the eight line gates,
so the decision reaches about a thousand flops without driving them
directly. The tree has 15 levels on this layout against 11 in release 1.0;
it was not restructured, and its slack out is +2.024 ns.

The ECO's new cone adds the direction compare in front of the decision. Its
worst input path starts at the corner turn's staged group and keeps 4.460
ns of setup slack, 0.593 ns less than the base's worst input path (release
1.0: 1.529 ns less). The paths out of the decision lose 0.104 ns. The ECO's
loop closes in one cycle as the base's does.

Speed grade 100 MHz
-------------------

The 100 MHz grade has the same RTL and so the same loop, which has to close
in one cycle at 10.0 ns. ``make GRADE=100mhz issue-loop`` and ``make
GRADE=100mhz eco-issue-loop`` report it as above, on the same build.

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
     - +3.403 ns
     - ``issue`` to ``u_corner_turn.head_sequence[0]``
     - +2.633 ns
   * - base, routed
     - setup
     - ``issue`` to ``issue``
     - +2.696 ns
     - ``issue`` to ``g_lane[3].u_lane.read_pair[3]``
     - +1.471 ns
   * - base, routed
     - hold
     - ``entry_valid[0]`` to ``issue``
     - +0.832 ns
     - ``issue`` to ``g_lane[0].u_lane.chain_q[0][8]``
     - +0.288 ns
   * - ECO, routed
     - setup
     - ``u_corner_turn.stage_group[0]`` to ``issue``
     - +1.807 ns
     - ``issue`` to ``g_lane[3].u_lane.read_pair[3]``
     - +1.413 ns
   * - ECO, routed
     - hold
     - ``head_dir`` to ``issue``
     - +0.772 ns
     - ``issue`` to ``g_lane[0].u_lane.chain_q[0][8]``
     - +0.305 ns

The decision drives 98 loads behind 24 buffers and inverters in 8 levels
in the base revision, and 100 loads behind 28 in 8 levels in the ECO
revision. The ECO's direction compare takes 0.889 ns of the input path's
slack, and the ECO's incremental route takes 0.058 ns from the worst path
out, so the ECO's loop keeps 1.807 ns in and 1.413 ns out at 10.0 ns and
closes in one cycle, as the base's does (release 1.1: +2.619 ns in,
+1.974 ns out).

The first ECO script of release 1.2 had left the 100 MHz ECO revision's
worst path, outside the loop, at +0.177 ns and one net over the slew limit
(``doc/design_review.rst``, P8); the figures above are from the script as
corrected at commits 29ccf84 and b000b74 (P10).

Release 1.5
-----------

Release 1.5 lays out every configuration anew for the port repairs, and the
ECOs' patch also gives ``commit_ok`` the direction compare, which is not in
the loop (``runs/port-repairs.rst``). ``make issue-loop`` in the release run
of commit 5f5c4a6 and ``make eco-issue-loop`` on the same layouts in its
working tree read, at ss_100C_1v60 for setup and ff_n40C_1v95 for hold
(into / out of the decision, ns):

.. list-table::
   :header-rows: 1

   * - revision and stage
     - 82.5 MHz
     - 100 MHz
     - eight lanes
   * - base, placed, setup
     - +6.613 / +2.604
     - +3.473 / +1.818
     - +5.824 / +2.440
   * - base, routed, setup
     - +4.854 / +1.699
     - +2.982 / +1.719
     - +5.577 / +1.838
   * - base, routed, hold
     - +0.591 / +0.278
     - +0.632 / +0.301
     - +0.596 / +0.265
   * - ECO, routed, setup
     - +4.300 / +1.607
     - +1.744 / +1.651
     - +4.491 / +1.500
   * - ECO, routed, hold
     - +0.804 / +0.300
     - +0.784 / +0.319
     - +0.580 / +0.386

The decision drives 102 loads behind 19 buffers and inverters in 9 levels
in the 82.5 MHz base, 103 behind 19 in 10 levels at 100 MHz and 152 behind
45 in 15 levels at eight lanes; the ECOs add one or two loads. Every loop
closes in one cycle. At 100 MHz the ECO's direction compare takes 1.24 ns
off the path into the decision.

Eight-lane derivative
---------------------

In ``vpc_slice_l8`` the decision is the same flop with the same conditions,
elaborated at ``LANES`` = 8 from the same RTL as at four lanes, and the loop has
to close in one cycle at 12.121 ns. The staged group and the hazard compare
take a six-bit group and a five-bit pair. At issue the interval counter
loads 26, so decisions are at least 28 cycles apart, and the decision
starts eight lanes of one victim each. The corner-turn loader starts in the
cycle of issue, so for a group issued in D the next group is staged in
D+27, decides in D+27 and issues in D+28 (``doc/spec.rst``, Corner-turn
buffer). The ECO revision ``vpc_slice_l8_eco`` takes the same patch as at
four lanes (``eco/issue_sequencer.patch``), with its two direction flops
``head_dir`` and ``tail_dir``. On the first pass's base it added 180 cells
and swept 72 (``runs/derivative.rst``), on the base adopted in release 1.4
it changed 178 cells, and on the base of release 1.5, with the direction
compare of ``commit_ok``, 223, against the limit of 300.

The decision cone was not restructured. The generalized RTL is proved equal
to release 1.3 with the port repairs at four lanes (``make release-equivalence``, 892 of 892
points), and the ECO's netlist at eight lanes is proved equal to the
patched RTL (``make eco-equivalence GRADE=l8``, 1,066 of 1,066 points,
``runs/derivative.rst``). A later restructuring at eight lanes has to be
proved equal, cycle for cycle, to ``rtl/issue_sequencer.sv`` as it stands
at ``VPC_LANES=8``, in the way given under Structure.

``make issue-loop GRADE=l8`` and ``make eco-issue-loop GRADE=l8`` report the
loop as at four lanes, on ``build/vpc_slice_l8`` and
``build/vpc_slice_l8_eco``, and ``make signoff-l8`` runs both. The first
pass is the layout of the build of commit f5e91a0 (final DEFs 206a3990 and,
for the ECO, 2a15b9ec), recorded in ``runs/derivative.rst``. The layout
adopted in release 1.4 has the tree built on the kit's nominal extraction
rules (final DEFs 94857be6 and 78b5b5b5), and its figures come from ``make issue-loop
GRADE=l8`` and ``make eco-issue-loop GRADE=l8`` on the build of commit
b718d6f.

.. list-table::
   :header-rows: 1

   * - revision, stage and check
     - first pass, into / out of the decision
     - adopted tree, into / out of the decision
   * - base, placed, setup
     - not recorded
     - +5.144 /
       +3.826 ns
   * - base, routed, setup
     - +4.213 / +1.860 ns
     - +4.504 /
       +3.190 ns
   * - base, routed, hold
     - not recorded
     - +0.883 /
       +0.428 ns
   * - ECO, routed, setup
     - +3.116 / +1.837 ns
     - +3.265 /
       +3.135 ns
   * - ECO, routed, hold
     - +0.887 / +0.475 ns
     - +0.994 /
       +0.439 ns

.. list-table::
   :header-rows: 1

   * - revision
     - fanout tree of the decision, first pass
     - adopted tree
   * - base
     - 158 loads behind 40 buffers and inverters in 16 levels
     - 158 loads behind 37 buffers and inverters in 14 levels
   * - ECO
     - not recorded
     - 160 loads behind 41 buffers and inverters in 14 levels

In the first pass the decision drives 60 loads more than the four-lane base
of release 1.2, in one level more, and its worst path out keeps +1.860 ns,
0.164 ns less than there. With the ECO's direction compare the worst path
in keeps 1.097 ns less than the base's (0.593 ns at four lanes), and the
paths out lose 0.023 ns, so the ECO's loop keeps +3.116 ns in and +1.837 ns
out and closes in one cycle, as the base's does.

On the adopted layout the worst path out of the decision ends at
``u_ingress_parser.groups_issued[15]`` with +3.190 ns, 1.330 ns more than
in the first pass, and the worst path in keeps +4.504 ns. The ECO's compare
costs the path in 1.239 ns, and the paths out 0.055 ns, so the ECO's loop
keeps +3.265 ns in and +3.135 ns out and closes in one cycle. Hold into
and out of the decision keeps at least +0.428 ns at the fast corner in
both revisions.

On the adopted layout sign-off reads +0.999 ns of setup and +0.097 ns of
hold over every timed path of the base (``runs/derivative-closure.rst``), so
the base's loop closes in one cycle with at least that margin. The tree was
built on the first pass's placed database, so the loop's logic is placed as
in the first pass, and its clock arrivals and the repairs after the tree
are what the adopted figures measure.
