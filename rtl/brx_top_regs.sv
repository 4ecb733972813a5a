// ----------------------------------------------------------------------------
// brx_top_regs.sv : the top's stop on the internal register ring
// ----------------------------------------------------------------------------
module brx_top_regs #(
  parameter int PORTS = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             reg_in_valid,
  input  logic             reg_in_resp,
  input  logic             reg_in_write,
  input  logic [3:0]       reg_in_hop,
  input  logic [7:0]       reg_in_addr,
  input  logic [31:0]      reg_in_data,
  output logic             reg_out_valid,
  output logic             reg_out_resp,
  output logic             reg_out_write,
  output logic [3:0]       reg_out_hop,
  output logic [7:0]       reg_out_addr,
  output logic [31:0]      reg_out_data,

  input  logic [31:0]      now,
  input  logic             time_set,
  input  logic             drop_late,
  input  logic             drop_window,
  input  logic             drop_overlap,
  input  logic             drop_length,
  input  logic             drop_notime,
  input  logic [5:0]       drop_flush,
  input  logic             drop_type,
  input  logic [PORTS-1:0] fec_drop,
  output logic [31:0]      lead_min,
  output logic [31:0]      window
);

  localparam logic [31:0] TOP_ID         = 32'h4252_5801;
  localparam logic [31:0] LEAD_MIN_RESET = 32'h0000_0020;
  localparam logic [31:0] WINDOW_RESET   = 32'h0100_0000;
  localparam int          COUNTERS       = 7 + PORTS;

  // Register addresses
  localparam logic [7:0] ADDR_TOP_ID   = 8'h00;
  localparam logic [7:0] ADDR_TIME     = 8'h01;
  localparam logic [7:0] ADDR_LEAD_MIN = 8'h02;
  localparam logic [7:0] ADDR_WINDOW   = 8'h03;
  localparam logic [7:0] ADDR_TIME_SET = 8'h04;
  localparam logic [7:0] ADDR_DROP     = 8'h08;
  localparam logic [7:0] ADDR_FEC_DROP = 8'h10;

  logic execute;
  logic write;

  assign execute = reg_in_valid && !reg_in_resp && reg_in_hop == 4'd0;
  assign write   = execute && reg_in_write;

  // ------------------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_min <= LEAD_MIN_RESET;
      window   <= WINDOW_RESET;
    end else if (write) begin
      if (reg_in_addr == ADDR_LEAD_MIN) begin
        lead_min <= reg_in_data;
      end
      if (reg_in_addr == ADDR_WINDOW) begin
        window <= reg_in_data;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------------
  // Drop counters at 0x08 to 0x0e, FEC drop counters from 0x10. An event in
  // the cycle of a clearing write is kept, so none is lost.
  logic [COUNTERS-1:0][5:0]  count_inc;
  logic [COUNTERS-1:0][7:0]  count_addr;
  logic [COUNTERS-1:0][15:0] counter;

  assign count_inc[0] = {5'd0, drop_late};
  assign count_inc[1] = {5'd0, drop_window};
  assign count_inc[2] = {5'd0, drop_overlap};
  assign count_inc[3] = {5'd0, drop_length};
  assign count_inc[4] = {5'd0, drop_notime};
  assign count_inc[5] = drop_flush;
  assign count_inc[6] = {5'd0, drop_type};

  for (genvar i = 0; i < 7; i++) begin : gen_drop_addr
    assign count_addr[i] = ADDR_DROP + 8'(i);
  end

  for (genvar k = 0; k < PORTS; k++) begin : gen_fec_drop
    assign count_inc[7 + k]  = {5'd0, fec_drop[k]};
    assign count_addr[7 + k] = ADDR_FEC_DROP + 8'(k);
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : gen_counter
    logic [16:0] sum;
    logic        clear;

    assign sum   = {1'b0, counter[i]} + {11'd0, count_inc[i]};
    assign clear = write && reg_in_addr == count_addr[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else if (clear) begin
        counter[i] <= {10'd0, count_inc[i]};
      end else if (sum[16]) begin
        counter[i] <= 16'hffff;
      end else begin
        counter[i] <= sum[15:0];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Read
  // ------------------------------------------------------------------------
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (reg_in_addr)
      ADDR_TOP_ID:   read_data = TOP_ID;
      ADDR_TIME:     read_data = now;
      ADDR_LEAD_MIN: read_data = lead_min;
      ADDR_WINDOW:   read_data = window;
      ADDR_TIME_SET: read_data = {31'd0, time_set};
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (reg_in_addr == count_addr[i]) begin
            read_data = {16'd0, counter[i]};
          end
        end
      end
    endcase
  end

  // ------------------------------------------------------------------------
  // Ring stop
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_out_valid <= 1'b0;
    end else begin
      reg_out_valid <= reg_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    reg_out_resp  <= reg_in_resp || execute;
    reg_out_write <= reg_in_write;
    reg_out_addr  <= reg_in_addr;
    if (execute) begin
      reg_out_hop  <= reg_in_hop;
      reg_out_data <= reg_in_write ? reg_in_data : read_data;
    end else begin
      reg_out_hop  <= reg_in_resp ? reg_in_hop : reg_in_hop - 4'd1;
      reg_out_data <= reg_in_data;
    end
  end

endmodule
