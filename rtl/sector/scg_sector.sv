// Seed cluster gatherer partition for one sector.
module scg_sector #(
  parameter int ENGINES = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [1:0]  sector_id,
  input  logic        cell_valid,
  input  logic        cell_first,
  input  logic [15:0] cell_data,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic        cfg_fill,
  input  logic [8:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [15:0] cfg_rdata,
  output logic        rec_valid,
  output logic [31:0] rec_data,
  output logic        rec_slice,
  output logic        rec_slice_end,
  output logic        stat_short,
  output logic        stat_long,
  output logic        stat_drop,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out
);

  localparam int MAIN_DEPTH   = 32;
  localparam int LAST_DEPTH   = 4;
  localparam int RECORD_DEPTH = 8;

  // Scan chains are stitched in the layout.
  assign scan_out = 3'b000;

  logic [1:0] sector_id_q;

  always_ff @(posedge core_clk) begin
    sector_id_q <= sector_id;
  end

  // THRESHOLD
  logic        ram_enable;
  logic        ram_write;
  logic [8:0]  ram_address;
  logic [15:0] ram_wdata;
  logic [15:0] ram_rdata;
  logic        word_valid;
  logic [8:0]  word_index;
  logic [1:0]  word_tag;
  logic [15:0] word_data;
  logic [1:0]  word_pass;

  scg_threshold u_threshold (
    .clock       (core_clk),
    .reset_n     (core_rst_n),
    .cell_valid  (cell_valid),
    .cell_first  (cell_first),
    .cell_data   (cell_data),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_fill    (cfg_fill),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .ram_enable  (ram_enable),
    .ram_write   (ram_write),
    .ram_address (ram_address),
    .ram_wdata   (ram_wdata),
    .ram_rdata   (ram_rdata),
    .word_valid  (word_valid),
    .word_index  (word_index),
    .word_tag    (word_tag),
    .word_data   (word_data),
    .word_pass   (word_pass),
    .stat_short  (stat_short),
    .stat_long   (stat_long)
  );

  scg_threshold_ram u_threshold_ram (
    .clock   (core_clk),
    .scan_en (scan_en),
    .enable  (ram_enable),
    .write   (ram_write),
    .address (ram_address),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata)
  );

  // BANK WRITER
  logic            write_valid;
  logic            write_row_parity;
  logic [7:0]      write_address;
  logic [15:0]     write_data_even;
  logic [15:0]     write_data_odd;
  logic [15:0]     write_mask;
  logic [2:0]      write_slice;
  logic [8:0]      progress;
  logic [1:0][9:0] written_length;

  scg_bank_writer u_bank_writer (
    .clock            (core_clk),
    .reset_n          (core_rst_n),
    .word_valid       (word_valid),
    .word_index       (word_index),
    .word_tag         (word_tag),
    .word_data        (word_data),
    .write_valid      (write_valid),
    .write_row_parity (write_row_parity),
    .write_address    (write_address),
    .write_data_even  (write_data_even),
    .write_data_odd   (write_data_odd),
    .write_mask       (write_mask),
    .write_slice      (write_slice),
    .progress         (progress),
    .written_length   (written_length)
  );

  // CANDIDATE QUEUES
  // Row 31 has its own queue because its candidates are released by row 31
  // itself, in the same writes that release row 30.
  logic            last_row;
  logic [1:0]      main_pop;
  logic [1:0]      main_valid;
  logic [1:0][9:0] main_bin;
  logic [1:0][1:0] main_tag;
  logic [1:0]      main_overflow;
  logic [1:0]      last_pop;
  logic [1:0]      last_valid;
  logic [1:0][9:0] last_bin;
  logic [1:0][1:0] last_tag;
  logic [1:0]      last_overflow;

  assign last_row = word_index[8:4] == 5'd31;

  scg_candidate_queue #(
    .DEPTH (MAIN_DEPTH)
  ) u_main_queue (
    .clock      (core_clk),
    .reset_n    (core_rst_n),
    .push_index (word_index),
    .push_tag   (word_tag),
    .push_pass  (word_pass & {2{!last_row}}),
    .pop_count  (main_pop),
    .head_valid (main_valid),
    .head_bin   (main_bin),
    .head_tag   (main_tag),
    .overflow   (main_overflow)
  );

  scg_candidate_queue #(
    .DEPTH (LAST_DEPTH)
  ) u_last_queue (
    .clock      (core_clk),
    .reset_n    (core_rst_n),
    .push_index (word_index),
    .push_tag   (word_tag),
    .push_pass  (word_pass & {2{last_row}}),
    .pop_count  (last_pop),
    .head_valid (last_valid),
    .head_bin   (last_bin),
    .head_tag   (last_tag),
    .overflow   (last_overflow)
  );

  // SCHEDULER
  logic [ENGINES-1:0] engine_free;
  logic [ENGINES-1:0] engine_plain;
  logic [ENGINES-1:0] load;
  logic [ENGINES-1:0] offer_second_slot;
  logic [1:0][9:0]    slot_bin;
  logic [1:0][1:0]    slot_tag;
  logic               record_pop;
  logic               slice_end;
  logic               slice_end_half;

  scg_scheduler #(
    .ENGINES      (ENGINES),
    .RECORD_DEPTH (RECORD_DEPTH)
  ) u_scheduler (
    .clock             (core_clk),
    .reset_n           (core_rst_n),
    .main_valid        (main_valid),
    .main_bin          (main_bin),
    .main_tag          (main_tag),
    .main_pop          (main_pop),
    .last_valid        (last_valid),
    .last_bin          (last_bin),
    .last_tag          (last_tag),
    .last_pop          (last_pop),
    .main_overflow     (main_overflow),
    .last_overflow     (last_overflow),
    .write_slice       (write_slice),
    .progress          (progress),
    .engine_free       (engine_free),
    .engine_plain      (engine_plain),
    .record_pop        (record_pop),
    .load              (load),
    .offer_second_slot (offer_second_slot),
    .slot_bin          (slot_bin),
    .slot_tag          (slot_tag),
    .slice_end         (slice_end),
    .slice_end_half    (slice_end_half),
    .stat_drop         (stat_drop)
  );

  // GATHER ENGINES
  logic [ENGINES-1:0][7:0]      request_valid;
  logic [ENGINES-1:0][7:0][7:0] request_address;
  logic [ENGINES-1:0][7:0]      served;
  logic [7:0][15:0]             bank_data;
  logic [ENGINES-1:0]           record_valid;
  logic [ENGINES-1:0][31:0]     record_data;
  logic [ENGINES-1:0]           record_half;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    scg_gather_engine u_engine (
      .clock           (core_clk),
      .reset_n         (core_rst_n),
      .test_mode       (test_mode),
      .sector_id       (sector_id_q),
      .load            (load[engine]),
      .load_bin        (slot_bin[offer_second_slot[engine]]),
      .load_tag        (slot_tag[offer_second_slot[engine]]),
      .written_length  (written_length),
      .free            (engine_free[engine]),
      .request_valid   (request_valid[engine]),
      .request_address (request_address[engine]),
      .served          (served[engine]),
      .bank_data       (bank_data),
      .record_valid    (record_valid[engine]),
      .record_plain    (engine_plain[engine]),
      .record_data     (record_data[engine]),
      .record_half     (record_half[engine])
    );
  end

  // CROSSBAR
  logic [3:0]       port_a_enable;
  logic [3:0]       port_a_write;
  logic [3:0][7:0]  port_a_address;
  logic [3:0][15:0] port_a_wdata;
  logic [3:0][15:0] port_a_mask;
  logic [3:0]       port_b_enable;
  logic [3:0][7:0]  port_b_address;

  scg_crossbar #(
    .ENGINES (ENGINES)
  ) u_crossbar (
    .clock            (core_clk),
    .reset_n          (core_rst_n),
    .request_valid    (request_valid),
    .request_address  (request_address),
    .served           (served),
    .write_valid      (write_valid),
    .write_row_parity (write_row_parity),
    .write_address    (write_address),
    .write_data_even  (write_data_even),
    .write_data_odd   (write_data_odd),
    .write_mask       (write_mask),
    .port_a_enable    (port_a_enable),
    .port_a_write     (port_a_write),
    .port_a_address   (port_a_address),
    .port_a_wdata     (port_a_wdata),
    .port_a_mask      (port_a_mask),
    .port_b_enable    (port_b_enable),
    .port_b_address   (port_b_address)
  );

  // BANKS
  // Bank index is {row[0], column[0]}; read data index is {bank, port}.
  scg_bank u_bank0 (
    .clock          (core_clk),
    .scan_en        (scan_en),
    .port_a_enable  (port_a_enable[0]),
    .port_a_write   (port_a_write[0]),
    .port_a_address (port_a_address[0]),
    .port_a_wdata   (port_a_wdata[0]),
    .port_a_mask    (port_a_mask[0]),
    .port_b_enable  (port_b_enable[0]),
    .port_b_address (port_b_address[0]),
    .port_a_rdata   (bank_data[0]),
    .port_b_rdata   (bank_data[1])
  );

  scg_bank u_bank1 (
    .clock          (core_clk),
    .scan_en        (scan_en),
    .port_a_enable  (port_a_enable[1]),
    .port_a_write   (port_a_write[1]),
    .port_a_address (port_a_address[1]),
    .port_a_wdata   (port_a_wdata[1]),
    .port_a_mask    (port_a_mask[1]),
    .port_b_enable  (port_b_enable[1]),
    .port_b_address (port_b_address[1]),
    .port_a_rdata   (bank_data[2]),
    .port_b_rdata   (bank_data[3])
  );

  scg_bank u_bank2 (
    .clock          (core_clk),
    .scan_en        (scan_en),
    .port_a_enable  (port_a_enable[2]),
    .port_a_write   (port_a_write[2]),
    .port_a_address (port_a_address[2]),
    .port_a_wdata   (port_a_wdata[2]),
    .port_a_mask    (port_a_mask[2]),
    .port_b_enable  (port_b_enable[2]),
    .port_b_address (port_b_address[2]),
    .port_a_rdata   (bank_data[4]),
    .port_b_rdata   (bank_data[5])
  );

  scg_bank u_bank3 (
    .clock          (core_clk),
    .scan_en        (scan_en),
    .port_a_enable  (port_a_enable[3]),
    .port_a_write   (port_a_write[3]),
    .port_a_address (port_a_address[3]),
    .port_a_wdata   (port_a_wdata[3]),
    .port_a_mask    (port_a_mask[3]),
    .port_b_enable  (port_b_enable[3]),
    .port_b_address (port_b_address[3]),
    .port_a_rdata   (bank_data[6]),
    .port_b_rdata   (bank_data[7])
  );

  // RECORD OUTPUT
  scg_record_out #(
    .ENGINES (ENGINES),
    .DEPTH   (RECORD_DEPTH)
  ) u_record_out (
    .clock          (core_clk),
    .reset_n        (core_rst_n),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .record_half    (record_half),
    .slice_end      (slice_end),
    .slice_end_half (slice_end_half),
    .record_pop     (record_pop),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_slice      (rec_slice),
    .rec_slice_end  (rec_slice_end)
  );

endmodule
