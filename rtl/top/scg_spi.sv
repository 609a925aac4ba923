// SPI mode 0 port with the SPI-domain registers and the request handshake to the core.
module scg_spi (
  input  logic        clock,
  input  logic        reset_n,            // rst_n, released directly
  input  logic        frame_reset_n,      // low while spi_cs_n is high or rst_n is low
  input  logic        mosi,
  output logic        miso,

  output logic        enable,
  output logic        clock_select,
  output logic        core_reset,

  input  logic        clock_a_enabled,    // clk_a domain
  input  logic        clock_b_enabled,    // clk_b domain
  input  logic        core_running,       // core domain

  output logic        request,
  output logic        request_write,
  output logic [6:0]  request_address,
  output logic [15:0] request_data,
  input  logic        acknowledge,        // core domain
  input  logic [15:0] response_data,      // held by the core while acknowledge is high
  input  logic        response_refused
);

  localparam logic [15:0] ID_VALUE = 16'h5C61;

  localparam logic [6:0] ID      = 7'h00;
  localparam logic [6:0] CONTROL = 7'h01;
  localparam logic [6:0] STATUS  = 7'h02;

  logic        acknowledge_sync;
  logic        clock_a_sync;
  logic        clock_b_sync;
  logic        core_running_sync;

  logic [2:0]  control_q;             // {core_reset, clock_select, enable}
  logic        refused_q;
  logic        request_q;
  logic        request_write_q;
  logic [6:0]  request_address_q;
  logic [15:0] request_data_q;

  logic [5:0]  bit_count_q;
  logic [14:0] shift_q;
  logic [7:0]  command_q;
  logic        requested_q;
  logic        completed_q;
  logic [15:0] completed_data_q;
  logic        completed_refused_q;
  logic [22:0] response_q;            // flag byte bits 6:0, then data
  logic        miso_q;

  logic [15:0] shift_in;
  logic        pending;
  logic        completing;
  logic        command_edge;
  logic        flag_edge;
  logic        data_edge;
  logic        read_core;
  logic        write_core;
  logic [6:0]  address;
  logic        core_address;
  logic        answered;
  logic        answer_refused;
  logic [15:0] answer_data;
  logic [15:0] local_data;
  logic        flag_busy;
  logic        flag_valid;
  logic [15:0] flag_data;

  // CROSSINGS INTO THE SPI DOMAIN
  scg_sync u_sync_acknowledge (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  scg_sync u_sync_status_a (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (clock_a_enabled),
    .data_out (clock_a_sync)
  );

  scg_sync u_sync_status_b (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (clock_b_enabled),
    .data_out (clock_b_sync)
  );

  scg_sync u_sync_core_running (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (core_running),
    .data_out (core_running_sync)
  );

  // FRAME DECODE
  // Edges are counted from 1. The command is complete at edge 8, the read
  // flags and data are taken at edge 16 and write data is complete at edge 24.
  assign shift_in = {shift_q, mosi};
  assign command_edge = bit_count_q == 6'd7;
  assign flag_edge = bit_count_q == 6'd15 && !command_q[7];
  assign data_edge = bit_count_q == 6'd23 && command_q[7];

  assign pending = request_q || acknowledge_sync;
  assign completing = request_q && acknowledge_sync;

  // Addresses 0x03 to 0x0F are core registers, every other one is answered here.
  assign read_core = !shift_in[7] && shift_in[6:4] == 3'd0 && shift_in[3:0] >= 4'd3;
  assign address = command_q[6:0];
  assign core_address = address[6:4] == 3'd0 && address[3:0] >= 4'd3;
  assign write_core = core_address;

  // READ RESPONSE
  always_comb begin
    case (address)
      ID:      local_data = ID_VALUE;
      CONTROL: local_data = {13'd0, control_q};
      STATUS:  local_data = {11'd0, refused_q, pending, !core_running_sync, clock_b_sync, clock_a_sync};
      default: local_data = '0;
    endcase
  end

  // An acknowledge seen at edge 16 itself still counts for this frame.
  assign answered = completed_q || (completing && requested_q);
  assign answer_refused = completed_q ? completed_refused_q : response_refused;
  assign answer_data = completed_q ? completed_data_q : response_data;

  always_comb begin
    if (core_address) begin
      flag_busy  = !answered;
      flag_valid = answered && !answer_refused;
      flag_data  = flag_valid ? answer_data : 16'd0;
    end else begin
      flag_busy  = pending;
      flag_valid = 1'b1;
      flag_data  = local_data;
    end
  end

  // REGISTERS AND HANDSHAKE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      control_q         <= '0;
      refused_q         <= 1'b0;
      request_q         <= 1'b0;
      request_write_q   <= 1'b0;
      request_address_q <= '0;
      request_data_q    <= '0;
    end else begin
      if (flag_edge && address == STATUS) begin
        refused_q <= 1'b0;
      end
      if (completing) begin
        request_q <= 1'b0;
        if (response_refused) begin
          refused_q <= 1'b1;
        end
      end
      if (command_edge && read_core) begin
        if (pending) begin
          refused_q <= 1'b1;
        end else begin
          request_q         <= 1'b1;
          request_write_q   <= 1'b0;
          request_address_q <= shift_in[6:0];
        end
      end
      if (data_edge && address == CONTROL) begin
        control_q <= shift_in[2:0];
      end
      if (data_edge && write_core) begin
        if (pending) begin
          refused_q <= 1'b1;
        end else begin
          request_q         <= 1'b1;
          request_write_q   <= 1'b1;
          request_address_q <= address;
          request_data_q    <= shift_in;
        end
      end
    end
  end

  // FRAME LOGIC
  always_ff @(posedge clock or negedge frame_reset_n) begin
    if (!frame_reset_n) begin
      bit_count_q         <= '0;
      shift_q             <= '0;
      command_q           <= '0;
      requested_q         <= 1'b0;
      completed_q         <= 1'b0;
      completed_data_q    <= '0;
      completed_refused_q <= 1'b0;
      response_q          <= '0;
      miso_q              <= 1'b0;
    end else begin
      if (bit_count_q != 6'd63) begin
        bit_count_q <= bit_count_q + 6'd1;
      end
      shift_q <= shift_in[14:0];
      if (command_edge) begin
        command_q <= shift_in[7:0];
        requested_q  <= read_core && !pending;
      end
      if (completing && requested_q) begin
        completed_q         <= 1'b1;
        completed_data_q    <= response_data;
        completed_refused_q <= response_refused;
      end
      if (flag_edge) begin
        miso_q     <= 1'b0;
        response_q <= {5'd0, flag_busy, flag_valid, flag_data};
      end else begin
        miso_q     <= response_q[22];
        response_q <= {response_q[21:0], 1'b0};
      end
    end
  end

  assign miso = miso_q;
  assign enable = control_q[0];
  assign clock_select = control_q[1];
  assign core_reset = control_q[2];
  assign request = request_q;
  assign request_write = request_write_q;
  assign request_address = request_address_q;
  assign request_data = request_data_q;

endmodule
