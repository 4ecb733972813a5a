// ----------------------------------------------------------------------------
// brx_chains.sv : chains alone, for the scan shift bench's cases
// ----------------------------------------------------------------------------
module brx (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [31:0]  adc0_data,
  input  logic [31:0]  adc1_data,
  input  logic [31:0]  adc2_data,
  input  logic [31:0]  adc3_data,
  input  logic [31:0]  adc4_data,
  input  logic [31:0]  adc5_data,
  input  logic [31:0]  adc6_data,
  input  logic [31:0]  adc7_data,

  input  logic         grant_valid,
  input  logic [63:0]  grant_data,
  output logic         grant_ready,

  output logic         fec_tvalid,
  output logic [127:0] fec_tdata,
  output logic [15:0]  fec_tkeep,
  output logic         fec_tlast,
  output logic [2:0]   fec_tid,
  output logic         fec_tuser,
  input  logic         fec_tready,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic         ring_in_first,
  input  logic [7:0]   ring_in_data,
  output logic         ring_in_ready,
  output logic         ring_out_valid,
  output logic         ring_out_first,
  output logic [7:0]   ring_out_data,
  input  logic         ring_out_ready,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [42:0]  scan_in,
  output logic [42:0]  scan_out
);

  localparam int CHAINS   = 43;
  localparam int INVERTED = 12;

  // Outputs other than the chains
  assign grant_ready    = 1'b0;
  assign fec_tvalid     = 1'b0;
  assign fec_tdata      = '0;
  assign fec_tkeep      = '0;
  assign fec_tlast      = 1'b0;
  assign fec_tid        = '0;
  assign fec_tuser      = 1'b0;
  assign ring_in_ready  = 1'b0;
  assign ring_out_valid = 1'b0;
  assign ring_out_first = 1'b0;
  assign ring_out_data  = '0;

  // Chain on ring_clk, 35 unless +ring_chain=N moves it
  int ring_chain;

  initial begin
    if (!$value$plusargs("ring_chain=%d", ring_chain)) begin
      ring_chain = 35;
    end
  end

  // Chain k holds 2 + k mod 5 registers, each of which inverts as the kit's
  // QN flops do. Chain 12 also leaves through an inverter.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : gen_chain
    localparam int LENGTH = 2 + chain % 5;

    logic              shift_clk;
    logic [LENGTH-1:0] stages;

    assign shift_clk = chain == ring_chain ? ring_clk : clk;

    always_ff @(posedge shift_clk) begin
      if (scan_en) begin
        stages <= ~{stages[LENGTH-2:0], scan_in[chain]};
      end
    end

    assign scan_out[chain] = stages[LENGTH-1] ^ (chain == INVERTED);
  end

endmodule
