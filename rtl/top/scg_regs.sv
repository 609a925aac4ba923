// Core-domain registers, event counters and the threshold access sequencer.
module scg_regs (
  input  logic             clock,
  input  logic             reset_n,          // rst_n only
  input  logic             logic_reset_n,    // rst_n or CONTROL.core_reset
  input  logic             sector_reset_n,

  input  logic             request,          // SPI domain
  input  logic             request_write,
  input  logic [6:0]       request_address,
  input  logic [15:0]      request_data,
  output logic             acknowledge,
  output logic [15:0]      response_data,
  output logic             response_refused,

  output logic [8:0]       latency_half,
  output logic             core_running,

  input  logic             slice_event,
  input  logic             record_event,
  input  logic [2:0]       late_count,
  input  logic [2:0]       overflow_count,
  input  logic [3:0]       length_error_count,
  input  logic [2:0]       drop_count,
  input  logic             slip_event,
  input  logic             processed_event,

  output logic [3:0]       cfg_req,
  output logic             cfg_write,
  output logic             cfg_fill,
  output logic [8:0]       cfg_addr,
  output logic [15:0]      cfg_wdata,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][15:0] cfg_rdata
);

  localparam logic [6:0] LATENCY  = 7'h03;
  localparam logic [6:0] THR_ADDR = 7'h04;
  localparam logic [6:0] THR_DATA = 7'h05;
  localparam logic [6:0] THR_FILL = 7'h06;

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] DECODE = 2'd1;
  localparam logic [1:0] ACCESS = 2'd2;
  localparam logic [1:0] DONE   = 2'd3;

  logic             request_sync;
  logic             running_q;
  logic [1:0]       state_q;
  logic             write_q;
  logic [6:0]       address_q;
  logic [15:0]      data_q;
  logic [8:0]       latency_half_q;
  logic [10:0]      threshold_address_q;
  logic [3:0]       waiting_q;
  logic [3:0]       cfg_req_q;
  logic             cfg_write_q;
  logic             cfg_fill_q;
  logic [8:0]       cfg_addr_q;
  logic [15:0]      cfg_wdata_q;
  logic             acknowledge_q;
  logic [15:0]      response_data_q;
  logic             response_refused_q;
  logic [3:0]       acknowledged;
  logic [3:0]       target;

  logic [7:0][15:0] counter_q;
  logic [7:0][15:0] counter_next;
  logic [7:0][3:0]  increment;
  logic [7:0][3:0]  increment_q;
  logic [7:0][16:0] counter_sum;

  // REQUEST CROSSING
  scg_sync u_sync_request (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  always_ff @(posedge clock or negedge logic_reset_n) begin
    if (!logic_reset_n) begin
      running_q <= 1'b0;
    end else begin
      running_q <= 1'b1;
    end
  end

  // SEQUENCER
  assign acknowledged = cfg_ack & cfg_req_q;

  always_comb begin
    target = '0;
    if (address_q == THR_FILL) begin
      target = 4'hF;
    end else begin
      target[threshold_address_q[10:9]] = 1'b1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state_q             <= IDLE;
      write_q             <= 1'b0;
      address_q           <= '0;
      data_q              <= '0;
      latency_half_q      <= 9'd150;
      threshold_address_q <= '0;
      waiting_q           <= '0;
      cfg_req_q           <= '0;
      cfg_write_q         <= 1'b0;
      cfg_fill_q          <= 1'b0;
      cfg_addr_q          <= '0;
      cfg_wdata_q         <= '0;
      acknowledge_q       <= 1'b0;
      response_data_q     <= '0;
      response_refused_q  <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (request_sync) begin
            write_q   <= request_write;
            address_q <= request_address;
            data_q    <= request_data;
            state_q   <= DECODE;
          end
        end

        DECODE: begin
          state_q            <= DONE;
          acknowledge_q      <= 1'b1;
          response_data_q    <= '0;
          response_refused_q <= 1'b0;
          case (address_q)
            LATENCY: begin
              if (write_q) begin
                latency_half_q <= data_q[9:1];
              end
              response_data_q <= {6'd0, latency_half_q, 1'b0};
            end
            THR_ADDR: begin
              if (write_q) begin
                threshold_address_q <= data_q[10:0];
              end
              response_data_q <= {5'd0, threshold_address_q};
            end
            THR_DATA, THR_FILL: begin
              // Thresholds live in the partitions, which take no request while
              // in reset, the enable pulse included. A fill address read gives 0.
              if (address_q == THR_FILL && !write_q) begin
                response_data_q <= '0;
              end else if (!sector_reset_n) begin
                response_refused_q <= 1'b1;
              end else begin
                state_q       <= ACCESS;
                acknowledge_q <= 1'b0;
                waiting_q     <= target;
                cfg_req_q     <= target;
                cfg_write_q   <= write_q;
                cfg_fill_q    <= address_q == THR_FILL;
                cfg_addr_q    <= threshold_address_q[8:0];
                cfg_wdata_q   <= data_q;
              end
            end
            default: begin
              if (address_q[6:3] == 4'd1) begin
                response_data_q <= counter_q[address_q[2:0]];
              end
            end
          endcase
        end

        ACCESS: begin
          // A partition reset abandons the access without an acknowledge, so
          // the sequencer ends it as refused.
          if (!sector_reset_n) begin
            cfg_req_q          <= '0;
            state_q            <= DONE;
            acknowledge_q      <= 1'b1;
            response_refused_q <= 1'b1;
          end else begin
            cfg_req_q <= cfg_req_q & ~acknowledged;
            waiting_q <= waiting_q & ~acknowledged;
            if (!cfg_write_q && |acknowledged) begin
              response_data_q <= cfg_rdata[threshold_address_q[10:9]];
            end
            if ((waiting_q & ~acknowledged) == 4'd0) begin
              state_q       <= DONE;
              acknowledge_q <= 1'b1;
              if (!cfg_fill_q) begin
                threshold_address_q <= threshold_address_q + 11'd1;
              end
            end
          end
        end

        DONE: begin
          if (!request_sync) begin
            acknowledge_q <= 1'b0;
            state_q       <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // EVENT COUNTERS
  // Index is the register address minus 8.
  assign increment[0] = {3'd0, slice_event};
  assign increment[1] = {3'd0, record_event};
  assign increment[2] = {1'b0, late_count};
  assign increment[3] = {1'b0, overflow_count};
  assign increment[4] = length_error_count;
  assign increment[5] = {1'b0, drop_count};
  assign increment[6] = {3'd0, slip_event};
  assign increment[7] = {3'd0, processed_event};

  // The events come from both die edges, so they are registered here before the adders.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      increment_q <= '0;
    end else begin
      increment_q <= increment;
    end
  end

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      counter_sum[index] = {1'b0, counter_q[index]} + {13'd0, increment_q[index]};
      counter_next[index] = counter_sum[index][16] ? 16'hFFFF : counter_sum[index][15:0];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      counter_q <= '0;
    end else if (!running_q) begin
      counter_q <= '0;
    end else begin
      counter_q <= counter_next;
    end
  end

  assign acknowledge = acknowledge_q;
  assign response_data = response_data_q;
  assign response_refused = response_refused_q;
  assign latency_half = latency_half_q;
  assign core_running = running_q;
  assign cfg_req = cfg_req_q;
  assign cfg_write = cfg_write_q;
  assign cfg_fill = cfg_fill_q;
  assign cfg_addr = cfg_addr_q;
  assign cfg_wdata = cfg_wdata_q;

endmodule
