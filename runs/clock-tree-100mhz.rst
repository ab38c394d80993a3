Core clock tree of the 100 MHz grade
====================================

The 100 MHz grade (commit 1403acb) was built with ``make GRADE=100mhz
THREADS=4 final``, and its tree was read with ``make GRADE=100mhz measure``
on the final DEF with the router's slow-corner extraction. The release 1.0
layout (``make THREADS=4 final``, final DEF with MD5
f143c7ad33766374b96a7d1b00d416b5) was measured the same way with ``make
measure``. Arrivals are at ss_100C_1v60 without derates.

Cause
-----

The tree builder reports a reserve for routing that is larger than the
flow's skew bound, so it balances every branch to the latest one and keeps
nothing for skew of its own::

    [INFO CTS-0911] The tree is balanced: 326 ps are kept back for what cells, legalizing and routing may add
    to a tree with skew on purpose (they mostly add less), which takes up the limit of 150 ps.
    [WARNING CTS-0927] core_clk reaches a clock gate or divider 1389.3 ps before its last register.

The latest branches are the gated ones. The 84 clock gates of ``core_clk``
sit 7 to 10 buffers below the root, and each gated net gets its own tree
with up to 3 more levels, because a gate's registers are spread among
those of other gates (about 700 um2 per register for the staging words and
the lane chains, against 290 um2 in the register file). The free branches
are then padded to the same depth: 174 of the 974 clock nets of
``core_clk`` have a single load, several of them in a row at one place (for example
``clkbuf_3_2_0``, ``clkbuf_4_3_0`` and ``clkbuf_5_4_0`` within 6 um of each
other). Above the gates the tree joins its branches in twos to fours. The
result is 10 to 12 buffers on every path and 4.16 ns of mean insertion. Registers
far apart share only the first few levels, so about 4 ns of their clock
paths differ, and 5% of OCV on that costs about 0.2 ns. Release
1.0 has the same structure one to two levels shallower (8 to 10 buffers,
3.43 ns). ``link_clk`` shows it too: its 1,022 registers (eight gates with
about 122 each) take 10 to 11 buffers, where a tree with a fanout of eight
would need four.

Trials
------

Each trial ran ``flow/cts.tcl`` and ``flow/groute.tcl`` of commit 1403acb,
with the options in the table added to ``clock_tree_synthesis`` (or the
step named), from the grade's ``placed.odb``. The figures are the
builder's own (CTS-0102 and CTS-0901, placement estimate) and the worst
``core_clk`` setup slack of ``reports/cts.txt`` and ``reports/groute.txt``.

.. list-table::
   :header-rows: 1

   * - change
     - buffers
     - buffers on a path
     - latency (ns)
     - skew (ns)
     - setup after the tree / global route (ns)
   * - none (stock tree)
     - 889
     - 10 to 12
     - 3.922 to 4.153
     - 0.231
     - +0.683 / +0.429
   * - clusters of 28 sinks within 50 um
     - 2,393
     - 9 to 11
     - 3.778 to 4.171
     - 0.393
     - +0.649 / not run
   * - clusters of 20 sinks within 100 um
     - 1,365
     - 11 to 13
     - 4.201 to 4.522
     - 0.321
     - +0.327 / not run
   * - clusters of 32 within 130 um, trunk rule on 459 nets, tree kept
     - 1,213
     - 9 to 11
     - 3.387 to 3.772
     - 0.385
     - +0.488 / +0.213, 4 gcell edges over
   * - buffers at most 400 um apart
     - 931
     - 13 to 14
     - 4.594 to 4.920
     - 0.326
     - +0.271 / not run
   * - skew bound 0.4 ns
     - 800
     - 11 to 14
     - 4.171 to 4.369
     - 0.197
     - +0.473 / not run
   * - trunk rule (double width and spacing on met3 and met4) on all 427 trunk nets
     - 889
     - 10 to 12
     - as stock
     - 0.231
     - +0.639 / not run
   * - trunk rule on the 186 trunk nets over 200 um, tree kept (``set_dont_touch``)
     - 889
     - 10 to 12
     - as stock
     - 0.231
     - +0.639 / +0.238
   * - copies of the clock gates (``-clone_clock_gates``)
     - 1,090
     - 9 to 12
     - 3.442 to 3.671
     - 0.229
     - +0.480 / +0.152, 1 gcell edge over

The cluster sizes were derived from the leaf load. A ``clkbuf_16`` reaches
the builder's leaf slew aim of 163 ps at about 85 fF at the slow corner,
and a register adds 1.9 fF of pin and 1.3 to 3.2 fF of wire at 290 to 700
um2 per register, which gives 17 to 22 registers within 80 to 110 um. The
builder took the diameter as the binding limit and made smaller clusters
than stock at every size tried, with more buffers and no fewer levels. The
buffer distance of 400 um (the met3 and met4 wire that a ``clkbuf_16`` with
four loads drives at 0.2 ns of slew) lies below the builder's own spacing,
so it added levels. The trunk rule does not change the tree, and on every
short net in the band between the bank rows its tracks overflowed the
global route.

Two candidates were routed to the end (``flow/route.tcl`` and
``flow/final.tcl``) and measured with ``make GRADE=100mhz measure
CHECK_DB=... CHECK_SPEF=...`` on their final DEF and slow extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (82.5 MHz)
     - grade, stock tree
     - trunk rule over 200 um, tree kept
     - clock gate copies
   * - ``core_clk`` registers, min / mean / max (ns)
     - 3.258 / 3.432 / 3.558
     - 3.973 / 4.161 / 4.259
     - 4.361 / 4.516 / 4.646
     - 3.492 / 3.659 / 3.799
   * - ``core_clk`` register skew (ns)
     - 0.300
     - 0.286
     - 0.285
     - 0.307
   * - gated / free register skew (ns)
     - 0.300 / 0.239
     - 0.238 / 0.228
     - 0.272 / 0.270
     - 0.267 / 0.269
   * - SRAM clock pins, mean and skew (ns)
     - 3.308, 0.174
     - 4.107, 0.181
     - 4.492, 0.251
     - 3.570, 0.142
   * - ``link_clk`` registers, mean and skew (ns)
     - 2.915, 0.230
     - 3.412, 0.155
     - 3.682, 0.140
     - 3.290, 0.202
   * - buffers on a ``core_clk`` path, buffers
     - 8 to 10, 724
     - 10 to 12, 889
     - 10 to 12, 889
     - 9 to 12, 1,090
   * - setup slack, core, final extraction (ns)
     - (12.121 ns period)
     - +0.691
     - +0.635
     - +0.396
   * - hold slack, core, ff_n40C_1v95 (ns)
     -
     - +0.109
     - +0.095
     - +0.085

The wide and spaced trunk wires added 0.35 ns of insertion and left the
skew as it was. The gate copies took 0.50 ns of insertion off ``core_clk``
and one level off the shortest paths, but raised the register skew by 21
ps and the ``link_clk`` skew by 47 ps, cost 0.30 ns of setup slack, and
left one gcell edge over capacity, which the flow's overflow check fails.
No candidate was better than the stock tree on skew and slack together,
so the grade keeps the stock tree and ``flow/cts.tcl`` is unchanged.

Sign-off
--------

``signoff run signoff/vpc_slice_100mhz.toml --only slack,electrical --out
build/signoff_tree`` and ``--only clocks --out build/signoff_tree_clocks``
ran on the stock tree of commit 1403acb. All three checks passed::

    PASS  electrical   19 of 19 items passed, 167 s
    PASS  slack        48 of 48 items passed, 167 s
    figures: period_ns=10 setup_slack_ns=0.88736 hold_slack_ns=0.089914
    PASS  clocks       16 of 16 items passed, 301 s

The clock check gives 0.309 ns of skew, 4.255 ns of insertion and 0.196 ns
of port skew. Sign-off was not run on either routed candidate.

Not done
--------

No candidate was kept, so the 82.5 MHz rebuild with a changed
``flow/cts.tcl`` was not needed and not run. Gate copies were not checked
for equivalence or by the crossing check, and the ECO script was not run
on them. Moving the registers of each clock gate together at placement,
which would shorten the gated branches at their source, was not tried.
