// Candidate queue in stream order, one entry for each word with a passing cell.
module scg_candidate_queue #(
  parameter int DEPTH = 32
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

  // Entries are {tag, word index, pass mask} and shift toward the head, so the
  // two head words come straight from registers into the scheduler.
  logic [DEPTH-1:0][12:0] entry;
  logic [COUNT_WIDTH-1:0] count;
  logic                   push;
  logic                   accepted;

  assign push = push_pass != 2'b00;
  assign accepted = push && count != COUNT_WIDTH'(DEPTH);
  assign overflow = accepted ? 2'd0 : {1'b0, push_pass[0]} + {1'b0, push_pass[1]};

  // CANDIDATE VIEW
  // The two oldest candidates are the passing cells of the first two words.
  logic both_first;
  logic both_second;

  assign both_first = entry[0][1:0] == 2'b11;
  assign both_second = entry[1][1:0] == 2'b11;
  assign head_valid[0] = count != '0;
  assign head_valid[1] = both_first ? 1'b1 : count > COUNT_WIDTH'(1);
  assign head_bin[0] = {entry[0][10:2], !entry[0][0]};
  assign head_bin[1] = both_first ? {entry[0][10:2], 1'b1} : {entry[1][10:2], !entry[1][0]};
  assign head_tag[0] = entry[0][12:11];
  assign head_tag[1] = both_first ? entry[0][12:11] : entry[1][12:11];

  // POP OUTCOMES
  // A pop either removes a word or clears the even cell of a word that keeps
  // its odd one. The pop count arrives late from the scheduler, so the three
  // outcomes are prepared from registered state and selected at the end.
  logic [2:0][1:0]              shift;
  logic [2:0]                   clear_even;
  logic [2:0][DEPTH-1:0][12:0]  next_entry;
  logic [2:0][COUNT_WIDTH-1:0]  next_count;

  always_comb begin
    shift[0] = 2'd0;
    clear_even[0] = 1'b0;
    shift[1] = both_first ? 2'd0 : 2'd1;
    clear_even[1] = both_first;
    shift[2] = (both_first || both_second) ? 2'd1 : 2'd2;
    clear_even[2] = !both_first && both_second;

    for (int pop = 0; pop < 3; pop++) begin
      next_count[pop] = count - COUNT_WIDTH'(shift[pop]);
      for (int position = 0; position < DEPTH; position++) begin
        if (accepted && COUNT_WIDTH'(position) == next_count[pop]) begin
          next_entry[pop][position] = {push_tag, push_index, push_pass};
        end else if (position + int'(shift[pop]) < DEPTH) begin
          next_entry[pop][position] = entry[position + int'(shift[pop])];
        end else begin
          next_entry[pop][position] = '0;
        end
      end
      if (clear_even[pop]) begin
        next_entry[pop][0][0] = 1'b0;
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
      count <= next_count[pop_count] + COUNT_WIDTH'(accepted);
    end
  end

endmodule
