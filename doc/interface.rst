.. ============================================================================
.. interface.rst   Ports, registers and results of overlay_engine
.. ============================================================================

==========================================
Overlay engine: ports, registers, results
==========================================

1 Ports
=======

The engine has four interfaces and a scan port. Every signal is active high
unless its name ends in ``_n``. The table below lists the ports by interface.

============== ===== ====== ========= ==============================================
Port           Dir   Width  Clock     Function
============== ===== ====== ========= ==============================================
core_clk       in    1                core clock, 7.30 ns
cfg_clk        in    1                register clock, core_clk divided by two
core_rst_n     in    1      async     core reset
cfg_rst_n      in    1      async     register reset
pix_tvalid     in    1      core_clk  pixel beat valid
pix_tready     out   1      core_clk  pixel beat accepted
pix_tdata      in    64     core_clk  eight pixels, pixel 8b+i in bits 8i+7 to 8i
pix_tlast      in    1      core_clk  last beat of an ROI
pix_tuser      in    4      core_clk  ROI type and first-beat marker (section 2.1)
res_tvalid     out   1      core_clk  result word valid
res_tready     in    1      core_clk  result word accepted
res_tdata      out   32     core_clk  result word
res_tlast      out   1      core_clk  last word of a target
csr_awvalid    in    1      cfg_clk   write address valid
csr_awready    out   1      cfg_clk   write address accepted
csr_awaddr     in    8      cfg_clk   write byte address
csr_wvalid     in    1      cfg_clk   write data valid
csr_wready     out   1      cfg_clk   write data accepted
csr_wdata      in    32     cfg_clk   write data
csr_wstrb      in    4      cfg_clk   write byte strobes
csr_bvalid     out   1      cfg_clk   write response valid
csr_bready     in    1      cfg_clk   write response accepted
csr_bresp      out   2      cfg_clk   write response
csr_arvalid    in    1      cfg_clk   read address valid
csr_arready    out   1      cfg_clk   read address accepted
csr_araddr     in    8      cfg_clk   read byte address
csr_rvalid     out   1      cfg_clk   read data valid
csr_rready     in    1      cfg_clk   read data accepted
csr_rdata      out   32     cfg_clk   read data
csr_rresp      out   2      cfg_clk   read response
scan_en        in    1                scan shift enable, 0 in function
test_mode      in    1                test mode, 0 in function
scan_in        in    8                scan chain inputs
scan_out       out   8                scan chain outputs
============== ===== ====== ========= ==============================================

Every output is driven directly by a flip-flop, and every pixel input goes
straight to one. ``res_tready`` reaches the enables of the two-entry result
slice through one gate. The streams follow the AXI4-Stream handshake and the
register port follows AXI4-Lite. ``scan_out`` is tied low in the RTL and is
driven by the last flip-flop of each chain once the chains are stitched.

2 Pixel stream
==============

2.1 Beats and ROIs
------------------

An ROI is 64 rows of 64 pixels and arrives as 512 beats, row by row. Beat
``b`` of row ``r`` (``b`` = 0 to 7) is beat ``8r + b`` of the ROI and holds
pixels ``8b`` to ``8b + 7`` of that row. Y-axis ROIs arrive transposed, so the
engine treats every ROI alike and correlates along its rows.

The user bits give the ROI's type. The type is given by bits 2 to 0, which are
the ROI index ``i`` used in every flag mask.

======== ============ ==========================================
Bit      Name         Meaning
======== ============ ==========================================
0        axis         0 for X, 1 for Y
1        layer        0 for inner, 1 for outer
2        orientation  0 for 0 degrees, 1 for 180 degrees
3        first        first beat of an ROI
======== ============ ==========================================

A well-framed ROI has ``first`` on its first beat only, ``pix_tlast`` on its
512th beat only, and the same bits 2 to 0 on every beat. A first beat that
also carries ``pix_tlast`` is an ROI of one beat, which is dropped.

2.2 Acceptance and the input buffer
-----------------------------------

The port registers every input at the pins. Between the pins and the bank
writer lie at most four beats (the pin register and a three-entry buffer), so
the writer has taken beat ``j`` before beat ``j + 5`` is accepted. The port
accepts one beat per cycle while the buffer has room, and ``pix_tready`` falls
when the writer stops taking beats.

The writer takes a first beat only when the bank pair of that ROI type is free
and, if the ROI opens a new target, a result slot is free. Otherwise it waits:
the port takes beats until the three-entry buffer is full, the waiting first
beat among them, and then holds ``pix_tready`` low, so no beat is lost. The
pair of an ROI is ``p = {layer, axis}``: pair 0 inner X, 1 inner Y, 2 outer X
and 3 outer Y. Beats of an ROI that is being written never wait, because its pair
is already held.

2.3 Framing errors
------------------

A badly framed ROI is dropped. Its pair is freed at once, it still counts as
received in its pass, and it is flagged in its target's status word, in
STATUS and in DROPS. The cases are listed below with what the port does.

================================================================ ==================================================
Case                                                             Outcome
================================================================ ==================================================
a first beat while an ROI is being written                       that ROI is dropped; the beat starts a new ROI
a beat without ``first`` whose bits 2 to 0 differ from the ROI's ROI dropped; the beat is discarded; port idle
``pix_tlast`` before the 512th beat                              ROI dropped at that beat; port idle
no ``pix_tlast`` on the 512th beat                               ROI dropped at that beat; port idle
a beat without ``first`` while idle                              beat discarded, STATUS.STRAY set;
                                                                 this includes beats after a core reset
================================================================ ==================================================

A beat that ends an ROI well (the 512th beat with ``pix_tlast``) makes its
pair full.

2.4 Passes and targets
----------------------

An ROI belongs to the pass that is open when the writer takes its first beat.
Membership is decided then and never changes. A pass holds at most one ROI of
each type, and a target is a 0 degree pass followed by a 180 degree pass.
Either pass can be short or empty.

The rules below are applied to each first beat that the writer takes, in
this order. ``S`` is the set of ROI types in the open pass.

============================ ================================= ==========================================
State                        First beat of type q, orientation Action
============================ ================================= ==========================================
no open target               0 degrees                         open target, open 0 degree pass {q}
no open target               180 degrees                       open target with an empty 0 degree pass,
                                                               open 180 degree pass {q}
0 degree pass open           0 degrees, q not in S             add q
0 degree pass open           0 degrees, q in S                 close target, open target with 0 degree pass {q}
0 degree pass open           180 degrees                       close 0 degree pass, open 180 degree pass {q}
0 degree pass closed         0 degrees                         close target, open target with 0 degree pass {q}
0 degree pass closed         180 degrees                       open 180 degree pass {q}
180 degree pass open         180 degrees, q not in S           add q
180 degree pass open         180 degrees, q in S               close target, open target with an empty
                                                               0 degree pass and 180 degree pass {q}
180 degree pass open         0 degrees                         close target, open target with 0 degree pass {q}
============================ ================================= ==========================================

A 0 degree pass closes when its fourth ROI is added. A target closes when its
180 degree pass gets its fourth ROI. CONTROL.FLUSH closes the open target in
any state, with its open pass. A target is emitted once it has closed and
every ROI in it has been fitted or dropped. Targets are emitted in the order
in which they opened. An ROI type that is not in a closed target is missing.

A target takes a result slot when it opens, and the engine holds two slots.
While both are held, a first beat that would open a third target waits, and
``pix_tready`` falls. A slot is freed when the last word of its target enters
the result slice. A target whose ROIs were all dropped is emitted like any
other.

2.5 Settings of a target
------------------------

A target takes WINDOW and SEARCH_START as they stand when it opens, and every
ROI in it is correlated and fitted with those values. A write whose response
has been received before the first beat of a target's first ROI is offered
applies to that target. A write whose address handshake follows the
acceptance of the fifth beat after that first beat applies only to later
targets. Between the two the outcome is free, but one target never mixes old
and new values.

2.6 Coincidences at the pixel port
----------------------------------

The table below gives the outcome wherever two requests meet.

================================================ ==================================================
Case                                             Outcome
================================================ ==================================================
first beat for a pair that is filling or busy    waits until the pair is free
first beat of a new target, both slots held      waits until a slot is freed
FLUSH while an ROI is being written              the ROI stays in the flushed target, which is
                                                 emitted after the ROI has been fitted or dropped
FLUSH with a first beat in the input buffer      order free; the bench waits for
                                                 STATUS.INPUT_EMPTY before such a FLUSH
FLUSH with no open target                        no effect
beats while core reset is asserted               not accepted (``pix_tready`` is 0)
beats after core reset ends                      discarded until the next first beat
================================================ ==================================================

3 Result stream
===============

Each target is emitted as five words, with ``res_tlast`` on the fifth. The
words are listed below.

====== ======== =============================================================
Word   Bits     Content
====== ======== =============================================================
0      7:0      MISSING mask, bit ``i`` for ROI index ``i``
0      15:8     DROPPED mask
0      23:16    FIT mask: the peak was on an edge lane or flat
0      31:24    sequence number, TARGETS bits 7 to 0 before this target
1      31:0     overlay X, signed, 1/512 pixel
2      31:0     overlay Y, signed, 1/512 pixel
3      31:0     TIS X, signed, 1/512 pixel
4      31:0     TIS Y, signed, 1/512 pixel
====== ======== =============================================================

A word stays on ``res_tdata`` with ``res_tvalid`` high until it is accepted,
whatever ``res_tready`` does. A stall of any length loses nothing: the slots
fill, then the pairs, and then ``pix_tready`` falls.

3.1 Results
-----------

Let ``C[i]`` be the center of ROI ``i`` (section 4), taken as 0 for an ROI
that is missing or dropped. For axis ``a`` (0 for X, 1 for Y) and
orientation ``o``, ``d[o][a] = C[4o + 2 + a] - C[4o + a]``, the outer center
minus the inner one, in 1/256 pixel. Then

* overlay ``= d[0][a] - d[1][a]``, which is half the difference in 1/512 pixel,
* TIS ``= d[0][a] + d[1][a]``, which is half the sum in 1/512 pixel.

No rounding is needed.

4 Correlation and fit
=====================

4.1 Scores
----------

The engine has LANES lanes (section 7). With search start ``s`` and window
``W`` of the target, lane ``k`` scores the candidate center ``c = s + k`` as

    score[k] = sum over rows r = 0..63 of sum over t = 1..W of p[r][c + t] * p[r][c - t]

where ``p[r][x]`` is pixel ``x`` of row ``r``, unsigned. A score fits in
28 bits (at most 768 products of 65025).

4.2 Peak and fraction
---------------------

The peak lane ``k`` has the highest score, the lowest such lane on a tie. With
``a = score[k-1]``, ``b = score[k]`` and ``c = score[k+1]``:

* ``D = 2b - a - c`` (never negative) and ``M = 128 (c - a)``,
* ``frac = sign(M) * floor((2 |M| + D) / (2 D))``, which rounds to nearest with
  halves away from zero and lies between -128 and 128.

The fraction is 0, and the ROI's FIT bit is set, when ``k`` is 0 or
LANES - 1 or when ``D`` is 0. The center is ``C = 256 (s + k) + frac`` in
1/256 pixel.

5 Registers
===========

The registers sit on the AXI4-Lite port at word-aligned byte addresses. They
are listed below. Reserved bits read 0.

======= ============= ===== ========== ===========================================
Address Name          Type  Reset      Fields
======= ============= ===== ========== ===========================================
0x00    CONTROL       W     0          bit 0 FLUSH, bit 1 CLEAR; reads 0;
                                       writing 0 does nothing
0x04    WINDOW        RW    12         bits 3:0 pairs in the window, 1 to 12
0x08    SEARCH_START  RW    12         bits 5:0 first candidate, 12 to 52 - LANES
0x0C    STATUS        R     0x00000004 see below
0x10    TARGETS       R     0          bits 15:0 targets emitted
0x14    DROPS         R     0          bits 15:0 ROIs dropped, held at 65535
                                       from revision 1.3
0x18    CONFIG        R     constant   bits 7:0 LANES, 15:8 12, 23:16 52 - LANES,
                                       31:24 12
======= ============= ===== ========== ===========================================

STATUS has the fields below. The sticky bits and the masks are cleared by
CONTROL.CLEAR and by core reset, and so are TARGETS and DROPS. DROPPED and
DROPS count an ROI when it is dropped, and FIT is set when the ROI is
fitted, which can be before its target is emitted.

===== =============== ===========================================================
Bit   Name            Meaning
===== =============== ===========================================================
0     BUSY            a slot is held, a pair is not free or the slice holds a word
1     OPEN            a target is open
2     INPUT_EMPTY     every beat accepted at the pins has been taken by the writer
3     BACKPRESSURE    sticky, ``res_tvalid`` was high and ``res_tready`` low at a
                      rising edge of ``core_clk``
4     DROPPED         sticky, an ROI was dropped
5     MISSING         sticky, a target was emitted with a missing ROI
6     FIT             sticky, a fitted ROI had its FIT bit set
7     STRAY           sticky, a beat was discarded while the port was idle
15:8  LAST_MISSING    MISSING mask of the last target emitted
23:16 LAST_DROPPED    DROPPED mask of the last target emitted
===== =============== ===========================================================

OPEN and INPUT_EMPTY change at the core_clk edge at which the writer takes a
beat. BUSY for the slot that an opening target takes, DROPPED, STRAY and
DROPS follow one core_clk cycle later.

STATUS, TARGETS and DROPS belong to the core, so a cfg reset leaves them as
they are. TARGETS counts a target when its fifth word enters the result
slice, and it wraps at 65536, because word 0 of each result carries its low
byte as the sequence number. DROPS counts up to 65535 and then holds 65535
until CONTROL.CLEAR or a core reset clears it. This holds from register-map
revision 1.3 (release 1.3), and in the releases before it DROPS wraps at
65536. A drop in the core cycle in which CLEAR acts is counted after the
clear, so DROPS restarts from 1, whether it stood at 65535 or below.

5.1 Writes and reads
--------------------

A write is taken when both ``csr_awvalid`` and ``csr_wvalid`` are high and no
response is waiting. ``csr_awready`` and ``csr_wready`` then rise together for
one cycle, and the response follows. A read is taken when ``csr_arvalid`` is
high and no read data is waiting, and ``csr_rdata`` follows with
``csr_rvalid``. A read returns the register as it stands at the cfg_clk edge
at which it is taken, when ``csr_arready`` rises, one cfg_clk cycle before
the address handshake. The responses are listed below.

========================================================= ==========================
Request                                                   Response
========================================================= ==========================
address unmapped or not word-aligned                      DECERR (11), no change, data 0
write to STATUS, TARGETS, DROPS or CONFIG                 SLVERR (10), no change
write with a strobe low                                   SLVERR (10), no change
write of a value out of range, or of a reserved bit set   SLVERR (10), no change
write of a legal value with all four strobes              OKAY (00), value written
read of a register                                        OKAY (00)
========================================================= ==========================

The checks are made in the order of the table, so an unmapped address
answers DECERR whatever its strobes. The whole 32-bit value is checked, so
WINDOW accepts 1 to 12 and SEARCH_START 12 to 52 - LANES. A FLUSH or CLEAR
write makes a strobe that is high for exactly one cfg_clk cycle and low for
at least one cycle after it, and the core acts on its rising edge, once: at
the core_clk edge after the write is taken, one core_clk cycle before the
address handshake. The core has taken a WINDOW or SEARCH_START value by the
time the write response is given.

5.2 Coincidences at the register port
-------------------------------------

The table below gives the outcome wherever requests meet.

=================================================== ===================================================
Case                                                Outcome
=================================================== ===================================================
write and read of one register taken in one cycle   the read returns the value before the write
read of STATUS as the core changes it               every bit sampled at one edge, each before or
                                                    after its own change
FLUSH and CLEAR in one write                        both act in the same core cycle
CLEAR as a target is emitted                        order free; the target is counted after or cleared
CLEAR in a cycle with res_tvalid high and           BACKPRESSURE is cleared and set again by the
res_tready low                                      stalled edge, as the other sticky bits are by
                                                    their events
request during cfg reset, or in the first cycles    waits with its valid high; taken once the reset
after it ends                                       has ended internally (section 6)
=================================================== ===================================================

6 Resets
========

Both resets are active low and both are synchronized to their own clock, on
assertion as well as release, by two flip-flops. Every register of a domain
is then reset synchronously, so nothing changes between clock edges and the
other domain never samples a register halfway through a reset. Both clocks
must run while a reset is asserted.

The internal reset follows the port after two edges of its clock, and the
registers take their reset values at the third edge after the port falls. A
pixel beat or a register request taken at that edge is lost with the rest of
the port's state, as a transaction in flight is. From the fourth edge after
the port falls to the third edge after it rises the port accepts nothing
(``pix_tready``, ``csr_awready``, ``csr_wready`` and ``csr_arready`` are 0)
and its outputs hold their reset values. A request that is still offered
when the reset ends is taken no later than the fourth edge after the port
rises.

The minimum lengths are listed below. Each covers the two-stage synchronizer,
one edge to reset the registers and a cycle of margin for a synchronizer that
resolves late.

============ ====================== ============================================
Reset        Minimum low time       What it clears
============ ====================== ============================================
core_rst_n   4 core_clk cycles      every bank pair, the target in flight, both
                                    slots, the result slice, STATUS, TARGETS,
                                    DROPS; the port then waits for a first beat
cfg_rst_n    4 cfg_clk cycles       WINDOW, SEARCH_START, the CONTROL strobes
                                    and the AXI4-Lite state; a transaction in
                                    flight gets no response
============ ====================== ============================================

A cfg reset alone leaves the core running. The open target keeps the WINDOW
and SEARCH_START it took, and a target that opens later takes the defaults.
A core reset alone leaves the register values. A FLUSH or CLEAR strobe that is
high while the core is in reset, or in the cycle in which its reset ends, is
lost.

7 Lane count
============

LANES is a parameter of the RTL, set once at the first synthesis within 24
to 40. The search range follows it: SEARCH_START runs from 12 to
52 - LANES, so every tap of every lane stays inside the row. CONFIG reports
the value built.
