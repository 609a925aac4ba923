// Request crossbar from the gather engines and the bank writer to the bank ports.
module scg_crossbar #(
  parameter int ENGINES = 4
) (
  input  logic                          clock,
  input  logic                          reset_n,
  input  logic [ENGINES-1:0][7:0]       request_valid,
  input  logic [ENGINES-1:0][7:0][7:0]  request_address,
  output logic [ENGINES-1:0][7:0]       served,
  input  logic                          write_valid,
  input  logic                          write_row_parity,
  input  logic [7:0]                    write_address,
  input  logic [15:0]                   write_data_even,
  input  logic [15:0]                   write_data_odd,
  input  logic [15:0]                   write_mask,
  output logic [3:0]                    port_a_enable,
  output logic [3:0]                    port_a_write,
  output logic [3:0][7:0]               port_a_address,
  output logic [3:0][15:0]              port_a_wdata,
  output logic [3:0][15:0]              port_a_mask,
  output logic [3:0]                    port_b_enable,
  output logic [3:0][7:0]               port_b_address
);

  logic [3:0] writer_on_bank;
  logic [7:0] grant_valid;
  logic [7:0][7:0] grant_address;
  logic [7:0][ENGINES-1:0] port_served;

  // Bank index is {row[0], column[0]}; the writer fills both banks of its row parity.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      writer_on_bank[bank] = write_valid && (bank[1] == write_row_parity);
    end
  end

  // PORT ARBITERS
  // Port index is {bank, port}, port 0 being A.
  for (genvar port_index = 0; port_index < 8; port_index++) begin : g_port
    logic [ENGINES-1:0] port_request_valid;
    logic [ENGINES-1:0][7:0] port_request_address;

    for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
      assign port_request_valid[engine] = request_valid[engine][port_index];
      assign port_request_address[engine] = request_address[engine][port_index];
    end

    scg_bank_arbiter #(
      .ENGINES (ENGINES)
    ) u_arbiter (
      .clock            (clock),
      .reset_n          (reset_n),
      .request_valid    (port_request_valid),
      .request_address  (port_request_address),
      .blocked          (port_index % 2 == 0 && writer_on_bank[port_index / 2]),
      .conflict_valid   (port_index % 2 == 1 && writer_on_bank[port_index / 2]),
      .conflict_address (write_address),
      .grant_valid      (grant_valid[port_index]),
      .grant_address    (grant_address[port_index]),
      .served           (port_served[port_index])
    );
  end

  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int port_index = 0; port_index < 8; port_index++) begin
        served[engine][port_index] = port_served[port_index][engine];
      end
    end
  end

  // BANK PINS
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      port_a_enable[bank] = writer_on_bank[bank] || grant_valid[2 * bank];
      port_a_write[bank] = writer_on_bank[bank];
      port_a_address[bank] = writer_on_bank[bank] ? write_address : grant_address[2 * bank];
      port_a_wdata[bank] = bank[0] ? write_data_odd : write_data_even;
      port_a_mask[bank] = write_mask;
      port_b_enable[bank] = grant_valid[2 * bank + 1];
      port_b_address[bank] = grant_address[2 * bank + 1];
    end
  end

endmodule
