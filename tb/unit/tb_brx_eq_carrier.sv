// ----------------------------------------------------------------------------
// tb_brx_eq_carrier.sv : equalizer and carrier against the model's vectors
// ----------------------------------------------------------------------------
module tb_brx_eq_carrier;
  import brx_pkg::*;

  localparam int MAX_CYCLES   = 16384;
  localparam int RESET_CYCLES = 8;

  logic         clk;
  logic         rst_n;
  logic [31:0]  sh_data;
  brx_tag_t     sh_tag;
  logic [153:0] seed_taps;
  logic [15:0]  seed_drift;
  logic [3:0]   cfg_mu_train;
  logic [3:0]   cfg_mu_track;
  logic         cfg_adapt;
  logic [3:0]   cfg_kp;
  logic [3:0]   cfg_ki;
  logic [6:0]   cfg_pass_limit;
  logic [19:0]  eq_data;
  brx_tag_t     eq_tag;
  logic [153:0] eq_taps;
  logic         eq_done;
  logic [15:0]  cr_error;
  logic [7:0]   cr_soft;
  brx_tag_t     cr_tag;
  logic         cr_lock;
  logic [15:0]  cr_drift;
  logic         cr_done;

  brx_equalizer dut_equalizer (
    .clk          (clk),
    .rst_n        (rst_n),
    .sh_data      (sh_data),
    .sh_tag       (sh_tag),
    .seed_taps    (seed_taps),
    .cfg_mu_train (cfg_mu_train),
    .cfg_mu_track (cfg_mu_track),
    .cfg_adapt    (cfg_adapt),
    .cr_error     (cr_error),
    .eq_data      (eq_data),
    .eq_tag       (eq_tag),
    .eq_taps      (eq_taps),
    .eq_done      (eq_done)
  );

  brx_carrier dut_carrier (
    .clk            (clk),
    .rst_n          (rst_n),
    .eq_data        (eq_data),
    .eq_tag         (eq_tag),
    .seed_drift     (seed_drift),
    .cfg_kp         (cfg_kp),
    .cfg_ki         (cfg_ki),
    .cfg_pass_limit (cfg_pass_limit),
    .cr_soft        (cr_soft),
    .cr_tag         (cr_tag),
    .cr_lock        (cr_lock),
    .cr_drift       (cr_drift),
    .cr_done        (cr_done),
    .cr_error       (cr_error)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [231:0] stimulus [MAX_CYCLES];
  logic [231:0] expected [MAX_CYCLES];
  logic [31:0]  length [1];
  string        folder;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  task automatic drive(input logic [231:0] word);
    sh_data        = word[31:0];
    sh_tag         = word[37:32];
    seed_taps      = word[191:38];
    seed_drift     = word[207:192];
    cfg_mu_train   = word[211:208];
    cfg_mu_track   = word[215:212];
    cfg_adapt      = word[216];
    cfg_kp         = word[220:217];
    cfg_ki         = word[224:221];
    cfg_pass_limit = word[231:225];
  endtask

  // --------------------------------------------------------------------------
  // Comparison, every output in every cycle
  // --------------------------------------------------------------------------

  int errors;
  int checked;

  task automatic compare(input int cycle, input string name, input logic [153:0] actual,
                         input logic [153:0] wanted);
    checked++;
    if (actual !== wanted) begin
      errors++;
      if (errors <= 20) begin
        $display("cycle %0d: %s is %h, model %h", cycle, name, actual, wanted);
      end
    end
  endtask

  task automatic check(input int cycle, input logic [231:0] word);
    compare(cycle, "eq_tag", 154'(eq_tag), 154'(word[21:16]));
    compare(cycle, "cr_tag", 154'(cr_tag), 154'(word[55:50]));
    compare(cycle, "cr_lock", 154'(cr_lock), 154'(word[56]));
    compare(cycle, "cr_done", 154'(cr_done), 154'(word[73]));
    compare(cycle, "eq_done", 154'(eq_done), 154'(word[228]));

    // Datapath registers hold no reset value until the first burst loads them
    if (word[229]) begin
      compare(cycle, "cr_error", 154'(cr_error), 154'(word[15:0]));
      compare(cycle, "eq_data", 154'(eq_data), 154'(word[41:22]));
      compare(cycle, "cr_soft", 154'(cr_soft), 154'(word[49:42]));
      compare(cycle, "cr_drift", 154'(cr_drift), 154'(word[72:57]));
      compare(cycle, "eq_taps", eq_taps, word[227:74]);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit/eq_carrier";
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/cycles.hex"}, length);
    errors  = 0;
    checked = 0;

    rst_n = 1'b0;
    drive('0);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < int'(length[0]); cycle++) begin
      drive(stimulus[cycle]);
      check(cycle, expected[cycle]);
      @(negedge clk);
    end

    if (errors == 0) begin
      $display("PASS: %0d cycles, %0d comparisons, TAPS %0d", length[0], checked, TAPS);
    end else begin
      $error("FAIL: %0d mismatches in %0d comparisons", errors, checked);
    end
    $finish;
  end

endmodule
