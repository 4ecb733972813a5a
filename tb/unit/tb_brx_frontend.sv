// ----------------------------------------------------------------------------
// tb_brx_frontend.sv : front end against the model's vectors
// ----------------------------------------------------------------------------
module tb_brx_frontend;

  localparam int CYCLES = 3000;

  logic        clk;
  logic        rst_n;
  logic [31:0] adc_data;
  logic [31:0] fe_data;
  logic [71:0] vectors [CYCLES];
  string       directory;
  int          errors;
  int          checked;

  brx_frontend dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .adc_data (adc_data),
    .fe_data  (fe_data)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  initial begin
    logic [3:0]  check;
    logic [3:0]  reset_in;
    logic [31:0] expected;

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = ".";
    end
    $readmemh({directory, "/frontend.hex"}, vectors);
    errors  = 0;
    checked = 0;

    // Inputs change and outputs are compared at the falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      {check, reset_in, adc_data, expected} = vectors[cycle];
      rst_n = reset_in[0];
      if (check[0]) begin
        checked++;
        if (fe_data !== expected) begin
          errors++;
          if (errors <= 10) begin
            $display("cycle %0d: fe_data %h, expected %h", cycle, fe_data, expected);
          end
        end
      end
    end

    $display("tb_brx_frontend: %0d cycles checked, %0d mismatches", checked, errors);
    if (errors != 0 || checked == 0) begin
      $error("tb_brx_frontend FAIL");
    end else begin
      $display("tb_brx_frontend PASS");
    end
    $finish;
  end

endmodule
