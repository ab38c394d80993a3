Whole sign-off of the base revision
===================================

The first whole run of ``signoff run signoff/vpc_slice.toml`` (on the build
of commit e465ed1, 56 minutes) failed three checks::

    FAIL  structure    4 of 6 items passed
          fail constant_output: 19 constant outputs not listed under [[allow]]
          fail unread_input: 19 unread inputs not listed under [[allow]]
    FAIL  drc          3 of 4 items passed
          fail rule/npc.2: 2 of 'npc.2 : min. npc spacing ...' at (307.36, 575.12),
               (1374.56, 627.12)
    ERROR record       runs/signoff.csv has no row for vpc_slice

The constant outputs and unread inputs were the 19 reserved header bits of
each stream, which the interface fixes to zero on egress and ignores on
ingress; they are now allowed with that reason. At both DRC markers an
``and2_0`` abutted a ``decap_12`` on its left, and the two cells' npc
shapes came closer than 0.27 um. The router's own checker does not judge
that layer. ``and2_0`` is now kept out of synthesis and layout (commit
5c82b9d), which rebuilt the design from synthesis. The record was written
by the next run.

The second whole run, with ``--record``, on the build of commit 5c82b9d
(52 minutes), passed::

    PASS  slack        48 of 48 items passed
    PASS  electrical   19 of 19 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    figures: ... setup_slack_ns=1.235 hold_slack_ns=0.059045 ...
    SIGNOFF PASS vpc_slice: 29 passed; not applicable:
             frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run (e465ed1)
     - second run (5c82b9d)
   * - setup slack, func, ss_100C_1v60
     - +1.238 ns
     - +1.235 ns
   * - hold slack, ff_n40C_1v95
     - +0.094 ns
     - +0.059 ns
   * - clock skew / latency
     - 0.372 / 3.898 ns
     - 0.292 / 3.488 ns
   * - placed cells
     - 34,872
     - 34,590
   * - utilization
     - 44.68%
     - 44.57%
   * - IR drop
     - 0.40% (7.2 mV)
     - 0.40% (7.1 mV)
   * - power at the workload
     - 101.3 mW
     - 99.0 mW
   * - DRC markers
     - 2 (npc.2)
     - 0

Power and IR drop rest on the SRAMs' typical Liberty, and sign-off notes
them as estimates. The drc check leaves density out and takes the SRAMs as
the kit's black boxes. The rtl check rests 288 of its 27,087 compare
points, all in the lanes' product registers, on 20,000 random cycles, as
sign-off does where its proof is incomplete; the equivalence of the final
netlist with the synthesized one (equiv) is a full proof.
