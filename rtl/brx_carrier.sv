// ----------------------------------------------------------------------------
// brx_carrier.sv : carrier phase loop, QPSK decision and soft bits
// ----------------------------------------------------------------------------
module brx_carrier
  import brx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] eq_data,
  input  brx_tag_t    eq_tag,
  input  logic [15:0] seed_drift,
  input  logic [3:0]  cfg_kp,
  input  logic [3:0]  cfg_ki,
  input  logic [6:0]  cfg_pass_limit,
  output logic [7:0]  cr_soft,
  output brx_tag_t    cr_tag,
  output logic        cr_lock,
  output logic [15:0] cr_drift,
  output logic        cr_done,
  output logic [15:0] cr_error
);

  // Table value of phase 0, rotation of the first symbol of a burst
  localparam logic [9:0] COS_ZERO = 10'd511;
  localparam logic [9:0] SIN_ZERO = 10'd3;

  logic signed [9:0]  y_i;
  logic signed [9:0]  y_q;
  logic [9:0]         cos_table;
  logic [9:0]         sin_table;
  logic [9:0]         cos_loop;
  logic [9:0]         sin_loop;
  logic [21:0]        phase;
  logic [21:0]        phase_step;
  logic signed [23:0] integrator;
  logic signed [10:0] phase_error;
  logic [21:0]        seed_phase;

  assign y_i        = eq_data[9:0];
  assign y_q        = eq_data[19:10];
  assign seed_phase = 22'(signed'(seed_drift));

  // --------------------------------------------------------------------------
  // Rotator, products
  // --------------------------------------------------------------------------

  logic [9:0]         cos_use;
  logic [9:0]         sin_use;
  logic signed [4:0]  cos_high;
  logic signed [5:0]  cos_low;
  logic signed [4:0]  sin_high;
  logic signed [5:0]  sin_low;
  logic signed [15:0] ic_high;
  logic signed [15:0] ic_low;
  logic signed [15:0] qs_high;
  logic signed [15:0] qs_low;
  logic signed [15:0] qc_high;
  logic signed [15:0] qc_low;
  logic signed [15:0] is_high;
  logic signed [15:0] is_low;
  logic [19:0]        y_r1;
  logic [9:1]         cos_r1;
  logic [9:1]         sin_r1;
  brx_tag_t           tag_r1;

  assign cos_use  = eq_tag.first ? COS_ZERO : cos_loop;
  assign sin_use  = eq_tag.first ? SIN_ZERO : sin_loop;
  assign cos_high = cos_use[9:5];
  assign cos_low  = {1'b0, cos_use[4:0]};
  assign sin_high = sin_use[9:5];
  assign sin_low  = {1'b0, sin_use[4:0]};

  always_ff @(posedge clk) begin
    ic_high <= 16'(y_i) * 16'(cos_high);
    ic_low  <= 16'(y_i) * 16'(cos_low);
    qs_high <= 16'(y_q) * 16'(sin_high);
    qs_low  <= 16'(y_q) * 16'(sin_low);
    qc_high <= 16'(y_q) * 16'(cos_high);
    qc_low  <= 16'(y_q) * 16'(cos_low);
    is_high <= 16'(y_i) * 16'(sin_high);
    is_low  <= 16'(y_i) * 16'(sin_low);
    y_r1    <= eq_data;
    cos_r1  <= cos_use[9:1];
    sin_r1  <= sin_use[9:1];
  end

  // --------------------------------------------------------------------------
  // Rotator, sums
  // --------------------------------------------------------------------------

  logic signed [21:0] sum_i;
  logic signed [21:0] sum_q;
  logic signed [9:0]  z_i;
  logic signed [9:0]  z_q;
  logic [19:0]        y_r2;
  logic [9:1]         cos_r2;
  logic [9:1]         sin_r2;
  brx_tag_t           tag_r2;

  function automatic logic [9:0] clip10(input logic signed [12:0] value);
    if (value[12:9] != {4{value[12]}}) begin
      return {value[12], {9{~value[12]}}};
    end
    return value[9:0];
  endfunction

  assign sum_i = (22'(ic_high) <<< 5) + 22'(ic_low) + (22'(qs_high) <<< 5) + 22'(qs_low) + 22'sd256;
  assign sum_q = (22'(qc_high) <<< 5) + 22'(qc_low) - (22'(is_high) <<< 5) - 22'(is_low) + 22'sd256;

  always_ff @(posedge clk) begin
    z_i    <= clip10(13'(sum_i >>> 9));
    z_q    <= clip10(13'(sum_q >>> 9));
    y_r2   <= y_r1;
    cos_r2 <= cos_r1;
    sin_r2 <= sin_r1;
  end

  // --------------------------------------------------------------------------
  // Decision, phase error, equalizer error and soft bits
  // --------------------------------------------------------------------------

  logic               neg_i;
  logic               neg_q;
  logic               hard_i;
  logic               hard_q;
  logic               ref_i;
  logic               ref_q;
  logic signed [10:0] rail_i;
  logic signed [10:0] rail_q;
  logic signed [9:0]  cos_ref;
  logic signed [9:0]  sin_ref;
  logic signed [9:0]  cos_cross;
  logic signed [9:0]  sin_cross;
  logic signed [9:0]  ry_i;
  logic signed [9:0]  ry_q;
  logic signed [12:0] wide_i;
  logic signed [12:0] wide_q;

  brx_preamble u_preamble (
    .clk     (clk),
    .rst_n   (rst_n),
    .restart (tag_r1.first),
    .step    (tag_r2.valid),
    .neg_i   (neg_i),
    .neg_q   (neg_q)
  );

  assign hard_i = z_i[9];
  assign hard_q = z_q[9];
  assign ref_i  = tag_r2.train ? neg_i : hard_i;
  assign ref_q  = tag_r2.train ? neg_q : hard_q;

  // Phase detector, Im(z conj(d))
  assign rail_i = ref_q ? -11'(z_i) : 11'(z_i);
  assign rail_q = ref_i ? -11'(z_q) : 11'(z_q);

  // Reference turned into the equalizer frame. The table values are odd, so
  // each sign is an inversion of bits 9:1 with no carry.
  assign cos_ref   = {cos_r2 ^ {9{ref_i}}, 1'b1};
  assign sin_ref   = {sin_r2 ^ {9{ref_i}}, 1'b1};
  assign cos_cross = {cos_r2 ^ {9{ref_q}}, 1'b1};
  assign sin_cross = {sin_r2 ^ {9{~ref_q}}, 1'b1};
  assign ry_i      = y_r2[9:0];
  assign ry_q      = y_r2[19:10];
  assign wide_i    = 13'(cos_ref) + 13'(sin_cross) - (13'(ry_i) <<< 2);
  assign wide_q    = 13'(sin_ref) + 13'(cos_cross) - (13'(ry_q) <<< 2);

  function automatic logic [7:0] clip8(input logic signed [10:0] value);
    if (value[10:7] != {4{value[10]}}) begin
      return {value[10], {7{~value[10]}}};
    end
    return value[7:0];
  endfunction

  // A soft bit stops at -7 as at +7, because the decoder reads it as a
  // symmetric log-likelihood ratio and -8 would weigh a one above a zero
  function automatic logic [3:0] soft_bit(input logic signed [4:0] value);
    logic [3:0] clipped;
    clipped = (value[4] != value[3]) ? {value[4], {3{~value[4]}}} : value[3:0];
    return {clipped[3:1], clipped[0] | (clipped[3:1] == 3'b100)};
  endfunction

  always_ff @(posedge clk) begin
    phase_error <= rail_q - rail_i;
    cr_error    <= {clip8(wide_q[12:2]), clip8(wide_i[12:2])};
    cr_soft     <= {soft_bit(z_q[9:5]), soft_bit(z_i[9:5])};
  end

  // --------------------------------------------------------------------------
  // Preamble test
  // --------------------------------------------------------------------------

  logic [6:0] count;
  logic       mismatch;

  assign mismatch = tag_r2.check && ((hard_i != neg_i) || (hard_q != neg_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count   <= '0;
      cr_lock <= 1'b0;
    end else if (tag_r2.first) begin
      count   <= '0;
      cr_lock <= 1'b1;
    end else if (mismatch) begin
      count   <= (count == 7'h7f) ? count : count + 7'd1;
      cr_lock <= count < cfg_pass_limit;
    end else begin
      cr_lock <= count <= cfg_pass_limit;
    end
  end

  // --------------------------------------------------------------------------
  // Tags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_r1 <= '0;
      tag_r2 <= '0;
      cr_tag <= '0;
    end else begin
      tag_r1 <= eq_tag;
      tag_r2 <= tag_r1;
      cr_tag <= tag_r2;
    end
  end

  // --------------------------------------------------------------------------
  // Loop filter
  // --------------------------------------------------------------------------

  logic signed [21:0] proportional;
  logic signed [29:0] increment;
  logic signed [30:0] integrator_sum;
  logic signed [23:0] integrator_next;

  assign proportional   = cr_tag.valid ? (22'(phase_error) <<< 11) >>> cfg_kp : 22'sd0;
  assign increment      = cr_tag.valid ? 30'(phase_error) <<< (5'd19 - 5'(cfg_ki)) : 30'sd0;
  assign integrator_sum = 31'(integrator) + 31'(increment);

  always_comb begin
    if (integrator_sum[30:23] != {8{integrator_sum[30]}}) begin
      integrator_next = {integrator_sum[30], {23{~integrator_sum[30]}}};
    end else begin
      integrator_next = integrator_sum[23:0];
    end
  end

  // Seeded at the first symbol, the drift then holds outside bursts
  always_ff @(posedge clk) begin
    if (eq_tag.first) begin
      integrator <= {seed_drift, 8'b0};
      phase_step <= seed_phase;
    end else begin
      integrator <= integrator_next;
      phase_step <= 22'(signed'(integrator[23:8])) + proportional;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cr_done <= 1'b0;
    end else begin
      cr_done <= cr_tag.valid && cr_tag.last;
    end
  end

  assign cr_drift = integrator[23:8];

  // --------------------------------------------------------------------------
  // Phase accumulator and table
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (eq_tag.first) begin
      phase <= seed_phase <<< 1;
    end else begin
      phase <= phase + phase_step;
    end
  end

  brx_cr_table u_table (
    .phase     (eq_tag.first ? seed_phase[21:13] : phase[21:13]),
    .cos_value (cos_table),
    .sin_value (sin_table)
  );

  always_ff @(posedge clk) begin
    cos_loop <= cos_table;
    sin_loop <= sin_table;
  end

  // --------------------------------------------------------------------------
  // Loop latency
  // --------------------------------------------------------------------------

  // The marks ride along the loop filter, phase and table registers and have
  // no other load. The assertion holds the rotator-to-rotation loop at
  // LOOP_LATENCY cycles.
  logic mark_step;
  logic mark_phase;
  logic mark_table;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_step  <= 1'b0;
      mark_phase <= 1'b0;
      mark_table <= 1'b0;
    end else begin
      mark_step  <= cr_tag.valid;
      mark_phase <= mark_step;
      mark_table <= mark_phase;
    end
  end

  loop_latency : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) $past(eq_tag.valid, LOOP_LATENCY) |-> mark_table
  );

endmodule
