// Candidate queue in stream order with two pushes and up to two pops per cycle.
module scg_candidate_queue #(
  parameter int DEPTH = 64
) (
  input  logic            clock,
  input  logic            reset_n,
  input  logic [8:0]      push_index,
  input  logic [1:0]      push_tag,
  input  logic [1:0]      push_pass,
  input  logic [1:0]      pop_count,
  output logic [1:0]      head_valid,
  output logic [1:0][9:0] head_bin,
  output logic [1:0][1:0] head_tag,
  output logic [1:0]      overflow
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // Entries are {tag, bin} and shift toward the head, so the two head entries
  // come straight from registers into the scheduler.
  logic [DEPTH-1:0][11:0]      entry;
  logic [COUNT_WIDTH-1:0]      count;

  // PUSH
  logic [1:0]             push_count;
  logic [1:0]             accepted;
  logic [11:0]            new_first;
  logic [11:0]            new_second;
  logic [COUNT_WIDTH-1:0] space;

  assign push_count = {1'b0, push_pass[0]} + {1'b0, push_pass[1]};
  assign new_first = {push_tag, push_index, !push_pass[0]};
  assign new_second = {push_tag, push_index, 1'b1};
  assign space = COUNT_WIDTH'(DEPTH) - count;
  assign accepted = (space >= COUNT_WIDTH'(push_count)) ? push_count : 2'(space);
  assign overflow = push_count - accepted;

  // NEXT STATE FOR EACH POP COUNT
  // The pop count arrives late from the scheduler, so the three outcomes are
  // prepared from registered state and selected at the end.
  logic [2:0][DEPTH-1:0][11:0] next_entry;

  always_comb begin
    for (int pop = 0; pop < 3; pop++) begin
      for (int position = 0; position < DEPTH; position++) begin
        if (COUNT_WIDTH'(position) == count - COUNT_WIDTH'(pop) && accepted != 2'd0) begin
          next_entry[pop][position] = new_first;
        end else if (COUNT_WIDTH'(position) == count - COUNT_WIDTH'(pop) + COUNT_WIDTH'(1) && accepted == 2'd2) begin
          next_entry[pop][position] = new_second;
        end else if (position + pop < DEPTH) begin
          next_entry[pop][position] = entry[position + pop];
        end else begin
          next_entry[pop][position] = '0;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    entry <= next_entry[pop_count];
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      count <= '0;
    end else begin
      count <= count - COUNT_WIDTH'(pop_count) + COUNT_WIDTH'(accepted);
    end
  end

  // HEADS
  assign head_valid[0] = count != '0;
  assign head_valid[1] = count > COUNT_WIDTH'(1);
  assign head_bin[0] = entry[0][9:0];
  assign head_bin[1] = entry[1][9:0];
  assign head_tag[0] = entry[0][11:10];
  assign head_tag[1] = entry[1][11:10];

endmodule
