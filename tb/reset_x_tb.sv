// ----------------------------------------------------------------------------
// reset_x_tb.sv : no unknown control output after reset
// ----------------------------------------------------------------------------
module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter  int  RST_CYCLES       = 64;
  parameter  int  RING_RST_CYCLES  = 8;
  localparam real CLK_PERIOD       = 1.0;
  localparam real RING_PERIOD      = 10.0;
  localparam real RING_PHASE       = 3.3;
  localparam int  SETTLE_CYCLES    = 1000;
  localparam int  AFTER_CYCLES     = 300;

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
  // Partition outputs
  // ------------------------------------------------------------------------
  // Named one by one, since the partitions are separate instances and a
  // netlist keeps only their port names.
  logic [7:0] sym_valid;
  logic [7:0] sym_first;
  logic [7:0] sym_last;
  logic [7:0] reg_out_valid;

  assign sym_valid = {dut.u_port7.sym_valid, dut.u_port6.sym_valid,
                      dut.u_port5.sym_valid, dut.u_port4.sym_valid,
                      dut.u_port3.sym_valid, dut.u_port2.sym_valid,
                      dut.u_port1.sym_valid, dut.u_port0.sym_valid};
  assign sym_first = {dut.u_port7.sym_first, dut.u_port6.sym_first,
                      dut.u_port5.sym_first, dut.u_port4.sym_first,
                      dut.u_port3.sym_first, dut.u_port2.sym_first,
                      dut.u_port1.sym_first, dut.u_port0.sym_first};
  assign sym_last  = {dut.u_port7.sym_last, dut.u_port6.sym_last,
                      dut.u_port5.sym_last, dut.u_port4.sym_last,
                      dut.u_port3.sym_last, dut.u_port2.sym_last,
                      dut.u_port1.sym_last, dut.u_port0.sym_last};
  assign reg_out_valid = {dut.u_port7.reg_out_valid, dut.u_port6.reg_out_valid,
                          dut.u_port5.reg_out_valid, dut.u_port4.reg_out_valid,
                          dut.u_port3.reg_out_valid, dut.u_port2.reg_out_valid,
                          dut.u_port1.reg_out_valid, dut.u_port0.reg_out_valid};

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------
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
  // Checks
  // ------------------------------------------------------------------------
  logic checking;
  int   core_checks;
  int   ring_checks;
  int   unknown_samples;

  int  unknown_count [string];
  real unknown_first [string];
  real unknown_last  [string];

  task automatic expect_known(input string name, input logic [15:0] value);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        unknown_first[name] = $realtime;
        $error("%t: %s is %b", $realtime, name, value);
      end
      unknown_count[name]++;
      unknown_last[name] = $realtime;
    end
  endtask

  // Sampled half a cycle after each edge, clear of the edges of both clocks
  always @(negedge clk) begin
    if (checking) begin
      core_checks++;
      expect_known("grant_ready", 16'(grant_ready));
      expect_known("fec_tvalid", 16'(fec_tvalid));
      expect_known("fec_tlast", 16'(fec_tlast));
      expect_known("fec_tuser", 16'(fec_tuser));
      expect_known("fec_tkeep", fec_tkeep);
      expect_known("fec_tid", 16'(fec_tid));
      expect_known("sym_valid", 16'(sym_valid));
      expect_known("sym_first", 16'(sym_first));
      expect_known("sym_last", 16'(sym_last));
      expect_known("reg_out_valid", 16'(reg_out_valid));
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_checks++;
      expect_known("ring_in_ready", 16'(ring_in_ready));
      expect_known("ring_out_valid", 16'(ring_out_valid));
      expect_known("ring_out_first", 16'(ring_out_first));
    end
  end

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------
  // Data inputs stay unknown throughout, so that no control output can hide
  // an unknown that comes from them.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    checking       = 1'b0;
    core_checks    = 0;
    ring_checks    = 0;
    unknown_samples = 0;

    rst_n          = 1'b0;
    ring_rst_n     = 1'b0;
    adc_data       = '{default: 'x};
    grant_valid    = 1'b0;
    grant_data     = 'x;
    fec_tready     = 1'b1;
    ring_in_valid  = 1'b0;
    ring_in_first  = 1'b0;
    ring_in_data   = 'x;
    ring_out_ready = 1'b1;
    scan_en        = 1'b0;
    scan_mode      = 1'b0;
    scan_in        = 'x;

    // Both resets from power-up, each at its minimum length
    fork
      begin
        repeat (RST_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RST_CYCLES) @(posedge ring_clk);
        #(RING_PERIOD / 4.0);
        ring_rst_n = 1'b1;
      end
    join
    checking = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);

    // Core reset alone
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RST_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (AFTER_CYCLES) @(posedge clk);

    // Ring reset alone
    @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
    ring_rst_n = 1'b0;
    repeat (RING_RST_CYCLES) @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
    ring_rst_n = 1'b1;
    repeat (AFTER_CYCLES) @(posedge clk);

    checking = 1'b0;
    $display("reset_x: %0d clk and %0d ring_clk samples, %0d unknown", core_checks,
             ring_checks, unknown_samples);
    if (core_checks < SETTLE_CYCLES + 2 * AFTER_CYCLES || ring_checks < SETTLE_CYCLES / 10) begin
      $error("reset_x: too few samples");
    end
    foreach (unknown_count[name]) begin
      $display("  %s unknown in %0d samples from %t to %t", name, unknown_count[name],
               unknown_first[name], unknown_last[name]);
    end
    if (unknown_samples != 0) begin
      $error("reset_x: FAIL");
    end else begin
      $display("reset_x: PASS");
    end
    $finish;
  end

endmodule
