Release 1.4: the eight-lane derivative, release run
===================================================

Release 1.4 is closed at commit e4f1778. Its clean ``make signoff`` gave
SIGNOFF PASS at all eight configurations, the base, the issue-loop ECO and
the metal revision of each four-lane grade and the base and ECO of the
eight-lane derivative, with every own check passing.

Run of commit e4f1778
---------------------

``make signoff`` ran on a fresh clone of commit e4f1778 with an empty build
folder, on 15 cores, from 11:27 on 2026-12-25 (UTC). The three grades ran
side by side at four threads each (``RELEASE_THREADS``), with one whole
sign-off run at a time. It ended with exit 0 after 14,929 s (249 minutes):
the derivative's steps at 14:41, the 100 MHz grade's at 15:08 and the 82.5
MHz grade's at 15:35. DRC took 1,552 to 1,730 s at four lanes and 2,481
and 2,165 s at eight; LVS 833 to 927 s and 1,240 and 1,131 s::

    SIGNOFF PASS vpc_slice_100mhz: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS vpc_slice_100mhz_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS vpc_slice_100mhz_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS vpc_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS vpc_slice_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS vpc_slice_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS vpc_slice_l8: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS vpc_slice_l8_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    lef pins: outline and 304 pins with 656 shapes equal in build/vpc_slice/handoff/vpc_slice.lef and build/vpc_slice_100mhz/handoff/vpc_slice.lef
    release run: 14929 s

The lock check is not applicable in a clone outside the working tree;
``signoff run signoff/NAME.toml --only lock`` in the working tree passes at
all eight configurations on the same sign-off files. The record check
passed at each configuration against ``runs/signoff.csv`` of the commit,
which holds the derivative's figures renewed on its adopted tree
(``runs/derivative-closure.rst``, Sign-off).

The final DEFs equal release 1.3's and the development builds':

.. list-table::
   :header-rows: 1

   * - configuration
     - base
     - ECO
     - metal revision
   * - 82.5 MHz
     - 9d4a8641
     - 74ab5c4b
     - 80af740c
   * - 100 MHz
     - 22281dc3
     - 844ec688
     - 7121fc62
   * - eight lanes
     - 94857be6
     - 78b5b5b5
     -

Figures
-------

From sign-off's ``report.json`` of each configuration in this run (setup at
ss_100C_1v60, hold at ff_n40C_1v95, power at the workload; IR drop of the
worse rail):

.. list-table::
   :header-rows: 1

   * - figure
     - ``vpc_slice``
     - ``vpc_slice_eco``
     - ``vpc_slice_metal``
   * - setup slack, ss (ns)
     - +1.114
     - +1.114
     - +1.114
   * - hold slack, ff (ns)
     - +0.092
     - +0.092
     - +0.092
   * - power (mW)
     - 72.640
     - 72.652
     - 72.643
   * - logic power (mW)
     - 29.871
     - 29.883
     - 29.875
   * - clock power (mW)
     - 7.925
     - 7.932
     - 7.926
   * - IR drop (%)
     - 0.27
     - 0.27
     - 0.27
   * - utilization (%)
     - 44.8
     - 44.8
     - 44.8
   * - placed cells
     - 36,911
     - 36,986
     - 36,911
   * - cells added / moved
     - -
     - 136 / 0
     - 0 / 0
   * - nets rerouted
     - -
     - 302
     - 53
   * - clock skew (ns)
     - 0.503
     - 0.485
     - 0.505

.. list-table::
   :header-rows: 1

   * - figure
     - ``vpc_slice_100mhz``
     - ``vpc_slice_100mhz_eco``
     - ``vpc_slice_100mhz_metal``
   * - setup slack, ss (ns)
     - +0.991
     - +0.975
     - +0.980
   * - hold slack, ff (ns)
     - +0.067
     - +0.071
     - +0.067
   * - power (mW)
     - 79.673
     - 79.692
     - 79.680
   * - logic power (mW)
     - 35.937
     - 35.956
     - 35.944
   * - clock power (mW)
     - 9.441
     - 9.449
     - 9.445
   * - IR drop (%)
     - 0.31
     - 0.31
     - 0.31
   * - utilization (%)
     - 44.9
     - 44.9
     - 44.9
   * - placed cells
     - 38,069
     - 38,161
     - 38,069
   * - cells added / moved
     - -
     - 152 / 0
     - 0 / 0
   * - nets rerouted
     - -
     - 346
     - 56
   * - clock skew (ns)
     - 0.563
     - 0.562
     - 0.562

.. list-table::
   :header-rows: 1

   * - figure
     - ``vpc_slice_l8``
     - ``vpc_slice_l8_eco``
   * - setup slack, ss (ns)
     - +0.999
     - +1.002
   * - hold slack, ff (ns)
     - +0.097
     - +0.097
   * - power (mW)
     - 113.056
     - 113.068
   * - logic power (mW)
     - 48.851
     - 48.863
   * - clock power (mW)
     - 12.420
     - 12.423
   * - IR drop (%)
     - 0.40
     - 0.40
   * - utilization (%)
     - 45.3
     - 45.3
   * - placed cells
     - 56,586
     - 56,693
   * - cells added / moved
     - -
     - 178 / 0
   * - nets rerouted
     - -
     - 352
   * - clock skew (ns)
     - 0.321
     - 0.320

The four-lane revisions keep the power goals of release 1.2 (74.0 mW and
30.0 mW of logic at 82.5 MHz, 83.0 and 37.5 mW at 100 MHz), and the
derivative's keep their own (115.0 and 50.0 mW) and its outline (7,309,930
of at most 7,310,000 um2). The ECOs change 136, 152 and 178 cells, within
the goal of 300, and the metal revisions none.

Own checks
----------

All passed in the same run:

- ``make cycle-check`` and ``make metal-cycle-check``: every run of each
  revision equal to the cycle model (24 at eight lanes, base and ECO), with
  the directed runs.
- ``make scan-sim``: ``SCAN PASS: 16 chains`` at each of the eight
  revisions.
- ``make xcheck``: both starts pass at each revision.
- ``make measure``: ``core_clk`` register skew 0.311 ns at eight lanes
  (arrivals 3.401 to 3.712 ns over 10,325 registers, 1,612 buffers, 8 to 11
  levels).
- ``make release-equivalence``: 892 of 892 points at each four-lane grade;
  ``make equivalence GRADE=l8``: 1,066 of 1,066.
- ``make eco-equivalence``: 1,002 of 1,002 points at each four-lane grade
  and 1,066 of 1,066 at eight lanes; ``make metal-equivalence``: 1,002 of
  1,002 at each grade.
- ``make power-mutants``: both port-gate mutants of the four-lane wrapper
  caught by 12 runs at 82.5 MHz, and both of the eight-lane wrapper by 12
  runs at eight lanes.
- ``make eco-mutants``: ``hazard_any_direction`` and
  ``tail_exp_stuck_low`` caught at all three grades;
  ``make metal-mutants``: ``clear_ignored`` caught by 4 runs and
  ``set_late`` by 1 at each grade.
- ``make fpcheck``, ``make density`` (the kit's density deck on every GDS),
  the issue loop at each revision, ``make pin-release`` (304 pins equal to
  release 1.1's at the six four-lane revisions) and ``make pin-compare``
  (outline and 304 pins with 656 shapes equal between the grades'
  abstracts).

Commits after e4f1778 add documents and records, and change one comment
line of ``flow/vpc_slice_l8.tcl``. CI (``make ci``) passed on a clean
checkout of commit 8017456 with an empty HOME in 818 s (22 passed, 0
failed).
