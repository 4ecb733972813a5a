// ----------------------------------------------------------------------------
// brx_ring_master.sv : chip ring node, clock crossing and internal ring master
// ----------------------------------------------------------------------------
module brx_ring_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_ready_rst_n,

  // Chip register ring
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [7:0]  ring_in_data,
  output logic        ring_in_ready,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [7:0]  ring_out_data,
  input  logic        ring_out_ready,

  // Internal ring, out toward the top's stop and back from port 0
  output logic        reg_out_valid,
  output logic        reg_out_resp,
  output logic        reg_out_write,
  output logic [3:0]  reg_out_hop,
  output logic [7:0]  reg_out_addr,
  output logic [31:0] reg_out_data,
  input  logic        reg_in_valid,
  input  logic        reg_in_resp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        reg_in_write,
  input  logic [3:0]  reg_in_hop,
  input  logic [7:0]  reg_in_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_in_data
);

  localparam logic [3:0] TOP_UNIT = 4'd8;
  localparam logic [7:0] TIMEOUT  = 8'd255;

  typedef enum logic [2:0] {
    STALE,
    IDLE,
    ISSUE,
    WAIT,
    ACK
  } state_t;

  logic        req;
  logic        req_write;
  logic [3:0]  req_unit;
  logic [7:0]  req_addr;
  logic [31:0] req_data;
  logic        ack;
  logic        resp_error;
  logic [31:0] resp_data;
  logic        req_sync;

  // ------------------------------------------------------------------------
  // Ring clock side
  // ------------------------------------------------------------------------
  brx_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ready_rst_n    (ring_ready_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .req            (req),
    .req_write      (req_write),
    .req_unit       (req_unit),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .ack            (ack),
    .resp_error     (resp_error),
    .resp_data      (resp_data),
    .core_rst_n     (rst_n)
  );

  brx_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // ------------------------------------------------------------------------
  // Core clock side
  // ------------------------------------------------------------------------
  state_t      state;
  logic        cmd_write;
  logic [3:0]  cmd_unit;
  logic [7:0]  cmd_addr;
  logic [31:0] cmd_data;
  logic [7:0]  timer;
  logic        abandoned;
  logic        answered;
  logic        timed_out;

  assign answered  = reg_in_valid && reg_in_resp;
  assign timed_out = timer == TIMEOUT;

  // A request still raised when the core leaves reset was cut by that reset,
  // so it gets an error answer instead of a second execution.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= STALE;
      ack           <= 1'b0;
      abandoned     <= 1'b0;
      reg_out_valid <= 1'b0;
      timer         <= '0;
    end else begin
      reg_out_valid <= 1'b0;
      case (state)
        STALE: begin
          if (req_sync) begin
            ack   <= 1'b1;
            state <= ACK;
          end else begin
            state <= IDLE;
          end
        end

        IDLE: begin
          abandoned <= 1'b0;
          if (req_sync) begin
            state <= ISSUE;
          end
        end

        ISSUE: begin
          reg_out_valid <= 1'b1;
          timer         <= '0;
          state         <= WAIT;
        end

        // A request whose ring side was reset runs to its end unanswered
        WAIT: begin
          timer <= timer + 8'd1;
          if (!req_sync) begin
            abandoned <= 1'b1;
          end
          if (answered || timed_out) begin
            if (abandoned || !req_sync) begin
              state <= IDLE;
            end else begin
              ack   <= 1'b1;
              state <= ACK;
            end
          end
        end

        ACK: begin
          if (!req_sync) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Request captured from the held ring-side registers
  always_ff @(posedge clk) begin
    if (state == IDLE && req_sync) begin
      cmd_write <= req_write;
      cmd_unit  <= req_unit;
      cmd_addr  <= req_addr;
      cmd_data  <= req_data;
    end
  end

  // The response is written only in the cycle that raises ack, and then
  // stands until the synchronized request has fallen: the ring node may load
  // it for two ring cycles after ack falls, so a reset that drops ack leaves
  // it as it is, and a request cut by the reset gets the error answer when
  // ack rises from STALE.
  logic ack_rise;
  logic resp_good;

  assign ack_rise  = rst_n && req_sync
                     && ((state == STALE)
                         || (state == WAIT && (answered || timed_out) && !abandoned));
  assign resp_good = state == WAIT && answered;

  always_ff @(posedge clk) begin
    if (ack_rise) begin
      resp_error <= !resp_good;
      resp_data  <= resp_good ? reg_in_data : '0;
    end
  end

  // Request packet; unit 8 is the top's stop, port u is 8 - u stops on
  always_ff @(posedge clk) begin
    if (state == ISSUE) begin
      reg_out_resp  <= 1'b0;
      reg_out_write <= cmd_write;
      reg_out_hop   <= TOP_UNIT - cmd_unit;
      reg_out_addr  <= cmd_addr;
      reg_out_data  <= cmd_data;
    end
  end

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------
  a_ack_four_phase: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(!ack && $past(ack)) || !$past(req_sync));

  a_one_request: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !$past(reg_out_valid) || !reg_out_valid);

endmodule
