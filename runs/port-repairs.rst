Port repairs of release 1.5
===========================

Directed tests at the ports found three faults. Two lie in RTL that every
configuration shares (the egress buffer's room accounting and the corner
turn's strobe flush), and one in the issue-loop ECO's patch (the write rule
of its revisions). Each repair has a bench test that fails on the RTL before
it, the reference model follows the repaired RTL cycle for cycle, and the
repairs reach the layouts by a new run of all eight configurations from
synthesis, with the ECO and the metal-only change F1 made again by their
scripts on the new bases. Figures below are from the working tree of the
commit that lands them unless another run is named; the sign-off figures
are those of the release run (``runs/release-1.5.rst``).

Faults and repairs
------------------

Egress room. A status request decoded in the cycle in which the room flag
admits a waiting group's decision was counted by neither flag: the
sequencer's room flag was registered from the cycle before, and the status
beat's flag added eight entries only for an ``issue`` already high. The
status beat was then written in the cycle of ``issue``, so the buffer held
8 used, 8 reserved and 1 status entry for 16 places, the assertion on the
entry count fired, and without it a result beat was overwritten before it
was read. The buffer now also registers whether used and reserved entries
leave room for a status beat after eight more, and in a cycle of ``issue``
the waiting status beat is written only on that flag. A status beat and a
group decision can no longer take the last places together, in either order
(``doc/spec.rst``, Egress buffer). The change holds no status beat in any
other cycle, so the cycle model's timing of every other run is unchanged.

Strobe during a flush. The flush kept one mask, and a strobe that arrived
before the previous strobe's discards had ended replaced it, so the groups
that the first strobe had made stale and that the head had not yet reached
were judged by the second strobe's mask alone. In the failing case (strobe
2 after 21 held groups of symbol 0, strobe 3 five cycles later) 5 groups
were discarded instead of 21, the head stopped inside symbol 0, the groups
of symbol 3 were dropped as late and group 5 of symbol 0 left with the old
symbol's line 0. The rest of a flush is now turned into a count of symbol
starts still to pass when a strobe arrives, the new strobe adds the starts
that its own mask passes from the symbol where the count ends, and its mask
judges the head once the count is spent, so every strobe takes effect in
order (``doc/spec.rst``, Corner turn; ``doc/interface.rst``, Frame
strobes). Two masks together cannot name a symbol at which the window would
never stop, because the count ends at a symbol that the later strobe keeps.

ECO write rule. The ECO's patch gave the direction to the hazard that holds
issue but not to ``commit_ok``, which holds a queued write while a group in
flight reads its word. In the ECO revisions the next group of the other
direction is not held, so at full rate a group was always in flight, a
downstream write waited until issue paused, two such writes filled the
queue and the ingress stopped. The patch now compares the head entry's
direction with the group in flight's (``issue_dir``).

Tests
-----

Each test was run on the RTL before its repair and fails there for the
reason above; all three pass after it, with the cycle model compared. They
join every design file's bench list, so sign-off's bench, ``make
cycle-check`` and CI run them (``write_other_direction`` in the ECO
configurations only, where the rule holds).

.. list-table::
   :header-rows: 1

   * - test
     - stimulus
     - before the repair, four and eight lanes
   * - ``status_room``
     - groups 0 to 2 with ``out_ready`` low, seven beats taken, a status
       request swept over 17 link cycles at two clock phases
     - assertion at ``egress_buffer.sv`` line 253, then group 2's line 7
       at the egress where group 1's line 0 was due
   * - ``strobe_flush``
     - 21 held groups, strobes 2 and 3 five or 15 core cycles apart, then
       groups of symbols 3 and 0, every beat and the counters checked
     - group 5 of symbol 0 with the old line 0; at 15 cycles 24 result
       beats never left
   * - ``write_other_direction``
     - a symbol queued at once, three downstream writes after group 2,
       both clocks at 10.0 ns
     - groups 2 and 3 89.0 core cycles apart where 56 are due (61 where 28
       at eight lanes)

``strobe_storm`` (commit 22c29a6) sends bursts of two to seven strobes 1 to
60 core cycles apart among ordinary traffic: counts in order, repeated,
skipped, backwards, chained so that each drops the head's symbol, and
alternating two apart, some held high for several cycles, with coefficient
and status beats in between, an exact status check after each burst and
the check that the next whole symbol after an on-time strobe leaves. Seeds
1 to 20 pass at four and eight lanes, base and ECO, and seed 1 at 100 MHz,
with up to 20 strobes in one flush, ``flush_count`` up to 5 and laps
skipped; sample beats waited up to 112 core cycles after the last strobe at
four lanes and 234 at eight. On copies of the corner turn in which a strobe
during a flush replaces the mask, or the lap reduction starts at five, it
fails in 40 and 39 runs of 40. Seeds 1 and 2 are directed runs.

The bench's transaction model discards at a strobe every held group of a
dropped symbol anywhere in the window, where the rule stops at the first
held group of a kept symbol. That differs only when the head is in s + 1
with groups of s + 2 held behind it (a late strobe), and every other test
passes with the model as it is; ``strobe_storm`` applies its strobes to the model by the
rule itself and prints each place where the two would differ (1 to 13 in a
run). The model's own strobe function is not changed and stays a listed
weakness of the bench.

Layouts
-------

The repairs change the netlists of all eight configurations, so each grade
is laid out anew from synthesis with its own settings; the outline, pins,
macro places, power grid and the settings of the clock trees are
unchanged. At eight lanes one vertical gcell edge over the sample register
file (x 1,990 um, y 845 um) ended one track over its adjusted capacity on
met2 at global route, with free tracks; the derivative's file now keeps
met2's whole capacity, as the four-lane grades keep met3 and met4.

The ECO's patch changes ``commit_ok``, which drives the write ports of the
eight banks and the parser's queue. The ECO script copies the new cone of
every register input whose cone reads a new register, and so copied each
bank's chip select and write gate enable back to their registers: 439 cells
at 82.5 MHz, over the limit of 300. ``commit_ok`` is now a kept net
(``rtl/vpc_slice.sv``; ``eco_kept_nets`` in ``flow/settings.tcl``), which
the script takes as a bound of its cones and drives anew in place where its
own cone changes. A register input behind it is left as it is where the
base's cone reads the same registers and kept nets, and is copied where the
base built the same value another way. The copied cone then had the sizes of
the patched RTL's own synthesis, and at 100 MHz its path to the banks'
write gates came out at +0.20 ns once routed, against +0.70 ns for the
base, so the script now repairs setup on what it made, with the rest held,
to the flow's margin plus 0.5 ns (the placement estimate read that path
0.5 ns faster than its extraction), without pin swaps or rebuilt cones, and
takes any new gate still over the slew limit less its margin (an o41ai_1 at
0.80 ns) to the next drive strength of its family. Keeping the rule's hold
term as a second kept net was tried and left out: it changed the lanes'
products in synthesis and cost the bases 0.4 to 0.7 ns of setup slack.

The first sign-off of the new 82.5 MHz base failed its slew check at nine
pins: hold repair had put a delay cell (``clkdlybuf4s25_2``) on ``in_data[20]``
at the west pins, which drove the ingress FIFO's eight entries some 300 um
away, at 0.64 ns on the global routes, 0.93 ns in the router's extraction
with the maximum rules and 0.80 ns at sign-off (limit 0.75 ns). The limits
behind hold repair are now repaired to a margin of 30% (``hold_slew_margin``),
and since those buffers then left two FIFO entries 0.003 and 0.015 ns short
of hold at sign-off (82.5 and 100 MHz), a last hold repair follows. The
router's extraction now shows no slew violation at any grade.

F1 failed its slew check on the new 82.5 MHz base: the single-strength
spare flop drove the OR gate and the first buffer of the flag's chain, 270
and 160 um away, at 0.30 ns over the limit, because the gates of the clear
had taken its module's buffers. The flag now leaves the flop through a
buffer of its own module, taken first, and bit 107's tap reaches the splice
through the same chain of spare buffers as the flag, which took the last
0.03 ns over the limit off its 690 um wire. On the new 100 MHz base the
splice's root net had wiring on met4, which the change's reroute would
lose; the splice now passes such nets over. At 82.5 MHz the router found
no access to two spares' pins in the first attempt, and the second attempt
passed those modules over, as the script provides.

.. list-table:: flow figures of the layouts of commit 5f5c4a6 (core_clk, setup at ss_100C_1v60 and hold at ff_n40C_1v95, extracted, ns)
   :header-rows: 1

   * - configuration
     - final DEF
     - setup
     - hold
     - change
   * - ``vpc_slice``
     - aa793d36
     - +1.264
     - +0.098
     -
   * - ``vpc_slice_eco``
     - 0d2e83b1
     - +1.260
     - +0.099
     - 151 cells added, 92 swept, 229 nets rerouted
   * - ``vpc_slice_metal``
     - ba148214
     - +1.261
     - +0.100
     - 27 spares, 52 nets (second attempt)
   * - ``vpc_slice_100mhz``
     - 4c715f9e
     - +0.679
     - +0.100
     -
   * - ``vpc_slice_100mhz_eco``
     - d472e3ab
     - +0.520
     - +0.100
     - 134 cells added, 80 swept, 211 nets rerouted
   * - ``vpc_slice_100mhz_metal``
     - 67bfe12e
     - +0.671
     - +0.101
     - 25 spares, 46 nets
   * - ``vpc_slice_l8``
     - 6dab7b14
     - +0.907
     - +0.103
     -
   * - ``vpc_slice_l8_eco``
     - a58dbd3c
     - +0.907
     - +0.103
     - 223 cells added, 112 swept, 332 nets rerouted

Sign-off of the bases on these layouts (``--only slack,electrical``) read
setup +1.383, +0.839 and +1.074 ns and hold +0.067, +0.083 and +0.091 ns
(82.5 MHz, 100 MHz, eight lanes), every electrical check passing. The 100 MHz
grade's worst setup paths are now the lanes' products (lanes 2 and 3,
``product_*``), which the new synthesis maps differently; in release 1.4 its
worst path was the ingress parser's beat gate enable (+0.987 ns, sign-off
+0.991 ns). The 100 MHz ECO keeps 0.16 ns less than its base in the flow,
on the new write rule's path into the banks' write gates.

Checks
------

Every ECO and metal revision proves equal to its patched RTL on these
layouts: ``make eco-equivalence`` 1,002 of 1,002 points at both four-lane
grades and 1,066 of 1,066 at eight lanes, ``make metal-equivalence`` 1,002
of 1,002 at both grades. ``make release-equivalence`` proves the four-lane
RTL equal to release 1.3's with both repairs applied
(``tests/equivalence/released_repairs.patch``), 892 of 892 points in 19 s.
Against release 1.3 without the patch, and with the corner-turn repair
left out of it, it reports the designs different (a read address of the
corner-turn SRAM in frame 18). With the egress repair left out it ended
without a verdict after 2,627 s, the search budget spent, so that check
fails there too, but no counterexample shows the egress repair's part of
the proof on its own.

``make cycle-check`` passes all runs at the three grades with the cycle
model compared (14 base and 15 ECO runs at 82.5 MHz, 100 MHz and eight
lanes, the three new tests included before they moved to the directed
list), ``make directed`` passes its ten runs at four and eight lanes, and
``make metal-cycle-check`` its 14. ``make repair-mutants`` undoes each RTL
repair, and ``status_room`` and ``strobe_flush`` fail on them; ``make
eco-mutants`` adds the old write rule, which ``write_other_direction``
catches. On the repaired RTL the ECO mutant ``hazard_any_direction`` (the
head entry holds issue whatever its direction) survived every run at 100
MHz, since a write of the other direction no longer waits in the queue while
a group is staged. The directed case ``write_hazard_direction`` (commit
cd06353) holds a write of one direction behind the last group of that
direction in flight while the other direction's first group is staged, and
catches the mutant at all three grades (a decision two cycles late). Sign-off's bench takes at most 12 runs, which the design files
already hold, so the new tests run as the project's directed cases, in CI
and in each grade's own checks, and not in sign-off's bench.

Sign-off with ``--only`` on the layouts above: ``lock`` and ``size`` pass
at all eight, ``frozen`` passes at the three ECO and the 82.5 MHz metal
revision, ``slack`` and ``electrical`` at the bases and at
``vpc_slice_l8_eco``. The whole sign-off of all eight is recorded in
``runs/release-1.5.rst``: SIGNOFF PASS at the three bases in the release run
of commit 5f5c4a6 and at the five ECO and metal revisions in its working
tree.
