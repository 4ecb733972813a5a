// ----------------------------------------------------------------------------
// brx_sh_sincos.sv : quarter-wave sine and cosine table, 256 steps
// ----------------------------------------------------------------------------
module brx_sh_sincos (
  input  logic [7:0] index,
  output logic [8:0] mag_cos,
  output logic [8:0] mag_sin,
  output logic       neg_cos,
  output logic       neg_sin
);

  // round(256 sin(2 pi k / 256)), k = 0 to 64
  localparam logic [8:0] SINE [65] = '{
    9'd0,   9'd6,   9'd13,  9'd19,  9'd25,  9'd31,  9'd38,  9'd44,
    9'd50,  9'd56,  9'd62,  9'd68,  9'd74,  9'd80,  9'd86,  9'd92,
    9'd98,  9'd104, 9'd109, 9'd115, 9'd121, 9'd126, 9'd132, 9'd137,
    9'd142, 9'd147, 9'd152, 9'd157, 9'd162, 9'd167, 9'd172, 9'd177,
    9'd181, 9'd185, 9'd190, 9'd194, 9'd198, 9'd202, 9'd206, 9'd209,
    9'd213, 9'd216, 9'd220, 9'd223, 9'd226, 9'd229, 9'd231, 9'd234,
    9'd237, 9'd239, 9'd241, 9'd243, 9'd245, 9'd247, 9'd248, 9'd250,
    9'd251, 9'd252, 9'd253, 9'd254, 9'd255, 9'd255, 9'd256, 9'd256,
    9'd256
  };

  logic [1:0] quarter;
  logic [6:0] angle;
  logic [8:0] low;
  logic [8:0] high;

  assign quarter = index[7:6];
  assign angle   = {1'b0, index[5:0]};
  assign low     = SINE[angle];
  assign high    = SINE[7'd64 - angle];

  // Quadrant
  assign mag_cos = quarter[0] ? low : high;
  assign mag_sin = quarter[0] ? high : low;
  assign neg_cos = quarter[1] ^ quarter[0];
  assign neg_sin = quarter[1];

endmodule
