`include "clock_probe.svh"
`include "clock_variant.svh"

module clock_switch_tb;

  timeunit 1ns;
  timeprecision 100fs;

  import scg_model_pkg::*;

  localparam real CLK_A_HALF_NS   = 4.1665;
  localparam real CLK_B_HALF_NS   = 6.25;
  localparam real RX_DELAY_NS     = 2.0;       // rx_clk edge after the core source edge, at phase 0
  localparam real RX_PHASE        = `RX_CLOCK_PHASE;  // shift of the rx_clk edges, in rx_clk periods
  localparam bit  RX_STARTS_HIGH  = RX_PHASE >= 0.5;
  localparam int  SEED            = `CLOCK_SWITCH_SEED;
  localparam real RX_DATA_NS      = 4.0;       // data change after the rising rx_clk edge
  localparam real SPI_HALF_NS     = 25.0;
  localparam real SPI_GAP_NS      = 100.0;
  localparam real MIN_PULSE_NS    = 4.1;
  localparam int  LATENCY         = 300;
  localparam logic [7:0] THRESHOLD = 8'h40;
  localparam int  SLICES_PER_MODE = 2;
  localparam int  PEAKS           = 14;        // per sector and slice
  localparam int  PHASES          = 3;
  localparam int  STATUS_POLLS    = 50;

  localparam logic [6:0] REG_ID       = 7'h00;
  localparam logic [6:0] REG_CONTROL  = 7'h01;
  localparam logic [6:0] REG_STATUS   = 7'h02;
  localparam logic [6:0] REG_LATENCY  = 7'h03;
  localparam logic [6:0] REG_THR_ADDR = 7'h04;
  localparam logic [6:0] REG_THR_DATA = 7'h05;
  localparam logic [6:0] REG_THR_FILL = 7'h06;
  localparam logic [6:0] REG_LATE     = 7'h0A;
  localparam logic [6:0] REG_OVERFLOW = 7'h0B;

  typedef cell_code_t slice_cells_t [4][SECTOR_BINS];

  logic        clk_a = 1'b0;
  logic        clk_b = 1'b0;
  logic        rx_clk = RX_STARTS_HIGH;
  logic        rst_n = 1'b1;
  logic [15:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic        rx_slice_start = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic [15:0] tx_data;
  logic        tx_valid;
  logic        tx_slice_start;
  logic        tx_clk;
  logic        spi_miso;

  mariner_scg dut (
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .rx_slice_start (rx_slice_start),
    .rx_clk         (rx_clk),
    .tx_data        (tx_data),
    .tx_valid       (tx_valid),
    .tx_slice_start (tx_slice_start),
    .tx_clk         (tx_clk),
    .clk_a          (clk_a),
    .clk_b          (clk_b),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0)
  );

  int failures;

  task automatic fail(input string text);
    $display("FAIL %s at %0.3f ns", text, $realtime);
    failures++;
  endtask

  // CLOCKS
  // rx_clk is the selected source divided by two, so it stays frequency-locked to the core. Half of
  // its period of phase shift is made by starting it high, and the rest by a longer delay after
  // the source edge, because a toggle delayed beyond the next source edge would be lost.
  logic rx_from_b = 1'b0;

  function automatic real rx_delay(input real source_half);
    return RX_DELAY_NS + (RX_PHASE - (RX_STARTS_HIGH ? 0.5 : 0.0)) * 4.0 * source_half;
  endfunction

  always #(CLK_A_HALF_NS) clk_a = !clk_a;
  always #(CLK_B_HALF_NS) clk_b = !clk_b;

  always @(posedge clk_a)
    if (!rx_from_b)
      rx_clk <= #(rx_delay(CLK_A_HALF_NS)) !rx_clk;

  always @(posedge clk_b)
    if (rx_from_b)
      rx_clk <= #(rx_delay(CLK_B_HALF_NS)) !rx_clk;

  // CORE CLOCK PULSES
  wire root_clock = `CLOCK_ROOT_NET ;
  wire tree_clock = `CLOCK_TREE_NET ;

  bit measuring;

  class pulse_meter;
    string   name;
    realtime last_edge;
    logic    last_level;
    bit      started;
    realtime shortest_high = 1.0e9;
    realtime shortest_low = 1.0e9;
    int      high_pulses;
    int      low_pulses;
    int      unknown_edges;

    function new(input string name);
      this.name = name;
    endfunction

    function void edge_seen(input logic level, input realtime now);
      realtime width;
      if ($isunknown(level)) begin
        unknown_edges++;
        started = 0;
        return;
      end
      if (started && level !== last_level) begin
        width = now - last_edge;
        if (last_level) begin
          high_pulses++;
          if (width < shortest_high)
            shortest_high = width;
        end else begin
          low_pulses++;
          if (width < shortest_low)
            shortest_low = width;
        end
      end
      last_edge  = now;
      last_level = level;
      started    = 1;
    endfunction

    function realtime shortest();
      return (shortest_high < shortest_low) ? shortest_high : shortest_low;
    endfunction
  endclass

  pulse_meter root_meter = new("root");
  pulse_meter tree_meter = new("tree");

  int core_edges;

  always @(posedge root_clock)
    if (measuring)
      core_edges++;

  always @(root_clock)
    if (measuring)
      root_meter.edge_seen(root_clock, $realtime);

  always @(tree_clock)
    if (measuring)
      tree_meter.edge_seen(tree_clock, $realtime);

  // SPI MASTER
  task automatic spi_frame(input int bits, input logic [39:0] out_bits, output logic [39:0] in_bits);
    in_bits  = '0;
    spi_cs_n = 1'b0;
    for (int bit_index = bits - 1; bit_index >= 0; bit_index--) begin
      spi_mosi = out_bits[bit_index];
      #(SPI_HALF_NS);
      in_bits[bit_index] = spi_miso;
      spi_sclk = 1'b1;
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_GAP_NS);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [39:0] in_bits;
    spi_frame(24, {16'h0, 1'b1, address, data}, in_bits);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data, output logic valid,
                          output logic busy);
    logic [39:0] in_bits;
    spi_frame(40, {1'b0, address, 32'h0}, in_bits);
    busy  = in_bits[17];
    valid = in_bits[16];
    data  = in_bits[15:0];
    if ($isunknown(in_bits))
      fail($sformatf("spi_miso unknown in a read of 0x%02h: %h", address, in_bits));
  endtask

  task automatic read_register(input logic [6:0] address, output logic [15:0] data);
    logic valid;
    logic busy;
    spi_read(address, data, valid, busy);
    if (valid !== 1'b1)
      fail($sformatf("read of 0x%02h not valid (busy %b)", address, busy));
  endtask

  // Reads STATUS until every bit of the mask has the wanted value.
  task automatic wait_status(input logic [15:0] mask, input logic [15:0] wanted, input string what);
    logic [15:0] status;
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      read_register(REG_STATUS, status);
      if (status[4])
        fail($sformatf("STATUS.refused set while waiting for %s", what));
      if ((status & mask) == wanted) begin
        $display("STATUS %04h after %0d reads: %s", status, poll + 1, what);
        return;
      end
    end
    fail($sformatf("STATUS never showed %s (last %04h)", what, status));
  endtask

  // SLICE CONTENT
  // Noise below the threshold and a few peaks with a falling halo, so that records come from
  // every part of the grid and some halo cells pass the threshold without being maxima.
  function automatic void make_slice(ref slice_cells_t cells);
    for (int sector = 0; sector < 4; sector++) begin
      for (int bin = 0; bin < SECTOR_BINS; bin++)
        cells[sector][bin] = cell_code_t'($urandom_range(8'h38, 0));
      for (int peak = 0; peak < PEAKS; peak++) begin
        int row = $urandom_range(GRID - 1, 0);
        int column = $urandom_range(GRID - 1, 0);
        cell_code_t top = cell_code_t'($urandom_range(8'hF0, 8'h70));
        for (int row_step = -1; row_step <= 1; row_step++)
          for (int column_step = -1; column_step <= 1; column_step++) begin
            int halo_row = row + row_step;
            int halo_column = column + column_step;
            cell_code_t halo = (row_step == 0 && column_step == 0)
                             ? top : cell_code_t'(top - 8'h20 - 8'($urandom_range(8'h10, 0)));
            if (halo_row < 0 || halo_row >= GRID || halo_column < 0 || halo_column >= GRID)
              continue;
            if (halo > cells[sector][bin_of(halo_row, halo_column)])
              cells[sector][bin_of(halo_row, halo_column)] = halo;
          end
      end
    end
  endfunction

  // RECEIVE STREAM
  logic [17:0] rx_queue [$];

  always begin
    @(posedge rx_clk);
    #(RX_DATA_NS);
    if (rx_queue.size() > 0)
      {rx_valid, rx_slice_start, rx_data} = rx_queue.pop_front();
    else
      {rx_valid, rx_slice_start, rx_data} = '0;
  end

  // Core edges at each rx_clk edge that captures a start word, for the latency of its window
  int start_edges [$];

  always @(posedge rx_clk)
    if (measuring && rx_valid === 1'b1 && rx_slice_start === 1'b1)
      start_edges.push_back(core_edges);

  task automatic queue_slice(input slice_cells_t cells);
    for (int word = 0; word < SLICE_WORDS; word++)
      rx_queue.push_back({1'b1, word == 0, cell_word(cells[word % 4], word / 4)});
  endtask

  // TRANSMIT CAPTURE
  localparam int MAX_WINDOWS = PHASES * SLICES_PER_MODE + 4;

  int            windows;
  int            window_word;
  logic [15:0]   address_word;
  record_queue_t received [MAX_WINDOWS];
  int            window_latency [MAX_WINDOWS];

  always @(posedge tx_clk) begin
    if (measuring) begin
      if ($isunknown({tx_valid, tx_slice_start}))
        fail("tx_valid or tx_slice_start unknown");
      if (tx_slice_start === 1'b1) begin
        windows++;
        window_word = 0;
        if (windows <= MAX_WINDOWS)
          window_latency[windows - 1] = (start_edges.size() > 0) ? core_edges - start_edges.pop_front() : -1;
      end
      if (tx_valid === 1'b1) begin
        if (windows == 0)
          fail("tx_valid before the first window");
        else if (window_word % 2 == 0)
          address_word = tx_data;
        else if (windows <= MAX_WINDOWS)
          received[windows - 1].push_back({address_word, tx_data});
      end else if (tx_data !== 16'h0) begin
        fail("tx_data not 0 on a word without a record");
      end
      window_word++;
    end
  end

  // COMPARISON
  int records_matched;
  int records_expected;
  int slices_matched;
  int slices_checked;

  task automatic compare_window(input string label, input int window, input slice_cells_t cells,
                                input sector_cells_t thresholds);
    record_queue_t expected;
    record_queue_t seen = received[window];
    int matched = 0;
    int missing = 0;
    int extra = 0;
    int seen_index = 0;
    for (int sector = 0; sector < 4; sector++) begin
      record_queue_t sector_list = sector_records(cells[sector], thresholds, 2'(sector));
      foreach (sector_list[index])
        expected.push_back(sector_list[index]);
    end
    expected.sort();
    seen.sort();
    foreach (expected[index]) begin
      while (seen_index < seen.size() && seen[seen_index] < expected[index]) begin
        extra++;
        $display("  extra record %08h", seen[seen_index]);
        seen_index++;
      end
      if (seen_index < seen.size() && seen[seen_index] == expected[index]) begin
        matched++;
        seen_index++;
      end else begin
        missing++;
        if (missing <= 8)
          $display("  missing record %08h", expected[index]);
      end
    end
    extra += seen.size() - seen_index;
    records_matched += matched;
    records_expected += expected.size();
    slices_checked++;
    $display("RECORDS %s window %0d: %0d of %0d matched, %0d missing, %0d extra, latency %0d core cycles", label,
             window, matched, expected.size(), missing, extra, window_latency[window]);
    if (missing != 0 || extra != 0 || expected.size() == 0)
      fail($sformatf("%s: records differ from the reference model", label));
    else
      slices_matched++;
  endtask

  // SEQUENCE
  slice_cells_t   slices [PHASES][SLICES_PER_MODE];
  sector_cells_t  thresholds;
  logic [15:0]    value;
  int             window_base;
  realtime        core_period;
  bit             select_b;
  string          mode_name;
  string          result;

  initial begin
    if (RX_PHASE < 0.0 || RX_PHASE >= 1.0 || rx_delay(CLK_A_HALF_NS) >= 2 * CLK_A_HALF_NS
        || rx_delay(CLK_B_HALF_NS) >= 2 * CLK_B_HALF_NS)
      $fatal(1, "rx_clk phase %0.3f cannot be made with a delay shorter than a source period", RX_PHASE);
    $display("VARIANT seed %0d, rx_clk phase %0.2f: rx_clk starts %s and toggles %0.4f ns (A) or %0.4f ns (B) after the source edge",
             SEED, RX_PHASE, RX_STARTS_HIGH ? "high" : "low", rx_delay(CLK_A_HALF_NS), rx_delay(CLK_B_HALF_NS));
    void'($urandom(SEED));
    foreach (thresholds[bin])
      thresholds[bin] = THRESHOLD;
    for (int phase = 0; phase < PHASES; phase++)
      for (int slice = 0; slice < SLICES_PER_MODE; slice++)
        make_slice(slices[phase][slice]);

    // reset
    repeat (4) @(posedge clk_a);
    #1 rst_n = 1'b0;
    repeat (16) @(posedge clk_a);
    #1 rst_n = 1'b1;
    measuring = 1'b1;
    #1us;

    // configuration
    read_register(REG_ID, value);
    if (value !== `CHIP_ID)
      fail($sformatf("ID reads %04h", value));
    wait_status(16'h0003, 16'h0001, "clk_a selected after reset");
    spi_write(REG_LATENCY, 16'(LATENCY));
    spi_write(REG_THR_FILL, {THRESHOLD, THRESHOLD});
    wait_status(16'h0008, 16'h0000, "threshold fill finished");
    read_register(REG_LATENCY, value);
    if (value !== 16'(LATENCY))
      fail($sformatf("LATENCY reads %0d", value));
    spi_write(REG_THR_ADDR, 16'h0155);
    read_register(REG_THR_DATA, value);
    if (value !== {THRESHOLD, THRESHOLD})
      fail($sformatf("threshold word 0x155 reads %04h after the fill", value));

    for (int phase = 0; phase < PHASES; phase++) begin
      select_b    = phase % 2 == 1;
      mode_name   = select_b ? "B" : "A";
      core_period = select_b ? 2 * CLK_B_HALF_NS : 2 * CLK_A_HALF_NS;

      // switch by the specified procedure: disable, select, wait for the status bit, enable
      if (phase > 0) begin
        spi_write(REG_CONTROL, {14'd0, !select_b, 1'b0});
        spi_write(REG_CONTROL, {14'd0, select_b, 1'b0});
        rx_from_b = select_b;
        wait_status(16'h0003, select_b ? 16'h0002 : 16'h0001,
                    select_b ? "clk_b selected" : "clk_a selected");
      end
      spi_write(REG_CONTROL, {14'd0, select_b, 1'b1});
      $display("PHASE %0d: mode %s enabled at %0.3f ns", phase, mode_name, $realtime);
      window_base = windows;

      // slices, then every window closed
      #2us;
      for (int slice = 0; slice < SLICES_PER_MODE; slice++)
        queue_slice(slices[phase][slice]);
      while (rx_queue.size() != 0)
        #100ns;
      #((LATENCY + SLOT_CYCLES * WINDOW_SLOTS + 200) * core_period);

      if (windows - window_base != SLICES_PER_MODE)
        fail($sformatf("mode %s: %0d windows opened for %0d slices", mode_name, windows - window_base,
                       SLICES_PER_MODE));
      for (int slice = 0; slice < SLICES_PER_MODE; slice++)
        compare_window($sformatf("phase %0d mode %s slice %0d", phase, mode_name, slice), window_base + slice,
                       slices[phase][slice], thresholds);
    end

    // counters of records dropped late or at a full FIFO
    read_register(REG_LATE, value);
    if (value !== 16'h0)
      fail($sformatf("LATE reads %0d", value));
    read_register(REG_OVERFLOW, value);
    if (value !== 16'h0)
      fail($sformatf("OVERFLOW reads %0d", value));

    // RESULT
    report_pulses(root_meter, `CLOCK_ROOT_NAME);
    report_pulses(tree_meter, `CLOCK_TREE_NAME);
    $display("RECORDS total: %0d of %0d matched", records_matched, records_expected);
    result = $sformatf("seed %0d, rx_clk phase %0.2f, shortest core clock pulse %0.4f ns, %0d of %0d slices and %0d of %0d records matched",
                       SEED, RX_PHASE, root_meter.shortest(), slices_matched, slices_checked, records_matched,
                       records_expected);
    if (failures == 0) begin
      $display("CHECK PASS clock_switch: %s", result);
    end else begin
      $display("CHECK FAIL clock_switch: %0d faults, %s", failures, result);
      $error("clock switch check failed");
    end
    $finish;
  end

  task automatic report_pulses(input pulse_meter meter, input string net_name);
    $display("PULSES %s (%s): %0d high, %0d low, shortest high %0.4f ns, shortest low %0.4f ns, %0d unknown",
             meter.name, net_name, meter.high_pulses, meter.low_pulses, meter.shortest_high, meter.shortest_low,
             meter.unknown_edges);
    if (meter.high_pulses < 1000 || meter.low_pulses < 1000)
      fail($sformatf("%s clock hardly ran", meter.name));
    if (meter.shortest() < MIN_PULSE_NS)
      fail($sformatf("%s clock pulse of %0.4f ns, below %0.1f ns", meter.name, meter.shortest(), MIN_PULSE_NS));
    if (meter.unknown_edges != 0)
      fail($sformatf("%s clock unknown after reset", meter.name));
  endtask

  // WATCHDOG
  initial begin
    #2ms;
    $display("CHECK FAIL clock_switch: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
