// ----------------------------------------------------------------------------
// brx_shifter.sv : NCO and complex rotators removing the IF offset
// ----------------------------------------------------------------------------
module brx_shifter
  import brx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] pb_data,
  input  brx_tag_t    pb_tag,
  input  logic [15:0] sh_offset,
  output logic [31:0] sh_data,
  output brx_tag_t    sh_tag
);

  // Phase in units of 2^-17 turn, half a table step above zero at the start
  localparam logic [16:0] PHASE_START = 17'd256;
  localparam int          LATENCY     = 4;

  logic [15:0] offset;
  logic [15:0] offset_now;
  logic [16:0] phase0;
  logic [16:0] phase1;
  logic [16:0] phase0_now;
  logic [16:0] phase1_now;
  logic [16:0] start1;
  logic [16:0] step;
  logic [8:0]  mag_cos     [2];
  logic [8:0]  mag_sin     [2];
  logic        neg_cos     [2];
  logic        neg_sin     [2];
  logic [8:0]  mag_cos_a   [2];
  logic [8:0]  mag_sin_a   [2];
  logic        neg_cos_a   [2];
  logic        neg_sin_a   [2];
  logic [31:0] word_a;
  brx_tag_t    tag_pipe    [LATENCY];

  // Oscillator
  assign offset_now = pb_tag.first ? sh_offset : offset;
  assign phase0_now = pb_tag.first ? PHASE_START : phase0;
  assign phase1_now = pb_tag.first ? start1 : phase1;
  assign step       = {offset_now, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= '0;
      phase0 <= '0;
      phase1 <= '0;
    end else begin
      offset <= offset_now;
      phase0 <= phase0_now - step;
      phase1 <= phase1_now - step;
    end
  end

  // s1 starts half a step behind s0. sh_offset is steady ahead of
  // pb_tag.first, so this start phase is registered to keep the subtraction
  // out of the table path.
  always_ff @(posedge clk) begin
    start1 <= PHASE_START - 17'(signed'(sh_offset));
  end

  // Tables
  brx_sh_sincos u_sincos0 (
    .index   (phase0_now[16:9]),
    .mag_cos (mag_cos[0]),
    .mag_sin (mag_sin[0]),
    .neg_cos (neg_cos[0]),
    .neg_sin (neg_sin[0])
  );

  brx_sh_sincos u_sincos1 (
    .index   (phase1_now[16:9]),
    .mag_cos (mag_cos[1]),
    .mag_sin (mag_sin[1]),
    .neg_cos (neg_cos[1]),
    .neg_sin (neg_sin[1])
  );

  always_ff @(posedge clk) begin
    word_a <= pb_data;
    for (int k = 0; k < 2; k++) begin
      mag_cos_a[k] <= mag_cos[k];
      mag_sin_a[k] <= mag_sin[k];
      neg_cos_a[k] <= neg_cos[k];
      neg_sin_a[k] <= neg_sin[k];
    end
  end

  // Rotators
  brx_sh_rotator u_rotator0 (
    .clk     (clk),
    .in_i    (word_a[7:0]),
    .in_q    (word_a[15:8]),
    .mag_cos (mag_cos_a[0]),
    .mag_sin (mag_sin_a[0]),
    .neg_cos (neg_cos_a[0]),
    .neg_sin (neg_sin_a[0]),
    .out_i   (sh_data[7:0]),
    .out_q   (sh_data[15:8])
  );

  brx_sh_rotator u_rotator1 (
    .clk     (clk),
    .in_i    (word_a[23:16]),
    .in_q    (word_a[31:24]),
    .mag_cos (mag_cos_a[1]),
    .mag_sin (mag_sin_a[1]),
    .neg_cos (neg_cos_a[1]),
    .neg_sin (neg_sin_a[1]),
    .out_i   (sh_data[23:16]),
    .out_q   (sh_data[31:24])
  );

  // Tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < LATENCY; k++) begin
        tag_pipe[k] <= '0;
      end
    end else begin
      tag_pipe[0] <= pb_tag;
      for (int k = 1; k < LATENCY; k++) begin
        tag_pipe[k] <= tag_pipe[k-1];
      end
    end
  end

  assign sh_tag = tag_pipe[LATENCY-1];

endmodule
