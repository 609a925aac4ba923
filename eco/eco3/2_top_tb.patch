diff -ruN a/tb/mariner_scg_tb.sv b/tb/mariner_scg_tb.sv
--- a/tb/mariner_scg_tb.sv
+++ b/tb/mariner_scg_tb.sv
@@ -1030,6 +1030,22 @@
       error($sformatf("STATUS.refused still set after a read of STATUS (0x%04h)", status));
   endtask
 
+  // Registers answered in the SPI domain always complete, with the flag byte 0x01.
+  task automatic read_local(input logic [6:0] address, output logic [15:0] value, input string when);
+    spi_reply_t reply;
+    spi_read(address, reply);
+    if (reply.flags !== 8'h01)
+      error($sformatf("%s: read of 0x%02h returned flag byte %02h, expected 01", when, address, reply.flags));
+    value = reply.data;
+  endtask
+
+  task automatic expect_local(input logic [6:0] address, input logic [15:0] expected, input string when);
+    logic [15:0] value;
+    read_local(address, value, when);
+    if (value !== expected)
+      error($sformatf("%s: 0x%02h reads 0x%04h, expected 0x%04h", when, address, value, expected));
+  endtask
+
   // CORE READ ACROSS A HELD CLOCK
   // With clk_a held, a read frame started when this returns has its 8th spi_sclk edge half a period
   // before clk_a edge n, and clk_a runs again from edge n - early. The core then first samples the
@@ -2532,6 +2548,19 @@
     for (int sector = 0; sector < 4; sector++)
       expect_threshold(sector, 511 - 97 * sector, "after the fill");
 
+    // reads answered in the SPI domain during a fill complete with busy 0
+    spi_write(REG_THR_FILL, 16'h1234);
+    read_local(REG_STATUS, status, "STATUS during a fill");
+    if (!status[3])
+      error($sformatf("STATUS.busy is 0 during a fill (STATUS 0x%04h)", status));
+    expect_local(REG_ID, CHIP_ID, "ID during a fill");
+    expect_local(REG_CONTROL, 16'h0000, "CONTROL during a fill");
+    expect_local(7'h11, 16'h0000, "unmapped 0x11 during a fill");
+    expect_local(7'h7F, 16'h0000, "unmapped 0x7F during a fill");
+    wait_not_busy("THR_FILL");
+    foreach (thresholds[sector, bin])
+      thresholds[sector][bin] = bin % 2 == 0 ? 8'h34 : 8'h12;
+
     // the chip still works
     threshold_fill(16'h3838);
     enable_chip();
@@ -2564,9 +2593,11 @@
     expect_refused_read(REG_LATENCY, "LATENCY with the core clock stopped", 1'b1);
     expect_refused_read(REG_THR_ADDR, "THR_ADDR while a request is pending", 1'b1);
     expect_refused_flag("a request while another is pending");
-    read_register(REG_STATUS, status, "STATUS");
+    read_local(REG_STATUS, status, "STATUS with a core request pending");
     if (!status[3])
       error($sformatf("STATUS.busy is 0 with a core request pending (STATUS 0x%04h)", status));
+    expect_local(REG_ID, CHIP_ID, "ID with a core request pending");
+    expect_local(REG_CONTROL, CONTROL_CLOCK_B, "CONTROL with a core request pending");
 
     spi_write(REG_CONTROL, 16'h0000);
     wait_status(STATUS_CLOCK_A | STATUS_CLOCK_B, STATUS_CLOCK_A, "clk_a selected again");
@@ -2596,6 +2627,61 @@
     expect_register(REG_LATENCY, 16'd304, "LATENCY after the held clock");
   endtask
 
+  // FILL CUT BY A CORE RESET
+  // The 24th spi_sclk edge of the CONTROL write that sets core_reset is placed at each of
+  // CUT_POINTS points of a core cycle while a fill runs. Every cut must end the fill refused,
+  // leave THR_ADDR as it was, clear STATUS.busy, and leave the core registers and the partitions
+  // reachable once the core reset is cleared.
+  localparam int CUT_POINTS = 16;
+
+  task automatic cut_fill(input int point);
+    logic [15:0] status;
+    bit          refused = 1'b0;
+    bit          done = 1'b0;
+    longint      edge24_ps;
+    longint      cut_ps;
+    string       when = $sformatf("fill cut at %0d/%0d of a core cycle", point, CUT_POINTS);
+
+    spi_write(REG_THR_FILL, 16'(16'h6B00 + point));
+    edge24_ps = now_ps() + 47 * longint'(SPI_HALF_NS * 1000.0);
+    cut_ps = clk_a_edge_ps((edge24_ps - clk_a_origin) / period_a_ps + 3)
+             + (2 * point + 1) * period_a_ps / (2 * CUT_POINTS);
+    wait_until_ps(cut_ps - 47 * longint'(SPI_HALF_NS * 1000.0));
+    spi_write(REG_CONTROL, CONTROL_CORE_RESET);
+
+    for (int poll = 0; poll < 8 && !done; poll++) begin
+      read_local(REG_STATUS, status, when);
+      refused |= status[4];
+      done = !status[3];
+    end
+    if (!done)
+      error($sformatf("%s: STATUS.busy still set 8 reads after the cut", when));
+    if (!refused)
+      error($sformatf("%s: the fill ended without STATUS.refused", when));
+    expect_register(REG_THR_ADDR, 16'h0123, $sformatf("THR_ADDR after the %s", when));
+    expect_register(REG_LATENCY, 16'd296, $sformatf("LATENCY during the core reset after the %s", when));
+
+    spi_write(REG_CONTROL, 16'h0000);
+    wait_status(STATUS_IN_RESET | STATUS_BUSY, 16'h0000, $sformatf("core out of reset after the %s", when));
+    threshold_write(1, 0, 16'(16'h2100 + point));
+    spi_write(REG_THR_ADDR, 16'h0200);
+    expect_register(REG_THR_DATA, 16'(16'h2100 + point), $sformatf("THR_DATA after the %s", when));
+    spi_write(REG_THR_ADDR, 16'h0123);
+  endtask
+
+  task automatic test_reset_cut();
+    power_up();
+    threshold_fill(16'h3838);
+    spi_write(REG_LATENCY, 16'd296);
+    spi_write(REG_THR_ADDR, 16'h0123);
+    for (int point = 0; point < CUT_POINTS; point++)
+      cut_fill(point);
+    threshold_fill(16'h3838);
+    enable_chip();
+    send_showers(1);
+    wait_windows("after the cut fills");
+  endtask
+
   // RECEIVE PHASE
   // rx_clk edges wander across the core edge that samples the write pointer.
   task automatic test_rx_phase();
@@ -3005,6 +3091,7 @@
       "resets": begin
         test_resets();
         first_access_after_resets();
+        test_reset_cut();
       end
       "registers":      test_registers();
       "latency_bounds": test_latency_bounds();
