// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift through every scan chain of the netlist
// ----------------------------------------------------------------------------
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS      = 43;
  localparam int  RING_CHAIN  = 35;
  localparam real CLK_PERIOD  = 10.0;
  localparam real RING_PERIOD = 13.0;
  localparam real RING_PHASE  = 3.3;
  localparam int  RST_CYCLES  = 16;
  localparam int  MIN_WINDOW  = 64;

  // ------------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic [31:0]  adc_data [8];
  logic         grant_valid;
  logic [63:0]  grant_data;
  logic         grant_ready;
  logic         fec_tvalid;
  logic [127:0] fec_tdata;
  logic [15:0]  fec_tkeep;
  logic         fec_tlast;
  logic [2:0]   fec_tid;
  logic         fec_tuser;
  logic         fec_tready;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic         ring_in_first;
  logic [7:0]   ring_in_data;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic         ring_out_first;
  logic [7:0]   ring_out_data;
  logic         ring_out_ready;
  logic         scan_en;
  logic         scan_mode;
  logic [42:0]  scan_in;
  logic [42:0]  scan_out;

  brx dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc0_data      (adc_data[0]),
    .adc1_data      (adc_data[1]),
    .adc2_data      (adc_data[2]),
    .adc3_data      (adc_data[3]),
    .adc4_data      (adc_data[4]),
    .adc5_data      (adc_data[5]),
    .adc6_data      (adc_data[6]),
    .adc7_data      (adc_data[7]),
    .grant_valid    (grant_valid),
    .grant_data     (grant_data),
    .grant_ready    (grant_ready),
    .fec_tvalid     (fec_tvalid),
    .fec_tdata      (fec_tdata),
    .fec_tkeep      (fec_tkeep),
    .fec_tlast      (fec_tlast),
    .fec_tid        (fec_tid),
    .fec_tuser      (fec_tuser),
    .fec_tready     (fec_tready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------
  // The two clocks run at unrelated periods, so that a chain that mixes them
  // falls out of step.
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // ------------------------------------------------------------------------
  // Expected chains
  // ------------------------------------------------------------------------
  int    flops     [CHAINS];
  int    inverters [CHAINS];
  bit    on_ring   [CHAINS];
  bit    listed    [CHAINS];
  bit    misplaced [CHAINS];
  int    window;

  // One line a chain: index, flops, inverters, clock
  task automatic read_chains();
    string path;
    string line;
    string clock_name;
    int    file;
    int    index;
    int    flop_count;
    int    inverter_count;
    int    missing;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot open %s", path);
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#" || line == "\n") begin
        continue;
      end
      if ($sscanf(line, "%d %d %d %s", index, flop_count, inverter_count, clock_name) != 4
          || index < 0 || index >= CHAINS || flop_count < 1 || inverter_count < 0
          || !(clock_name inside {"clk", "ring_clk"})) begin
        $fatal(1, "scan_shift: %s: unparsed line: %s", path, line);
      end
      if (listed[index]) begin
        $fatal(1, "scan_shift: %s: chain %0d listed twice", path, index);
      end
      listed[index]    = 1'b1;
      flops[index]     = flop_count;
      inverters[index] = inverter_count;
      on_ring[index]   = clock_name == "ring_clk";

      // A chain on the wrong clock still shifts on the clock that it was
      // traced on, so that its contents are checked as well
      if (on_ring[index] != (index == RING_CHAIN)) begin
        $error("scan_shift: chain %0d runs on %s, but only chain %0d may run on ring_clk", index,
               clock_name, RING_CHAIN);
        misplaced[index] = 1'b1;
      end
    end
    $fclose(file);

    missing = 0;
    window  = MIN_WINDOW;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) begin
        $display("scan_shift: chain %0d has no expectation in %s", chain, path);
        missing++;
      end else if (flops[chain] > window) begin
        window = flops[chain];
      end
    end
    if (missing != 0) begin
      $fatal(1, "scan_shift: %0d chains without expectation", missing);
    end
  endtask

  // ------------------------------------------------------------------------
  // Shift and compare
  // ------------------------------------------------------------------------
  // Each chain shifts on its own clock. A bit driven at a falling edge reaches
  // the scan output as many rising edges later as the chain has flops, and is
  // sampled there by the falling edge that drives the next bit.
  bit    shifting;
  int    shifts     [CHAINS];
  int    compared   [CHAINS];
  int    mismatches [CHAINS];
  int    unknowns   [CHAINS];
  bit    history    [CHAINS][$];

  task automatic shift(input int chain);
    logic expected;
    bit   next;

    if (shifts[chain] >= flops[chain] && compared[chain] < window) begin
      expected = history[chain][shifts[chain] - flops[chain]] ^ ((flops[chain] + inverters[chain]) % 2 == 1);
      compared[chain]++;
      if ($isunknown(scan_out[chain])) begin
        if (unknowns[chain] == 0) begin
          $error("%t: scan_out[%0d] is %b after %0d shifts", $realtime, chain, scan_out[chain],
                 shifts[chain]);
        end
        unknowns[chain]++;
      end else if (scan_out[chain] !== expected) begin
        if (mismatches[chain] == 0) begin
          $error("%t: scan_out[%0d] is %b, expected %b, after %0d shifts", $realtime, chain,
                 scan_out[chain], expected, shifts[chain]);
        end
        mismatches[chain]++;
      end
    end

    next = 1'($urandom);
    history[chain].push_back(next);
    scan_in[chain] = next;
    shifts[chain]++;
  endtask

  always @(negedge clk) begin
    if (shifting) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!on_ring[chain]) begin
          shift(chain);
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (shifting) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_ring[chain]) begin
          shift(chain);
        end
      end
    end
  end

  function automatic bit all_compared();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] < window) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string padded(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------
  initial begin
    int limit;
    int passed;
    int failed;

    $timeformat(-9, 1, " ns", 0);
    shifting       = 1'b0;
    rst_n          = 1'b0;
    ring_rst_n     = 1'b0;
    adc_data       = '{default: '0};
    grant_valid    = 1'b0;
    grant_data     = '0;
    fec_tready     = 1'b1;
    ring_in_valid  = 1'b0;
    ring_in_first  = 1'b0;
    ring_in_data   = '0;
    ring_out_ready = 1'b1;
    scan_mode      = 1'b1;
    scan_en        = 1'b1;
    scan_in        = '0;

    read_chains();

    repeat (RST_CYCLES) @(posedge ring_clk);
    @(negedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (RST_CYCLES) @(posedge clk);

    // Fill, then compare one window on every chain
    shifting = 1'b1;
    limit    = 2 * (2 * window + RST_CYCLES);
    for (int cycle = 0; cycle < limit && !all_compared(); cycle++) begin
      @(posedge clk);
    end
    @(posedge clk);
    shifting = 1'b0;

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string result;
      result = "PASS";
      if (misplaced[chain]) begin
        result = "FAIL, wrong clock";
        failed++;
      end else if (compared[chain] < window || mismatches[chain] != 0 || unknowns[chain] != 0) begin
        result = "FAIL";
        failed++;
      end else begin
        passed++;
      end
      $display("scan_shift: %s %5d flops  %s  %s  %5d compared  %5d wrong  %5d unknown  %s",
               padded($sformatf("scan_in[%0d] -> scan_out[%0d]", chain, chain), 28), flops[chain],
               on_ring[chain] ? "ring_clk" : "clk     ",
               (flops[chain] + inverters[chain]) % 2 == 1 ? "inverted" : "in phase", compared[chain],
               mismatches[chain], unknowns[chain], result);
    end
    $display("scan_shift: %0d chains, %0d pass, %0d fail, window %0d shifts after each chain fills",
             CHAINS, passed, failed, window);
    if (failed != 0) begin
      $error("scan_shift: FAIL");
    end else begin
      $display("scan_shift: PASS");
    end
    $finish;
  end

endmodule
