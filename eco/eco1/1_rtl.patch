diff -ruN a/rtl/top/files.f b/rtl/top/files.f
--- a/rtl/top/files.f
+++ b/rtl/top/files.f
@@ -25,5 +25,6 @@
 rtl/top/scg_merge.sv
 rtl/top/scg_framer.sv
 rtl/top/scg_spi.sv
+rtl/top/scg_fifo_peak.sv
 rtl/top/scg_regs.sv
 rtl/top/mariner_scg.sv
diff -ruN a/rtl/top/mariner_scg.sv b/rtl/top/mariner_scg.sv
--- a/rtl/top/mariner_scg.sv
+++ b/rtl/top/mariner_scg.sv
@@ -105,6 +105,9 @@
   logic [3:0]       head_valid;
   logic [3:0][31:0] head_data;
   logic [3:0][1:0]  head_tag;
+  logic [3:0][5:0]  fifo_occupancy;
+  logic             peak_read;
+  logic [7:0]       peak_value;
   logic [3:0]       send;
   logic             slot_edge;
   logic [1:0]       slot_slice;
@@ -479,6 +482,7 @@
     .head_valid         (head_valid),
     .head_data          (head_data),
     .head_tag           (head_tag),
+    .occupancy          (fifo_occupancy),
     .late_count         (late_count),
     .overflow_count     (overflow_count),
     .length_error_count (length_error_count),
@@ -526,6 +530,15 @@
   assign tx_slice_start_out = tx_slice_start_q;
 
   // REGISTERS
+  scg_fifo_peak u_fifo_peak (
+    .clock      (core_clock),
+    .reset_n    (core_reset_n),
+    .enabled    (enabled_q),
+    .occupancy  (fifo_occupancy),
+    .read       (peak_read),
+    .peak_value (peak_value)
+  );
+
   scg_spi u_spi (
     .clock            (spi_clock),
     .reset_n          (rst_n_in),
@@ -569,6 +582,8 @@
     .drop_count         (drop_count),
     .slip_event         (slip),
     .processed_event    (processed),
+    .peak_value         (peak_value),
+    .peak_read          (peak_read),
     .cfg_req            (cfg_req),
     .cfg_write          (cfg_write),
     .cfg_fill           (cfg_fill),
diff -ruN a/rtl/top/scg_fifo_peak.sv b/rtl/top/scg_fifo_peak.sv
--- a/rtl/top/scg_fifo_peak.sv
+++ b/rtl/top/scg_fifo_peak.sv
@@ -0,0 +1,75 @@
+// Largest record FIFO occupancy since the last FIFO_PEAK read, with the sector that first reached it.
+module scg_fifo_peak (
+  input  logic            clock,
+  input  logic            reset_n,
+  input  logic            enabled,
+  input  logic [3:0][5:0] occupancy,    // head register included
+  input  logic            read,
+  output logic [7:0]      peak_value    // {sector, peak}, the value a read at this edge returns
+);
+
+  logic [5:0]  peak_q;
+  logic [1:0]  peak_sector_q;
+  logic        enabled_last_q;
+
+  logic        restart;
+  logic [5:0]  held_peak;
+  logic [1:0]  held_sector;
+  logic [3:0]  wins;
+  logic [5:0]  peak;
+  logic [1:0]  peak_sector;
+
+  // The FIFOs are emptied at the edge at which enabled rises, and the peak is
+  // cleared one edge later. It counts as 0 in that cycle, which gives the same
+  // values as a clear at the emptying edge because the FIFOs add nothing then.
+  assign restart = enabled && !enabled_last_q;
+  assign held_peak = restart ? 6'd0 : peak_q;
+  assign held_sector = restart ? 2'd0 : peak_sector_q;
+
+  // NEW PEAK AT THIS EDGE
+  // Every comparison is made in parallel to keep the path from the FIFO
+  // counters short. A sector wins only by exceeding the held peak and every
+  // lower sector, and by at least matching every higher one.
+  always_comb begin
+    for (int sector = 0; sector < 4; sector++) begin
+      wins[sector] = occupancy[sector] > held_peak;
+      for (int other = 0; other < 4; other++) begin
+        if (other < sector) begin
+          wins[sector] = wins[sector] && occupancy[sector] > occupancy[other];
+        end else if (other > sector) begin
+          wins[sector] = wins[sector] && occupancy[sector] >= occupancy[other];
+        end
+      end
+    end
+  end
+
+  always_comb begin
+    peak = wins == 4'd0 ? held_peak : 6'd0;
+    peak_sector = wins == 4'd0 ? held_sector : 2'd0;
+    for (int sector = 0; sector < 4; sector++) begin
+      peak = peak | ({6{wins[sector]}} & occupancy[sector]);
+      peak_sector = peak_sector | ({2{wins[sector]}} & 2'(sector));
+    end
+  end
+
+  // HELD PEAK
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      peak_q         <= '0;
+      peak_sector_q  <= '0;
+      enabled_last_q <= 1'b0;
+    end else begin
+      enabled_last_q <= enabled;
+      if (read) begin
+        peak_q        <= '0;
+        peak_sector_q <= '0;
+      end else begin
+        peak_q        <= peak;
+        peak_sector_q <= peak_sector;
+      end
+    end
+  end
+
+  assign peak_value = {peak_sector, peak};
+
+endmodule
diff -ruN a/rtl/top/scg_merge.sv b/rtl/top/scg_merge.sv
--- a/rtl/top/scg_merge.sv
+++ b/rtl/top/scg_merge.sv
@@ -18,6 +18,7 @@
   output logic [3:0]       head_valid,
   output logic [3:0][31:0] head_data,
   output logic [3:0][1:0]  head_tag,
+  output logic [3:0][5:0]  occupancy,
   output logic [2:0]       late_count,
   output logic [2:0]       overflow_count,
   output logic [3:0]       length_error_count,
@@ -84,7 +85,8 @@
       .pop        (pop[sector]),
       .overflow   (overflow[sector]),
       .head_valid (head_valid[sector]),
-      .head_data  (fifo_head[sector])
+      .head_data  (fifo_head[sector]),
+      .occupancy  (occupancy[sector])
     );
 
     assign head_tag[sector] = fifo_head[sector][33:32];
diff -ruN a/rtl/top/scg_record_fifo.sv b/rtl/top/scg_record_fifo.sv
--- a/rtl/top/scg_record_fifo.sv
+++ b/rtl/top/scg_record_fifo.sv
@@ -9,7 +9,8 @@
   input  logic        pop,
   output logic        overflow,
   output logic        head_valid,
-  output logic [33:0] head_data
+  output logic [33:0] head_data,
+  output logic [5:0]  occupancy
 );
 
   localparam int DEPTH = 32;
@@ -94,5 +95,6 @@
   assign overflow = write && !accept;
   assign head_valid = head_valid_q;
   assign head_data = head_q;
+  assign occupancy = stored_q + {5'd0, head_valid_q};
 
 endmodule
diff -ruN a/rtl/top/scg_regs.sv b/rtl/top/scg_regs.sv
--- a/rtl/top/scg_regs.sv
+++ b/rtl/top/scg_regs.sv
@@ -24,6 +24,8 @@
   input  logic [2:0]       drop_count,
   input  logic             slip_event,
   input  logic             processed_event,
+  input  logic [7:0]       peak_value,       // {sector, peak}
+  output logic             peak_read,
 
   output logic [3:0]       cfg_req,
   output logic             cfg_write,
@@ -38,6 +40,7 @@
   localparam logic [6:0] THR_ADDR = 7'h04;
   localparam logic [6:0] THR_DATA = 7'h05;
   localparam logic [6:0] THR_FILL = 7'h06;
+  localparam logic [6:0] FIFO_PEAK = 7'h07;
 
   localparam logic [1:0] IDLE   = 2'd0;
   localparam logic [1:0] DECODE = 2'd1;
@@ -162,6 +165,11 @@
                 cfg_wdata_q   <= data_q;
               end
             end
+            FIFO_PEAK: begin
+              if (!write_q) begin
+                response_data_q <= {6'd0, peak_value[7:6], 2'd0, peak_value[5:0]};
+              end
+            end
             default: begin
               if (address_q[6:3] == 4'd1) begin
                 response_data_q <= counter_q[address_q[2:0]];
@@ -245,6 +253,10 @@
     end
   end
 
+  // A read clears the peak at the edge that takes its value, also when the
+  // frame has been cut short, and a write clears nothing.
+  assign peak_read = state_q == DECODE && address_q == FIFO_PEAK && !write_q;
+
   assign acknowledge = acknowledge_q;
   assign response_data = response_data_q;
   assign response_refused = response_refused_q;
diff -ruN a/rtl/top/scg_spi.sv b/rtl/top/scg_spi.sv
--- a/rtl/top/scg_spi.sv
+++ b/rtl/top/scg_spi.sv
@@ -23,7 +23,7 @@
   input  logic        response_refused
 );
 
-  localparam logic [15:0] ID_VALUE = 16'h5C61;
+  localparam logic [15:0] ID_VALUE = 16'h5C62;
 
   localparam logic [6:0] ID      = 7'h00;
   localparam logic [6:0] CONTROL = 7'h01;
