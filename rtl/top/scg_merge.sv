// Record FIFOs of the four partitions with slice tags, late drops and the partition status.
module scg_merge (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             enabled,
  input  logic             test_mode,
  input  logic [1:0]       slice_number,
  input  logic [3:0]       rec_valid,
  input  logic [3:0][31:0] rec_data,
  input  logic [3:0]       rec_slice,
  input  logic [3:0]       rec_slice_end,
  input  logic [3:0]       stat_short,
  input  logic [3:0]       stat_long,
  input  logic [3:0]       stat_drop,
  input  logic [3:0]       send,
  input  logic             slot_edge,
  input  logic [1:0]       slot_slice,
  output logic [3:0]       head_valid,
  output logic [3:0][31:0] head_data,
  output logic [3:0][1:0]  head_tag,
  output logic [2:0]       late_count,
  output logic [2:0]       overflow_count,
  output logic [3:0]       length_error_count,
  output logic [2:0]       drop_count,
  output logic             processed
);

  logic [3:0]       valid_q;
  logic [3:0][31:0] data_q;
  logic [3:0]       half_q;
  logic [3:0]       end_q;
  logic [3:0]       short_q;
  logic [3:0]       long_q;
  logic [3:0]       drop_q;
  logic [3:0][1:0]  tag;
  logic [3:0]       overflow;
  logic [3:0][1:0]  age;
  logic [3:0]       late;
  logic [3:0]       pop;
  logic [3:0][33:0] fifo_head;
  logic [1:0][3:0]  end_mask_q;
  logic [1:0][3:0]  end_mask_next;
  logic [1:0]       slice_complete;
  logic [2:0]       late_count_q;
  logic [2:0]       overflow_count_q;
  logic [3:0]       length_error_count_q;
  logic [2:0]       drop_count_q;
  logic             processed_q;

  // PARTITION OUTPUT REGISTERS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_q <= '0;
      data_q  <= '0;
      half_q  <= '0;
      end_q   <= '0;
      short_q <= '0;
      long_q  <= '0;
      drop_q  <= '0;
    end else begin
      valid_q <= rec_valid;
      data_q  <= rec_data;
      half_q  <= rec_slice;
      end_q   <= rec_slice_end;
      short_q <= stat_short;
      long_q  <= stat_long;
      drop_q  <= stat_drop;
    end
  end

  // SECTOR FIFOS
  for (genvar sector = 0; sector < 4; sector++) begin : g_sector
    // A record belongs to the latest slice of its half, which is the current
    // slice when the halves match and the one before it otherwise.
    assign tag[sector] = slice_number[0] == half_q[sector] ? slice_number : slice_number - 2'd1;

    scg_record_fifo u_fifo (
      .clock      (clock),
      .reset_n    (reset_n),
      .clear      (!enabled),
      .test_mode  (test_mode),
      .write      (valid_q[sector]),
      .write_data ({tag[sector], data_q[sector]}),
      .pop        (pop[sector]),
      .overflow   (overflow[sector]),
      .head_valid (head_valid[sector]),
      .head_data  (fifo_head[sector])
    );

    assign head_tag[sector] = fifo_head[sector][33:32];
    assign head_data[sector] = fifo_head[sector][31:0];

    // Late heads are dropped at slot edges next to each FIFO, so that a pop
    // never waits for a round trip to the framer. A head one or two slices
    // behind the slot's window is late, and one slice ahead waits.
    assign age[sector] = slot_slice - head_tag[sector];
    assign late[sector] = slot_edge && head_valid[sector] && (age[sector] == 2'd1 || age[sector] == 2'd2);
    assign pop[sector] = send[sector] || late[sector];
  end

  // SLICES COMPLETE IN ALL FOUR SECTORS
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      end_mask_next[half] = end_mask_q[half];
      for (int sector = 0; sector < 4; sector++) begin
        if (end_q[sector] && half_q[sector] == half[0]) begin
          end_mask_next[half][sector] = 1'b1;
        end
      end
      slice_complete[half] = end_mask_next[half] == 4'hF;
    end
  end

  // EVENT COUNTS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      end_mask_q           <= '0;
      late_count_q         <= '0;
      overflow_count_q     <= '0;
      length_error_count_q <= '0;
      drop_count_q         <= '0;
      processed_q          <= 1'b0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (!enabled || slice_complete[half]) begin
          end_mask_q[half] <= '0;
        end else begin
          end_mask_q[half] <= end_mask_next[half];
        end
      end
      processed_q          <= enabled && |slice_complete;
      late_count_q         <= 3'($countones(late));
      overflow_count_q     <= 3'($countones(overflow));
      length_error_count_q <= 4'($countones({short_q, long_q}));
      drop_count_q         <= 3'($countones(drop_q));
    end
  end

  assign late_count = late_count_q;
  assign overflow_count = overflow_count_q;
  assign length_error_count = length_error_count_q;
  assign drop_count = drop_count_q;
  assign processed = processed_q;

endmodule
