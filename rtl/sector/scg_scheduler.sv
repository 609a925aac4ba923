// Scheduler that loads released candidates into free gather engines and closes slices.
module scg_scheduler #(
  parameter int ENGINES      = 4,
  parameter int RECORD_DEPTH = 8
) (
  input  logic                     clock,
  input  logic                     reset_n,
  input  logic [1:0]               main_valid,
  input  logic [1:0][9:0]          main_bin,
  input  logic [1:0][1:0]          main_tag,
  output logic [1:0]               main_pop,
  input  logic [1:0]               last_valid,
  input  logic [1:0][9:0]          last_bin,
  input  logic [1:0][1:0]          last_tag,
  output logic [1:0]               last_pop,
  input  logic [1:0]               main_overflow,
  input  logic [1:0]               last_overflow,
  input  logic [2:0]               write_slice,
  input  logic [8:0]               progress,
  input  logic [ENGINES-1:0]       engine_free,
  input  logic [ENGINES-1:0]       engine_plain,
  input  logic                     record_pop,
  output logic [ENGINES-1:0]       load,
  output logic [ENGINES-1:0]       offer_second_slot,
  output logic [1:0][9:0]          slot_bin,
  output logic [1:0][1:0]          slot_tag,
  output logic                     slice_end,
  output logic                     slice_end_half,
  output logic                     stat_drop
);

  localparam int CREDIT_WIDTH = $clog2(RECORD_DEPTH + 1);

  // Word index that holds the last neighbor of a bin.
  function automatic logic [8:0] release_word(input logic [9:0] bin);
    logic [4:0] row;
    logic [3:0] pair;
    row = (bin[9:5] == 5'd31) ? 5'd31 : bin[9:5] + 5'd1;
    pair = (bin[4:0] == 5'd31) ? 4'd15 : 4'((bin[4:0] + 5'd1) >> 1);
    return {row, pair};
  endfunction

  // SLICE STATE
  // Slices are numbered modulo 8 here and modulo 4 in the queues. The oldest
  // slice whose end has not been sent is the only one that may be loaded, which
  // keeps every record of a slice ahead of its slice end and of the next slice.
  logic [2:0] oldest;
  logic       oldest_closed;
  logic       queue_has_oldest;

  assign oldest_closed = oldest != write_slice + 3'd1 && (oldest != write_slice || progress == 9'd511);
  assign queue_has_oldest = (main_valid[0] && main_tag[0] == oldest[1:0]) || (last_valid[0] && last_tag[0] == oldest[1:0]);

  // READY TEST
  // An entry two or more slices behind the writer sits in a half that is being
  // rewritten, so it is dropped at the queue head.
  function automatic logic is_stale(input logic [1:0] tag, input logic [2:0] current);
    logic [1:0] distance;
    distance = current[1:0] - tag;
    return distance[1];
  endfunction

  function automatic logic is_ready(input logic valid, input logic [9:0] bin, input logic [1:0] tag, input logic [2:0] current, input logic [2:0] open, input logic [8:0] written);
    return valid && tag == open[1:0] && !is_stale(tag, current) && (tag != current[1:0] || written >= release_word(bin));
  endfunction

  logic main_ready_0;
  logic main_ready_1;
  logic last_ready_0;
  logic last_ready_1;
  logic main_drop;
  logic last_drop;

  assign main_ready_0 = is_ready(main_valid[0], main_bin[0], main_tag[0], write_slice, oldest, progress);
  assign main_ready_1 = is_ready(main_valid[1], main_bin[1], main_tag[1], write_slice, oldest, progress);
  assign last_ready_0 = is_ready(last_valid[0], last_bin[0], last_tag[0], write_slice, oldest, progress);
  assign last_ready_1 = is_ready(last_valid[1], last_bin[1], last_tag[1], write_slice, oldest, progress);
  assign main_drop = main_valid[0] && is_stale(main_tag[0], write_slice);
  assign last_drop = last_valid[0] && is_stale(last_tag[0], write_slice);

  // SLOT SELECTION
  // Candidates are loaded two at a time in bin order, so the k-th of one
  // release is loaded at edge ceil(k/2). Two of one row are loaded together
  // where possible: their reads never meet on a bank port, and being neighbors
  // they cannot both be maxima.
  logic [1:0] slot_valid;
  logic       second_from_main;

  assign second_from_main = main_ready_0 && main_ready_1;

  always_comb begin
    if (main_ready_0) begin
      slot_valid[0] = 1'b1;
      slot_bin[0] = main_bin[0];
      slot_tag[0] = main_tag[0];
    end else begin
      slot_valid[0] = last_ready_0;
      slot_bin[0] = last_bin[0];
      slot_tag[0] = last_tag[0];
    end

    if (second_from_main) begin
      slot_valid[1] = 1'b1;
      slot_bin[1] = main_bin[1];
      slot_tag[1] = main_tag[1];
    end else if (main_ready_0) begin
      slot_valid[1] = last_ready_0;
      slot_bin[1] = last_bin[0];
      slot_tag[1] = last_tag[0];
    end else begin
      slot_valid[1] = last_ready_0 && last_ready_1;
      slot_bin[1] = last_bin[1];
      slot_tag[1] = last_tag[1];
    end
  end

  // ENGINE ASSIGNMENT
  // Every candidate in flight holds a credit for one record buffer entry, so the
  // record buffer can never overflow.
  logic [CREDIT_WIDTH-1:0] outstanding;
  logic [ENGINES-1:0]      free_first;
  logic [ENGINES-1:0]      free_rest;
  logic [ENGINES-1:0]      free_second;
  logic                    load_first;
  logic                    load_second;

  assign free_first = engine_free & ~(engine_free - 1'b1);
  assign free_rest = engine_free & ~free_first;
  assign free_second = free_rest & ~(free_rest - 1'b1);
  assign load_first = slot_valid[0] && engine_free != '0 && outstanding < CREDIT_WIDTH'(RECORD_DEPTH);
  assign load_second = load_first && slot_valid[1] && free_rest != '0 && outstanding < CREDIT_WIDTH'(RECORD_DEPTH - 1);
  assign load = ({ENGINES{load_first}} & free_first) | ({ENGINES{load_second}} & free_second);
  // Each free engine is offered its slot ahead of the load decision.
  assign offer_second_slot = free_second;

  // QUEUE POPS
  always_comb begin
    main_pop = 2'd0;
    last_pop = 2'd0;
    if (main_drop) begin
      main_pop = 2'd1;
    end else if (main_ready_0) begin
      main_pop = {1'b0, load_first} + {1'b0, load_second && second_from_main};
    end
    if (last_drop) begin
      last_pop = 2'd1;
    end else if (main_ready_0) begin
      last_pop = {1'b0, load_second && !second_from_main};
    end else if (last_ready_0) begin
      last_pop = {1'b0, load_first} + {1'b0, load_second};
    end
  end

  // CREDITS
  logic [CREDIT_WIDTH-1:0] finished;

  always_comb begin
    finished = CREDIT_WIDTH'(record_pop);
    for (int engine = 0; engine < ENGINES; engine++) begin
      finished = finished + CREDIT_WIDTH'(engine_plain[engine]);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + CREDIT_WIDTH'(load_first) + CREDIT_WIDTH'(load_second) - finished;
    end
  end

  // SLICE END
  assign slice_end = oldest_closed && !queue_has_oldest && outstanding == '0;
  assign slice_end_half = oldest[0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      oldest <= 3'd0;
    end else if (slice_end) begin
      oldest <= oldest + 3'd1;
    end
  end

  // DROP STATUS
  // Drops can come several at once, so they are counted and sent as one pulse each.
  logic [7:0] drops_pending;
  logic [7:0] drops_total;

  assign drops_total = drops_pending + 8'(main_drop) + 8'(last_drop) + 8'(main_overflow) + 8'(last_overflow);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      drops_pending <= '0;
      stat_drop <= 1'b0;
    end else begin
      drops_pending <= drops_total - 8'(drops_total != 8'd0);
      stat_drop <= drops_total != 8'd0;
    end
  end

endmodule
