Kosrae-FEC specification
========================

Kosrae-FEC is one soft-decision FEC decoder slice of a 400G coherent DSP. It
receives 64 four-bit LLRs per cycle at 1.125 GHz (72 Gb/s coded), decodes the
inner double-extended Hamming (128,119) code by Chase test-pattern search,
decodes the outer staircase code iteratively over a window of five blocks of
256 by 256 bits, and delivers the corrected payload to the deframer 64 bits per
cycle. The block is one flat hardened level, ``kosrae_fec``, in ASAP7, with
seven 256x256 and four 256x32 single-port SRAMs. The concatenated code follows
"Concatenated Code for 800 GbE & 1.6 TbE" (sections "Concatenated Code
Revisit" and "Implementation Example of Soft-Decision Decoding"), with the
staircase outer code and the eHamming(128,119) inner code that it names.

The port list, the configuration packets and the registers are given in the
interface specification.

Frame
-----

A FEC frame is 551 inner codewords, sent as 1,102 beats of 64 LLRs with
``llr_sof`` set on the first beat. Beats are qualified by ``llr_valid`` and may
have gaps. Codeword ``k`` of a frame occupies beats ``2k`` (LLRs 0 to 63) and
``2k+1`` (LLRs 64 to 127). LLR ``i`` of a beat is ``llr_data[4i+3:4i]``. Bit 3
of an LLR is the hard decision (1 means the code bit is 1) and bits 2:0 are its
reliability, 0 being the least reliable.

The 551 decoded codewords carry 551 x 119 = 65,569 bits. Bit ``j`` of the
information part of codeword ``k`` is bit ``119k + j`` of the frame. Frame bits
0 to 65,535 fill one staircase block in row order (bit ``256r + c`` is row
``r``, column ``c``) and bits 65,536 to 65,568 are padding, sent as zero and
ignored. One frame is one block, so a new block arrives every 1,102 cycles at
full rate.

Inner code
----------

The inner code is a (128,119) linear code with minimum distance 4. Its
parity-check matrix has one 9-bit column ``h(j)`` for each position ``j``:

- positions 0 to 118 (information) take, in increasing order, the 119 smallest
  9-bit values whose weight is odd and at least 3: 7, 11, 13, 14, 19, 21, 22,
  25, 26, 28 and so on, ending with 248, 251 and 253;
- position ``119 + i`` (parity, ``i`` = 0 to 8) takes the unit value ``1 << i``.

Every column has odd weight and all are distinct, so the distance is 4. The
syndrome of a hard-decision word is the XOR of ``h(j)`` over its set bits. The
encoder sets parity bit ``119 + i`` to bit ``i`` of the syndrome of the
information bits, so that every codeword has syndrome zero.

Chase decoding
~~~~~~~~~~~~~~

The decoder takes the ``L`` least-reliable positions (LRPs) of the 128, with
``L`` = 3, 4 or 5 for ``TEST_PATTERNS`` = 8, 16 or 32. Positions are ordered by
reliability and then by index, so LRP 0 is the lowest reliability at the lowest
index. Test pattern ``t`` (0 to ``2^L - 1``) flips LRP ``i`` where bit ``i`` of
``t`` is set.

For each pattern, ``s(t)`` is the hard-decision syndrome XOR the columns of the
flipped LRPs. A pattern gives a candidate only in two cases:

- When ``s(t)`` is zero, the candidate flips the pattern's positions.
- When ``s(t)`` equals ``h(j)`` for a single position ``j`` (columns are
  distinct), the candidate flips the pattern's positions and ``j``. Where
  ``j`` is one of the positions of the pattern it is flipped twice and stays
  as received.

Any other syndrome gives no candidate. The metric of a candidate is the sum of
the reliabilities of the positions that end up flipped. The candidate with the
lowest metric is decoded, ties going to the lower pattern index. When no
pattern gives a candidate, the hard decisions are passed on and the codeword is
counted in ``INNER_FAILS``. The decoder delivers the 119 information bits.

Outer code
----------

Field and positions
~~~~~~~~~~~~~~~~~~~

The field is GF(2^9) with the primitive polynomial ``x^9 + x^4 + 1``. An
element is 9 bits in the polynomial basis (bit ``i`` is the coefficient of
``a^i``, where ``a`` is a root of the polynomial). Component codewords have 512
positions. Position ``p`` from 0 to 510 has the locator ``a^(510-p)``, and
position 511 is the extension (overall parity) bit.

The syndrome of a word is 28 bits:

===========  ================================================
bits         content
===========  ================================================
8:0          S1, the sum of ``X`` over the set positions below 511
17:9         S3, the sum of ``X^3``
26:18        S5, the sum of ``X^5``
27           P, the parity of all 512 bits
===========  ================================================

``H(p)`` is the syndrome of a word with a single one at position ``p``. For
``p`` below 511 it holds ``a^(510-p)``, ``a^(3(510-p))``, ``a^(5(510-p))`` and
``P = 1``. ``H(511)`` is P alone. A syndrome word in a syndrome SRAM keeps bits
31:28 at zero.

Component code
~~~~~~~~~~~~~~

The component code is the extended BCH(512,484) code with ``t = 3``, whose
codewords are the words with a zero syndrome. Positions 484 to 510 carry the
27 parity bits of the BCH(511,484) code with generator
``g(x) = m1(x) m3(x) m5(x)`` (the minimal polynomials of ``a``, ``a^3`` and
``a^5``), where position ``p`` is the coefficient of ``x^(510-p)``. Position
511 makes the weight even. The minimum distance is 8.

Component decoding is bounded-distance. The decoder returns the unique set of
at most three positions whose ``H`` values sum to the syndrome, or failure when
there is none. A zero syndrome returns the empty set. Because the distance is
8, the set is unique whenever it exists, so this rule fixes the result of every
syndrome whatever algorithm computes it.

Staircase
~~~~~~~~~

Component codeword ``r`` of group ``i`` is column ``r`` of block ``i-1``
(positions 0 to 255, position ``j`` being row ``j``) followed by row ``r`` of
block ``i`` (positions 256 to 511, position ``256 + c`` being column ``c``).
Columns 228 to 255 of every row are its parity, so a block carries 256 x 228 =
58,368 payload bits. Payload bit ``228r + c`` of a block is row ``r``, column
``c``. The transmitter starts with an all-zero block before its first block.

A bit at row ``r``, column ``c`` of block ``i`` therefore lies in two
codewords: position ``256 + c`` of codeword ``r`` of group ``i``, and position
``r`` of codeword ``c`` of group ``i+1``.

Units
-----

==================  ======================  ==========================================================================
unit                instance                job
==================  ======================  ==========================================================================
input stage         ``u_llr_input``         registers the stream, pairs beats into codewords, checks frame length
Chase decoder       ``u_chase``             LRP search, all test patterns, lowest-metric candidate
staircase builder   ``u_builder``           packs rows, fills the SRAM, transfer, column pass, syndrome bank
syndrome store      ``u_synstore``          syndrome SRAMs, decoder reads, result sequencing, update read-modify-write
BCH decoders        ``u_bch0``, ``u_bch1``  one syndrome per cycle each, fixed latency
drain               ``u_drain``             hard-decision SRAMs, row-merged corrections, payload output
window control      ``u_window``            period count, phases of the window schedule
configuration link  ``u_cfg``               request and response packets, registers, counters
==================  ======================  ==========================================================================

Input stage
~~~~~~~~~~~

The stage registers ``llr_valid``, ``llr_sof`` and ``llr_data`` at the pins
and counts beats. It delivers one codeword of 512 bits, with a flag on
codeword 0 of a frame, at most once every two cycles. A frame must be 1,102
beats long. ``llr_sof`` on any beat but the first, or a 1,103rd beat without
``llr_sof``, is a frame error. The stage then raises the one-cycle
``restart`` that clears the chain (see Reset and restart) and counts the error
in ``FRAME_ERRORS``. A beat with ``llr_sof`` always starts a new frame, and
that frame is decoded even though it cut the previous one short. Beats before
the first ``llr_sof`` are dropped. Each frame that reaches 1,102 beats is
counted in ``FRAMES``.

Chase decoder
~~~~~~~~~~~~~

The decoder is pipelined for one codeword every two cycles. Its stages find the
LRPs, form the hard-decision syndrome, evaluate each test pattern in a
separate evaluator (syndrome, column match, metric with the 128-way
reliability lookup at the matched position) and pick the winner by a minimum
tree. It passes the frame-start flag along with each codeword and reports each
codeword without a candidate to the counter.

Staircase builder
~~~~~~~~~~~~~~~~~

The builder packs the 119-bit words into 256-bit rows and writes each row to
the filling SRAM as it completes. It also runs the two passes of the window
schedule over the newest complete block and holds the syndrome bank.

The bank is 256 entries of 28 flip-flops. Each entry has a clock gate, and in
any cycle all enabled entries XOR the same 28-bit operand, which is ``H(r)``
in the column pass or the delta of an update. In the transfer a clear loads
the enabled entry with zero instead, which leaves the entry known whatever it
held before. The transfer reads the entry through a 256-way multiplexer.

Transfer
  For ``r`` = 0 to 255: read row ``r`` of block ``n-1``, compute its row
  syndrome (the XOR of ``H(256 + c)`` over its set columns), add bank entry
  ``r``, clear the entry and send the sum to the syndrome store as word ``r``
  of group ``n-1``. In period 1 there is no group 0 to form, and the pass only
  clears the bank.

Column pass
  For ``r`` = 0 to 255: read row ``r`` of block ``n-1`` and XOR ``H(r)`` into
  every entry ``c`` whose column bit ``c`` is set. The bank then holds the
  first halves of group ``n``.

Syndrome store
~~~~~~~~~~~~~~

The store owns the four syndrome SRAMs. Group ``g`` lives in SRAM ``g mod 4``,
word ``r`` being codeword ``r``. Decoder 0 reads SRAMs 0 and 2 and decoder 1
reads SRAMs 1 and 3, so the two decoders never read one SRAM in the same
cycle. Each decoder sweeps addresses 0 to 255 of one of its SRAMs and then of
the other, passing over an SRAM whose group is not active, and sends each
syndrome read to its BCH decoder.

Each SRAM has one access per cycle, given in this order: the write of an
update, the read of an update, a transfer write, a decoder read. Decoders
therefore stall, never the input.

Results return after the BCH decoder's fixed latency and wait in a result
queue of their decoder. A decoder issues a read only while its queue has room
for every read in flight. The sequencer takes one result at a time, in the
order of the stale rule below, and turns each accepted result with ``m >= 1``
positions into ``m`` cycles of work:

- in its first cycle, the self update, in which codeword ``r`` of group ``k``
  XORs the syndrome that was read (the sum of the ``H`` values of its
  positions);
- in each cycle, for one position ``p``, the crossing update and the
  hard-decision flip (see Update rules).

Every update of a stored syndrome is an XOR done by read-modify-write in four
cycles: read, read data registered, XOR registered, write. Two updates to one
word never overlap. An update waits while another update to the same word is
between its read and its write.

BCH decoders
~~~~~~~~~~~~

Each decoder takes one 28-bit syndrome per cycle and returns, a fixed number
of cycles later (``BCH_LATENCY``), a failure flag, a count ``m`` from 0 to 3
and up to three positions in increasing order. It has no stall. The result
follows the bounded-distance rule of the component code.

Drain
~~~~~

The drain holds the seven hard-decision SRAMs and their port multiplexers. It
merges flips by row, writes each row back by one read-modify-write, and reads
the draining block to send its payload.

A flip names an SRAM, a row and a column. The drain keeps a short queue of row
masks. A flip to a row that has an entry not yet read joins its mask. A flip to
a row whose read-modify-write has started waits until the write is done. Each
entry reads its row, XORs the mask into it and writes it back.

The output reads block ``n-6`` row by row, drops columns 228 to 255 and sends
the 228-bit row payloads as 64-bit beats, payload bit ``64b + i`` of the block
on ``pay_data[i]`` of beat ``b``. Each block is exactly 912 beats, with
``pay_sof`` on beat 0. A beat is sent in any cycle where one is ready, and a
block leaves in 912 cycles or slightly more.

Window control
~~~~~~~~~~~~~~

Window control counts periods and steps the phases of the window schedule. It
tells the other units the period number ``n`` (mod 8 for groups, mod 7 for
hard-decision SRAMs), how many periods have passed since the last restart and
which phase runs.

Configuration link
~~~~~~~~~~~~~~~~~~

The link parses request packets, reads and writes the registers, and returns
one response packet per request, in order. The counters are in this unit.
A read of a counter clears it as well as a write, keeping an event of the
read's own cycle as the first count of the new value (``ID`` 0x4B460002). The
interface specification also gives the write-only rule of ``ID`` 0x4B460001.

Memories
--------

=====================  =====================  =====  ===============================================
instance               macro                  count  holds
=====================  =====================  =====  ===============================================
``u_hd_ram[0..6]``      fakeram7_256x256       7      one block each, row ``r`` at address ``r``
``u_syn_ram[0..3]``     fakeram7_256x32        4      one group each, codeword ``r`` at address ``r``
=====================  =====================  =====  ===============================================

Block ``b`` lives in hard-decision SRAM ``b mod 7``. In period ``n`` the SRAM
of block ``n`` fills, those of blocks ``n-5`` to ``n-1`` form the window, and
that of block ``n-6`` drains. Each macro sits behind a wrapper (``hd_ram``,
``syn_ram``) that holds the chip enable and the write enable low while
``scan_en`` is high. Read data is valid in the cycle after the read and is
registered before use. The only logic between a hard-decision SRAM and its
register is the consumer's read multiplexer, a 7-to-1 multiplexer that costs
about 60 ps at SS against the 240 ps of clock-to-output (218 ps plus its 10%
derate) and fits the stage budget.

The PDK's simulation models OR each write into the old word. The project's
models (``fakeram7_256x256`` and ``fakeram7_256x32`` in ``tb/models``) write
the new word as given, and sign-off is told to use them. Both macros have only
a typical-corner Liberty view, so all timing and power figures that involve
them are estimates.

Window schedule
---------------

Period ``n`` begins when the builder receives codeword 0 of the frame that
becomes block ``n``. Block ``n`` fills, blocks ``n-5`` to ``n-1`` form the
window, and block ``n-6`` drains. Groups ``n-4`` to ``n-1`` are decoded from
the syndrome SRAMs and the bank holds group ``n``, which is still being built.
Each period runs these phases in order.

1. Boundary. Group ``n-5`` retires. No decoder read is issued, and a result
   that the sequencer takes from a result queue in this phase is dropped
   without any change. The phase ends when every decoder pipeline, result
   queue, sequencer step, update queue, read-modify-write, bank update and
   queued flip is empty. Updates for group ``n-1`` that drain in this phase go
   to the bank, which still holds group ``n-1``. The phase takes at most 139
   cycles (see below).
2. Transfer (265 cycles). Group ``n-1`` moves from the bank and the rows of
   block ``n-1`` into SRAM ``(n-1) mod 4``, which group ``n-5`` has left, one
   word a cycle. Decoding of groups ``n-4`` to ``n-2`` resumes. The output of
   block ``n-6`` starts six cycles into the phase.
3. Column pass (263 cycles). The bank is built up as the first halves of
   group ``n``.
4. Decode. Group ``n-1`` becomes active, so that no correction changes block
   ``n-1`` while either pass reads it.

The transfer and the column pass of a period must end before the next period
begins. At full rate they take 528 of the 1,102 cycles, and input gaps only
lengthen a period. Assertions in the window control and the syndrome store
check it. No update of group ``n-1`` enters its SRAM before the transfer has
written all 256 words, so the transfer has the SRAM's every cycle and its
length does not depend on the load.

The output of block ``n-6`` starts seven cycles after the boundary ends and
takes 912 cycles, and at full input rate it must end before frame ``n+1``
begins, which comes 14 cycles before period ``n+1``. This leaves the boundary
at most 169 cycles at full rate. An assertion in the drain checks that the
output ends inside its period.

The boundary's length follows from the design and not from the load, because
the results still queued when it begins are dropped. Counting from its first
cycle:

- No read is issued, and a read's result reaches its result queue 13 cycles
  after the read (two registers and the BCH latency plus one), so every
  result is queued by cycle 13. Each decoder holds at most 14 results (its
  credit), and the sequencer drops one a cycle once it is free.
- The sequencer first finishes the result it holds, at most three work
  cycles. A work cycle waits for the window to settle (cycle 0 only), for a
  slot in an update queue (the queue frees one at least every four cycles),
  or for the flip register. The bank takes an update every cycle in this
  phase.
- The drain holds at most eight flips when the phase begins (four row
  entries, three in its input buffer and the flip register), and the held
  result adds at most three, so at most 11 row read-modify-writes remain.
  While the drain holds a flip, a row write completes at most 11 cycles after
  the last one: one cycle into the input buffer, one to take a row entry, up
  to three waiting for a following flip of the same row, the read, three
  cycles of read data and merge, one cycle that the fill may take from the
  write port (the fill writes at most one row in four cycles), and the write.
- The drain is empty while the held result still has work only when that
  result waits for the window or for an update queue, at most 16 cycles in
  all.

The last row write therefore falls in cycle 137 at the latest, its entry is
freed in the next cycle and the phase ends in the one after, so the boundary
lasts at most 139 cycles. The rest ends earlier: the held result has its last
work cycle once three row writes have freed room (cycle 52 at the latest),
the queued results are dropped by cycle 81, and each update queue, eight
updates a read-modify-write at most four cycles apart, is empty by cycle 87.
The output's limit of 169 cycles is met with 30 to spare, and the passes take
at most 1 + 139 + 265 + 263 = 668 of the 1,102 cycles of a period at full
rate. The testbench checks every boundary against 139 cycles.

A dropped result's codeword is read again on the next sweep while its group
is in the window. The results of group ``n-5`` that are queued when it
retires are lost, together with the corrections that they carry for blocks
``n-6`` and ``n-5``.

A period gives no fixed number of sweeps. A block whose groups were decoded for
fewer than four periods, as after ``OUTER_EN`` returns to 1, may leave with
errors that the code can correct.

Update rules
~~~~~~~~~~~~

A result of codeword ``r`` of group ``k`` with positions ``p`` produces these
changes, each a single XOR:

- self update: codeword ``r`` of group ``k`` XORs the syndrome that was read.
- ``p >= 256``: the bit is row ``r``, column ``p-256`` of block ``k``. Codeword
  ``p-256`` of group ``k+1`` XORs ``H(r)``.
- ``p < 256``: the bit is row ``p``, column ``r`` of block ``k-1``. Codeword
  ``p`` of group ``k-1`` XORs ``H(256+r)``.
- every position: the hard-decision bit is flipped by the drain.

The destination of a crossing update ``(g, x)`` depends on the phase:

- ``g`` retired or never formed (``g <= n-5``, or ``g`` below 1 after a
  restart): the update is dropped, since that group no longer exists. The
  hard-decision flip is still made, because its block is still in the window.
- ``g`` from ``n-4`` to ``n-2``: its SRAM.
- ``g = n-1`` before the transfer starts: the bank.
- ``g = n-1`` during the transfer: the sequencer waits until the transfer has
  written all 256 words, then the update goes to the SRAM.
- ``g = n-1`` after the transfer: its SRAM.
- ``g = n`` (only once group ``n-1`` decodes, after the column pass): the bank.

Stale results
~~~~~~~~~~~~~

A result is stale when its own codeword is named by any update that was
accepted after its syndrome was read, or that was still pending at that read:
queued, in a read-modify-write up to and including its write, held by the
sequencer but not yet queued, or waiting for the transfer. Every update that
the sequencer accepts marks, including a crossing update that is then dropped
because its group has retired, and the marking also reaches a read issued in
the same cycle. A stale result is dropped without any change and counted in
``STALE_DROPS``, and its codeword is read again on a later sweep. A result
taken during the boundary phase is dropped in the same way, and counted only
if it is stale.

The sequencer accepts results one at a time. When both result queues hold a
result, decoder 0 goes first on even cycles and decoder 1 on odd ones, and a
result's marking is done before the next result is taken. Of two decoders that
report the same lone error, only the first result is applied. Applying both
would flip the bit twice and undo the correction, although every syndrome
would stay consistent with its hard decisions, since a result's self update
equals the sum of the positions it flips.

Sequencing rules
~~~~~~~~~~~~~~~~

The protocol models (the Murphi models in ``model/murphi``) found each of the
following necessary, and the RTL follows them:

- An update of group ``n-1`` that waits during the transfer is released only
  when the transfer has written word 255 into the SRAM, not when the word has
  been handed over, and not when its own word is written. Released per word,
  updates of words already written took the SRAM's port from the transfer,
  two cycles each. The transfer phase ends when the store has taken the last
  word, and the release can follow in the column pass, once the store's
  transfer queue is empty.
- The boundary also waits for the bank update register, the flip register
  between the store and the drain, and the drain's row read-modify-write up
  to its write.
- A flip that arrives in the cycle its row is read, or while that row is in
  its read-modify-write, waits. Only a row still queued and unread can take
  another flip.
- The wait between two updates of one word includes the write cycle.

Hazards and their outcome
~~~~~~~~~~~~~~~~~~~~~~~~~

=========================================  ===========================================================
requests that meet                         outcome
=========================================  ===========================================================
two updates to one syndrome word           the second waits for the first's write; both are applied in order
update and decoder read of one word        the read's result is stale and dropped
decode result and the boundary phase       the result is dropped unapplied when the sequencer takes it
decode result and a later update           the result is stale and dropped
update for group ``n-1`` during transfer   waits until the transfer has written all 256 words
two flips to one row                       merged into one mask, or the second waits for the first's write
flip and drain read of one row             cannot meet: the boundary drains every flip of block ``n-6`` first
update and transfer write of one SRAM      cannot meet: the transfer's SRAM holds only group ``n-1``
=========================================  ===========================================================

Reset and restart
-----------------

``rst_n`` is active low and synchronous to ``clk``. It is registered at its pin
(``rst_q1``), and the internal reset ``rst`` is ``rst_q2``, one cycle later.
The ports are held off while any of ``rst_q1``, ``rst_q2`` and a third stage
``rst_q3`` shows reset. While they are held off, ``pay_valid``,
``cfg_in_ready`` and ``cfg_out_valid`` are 0, and ``llr_valid`` and
``cfg_in_valid`` are ignored. The ports therefore close one cycle before the
logic enters reset and open one cycle after it leaves, and no port accepts a
transfer while the logic behind it is in reset.

Reset clears every control register, every valid bit of the datapath, the
queues and the pipelines, the configuration registers and the counters. Data
registers that a valid bit qualifies, and the SRAM contents, are not cleared.
The bank is cleared before use by the clear pass of period 1, which loads every
entry with zero, so that a four-state simulation from unknown states has a
known bank from then on (integration notes, simulation).

A restart (a frame error) clears the same state as reset, except the
configuration registers and counters. After reset or restart the window is
empty. The first complete frame becomes block 0. Group 0 would pair it with an
unseen block and is never formed. Group 1 is formed in period 2, and payload
output begins with block 1, in period 7.

Clocks and modes
----------------

There is one clock port, ``clk``, and one clock domain. There are no
asynchronous crossings.

======  ============  ==========  ===================================
mode    clock         period      ``scan_en``
======  ============  ==========  ===================================
func    ``core_clk``  889 ps      0 (case analysis)
shift   ``scan_clk``  10 ns       1 (case analysis)
======  ============  ==========  ===================================

Every flip-flop is a scan flip-flop without asynchronous reset, in sixteen
chains stitched by placement. The last stage of the flow stitches them again
by leaf of the clock tree on the routed layout, keeping each chain's ports,
length and end flip-flops. ``scan_en`` enables every clock gate's test
input and gates each ``scan_out``, so that the scan outputs are 0 in
``func``. Clock gates are ``ICGx*_ASAP7_75t_R`` cells behind the
``clock_gate`` wrapper.

Parameters
----------

``TEST_PATTERNS`` (8, 16 or 32) is the only parameter of the top. It sets the
number of Chase evaluators and does not change throughput. The first synthesis
counted 80,057 cells at 16 patterns and 77,532 at 8, so the count nearest the
planned 50,000 is 8, and that is the default. The peak workload of the
reference model is a pre-FEC bit error rate of 6.4e-3 at 8 patterns, against
9.0e-3 at 16.

Size
~~~~

The planned size is the measured one. Cells of the synthesized netlist at 8
patterns, by unit, from the synthesis of layout R8 (commit 28f9a87), with the
SRAMs counted as cells:

=====================  ======  ==========
unit                   cells   flip-flops
=====================  ======  ==========
staircase builder      33,282  9,370
syndrome store         18,444  5,020
Chase decoder          11,937  2,188
drain                  8,063   1,438
BCH decoder 0          5,115   356
BCH decoder 1          5,055   356
input stage            2,145   786
configuration link     1,470   352
window control         67      13
top level              38      3
total                  85,616  19,882
=====================  ======  ==========

Without the eleven SRAMs the netlist has 85,605 cells.

The syndrome store is about four times the first estimate, mostly in its two
result queues of fourteen entries and its tag pipelines, which a decoder needs
to read at full rate while results wait for the sequencer. The bank accounts
for about 28,000 cells of the builder. Each bit is a flip-flop, an XOR and the
gate by which a clear loads zero (7,000 cells more than the clear by XOR that
came before it).

Unit interfaces
---------------

Every unit runs on ``clk`` and takes the internal reset ``rst`` (active high,
synchronous). ``restart`` is the one-cycle pulse of the input stage. Valid and
ready handshakes transfer in a cycle where both are 1. Shared constants and
the functions ``inner_column``, ``gf_mul``, ``gf_alpha_power`` and
``position_syndrome`` are in the package ``kosrae_pkg``.

Input stage to Chase decoder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================  =====  =====================================================
signal                        from   meaning
============================  =====  =====================================================
``cw_valid``                  input  a codeword; never in two consecutive cycles
``cw_first``                  input  with ``cw_valid``: codeword 0 of a frame
``cw_llr[511:0]``             input  LLR ``i`` at ``[4i+3:4i]``
``restart``                   input  one cycle: clear the chain
``frame_done``                input  one cycle: a frame reached 1,102 beats (``FRAMES``)
============================  =====  =====================================================

Chase decoder to builder
~~~~~~~~~~~~~~~~~~~~~~~~

============================  =====  =====================================================
signal                        from   meaning
============================  =====  =====================================================
``dec_valid``                 chase  119 decoded bits, at most every second cycle
``dec_first``                 chase  with ``dec_valid``: codeword 0 of a frame
``dec_bits[118:0]``           chase  information bit ``j`` at ``[j]``
``dec_fail``                  chase  with ``dec_valid``: no candidate (``INNER_FAILS``)
============================  =====  =====================================================

Window control
~~~~~~~~~~~~~~

``u_window`` starts period ``n`` when the builder takes a word with
``dec_first`` (``period_start``, a one-cycle pulse from the builder). Its
outputs are registers.

============================  ========  ==================================================
signal                        from      meaning
============================  ========  ==================================================
``period_start``              builder   one cycle: codeword 0 of a frame taken
``boundary_idle``             top       ``synstore_idle`` and ``drain_idle`` both 1
``xfer_done``                 builder   one cycle: the transfer's last word was taken
``colpass_done``              builder   one cycle: the column pass's last row was applied
``period_group[2:0]``         window    ``n`` mod 8
``period_slot[2:0]``          window    ``n`` mod 7
``period_age[2:0]``           window    ``n`` since the last restart, held at 7
``running``                   window    a period has started since reset or restart
``phase[2:0]``                window    ``PHASE_BOUNDARY``, ``PHASE_XFER``, ``PHASE_COLPASS``, ``PHASE_DECODE`` (``kosrae_pkg``)
============================  ========  ==================================================

A period start moves ``phase`` to ``PHASE_BOUNDARY``. The boundary ends in the
first cycle in which ``boundary_idle`` is 1. In period 0 the phase then goes
straight to ``PHASE_DECODE``. In later periods it goes to ``PHASE_XFER`` until
``xfer_done`` and to ``PHASE_COLPASS`` until ``colpass_done``.

Builder to drain (hard-decision SRAM ports)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================  ========  ==================================================
signal                        from      meaning
============================  ========  ==================================================
``fill_we``                   builder   write ``fill_data`` to row ``fill_addr`` of SRAM ``fill_slot``
``fill_slot[2:0]``            builder
``fill_addr[7:0]``            builder
``fill_data[255:0]``          builder   column ``c`` at ``[c]``
``pass_re``                   builder   read row ``pass_addr`` of SRAM ``pass_slot``
``pass_slot[2:0]``            builder
``pass_addr[7:0]``            builder
``pass_rdata[255:0]``         drain     the row, valid two cycles after ``pass_re``
============================  ========  ==================================================

The builder drives these from registers. By the schedule the fill, the passes,
the drain's corrections and the drain's output never use one SRAM in the same
cycle. The drain checks this with an assertion.

Syndrome store and builder
~~~~~~~~~~~~~~~~~~~~~~~~~~

============================  ========  ==================================================
signal                        from      meaning
============================  ========  ==================================================
``xfer_valid``                builder   a transfer word
``xfer_addr[7:0]``            builder   codeword
``xfer_data[27:0]``           builder   syndrome of group ``n-1``
``xfer_ready``                synstore
``bank_update_valid``         synstore  XOR ``bank_update_delta`` into bank entry ``bank_update_addr``
``bank_update_addr[7:0]``     synstore
``bank_update_delta[27:0]``   synstore
``bank_update_ready``         builder   0 while the transfer or the column pass uses the bank
============================  ========  ==================================================

In period 1 the builder sends no transfer words. In every other period from 2
on it sends exactly 256, in address order.

Syndrome store and BCH decoders
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================  ========  ==================================================
signal                        from      meaning
============================  ========  ==================================================
``flush``                     top       ``rst`` or ``restart``: clears the valid bits
``in_valid``                  synstore  a syndrome
``in_syndrome[27:0]``         synstore
``out_valid``                 bch       the result of the syndrome ``BCH_LATENCY`` cycles before
``out_fail``                  bch       no set of at most three positions
``out_count[1:0]``            bch       positions found, 0 when ``out_fail``
``out_position0[8:0]``        bch       the lowest position
``out_position1[8:0]``        bch
``out_position2[8:0]``        bch       the highest; unused positions are 0
============================  ========  ==================================================

Syndrome store to drain (flips)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================  ========  ==================================================
signal                        from      meaning
============================  ========  ==================================================
``flip_valid``                synstore  flip one hard-decision bit
``flip_slot[2:0]``            synstore  hard-decision SRAM
``flip_row[7:0]``             synstore
``flip_column[7:0]``          synstore
``flip_ready``                drain
``drain_idle``                drain     no flip queued or in a read-modify-write
``synstore_idle``             synstore  nothing in flight, queued or being sequenced
============================  ========  ==================================================

Counters and control
~~~~~~~~~~~~~~~~~~~~

============================  ========  ==================================================
signal                        from      meaning
============================  ========  ==================================================
``outer_enable``              cfg       ``CONTROL.OUTER_EN``: decoders may issue reads
``event_frame``               input     ``frame_done``
``event_frame_error``         input     ``restart``
``event_inner_fail``          chase     ``dec_valid`` and ``dec_fail``
``event_fix``                 synstore  a result with at least one position applied
``event_stale``               synstore  a stale result dropped
============================  ========  ==================================================

The top registers ``rst_n`` three times (``rst_q1`` to ``rst_q3``), drives
``rst`` from ``rst_q2``, and forms ``port_open`` as the AND of the three. Each
output valid or ready port is its unit's register ANDed with ``port_open``,
and each input valid is ANDed with ``port_open`` before its pin register.
``scan_out`` is 0 in the RTL, and scan insertion drives it from the chain ends
gated by ``scan_en``.

Budgets
-------

Stage budget
~~~~~~~~~~~~

A register-to-register stage at SS, 0.63 V, 100 C has the 889 ps period less
the 27 ps setup uncertainty, about 120 ps of clock-to-output, about 30 ps of
setup and a few picoseconds of derate on the clock paths below their common
point, which leaves about 705 ps. The 5% late derate on cells and nets turns
that into about 670 ps of logic and wire before derate, and the design is
pipelined to 650 ps so that placement and the tree have some margin. Every
SRAM output is registered before use. Its clock-to-output is 218 ps at the
typical corner and 240 ps with the 10% derate of a typical-only view, which
leaves an SRAM read stage about 400 ps for wire and the read multiplexer.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers, and every
port register stays within 30 ps of that mean.

==============  ===========  ===============================================  ============
interface       outside      inside (889 - outside - 27 ps)                   less
==============  ===========  ===============================================  ============
LLR input       320 ps       542 ps from pin to register                      setup, derate
payload         356 ps       506 ps from clock to pin                         clock-to-output, derate
configuration   480 ps       382 ps each way                                  setup or clock-to-output
reset           480 ps       382 ps from pin to ``rst_q1``                    setup, derate
scan (shift)    2 ns         7.97 ns                                          none that binds
==============  ===========  ===============================================  ============

Every port therefore has a register next to its pin with at most one gate
between them (the ``port_open`` AND).

Static drop
~~~~~~~~~~~

The limit is 3% of 0.63 V per rail at 1.25 times the peak workload's power,
which is 2.4%, or 15.1 mV, at the power of the workload itself. The flat
block owns the whole budget. Sign-off judges it at SS from the workload's
power, which has three parts:

=========================================  ===========================================================
part                                       source
=========================================  ===========================================================
standard cells                             Liberty at SS, with the workload's switching activity
each SRAM's Liberty power                  the macro's typical view: 2.69 pJ of clock-pin energy a
                                           cycle (3.03 mW at 1.125 GHz) and 0.13 mW of leakage, about
                                           3.2 mW a macro and 35 mW for the eleven
each SRAM's estimate                       6 mW per 256x256 macro and 1.5 mW per 256x32 macro, 48 mW in
                                           all, for one access per cycle
=========================================  ===========================================================

Sign-off adds the estimate of each macro to the Liberty power of that macro,
and the SRAMs then count about 83 mW, about 35 mW above the estimates alone.
The drop figure includes all three parts and rests on the SRAM estimates and
typical views.

Floorplan
---------

The outline is a rectangle of width to height 2:3 and is one of the sign-off
limits, with a die area that must lie between 65,215.0 and 65,216.5 um2. Its
core is sized so that standard cells and macros fill 53% of it at the
floorplan, from the synthesized netlist's area, and the die adds a core margin
of 2.16 um, with the width rounded up to 8 sites and the height to 8 rows. The RTL is frozen,
and with it the outline. The die is 208.224 by 313.2 um (65,216 um2, a ratio
0.28% under 2:3 after rounding). The core of 62,982 um2 held 12,252 um2 of
cells and 20,955 um2 of SRAMs at the freeze, 52.7% at the floorplan, and
holds 12,882 um2 of cells since the bank's clear loads zero (commit 28f9a87),
53.7%, within the point of utilization that the floorplan check allows. The
floorplan script still prints the outline that a changed netlist would need.
Later RTL changes need a reason from a report, a review or a failing test.
The only change since the freeze, the bank's clear, came from the failing
four-state run of the netlist from unknown states (records X1 and R8).

Data enters on the west edge and leaves on the east edge. The regions are
where the cells of layout R9 lie (``runs/units.png``):

=========  ================================================================================
region     content
=========  ================================================================================
west and   the builder with its bank in the west and the lower centre, the syndrome store
centre     and the two BCH decoders in the upper centre around the four syndrome SRAMs,
           which stand in two stacks of two whose pins face the store's logic, and the
           seventh hard-decision SRAM upright at the foot of the centre
south      the input stage and the Chase decoder along the south edge, from the seventh
           SRAM to the foot of the east columns, with the configuration link and part of
           the builder below the channel
east       six hard-decision SRAMs in two facing columns of three, the west column mirrored
           (MY) so that both columns' pins face a channel of 44 um that holds the drain, and
           the east column against the core's east edge
=========  ================================================================================

Layout R8 had a channel of 20 um and a strip of 24 um behind the east column.
Drain cells in that strip reached the channel only over the column on M6,
the one horizontal layer above a macro, and global routing overflowed at the
columns' pins and in the channel by 1,206 tracks (record R9). The east column
therefore stands against the core's east edge. In global placement the
channel takes cells up to 30% of its area, since the builder otherwise fills
it and its wiring meets the read data of the upper SRAMs there, and no cells
stand in the 3 um in front of each hard-decision SRAM's pins beyond its halo.

The first plan gave the input stage and the Chase decoder a west region beside
the LLR pins. Held there in a trial (record R9), they missed setup by 348 ps
after placement and overflowed global routing by 113 tracks, so they stay
where the placer puts them, along the south edge, and the LLR wires run from
the west pins along that edge.

The fakeram macros have all their pins on the left edge, on M4. A FinFET PDK
allows a macro to be mirrored or turned 180 degrees but not turned 90 degrees,
so every macro is R0, R180, MX or MY. Every macro has a halo, and macros sit on
the placement grid.

Pins are placed by interface: LLR on the west edge, payload on the east edge
near the channel's mouth, configuration, ``clk`` and ``rst_n`` on the south
edge (``clk`` and ``rst_n`` within 10 um of its centre), and scan on the north
edge.

M7 bands
~~~~~~~~

The chip routes three north-south bands across the block on M7. Each is one
ninth of the die width and is centred at one sixth, one half and five sixths of
the width. Each band carries a full-height routing blockage on M7, the grid
leaves its M7 straps out of them, and the LEF abstract shows them free. The
hard-decision channel runs from 128.7 to 172.8 um. Its west 33 um lie between
the second and third bands and keep every M7 track, and its east 11 um lie
under the third band.

Power grid
----------

The grid runs from the bumps down to the rails.

=====  =========================================================  ==========================
layer  straps                                                      vias to the layer below
=====  =========================================================  ==========================
M9     parallel straps, 1.6 um at 2.6 um, filling each bump's      cut pitch 0.114 um
       landing area, and straps of both nets in turn between the
       landing columns
M8     horizontal, 1.6 um at a 5.2 um pair pitch                   array
M7     vertical, 0.544 um at a 5.4 um pair pitch, outside the      array
       bands
M6     horizontal, 0.288 um at a 2.7 um pair pitch                 cut pitch 0.078 um
M5     vertical, 0.12 um at a 2.7 um pair pitch; over each SRAM    array
       a macro grid of M5 straps joins its M4 supply pins
M2     followpin rails                                             stacked to M5
M1     followpin rails                                             M1 to M2
=====  =========================================================  ==========================

No shape on M7, M8 or M9 is wider than 2 um, which is the PDK's width limit on
M8 and M9.

Bump map
~~~~~~~~

Bump sites form a 45 um array centred on the die. A site belongs to the block
when its 20 by 20 um landing area lies inside the die. A site is VDD where its
column index plus row index, counted from the lower-left site, is even, and
VSS otherwise. Each landing area is filled with parallel M9 straps of its net,
and only those landing pieces are the block's supply pins. The generator of the
bump map (``flow/bumps.py``) writes the sites, the straps and the feed points
from the die size, and sign-off is fed at one point on each landing strap.

Clock tree
~~~~~~~~~~

The tree is built from ``clk`` at the south centre with its wires estimated on
M5. The SRAMs' clock pins are taken off the net before the tree is built and
hung on the register tree's leaf nets afterwards, each through a BUFx8 of its
own, so that the SRAMs are clocked with the registers that talk to them. Port
registers must lie within 30 ps of the mean arrival.

The tree of layout R9 as built (``make report-clock`` on the routed database,
arrivals at SS midway between early and late):

=====  =====================================  =======  ===================  ==============
level  cells                                  loads    arrival at inputs    wire, mostly
=====  =====================================  =======  ===================  ==============
1      root BUFx12 at (90.9, 91.5) um, 95 um  3        31.9 ps              M7
       north of the ``clk`` pin
2      3 BUFx12                               7        91.0 to 95.1 ps      M6, M7
3      7 buffers                              43       142.0 to 150.0 ps    M6, M7
4      42 buffers and 1 clock gate            328      201.1 to 212.4 ps    M6, M7
5      62 buffers and 266 clock gates         881      240.0 to 275.1 ps    M5, M6
6      881 buffers, the leaves of the         12,774   290.6 to 335.5 ps    M2 to M5
       ungated flip-flops and the first
       below each gate
7      917 leaves behind the gates and 11     8,047    327.1 to 390.5 ps    M3, M4
       SRAM clock buffers
=====  =====================================  =======  ===================  ==============

The flip-flops see 363.6 to 403.5 ps, 373.9 ps on average, with 39.9 ps of
skew. The insertion delay is set by the number of stages. An ungated
flip-flop lies six buffers below the pin, and a gated one lies four buffers, a
clock gate and two buffers below it. A buffer stage costs 41 to 57 ps at SS
and a clock gate about 30 ps, and all the wire together adds 56 ps, of which
32 ps is the net from the pin to the root. The trunk, levels 1 to 4, fans out
by only two to ten at each level and brings the mean to 267 ps at the clock
gates. The leaves drive 19 flip-flops on average outside the gates and 9
behind them, within 12 and 24 um. The SRAM clock pins see 429 to 459 ps, 55 to
85 ps after the mean flip-flop, which gives their write ports setup time and
costs hold buffers at their inputs.

Three changes aimed at the depth were tried at the clock tree stage alone
(record R9) and dropped: a BUFx24 root at the ``clk`` pin (mean 4 ps earlier,
setup after the tree 10.4 ps against 22.3 ps, hold 2.8 ps against 7.9 ps),
BUFx16f and BUFx24 in the tree's cells (nine levels, no earlier), and leaves
of up to 24 flip-flops at a 50 ps slew (seven levels, no earlier).
