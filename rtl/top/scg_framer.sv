// Output windows with round-robin record slots and the transmit registers.
module scg_framer (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             enabled,
  input  logic             tick,
  input  logic [8:0]       latency_half,     // LATENCY[9:1]
  input  logic             slice_start,
  input  logic [3:0]       head_valid,
  input  logic [3:0][31:0] head_data,
  input  logic [3:0][1:0]  head_tag,
  output logic [3:0]       send,
  output logic             slot_edge,
  output logic [1:0]       slot_slice,
  output logic             record_sent,
  output logic [15:0]      tx_data,
  output logic             tx_valid,
  output logic             tx_slice_start
);

  localparam int PENDING = 4;

  logic [8:0]  tick_count_q;

  logic [PENDING-1:0][8:0] open_tick_q;
  logic [PENDING-1:0][1:0] open_slice_q;
  logic [1:0]  pending_write_q;
  logic [1:0]  pending_read_q;
  logic [2:0]  pending_count_q;
  logic [1:0]  next_slice_q;
  logic [8:0]  delay_ticks;
  logic        push_window;
  logic        window_due_q;
  logic [1:0]  slot_slice_q;
  logic        slot_next_q;
  logic        open_window;

  logic        window_open_q;
  logic [1:0]  window_slice_q;
  logic [9:0]  slot_q;
  logic        second_word_q;
  logic [15:0] held_word_q;
  logic        held_valid_q;
  logic [1:0]  last_served_q;

  logic        upcoming_due;
  logic [1:0]  upcoming_slice;
  logic [1:0]  choice_q;
  logic        found_q;
  logic        upcoming_first_word;
  logic [3:0]  send_next_q;
  logic        first_word;
  logic [3:0]  eligible;
  logic [3:0]  rotated;
  logic [1:0]  rotated_choice;
  logic [1:0]  choice;
  logic        found;

  logic [15:0] tx_data_q;
  logic        tx_valid_q;
  logic        tx_slice_start_q;
  logic        record_sent_q;

  // TICK COUNT
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tick_count_q <= '0;
    end else if (tick) begin
      tick_count_q <= tick_count_q + 9'd1;
    end
  end

  // PENDING WINDOWS
  // The start word was loaded at the tick before slice_start is seen, so the
  // window is due when the tick count reaches that tick's count plus L/2 - 1.
  // Due windows and slot choices are registered at the edge before each tick,
  // which needs L of at least 4, so LATENCY values of 0 and 2 act as 4.
  assign delay_ticks = latency_half < 9'd2 ? 9'd1 : latency_half - 9'd1;
  assign push_window = slice_start && pending_count_q != 3'(PENDING);
  assign open_window = tick && enabled && window_due_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      open_tick_q     <= '0;
      open_slice_q    <= '0;
      pending_write_q <= '0;
      pending_read_q  <= '0;
      pending_count_q <= '0;
      next_slice_q    <= '0;
    end else if (!enabled) begin
      pending_write_q <= '0;
      pending_read_q  <= '0;
      pending_count_q <= '0;
      next_slice_q    <= '0;
    end else begin
      if (slice_start) begin
        next_slice_q <= next_slice_q + 2'd1;
      end
      if (push_window) begin
        open_tick_q[pending_write_q]  <= tick_count_q + delay_ticks;
        open_slice_q[pending_write_q] <= next_slice_q;
        pending_write_q               <= pending_write_q + 2'd1;
      end
      if (open_window) begin
        pending_read_q <= pending_read_q + 2'd1;
      end
      pending_count_q <= pending_count_q + {2'd0, push_window} - {2'd0, open_window};
    end
  end

  // SLOT CHOICE
  assign upcoming_due = pending_count_q != 3'd0 && open_tick_q[pending_read_q] == tick_count_q;
  assign upcoming_slice = upcoming_due ? open_slice_q[pending_read_q] : window_slice_q;

  always_comb begin
    for (int sector = 0; sector < 4; sector++) begin
      eligible[sector] = head_valid[sector] && head_tag[sector] == upcoming_slice;
    end
  end

  assign rotated = 4'({eligible, eligible} >> (last_served_q + 2'd1));

  always_comb begin
    found = 1'b1;
    if (rotated[0]) begin
      rotated_choice = 2'd0;
    end else if (rotated[1]) begin
      rotated_choice = 2'd1;
    end else if (rotated[2]) begin
      rotated_choice = 2'd2;
    end else begin
      rotated_choice = 2'd3;
      found = rotated[3];
    end
  end

  assign choice = rotated_choice + last_served_q + 2'd1;

  assign upcoming_first_word = upcoming_due || (window_open_q && !second_word_q);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      window_due_q <= 1'b0;
      slot_slice_q <= '0;
      slot_next_q  <= 1'b0;
      choice_q     <= '0;
      found_q      <= 1'b0;
      send_next_q  <= '0;
    end else begin
      window_due_q <= upcoming_due;
      slot_slice_q <= upcoming_slice;
      slot_next_q  <= upcoming_first_word;
      choice_q     <= choice;
      found_q      <= found;
      for (int sector = 0; sector < 4; sector++) begin
        send_next_q[sector] <= upcoming_first_word && found && choice == 2'(sector);
      end
    end
  end

  assign first_word = tick && enabled && slot_next_q;

  // WINDOW AND TRANSMIT REGISTERS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      window_open_q    <= 1'b0;
      window_slice_q   <= '0;
      slot_q           <= '0;
      second_word_q    <= 1'b0;
      held_word_q      <= '0;
      held_valid_q     <= 1'b0;
      last_served_q    <= 2'd3;
      tx_data_q        <= '0;
      tx_valid_q       <= 1'b0;
      tx_slice_start_q <= 1'b0;
    end else begin
      if (tick) begin
        tx_slice_start_q <= open_window;
        if (first_word) begin
          second_word_q <= 1'b1;
          held_valid_q  <= found_q;
          tx_valid_q    <= found_q;
          if (found_q) begin
            tx_data_q     <= head_data[choice_q][31:16];
            held_word_q   <= head_data[choice_q][15:0];
            last_served_q <= choice_q;
          end else begin
            tx_data_q <= '0;
          end
          if (open_window) begin
            window_open_q  <= 1'b1;
            window_slice_q <= slot_slice_q;
            slot_q         <= '0;
          end else begin
            slot_q <= slot_q + 10'd1;
          end
        end else if (second_word_q) begin
          second_word_q <= 1'b0;
          tx_valid_q    <= held_valid_q;
          tx_data_q     <= held_valid_q ? held_word_q : 16'd0;
          if (slot_q == 10'd1023) begin
            window_open_q <= 1'b0;
          end
        end else begin
          tx_valid_q <= 1'b0;
          tx_data_q  <= '0;
        end
      end
      // With enable low no slot starts and the window closes, but a slot in
      // flight still sends its second word.
      if (!enabled) begin
        window_open_q <= 1'b0;
        last_served_q <= 2'd3;
      end
    end
  end

  // EVENTS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      record_sent_q <= 1'b0;
    end else begin
      record_sent_q <= first_word && found_q;
    end
  end

  assign tx_data = tx_data_q;
  assign tx_valid = tx_valid_q;
  assign tx_slice_start = tx_slice_start_q;
  assign send = first_word ? send_next_q : 4'd0;
  assign slot_edge = first_word;
  assign slot_slice = slot_slice_q;
  assign record_sent = record_sent_q;

endmodule
