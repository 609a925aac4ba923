// Receive FIFO from the rx_clk domain to the core, read on transmit ticks.
module scg_rx_fifo (
  input  logic        write_clock,
  input  logic        write_reset_n,
  input  logic [17:0] write_word,
  input  logic        read_clock,
  input  logic        read_reset_n,
  input  logic        tick,
  input  logic        enabled,
  output logic        read_strobe,
  output logic [17:0] read_word,
  output logic        slip
);

  localparam logic [1:0] STOPPED = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] RUNNING = 2'd2;

  logic [17:0] memory_q [8];
  logic [3:0]  write_pointer_q;
  logic [3:0]  write_gray_q;
  logic [3:0]  write_pointer_next;

  logic [3:0]  write_gray_sync;
  logic [3:0]  write_pointer_sync;
  logic [3:0]  read_pointer_q;
  logic [3:0]  level;
  logic [1:0]  state_q;
  logic        level_ready;
  logic        level_wrong;
  logic        read_now;
  logic [17:0] read_word_q;
  logic        read_strobe_q;
  logic        slip_q;

  // WRITE SIDE
  assign write_pointer_next = write_pointer_q + 4'd1;

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_pointer_q <= '0;
      write_gray_q    <= '0;
    end else begin
      write_pointer_q <= write_pointer_next;
      write_gray_q    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge write_clock) begin
    memory_q[write_pointer_q[2:0]] <= write_word;
  end

  // POINTER CROSSING
  scg_sync #(
    .WIDTH (4)
  ) u_sync_write_pointer (
    .clock    (read_clock),
    .reset_n  (read_reset_n),
    .data_in  (write_gray_q),
    .data_out (write_gray_sync)
  );

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      write_pointer_sync[index] = ^(write_gray_sync >> index);
    end
  end

  // READ SIDE
  assign level = write_pointer_sync - read_pointer_q;
  assign level_ready = level >= 4'd4;
  assign level_wrong = level < 4'd1 || level > 4'd7;

  // Once running, the read side takes one word per tick without looking at
  // the level, so the FIFO delay stays fixed for the whole slice. Only a level
  // outside 1 to 7 restarts it.
  assign read_now = enabled && tick && ((state_q == FILLING && level_ready) || (state_q == RUNNING && !level_wrong));

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      state_q        <= STOPPED;
      read_pointer_q <= '0;
      read_word_q    <= '0;
      read_strobe_q  <= 1'b0;
      slip_q         <= 1'b0;
    end else begin
      read_strobe_q <= read_now;
      slip_q        <= 1'b0;
      if (!enabled) begin
        state_q        <= STOPPED;
        read_pointer_q <= write_pointer_sync;
      end else if (state_q == STOPPED) begin
        state_q        <= FILLING;
        read_pointer_q <= write_pointer_sync;
      end else if (read_now) begin
        state_q        <= RUNNING;
        read_pointer_q <= read_pointer_q + 4'd1;
        read_word_q    <= memory_q[read_pointer_q[2:0]];
      end else if (tick && state_q == RUNNING) begin
        state_q        <= FILLING;
        read_pointer_q <= write_pointer_sync;
        slip_q         <= 1'b1;
      end
    end
  end

  assign read_strobe = read_strobe_q;
  assign read_word = read_word_q;
  assign slip = slip_q;

endmodule
