Speed grade 100 MHz: bench and cycle check
==========================================

The 100 MHz grade (``vpc_slice_100mhz``) runs the released RTL, bench and
model with ``core_clk`` at 10.0 ns. Its design files run the link clock at
10.07 ns in some runs and 9.93 ns in others, so that the phase between the
clocks sweeps every 143 core cycles. The workload keeps the link at 10.07
ns, because sign-off's power check lets a second clock run slower than its
SDC period but never faster.

These runs were made on commit a31cc2f, the first commit of the grade:

- ``signoff run signoff/vpc_slice_100mhz.toml --only lock,design,bench
  --out build/signoff_grade_bench``
- ``signoff run signoff/vpc_slice.toml --only lock,design,bench --out
  build/signoff_82p5_bench``, to compare with the 82.5 MHz grade
- ``make GRADE=100mhz cycle-check`` and ``make cycle-check``

The mutant below was run on commit 00f5fa4, which adds its patch and the
``mutant-cycle-check`` target and leaves the RTL and bench as they were.

Verdicts::

    PASS  bench        16 of 16 items passed, 40 s
    figures: bench_group_interval_cycles=56 bench_latency_cycles=54 bench_burst_latency_cycles=68
    SIGNOFF PARTIAL vpc_slice_100mhz (not signed off): 3 passed; not run: ...

    PASS  bench        16 of 16 items passed, 51 s
    figures: bench_group_interval_cycles=56 bench_latency_cycles=53 bench_burst_latency_cycles=69
    SIGNOFF PARTIAL vpc_slice (not signed off): 3 passed; not run: ...

Sign-off's clock items read ``period_ns is 10.0; the runs applied 10.0 ns``
for ``core_clk`` and ``the runs applied 9.93, 10.07 ns`` for ``link_clk``.

Runs of the grade
-----------------

Every run passed with ``BENCH PASS`` and printed ``core 10.000 ns`` with
the link period of its design file entry. The figures are those that the
bench prints. Only the workload prints the group interval and only the
latency run prints latencies, both with the link slower than the core. The
cycle check compared every core cycle after reset with the model, with no
mismatch, in the base and the ECO revision.

.. list-table::
   :header-rows: 1

   * - run
     - link (ns)
     - figures (core cycles)
     - compared, base
     - compared, ECO
   * - ``test=workload``
     - 10.07, slower
     - group interval 56 (55.998 in each of the four symbols)
     - 9,337
     - 9,337
   * - ``test=latency``
     - 10.07, slower
     - latency 54 in each of groups 0 to 3, burst latency 68 in groups
       4 and 5
     - 10,986
     - 10,986
   * - ``test=random,seed=1,phases=4``
     - 9.93, faster
     -
     - 28,369
     - 28,369
   * - ``test=random,seed=3,link_phase_ns=1.9``
     - 10.07, slower
     -
     - 16,050
     - 16,050
   * - ``test=reset_core``
     - 9.93, faster
     -
     - 15,098
     - 15,098
   * - ``test=reset_link``
     - 10.07, slower
     -
     - 14,965
     - 14,965
   * - ``test=reset_min``
     - 9.93, faster
     -
     - 65,866
     - 65,866
   * - ``test=reset_min,seed=2,link_phase_ns=8.3``
     - 10.07, slower
     -
     - 65,932
     - 65,932
   * - ``test=skew``
     - 9.93, faster
     -
     - 31,591
     - 31,591
   * - ``test=strobes``
     - 10.07, slower
     -
     - 23,085
     - 23,085
   * - ``test=counters``
     - 9.93, faster
     -
     - 138,964
     - 138,964
   * - ``test=egress_hold``
     - 9.93, faster
     -
     - 8,327
     - 8,325

The uncontended latency of 54 lies in the 52 to 55 cycles that the
specification gives for the grade by clock phase (limit 80). The four
groups of the latency run sample four phases of the sweep, and all four
gave 54. No run with the link faster than the core measures latency.

The 12 runs took 13.5 s of simulation together (sign-off's
``rtl_simulation_s``), well inside the bench's budget of 40 s. The bench
check took 40.0 s in all, with the build. At 82.5 MHz the runs took 14.5 s
and the check 50.9 s.

At 82.5 MHz the figures are those of release 1.0 (interval 56, latency 53,
burst latency 69), and ``make cycle-check`` passed 24 of 24 runs, for
example 9,309 core cycles in the workload and 138,940 in
``test=counters`` in both revisions.

Mutant of row S2
----------------

Row S2 of the design review says that a group held one cycle too long by a
coefficient write can pass the port checks. The mutant
``tests/mutants/hazard_hold_extra_cycle.patch`` makes that fault in
``u_issue_sequencer``. A register records that the hazard held a decision
that was otherwise ready, and the decision waits one more cycle for it, so
every hold by a pending write to the staged group's anchors ends one core
cycle after the write commits.

The port-level bench (the simulator, the bench and model without the probe,
each design file's plusargs and ``+period_ns``) passes the mutant in 12 of
12 runs at either grade. The cycle check catches it at both:

.. list-table::
   :header-rows: 1

   * - grade
     - port-level bench
     - ``make mutant-cycle-check``
   * - 100 MHz
     - 12 of 12 pass
     - 3 runs fail: ``test=random,seed=1,phases=4`` (core cycle 4680),
       ``test=strobes`` (18951), ``test=egress_hold`` (7553)
   * - 82.5 MHz
     - 12 of 12 pass
     - 4 runs fail: ``test=random,seed=1,phases=4`` (3723),
       ``test=reset_min,seed=2,link_phase_ns=8.3`` (2286),
       ``test=strobes`` (18904), ``test=egress_hold`` (7199)

Every failing run stops on the issue decision, as in::

    [random t=46800.000 ns core 4680 link 4713] MISMATCH cycle model, base revision, core cycle 4680: issue decision, DUT 0 model 1 (...)
    BENCH FAIL
    caught tests/mutants/hazard_hold_extra_cycle.patch: 3 runs failed

The drifting link does not help the port checks here. The bench allows the
first beat of a group that a write holds 64 core cycles after the previous
group's, and of any other group 56, each plus one link period. The mutant
lengthens only real holds, so its groups fall under the looser limit, which
one more cycle does not reach in these runs. Row S2 is covered by the cycle
check alone.

``make mutant-cycle-check`` fails when no run catches the mutant. On
``tests/mutants/write_sync_without_reset.patch`` at the grade all 12 runs
passed and the target ended with ``FAIL mutant-cycle-check:
tests/mutants/write_sync_without_reset.patch not caught``, exit 2.

Not run
-------

- Sign-off's coverage, mutant and gate-level checks of the grade, and every
  check after them. Sign-off draws its mutants from single bits of the RTL,
  so it does not draw this one.
- The mutant on the ECO revision's patched copy.
- ``make mutant-equivalence``, which now takes the new patch as well.
