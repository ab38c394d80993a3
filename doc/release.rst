Release 1.0
===========

Release 1.0 of ``vpc_slice`` holds two revisions of the slice, built from
one checkout of commit 95a0931 by ``make signoff``. Both sign off; the
run is recorded in ``runs/release-1.0.rst``.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - revision
     - what it is
     - built by
     - views in
   * - base
     - the slice as specified: a queued coefficient write to a group's
       anchors holds that group's issue in either direction
     - ``make final handoff``
     - ``build/vpc_slice/handoff/``
   * - ECO
     - the base layout with the issue sequencer's functional ECO: only a
       write of the staged group's own direction holds its issue (patch in
       ``eco/``); same pins, macros, floorplan and clock tree, 119 cells
       added and 65 swept, none of the base's cells moved
     - ``make eco eco-handoff``
     - ``build/vpc_slice_eco/handoff/``

Views
-----

Each revision's folder holds the same set, named after the top module.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``vpc_slice.gds``
     - the layout, with the kit's cell and SRAM layouts merged and pins on
       the drawing and pin layers
   * - ``vpc_slice.lef``
     - abstract with pins and detailed obstructions on met1 to met4, and
       the supply straps on met5
   * - ``vpc_slice.v``
     - the final netlist, without fill, decap and tap cells
   * - ``vpc_slice_<corner>.lib``
     - timing view at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each
       written in a session that holds that corner alone
   * - ``vpc_slice_<corner>.spef``
     - parasitics of that corner, from the kit's max, nominal and min
       extraction rules
   * - ``vpc_slice_func.sdc``, ``vpc_slice_shift.sdc``
     - the constraints of each mode as the timer reads them, with the
       port budgets resolved

The timing views cover the functional mode. They are written from the
functional constraints without driving cells, so the clock-to-output and
setup arcs carry no input slew of the block's own choosing. The shift mode
(20 MHz, ``scan_en`` and ``scan_mode`` high) is given by its SDC and is
timed by sign-off at all three corners, but has no timing view.

Estimates and limits
--------------------

- The SRAMs have a typical model only. Their arcs in every view are the
  typical ones with a 10% derate, so SRAM timing and power are estimates.
- Power (99.0 mW for the base and 99.1 mW for the ECO at the workload) is an estimate of sign-off's power check
  at the typical corner, with the SRAMs' typical model.
- The static drop (0.40% of the supply, 7.1 mV) assumes the chip feeds the met5 straps at both
  ends. A chip grid that feeds them elsewhere must repeat the analysis.
- Both resets must be held low for at least four ``core_clk`` cycles. A
  shorter pulse can leave a stale beat in the ingress FIFO
  (``runs/mutants.rst``).
- The clock tree's skew at the slow corner is 0.292 ns, over the flow's own
  bound of 0.15 ns. It is met in every sign-off check, and its cause is
  given in ``doc/spec.rst`` (Clocks).
- The line DSPs can schedule against the cycle model in ``model/``, which
  matches the slice cycle for cycle in the core domain
  (``make cycle-check``).
