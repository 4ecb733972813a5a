// ----------------------------------------------------------------------------
// tb_brx_shifter.sv : frequency shifter against the model's vectors
// ----------------------------------------------------------------------------
module tb_brx_shifter;
  import brx_pkg::*;

  localparam int CYCLES = 3000;

  logic        clk;
  logic        rst_n;
  logic [31:0] pb_data;
  brx_tag_t    pb_tag;
  logic [15:0] sh_offset;
  logic [31:0] sh_data;
  brx_tag_t    sh_tag;
  logic [103:0] vectors [CYCLES];
  string       directory;
  int          errors;
  int          checked;

  brx_shifter dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pb_data   (pb_data),
    .pb_tag    (pb_tag),
    .sh_offset (sh_offset),
    .sh_data   (sh_data),
    .sh_tag    (sh_tag)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  initial begin
    logic [3:0]  check;
    logic [3:0]  reset_in;
    logic [7:0]  tag_in;
    logic [31:0] expected;
    logic [7:0]  tag_expected;

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = ".";
    end
    $readmemh({directory, "/shifter.hex"}, vectors);
    errors  = 0;
    checked = 0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      {check, reset_in, tag_in, sh_offset, pb_data, expected, tag_expected} = vectors[cycle];
      rst_n  = reset_in[0];
      pb_tag = brx_tag_t'(tag_in[5:0]);
      if (check[0]) begin
        checked++;
        if (sh_data !== expected || sh_tag !== brx_tag_t'(tag_expected[5:0])) begin
          errors++;
          if (errors <= 10) begin
            $display("cycle %0d: sh_data %h sh_tag %b, expected %h %b",
                     cycle, sh_data, sh_tag, expected, tag_expected[5:0]);
          end
        end
      end
    end

    $display("tb_brx_shifter: %0d cycles checked, %0d mismatches", checked, errors);
    if (errors != 0 || checked == 0) begin
      $error("tb_brx_shifter FAIL");
    end else begin
      $display("tb_brx_shifter PASS");
    end
    $finish;
  end

endmodule
