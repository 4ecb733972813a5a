// ----------------------------------------------------------------------------
// brx_sh_rotator.sv : complex rotator of one T/2 sample
// ----------------------------------------------------------------------------
module brx_sh_rotator (
  input  logic              clk,
  input  logic signed [7:0] in_i,
  input  logic signed [7:0] in_q,
  input  logic [8:0]        mag_cos,
  input  logic [8:0]        mag_sin,
  input  logic              neg_cos,
  input  logic              neg_sin,
  output logic [7:0]        out_i,
  output logic [7:0]        out_q
);

  logic signed [5:0]  cos_high;
  logic signed [4:0]  cos_low;
  logic signed [5:0]  sin_high;
  logic signed [4:0]  sin_low;
  logic signed [12:0] ic_high;
  logic signed [11:0] ic_low;
  logic signed [12:0] qs_high;
  logic signed [11:0] qs_low;
  logic signed [12:0] is_high;
  logic signed [11:0] is_low;
  logic signed [12:0] qc_high;
  logic signed [11:0] qc_low;
  logic               neg_cos_b;
  logic               neg_sin_b;
  logic [17:0]        mask_cos;
  logic [17:0]        mask_sin;
  logic signed [17:0] sum_re;
  logic signed [17:0] sum_im;
  logic [9:0]         rounded_re;
  logic [9:0]         rounded_im;

  function automatic logic [7:0] clip(input logic [9:0] value);
    if (value[9:7] != {3{value[9]}}) begin
      return {value[9], {7{~value[9]}}};
    end
    return value[7:0];
  endfunction

  // Magnitudes split into upper five and lower four bits
  assign cos_high = {1'b0, mag_cos[8:4]};
  assign cos_low  = {1'b0, mag_cos[3:0]};
  assign sin_high = {1'b0, mag_sin[8:4]};
  assign sin_low  = {1'b0, mag_sin[3:0]};

  // Partial products
  always_ff @(posedge clk) begin
    ic_high   <= 13'(in_i) * 13'(cos_high);
    ic_low    <= 12'(in_i) * 12'(cos_low);
    qs_high   <= 13'(in_q) * 13'(sin_high);
    qs_low    <= 12'(in_q) * 12'(sin_low);
    is_high   <= 13'(in_i) * 13'(sin_high);
    is_low    <= 12'(in_i) * 12'(sin_low);
    qc_high   <= 13'(in_q) * 13'(cos_high);
    qc_low    <= 12'(in_q) * 12'(cos_low);
    neg_cos_b <= neg_cos;
    neg_sin_b <= neg_sin;
  end

  // Signed sums. A negated term is inverted in both of its operands, so its
  // carry is 2, and it goes into the constant together with the rounding.
  assign mask_cos = {18{neg_cos_b}};
  assign mask_sin = {18{neg_sin_b}};

  assign sum_re = ((18'(ic_high) <<< 4) ^ mask_cos) + (18'(ic_low) ^ mask_cos)
                + ((18'(qs_high) <<< 4) ^ ~mask_sin) + (18'(qs_low) ^ ~mask_sin)
                + 18'd128 + 18'({neg_cos_b, 1'b0}) + 18'({~neg_sin_b, 1'b0});

  assign sum_im = ((18'(is_high) <<< 4) ^ mask_sin) + (18'(is_low) ^ mask_sin)
                + ((18'(qc_high) <<< 4) ^ mask_cos) + (18'(qc_low) ^ mask_cos)
                + 18'd128 + 18'({neg_sin_b, 1'b0}) + 18'({neg_cos_b, 1'b0});

  always_ff @(posedge clk) begin
    rounded_re <= 10'(sum_re >>> 8);
    rounded_im <= 10'(sum_im >>> 8);
  end

  // Saturate
  always_ff @(posedge clk) begin
    out_i <= clip(rounded_re);
    out_q <= clip(rounded_im);
  end

endmodule
