Release 1.0: both revisions from a clean checkout
=================================================

``make signoff`` ran once on a fresh clone of commit 95a0931 with an empty
build folder, on 15 cores with ``THREADS=8``. It built the base from
synthesis to GDS, its hand-off views, the whole sign-off run of the base,
the cycle check, scan shift, the four-state check, the measurement and the
issue loop; then the ECO on the base's routed database, its hand-off views,
the ECO's equivalence proof and the whole sign-off run of the ECO revision,
followed by the same own checks on the ECO. It ended with exit 0 after
5,589 s (93 minutes), most of it in the two sign-off runs' DRC (2,763 s and
2,402 s) and LVS.

The final DEF of each revision is byte for byte the one that the working
build of the same commit gave (MD5 ``f143c7ad`` for the base, ``d89c877a``
for the ECO), so the layout rebuilds exactly from committed files. The
layout picture (``make picture``) is unchanged.

Verdicts::

    SIGNOFF PASS vpc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vpc_slice_eco: 31 passed; not applicable: rebuilt, levels, faults

Figures of the two runs (sign-off's figures line, and ``make measure``):

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - setup slack, ss_100C_1v60, worst of both clocks and modes
     - +1.235 ns
     - +1.235 ns
   * - hold slack, ff_n40C_1v95
     - +0.059 ns
     - +0.059 ns
   * - clock skew (sign-off), slow corner
     - 0.292 ns
     - 0.292 ns
   * - port skew
     - 0.162 ns
     - 0.162 ns
   * - synthesized cells
     - 25,810
     - 26,004 (patched RTL alone)
   * - placed cells
     - 34,590
     - 34,644
   * - standard-cell area
     - 430,365 um2
     - 430,752 um2
   * - utilization
     - 44.6%
     - 44.6%
   * - die area (goal at most 5,260,000 um2)
     - 5,253,430 um2 (3,229.7 x 1,626.6 um)
     - 5,253,430 um2 (3,229.7 x 1,626.6 um)
   * - wire length
     - 2,259,766 um
     - 2,267,544 um
   * - static IR drop, worst rail
     - 0.40% (7.1 mV)
     - 0.40% (7.1 mV)
   * - power at the workload (estimate)
     - 99.0 mW, 68.0 mW in the SRAMs
     - 99.1 mW, 68.0 mW in the SRAMs
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - cells added, removed, moved against the base
     -
     - 119, 65, 0
   * - bench group interval, latency, burst latency (core cycles)
     - 56, 53, 69
     - 56, 53, 69

The project's own checks in the same run:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO
   * - ``make cycle-check`` (both revisions in one target)
     - 12 of 12 runs compared cycle for cycle
     - 12 of 12 runs compared cycle for cycle
   * - ``make scan-sim``
     - ``SCAN PASS: 16 chains``
     - ``SCAN PASS: 16 chains``
   * - ``make xcheck``, both starts
     - ``XCHECK PASS`` twice
     - ``XCHECK PASS`` twice
   * - ``make measure``
     - ``PASS measure``
     - ``PASS measure``
   * - ``make eco`` except list
     -
     - ``eco except: 67 names, as in signoff/vpc_slice_eco.toml``
   * - ``make eco-equivalence``
     -
     - 924 of 924 compare points proved, 0 unproved

What went unchecked or was left out:

- The equivalence proof of the placed base netlist is not part of ``make
  signoff``. It runs in ``make ci``, which passed on a clean clone of
  commit 74e2561 (the same design and flow, with documents added) in
  397 s: 924 of 924 points proved.
- Sign-off's DRC notes ``density was not checked``, and both DRC and LVS
  take the SRAMs as the kit's black boxes.
- Sign-off's RTL check rests 288 of 27,087 compare points, the lanes'
  product registers, on 20,000 random cycles. The proof of ``make
  equivalence`` covers them through the outputs and macro pins.
- Sign-off's mutant check still lists survivor 1 (``round_valid``) and
  survivor 6 (the write-pointer synchronizer), since its bench stays at the
  ports. Survivor 1 is killed by ``make cycle-check``, survivor 6 stays
  (``runs/mutants.rst``).
- SRAM timing and power rest on the macros' typical model, with a 10%
  derate on their timing.
