module sector_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_HALF_NS = 4.1665;
  localparam int  RESET_CYCLES = 8;
  localparam int  CHECK_CYCLES = 200;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        cfg_ack;
  logic [15:0] cfg_rdata;
  logic        rec_valid;
  logic [31:0] rec_data;
  logic        rec_slice;
  logic        rec_slice_end;
  logic        stat_short;
  logic        stat_long;
  logic        stat_drop;
  logic [2:0]  scan_out;

  logic [6:0]  control;
  string       control_names [7] = '{"rec_valid", "rec_slice", "rec_slice_end", "stat_short", "stat_long",
                                     "stat_drop", "cfg_ack"};
  int          unknown_samples [7];
  int          samples;
  int          failures;

  // Every input is driven to a known value, so only the state of the netlist can leave an output unknown.
  scg_sector dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .sector_id     (2'd1),
    .cell_valid    (1'b0),
    .cell_first    (1'b0),
    .cell_data     (16'h0000),
    .cfg_req       (1'b0),
    .cfg_write     (1'b0),
    .cfg_fill      (1'b0),
    .cfg_addr      (9'h000),
    .cfg_wdata     (16'h0000),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_slice     (rec_slice),
    .rec_slice_end (rec_slice_end),
    .stat_short    (stat_short),
    .stat_long     (stat_long),
    .stat_drop     (stat_drop),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (3'b000),
    .scan_out      (scan_out)
  );

  assign control = {cfg_ack, stat_drop, stat_long, stat_short, rec_slice_end, rec_slice, rec_valid};

  always #(CORE_HALF_NS) core_clk = !core_clk;

  // STIMULUS
  // The reset falls from 1 rather than starting at 0, because an asynchronous clear needs its
  // falling edge in a netlist that starts unknown.
  initial begin
    repeat (4) @(posedge core_clk);
    #1 core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #1 core_rst_n = 1'b1;

    // CHECK AFTER RELEASE
    repeat (CHECK_CYCLES) begin
      @(posedge core_clk);
      #(CORE_HALF_NS / 2);
      samples++;
      for (int index = 0; index < 7; index++)
        if ($isunknown(control[index]))
          unknown_samples[index]++;
    end

    // RESULT
    for (int index = 0; index < 7; index++) begin
      $display("output %s unknown in %0d of %0d cycles after reset, last value %b", control_names[index],
               unknown_samples[index], samples, control[index]);
      if (unknown_samples[index] != 0)
        failures++;
    end
    if (samples != CHECK_CYCLES)
      failures++;
    if (failures == 0) begin
      $display("CHECK PASS reset_sector: %0d control outputs known in all %0d cycles after reset", 7, samples);
    end else begin
      $display("CHECK FAIL reset_sector: %0d control outputs unknown after reset", failures);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #100us;
    $display("CHECK FAIL reset_sector: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
