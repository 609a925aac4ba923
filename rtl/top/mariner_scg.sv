// Chip top of Mariner-SCG with its pads, clocking, top logic and four partitions.
module mariner_scg (
  input  wire [15:0] rx_data,
  input  wire        rx_valid,
  input  wire        rx_slice_start,
  input  wire        rx_clk,
  output wire [15:0] tx_data,
  output wire        tx_valid,
  output wire        tx_slice_start,
  output wire        tx_clk,
  input  wire        clk_a,
  input  wire        clk_b,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en
);

  logic [15:0]      rx_data_in;
  logic             rx_valid_in;
  logic             rx_slice_start_in;
  logic             rx_clk_in;
  logic             clk_a_in;
  logic             clk_b_in;
  logic             spi_sclk_in;
  logic             spi_cs_n_in;
  logic             spi_mosi_in;
  logic             rst_n_in;
  logic             test_mode_in;
  logic             scan_en_in;
  logic [15:0]      tx_data_out;
  logic             tx_valid_out;
  logic             tx_slice_start_out;
  logic             tx_clk_out;
  logic             tx_clock;
  logic             spi_miso_out;

  logic             clock_a;
  logic             mux_clock;
  logic             core_clock;
  logic             rx_clock;
  logic             spi_clock;
  logic             clock_a_enabled;
  logic             clock_b_enabled;

  logic             reset_a_n;
  logic             reset_b_n;
  logic             regs_reset_n;
  logic             core_reset_source_n;
  logic             core_reset_n;
  logic             rx_reset_n;
  logic             spi_frame_clear_n;
  logic             spi_frame_reset_n;
  logic             sector_reset_n;

  logic             enable;
  logic             clock_select;
  logic             core_reset;
  logic             enable_sync;
  logic             enabled_q;
  logic [2:0]       pulse_count_q;
  logic             sector_reset_n_q;

  logic             request;
  logic             request_write;
  logic [6:0]       request_address;
  logic [15:0]      request_data;
  logic             acknowledge;
  logic [15:0]      response_data;
  logic             response_refused;
  logic [8:0]       latency_half;
  logic             core_running;

  logic [17:0]      rx_word;
  logic             fifo_strobe;
  logic [17:0]      fifo_word;
  logic             slip;
  logic             tick;
  logic             slice_start;
  logic [1:0]       slice_number;

  logic [3:0]       cell_valid;
  logic [3:0]       cell_first;
  logic [3:0][15:0] cell_data;
  logic [3:0]       cfg_req;
  logic             cfg_write;
  logic             cfg_fill;
  logic [8:0]       cfg_addr;
  logic [15:0]      cfg_wdata;
  logic [3:0]       cfg_ack;
  logic [3:0][15:0] cfg_rdata;
  logic [3:0]       rec_valid;
  logic [3:0][31:0] rec_data;
  logic [3:0]       rec_slice;
  logic [3:0]       rec_slice_end;
  logic [3:0]       stat_short;
  logic [3:0]       stat_long;
  logic [3:0]       stat_drop;
  logic [3:0][2:0]  sector_scan_out;
  logic [15:0]      scan_chain_out;

  logic [3:0]       head_valid;
  logic [3:0][31:0] head_data;
  logic [3:0][1:0]  head_tag;
  logic [3:0]       send;
  logic             slot_edge;
  logic [1:0]       slot_slice;
  logic             record_sent;
  logic [2:0]       late_count;
  logic [2:0]       overflow_count;
  logic [3:0]       length_error_count;
  logic [2:0]       drop_count;
  logic             processed;
  logic [15:0]      tx_data_q;
  logic             tx_valid_q;
  logic             tx_slice_start_q;

  // PADS, WEST
  scg_pad_in u_pad_rx_data_0 (.pad(rx_data[0]), .core(rx_data_in[0]));
  scg_pad_in u_pad_rx_data_1 (.pad(rx_data[1]), .core(rx_data_in[1]));
  scg_pad_in u_pad_rx_data_2 (.pad(rx_data[2]), .core(rx_data_in[2]));
  scg_pad_in u_pad_rx_data_3 (.pad(rx_data[3]), .core(rx_data_in[3]));
  scg_pad_in u_pad_rx_data_4 (.pad(rx_data[4]), .core(rx_data_in[4]));
  scg_pad_in u_pad_rx_data_5 (.pad(rx_data[5]), .core(rx_data_in[5]));
  scg_pad_in u_pad_rx_data_6 (.pad(rx_data[6]), .core(rx_data_in[6]));
  scg_pad_in u_pad_rx_data_7 (.pad(rx_data[7]), .core(rx_data_in[7]));
  scg_pad_in u_pad_rx_data_8 (.pad(rx_data[8]), .core(rx_data_in[8]));
  scg_pad_in u_pad_rx_data_9 (.pad(rx_data[9]), .core(rx_data_in[9]));
  scg_pad_in u_pad_rx_data_10 (.pad(rx_data[10]), .core(rx_data_in[10]));
  scg_pad_in u_pad_rx_data_11 (.pad(rx_data[11]), .core(rx_data_in[11]));
  scg_pad_in u_pad_rx_data_12 (.pad(rx_data[12]), .core(rx_data_in[12]));
  scg_pad_in u_pad_rx_data_13 (.pad(rx_data[13]), .core(rx_data_in[13]));
  scg_pad_in u_pad_rx_data_14 (.pad(rx_data[14]), .core(rx_data_in[14]));
  scg_pad_in u_pad_rx_data_15 (.pad(rx_data[15]), .core(rx_data_in[15]));
  scg_pad_in u_pad_rx_valid (.pad(rx_valid), .core(rx_valid_in));
  scg_pad_in u_pad_rx_slice_start (.pad(rx_slice_start), .core(rx_slice_start_in));
  scg_pad_in u_pad_rx_clk (.pad(rx_clk), .core(rx_clk_in));

  // PADS, EAST
  scg_pad_out u_pad_tx_data_0 (.core(tx_data_out[0]), .pad(tx_data[0]));
  scg_pad_out u_pad_tx_data_1 (.core(tx_data_out[1]), .pad(tx_data[1]));
  scg_pad_out u_pad_tx_data_2 (.core(tx_data_out[2]), .pad(tx_data[2]));
  scg_pad_out u_pad_tx_data_3 (.core(tx_data_out[3]), .pad(tx_data[3]));
  scg_pad_out u_pad_tx_data_4 (.core(tx_data_out[4]), .pad(tx_data[4]));
  scg_pad_out u_pad_tx_data_5 (.core(tx_data_out[5]), .pad(tx_data[5]));
  scg_pad_out u_pad_tx_data_6 (.core(tx_data_out[6]), .pad(tx_data[6]));
  scg_pad_out u_pad_tx_data_7 (.core(tx_data_out[7]), .pad(tx_data[7]));
  scg_pad_out u_pad_tx_data_8 (.core(tx_data_out[8]), .pad(tx_data[8]));
  scg_pad_out u_pad_tx_data_9 (.core(tx_data_out[9]), .pad(tx_data[9]));
  scg_pad_out u_pad_tx_data_10 (.core(tx_data_out[10]), .pad(tx_data[10]));
  scg_pad_out u_pad_tx_data_11 (.core(tx_data_out[11]), .pad(tx_data[11]));
  scg_pad_out u_pad_tx_data_12 (.core(tx_data_out[12]), .pad(tx_data[12]));
  scg_pad_out u_pad_tx_data_13 (.core(tx_data_out[13]), .pad(tx_data[13]));
  scg_pad_out u_pad_tx_data_14 (.core(tx_data_out[14]), .pad(tx_data[14]));
  scg_pad_out u_pad_tx_data_15 (.core(tx_data_out[15]), .pad(tx_data[15]));
  scg_pad_out u_pad_tx_valid (.core(tx_valid_out), .pad(tx_valid));
  scg_pad_out u_pad_tx_slice_start (.core(tx_slice_start_out), .pad(tx_slice_start));
  scg_pad_out u_pad_tx_clk (.core(tx_clk_out), .pad(tx_clk));

  // PADS, NORTH
  scg_pad_in u_pad_clk_a (.pad(clk_a), .core(clk_a_in));
  scg_pad_in u_pad_clk_b (.pad(clk_b), .core(clk_b_in));
  scg_pad_in u_pad_spi_sclk (.pad(spi_sclk), .core(spi_sclk_in));
  scg_pad_in u_pad_spi_cs_n (.pad(spi_cs_n), .core(spi_cs_n_in));
  scg_pad_in u_pad_spi_mosi (.pad(spi_mosi), .core(spi_mosi_in));
  scg_pad_in u_pad_rst_n (.pad(rst_n), .core(rst_n_in));
  scg_pad_in u_pad_test_mode (.pad(test_mode), .core(test_mode_in));
  scg_pad_in u_pad_scan_en (.pad(scan_en), .core(scan_en_in));
  scg_pad_out u_pad_spi_miso (.core(spi_miso_out), .pad(spi_miso));

  // CLOCKS
  // In test mode every register runs on clk_b, including the clk_a side of the clock multiplexer.
  scg_test_clock_mux u_test_clock_mux_a (
    .test_mode        (test_mode_in),
    .functional_clock (clk_a_in),
    .test_clock       (clk_b_in),
    .clock            (clock_a)
  );

  scg_clock_mux u_clock_mux (
    .clock_a   (clock_a),
    .clock_b   (clk_b_in),
    .reset_a_n (reset_a_n),
    .reset_b_n (reset_b_n),
    .select_b  (clock_select),
    .enabled_a (clock_a_enabled),
    .enabled_b (clock_b_enabled),
    .clock_out (mux_clock)
  );

  scg_test_clock_mux u_test_clock_mux_core (
    .test_mode        (test_mode_in),
    .functional_clock (mux_clock),
    .test_clock       (clk_b_in),
    .clock            (core_clock)
  );

  scg_test_clock_mux u_test_clock_mux_rx (
    .test_mode        (test_mode_in),
    .functional_clock (rx_clk_in),
    .test_clock       (clk_b_in),
    .clock            (rx_clock)
  );

  scg_test_clock_mux u_test_clock_mux_sclk (
    .test_mode        (test_mode_in),
    .functional_clock (spi_sclk_in),
    .test_clock       (clk_b_in),
    .clock            (spi_clock)
  );

  // RESETS
  scg_reset_sync u_reset_sync_clock_a (
    .clock        (clock_a),
    .reset_in_n   (rst_n_in),
    .test_mode    (test_mode_in),
    .test_reset_n (rst_n_in),
    .reset_out_n  (reset_a_n)
  );

  scg_reset_sync u_reset_sync_clock_b (
    .clock        (clk_b_in),
    .reset_in_n   (rst_n_in),
    .test_mode    (test_mode_in),
    .test_reset_n (rst_n_in),
    .reset_out_n  (reset_b_n)
  );

  scg_reset_sync u_reset_sync_regs (
    .clock        (core_clock),
    .reset_in_n   (rst_n_in),
    .test_mode    (test_mode_in),
    .test_reset_n (rst_n_in),
    .reset_out_n  (regs_reset_n)
  );

  assign core_reset_source_n = rst_n_in && !core_reset;

  scg_reset_sync u_reset_sync_core (
    .clock        (core_clock),
    .reset_in_n   (core_reset_source_n),
    .test_mode    (test_mode_in),
    .test_reset_n (rst_n_in),
    .reset_out_n  (core_reset_n)
  );

  scg_reset_sync u_reset_sync_rx (
    .clock        (rx_clock),
    .reset_in_n   (core_reset_source_n),
    .test_mode    (test_mode_in),
    .test_reset_n (rst_n_in),
    .reset_out_n  (rx_reset_n)
  );

  // The SPI frame logic is released without a synchronizer because spi_sclk
  // is idle whenever spi_cs_n or rst_n rises.
  assign spi_frame_clear_n = rst_n_in && !spi_cs_n_in;

  scg_test_mux u_test_mux_frame_reset (
    .test_mode  (test_mode_in),
    .functional (spi_frame_clear_n),
    .test       (rst_n_in),
    .selected   (spi_frame_reset_n)
  );

  // ENABLE
  scg_sync u_sync_enable (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (enable),
    .data_out (enable_sync)
  );

  // A rising enable holds the partitions in reset for 4 cycles, while the
  // record FIFOs, framer and receive read side restart from enabled_q.
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      enabled_q        <= 1'b0;
      pulse_count_q    <= '0;
      sector_reset_n_q <= 1'b0;
    end else begin
      enabled_q <= enable_sync;
      if (enable_sync && !enabled_q) begin
        pulse_count_q <= 3'd4;
      end else if (pulse_count_q != 3'd0) begin
        pulse_count_q <= pulse_count_q - 3'd1;
      end
      sector_reset_n_q <= !(enable_sync && !enabled_q) && pulse_count_q <= 3'd1;
    end
  end

  scg_test_mux u_test_mux_sector_reset (
    .test_mode  (test_mode_in),
    .functional (sector_reset_n_q),
    .test       (rst_n_in),
    .selected   (sector_reset_n)
  );

  // RECEIVE
  scg_rx_capture u_rx_capture (
    .clock          (rx_clock),
    .reset_n        (rx_reset_n),
    .rx_data        (rx_data_in),
    .rx_valid       (rx_valid_in),
    .rx_slice_start (rx_slice_start_in),
    .word           (rx_word)
  );

  scg_rx_fifo u_rx_fifo (
    .write_clock   (rx_clock),
    .write_reset_n (rx_reset_n),
    .write_word    (rx_word),
    .read_clock    (core_clock),
    .read_reset_n  (core_reset_n),
    .tick          (tick),
    .enabled       (enabled_q),
    .read_strobe   (fifo_strobe),
    .read_word     (fifo_word),
    .slip          (slip)
  );

  scg_demux u_demux (
    .clock        (core_clock),
    .reset_n      (core_reset_n),
    .enabled      (enabled_q),
    .restart      (slip),
    .word_strobe  (fifo_strobe),
    .word         (fifo_word),
    .slice_start  (slice_start),
    .slice_number (slice_number),
    .cell_valid   (cell_valid),
    .cell_first   (cell_first),
    .cell_data    (cell_data)
  );

  // PARTITIONS
  scg_sector u_sector0 (
    .core_clk      (core_clock),
    .core_rst_n    (sector_reset_n),
    .sector_id     (2'd0),
    .cell_valid    (cell_valid[0]),
    .cell_first    (cell_first[0]),
    .cell_data     (cell_data[0]),
    .cfg_req       (cfg_req[0]),
    .cfg_write     (cfg_write),
    .cfg_fill      (cfg_fill),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[0]),
    .cfg_rdata     (cfg_rdata[0]),
    .rec_valid     (rec_valid[0]),
    .rec_data      (rec_data[0]),
    .rec_slice     (rec_slice[0]),
    .rec_slice_end (rec_slice_end[0]),
    .stat_short    (stat_short[0]),
    .stat_long     (stat_long[0]),
    .stat_drop     (stat_drop[0]),
    .scan_en       (scan_en_in),
    .test_mode     (test_mode_in),
    .scan_in       (rx_data_in[2:0]),
    .scan_out      (sector_scan_out[0])
  );

  scg_sector u_sector1 (
    .core_clk      (core_clock),
    .core_rst_n    (sector_reset_n),
    .sector_id     (2'd1),
    .cell_valid    (cell_valid[1]),
    .cell_first    (cell_first[1]),
    .cell_data     (cell_data[1]),
    .cfg_req       (cfg_req[1]),
    .cfg_write     (cfg_write),
    .cfg_fill      (cfg_fill),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[1]),
    .cfg_rdata     (cfg_rdata[1]),
    .rec_valid     (rec_valid[1]),
    .rec_data      (rec_data[1]),
    .rec_slice     (rec_slice[1]),
    .rec_slice_end (rec_slice_end[1]),
    .stat_short    (stat_short[1]),
    .stat_long     (stat_long[1]),
    .stat_drop     (stat_drop[1]),
    .scan_en       (scan_en_in),
    .test_mode     (test_mode_in),
    .scan_in       (rx_data_in[5:3]),
    .scan_out      (sector_scan_out[1])
  );

  scg_sector u_sector2 (
    .core_clk      (core_clock),
    .core_rst_n    (sector_reset_n),
    .sector_id     (2'd2),
    .cell_valid    (cell_valid[2]),
    .cell_first    (cell_first[2]),
    .cell_data     (cell_data[2]),
    .cfg_req       (cfg_req[2]),
    .cfg_write     (cfg_write),
    .cfg_fill      (cfg_fill),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[2]),
    .cfg_rdata     (cfg_rdata[2]),
    .rec_valid     (rec_valid[2]),
    .rec_data      (rec_data[2]),
    .rec_slice     (rec_slice[2]),
    .rec_slice_end (rec_slice_end[2]),
    .stat_short    (stat_short[2]),
    .stat_long     (stat_long[2]),
    .stat_drop     (stat_drop[2]),
    .scan_en       (scan_en_in),
    .test_mode     (test_mode_in),
    .scan_in       (rx_data_in[8:6]),
    .scan_out      (sector_scan_out[2])
  );

  scg_sector u_sector3 (
    .core_clk      (core_clock),
    .core_rst_n    (sector_reset_n),
    .sector_id     (2'd3),
    .cell_valid    (cell_valid[3]),
    .cell_first    (cell_first[3]),
    .cell_data     (cell_data[3]),
    .cfg_req       (cfg_req[3]),
    .cfg_write     (cfg_write),
    .cfg_fill      (cfg_fill),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[3]),
    .cfg_rdata     (cfg_rdata[3]),
    .rec_valid     (rec_valid[3]),
    .rec_data      (rec_data[3]),
    .rec_slice     (rec_slice[3]),
    .rec_slice_end (rec_slice_end[3]),
    .stat_short    (stat_short[3]),
    .stat_long     (stat_long[3]),
    .stat_drop     (stat_drop[3]),
    .scan_en       (scan_en_in),
    .test_mode     (test_mode_in),
    .scan_in       (rx_data_in[11:9]),
    .scan_out      (sector_scan_out[3])
  );

  // SCAN OUTPUTS
  // Chains 0 to 11 run through the partitions. Chains 12 to 15 belong to the
  // top and are inserted in the layout between these pins.
  assign scan_chain_out = {rx_data_in[15:12], sector_scan_out[3], sector_scan_out[2], sector_scan_out[1], sector_scan_out[0]};

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_scan_output
    scg_test_mux u_test_mux (
      .test_mode  (test_mode_in),
      .functional (tx_data_q[bit_index]),
      .test       (scan_chain_out[bit_index]),
      .selected   (tx_data_out[bit_index])
    );
  end

  // MERGE AND FRAMER
  scg_merge u_merge (
    .clock              (core_clock),
    .reset_n            (core_reset_n),
    .enabled            (enabled_q),
    .test_mode          (test_mode_in),
    .slice_number       (slice_number),
    .rec_valid          (rec_valid),
    .rec_data           (rec_data),
    .rec_slice          (rec_slice),
    .rec_slice_end      (rec_slice_end),
    .stat_short         (stat_short),
    .stat_long          (stat_long),
    .stat_drop          (stat_drop),
    .send               (send),
    .slot_edge          (slot_edge),
    .slot_slice         (slot_slice),
    .head_valid         (head_valid),
    .head_data          (head_data),
    .head_tag           (head_tag),
    .late_count         (late_count),
    .overflow_count     (overflow_count),
    .length_error_count (length_error_count),
    .drop_count         (drop_count),
    .processed          (processed)
  );

  scg_tx_divider u_tx_divider (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .tick     (tick),
    .tx_clock (tx_clock)
  );

  // In test mode tx_clk shows the rising-edge phase register. The falling-edge
  // divider register would reach the pad half a shift cycle late, past the
  // tester's 10 ns output budget.
  scg_test_mux u_test_mux_tx_clk (
    .test_mode  (test_mode_in),
    .functional (tx_clock),
    .test       (tick),
    .selected   (tx_clk_out)
  );

  scg_framer u_framer (
    .clock          (core_clock),
    .reset_n        (core_reset_n),
    .enabled        (enabled_q),
    .tick           (tick),
    .latency_half   (latency_half),
    .slice_start    (slice_start),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_tag       (head_tag),
    .send           (send),
    .slot_edge      (slot_edge),
    .slot_slice     (slot_slice),
    .record_sent    (record_sent),
    .tx_data        (tx_data_q),
    .tx_valid       (tx_valid_q),
    .tx_slice_start (tx_slice_start_q)
  );

  assign tx_valid_out = tx_valid_q;
  assign tx_slice_start_out = tx_slice_start_q;

  // REGISTERS
  scg_spi u_spi (
    .clock            (spi_clock),
    .reset_n          (rst_n_in),
    .frame_reset_n    (spi_frame_reset_n),
    .mosi             (spi_mosi_in),
    .miso             (spi_miso_out),
    .enable           (enable),
    .clock_select     (clock_select),
    .core_reset       (core_reset),
    .clock_a_enabled  (clock_a_enabled),
    .clock_b_enabled  (clock_b_enabled),
    .core_running     (core_running),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .response_data    (response_data),
    .response_refused (response_refused)
  );

  scg_regs u_regs (
    .clock              (core_clock),
    .reset_n            (regs_reset_n),
    .logic_reset_n      (core_reset_n),
    .sector_reset_n     (sector_reset_n_q),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .response_refused   (response_refused),
    .latency_half       (latency_half),
    .core_running       (core_running),
    .slice_event        (slice_start),
    .record_event       (record_sent),
    .late_count         (late_count),
    .overflow_count     (overflow_count),
    .length_error_count (length_error_count),
    .drop_count         (drop_count),
    .slip_event         (slip),
    .processed_event    (processed),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_fill           (cfg_fill),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata)
  );

endmodule
