// ----------------------------------------------------------------------------
// brx_equalizer.sv : T/2-spaced complex LMS equalizer
// ----------------------------------------------------------------------------
module brx_equalizer
  import brx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  sh_data,
  input  brx_tag_t     sh_tag,
  input  logic [153:0] seed_taps,
  input  logic [3:0]   cfg_mu_train,
  input  logic [3:0]   cfg_mu_track,
  input  logic         cfg_adapt,
  input  logic [15:0]  cr_error,
  output logic [19:0]  eq_data,
  output brx_tag_t     eq_tag,
  output logic [153:0] eq_taps,
  output logic         eq_done
);

  // The carrier returns the error of the symbol on eq_data three cycles
  // later, so the samples of a symbol are kept until then.
  localparam int FILTER_LATENCY = 6;
  localparam int ERROR_LATENCY  = 3;
  localparam int UPDATE_WORD    = FILTER_LATENCY + ERROR_LATENCY - 1;
  localparam int WORDS          = UPDATE_WORD + 3;
  localparam int TAG_STAGES     = UPDATE_WORD + 4;
  localparam int GROUPS         = (TAPS + 2) / 3;

  // --------------------------------------------------------------------------
  // Sample words and tags
  // --------------------------------------------------------------------------

  logic [31:0] words [WORDS];
  brx_tag_t    tags [TAG_STAGES];

  always_ff @(posedge clk) begin
    words[0] <= sh_data;
    for (int i = 1; i < WORDS; i++) begin
      words[i] <= words[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < TAG_STAGES; i++) begin
        tags[i] <= '0;
      end
    end else begin
      tags[0] <= sh_tag;
      for (int i = 1; i < TAG_STAGES; i++) begin
        tags[i] <= tags[i - 1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Update control
  // --------------------------------------------------------------------------

  logic       shift_train;
  logic       write_valid;
  logic       write_last;
  logic [3:0] shift;
  logic       write;

  assign shift_train = tags[TAG_STAGES - 2].train;
  assign write_valid = tags[TAG_STAGES - 1].valid;
  assign write_last  = tags[TAG_STAGES - 1].last;
  assign shift       = shift_train ? cfg_mu_train : cfg_mu_track;
  assign write       = write_valid && cfg_adapt;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eq_done <= 1'b0;
    end else begin
      eq_done <= write_valid && write_last;
    end
  end

  // --------------------------------------------------------------------------
  // Taps
  // --------------------------------------------------------------------------

  logic signed [19:0] product_i [TAPS];
  logic signed [19:0] product_q [TAPS];

  // Tap k takes sample 2n + CENTER - k of symbol n, whose word is words[1]
  // in the filter and words[UPDATE_WORD] when its error arrives.
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    localparam int OFFSET = CENTER - k;
    localparam int WORD   = 1 - ((OFFSET + 4) / 2 - 2);
    localparam int HALF   = (OFFSET + 4) % 2;

    logic [21:0] tap;

    brx_eq_tap u_tap (
      .clk           (clk),
      .load          (sh_tag.first),
      .seed          (seed_taps[22 * k +: 22]),
      .filter_sample (words[WORD][16 * HALF +: 16]),
      .update_sample (words[WORD + UPDATE_WORD - 1][16 * HALF +: 16]),
      .error         (cr_error),
      .shift         (shift),
      .write         (write),
      .tap           (tap),
      .product_i     (product_i[k]),
      .product_q     (product_q[k])
    );

    assign eq_taps[22 * k +: 22] = tap;
  end

  if (TAPS < MAX_TAPS) begin : g_unused
    assign eq_taps[153:22 * TAPS] = '0;
  end

  // --------------------------------------------------------------------------
  // Sum of the taps
  // --------------------------------------------------------------------------

  logic signed [21:0] partial_i [GROUPS];
  logic signed [21:0] partial_q [GROUPS];
  logic signed [21:0] group_i [GROUPS];
  logic signed [21:0] group_q [GROUPS];
  logic signed [21:0] total_i;
  logic signed [21:0] total_q;

  // Up to three taps a group, rounding constant in the first
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      partial_i[g] = (g == 0) ? 22'sd128 : 22'sd0;
      partial_q[g] = (g == 0) ? 22'sd128 : 22'sd0;
      for (int k = 3 * g; k < 3 * g + 3 && k < TAPS; k++) begin
        partial_i[g] = partial_i[g] + 22'(product_i[k]);
        partial_q[g] = partial_q[g] + 22'(product_q[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_i[g] <= partial_i[g];
      group_q[g] <= partial_q[g];
    end
  end

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total_i = total_i + group_i[g];
      total_q = total_q + group_q[g];
    end
  end

  function automatic logic [9:0] clip(input logic signed [13:0] value);
    if (value[13:9] != {5{value[13]}}) begin
      return {value[13], {9{~value[13]}}};
    end
    return value[9:0];
  endfunction

  // Output, rounded and saturated
  always_ff @(posedge clk) begin
    eq_data <= {clip(total_q[21:8]), clip(total_i[21:8])};
  end

  assign eq_tag = tags[FILTER_LATENCY - 1];

endmodule
