Release 1.5: release run of commit 5f5c4a6
==========================================

Release 1.5 is not closed. Its release run, one ``make signoff`` of commit
5f5c4a6 on a fresh clone, signed off the three bases and stopped at the
record check of the first ECO revision, because the commit's
``runs/signoff.csv`` still held the changed cell count of the ECO on the
earlier layout. The five ECO and metal configurations were then signed off
whole, one at a time, in the working tree of the same commit with their
records renewed (``--record``), on layouts whose final DEFs equal the
release run's. The release carries the port repairs and the layouts built
anew for them (``runs/port-repairs.rst``) and the 82.5 MHz grade's trees on
the nominal rules (``runs/four-lane-tree.rst``).

Run of commit 5f5c4a6
---------------------

``make signoff`` ran on a fresh clone of commit 5f5c4a6 with an empty build
folder, on 15 cores, from 05:42 on 2026-12-26 (UTC), the three grades side
by side at four threads each, with one whole sign-off run at a time. The
first sign-off shared the machine with CI and partial sign-off runs of the
working tree; DRC took 2,289 s there and 1,822 to 2,678 s in the later
ones, LVS 983 to 1,374 s. Four whole sign-offs ended::

    SIGNOFF PASS vpc_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS vpc_slice_100mhz: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS vpc_slice_l8: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL vpc_slice_eco (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

with the one failing item::

    FAIL  record       19 of 20 items passed, 0 s
            fail eco_cells_changed: 151, recorded as 134 (within 2.68)

The failure stopped the 82.5 MHz grade's target, so its ECO's own checks
and its metal revision did not run, and the 100 MHz and eight-lane ECOs,
whose recorded counts (152 and 178) also lie outside 2% of the new ones
(134 and 223), would have failed the same item. The run was stopped at 08:28
during the 100 MHz ECO's DRC. The final DEFs that it had written equal the
development builds' of the same commit:

.. list-table::
   :header-rows: 1

   * - configuration
     - base
     - ECO
     - metal revision
   * - 82.5 MHz
     - aa793d36
     - 0d2e83b1
     - ba148214 (development build)
   * - 100 MHz
     - 4c715f9e
     - d472e3ab
     - 67bfe12e (development build)
   * - eight lanes
     - 6dab7b14
     - a58dbd3c
     -

The lock check is not applicable in a clone outside the working tree;
``signoff run signoff/NAME.toml --only lock,size`` in the working tree
passes at all eight configurations, with the locked limits that give
``cells`` as the planned size (35,000 at four lanes, 40,000 at eight).

Own checks that ran to their end in the release run, all passing:

- ``make cycle-check`` and ``make directed`` at each grade: 17 base and 17
  ECO runs equal to the cycle model (12 of the design file and five
  directed each).
- ``make scan-sim``: ``SCAN PASS: 16 chains`` at each base; ``make
  xcheck``, ``make measure`` and ``make density`` at each base; ``make
  fpcheck`` at eight lanes (9 passed).
- The issue loop at each base.
- ``make release-equivalence``: 892 of 892 points at each four-lane grade;
  ``make equivalence GRADE=l8``: 1,066 of 1,066; ``make eco-equivalence``:
  1,002 of 1,002 at both four-lane grades and 1,066 of 1,066 at eight lanes.
- ``make power-mutants`` at 82.5 MHz and eight lanes (each mutant caught by
  12 runs) and ``make repair-mutants`` (each repair undone caught by one
  directed run).

Figures of the bases
--------------------

From sign-off's ``report.json`` in this run (setup at ss_100C_1v60, hold
at ff_n40C_1v95, power at the workload, IR drop of the worse rail;
register skew by ``make measure``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``vpc_slice``
     - ``vpc_slice_100mhz``
     - ``vpc_slice_l8``
   * - setup slack, ss (ns)
     - +1.383
     - +0.839
     - +1.074
   * - hold slack, ff (ns)
     - +0.067
     - +0.083
     - +0.091
   * - power, logic power (mW)
     - 72.44, 29.68
     - 80.29, 36.55
     - 113.16, 48.94
   * - IR drop (%)
     - 0.27
     - 0.31
     - 0.40
   * - utilization (%), placed cells
     - 44.8, 37,334
     - 44.9, 37,828
     - 45.3, 57,017
   * - synthesized cells, registers
     - 26,110, 8,827
     - 26,848, 8,827
     - 40,201, 11,330
   * - latency, with beats back to back, interval (core cycles)
     - 53, 69, 56
     - 54, 68, 56
     - 53, 68, 28
   * - ``core_clk`` register skew, sign-off skew (ns)
     - 0.356, 0.412
     - 0.526, 0.567
     - 0.478, 0.506

The eight-lane base's register skew, 0.478 ns, lies above the tree
builder's bound of 0.4 ns, where release 1.4's tree on the same settings
read 0.311 ns; every timing check passes, and the cause was not analysed in
this release.

Whole sign-off of the ECO and metal revisions
---------------------------------------------

``signoff run signoff/NAME.toml --record`` ran for each of the five in the
working tree of commit 5f5c4a6, one at a time, from 08:29 (UTC), with the
revisions' own checks beside them at lower priority. DRC took 1,668 to
2,398 s. The record check is not applicable in a recording run, which
renews the configuration's rows of ``runs/signoff.csv``::

    SIGNOFF PASS vpc_slice_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS vpc_slice_100mhz_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS vpc_slice_l8_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS vpc_slice_metal: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS vpc_slice_100mhz_metal: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``vpc_slice_eco``
     - ``vpc_slice_100mhz_eco``
     - ``vpc_slice_l8_eco``
     - ``vpc_slice_metal``
     - ``vpc_slice_100mhz_metal``
   * - setup slack, ss (ns)
     - +1.363
     - +0.841
     - +1.074
     - +1.382
     - +0.839
   * - hold slack, ff (ns)
     - +0.074
     - +0.084
     - +0.091
     - +0.067
     - +0.083
   * - power (mW)
     - 72.46
     - 80.30
     - 113.19
     - 72.45
     - 80.30
   * - logic power (mW)
     - 29.69
     - 36.56
     - 48.97
     - 29.69
     - 36.56
   * - IR drop (%)
     - 0.27
     - 0.31
     - 0.40
     - 0.27
     - 0.31
   * - cells added
     - 151
     - 134
     - 223
     - 0
     - 0
   * - cells removed
     - 92
     - 80
     - 112
     - 0
     - 0
   * - cells moved
     - 0
     - 0
     - 0
     - 0
     - 0
   * - cells resized
     - 0
     - 0
     - 0
     - 0
     - 0
   * - nets rerouted
     - 364
     - 359
     - 470
     - 52
     - 46
   * - sign-off clock skew (ns)
     - 0.412
     - 0.566
     - 0.519
     - 0.414
     - 0.567


The revisions' own checks in the same working tree, all passing: ``make
eco-own`` at each grade (``SCAN PASS: 16 chains``, ``make xcheck``, ``make
measure``, ``make density`` and the ECO's issue loop), ``make
metal-cycle-check`` (12 runs each four-lane grade), ``make metal-mutants``
(``clear_ignored`` caught by 4 runs and ``set_late`` by 1), the metal
revisions' ``scan-sim``, ``xcheck``, ``measure`` and ``density``, ``make
pin-release`` (304 pins equal to release 1.1's at all six four-lane
revisions) and ``make pin-compare`` (outline and 304 pins with 656 shapes
equal between the grades' abstracts). ``make eco-equivalence`` and ``make metal-equivalence`` proved
every revision equal to its patched RTL (1,002 of 1,002 points at four
lanes, 1,066 of 1,066 at eight). ``make eco-mutants`` caught its three
mutants at every grade; at 100 MHz ``hazard_any_direction`` survived every
design-file run, and the directed case ``write_hazard_direction`` added in
commit cd06353 catches it at all three grades (``runs/port-repairs.rst``,
Checks).

CI (``make ci``) passed on clean checkouts with an empty HOME: commit
5f5c4a6 in 1,108 s and commit 22c29a6 in 1,160 s, each beside sign-off runs,
commit cd06353 in 913 s and commit 14731d5 in 1,131 s, 25 passed and 0
failed each.
