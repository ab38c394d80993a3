Specification of vpc_slice
==========================

The slice ``vpc_slice`` computes y = x + Cx for the 96 tones of an eight-line
G.fast vectoring group (106 MHz profile, TDD). It works as a precoder on
downstream symbols and as a crosstalk canceller on upstream symbols. A
distribution-point vectoring chip tiles 22 such slices across the
subcarriers. The block is one flat level on sky130hd with nine SRAM macros,
timed at 82.5 MHz at the slow corner (ss, 1.60 V, 100 C), and in a second
speed grade at 100 MHz (Speed grades, below). The eight-lane derivative
``vpc_slice_l8`` is the same RTL at ``LANES`` = 8, which carries 192 tones
(Eight-lane derivative, below). What the ports do
is given in the interface description (``doc/interface.rst``). This document
gives the structure that implements it: units, number formats, the lane
schedule, address maps, clocking, resets, test modes and the floorplan.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - ``vpc_slice``
     - ``vpc_slice_l8``
     - rule
   * - ``LANES``
     - 4
     - 8
     - divides 8 and 224, so 2, 4 or 8
   * - victims per lane ``V``
     - 8 / ``LANES`` = 2
     - 1
     -
   * - tones per slice
     - 24 ``LANES`` = 96
     - 192
     -
   * - groups per symbol ``G``
     - 6 ``LANES`` = 24
     - 48
     - four tones each
   * - group interval
     - 224 / ``LANES`` = 56 core cycles
     - 28 core cycles
     - 1,344 of the 1,716 cycles of a symbol
   * - anchors per victim, disturber and direction
     - 6 ``LANES`` + 1 = 25
     - 49
     - in 13 and 25 words
   * - coefficient bank
     - 256 x 32
     - 512 x 32
     - 49 anchors do not fit 256 words
   * - slots of the corner-turn buffer
     - 21
     - 21
     - 21 x 24 words of 512
   * - ``SCAN_CHAINS``
     - 16
     - 16
     - 3 on ``link_clk``, 13 on ``core_clk``

The RTL is written for ``LANES`` of 2, 4 or 8 and is built and verified at 4
and, as the derivative, at 8. The first synthesis gave 25,500 cells at four
lanes and 18,997 at two (``runs/synth-size.rst``), so the planned size is
about 26,000 synthesized cells, about 30,000 with scan, the clock tree and
repair, with 8,800 registers and chains of about 500 flops. The difference
gives about 3,250 cells for each added lane, so about 39,000 synthesized
cells and 11,000 registers were estimated at eight lanes. The derivative
synthesizes to 40,234 standard cells, 11,326 of them registers, and its nine
SRAM macros, about 3,550 cells for each added lane, so its planned size is
about 40,000 cells (``runs/derivative.rst``, First synthesis). The
synthesis report's count of 40,243 takes in the macros. The locked limits
give the planned size as 35,000 cells at four lanes, the requirements'
figure, and 40,000 at eight; sign-off's size check allows a synthesized
netlist of at most 1.5 times that, 52,500 and 60,000 cells.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
     - contents
   * - ``u_core_reset``, ``u_link_reset``
     - ``reset_sync``
     - each
     - reset synchronizer of each domain, with the ``scan_mode`` bypass
   * - ``u_ingress_fifo``
     - ``ingress_fifo``
     - link to core
     - asynchronous FIFO of 8 x 128 bits in flops, Gray pointers
   * - ``u_ingress_parser``
     - ``ingress_parser``
     - core
     - beat register and decode, coefficient write queue (two entries),
       configuration registers, status counters
   * - ``u_corner_turn``
     - ``corner_turn``
     - core
     - 512x32 SRAM, slot window and line presence, staging register (768
       bits)
   * - ``u_sample_regfile``
     - ``sample_regfile``
     - core
     - register file of 768 bits loaded at issue, one 32-way disturber select
       and one victim select for each lane
   * - ``g_bank[b].u_bank``
     - ``sram_bank`` (``sram_ct`` at eight lanes)
     - core
     - 256x32 SRAM of victim b (512x32 at eight lanes, in the corner turn's
       wrapper), writes on port 0, lane reads on port 1; the generate block
       decodes the bank's write select
   * - ``g_lane[l].u_lane``
     - ``mac_lane``
     - core
     - anchor registers, interpolator, complex multiplier, exponent shift,
       four complex accumulators (one victim at a time), a result register
       for each of its ``V`` victims, rounding and saturation
   * - ``u_issue_sequencer``
     - ``issue_sequencer``
     - core
     - frame strobe history, issue decision, lane interval, write hazard
       check and write commit
   * - ``u_egress_buffer``
     - ``egress_buffer``
     - core to link
     - result assembly, asynchronous FIFO of 16 x 128 bits in flops

Wrappers keep kit cells out of the units: ``sram_ct`` and ``sram_bank`` wrap
the two SRAM macros (each as ``u_macro``, with the 512-word macro in
``sram_bank`` at eight lanes) and register port 1's read data at the macro,
``clock_gate`` wraps ``sky130_fd_sc_hd__sdlclkp_4``, ``sync_bits`` is a
two-flop synchronizer whose first stage is named ``meta``, and
``reset_sync`` is the reset synchronizer.

Cycle numbering
---------------

Within the core domain, "cycle c" is the interval after rising edge c. A
register loaded at edge c is visible during cycle c. An SRAM samples the
address visible during cycle c at edge c+1, and its read data is captured by
the register at the macro at edge c+2, visible in cycle c+2. Times below
count from the decision cycle D of a group, the cycle in which the
sequencer's ``issue`` is high.

Number formats
--------------

Samples are 12-bit two's complement I and Q. Anchors are 8-bit two's
complement I and Q, and a block exponent is a 4-bit unsigned e. For tone t
(0 to 3) of group k the lane forms the 10-bit mantissa m = 4 A(k) + t (A(k+1)
- A(k)), which equals (4 - t) A(k) + t A(k+1), for I and Q. The complex
product p = x m is exact in 23 bits. It is shifted right arithmetically by e,
and added to a 26-bit accumulator. The first product of a victim and tone
loads the accumulator with 2^9 x_v + 2^8 plus the shifted product, so no
clear is needed and the rounding constant costs no adder of its own. The
result is acc >> 9 (arithmetic), saturated to 12 bits, which equals the
interface's (sum + 2^8) >> 9. A direction whose ``CONTROL`` enable is low
loads zero anchors, which gives m = 0.

Lane schedule
-------------

Lane l serves victims vl + i, i = 0 to V-1, and runs 28 V cycles a group, one
complex multiply-accumulate a cycle. Step j (0 to 28 V - 1) handles pair n =
j / 4 and tone t = j mod 4, with victim index i = n / 7 and disturber slot
q = n mod 7. The disturber d is q if q < v, else q + 1, for victim v (the
seven others in ascending order). Anchor words come from bank v on port 1.

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - D
     - ``issue``; the lane takes the group number k, direction and enable
   * - D+1
     - register file holds group k; lane reads word A of pair 0 (address
       visible)
   * - D+1+4n, D+2+4n
     - word A {dir, d, k/2} and word B {dir, d, (k+1)/2} of pair n on bank v
   * - D+3
     - exponent word {dir, v, 0} on every bank of the lane
   * - D+1+j
     - register file disturber select for step j
   * - D+5+4n
     - anchor register of pair n loaded from words A and B (k even: A(k) =
       A[15:0], A(k+1) = A[31:16]; k odd: A(k) = A[31:16], A(k+1) = B[15:0])
   * - D+5+j
     - interpolation, mantissa register
   * - D+6+j
     - four real products
   * - D+6+j
     - victim select for the first pair of each victim (q = 0)
   * - D+6+j
     - exponent nibble of disturber d selected from the exponent register and
       registered with the products
   * - D+7+j
     - sum, difference and exponent shift
   * - D+8+j
     - accumulate
   * - D+9+28(i+1)
     - rounded and saturated result of victim i visible, ``done[i]`` high
       for one cycle

With ``LANES`` = 4 the results of lines 0, 2, 4 and 6 are visible at D+37 and
those of lines 1, 3, 5 and 7 at D+65. Each stays visible until the next
group's result of the same victim, 56 cycles later. With ``LANES`` = 8 lane l
serves victim l alone and runs 28 products a group, one a cycle, so all
eight results are visible at D+37 and stay until the next group's at D+65.

The exponent nibble is selected one cycle before the shift, because in
sustained traffic the next group's exponent register is loaded in the cycle
of the last shift (D+62 at four lanes, D+34 at eight). Every read of the
register file for group k falls between D+1 and D+224/``LANES``, before the
load of group k+1 at the earliest at edge D+1+224/``LANES`` (D+57 or D+29).
Port 1 of a bank reads from D+1 to D+2+4(7V-1), which is D+54 at four lanes
and D+26 at eight. At eight lanes that is 15 reads in 28 cycles (words A and B
of seven pairs and the exponent word).

Sample register file
--------------------

The register file holds eight lines of four complex samples. Line L, tone t
lies in bits 96 L + 24 t + 23 to 96 L + 24 t, I above Q, the same layout as
the staging register. It is loaded from staging at edge D+1 through eight
clock gates, one for each line, enabled by ``issue``. A counter started by
``issue`` drives each lane's 32-way disturber select {d, t} for step j in
cycle D+1+j and its victim select {v, t} for the first pair of each victim
in cycle D+6+j. Both selects are registered, and each lane registers them
again at its input, so that every lane sees the same latency.

Corner-turn buffer
------------------

The 512x32 SRAM holds 21 slots of 24 words, word slot x 24 + line x 3 + w,
where word w of a beat holds tones 0 and 1 (w = 0: bits 31 to 0 of the
payload), and so on up to payload bits 95 to 64 for w = 2. A sample beat
takes three port 0 writes in consecutive cycles, and a group takes 24 port 1
reads into staging.

.. list-table::
   :header-rows: 1

   * - port at full load
     - four lanes
     - eight lanes
   * - port 0, three writes a sample beat
     - 576 of 1,716 cycles a symbol (34%)
     - 1,152 of 1,716 cycles a symbol (67%)
   * - port 1, 24 words a group
     - 24 of 56 cycles a group
     - 24 of 28 cycles a group

A burst of sample beats faster than port 0 takes them is absorbed by the
ingress FIFO and ``in_ready``.

The slot window follows the rules of the interface description. The
window's base h is the oldest group that has not been moved to staging, in
slot s(h), and group h + d lies in slot (s(h) + d) mod 21. A presence bit per
slot and line records each stored beat, set in the cycle after its third
word is written. While staging is free or holds part of group h, a loader
reads every present line of group h that is not yet staged, three words on
port 1, into the staging register (24 words of 32 bits, each behind its own
clock gate). When all eight lines are staged the staging register is full,
the slot is freed and h advances. ``issue`` empties staging. A discarded
group frees its slot and clears any partly filled staging. The loader and
the writer never touch the same word in one cycle, because the loader reads
only lines whose presence bit is set.

The window rules are applied to a sample beat in a cycle where the writer
is idle, no flush is under way or starting, and no discard is pending, so
a stored beat is examined three cycles after its predecessor at the
earliest. A stored beat is written in cycles c, c+1 and c+2 and its
presence bit is set from c+3. A discard for a lost line is decided in
cycle c, the head moves at edge c+2 and the beat is examined again from
c+2. A restart moves the head at edge c+2 as well, to the beat's group.

The loader starts a line in a cycle where staging is not full, the head
group has a present line that it has not yet requested, and it is idle or
reading the last word of the line before. It takes the lowest such line
and reads its three words in consecutive cycles, and each word lands in
staging two cycles after its read. The group is complete, staging is full
and the head advances in the cycle in which the last word of the eighth
line lands. A discard stops the loader and clears a partly filled staging
register.

With ``LANES`` = 8 the loader also starts in the cycle of ``issue``, while
staging still holds group k, because the start in the cycle after issue
leaves one cycle too few. In sustained traffic, for group k issued in D:

.. list-table::
   :header-rows: 1

   * - event
     - start after issue (four lanes)
     - start at issue (eight lanes)
   * - loader reads of group k+1
     - D+2 to D+25
     - D+1 to D+24
   * - staging full
     - D+28
     - D+27
   * - earliest issue of group k+1
     - D+29, which the lane interval moves to D+56
     - D+28

The register file loads group k at edge D+1, before the first word of group
k+1 reaches staging. At four lanes the loader keeps the start in the cycle
after issue, because the early start would move the head's advance and a
staging drop by a cycle against the released reference model. The model
takes the same rule at each lane count. At eight lanes no cycle is spare,
so any cycle in which the loader waits for a line that has not arrived
delays the issue of group k+1.

At a strobe the sequencer sends a mask of the symbol counts to drop, visible
for one cycle (T+1 for a strobe registered at T). Staging is dropped in that
cycle if its group's symbol is in the mask and ``issue`` is low; from the
next cycle on the head group is discarded, one a cycle, while its symbol is
in the mask. A staged group of a masked symbol is also dropped in any later
cycle of the flush. A discard waits while the writer is busy, and the
flush ends in the first cycle where the writer is idle, no staging drop
occurs and the head's symbol is not in the mask. Empty groups are
discarded in the same way, without being counted. The parser's sample beats wait during this flush.

A strobe that arrives while a flush is under way is applied after it. In
the strobe's cycle the rest of the flush is turned into a count of symbol
starts still to pass (``flush_count``): none when the head's symbol is out
of the old mask, one or two when it is in it, or the count already held.
The new mask then adds the starts that it passes from the symbol at which
that count ends, and it becomes the mask that judges the head once the
count is spent. While the count is not zero every head group is discarded
and no group completes, and the count falls by one as the last group of a
symbol is discarded. A mask names at most two counts in a row, so the count
stays below six: a sum of six or seven is reduced by four, because after two
symbol starts every held group has been passed and a further lap would pass
only empty groups. In the strobe's cycle staging is judged by the old mask
and the new one together, so that a staged group that the old mask drops is
not kept by the new one.

Issue sequencer
---------------

The frame inputs are registered at the port. A strobe visible in cycle T
updates the strobe history for cycle T+1: the current symbol s and direction
u, and whether the previous symbol s - 1 is known with its own direction.

The decision ``issue`` is a flop. Its input is the AND of the conditions in
the cycle before: staging full, the staged group's symbol known, the egress
buffer's room flag, the lane interval counter at zero, no queued write that
hazards the staged group, and ``issue`` low. The decision therefore has no
logic in front of its fanout, and the loop from ``issue`` back to its own
input is one cycle. At issue the counter loads 224 / ``LANES`` - 2, so
decisions are at least 224 / ``LANES`` cycles apart.

A queued write hazards group k in the base revision when it is valid and
either writes a block-exponent word (disturber equal to the bank, pair 0) or
writes an anchor word (disturber not equal to the bank) whose pair is k / 2
or (k+1) / 2, in either direction. The ECO revision adds a direction flop to
each entry and holds issue only for a write of the staged group's direction.

The sequencer keeps its own copy of the queue's hazard fields (valid, pair,
exponent word, anchor word), two entries in a shift queue that mirrors the
parser's, each entry behind its own clock gate. It allows the head entry to
be written (``commit_ok``) unless a group is in its decision cycle or in the
224 / ``LANES`` - 1 cycles after it and reads that entry's word: the
block-exponent word, or an anchor word of pair k / 2 or (k+1) / 2, in either
direction. In the ECO revision the entry is held only by a group in flight
of its own direction (``issue_dir``), since a group never reads a word of
the other direction. ``commit_ok`` is kept as a net of its own through
synthesis, so that an ECO of the write rule drives it anew at its source
and leaves the banks' and the parser's logic behind it in place.

The counter is at zero from D+55 (D+27 at eight lanes), and a second flop
(``interval_tail``) keeps the group in flight for that one cycle, so a group
that is not held decides in D+55 and issues in D+56 (D+27 and D+28), while a
write held by the group in flight is written in D+56 (D+28) at the
earliest. A group held by a queued write therefore decides in the cycle
after the write, and with a second write queued behind it, in the cycle
after that one.

Ingress parser
--------------

The parser has one beat register. It reads a beat from the ingress FIFO in
a cycle where the register is empty or its beat finishes. A sample beat
finishes in the cycle in which it is dropped as late or out of the window,
or in the cycle of its third write. A coefficient write beat finishes in
the cycle in which it enters the queue, and any other beat in its first
cycle in the register. A beat read in cycle c is in the register from
c+1.

Write queue
-----------

The parser takes a coefficient write beat when entry 1 is free. The queue
shifts: entry 0 is the head, and when it is written entry 1 moves up. A new
entry goes to the lowest position free after that cycle's shift. In the same
cycle the parser tells the sequencer of the new entry (``enq`` with pair,
exponent, anchor and direction). The head's bank, address and data drive the
banks' port 0 directly, and a bank writes when ``commit_ok`` is high, the
head is valid and the bank number matches.

Egress buffer
-------------

At ``issue`` the buffer reserves eight entries of its 16 and keeps the
group's header. Line l is written in the cycle in which the result of
victim index l mod ``V`` is visible, or later, in line order, so with
``LANES`` = 4 line 0 is written in D+37 and lines 1 to 7 in D+65 to
D+71. With ``LANES`` = 8 lines 0 to 7 are written in D+37 to D+44 from the
lanes' result registers, before the next group's results at D+65. It
writes line 0 in the cycle that line 0's result becomes visible, and the
other lines in order, one a cycle, as their results become visible. A
status beat is written only when no group is partly written and no line 0
is due in that cycle. The room flag given to the sequencer is
registered and is high when the free entries, less those reserved for
groups in flight and one for a waiting status beat, number at least eight.
The buffer counts its used entries as the write pointer after each cycle's
write less the synchronized read pointer, registered. With ``committed``
the sum of used, reserved and waiting status entries, the room flag is
loaded with ``committed`` = 0 and no new status request in a cycle of
``issue``, and otherwise with ``committed`` plus a new status request being
at most eight. The flag that admits a status beat is loaded with used plus
reserved entries, plus eight in a cycle of ``issue``, being below 16. That
flag cannot count a group decided in its own cycle, so a second flag is
loaded with the same sum being below eight, and in a cycle of ``issue`` the
status beat is written only on that one. A status request and a group
decision in the same cycle therefore never take the last places together.

Reference model boundary
------------------------

The reference model follows the core domain cycle by cycle. Its inputs
are the read side of the ingress FIFO (``fifo_valid`` and the beat), the
registered frame inputs, the synchronized read pointer of the egress FIFO
and the synchronized core reset. From these it gives, for every core
cycle, the FIFO read (``fifo_ready``), ``issue``, each late, window,
lost-line, flush and staging drop, and each write of a line or a status
beat into the egress buffer. The base and ECO revisions differ only in
the hazard rule above.
On the link side an output register offers the oldest entry.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - sinks
   * - ``core_clk``
     - 12.121 ns, 10.0 ns in the 100 MHz grade
     - 50 ns
     - about 7,500 flops (about 11,000 at eight lanes), 18 SRAM clock pins,
       the clock gates
   * - ``link_clk``
     - 10.0 ns
     - 50 ns
     - the ingress FIFO's storage and write side at the west edge, the
       egress FIFO's read side at the east edge

The clocks are asynchronous and meet only in the two FIFOs (Gray pointers
through ``sync_bits``, FIFO words read under a synchronized pointer) and in
the reset synchronizers.

Each clock has one tree. In releases 1.0 and 1.1 it was built with a skew
bound of 0.15 ns, which the routed tree did not meet; release 1.2 builds it
with a bound of 0.4 ns and leaf clusters of 30 registers within 100 um
(``flow/settings.tcl``), for power (see Power, and
``runs/power-recovery.rst`` for its arrivals). The table gives the clock
arrival of release 1.1 at the slow corner, without derates, on the router's
extraction, as ``make measure`` reports it for the layout of ``make final``
at commit 9f60c2c.

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - earliest
     - mean
     - latest
     - skew
   * - ``core_clk`` registers behind clock gates
     - 5,903
     - 3.258 ns
     - 3.448 ns
     - 3.558 ns
     - 0.300 ns
   * - ``core_clk`` registers without a gate
     - 1,889
     - 3.258 ns
     - 3.384 ns
     - 3.497 ns
     - 0.239 ns
   * - ``core_clk`` SRAM clock pins
     - 18
     - 3.247 ns
     - 3.308 ns
     - 3.421 ns
     - 0.174 ns
   * - ``link_clk`` registers
     - 1,022
     - 2.748 ns
     - 2.915 ns
     - 2.977 ns
     - 0.230 ns

The latest ``core_clk`` sinks are the gated branches in the middle of the
die, between the two bank rows: the corner-turn staging words
(``u_corner_turn.g_stage[*]``, up to 3.558 ns) and the register file lines
(``u_sample_regfile.g_line[*]``, up to 3.549 ns), which lie at x = 1,570 to
2,070 um, where the lanes and the register file crowd the cells. Within one
gate's branch the arrivals spread by 11 ps (median) and 55 ps at most, so
the skew lies between the gates and the rest of the tree. The earliest sinks
are the SRAM clock pins of the banks (``g_bank[3]``, 3.247 ns), the bank read
registers and the egress read synchronizer. In ``link_clk`` the gated
ingress FIFO entries at the west edge arrive last (2.977 ns) and the free
reset synchronizer near the middle of the die first (2.748 ns).

The tree meets the bound on the placement estimate. After the tree is
built, ``make measure`` on ``cts.odb`` reads 0.132 ns of skew at the
``core_clk`` registers and 0.060 ns at the ``link_clk`` registers, and the
same at global route. The skew appears only on the router's extraction,
where the clock wires in the crowded band between the bank rows come out
slower than their estimate. Three routed runs of ``make final``, each with
one change, were compared with the layout above.

.. list-table::
   :header-rows: 1

   * - change
     - ``core_clk`` registers
     - ``link_clk`` registers
   * - none
     - 0.300 ns
     - 0.230 ns
   * - no useful skew (``-useful_skew 0`` in ``flow/cts.tcl``)
     - 0.300 ns
     - 0.230 ns
   * - tree built without timing (``-no_timing`` in ``flow/cts.tcl``)
     - 0.431 ns
     - 0.263 ns
   * - ``repair_clock_tree`` with the bound on the extracted wires, after
       detailed routing (``flow/route.tcl``)
     - 0.300 ns
     - 0.145 ns

The repair of the routed tree undid its ``core_clk`` round, whose skew rose
by the repair's own count, and kept the ``link_clk`` round. No change
lowered the ``core_clk`` skew, so the tree stands as built. The skew costs no
closure: the sign-off slack, electrical and clock checks of this layout
(commit 9f60c2c) read 0.292 ns of skew and 3.488 ns of mean insertion at the
slow corner, setup slack of 1.235 ns there and hold slack of 0.059 ns at
ff_n40C_1v95, and every port register lies within 0.162 ns of its clock's
mean arrival.

The 100 MHz grade builds its trees with the same settings. Its
``core_clk`` tree takes 10 to 12 buffers on every path, because the
builder keeps its whole skew bound in reserve for routing, balances the
free branches to the gated ones (whose registers lie spread among those of
other gates) and pads them with single-load buffers. On the router's
extraction of the grade's layout at commit 201a0cb, as ``make GRADE=100mhz
measure`` reads it, the ``core_clk`` registers arrive at 3.419 to 3.737 ns
(mean 3.601 ns, skew 0.317 ns), its SRAM clock pins within 0.216 ns, and
the ``link_clk`` registers at 2.580 to 2.786 ns. Sink clusters of other
sizes, a shorter buffer distance, wide and spaced trunk wires and copies of
the clock gates were built and compared on an earlier layout of the grade
(``runs/clock-tree-100mhz.rst``). None lowered the skew without losing
setup slack, so the grade keeps the tree as built. Sign-off's clock check
of the layout reads 0.315 ns of skew and 3.672 ns of mean insertion, with
setup slack of 1.121 ns and hold slack of 0.091 ns. That describes release
1.1; release 1.2 builds the tree with other clusters and bound, for power
(see Power).

The eight-lane derivative builds its trees with the settings of release 1.2
on the kit's nominal extraction rules in place of the platform's wire values
(``clock_tree_wires`` in ``flow/vpc_slice_l8.tcl``), because on those values
the estimate that the builder balances against foretold the routed arrivals
poorly (correlation 0.36 over the registers) and a tree of 0.345 ns of skew
read 0.716 ns once routed. On the rules' estimate the routed ``core_clk``
registers arrive at 3.401 to 3.712 ns (0.311 ns of skew, mean 3.58 ns, 9 to
10 levels) with 1,612 buffers (``runs/derivative-closure.rst``).

Release 1.5 builds the 82.5 MHz grade's trees on the same rules, with leaf
clusters of 35 registers within 100 um and the repairs after the tree on
each corner's wire values (``flow/settings.tcl``). On the platform's values
the estimate had foretold the grade's routed ``core_clk`` arrivals at a
correlation of 0.50, and its release 1.4 tree read 0.452 ns of register
skew. The new tree's routed registers arrive at 3.469 to 3.780 ns (0.310
ns, mean 3.66 ns) with 1,256 buffers on ``core_clk`` and 254 on
``link_clk``; sign-off reads 0.368 ns of skew, setup slack of +1.265 ns and
hold slack of +0.095 ns, and clusters of 35, which the platform's values had
made too skewed in release 1.2, take 0.58 mW off the clock network against
clusters of 30 on the rules. The 100 MHz grade keeps release 1.4's tree:
its trees on the rules halved the register skew (0.29 to 0.35 ns) but left
the ingress parser's beat gate enable 0.15 to 0.69 ns short of release
1.4's setup slack of +0.991 ns in every attempt (``runs/four-lane-tree.rst``).
The wire model is set by ``tools/tree_wires.tcl``, since OpenROAD's
per-layer values from the same rules foretell the routed arrivals little
better than the platform's (``tools/README.rst``).

Speed grades
------------

The block is built in two speed grades from the same RTL. Every register
and the cycle of every result are the same in both, so, counted from the
reference model's boundary, every issue decision, drop and egress write
falls on the same core cycle.

.. list-table::
   :header-rows: 1

   * - grade
     - name
     - core clock
     - setup uncertainty
     - constraints
   * - 82.5 MHz
     - ``vpc_slice``, ``vpc_slice_eco``
     - 12.121 ns
     - 0.364 ns
     - ``constraints/func.sdc``, ``shift.sdc``
   * - 100 MHz
     - ``vpc_slice_100mhz``, ``vpc_slice_100mhz_eco``
     - 10.0 ns
     - 0.300 ns
     - ``constraints/func_100mhz.sdc``, ``shift_100mhz.sdc``

Each grade gives its core period and uncertainty once, in
``constraints/core_clock.sdc`` and ``constraints/core_clock_100mhz.sdc``,
and the rest of the constraints are shared. The link clock, port budgets,
modes, corners, outline, macro places, pin positions, power grid and supply
feeds are the same, so the 100 MHz grade takes the 82.5 MHz grade's place
on the chip. Its floorplan copies every pin shape from the 82.5 MHz grade's
placed layout, and ``make GRADE=100mhz pin-compare`` fails if the two
abstracts differ in outline or pins. The 100 MHz grade differs in its
synthesis constraints, which keep 0.45 ns of the core period for the clock
tree, and in smaller global-route reserves
(``flow/vpc_slice_100mhz.tcl``), as ``runs/closure-100mhz.rst`` explains.

Port to port, the uncontended latency is the core-side count plus the two
crossings, whose cycles depend on the phase between the clocks. With both
clocks at 10.0 ns it reads 52 to 55 core cycles by phase (limit 80). The
100 MHz grade's bench runs the link at 10.07 ns or 9.93 ns, so that the
phase sweeps every 143 cycles, and its latency run reads 54.

Eight-lane derivative
---------------------

``vpc_slice_l8`` is a level of its own, built from the same RTL with the
lane count given by its design file. It runs at 82.5 MHz with the 82.5 MHz
grade's constraints, so clocks, uncertainty, port budgets, modes, corners,
OCV, routing layers, the IR limit and the latency limit are those of
``vpc_slice``. Its coefficient banks are 512-word macros, and it has an
outline of its own (Floorplan). The four-lane configurations keep their
function, netlists and layouts.

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - design file
     - ``designs/vpc_slice_l8.json``, ``VPC_LANES=8``
   * - sign-off configurations
     - ``signoff/vpc_slice_l8.toml`` and, for the issue-loop ECO on its
       routed base, ``signoff/vpc_slice_l8_eco.toml``, both including the
       locked ``signoff/vpc_slice_l8.limits.toml``
   * - make
     - ``GRADE=l8`` on the command line
   * - build folders
     - ``build/vpc_slice_l8``, ``build/vpc_slice_l8_eco``

The locked limits give its planned size (Parameters above) and hold the
group interval to at most 28 cycles and the latency to at most 80. The
four-lane power goals do not apply. The derivative's outline and power
goals join its limits at its RTL freeze, from its first routed layout.

The derivative's RTL was frozen at commit a153592, after its first pass
through sign-off (``runs/derivative.rst``), and takes the port repairs of
release 1.5 with the four-lane grades (commit c403f2f). Its outline is the one that 45%
utilization gives at 2:1: a die of 3,812.02 x 1,917.60 um (7,309,930 um2)
and a core of 3,791.78 x 1,895.84 um, with the cells placed at 45.2% of the
core, macros and taps included (``make measure`` on the first routed
layout). The first routed layout draws 113.1 mW, of which 48.9 mW is logic
(sign-off's power check, with the 54 mW of IR budgets).

At four lanes the RTL must keep the released function, apart from the two
port repairs of release 1.5 in the egress buffer and the corner turn. It is
proved equal to the released RTL with those repairs (``make
release-equivalence``), the issue-loop ECO and metal patches are made on its
text, and every four-lane run of the bench that release 1.3 had must print
the same lines as there. The derivative's bench holds at
most twelve runs.

Metal revision
--------------

Release 1.3 adds a metal-only revision of each grade, ``vpc_slice_metal``
and ``vpc_slice_100mhz_metal``, made on the grade's routed base from its
spare cells. Its RTL is the base RTL with one change
(``eco/metal/window_restarted_rtl.patch``): a sticky flag
``window_restarted`` in bit 87 of the status report (interface
description, Status report). The corner turn passes its registered restart
``write_restart`` to the parser as ``window_restart``. It is high for the
one cycle after the decision of a sample beat that restarts the window,
the cycle of the registered drop pulses, so the flag changes at the edge at
which the counters would count a drop of the same beat. The flag is one
register on the free core clock.

.. list-table::
   :header-rows: 1

   * - register
     - reset
     - next state
   * - ``u_ingress_parser.window_restarted``
     - 0
     - 0 when ``clear_counters``, else 1 when ``u_corner_turn.write_restart``,
       else held

Here ``clear_counters`` is the parser's ``COMMAND`` decode from its beat
register: ``beat_valid`` and ``header[12:11]`` = 2 (configuration) and
``header[10:7]`` = 1 and ``payload[1]``. The egress buffer is unchanged. It
writes the status report into bits 95 to 0 of a status word (bit 107 set),
so bit 87 of that word carries the flag.

Power
-----

Release 1.2 limits the power that sign-off's power check reads in the
workload run of the bench at tt_025C_1v80, with extracted parasitics, as
goals of both locked limits files:

.. list-table::
   :header-rows: 1

   * - grade
     - ``power_mw`` at most
     - ``logic_power_mw`` (``power_mw`` less ``macro_power_mw``) at most
     - release 1.1
   * - 82.5 MHz (``vpc_slice``, ``vpc_slice_eco``)
     - 74.0 mW
     - 30.0 mW
     - 99.05 / 31.03 mW
   * - 100 MHz (``vpc_slice_100mhz``, ``vpc_slice_100mhz_eco``)
     - 83.0 mW
     - 37.5 mW
     - 113.49 / 39.12 mW

Derivation. ``macro_power_mw`` holds the specification's SRAM budgets (4
mW a bank, 6 mW the corner turn, 38.0 mW in all), which the configuration
adds to the macros for the IR analysis, and the macros' own Liberty power,
which is all clock power: 9.59 pJ (256x32) and 13.81 pJ (512x32) on every
edge of each port's clock, selected or not. In release 1.1 that was 30.02
and 36.37 mW with both ports of all nine macros clocked on every cycle,
while the workload selects a bank's write port on 2.0% of the cycles, its
read port on 15.4% and the corner turn's ports on 24.7%. Gated to the
cycles of an access and the cycle after it, the macros come to about 42.9
and 44.0 mW with the budgets. The logic goals ask about 1 mW (82.5 MHz)
and 1.6 mW (100 MHz) below release 1.1 net of the new gates, and the
totals then come to about 72.9 and 81.5 mW, under 74.0 and 83.0. The ECO
revisions are held to the same goals, so each base keeps its ECO's
increment below them (release 1.1: about 0.1 mW). The goals bind the
four-lane configurations only. At eight lanes the IR budgets alone come to
54 mW (see Floorplan), and the derivative's power goals are set from its
first routed layout (``runs/derivative.rst``).

SRAM port clocks. Each port of each macro has its own clock gate in its
wrapper (``sram_bank``, ``sram_ct``). The macro registers its select at the
rising edge and keeps the selected row's word line on while its clock is
low, so a port whose clock stops after an access would keep that row open
while the other port may write it. Each gate is therefore enabled in the
cycle of an access and in the cycle after it: the edge after every access
registers the port as not selected, or as selected again. The read port
takes its second cycle from the read data register's capture flag, which
is the read select a cycle later; the write port has a flag of its own. At
eight lanes a bank's read port is selected in 15 of the 28 cycles of a
group, in one burst of three reads and six of two, so its gate is open in
22 of them. The wrappers' ports are those of release 1.1. Their
``scan_en`` opens every gate of the wrapper, and the parent drives it with
``scan_en`` or the asserted core reset, so the edges within any reset (at
least four core cycles at the pins, ``doc/interface.rst``, Resets, and the synchronizer's
release after them) register both ports as not selected,
whatever they held after power-up or the last shift edge. An assertion in
each wrapper checks that a port registered as selected at an edge of its
clock gets the next edge of the core clock.

Register clocking. Registers that hold their value on most cycles sit
behind gates enabled by their own load conditions, so every register has
its release 1.1 value on every cycle: the corner turn's line presence
(``advance || write_last``) and beat writer (``store || write_busy``), the
ingress parser's status counters (a clear or any count), each lane's group
registers and held anchor half (``start`` or the fetch's third phase), and
the egress buffer's header queue (a header load). The window head of the
corner turn and the lanes' sample copies stay on the free clock
(``runs/power-recovery.rst``).

Clock tree. The builder makes leaf clusters of up to 30 registers within
100 um and has a skew bound of 0.4 ns (``flow/settings.tcl``). With the
stock clusters and a bound of 0.15 ns it padded the free branches to the
depth of the gated ones, which put 409 buffers on the free clock at 82.5
MHz; with these it puts 378. Register skew is 0.49 ns (82.5 MHz) and 0.52
ns (100 MHz) on the router's extraction, against 0.30 and 0.32 ns in
release 1.1, and every timing check of sign-off passes with it. Release 1.5
builds the 82.5 MHz grade's tree on the kit's nominal extraction rules with
clusters of 35, at 7.61 mW of clock network power by sign-off against 7.93
mW in release 1.4 (see Clocks).

Equivalence with the released RTL. ``make release-equivalence`` proves the
RTL at the design file's lane count against rtl/ of release 1.3 (commit
b46a561) with the port repairs of release 1.5 applied to it
(``tests/equivalence/released_repairs.patch``, written against that text),
with the two SRAM wrappers as black boxes on both sides, since a
black box's clock pin can't be proved against a gated copy of its clock.
Release 1.2 was proved against release 1.1 (commit 5995c9b) in the same
way, with the one change at the boxes' pins applied to the reference first
(``tests/equivalence/released_wrapper_reset.patch``). The clock gates are
taken as enables of their registers, and every compare point has to be
proved. The wrappers' inside is covered by the bench, ``make cycle-check``
and the two written mutants of the port gates (``make power-mutants``).

Resets
------

Each domain has one ``reset_sync`` whose asynchronous input is the AND of both
reset pins, so either pin resets both domains. Assertion is asynchronous and
release is synchronized by two flops. A flop ``core_alive`` in the core
domain, set in the first cycle out of reset, is synchronized into the link
domain, and ``in_ready`` stays low until it arrives. In ``scan_mode`` each
``reset_sync`` passes the AND of the pins straight through. Data registers
(FIFO words, staging, register file, lane pipeline) have no reset. Every
control register has one.

In the metal revisions the flag ``window_restarted`` is reset with the core
domain. Asserting ``core_rst_n`` alone clears it at once, and so does
asserting ``link_rst_n`` alone, because that pin reaches ``u_core_reset``
through the AND of the pins. Either reset also leaves the window
unanchored, so the first sample beat stored after the release restarts the
window and sets the flag again, two cycles after that beat's decision. Until
then a status report shows the flag at zero.

Test modes
----------

Every flop is a scan flop after the flow's scan insertion. Each chain holds
flops of one clock, so no lockup latch is needed, and no chain ends on a
synchronizer's first stage. Clock gates take ``scan_en`` on their test
enable.

Floorplan
---------

Data flows west to east along the long side. The ingress pins are on the
west edge, the egress pins on the east edge, and clocks, resets, frame and
scan pins on the south edge. The core is sized from the macro and cell
areas at 45% utilization, counted as sign-off counts it (standard cells
with taps, plus macros, over the core), at an aspect ratio of 2.

.. list-table::
   :header-rows: 1

   * - quantity
     - four lanes
     - eight lanes
     - source
   * - macro area
     - 1,810,239 um2
     - 2,560,846 um2
     - one 683.1 x 416.54 um and eight 479.78 x 397.5 um SRAMs; at eight
       lanes nine of 683.1 x 416.54 um
   * - cell area allowed
     - 450,000 um2
     - 594,000 um2 with taps
     - the larger of the plan's figure and 1.15 times the synthesized
       area (305,000 um2), for scan, the tree and repair; at eight lanes
       the area that places the cells at 45% of a 2:1 core, from a trial
       placement at 760,000 um2 that placed at 42.7%
       (``runs/derivative.rst``, Outline)
   * - tap share
     - 1.6% of the rows
     - in the cell area
     - one 0.46 um tap every 28 um of row
   * - core
     - 3,209.4 x 1,604.8 um
     - 3,791.8 x 1,895.8 um (7.19 mm2)
     - (macros + cells) / 45%, less the taps' share at four lanes, at 2:1
   * - die
     - 3,229.7 x 1,626.6 um
     - 3,812.0 x 1,917.6 um, core 3,791.8 x 1,895.8 um, placed at 45.2%
       (``runs/derivative.rst``, Outline)
     - core plus a 10 um margin, on the site grid

Each lane column holds the two banks of its lane: bank 2l in MX against the
north edge and bank 2l+1 in R0 against the south edge, so that both banks'
port 1 (top edge in R0) face the band between the two bank rows. The columns are
519.8 um apart (a bank's width and a 40 um channel) and end 190 um from the
east edge, which leaves the egress FIFO 150 um beside the pins. Each bank row
keeps a channel of 50 um to the core edge for the shared write bus, and
every bank's top edge lies 0.8 um above a multiple of 6.9 um, where SRAM
columns have routed clean. The corner-turn SRAM sits in R0 60 um from the
west edge, centred vertically, with its write port facing the ingress pins
and its read port facing the staging register and the register file east
of it, which gives a west region of about 970 um. The 30 um gaps between
neighbouring banks carry soft placement blockages, so that the placer does
not fill the channel mouths, and any gap under 14 um, which would give rows
without taps, is blocked.

At eight lanes all nine macros are 683.1 um wide, and five columns of them
leave no room for the west region's logic beside the corner-turn SRAM. The
corner-turn SRAM therefore sits in the west column at mid-height, with the
ingress FIFO and the parser by the west pins above and below it, and its
read data register by the top edge, next to its read port. The staging
register, the register file and the selects are placed among the lanes that
they feed, about 1,750 um east of the read port (x 1,690 to 2,290 um), and
the sequencer's flops between them and the SRAM. The read data cross the
band to the staging with over 5.8 ns of slack. Lane column c (0 to 3) holds
bank 2c in MX at the north and bank 2c+1 in R0 at the south, at a pitch of
about 725 um, with the read ports facing the band, and the egress buffer
takes the east edge. The columns need a width of about 10 + 683 + 40 + 4 x
725 + 150 = 3,783 um (the west gap, the corner-turn SRAM, its channel, four
lane columns and the egress region), within the core's 3,792 um, and leave a
band of about 990 um between the bank rows, after the two 50 um write-bus
channels. The pins keep their sides and their order, spread over the longer
edges. The placed outline is given by ``runs/derivative.rst``.

The standard cells are placed by the timing-driven global placer without
regions, so the lanes are not held in their columns. The placer gathers the
register file, the corner-turn staging and the four lanes in the band
between the bank rows, from about x = 1,340 to 2,730 um. The bank read
registers lie in the band too, within their own column. The table gives the median cell position
of each unit and the bank columns in the layout of ``make place`` at commit
beffdfd.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - median x
     - median y
     - its bank column (x)
   * - ``g_lane[0]``
     - 838
     - 1,824 um
     - 620 um
     - 990 to 1,470 um
   * - ``g_lane[1]``
     - 836
     - 2,034 um
     - 982 um
     - 1,510 to 1,990 um
   * - ``g_lane[2]``
     - 836
     - 2,223 um
     - 919 um
     - 2,030 to 2,510 um
   * - ``g_lane[3]``
     - 836
     - 2,340 um
     - 794 um
     - 2,550 to 3,030 um
   * - ``u_sample_regfile``
     - 993
     - 1,835 um
     - 811 um
     -
   * - ``u_corner_turn``
     - 1,119
     - 1,680 um
     - 737 um
     -
   * - ``u_egress_buffer``
     - 1,930
     - 2,663 um
     - 672 um
     -

The paths between the banks, the register file and the lanes have ample
slack in this placement (slow corner, placement estimate, ideal clocks). One
placement was also made with each lane's cells in an inclusive region over
its column, between the two bank rows (``make place`` with the regions added
to ``flow/global_place.tcl``, at commit 3fdfc0f). Every figure became worse,
so the lanes are left to the placer.

.. list-table::
   :header-rows: 1

   * - figure at placement
     - as built
     - lanes in regions
   * - wire length after legalization (``logs/detail_place.log``)
     - 1,927,905 um
     - 3,764,691 um
   * - coefficient read, SRAM to its read register
     - 4.183 ns
     - 3.191 ns
   * - coefficient word, bank read register to lane
     - 8.742 ns
     - 7.390 ns
   * - crossbar select, register file to its sample register
     - 4.237 ns
     - 3.973 ns
   * - sample, register file to lane
     - 10.139 ns
     - 8.804 ns
   * - worst slack of the design, inside a lane
     - 1.793 ns
     - -1.274 ns

In the regions the worst paths lie inside the lanes, whose cells then spread
over their whole column (about 480 by 700 um).

The eight lanes are also left to the placer unless a trial shows otherwise.
Each lane takes 48 bits a cycle from the selects and 32 bits from its bank
in 15 of 28 cycles, so the bank's registered read data is budgeted for a
wire of up to about 2.5 mm to its lane, and the selects' outputs reach the
farthest lane up to about 3 mm from the register file. A region, where one
is used, has about the lane's own placed area (some 0.07 mm2) and stands at
its bank's read register, never over half the band. A register stage added
on the path from the selects keeps the products and egress writes on their
cycles. On the disturber path it replaces one of the lane's three delay
registers, and on the victim path it moves the victim select one step
earlier, the same for every lane. The lanes' placed positions, wire length
and slack are given by ``runs/derivative.rst``.

The power grid has met1 rails, met4 stripes of 1.6 um at a pitch of
27.14 um and met5 straps of 1.6 um at a pitch of 27.2 um, which run west to
east over the SRAMs and join their met4 rings. The met5 straps are the
block's supply pins, and the static drop is analysed with the supply fed at
their west and east ends. Signals route on met1 to met4. The analysis adds
the specification's SRAM access budgets to the macros: 4 mW a bank and 6 mW
the corner-turn SRAM at four lanes (38 mW), and 6 mW for each of the nine
512-word macros at eight lanes, the banks included (54 mW), since a bank is
read there at twice the four-lane rate. The derivative keeps the grid, its
straps and the supply points of the four-lane plan.

Spare modules
~~~~~~~~~~~~~

From release 1.3 every base layout carries spare modules, from which a later
change can be made in metal alone (Metal revision, above). They are placed
after global placement and before scan stitching and the clock tree
(``flow/spares.tcl``, with its settings in ``flow/settings.tcl``). Each
module is one row of the cells below, placed side by side from the module's
point.

.. list-table::
   :header-rows: 1

   * - cell
     - per module
     - connection
   * - ``nand2_1``, ``nor2_1``, ``inv_1``
     - 2 each
     - inputs on the tie cell, output open
   * - ``mux2_1``, ``a21oi_1``, ``o21ai_1``
     - 1 each
     - inputs on the tie cell, output open
   * - ``buf_4``
     - 2
     - input on the tie cell, output open
   * - ``dlygate4sd3_1``
     - 1
     - input on the tie cell, output open
   * - ``diode_2``
     - 1
     - unconnected
   * - ``conb_1``
     - 1
     - tie cell, its low output drives every input of the module
   * - ``sdfrtp_1``
     - 1, in control-unit modules only
     - clock on the clock port's net, data on the tie cell, reset on the
       unit's reset net, scan enable on ``scan_en``

The gates, the tie cell and the tie net are ``dont_touch``. The flop is
left free of it, so that the tree builder takes it as a sink on an ungated leaf
of its clock and scan stitching puts it in a chain of that clock. Its reset
pin goes to the reset net of the nearest register of its unit and clock that
has one. A later change that needs a state bit then adds no clock sink, no
chain and no reset load, and the clock tree stays frozen through it.

Modules are placed by three rules, in this order.

Control units. Each unit gets the spare flops of the table below. Its
registers on that clock are split into as many clusters as it gets flops
(k-means on their positions), and a module stands on the register nearest
each cluster's centre, so that it lies inside the unit's placed region. The
link-clock flops stand two on the link side of each crossing, so that a
change there has a state bit of its own clock.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - spare flops
   * - ``u_ingress_parser``
     - ``core_clk``
     - 8
   * - ``u_corner_turn``
     - ``core_clk``
     - 8
   * - ``u_issue_sequencer``
     - ``core_clk``
     - 6
   * - ``u_egress_buffer``
     - ``core_clk``
     - 8
   * - ``u_ingress_fifo``
     - ``link_clk``
     - 2
   * - ``u_egress_buffer``
     - ``link_clk``
     - 2

Transport band. Modules stand on the line midway between the top edge of the
south bank row and the bottom edge of the north bank row (y = 812.9 um),
ceil(core width / 350 um) = 10 of them at a pitch of 320.9 um. A point that
falls on a macro moves to 20 um east of it, which moves the points on the
corner-turn SRAM to its east side. A wire that crosses the outline west to
east then finds a module, with its two buffers of drive 4, at most 400 um
from the last, so it can be broken within the antenna limit of met3 into a
buffer or AOI21 input (about 450 um of wire). A metal change can't hop up to
met4, which stays frozen.

Free core. Every 20 um bin of the core outside the macros must lie within
185 um of a module (a reach of 200 um less a margin of 15 um). Modules are
added one at a time, each on the bin whose circle of reach holds the most
bins still out of reach. The rule covers the free core, not only the cells
placed so far, because port buffering, design repair, the clock tree and
hold repair place cells anywhere in it after this stage.

The floorplan check (``make fpcheck``) holds the placed design to these
rules:

- Every module holds the kinds above, with its inputs on its tie cell and
  no gate output loaded.
- 30 spare flops are on ``core_clk`` and 4 on ``link_clk``.
- Every placed standard cell lies within 200 um of a module's centre.
- Each control unit holds at least two modules. A module counts for the
  unit of the register nearest its centre.
- The modules within 50 um of the band's line are at most 400 um apart,
  from the east edge of the corner-turn SRAM to the east edge of the core.

The placements of both grades give the following.

.. list-table::
   :header-rows: 1

   * - figure
     - 82.5 MHz
     - 100 MHz
   * - modules
     - 106
     - 111
   * - of which with a flop (control units), on the band, in the free core
     - 34, 10, 62
     - 34, 10, 67
   * - spare flops on ``core_clk`` and ``link_clk``
     - 30 and 4
     - 30 and 4
   * - spare cells (14 a module and the flops)
     - 1,518
     - 1,588
   * - farthest placed cell from a module
     - 190.4 um
     - 196.3 um
   * - modules along the band's line, widest gap
     - 14, 321.1 um
     - 13, 321.1 um

The eight-lane derivative places its modules by the same rules, and its
counts are given by ``runs/derivative.rst``.

With the spares, utilization as sign-off counts it reads 44.8% at 82.5 MHz
and 44.9% at 100 MHz on the routed bases (36,911 and 38,069 placed cells),
against 44.5% and 44.6% in release 1.2. The core and die keep the sizes of
the table above.

Power. The module's gates have tied inputs, so of its cells only the flop
switches. A spare flop on the tree is budgeted at about 7 uW at 82.5 MHz:
about 3.9 uW in the flop, as release 1.1's always-clocked holding registers
showed, and about 3.2 uW as its share of the free part of the tree. The 34
flops then take about 0.24 mW, within the margins that release 1.2 leaves
under the logic goals in its ECO revisions (29.141 mW against 30.0 mW at
82.5 MHz and 35.264 mW against 37.5 mW at 100 MHz, so 0.86 and 2.24 mW, see
Power). Since close settings of the tree builder move the free tree's power
by more than that, the tree's power is read on the placement before routing
(``make tree-power``). Sign-off's power check of the bases reads 0.74 mW
more logic power at 82.5 MHz than release 1.2 (29.87 mW), of which 0.21 mW
is the clock buffers and 0.14 mW the spare cells; the rest is the lanes'
placement, which the spares moved (``runs/metal-eco.rst``).
