Release 1.3: spare cells and a metal-only change, release run
==============================================================

Release 1.3 is closed at commit b46a561. Its clean ``make signoff`` gave
SIGNOFF PASS at all six configurations, the base, the issue-loop ECO and
the metal revision of each grade, with every own check passing.

Run of commit b46a561
---------------------

``make signoff THREADS=8`` ran on a fresh clone of commit b46a561 with an
empty build folder, on 15 cores, from 00:56 on 2026-12-25 (UTC), the 100
MHz grade first. It ended with exit 0 after 11,533 s (192 minutes). DRC took
1,547 to 1,692 s and LVS 798 to 946 s a configuration::

    SIGNOFF PASS vpc_slice_100mhz: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS vpc_slice_100mhz_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS vpc_slice_100mhz_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS vpc_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS vpc_slice_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS vpc_slice_metal: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check is not applicable in a clone outside the working tree;
``signoff run signoff/NAME.toml --only lock`` in the working tree passes at
all six configurations on the same sign-off files. The six final DEFs equal
those of the development builds of commit f1299b7 (MD5 9d4a8641, 74ab5c4b,
0f89b42a at 82.5 MHz and 22281dc3, 844ec688, e55623ce at 100 MHz, base, ECO
and metal revision), so the figures of ``runs/metal-eco.rst`` hold for the
release.

Figures from sign-off's ``report.json`` of each configuration in this run
(setup at ss_100C_1v60, hold at ff_n40C_1v95, power at the workload):

.. list-table::
   :header-rows: 1

   * - figure
     - ``vpc_slice``
     - ``vpc_slice_eco``
     - ``vpc_slice_metal``
     - ``vpc_slice_100mhz``
     - ``vpc_slice_100mhz_eco``
     - ``vpc_slice_100mhz_metal``
   * - setup slack, ss (ns)
     - +1.114
     - +1.114
     - +1.114
     - +0.991
     - +0.975
     - +0.980
   * - hold slack, ff (ns)
     - +0.092
     - +0.092
     - +0.092
     - +0.067
     - +0.071
     - +0.068
   * - power (mW)
     - 72.640
     - 72.652
     - 72.644
     - 79.673
     - 79.692
     - 79.682
   * - logic power (mW)
     - 29.871
     - 29.883
     - 29.875
     - 35.937
     - 35.956
     - 35.946
   * - clock power (mW)
     - 7.925
     - 7.932
     - 7.927
     - 9.441
     - 9.449
     - 9.446
   * - IR drop (%)
     - 0.27
     - 0.27
     - 0.27
     - 0.31
     - 0.31
     - 0.31
   * - utilization (%)
     - 44.8
     - 44.8
     - 44.8
     - 44.9
     - 44.9
     - 44.9
   * - placed cells
     - 36,911
     - 36,986
     - 36,911
     - 38,069
     - 38,161
     - 38,069
   * - cells added / moved
     - -
     - 136 / 0
     - 0 / 0
     - -
     - 152 / 0
     - 0 / 0
   * - nets rerouted
     - -
     - 302
     - 53
     - -
     - 346
     - 56
   * - clock skew (ns)
     - 0.503
     - 0.485
     - 0.504
     - 0.563
     - 0.562
     - 0.563

Each revision keeps the power goals of release 1.2 (74.0 mW and 30.0 mW of
logic at 82.5 MHz, 83.0 and 37.5 mW at 100 MHz). The ECOs change 136 and 152
cells, within the goal of 300, and the metal revisions none.

Own checks in the same run, all passing:

- ``make cycle-check`` and ``make metal-cycle-check``: the twelve runs of
  each of the six revisions equal to the cycle model.
- ``make scan-sim``: ``SCAN PASS: 16 chains`` at each of the six revisions,
  the spare flops and the metal revisions' flag flop included.
- ``make xcheck``: both starts pass at each revision (12 runs).
- ``make release-equivalence``: 868 of 868 points at each grade.
- ``make eco-equivalence`` and ``make metal-equivalence``: 1,002 of 1,002
  points at each grade; the pair stated is ``spare04_flop`` in the layout
  and ``u_ingress_parser.window_restarted`` of the patched RTL.
- ``make metal-mutants``: ``clear_ignored`` caught by 4 runs and
  ``set_late`` by 1, at each grade; ``make power-mutants``: both port-gate
  mutants caught by 12 runs.
- The metal change routed in its first attempt at 82.5 MHz and in its
  second at 100 MHz (the first passed over spares 39 and 40), with no slew
  or load miss on its 53 and 56 changed nets.
- The ECO except lists (63 and 62 names) equal the ECOs' own lists, with no
  spare cell among them.
- ``make pin-release``: 304 pins equal to release 1.1's at all six
  revisions; ``make pin-compare``: outline and 304 pins with 656 shapes
  equal between the grades' abstracts.
- ``make measure``, ``make density`` (the kit's density deck passes on all
  six GDS files) and the issue loop at each revision.

Not in this run: ``make metal-masks`` was added in a later commit and run on
the same layouts in the working tree (``runs/metal-eco.rst``: only mcon,
met1, via, met2, via2 and met3 differ at either grade). CI (``make ci``)
passed on a clean checkout of commit 5364a2f, whose code b46a561 changes
only in the metal revision's record, with an empty HOME in 524 s (13
passed, 0 failed).
