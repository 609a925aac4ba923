module chip_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_A_HALF_NS  = 4.1665;
  localparam real CLK_B_HALF_NS  = 6.25;
  localparam real RX_CLK_HALF_NS = 8.3335;
  localparam int  RESET_CYCLES   = 16;
  localparam int  CHECK_CYCLES   = 400;

  logic        clk_a = 1'b0;
  logic        clk_b = 1'b0;
  logic        rx_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [15:0] tx_data;
  logic        tx_valid;
  logic        tx_slice_start;
  logic        tx_clk;
  logic        spi_miso;

  logic [19:0] control;
  string       control_names [5] = '{"tx_valid", "tx_slice_start", "tx_clk", "spi_miso", "tx_data"};
  int          unknown_samples [5];
  int          tx_clk_rises;
  int          samples;
  int          failures;

  // The SPI port is idle (chip select high, clock low), as it must be when rst_n rises.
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
    .spi_sclk       (1'b0),
    .spi_cs_n       (1'b1),
    .spi_mosi       (1'b0),
    .spi_miso       (spi_miso),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0)
  );

  assign control = {tx_data, spi_miso, tx_clk, tx_slice_start, tx_valid};

  // CLOCKS
  always #(CLK_A_HALF_NS) clk_a = !clk_a;
  always #(CLK_B_HALF_NS) clk_b = !clk_b;

  initial begin
    #3.1;
    forever #(RX_CLK_HALF_NS) rx_clk = !rx_clk;
  end

  always @(posedge tx_clk)
    tx_clk_rises++;

  // STIMULUS
  // rst_n falls from 1 rather than starting at 0, because an asynchronous clear needs its falling
  // edge in a netlist that starts unknown.
  initial begin
    repeat (4) @(posedge clk_a);
    #1 rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_a);
    #1 rst_n = 1'b1;
    tx_clk_rises = 0;

    // CHECK AFTER RELEASE
    // Samples are taken a quarter period after each rising clk_a edge, where no output of the core
    // or transmit clock changes.
    repeat (CHECK_CYCLES) begin
      @(posedge clk_a);
      #(CLK_A_HALF_NS / 2);
      samples++;
      for (int index = 0; index < 4; index++)
        if ($isunknown(control[index]))
          unknown_samples[index]++;
      if ($isunknown(tx_data))
        unknown_samples[4]++;
    end

    // RESULT
    for (int index = 0; index < 4; index++)
      $display("output %s unknown in %0d of %0d cycles after reset, last value %b", control_names[index],
               unknown_samples[index], samples, control[index]);
    $display("output %s unknown in %0d of %0d cycles after reset, last value %h", control_names[4],
             unknown_samples[4], samples, tx_data);
    foreach (unknown_samples[index])
      if (unknown_samples[index] != 0)
        failures++;

    // A stopped core clock would leave every output known and prove nothing.
    $display("tx_clk rising edges after reset: %0d", tx_clk_rises);
    if (tx_clk_rises < CHECK_CYCLES / 4) begin
      $display("tx_clk does not run after reset");
      failures++;
    end
    if (samples != CHECK_CYCLES)
      failures++;

    if (failures == 0) begin
      $display("CHECK PASS reset_chip: 5 control outputs known in all %0d cycles after reset", samples);
    end else begin
      $display("CHECK FAIL reset_chip: %0d faults", failures);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #100us;
    $display("CHECK FAIL reset_chip: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
