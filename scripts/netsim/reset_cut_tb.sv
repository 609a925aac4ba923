`include "clock_probe.svh"
`include "reset_cut_variant.svh"

module reset_cut_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_A_HALF_NS  = 4.1665;
  localparam real CLK_B_HALF_NS  = 6.25;
  localparam real RX_CLK_HALF_NS = 8.3335;
  localparam real CORE_PERIOD_NS = 2 * CLK_A_HALF_NS;
  localparam real SPI_HALF_NS    = 25.0;
  localparam real SPI_GAP_NS     = 100.0;
  localparam int  RESET_CYCLES   = 16;
  localparam int  STATUS_POLLS   = 8;
  localparam int  SPREAD_CUTS    = `RESET_CUT_SPREAD;  // over the rest of the core cycle
  localparam int  DENSE_CUTS     = `RESET_CUT_DENSE;   // in the last DENSE_SPAN_NS before a core edge
  localparam real DENSE_SPAN_NS  = 1.5;
  localparam real LEAD_TOLERANCE_NS = 0.005;   // clk_a edges fall on the 1 ps grid
  localparam int  CUTS           = SPREAD_CUTS + DENSE_CUTS;   // per set of delays
  localparam logic [15:0] LATENCY_RESET = 16'd300;

  localparam logic [6:0] REG_CONTROL  = 7'h01;
  localparam logic [6:0] REG_STATUS   = 7'h02;
  localparam logic [6:0] REG_LATENCY  = 7'h03;
  localparam logic [6:0] REG_THR_ADDR = 7'h04;
  localparam logic [6:0] REG_THR_DATA = 7'h05;
  localparam logic [6:0] REG_THR_FILL = 7'h06;

  localparam int STATUS_BUSY    = 3;
  localparam int STATUS_REFUSED = 4;

  logic        clk_a = 1'b0;
  logic        clk_b = 1'b0;
  logic        rx_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic [15:0] tx_data;
  logic        tx_valid;
  logic        tx_slice_start;
  logic        tx_clk;
  logic        spi_miso;

  mariner_scg dut (
    .rx_data        (16'h0000),
    .rx_valid       (1'b0),
    .rx_slice_start (1'b0),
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

  // RESET BRANCHES
  // The netlist's data pins on the nets that the core reset clears are detached, and each one is
  // driven here from its net after a delay of its own.
  `include "reset_branches.svh"

  int failures;

  task automatic fail(input string text);
    $display("FAIL %s at %0.3f ns", text, $realtime);
    failures++;
  endtask

  // CLOCKS
  always #(CLK_A_HALF_NS) clk_a = !clk_a;
  always #(CLK_B_HALF_NS) clk_b = !clk_b;

  initial begin
    #3.1;
    forever #(RX_CLK_HALF_NS) rx_clk = !rx_clk;
  end

  // CUT MEASUREMENT
  // The fall of the core reset is timed against the next rising edge of the core clock.
  wire core_clock = `CLOCK_CORE_NET ;
  wire core_reset_n = `RESET_ROOT_NET ;

  realtime reset_fall;
  realtime measured_lead;
  bit      timing_cut;

  always @(negedge core_reset_n)
    if (timing_cut) begin
      reset_fall = $realtime;
      measured_lead = -1.0;
    end

  always @(posedge core_clock)
    if (timing_cut && measured_lead < 0.0)
      measured_lead = $realtime - reset_fall;

  // SPI MASTER
  // With a lead given, the last rising spi_sclk edge of the frame is placed that long before a
  // rising clk_a edge by stretching the low phase before it.
  task automatic spi_frame(input int bits, input logic [39:0] out_bits, input real lead,
                           output logic [39:0] in_bits);
    in_bits  = '0;
    spi_cs_n = 1'b0;
    for (int bit_index = bits - 1; bit_index >= 0; bit_index--) begin
      spi_mosi = out_bits[bit_index];
      #(SPI_HALF_NS);
      in_bits[bit_index] = spi_miso;
      if (bit_index == 0 && lead > 0.0) begin
        @(posedge clk_a);
        #(CORE_PERIOD_NS - lead);
      end
      spi_sclk = 1'b1;
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_GAP_NS);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data, input real lead = 0.0);
    logic [39:0] in_bits;
    spi_frame(24, {16'h0, 1'b1, address, data}, lead, in_bits);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data, output logic valid,
                          output logic busy);
    logic [39:0] in_bits;
    spi_frame(40, {1'b0, address, 32'h0}, 0.0, in_bits);
    busy  = in_bits[17];
    valid = in_bits[16];
    data  = in_bits[15:0];
  endtask

  // Reads STATUS until busy clears. refused collects STATUS.refused over the reads.
  task automatic wait_idle(output int reads, output logic refused, output logic [15:0] status);
    logic valid;
    logic busy;
    refused = 1'b0;
    for (reads = 1; reads <= STATUS_POLLS; reads++) begin
      spi_read(REG_STATUS, status, valid, busy);
      if ($isunknown(status))
        return;
      refused |= status[STATUS_REFUSED];
      if (!status[STATUS_BUSY])
        return;
    end
    reads = STATUS_POLLS + 1;
  endtask

  // Adds a fault to the list unless the read completed with the wanted value.
  task automatic read_check(input logic [6:0] address, input logic [15:0] wanted, input string name,
                            inout string faults);
    logic [15:0] data;
    logic valid;
    logic busy;
    spi_read(address, data, valid, busy);
    if (valid !== 1'b1 || busy !== 1'b0)
      faults = {faults, $sformatf("; %s read not completed (valid %b, busy %b)", name, valid, busy)};
    else if (data !== wanted)
      faults = {faults, $sformatf("; %s reads %04h, not %04h", name, data, wanted)};
  endtask

  task automatic chip_reset();
    spi_cs_n = 1'b1;
    spi_sclk = 1'b0;
    repeat (4) @(posedge clk_a);
    #1 rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_a);
    #1 rst_n = 1'b1;
    #1us;
  endtask

  // CUT POINTS
  // Leads are times from the fall of the core reset to the next core edge.
  function automatic real cut_lead(input int index);
    if (index < DENSE_CUTS)
      return DENSE_SPAN_NS * (index + 0.5) / DENSE_CUTS;
    return DENSE_SPAN_NS + (CORE_PERIOD_NS - DENSE_SPAN_NS) * (index - DENSE_CUTS + 0.5) / SPREAD_CUTS;
  endfunction

  // ONE CUT
  // A fill is started and the core reset is set about 150 core cycles into it. The fill must end
  // refused with THR_ADDR kept, and core accesses must work once the reset is cleared.
  int cuts_passed;
  int cuts_stuck;
  int cuts_unrefused;
  int cuts_unknown;
  int cuts_broken;
  string failed_cuts;

  task automatic run_cut(input int seed, input int index, input real lead);
    logic [10:0] address = 11'h100 + 11'(index * 37);
    logic [15:0] fill = {8'(index), 8'h5A};
    logic [15:0] word = {8'hC3, 8'(index)};
    logic [15:0] status;
    logic        refused;
    int          reads;
    string       outcome;
    string       faults = "";
    bit          specified = 1'b0;

    spi_write(REG_THR_ADDR, {5'd0, address});
    spi_write(REG_THR_FILL, fill);
    timing_cut = 1'b1;
    measured_lead = -1.0;
    spi_write(REG_CONTROL, 16'h0004, lead);
    timing_cut = 1'b0;
    wait_idle(reads, refused, status);
    spi_write(REG_CONTROL, 16'h0000);

    if ($isunknown(status)) begin
      outcome = $sformatf("STATUS unknown (%04h)", status);
      cuts_unknown++;
    end else if (reads > STATUS_POLLS) begin
      outcome = $sformatf("busy stuck after %0d STATUS reads", STATUS_POLLS);
      cuts_stuck++;
    end else if (!refused) begin
      outcome = "fill done without refused";
      cuts_unrefused++;
    end else begin
      outcome = $sformatf("refused, busy clear after %0d STATUS reads", reads);
      specified = 1'b1;
    end

    // ACCESSES AFTER THE CUT
    read_check(REG_THR_ADDR, {5'd0, address}, "THR_ADDR", faults);
    read_check(REG_LATENCY, LATENCY_RESET, "LATENCY", faults);
    spi_write(REG_THR_ADDR, {5'd0, address});
    spi_write(REG_THR_DATA, word);
    spi_write(REG_THR_ADDR, {5'd0, address});
    read_check(REG_THR_DATA, word, "THR_DATA", faults);
    read_check(REG_THR_ADDR, {5'd0, address + 11'd1}, "THR_ADDR after the data read", faults);
    if (faults != "" && specified)
      cuts_broken++;

    $display("CUT seed %0d point %0d: reset %0.3f ns before the core edge (placed %0.3f ns): %s%s", seed,
             index, measured_lead, lead, outcome, faults);
    if (measured_lead < lead - LEAD_TOLERANCE_NS || measured_lead > lead + LEAD_TOLERANCE_NS)
      fail($sformatf("seed %0d point %0d: the core reset fell %0.3f ns before the core edge, not %0.3f ns",
                     seed, index, measured_lead, lead));
    if (!specified || faults != "") begin
      fail($sformatf("seed %0d point %0d at %0.3f ns: %s%s", seed, index, lead, outcome, faults));
      failed_cuts = {failed_cuts, $sformatf(" %0d:%0.3f", seed, lead)};
      chip_reset();
    end else begin
      cuts_passed++;
    end
  endtask

  // SEQUENCE
  logic [15:0] value;
  logic        refused;
  int          reads;
  string       result;

  initial begin
    $display("VARIANT %0d data pins delayed by 0 to %0.3f ns, %0d sets of delays from seed %0d, %0d cut points each, %0d of them in the last %0.1f ns before a core edge",
             RESET_BRANCHES, RESET_BRANCH_MAX_NS, RESET_BRANCH_SETS, RESET_BRANCH_SEED, CUTS, DENSE_CUTS,
             DENSE_SPAN_NS);
    chip_reset();

    // an uncut fill completes
    spi_write(REG_THR_FILL, 16'h4141);
    wait_idle(reads, refused, value);
    $display("STATUS %04h after %0d reads: first fill finished", value, reads);
    if (reads > STATUS_POLLS || refused !== 1'b0)
      fail($sformatf("first fill not completed (STATUS %04h after %0d reads)", value, reads));
    spi_write(REG_THR_ADDR, 16'h0155);
    read_check(REG_THR_DATA, 16'h4141, "THR_DATA", result);
    if (result != "")
      fail($sformatf("after the first fill%s", result));

    for (int set_number = 0; set_number < RESET_BRANCH_SETS; set_number++) begin
      reset_branch_set = set_number;
      for (int index = 0; index < CUTS; index++)
        run_cut(RESET_BRANCH_SEED + set_number, index, cut_lead(index));
    end

    // RESULT
    result = $sformatf("%0d of %0d cuts refused as specified, %0d with busy stuck, %0d done without refused, %0d refused with a later access failing, %0d with STATUS unknown, %0d pins delayed by up to %0.3f ns, seeds %0d to %0d",
                       cuts_passed, CUTS * RESET_BRANCH_SETS, cuts_stuck, cuts_unrefused, cuts_broken,
                       cuts_unknown, RESET_BRANCHES, RESET_BRANCH_MAX_NS, RESET_BRANCH_SEED,
                       RESET_BRANCH_SEED + RESET_BRANCH_SETS - 1);
    if (failures == 0) begin
      $display("CHECK PASS reset_cut: %s", result);
    end else begin
      $display("CHECK FAIL reset_cut: %0d faults, %s, failed at seed:lead (ns)%s", failures, result, failed_cuts);
      $error("reset cut check failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #((CUTS * RESET_BRANCH_SETS + 2) * 100us);
    $display("CHECK FAIL reset_cut: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
