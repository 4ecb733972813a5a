// ----------------------------------------------------------------------------
// tb_brx_ifest.sv : IF estimator against the model's vectors
// ----------------------------------------------------------------------------
module tb_brx_ifest;

  localparam int CYCLES = 6400;

  logic        clk;
  logic        rst_n;
  logic [31:0] fe_data;
  logic        est_start;
  logic [15:0] est_seed;
  logic        est_done;
  logic [15:0] est_offset;
  logic [79:0] vectors [CYCLES];
  string       directory;
  int          errors;
  int          checked;
  int          estimates;

  brx_ifest dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .fe_data    (fe_data),
    .est_start  (est_start),
    .est_seed   (est_seed),
    .est_done   (est_done),
    .est_offset (est_offset)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  initial begin
    logic [3:0]  check;
    logic [3:0]  reset_in;
    logic [3:0]  start_in;
    logic [3:0]  done_expected;
    logic [15:0] offset_expected;

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = ".";
    end
    $readmemh({directory, "/ifest.hex"}, vectors);
    errors    = 0;
    checked   = 0;
    estimates = 0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      {check, reset_in, start_in, est_seed, fe_data, done_expected, offset_expected} = vectors[cycle];
      rst_n     = reset_in[0];
      est_start = start_in[0];
      if (check[0]) begin
        checked++;
        if (est_done) begin
          estimates++;
          $display("cycle %0d: est_offset %0d", cycle, $signed(est_offset));
        end
        if (est_done !== done_expected[0] || est_offset !== offset_expected) begin
          errors++;
          if (errors <= 10) begin
            $display("cycle %0d: est_done %b est_offset %h, expected %b %h",
                     cycle, est_done, est_offset, done_expected[0], offset_expected);
          end
        end
      end
    end

    $display("tb_brx_ifest: %0d cycles checked, %0d estimates, %0d mismatches",
             checked, estimates, errors);
    if (errors != 0 || estimates == 0) begin
      $error("tb_brx_ifest FAIL");
    end else begin
      $display("tb_brx_ifest PASS");
    end
    $finish;
  end

endmodule
