Kosrae-FEC design review
========================

The plan was reviewed against the requirements alone, by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the hazards of
the window schedule. Only faults shown by a failing case were kept. Each
row gives the case, its severity, the fix in the specification or the reason
for none, and the test or run that covers it. A second reading of the plan
added the rows R2-1 to R2-3, and the protocol models added M-1 to M-4, each a
trace that they found against the rules as first written. The register change
of release 1.1 added E-1 to E-6: its cases were worked through the interface
specification as revision 2 states it, each against the rules of both
revisions. The scan re-stitch, first an ECO of release 1.2 and now the
flow's last stage, added SR-1 to SR-5 from a reading of its plan, and SR-6 to
SR-8, hazards of the plan worked through it before its first run. XR-1 to
XR-3 cover the boundary phase and the drain's check of the output's period:
the transfer rule of release 1.3 added XR-1 and XR-2, and two faults of the
drain, each shown by a failing bench case, rewrote XR-1 and added XR-3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Codeword 5 of group k corrects position 300 (row 5, column 44 of block
       k). Sending the same delta H(300) to codeword 44 of group k+1, where
       the bit is position 5, makes its syndrome H(5)+H(300), and its next
       decode flips two bits for one error.
     - high
     - A crossing update carries the crossing position, H(r) for p >= 256 and
       H(256+r) for p < 256. The positions of the result itself go as one
       self update.
     - model unit test of the update arithmetic; bench ``workload`` decodes
       to zero errors
   * - DR-2
     - During the transfer, bank entry r has left the bank and its SRAM word
       is not yet written. An update for codeword r of group n-1 then reads
       the retired group's word or lands in the cleared entry, and is lost
       or moved into group n.
     - high
     - Updates for group n-1 wait during the transfer until their word has
       been written, then go to the SRAM.
     - Murphi pipeline model; bench ``directed`` case with row errors in
       block n-2
   * - DR-3
     - A solid 20 by 20 um M9 landing pad and wide M8 straps break the PDK's
       2 um width rule for M8 and M9 at every bump site.
     - high
     - Each landing area is filled with parallel M9 straps of at most 2 um,
       and no M7, M8 or M9 shape is wider than 2 um.
     - sign-off drc on the routed block
   * - DR-4
     - A stage given 820 ps of logic misses by about 165 ps once
       clock-to-output (120 ps), setup (30 ps), the clock derate and the 5%
       data derate are taken, and SLVT within 35% cannot recover it.
     - high
     - The stage budget is 650 ps. The 128-way lookups, the minimum tree and
       the BCH stages are pipelined to it.
     - placed timing at SS with scan, clock gates, OCV and uncertainty;
       sign-off setup
   * - DR-5
     - Three pipelined read-modify-writes of one 256-bit row without a write
       mask each write back the unflipped row plus their own bit, so two of
       three flips are lost while the syndromes record them.
     - medium
     - The drain merges flips per row into one mask and one read-modify-write,
       and a flip to a row in flight waits for its write.
     - Murphi pipeline model; bench ``directed`` case with three errors in one
       row half
   * - DR-6
     - Two errors at LRPs and one elsewhere leave the empty pattern an odd
       syndrome that matches no column. Keeping it with metric 0 passes three
       errors on. Read literally, the plan also rejected the zero syndrome of
       an error-free word.
     - medium
     - A candidate needs a syndrome of zero or one equal to a column of H. A
       position flipped twice counts as unflipped.
     - model unit tests of the Chase rule; bench ``clean`` and ``workload``
   * - DR-7
     - The retiring group's last results finish after the boundary. A self
       update lands in the freed SRAM, which now belongs to group n-1, and a
       flip for block n-6 arrives after the drain has read its row.
     - medium
     - The boundary phase issues no decoder read and ends only when every
       pipeline, queue and read-modify-write is empty.
     - Murphi model; bench ``directed`` case with a dense patch at a block's
       end
   * - DR-8
     - After a restart on a short frame the bank still holds the old chain's
       first halves, and queued corrections of the old chain land in reused
       SRAMs.
     - medium
     - Reset and restart clear every valid bit, queue and pipeline, and the
       clear pass of period 1 empties the bank before the first column pass.
     - bench ``reset`` and ``frame_errors`` runs
   * - DR-9
     - A request header is accepted, reset follows, and the request's data
       word with ``cfg_in_last`` is parsed as a header. A response cut by
       reset leaves an unterminated packet.
     - medium
     - ``cfg_in_sop`` and ``cfg_out_sop`` mark first words. After reset the
       parser drops words until a start of packet, and a receiver discards a
       packet without its last word.
     - bench ``config`` run with a packet cut by reset
   * - DR-10
     - The PDK's macro models OR each write into the old word, so clearing a
       bit fails in simulation and a transfer ORs onto the old group.
     - medium
     - The project's macro models write the new word, and sign-off is given
       them.
     - bench on RTL and sign-off gate simulation
   * - DR-11
     - A bank bit with its own next-state logic and a 256-way read costs about
       4 cells, which puts the slice at 70,000 cells or more against 57,000
       planned.
     - medium
     - Each bank entry has a clock gate and all entries XOR one shared
       operand, about 2 cells a bit, and 3 since a clear loads zero (so that
       a four-state simulation from unknown states clears the bank). The
       planned size is corrected to the first synthesis, and again to each
       synthesis after an RTL change.
     - first synthesis cell count per unit (runs/)
   * - DR-12
     - With the SRAM cluster 94 um wide and the Chase region a third of the
       die, the centre strip was 42 um wide and over 70% full while the west
       third was under 20% full.
     - medium
     - Region widths are derived from the synthesized area of each unit.
     - placement density map and global-route congestion (runs/)
   * - DR-13
     - ``rst_n`` arrives 480 ps after the edge. Gating ``cfg_in_ready`` from
       the pin in the same cycle needs 960 ps, and a registered reset lets the
       logic accept a word in the cycle it enters reset.
     - medium
     - ``rst_n`` is registered at its pin, and the ports close one cycle
       before the logic enters reset and open one cycle after it leaves.
     - bench ``reset`` run with an access in the first open cycle; sign-off
       timing of the reset path
   * - DR-14
     - Hold buffers were not counted. The 2,030 SRAM input pins need about
       50 ps of hold each, and scan took about 800 hold buffers per 2,900
       flip-flops in this PDK.
     - low
     - About 5,000 hold and repair buffers are allowed for in the outline.
     - routed cell count and hold at FF
   * - R2-1
     - Block k has one error at row r, column c. Decoder 0 reads codeword r of
       group k and, before its result returns, decoder 1 reads codeword c of
       group k+1. If both results are applied the bit flips twice, both
       syndromes return to their old values, and the error can survive every
       sweep.
     - high
     - A result is stale if an update to its codeword was queued at its read
       or accepted after it. Stale results are dropped, and results are
       accepted one at a time.
     - Murphi models; bench ``directed`` case with lone errors,
       ``patches`` with ``STALE_DROPS`` and ``OUTER_FIXES`` checked exactly,
       ``queued``, whose reads meet an update waiting in the queue of each
       of the four syndrome SRAMs, and ``resume``, whose stale row results wait
       in decoder 0's result queue, both with ``OUTER_FIXES`` checked
       exactly
   * - R2-2
     - The seventh hard-decision SRAM turned 90 degrees cannot be made in a
       FinFET process, and upright in the same place it does not fit beside
       three stacked macros.
     - high
     - Only R0, R180, MX and MY are used. The seventh SRAM stands upright at
       the foot of the centre region.
     - floorplan check in CI (macro orientation)
   * - R2-3
     - Between the boundary and the transfer, an update for group n-1 has no
       destination. Sent to the SRAM it changes the retired group's word,
       which the transfer overwrites. Held for the transfer, such updates can
       fill the queues so that the boundary never ends.
     - medium
     - Updates for group n-1 go to the bank until the transfer starts, and
       the boundary drains them before the transfer starts.
     - Murphi message model (boundary with full queues); bench ``workload``
   * - M-1
     - A result is accepted and, while the sequencer still holds its crossing
       update, the other decoder reads the crossing word. The read is not
       stale by the first rule, and its result flips the corrected bit back.
     - high
     - A pending update includes one held by the sequencer or waiting for the
       transfer, and each accepted update also marks a read issued in the same
       cycle.
     - Murphi pipeline model; bench ``workload`` and ``patches``
   * - M-2
     - Groups n-5 and n-4 both hold a lone error's two codewords at the
       boundary. Group n-4's crossing update to the retired group is dropped
       and marks nothing, so group n-5's result flips the bit back.
     - medium
     - A dropped crossing update still marks results stale.
     - Murphi message model
   * - M-3
     - An update for word x of group n-1 is released when the transfer hands
       the word over. Updates outrank the queued transfer write, so the update
       reads the retired word and is lost.
     - high
     - The wait ends when word x has been written into the SRAM.
     - Murphi pipeline model; assertion in the syndrome store
   * - M-4
     - A flip joins its row in the cycle the row is read, and is lost in the
       write-back.
     - medium
     - Only a queued, unread row takes another flip. A flip to a row in its
       read-modify-write waits.
     - Murphi pipeline model; bench ``directed`` (three flips in one row)
   * - E-1
     - A read of ``FRAMES`` executes in B+2, the cycle in which the frame's
       count arrives. A clear that loads 0 in the read's execute cycle loses
       that frame: the read returns the count up to B+1 and the next read
       starts from 0.
     - high
     - The event of the execute cycle is counted into the new value, so the
       counter holds 1 after the read. A clearing write keeps revision 1's
       rule and drops that event, as the interface specification states.
     - bench ``overload`` and ``chase`` (reads and clearing writes of
       ``FRAMES`` and ``INNER_FAILS`` timed to event cycles, counted and
       required); bench ``workload`` (polling, sums against the model's
       totals)
   * - E-2
     - A read header is accepted without ``last`` and a new ``sop`` follows.
       A clear tied to the accepted header would clear a counter whose value
       is never returned.
     - medium
     - A read clears only when it executes, in the cycle after its last word.
       An abandoned read has no response and clears nothing.
     - bench ``overload`` and ``chase`` (a ``FRAMES`` read cut by a
       ``SCRATCH`` read, then the sums)
   * - E-3
     - A read of ``INNER_FAILS`` with one extra word gets bit 9. The words
       table gave read data as 0 when bit 8 or 9 is set, while the cases
       table said that a read with extra words still returns its data. Under
       revision 2 that read clears the counter, so a 0 in its data word would
       lose every event it held.
     - medium
     - Read data is 0 only when bit 8 is set. A read with extra words returns
       its data and clears, as revision 1's logic already returned it.
     - bench ``overload`` and ``chase`` (the value read with an extra word
       enters the sums)
   * - E-4
     - Reset falls while a counter read's response is being sent. The read
       has executed and cleared the counter, and the receiver discards the
       cut response, so its value never arrives.
     - low
     - None needed: the reset clears every counter in any case, so no event
       is lost beyond what the reset itself clears.
     - bench ``reset`` and ``config`` (responses cut by reset)
   * - E-5
     - A counter read is transferred in the first cycle with the ports open
       after a reset. It executes in the next cycle, when the counters hold
       only events since the logic left reset.
     - low
     - None needed: the read follows the usual rule and returns that count,
       normally 0.
     - bench ``chase`` and ``overload`` (a ``FRAMES`` read in the first open
       cycle after reset); bench ``reset``
   * - E-6
     - Software written for revision 1 reads a counter and then writes to
       clear it. Under revision 2 the read has cleared it already, and the
       write drops the events that arrived between the two requests.
     - low
     - ``ID`` tells the revisions apart (0x4B460001, 0x4B460002), and the
       interface specification gives both rules under their values.
     - bench ``overload`` and ``chase`` (``ID`` read between counter reads)
   * - SR-1
     - Ordering by leaf changes the successor of nearly every flip-flop, so
       about 19,900 output nets lose one scan load and gain another, and
       sign-off counted 1.67 changed nets per touched net in release 1.1's
       ECO. Goals bounded from 1,550 leaf crossings and 8,346 removed cells
       fall short by ten times, and could not be widened after the first run.
     - high
     - The re-stitch is the flow's last stage, so sign-off sets no goals on
       the cells and nets that it changes. The stage lists them in
       ``final/restitch_changes.txt``.
     - record E2 (the ECO of release 1.2, whose goals came from a trial)
   * - SR-2
     - Hold repaired before the reroute rests on the route estimate, which
       read hold 30 ps better than extraction at FF in release 1.0. A
       crossing hop left at 0 to +10 ps on the estimate reads negative at
       sign-off, against release 1.1's +14.4 ps.
     - high
     - The re-stitch stage reroutes, extracts, and pads each scan input
       under 6 ps of hold at SS, TT or FF with delay cells beside its
       flip-flop, then reroutes and extracts again until none is under.
     - sign-off hold at SS, TT and FF in both modes; the stage's hold
       rounds
   * - SR-3
     - Release 1.1's worst setup path (+23.1 ps) is the configuration
       counter's increment, launched by a scan flip-flop's ``QN``. A scan
       branch a few um longer on that net costs about 1.2 ps per um at SS and
       takes the slack below the +23.1 ps floor.
     - medium
     - Flip-flops that launch paths within 30 ps of the worst slack keep
       their successor and the hop between them as it is, so that their
       output nets keep their wires. The re-stitch stage finds them on its
       own extracted timing of the routed database. A chain's first
       flip-flop, or one whose successor ends a chain, cannot keep its hop
       while the chain ends stay, and its hop is rewired like any other; the
       stage lists each one in its log.
     - sign-off setup at SS
   * - SR-4
     - In ``shift`` each chain's first and last flip-flop are the port
       registers of ``scan_in`` and ``scan_out``, held to 30 ps from the mean
       clock arrival. Ends chosen by tree order can land in the latest gated
       leaves, about 30 ps from the mean.
     - medium
     - Each chain keeps the first and last flip-flop that placement gave it,
       and the gate at each ``scan_out`` stays.
     - sign-off port skew in both modes
   * - SR-5
     - A new full layout that orders chains only after the tree has no
       chains at placement, where CI's floorplan and scan checks run, so CI
       fails.
     - low
     - The flow stitches by strip at placement, where CI's checks run, and
       stitches again by leaf in its last stage, on the routed database.
       Re-stitching right after the tree, before the hold repair of the tree
       and route stages, would spare the hold buffers that the strip chains
       take there, and is not done.
     - CI's placed-design checks (floorplan, scan shift); ``make
       check-targets`` on the final layout
   * - SR-6
     - A hop joins flip-flops behind different clock gates. In ``shift``
       every gate passes the clock, since ``scan_en`` drives their test
       enables, but the flow's timing passes no edge through a gate whose
       test enable is held at 1 and leaves those flip-flops untimed. In
       ``func`` a gate can stop the capturing flip-flop's clock while the
       launching one runs.
     - medium
     - The re-stitch stage times every scan input in ``func``, where the
       gates' enables are free and each gate adds the delay it adds in
       ``shift``. In ``func`` the scan input is deselected, so a stopped
       capture clock changes no state. The tree order keeps a gate's leaves
       together.
     - sign-off hold in ``shift`` at SS, TT and FF; ``make check-scan``
       (shift through every chain of the final netlist)
   * - SR-7
     - A flip-flop's position parity changes with the new order, so its
       ``QN`` holds the complement of what release 1.1's chain list gives
       for it. Patterns written for the old list load 9,910 of the 19,882
       flip-flops inverted.
     - medium
     - The re-stitch stage writes a new chain list with each flip-flop's
       inversion against ``scan_in``, and it is the hand-off view. Chain
       lengths and the inversion at each ``scan_out`` stay as placement gave
       them.
     - ``make check-scan`` with the final list; the fault
       ``chain_list_stale`` (the placement's list on the final netlist must
       fail)
   * - SR-8
     - The analysis times a scan input's hold in ``func`` too, with
       ``scan_en`` low: release 1.1's worst ``func`` hold at FF is a scan
       input. A hop that meets hold in ``shift`` alone still fails sign-off.
     - medium
     - The re-stitch stage's hold rounds read each scan input's worst hold
       over SS, TT and FF on the ``func`` constraints.
     - sign-off hold in ``func`` at SS, TT and FF
   * - XR-1
     - The output of block ``n-6`` starts after the boundary and takes 912
       cycles, and at full rate must end before frame ``n+1`` begins, so the
       boundary may take at most 169 cycles. With the boundary waiting until
       every queued result had been applied, a full-rate load of 384 errors
       a block, each column codeword correcting three bits in three rows,
       held it to 177 to 244 cycles in the two periods after ``OUTER_EN``
       returned to 1: the output of block ``n-6`` ran into the fill of block
       ``n+1``, and 446 payload bits that were right at the inner decoder's
       output left flipped.
     - high
     - A result that the sequencer takes during the boundary is dropped
       without any change, and its codeword is read again on a later sweep
       while its group is in the window. The Window schedule derives a bound
       of 139 cycles from the queues, the drain's row work and the held
       result, 30 cycles inside the output's limit. The drain's assertion
       checks in every run that the output ends inside its period.
     - bench ``heavy`` (that load, with ``OUTER_EN`` off for two periods in
       four: no bit sent right may leave wrong) and ``toggle`` (a lighter
       load that must decode exactly); the testbench's check of every
       boundary against 139 cycles;
       the fault ``boundary_applies_results``, which the bench must fail
   * - XR-2
     - The sequencer can hold a result outside both queues' credit when the
       boundary begins, so a bound that counts only the queued results is
       short by that result's work.
     - low
     - The held result is finished during the boundary, and the Window
       schedule's bound counts its three work cycles and three row writes.
     - reading of the reader's credit and the sequencer
   * - XR-3
     - A restart that cuts a block being sent clears the period slot. In a
       period whose slot is not 0, the drain's check that the output ends
       inside its period compared the cleared slot with the last one in the
       cycle after the restart and failed on legal input.
     - medium
     - The check passes over the cycle after a restart, in which the slot
       can change only by the restart.
     - bench ``cut`` (a restart that cuts block 3 in period 9, slot 2); the
       fault ``period_check_restart``, which the bench must fail
