// ----------------------------------------------------------------------------
// brx_preamble.sv : known preamble symbol generator
// ----------------------------------------------------------------------------
module brx_preamble (
  input  logic clk,
  input  logic rst_n,
  input  logic restart,
  input  logic step,
  output logic neg_i,
  output logic neg_q
);

  logic [8:0] bits;

  // Two bits of x^9 + x^5 + 1 a symbol
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      bits <= 9'h1ff;
    end else if (step) begin
      bits[6:0] <= bits[8:2];
      bits[7]   <= bits[0] ^ bits[4];
      bits[8]   <= bits[1] ^ bits[5];
    end
  end

  assign neg_i = bits[0];
  assign neg_q = bits[1];

endmodule
