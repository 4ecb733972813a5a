// ----------------------------------------------------------------------------
// brx_reg_stop.sv : port stop on the internal register ring
// ----------------------------------------------------------------------------
module brx_reg_stop
  import brx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Ring packet from the input register
  input  logic                 in_valid,
  input  logic                 in_resp,
  input  logic                 in_write,
  input  logic [3:0]           in_hop,
  input  logic [7:0]           in_addr,
  input  logic [31:0]          in_data,

  // Ring packet to the output register
  output logic                 out_valid,
  output logic                 out_resp,
  output logic                 out_write,
  output logic [3:0]           out_hop,
  output logic [7:0]           out_addr,
  output logic [31:0]          out_data,

  // Loop settings
  output logic [3:0]           cfg_mu_train,
  output logic [3:0]           cfg_mu_track,
  output logic [3:0]           cfg_kp,
  output logic [3:0]           cfg_ki,
  output logic [6:0]           cfg_pass_limit,
  output logic                 cfg_adapt,

  // Burst events
  input  logic                 stat_start,
  input  logic                 stat_pass,
  input  logic                 stat_fail,
  input  logic [15:0]          last_offset,
  input  logic [15:0]          last_drift,

  // Record command
  output logic                 cmd_req,
  output logic [1:0]           cmd_op,
  output logic [7:0]           cmd_onu,
  output logic [REC_BITS-1:0]  cmd_record,
  input  logic                 cmd_done,
  input  logic                 cmd_found,
  input  logic [REC_BITS-1:0]  cmd_result
);

  localparam logic [31:0] PORT_ID    = 32'h4252_5850;

  localparam logic [7:0]  A_PORT_ID  = 8'h00;
  localparam logic [7:0]  A_CTRL     = 8'h01;
  localparam logic [7:0]  A_BURSTS   = 8'h02;
  localparam logic [7:0]  A_PASSES   = 8'h03;
  localparam logic [7:0]  A_FAILS    = 8'h04;
  localparam logic [7:0]  A_LAST     = 8'h05;
  localparam logic [7:0]  A_REC_CMD  = 8'h08;
  localparam logic [7:0]  A_REC_DATA = 8'h10;

  localparam logic [1:0]  OP_READ    = 2'd1;
  localparam int          WORDS      = REC_BITS / 32;

  logic               execute;
  logic               write_hit;
  logic [31:0]        read_data;

  logic [15:0]        bursts;
  logic [15:0]        passes;
  logic [15:0]        fails;
  logic [31:0]        last;
  logic               found_q;
  logic               cmd_load;
  logic [WORDS-1:0]   data_en;
  logic [WORDS-1:0]   data_clk;

  // ----------------------------------------------------------------------------
  // Ring packet
  // ----------------------------------------------------------------------------

  // A request with a zero hop count is executed here and turns into a response
  assign execute   = in_valid && !in_resp && (in_hop == 4'd0);
  assign write_hit = execute && in_write;

  assign out_valid = in_valid;
  assign out_resp  = in_resp || execute;
  assign out_write = in_write;
  assign out_hop   = (in_resp || execute) ? in_hop : in_hop - 4'd1;
  assign out_addr  = in_addr;
  assign out_data  = (execute && !in_write) ? read_data : in_data;

  // ----------------------------------------------------------------------------
  // CTRL
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_mu_train   <= MU_TRAIN_RESET;
      cfg_mu_track   <= MU_TRACK_RESET;
      cfg_kp         <= KP_RESET;
      cfg_ki         <= KI_RESET;
      cfg_pass_limit <= PASS_LIMIT_RESET;
      cfg_adapt      <= 1'b1;
    end else if (write_hit && in_addr == A_CTRL) begin
      cfg_mu_train   <= in_data[3:0];
      cfg_mu_track   <= in_data[7:4];
      cfg_kp         <= in_data[11:8];
      cfg_ki         <= in_data[15:12];
      cfg_pass_limit <= in_data[22:16];
      cfg_adapt      <= in_data[24];
    end
  end

  // ----------------------------------------------------------------------------
  // Counters and LAST
  // ----------------------------------------------------------------------------

  // A write clears a counter, and an event in the same cycle counts after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bursts <= '0;
      passes <= '0;
      fails  <= '0;
    end else begin
      if (write_hit && in_addr == A_BURSTS) begin
        bursts <= {15'd0, stat_start};
      end else if (stat_start && bursts != 16'hffff) begin
        bursts <= bursts + 16'd1;
      end
      if (write_hit && in_addr == A_PASSES) begin
        passes <= {15'd0, stat_pass};
      end else if (stat_pass && passes != 16'hffff) begin
        passes <= passes + 16'd1;
      end
      if (write_hit && in_addr == A_FAILS) begin
        fails <= {15'd0, stat_fail};
      end else if (stat_fail && fails != 16'hffff) begin
        fails <= fails + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= '0;
    end else if (stat_pass || stat_fail) begin
      last <= {last_drift, last_offset};
    end
  end

  // ----------------------------------------------------------------------------
  // Record command
  // ----------------------------------------------------------------------------

  // A command written while one is pending is ignored, ONU included
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_req <= 1'b0;
      cmd_op  <= 2'd0;
      cmd_onu <= 8'd0;
      found_q <= 1'b0;
    end else begin
      if (write_hit && in_addr == A_REC_CMD && !cmd_req) begin
        cmd_req <= (in_data[9:8] != 2'd0);
        cmd_op  <= in_data[9:8];
        cmd_onu <= in_data[7:0];
      end else if (cmd_done) begin
        cmd_req <= 1'b0;
      end
      if (cmd_load) begin
        found_q <= cmd_found;
      end
    end
  end

  assign cmd_load = cmd_done && (cmd_op == OP_READ);

  // Record data words, each behind its own clock gate. A read command's
  // result takes precedence over a ring write in the same cycle.
  for (genvar i = 0; i < WORDS; i++) begin : g_data
    logic [31:0] data_word;

    assign data_en[i] = !rst_n || cmd_load || (write_hit && in_addr == A_REC_DATA + 8'(i));

    brx_clock_gate u_gate (
      .clk     (clk),
      .en      (data_en[i]),
      .test_en (scan_en),
      .gclk    (data_clk[i])
    );

    always_ff @(posedge data_clk[i]) begin
      if (!rst_n) begin
        data_word <= '0;
      end else if (cmd_load) begin
        data_word <= cmd_result[32*i +: 32];
      end else begin
        data_word <= in_data;
      end
    end

    assign cmd_record[32*i +: 32] = data_word;
  end

  // ----------------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------------

  always_comb begin
    read_data = '0;
    case (in_addr)
      A_PORT_ID: read_data = PORT_ID;
      A_CTRL:    read_data = {7'd0, cfg_adapt, 1'b0, cfg_pass_limit,
                              cfg_ki, cfg_kp, cfg_mu_track, cfg_mu_train};
      A_BURSTS:  read_data = {16'd0, bursts};
      A_PASSES:  read_data = {16'd0, passes};
      A_FAILS:   read_data = {16'd0, fails};
      A_LAST:    read_data = last;
      A_REC_CMD: read_data = {14'd0, found_q, cmd_req, 8'd0, cmd_onu};
      default: begin
        for (int i = 0; i < WORDS; i++) begin
          if (in_addr == A_REC_DATA + 8'(i)) begin
            read_data = cmd_record[32*i +: 32];
          end
        end
      end
    endcase
  end

endmodule
