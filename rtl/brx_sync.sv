// ----------------------------------------------------------------------------
// brx_sync.sv : two-flop synchronizer for single-bit crossings
// ----------------------------------------------------------------------------
module brx_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  // No reset: the clock runs through every reset, so both stages settle to the
  // source value within two cycles and never show a stale reset value.
  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
