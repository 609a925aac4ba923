diff -ruN a/rtl/top/mariner_scg.sv b/rtl/top/mariner_scg.sv
--- a/rtl/top/mariner_scg.sv
+++ b/rtl/top/mariner_scg.sv
@@ -63,6 +63,7 @@
   logic             enabled_q;
   logic [2:0]       pulse_count_q;
   logic             sector_reset_n_q;
+  logic             sectors_ready_q;
 
   logic             request;
   logic             request_write;
@@ -300,6 +301,18 @@
     end
   end
 
+  // The register block, which the core reset does not clear, takes this copy
+  // of the partitions' reset state. It samples core_reset_n as data, so that a
+  // core reset reaches every sequencer register at the same edge, one edge
+  // after it reaches the partitions.
+  always_ff @(posedge core_clock or negedge regs_reset_n) begin
+    if (!regs_reset_n) begin
+      sectors_ready_q <= 1'b0;
+    end else begin
+      sectors_ready_q <= core_reset_n && !(enable_sync && !enabled_q) && pulse_count_q <= 3'd1;
+    end
+  end
+
   scg_test_mux u_test_mux_sector_reset (
     .test_mode  (test_mode_in),
     .functional (sector_reset_n_q),
@@ -580,7 +593,7 @@
     .clock              (core_clock),
     .reset_n            (regs_reset_n),
     .logic_reset_n      (core_reset_n),
-    .sector_reset_n     (sector_reset_n_q),
+    .sector_reset_n     (sectors_ready_q),
     .request            (request),
     .request_write      (request_write),
     .request_address    (request_address),
diff -ruN a/rtl/top/scg_regs.sv b/rtl/top/scg_regs.sv
--- a/rtl/top/scg_regs.sv
+++ b/rtl/top/scg_regs.sv
@@ -3,7 +3,7 @@
   input  logic             clock,
   input  logic             reset_n,          // rst_n only
   input  logic             logic_reset_n,    // rst_n or CONTROL.core_reset
-  input  logic             sector_reset_n,
+  input  logic             sector_reset_n,   // registered copy, see the top
 
   input  logic             request,          // SPI domain
   input  logic             request_write,
@@ -66,6 +66,10 @@
   logic             acknowledge_q;
   logic [15:0]      response_data_q;
   logic             response_refused_q;
+  logic             core_ready_q;
+  logic [1:0]       confirm_q;
+  logic [3:0]       cfg_ack_q;
+  logic             core_data;
   logic [3:0]       acknowledged;
   logic [3:0]       target;
 
@@ -91,8 +95,28 @@
     end
   end
 
+  // CORE RESET CAPTURES
+  // The core reset clears the partitions and the core domain at any point of
+  // the core cycle. Each signal that it clears is taken here by one register,
+  // so that the sequencer's registers never sample it directly.
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      core_ready_q <= 1'b0;
+      cfg_ack_q    <= '0;
+    end else begin
+      core_ready_q <= logic_reset_n;
+      cfg_ack_q    <= cfg_ack;
+    end
+  end
+
   // SEQUENCER
-  assign acknowledged = cfg_ack & cfg_req_q;
+  assign acknowledged = cfg_ack_q & cfg_req_q;
+
+  // Counters and FIFO_PEAK are cleared by the core reset. A read of them is
+  // acknowledged two edges after it takes its value, and returns 0 when the
+  // core reset was seen by then, since the value may have been taken while
+  // the reset cleared it.
+  assign core_data = address_q == FIFO_PEAK || address_q == SKIPS || address_q[6:3] == 4'd1;
 
   always_comb begin
     target = '0;
@@ -112,6 +136,7 @@
       latency_half_q      <= 9'd150;
       threshold_address_q <= '0;
       waiting_q           <= '0;
+      confirm_q           <= '0;
       cfg_req_q           <= '0;
       cfg_write_q         <= 1'b0;
       cfg_fill_q          <= 1'b0;
@@ -133,7 +158,8 @@
 
         DECODE: begin
           state_q            <= DONE;
-          acknowledge_q      <= 1'b1;
+          acknowledge_q      <= !core_data;
+          confirm_q          <= core_data ? 2'd2 : 2'd0;
           response_data_q    <= '0;
           response_refused_q <= 1'b0;
           case (address_q)
@@ -208,7 +234,15 @@
         end
 
         DONE: begin
-          if (!request_sync) begin
+          if (confirm_q != 2'd0) begin
+            confirm_q <= confirm_q - 2'd1;
+            if (confirm_q == 2'd1) begin
+              acknowledge_q <= 1'b1;
+              if (!core_ready_q) begin
+                response_data_q <= '0;
+              end
+            end
+          end else if (!request_sync) begin
             acknowledge_q <= 1'b0;
             state_q       <= IDLE;
           end
@@ -233,9 +267,10 @@
   assign increment[7] = {3'd0, processed_event};
   assign increment[8] = {3'd0, skip_event};
 
-  // The events come from both die edges, so they are registered here before the adders.
-  always_ff @(posedge clock or negedge reset_n) begin
-    if (!reset_n) begin
+  // The events come from both die edges, so they are registered here before the
+  // adders. Counters and their event registers are in the core reset domain.
+  always_ff @(posedge clock or negedge logic_reset_n) begin
+    if (!logic_reset_n) begin
       increment_q <= '0;
     end else begin
       increment_q <= increment;
@@ -249,10 +284,8 @@
     end
   end
 
-  always_ff @(posedge clock or negedge reset_n) begin
-    if (!reset_n) begin
-      counter_q <= '0;
-    end else if (!running_q) begin
+  always_ff @(posedge clock or negedge logic_reset_n) begin
+    if (!logic_reset_n) begin
       counter_q <= '0;
     end else begin
       counter_q <= counter_next;
diff -ruN a/rtl/top/scg_spi.sv b/rtl/top/scg_spi.sv
--- a/rtl/top/scg_spi.sv
+++ b/rtl/top/scg_spi.sv
@@ -136,7 +136,7 @@
       flag_valid = answered && !answer_refused;
       flag_data  = flag_valid ? answer_data : 16'd0;
     end else begin
-      flag_busy  = pending;
+      flag_busy  = 1'b0;
       flag_valid = 1'b1;
       flag_data  = local_data;
     end
