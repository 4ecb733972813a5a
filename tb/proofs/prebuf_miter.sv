// ----------------------------------------------------------------------------
// prebuf_miter.sv : replay buffer against a mutant, same inputs
// ----------------------------------------------------------------------------
module prebuf_miter (
  input  wire        rst_n_in,
  input  wire [31:0] fe_data_in
);

  // clk toggles in every step of the solver, so that the prover can fold
  // each clock period into one step
  (* gclk *) wire step;
  reg clk = 1'b0;

  always @(posedge step) begin
    clk <= !clk;
  end

  // The front end drives fe_data from a register on clk
  reg        rst_n;
  reg [31:0] fe_data;

  always @(posedge clk) begin
    rst_n   <= rst_n_in;
    fe_data <= fe_data_in;
  end

  wire [31:0] gold_data;
  wire [31:0] gate_data;

  brx_prebuf u_gold (
    .clk     (clk),
    .rst_n   (rst_n),
    .fe_data (fe_data),
    .pb_data (gold_data)
  );

  brx_prebuf_mutant u_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .fe_data (fe_data),
    .pb_data (gate_data)
  );

  always @* begin
    assert (gold_data == gate_data);
  end

endmodule
