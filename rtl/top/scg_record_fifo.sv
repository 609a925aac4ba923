// Record FIFO of one partition, 32 clock-gated rows of flip-flops with a registered head.
module scg_record_fifo (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        clear,
  input  logic        test_mode,
  input  logic        write,
  input  logic [33:0] write_data,
  input  logic        pop,
  output logic        overflow,
  output logic        head_valid,
  output logic [33:0] head_data
);

  localparam int DEPTH = 32;

  logic [33:0] row_data [DEPTH];
  logic [4:0]  write_pointer_q;
  logic [4:0]  read_pointer_q;
  logic [5:0]  stored_q;            // entries in memory, head excluded
  logic        head_valid_q;
  logic [33:0] head_q;
  logic        full;
  logic        accept;
  logic        push;
  logic        bypass;
  logic        load_head;
  logic        take;

  // Capacity counts the head register, so the FIFO holds exactly 32 records.
  // A record that meets a full FIFO is kept when the head leaves at the same edge.
  assign full = stored_q + {5'd0, head_valid_q} == 6'(DEPTH);
  assign accept = write && (!full || pop);
  assign load_head = !head_valid_q || pop;
  assign bypass = accept && load_head && stored_q == 6'd0;
  assign push = accept && !bypass;
  assign take = load_head && stored_q != 6'd0;

  // STORAGE
  // Each row has its own clock gate in place of a load multiplexer on every bit.
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic        row_clock;
    logic [33:0] entry_q;

    scg_clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (push && write_pointer_q == 5'(row)),
      .test_enable (test_mode),
      .gated_clock (row_clock)
    );

    always_ff @(posedge row_clock) begin
      entry_q <= write_data;
    end

    assign row_data[row] = entry_q;
  end

  // POINTERS AND HEAD
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      stored_q        <= '0;
      head_valid_q    <= 1'b0;
      head_q          <= '0;
    end else if (clear) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      stored_q        <= '0;
      head_valid_q    <= 1'b0;
      head_q          <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 5'd1;
      end
      if (take) begin
        read_pointer_q <= read_pointer_q + 5'd1;
      end
      stored_q <= stored_q + {5'd0, push} - {5'd0, take};
      // A record written into an empty FIFO goes straight to the head, so it
      // can leave in a slot that starts two edges later.
      if (load_head) begin
        head_valid_q <= take || bypass;
      end
      if (take) begin
        head_q <= row_data[read_pointer_q];
      end else if (bypass) begin
        head_q <= write_data;
      end
    end
  end

  assign overflow = write && !accept;
  assign head_valid = head_valid_q;
  assign head_data = head_q;

endmodule
