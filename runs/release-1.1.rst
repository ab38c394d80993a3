Release 1.1: four revisions from a clean checkout
=================================================

``make signoff`` ran on a fresh clone of commit b393c98 with an empty build
folder, on 15 cores with ``THREADS=8``, from 02:59 on 2026-12-24. It built
the 100 MHz grade first and then the 82.5 MHz grade, each with the base
from synthesis to GDS, its hand-off views, the base's whole sign-off run,
the cycle check, scan shift, the four-state check, the measurement, the
issue loop and, for the 100 MHz grade, the pin comparison; then the ECO on
the base's routed database, its hand-off views, its equivalence proof, the
ECO's whole sign-off run and the same own checks on the ECO. The run ended
with exit 0 after 6,943 s (116 minutes). Each whole sign-off run took 25
to 29 minutes, most of it in DRC (1,526 to 1,678 s) and LVS (768 to 944
s)::

    SIGNOFF PASS vpc_slice_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vpc_slice_100mhz_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vpc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vpc_slice_eco: 31 passed; not applicable: rebuilt, levels, faults

The final DEFs of the 82.5 MHz revisions are byte for byte those of
release 1.0 (MD5 ``f143c7ad`` for the base, ``d89c877a`` for the ECO). The
100 MHz grade's DEFs are those of the earlier release run of commit a57aa21
(``c3d8d57a`` and ``b0d20aa7``).

Figures of the runs:

.. list-table::
   :header-rows: 1

   * - figure
     - 100 MHz base
     - 100 MHz ECO
     - 82.5 MHz base
     - 82.5 MHz ECO
   * - core period
     - 10.0 ns
     - 10.0 ns
     - 12.121 ns
     - 12.121 ns
   * - setup slack, ss_100C_1v60, worst of both clocks and modes
     - +1.121 ns
     - +1.118 ns
     - +1.235 ns
     - +1.235 ns
   * - hold slack, ff_n40C_1v95
     - +0.091 ns
     - +0.091 ns
     - +0.059 ns
     - +0.059 ns
   * - synthesized cells
     - 26,718
     - 26,917
     - 25,810
     - 26,004
   * - standard-cell area
     - 442,013 um2
     - 442,349 um2
     - 430,365 um2
     - 430,752 um2
   * - die area (goal at most 5,260,000 um2)
     - 5,253,236 um2
     - 5,253,236 um2
     - 5,253,236 um2
     - 5,253,236 um2
   * - wire length
     - 2,286,925 um
     - 2,294,532 um
     - 2,259,766 um
     - 2,267,544 um
   * - power at the workload (estimate)
     - 113.5 mW
     - 113.5 mW
     - 99.0 mW
     - 99.1 mW
   * - cells added, removed, moved against the base
     -
     - 115, 61, 0
     -
     - 119, 65, 0
   * - bench interval, latency, burst latency (core cycles)
     - 56, 54, 68
     - 56, 54, 68
     - 56, 53, 69
     - 56, 53, 69

The 82.5 MHz figures equal release 1.0's (``runs/release-1.0.rst``). The
100 MHz grade's clock skew reads 0.315 ns (0.314 ns for the ECO) and its
port skew 0.189 ns (0.174 ns); its static IR drop is 0.44% (8.0 mV). The
82.5 MHz grade's skew reads 0.292 ns.

The project's own checks in the same run, all passing: the cycle check of
both revisions at each grade (24 runs a grade, with the 100 MHz grade's
link at 10.07 ns or 9.93 ns), scan shift through 16 chains, the four-state
check from both starts, the measurement (interval 56, latency 54 at 100 MHz
and 53 at 82.5 MHz), the issue loop (setup out of the decision +1.974 ns
and hold +0.400 ns for the 100 MHz ECO, +2.991 ns and +0.323 ns for the 82.5
MHz ECO; ``doc/issue_loop.rst``), the equivalence proofs of both ECOs (924
of 924 points) and the pin comparison (outline and 304 pins with 656 shapes
equal).

The Liberty views are written one corner a session. In the 100 MHz base's
views the clock-to-output of ``out_valid`` at the smallest load reads
4.035 ns at ss_100C_1v60, 2.165 ns at tt_025C_1v80 and 1.412 ns at
ff_n40C_1v95, so each view carries its own corner's delays.

Checks added after the run
--------------------------

Two own checks were added after commit b393c98 and were run by their make
targets on the release build's four revisions, at commit 5a6adce, which
changes no build input:

- Scan shift with the test-mode reset phase (``runs/mutants.rst``):
  ``SCAN PASS: 16 chains`` on all four final netlists, 685 flops reset to 0
  and 5 set to 1 by each reset pin.
- ``make density``, the kit's density deck: ``PASS density`` on all four
  GDS files. The tightest layer is li1, with 43.5% of the die clear at 82.5
  MHz and 43.6% at 100 MHz, against at least 40%. met1 to met5 read 80.0%,
  91.5%, 94.0%, 90.1 to 90.2% and 88.4% clear.

``make signoff`` runs both from commit 5a6adce on. A second ``make
signoff`` on a fresh clone of commit 9d3e84f with an empty build folder,
from 05:03, ended with exit 0 after 7,532 s (126 minutes), with the same
four verdicts, the same four final DEFs (MD5 as above) and every own check
passing, the two new ones included (``SCAN PASS: 16 chains`` and ``PASS
density`` at each revision). Its DRC took 1,471 to 1,734 s and LVS 816 to
972 s.

Not checked by sign-off: layout density, which sign-off's DRC leaves out
and ``make density`` now covers for the kit's maximum-density rules;
minimum density is left to the chip's fill. SRAM timing and power rest on
the typical SRAM model and are estimates.

Earlier run of commit a57aa21
-----------------------------

The first release run, on a fresh clone of commit a57aa21 from 21:03 on
2026-12-23, took 210 minutes and ended with exit 2. It gave the same
layouts and figures as the run above. Each whole sign-off run took 46 to
48 minutes, most of it in DRC (2,702 to 2,832 s).

The 100 MHz ECO's run failed one check::

    FAIL  record       17 of 18 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): eco_cells_changed
    SIGNOFF FAIL vpc_slice_100mhz_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The grade's rows of ``runs/signoff.csv`` had been written by runs of the
function, logic, timing and layout groups, which leave out the goals
check, so the ECO's goal figure was missing. Every other check of the run
passed, among them DRC, LVS, frozen and goals (115 cells changed). The
figure was recorded by ``signoff run signoff/vpc_slice_100mhz_eco.toml
--only frozen,goals --record`` on the working build, whose ECO DEF is the
release build's, and committed (commit 615e8f8). Since ``make signoff``
stops a grade at a failed sign-off, the ECO's own checks then ran by their
make targets in the release folder, with the arguments that ``make
signoff`` gives them: scan shift through 16 chains, the four-state check
from both starts on the patched RTL, the measurement and the issue loop,
all passing. The ECO's whole sign-off then ran again in the same folder
with the committed record (``signoff run
signoff/vpc_slice_100mhz_eco.toml`` at commit 615e8f8, which changes no
build input); its verdict is given at the end of this record.

Verdicts::

    SIGNOFF PASS vpc_slice_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL vpc_slice_100mhz_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vpc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vpc_slice_eco: 31 passed; not applicable: rebuilt, levels, faults

The layouts, sign-off figures and own checks equal those of the run of
commit b393c98 above.

Second run of the 100 MHz ECO's sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run started at 01:30 in the release folder and ended with exit 0
after 60 minutes (DRC 3,573 s)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vpc_slice_100mhz_eco: 31 passed; not applicable: rebuilt, levels, faults

Every revision then had a whole sign-off run that passed on that build,
but not within one ``make signoff``. The run of commit b393c98 above gave
all four verdicts in one ``make signoff``.
