// ----------------------------------------------------------------------------
// brx_est_conjmul.sv : two-stage product a conj(b) of 8-bit samples
// ----------------------------------------------------------------------------
module brx_est_conjmul (
  input  logic               clk,
  input  logic signed [7:0]  a_i,
  input  logic signed [7:0]  a_q,
  input  logic signed [7:0]  b_i,
  input  logic signed [7:0]  b_q,
  output logic signed [16:0] re,
  output logic signed [16:0] im
);

  logic signed [3:0]  b_i_high;
  logic signed [3:0]  b_q_high;
  logic signed [4:0]  b_i_low;
  logic signed [4:0]  b_q_low;
  logic signed [11:0] ii_high;
  logic signed [11:0] ii_low;
  logic signed [11:0] qq_high;
  logic signed [11:0] qq_low;
  logic signed [11:0] qi_high;
  logic signed [11:0] qi_low;
  logic signed [11:0] iq_high;
  logic signed [11:0] iq_low;

  // Split b into a signed upper and an unsigned lower nibble
  assign b_i_high = b_i[7:4];
  assign b_q_high = b_q[7:4];
  assign b_i_low  = {1'b0, b_i[3:0]};
  assign b_q_low  = {1'b0, b_q[3:0]};

  // Nibble products
  always_ff @(posedge clk) begin
    ii_high <= 12'(a_i) * 12'(b_i_high);
    ii_low  <= 12'(a_i) * 12'(b_i_low);
    qq_high <= 12'(a_q) * 12'(b_q_high);
    qq_low  <= 12'(a_q) * 12'(b_q_low);
    qi_high <= 12'(a_q) * 12'(b_i_high);
    qi_low  <= 12'(a_q) * 12'(b_i_low);
    iq_high <= 12'(a_i) * 12'(b_q_high);
    iq_low  <= 12'(a_i) * 12'(b_q_low);
  end

  // Re = a_i b_i + a_q b_q, Im = a_q b_i - a_i b_q
  always_ff @(posedge clk) begin
    re <= (17'(ii_high) <<< 4) + 17'(ii_low) + (17'(qq_high) <<< 4) + 17'(qq_low);
    im <= (17'(qi_high) <<< 4) + 17'(qi_low) - (17'(iq_high) <<< 4) - 17'(iq_low);
  end

endmodule
