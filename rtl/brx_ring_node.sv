// ----------------------------------------------------------------------------
// brx_ring_node.sv : chip register ring node on the ring clock
// ----------------------------------------------------------------------------
module brx_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  // One edge ahead of ring_rst_n, for ring_in_ready alone
  input  logic        ready_rst_n,

  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [7:0]  ring_in_data,
  output logic        ring_in_ready,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [7:0]  ring_out_data,
  input  logic        ring_out_ready,

  // Request held toward the core clock while req is high
  output logic        req,
  output logic        req_write,
  output logic [3:0]  req_unit,
  output logic [7:0]  req_addr,
  output logic [31:0] req_data,
  input  logic        ack,
  input  logic        resp_error,
  input  logic [31:0] resp_data,
  input  logic        core_rst_n
);

  localparam int MSG_BYTES = 7;
  localparam logic [3:0] TOP_UNIT = 4'd8;

  typedef enum logic [2:0] {
    RECEIVE,
    DECIDE,
    CLEAR,
    REQUEST,
    SEND
  } state_t;

  state_t     state;
  logic [7:0] msg [MSG_BYTES];
  logic [2:0] count;
  logic [2:0] tx_index;
  logic       take;
  logic       ack_sync;
  logic       core_active;

  // ------------------------------------------------------------------------
  // Crossing inputs
  // ------------------------------------------------------------------------
  brx_sync u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  brx_sync u_core_sync (
    .clk (ring_clk),
    .d   (core_rst_n),
    .q   (core_active)
  );

  // ------------------------------------------------------------------------
  // Message fields
  // ------------------------------------------------------------------------
  logic       is_response;
  logic       is_write;
  logic [5:0] hop;
  logic [3:0] unit;

  assign is_response = msg[0][7];
  assign is_write    = msg[0][6];
  assign hop         = msg[0][5:0];
  assign unit        = msg[1][3:0];

  assign req_write = is_write;
  assign req_unit  = unit;
  assign req_addr  = msg[2];
  assign req_data  = {msg[6], msg[5], msg[4], msg[3]};

  assign take = ring_in_valid && ring_in_ready;

  // ------------------------------------------------------------------------
  // Receive, execute and send
  // ------------------------------------------------------------------------
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state          <= RECEIVE;
      count          <= '0;
      tx_index       <= '0;
      ring_in_ready  <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
      req            <= 1'b0;
    end else begin
      case (state)
        RECEIVE: begin
          ring_in_ready <= 1'b1;
          if (take) begin
            if (ring_in_first) begin
              count <= 3'd1;
            end else if (count != 3'd0) begin
              count <= count + 3'd1;
              if (count == 3'(MSG_BYTES - 1)) begin
                ring_in_ready <= 1'b0;
                state         <= DECIDE;
              end
            end
          end
        end

        DECIDE: begin
          if (is_response || hop != 6'd0 || unit > TOP_UNIT || !core_active) begin
            state <= SEND;
          end else begin
            state <= CLEAR;
          end
        end

        // Previous handshake must have closed before req rises
        CLEAR: begin
          if (!core_active) begin
            state <= SEND;
          end else if (!ack_sync) begin
            req   <= 1'b1;
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (ack_sync || !core_active) begin
            req   <= 1'b0;
            state <= SEND;
          end
        end

        SEND: begin
          if (!ring_out_valid || ring_out_ready) begin
            if (tx_index == 3'(MSG_BYTES)) begin
              ring_out_valid <= 1'b0;
              tx_index       <= '0;
              count          <= '0;
              ring_in_ready  <= 1'b1;
              state          <= RECEIVE;
            end else begin
              ring_out_valid <= 1'b1;
              ring_out_first <= tx_index == 3'd0;
              tx_index       <= tx_index + 3'd1;
            end
          end
        end

        default: begin
          state <= RECEIVE;
        end
      endcase
    end
    // Low from the edge before the one that resets the node, and still low
    // until the node leaves reset
    if (!ready_rst_n) begin
      ring_in_ready <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Message buffer
  // ------------------------------------------------------------------------
  logic local_error;
  logic respond_now;

  assign local_error = unit > TOP_UNIT || !core_active;
  assign respond_now = !is_response && hop == 6'd0;

  always_ff @(posedge ring_clk) begin
    case (state)
      RECEIVE: begin
        if (take && ring_in_first) begin
          msg[0] <= ring_in_data;
        end else if (take && count != 3'd0) begin
          msg[count] <= ring_in_data;
        end
      end

      DECIDE: begin
        if (!is_response && hop != 6'd0) begin
          msg[0][5:0] <= hop - 6'd1;
        end
        if (respond_now) begin
          msg[0][7] <= 1'b1;
          msg[1][7] <= local_error;
          if (local_error && !is_write) begin
            {msg[6], msg[5], msg[4], msg[3]} <= '0;
          end
        end
      end

      CLEAR: begin
        if (!core_active) begin
          msg[1][7] <= 1'b1;
          if (!is_write) begin
            {msg[6], msg[5], msg[4], msg[3]} <= '0;
          end
        end
      end

      // A finished handshake wins over a reset seen in the same cycle
      REQUEST: begin
        if (ack_sync) begin
          msg[1][7] <= resp_error;
          if (!is_write) begin
            {msg[6], msg[5], msg[4], msg[3]} <= resp_data;
          end
        end else if (!core_active) begin
          msg[1][7] <= 1'b1;
          if (!is_write) begin
            {msg[6], msg[5], msg[4], msg[3]} <= '0;
          end
        end
      end

      default: begin
      end
    endcase
  end

  // Output byte register
  always_ff @(posedge ring_clk) begin
    if (state == SEND && (!ring_out_valid || ring_out_ready) && tx_index != 3'(MSG_BYTES)) begin
      ring_out_data <= msg[tx_index];
    end
  end

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------
  a_no_take_while_held: assert property (@(posedge ring_clk) disable iff (ring_rst_n !== 1'b1)
    state == RECEIVE || !ring_in_ready);

  a_req_four_phase: assert property (@(posedge ring_clk) disable iff (ring_rst_n !== 1'b1)
    !(req && !$past(req)) || !$past(ack_sync));

  // Case equality, because a record that was never written reads unknown data
  // from its memory in a four-state simulator, and the byte still holds
  a_out_hold: assert property (@(posedge ring_clk) disable iff (ring_rst_n !== 1'b1)
    !$past(ring_out_valid && !ring_out_ready)
    || (ring_out_valid && ring_out_data === $past(ring_out_data)
        && ring_out_first == $past(ring_out_first)));

endmodule
