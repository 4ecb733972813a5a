// ----------------------------------------------------------------------------
// tb_brx_prebuf.sv : replay delay of the preamble buffer
// ----------------------------------------------------------------------------
module tb_brx_prebuf;

  import brx_pkg::*;

  localparam int CYCLES     = 3000;
  localparam int RESET_AT   = 1200;
  localparam int RESET_LEN  = 16;
  localparam int FIRST_RUN  = 4;
  localparam int SECOND_RUN = RESET_AT + RESET_LEN;
  localparam int EXPECTED   = (RESET_AT - FIRST_RUN - REPLAY_DELAY)
                            + (CYCLES - SECOND_RUN - REPLAY_DELAY);

  logic        clk;
  logic        rst_n;
  logic [31:0] fe_data;
  logic [31:0] pb_data;

  logic [31:0] history [CYCLES];
  int          run_start;
  int          passed;
  int          failed;

  brx_prebuf dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .fe_data (fe_data),
    .pb_data (pb_data)
  );

  initial clk = 1'b0;
  always #1 clk = !clk;

  // Inputs change and outputs are checked at the falling edge, so cycle k
  // holds the input of cycle k and the output registered at its start.
  initial begin
    passed    = 0;
    failed    = 0;
    rst_n     = 1'b0;
    fe_data   = '0;
    run_start = 0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // Reset at the start and once in mid-stream
      rst_n = !(cycle < FIRST_RUN || (cycle >= RESET_AT && cycle < SECOND_RUN));
      if (cycle == FIRST_RUN || cycle == SECOND_RUN) begin
        run_start = cycle;
      end

      if (rst_n && cycle >= run_start + REPLAY_DELAY) begin
        if (pb_data === history[cycle - REPLAY_DELAY]) begin
          passed++;
        end else begin
          failed++;
          $error("cycle %0d: pb_data %h, expected %h", cycle, pb_data,
                 history[cycle - REPLAY_DELAY]);
        end
      end

      fe_data        = $urandom;
      history[cycle] = fe_data;
    end

    $display("prebuf: %0d passed, %0d failed", passed, failed);
    if (passed + failed != EXPECTED) begin
      $error("%0d checks made, %0d expected", passed + failed, EXPECTED);
    end
    $finish;
  end

endmodule
