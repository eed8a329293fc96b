diff -ruN a/model/murphi/Makefile b/model/murphi/Makefile
--- a/model/murphi/Makefile
+++ b/model/murphi/Makefile
@@ -70,7 +70,7 @@
 	$(call refute,pipeline-step-words,syndrome_pipeline.m,MARK_STEP_WORDS=false,,$(STALE_READ))
 	$(call refute,pipeline-same-cycle,syndrome_pipeline.m,MARK_SAME_CYCLE=false,,$(STALE_READ))
 	$(call refute,pipeline-dropped-words,syndrome_pipeline.m,MARK_DROPPED_WORDS=false,,$(STALE_READ))
-	$(call refute,pipeline-wait-taken,syndrome_pipeline.m,WAIT_FOR_WRITE=false,,update reads a word that the SRAM does not hold)
+	$(call refute,pipeline-transfer-port,syndrome_pipeline.m,WAIT_FOR_TRANSFER_END=false,,transfer write waits behind an update)
 	$(call refute,pipeline-overlap,syndrome_pipeline.m,WAIT_SAME_WORD=false,,two updates to one word overlap)
 	$(call refute,pipeline-no-merge,syndrome_pipeline.m,MERGE_ROWS=false,,every hard-decision row follows the accepted flips)
 	$(call refute,pipeline-join-read,syndrome_pipeline.m,$(STATIC) JOIN_CHECKS_START=false,--deadlock-detection off,every hard-decision row follows the accepted flips)
diff -ruN a/model/murphi/README.rst b/model/murphi/README.rst
--- a/model/murphi/README.rst
+++ b/model/murphi/README.rst
@@ -73,15 +73,18 @@
 
 One rule firing is one clock cycle. Each syndrome SRAM takes one access per
 cycle in the specification's order (update write, update read, transfer write,
-decoder read), and every other requester waits. An update is a four-cycle
-read-modify-write (read, data registered, XOR registered, write). A decoder
-read carries a tag through the SRAM read, the BCH latency and the result
-queue. The sequencer accepts a result, works it from the next cycle, and takes
-the next result after its last work cycle. The drain queues unread row masks,
-reads the head row when its SRAM has no correction write in that cycle, and
-writes it back three cycles later. The builder may stall between transfer
-words. Decoder choices, arbitration between the two result queues, builder
-stalls, period starts and wrong bits are free.
+decoder read), and every other requester waits. The transfer write never meets
+an update, because an update of group ``n-1`` waits in the sequencer until the
+transfer has written its last word. A transfer write that finds its port taken
+is an error. An update is a four-cycle read-modify-write (read, data
+registered, XOR registered, write). A decoder read carries a tag through the
+SRAM read, the BCH latency and the result queue. The sequencer accepts a
+result, works it from the next cycle, and takes the next result after its last
+work cycle. The drain queues unread row masks, reads the head row when its
+SRAM has no correction write in that cycle, and writes it back three cycles
+later. The builder may stall between transfer words. Decoder choices,
+arbitration between the two result queues, builder stalls, period starts and
+wrong bits are free.
 
 The model starts in a steady period with every group formed. It is run twice.
 The main run lets periods follow one another with at most two wrong bits in
@@ -102,6 +105,7 @@
 an applied result read its word's current syndrome                        yes      yes
 no flip makes a correct bit wrong (a lone error is corrected once)        yes      yes
 one access per syndrome SRAM per cycle                                    no       yes
+no transfer write waits for its SRAM port                                 no       yes
 no two updates to one word overlap                                        no       yes
 no correction meets a builder pass or the drain output                    yes      yes
 nothing of the retired group is in flight at its transfer write           yes      yes
@@ -111,9 +115,9 @@
 
 Cover statements make every run reach the collisions it is meant to check
 (stale drops, dropped crossing updates, an update waiting for the transfer
-with a full result queue, a full boundary, a transfer write behind an update,
-an update behind one to the same word, a flip that joins or waits). A cover
-that is never reached fails the run.
+with a full result queue, a full boundary, an update behind one to the same
+word, a flip that joins or waits). A cover that is never reached fails the
+run.
 
 Running
 -------
@@ -124,20 +128,22 @@
 described below. Generated files go to ``build/murphi``. ``THREADS`` (4) sets
 the checker threads.
 
-Measured with 4 threads on the shared build machine at a load of about 5:
+Measured by ``make`` with 4 threads on the shared build machine, at a load
+average between 1 and 2.5 that includes the checker's own threads:
 
 =================  ==========  ===========  ========
 run                states      state bits   time
 =================  ==========  ===========  ========
-messages           1,546,126   223          95 s
-pipeline           1,016,486   377          29 s
-pipeline-static    637,352     349          53 s
+messages           1,521,342   223          94 s
+pipeline           1,015,034   377          32 s
+pipeline-static    637,352     349          59 s
 =================  ==========  ===========  ========
 
-Compiling each verifier takes about 25 s more, and ``make counterexamples``
-takes about six minutes. Times grow several fold when the machine is busy.
-The progress proof is what makes the message and static runs slower. It is left out of the main pipeline run, where the stuttering
-check already finds a deadlock and the proof took over 100 s.
+Compiling each verifier takes about 30 s more, and ``make counterexamples``
+takes about five and a half minutes. Times grow several fold when the machine
+is busy. The progress proof is what makes the message and static runs slower.
+It is left out of the main pipeline run, where the stuttering check already
+finds a deadlock and the proof took over 100 s.
 
 Decisions
 ---------
@@ -162,9 +168,11 @@
    the cycle its head starts. A result's self update and crossing updates go
    to SRAMs of different parity and never meet in one queue.
 5. The destination of a crossing update is decided when it is made. An update
-   for group ``n-1`` during the transfer waits in the sequencer until the
-   transfer has written word ``x`` into the SRAM, not merely handed it over,
-   and the transfer phase ends when the last word is written.
+   for group ``n-1`` made during the transfer waits in the sequencer until the
+   transfer has written its last word into the SRAM, not merely handed it
+   over, and the transfer phase ends with that write. No update of group
+   ``n-1`` is then queued or in a read-modify-write while the transfer runs,
+   so no transfer write waits for its port.
 6. A new read-modify-write of a word may read in the cycle after the previous
    one's write.
 7. The boundary ends when, besides the items the specification lists, the
@@ -223,17 +231,38 @@
   whose two decodes are issued in the last cycles before a period start. The
   bit must leave corrected.
 
-Transfer wait released at the handover
-  Rule: the update waits "until the transfer has written the word", read as
-  the builder's handshake. Trace (pipeline): two wrong bits in row 0 of block
-  ``n-2`` (columns 0 and 1), codeword 0 of group ``n-2`` decoded during the
-  transfer. Word 0 is written, word 1 is handed over and waits in the
-  transfer queue, the crossing update for codeword 1 of group ``n-1`` is
-  released, and with its higher priority it reads the retired group's word
-  and writes it back before the transfer write replaces it. The update is
-  lost. Bench: two wrong bits in row ``r`` of block ``n-2`` at columns ``c0``
-  and ``c1``, decoded while the transfer has handed over word ``c1`` but not
-  written it. Both bits must leave corrected and no other bit may change.
+Update released per written word
+  Rule: an update for group ``n-1`` during the transfer waits only until the
+  transfer has written its own word ``x``. Trace (pipeline, 7 cycles from a
+  period start): one wrong bit at row 0, column 0 of block ``n-2``. Decoder 0
+  reads codeword 0 of group ``n-2`` as the transfer starts, and the builder
+  stalls while the result passes the BCH latency. The transfer writes word 0
+  in the cycle in which the result is accepted. In the first work cycle the
+  crossing update for codeword 0 of group ``n-1`` is queued for the SRAM,
+  since word 0 is written, and the builder hands over word 1. In the next
+  cycle the update read takes the port and the write of word 1 waits. Every
+  such update costs the transfer two port cycles, so under a dense load the
+  transfer runs past its period. Bench: wrong bits at row ``r``, column ``c``
+  of block ``n-2``, corrected by group ``n-2`` during the transfer after word
+  ``c`` of group ``n-1`` is written. No transfer write may wait for its port,
+  and every bit must leave corrected.
+
+Transfer end taken at the handover
+  Rule: the update waits until the transfer "has written all of its words",
+  with the end of the transfer read as the builder's handshake of the last
+  word. Trace (message model, from reset): one wrong bit in column 1 of block
+  ``n-2``. The transfer writes word 0, hands over word 1 and ends its phase.
+  The codeword of group ``n-2`` that holds the bit is then read and applied,
+  and its crossing update for codeword 1 of group ``n-1`` reaches the SRAM
+  before word 1 is written, so the transfer write would overwrite it. The
+  pipeline model finds no error with this reading (a run with
+  ``WAIT_FOR_WRITE`` false, 1,011,037 states), because no update holds the
+  port during the transfer and the last word is written in the cycle in which
+  its handover ends the phase. That rests on the port order alone, so the
+  release still waits for the last write. Bench: a wrong bit at row ``r``,
+  column 255 of block ``n-2``, corrected by group ``n-2`` while the transfer
+  runs. The update of codeword 255 of group ``n-1`` must reach the SRAM after
+  the last transfer write, and the bit must leave corrected.
 
 Bank update left at the boundary
   Rule: the boundary list without the bank update register. Trace (message
@@ -282,12 +311,14 @@
 
 The models leave out the configuration link, the input stage, the Chase
 decoder, the fill and the drain's payload output (apart from the check that no
-correction reaches the draining block after its output starts), real
-syndromes and miscorrection, the decoders' sweep order, and the modulo 4, 7
-and 8 slot arithmetic. The column pass is one step. The period timing is
-assumed and not checked: the transfer and the column pass end before the next
-period starts, and the output of the draining block ends before its SRAM
-fills again. The pipeline model has no restart and no startup periods, which
-the message model covers. Flips join a waiting row mask only in the static
-run, since the main run's two wrong bits cannot produce the three flips that a
-join needs.
+correction reaches the draining block after its output starts), real syndromes
+and miscorrection, the decoders' sweep order, and the modulo 4, 7 and 8 slot
+arithmetic. The column pass is one step. The period timing is assumed and not
+checked: the transfer and the column pass end before the next period starts,
+and the output of the draining block ends before its SRAM fills again. A
+result whose crossing update waits for the transfer holds the sequencer until
+the transfer's last write, up to the whole transfer, and the decoder cycles
+this costs are not checked. The pipeline model has no restart and no startup
+periods, which the message model covers. Flips join a waiting row mask only in
+the static run, since the main run's two wrong bits cannot produce the three
+flips that a join needs.
diff -ruN a/model/murphi/syndrome_messages.m b/model/murphi/syndrome_messages.m
--- a/model/murphi/syndrome_messages.m
+++ b/model/murphi/syndrome_messages.m
@@ -12,6 +12,7 @@
   MARK_STEP_WORDS: true;
   MARK_DROPPED_WORDS: true;
   DROP_STALE: true;
+  WAIT_FOR_TRANSFER_END: true;
   WAIT_FOR_WRITE: true;
   BOUNDARY_WAITS_FOR_BANK: true;
 
@@ -277,6 +278,9 @@
   case BOUNDARY:
     return TO_BANK;
   case TRANSFER:
+    if WAIT_FOR_TRANSFER_END then
+      return WAIT;
+    end;
     if WAIT_FOR_WRITE & target.word < transfer.written then
       return TO_SRAM;
     end;
diff -ruN a/model/murphi/syndrome_pipeline.m b/model/murphi/syndrome_pipeline.m
--- a/model/murphi/syndrome_pipeline.m
+++ b/model/murphi/syndrome_pipeline.m
@@ -12,6 +12,7 @@
   MARK_STEP_WORDS: true;
   MARK_SAME_CYCLE: true;
   MARK_DROPPED_WORDS: true;
+  WAIT_FOR_TRANSFER_END: true;
   WAIT_FOR_WRITE: true;
   WAIT_SAME_WORD: true;
   MERGE_ROWS: true;
@@ -276,6 +277,11 @@
   case BOUNDARY:
     return TO_BANK;
   case TRANSFER:
+    -- an update released per written word would take the port from the
+    -- words still to be written, so every update waits for the last write
+    if WAIT_FOR_TRANSFER_END then
+      return WAIT;
+    end;
     if WAIT_FOR_WRITE & target.word < x.written then
       return TO_SRAM;
     end;
@@ -586,15 +592,14 @@
       end;
 
       if slot = slot_of(1) & now.transfer.valid then
-        if accesses = 0 then
-          assert owner(now, 1, now.transfer.word) = MOVING "transfer writes a word it does not hold";
-          assert !retired_work(now) "transfer overwrites the retired group with work in flight";
-          reg.sram[slot][now.transfer.word] := now.transfer.data;
-          reg.written := now.written + 1;
-          undefine reg.transfer;
-          reg.transfer.valid := false;
-          accesses := accesses + 1;
-        end;
+        assert accesses = 0 "transfer write waits behind an update";
+        assert owner(now, 1, now.transfer.word) = MOVING "transfer writes a word it does not hold";
+        assert !retired_work(now) "transfer overwrites the retired group with work in flight";
+        reg.sram[slot][now.transfer.word] := now.transfer.data;
+        reg.written := now.written + 1;
+        undefine reg.transfer;
+        reg.transfer.valid := false;
+        accesses := accesses + 1;
       end;
 
       if read[slot] < ROWS then
@@ -1040,8 +1045,5 @@
 cover "update waits for the transfer with a full result queue"
   !PERIOD_STARTS | (step_waiting(reg) & reg.tags[0].count = RESULT_DEPTH);
 
-cover "transfer write waits behind an update"
-  !PERIOD_STARTS | (reg.transfer.valid & (reg.modify[slot_of(1)][3].valid | reg.queue[slot_of(1)].valid));
-
 cover "flip joins a row mask"
   PERIOD_STARTS | flip_will_join(reg);
