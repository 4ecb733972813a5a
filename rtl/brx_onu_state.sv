// ----------------------------------------------------------------------------
// brx_onu_state.sv : ONU records, valid bits and memory arbitration
// ----------------------------------------------------------------------------
module brx_onu_state
  import brx_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Grant read
  input  logic                      rd_req,
  input  logic [7:0]                rd_onu,
  output logic                      rd_done,

  // Write-back of a burst that passed
  input  logic                      wb_req,
  input  logic [7:0]                wb_onu,
  input  logic [SEED_TAP_BITS-1:0]  wb_taps,
  input  logic [15:0]               wb_offset,
  input  logic [15:0]               wb_drift,

  // Record command from the register stop
  input  logic                      cmd_req,
  input  logic [1:0]                cmd_op,
  input  logic [7:0]                cmd_onu,
  input  logic [REC_BITS-1:0]       cmd_record,
  output logic                      cmd_done,

  // Result of the last read, in the cycle of rd_done or cmd_done
  output logic                      found,
  output logic [REC_BITS-1:0]       record,
  output logic [SEED_TAP_BITS-1:0]  record_taps,
  output logic [15:0]               record_offset,
  output logic [15:0]               record_drift
);

  localparam logic [1:0] OP_WRITE  = 2'd2;
  localparam logic [1:0] OP_CLEAR  = 2'd3;
  localparam int         LOW_TAPS  = REC_OFFSET_LO - REC_TAPS_LO;
  localparam int         HIGH_TAPS = SEED_TAP_BITS - LOW_TAPS;

  logic                      wb_pending;
  logic [7:0]                wb_onu_q;
  logic [SEED_TAP_BITS-1:0]  wb_taps_q;
  logic [15:0]               wb_offset_q;
  logic [15:0]               wb_drift_q;
  logic                      wb_clk;
  logic [REC_BITS-1:0]       wb_record;

  logic                      grant_rd;
  logic                      grant_wb;
  logic                      grant_cmd;
  logic                      cmd_write;
  logic                      cmd_clear;

  logic                      mem_en;
  logic                      mem_we;
  logic [7:0]                mem_addr;
  logic [REC_BITS-1:0]       mem_wdata;

  logic [ONUS-1:0]           valid;
  logic                      valid_we;
  logic                      valid_value;
  logic [7:0]                valid_addr;

  // ----------------------------------------------------------------------------
  // Write-back buffer
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_pending <= 1'b0;
    end else if (wb_req) begin
      wb_pending <= 1'b1;
    end else if (grant_wb) begin
      wb_pending <= 1'b0;
    end
  end

  brx_clock_gate u_wb_gate (
    .clk     (clk),
    .en      (wb_req),
    .test_en (scan_en),
    .gclk    (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_onu_q    <= wb_onu;
    wb_taps_q   <= wb_taps;
    wb_offset_q <= wb_offset;
    wb_drift_q  <= wb_drift;
  end

  // ----------------------------------------------------------------------------
  // Record map
  // ----------------------------------------------------------------------------

  always_comb begin
    wb_record                             = '0;
    wb_record[REC_TAPS_LO +: LOW_TAPS]    = wb_taps_q[LOW_TAPS-1:0];
    wb_record[REC_OFFSET_LO +: 16]        = wb_offset_q;
    wb_record[REC_TAPS_HI +: HIGH_TAPS]   = wb_taps_q[SEED_TAP_BITS-1:LOW_TAPS];
    wb_record[REC_DRIFT_LO +: 16]         = wb_drift_q;
  end

  assign record_taps   = {record[REC_TAPS_HI +: HIGH_TAPS], record[REC_TAPS_LO +: LOW_TAPS]};
  assign record_offset = record[REC_OFFSET_LO +: 16];
  assign record_drift  = record[REC_DRIFT_LO +: 16];

  // ----------------------------------------------------------------------------
  // Arbitration: grant read, write-back, record command
  // ----------------------------------------------------------------------------

  assign cmd_write = (cmd_op == OP_WRITE);
  assign cmd_clear = (cmd_op == OP_CLEAR);

  assign grant_rd  = rd_req;
  assign grant_wb  = wb_pending && !rd_req;
  assign grant_cmd = cmd_req && !cmd_done && !rd_req && !wb_pending;

  assign mem_en    = grant_rd || grant_wb || (grant_cmd && !cmd_clear);
  assign mem_we    = grant_wb || (grant_cmd && cmd_write);
  assign mem_addr  = grant_rd ? rd_onu : (grant_wb ? wb_onu_q : cmd_onu);
  assign mem_wdata = grant_wb ? wb_record : cmd_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_done  <= 1'b0;
      cmd_done <= 1'b0;
    end else begin
      rd_done  <= grant_rd;
      cmd_done <= grant_cmd;
    end
  end

  // ----------------------------------------------------------------------------
  // Valid bits
  // ----------------------------------------------------------------------------

  assign valid_we    = grant_wb || (grant_cmd && (cmd_write || cmd_clear));
  assign valid_value = grant_wb || cmd_write;
  assign valid_addr  = grant_wb ? wb_onu_q : cmd_onu;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (valid_we) begin
      valid[valid_addr] <= valid_value;
    end
  end

  // Valid bit of the record being read
  always_ff @(posedge clk) begin
    found <= valid[mem_addr];
  end

  // ----------------------------------------------------------------------------
  // Record memories
  // ----------------------------------------------------------------------------

  brx_sram_256x128 u_sram_low (
    .clk     (clk),
    .en      (mem_en),
    .wr_en   (mem_we),
    .addr    (mem_addr),
    .wr_data (mem_wdata[127:0]),
    .rd_data (record[127:0])
  );

  brx_sram_256x64 u_sram_high (
    .clk     (clk),
    .en      (mem_en),
    .wr_en   (mem_we),
    .addr    (mem_addr),
    .wr_data (mem_wdata[REC_BITS-1:128]),
    .rd_data (record[REC_BITS-1:128])
  );

  // One write-back a burst, so the buffer is free when the next one comes
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    wb_req |-> !wb_pending || grant_wb);

endmodule
