Functional ECO of the issue sequencer
=====================================

The ECO revision holds issue only for a pending coefficient write of the
staged group's own direction. The RTL change is a patch in ``eco/`` that
adds a direction flop to each of the two hazard entries of
``u_issue_sequencer`` (``head_dir`` and ``tail_dir``, on the leaves of
``u_head_gate`` and ``u_tail_gate``) and compares it with the staged
group's direction. ``make eco`` applies the patch to a copy of the RTL,
synthesizes the copy with the base's script and runs ``eco/eco.tcl`` on the
base's final database. The base's RTL, scripts and database are left as
they are.

What the script changed
-----------------------

No tool computes the functional patch, so the script finds it in the new
netlist. A register that the base lacks is new, and an existing register
has changed where its cone in the new netlist reads a new one. Their
fan-in cones are copied from the new netlist, with the leaves joined to the
base's nets by register name, and the base's cones behind the changed pins
are swept.

.. list-table::
   :header-rows: 1

   * - registers
     - change
   * - ``head_dir``, ``tail_dir``
     - new scan flops (``sdfxtp_1``) on the clock leaves of the head and
       tail gates
   * - ``issue``, ``issue_group[4:0]``, ``issue_symbol[1:0]``,
       ``issue_dir``, ``issue_enable``
     - new cone on the D pin, the issue decision with the direction term

Sign-off counted the changes against the base's final DEF as follows.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added (2 flops, 103 copied gates, 14 repair buffers)
     - 119
   * - cells removed (the base's issue decision cone and its buffers)
     - 65
   * - cells moved or resized
     - 0
   * - nets rerouted
     - 284
   * - decoupling and fill cells taken out, then refilled
     - 134

Each new flop went into scan chain 3, a ``core_clk`` chain, just ahead of
the nearest flop on its own clock leaf (``head_dir`` ahead of
``head_exp``, ``tail_dir`` ahead of ``tail_pair[1]``), so the chain grew
from 599 to 601 flops and no chain changes clock between neighbours. The
chain report of the ECO is ``build/vpc_slice_eco/reports/scan_chains.txt``,
and the project's scan shift simulation (``make scan-sim`` with the ECO's
netlist and chain report) traced all 16 chains, 8,816 flops, equal to it and
passed.
Each new cell took the run of decoupling and fill cells nearest its
target, and the placer then legalized the new cells with every other cell
locked. The script stops if any cell of the base has moved.

Electrical limits
-----------------

The first layout met timing, but sign-off's electrical check failed::

    fail slew/func/ss_100C_1v60: 31 pins over; worst eco_cell_32/C 2.761 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 4 pins over; worst u_egress_buffer.egress_room$_DFF_PP0_/Q 212.3 fF (at most 115.4)

The copied cone read ``egress_room``, ``issue`` and the staging registers
straight at their flops, across the sequencer, while the base had fed its
cone through repair buffers, which the sweep took out with the cone.
``repair_design`` now runs on the edited nets alone, with every other net
and cell held by dont_touch, and its buffers take room in the fill as the
new cells do. The second layout still had two pins over at
ss_100C_1v60, ``issue`` at 0.8435 ns and the repair buffer behind it at
0.8446 ns, and repair had shifted five cells of the base by 1.84 um to
make room, which the frozen check caught. Each input of a new gate that
reads a net of the base now takes the buffer of that net's repeater tree
nearest to the gate (4 inputs moved), and cells that repair shifts go back
to their places before its buffers are placed. The third layout passed.

Timing
------

Slack in ns, from the flow's own report after extraction (slow corner with
the max rules, fast corner with the min rules).

.. list-table::
   :header-rows: 1

   * - layout
     - core_clk setup, slow
     - core_clk hold, fast
     - link_clk setup, slow
     - link_clk hold, fast
   * - base, final
     - +1.074
     - +0.073
     - +1.851
     - +0.094
   * - ECO, final
     - +1.074
     - +0.073
     - +1.850
     - +0.094

The worst paths of both clocks lie elsewhere and are untouched. The issue
decision and the new flops, timed alone on the same extraction:

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup, slow, base
     - setup, slow, ECO
     - hold, fast, base
     - hold, fast, ECO
   * - ``issue``
     - +5.432
     - +3.903
     - +0.706
     - +0.830
   * - ``head_dir``
     -
     - +5.332
     -
     - +0.424
   * - ``tail_dir``
     -
     - +9.969
     -
     - +0.320

The direction term and the longer wires of the copied cone cost the issue
decision 1.5 ns of its margin. Sign-off's timing group on the ECO layout
gave a worst setup slack of +1.235 ns (func, ss_100C_1v60) and a worst hold
slack of +0.059 ns (ff_n40C_1v95), on a lane path from the read data of
bank 2 that the ECO did not touch.

Sign-off
--------

The equivalence job (``make eco-equivalence``) proved the ECO's final
netlist equal to the patched RTL in about a minute, with ``scan_en`` held
at 0. The sign-off groups on the ECO gave::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  antenna      1 of 1 items passed
    PASS  placement    4 of 4 items passed
    PASS  routing      6 of 6 items passed

The frozen check keeps ports, pins, pin order, outline, clock tree and
placement. Its exceptions name the two new flops, which are new sinks of
the clock tree, and the 65 swept cells. The swept cells carry the base's
synthesis and repair names, so the list must be written again from
``build/vpc_slice_eco/reports/eco_changes.txt`` whenever the base is
rebuilt with other names. The goal of at most 300 cells added or moved
gave 119.

Whole sign-off
--------------

``signoff run signoff/vpc_slice_eco.toml --record`` on the ECO build of
commit 6a92df1 (about 60 minutes) passed::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  frozen       7 of 7 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS vpc_slice_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The bench ran unchanged on the patched RTL and passed, including the
direction case of the strobes run. A control run of the equivalence job on
the base's final netlist against the patched RTL had found no difference
after 32 minutes and was stopped, so a wrong netlist may use the whole hour
of the job's budget and end with no answer rather than fail at once.

Release 1.2: new gates far from the base's drivers
--------------------------------------------------

On the release 1.2 base at 100 MHz (commit ce21b25) the copied cone read
``u_ingress_parser.header[11]``, a single-strength scan flop whose net had
no repeater tree to tap, about 375 um from the cone. The ECO's repair
buffered the whole net from the cone's end (``wire13750``, 855 um east of
the flop at 481 um), so the flop drove the long wire alone. The stage's
own table read 1.31 ns of slew at the flop and -0.139 ns of setup, and the
stage went on; sign-off passed the revision's slack at +0.177 ns in a
record run and failed its electrical check in the first release run of
commit 58ad3ad::

    fail slew/func/ss_100C_1v60: 2 pins over; worst wire13750/A 1.194 ns (at most 0.75), u_ingress_parser.header[11]$_DFF_P_/Q 1.193 ns (at most 0.75)

The script, at commit 29ccf84, now gives each base driver whose net gains
a new gate more than 50 um from it a ``buf_4`` beside it, which drives the
new gates alone, so the base's loads keep their wire (31 nets at 100 MHz,
29 at 82.5 MHz). Repair of the new nets runs to a slew margin of 40% and a
capacitance margin of 30%, since its placement estimates came out short of
the routed wires (a new gate's output at 0.80 ns with the flow's 15%). The
stage then stops on any slew or capacitance violation at a pin that it
made or rewired; with the separation turned off it stops on the 100 MHz
base at 5 pins (``runs/own-checks.rst``). Its extraction also reads 9 pins
of one fifo data net of the 82.5 MHz base at 0.81 ns, a net that the ECO
does not touch and that sign-off's electrical check passes on the base
(19 of 19 items, run on the build of commit ce21b25); the stage counts
these apart and leaves them to sign-off.

.. list-table::
   :header-rows: 1

   * - figure (commit 29ccf84)
     - 82.5 MHz ECO
     - 100 MHz ECO
   * - cells added (new flops, copied gates, separation and repair buffers)
     - 158
     - 169
   * - cells swept
     - 57
     - 67
   * - ECO stage, core_clk setup at the slow corner
     - +0.787 ns (before: +0.781)
     - +0.873 ns (before: -0.139)
   * - sign-off setup slack
     - +1.071 ns
     - +1.020 ns (before: +0.177)
   * - sign-off electrical
     - 19 of 19 items
     - 19 of 19 items
   * - equivalence to the patched RTL
     - 1,002 of 1,002 points proved
     - 1,002 of 1,002 points proved

The sign-off figures are from ``signoff run ... --only
bench,size,placement,routing,power,slack,electrical,constrained,exceptions,frozen,goals,record
--record`` on the build of commit 29ccf84; the whole sign-off of each ECO is
in ``runs/release-1.2.rst``.

On the bases with release 1.1's pins (commit 95da621), the script of commit
b000b74 also places each new flop among the other sinks of its clock net
(design review P10). In the release run of commit e7ca364 both ECOs gave
SIGNOFF PASS (30 passed each): 133 cells changed at 82.5 MHz and 143 at 100
MHz, setup +1.279 and +0.993 ns, hold +0.082 and +0.064 ns, sign-off's
electrical and clock checks passing, and 1,002 of 1,002 points proved
against the patched RTL at both grades (``runs/release-1.2.rst``).
