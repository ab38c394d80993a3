Release 1.2: power recovery, release runs
=========================================

Release 1.2 is closed at commit e7ca364. Its clean ``make signoff`` gave
SIGNOFF PASS at all four revisions with every own check passing, on
layouts with release 1.1's pins (section "Run of commit e7ca364" below).

The first clean run, of commit 6aa271c, also passed at all four revisions,
but its layouts had moved 265 of the 304 pins from release 1.1's places,
which the specification keeps. The pins were restored (commit 95da621) and
the ECO corrected once more (commit b000b74); commits after b000b74 up to
e7ca364 change documents and ``runs/signoff.csv`` only.

Run of commit e7ca364
---------------------

``make signoff THREADS=8`` ran on a fresh clone of commit e7ca364 with an
empty build folder, on 15 cores, from 20:07 on 2026-12-24 (UTC), in the
same order as the run of 6aa271c below. It ended with exit 0 after 7,639 s
(127 minutes). DRC took 1,614 to 1,708 s and LVS 840 to 906 s a
revision::

    SIGNOFF PASS vpc_slice_100mhz: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS vpc_slice_100mhz_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS vpc_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS vpc_slice_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check is not applicable in a clone outside the working tree;
``signoff run signoff/NAME.toml --only lock`` in the working tree passes at
all four configurations on the same sign-off files.

Sign-off's check lines for the 82.5 MHz base, in the order that they
ended (excerpt of the run's log, the lock line left out; each time is the
log's own)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  bench        16 of 16 items passed, 45 s
    PASS  crossings    7 of 7 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 80 s
    PASS  antenna      1 of 1 items passed, 86 s
    PASS  grid         7 of 7 items passed, 90 s
    PASS  coverage     3 of 3 items passed, 121 s
    PASS  macros       11 of 11 items passed, 128 s
    PASS  parasitics   3 of 3 items passed, 142 s
    PASS  electrical   19 of 19 items passed, 145 s
    PASS  slack        48 of 48 items passed, 148 s
    PASS  gatesim      24 of 24 items passed, 155 s
    PASS  corners      12 of 12 items passed, 158 s
    PASS  placement    4 of 4 items passed, 208 s
    PASS  power        4 of 4 items passed, 209 s
    PASS  constrained  19 of 19 items passed, 230 s
    PASS  clocks       16 of 16 items passed, 232 s
    PASS  exceptions   3 of 3 items passed, 232 s
    PASS  sdc          21 of 21 items passed, 233 s
    PASS  mutants      2 of 2 items passed, 301 s
    PASS  routing      6 of 6 items passed, 381 s
    PASS  ir           2 of 2 items passed, 402 s
    PASS  rtl          7 of 7 items passed, 415 s
    PASS  lvs          11 of 11 items passed, 840 s
    PASS  drc          3 of 3 items passed, 1646 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s

The four final DEFs are the same files as those of the development build
on which the sign-off groups below ran (MD5 260fb926, 0a7d236f, f46ff078,
1dc39a1a), so the flow rebuilt them exactly from the commit.

Own checks in the same run, all passing:

- the cycle check of both revisions at each grade, 48 runs in all (7,972
  to 138,964 core cycles compared a run);
- scan shift and the test-mode reset through 16 chains at each revision
  (``SCAN PASS: 16 chains``, four times);
- the four-state check from both starts (``XCHECK PASS``, 8 runs);
- ``make measure`` and ``make density`` at each revision;
- the issue loop at both revisions of each grade;
- the proof against release 1.1's RTL at each grade (868 of 868 points);
- both ECOs' proofs (1,002 of 1,002 points);
- the pin comparison of the two grades' abstracts (304 pins with 656
  shapes equal);
- ``make pin-release`` at all four revisions (``pin compare: 304 pins
  equal``);
- the two port-gate mutants (``caught ...: 12 runs failed`` each).

Figures of the run (sign-off's ``report.json`` of each revision; register
skew from ``make measure`` on the router's extraction):

.. list-table::
   :header-rows: 1

   * - figure
     - 100 MHz base
     - 100 MHz ECO
     - 82.5 MHz base
     - 82.5 MHz ECO
   * - final DEF (MD5)
     - 260fb926
     - 0a7d236f
     - f46ff078
     - 1dc39a1a
   * - setup slack, ss_100C_1v60
     - +0.993 ns
     - +0.993 ns
     - +1.279 ns
     - +1.279 ns
   * - hold slack, ff_n40C_1v95
     - +0.060 ns
     - +0.064 ns
     - +0.082 ns
     - +0.082 ns
   * - power / logic power at the workload (goals 83.0 / 37.5 and 74.0 / 30.0 mW)
     - 78.985 / 35.249 mW
     - 78.999 / 35.264 mW
     - 71.900 / 29.133 mW
     - 71.908 / 29.141 mW
   * - clock power
     - 9.534 mW
     - 9.540 mW
     - 7.723 mW
     - 7.725 mW
   * - static IR drop
     - 0.30% (5.4 mV)
     - 0.30% (5.4 mV)
     - 0.27% (4.8 mV)
     - 0.27% (4.8 mV)
   * - port skew, sign-off
     - 0.272 ns
     - 0.264 ns
     - 0.335 ns
     - 0.331 ns
   * - ``core_clk`` register skew, ``make measure``
     - 0.445 ns
     - 0.441 ns
     - 0.512 ns
     - 0.508 ns
   * - utilization, placed cells
     - 44.6%, 36,815
     - 44.6%, 36,899
     - 44.5%, 35,127
     - 44.5%, 35,201
   * - cell area
     - 431,872 um2
     - 432,423 um2
     - 427,410 um2
     - 427,890 um2
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - ECO cells changed (at most 300)
     -
     - 143
     -
     - 133
   * - issue loop, setup slack into / out of the decision flop
     - +2.696 / +1.471 ns
     - +1.807 / +1.413 ns
     - +5.053 / +2.024 ns
     - +4.460 / +1.920 ns
   * - bench latency, burst latency, group interval (core cycles)
     - 54, 68, 56
     - 54, 68, 56
     - 53, 69, 56
     - 53, 69, 56

Run of commit 6aa271c
---------------------

``make signoff THREADS=8`` ran on a fresh clone of commit 6aa271c with an
empty build folder, on 15 cores, from 16:32 on 2026-12-24. It built the 100
MHz grade and then the 82.5 MHz grade, each base from synthesis to GDS with
its hand-off views, the base's whole sign-off run and the own checks, then
the ECO with its views, its equivalence proof, its whole sign-off run and
the same own checks. It ended with exit 0 after 8,057 s (134 minutes). DRC
took 1,714 to 1,828 s and LVS 889 to 908 s a revision::

    SIGNOFF PASS vpc_slice_100mhz: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS vpc_slice_100mhz_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS vpc_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS vpc_slice_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check is not applicable in a clone outside the working tree, since
the locked limits are compared where they are present; ``signoff run ...
--only lock`` in the working tree passes at all four configurations (commit
9dd55c9, whose sign-off files equal 6aa271c's).

Own checks in the same run, all passing: the cycle check of both revisions
at each grade (24 runs a grade), scan shift and the test-mode reset
through 16 chains at each revision (``SCAN PASS``), the four-state check
from both starts (``XCHECK PASS``, 8 runs), ``make measure`` and ``make
density`` at each revision, the issue loop, the proof against release 1.1's
RTL (868 of 868 points), both ECOs' proofs (1,002 of 1,002 points), the pin
comparison of the two grades (304 pins with 656 shapes equal) and the two
port-gate mutants (``caught ...: 12 runs failed`` each).

Figures of the run (sign-off's ``report.json`` of each revision):

.. list-table::
   :header-rows: 1

   * - figure
     - 100 MHz base
     - 100 MHz ECO
     - 82.5 MHz base
     - 82.5 MHz ECO
   * - final DEF (MD5)
     - c9316835
     - bd664568
     - ca0d509a
     - 7ce5b0fb
   * - setup slack, ss_100C_1v60
     - +1.041 ns
     - +1.020 ns
     - +1.071 ns
     - +1.071 ns
   * - hold slack, ff_n40C_1v95
     - +0.070 ns
     - +0.078 ns
     - +0.096 ns
     - +0.096 ns
   * - power / logic power at the workload (goals 83.0 / 37.5 and 74.0 / 30.0 mW)
     - 79.295 / 35.553 mW
     - 79.316 / 35.574 mW
     - 71.800 / 29.032 mW
     - 71.814 / 29.045 mW
   * - clock power
     - 9.459 mW
     - 9.469 mW
     - 7.859 mW
     -
   * - static IR drop
     - 0.30% (5.5 mV)
     - 0.30% (5.5 mV)
     - 0.27% (4.8 mV)
     -
   * - port skew, sign-off
     - 0.348 ns
     - 0.330 ns
     - 0.302 ns
     -
   * - utilization, placed cells
     - 44.7%, 36,838
     - 44.7%, 36,940
     - 44.4%, 35,008
     -

The 82.5 MHz ECO's figures not given were not read from its report.

What the run did not check
~~~~~~~~~~~~~~~~~~~~~~~~~~

No check of the run compared the pins with release 1.1's: ``make
GRADE=100mhz pin-compare`` compares the two grades of the same build, and
the 100 MHz grade took its pins from the 82.5 MHz grade, whose floorplan
placed them anew from its netlist. A comparison of the final DEFs' PINS
sections afterwards (``scripts/pin_def.py compare``) found 265 of 304 pins
at other places than in release 1.1's final DEF (MD5 f143c7ad), at both
grades; outline, macro places and the power grid's special nets were
equal. The fault is design review row P9.

Correction
----------

- Commit 95da621: both grades place their pins from
  ``flow/vpc_slice_pins.def``, release 1.1's PINS section, written by
  ``scripts/pin_def.py`` from release 1.1's final DEF; ``make pin-release``
  compares each routed layout's pins with it and runs in ``make
  signoff``. It fails on the layouts of commit 6aa271c (``FAIL pin
  compare: 265 of 304 pins differ``) and passes on release 1.1's DEF and on
  the rebuilt layouts (304 pins equal).
- On the rebuilt 100 MHz base, sign-off's clock check failed at the ECO:
  the new tail direction flop, placed by its data neighbours 240 um from
  its clock gate's other flops, left the gate's 14 sinks at 331 ps of clock
  slew at tt_025C_1v80 (at most 150 ps). Commit b000b74 places each new
  flop among the other sinks of its clock net (design review P10).

Sign-off groups on the corrected build
--------------------------------------

``signoff run signoff/NAME.toml --only
lock,bench,size,placement,routing,power,slack,electrical,clocks,constrained,exceptions,frozen,goals,record
--record`` on the build of commit 95da621 (bases) and b000b74 (ECOs),
two at a time with ``-j 7``:

.. list-table::
   :header-rows: 1

   * - figure
     - 100 MHz base
     - 100 MHz ECO
     - 82.5 MHz base
     - 82.5 MHz ECO
   * - final DEF (MD5)
     - 260fb926
     - 0a7d236f
     - f46ff078
     - 1dc39a1a
   * - verdict of the groups
     - 11 passed
     - 12 passed
     - 11 passed
     - 12 passed
   * - setup slack, ss_100C_1v60
     - +0.993 ns
     - +0.993 ns
     - +1.279 ns
     - +1.279 ns
   * - hold slack, ff_n40C_1v95
     - +0.060 ns
     - +0.064 ns
     - +0.082 ns
     - +0.082 ns
   * - power / logic power at the workload
     - 78.985 / 35.249 mW
     - 78.999 / 35.264 mW
     - 71.900 / 29.133 mW
     - 71.908 / 29.141 mW
   * - ECO cells changed (at most 300)
     -
     - 143
     -
     - 133
   * - pins against release 1.1 (``make pin-release``)
     - 304 equal
     - 304 equal
     - 304 equal
     - 304 equal

These groups left out sign-off's DRC, LVS, antenna, IR, grid, gatesim,
equivalence, structure, crossings, SDC, corners, parasitics, mutants and
coverage checks, the hand-off views and most own checks; the release run of
commit e7ca364 above ran them all on the same layouts.

Earlier runs
------------

- Commit 3b6d489: the 100 MHz base failed sign-off's record check only
  (``runs/signoff.csv`` held release 1.1's power and wire length and no
  logic power); the run was stopped.
- Commit 58ad3ad: the 100 MHz base passed (29 passed); the 100 MHz ECO
  failed sign-off's electrical check (slew 1.193 ns at
  ``u_ingress_parser.header[11]``, design review P8); the run was stopped.
