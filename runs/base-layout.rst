First layout of the base revision
=================================

The first full-size netlist (commit 1f6c6da) was placed, and the same
database was then taken through the clock tree and routing to GDS (commit
c168d72). Every stage saved its checkpoint and reports its slack per clock
at both corners (``build/vpc_slice/reports/*.txt``).

Placement
---------

With ideal clocks at ss_100C_1v60 the placed design met timing on both
clocks, with 44.1% utilization::

    clock          wns (ns)    tns (ns)  failing
    core_clk      1.762       0.000       0
    link_clk      2.529       0.000       0

Before the repair pass the core clock had only +0.109 ns. The worst path
then ran from the head-group state of the corner turn through its slot
address into the corner-turn SRAM's west-edge address pins, about ten
levels of logic and a long wire. Repair rebuilt 470 cones, and the
equivalence proof of the placed netlist against the RTL still held.

Routing
-------

The first global route overflowed by about 300 tracks in the band between
the two bank rows, where the placer had packed the lane and register-file
logic: the stock capacity cuts of 0.2 and more on every layer left too
few tracks there. Lowering the placement density to 0.5 did not spread the
logic. The cuts were reduced to 0.10 on met1 and met2 and 0.05 on met3 and
met4, after which global routing had no overflow and its tightest gcell
stood at 113% of what detailed routing fills, over 0.6% of the die.
Antenna repair after global routing added 90 diodes, 32 repeaters and 9
gates for 157 violations, and left none. Detailed routing ended with no
violation.

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk setup, slow
     - core_clk hold, fast
     - link_clk setup, slow
     - link_clk hold, fast
   * - clock tree (placement estimates)
     - +1.227
     - +0.120
     - +1.851
     - +0.121
   * - global route, before repair
     - +0.298
     - +0.091
     - +1.574
     - +0.101
   * - global route, after repair
     - +0.419
     - +0.120
     - +1.534
     - +0.122
   * - detailed route, extracted
     - +0.859
     - +0.101
     - +1.577
     - +0.086

The clock trees have an insertion delay of about 3.9 ns (core) and 3.4 ns
(link) at the slow corner, in 10 to 14 levels across the 3.2 mm die. The
builder's skew bound of 0.15 ns was not reached: the core tree ends at
0.22 ns of skew.

Shift-mode removal
------------------

Sign-off's timing groups on this layout passed everything but one item::

    fail removal/shift/ss_100C_1v60: -0.36179 ns (at least 0), link_rst_n to
         u_core_reset.sync$_DFF_PN0_/RESET_B; 2 of 690 endpoints miss

In the shift mode both clocks are timed together, and the reset released
against ``link_clk`` reached the core reset synchronizer about 0.8 ns early,
because the core tree is later than the link tree. The flow's own
constraints had a hold false path on the reset ports in every mode but
shift, so hold repair never padded these paths. The false path now applies
in the functional mode alone, and the rebuilt layout passed all 48 slack
items, with hold at ff_n40C_1v95 at +0.074 ns on ``link_clk``.

Not seen in the flow
--------------------

The placer leaves most of the west region and the lane columns' ends empty
and clusters the register file, staging and lanes in the middle band, which
the plan had spread over the west region and the four columns. Timing and
routing close this way, so no region constraint was added.
