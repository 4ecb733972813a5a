// ----------------------------------------------------------------------------
// brx_eq_tap.sv : one adaptive complex tap of the equalizer
// ----------------------------------------------------------------------------
module brx_eq_tap (
  input  logic               clk,
  input  logic               load,
  input  logic [21:0]        seed,
  input  logic [15:0]        filter_sample,
  input  logic [15:0]        update_sample,
  input  logic [15:0]        error,
  input  logic [3:0]         shift,
  input  logic               write,
  output logic [21:0]        tap,
  output logic signed [19:0] product_i,
  output logic signed [19:0] product_q
);

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------

  logic signed [19:0] acc_i;
  logic signed [19:0] acc_q;
  logic signed [10:0] tap_i;
  logic signed [10:0] tap_q;

  assign tap_i = acc_i[19:9];
  assign tap_q = acc_q[19:9];
  assign tap   = {tap_q, tap_i};

  // --------------------------------------------------------------------------
  // Filter product
  // --------------------------------------------------------------------------

  logic signed [3:0]  xi_high;
  logic signed [4:0]  xi_low;
  logic signed [3:0]  xq_high;
  logic signed [4:0]  xq_low;
  logic signed [14:0] ii_high;
  logic signed [14:0] ii_low;
  logic signed [14:0] qq_high;
  logic signed [14:0] qq_low;
  logic signed [14:0] iq_high;
  logic signed [14:0] iq_low;
  logic signed [14:0] qi_high;
  logic signed [14:0] qi_low;

  assign xi_high = filter_sample[7:4];
  assign xi_low  = {1'b0, filter_sample[3:0]};
  assign xq_high = filter_sample[15:12];
  assign xq_low  = {1'b0, filter_sample[11:8]};

  // Tap by sample nibbles
  always_ff @(posedge clk) begin
    ii_high <= 15'(tap_i) * 15'(xi_high);
    ii_low  <= 15'(tap_i) * 15'(xi_low);
    qq_high <= 15'(tap_q) * 15'(xq_high);
    qq_low  <= 15'(tap_q) * 15'(xq_low);
    iq_high <= 15'(tap_i) * 15'(xq_high);
    iq_low  <= 15'(tap_i) * 15'(xq_low);
    qi_high <= 15'(tap_q) * 15'(xi_high);
    qi_low  <= 15'(tap_q) * 15'(xi_low);
  end

  // Complex product
  always_ff @(posedge clk) begin
    product_i <= (20'(ii_high) <<< 4) + 20'(ii_low) - (20'(qq_high) <<< 4) - 20'(qq_low);
    product_q <= (20'(iq_high) <<< 4) + 20'(iq_low) + (20'(qi_high) <<< 4) + 20'(qi_low);
  end

  // --------------------------------------------------------------------------
  // Gradient, error times the conjugate sample
  // --------------------------------------------------------------------------

  logic signed [7:0]  error_i;
  logic signed [7:0]  error_q;
  logic signed [3:0]  ui_high;
  logic signed [4:0]  ui_low;
  logic signed [3:0]  uq_high;
  logic signed [4:0]  uq_low;
  logic signed [11:0] eixi_high;
  logic signed [11:0] eixi_low;
  logic signed [11:0] eqxq_high;
  logic signed [11:0] eqxq_low;
  logic signed [11:0] eqxi_high;
  logic signed [11:0] eqxi_low;
  logic signed [11:0] eixq_high;
  logic signed [11:0] eixq_low;
  logic signed [16:0] gradient_i;
  logic signed [16:0] gradient_q;

  assign error_i = error[7:0];
  assign error_q = error[15:8];
  assign ui_high = update_sample[7:4];
  assign ui_low  = {1'b0, update_sample[3:0]};
  assign uq_high = update_sample[15:12];
  assign uq_low  = {1'b0, update_sample[11:8]};

  // Error by sample nibbles
  always_ff @(posedge clk) begin
    eixi_high <= 12'(error_i) * 12'(ui_high);
    eixi_low  <= 12'(error_i) * 12'(ui_low);
    eqxq_high <= 12'(error_q) * 12'(uq_high);
    eqxq_low  <= 12'(error_q) * 12'(uq_low);
    eqxi_high <= 12'(error_q) * 12'(ui_high);
    eqxi_low  <= 12'(error_q) * 12'(ui_low);
    eixq_high <= 12'(error_i) * 12'(uq_high);
    eixq_low  <= 12'(error_i) * 12'(uq_low);
  end

  // Complex gradient
  always_ff @(posedge clk) begin
    gradient_i <= (17'(eixi_high) <<< 4) + 17'(eixi_low) + (17'(eqxq_high) <<< 4) + 17'(eqxq_low);
    gradient_q <= (17'(eqxi_high) <<< 4) + 17'(eqxi_low) - (17'(eixq_high) <<< 4) - 17'(eixq_low);
  end

  // --------------------------------------------------------------------------
  // Step and accumulation
  // --------------------------------------------------------------------------

  logic signed [21:0] scaled_i;
  logic signed [21:0] scaled_q;
  logic signed [21:0] increment_i;
  logic signed [21:0] increment_q;
  logic               round_i;
  logic               round_q;
  logic signed [22:0] sum_i;
  logic signed [22:0] sum_q;

  assign scaled_i = {gradient_i, 5'b0};
  assign scaled_q = {gradient_q, 5'b0};

  // Shift by the step exponent, rounding half up
  always_ff @(posedge clk) begin
    increment_i <= scaled_i >>> shift;
    increment_q <= scaled_q >>> shift;
    round_i     <= (shift != 4'd0) && scaled_i[5'(shift) - 5'd1];
    round_q     <= (shift != 4'd0) && scaled_q[5'(shift) - 5'd1];
  end

  assign sum_i = 23'(acc_i) + 23'(increment_i) + 23'(round_i);
  assign sum_q = 23'(acc_q) + 23'(increment_q) + 23'(round_q);

  function automatic logic signed [19:0] clip(input logic signed [22:0] value);
    if (value[22:19] != {4{value[22]}}) begin
      return {value[22], {19{~value[22]}}};
    end
    return value[19:0];
  endfunction

  // Seed load or saturating update
  always_ff @(posedge clk) begin
    if (load) begin
      acc_i <= {seed[10:0], 9'b0};
      acc_q <= {seed[21:11], 9'b0};
    end else if (write) begin
      acc_i <= clip(sum_i);
      acc_q <= clip(sum_q);
    end
  end

endmodule
