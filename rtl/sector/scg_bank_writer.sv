// Bank writer that stores each word in the two banks of its row parity and tracks write progress.
module scg_bank_writer (
  input  logic            clock,
  input  logic            reset_n,
  input  logic            word_valid,
  input  logic [8:0]      word_index,
  input  logic [1:0]      word_tag,
  input  logic [15:0]     word_data,
  output logic            write_valid,
  output logic            write_row_parity,
  output logic [7:0]      write_address,
  output logic [15:0]     write_data_even,
  output logic [15:0]     write_data_odd,
  output logic [15:0]     write_mask,
  output logic [2:0]      write_slice,
  output logic [8:0]      progress,
  output logic [1:0][9:0] written_length
);

  // BANK PORT A
  // Word j holds row j[8:4] and columns {j[3:0], 0} and {j[3:0], 1}. Both cells go
  // to the same address and byte, the even column to bank {row[0], 0}.
  assign write_valid = word_valid;
  assign write_row_parity = word_index[4];
  assign write_address = {word_tag[0], word_index[8:5], word_index[3:1]};
  assign write_data_even = {2{word_data[7:0]}};
  assign write_data_odd = {2{word_data[15:8]}};
  assign write_mask = word_index[0] ? 16'hff00 : 16'h00ff;

  // PROGRESS
  // The slice number counts word-0 writes from 7, so the first slice after reset is 0.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_slice <= 3'd7;
      progress <= 9'd0;
      written_length <= '0;
    end else if (word_valid) begin
      progress <= word_index;
      written_length[word_tag[0]] <= {1'b0, word_index} + 10'd1;
      if (word_index == 9'd0) begin
        write_slice <= write_slice + 3'd1;
      end
    end
  end

endmodule
