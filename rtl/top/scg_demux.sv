// Slice word counter that drives the cell ports of the four partitions.
module scg_demux (
  input  logic            clock,
  input  logic            reset_n,
  input  logic            enabled,
  input  logic            restart,
  input  logic            word_strobe,
  input  logic [17:0]     word,           // {valid, start, data}
  output logic            slice_start,
  output logic [1:0]      slice_number,
  output logic [3:0]      cell_valid,
  output logic [3:0]      cell_first,
  output logic [3:0][15:0] cell_data
);

  logic            word_valid;
  logic            word_start;
  logic            accept;
  logic [1:0]      sector;
  logic            first;

  logic            in_slice_q;       // cleared at every restart of the read side
  logic            started_q;
  logic [1:0]      sector_q;
  logic [2:0]      count_q;          // words of the slice, up to 4
  logic [1:0]      slice_number_q;
  logic [3:0]      cell_valid_q;
  logic [3:0]      cell_first_q;
  logic [3:0][15:0] cell_data_q;

  assign word_valid = word_strobe && word[17];
  assign word_start = word_valid && word[16];
  assign accept = enabled && (word_start || (word_valid && in_slice_q));
  assign sector = word_start ? 2'd0 : sector_q;
  assign first = word_start || count_q < 3'd4;

  // SLICE STATE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      in_slice_q     <= 1'b0;
      started_q      <= 1'b0;
      sector_q       <= '0;
      count_q        <= '0;
      slice_number_q <= '0;
    end else if (!enabled) begin
      in_slice_q     <= 1'b0;
      started_q      <= 1'b0;
      sector_q       <= '0;
      count_q        <= '0;
      slice_number_q <= '0;
    end else if (restart) begin
      in_slice_q <= 1'b0;
    end else if (accept) begin
      in_slice_q <= 1'b1;
      sector_q   <= sector + 2'd1;
      if (word_start) begin
        started_q      <= 1'b1;
        count_q        <= 3'd1;
        slice_number_q <= started_q ? slice_number_q + 2'd1 : 2'd0;
      end else if (count_q < 3'd4) begin
        count_q <= count_q + 3'd1;
      end
    end
  end

  // CELL PORTS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cell_valid_q <= '0;
      cell_first_q <= '0;
      cell_data_q  <= '0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        cell_valid_q[index] <= accept && sector == 2'(index);
        if (accept && sector == 2'(index)) begin
          cell_first_q[index] <= first;
          cell_data_q[index]  <= word[15:0];
        end
      end
    end
  end

  assign slice_start = accept && word_start;
  assign slice_number = slice_number_q;
  assign cell_valid = cell_valid_q;
  assign cell_first = cell_first_q;
  assign cell_data = cell_data_q;

endmodule
