Power recovery of release 1.2
=============================

Release 1.2 lowers the power of both grades with the same function cycle
for cycle, the same outline, pins, macro places and power grid. Its limits
are the goals ``power_mw`` and ``logic_power_mw`` of both locked limits
files (``doc/spec.rst``, Power). Every figure below is from sign-off's power
check (``signoff run signoff/NAME.toml --only power,goals``: the workload
run of the bench, tt_025C_1v80, extracted parasitics), split by
``scripts/power_split.py`` from the check's ``report.json``,
``power/instances.tsv``, ``power/clocks.log`` and ``activity/activity.tcl``.
The release run itself is recorded in ``runs/release-1.2.rst``.

Release 1.1
-----------

Before any change, both grades of release 1.1 were rebuilt from commit
11f3789 (``make place``, then ``make final`` for each grade; final DEFs
f143c7ad and c3d8d57a, the release's own) and measured.

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - 82.5 MHz
     - 100 MHz
   * - total (``power_mw``)
     - 99.047
     - 113.485
   * - macros (``macro_power_mw``)
     - 68.019
     - 74.372
   * - of which the specification's SRAM budgets, which the configuration
       adds to the macros for the IR analysis (8 x 4.0 + 6.0)
     - 38.000
     - 38.000
   * - of which the macros' own Liberty power, all on their clock pins
     - 30.019
     - 36.372
   * - clock network (``clock_power_mw``)
     - 8.540
     - 11.214
   * - registers (``sequential_power_mw``)
     - 12.668
     - 15.256
   * - combinational logic (``combinational_power_mw``)
     - 9.819
     - 12.644
   * - logic, total less macros (``logic_power_mw``)
     - 31.027
     - 39.114

The total holds 38.0 mW of SRAM budget that the configuration adds to
the macros so that the IR analysis carries the specification's access
power. No model of this project sets it, and no change of the block lowers
it. What the macros' Liberty charges is clock power: 9.59 pJ (256x32) and
13.81 pJ (512x32) on each rise and fall of each port's clock, selected or
not, and both ports of all nine macros were clocked on every core cycle.

Select duty in the workload run (static probability of each select low):

.. list-table::
   :header-rows: 1

   * - macro
     - write port ``csb0``
     - read port ``csb1``
     - Liberty power, 82.5 / 100 MHz
   * - each of the eight 256x32 banks
     - 2.0%
     - 15.4%
     - 3.18 / 3.85 mW
   * - 512x32 corner-turn buffer
     - 24.7%
     - 24.7%
     - 4.58 / 5.55 mW

The logic by unit (combinational cells go to the unit of the registers or
macros that they drive, followed forward through the netlist; clock
buffers stand apart):

.. list-table::
   :header-rows: 1

   * - unit
     - clock, registers, combinational, all (mW), 82.5 MHz
     - the same at 100 MHz
   * - four lanes
     - 0.066, 9.073, 5.888, 15.026
     - 0.076, 10.969, 8.032, 19.077
   * - clock buffers and inverters
     - 8.279, -, -, 8.279
     - 10.911, -, -, 10.911
   * - corner turn
     - 0.060, 1.252, 0.415, 1.728
     - 0.072, 1.519, 0.553, 2.144
   * - sample register file
     - 0.025, 0.501, 1.092, 1.618
     - 0.033, 0.607, 1.223, 1.862
   * - ingress FIFO
     - 0.024, 0.488, 0.819, 1.331
     - 0.025, 0.535, 0.891, 1.450
   * - cells that drive no register (port buffers, ties, repair)
     - -, -, 0.851, 0.851
     - -, -, 1.053, 1.053
   * - egress buffer
     - 0.040, 0.433, 0.246, 0.719
     - 0.048, 0.503, 0.274, 0.825
   * - ingress parser
     - 0.009, 0.513, 0.165, 0.687
     - 0.011, 0.621, 0.212, 0.844
   * - coefficient banks (wrappers)
     - 0.030, 0.240, 0.305, 0.576
     - 0.032, 0.295, 0.359, 0.687
   * - issue sequencer
     - 0.006, 0.150, 0.039, 0.195
     - 0.007, 0.188, 0.047, 0.241

At 82.5 MHz, 1,931 registers on the free clock took 8.45 mW and 6,883
gated ones 4.22 mW. Of the free ones, 5.5 mW belong to the lanes'
datapath (sample pipeline, products, scaled sums, mantissas), whose outputs
toggle on 13% to 14% of the edges. Others held their value on nearly every
edge while clocked on all of them: the corner turn's line presence (168
registers, 0.66 mW, outputs toggling on under 0.1% of the edges), the
ingress parser's five status counters (80, 0.31 mW), each lane's group
registers and held anchor half (92, 0.32 mW), the window head (50, 0.19
mW), the beat writer (18), the header queue (16). The clock buffers split
into 205 on the free clock (6.24 mW) and 519 behind the 84 gates (1.35
mW), since a gated branch toggles only when its gate is open.

Step 1: SRAM port clocks and register clocking
----------------------------------------------

Commit aeb8537. Each macro port has a clock gate in its wrapper, enabled
in the cycle of an access and in the cycle after it (design review P1).
The read port's second cycle is the read data register's capture flag,
which is the select a cycle later; the write port has a flag of its own.
The wrapper's ports stay as released: the parent drives the wrapper's
``scan_en`` with ``scan_en || !rst_n``, which opens every gate of the
wrapper in shift and while the core reset is asserted, so that the edges
within any reset register both ports as not selected. The registers named
above move behind gates enabled by their own load conditions, so every
register keeps its released value on every cycle; the window head stays on
the free clock (see Runs that failed).

Development run of the committed RTL (``make place``, then ``make final``
for both grades, flow of commit aeb8537):

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - 82.5 MHz
     - 100 MHz
   * - total
     - 74.089
     - 82.377
   * - macros (Liberty part)
     - 42.766 (4.766)
     - 
   * - clock network
     - 9.755
     - 
   * - registers
     - 11.404
     - 
   * - combinational
     - 10.164
     - 
   * - logic
     - 31.323
     - 38.644

The macros' Liberty power fell from 30.0 to 4.8 mW: a bank's write port
now sees 2.3% of the core clock's edges and its read port 22.9% to 23.9%,
the corner turn's ports 33.2% and 27.1%. The registers fell by 1.26 mW.
The logic rose by 0.30 mW at 82.5 MHz, because the clock network rose by
1.22 mW: the tree became three levels deeper (9 to 14 levels, latency 3.76
to 3.98 ns by the builder, from 8 to 10 and 3.15 to 3.41 ns), and the free
clock carried 409 buffers, 153 of them with a single load, against 205 with
12. The 26 new gates are shallow branches (a port gate drives one macro
pin), which the builder balanced against the deep gated branches (two to
three levels below their gates) by padding the free part of the tree.

Step 2: clock tree
------------------

Commit 832ad4f. The tree builder was run alone on the step 1 placement of
each grade (``clock_tree_synthesis`` of ``flow/cts.tcl`` with the options
below, no repair), and the power of the buffers on the free clock, the
part that toggles on every edge, was read on the placement estimate with
the typical library (``sta`` instance power, clock activity). That
estimate reads 6.83 mW for release 1.1's routed 82.5 MHz layout, where
sign-off reads 6.24, so it runs about 9% high.

.. list-table::
   :header-rows: 1

   * - options added
     - 82.5 MHz: levels, latency (ns), builder skew (ns), free buffers, their power (mW)
     - 100 MHz: the same
   * - none (bound 0.15 ns, stock clusters)
     - 9 to 14, 3.76 to 3.98, 0.216, 409, 7.81
     - 10 to 14, 3.74 to 4.06, 0.321, 460, 9.71
   * - ``-no_insertion_delay`` (gated branches not balanced)
     - 8 to 13, 3.17 to 4.74, 1.573, 209, 5.37
     -
   * - ``-no_tree_balance``
     - 11 to 14, 4.51 to 4.81, 0.298, 294, 7.39
     -
   * - ``-clone_clock_gates``
     - 10 to 12, 3.79 to 4.08, 0.296, 297, 7.78
     -
   * - bound 0.4 ns
     - 8 to 11, 3.17 to 3.48, 0.309, 311, 6.61
     -
   * - bound 0.4 ns, clusters of 30
     - 8 to 9, 3.28 to 3.62, 0.340, 307, 5.88
     -
   * - bound 0.4 ns, clusters of 40 within 100 um
     - 8 to 11, 3.21 to 3.54, 0.328, 302, 6.00
     - 9 to 10, 3.37 to 3.72, 0.343, 351, 7.11
   * - bound 0.4 ns, clusters of 35 within 100 um
     - 9 to 11, 3.49 to 3.93, 0.435, 278, 5.41
     - 8 to 9, 3.41 to 3.94, 0.531, 329, 6.75
   * - bound 0.4 ns, clusters of 30 within 120 um
     - 7 to 9, 3.01 to 3.42, 0.408, 357, 5.74
     - 9 to 11, 3.73 to 4.14, 0.408, 325, 7.30
   * - clusters of 30 within 100 um, bound 0.15 ns
     - 9 to 11, 3.68 to 4.12, 0.449, 365, 6.68
     - 9 to 10, 3.29 to 3.55, 0.261, 329, 7.84
   * - **bound 0.4 ns, clusters of 30 within 100 um** (kept)
     - 9 to 10, 3.12 to 3.36, 0.241, 377, 5.92
     - 8 to 10, 3.19 to 3.56, 0.374, 337, 7.31

Without balancing, the free clock needs 209 buffers; the stock clusters
and bound made the builder pad it to the gated branches' depth. Larger and
bounded leaf clusters let a gate's registers hang from fewer leaf buffers,
and the bound of 0.4 ns lets the builder stop padding at the builder's own
estimate of what routing adds. The kept setting has the lowest builder
skew of those under 6 mW at 82.5 MHz and within 0.1 mW of the best at 100
MHz. Clusters of 35 saved more but doubled the 100 MHz skew. The builder's
results vary with small changes of its inputs (bounds of 0.3, 0.4 and 0.5
ns gave the same tree, and 0.6 a worse one), so the table's figures hold
for this placement only.

With the kept tree the 82.5 MHz global route left one gcell edge of the
band between the bank rows (x 2229 um, y 718 um) one track over its
adjusted capacity, as the 100 MHz grade had in release 1.1; the grade now
takes the 100 MHz grade's reserves (0.05 on met1 and met2, none above).

Development run of commit 832ad4f (``make final``, both grades; the ECOs
by ``make eco`` with their except lists regenerated):

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - 82.5 MHz base
     - 82.5 MHz ECO
     - 100 MHz base
     - 100 MHz ECO
   * - total (goal 74.0 / 83.0)
     - 71.800
     - 71.811
     - 79.295
     - 79.316
   * - macros (Liberty part)
     - 42.769 (4.769)
     -
     - 43.742 (5.742)
     -
   * - clock network
     - 7.859
     -
     - 9.459
     -
   * - registers
     - 11.387
     -
     - 13.709
     -
   * - combinational
     - 9.786
     -
     - 12.385
     -
   * - logic (goal 30.0 / 37.5)
     - 29.032
     - 29.042
     - 35.553
     - 35.574

The ECOs add 0.010 and 0.021 mW (design review P3); each base keeps 0.97
and 1.95 mW under its logic goal. The clock buffers on the free clock read
5.33 mW at 82.5 MHz (378 buffers) and 6.61 mW at 100 MHz (337), from 6.24
and 8.58 mW in release 1.1.

Clock trees before and after
----------------------------

``make measure`` (and ``make GRADE=100mhz measure``) with the tree rows of
commit 9b3c62c, on the final DEF and the router's slow extraction of each
layout, slow corner without derates:

.. list-table::
   :header-rows: 1

   * - figure
     - 82.5 MHz, release 1.1
     - 82.5 MHz, commit 832ad4f
     - 100 MHz, release 1.1
     - 100 MHz, commit 832ad4f
   * - ``core_clk`` buffers: free, behind gates, gates
     - 205, 519, 84
     - 378, 936, 110
     - 356, 630, 84
     - 337, 943, 110
   * - ``core_clk`` buffer levels to the registers
     - 7 to 9
     - 8 to 9
     - 8 to 11
     - 7 to 9
   * - ``core_clk`` register arrival, min / mean / max (ns)
     - 3.258 / 3.432 / 3.558
     - 3.019 / 3.340 / 3.505
     - 3.419 / 3.601 / 3.737
     - 3.199 / 3.519 / 3.720
   * - ``core_clk`` register skew (ns)
     - 0.300
     - 0.486
     - 0.317
     - 0.521
   * - SRAM clock pins, mean and skew (ns)
     - 3.308, 0.174
     - 3.312, 0.233
     - 3.545, 0.216
     - 3.433, 0.237
   * - ``link_clk`` buffers (free), levels
     - 113 (20), 6 to 8
     - 216 (24), 6 to 8
     - 109 (19), 5 to 7
     - 204 (21), 6 to 8
   * - ``link_clk`` register skew (ns)
     - 0.230
     - 0.299
     - 0.206
     - 0.181
   * - ``clock_power_mw``
     - 8.540
     - 7.859
     - 11.214
     - 9.459

The new trees spend skew for power: register skew rose to 0.49 and 0.52
ns, over the builder's bound of 0.4 ns on its estimate. Every timing check
of sign-off passes with them (``runs/release-1.2.rst``).

Runs that failed or were dropped
--------------------------------

- A reset pin on the SRAM wrappers, for a flag that reset sets: the proof
  against the released RTL refused it, since a black box with a pin that
  the released box lacks has no partner (``unmatched-free-variables ...
  open in the golden and live in the candidate``). The reset now reaches
  the gates through the wrapper's ``scan_en``, and the proof's reference
  takes the same change at the boxes' pins (``doc/spec.rst``, Power).
- The window head of the corner turn (50 registers, 0.19 mW) behind a gate
  enabled by ``write_restart || advance``: the simulator's cycle check
  passed all 24 runs, but sign-off's bench, built by Verilator, failed 8 of
  its 12 runs (the slice stopped issuing). The head stays on the free clock
  (design review P4).

  The trial was rebuilt as a patch on a copy of the RTL, and a probe bound
  into the bench printed the head, its gate's enable and clock, the line
  presence and the staging state at every falling core edge, in both
  simulators, from the same bench and seed. The runs part in the first
  cycle of the power-on reset, long before the first beat:

  .. code-block:: text

     simulator  reset fall t=0.000 value=0
     simulator  t=12.122 rst=0 anch=0 hseq=0 hsel=000001 bsel=000001
     Verilator  t=12.122 rst=0 anch=0 hseq=0 hsel=000000 bsel=000000

  The bench sets ``core_rst_n`` to 0 at time 0. In four states the reset
  synchronizer's output falls from X, and that edge resets the head. In
  Verilator every variable starts at 0, so neither reset falls, and the
  head's gate, enabled by neither term during the reset, gives no clock
  edge. The head keeps 0 where reset sets a one-hot 1. The gate itself
  behaves the same in both: its first edge comes at 23,862.157 ns with
  ``write_restart`` high in both runs, and loads the beat's slot, which
  ``base_select`` of 0 also makes 0. The slot of group 0 fills, but no slot
  is the head's, so the loader finds nothing:

  .. code-block:: text

     simulator  t=24365.220 hsel=000001 pres=...ff adv=1 cmpl=1 stage=0
     simulator  t=24389.464 hsel=000002 pres=...00 stage=1 issue=1
     Verilator  t=24389.464 hsel=000000 pres=...ff stage=0 issue=0

  Silicon's asynchronous set and reset act on the level, so the RTL is
  not at fault. The other registers behind gates reset to 0, which is
  Verilator's start value, and the head's one-hot value was the first that
  is not. The four runs that pass (``reset_core``, ``reset_link`` and both
  ``reset_min``) reset the core again in mid-run, and that reset falls.

  .. list-table::
     :header-rows: 1

     * - RTL
       - sign-off's bench
       - simulator, cycle check (base and ECO)
       - simulator, slice in two states from 0 (base)
     * - committed, head on the free clock
       - 16 of 16 items
       - 24 of 24 runs
       - 12 of 12 runs
     * - head behind ``write_restart || advance``
       - 8 of 16 items
       - 24 of 24 runs
       - 0 of 12 runs (``+test=workload``: issue decision, DUT 0 model 1,
         core cycle 2012)
     * - the same, gate also open while ``rst_n`` is low
       - 16 of 16 items
       - 24 of 24 runs
       - 12 of 12 runs

  A gated head has to take ``scan_en || !rst_n`` on its gate's test
  enable, as the SRAM wrappers do. The proof against the released RTL,
  sign-off's power check and the netlist simulations were not run on it.
  With the slice in two states from random values (seed 1) the committed
  RTL fails too, since ``write_restart`` keeps a start value of 1 behind
  its closed gate, and seed 2 passes. Sign-off's bench starts from 0 and
  does not see this.
- The lanes' sample copies (384 pipeline and 96 victim registers, 2.2 mW
  at 82.5 MHz) behind a gate enabled by the register file's load enable
  delayed one to four cycles, with the delay flags set by reset: the bench
  passed, but the proof against the released RTL had not ended after 2,040
  s of its 3,600 s budget, and was stopped. The change was taken out; it
  would have saved about 0.9 mW at 82.5 MHz.
- The stock tree with the step 1 gates (above): 31.32 mW of logic at 82.5
  MHz, over the goal.
- Step 1 at 82.5 MHz with the kept tree: global route one track over on
  one gcell edge (above).
- The first release run (clean checkout of commit 3b6d489) failed sign-off's
  record check at the 100 MHz base, whose every other check passed:
  ``runs/signoff.csv`` still held release 1.1's power and wire length and
  no logic power. The rows of all four configurations were recorded again
  (commit e7483a9).
- The second release run (commit 58ad3ad) failed sign-off's electrical
  check at the 100 MHz ECO: the ECO's cone read a distant header flop, whose
  output then broke the slew limit (design review P8, ``runs/eco.rst``).
  The ECO script was corrected at commit 29ccf84 for both grades; ECO power
  is 71.814 mW (logic 29.045 mW) at 82.5 MHz and 79.316 mW (logic 35.574
  mW) at 100 MHz on the corrected ECOs.
- The third release run (commit 6aa271c) passed at all four revisions,
  but its layouts had moved 265 of 304 pins from release 1.1's places
  (design review P9). With the pins restored (commit 95da621) and the ECO's
  new flops placed by their clock nets (commit b000b74, P10), power is
  71.900 / 71.908 mW (logic 29.133 / 29.141 mW) at 82.5 MHz and 78.985 /
  78.999 mW (logic 35.249 / 35.264 mW) at 100 MHz, base / ECO, from
  sign-off's power check on that build (``runs/release-1.2.rst``).
- The fourth release run (commit e7ca364) passed at all four revisions
  with every own check; it rebuilt the same four final DEFs and gave the
  same power figures.

What was not checked
--------------------

- The macros' word-line behaviour (design review P1) is in no simulation
  model; the assertion in each wrapper checks the rule on the RTL only.
  The netlist's simulations run without it.
- SRAM power and timing rest on the macros' typical Liberty; sign-off's
  activity comes from a run without cell delays, so glitch power is left
  out.
- The per-unit split assigns each combinational cell to one unit; cells
  shared between units go to the first one found.
