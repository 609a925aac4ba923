diff -ruN a/tb/mariner_scg_tb.sv b/tb/mariner_scg_tb.sv
--- a/tb/mariner_scg_tb.sv
+++ b/tb/mariner_scg_tb.sv
@@ -244,6 +244,7 @@
     bit           clean;
     int           window_latency;
     real          window_time;
+    longint       open_edge;
     record_t      received [$];
     int           received_slot [$];
   endclass
@@ -499,7 +500,14 @@
     open_window = slice;
   endfunction
 
+  // Each record's leave edge, the tick that loaded its address word. tx_clk rises 1.5 core cycles
+  // after that tick, so it is the rising core edge before the last one.
+  longint first_edge;
+  int     leave_sector [$];
+  longint leave_edge [$];
+
   function automatic void transmit_sample(input logic start, input logic valid, input logic [15:0] data);
+    longint tick = source_edges(core_on_b) - 1;
     if ($isunknown({start, valid})) begin
       error("tx_valid or tx_slice_start is unknown");
       return;
@@ -512,6 +520,8 @@
       if (open_window != null)
         finish_window(open_window, 1'b1);
       open_next_window();
+      if (open_window != null)
+        open_window.open_edge = tick;
       window_word = 0;
     end
 
@@ -524,12 +534,15 @@
     if (window_word % 2 == 0) begin
       first_valid = valid;
       first_word  = data;
+      first_edge  = tick;
     end else if (first_valid != valid)
       error($sformatf("slice %0d slot %0d: tx_valid %b on the address word but %b on the second word",
                       open_window.id, window_word / 2, first_valid, valid));
     else if (valid) begin
       open_window.received.push_back({first_word, data});
       open_window.received_slot.push_back(window_word / 2);
+      leave_sector.push_back(int'(first_word[15:14]));
+      leave_edge.push_back(first_edge);
       records_seen++;
     end
     window_word++;
@@ -847,6 +860,7 @@
   int          spi_frames_done;
   int          spi_bits;
   int          spi_cut;
+  longint      spi_request_ps;
   logic [39:0] spi_out;
   logic [39:0] spi_in;
 
@@ -862,6 +876,8 @@
         #(SPI_HALF_NS);
         spi_in[spi_bits - 1 - bit_index] = spi_miso;
         spi_sclk = 1'b1;
+        if (bit_index == 7)
+          spi_request_ps = now_ps();
         if (spi_bits == 24 && bit_index == 23)
           write_committed(spi_out[22:16], spi_out[15:0]);
         #(SPI_HALF_NS);
@@ -964,6 +980,79 @@
     error($sformatf("STATUS is 0x%04h after %0d reads, waiting for %s", status, polls, what));
   endtask
 
+  // FIFO PEAK READS
+  // A core read takes its value at edge r, the fourth core edge counted from the first one after
+  // the request edge (the 8th rising spi_sclk edge). Edges are numbered as clk_a_edges counts
+  // them, and reads are made in mode A only. The request edge is placed half a core period before
+  // the edge that first samples it, so the count never depends on an edge race.
+  localparam longint REQUEST_DELAY_PS = longint'(15.0 * SPI_HALF_NS * 1000.0);
+
+  typedef struct {
+    longint      clear_edge;
+    longint      read_edge;
+    logic [15:0] value;
+    string       label;
+  } peak_read_t;
+
+  peak_read_t peak_reads [$];
+  longint     peak_clear_edge;  // latest clearing edge that the bench knows of
+
+  function automatic longint core_edge_ps(input longint clock_edge);
+    return clk_a_origin + (clock_edge - 1) * period_a_ps;
+  endfunction
+
+  function automatic longint read_edge_after(input longint request_ps);
+    return (request_ps - clk_a_origin) / period_a_ps + 5;
+  endfunction
+
+  task automatic read_peak_at(input longint read_edge, output logic [15:0] value, input string label);
+    longint request_ps = core_edge_ps(read_edge - 3) - period_a_ps / 2;
+    peak_read_t entry;
+    if (core_on_b)
+      error($sformatf("%s: FIFO_PEAK read timed in mode B", label));
+    if (request_ps - REQUEST_DELAY_PS < now_ps())
+      error($sformatf("%s: FIFO_PEAK read at edge %0d cannot be requested in time", label, read_edge));
+    wait_until_ps(request_ps - REQUEST_DELAY_PS);
+    read_register(REG_FIFO_PEAK, value, "FIFO_PEAK");
+    if (read_edge_after(spi_request_ps) != read_edge)
+      error($sformatf("%s: FIFO_PEAK read requested at %.3f ns lands on edge %0d, not %0d", label,
+                      real'(spi_request_ps) / 1000.0, read_edge_after(spi_request_ps), read_edge));
+    if (value[15:10] != '0 || value[7:6] != '0)
+      error($sformatf("%s: FIFO_PEAK reads 0x%04h, with bits outside 9:8 and 5:0 set", label, value));
+    entry.clear_edge = peak_clear_edge;
+    entry.read_edge  = read_edge;
+    entry.value      = value;
+    entry.label      = label;
+    peak_reads.push_back(entry);
+    peak_clear_edge = read_edge;
+  endtask
+
+  task automatic read_peak(output logic [15:0] value, input string label);
+    read_peak_at(read_edge_after(now_ps() + REQUEST_DELAY_PS) + 1, value, label);
+  endtask
+
+  task automatic expect_peak(input logic [15:0] expected, input string label);
+    logic [15:0] value;
+    read_peak(value, label);
+    if (value !== expected)
+      error($sformatf("%s: FIFO_PEAK reads 0x%04h, expected 0x%04h", label, value, expected));
+  endtask
+
+  // Compares every read since the given one with the model, whose edges are the bench's edges
+  // minus offset.
+  function automatic int check_peak_reads(input scg_fifo_peak_model model, input int first, input longint offset);
+    int checked = 0;
+    for (int index = first; index < peak_reads.size(); index++) begin
+      peak_read_t  entry    = peak_reads[index];
+      logic [15:0] expected = model.read_value(entry.clear_edge - offset, entry.read_edge - offset);
+      if (entry.value !== expected)
+        error($sformatf("%s: FIFO_PEAK read at edge %0d reads 0x%04h, the model gives 0x%04h since edge %0d",
+                        entry.label, entry.read_edge, entry.value, expected, entry.clear_edge));
+      checked++;
+    end
+    return checked;
+  endfunction
+
   // COUNTERS
   task automatic read_counters(output counter_values_t values);
     for (int index = 0; index < COUNTER_COUNT; index++) begin
@@ -1045,6 +1134,7 @@
     rx_period_ps   = 2 * period_a_ps;
     clear_statistics();
     monitor_on = 1'b1;
+    peak_clear_edge = source_edges(1'b0);
   endtask
 
   // The odd fractions keep reset edges away from every clock edge.
@@ -1064,6 +1154,7 @@
 
   task automatic enable_chip(input bit wait_band = 1'b1);
     spi_write(REG_CONTROL, (control_shadow & ~CONTROL_CORE_RESET) | CONTROL_ENABLE);
+    peak_clear_edge = source_edges(core_on_b);
     quiet = 1'b0;
     if (wait_band)
       #(real'(RESTART_BAND_RX + 4) * real'(rx_period_ps) / 1000.0);
@@ -1192,7 +1283,32 @@
       error($sformatf("%s: %s rose by %0d, expected %0d", when, COUNTER_NAME[index], delta, expected));
   endfunction
 
-  int schedule_peak;  // fullest sector FIFO of the last segment's window schedule
+  int          schedule_peak;  // fullest sector FIFO of the last segment's window schedule
+  logic [15:0] segment_peak;   // FIFO_PEAK read at the end of the last segment
+
+  // The read edge is the write edge at which a FIFO first reaches the segment's peak. That read
+  // must return the peak before the write and the next read must count it.
+  task automatic probe_new_peak(input scg_window_schedule schedule, input chip_slice first_slice);
+    scg_fifo_peak_model model = schedule.peak_model;
+    logic [15:0] whole = model.read_value(-1, NEVER);
+    longint target = model.first_edge_at(int'(whole[5:0]));
+    longint start;
+    logic [15:0] at_write;
+    logic [15:0] next_read;
+
+    if (!model.writes_at(target) || model.read_value(-1, target + 1) == model.read_value(-1, target))
+      error($sformatf("the window schedule has no write that raises a FIFO to a new peak at edge %0d", target));
+    wait (first_slice.windowed);
+    start = first_slice.open_edge - longint'(schedule.latency);
+    read_peak_at(start + target, at_write, "read at the write edge of a new peak");
+    read_peak(next_read, "read after the new peak");
+    if (peak_reads[$ - 1].read_edge - start != target)
+      error($sformatf("the read meant for write edge %0d was taken at edge %0d", target,
+                      peak_reads[$ - 1].read_edge - start));
+    note($sformatf("new peak %0d at write edge R + %0d: the read there gives 0x%04h, the next 0x%04h (0x%04h without edge R + %0d)",
+                   whole[5:0], target, at_write, next_read,
+                   model.read_value(target + 1, peak_reads[$].read_edge - start), target));
+  endtask
 
   // Back-to-back block-maximum slices at one LATENCY, checked against the model's window schedule.
   // Late drops happen at slot edges of an open window, so records left at the close of the last
@@ -1201,7 +1317,7 @@
   // gap_words idle receive words before the last slice leave a closed window with records queued.
   task automatic schedule_segment(input int latency, input placement_t placement [$], input int unsigned seeds [$],
                                   input string label, output int late, output int overflow,
-                                  input int gap_words = 0);
+                                  input int gap_words = 0, input bit probe = 1'b0);
     scg_window_schedule schedule;
     chip_slice slices [$];
     counter_values_t previous;
@@ -1209,6 +1325,7 @@
     int records_before;
     int count;
     int windows_before;
+    int first_read;
 
     if (control_shadow[0])
       disable_chip();
@@ -1218,6 +1335,7 @@
     records_before = records_seen;
     windows_before = windows_in_order;
     enable_chip();
+    first_read = peak_reads.size();
 
     count    = placement.size();
     schedule = new(latency);
@@ -1245,7 +1363,15 @@
                    label, latency, schedule.sent, schedule.late, schedule.overflow,
                    schedule.peak[0], schedule.peak[1], schedule.peak[2], schedule.peak[3]));
 
+    if (probe)
+      probe_new_peak(schedule, slices[0]);
     wait_windows(label);
+    read_peak(segment_peak, label);
+    if (!slices[0].windowed)
+      error($sformatf("%s: FIFO_PEAK not compared, the first slice got no window", label));
+    else
+      void'(check_peak_reads(schedule.peak_model, first_read, slices[0].open_edge - longint'(latency)));
+    note($sformatf("%s: FIFO_PEAK 0x%04h", label, segment_peak));
     if (windows_in_order - windows_before != count)
       error($sformatf("%s: %0d of %0d windows were compared slot by slot with the window schedule", label,
                       windows_in_order - windows_before, count));
@@ -1287,13 +1413,65 @@
     return count;
   endfunction
 
+  // FIFO_PEAK model of the workload, from the write edges of the model's schedule and the leave
+  // edges seen at the transmit outputs. Records leave each sector FIFO in order.
+  function automatic scg_fifo_peak_model workload_occupancy(input int first, input slice_cells_t cells [$],
+                                                           input int first_leave);
+    scg_fifo_peak_model model = new();
+    longint writes [4][$];
+    longint leaves [4][$];
+    int early = 0;
+
+    foreach (cells[index]) begin
+      chip_slice slice = slice_list[first + index];
+      scg_window_schedule offsets = new(slice.latency);
+      longint start = slice.open_edge - longint'(slice.latency);
+      if (!slice.windowed) begin
+        error($sformatf("workload slice %0d got no window, so its write edges are unknown", slice.id));
+        continue;
+      end
+      schedule_slice(offsets, 0, 0, cells[index], thresholds);
+      for (int sector = 0; sector < 4; sector++)
+        foreach (offsets.arrivals[sector][record])
+          writes[sector].push_back(start + offsets.arrivals[sector][record].write_edge);
+    end
+    for (int index = first_leave; index < leave_edge.size(); index++)
+      leaves[leave_sector[index]].push_back(leave_edge[index]);
+
+    for (int sector = 0; sector < 4; sector++) begin
+      if (writes[sector].size() != leaves[sector].size())
+        error($sformatf("sector %0d: the model writes %0d records into its FIFO and %0d left it", sector,
+                        writes[sector].size(), leaves[sector].size()));
+      foreach (writes[sector][record])
+        if (record < leaves[sector].size()) begin
+          if (leaves[sector][record] < writes[sector][record] + 2)
+            early++;
+          model.add_record(sector, writes[sector][record], leaves[sector][record]);
+        end else
+          model.add_record(sector, writes[sector][record]);
+    end
+    if (early > 0)
+      error($sformatf("%0d records left their FIFO less than 2 edges after the model's write edge", early));
+    return model;
+  endfunction
+
   // WORKLOAD
+  // FIFO_PEAK is read in pairs during the traffic, so that the second read of each pair counts the
+  // records still held at the first one.
+  localparam int PEAK_READ_POINTS [3][2] = '{'{1, 600}, '{2, 1700}, '{4, 300}};
+
   task automatic test_workload();
     int  slices = 5;
     int  first;
     int  clean = 0;
     real first_time;
     real last_time;
+    slice_cells_t workload_cells [$];
+    scg_fifo_peak_model occupancy;
+    logic [15:0] value;
+    int  first_read;
+    int  first_leave;
+    int  held = 0;
 
     void'($value$plusargs("slices=%d", slices));
     power_up();
@@ -1301,11 +1479,47 @@
     scatter_thresholds(4, 8'h28, 8'h48);
     enable_chip();
 
-    first = slice_list.size();
-    send_showers(slices);
+    first       = slice_list.size();
+    first_read  = peak_reads.size();
+    first_leave = leave_edge.size();
+    for (int index = 0; index < slices; index++) begin
+      slice_cells_t cells;
+      fill_showers(cells, 12);
+      queue_slice(make_slice(cells), cells, SLICE_WORDS);
+      workload_cells.push_back(cells);
+    end
+    foreach (PEAK_READ_POINTS[point])
+      if (PEAK_READ_POINTS[point][0] < slices) begin
+        wait_rx_word(first + PEAK_READ_POINTS[point][0], PEAK_READ_POINTS[point][1]);
+        read_peak(value, "workload");
+        read_peak(value, "workload, second read of a pair");
+      end
     wait_windows("workload");
     expect_clean_counters(slices, "after the workload");
 
+    // A write and a refused read leave the peak, and so does the disable.
+    disable_chip();
+    spi_write(REG_FIFO_PEAK, 16'hFFFF);
+    spi_write(REG_THR_FILL, 16'h3838);
+    expect_refused_read(REG_FIFO_PEAK, "FIFO_PEAK during a fill", 1'b1);
+    wait_not_busy("THR_FILL");
+    read_peak(value, "workload, read while disabled after a write and a refused read");
+
+    occupancy = workload_occupancy(first, workload_cells, first_leave);
+    if (check_peak_reads(occupancy, first_read, 0) != peak_reads.size() - first_read)
+      error("not every FIFO_PEAK read of the workload was compared");
+    for (int index = first_read; index < peak_reads.size(); index++) begin
+      if (index > first_read && peak_reads[index - 1].read_edge == peak_reads[index].clear_edge
+          && occupancy.read_value(peak_reads[index].clear_edge, peak_reads[index].clear_edge + 1) != 0)
+        held++;
+      note($sformatf("%s: FIFO_PEAK 0x%04h at edge %0d", peak_reads[index].label, peak_reads[index].value,
+                     peak_reads[index].read_edge));
+    end
+    if (held == 0)
+      error("no FIFO_PEAK read of the workload followed a read at which the FIFOs held records");
+    if (peak_reads[$].value == 16'h0000)
+      error("the workload left no peak after its last read, so the write and the refused read were not tested");
+
     for (int index = first; index < slice_list.size(); index++)
       if (slice_list[index].windowed && slice_list[index].clean) begin
         if (clean == 0)
@@ -1462,11 +1676,14 @@
     first = slice_list.size();
     send_showers(1);
     wait_rx_word(first, 1200);
+    if (records_seen == 0)
+      error("no record was sent before rst_n, so the FIFO_PEAK clear is not tested");
     #(3.377);
     pulse_rst_n(120.0);
     #(10.0);
 
-    expect_register(REG_CONTROL, 16'h0000, "CONTROL in the first frame after rst_n");
+    expect_peak(16'h0000, "FIFO_PEAK in the first frame after rst_n");
+    expect_register(REG_CONTROL, 16'h0000, "CONTROL after rst_n");
     expect_register(REG_LATENCY, 16'(LATENCY_RESET), "LATENCY after rst_n");
     expect_register(REG_THR_ADDR, 16'h0000, "THR_ADDR after rst_n");
     expect_counters(counters_zero(), "after rst_n");
@@ -1489,12 +1706,15 @@
     first = slice_list.size();
     send_showers(1);
     wait_rx_word(first, 1400);
+    if (records_seen == 0)
+      error("no record was sent before the core reset, so the FIFO_PEAK clear is not tested");
     spi_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_CORE_RESET);
     set_quiet_after(200.0);
     clear_statistics();
 
     expect_register(REG_CONTROL, CONTROL_ENABLE | CONTROL_CORE_RESET, "CONTROL with core reset set");
     wait_status(STATUS_IN_RESET, STATUS_IN_RESET, "STATUS.core_in_reset");
+    expect_peak(16'h0000, "FIFO_PEAK during core reset");
     expect_register(REG_LATENCY, 16'd320, "LATENCY during core reset");
     expect_counters(counters_zero(), "during core reset");
     read_register(REG_THR_ADDR, address_before, "THR_ADDR");
@@ -1517,7 +1737,8 @@
     following   = prepare_commit_slice(12);
     spi_write(REG_CONTROL, CONTROL_ENABLE);
     quiet = 1'b0;
-    expect_register(REG_LATENCY, 16'd320, "LATENCY in the first frame after core reset");
+    expect_peak(16'h0000, "FIFO_PEAK in the first frame after core reset");
+    expect_register(REG_LATENCY, 16'd320, "LATENCY after core reset");
     expect_threshold(2, 100, "after core reset");
     expect_threshold(2, 101, "after a refused threshold write");
     expect_threshold(0, 0, "after a refused fill");
@@ -1531,7 +1752,7 @@
 
   // REGISTERS
   task automatic test_registers();
-    logic [6:0] unmapped [3] = '{7'h07, 7'h10, 7'h7F};
+    logic [6:0] unmapped [3] = '{7'h10, 7'h11, 7'h7F};
     logic [15:0] words [4][6];
     int word_index [6] = '{0, 1, 2, 255, 510, 511};
     logic [15:0] value;
@@ -1544,6 +1765,7 @@
     expect_register(REG_LATENCY, 16'(LATENCY_RESET), "LATENCY reset value");
     expect_register(REG_THR_ADDR, 16'h0000, "THR_ADDR reset value");
     expect_register(REG_THR_FILL, 16'h0000, "THR_FILL");
+    expect_peak(16'h0000, "FIFO_PEAK after reset");
     expect_counters(counters_zero(), "after reset");
     foreach (unmapped[index])
       expect_register(unmapped[index], 16'h0000, $sformatf("unmapped 0x%02h", unmapped[index]));
@@ -1635,6 +1857,13 @@
     foreach (COUNTER_ADDRESS[index])
       spi_write(COUNTER_ADDRESS[index], 16'h1234);
     expect_clean_counters(1, "after writes to the counters");
+
+    // FIFO_PEAK still holds the slice's peak, and a rising enable clears it.
+    if (records_seen == 0)
+      error("the register traffic sent no record, so the FIFO_PEAK clear at enable is not tested");
+    disable_chip();
+    enable_chip(1'b0);
+    expect_peak(16'h0000, "first FIFO_PEAK read after enable rises");
     spi_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_CORE_RESET);
     wait_status(STATUS_IN_RESET, STATUS_IN_RESET, "core in reset");
     expect_counters(counters_zero(), "after core reset");
@@ -1685,6 +1914,9 @@
     if (schedule_peak != FIFO_DEPTH)
       error($sformatf("maxima at their earliest words fill a sector FIFO to %0d of %0d records at LATENCY %0d",
                       schedule_peak, FIFO_DEPTH, LATENCY_LARGEST));
+    if (segment_peak[5:0] != 6'(FIFO_DEPTH))
+      error($sformatf("maxima at their earliest words: FIFO_PEAK reads 0x%04h at LATENCY %0d, not a full FIFO",
+                      segment_peak, LATENCY_LARGEST));
     expect_latency_kept(LATENCY_LARGEST);
     expect_latency_kept(LATENCY_LARGEST + 2);
     // Not safe: the same slices overflow, and the chip's count must equal the schedule's.
@@ -1718,7 +1950,7 @@
     threshold_fill(16'h0000);
     first          = slice_list.size();
     records_before = records_seen;
-    schedule_segment(LATENCY_LARGEST, placements, '{1031, 1033}, "worst contention", late, overflow);
+    schedule_segment(LATENCY_LARGEST, placements, '{1031, 1033}, "worst contention", late, overflow, 0, 1'b1);
     for (int index = first; index < slice_list.size(); index++)
       expected += slice_list[index].expected.size();
     if (late != 0 || overflow != 0)
diff -ruN a/tb/scg_chip_pkg.sv b/tb/scg_chip_pkg.sv
--- a/tb/scg_chip_pkg.sv
+++ b/tb/scg_chip_pkg.sv
@@ -10,6 +10,7 @@
   localparam logic [6:0] REG_THR_ADDR      = 7'h04;
   localparam logic [6:0] REG_THR_DATA      = 7'h05;
   localparam logic [6:0] REG_THR_FILL      = 7'h06;
+  localparam logic [6:0] REG_FIFO_PEAK     = 7'h07;
   localparam logic [6:0] REG_SLICES        = 7'h08;
   localparam logic [6:0] REG_RECORDS       = 7'h09;
   localparam logic [6:0] REG_LATE          = 7'h0A;
@@ -19,7 +20,7 @@
   localparam logic [6:0] REG_RX_SLIPS      = 7'h0E;
   localparam logic [6:0] REG_PROCESSED     = 7'h0F;
 
-  localparam logic [15:0] CHIP_ID = 16'h5C61;
+  localparam logic [15:0] CHIP_ID = 16'h5C62;
 
   localparam logic [15:0] CONTROL_ENABLE     = 16'h0001;
   localparam logic [15:0] CONTROL_CLOCK_B    = 16'h0002;
diff -ruN a/model/scg_model_pkg.sv b/model/scg_model_pkg.sv
--- a/model/scg_model_pkg.sv
+++ b/model/scg_model_pkg.sv
@@ -493,6 +493,98 @@
     return int'((offset + SLOT_CYCLES - 1) / SLOT_CYCLES);
   endfunction
 
+  // RECORD FIFO PEAK
+  // O(s, t) counts a record after its write edge and up to its leave edge, the edge that loads its
+  // address word into the transmit outputs or drops it as late. Edges are core edges on any one count.
+  class scg_fifo_peak_model;
+
+    // Occupancy changes keyed by 4 * edge + sector, so that keys run in edge order.
+    int change [longint];
+    bit written [longint];
+
+    function void add_record(input int sector, input longint write_edge, input longint leave_edge = NEVER);
+      longint write_key = 4 * write_edge + sector;
+      longint leave_key = 4 * leave_edge + sector;
+      change[write_key] = change.exists(write_key) ? change[write_key] + 1 : 1;
+      written[write_edge] = 1'b1;
+      if (leave_edge != NEVER)
+        change[leave_key] = change.exists(leave_key) ? change[leave_key] - 1 : -1;
+    endfunction
+
+    function bit writes_at(input longint clock_edge);
+      return written.exists(clock_edge);
+    endfunction
+
+    function int occupancy(input int sector, input longint clock_edge);
+      int count = 0;
+      foreach (change[key])
+        if (key <= 4 * clock_edge + 3 && key % 4 == sector)
+          count += change[key];
+      return count;
+    endfunction
+
+    // Value of a read at edge read_edge whose latest clearing edge is clear_edge: the largest O(s, t)
+    // over clear_edge <= t < read_edge in bits 5:0, and the sector that reached it first, the lowest
+    // at one edge, in bits 9:8.
+    function logic [15:0] read_value(input longint clear_edge, input longint read_edge);
+      int     count [4] = '{0, 0, 0, 0};
+      int     peak = 0;
+      int     peak_sector = 0;
+      bit     started = 1'b0;
+      longint group = -1;
+
+      foreach (change[key]) begin
+        longint clock_edge = key / 4;
+        int     sector     = int'(key % 4);
+        if (clock_edge >= read_edge)
+          break;
+        if (clock_edge > clear_edge) begin
+          if (!started)
+            take_peak(count, peak, peak_sector);
+          else if (clock_edge != group)
+            take_peak(count, peak, peak_sector);
+          started = 1'b1;
+          group   = clock_edge;
+        end
+        count[sector] += change[key];
+      end
+      take_peak(count, peak, peak_sector);
+      return {6'd0, 2'(peak_sector), 2'd0, 6'(peak)};
+    endfunction
+
+    // First edge after which some sector holds at least the given number of records.
+    function longint first_edge_at(input int level);
+      int     count [4] = '{0, 0, 0, 0};
+      longint group = -1;
+      foreach (change[key]) begin
+        longint clock_edge = key / 4;
+        if (group >= 0 && clock_edge != group && reaches(count, level))
+          return group;
+        group = clock_edge;
+        count[int'(key % 4)] += change[key];
+      end
+      if (group >= 0 && reaches(count, level))
+        return group;
+      return NEVER;
+    endfunction
+
+    static function bit reaches(input int count [4], input int level);
+      foreach (count[sector])
+        if (count[sector] >= level)
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
+    static function void take_peak(input int count [4], inout int peak, inout int peak_sector);
+      for (int sector = 0; sector < 4; sector++)
+        if (count[sector] > peak) begin
+          peak        = count[sector];
+          peak_sector = sector;
+        end
+    endfunction
+
+  endclass
+
   // WINDOW SCHEDULE
   // Replays the merge FIFOs and the framer edge by edge for records whose FIFO write edges are known.
   class scg_window_schedule;
@@ -516,6 +608,7 @@
     int     overflow;
     int     peak [4];
     int     last_sector;
+    scg_fifo_peak_model peak_model = new();
 
     function new(input longint latency, input int fifo_depth = FIFO_DEPTH);
       this.latency    = latency;
@@ -587,7 +680,8 @@
         if (window_closes_at(clock_edge, closed))
           for (int sector = 0; sector < 4; sector++)
             while (fifo[sector].size() > 0 && fifo[sector][0].slice <= closed) begin
-              void'(fifo[sector].pop_front());
+              entry_t entry = fifo[sector].pop_front();
+              peak_model.add_record(sector, entry.write_edge, clock_edge);
               late++;
             end
 
@@ -596,7 +690,8 @@
         if (window >= 0) begin
           for (int sector = 0; sector < 4; sector++)
             while (fifo[sector].size() > 0 && fifo[sector][0].slice < window) begin
-              void'(fifo[sector].pop_front());
+              entry_t entry = fifo[sector].pop_front();
+              peak_model.add_record(sector, entry.write_edge, clock_edge);
               late++;
             end
           for (int step = 1; step <= 4; step++) begin
@@ -604,6 +699,7 @@
             if (fifo[sector].size() > 0 && fifo[sector][0].slice == window
                 && fifo[sector][0].write_edge + 2 <= clock_edge) begin
               entry_t entry = fifo[sector].pop_front();
+              peak_model.add_record(sector, entry.write_edge, clock_edge);
               sent_records.push_back(entry.record);
               sent_slices.push_back(entry.slice);
               sent_edges.push_back(clock_edge);
@@ -627,6 +723,10 @@
             peak[sector] = fifo[sector].size();
         end
       end
+
+      for (int sector = 0; sector < 4; sector++)
+        foreach (fifo[sector][index])
+          peak_model.add_record(sector, fifo[sector][index].write_edge);
     endfunction
 
   endclass
