// ----------------------------------------------------------------------------
// tb_brx_port.sv : partition smoke test, bursts and ring accesses
// ----------------------------------------------------------------------------
module tb_brx_port;

  import brx_pkg::*;

  localparam int AMPLITUDE = 48;
  localparam int BURSTS    = 3;

  localparam logic [31:0] PORT_ID = 32'h4252_5850;

  typedef struct {
    int          gap;
    logic [7:0]  onu;
    int          length;
  } burst_t;

  burst_t bursts [BURSTS] = '{
    '{20, 8'd4, 600},
    '{64, 8'd4, 512},
    '{64, 8'd6, 530}
  };

  logic        clk;
  logic        rst_n;
  logic [31:0] adc_data;
  logic        burst_start;
  logic [7:0]  burst_onu;
  logic [15:0] burst_length;
  logic        sym_valid;
  logic        sym_first;
  logic        sym_last;
  logic [7:0]  sym_data;
  logic [7:0]  sym_onu;
  logic [15:0] sym_length;
  logic        sym_lock;
  logic        reg_in_valid;
  logic        reg_in_resp;
  logic        reg_in_write;
  logic [3:0]  reg_in_hop;
  logic [7:0]  reg_in_addr;
  logic [31:0] reg_in_data;
  logic        reg_out_valid;
  logic        reg_out_resp;
  logic        reg_out_write;
  logic [3:0]  reg_out_hop;
  logic [7:0]  reg_out_addr;
  logic [31:0] reg_out_data;
  logic [3:0]  scan_out;

  logic [1:0]  symbols [BURSTS][65536];
  logic        preamble [2 * PREAMBLE_LEN];
  int          start_cycle [BURSTS];
  int          now;
  int          passed;
  int          failed;
  int          active;
  int          index;
  int          out_burst;
  int          out_index;
  int          latency;
  int          errors;
  logic [31:0] response;

  brx_port dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .adc_data      (adc_data),
    .burst_start   (burst_start),
    .burst_onu     (burst_onu),
    .burst_length  (burst_length),
    .sym_valid     (sym_valid),
    .sym_first     (sym_first),
    .sym_last      (sym_last),
    .sym_data      (sym_data),
    .sym_onu       (sym_onu),
    .sym_length    (sym_length),
    .sym_lock      (sym_lock),
    .reg_in_valid  (reg_in_valid),
    .reg_in_resp   (reg_in_resp),
    .reg_in_write  (reg_in_write),
    .reg_in_hop    (reg_in_hop),
    .reg_in_addr   (reg_in_addr),
    .reg_in_data   (reg_in_data),
    .reg_out_valid (reg_out_valid),
    .reg_out_resp  (reg_out_resp),
    .reg_out_write (reg_out_write),
    .reg_out_hop   (reg_out_hop),
    .reg_out_addr  (reg_out_addr),
    .reg_out_data  (reg_out_data),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  initial clk = 1'b0;
  always #1 clk = !clk;

  task automatic check(input string what, input logic ok);
    if (ok === 1'b1) begin
      passed++;
    end else begin
      failed++;
      $error("cycle %0d: %s", now, what);
    end
  endtask

  // Four real samples of one symbol at the IF of fs/4, bit 1 sends -1
  function automatic logic [31:0] adc_word(input logic [1:0] bits);
    logic signed [7:0] i_value;
    logic signed [7:0] q_value;
    i_value = bits[0] ? -8'(AMPLITUDE) : 8'(AMPLITUDE);
    q_value = bits[1] ? -8'(AMPLITUDE) : 8'(AMPLITUDE);
    return {q_value, -i_value, -q_value, i_value};
  endfunction

  // ----------------------------------------------------------------------------
  // Ring access through the stop, two cycles from input to output
  // ----------------------------------------------------------------------------

  task automatic ring(input logic write, input logic [3:0] hop, input logic [7:0] addr,
                      input logic [31:0] data);
    reg_in_valid = 1'b1;
    reg_in_resp  = 1'b0;
    reg_in_write = write;
    reg_in_hop   = hop;
    reg_in_addr  = addr;
    reg_in_data  = data;
    @(negedge clk);
    reg_in_valid = 1'b0;
    @(negedge clk);
    check("ring packet after two cycles", reg_out_valid && reg_out_write == write
          && reg_out_addr == addr && reg_out_hop == (hop == 0 ? 4'd0 : hop - 4'd1)
          && reg_out_resp == (hop == 0));
    response = reg_out_data;
    @(negedge clk);
    check("one ring packet", !reg_out_valid);
  endtask

  task automatic read_reg(input logic [7:0] addr, input logic [31:0] want);
    ring(1'b0, 4'd0, addr, 32'h0);
    check($sformatf("register %h reads %h, expected %h", addr, response, want),
          response == want);
  endtask

  // ----------------------------------------------------------------------------
  // Decision monitor
  // ----------------------------------------------------------------------------

  always @(negedge clk) begin
    if (rst_n) begin
      check("control outputs known after reset",
            !$isunknown({sym_valid, sym_first, sym_last, sym_lock, reg_out_valid, scan_out}));
    end
    if (rst_n && sym_valid) begin
      if (sym_first) begin
        out_index = 256;
        errors    = 0;
        if (out_burst == 0) begin
          latency = now - start_cycle[0];
        end
        check($sformatf("first decision of burst %0d after %0d cycles, burst 0 after %0d",
                        out_burst, now - start_cycle[out_burst], latency),
              now - start_cycle[out_burst] == latency);
      end
      check($sformatf("ONU %0d and length %0d of burst %0d", sym_onu, sym_length, out_burst),
            sym_onu == bursts[out_burst].onu && sym_length == 16'(bursts[out_burst].length));
      if (sym_data[3] != symbols[out_burst][out_index][0]
          || sym_data[7] != symbols[out_burst][out_index][1]) begin
        errors++;
      end
      check($sformatf("last flag of burst %0d symbol %0d", out_burst, out_index),
            sym_last == (out_index == bursts[out_burst].length - 1));
      if (sym_last) begin
        $display("burst %0d: lock %b, %0d decision errors in %0d payload symbols", out_burst,
                 sym_lock, errors, bursts[out_burst].length - 256);
        check($sformatf("burst %0d passes", out_burst), sym_lock);
        check($sformatf("burst %0d decisions", out_burst), errors == 0);
        out_burst++;
      end
      out_index++;
    end
    now++;
  end

  // ----------------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------------

  initial begin
    logic [15:0] last_value;
    passed       = 0;
    failed       = 0;
    now          = 0;
    out_burst    = 0;
    out_index    = 0;
    errors       = 0;
    latency      = 0;
    rst_n        = 1'b0;
    adc_data     = '0;
    burst_start  = 1'b0;
    burst_onu    = '0;
    burst_length = '0;
    reg_in_valid = 1'b0;
    reg_in_resp  = 1'b0;
    reg_in_write = 1'b0;
    reg_in_hop   = '0;
    reg_in_addr  = '0;
    reg_in_data  = '0;

    // Known preamble, then random payload
    for (int i = 0; i < 2 * PREAMBLE_LEN; i++) begin
      preamble[i] = (i < 9) ? 1'b1 : preamble[i - 9] ^ preamble[i - 5];
    end
    for (int b = 0; b < BURSTS; b++) begin
      for (int n = 0; n < bursts[b].length; n++) begin
        symbols[b][n] = (n < PREAMBLE_LEN) ? {preamble[2 * n + 1], preamble[2 * n]}
                                           : 2'($urandom);
      end
    end

    // Assertions wait for the partition's own reset register
    $assertoff;
    repeat (16) @(negedge clk);
    $asserton;
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Registers after reset
    read_reg(8'h00, PORT_ID);
    read_reg(8'h01, 32'(1 << 24) | 32'(PASS_LIMIT_RESET) << 16 | 32'(KI_RESET) << 12
                    | 32'(KP_RESET) << 8 | 32'(MU_TRACK_RESET) << 4 | 32'(MU_TRAIN_RESET));
    ring(1'b0, 4'd5, 8'h00, 32'h1234_5678);
    check("passing packet keeps its data", response == 32'h1234_5678);

    // Bursts, the second for the same ONU at the minimum gap
    for (int b = 0; b < BURSTS; b++) begin
      repeat (bursts[b].gap) @(negedge clk);
      start_cycle[b] = now;
      burst_start    = 1'b1;
      burst_onu      = bursts[b].onu;
      burst_length   = 16'(bursts[b].length);
      for (int n = 0; n < bursts[b].length; n++) begin
        adc_data = adc_word(symbols[b][n]);
        @(negedge clk);
        burst_start = 1'b0;
      end
      adc_data = '0;
    end
    repeat (400) @(negedge clk);
    check("every burst delivered", out_burst == BURSTS);
    check("scan outputs low", scan_out == 4'd0);

    // Counters and records
    read_reg(8'h02, 32'(BURSTS));
    read_reg(8'h03, 32'(BURSTS));
    read_reg(8'h04, 32'd0);
    ring(1'b0, 4'd0, 8'h05, 32'h0);
    last_value = response[15:0];
    $display("LAST %h", response);
    ring(1'b1, 4'd0, 8'h08, 32'h0000_0106);
    repeat (4) @(negedge clk);
    read_reg(8'h08, 32'h0002_0006);
    ring(1'b0, 4'd0, 8'h13, 32'h0);
    check("stored offset of the last burst", response[29:14] == last_value);
    ring(1'b1, 4'd0, 8'h08, 32'h0000_0109);
    repeat (4) @(negedge clk);
    read_reg(8'h08, 32'h0000_0009);

    $display("port: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
