// Gather engine that reads the 3x3 neighborhood of a candidate and forms its record.
module scg_gather_engine (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  test_mode,
  input  logic [1:0]            sector_id,
  input  logic                  load,
  input  logic [9:0]            load_bin,
  input  logic [1:0]            load_tag,
  input  logic [1:0][9:0]       written_length,
  output logic                  free,
  output logic [7:0]            request_valid,
  output logic [7:0][7:0]       request_address,
  input  logic [7:0]            served,
  input  logic [7:0][15:0]      bank_data,
  output logic                  record_valid,
  output logic                  record_plain,
  output logic [31:0]           record_data,
  output logic                  record_half
);

  typedef struct packed {
    logic [7:0]      valid;
    logic [7:0][7:0] address;
  } request_t;

  // CELL MAPPING
  // A bank word holds columns c and c + 2 of one row. The port is chosen by
  // row[1] ^ column[2], so the words of one batch never share a port, and rows
  // two apart in the same column block land on different ports.
  function automatic logic [2:0] port_of(input logic [4:0] row, input logic [4:0] column);
    return {row[0], column[0], row[1] ^ column[2]};
  endfunction

  function automatic request_t add_cell(input request_t requests, input logic present, input logic half, input logic [4:0] row, input logic [4:0] column);
    request_t result;
    result = requests;
    if (present) begin
      result.valid[port_of(row, column)] = 1'b1;
      result.address[port_of(row, column)] = {half, row[4:1], column[4:2]};
    end
    return result;
  endfunction

  function automatic request_t add_row(input request_t requests, input logic present, input logic half, input logic [4:0] row, input logic [4:0] column);
    request_t result;
    result = add_cell(requests, present && column != 5'd0, half, row, column - 5'd1);
    result = add_cell(result, present, half, row, column);
    result = add_cell(result, present && column != 5'd31, half, row, column + 5'd1);
    return result;
  endfunction

  // The first batch reads rows r-1 and r, the second row r+1. Row 31 has no row
  // below, so it reads row 30 first and row 31 second; paired with a row 30
  // candidate it then never meets it on a port of the odd-row banks.
  function automatic request_t first_batch(input logic [9:0] bin, input logic half);
    request_t result;
    result = add_row('0, bin[9:5] != 5'd0, half, bin[9:5] - 5'd1, bin[4:0]);
    result = add_row(result, bin[9:5] != 5'd31, half, bin[9:5], bin[4:0]);
    return result;
  endfunction

  function automatic request_t second_batch(input logic [9:0] bin, input logic half);
    logic [4:0] row;
    row = (bin[9:5] == 5'd31) ? 5'd31 : bin[9:5] + 5'd1;
    return add_row('0, 1'b1, half, row, bin[4:0]);
  endfunction

  function automatic logic in_second_batch(input int position, input logic [9:0] bin);
    return (bin[9:5] == 5'd31) ? position / 3 == 1 : position / 3 == 2;
  endfunction

  // CELL CODES
  function automatic logic [18:0] decode_cell(input logic [7:0] code);
    logic [18:0] value;
    if (code[7:4] == 4'd0) begin
      value = {15'd0, code[3:0]};
    end else begin
      value = {14'd0, 1'b1, code[3:0]} << (code[7:4] - 4'd1);
    end
    return value;
  endfunction

  function automatic logic [11:0] encode_sum(input logic [22:0] sum);
    logic [11:0] code;
    code = {4'd0, sum[7:0]};
    for (int msb = 8; msb < 23; msb++) begin
      if (sum[msb]) begin
        code = {4'(msb - 7), sum[msb-1 -: 8]};
      end
    end
    return code;
  endfunction

  // CLOCK GATE
  logic gated_clock;
  logic active;

  scg_clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (active),
    .test_enable (test_mode),
    .gated_clock (gated_clock)
  );

  // FIRST BATCH STAGE
  logic            first_valid;
  logic [9:0]      first_bin;
  logic [1:0]      first_tag;
  logic [7:0]      first_pending;
  logic [7:0][7:0] first_address;
  request_t        first_request;

  // SECOND BATCH STAGE
  logic            second_valid;
  logic [9:0]      second_bin;
  logic [1:0]      second_tag;
  logic [7:0]      second_pending;
  logic [7:0][7:0] second_address;
  request_t        second_request;
  request_t        first_load;
  request_t        second_load;

  // REQUEST ISSUE
  // The first batch waits until the second stage is empty, so the read data of
  // two candidates never arrive out of order.
  logic       issue_first;
  logic       issue_second;
  request_t   issue_request;
  logic [7:0] remaining;
  logic       batch_done;
  logic       first_done;
  logic       second_done;

  assign first_request = '{valid: first_pending, address: first_address};
  assign second_request = '{valid: second_pending, address: second_address};
  assign first_load = first_batch(load_bin, load_tag[0]);
  assign second_load = second_batch(first_bin, first_tag[0]);
  assign issue_second = second_valid;
  assign issue_first = first_valid && !second_valid;
  assign issue_request = issue_second ? second_request : (issue_first ? first_request : '0);
  assign request_valid = issue_request.valid;
  assign request_address = issue_request.address;
  assign remaining = issue_request.valid & ~served;
  assign batch_done = remaining == 8'd0;
  assign first_done = issue_first && batch_done;
  assign second_done = issue_second && batch_done;
  assign free = !first_valid;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      first_valid <= 1'b0;
      first_pending <= '0;
    end else if (load) begin
      first_valid <= 1'b1;
      first_pending <= first_load.valid;
    end else if (first_done) begin
      first_valid <= 1'b0;
    end else if (issue_first) begin
      first_pending <= remaining;
    end
  end

  // Candidate fields follow the offered slot while the stage is empty, so only
  // the valid and pending bits wait for the late load decision.
  always_ff @(posedge gated_clock) begin
    if (!first_valid) begin
      first_bin <= load_bin;
      first_tag <= load_tag;
      first_address <= first_load.address;
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      second_valid <= 1'b0;
      second_pending <= '0;
    end else if (first_done) begin
      second_valid <= 1'b1;
      second_pending <= second_load.valid;
    end else if (second_done) begin
      second_valid <= 1'b0;
    end else if (issue_second) begin
      second_pending <= remaining;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (!second_valid) begin
      second_bin <= first_bin;
      second_tag <= first_tag;
      second_address <= second_load.address;
    end
  end

  // CAPTURE PIPELINE
  // Read data reach the bank registers one edge after the grant and the cell
  // registers one edge later.
  logic       grant_valid_1;
  logic       grant_second_1;
  logic [7:0] grant_ports_1;
  logic [9:0] grant_bin_1;
  logic       grant_valid_2;
  logic       grant_second_2;
  logic [7:0] grant_ports_2;
  logic [9:0] grant_bin_2;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      grant_valid_1 <= 1'b0;
      grant_valid_2 <= 1'b0;
    end else begin
      grant_valid_1 <= (issue_first || issue_second) && (issue_request.valid & served) != 8'd0;
      grant_valid_2 <= grant_valid_1;
    end
  end

  always_ff @(posedge gated_clock) begin
    grant_second_1 <= issue_second;
    grant_ports_1 <= issue_request.valid & served;
    grant_bin_1 <= issue_second ? second_bin : first_bin;
    grant_second_2 <= grant_second_1;
    grant_ports_2 <= grant_ports_1;
    grant_bin_2 <= grant_bin_1;
  end

  // CELL CAPTURE
  // Positions run row by row from (r-1, c-1) to (r+1, c+1).
  logic [8:0]      capture_enable;
  logic [8:0][7:0] capture_byte;
  logic [8:0][7:0] cell_code;

  always_comb begin
    for (int position = 0; position < 9; position++) begin
      logic [4:0] row;
      logic [4:0] column;
      logic [2:0] port;
      row = grant_bin_2[9:5] + 5'(position / 3) - 5'd1;
      column = grant_bin_2[4:0] + 5'(position % 3) - 5'd1;
      port = port_of(row, column);
      capture_enable[position] = grant_valid_2 && grant_ports_2[port] && (grant_second_2 == in_second_batch(position, grant_bin_2));
      capture_byte[position] = column[1] ? bank_data[port][15:8] : bank_data[port][7:0];
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int position = 0; position < 9; position++) begin
      if (capture_enable[position]) begin
        cell_code[position] <= capture_byte[position];
      end
    end
  end

  // CANDIDATE PIPELINE
  logic       track_valid_1;
  logic [9:0] track_bin_1;
  logic [1:0] track_tag_1;
  logic       track_valid_2;
  logic [9:0] track_bin_2;
  logic [1:0] track_tag_2;
  logic       track_valid_3;
  logic [9:0] track_bin_3;
  logic [1:0] track_tag_3;
  logic [8:0] track_present_3;
  logic [8:0] present;

  // Cells outside the grid, or beyond the written length of a short slice, read as zero.
  always_comb begin
    for (int position = 0; position < 9; position++) begin
      logic [4:0] row;
      logic [4:0] column;
      logic row_present;
      logic column_present;
      row = track_bin_2[9:5] + 5'(position / 3) - 5'd1;
      column = track_bin_2[4:0] + 5'(position % 3) - 5'd1;
      row_present = !((position / 3 == 0 && track_bin_2[9:5] == 5'd0) || (position / 3 == 2 && track_bin_2[9:5] == 5'd31));
      column_present = !((position % 3 == 0 && track_bin_2[4:0] == 5'd0) || (position % 3 == 2 && track_bin_2[4:0] == 5'd31));
      present[position] = row_present && column_present && {1'b0, row, column[4:1]} < written_length[track_tag_2[0]];
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      track_valid_1 <= 1'b0;
      track_valid_2 <= 1'b0;
      track_valid_3 <= 1'b0;
    end else begin
      track_valid_1 <= second_done;
      track_valid_2 <= track_valid_1;
      track_valid_3 <= track_valid_2;
    end
  end

  always_ff @(posedge gated_clock) begin
    track_bin_1 <= second_bin;
    track_tag_1 <= second_tag;
    track_bin_2 <= track_bin_1;
    track_tag_2 <= track_tag_1;
    track_bin_3 <= track_bin_2;
    track_tag_3 <= track_tag_2;
    track_present_3 <= present;
  end

  // MAXIMUM TEST AND DECODE
  logic [8:0][7:0] code;
  logic            maximum;
  logic [7:0]      neighbor_mask;

  always_comb begin
    for (int position = 0; position < 9; position++) begin
      code[position] = track_present_3[position] ? cell_code[position] : 8'd0;
    end
  end

  assign maximum = code[4] > code[0] && code[4] > code[1] && code[4] > code[2] && code[4] > code[3] && code[4] >= code[5] && code[4] >= code[6] && code[4] >= code[7] && code[4] >= code[8];
  assign neighbor_mask = {code[8] != 8'd0, code[7] != 8'd0, code[6] != 8'd0, code[5] != 8'd0, code[3] != 8'd0, code[2] != 8'd0, code[1] != 8'd0, code[0] != 8'd0};

  logic             decode_valid;
  logic             decode_maximum;
  logic [7:0]       decode_mask;
  logic [8:0][18:0] decode_value;
  logic [9:0]       decode_bin;
  logic             decode_half;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= track_valid_3;
    end
  end

  always_ff @(posedge gated_clock) begin
    decode_maximum <= maximum;
    decode_mask <= neighbor_mask;
    decode_bin <= track_bin_3;
    decode_half <= track_tag_3[0];
    for (int position = 0; position < 9; position++) begin
      decode_value[position] <= decode_cell(code[position]);
    end
  end

  // SUM
  logic        sum_valid;
  logic        sum_maximum;
  logic [7:0]  sum_mask;
  logic [22:0] sum_value;
  logic [9:0]  sum_bin;
  logic        sum_half;
  logic [22:0] total;

  always_comb begin
    total = '0;
    for (int position = 0; position < 9; position++) begin
      total = total + 23'(decode_value[position]);
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= decode_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    sum_maximum <= decode_maximum;
    sum_mask <= decode_mask;
    sum_value <= total;
    sum_bin <= decode_bin;
    sum_half <= decode_half;
  end

  // RECORD
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      record_valid <= 1'b0;
      record_plain <= 1'b0;
    end else begin
      record_valid <= sum_valid && sum_maximum;
      record_plain <= sum_valid && !sum_maximum;
    end
  end

  always_ff @(posedge gated_clock) begin
    record_data <= {sector_id, sum_bin, encode_sum(sum_value), sum_mask};
    record_half <= sum_half;
  end

  // The gate is open for the edge that loads a candidate and while any stage holds one.
  assign active = load || first_valid || second_valid || grant_valid_1 || grant_valid_2 || track_valid_1 || track_valid_2 || track_valid_3 || decode_valid || sum_valid || record_valid || record_plain;

endmodule
