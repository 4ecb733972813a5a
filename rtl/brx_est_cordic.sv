// ----------------------------------------------------------------------------
// brx_est_cordic.sv : vectoring CORDIC, two iterations a cycle
// ----------------------------------------------------------------------------
module brx_est_cordic (
  input  logic               clk,
  input  logic signed [15:0] x_in,
  input  logic signed [15:0] y_in,
  input  logic [15:0]        z_in,
  output logic [15:0]        angle
);

  localparam int STAGES = 7;

  // atan(2^-i) in units of 2^-16 turn
  localparam logic [15:0] ATAN [2*STAGES] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81,   16'd41,   16'd20,   16'd10,   16'd5,   16'd3,   16'd1
  };

  logic signed [15:0] x [STAGES];
  logic signed [15:0] y [STAGES];
  logic [15:0]        z [STAGES];

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int I = 2 * s;

    logic signed [15:0] x_prev;
    logic signed [15:0] y_prev;
    logic [15:0]        z_prev;
    logic signed [15:0] x_mid;
    logic signed [15:0] y_mid;
    logic [15:0]        z_mid;

    if (s == 0) begin : g_first
      assign x_prev = x_in;
      assign y_prev = y_in;
      assign z_prev = z_in;
    end else begin : g_next
      assign x_prev = x[s-1];
      assign y_prev = y[s-1];
      assign z_prev = z[s-1];
    end

    // Iteration 2s
    always_comb begin
      if (!y_prev[15]) begin
        x_mid = x_prev + (y_prev >>> I);
        y_mid = y_prev - (x_prev >>> I);
        z_mid = z_prev + ATAN[I];
      end else begin
        x_mid = x_prev - (y_prev >>> I);
        y_mid = y_prev + (x_prev >>> I);
        z_mid = z_prev - ATAN[I];
      end
    end

    // Iteration 2s + 1
    always_ff @(posedge clk) begin
      if (!y_mid[15]) begin
        x[s] <= x_mid + (y_mid >>> (I + 1));
        y[s] <= y_mid - (x_mid >>> (I + 1));
        z[s] <= z_mid + ATAN[I+1];
      end else begin
        x[s] <= x_mid - (y_mid >>> (I + 1));
        y[s] <= y_mid + (x_mid >>> (I + 1));
        z[s] <= z_mid - ATAN[I+1];
      end
    end
  end

  assign angle = z[STAGES-1];

endmodule
