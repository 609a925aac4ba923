diff -ruN a/rtl/top/mariner_scg.sv b/rtl/top/mariner_scg.sv
--- a/rtl/top/mariner_scg.sv	2026-12-22 00:08:42.354603984 +0000
+++ b/rtl/top/mariner_scg.sv	2026-12-22 00:08:42.369489878 +0000
@@ -109,10 +109,15 @@
   logic             peak_read;
   logic [7:0]       peak_value;
   logic [3:0]       send;
-  logic             slot_edge;
-  logic [1:0]       slot_slice;
+  logic             start_window;
+  logic [1:0]       start_count;
+  logic             skip;
+  logic             window_close;
+  logic [1:0]       close_count;
+  logic             window_open;
+  logic [1:0]       open_count;
   logic             record_sent;
-  logic [2:0]       late_count;
+  logic [3:0]       late_count;
   logic [2:0]       overflow_count;
   logic [3:0]       length_error_count;
   logic [2:0]       drop_count;
@@ -468,7 +473,15 @@
     .reset_n            (core_reset_n),
     .enabled            (enabled_q),
     .test_mode          (test_mode_in),
-    .slice_number       (slice_number),
+    .cell_valid         (cell_valid),
+    .cell_first         (cell_first),
+    .slice_start        (slice_start),
+    .start_window       (start_window),
+    .start_count        (start_count),
+    .window_close       (window_close),
+    .close_count        (close_count),
+    .window_open        (window_open),
+    .open_count         (open_count),
     .rec_valid          (rec_valid),
     .rec_data           (rec_data),
     .rec_slice          (rec_slice),
@@ -477,8 +490,6 @@
     .stat_long          (stat_long),
     .stat_drop          (stat_drop),
     .send               (send),
-    .slot_edge          (slot_edge),
-    .slot_slice         (slot_slice),
     .head_valid         (head_valid),
     .head_data          (head_data),
     .head_tag           (head_tag),
@@ -518,8 +529,13 @@
     .head_data      (head_data),
     .head_tag       (head_tag),
     .send           (send),
-    .slot_edge      (slot_edge),
-    .slot_slice     (slot_slice),
+    .start_window   (start_window),
+    .start_count    (start_count),
+    .skip           (skip),
+    .window_close   (window_close),
+    .close_count    (close_count),
+    .window_open    (window_open),
+    .open_count     (open_count),
     .record_sent    (record_sent),
     .tx_data        (tx_data_q),
     .tx_valid       (tx_valid_q),
@@ -582,6 +598,7 @@
     .drop_count         (drop_count),
     .slip_event         (slip),
     .processed_event    (processed),
+    .skip_event         (skip),
     .peak_value         (peak_value),
     .peak_read          (peak_read),
     .cfg_req            (cfg_req),
diff -ruN a/rtl/top/scg_framer.sv b/rtl/top/scg_framer.sv
--- a/rtl/top/scg_framer.sv	2026-12-22 00:08:42.349399995 +0000
+++ b/rtl/top/scg_framer.sv	2026-12-22 00:08:48.069953373 +0000
@@ -10,44 +10,54 @@
   input  logic [3:0][31:0] head_data,
   input  logic [3:0][1:0]  head_tag,
   output logic [3:0]       send,
-  output logic             slot_edge,
-  output logic [1:0]       slot_slice,
+  output logic             start_window,     // the starting slice gets a window
+  output logic [1:0]       start_count,      // and this count
+  output logic             skip,
+  output logic             window_close,
+  output logic [1:0]       close_count,
+  output logic             window_open,
+  output logic [1:0]       open_count,       // count of the last window opened
   output logic             record_sent,
   output logic [15:0]      tx_data,
   output logic             tx_valid,
   output logic             tx_slice_start
 );
 
-  localparam int PENDING = 4;
+  localparam int WAITING = 2;
 
   logic [8:0]  tick_count_q;
 
-  logic [PENDING-1:0][8:0] open_tick_q;
-  logic [PENDING-1:0][1:0] open_slice_q;
-  logic [1:0]  pending_write_q;
-  logic [1:0]  pending_read_q;
-  logic [2:0]  pending_count_q;
-  logic [1:0]  next_slice_q;
+  logic [WAITING-1:0][8:0] due_tick_q;
+  logic [WAITING-1:0]      due_seen_q;
+  logic        read_q;
+  logic        write_q;
+  logic [1:0]  waiting_q;
+  logic [1:0]  next_count_q;
+  logic [1:0]  open_count_q;
   logic [8:0]  delay_ticks;
   logic        push_window;
+  logic        first_due;
+  logic        old_head;
+  logic        upcoming_open;
   logic        window_due_q;
-  logic [1:0]  slot_slice_q;
+  logic        first_due_q;
+  logic        opening;
+  logic        slot_blocked;
   logic        slot_next_q;
-  logic        open_window;
+  logic        upcoming_first_word;
 
   logic        window_open_q;
-  logic [1:0]  window_slice_q;
   logic [9:0]  slot_q;
   logic        second_word_q;
   logic [15:0] held_word_q;
   logic        held_valid_q;
   logic [1:0]  last_served_q;
+  logic        close_by_due;
+  logic        close_by_slots;
 
-  logic        upcoming_due;
-  logic [1:0]  upcoming_slice;
+  logic [1:0]  upcoming_count;
   logic [1:0]  choice_q;
   logic        found_q;
-  logic        upcoming_first_word;
   logic [3:0]  send_next_q;
   logic        first_word;
   logic [3:0]  eligible;
@@ -70,51 +80,106 @@
     end
   end
 
-  // PENDING WINDOWS
-  // The start word was loaded at the tick before slice_start is seen, so the
+  // WAITING WINDOWS
+  // The start word was loaded at the tick before slice_start is seen, so a
   // window is due when the tick count reaches that tick's count plus L/2 - 1.
   // Due windows and slot choices are registered at the edge before each tick,
-  // which needs L of at least 4, so LATENCY values of 0 and 2 act as 4.
+  // which needs L of at least 4, so LATENCY values of 0 and 2 act as 4. A due
+  // tick that passes without an opening is remembered, because the opening
+  // can wait for dead records to leave and LATENCY can change between starts.
   assign delay_ticks = latency_half < 9'd2 ? 9'd1 : latency_half - 9'd1;
-  assign push_window = slice_start && pending_count_q != 3'(PENDING);
-  assign open_window = tick && enabled && window_due_q;
+  assign opening = tick && enabled && window_due_q;
+  assign push_window = slice_start && enabled && (waiting_q != 2'(WAITING) || opening);
 
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
-      open_tick_q     <= '0;
-      open_slice_q    <= '0;
-      pending_write_q <= '0;
-      pending_read_q  <= '0;
-      pending_count_q <= '0;
-      next_slice_q    <= '0;
+      due_tick_q   <= '0;
+      due_seen_q   <= '0;
+      read_q       <= 1'b0;
+      write_q      <= 1'b0;
+      waiting_q    <= '0;
+      next_count_q <= '0;
     end else if (!enabled) begin
-      pending_write_q <= '0;
-      pending_read_q  <= '0;
-      pending_count_q <= '0;
-      next_slice_q    <= '0;
+      due_seen_q   <= '0;
+      read_q       <= 1'b0;
+      write_q      <= 1'b0;
+      waiting_q    <= '0;
+      next_count_q <= '0;
     end else begin
-      if (slice_start) begin
-        next_slice_q <= next_slice_q + 2'd1;
+      if (tick) begin
+        for (int index = 0; index < WAITING; index++) begin
+          if (due_tick_q[index] == tick_count_q) begin
+            due_seen_q[index] <= 1'b1;
+          end
+        end
       end
       if (push_window) begin
-        open_tick_q[pending_write_q]  <= tick_count_q + delay_ticks;
-        open_slice_q[pending_write_q] <= next_slice_q;
-        pending_write_q               <= pending_write_q + 2'd1;
+        due_tick_q[write_q] <= tick_count_q + delay_ticks;
+        due_seen_q[write_q] <= 1'b0;
+        write_q             <= !write_q;
+        next_count_q        <= next_count_q + 2'd1;
       end
-      if (open_window) begin
-        pending_read_q <= pending_read_q + 2'd1;
+      if (opening) begin
+        read_q <= !read_q;
+      end
+      waiting_q <= waiting_q + {1'b0, push_window} - {1'b0, opening};
+    end
+  end
+
+  // OPENING
+  // The first waiting window is due at the coming tick or already overdue. It
+  // opens unless a FIFO head still holds a record of the window before the
+  // last one opened, whose count it would take.
+  assign first_due = waiting_q != '0 && (due_tick_q[read_q] == tick_count_q || due_seen_q[read_q]);
+
+  always_comb begin
+    old_head = 1'b0;
+    for (int sector = 0; sector < 4; sector++) begin
+      if (head_valid[sector] && head_tag[sector] == open_count_q - 2'd1) begin
+        old_head = 1'b1;
       end
-      pending_count_q <= pending_count_q + {2'd0, push_window} - {2'd0, open_window};
     end
   end
 
+  assign upcoming_open = first_due && !old_head;
+
+  // SLOT GUARD
+  // No slot may end after the next window is due. The guard is registered
+  // with the slot choice, so it also takes a window added at that same edge,
+  // which is due at the tick after next only at the shortest latency. Each
+  // waiting window's guard is formed from registers alone, and the opening
+  // only selects between them.
+  logic [8:0] tick_ahead_q;              // tick count plus one
+  logic       latency_short_q;
+  logic       first_near;
+  logic       second_near;
+  logic       new_near;
+
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      tick_ahead_q    <= 9'd1;
+      latency_short_q <= 1'b0;
+    end else begin
+      if (tick) begin
+        tick_ahead_q <= tick_ahead_q + 9'd1;
+      end
+      latency_short_q <= latency_half < 9'd3;
+    end
+  end
+
+  assign first_near = waiting_q != '0 && (due_tick_q[read_q] == tick_ahead_q || due_tick_q[read_q] == tick_count_q ||
+                                          due_seen_q[read_q]);
+  assign second_near = waiting_q == 2'd2 && (due_tick_q[!read_q] == tick_ahead_q || due_tick_q[!read_q] == tick_count_q ||
+                                             due_seen_q[!read_q]);
+  assign new_near = push_window && latency_short_q;
+  assign slot_blocked = upcoming_open ? second_near || (waiting_q == 2'd1 && new_near) : first_near || (waiting_q == '0 && new_near);
+
   // SLOT CHOICE
-  assign upcoming_due = pending_count_q != 3'd0 && open_tick_q[pending_read_q] == tick_count_q;
-  assign upcoming_slice = upcoming_due ? open_slice_q[pending_read_q] : window_slice_q;
+  assign upcoming_count = upcoming_open ? open_count_q + 2'd1 : open_count_q;
 
   always_comb begin
     for (int sector = 0; sector < 4; sector++) begin
-      eligible[sector] = head_valid[sector] && head_tag[sector] == upcoming_slice;
+      eligible[sector] = head_valid[sector] && head_tag[sector] == upcoming_count;
     end
   end
 
@@ -136,19 +201,19 @@
 
   assign choice = rotated_choice + last_served_q + 2'd1;
 
-  assign upcoming_first_word = upcoming_due || (window_open_q && !second_word_q);
+  assign upcoming_first_word = (upcoming_open || (window_open_q && !second_word_q && !first_due)) && !slot_blocked;
 
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
       window_due_q <= 1'b0;
-      slot_slice_q <= '0;
+      first_due_q  <= 1'b0;
       slot_next_q  <= 1'b0;
       choice_q     <= '0;
       found_q      <= 1'b0;
       send_next_q  <= '0;
     end else begin
-      window_due_q <= upcoming_due;
-      slot_slice_q <= upcoming_slice;
+      window_due_q <= upcoming_open;
+      first_due_q  <= first_due;
       slot_next_q  <= upcoming_first_word;
       choice_q     <= choice;
       found_q      <= found;
@@ -161,10 +226,15 @@
   assign first_word = tick && enabled && slot_next_q;
 
   // WINDOW AND TRANSMIT REGISTERS
+  // The open window closes after its last slot, or at the due tick of the
+  // first waiting window even when that window cannot open yet.
+  assign close_by_due = tick && enabled && window_open_q && first_due_q;
+  assign close_by_slots = tick && enabled && window_open_q && second_word_q && slot_q == 10'd1023;
+
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
       window_open_q    <= 1'b0;
-      window_slice_q   <= '0;
+      open_count_q     <= 2'd3;
       slot_q           <= '0;
       second_word_q    <= 1'b0;
       held_word_q      <= '0;
@@ -175,7 +245,7 @@
       tx_slice_start_q <= 1'b0;
     end else begin
       if (tick) begin
-        tx_slice_start_q <= open_window;
+        tx_slice_start_q <= opening;
         if (first_word) begin
           second_word_q <= 1'b1;
           held_valid_q  <= found_q;
@@ -187,29 +257,33 @@
           end else begin
             tx_data_q <= '0;
           end
-          if (open_window) begin
-            window_open_q  <= 1'b1;
-            window_slice_q <= slot_slice_q;
-            slot_q         <= '0;
-          end else begin
-            slot_q <= slot_q + 10'd1;
-          end
         end else if (second_word_q) begin
           second_word_q <= 1'b0;
           tx_valid_q    <= held_valid_q;
           tx_data_q     <= held_valid_q ? held_word_q : 16'd0;
-          if (slot_q == 10'd1023) begin
-            window_open_q <= 1'b0;
-          end
         end else begin
           tx_valid_q <= 1'b0;
           tx_data_q  <= '0;
         end
+        if (opening) begin
+          window_open_q <= 1'b1;
+          open_count_q  <= open_count_q + 2'd1;
+          slot_q        <= '0;
+        end else begin
+          if (close_by_due || close_by_slots) begin
+            window_open_q <= 1'b0;
+          end
+          if (first_word) begin
+            slot_q <= slot_q + 10'd1;
+          end
+        end
       end
       // With enable low no slot starts and the window closes, but a slot in
-      // flight still sends its second word.
+      // flight still sends its second word. The count starts again at the
+      // next rising enable.
       if (!enabled) begin
         window_open_q <= 1'b0;
+        open_count_q  <= 2'd3;
         last_served_q <= 2'd3;
       end
     end
@@ -228,8 +302,13 @@
   assign tx_valid = tx_valid_q;
   assign tx_slice_start = tx_slice_start_q;
   assign send = first_word ? send_next_q : 4'd0;
-  assign slot_edge = first_word;
-  assign slot_slice = slot_slice_q;
+  assign start_window = push_window;
+  assign start_count = next_count_q;
+  assign skip = slice_start && enabled && !push_window;
+  assign window_close = close_by_due || close_by_slots;
+  assign close_count = open_count_q;
+  assign window_open = window_open_q;
+  assign open_count = open_count_q;
   assign record_sent = record_sent_q;
 
 endmodule
diff -ruN a/rtl/top/scg_merge.sv b/rtl/top/scg_merge.sv
--- a/rtl/top/scg_merge.sv	2026-12-22 00:08:42.354994214 +0000
+++ b/rtl/top/scg_merge.sv	2026-12-22 00:08:42.370545560 +0000
@@ -1,10 +1,18 @@
-// Record FIFOs of the four partitions with slice tags, late drops and the partition status.
+// Record FIFOs of the four partitions with window tags, late drops and the partition status.
 module scg_merge (
   input  logic             clock,
   input  logic             reset_n,
   input  logic             enabled,
   input  logic             test_mode,
-  input  logic [1:0]       slice_number,
+  input  logic [3:0]       cell_valid,        // demux outputs to the partitions
+  input  logic [3:0]       cell_first,
+  input  logic             slice_start,
+  input  logic             start_window,      // the starting slice gets a window
+  input  logic [1:0]       start_count,       // and this count
+  input  logic             window_close,
+  input  logic [1:0]       close_count,
+  input  logic             window_open,
+  input  logic [1:0]       open_count,        // count of the last window opened
   input  logic [3:0]       rec_valid,
   input  logic [3:0][31:0] rec_data,
   input  logic [3:0]       rec_slice,
@@ -13,19 +21,22 @@
   input  logic [3:0]       stat_long,
   input  logic [3:0]       stat_drop,
   input  logic [3:0]       send,
-  input  logic             slot_edge,
-  input  logic [1:0]       slot_slice,
   output logic [3:0]       head_valid,
   output logic [3:0][31:0] head_data,
   output logic [3:0][1:0]  head_tag,
   output logic [3:0][5:0]  occupancy,
-  output logic [2:0]       late_count,
+  output logic [3:0]       late_count,
   output logic [2:0]       overflow_count,
   output logic [3:0]       length_error_count,
   output logic [2:0]       drop_count,
   output logic             processed
 );
 
+  typedef struct packed {
+    logic       valid;
+    logic [1:0] count;
+  } window_t;
+
   logic [3:0]       valid_q;
   logic [3:0][31:0] data_q;
   logic [3:0]       half_q;
@@ -33,16 +44,16 @@
   logic [3:0]       short_q;
   logic [3:0]       long_q;
   logic [3:0]       drop_q;
-  logic [3:0][1:0]  tag;
   logic [3:0]       overflow;
-  logic [3:0][1:0]  age;
-  logic [3:0]       late;
+  logic [3:0]       write;
+  logic [3:0]       windowless;
+  logic [3:0]       dead;
   logic [3:0]       pop;
   logic [3:0][33:0] fifo_head;
   logic [1:0][3:0]  end_mask_q;
   logic [1:0][3:0]  end_mask_next;
   logic [1:0]       slice_complete;
-  logic [2:0]       late_count_q;
+  logic [3:0]       late_count_q;
   logic [2:0]       overflow_count_q;
   logic [3:0]       length_error_count_q;
   logic [2:0]       drop_count_q;
@@ -69,19 +80,92 @@
     end
   end
 
-  // SECTOR FIFOS
+  // WINDOWS OF THE PARTITION HALVES
+  // A closing window is taken out wherever it is held. The close wins over an
+  // entry made at the same edge.
+  function automatic window_t kept(input window_t window);
+    window_t result;
+    result = window;
+    if (window_close && window.count == close_count) begin
+      result.valid = 1'b0;
+    end
+    return result;
+  endfunction
+
+  // The window of the slice now being sent to the partitions.
+  window_t current_q;
+
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      current_q <= '0;
+    end else if (!enabled) begin
+      current_q <= '0;
+    end else if (slice_start) begin
+      current_q <= '{valid: start_window, count: start_count};
+    end else begin
+      current_q <= kept(current_q);
+    end
+  end
+
+  // A partition starts a slice in its next half at each cell_first word and
+  // writes word 0 three edges after sampling it. The half takes the slice's
+  // window one edge later (E + 4), so that a record sent before the restart
+  // still finds the window of its own slice.
+  localparam int DELAY = 4;
+
   for (genvar sector = 0; sector < 4; sector++) begin : g_sector
-    // A record belongs to the latest slice of its half, which is the current
-    // slice when the halves match and the one before it otherwise.
-    assign tag[sector] = slice_number[0] == half_q[sector] ? slice_number : slice_number - 2'd1;
+    logic    [DELAY-1:0] start_q;
+    window_t [DELAY-1:0] pipe_q;
+    window_t [1:0]       half_window_q;
+    logic                next_half_q;
+
+    always_ff @(posedge clock or negedge reset_n) begin
+      if (!reset_n) begin
+        start_q       <= '0;
+        pipe_q        <= '0;
+        half_window_q <= '0;
+        next_half_q   <= 1'b0;
+      end else if (!enabled) begin
+        start_q       <= '0;
+        pipe_q        <= '0;
+        half_window_q <= '0;
+        next_half_q   <= 1'b0;
+      end else begin
+        start_q[0] <= cell_valid[sector] && cell_first[sector];
+        pipe_q[0]  <= kept(current_q);
+        for (int stage = 1; stage < DELAY; stage++) begin
+          start_q[stage] <= start_q[stage-1];
+          pipe_q[stage]  <= kept(pipe_q[stage-1]);
+        end
+        for (int half = 0; half < 2; half++) begin
+          if (start_q[DELAY-1] && next_half_q == half[0]) begin
+            half_window_q[half] <= kept(pipe_q[DELAY-1]);
+          end else begin
+            half_window_q[half] <= kept(half_window_q[half]);
+          end
+        end
+        if (start_q[DELAY-1]) begin
+          next_half_q <= !next_half_q;
+        end
+      end
+    end
+
+    // SECTOR FIFO
+    window_t record_window;
+
+    assign record_window = half_window_q[half_q[sector]];
+    assign write[sector] = valid_q[sector] && record_window.valid;
+    // Records that reach the merge while the chip is disabled are removed
+    // with the FIFO content and not counted.
+    assign windowless[sector] = valid_q[sector] && !record_window.valid && enabled;
 
     scg_record_fifo u_fifo (
       .clock      (clock),
       .reset_n    (reset_n),
       .clear      (!enabled),
       .test_mode  (test_mode),
-      .write      (valid_q[sector]),
-      .write_data ({tag[sector], data_q[sector]}),
+      .write      (write[sector]),
+      .write_data ({record_window.count, data_q[sector]}),
       .pop        (pop[sector]),
       .overflow   (overflow[sector]),
       .head_valid (head_valid[sector]),
@@ -92,12 +176,11 @@
     assign head_tag[sector] = fifo_head[sector][33:32];
     assign head_data[sector] = fifo_head[sector][31:0];
 
-    // Late heads are dropped at slot edges next to each FIFO, so that a pop
-    // never waits for a round trip to the framer. A head one or two slices
-    // behind the slot's window is late, and one slice ahead waits.
-    assign age[sector] = slot_slice - head_tag[sector];
-    assign late[sector] = slot_edge && head_valid[sector] && (age[sector] == 2'd1 || age[sector] == 2'd2);
-    assign pop[sector] = send[sector] || late[sector];
+    // A head of the window before the last one opened, or of the last one
+    // once it has closed, is dead and leaves at once.
+    assign dead[sector] = head_valid[sector] &&
+                          (head_tag[sector] == open_count - 2'd1 || (head_tag[sector] == open_count && !window_open));
+    assign pop[sector] = send[sector] || dead[sector];
   end
 
   // SLICES COMPLETE IN ALL FOUR SECTORS
@@ -131,7 +214,7 @@
         end
       end
       processed_q          <= enabled && |slice_complete;
-      late_count_q         <= 3'($countones(late));
+      late_count_q         <= 4'($countones(dead)) + 4'($countones(windowless));
       overflow_count_q     <= 3'($countones(overflow));
       length_error_count_q <= 4'($countones({short_q, long_q}));
       drop_count_q         <= 3'($countones(drop_q));
diff -ruN a/rtl/top/scg_regs.sv b/rtl/top/scg_regs.sv
--- a/rtl/top/scg_regs.sv	2026-12-22 00:08:42.355291032 +0000
+++ b/rtl/top/scg_regs.sv	2026-12-22 00:08:42.370837534 +0000
@@ -18,12 +18,13 @@
 
   input  logic             slice_event,
   input  logic             record_event,
-  input  logic [2:0]       late_count,
+  input  logic [3:0]       late_count,
   input  logic [2:0]       overflow_count,
   input  logic [3:0]       length_error_count,
   input  logic [2:0]       drop_count,
   input  logic             slip_event,
   input  logic             processed_event,
+  input  logic             skip_event,
   input  logic [7:0]       peak_value,       // {sector, peak}
   output logic             peak_read,
 
@@ -41,6 +42,7 @@
   localparam logic [6:0] THR_DATA = 7'h05;
   localparam logic [6:0] THR_FILL = 7'h06;
   localparam logic [6:0] FIFO_PEAK = 7'h07;
+  localparam logic [6:0] SKIPS     = 7'h10;
 
   localparam logic [1:0] IDLE   = 2'd0;
   localparam logic [1:0] DECODE = 2'd1;
@@ -67,11 +69,11 @@
   logic [3:0]       acknowledged;
   logic [3:0]       target;
 
-  logic [7:0][15:0] counter_q;
-  logic [7:0][15:0] counter_next;
-  logic [7:0][3:0]  increment;
-  logic [7:0][3:0]  increment_q;
-  logic [7:0][16:0] counter_sum;
+  logic [8:0][15:0] counter_q;
+  logic [8:0][15:0] counter_next;
+  logic [8:0][3:0]  increment;
+  logic [8:0][3:0]  increment_q;
+  logic [8:0][16:0] counter_sum;
 
   // REQUEST CROSSING
   scg_sync u_sync_request (
@@ -170,6 +172,9 @@
                 response_data_q <= {6'd0, peak_value[7:6], 2'd0, peak_value[5:0]};
               end
             end
+            SKIPS: begin
+              response_data_q <= counter_q[8];
+            end
             default: begin
               if (address_q[6:3] == 4'd1) begin
                 response_data_q <= counter_q[address_q[2:0]];
@@ -220,12 +225,13 @@
   // Index is the register address minus 8.
   assign increment[0] = {3'd0, slice_event};
   assign increment[1] = {3'd0, record_event};
-  assign increment[2] = {1'b0, late_count};
+  assign increment[2] = late_count;
   assign increment[3] = {1'b0, overflow_count};
   assign increment[4] = length_error_count;
   assign increment[5] = {1'b0, drop_count};
   assign increment[6] = {3'd0, slip_event};
   assign increment[7] = {3'd0, processed_event};
+  assign increment[8] = {3'd0, skip_event};
 
   // The events come from both die edges, so they are registered here before the adders.
   always_ff @(posedge clock or negedge reset_n) begin
@@ -237,7 +243,7 @@
   end
 
   always_comb begin
-    for (int index = 0; index < 8; index++) begin
+    for (int index = 0; index < 9; index++) begin
       counter_sum[index] = {1'b0, counter_q[index]} + {13'd0, increment_q[index]};
       counter_next[index] = counter_sum[index][16] ? 16'hFFFF : counter_sum[index][15:0];
     end
diff -ruN a/rtl/top/scg_spi.sv b/rtl/top/scg_spi.sv
--- a/rtl/top/scg_spi.sv	2026-12-22 00:08:42.355469512 +0000
+++ b/rtl/top/scg_spi.sv	2026-12-22 00:08:42.371105596 +0000
@@ -23,7 +23,7 @@
   input  logic        response_refused
 );
 
-  localparam logic [15:0] ID_VALUE = 16'h5C62;
+  localparam logic [15:0] ID_VALUE = 16'h5C63;
 
   localparam logic [6:0] ID      = 7'h00;
   localparam logic [6:0] CONTROL = 7'h01;
@@ -109,10 +109,10 @@
   assign pending = request_q || acknowledge_sync;
   assign completing = request_q && acknowledge_sync;
 
-  // Addresses 0x03 to 0x0F are core registers, every other one is answered here.
-  assign read_core = !shift_in[7] && shift_in[6:4] == 3'd0 && shift_in[3:0] >= 4'd3;
+  // Addresses 0x03 to 0x10 are core registers, every other one is answered here.
+  assign read_core = !shift_in[7] && ((shift_in[6:4] == 3'd0 && shift_in[3:0] >= 4'd3) || shift_in[6:0] == 7'h10);
   assign address = command_q[6:0];
-  assign core_address = address[6:4] == 3'd0 && address[3:0] >= 4'd3;
+  assign core_address = (address[6:4] == 3'd0 && address[3:0] >= 4'd3) || address == 7'h10;
   assign write_core = core_address;
 
   // READ RESPONSE
