// ----------------------------------------------------------------------------
// brx_frontend.sv : image rejection, quarter-rate mix, decimation to T/2
// ----------------------------------------------------------------------------
module brx_frontend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] adc_data,
  output logic [31:0] fe_data
);

  logic [31:0]       plus2;
  logic [31:0]       plus1;
  logic [31:0]       centre;
  logic [15:0]       minus1;
  logic [15:0]       minus2;
  logic [7:0]        real0 [3];
  logic [7:0]        real1 [3];
  logic signed [7:0] centre_s2;
  logic [8:0]        quad0;
  logic [8:0]        quad1;

  function automatic logic [7:0] clip(input logic [8:0] value);
    if (value[8] != value[7]) begin
      return {value[8], {7{~value[8]}}};
    end
    return value[7:0];
  endfunction

  // Sample history, words t + 2 down to t - 2
  always_ff @(posedge clk) begin
    plus2  <= adc_data;
    plus1  <= plus2;
    centre <= plus1;
    minus1 <= {centre[31:24], centre[15:8]};
    minus2 <= minus1;
  end

  // Quadrature part of s0 at x(4t)
  brx_fe_hilbert u_hilbert0 (
    .clk     (clk),
    .early   ({minus2[7:0], minus2[15:8], minus1[7:0], minus1[15:8]}),
    .late    ({plus1[31:24], plus1[15:8], centre[31:24], centre[15:8]}),
    .rounded (quad0)
  );

  // Quadrature part of s1 at x(4t+2), negated by swapping the tap pairs
  brx_fe_hilbert u_hilbert1 (
    .clk     (clk),
    .early   ({plus2[15:8], plus1[31:24], plus1[15:8], centre[31:24]}),
    .late    ({minus2[15:8], minus1[7:0], minus1[15:8], centre[15:8]}),
    .rounded (quad1)
  );

  // Real parts, delayed to match the filter
  assign centre_s2 = centre[23:16];

  always_ff @(posedge clk) begin
    real0[0] <= centre[7:0];
    real1[0] <= clip(-9'(centre_s2));
    for (int k = 1; k < 3; k++) begin
      real0[k] <= real0[k-1];
      real1[k] <= real1[k-1];
    end
  end

  // Output word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fe_data <= '0;
    end else begin
      fe_data <= {clip(quad1), real1[2], clip(quad0), real0[2]};
    end
  end

endmodule
