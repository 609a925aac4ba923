// Round-robin arbiter for one bank port that lets engines share a read of the same word.
module scg_bank_arbiter #(
  parameter int ENGINES = 4
) (
  input  logic                      clock,
  input  logic                      reset_n,
  input  logic [ENGINES-1:0]        request_valid,
  input  logic [ENGINES-1:0][7:0]   request_address,
  input  logic                      blocked,
  input  logic                      conflict_valid,
  input  logic [7:0]                conflict_address,
  output logic                      grant_valid,
  output logic [7:0]                grant_address,
  output logic [ENGINES-1:0]        served
);

  logic [ENGINES-1:0] eligible;
  logic [ENGINES-1:0] masked;
  logic [ENGINES-1:0] pick_from;
  logic [ENGINES-1:0] winner;
  logic [ENGINES-1:0] priority_mask;

  // ELIGIBLE REQUESTS
  // A port B read of the word that port A writes in the same cycle is held back,
  // because the macro has no conflict logic.
  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      eligible[engine] = request_valid[engine] && !blocked && !(conflict_valid && request_address[engine] == conflict_address);
    end
  end

  // ROUND-ROBIN PICK
  assign masked = eligible & priority_mask;
  assign pick_from = (masked != '0) ? masked : eligible;
  assign winner = pick_from & ~(pick_from - 1'b1);
  assign grant_valid = eligible != '0;

  always_comb begin
    grant_address = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      grant_address = grant_address | ({8{winner[engine]}} & request_address[engine]);
    end
  end

  // SHARED READS
  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      served[engine] = eligible[engine] && request_address[engine] == grant_address;
    end
  end

  // PRIORITY UPDATE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      priority_mask <= '1;
    end else if (grant_valid) begin
      priority_mask <= ~(winner | (winner - 1'b1));
    end
  end

endmodule
