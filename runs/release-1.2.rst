Release 1.2: power recovery, release runs
=========================================

Release 1.2 is not closed. The clean ``make signoff`` of commit 6aa271c gave
SIGNOFF PASS at all four revisions with every own check passing, but its
layouts had moved 265 of the 304 pins from release 1.1's places, which the
specification keeps. The pins were restored (commit 95da621) and the ECO
corrected once more (commit b000b74); the rebuilt layouts pass the sign-off
groups listed below, and the clean ``make signoff`` of the corrected commit
has not been run.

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

Not run on the corrected build: sign-off's DRC, LVS, antenna, IR, grid,
gatesim, equivalence, structure, crossings, SDC, corners, parasitics,
mutants and coverage checks, the hand-off views and the own checks other
than ``make eco-equivalence`` (1,002 of 1,002 points at both grades),
``make measure`` and the issue loop. These wait for the clean ``make
signoff`` of the corrected commit.

Earlier runs
------------

- Commit 3b6d489: the 100 MHz base failed sign-off's record check only
  (``runs/signoff.csv`` held release 1.1's power and wire length and no
  logic power); the run was stopped.
- Commit 58ad3ad: the 100 MHz base passed (29 passed); the 100 MHz ECO
  failed sign-off's electrical check (slew 1.193 ns at
  ``u_ingress_parser.header[11]``, design review P8); the run was stopped.
