// ----------------------------------------------------------------------------
// brx_ifest.sv : data-aided IF offset estimate over the preamble
// ----------------------------------------------------------------------------
module brx_ifest
  import brx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] fe_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        est_start,
  input  logic [15:0] est_seed,
  output logic        est_done,
  output logic [15:0] est_offset
);

  // Cycle numbers after est_start
  localparam int LAG        = 4;
  localparam int FIRST_TERM = 3 + LAG;
  localparam int LAST_TERM  = 3 + EST_LEN - 1;
  localparam int CORDIC     = 7;
  localparam int FINAL      = LAST_TERM + 3 + CORDIC + 1;

  logic               busy;
  logic [7:0]         count;
  logic               neg_i;
  logic               neg_q;
  logic [1:0]         quad;
  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic signed [7:0]  past_i    [LAG];
  logic signed [7:0]  past_q    [LAG];
  logic [1:0]         past_quad [LAG];
  logic [1:0]         rot_product;
  logic [1:0]         rot_term;
  logic signed [16:0] re;
  logic signed [16:0] im;
  logic signed [16:0] term_x;
  logic signed [16:0] term_y;
  logic               neg_x;
  logic               neg_y;
  logic signed [23:0] base_x;
  logic signed [23:0] base_y;
  logic signed [23:0] acc_x;
  logic signed [23:0] acc_y;
  logic [22:0]        magnitude;
  logic [3:0]         shift_next;
  logic [3:0]         shift;
  logic signed [13:0] scaled_x;
  logic signed [13:0] scaled_y;
  logic signed [15:0] start_x;
  logic signed [15:0] start_y;
  logic [15:0]        start_z;
  logic [15:0]        angle;
  logic [13:0]        residual;

  // Cycle count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      count <= '0;
    end else if (est_start) begin
      busy  <= 1'b1;
      count <= 8'd1;
    end else if (busy) begin
      busy  <= (count != 8'(FINAL));
      count <= count + 8'd1;
    end
  end

  // Known preamble
  brx_preamble u_preamble (
    .clk     (clk),
    .rst_n   (rst_n),
    .restart (est_start),
    .step    (1'b1),
    .neg_i   (neg_i),
    .neg_q   (neg_q)
  );

  assign quad = {neg_q, neg_i ^ neg_q};

  // Sample s0 and the history of the lag
  always_ff @(posedge clk) begin
    sample_i     <= fe_data[7:0];
    sample_q     <= fe_data[15:8];
    past_i[0]    <= sample_i;
    past_q[0]    <= sample_q;
    past_quad[0] <= quad;
    for (int k = 1; k < LAG; k++) begin
      past_i[k]    <= past_i[k-1];
      past_q[k]    <= past_q[k-1];
      past_quad[k] <= past_quad[k-1];
    end
  end

  // s0(n) conj(s0(n - 4))
  brx_est_conjmul u_conjmul (
    .clk (clk),
    .a_i (sample_i),
    .a_q (sample_q),
    .b_i (past_i[LAG-1]),
    .b_q (past_q[LAG-1]),
    .re  (re),
    .im  (im)
  );

  // Preamble rotation j^k, k = q(n - 4) - q(n)
  always_ff @(posedge clk) begin
    rot_product <= past_quad[LAG-1] - quad;
    rot_term    <= rot_product;
  end

  assign term_x = rot_term[0] ? im : re;
  assign term_y = rot_term[0] ? re : im;
  assign neg_x  = rot_term[1] ^ rot_term[0];
  assign neg_y  = rot_term[1];

  // Correlation over symbols 4 to 127
  assign base_x = (count == 8'(FIRST_TERM)) ? '0 : acc_x;
  assign base_y = (count == 8'(FIRST_TERM)) ? '0 : acc_y;

  always_ff @(posedge clk) begin
    if (count >= 8'(FIRST_TERM) && count <= 8'(LAST_TERM)) begin
      acc_x <= neg_x ? base_x - 24'(term_x) : base_x + 24'(term_x);
      acc_y <= neg_y ? base_y - 24'(term_y) : base_y + 24'(term_y);
    end
  end

  // Normalize to 14 significant bits
  assign magnitude = (acc_x[22:0] ^ {23{acc_x[23]}}) | (acc_y[22:0] ^ {23{acc_y[23]}});

  always_comb begin
    shift_next = '0;
    for (int b = 13; b < 23; b++) begin
      if (magnitude[b]) begin
        shift_next = 4'(b - 12);
      end
    end
  end

  always_ff @(posedge clk) begin
    shift <= shift_next;
  end

  // Fold into the right half plane, with half an output LSB for rounding
  assign scaled_x = 14'(acc_x >>> shift);
  assign scaled_y = 14'(acc_y >>> shift);

  always_ff @(posedge clk) begin
    if (scaled_x[13]) begin
      start_x <= -16'(scaled_x);
      start_y <= -16'(scaled_y);
      start_z <= 16'h8002;
    end else begin
      start_x <= 16'(scaled_x);
      start_y <= 16'(scaled_y);
      start_z <= 16'h0002;
    end
  end

  brx_est_cordic u_cordic (
    .clk   (clk),
    .x_in  (start_x),
    .y_in  (start_y),
    .z_in  (start_z),
    .angle (angle)
  );

  // Lag-4 angle against the seed, modulo 2^14
  always_ff @(posedge clk) begin
    residual <= 14'(angle >> 2) - est_seed[13:0];
  end

  // Result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_done   <= 1'b0;
      est_offset <= '0;
    end else begin
      est_done <= busy && count == 8'(FINAL);
      if (busy && count == 8'(FINAL)) begin
        est_offset <= est_seed + {{2{residual[13]}}, residual};
      end
    end
  end

  // Estimate latency, counted from the cycle of symbol 127
  /* verilator lint_off TICKCOUNT */
  estimate_in_time : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    est_done |-> $past(est_start, FINAL + 1) && FINAL + 1 - (EST_LEN - 1) <= EST_LATENCY
  );
  /* verilator lint_on TICKCOUNT */

endmodule
