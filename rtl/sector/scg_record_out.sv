// Record buffer that sends at most one record per cycle on the partition port.
module scg_record_out #(
  parameter int ENGINES = 4,
  parameter int DEPTH   = 8
) (
  input  logic                     clock,
  input  logic                     reset_n,
  input  logic [ENGINES-1:0]       record_valid,
  input  logic [ENGINES-1:0][31:0] record_data,
  input  logic [ENGINES-1:0]       record_half,
  input  logic                     slice_end,
  input  logic                     slice_end_half,
  output logic                     record_pop,
  output logic                     rec_valid,
  output logic [31:0]              rec_data,
  output logic                     rec_slice,
  output logic                     rec_slice_end
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [DEPTH-1:0][32:0]     entry;
  logic [POINTER_WIDTH-1:0]   write_pointer;
  logic [POINTER_WIDTH-1:0]   read_pointer;
  logic [POINTER_WIDTH:0]     count;
  logic [POINTER_WIDTH:0]     arrivals;
  logic [ENGINES-1:0][POINTER_WIDTH-1:0] slot;

  // BUFFER WRITE
  // Records that finish together take consecutive entries in engine order.
  always_comb begin
    arrivals = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      slot[engine] = write_pointer + arrivals[POINTER_WIDTH-1:0];
      arrivals = arrivals + (POINTER_WIDTH + 1)'(record_valid[engine]);
    end
  end

  always_ff @(posedge clock) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (record_valid[engine]) begin
        entry[slot[engine]] <= {record_half[engine], record_data[engine]};
      end
    end
  end

  // POINTERS
  assign record_pop = count != '0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + arrivals[POINTER_WIDTH-1:0];
      read_pointer <= read_pointer + POINTER_WIDTH'(record_pop);
      count <= count + arrivals - (POINTER_WIDTH + 1)'(record_pop);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rec_valid <= 1'b0;
      rec_slice <= 1'b0;
      rec_slice_end <= 1'b0;
    end else begin
      rec_valid <= record_pop;
      rec_slice_end <= slice_end;
      if (record_pop) begin
        rec_slice <= entry[read_pointer][32];
      end else if (slice_end) begin
        rec_slice <= slice_end_half;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (record_pop) begin
      rec_data <= entry[read_pointer][31:0];
    end
  end

endmodule
