Runs
====

One row for each run that reached a stage. Slack is at ss_100C_1v60 in the
functional mode, in ns. Hold is the worst hold slack at ff_n40C_1v95 where
the stage has a clock tree, and is left empty before it. Area is the
standard-cell area in um2 without macros, fill, decap or taps: the
synthesized area for synthesis rows and sign-off's ``cell_area_um2`` for
routed rows.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS core / link
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - ``synth-l4``
     - 8dcc713
     - synthesis, ``LANES`` = 4
     - -1.886 (ideal, before repair)
     - -281.6
     -
     -
     -
     - 302,543
   * - ``synth-l2``
     - 8dcc713
     - synthesis, ``LANES`` = 2
     - -1.373 (ideal, before repair)
     - -40.1
     -
     -
     -
     - 238,600

   * - ``placed``
     - 1f6c6da
     - detailed placement, ideal clocks
     - +1.762 / +2.529
     - 0
     -
     -
     -
     - see routed
   * - ``routed``
     - c168d72
     - detailed route, extracted
     - +0.859 / +1.577
     - 0
     - +0.101 / +0.086
     - 0
     - 0
     - 429,552

   * - ``signoff-1``
     - e465ed1
     - whole sign-off
     - +1.238 (worst)
     - 0
     - +0.094
     - 0
     - 2
     - 436,200
   * - ``signoff-2``
     - 5c82b9d
     - whole sign-off, PASS
     - +1.235 (worst)
     - 0
     - +0.059
     - 0
     - 0
     - 430,365
   * - ``eco``
     - 6a92df1
     - ECO on the routed base, whole sign-off, PASS
     - +1.235 (worst)
     - 0
     - +0.059
     - 0
     - 0
     - 430,750
   * - ``release-1.0``
     - 95a0931
     - clean checkout, both revisions, ``make signoff``, PASS and PASS
     - +1.235 (worst, both)
     - 0
     - +0.059 / +0.059
     - 0
     - 0
     - 430,365 / 430,752
   * - ``g1``
     - a31cc2f
     - 100 MHz grade, global route, released flow
     - +0.112 / +1.168
     - 0
     - +0.108 (fast, estimate)
     - 3 edges
     - -
     - not read
   * - ``g2``
     - a31cc2f, trial constraints
     - 100 MHz grade, global route, synthesis margin 0.45 ns
     - +0.500 / +1.260
     - 0
     - +0.121 (fast, estimate)
     - 1 edge
     - -
     - not read
   * - ``g5``
     - 1403acb
     - 100 MHz grade, detailed route, extracted, density 0.50
     - +0.691 / +1.782
     - 0
     - +0.109 / +0.122
     - 0
     - 0
     - not read
   * - ``g6``
     - 957f336
     - 100 MHz grade, global route, pins of the 82.5 MHz grade
     - +0.768 / +1.151
     - 0
     - +0.120 (fast, estimate)
     - 1 edge
     - -
     - not read
   * - ``g8``
     - 201a0cb
     - 100 MHz grade, detailed route, extracted, smaller reserves
     - +0.992 / +1.683
     - 0
     - +0.100 / +0.113
     - 0
     - 0
     - not read
   * - ``rec-100mhz``
     - e5564c7
     - 100 MHz base, sign-off function, logic, timing and layout groups, PASS
     - +1.121
     - 0
     - +0.091
     - 0
     - 0 (router)
     - 442,013
   * - ``rec-100mhz-eco``
     - e5564c7
     - 100 MHz ECO, the same groups, PASS
     - +1.118
     - 0
     - +0.091
     - 0
     - 0 (router)
     - 442,349
   * - ``release-1.1``
     - a57aa21
     - clean checkout, four revisions, ``make signoff``: PASS, FAIL on
       record only (100 MHz ECO), PASS, PASS
     - +1.121 / +1.118 / +1.235 / +1.235 (worst)
     - 0
     - +0.091 / +0.091 / +0.059 / +0.059
     - 0
     - 0
     - 442,013 / 442,349 / 430,365 / 430,752
   * - ``release-1.1-rerun``
     - b393c98
     - clean checkout, four revisions, ``make signoff``: PASS, PASS, PASS,
       PASS, exit 0 in 116 minutes
     - +1.121 / +1.118 / +1.235 / +1.235 (worst)
     - 0
     - +0.091 / +0.091 / +0.059 / +0.059
     - 0
     - 0
     - 442,013 / 442,349 / 430,365 / 430,752
   * - ``release-1.1-checks``
     - 9d3e84f
     - clean checkout, four revisions, ``make signoff`` with the density
       check and the test-mode reset: PASS, PASS, PASS, PASS, exit 0 in
       126 minutes
     - +1.121 / +1.118 / +1.235 / +1.235 (worst)
     - 0
     - +0.091 / +0.091 / +0.059 / +0.059
     - 0
     - 0
     - 442,013 / 442,349 / 430,365 / 430,752
   * - ``grade-100mhz-tree-stock``
     - 1403acb
     - 100 MHz grade, detailed route, extracted, stock clock tree
     - +0.691 / +1.782
     - 0
     - +0.109 / +0.122
     - 0
     - 0
     - not read
   * - ``grade-100mhz-tree-trunk``
     - 1403acb, trial options
     - 100 MHz grade, detailed route, trunk rule over 200 um, tree kept
     - +0.635 / +1.904
     - 0
     - +0.095 / +0.134
     - 0
     - 0
     - not read
   * - ``grade-100mhz-tree-gates``
     - 1403acb, trial options
     - 100 MHz grade, detailed route, clock gate copies
     - +0.396 / +1.665
     - 0
     - +0.085 / +0.114
     - 1 gcell edge at global route
     - 0
     - not read
   * - ``power-release-1.1``
     - 11f3789
     - both grades rebuilt to GDS (DEFs f143c7ad, c3d8d57a), sign-off's
       power and goals: power 99.047 / 113.485 mW, logic 31.027 / 39.114
       mW, both goals failed (``runs/power-recovery.rst``)
     - as release 1.1
     -
     -
     -
     -
     - not read
   * - ``power-step1``
     - aeb8537
     - both grades, final, flow's extracted timing; power 74.089 / 82.377
       mW, logic 31.323 / 38.644 mW (82.5 / 100 MHz)
     - +0.816 / +1.833 (82.5), +0.809 / +1.776 (100)
     - 0
     - +0.075 / +0.092
     - 0
     - not run
     - not read
   * - ``cts-trials``
     - aeb8537, trial options
     - tree builder alone on the step 1 placements, 11 option sets at 82.5
       MHz and 6 at 100 MHz (``runs/power-recovery.rst``, Step 2)
     - not timed
     -
     -
     -
     -
     - not read
   * - ``power-step2``
     - 832ad4f
     - both grades and both ECOs, final, flow's extracted timing; power
       71.800 / 71.811 / 79.295 / 79.316 mW, logic 29.032 / 29.042 /
       35.553 / 35.574 mW (82.5 base, ECO, 100 base, ECO); 100 MHz base
       sign-off's slack, clocks, electrical, gatesim, structure, crossings,
       sdc, equiv, rtl all PASS
     - +0.841 / +1.821 (82.5), +0.892 / +1.793 (100)
     - 0
     - +0.110 / +0.081
     - 0 (82.5 MHz: 1 gcell edge before the reserves were cut)
     - not run
     - not read
   * - ``release-1.2-try1``
     - 3b6d489
     - clean checkout, ``make signoff``: 100 MHz base FAIL on record only
       (power and wire length against release 1.1's rows, logic power not
       recorded), 28 passed; stopped
     - +1.041
     - 0
     - +0.070
     - 0
     - 0
     - 438,467
   * - ``rec-1.2``
     - ce21b25
     - all four configurations, sign-off's groups bench, size, placement,
       routing, power, slack, constrained, exceptions, frozen, goals with
       ``--record`` (commit e7483a9); PASS
     - +1.041 / +0.177 / +1.071 / +1.071 (worst; 100 base, ECO, 82.5
       base, ECO)
     - 0
     - +0.070 / +0.078 / +0.096 / +0.096
     - 0
     - not run
     - 438,467 / 438,881 / 422,779 / 423,157
   * - ``release-1.2-try2``
     - 58ad3ad
     - clean checkout, ``make signoff``: 100 MHz base PASS (29 passed), 100
       MHz ECO FAIL on electrical (slew at ``header[11]``, design review
       P8); stopped
     - +1.041 / +0.177
     - 0
     - +0.070 / +0.078
     - 0
     - not reached
     - 438,467 / 438,881
   * - ``eco-distant-reads``
     - 29ccf84
     - both ECOs on the corrected script, sign-off's groups as in
       ``rec-1.2`` and electrical, with ``--record`` (commit 6aa271c); PASS
     - +1.020 / +1.071 (100 MHz, 82.5 MHz)
     - 0
     - +0.078 / +0.096
     - 0
     - 0 (ECO stage's router)
     - 439,140 / 423,430
   * - ``release-1.2-try3``
     - 6aa271c
     - clean checkout, four revisions, ``make signoff``: PASS, PASS, PASS,
       PASS, exit 0 in 134 minutes; pins found moved afterwards (P9)
     - +1.041 / +1.020 / +1.071 / +1.071 (worst)
     - 0
     - +0.070 / +0.078 / +0.096 / +0.096
     - 0
     - 0
     - 438,467 / 439,140 / 422,779 / 423,430
   * - ``pins-1.1``
     - 95da621, b000b74
     - all four with release 1.1's pins, sign-off's groups of
       ``runs/release-1.2.rst`` with ``--record``: PASS (100 MHz ECO
       failed the clock check before b000b74, P10)
     - +0.993 / +0.993 / +1.279 / +1.279 (worst)
     - 0
     - +0.060 / +0.064 / +0.082 / +0.082
     - 0
     - not run
     - 431,872 / 432,423 / 427,410 / 427,890
   * - ``release-1.2``
     - e7ca364
     - clean checkout, four revisions, ``make signoff``: PASS, PASS, PASS,
       PASS with every own check, exit 0 in 127 minutes; final DEFs equal
       to those of ``pins-1.1``; release 1.2
     - +0.993 / +0.993 / +1.279 / +1.279 (worst)
     - 0
     - +0.060 / +0.064 / +0.082 / +0.082
     - 0
     - 0
     - 431,872 / 432,423 / 427,410 / 427,890
   * - ``spares-82``
     - 40b2943
     - 82.5 MHz base with spare modules, sign-off's power, slack,
       structure and equiv groups; power 72.294 mW, logic 29.525 mW
       (release 1.2: 71.900 / 29.133 mW)
     - +0.768 (worst)
     -
     - +0.073
     -
     -
     -
   * - ``metal-82-first``
     - before f1299b7
     - 82.5 MHz metal revision, first layout (20 spares), sign-off's
       frozen (11 of 11, with met4, via3, via4 and met5), equiv, rtl,
       antenna, routing, structure, slack and power groups PASS,
       electrical FAIL on 14 pins over the slew limit (design review M7)
     -
     -
     -
     -
     -
     -
   * - ``metal-82``
     - f1299b7
     - 82.5 MHz metal revision, flow's extraction; 28 spares, 53 changed
       nets, routed at the first attempt, 0 antenna violations
     - +1.017 (core)
     -
     - +0.102 (core)
     -
     - 0 (router)
     -
   * - ``metal-100``
     - f1299b7
     - 100 MHz metal revision, flow's extraction; 31 spares, 56 changed
       nets, routed at the second attempt
     - +0.866 (core)
     -
     - +0.079 (core)
     -
     - 0 (router)
     -

Records
-------
   * - ``release-1.3``
     - b46a561
     - clean checkout, six configurations (base, ECO, metal revision of each
       grade), ``make signoff``: PASS at all six with every own check, exit
       0 in 192 minutes; final DEFs equal to those of commit f1299b7;
       release 1.3
     - +0.991 / +0.975 / +0.980 / +1.114 / +1.114 / +1.114 (worst)
     - 0
     - +0.067 / +0.071 / +0.068 / +0.092 / +0.092 / +0.092
     - 0
     - 0
     - 447,927 / 448,521 / 447,927 / 442,591 / 443,077 / 442,591
   * - ``synth-l8``
     - a153592
     - synthesis, ``LANES`` = 8
     - not read
     -
     -
     -
     -
     - 440,072
   * - ``place-l8-trial``
     - a153592, plan's cell area
     - eight lanes, global route, core 3,889.8 x 1,944.8 um (42.7%)
     - +0.232 / +1.549
     - 0
     - +0.114 (fast, estimate)
     - 1 edge
     - -
     - not read
   * - ``place-l8``
     - 6e505da
     - eight lanes, detailed placement, ideal clocks, 45% outline
     - +1.385 / +2.783
     - 0
     -
     -
     -
     - see routed
   * - ``routed-l8``
     - 6e505da
     - eight lanes, detailed route, router's extraction
     - +0.353 / +1.714
     - 0
     - +0.083 / +0.100
     - 0
     - 0
     - see sign-off
   * - ``signoff-l8-1``
     - 6e505da
     - eight lanes, whole sign-off, FAIL on sdc (constraints named the
       256-word view) and record
     - +0.527 (worst)
     - 0
     - +0.071
     - 0
     - 0
     - 613,475
   * - ``signoff-l8-2``
     - f5e91a0
     - eight lanes, whole sign-off with ``--record``, PASS, 29 checks
     - +0.527 (worst)
     - 0
     - +0.071
     - 0
     - 0
     - 613,475
   * - ``eco-l8``
     - f5e91a0
     - eight lanes, issue-loop ECO on the routed base, whole sign-off,
       PASS, 30 checks, 180 cells changed
     - +0.532 (worst)
     - 0
     - +0.075
     - 0
     - 0
     - 614,205
   * - ``tree-l8-trials``
     - dfac445
     - eight lanes, 21 layouts from the first pass's placed database, each
       with one change to the tree, its repairs or the placement, judged
       routed (``runs/derivative-closure.rst``)
     - -0.028 to +1.342
     - 0
     - +0.077 to +0.097 (sign-off)
     - 0 to 12 edges (8 layouts stopped)
     - not run
     - not run
   * - ``routed-l8-tree``
     - 336664e
     - eight lanes, tree on the kit's nominal extraction rules, detailed
       route, router's extraction
     - +0.836 / +1.846
     - 0
     - +0.106 / +0.135
     - 0
     - 0
     - see sign-off
   * - ``signoff-l8-3``
     - b718d6f
     - eight lanes, adopted tree, sign-off with ``--record`` limited to the
       recorded figures' checks (``runs/derivative-closure.rst``, Sign-off),
       all passed but the goals, run only to record the logic power, which
       lacked the figures of the checks left out
     - +0.999 (worst)
     - 0
     - +0.097
     - 0
     - not run
     - 620,309
   * - ``eco-l8-2``
     - b718d6f
     - eight lanes, issue-loop ECO on the adopted base, sign-off with
       ``--record`` limited as above with frozen and goals, all passed but
       the goals, which lacked the figures of the checks left out; 178
       cells changed
     - +1.002 (worst)
     - 0
     - +0.097
     - 0
     - not run
     - 621,029
   * - ``release-1.4``
     - e4f1778
     - clean checkout, eight configurations (base, ECO, metal revision of
       each four-lane grade; base and ECO of the derivative), ``make
       signoff``: PASS at all eight with every own check, exit 0 in 249
       minutes; final DEFs equal to the development builds'; release 1.4
     - +1.114 / +1.114 / +1.114 / +0.991 / +0.975 / +0.980 / +0.999 /
       +1.002 (worst)
     - 0
     - +0.092 / +0.092 / +0.092 / +0.067 / +0.071 / +0.067 / +0.097 /
       +0.097
     - 0
     - 0
     - 442,591 / 443,077 / 442,591 / 447,927 / 448,521 / 447,927 /
       620,309 / 621,029

   * - ``tree-825-1`` to ``tree-825-4``
     - e53469f
     - 82.5 MHz core and link trees on the kit's nominal rules from release
       1.4's placement, four attempts (``runs/four-lane-tree.rst``); 4,
       leaf clusters of 35 and repairs on the corners' values, adopted
       (final DEF 392fbe23)
     - +1.049 / +1.375 / +0.780 / +1.265 (sign-off)
     - 0
     - +0.099 / +0.088 / +0.083 / +0.095
     - 0
     - not run
     - 436,821 (4)
   * - ``tree-100-1`` to ``tree-100-5``
     - e53469f
     - 100 MHz trees on the nominal rules, five attempts; none kept
       release 1.4's setup slack, so the grade keeps its tree
     - +0.301 / +0.786 / +0.845 / +0.751 / +0.659 (sign-off)
     - 0
     - +0.088 / +0.086 / +0.081 / +0.084 / +0.086
     - 0
     - not run
     -
   * - ``eco-825-5``, ``metal-825-5``
     - e53469f
     - issue-loop ECO and metal-only change F1 on the new 82.5 MHz base,
       sign-off with ``--record`` (final DEFs 916413f3, 0b661e51): 134
       cells changed, 0 moved; metal 0 cells, 49 nets
     - +1.265 / +1.265
     - 0
     - +0.095 / +0.095
     - 0
     - not run
     - 437,301 / 436,821
   * - ``port-repairs``
     - 5f5c4a6
     - the port repairs laid out anew at all eight configurations from
       synthesis, with the kept write-rule net for the ECO and the hold
       path's slew repair (``runs/port-repairs.rst``); flow figures, base /
       ECO / metal at 82.5 MHz, the same at 100 MHz, base / ECO at eight
       lanes
     - +1.264 / +1.260 / +1.261 / +0.679 / +0.520 / +0.671 / +0.907 /
       +0.907
     - 0
     - +0.098 / +0.099 / +0.100 / +0.100 / +0.100 / +0.101 / +0.103 /
       +0.103
     - 0
     - 0
     -
   * - ``release-1.5``
     - 5f5c4a6
     - release run on a fresh clone: SIGNOFF PASS at the three bases, then
       FAIL at ``vpc_slice_eco``'s record check (changed cells 151 against
       134 recorded) and stopped; the five ECO and metal revisions signed
       off whole with ``--record`` in the working tree, SIGNOFF PASS at
       each (``runs/release-1.5.rst``); base / ECO / metal at 82.5 MHz, the
       same at 100 MHz, base / ECO at eight lanes
     - +1.383 / +1.363 / +1.382 / +0.839 / +0.841 / +0.839 / +1.074 /
       +1.074
     - 0
     - +0.067 / +0.074 / +0.067 / +0.083 / +0.084 / +0.083 / +0.091 /
       +0.091
     - 0
     - 0
     - 443,042 / 443,404 / 443,042 / 449,824 / 450,237 / 449,824 /
       620,941 / 621,745

.. toctree::

   synth-size
   base-layout
   own-checks
   signoff-base
   eco
   mutants
   release-1.0
   bench-100mhz
   release-1.1
   closure-100mhz
   clock-tree-100mhz
   power-recovery
   release-1.2
   metal-eco
   release-1.3
   derivative
   derivative-closure
   release-1.4
   four-lane-tree
   port-repairs
   release-1.5
