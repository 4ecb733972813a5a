// ----------------------------------------------------------------------------
// brx_fe_hilbert.sv : 15-tap Hilbert filter, one output sample
// ----------------------------------------------------------------------------
module brx_fe_hilbert (
  input  logic               clk,
  input  logic [31:0]        early,
  input  logic [31:0]        late,
  output logic signed [8:0]  rounded
);

  logic signed [7:0]  early_sample [4];
  logic signed [7:0]  late_sample  [4];
  logic signed [8:0]  diff          [4];
  logic signed [16:0] wide          [4];
  logic signed [16:0] product       [4];
  logic signed [16:0] sum;

  // Samples at distance 1, 3, 5, 7 from the centre
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      early_sample[m] = early[8*m +: 8];
      late_sample[m]  = late[8*m +: 8];
    end
  end

  // Antisymmetric tap pairs
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      diff[m] <= 9'(early_sample[m]) - 9'(late_sample[m]);
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      wide[m] = 17'(diff[m]);
    end
  end

  // Coefficients 159, 44, 17, 6 in units of 2^-8
  always_ff @(posedge clk) begin
    product[0] <= (wide[0] <<< 7) + (wide[0] <<< 5) - wide[0];
    product[1] <= (wide[1] <<< 5) + (wide[1] <<< 3) + (wide[1] <<< 2);
    product[2] <= (wide[2] <<< 4) + wide[2];
    product[3] <= (wide[3] <<< 2) + (wide[3] <<< 1);
  end

  // Sum, rounded to units of 1
  assign sum = product[0] + product[1] + product[2] + product[3] + 17'sd128;

  always_ff @(posedge clk) begin
    rounded <= 9'(sum >>> 8);
  end

endmodule
