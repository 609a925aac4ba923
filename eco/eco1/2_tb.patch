diff -ruN a/tb/mariner_scg_tb.sv b/tb/mariner_scg_tb.sv
--- a/tb/mariner_scg_tb.sv	2026-12-21 21:47:05.576254156 +0000
+++ b/tb/mariner_scg_tb.sv	2026-12-21 21:47:05.581759380 +0000
@@ -132,6 +132,18 @@
     end
   end
 
+  // CORE EDGES
+  // Rising clk_a edges are counted from 1. The FIFO_PEAK checks run with the core on clk_a.
+  function automatic longint core_edge_at(input longint time_ps);
+    if (time_ps < clk_a_origin)
+      return 0;
+    return (time_ps - clk_a_origin) / period_a_ps + 1;
+  endfunction
+
+  function automatic longint core_edge_time_ps(input longint count);
+    return clk_a_origin + (count - 1) * period_a_ps;
+  endfunction
+
   // CORE MODE SEEN BY THE BENCH
   bit     core_on_b;
   longint core_period_ps;
@@ -248,8 +260,46 @@
     real          window_time;
     record_t      received [$];
     int           received_slot [$];
+    slice_cells_t cells;
+    slice_cells_t slice_thresholds;
+    longint       window_edge;
   endclass
 
+  // FIFO OCCUPANCY SEEN BY THE BENCH
+  // Records are written at the model's edges from each slice's R, which the window start gives
+  // (R + L), and leave at the tick that loads their address word. A CONTROL write reaches the core
+  // a few edges after its 24th spi_sclk edge, and no test reads a peak that this can move.
+  localparam int PEAK_CONTROL_EDGES = 3;
+
+  scg_fifo_peak peak_model = new();
+  longint       peak_clear_edge;
+  longint       peak_stop_edge = -1;
+
+  function automatic void peak_add_slice(input chip_slice slice, input longint start_edge);
+    scg_window_schedule arrivals = new(slice.latency);
+    schedule_slice(arrivals, 0, start_edge, slice.cells, slice.slice_thresholds);
+    for (int sector = 0; sector < 4; sector++)
+      foreach (arrivals.arrivals[sector][index])
+        peak_model.add_write(sector, arrivals.arrivals[sector][index].write_edge);
+  endfunction
+
+  // A reset clears the register, a disable only empties the FIFOs.
+  function automatic void peak_stop(input bit clears);
+    longint clock_edge = core_edge_at(now_ps()) + PEAK_CONTROL_EDGES;
+    if (peak_stop_edge < 0)
+      peak_stop_edge = clock_edge;
+    if (clears)
+      peak_clear_edge = clock_edge;
+  endfunction
+
+  function automatic void peak_run();
+    longint clock_edge = core_edge_at(now_ps()) + PEAK_CONTROL_EDGES;
+    if (peak_stop_edge >= 0)
+      peak_model.add_stop(peak_stop_edge, clock_edge);
+    peak_stop_edge  = -1;
+    peak_clear_edge = clock_edge;
+  endfunction
+
   chip_slice slice_list [$];
   chip_slice open_window;
   bit        monitor_on;
@@ -280,6 +330,8 @@
     slice.id       = slice_list.size();
     slice.words    = words;
     slice.expected = slice_records(cells, thresholds, (words > SLICE_WORDS) ? SLICE_WORDS : words);
+    slice.cells            = cells;
+    slice.slice_thresholds = thresholds;
     slice_list.push_back(slice);
     return slice;
   endfunction
@@ -484,6 +536,9 @@
                       slice.id));
     slice.windowed       = 1'b1;
     slice.clean          = 1'b1;
+    slice.window_edge    = core_edge_at(now_ps()) - 1;
+    if (slice.words == SLICE_WORDS)
+      peak_add_slice(slice, slice.window_edge - slice.latency);
     slice.window_latency = int'(elapsed);
     slice.window_time    = now_ns();
 
@@ -526,6 +581,8 @@
     if (window_word % 2 == 0) begin
       first_valid = valid;
       first_word  = data;
+      if (valid)
+        peak_model.add_leave(int'(data[15:14]), core_edge_at(now_ps()) - 1);
     end else if (first_valid != valid)
       error($sformatf("slice %0d slot %0d: tx_valid %b on the address word but %b on the second word",
                       open_window.id, window_word / 2, first_valid, valid));
@@ -829,6 +886,14 @@
         note_stop();
       if (!was_running && running)
         note_start();
+      if (data[2] && !previous[2])
+        peak_stop(1'b1);
+      else if (was_running && !running)
+        peak_stop(1'b0);
+      if (!data[2] && previous[2])
+        peak_clear_edge = core_edge_at(now_ps()) + PEAK_CONTROL_EDGES;
+      if (!was_running && running)
+        peak_run();
     end
     if (address == REG_LATENCY)
       latency_shadow = int'(data & 16'h03FE);
@@ -851,6 +916,7 @@
   int          spi_cut;
   logic [39:0] spi_out;
   logic [39:0] spi_in;
+  longint      spi_request_ps;
 
   initial begin : spi_engine
     forever begin
@@ -864,6 +930,8 @@
         #(SPI_HALF_NS);
         spi_in[spi_bits - 1 - bit_index] = spi_miso;
         spi_sclk = 1'b1;
+        if (bit_index == 7)
+          spi_request_ps = now_ps();
         if (spi_bits == 24 && bit_index == 23)
           write_committed(spi_out[22:16], spi_out[15:0]);
         #(SPI_HALF_NS);
@@ -995,6 +1063,87 @@
     error($sformatf("STATUS is 0x%04h after %0d reads, waiting for %s", status, polls, what));
   endtask
 
+  // FIFO_PEAK READS
+  // A read takes its value at edge r, the fourth core edge from the first one after its 8th
+  // rising spi_sclk edge. Reads kept for the model are compared once every record before r is
+  // known, that is after the windows of the slices concerned.
+  longint      peak_read_clear [$];
+  longint      peak_read_edge [$];
+  logic [15:0] peak_read_value [$];
+  string       peak_read_label [$];
+  int          peak_reads_checked;
+
+  // A frame cut after its 8th edge still clears the register, and its value is lost.
+  task automatic read_peak(output logic [15:0] value, output longint read_edge, input string label,
+                           input bit modelled = 1'b1, input int cut_after = -1);
+    spi_reply_t reply;
+    spi_read(REG_FIFO_PEAK, reply, cut_after);
+    read_edge = core_edge_at(spi_request_ps) + 4;
+    if (core_on_b)
+      error($sformatf("%s: FIFO_PEAK read with the core on clk_b, where the bench counts no edges", label));
+    if (cut_after < 0 && !reply.valid)
+      error($sformatf("%s: FIFO_PEAK read returned valid 0 (busy %b)", label, reply.busy));
+    value = reply.data;
+    if (modelled && cut_after < 0) begin
+      peak_read_clear.push_back(peak_clear_edge);
+      peak_read_edge.push_back(read_edge);
+      peak_read_value.push_back(value);
+      peak_read_label.push_back(label);
+    end
+    peak_clear_edge = read_edge;
+  endtask
+
+  task automatic expect_peak(input logic [15:0] expected, input string label);
+    logic [15:0] value;
+    longint read_edge;
+    read_peak(value, read_edge, label, 1'b0);
+    if (value !== expected)
+      error($sformatf("%s: FIFO_PEAK reads 0x%04h, expected 0x%04h", label, value, expected));
+  endtask
+
+  // The 8th rising spi_sclk edge comes 2 ns before edge r - 3.
+  task automatic read_peak_at(input longint read_edge, output logic [15:0] value, input string label,
+                              input int cut_after = -1);
+    longint seen_edge;
+    wait_until_ps(core_edge_time_ps(read_edge - 3) - 2000 - longint'(SPI_HALF_NS * 15.0 * 1000.0));
+    read_peak(value, seen_edge, label, 1'b1, cut_after);
+    if (seen_edge != read_edge)
+      error($sformatf("%s: FIFO_PEAK read at core edge %0d, planned for %0d", label, seen_edge, read_edge));
+  endtask
+
+  function automatic logic [15:0] peak_expected(input int index);
+    return peak_model.read_value(peak_read_clear[index], peak_read_edge[index]);
+  endfunction
+
+  function automatic void check_peak_reads();
+    foreach (peak_read_edge[index]) begin
+      logic [15:0] expected = peak_expected(index);
+      if (peak_read_value[index] !== expected)
+        error($sformatf("%s: FIFO_PEAK read at core edge %0d (cleared at %0d) returned 0x%04h, the model gives 0x%04h",
+                        peak_read_label[index], peak_read_edge[index], peak_read_clear[index],
+                        peak_read_value[index], expected));
+      peak_reads_checked++;
+    end
+    peak_read_clear.delete();
+    peak_read_edge.delete();
+    peak_read_value.delete();
+    peak_read_label.delete();
+  endfunction
+
+  // A read after traffic, with the model's value and the full sector FIFO that these slices reach.
+  task automatic expect_peak_full(input string label);
+    logic [15:0] value;
+    longint read_edge;
+    logic [15:0] expected;
+    read_peak(value, read_edge, label);
+    expected = peak_expected(peak_read_edge.size() - 1);
+    if (expected[5:0] != 6'(FIFO_DEPTH))
+      error($sformatf("%s: the model fills no sector FIFO to %0d records (FIFO_PEAK 0x%04h)", label, FIFO_DEPTH,
+                      expected));
+    check_peak_reads();
+    note($sformatf("%s: FIFO_PEAK 0x%04h, %0d records in sector %0d", label, value, value[5:0], value[9:8]));
+  endtask
+
   // COUNTERS
   task automatic read_counters(output counter_values_t values);
     for (int index = 0; index < COUNTER_COUNT; index++) begin
@@ -1058,6 +1207,7 @@
     rst_n = 1'b0;
     note_reset_edge();
     note_stop();
+    peak_stop(1'b1);
     quiet          = 1'b1;
     quiet_reported = 1'b0;
     #(1.0);
@@ -1068,6 +1218,7 @@
   task automatic release_rst_n();
     rst_n          = 1'b1;
     note_reset_edge();
+    peak_clear_edge = core_edge_at(now_ps()) + PEAK_CONTROL_EDGES;
     control_shadow = '0;
     latency_shadow = LATENCY_RESET;
     core_on_b      = 1'b0;
@@ -1318,6 +1469,121 @@
     return count;
   endfunction
 
+  // WORKLOAD FIFO_PEAK READS
+  // Slices follow each other without gaps, so slice n starts at R + 4096 n of the first one. In
+  // the third slice a read lands on a FIFO write edge before its window opens, where the FIFOs
+  // only fill. The sector that writes there holds at least as many records as any other one just
+  // before, so its write makes a new peak that the read must leave to the next one. A read cut
+  // after its 8th edge clears the register 72 edges earlier, once the second slice has gone out.
+  bit     peak_reads_done;
+  longint aligned_edge;
+  longint aligned_clear;
+  int     aligned_sector;
+  logic [15:0] aligned_value;
+  logic [15:0] after_aligned_value;
+
+  task automatic workload_peak_reads(input int first, input int slices);
+    chip_slice   target;
+    int          latency;
+    longint      start_edge;
+    longint      read_edge;
+    logic [15:0] value;
+    int          level [4];
+    scg_window_schedule arrivals;
+    longint      write_edge [$];
+    int          write_sector [$];
+
+    wait (slice_list[first].windowed);
+    latency    = slice_list[first].latency;
+    start_edge = slice_list[first].window_edge - latency;
+    read_peak_at(start_edge + 1100, value, "workload, first slice");
+    read_peak(value, read_edge, "workload, first of two in a row");
+    read_peak(value, read_edge, "workload, second of two in a row");
+
+    // writes of the third slice that fill its FIFOs before its window opens
+    target     = slice_list[first + 2];
+    start_edge += 2 * 2 * SLICE_WORDS;
+    arrivals   = new(latency);
+    schedule_slice(arrivals, 0, start_edge, target.cells, target.slice_thresholds);
+    for (int sector = 0; sector < 4; sector++) begin
+      level[sector] = 0;
+      foreach (arrivals.arrivals[sector][index])
+        if (arrivals.arrivals[sector][index].write_edge < start_edge + latency - 4) begin
+          write_edge.push_back(arrivals.arrivals[sector][index].write_edge);
+          write_sector.push_back(sector);
+        end
+    end
+    aligned_edge = -1;
+    for (longint clock_edge = start_edge; clock_edge < start_edge + latency - 4; clock_edge++) begin
+      int level_before [4] = level;
+      foreach (write_edge[index])
+        if (write_edge[index] == clock_edge)
+          level[write_sector[index]]++;
+      foreach (write_edge[index])
+        if (write_edge[index] == clock_edge) begin
+          bit leads = 1'b1;
+          foreach (level_before[sector])
+            if (level_before[sector] > level_before[write_sector[index]])
+              leads = 1'b0;
+          if (leads) begin
+            aligned_edge   = clock_edge;
+            aligned_sector = write_sector[index];
+          end
+        end
+    end
+    if (aligned_edge < 0)
+      error("workload: the third slice makes no new peak before its window opens, so no read meets one");
+    else begin
+      aligned_clear = aligned_edge - 72;
+      read_peak_at(aligned_clear, value, "workload, cut before the new peak", 9);
+      read_peak_at(aligned_edge, aligned_value, "workload, at the edge of a new peak");
+      read_peak(after_aligned_value, read_edge, "workload, after the new peak");
+    end
+
+    wait (slice_list[first + slices - 2].windowed);
+    read_peak(value, read_edge, "workload, fourth slice");
+    peak_reads_done = 1'b1;
+  endtask
+
+  // After the traffic: the aligned read, then writes and refused reads that must not clear, a read
+  // while disabled and a second one that finds the register cleared.
+  task automatic check_workload_peaks();
+    logic [15:0] value;
+    logic [15:0] disabled_value;
+    longint      read_edge;
+    int          new_level;
+    int          checked_before = peak_reads_checked;
+
+    check_peak_reads();
+    if (aligned_edge >= 0) begin
+      logic [15:0] before_edge = peak_model.read_value(aligned_clear, aligned_edge);
+      peak_model.run(aligned_edge);
+      new_level = peak_model.occupancy(aligned_sector, aligned_edge);
+      if (new_level <= int'(before_edge[5:0]))
+        error($sformatf("workload: the read at core edge %0d met no new peak (sector %0d holds %0d after it, the peak before was %0d)",
+                        aligned_edge, aligned_sector, new_level, before_edge[5:0]));
+      else if (int'(after_aligned_value[5:0]) < new_level)
+        error($sformatf("workload: the read after the new peak of %0d returned 0x%04h", new_level, after_aligned_value));
+      note($sformatf("workload: the read at core edge %0d returned 0x%04h, sector %0d reached %0d there, the next read returned 0x%04h",
+                     aligned_edge, aligned_value, aligned_sector, new_level, after_aligned_value));
+    end
+
+    disable_chip();
+    spi_write(REG_FIFO_PEAK, 16'hFFFF);
+    spi_write(REG_THR_FILL, 16'h3838);
+    expect_refused_read(REG_FIFO_PEAK, "FIFO_PEAK during a fill", 1'b1);
+    wait_not_busy("THR_FILL");
+    foreach (thresholds[sector, bin])
+      thresholds[sector][bin] = 8'h38;
+    read_peak(disabled_value, read_edge, "workload, read while disabled after a write and a refused read");
+    check_peak_reads();
+    if (disabled_value[5:0] == 6'd0)
+      error("workload: the last slices leave no peak for the read while disabled");
+    expect_peak(16'h0000, "workload, second read while disabled");
+    note($sformatf("workload: %0d FIFO_PEAK reads compared with the model, 0x%04h while disabled",
+                   peak_reads_checked - checked_before, disabled_value));
+  endtask
+
   // WORKLOAD
   task automatic test_workload();
     int  slices = 5;
@@ -1334,8 +1600,14 @@
 
     first = slice_list.size();
     send_showers(slices);
+    peak_reads_done = 1'b0;
+    fork
+      workload_peak_reads(first, slices);
+    join_none
     wait_windows("workload");
+    wait (peak_reads_done);
     expect_clean_counters(slices, "after the workload");
+    check_workload_peaks();
 
     for (int index = first; index < slice_list.size(); index++)
       if (slice_list[index].windowed && slice_list[index].clean) begin
@@ -1565,9 +1837,52 @@
     steady_skip = 4;
   endtask
 
+  // FIFO_PEAK AT A RISING ENABLE
+  // An enable is written before the frame of any read that follows it, so the core samples the
+  // request no earlier than the enable, and a read whose value reaches the pins comes after the
+  // edge at which the rising enable empties the FIFOs. Here the enable and the read wait together
+  // while clk_a is held, and the read must return 0 although the register held the peak of the
+  // slice before the disable. Without the enable, the same read returns that peak.
+  task automatic peak_at_rising_enable();
+    logic [15:0] value;
+    longint      read_edge;
+    string       label;
+
+    for (int step = 0; step < 4; step++) begin
+      if (!control_shadow[0])
+        enable_chip();
+      else
+        #(real'(RESTART_BAND_RX + 4) * real'(rx_period_ps) / 1000.0);
+      send_showers(1);
+      wait_windows("FIFO_PEAK at a rising enable");
+      disable_chip();
+      wait_not_busy("the disable");
+      hold_clk_a();
+      if (step == 0)
+        label = "FIFO_PEAK read while disabled, across a held clock";
+      else begin
+        label = $sformatf("FIFO_PEAK read sampled %0d edges after a rising enable", step - 1);
+        spi_write(REG_CONTROL, CONTROL_ENABLE);
+        quiet = 1'b0;
+      end
+      run_clk_a_for_request((step == 0) ? 0 : step - 1);
+      read_peak(value, read_edge, label);
+      switching   = 1'b0;
+      steady_skip = 4;
+      if (step == 0 && value[5:0] == 6'd0)
+        error($sformatf("%s: no peak held from the slice before the disable", label));
+      if (step > 0 && value !== 16'h0000)
+        error($sformatf("%s: FIFO_PEAK reads 0x%04h, expected 0x0000 since the FIFOs were emptied", label, value));
+      note($sformatf("%s at core edge %0d: 0x%04h", label, read_edge, value));
+    end
+    check_peak_reads();
+  endtask
+
   // RESETS
   task automatic test_resets();
     logic [15:0] address_before;
+    logic [15:0] value;
+    longint read_edge;
     chip_slice first_cycle;
     chip_slice following;
     int first;
@@ -1590,6 +1905,7 @@
     expect_register(REG_LATENCY, 16'(LATENCY_RESET), "LATENCY after rst_n");
     expect_register(REG_THR_ADDR, 16'h0000, "THR_ADDR after rst_n");
     expect_counters(counters_zero(), "after rst_n");
+    expect_peak(16'h0000, "FIFO_PEAK after rst_n in mid-traffic");
     wait_status(16'h001F, STATUS_CLOCK_A, "STATUS 0x0001 after rst_n");
     expect_threshold(1, 17, "after rst_n");
     expect_threshold(3, 500, "after rst_n");
@@ -1602,6 +1918,8 @@
       error("the second slice after rst_n was not processed");
     note($sformatf("slice started in the first cycle after enable %s", first_cycle.windowed ? "was taken" : "was dropped whole"));
     expect_clean_counters(count_windows(first_cycle.id), "after rst_n and traffic");
+    read_peak(value, read_edge, "after rst_n and traffic");
+    check_peak_reads();
 
     // CONTROL.core_reset in mid-traffic
     spi_write(REG_LATENCY, 16'd320);
@@ -1617,6 +1935,7 @@
     wait_status(STATUS_IN_RESET, STATUS_IN_RESET, "STATUS.core_in_reset");
     expect_register(REG_LATENCY, 16'd320, "LATENCY during core reset");
     expect_counters(counters_zero(), "during core reset");
+    expect_peak(16'h0000, "FIFO_PEAK during core reset in mid-traffic");
     read_register(REG_THR_ADDR, address_before, "THR_ADDR");
     expect_refused_read(REG_THR_DATA, "THR_DATA during core reset", 1'b0);
     expect_refused_flag("a threshold read during core reset");
@@ -1632,12 +1951,14 @@
     expect_register(REG_CONTROL, CONTROL_ENABLE | CONTROL_CORE_RESET, "CONTROL 10 us into core reset");
     wait_status(STATUS_IN_RESET, STATUS_IN_RESET, "STATUS.core_in_reset 10 us into core reset", 1);
     expect_register(REG_SLICES, 16'h0000, "SLICES 10 us into core reset");
+    expect_peak(16'h0000, "FIFO_PEAK 10 us into core reset");
 
     first_cycle = prepare_commit_slice(12);
     following   = prepare_commit_slice(12);
     spi_write(REG_CONTROL, CONTROL_ENABLE);
     quiet = 1'b0;
-    expect_register(REG_LATENCY, 16'd320, "LATENCY in the first frame after core reset");
+    expect_peak(16'h0000, "FIFO_PEAK in the first frame after core reset");
+    expect_register(REG_LATENCY, 16'd320, "LATENCY right after core reset");
     expect_threshold(2, 100, "after core reset");
     expect_threshold(2, 101, "after a refused threshold write");
     expect_threshold(0, 0, "after a refused fill");
@@ -1647,11 +1968,62 @@
       error("the second slice after core reset was not processed");
     note($sformatf("slice started in the first cycle after core reset %s", first_cycle.windowed ? "was taken" : "was dropped whole"));
     expect_clean_counters(count_windows(first_cycle.id), "after core reset and traffic");
+    read_peak(value, read_edge, "after core reset and traffic");
+    check_peak_reads();
+    if (value[5:0] == 6'd0)
+      error("no record was held in a FIFO after core reset, so the read after it shows no peak");
+  endtask
+
+  // FIFO_PEAK TIE
+  // Word 511 of sector lower releases six candidates of which only the fifth is a maximum, so its
+  // record is ready at cluster path edge 12. Word 511 of the next sector, sampled two edges later,
+  // releases one maximum alone, ready at edge 10. Both records are written into empty FIFOs at the
+  // same edge, and the read after it must name the lower sector.
+  task automatic expect_peak_tie(input int lower);
+    slice_cells_t cells;
+    chip_slice    slice;
+    int           word = chip_word(lower, SECTOR_WORDS - 1);
+    longint       start_edge;
+    longint       tie_edge;
+    logic [15:0]  value;
+    logic [15:0]  expected = {6'd0, 2'(lower), 2'd0, 6'd1};
+    longint       read_edge;
+    string        label = $sformatf("FIFO_PEAK tie of sectors %0d and %0d", lower, lower + 1);
+
+    foreach (cells[sector, bin])
+      cells[sector][bin] = 8'h00;
+    cells[lower][bin_of(30, 29)]     = 8'h50;
+    cells[lower][bin_of(30, 30)]     = 8'h50;
+    cells[lower][bin_of(30, 31)]     = 8'h50;
+    cells[lower][bin_of(31, 29)]     = 8'h50;
+    cells[lower][bin_of(31, 30)]     = 8'h70;
+    cells[lower][bin_of(31, 31)]     = 8'h50;
+    cells[lower + 1][bin_of(31, 31)] = 8'h70;
+    slice = make_slice(cells);
+    if (slice.expected.size() != 2
+        || release_position(cells[lower], thresholds[lower], SECTOR_WORDS, bin_of(31, 30)) != 5)
+      error($sformatf("%s: the slice gives %0d records, expected a fifth candidate and a lone one", label,
+                      slice.expected.size()));
+    queue_slice(slice, cells, SLICE_WORDS);
+
+    wait (slice.windowed);
+    start_edge = slice.window_edge - slice.latency;
+    tie_edge   = record_fifo_write_edge(record_leave_edge(start_edge, word, 5));
+    if (tie_edge != record_fifo_write_edge(record_leave_edge(start_edge, word + 1, 1)))
+      error($sformatf("%s: the two records are not written at one edge", label));
+    read_peak_at(tie_edge, value, $sformatf("%s, read at the tie edge", label));
+    if (value !== 16'h0000)
+      error($sformatf("%s: the read at the write edge returned 0x%04h, expected 0x0000", label, value));
+    wait_windows(label);
+    read_peak(value, read_edge, $sformatf("%s, read after it", label));
+    check_peak_reads();
+    if (value !== expected)
+      error($sformatf("%s: FIFO_PEAK reads 0x%04h, expected 0x%04h", label, value, expected));
   endtask
 
   // REGISTERS
   task automatic test_registers();
-    logic [6:0] unmapped [3] = '{7'h07, 7'h10, 7'h7F};
+    logic [6:0] unmapped [3] = '{7'h10, 7'h40, 7'h7F};
     logic [15:0] words [4][6];
     int word_index [6] = '{0, 1, 2, 255, 510, 511};
     logic [15:0] value;
@@ -1664,6 +2036,7 @@
     expect_register(REG_LATENCY, 16'(LATENCY_RESET), "LATENCY reset value");
     expect_register(REG_THR_ADDR, 16'h0000, "THR_ADDR reset value");
     expect_register(REG_THR_FILL, 16'h0000, "THR_FILL");
+    expect_peak(16'h0000, "FIFO_PEAK reset value");
     expect_counters(counters_zero(), "after reset");
     foreach (unmapped[index])
       expect_register(unmapped[index], 16'h0000, $sformatf("unmapped 0x%02h", unmapped[index]));
@@ -1760,6 +2133,10 @@
     expect_counters(counters_zero(), "after core reset");
     spi_write(REG_CONTROL, CONTROL_ENABLE);
     wait_status(STATUS_IN_RESET, 16'h0000, "core out of reset");
+
+    // two sectors reach a new FIFO_PEAK at one edge
+    expect_peak_tie(1);
+    expect_peak_tie(2);
   endtask
 
   // LATENCY keeps the written value, inside the safe range or above it, and the write is not refused.
@@ -1832,6 +2209,8 @@
     placement_t short_latency [$] = '{PLACE_ODD_ODD, PLACE_NONE};
     int late;
     int overflow;
+    logic [15:0] value;
+    longint read_edge;
 
     power_up();
     threshold_fill(16'h8080);
@@ -1839,11 +2218,14 @@
     if (late != 0 || overflow != 0)
       error($sformatf("at LATENCY %0d the window schedule drops %0d late and %0d overflowing records",
                       LATENCY_SMALLEST, late, overflow));
+    read_peak(value, read_edge, "smallest safe latency");
+    check_peak_reads();
     // Seed 7 places the maxima so that the window schedule loses one record at LATENCY 530.
     schedule_segment(LATENCY_LARGEST, mixed, '{1001, 7, 1003}, "largest safe latency", late, overflow);
     if (late != 0 || overflow != 0)
       error($sformatf("at LATENCY %0d the window schedule drops %0d late and %0d overflowing records for maxima at (odd, odd), random and (odd, odd) places, although %0d is the largest safe value",
                       LATENCY_LARGEST, late, overflow, LATENCY_LARGEST));
+    expect_peak_full("largest safe latency, seed 7");
     schedule_segment(LATENCY_LARGEST, earliest, '{1011, 1013, 1015}, "largest safe latency, earliest maxima", late,
                      overflow);
     if (late != 0 || overflow != 0)
@@ -1852,6 +2234,7 @@
     if (schedule_peak != FIFO_DEPTH)
       error($sformatf("maxima at their earliest words fill a sector FIFO to %0d of %0d records at LATENCY %0d",
                       schedule_peak, FIFO_DEPTH, LATENCY_LARGEST));
+    expect_peak_full("largest safe latency, earliest maxima");
     expect_latency_kept(LATENCY_LARGEST);
     expect_latency_kept(LATENCY_LARGEST + 2);
     // Not safe: the same slices overflow, and the chip's count must equal the schedule's.
@@ -1860,6 +2243,8 @@
       error($sformatf("the window schedule has no overflow at LATENCY %0d for the placements that lose a record there",
                       LATENCY_FIRST_LOSS));
     $display("FIGURE overflow_records_at_%0d %0d", LATENCY_FIRST_LOSS, overflow);
+    read_peak(value, read_edge, "first loss of these placements");
+    check_peak_reads();
     // The gap leaves the late record queued after its window closes, where no slot may send it.
     schedule_segment(LATENCY_SMALLEST - 2, closed, '{21, 23}, "below the smallest safe latency", late, overflow, 40);
     if (late == 0)
@@ -1903,6 +2288,7 @@
     if (schedule_peak != FIFO_DEPTH)
       error($sformatf("worst contention fills a sector FIFO to %0d of %0d records at LATENCY %0d", schedule_peak,
                       FIFO_DEPTH, LATENCY_LARGEST));
+    expect_peak_full("worst contention");
   endtask
 
   // OVERFLOW AND SLICE LENGTH
@@ -2246,6 +2632,8 @@
     int first;
     int records_before;
     bit differ;
+    logic [15:0] value;
+    longint read_edge;
 
     power_up();
     threshold_fill(16'h3838);
@@ -2290,7 +2678,10 @@
     following   = prepare_commit_slice(12);
     enable_chip(1'b0);
     expect_register(REG_LATENCY, 16'(LATENCY_RESET), "LATENCY in the first frame after enable");
+    read_peak(value, read_edge, "first read after enable rises");
     wait_windows("disable in mid-slice");
+    read_peak(value, read_edge, "after the disabled stretch");
+    check_peak_reads();
     if (slice_list[first + 1].windowed || slice_list[first + 2].windowed)
       error("a slice that arrived while the chip was disabled got a window");
     if (!(following.windowed && following.clean))
@@ -2492,7 +2883,10 @@
       "spi_frames":     test_spi_frames();
       "stopped_clock":  test_stopped_clock();
       "rx_phase":       test_rx_phase();
-      "slice_control":  test_slice_control();
+      "slice_control": begin
+        test_slice_control();
+        peak_at_rising_enable();
+      end
       default:          error($sformatf("unknown test %s", test_name));
     endcase
 
diff -ruN a/tb/scg_chip_pkg.sv b/tb/scg_chip_pkg.sv
--- a/tb/scg_chip_pkg.sv	2026-12-21 21:47:05.576409770 +0000
+++ b/tb/scg_chip_pkg.sv	2026-12-21 21:47:05.581098318 +0000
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
--- a/model/scg_model_pkg.sv	2026-12-21 21:47:05.576751739 +0000
+++ b/model/scg_model_pkg.sv	2026-12-21 21:47:05.582174812 +0000
@@ -631,4 +631,106 @@
 
   endclass
 
+  // RECORD FIFO PEAK
+  // Occupancy of the sector FIFOs from the edge at which each record is written and the edge at
+  // which it leaves. A write into a FIFO that holds 32 records after the edge's leaves is lost. The
+  // FIFOs are empty while the chip is stopped, from the edge at which a stop begins up to and
+  // including the edge at which it ends, and writes in that stretch are lost.
+  class scg_fifo_peak;
+
+    longint writes [4][$];
+    longint leaves [4][$];
+    longint stop_first [$];
+    longint stop_last [$];
+
+    longint trace_first;
+    int     trace [4][$];
+
+    function void add_write(input int sector, input longint write_edge);
+      writes[sector].push_back(write_edge);
+    endfunction
+
+    function void add_leave(input int sector, input longint leave_edge);
+      leaves[sector].push_back(leave_edge);
+    endfunction
+
+    function void add_stop(input longint first_edge, input longint last_edge);
+      stop_first.push_back(first_edge);
+      stop_last.push_back(last_edge);
+    endfunction
+
+    function bit stopped(input longint clock_edge);
+      foreach (stop_first[index])
+        if (clock_edge >= stop_first[index] && clock_edge <= stop_last[index])
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
+    // Occupancy after every edge up to the given one.
+    function void run(input longint last_edge);
+      longint first_edge = last_edge;
+      int     next_write [4];
+      int     next_leave [4];
+      int     level [4];
+
+      for (int sector = 0; sector < 4; sector++) begin
+        writes[sector].sort();
+        leaves[sector].sort();
+        if (writes[sector].size() > 0 && writes[sector][0] < first_edge)
+          first_edge = writes[sector][0];
+        if (leaves[sector].size() > 0 && leaves[sector][0] < first_edge)
+          first_edge = leaves[sector][0];
+        next_write[sector] = 0;
+        next_leave[sector] = 0;
+        level[sector]      = 0;
+        trace[sector].delete();
+      end
+      trace_first = first_edge;
+
+      for (longint clock_edge = first_edge; clock_edge <= last_edge; clock_edge++) begin
+        bit is_stopped = stopped(clock_edge);
+        for (int sector = 0; sector < 4; sector++) begin
+          while (next_leave[sector] < leaves[sector].size() && leaves[sector][next_leave[sector]] == clock_edge) begin
+            if (level[sector] > 0)
+              level[sector]--;
+            next_leave[sector]++;
+          end
+          while (next_write[sector] < writes[sector].size() && writes[sector][next_write[sector]] == clock_edge) begin
+            if (level[sector] < FIFO_DEPTH)
+              level[sector]++;
+            next_write[sector]++;
+          end
+          if (is_stopped)
+            level[sector] = 0;
+          trace[sector].push_back(level[sector]);
+        end
+      end
+    endfunction
+
+    // O(s, t) of the last run, 0 before its first edge.
+    function int occupancy(input int sector, input longint clock_edge);
+      longint index = clock_edge - trace_first;
+      if (index < 0 || index >= trace[sector].size())
+        return 0;
+      return trace[sector][index];
+    endfunction
+
+    // FIFO_PEAK read at edge r with the latest clearing edge c: the largest occupancy over
+    // c <= t < r in bits 5:0, and in bits 9:8 the sector that reached it first, the lowest one
+    // when several reach it at the same edge.
+    function logic [15:0] read_value(input longint clear_edge, input longint read_edge);
+      int         peak   = 0;
+      logic [1:0] sector_first = 2'd0;
+      run(read_edge);
+      for (longint clock_edge = clear_edge; clock_edge < read_edge; clock_edge++)
+        for (int sector = 0; sector < 4; sector++)
+          if (occupancy(sector, clock_edge) > peak) begin
+            peak         = occupancy(sector, clock_edge);
+            sector_first = 2'(sector);
+          end
+      return {6'd0, sector_first, 2'd0, 6'(peak)};
+    endfunction
+
+  endclass
+
 endpackage
