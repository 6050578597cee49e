.. ===========================================================================
.. interface.rst  Ports, registers and results of Biobio-PSE
.. ===========================================================================

=====================================
Biobio-PSE interface specification
=====================================

Biobio-PSE receives candidate beats of eight 8x8-pixel patches from the
event binner, keeps each patch whose event count meets THRESHOLD until the
window's token budget is spent, and returns one 256-bit token for each kept
patch to the NPU token buffer. This document gives what is seen at the ports
and registers, fully enough to verify the block from.

1. Ports
========

1.1 Top level
-------------

The ports of ``pse_top`` are listed below. All inputs are sampled and all
outputs change on the rising edge of the clock named.

==================  ====  =====  ========  ==============================================
Port                Dir   Width  Clock     Function
==================  ====  =====  ========  ==============================================
``clk_core``        in    1      --        core clock, 943 ps
``clk_fab``         in    1      --        fabric clock, 2.5 ns, asynchronous to core
``rst_core_n``      in    1      async     core reset, active low
``rst_fab_n``       in    1      clk_fab   fabric reset, active low, released on clk_fab
``cand_valid``      in    1      clk_core  beat offered
``cand_ready``      out   1      clk_core  beat accepted when valid and ready are high
``cand_patch``      in    1024   clk_core  eight patches, patch i in bits 128i+127:128i
``cand_count``      in    64     clk_core  event counts, patch i in bits 8i+7:8i
``cand_row``        in    6      clk_core  patch row y, 0 to 59
``cand_seg``        in    4      clk_core  segment, 0 to 9, patch i has x = 8 seg + i
``cand_sow``        in    1      clk_core  first beat of a window
``cand_eow``        in    1      clk_core  last beat of a window
``tok_valid``       out   1      clk_core  token on the port
``tok_data``        out   256    clk_core  channel n in bits 8n+7:8n, INT8
``tok_x``           out   7      clk_core  token's patch column
``tok_y``           out   6      clk_core  token's patch row
``tok_eow``         out   1      clk_core  last token or marker of a window
``tok_active``      out   1      clk_core  core domain out of reset
``tok_credit``      in    1      clk_core  one token buffer entry freed
``hsel``            in    1      clk_fab   AHB-Lite slave select
``haddr``           in    16     clk_fab   AHB-Lite address
``htrans``          in    2      clk_fab   AHB-Lite transfer type
``hwrite``          in    1      clk_fab   AHB-Lite direction
``hsize``           in    3      clk_fab   AHB-Lite size
``hburst``          in    3      clk_fab   AHB-Lite burst, not used
``hprot``           in    4      clk_fab   AHB-Lite protection, not used
``hwdata``          in    32     clk_fab   AHB-Lite write data
``hready``          in    1      clk_fab   AHB-Lite bus ready
``hrdata``          out   32     clk_fab   AHB-Lite read data
``hreadyout``       out   1      clk_fab   AHB-Lite slave ready
``hresp``           out   1      clk_fab   AHB-Lite response, 1 for ERROR
``scan_en``         in    1      --        scan shift enable, 0 in functional mode
``test_mode``       in    1      --        test mode, 0 in functional mode
``scan_in``         in    36     --        scan chain inputs
``scan_out``        out   36     --        scan chain outputs
==================  ====  =====  ========  ==============================================

In functional mode ``scan_en`` and ``test_mode`` are 0. Before scan
insertion ``scan_out`` is driven low and ``scan_in`` is not read. After it,
each ``scan_out`` carries the last flip-flop of its chain, through buffers
only; a tester reads it in shift mode, and in functional mode it carries no
value of this specification, so the functional constraints leave its setup
untimed and keep its hold check. Chains 0
to 3 are the top's own, and chains 4 + 2t and 5 + 2t belong to tile t.

1.2 Patch layout
----------------

A patch is 4 x 4 cells of 2 x 2 pixels, with one 4-bit saturating event
count for each polarity. Term j of a patch (0 to 31) is the unsigned count
in bits 4j+3:4j of the patch, with j = 2 cell + polarity and cell = 4 row +
column inside the patch. The block treats the 32 terms as plain unsigned
numbers from 0 to 15.

1.3 Tile
--------

The ports of ``pse_tile`` are listed below. Every port is on the tile's
spine-facing edge and every signal is on ``clk_core``.

=================  ====  =====  =================================================
Port               Dir   Width  Function
=================  ====  =====  =================================================
``clk_core``       in    1      core clock
``rst_n``          in    1      synchronous reset, active low
``bc_valid``       in    1      survivor broadcast valid
``bc_data``        in    128    survivor patch
``bc_x``           in    7      survivor column
``bc_y``           in    6      survivor row
``cfg_we``         in    1      table word write enable
``cfg_addr``       in    7      table word address
``cfg_wdata``      in    32     table word data
``res_data``       out   16     channel 1 in bits 15:8, channel 0 in bits 7:0
``scan_en``        in    1      scan shift enable
``test_mode``      in    1      test mode
``scan_in``        in    2      scan chain inputs
``scan_out``       out   2      scan chain outputs
=================  ====  =====  =================================================

A survivor that the tile samples on ``bc_*`` with ``bc_valid`` high at edge
e gives its result on ``res_data`` from edge e + 7, where it holds until the
next result. Tile t computes output channels 2t and 2t + 1, and its ``res_data``
lands in ``tok_data`` bits 16t+15:16t.

2. Clocks and resets
====================

2.1 Clocks
----------

``clk_core`` runs at 1.06 GHz (943 ps) and ``clk_fab`` at 400 MHz (2.5 ns).
They are asynchronous to each other. In scan shift both run at 100 MHz.

2.2 Resets
----------

``rst_core_n`` may be asserted and released at any time. It is synchronized
in the core domain by two flip-flops, so the core logic enters and leaves
reset two to three ``clk_core`` edges after the pin changes. It is also
synchronized into the fabric domain by two flip-flops, and that copy tells
the AHB slave that the core is in reset. A transfer sampled at the first two
or three ``clk_fab`` edges after ``rst_core_n`` rises still receives ERROR,
and later ones are performed.

``rst_fab_n`` is asserted at any time and released on a rising edge of
``clk_fab``, as the AHB reset is. The fabric domain uses it directly as a
synchronous reset, so the AHB slave samples the first address phase after
its release. A copy synchronized into the core domain by two flip-flops
resets the core half of the configuration handshake.

The minimum lengths below cover the synchronizers, the reset registers in
front of the tiles and the other domain's copy of each reset.

==============  ==================================================================
Reset           Minimum time low
==============  ==================================================================
``rst_core_n``  8 ``clk_core`` periods and 3 ``clk_fab`` periods (7.5 ns nominal)
``rst_fab_n``   3 ``clk_fab`` periods and 8 ``clk_core`` periods (7.5 ns nominal)
==============  ==================================================================

What each reset clears is given in the table below.

===============================  =================  ================
State                            ``rst_core_n``     ``rst_fab_n``
===============================  =================  ================
Pipeline, beats and tokens       cleared            kept
Credit count                     cleared to 0       kept
CTRL, STATUS, THRESHOLD, BUDGET  cleared to 0       kept
DROP_COUNT                       cleared to 0       kept
Remaining budget                 cleared to 0       kept
Tile tables                      kept               kept
AHB slave                        ERROR responses    reset
Configuration handshake          both halves reset  both halves reset
===============================  =================  ================

While the core domain is in reset, ``cand_ready``, ``tok_valid``,
``tok_eow`` and ``tok_active`` are low and ``tok_credit`` is ignored. These
outputs are low from the fourth ``clk_core`` edge after ``rst_core_n``
falls, and ``tok_active`` rises at the third or fourth edge after it rises.
While ``rst_fab_n`` is low, ``hreadyout`` is 1, ``hresp`` is 0 and ``hrdata``
is 0 from the second ``clk_fab`` edge on. No port accepts a transfer while the
logic behind it is in reset.

3. Candidate port
=================

3.1 Beats
---------

A beat is transferred at a rising edge of ``clk_core`` at which both
``cand_valid`` and ``cand_ready`` are high. ``cand_ready`` is driven from a
register. The binner may offer a beat at any time and may change or
withdraw it while ``cand_ready`` is low. Patch i of a beat has column x =
8 ``cand_seg`` + i and row y = ``cand_row``. ``cand_sow`` marks the first
beat of a window and ``cand_eow`` its last. A beat may carry both.

3.2 Selection
-------------

Patch i passes when its count in ``cand_count`` is at least THRESHOLD.
The remaining budget is loaded from BUDGET by a beat with ``cand_sow`` and
is otherwise the value left by the previous beat. It is zero after a core
reset, so beats ahead of the first window start keep nothing. Passing
patches are kept in raster order (ascending i) while fewer patches than the
remaining budget have been kept earlier in the beat. The beat's kept count
k is then subtracted from the remaining budget. Each patch that passes and
is not kept adds one to DROP_COUNT, which saturates at 2^32 - 1.

3.3 Ready rule
--------------

``cand_ready`` is loaded at every edge with the value below, and is 0
while the core domain is in reset.

``cand_ready`` = ENABLE and A and B

ENABLE is the value that CTRL.ENABLE takes at the same edge, so the port
closes at the edge at which ENABLE is cleared. The terms A and B are formed
in the cycle before the edge from the following quantities.

=========  ==========================================================================
Quantity   Meaning
=========  ==========================================================================
r          slots the drain still has to send from C2, counting the one it sends at
           this edge, 0 when C2 is empty or holds a beat with no slot
k1         kept count of the beat in C1
k0         kept count that the beat in C0 will have, from its pass count and its
           budget (BUDGET if it carries ``cand_sow``, else the remaining budget)
kp         kept count that the beat on the port will have if it is accepted at this
           edge, from its pass count and its budget (BUDGET if it carries
           ``cand_sow``, else the budget left after C0)
c          credit count
s1         drain slots of the beat in C1: k1, or 1 for a marker beat
p          1 when a beat is accepted at this edge
=========  ==========================================================================

Term A bounds the latency. Starting from t = max(1, r) - 1, each beat ahead
of the next one is added in order, where present:

* C1: t = t + max(1, k1)
* C0: t = max(t, 1) + max(1, k0)
* port: t = max(t, 2) + max(1, kp)

A is true when t is at most 7. A beat admitted by A then reaches C2 no later
than six edges after its acceptance, if no credit is missing.

Term B makes sure that an accepted beat always finds a stage, even if the
drain stalls. Let N be the number of beats in C0, C1 and C2, plus p. C2
releases for certain at this edge (R1 = 1) when it holds a beat with r = 0,
or with r = 1 and c at least 1, and u = 1 when that release spends a credit
(r = 1). C2 releases for certain at the next edge (R2 = 1) when C1 holds a
beat, C2 is empty or R1 = 1, and either s1 = 0, or s1 = 1 and c - u is at
least 1. B is true when N + 1 - R1 - R2 is at most 3.

With these rules and enough credits, a stream of beats with k at most 1 is
accepted at one beat per cycle, a stream of beats with k = 8 gives one token
per cycle, and no beat waits more than 16 cycles for its first token or
marker.

4. Token port
=============

4.1 Tokens
----------

Each kept patch gives one token, in beat order and in raster order inside a
beat. A token is on the port for one cycle with ``tok_valid`` high.
``tok_data`` bits 8n+7:8n hold output channel n, ``tok_x`` and ``tok_y`` the
patch's position. ``tok_eow`` is high with the last token of a window. When
the last beat of a window keeps nothing, a marker is sent instead: one cycle
with ``tok_eow`` high and ``tok_valid`` low. Between tokens, ``tok_data``,
``tok_x`` and ``tok_y`` hold the last token's values (unknown before the
first token after power-up). ``tok_eow`` is low in every other cycle.

4.2 Credits
-----------

Every token and every marker spends one credit, so each occupies one entry
of the token buffer. The credit count is cleared by a core reset, holds at
most 127 and saturates there. ``tok_credit`` is a one-cycle pulse for each
freed entry and is counted two cycles after it is sampled, so a pulse
sampled at edge e lets the drain send at edge e + 3 at the earliest. The
drain sends a token or marker only while the credit count is at least 1.

``tok_active`` is low while the core domain is in reset and rises one cycle
after the core logic leaves reset. The token buffer sends credit pulses only
while ``tok_active`` is high, and at each rise it grants all of its free
entries by pulses. Pulses sampled while ``tok_active`` is low are ignored.

4.3 Latency and rate
--------------------

The latency of a beat is the number of ``clk_core`` edges from its
acceptance to the edge that puts its first token or marker on the port. It
is 12 for a beat that finds the pipeline empty. It is at most 16 for every
beat whose drain never waits for a credit from the edge before its
acceptance to its first token or marker. A beat with k kept patches occupies the drain
for max(1, k) cycles, or 1 cycle for a marker.

5. Results
==========

5.1 Tile arithmetic
-------------------

For a token at (x, y) and output channel n = 2t + c of tile t, with a_j the
patch's terms:

* acc = sum over j of a_j w_j, where w_j is weight byte j of the channel,
  a signed INT8. The sum is exact (17 bits, signed).
* p = acc m, where m is the channel's unsigned 16-bit SCALE (33 bits,
  signed).
* q = p / 2^s, where s is the channel's 5-bit SHIFT, rounded to nearest
  with ties to even, then saturated to -128 to 127.
* result = q + X(x) + Y(y), saturated to -128 to 127, where X and Y are the
  channel's signed INT8 positional entries. An entry for x above 79 or y
  above 59 reads as 0.

5.2 Table layout
----------------

Each tile holds 88 words of 32 bits, written by the tile's configuration
window. The words are laid out as listed below. Byte b of a word is bits
8b+7:8b.

===========  ================================  ====================================
Words        Contents                          Entry
===========  ================================  ====================================
0 to 15      weights                           channel c, term j: word 8c + j/4,
                                               byte j mod 4
16 to 55     x table                           column x, channel c: word 16 + x/2,
                                               byte 2 (x mod 2) + c
56 to 85     y table                           row y, channel c: word 56 + y/2,
                                               byte 2 (y mod 2) + c
86, 87       requantization, channel 0 and 1   SCALE bits 15:0, SHIFT bits 20:16
===========  ================================  ====================================

Bits 31:21 of the requantization words are not stored. Table words keep
their contents through both resets and are unknown after power-up.

6. Configuration
================

6.1 AHB-Lite slave
------------------

The slave takes a transfer in an address phase with ``hsel``, ``hready``
and ``htrans[1]`` high. IDLE and BUSY transfers receive a zero-wait OKAY.
Every other transfer crosses into the core domain, so the data phase has
wait states (``hreadyout`` low) until the core side has answered. An OKAY
ends with one cycle of ``hreadyout`` high and ``hresp`` low. An ERROR takes
two cycles with ``hresp`` high, the first with ``hreadyout`` low and the
second with it high. ``hresp`` is low in every other cycle, also while the
slave is not selected. ``hrdata`` is zero except in the last cycle of an OKAY
read. ``hburst`` and ``hprot`` are ignored, and each beat of a burst is a
transfer of its own.

6.2 Registers
-------------

The registers are listed below. Only aligned 32-bit transfers are accepted.
Bits that are not named read as 0 and are ignored on write.

=================  ==================  ===========================  =================
Address            Register            Access                       Reset
=================  ==================  ===========================  =================
0x0000             CTRL                bit 0 ENABLE, read, write    0
0x0004             STATUS              see below                    0
0x0008             THRESHOLD[7:0]      read, write when idle        0
0x000C             BUDGET[12:0]        read, write when idle        0
0x0010             DROP_COUNT[31:0]    read, any write clears       0
0x1000 + 0x200 t   tile t, words 0-87  write when idle              kept
=================  ==================  ===========================  =================

The STATUS bits are listed below. The error bits are set by the transfer
that fails and are cleared by writing 1 to them. After a core reset STATUS
reads 0x1, because IDLE is a state and not a stored bit.

=====  ============  ========================================================
Bit    Name          Meaning
=====  ============  ========================================================
0      IDLE          ENABLE is 0 and no beat, token or marker is in the
                     pipeline, read only
1      BUSY_ERROR    a write that needs an idle block found it busy
2      DECODE_ERROR  an unmapped address, or a read of a tile window
3      SIZE_ERROR    a transfer that is not an aligned 32-bit word
=====  ============  ========================================================

The block is idle when ENABLE is 0 and no beat is in C0 to C2 and no token or
marker is in C3 or in the delay line beside T0 to T7 (one in the token
register does not count). A failed transfer receives ERROR, sets exactly one
error bit (SIZE_ERROR ahead of DECODE_ERROR ahead of BUSY_ERROR) and changes
nothing else. Tile words 88 to 127 and every address
that the table does not list are unmapped.

6.3 Where requests meet
-----------------------

The cases below are where two requests can meet on one register or
resource. Each has the outcome given.

==============================================  =============================================
Case                                            Outcome
==============================================  =============================================
THRESHOLD, BUDGET or tile write while busy      ERROR, BUSY_ERROR set, nothing written
CTRL write while busy                           performed, CTRL is always writable
ENABLE cleared mid-window                       ``cand_ready`` falls at the edge of the write,
                                                accepted beats drain, the remaining budget is
                                                kept, IDLE rises when the pipeline is empty
DROP_COUNT write in a cycle that drops patches  cleared, then that cycle's drops are added
Error bit set and written 1 in one transfer     not possible, one transfer is in flight at a
                                                time
Budget spent mid-beat                           the first passing patches up to the remaining
                                                budget are kept, the rest counted as drops
Transfer while the core is in reset             ERROR, no register changes and no error
                                                bit set
Transfer in flight when a core reset begins     ERROR unless the answer has already reached
                                                the fabric side. The transfer may or may not
                                                have been performed, so a write may have
                                                taken effect and a failing transfer may have
                                                set its error bit.
Fabric reset while a transfer is in flight      transfer abandoned, a write is performed whole
                                                or not at all
First address phase after ``rst_fab_n`` rises   accepted and performed
Credit pulse while ``tok_active`` is low        ignored
Credit pulse at 127 credits                     ignored, the count saturates
==============================================  =============================================

6.4 Configuration crossing
--------------------------

One transfer is in flight at a time. The fabric half loads the address,
size, direction and write data into held registers, and raises a level
request one cycle later. The core half synchronizes the request in two
stages, performs the access, loads the read data and an error flag into
held registers, and raises the acknowledge one cycle later. The fabric half
synchronizes the acknowledge in two stages and completes the AHB transfer.
The request and then the acknowledge return to zero before the next
transfer starts. The held registers are reset by neither reset, so a reset
of one domain never changes them while the other domain samples them. The
request, the acknowledge and their synchronizers are reset by either reset.
