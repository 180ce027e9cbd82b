Release 1.3 of sdm: bench runs of the resolver's frame closing at a claim,
of long decoded frames behind repeated claims and of a slow PCS port, and
the scoreboard's admission at a pcs_last edge and slips between frames.
Make applies this patch after the release 1.1 and 1.2 patches.

diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -67,9 +67,9 @@
 edge, so a ``pcs_last`` or a decoded beat taken at the claim edge itself
 comes after it, and a ``pcs_last`` taken at the claim edge leaves the slot
 not owed. The slot is owed until the expired frame's ``pcs_last`` is taken.
-Admission is decided before the transfers of its edge as well, so a frame
-whose first beat is sampled at the edge of that ``pcs_last`` still finds
-the slot owed.
+A ``pcs_last`` taken at ``t0`` ends the debt before admission is decided,
+so a frame whose first beat is sampled at the edge of that ``pcs_last``
+finds the slot no longer owed and is admitted if its buffer is free.
 
 A frame that finds its buffer busy counts in ``DROP_COUNT`` and sets
 ``STATUS.drop``, whether or not its slot is owed. A frame that finds its
@@ -80,9 +80,13 @@
 
 Each rise of ``pcs_ready`` at edge ``r`` starts a recovery, which ends when
 ``pcs_ready`` falls again. Every slot owed at ``r`` must be free by
-``r + 1288``, and a backlog drop after that edge for a debt older than ``r``
-fails the run. The bench reports the latest edge, counted from ``r``, at
-which such a debt was paid.
+``r + 1288``, plus 256 cycles for each blank frame claimed after ``r`` that
+starts while the slot is still owed (Genesee-SDM specification, section
+9.5). Such blank frames can go ahead of an owed frame because section 9.4
+sends them ahead of a frame closed partway. A slot still owed after that
+edge fails the run, and so does a backlog drop after it for a debt older
+than ``r``. The bench reports the latest edge, counted from ``r``, at which
+such a debt was paid.
 
 An expired frame must still give 128 PCS beats with ``pcs_last`` on the
 last one. Every beat taken before the claim carries exactly the labels that
@@ -100,7 +104,8 @@
                        frame boundary after the claim, in claim order
 started, not ended     its beats so far, then beats of labels 0 up to beat
                        127, and the next decoded beat starts a new frame
-ended                  its 128 beats as resolved
+ended                  its 128 beats as resolved up to an even point, and
+                       labels 0 from there to point 511
 =====================  ====================================================
 
 The resolver may already have begun the next frame when the claim comes,
@@ -171,7 +176,10 @@
 by the edges seen. Where the drop is sampled at ``A`` itself, the two meet in
 one cycle, and ``BACKLOG_COUNT`` must then read 0 after the clear and
 ``STATUS.backlog`` 1 after the write. At least one trial of each kind must
-meet.
+meet. The sequence then lets the port run until the next PCS beat is the
+``pcs_last`` that ends the debt of the next slot in the ring, holds that
+beat on offer and takes it at the edge ``t0`` of one more frame, which must
+be admitted.
 
 A core reset ends the count of the frames in flight, since the
 specification lets it discard them.
@@ -200,10 +208,11 @@
 event counts if its counter changes after that edge. Drops and backlog drops
 change their counters at ``t0 + 1`` (section 9.5). The bench takes
 admissions and expiries to change theirs one edge after the edge that decides
-them as well, ``t0`` and the claim edge, which the specification does not
-state for them. Every other event may change its counter up to 8 edges
-after its port edge. A counter read after such a clear must lie in the range
-that these latencies allow, and the model then takes the value read.
+them as well, ``t0`` and the claim edge, as the Genesee-SDM interface
+description, section 3.1, gives. Every other event may change its counter
+up to 8 edges after its port edge. A counter read after such a clear must
+lie in the range that these latencies allow, and the model then takes the
+value read.
 
 1.2 Models
 ----------
@@ -216,12 +225,15 @@
 LLR beats, and offer a decoded beat in every cycle in which ``dec_bit_ready``
 is high. It can also stop a frame after a set number of beats without
 ``dec_bit_last`` and pause until the run sends the rest or drops it, and hold
-a frame at the head of its queue until an edge that the run sets. A run can
-give one action to every frame, and set the length of a short frame. The
-decoder and PCS models are reset with ``rst_n``, and ``pcs_ready`` can be
-held at 0 or 1 by the run or set by it edge by edge. The AXI master keeps
-the five channels apart, so that requests can meet on one register and
-responses can be held off. The ``reset_ports`` run drives the decoder and
+a frame at the head of its queue until an edge that the run sets. The first
+beats of a stopped frame can also be set aside, so that later frames pass
+them and the run offers them from an edge of its own. A run can give one
+action to every frame, set the lengths of short and long frames, and set the
+latency of each frame. The decoder and PCS models are reset with ``rst_n``,
+and ``pcs_ready`` can be held at 0 or 1 by the run, set by it edge by edge,
+or set high at one edge in ``N``. The AXI master keeps the five channels
+apart, so that requests can meet on one register and responses can be held
+off. The ``reset_ports`` run drives the decoder and
 AXI ports itself.
 
 The long stalls of the ``stalls +seed=4`` run select one of the three
@@ -289,7 +301,7 @@
                             every counter is read while ``EXPIRED_COUNT``
                             rises to 128 and ``SHORT_COUNT`` holds 1, and the
                             two differ in bit 7 at the end
-stalls +seed=4      142135  the random part above at the specified cadence
+stalls +seed=4      142787  the random part above at the specified cadence
                             with a slow decoder, which takes LLR beats 8% of
                             the time, and ``pcs_ready`` high 12% of the time,
                             so that frames are dropped and expire, and then
@@ -309,7 +321,9 @@
                             ``pcs_ready`` high with the decoder at both
                             allowances (``backlog_end``), ten trials of
                             ``COMMAND.clear`` and of a ``STATUS.backlog``
-                            write around a backlog drop (``meet_drop``),
+                            write around a backlog drop, and a ``pcs_last``
+                            that ends a debt, taken at the ``t0`` of a frame
+                            that must be admitted (``meet_drop``),
                             ``COMMAND.clear`` and a write of
                             ``STATUS.backlog`` among backlog drops and then a
                             core reset, and an AXI reset, both while slots
@@ -331,19 +345,22 @@
                             waiting slot, and LLR readout stopped while the
                             other buffer fills and two frames drop, once for
                             each buffer
-core_reset          13963   ``rst_n`` with a frame half written, one half
+core_reset          13969   ``rst_n`` with a frame half written, one half
                             read, one half resolved and one more inside the
                             decoder, ``STATUS.core_reset`` read during the
                             reset and a counter read held over it, a transfer
-                            on every port right after it, estimates at 0x8000
-                            with the configuration kept, slips written during
-                            the reset and just after it, and then resets after
-                            one slip taken, one clear, three pending slips, a
-                            command carried out one or two ``clk`` edges
-                            before the reset edge, and resets one and two
-                            edges long on both ``aclk`` phases, each followed
-                            by a frame from ``r + 2`` that must be complete
-                            and counted
+                            on every port right after it, a slip that
+                            discards a beat between frames just after
+                            ``NOISE_TC`` is written, with the estimates read
+                            70 beats later, estimates at 0x8000 after a
+                            second reset with the configuration kept, slips
+                            written during that reset and just after it, and
+                            then resets after one slip taken, one clear,
+                            three pending slips, a command carried out one
+                            or two ``clk`` edges before the reset edge, and
+                            resets one and two edges long on both ``aclk``
+                            phases, each followed by a frame from ``r + 2``
+                            that must be complete and counted
 axi_reset           8273    ``aresetn`` with a write half issued and frames
                             running, configuration back to its reset values
                             from the next frame, and a held core read
@@ -400,6 +417,36 @@
                             beat at ``r + 2`` starts frame 0, the decoded beat
                             is taken at ``r + 3`` and is stale, and the write
                             is answered during the reset
+padding             18081   a beat every third cycle with ``pcs_ready`` high,
+                            decoded frames stopped partway and closed at their
+                            claims ``c``. Frame 0 stops after six beats, taken
+                            from ``c - 56`` behind the last beat of frame 2,
+                            so that the claim meets the last candidate read of
+                            beat 5, and the rest follows from ``c + 3`` as a
+                            stale frame. Then frames stopped after ``k`` of 1,
+                            3 and 6 beats, first offered at each of the twelve
+                            edges from ``c - 8k - 7`` to ``c - 8k + 4``. The
+                            observer of the long stalls checks every frame,
+                            own labels included
+long_tail           12865   a beat every second cycle, ``pcs_ready`` high at
+                            one edge in three, decoded frames 30 cycles after
+                            their LLR frames with the keeping decoder, frame 0
+                            lost and frame 1 returned after 230 cycles with 38
+                            beats, whose last three wait at the decoder while
+                            slot 1 is claimed twice more. ``LONG_COUNT`` must
+                            read 1, and the observer checks every frame but
+                            for own labels
+blank_order         31335   two inputs, selected alone with ``+input=a`` or
+                            ``+input=b``. A: a beat every third cycle,
+                            decoded frames 517 cycles after their LLR frames
+                            but for input frames 0 to 3, 5, 9, 12, 13, 16 to
+                            18 and 23 to 29, which are lost, and ``pcs_ready``
+                            low for 1130 cycles from 2416 cycles after the
+                            first beat of frame 0. B: the specified cadence,
+                            decoded frames 20 cycles late and ``pcs_ready``
+                            high at one edge in five. The observer checks
+                            both but for own labels. Input B has the 1.15 GHz
+                            cadence only at the default period
 ==================  ======  ==================================================
 
 The runs ``stalls +seed=4 +decoder=keep`` and ``+decoder=drop_only`` play
@@ -493,16 +540,20 @@
 ``BENCH PASS``. Every failed check prints a ``BENCH FAIL`` line with the
 time, the ``clk`` edge and the expected and seen values, and the run ends
 with an error. A watchdog ends a run that passes 20,000 ``clk`` edges
-(40,000 in the expiry run, 60,000 in the stalls run with seed 3, 160,000
-from the start of the saturation part of the overrun run, and 240,000 from
-the start of the long stalls in the stalls run with seed 4). The saturation
-runs have watchdogs of their own, at 400,000 edges in the stale run,
-23,000,000 in the short and long runs and 18,000,000 in the others. The
-twelve runs above took 12.7 s and 15.6 s together in two passes of the
-Verilator build at 1.2 GHz on a shared machine, 3.5 s of it in the overrun
-run and 4.3 s and 7.2 s in the stalls run with seed 4. The four-state
-simulator has run all twelve, the long stalls included, but not the
-saturation runs.
+(40,000 in the expiry, ``padding`` and ``blank_order`` runs, 60,000 in the
+stalls run with seed 3, 160,000 from the start of the saturation part of the
+overrun run, and 240,000 from the start of the long stalls in the stalls run
+with seed 4). The saturation runs have watchdogs of their own, at 400,000
+edges in the stale run, 23,000,000 in the short and long runs and 18,000,000
+in the others. The twelve runs from workload to ``reset_ports`` took 12.7 s
+and 15.6 s together in two passes of the Verilator build at 1.2 GHz on a
+shared machine, 3.5 s of it in the overrun run and 4.3 s and 7.2 s in the
+stalls run with seed 4. The four-state simulator has run all twelve, the
+long stalls included, but not the saturation runs. In one pass of every run
+at 1.15 GHz, four at once, it took 3.0 s, 2.2 s and 4.9 s for ``padding``,
+``long_tail`` and ``blank_order``. The Verilator build has not run these
+three, nor the ``pcs_last`` taken at ``t0`` in ``meet_drop`` and the
+estimate reads after the slip in ``core_reset``.
 
 The long stalls take the plusargs below.
 
@@ -581,15 +632,15 @@
 description:
 
 * a write of one to a ``STATUS`` bit in the cycle its event sets it, for
-  every event but a backlog drop, because the specification gives the edge
-  at which a sticky bit changes for drops alone (the ``meet_drop`` sequence
-  places the backlog case)
+  every event but a backlog drop (the ``meet_drop`` sequence places the
+  backlog case). The interface description, section 3.1, gives the edge of
+  every sticky bit, but no sequence places a write there
 * ``COMMAND.clear`` in the cycle of an erasure or of a long decoded frame at
   0xFFFF. Erasures in a burst leave gaps where a beat takes an entry, and a
-  long event comes once a frame at an edge that the ports do not fix, so
-  ``OVERRUN_COUNT`` and ``LONG_COUNT`` are cleared at 0xFFFF away from their
-  events. The clears that meet admissions and expiries rest on the latency
-  that section 1.1 takes for them
+  long event comes only once a frame, so ``OVERRUN_COUNT`` and
+  ``LONG_COUNT`` are cleared at 0xFFFF away from their events. The clears
+  that meet admissions and expiries rest on the edges ``t0 + 1`` and
+  ``c + 1`` that the interface description, section 3.1, gives for them
 * the frames between a lost beat and the next core reset, which the
   specification leaves open
 * owed slots in every slot under the dropping decoder of section 1.2 with
@@ -642,9 +693,12 @@
 put back by the edge rule of section 1.1. A command whose response
 rose before the ``aclk`` edge at which the core reset is first seen was
 cleared by that reset and is dropped from the model. Configuration writes are
-kept away from frame starts, since the cycle in which a write lands is not
-specified. The estimator update of a beat discarded by a slip uses the time
-constant of the frame in progress.
+kept away from frame starts, so the rule of the specification, section
+8.2, for a write carried out at the edge that samples a frame's first beat
+is not exercised. The estimator update of a beat discarded by a slip uses
+the time constants of the frame in progress, and between frames and before
+frame 0 those of the configuration at its own edge (Genesee-SDM
+specification, section 8.1).
 
 4.1 Mutation survivors
 ----------------------
diff -ruN a/tb/sdm_tb.sv b/tb/sdm_tb.sv
--- a/tb/sdm_tb.sv
+++ b/tb/sdm_tb.sv
@@ -554,6 +554,7 @@
   longint      recovery_edge = -1;
   bit          recovery_active = 1'b0;
   bit [3:0]    recovery_slots = '0;
+  int          recovery_extra = 0;
   int          recovery_worst = -1;
   int          recoveries_owed = 0;
   int          late_admitted = 0;
@@ -839,7 +840,7 @@
       if (recovery_active) last_backlog_after_r = int'(cycle - recovery_edge);
       check_late_drop($sformatf("an owed slot %0d", slot));
       note($sformatf("frame dropped, slot %0d owed by frame %0d since edge %0d", slot, owed_record[slot].number, owed_edge[slot]));
-      if (recovery_active && cycle > recovery_edge + recovery_bound) begin
+      if (recovery_active && cycle > recovery_edge + recovery_bound + recovery_extra) begin
         late_backlog++;
         if (owed_edge[slot] < recovery_edge) fail($sformatf("slot %0d still owed by frame %0d from before r = %0d", slot,
                                                             owed_record[slot].number, recovery_edge));
@@ -893,10 +894,9 @@
     err_edges.push_back(sample_edge);
     err_expected.push_back(beat_errors(samples));
     discarded = slips_pending > 0;
-    if (discarded) begin
-      slips_pending--;
-    end else if (frame_position == 0) begin
-      frame_clip = config_value & 15;
+    if (discarded) slips_pending--;
+    if (frame_position == 0) begin
+      if (!discarded) frame_clip = config_value & 15;
       for (int pair = 0; pair < 4; pair++) frame_k[pair] = (noise_tc_value >> (4 * pair)) & 15;
     end
     for (int pair = 0; pair < 4; pair++) begin
@@ -922,7 +922,10 @@
     // framing
     discarded = slips_pending > 0;
     if (discarded) begin
+      // Between frames, and before frame 0, a discarded beat takes the time
+      // constants written by its own edge, not those of the last frame.
       slips_pending--;
+      if (frame_position == 0) for (int pair = 0; pair < 4; pair++) frame_k[pair] = (noise_tc_value >> (4 * pair)) & 15;
     end else begin
       if (frame_position == 0) start_frame();
       erased = fifo_arrival(sample_edge);
@@ -1159,6 +1162,7 @@
       if (blank_next) begin
         frame_record blank;
         blank = blank_queue.pop_front();
+        if (recovery_active && recovery_slots != 0 && blank.claim_edge > recovery_edge) recovery_extra += 2 * FRAME_BEATS;
         for (int beat = FRAME_BEATS - 1; beat >= 0; beat--) begin
           entry = new(blank, beat, 16'd0, 1'b1);
           label_queue.push_front(entry);
@@ -1211,7 +1215,10 @@
   endfunction
 
   // Each rise of pcs_ready starts a recovery from edge r, which ends when
-  // pcs_ready falls again. Every slot owed at r must be free by r + 1288.
+  // pcs_ready falls again. Every slot owed at r must be free by r + 1288,
+  // plus 256 cycles for each blank frame claimed after r that starts while
+  // the slot is still owed, because blank frames go ahead of a frame closed
+  // partway.
   function automatic void track_recovery();
     if (pcs_ready !== 1'b1) begin
       if (pcs_low_edge < 0) begin
@@ -1226,10 +1233,11 @@
       recovery_edge = cycle;
       recovery_active = 1'b1;
       recovery_slots = '0;
+      recovery_extra = 0;
       for (int slot = 0; slot < 4; slot++) recovery_slots[slot] = slot_owed[slot];
       if (recovery_slots != 0) recoveries_owed++;
     end
-    if (recovery_active && recovery_slots != 0 && cycle > recovery_edge + recovery_bound) begin
+    if (recovery_active && recovery_slots != 0 && cycle > recovery_edge + recovery_bound + recovery_extra) begin
       fail($sformatf("slots %b owed at r = %0d are still owed at r + %0d", recovery_slots, recovery_edge,
                      cycle - recovery_edge));
       recovery_slots = '0;
@@ -1333,6 +1341,7 @@
     longint                   recovery_edge;
     bit                       recovery_active;
     bit [3:0]                 recovery_slots;
+    int                       recovery_extra;
     int                       recovery_worst;
     int                       recoveries_owed;
     int                       late_admitted;
@@ -1403,12 +1412,25 @@
     return record.twin;
   endfunction
 
-  // claims, then transfers with admission first
+  // A pcs_last taken at t0 ends the debt of its slot before admission is
+  // decided. Only the frame already in progress at the port can end at this
+  // edge, so the head of the label queue names it.
+  function automatic void settle_ahead();
+    label_entry entry;
+    if (pcs_valid !== 1'b1 || pcs_ready !== 1'b1 || !pcs_mid_frame || label_queue.size() == 0) return;
+    entry = label_queue[0];
+    if (entry.beat == FRAME_BEATS - 1 && slot_owed[entry.record.slot] && owed_record[entry.record.slot] == entry.record) begin
+      settle_debt(entry.record.slot);
+    end
+  endfunction
+
+  // claims, debt paid at this edge, admission, then the other transfers
   function automatic void scoreboard_front();
     if (!core_held && beat_lost) begin
       if (eq_valid === 1'b1) take_beat(cycle, eq_sample);
     end else if (!core_held) begin
       take_claims();
+      settle_ahead();
       if (eq_valid === 1'b1) take_beat(cycle, eq_sample);
       if (!beat_lost) begin
         if (dec_llr_valid === 1'b1 && dec_llr_ready === 1'b1) begin
@@ -1579,6 +1601,7 @@
     state.recovery_edge = recovery_edge;
     state.recovery_active = recovery_active;
     state.recovery_slots = recovery_slots;
+    state.recovery_extra = recovery_extra;
     state.recovery_worst = recovery_worst;
     state.recoveries_owed = recoveries_owed;
     state.late_admitted = late_admitted;
@@ -1666,6 +1689,7 @@
     recovery_edge = state.recovery_edge;
     recovery_active = state.recovery_active;
     recovery_slots = state.recovery_slots;
+    recovery_extra = state.recovery_extra;
     recovery_worst = state.recovery_worst;
     recoveries_owed = state.recoveries_owed;
     late_admitted = state.late_admitted;
@@ -2121,6 +2145,9 @@
   int           decoder_actions [$];
   int           decoder_default_action = ACTION_NORMAL;
   int           short_beats = 20;
+  int           long_beats = 36;
+  int           decoder_delays [$];
+  bit           partial_aside = 1'b0;
   decoded_frame decoder_queue [$];
   decoded_frame held_frames [$];
   logic [63:0]  decoder_rx_bits [LLR_BEATS];
@@ -2204,7 +2231,7 @@
       frame.bits[beat] = decoder_rx_bits[beat];
       if (decoder_file_frame && decoder_rx_frames == 0) frame.bits[beat] = frame_vectors[672 + beat][63:0];
     end
-    frame.release_edge = cycle + decoder_latency;
+    frame.release_edge = cycle + ((decoder_delays.size() > 0) ? decoder_delays.pop_front() : decoder_latency);
     if (decoder_allowance) begin
       frame.final_edge = cycle + 2 * frame_period - K_BIT + decoder_bit_extra;
       frame.release_edge = frame.final_edge - 8 * LLR_BEATS - 32;
@@ -2223,27 +2250,29 @@
         decoder_queue.push_back(frame);
       end
       ACTION_LONG: begin
-        frame.beats = 36;
-        frame.last_beat = 35;
-        for (int beat = LLR_BEATS; beat < 36; beat++) frame.bits[beat] = {rng_decoder.next(), rng_decoder.next()};
+        frame.beats = long_beats;
+        frame.last_beat = long_beats - 1;
+        for (int beat = LLR_BEATS; beat < long_beats; beat++) frame.bits[beat] = {rng_decoder.next(), rng_decoder.next()};
         decoder_queue.push_back(frame);
       end
 
       // The first beats go out without dec_bit_last and the decoder then
       // pauses, so that no later frame runs on into the open one. The rest
-      // waits in partial_rests for the run to send or forget.
+      // waits in partial_rests for the run to send or forget. With
+      // partial_aside the first beats wait there too, ahead of the rest.
       ACTION_PARTIAL: begin
         decoded_frame rest;
         int partial_beats;
         partial_beats = (partial_lengths.size() > 0) ? partial_lengths.pop_front() : 6;
         rest = new(tag, LLR_BEATS - partial_beats);
         for (int beat = 0; beat < rest.beats; beat++) rest.bits[beat] = frame.bits[partial_beats + beat];
-        partial_rests.push_back(rest);
         frame.beats = partial_beats;
         frame.last_beat = partial_beats - 1;
         frame.open_end = 1'b1;
         frame.pause_after = 1'b1;
-        decoder_queue.push_back(frame);
+        if (partial_aside) partial_rests.push_back(frame);
+        else decoder_queue.push_back(frame);
+        partial_rests.push_back(rest);
       end
 
       // held at the head of the queue until the run sets its release edge
@@ -2362,16 +2391,19 @@
   // ==========================================================================
 
   int pcs_ready_percent = 100;
+  int pcs_ready_period = 0;
   int pcs_force = -1;
   bit pcs_manual = 1'b0;
 
   // pcs_force holds ready at 0 or 1, also through a core reset, for the
   // runs that steer single handshakes. Under pcs_manual the run drives
-  // pcs_ready itself just after an edge, for the next one.
+  // pcs_ready itself just after an edge, for the next one. A nonzero
+  // pcs_ready_period makes ready high at one edge in that many.
   always @(posedge clk) begin
     if (!pcs_manual) begin
       if (pcs_force >= 0) pcs_ready <= pcs_force[0];
       else if (rst_n !== 1'b1) pcs_ready <= 1'b0;
+      else if (pcs_ready_period > 0) pcs_ready <= (cycle + 1) % pcs_ready_period == 0;
       else pcs_ready <= rng_pcs.chance(pcs_ready_percent);
     end
   end
@@ -2965,7 +2997,7 @@
     require_register(ADDR_SHORTS, shorts, "SHORT_COUNT");
     require_register(ADDR_LONGS, longs, "LONG_COUNT");
     require_register(ADDR_EXPIRED, expired, "EXPIRED_COUNT");
-    require_register(ADDR_BACKLOG, backlog, "BACKLOG_COUNT");
+    if (backlog >= 0) require_register(ADDR_BACKLOG, backlog, "BACKLOG_COUNT");
   endtask
 
   task automatic report_frame_interval(string label);
@@ -3603,6 +3635,7 @@
              latency, met_clear, met_status);
     if (met_clear == 0) fail("meet_drop: no COMMAND.clear trial met a backlog drop in the same cycle");
     if (met_status == 0) fail("meet_drop: no STATUS.backlog trial met a backlog drop in the same cycle");
+    last_at_admission();
 
     lose_while_stalled(1'b0);
     fork
@@ -3616,6 +3649,60 @@
     end_sequence();
   endtask
 
+  // The port is let run until the next PCS beat is the pcs_last that pays
+  // the debt of the next slot in the ring, and that beat is then taken at
+  // the edge t0 of a new frame alone. The frame must be admitted.
+  task automatic last_at_admission();
+    frame_record owed;
+    longint deadline;
+    longint t0;
+    int slot;
+    int number;
+    bit reached;
+    slot = admitted_count % 4;
+    number = admitted_count;
+    owed = owed_record[slot];
+    pcs_manual = 1'b1;
+    pcs_ready = 1'b1;
+    deadline = cycle + 6 * 2 * FRAME_BEATS;
+    reached = 1'b0;
+    while (!reached && cycle < deadline) begin
+      step_clk();
+      reached = pcs_mid_frame && label_queue.size() > 0 && label_queue[0].beat == FRAME_BEATS - 1 &&
+                label_queue[0].record == owed && slot_owed[slot];
+    end
+    pcs_ready = 1'b0;
+    wait_edges(8);
+    if (!reached || pcs_valid !== 1'b1 || pcs_last !== 1'b1 || frame_position != 0 || slips_pending != 0) begin
+      fail($sformatf("meet_drop: pcs_last of frame %0d, owed by slot %0d, not held on offer (reached %0d, pcs_valid %b, pcs_last %b)",
+                     (owed == null) ? -1 : owed.number, slot, reached, pcs_valid, pcs_last));
+      pcs_manual = 1'b0;
+      return;
+    end
+
+    t0 = (last_beat_edge + 2 > cycle + 8) ? last_beat_edge + 2 : cycle + 8;
+    fork
+      begin
+        while (cycle < t0 - 1) step_clk();
+        send_beats(FRAME_BEATS, CADENCE_WORKLOAD);
+      end
+      begin
+        while (cycle < t0 - 1) step_clk();
+        pcs_ready = 1'b1;
+        step_clk();
+        pcs_ready = 1'b0;
+      end
+    join
+    pcs_manual = 1'b0;
+    wait_edges(16);
+    $display("stalls: meet_drop: pcs_last of frame %0d, owed by slot %0d, taken at edge %0d, first beat of a frame at t0 = %0d",
+             owed.number, slot, owed.end_edge, t0);
+    if (owed.end_edge != t0 || admitted_count != number + 1 || admitted_records[number].admit_edge != t0) begin
+      fail($sformatf("meet_drop: pcs_last paying slot %0d taken at edge %0d, frame first sampled at t0 = %0d not admitted (%0d frames admitted since)",
+                     slot, owed.end_edge, t0, admitted_count - number));
+    end
+  endtask
+
   // Stalls of 4T, 8T and 100T cycles in mid-traffic, a random pattern with
   // long low stretches, stalls placed on claims, the end of backlog drops,
   // commands in the cycle of a drop, and resets in mid-stall. The decoder
@@ -3909,6 +3996,10 @@
       end
     join
     eq_stop = 1'b0;
+
+    // The slip discards the first beat, between frames, with the time
+    // constants just written
+    for (int pair = 0; pair < 4; pair++) axi_read(ADDR_NOISE0 + 4 * pair, data);
     rst_n <= 1'b0;
     wait_edges(6);
     write_edges.delete();
@@ -4747,6 +4838,180 @@
 
 
   // ==========================================================================
+  // Expiry and backlog runs
+  // ==========================================================================
+
+  // The observer of the long stalls judges these runs as well. It does not
+  // depend on the admission rule. Own labels are checked only where every
+  // decoded frame returns before its slot waits for a later frame.
+  task automatic observe_run(bit own);
+    observer_on = 1'b1;
+    own_check = own;
+    begin_sequence(test_name);
+  endtask
+
+  task automatic end_observed_run();
+    observer_sequence_end();
+    if (own_check && own_frames == 0) fail($sformatf("%s: no PCS frame checked for its own labels", test_name));
+    observer_on = 1'b0;
+    own_check = 1'b0;
+  endtask
+
+  // Offers the first beats of frame number, set aside by the decoder, from
+  // lead cycles before the claim c of its slot, behind any decoded frame
+  // being sent, and sends the rest from c + 3 as a decoded frame of its own.
+  task automatic close_partial(int number, int lead, output longint claim);
+    decoded_frame first;
+    decoded_frame rest;
+    claim = -1;
+    wait_admitted(number + 3, "frame before a claim");
+    if (admitted_count <= number + 3) return;
+    claim = admitted_records[number + 3].admit_edge + 3 * FRAME_BEATS + 2;
+    if (partial_rests.size() < 2 || partial_rests[0].tag != admitted_records[number].slot) begin
+      fail($sformatf("padding: the decoded frame of frame %0d is not set aside", number));
+      return;
+    end
+    first = partial_rests.pop_front();
+    rest = partial_rests.pop_front();
+    first.release_edge = claim - lead;
+    rest.release_edge = claim + 3;
+    while (cycle < claim - lead - 2) step_clk();
+    decoder_queue.insert((decoder_queue.size() > 0 && (decoder_tx_beat > 0 || dec_bit_valid === 1'b1)) ? 1 : 0, first);
+    while (cycle < claim + 2) step_clk();
+    if (decoded_start_edge != claim - lead || admitted_count <= number + 4 || admitted_records[number + 4].admit_edge != claim - 2) begin
+      fail($sformatf("padding: frame %0d decoded from edge %0d, claimed at %0d, planned %0d and %0d", number,
+                     decoded_start_edge, (admitted_count > number + 4) ? admitted_records[number + 4].admit_edge + 2 : -1,
+                     claim - lead, claim));
+    end
+    decoder_queue.push_front(rest);
+    decoder_paused = 1'b0;
+  endtask
+
+  task automatic test_padding();
+    int lengths [$];
+    int leads [$];
+    int sweep [3] = '{1, 3, 6};
+    longint claim;
+    longint first_claim;
+    watchdog_edges = 40000;
+    noise_amplitude = 24;
+    partial_aside = 1'b1;
+    observe_run(1'b1);
+
+    // Frame 0 stops after six decoded beats, offered from c - 56 while the
+    // last beat of frame 2 is resolved, so that its claim meets the last
+    // read of beat 5. Frames 4 on sweep the length and lead of the partial
+    // frame across one and a half beats of the work stage. The last four
+    // frames are held until the sweep ends.
+    lengths = '{6};
+    leads = '{56};
+    foreach (sweep[index]) begin
+      for (int offset = -4; offset < 8; offset++) begin
+        lengths.push_back(sweep[index]);
+        leads.push_back(8 * sweep[index] + offset);
+      end
+    end
+    partial_lengths = lengths;
+    decoder_latency = 30;
+    decoder_actions = '{ACTION_PARTIAL, ACTION_NORMAL, ACTION_NORMAL, ACTION_NORMAL};
+    repeat (lengths.size() - 1) decoder_actions.push_back(ACTION_PARTIAL);
+    repeat (4) decoder_actions.push_back(ACTION_LATE);
+    fork
+      send_beats((lengths.size() + 7) * FRAME_BEATS, CADENCE_EVERY3);
+      foreach (leads[index]) begin
+        close_partial((index == 0) ? 0 : index + 3, leads[index], claim);
+        if (index == 0) first_claim = claim;
+      end
+    join
+    while (decoder_rx_frames < lengths.size() + 7) step_clk();
+    foreach (decoder_queue[index]) decoder_queue[index].release_edge = cycle;
+    $display("padding: c = %0d for frame 0, its decoded frame from c - 56 and that of frame 3 from c + %0d", first_claim,
+             admitted_records[3].decoded_edge - first_claim);
+    drain(6000);
+    partial_aside = 1'b0;
+
+    for (int number = 0; number < lengths.size() + 3; number++) begin
+      require_claim_state(number, (number > 0 && number < 4) ? 0 : CLAIM_STARTED, "partial frames");
+    end
+    require_register(ADDR_FRAMES, lengths.size() + 7, "FRAME_COUNT");
+    require_counts(0, 0, lengths.size(), 0, 0, lengths.size(), -1);
+    end_observed_run();
+  endtask
+
+  task automatic test_long_tail();
+    noise_amplitude = 24;
+    decoder_latency = 30;
+    decoder_delays = '{30, 230};
+    decoder_actions = '{ACTION_LOSE, ACTION_LONG};
+    long_beats = 38;
+    pcs_ready_period = 3;
+    observe_run(1'b0);
+    send_beats(40 * FRAME_BEATS, CADENCE_EVERY2);
+    pcs_ready_period = 0;
+    drain(20000);
+    read_all_registers();
+    require_register(ADDR_LONGS, 1, "LONG_COUNT");
+    end_observed_run();
+  endtask
+
+  task automatic test_blank_order();
+    string inputs = "ab";
+    bit lost [34];
+    bit streaming;
+    int queued;
+    void'($value$plusargs("input=%s", inputs));
+    watchdog_edges = 40000;
+    noise_amplitude = 24;
+    observe_run(1'b0);
+
+    // Input A: decoded frames 517 cycles late, and one stall of 1130 cycles
+    // from 2416 cycles after the first beat of frame 0. The lost frames are
+    // input frames, so their actions are queued as each frame is admitted.
+    if (inputs != "b") begin
+      decoder_latency = 517;
+      foreach (lost[number]) lost[number] = number < 4 || number == 5 || number == 9 || number == 12 || number == 13 ||
+                                            (number >= 16 && number <= 18) || (number >= 23 && number <= 29);
+      streaming = 1'b1;
+      queued = 0;
+      fork
+        begin
+          send_beats(34 * FRAME_BEATS, CADENCE_EVERY3);
+          streaming = 1'b0;
+        end
+        begin
+          wait_admitted(0, "first frame");
+          while (cycle < admitted_records[0].admit_edge + 2416 - 2) step_clk();
+          pcs_force = 0;
+          wait_edges(1130);
+          pcs_force = -1;
+        end
+        while (streaming || queued < admitted_count) begin
+          if (queued < admitted_count) begin
+            decoder_actions.push_back(lost[admitted_records[queued].input_number] ? ACTION_LOSE : ACTION_NORMAL);
+            queued++;
+          end else begin
+            step_clk();
+          end
+        end
+      join
+      drain(20000);
+      read_all_registers();
+    end
+
+    // Input B: decoded frames 20 cycles late and pcs_ready high at one edge
+    // in five, so that the port falls behind without a stall
+    if (inputs != "a") begin
+      decoder_latency = 20;
+      pcs_ready_period = 5;
+      send_beats(40 * FRAME_BEATS, CADENCE_WORKLOAD);
+      pcs_ready_period = 0;
+      drain(20000);
+      read_all_registers();
+    end
+    end_observed_run();
+  endtask
+
+  // ==========================================================================
   // Counter saturation
   // ==========================================================================
 
@@ -5156,6 +5421,9 @@
       "overrun":        test_overrun();
       "expiry":         test_expiry();
       "reset_ports":    test_reset_ports();
+      "padding":        test_padding();
+      "long_tail":      test_long_tail();
+      "blank_order":    test_blank_order();
       "saturate":       test_saturate();
       default:          fail($sformatf("unknown test %s", test_name));
     endcase
