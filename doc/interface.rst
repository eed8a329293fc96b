Kosrae-FEC interface
====================

Kosrae-FEC has one clock, one reset, a 256-bit LLR input stream, a 64-bit
payload output stream, a 32-bit configuration link and a scan port. All ports
are synchronous to the rising edge of ``clk`` and registered next to their pins.
A valid-qualified stream transfers a beat in each cycle where valid is 1. A
valid/ready link transfers a word in each cycle where both are 1.

Ports
-----

=======================  ====  =====  =====  ==========================================================
port                     dir   width  edge   description
=======================  ====  =====  =====  ==========================================================
``clk``                  in    1      south  ``core_clk`` (889 ps) in ``func``, ``scan_clk`` (10 ns) in ``shift``
``rst_n``                in    1      south  synchronous reset, active low
``llr_valid``            in    1      west   a beat of 64 LLRs
``llr_sof``              in    1      west   with ``llr_valid``: first beat of a frame
``llr_data``             in    256    west   LLR ``i`` at ``[4i+3:4i]``
``pay_valid``            out   1      east   a payload beat
``pay_sof``              out   1      east   with ``pay_valid``: first beat of a block's payload
``pay_data``             out   64     east   payload bits
``cfg_in_valid``         in    1      south  request word valid
``cfg_in_ready``         out   1      south  request word accepted
``cfg_in_sop``           in    1      south  first word of a request packet
``cfg_in_last``          in    1      south  last word of a request packet
``cfg_in_data``          in    32     south  request word
``cfg_out_valid``        out   1      south  response word valid
``cfg_out_ready``        in    1      south  response word accepted
``cfg_out_sop``          out   1      south  first word of a response packet
``cfg_out_last``         out   1      south  last word of a response packet
``cfg_out_data``         out   32     south  response word
``scan_en``              in    1      north  0 in ``func``, 1 in ``shift``
``scan_in``              in    16     north  scan chain inputs
``scan_out``             out   16     north  scan chain outputs, 0 while ``scan_en`` is 0
=======================  ====  =====  =====  ==========================================================

LLR input
---------

A frame is exactly 1,102 beats, the first with ``llr_sof``. Gaps in
``llr_valid`` are allowed anywhere. An LLR is sign and magnitude, with the
hard decision in bit 3 and the reliability in bits 2:0. The input has no
back-pressure and is never stalled.

=========================================  ============================================================
input condition                            outcome
=========================================  ============================================================
``llr_sof`` on the first beat after a      a new frame; the previous frame, if 1,102 beats long, was counted
complete frame                             in ``FRAMES``
``llr_sof`` inside a frame                 frame error: the chain restarts, the frame so far is dropped and
                                           the beat starts a new frame; ``FRAME_ERRORS`` counts it
a 1,103rd beat without ``llr_sof``         frame error: the chain restarts and beats are dropped until the
                                           next ``llr_sof``
beats before the first ``llr_sof`` after   dropped, no error
reset or a long-frame error
=========================================  ============================================================

A restart empties the window. The first complete frame after it becomes block
0, and payload output resumes with block 1, six frames after block 0. A
restart cuts off a block that is being sent: no beat of it follows cycle E+2,
where E is the cycle of the beat that shows the error.

Payload output
--------------

Each block gives 912 beats, the first with ``pay_sof``. Payload bit
``64b + i`` of a block, which is row ``r = (64b + i) div 228``, column
``(64b + i) mod 228`` of the block, is ``pay_data[i]`` of beat ``b``. The
output has no back-pressure. In period ``n`` the block ``n - 6`` is sent,
starting after the period's boundary phase. A block begins 20 cycles plus
the boundary after the cycle in which codeword 0 of frame ``n`` has its second
beat transferred. The boundary lasts at most 139 cycles (specification,
Window schedule), so a block begins at most 159 cycles after that cycle, and
at full input rate it ends at least 30 cycles before frame ``n+1`` begins.
Its beats follow in consecutive cycles except where the row read falls
behind.

At full input rate a block leaves every 1,102 cycles, one inner codeword every
two cycles.

Configuration link
------------------

Requests arrive on ``cfg_in_*`` and responses leave on ``cfg_out_*``. A
packet is the words from one with ``sop`` to the next with ``last`` (one word
may have both). Requests are executed one at a time, in order, so a later
request sees the effect of an earlier one.

Let T be the cycle in which a request's last word is transferred. The request
executes in T+1. A read returns the register value of T+1, so a counter
includes the events up to T, and a write takes effect from T+2. The first
response word is offered in T+2. ``cfg_in_ready`` is 0 from T+1 through L+1,
where L is the cycle in which the response's last word is transferred, and 1
in L+2, so no request word arrives while a response is pending.
``cfg_in_ready`` is 1 at most every second cycle, so the link takes at most
one request word every two cycles.

Both ``cfg_out_ready`` and the response word are registered at the pins, so a
response word is offered for one cycle at a time. ``cfg_out_valid`` is 0 in
the cycle after each offer. Each offer, of the next word or again of a word
not taken, comes two cycles after the previous offer, so a response leaves at
most one word every two cycles. After a reset ``cfg_in_ready`` is 1 in the
first cycle in which the ports are open.

Request and response words
~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ============  ==============================================================
word            bits          content
==============  ============  ==============================================================
header          31:24         opcode: ``0x01`` read, ``0x02`` write
header          23:8          ignored
header          7:0           register address
write data      31:0          value
response        31:24         ``0x80`` OR the request's opcode
response        23:10         zero
response        9             malformed request
response        8             address not mapped, or write to a read-only register
response        7:0           register address
read data       31:0          register value, 0 when bit 8 is set
==============  ============  ==============================================================

A read request is one word (``sop`` and ``last``) and its response two words
(header with ``sop``, data with ``last``). A write request is two words (header
with ``sop``, data with ``last``) and its response one word (``sop`` and
``last``).

=============================================  ==========================================================
case                                           outcome
=============================================  ==========================================================
unknown opcode                                 response header only (``sop`` and ``last``), opcode ``0x80`` OR the
                                               request's, bit 9; bit 8 is 0
write header with ``last``                     no write; response with bit 9, and bit 8 as the address gives
more words than the opcode allows              extra words up to ``last`` dropped; a read still returns its
                                               data and a write still writes its first data word; bit 9
``sop`` inside a packet                        the old packet is abandoned without a response; the word
                                               starts a new packet
words without ``sop`` outside a packet         dropped, no response
reset while a request packet is arriving       the part before reset is lost; after reset words are
                                               dropped until the next ``sop``
reset while a response is being sent           the response stops; the receiver discards a packet without
                                               ``last``
write then read of one register                the read returns the written value
event in the cycle a counter's clearing write  not counted
executes
event in the cycle a counter's read executes   revision 1: counted, and returned by the next read;
                                               revision 2: not returned, and counted into the cleared
                                               counter, which then holds 1
=============================================  ==========================================================

Registers
~~~~~~~~~

=======  ================  ======  ============  =========================================================
address  name              access  reset         description
=======  ================  ======  ============  =========================================================
0x00     ``ID``            RO      see below     block identifier and revision
0x01     ``CONTROL``       RW      0x00000001    bit 0 ``OUTER_EN``: outer decoding runs; other bits read 0
0x02     ``FRAMES``        RC      0             frames of exactly 1,102 beats
0x03     ``FRAME_ERRORS``  RC      0             restarts on a frame error
0x04     ``INNER_FAILS``   RC      0             inner codewords without a Chase candidate
0x05     ``OUTER_FIXES``   RC      0             component decode results applied
0x06     ``STALE_DROPS``   RC      0             component decode results dropped as stale
0x07     ``SCRATCH``       RW      0             no function
=======  ================  ======  ============  =========================================================

RC registers are 32-bit counters that wrap. How they clear depends on the
revision, which ``ID`` gives. With ``OUTER_EN`` at 0 no component decoding is
issued, and the payload is the inner decoder's output.

===========  ============  ==========================================================================
``ID``       release       counters
===========  ============  ==========================================================================
0x4B460001   1.0           a write of any value clears a counter; a read has no side effect
0x4B460002   1.1 and 2.0   a read clears a counter as well as a write, so that reads in a row lose no
                           event
===========  ============  ==========================================================================

In both revisions a write to a counter executes in T+1 and the counter is 0
from T+2, and an event in T+1 is not counted. In revision 2 a read of a counter
returns its value of T+1 (the events up to T) and clears it in T+1, and an
event in T+1 is counted into the new value, so the counter is 1 from T+2 if an
event falls in T+1 and 0 otherwise. The sum of the values read and the final
value is then the number of events. A read clears only when it executes: a
read abandoned by a new ``sop`` clears nothing, and a read with extra words
returns its data and clears. A read of ``ID``, ``CONTROL`` or ``SCRATCH``, or
of an address that is not mapped, changes no register.

An event reaches its counter at a fixed number of cycles after the input that
causes it, in both revisions. ``OUTER_FIXES`` and ``STALE_DROPS`` follow the
outer decoding schedule and are given as totals over a stream.

=================  ===========================================================================
counter            the event counts in cycle
=================  ===========================================================================
``FRAMES``         B+2, where B is the cycle in which the frame's 1,102nd beat is transferred
``FRAME_ERRORS``   E+2, where E is the cycle of the beat that shows the error
``INNER_FAILS``    C+12 at 8 and 16 test patterns and C+15 at 32, where C is the cycle in which
                   the codeword's second beat is transferred
=================  ===========================================================================

A codeword of a frame that a restart drops is counted in ``INNER_FAILS`` only
if its cycle C+12 (C+15 at 32 test patterns) is at most E+2, where E is the
cycle of the beat that shows the error.

Reset
-----

``rst_n`` is sampled on the rising edge. If it is first sampled low at an
edge, the ports are closed from the cycle that this edge begins, one cycle
before the logic enters reset. If it is first sampled high again at edge k,
they are open from the cycle that edge k+2 begins, one cycle after the logic
leaves reset. While closed, ``pay_valid``, ``cfg_in_ready`` and
``cfg_out_valid`` are 0 and ``llr_valid`` and ``cfg_in_valid`` are ignored. A
reset clears the configuration registers and counters, empties the window and
drops any frame in progress. The first cycle with the ports open can carry a
transfer.

Scan
----

In ``shift`` mode the sixteen chains shift from ``scan_in[i]`` to
``scan_out[i]`` on ``clk``. Each chain's length and inversions are written by
the layout flow with the chain list.
