// Word input stage with the threshold compare and the configuration port of the threshold RAM.
module scg_threshold (
  input  logic        clock,
  input  logic        reset_n,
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
  output logic        ram_enable,
  output logic        ram_write,
  output logic [8:0]  ram_address,
  output logic [15:0] ram_wdata,
  input  logic [15:0] ram_rdata,
  output logic        word_valid,
  output logic [8:0]  word_index,
  output logic [1:0]  word_tag,
  output logic [15:0] word_data,
  output logic [1:0]  word_pass,
  output logic        stat_short,
  output logic        stat_long
);

  // INPUT REGISTERS
  logic        cell_valid_q;
  logic        cell_first_q;
  logic [15:0] cell_data_q;
  logic        cfg_req_q;
  logic        cfg_write_q;
  logic        cfg_fill_q;
  logic [8:0]  cfg_addr_q;
  logic [15:0] cfg_wdata_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cell_valid_q <= 1'b0;
      cell_first_q <= 1'b0;
      cfg_req_q <= 1'b0;
    end else begin
      cell_valid_q <= cell_valid;
      cell_first_q <= cell_first;
      cfg_req_q <= cfg_req;
    end
  end

  always_ff @(posedge clock) begin
    cell_data_q <= cell_data;
    cfg_write_q <= cfg_write;
    cfg_fill_q <= cfg_fill;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // WORD COUNT
  // The index stops at 513 after a long slice, so word 512 is flagged once.
  logic       started;
  logic [1:0] slice_tag;
  logic [9:0] next_index;
  logic       accept;
  logic [9:0] index;
  logic [1:0] tag;
  logic       stream_read;

  assign accept = cell_valid_q && (cell_first_q || started);
  assign index = cell_first_q ? 10'd0 : next_index;
  assign tag = cell_first_q ? slice_tag + 2'd1 : slice_tag;
  assign stream_read = accept && !index[9];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      started <= 1'b0;
      slice_tag <= 2'd3;
      next_index <= 10'd0;
      stat_short <= 1'b0;
      stat_long <= 1'b0;
    end else begin
      if (cell_valid_q && cell_first_q) begin
        started <= 1'b1;
        slice_tag <= tag;
      end
      if (accept) begin
        next_index <= index[9] ? 10'd513 : index + 10'd1;
      end
      stat_short <= cell_valid_q && cell_first_q && started && next_index < 10'd512;
      stat_long <= accept && !cell_first_q && next_index == 10'd512;
    end
  end

  // CONFIGURATION ACCESS
  // The stream owns the RAM in the cycle after a word arrives; a configuration
  // access or fill step takes any other cycle.
  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_READ,
    CFG_FILL,
    CFG_DONE
  } cfg_state_t;

  cfg_state_t cfg_state;
  logic [8:0] fill_index;
  logic       cfg_single;
  logic       cfg_fill_step;

  assign cfg_single = cfg_state == CFG_IDLE && cfg_req_q && !cfg_fill_q && !stream_read;
  assign cfg_fill_step = cfg_state == CFG_FILL && !stream_read;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cfg_state <= CFG_IDLE;
      fill_index <= 9'd0;
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= 1'b0;
      case (cfg_state)
        CFG_IDLE: begin
          if (cfg_req_q && cfg_fill_q) begin
            cfg_state <= CFG_FILL;
            fill_index <= 9'd0;
          end else if (cfg_single && cfg_write_q) begin
            cfg_state <= CFG_DONE;
            cfg_ack <= 1'b1;
          end else if (cfg_single) begin
            cfg_state <= CFG_READ;
          end
        end
        CFG_READ: begin
          cfg_state <= CFG_DONE;
          cfg_ack <= 1'b1;
        end
        CFG_FILL: begin
          if (cfg_fill_step) begin
            fill_index <= fill_index + 9'd1;
            if (fill_index == 9'd511) begin
              cfg_state <= CFG_DONE;
              cfg_ack <= 1'b1;
            end
          end
        end
        default: begin
          if (!cfg_req_q) begin
            cfg_state <= CFG_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (cfg_state == CFG_READ) begin
      cfg_rdata <= ram_rdata;
    end
  end

  // RAM PORT
  assign ram_enable = stream_read || cfg_single || cfg_fill_step;
  assign ram_write = !stream_read && (cfg_fill_step || (cfg_single && cfg_write_q));
  assign ram_address = stream_read ? index[8:0] : (cfg_state == CFG_FILL ? fill_index : cfg_addr_q);
  assign ram_wdata = cfg_wdata_q;

  // THRESHOLD PIPELINE
  logic        read_valid;
  logic [8:0]  read_index;
  logic [1:0]  read_tag;
  logic [15:0] read_data;
  logic [15:0] threshold;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_valid <= stream_read;
      word_valid <= read_valid;
    end
  end

  always_ff @(posedge clock) begin
    read_index <= index[8:0];
    read_tag <= tag;
    read_data <= cell_data_q;
    word_index <= read_index;
    word_tag <= read_tag;
    word_data <= read_data;
    if (read_valid) begin
      threshold <= ram_rdata;
    end
  end

  // COMPARE
  assign word_pass[0] = word_valid && word_data[7:0] > threshold[7:0];
  assign word_pass[1] = word_valid && word_data[15:8] > threshold[15:8];

endmodule
