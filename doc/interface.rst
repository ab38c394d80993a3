Interface of vpc_slice
======================

The slice applies y = x + Cx to 96 tones of an eight-line G.fast vectoring
group. Downstream it acts as a precoder and upstream as a crosstalk
canceller, with a separate coefficient set for each direction. Samples and
in-band control enter on one 128-bit valid/ready stream and results leave on
another, both on the link clock. The processing runs on the core clock.
This document gives everything that is visible at the ports, fully enough to
verify the block from. The internal structure is in the specification
(``doc/spec.rst``). The eight-lane derivative ``vpc_slice_l8`` has the same
ports and function for 192 tones. Where its figures differ, they stand
beside the four-lane ones.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 82.5 MHz (12.121 ns)
   * - ``link_clk``
     - in
     - 1
     -
     - link clock, 100 MHz (10.0 ns), asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``link_rst_n``
     - in
     - 1
     - async
     - link reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``link_clk``
     - ingress beat offered
   * - ``in_ready``
     - out
     - 1
     - ``link_clk``
     - ingress beat accepted when high with ``in_valid``
   * - ``in_data``
     - in
     - 128
     - ``link_clk``
     - ingress beat
   * - ``out_valid``
     - out
     - 1
     - ``link_clk``
     - egress beat offered
   * - ``out_ready``
     - in
     - 1
     - ``link_clk``
     - egress beat taken when high with ``out_valid``
   * - ``out_data``
     - out
     - 128
     - ``link_clk``
     - egress beat
   * - ``frame_strobe``
     - in
     - 1
     - ``core_clk``
     - one-cycle pulse at each symbol start
   * - ``frame_upstream``
     - in
     - 1
     - ``core_clk``
     - direction of the symbol that starts (1 = upstream), valid with the strobe
   * - ``frame_symbol``
     - in
     - 2
     - ``core_clk``
     - symbol count modulo 4 of the symbol that starts, valid with the strobe
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode (reset synchronizers bypassed), 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs, chains 0 to 2 on ``link_clk``, 3 to 15 on ``core_clk``
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs

Both streams follow the usual valid/ready rules. A beat transfers on a rising
edge of ``link_clk`` where valid and ready are both high. ``in_ready``,
``out_valid`` and ``out_data`` come straight from flops. Once ``out_valid``
is high it stays high, with ``out_data`` unchanged, until the beat is taken.
The slice never makes ``in_ready`` depend combinationally on ``in_valid``.

Beat format
-----------

Every beat has a 32-bit header in bits 127 to 96 and a 96-bit payload in bits
95 to 0. The type in bits 127 to 126 selects the layout. Header bits not
listed are ignored on ingress and zero on egress, and payload bits that no
field uses are ignored on ingress. The four-lane format is that of release
1.3, bit for bit. At eight lanes the group field needs six bits and the word
address nine, so the fields below them move down by one bit, and bits 113 to
96 are reserved.

.. list-table::
   :header-rows: 1

   * - type
     - name
     - header fields, four lanes
     - header fields, eight lanes
     - payload
   * - 0
     - sample
     - line [125:123], group [122:118], symbol [117:116]; egress only:
       direction [115] (1 = upstream)
     - line [125:123], group [122:117], symbol [116:115]; egress only:
       direction [114] (1 = upstream)
     - four tones, tone t in bits 24t+23 to 24t, I in the upper 12 bits and Q
       in the lower 12, two's complement
   * - 1
     - coefficient write
     - bank [125:123], word address [122:115]
     - bank [125:123], word address [122:114]
     - data word in bits 31 to 0
   * - 2
     - configuration write
     - register [125:122]
     - register [125:122]
     - data in bits 31 to 0
   * - 3
     - status
     - none
     - none
     - ingress: none (a status request); egress: the status report

A sample beat carries line ``line``'s four tones 4k to 4k+3 of group k =
``group`` of the symbol whose count modulo 4 is ``symbol``. With G groups a
symbol (24 at four lanes, 48 at eight), k runs from 0 to G-1. A sample beat
with a group of G or more, or a configuration write to an unknown register,
is dropped and counted as a bad beat.

Normal operation
----------------

Each line sends its G sample beats of a symbol in group order, and the
lines may be skewed against each other by up to 16 groups. The frame strobe
marks the start of each symbol and gives its direction and count. Beats of a
symbol may arrive before its strobe.

A group issues once all eight lines' beats of that group have arrived, its
symbol's strobe has been seen, the egress buffer has room for its eight
result beats, and no accepted coefficient write that the group would read
is still waiting to be written. Groups issue in sequence order, at most one
every 56 core cycles (28 at eight lanes). Each issued group gives eight
egress beats, in line order 0 to 7, with the group, symbol count and
direction in the header.
Egress beat v carries, for each tone of the group,

    y_v = sat12(round((x_v * 2^9 + sum over d != v of (x_d * m_vd) >> e_vd) / 2^9))

computed separately for the real and imaginary parts of the complex products,
where

* x_d is line d's complex sample of that tone,
* m_vd = (4 - t) A_vd(k) + t A_vd(k+1) is the interpolated complex mantissa for
  tone t of group k (10 bits, -512 to 508 per part), from the 8-bit anchors of
  victim v and disturber d in the group's direction,
* the complex product x_d * m_vd is exact (real part xI mI - xQ mQ, imaginary
  part xI mQ + xQ mI),
* ``>> e`` is an arithmetic shift right (rounding towards minus infinity) by
  the 4-bit block exponent e_vd of that victim, disturber and direction,
* ``round`` adds 2^8 before the arithmetic shift right by 9, and ``sat12``
  clamps to -2048 to 2047.

The coefficient of a tone is therefore m_vd * 2^-(9 + e_vd), at most 1 in
magnitude. When the group's direction is disabled in ``CONTROL`` the
coefficients count as zero and y_v = x_v.

Throughput and latency
----------------------

In sustained traffic with all lines aligned and ``out_ready`` high, groups
issue exactly one group interval apart, and the first egress beats of
successive groups of a symbol are one group interval apart (the figure
``group_interval_cycles``). One symbol period is 1,716 core cycles.

.. list-table::
   :header-rows: 1

   * - figure
     - four lanes
     - eight lanes
   * - group interval (``group_interval_cycles``)
     - 56 core cycles
     - 28 core cycles
   * - groups of a symbol, and the cycles they take
     - 24, 1,344 of 1,716
     - 48, 1,344 of 1,716
   * - uncontended latency (``latency_cycles``), limit
     - 80 core cycles
     - 80 core cycles
   * - the same, planned
     - 54 core cycles
     - 54 core cycles

A group is uncontended when the slice is idle, its strobe has been seen,
its coefficients are settled and no strobe's discards are under way. The
limit counts from the group's last beat leaving the ingress FIFO to the
group's first egress beat with ``out_valid`` high. The figure
``latency_cycles`` is taken at the ports from the last beat's transfer, so
it also holds the ingress crossing, and each earlier beat of the group that
is still in the ingress FIFO adds three core cycles to it, because the
corner-turn buffer takes a beat in three 32-bit writes. The latency is the
same at both lane counts, because the first victim's 28 products set it.

The slice stores at most one sample beat every three core cycles. At full
load sample beats take 576 of the 1,716 core cycles of a symbol at four
lanes and 1,152 at eight, so beats sent faster wait in the ingress FIFO,
with ``in_ready`` low while it is full.

Coefficient banks
-----------------

There are eight banks, one for each victim line b. The word address is
{direction, disturber, pair}. For a disturber d other than b, word j holds
anchors 2j and 2j+1 of the anchors of that victim, disturber and direction.

.. list-table::
   :header-rows: 1

   * - figure
     - four lanes
     - eight lanes
   * - words a bank
     - 256
     - 512
   * - word address
     - direction [7] (1 = upstream), disturber [6:4], pair [3:0]
     - direction [8] (1 = upstream), disturber [7:5], pair [4:0]
   * - anchors of a victim, disturber and direction
     - 25 (0 to 24)
     - 49 (0 to 48)
   * - words j that hold them
     - 0 to 12
     - 0 to 24
   * - words addressed, the exponent words included
     - 2 x 8 x 13 = 208 of 256
     - 2 x 8 x 25 = 400 of 512

Each anchor word is laid out as follows:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 31:24
     - anchor 2j+1, I
   * - 23:16
     - anchor 2j+1, Q
   * - 15:8
     - anchor 2j, I
   * - 7:0
     - anchor 2j, Q

Anchors are 8-bit two's complement. Anchor k belongs to tone 4k, so the
last anchor (24, or 48 at eight lanes) is the first tone of the next slice,
and the upper half of the last word is unused. Word {direction, b, 0} of
bank b holds the eight 4-bit block exponents of victim b in that direction,
disturber d in bits 4d+3 to 4d (the entry d = b is unused). A block exponent
holds for all tones of its victim, disturber and direction. The other words
with disturber b, and pairs 13 to 15 (25 to 31 at eight lanes), are unused
and may be written freely.

A coefficient write beat names a bank and a word and carries the 32-bit
word. The parser accepts it into a write queue of two entries, from which
words are written to their bank in order. Bank contents survive every reset.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - register
     - name
     - bits
     - reset
     - meaning
   * - 0
     - ``CONTROL``
     - [0] ``down_enable``, [1] ``up_enable``
     - 3
     - coefficients of that direction take part; with the bit low the group
       passes unchanged (y = x)
   * - 1
     - ``COMMAND``
     - [0] ``confirm``, [1] ``clear_counters``
     - (write only)
     - ``confirm`` clears the sticky flag ``coef_unconfirmed``;
       ``clear_counters`` sets every status counter to zero and, in the
       metal revisions, clears ``window_restarted``

A ``CONTROL`` write takes effect for groups whose issue decision falls two
or more core cycles after the write beat enters the parser. The enable used
by a group is fixed at its issue.

Status report
-------------

A status request (an ingress beat of type 3) makes the slice send one status
beat (egress type 3). Requests that arrive while one is still waiting, up
to the cycle in which the waiting beat enters the egress buffer, give one
beat. The report holds the counters and flags as they stand when the status
beat enters the egress buffer, so groups that issue after the request may
be counted in it. A report counts every drop and bad beat caused by the
beats ahead of its request on the ingress stream. Counters saturate at
65,535, except ``groups_issued``, which wraps.

.. list-table::
   :header-rows: 1

   * - payload bits
     - field
     - meaning
   * - 15:0
     - ``late_drops``
     - sample beats dropped because their group had issued or been
       discarded, or their line was already present in the group
   * - 31:16
     - ``window_drops``
     - sample beats dropped because they lay beyond the skew window
   * - 47:32
     - ``group_drops``
     - groups discarded, for a lost line or a stale symbol count
   * - 63:48
     - ``bad_beats``
     - beats dropped as malformed
   * - 79:64
     - ``groups_issued``
     - groups issued since reset or the last clear
   * - 80
     - ``coef_unconfirmed``
     - set by every reset, cleared by ``COMMAND.confirm``
   * - 81
     - ``strobe_seen``
     - a frame strobe has arrived since reset
   * - 83:82
     - ``symbol``
     - symbol count of the last strobe, 0 until the first strobe after reset
   * - 84
     - ``upstream``
     - direction of the last strobe, 0 until the first strobe after reset
   * - 86:85
     - ``CONTROL``
     - the register's two enables
   * - 87
     - ``window_restarted``
     - in the metal revisions (``vpc_slice_metal``,
       ``vpc_slice_100mhz_metal``): set when the skew window restarts, the
       first sample beat after reset included, and cleared by every reset
       and by ``COMMAND.clear_counters``. A restart shows in the report
       exactly when ``window_drops`` would count the same beat had it been
       dropped. Zero in the other revisions.
   * - 95:88
     - zero
     -

Each event reaches the counters and flags a fixed number of ``core_clk``
cycles after the cycle in which the slice decides the beat or group that
causes it, and a status beat that enters the egress buffer in that cycle or
later shows it.

.. list-table::
   :header-rows: 1

   * - event
     - cycles after the decision
   * - late drop, window drop, window restart (``window_restarted``), a
       group discarded at a strobe (from the cycle of its own discard)
     - 2
   * - group discarded for a lost line
     - 3
   * - bad beat, group issued, ``CONTROL`` write, ``COMMAND.confirm``,
       ``COMMAND.clear_counters``
     - 1

A clear and a count that fall in the same cycle leave the counter at zero.

Skew window and lost beats
--------------------------

Groups are numbered in sequence, n = G s + k for group k of symbol count s,
modulo 4G (96 at four lanes, 192 at eight). The slice holds up to 21 groups
that are waiting for lines, from the oldest open group h to h + 20, in 21
slots, at both lane counts. The distance of a sample beat is d = (n - h)
modulo 4G, and a beat with d of 2G or more (48, or 96 at eight lanes) lies
behind the window. When a sample beat reaches the parser:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - first sample beat after reset, or no line held in the slots (the
       group waiting for issue does not count) and 21 <= d < 2G
     - the window restarts at the beat's group (h = n) and the beat is
       stored
   * - d < 21 and the beat's line is already held for that group
     - dropped, counted in ``late_drops``
   * - 0 < d < 2G and group h lacks the beat's line
     - group h can no longer complete, since each line sends its groups in
       order: it is discarded and counted in ``group_drops`` (also when it
       held no line), h advances, and the beat is taken again
   * - d < 21, otherwise
     - stored
   * - 21 <= d < 2G and group h holds all eight lines
     - the beat waits in the ingress FIFO (``in_ready`` may fall) until
       group h moves on to issue
   * - 21 <= d < 2G, otherwise
     - dropped, counted in ``window_drops``
   * - d >= 2G (behind the window)
     - dropped, counted in ``late_drops``

A skew of up to 16 groups between lines is therefore absorbed without a stall
or a drop (17 to 20 are too), and a line that runs further ahead loses its
beats without blocking the other lines or the control beats behind it while
group h is incomplete. A group that is complete waits for issue in its slot.
When all 21 slots hold complete groups, the next beat beyond them waits
instead of being dropped.

Frame strobes
-------------

A strobe with count s and direction u makes s the current symbol. If the
previous strobe's count was s - 1, that symbol stays known with its own
direction, otherwise only s is known. Groups issue only when their symbol is
known, with that symbol's direction, oldest first. Groups of s + 1 (lines
that run ahead of the strobe) are kept. A group that has issued is always
delivered, so after a lost, doubled or late strobe, or a reset in
mid-symbol, at most the groups already issued of the old symbol leave, and
the output realigns at the next strobe.

At the strobe the group waiting for issue is discarded if its symbol is
s + 2, or is s - 1 when s - 1 is not known, and the held groups are
discarded from the oldest one on while their symbol is one of those. Each
discarded group that held at least one line counts in ``group_drops``, and
the window moves past empty ones without counting them. The discarding of
held groups stops at the first held group of a kept symbol, so a held group
of a dropped symbol behind it (which only a fault of the stream can give)
stays until a later rule removes it.

The discards and the moves past empty groups take one core cycle a group,
from two core cycles after the strobe, and sample beats wait until they end
(``in_ready`` can fall). After a reset or symbols without traffic a strobe
passes up to 2G empty groups (48, or 96 at eight lanes). A
``clear_counters`` or a status beat that falls among the discards sees only
the earlier ones.

A strobe that arrives while the discards of an earlier strobe are under way
takes effect after them, in order, as if they had ended at once. Its own
rule is then applied from the group at which they stop, so the window stops
at the first group that the later strobe keeps. When strobes follow each
other faster than the discards, a whole lap of the 4G group numbers that
would pass only empty groups is not walked, which changes only how long
sample beats wait. A run of strobes can leave up to five symbol starts to
pass, so sample beats can then wait up to about 5G core cycles after the
last strobe. The group waiting for issue is judged by each strobe's rule at
that strobe. Each core cycle with ``frame_strobe`` high is a strobe of its
own, so a strobe held high for two cycles repeats its count, and the
second makes s - 1 unknown.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a queued coefficient write while a group is in flight
     - in the base and metal revisions an anchor-word write waits in the
       queue until no group in flight of either direction reads the same
       pair, and a block-exponent write until no group is in flight. In the
       ECO revisions (``vpc_slice_eco``, ``vpc_slice_100mhz_eco``,
       ``vpc_slice_l8_eco``) a write waits only until no group in flight of
       its own direction reads its word. A group is in flight for the group
       interval that follows its issue decision, and uses the old word.
   * - a queued write that group k reads, when group k is next to issue
     - group k waits until the write is done, then issues with the new word.
       In the base and metal revisions a write to anchor k or k+1 in either
       direction, or to any block-exponent word, holds group k. In the ECO
       revisions only a write of group k's direction holds it, a
       block-exponent word included.
   * - a coefficient write taken by the parser in the cycle before group k's
       decision
     - it does not hold that decision; it is written after group k's reads,
       so group k uses the old word
   * - a coefficient write beat when both queue entries are full
     - the beat waits in the ingress FIFO until an entry is written
   * - two writes to the same word in the queue
     - written in order, the later one last
   * - a sample beat for a group that is being copied out for issue
     - as any beat of a held line: dropped as late if its line is held
   * - a frame strobe in the cycle of an issue decision
     - the issue uses the symbols known before the strobe; the strobe takes
       effect from the next cycle
   * - a status beat and sample beats for the egress at once
     - sample beats go first; the status beat enters between groups, never
       inside a group's eight beats
   * - a status request while the egress buffer is full
     - the status beat waits for room, and groups then wait for the status
       beat's entry. When a group issues in the cycle in which a waiting
       status beat would be written and the buffer has no room for both, the
       status beat waits until there is room.
   * - a window restart and a ``COMMAND`` write with ``clear_counters``
       (metal revisions)
     - they never fall in the same cycle. The sample beat that restarts the
       window stays in the parser until its third word is written, so a
       clear behind it takes effect two cycles after the restart at the
       earliest. A restart before the clear is cleared with the counters,
       and one after it sets ``window_restarted`` again.
   * - a status request next to a window restart or a clear (metal
       revisions)
     - the status beat reports ``window_restarted`` as it stands when the
       beat enters the egress buffer, as it does the counters: a restart
       shows when a window drop of the same beat would, and a clear when
       the cleared counters do. A request that follows the restarting beat
       on the ingress stream sees the flag set, and one that follows the
       clear sees it clear, unless a later clear or restart lies between
       them. A request that comes before either sees the old value, unless
       its status beat waits for room and enters the buffer after the
       change.
   * - a configuration write while groups are in flight
     - groups in flight keep the enables they issued with
   * - ``out_ready`` held low while the fourth of an issued group's eight
       result beats is offered, across one strobe or two
     - ``out_valid`` stays high and ``out_data`` unchanged until the beat is
       taken, and all eight beats carry the group's own group number, symbol
       count and direction. Behind the stalled group the buffer has room for
       one more group, which issues, and later groups wait complete in
       staging and in the slots. Across one strobe the old symbol stays
       known, so its waiting groups issue once the beats drain. The second
       strobe makes the old symbol stale, so its waiting groups are
       discarded and counted in ``group_drops``, while the two groups
       already issued are delivered. Groups of the new symbol issue once
       the buffer has room.

Resets
------

Either reset resets the whole slice, both clock domains. Assertion is
asynchronous. Each domain leaves reset three edges of its own clock after
both reset inputs are high, the third edge being the first at which the
domain registers its inputs, and the ports do not accept or offer beats until
both domains are out of reset: ``in_ready`` and ``out_valid`` are low while
either reset is asserted and for up to six edges of ``link_clk`` after the
later domain leaves reset. A reset clears the ingress FIFO, the slots, the
group waiting for issue, the lanes, the egress buffer, the write queue, the
strobe history, the counters, ``window_restarted`` (metal revisions) and
``CONTROL``, and sets ``coef_unconfirmed``.
Coefficient writes accepted and not yet written to their bank are lost. Bank
contents survive.

Asserting ``core_rst_n`` alone or ``link_rst_n`` alone has the same effect as
asserting both. A beat offered on either stream during reset is neither
taken nor given. The minimum assertion length of each reset, alone or
together, is four cycles of ``core_clk`` (48.5 ns), the slower clock.
Shorter pulses are outside the specification.

Test modes
----------

In the functional mode ``scan_en`` and ``scan_mode`` are both 0. In the
shift mode both are 1, both clocks run at 20 MHz (50 ns) and the 16 scan
chains shift one bit a clock edge from ``scan_in`` to ``scan_out``.
``scan_mode`` routes the reset inputs past the reset synchronizers, so that a
tester controls every flop's reset directly, and ``scan_en`` opens every
clock gate. Chain membership and order are listed by the layout flow.
