diff -ruN a/rtl/sector/scg_candidate_queue.sv b/rtl/sector/scg_candidate_queue.sv
--- a/rtl/sector/scg_candidate_queue.sv	2026-12-21 20:47:11.635856189 +0000
+++ b/rtl/sector/scg_candidate_queue.sv	2026-12-21 20:47:16.563098417 +0000
@@ -8,17 +8,23 @@
   input  logic [1:0]      push_tag,
   input  logic [1:0]      push_pass,
   input  logic [1:0]      pop_count,
+  input  logic            restart,        // word 0 written at this edge
+  input  logic            restart_half,
   output logic [1:0]      head_valid,
   output logic [1:0][9:0] head_bin,
   output logic [1:0][1:0] head_tag,
+  output logic [1:0]      head_dead,
   output logic [1:0]      overflow
 );
 
   localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
 
-  // Entries are {tag, word index, pass mask} and shift toward the head, so the
-  // two head words come straight from registers into the scheduler.
-  logic [DEPTH-1:0][12:0] entry;
+  // Entries are {dead, tag, word index, pass mask} and shift toward the head,
+  // so the two head words come straight from registers into the scheduler.
+  // An entry of the half that a new slice restarts is marked dead at that
+  // edge and is dropped when it reaches the head.
+  logic [DEPTH-1:0][13:0] entry;
+  logic [DEPTH-1:0][13:0] marked;
   logic [COUNT_WIDTH-1:0] count;
   logic                   push;
   logic                   accepted;
@@ -40,6 +46,18 @@
   assign head_bin[1] = both_first ? {entry[0][10:2], 1'b1} : {entry[1][10:2], !entry[1][0]};
   assign head_tag[0] = entry[0][12:11];
   assign head_tag[1] = both_first ? entry[0][12:11] : entry[1][12:11];
+  assign head_dead[0] = entry[0][13];
+  assign head_dead[1] = both_first ? entry[0][13] : entry[1][13];
+
+  // RESTART MARKS
+  always_comb begin
+    for (int position = 0; position < DEPTH; position++) begin
+      marked[position] = entry[position];
+      if (restart && entry[position][11] == restart_half) begin
+        marked[position][13] = 1'b1;
+      end
+    end
+  end
 
   // POP OUTCOMES
   // A pop either removes a word or clears the even cell of a word that keeps
@@ -47,7 +65,7 @@
   // outcomes are prepared from registered state and selected at the end.
   logic [2:0][1:0]              shift;
   logic [2:0]                   clear_even;
-  logic [2:0][DEPTH-1:0][12:0]  next_entry;
+  logic [2:0][DEPTH-1:0][13:0]  next_entry;
   logic [2:0][COUNT_WIDTH-1:0]  next_count;
 
   always_comb begin
@@ -62,9 +80,9 @@
       next_count[pop] = count - COUNT_WIDTH'(shift[pop]);
       for (int position = 0; position < DEPTH; position++) begin
         if (accepted && COUNT_WIDTH'(position) == next_count[pop]) begin
-          next_entry[pop][position] = {push_tag, push_index, push_pass};
+          next_entry[pop][position] = {1'b0, push_tag, push_index, push_pass};
         end else if (position + int'(shift[pop]) < DEPTH) begin
-          next_entry[pop][position] = entry[position + int'(shift[pop])];
+          next_entry[pop][position] = marked[position + int'(shift[pop])];
         end else begin
           next_entry[pop][position] = '0;
         end
diff -ruN a/rtl/sector/scg_gather_engine.sv b/rtl/sector/scg_gather_engine.sv
--- a/rtl/sector/scg_gather_engine.sv	2026-12-21 20:47:11.635974942 +0000
+++ b/rtl/sector/scg_gather_engine.sv	2026-12-21 20:47:36.519425052 +0000
@@ -8,13 +8,16 @@
   input  logic [9:0]            load_bin,
   input  logic [1:0]            load_tag,
   input  logic [1:0][9:0]       written_length,
+  input  logic                  restart,          // word 0 written at this edge
+  input  logic                  restart_half,
   output logic                  free,
   output logic [7:0]            request_valid,
   output logic [7:0][7:0]       request_address,
   input  logic [7:0]            served,
   input  logic [7:0][15:0]      bank_data,
   output logic                  record_valid,
-  output logic                  record_plain,
+  output logic                  record_plain,     // finished without a record, dropped ones included
+  output logic                  record_dropped,
   output logic [31:0]           record_data,
   output logic                  record_half
 );
@@ -92,6 +95,12 @@
     return code;
   endfunction
 
+  // A candidate of the half that a new slice restarts is dropped. It goes on
+  // through the stages and is discarded where it would have left.
+  function automatic logic killed(input logic half);
+    return restart && half == restart_half;
+  endfunction
+
   // CLOCK GATE
   logic gated_clock;
   logic active;
@@ -147,6 +156,23 @@
   assign second_done = issue_second && batch_done;
   assign free = !first_valid;
 
+  logic first_dead;
+  logic second_dead;
+
+  always_ff @(posedge gated_clock or negedge reset_n) begin
+    if (!reset_n) begin
+      first_dead <= 1'b0;
+      second_dead <= 1'b0;
+    end else begin
+      first_dead <= first_valid && !first_done && (first_dead || killed(first_tag[0]));
+      if (first_done) begin
+        second_dead <= first_dead || killed(first_tag[0]);
+      end else begin
+        second_dead <= second_valid && (second_dead || killed(second_tag[0]));
+      end
+    end
+  end
+
   always_ff @(posedge gated_clock or negedge reset_n) begin
     if (!reset_n) begin
       first_valid <= 1'b0;
@@ -253,6 +279,9 @@
 
   // CANDIDATE PIPELINE
   logic       track_valid_1;
+  logic       track_dead_1;
+  logic       track_dead_2;
+  logic       track_dead_3;
   logic [9:0] track_bin_1;
   logic [1:0] track_tag_1;
   logic       track_valid_2;
@@ -292,6 +321,9 @@
   end
 
   always_ff @(posedge gated_clock) begin
+    track_dead_1 <= second_dead || killed(second_tag[0]);
+    track_dead_2 <= track_dead_1 || killed(track_tag_1[0]);
+    track_dead_3 <= track_dead_2 || killed(track_tag_2[0]);
     track_bin_1 <= second_bin;
     track_tag_1 <= second_tag;
     track_bin_2 <= track_bin_1;
@@ -316,6 +348,7 @@
   assign neighbor_mask = {code[8] != 8'd0, code[7] != 8'd0, code[6] != 8'd0, code[5] != 8'd0, code[3] != 8'd0, code[2] != 8'd0, code[1] != 8'd0, code[0] != 8'd0};
 
   logic             decode_valid;
+  logic             decode_dead;
   logic             decode_maximum;
   logic [7:0]       decode_mask;
   logic [8:0][18:0] decode_value;
@@ -331,6 +364,7 @@
   end
 
   always_ff @(posedge gated_clock) begin
+    decode_dead <= track_dead_3 || killed(track_tag_3[0]);
     decode_maximum <= maximum;
     decode_mask <= neighbor_mask;
     decode_bin <= track_bin_3;
@@ -342,6 +376,7 @@
 
   // SUM
   logic        sum_valid;
+  logic        sum_dead;
   logic        sum_maximum;
   logic [7:0]  sum_mask;
   logic [22:0] sum_value;
@@ -365,6 +400,7 @@
   end
 
   always_ff @(posedge gated_clock) begin
+    sum_dead <= decode_dead || killed(decode_half);
     sum_maximum <= decode_maximum;
     sum_mask <= decode_mask;
     sum_value <= total;
@@ -373,13 +409,19 @@
   end
 
   // RECORD
+  logic sum_dropped;
+
+  assign sum_dropped = sum_dead || killed(sum_half);
+
   always_ff @(posedge gated_clock or negedge reset_n) begin
     if (!reset_n) begin
       record_valid <= 1'b0;
       record_plain <= 1'b0;
+      record_dropped <= 1'b0;
     end else begin
-      record_valid <= sum_valid && sum_maximum;
-      record_plain <= sum_valid && !sum_maximum;
+      record_valid <= sum_valid && sum_maximum && !sum_dropped;
+      record_plain <= sum_valid && (!sum_maximum || sum_dropped);
+      record_dropped <= sum_valid && sum_dropped;
     end
   end
 
@@ -389,6 +431,6 @@
   end
 
   // The gate is open for the edge that loads a candidate and while any stage holds one.
-  assign active = load || first_valid || second_valid || grant_valid_1 || grant_valid_2 || track_valid_1 || track_valid_2 || track_valid_3 || decode_valid || sum_valid || record_valid || record_plain;
+  assign active = load || first_valid || second_valid || grant_valid_1 || grant_valid_2 || track_valid_1 || track_valid_2 || track_valid_3 || decode_valid || sum_valid || record_valid || record_plain || record_dropped;
 
 endmodule
diff -ruN a/rtl/sector/scg_record_out.sv b/rtl/sector/scg_record_out.sv
--- a/rtl/sector/scg_record_out.sv	2026-12-21 20:47:11.636263313 +0000
+++ b/rtl/sector/scg_record_out.sv	2026-12-21 20:47:44.564338890 +0000
@@ -10,7 +10,10 @@
   input  logic [ENGINES-1:0]       record_half,
   input  logic                     slice_end,
   input  logic                     slice_end_half,
+  input  logic                     restart,         // word 0 written at this edge
+  input  logic                     restart_half,
   output logic                     record_pop,
+  output logic                     record_dropped,
   output logic                     rec_valid,
   output logic [31:0]              rec_data,
   output logic                     rec_slice,
@@ -20,6 +23,7 @@
   localparam int POINTER_WIDTH = $clog2(DEPTH);
 
   logic [DEPTH-1:0][32:0]     entry;
+  logic [DEPTH-1:0]           dead;
   logic [POINTER_WIDTH-1:0]   write_pointer;
   logic [POINTER_WIDTH-1:0]   read_pointer;
   logic [POINTER_WIDTH:0]     count;
@@ -44,8 +48,27 @@
     end
   end
 
+  // RESTART
+  // A record of the half that a new slice restarts is dropped, also one that
+  // arrives or would leave at that edge. It keeps its place and is discarded
+  // at the head.
+  always_ff @(posedge clock) begin
+    for (int index = 0; index < DEPTH; index++) begin
+      dead[index] <= dead[index] || (restart && entry[index][32] == restart_half);
+    end
+    for (int engine = 0; engine < ENGINES; engine++) begin
+      if (record_valid[engine]) begin
+        dead[slot[engine]] <= restart && record_half[engine] == restart_half;
+      end
+    end
+  end
+
   // POINTERS
+  logic head_dead;
+
   assign record_pop = count != '0;
+  assign head_dead = dead[read_pointer] || (restart && entry[read_pointer][32] == restart_half);
+  assign record_dropped = record_pop && head_dead;
 
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
@@ -66,9 +89,9 @@
       rec_slice <= 1'b0;
       rec_slice_end <= 1'b0;
     end else begin
-      rec_valid <= record_pop;
+      rec_valid <= record_pop && !head_dead;
       rec_slice_end <= slice_end;
-      if (record_pop) begin
+      if (record_pop && !head_dead) begin
         rec_slice <= entry[read_pointer][32];
       end else if (slice_end) begin
         rec_slice <= slice_end_half;
diff -ruN a/rtl/sector/scg_scheduler.sv b/rtl/sector/scg_scheduler.sv
--- a/rtl/sector/scg_scheduler.sv	2026-12-21 20:47:11.636381125 +0000
+++ b/rtl/sector/scg_scheduler.sv	2026-12-21 21:07:06.649393191 +0000
@@ -8,18 +8,24 @@
   input  logic [1:0]               main_valid,
   input  logic [1:0][9:0]          main_bin,
   input  logic [1:0][1:0]          main_tag,
+  input  logic [1:0]               main_dead,
   output logic [1:0]               main_pop,
   input  logic [1:0]               last_valid,
   input  logic [1:0][9:0]          last_bin,
   input  logic [1:0][1:0]          last_tag,
+  input  logic [1:0]               last_dead,
   output logic [1:0]               last_pop,
   input  logic [1:0]               main_overflow,
   input  logic [1:0]               last_overflow,
   input  logic [2:0]               write_slice,
   input  logic [8:0]               progress,
+  input  logic                     restart,
+  input  logic                     restart_half,
   input  logic [ENGINES-1:0]       engine_free,
   input  logic [ENGINES-1:0]       engine_plain,
+  input  logic [ENGINES-1:0]       engine_dropped,
   input  logic                     record_pop,
+  input  logic                     record_dropped,
   output logic [ENGINES-1:0]       load,
   output logic [ENGINES-1:0]       offer_second_slot,
   output logic [1:0][9:0]          slot_bin,
@@ -40,28 +46,35 @@
     return {row, pair};
   endfunction
 
+  // RESTART
+  // An entry of the half that a new slice restarts is dead from that edge on,
+  // and one being marked at this edge is already treated as dead, so that it
+  // is never loaded at the restart edge itself.
+  function automatic logic is_dead(input logic dead, input logic [1:0] tag);
+    return dead || (restart && tag[0] == restart_half);
+  endfunction
+
   // SLICE STATE
   // Slices are numbered modulo 8 here and modulo 4 in the queues. The oldest
   // slice whose end has not been sent is the only one that may be loaded, which
   // keeps every record of a slice ahead of its slice end and of the next slice.
+  // A restart abandons the oldest slice when it is two behind the new one, so
+  // the oldest slice is never more than one behind the writer.
   logic [2:0] oldest;
   logic       oldest_closed;
   logic       queue_has_oldest;
+  logic       abandon;
 
   assign oldest_closed = oldest != write_slice + 3'd1 && (oldest != write_slice || progress == 9'd511);
-  assign queue_has_oldest = (main_valid[0] && main_tag[0] == oldest[1:0]) || (last_valid[0] && last_tag[0] == oldest[1:0]);
+  // Dropped entries are drained ahead of live ones, and the oldest slice's
+  // own entries can wait behind them, so a dead head holds the slice end too.
+  assign queue_has_oldest = (main_valid[0] && (is_dead(main_dead[0], main_tag[0]) || main_tag[0] == oldest[1:0])) ||
+                            (last_valid[0] && (is_dead(last_dead[0], last_tag[0]) || last_tag[0] == oldest[1:0]));
+  assign abandon = restart && oldest == write_slice - 3'd1;
 
   // READY TEST
-  // An entry two or more slices behind the writer sits in a half that is being
-  // rewritten, so it is dropped at the queue head.
-  function automatic logic is_stale(input logic [1:0] tag, input logic [2:0] current);
-    logic [1:0] distance;
-    distance = current[1:0] - tag;
-    return distance[1];
-  endfunction
-
-  function automatic logic is_ready(input logic valid, input logic [9:0] bin, input logic [1:0] tag, input logic [2:0] current, input logic [2:0] open, input logic [8:0] written);
-    return valid && tag == open[1:0] && !is_stale(tag, current) && (tag != current[1:0] || written >= release_word(bin));
+  function automatic logic is_ready(input logic valid, input logic dead, input logic [9:0] bin, input logic [1:0] tag, input logic [2:0] current, input logic [2:0] open, input logic [8:0] written);
+    return valid && !is_dead(dead, tag) && tag == open[1:0] && (tag != current[1:0] || written >= release_word(bin));
   endfunction
 
   logic main_ready_0;
@@ -71,12 +84,12 @@
   logic main_drop;
   logic last_drop;
 
-  assign main_ready_0 = is_ready(main_valid[0], main_bin[0], main_tag[0], write_slice, oldest, progress);
-  assign main_ready_1 = is_ready(main_valid[1], main_bin[1], main_tag[1], write_slice, oldest, progress);
-  assign last_ready_0 = is_ready(last_valid[0], last_bin[0], last_tag[0], write_slice, oldest, progress);
-  assign last_ready_1 = is_ready(last_valid[1], last_bin[1], last_tag[1], write_slice, oldest, progress);
-  assign main_drop = main_valid[0] && is_stale(main_tag[0], write_slice);
-  assign last_drop = last_valid[0] && is_stale(last_tag[0], write_slice);
+  assign main_ready_0 = is_ready(main_valid[0], main_dead[0], main_bin[0], main_tag[0], write_slice, oldest, progress);
+  assign main_ready_1 = is_ready(main_valid[1], main_dead[1], main_bin[1], main_tag[1], write_slice, oldest, progress);
+  assign last_ready_0 = is_ready(last_valid[0], last_dead[0], last_bin[0], last_tag[0], write_slice, oldest, progress);
+  assign last_ready_1 = is_ready(last_valid[1], last_dead[1], last_bin[1], last_tag[1], write_slice, oldest, progress);
+  assign main_drop = main_valid[0] && is_dead(main_dead[0], main_tag[0]);
+  assign last_drop = last_valid[0] && is_dead(last_dead[0], last_tag[0]);
 
   // SLOT SELECTION
   // Candidates are loaded two at a time in bin order, so the k-th of one
@@ -170,13 +183,15 @@
   end
 
   // SLICE END
-  assign slice_end = oldest_closed && !queue_has_oldest && outstanding == '0;
+  // An abandoned slice sends no slice end, also when it would close at the
+  // restart edge.
+  assign slice_end = oldest_closed && !queue_has_oldest && outstanding == '0 && !abandon;
   assign slice_end_half = oldest[0];
 
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
       oldest <= 3'd0;
-    end else if (slice_end) begin
+    end else if (slice_end || abandon) begin
       oldest <= oldest + 3'd1;
     end
   end
@@ -186,7 +201,13 @@
   logic [7:0] drops_pending;
   logic [7:0] drops_total;
 
-  assign drops_total = drops_pending + 8'(main_drop) + 8'(last_drop) + 8'(main_overflow) + 8'(last_overflow);
+  always_comb begin
+    drops_total = drops_pending + 8'(main_drop) + 8'(last_drop) + 8'(main_overflow) + 8'(last_overflow) +
+                  8'(record_dropped);
+    for (int engine = 0; engine < ENGINES; engine++) begin
+      drops_total = drops_total + 8'(engine_dropped[engine]);
+    end
+  end
 
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
diff -ruN a/rtl/sector/scg_sector.sv b/rtl/sector/scg_sector.sv
--- a/rtl/sector/scg_sector.sv	2026-12-21 20:47:11.636436911 +0000
+++ b/rtl/sector/scg_sector.sv	2026-12-21 20:47:53.017228585 +0000
@@ -119,6 +119,15 @@
     .written_length   (written_length)
   );
 
+  // RESTART
+  // The write of word 0 restarts a slice half. Everything of the slice two
+  // before, which used that half, is dropped from this edge on.
+  logic            restart;
+  logic            restart_half;
+
+  assign restart = word_valid && word_index == 9'd0;
+  assign restart_half = word_tag[0];
+
   // CANDIDATE QUEUES
   // Row 31 has its own queue because its candidates are released by row 31
   // itself, in the same writes that release row 30.
@@ -127,11 +136,13 @@
   logic [1:0]      main_valid;
   logic [1:0][9:0] main_bin;
   logic [1:0][1:0] main_tag;
+  logic [1:0]      main_dead;
   logic [1:0]      main_overflow;
   logic [1:0]      last_pop;
   logic [1:0]      last_valid;
   logic [1:0][9:0] last_bin;
   logic [1:0][1:0] last_tag;
+  logic [1:0]      last_dead;
   logic [1:0]      last_overflow;
 
   assign last_row = word_index[8:4] == 5'd31;
@@ -144,11 +155,14 @@
     .push_index (word_index),
     .push_tag   (word_tag),
     .push_pass  (word_pass & {2{!last_row}}),
-    .pop_count  (main_pop),
-    .head_valid (main_valid),
-    .head_bin   (main_bin),
-    .head_tag   (main_tag),
-    .overflow   (main_overflow)
+    .pop_count    (main_pop),
+    .restart      (restart),
+    .restart_half (restart_half),
+    .head_valid   (main_valid),
+    .head_bin     (main_bin),
+    .head_tag     (main_tag),
+    .head_dead    (main_dead),
+    .overflow     (main_overflow)
   );
 
   scg_candidate_queue #(
@@ -159,21 +173,26 @@
     .push_index (word_index),
     .push_tag   (word_tag),
     .push_pass  (word_pass & {2{last_row}}),
-    .pop_count  (last_pop),
-    .head_valid (last_valid),
-    .head_bin   (last_bin),
-    .head_tag   (last_tag),
-    .overflow   (last_overflow)
+    .pop_count    (last_pop),
+    .restart      (restart),
+    .restart_half (restart_half),
+    .head_valid   (last_valid),
+    .head_bin     (last_bin),
+    .head_tag     (last_tag),
+    .head_dead    (last_dead),
+    .overflow     (last_overflow)
   );
 
   // SCHEDULER
   logic [ENGINES-1:0] engine_free;
   logic [ENGINES-1:0] engine_plain;
+  logic [ENGINES-1:0] engine_dropped;
   logic [ENGINES-1:0] load;
   logic [ENGINES-1:0] offer_second_slot;
   logic [1:0][9:0]    slot_bin;
   logic [1:0][1:0]    slot_tag;
   logic               record_pop;
+  logic               record_dropped;
   logic               slice_end;
   logic               slice_end_half;
 
@@ -186,18 +205,24 @@
     .main_valid        (main_valid),
     .main_bin          (main_bin),
     .main_tag          (main_tag),
+    .main_dead         (main_dead),
     .main_pop          (main_pop),
     .last_valid        (last_valid),
     .last_bin          (last_bin),
     .last_tag          (last_tag),
+    .last_dead         (last_dead),
     .last_pop          (last_pop),
     .main_overflow     (main_overflow),
     .last_overflow     (last_overflow),
     .write_slice       (write_slice),
     .progress          (progress),
+    .restart           (restart),
+    .restart_half      (restart_half),
     .engine_free       (engine_free),
     .engine_plain      (engine_plain),
+    .engine_dropped    (engine_dropped),
     .record_pop        (record_pop),
+    .record_dropped    (record_dropped),
     .load              (load),
     .offer_second_slot (offer_second_slot),
     .slot_bin          (slot_bin),
@@ -226,6 +251,8 @@
       .load_bin        (slot_bin[offer_second_slot[engine]]),
       .load_tag        (slot_tag[offer_second_slot[engine]]),
       .written_length  (written_length),
+      .restart         (restart),
+      .restart_half    (restart_half),
       .free            (engine_free[engine]),
       .request_valid   (request_valid[engine]),
       .request_address (request_address[engine]),
@@ -233,6 +260,7 @@
       .bank_data       (bank_data),
       .record_valid    (record_valid[engine]),
       .record_plain    (engine_plain[engine]),
+      .record_dropped  (engine_dropped[engine]),
       .record_data     (record_data[engine]),
       .record_half     (record_half[engine])
     );
@@ -340,7 +368,10 @@
     .record_half    (record_half),
     .slice_end      (slice_end),
     .slice_end_half (slice_end_half),
+    .restart        (restart),
+    .restart_half   (restart_half),
     .record_pop     (record_pop),
+    .record_dropped (record_dropped),
     .rec_valid      (rec_valid),
     .rec_data       (rec_data),
     .rec_slice      (rec_slice),
