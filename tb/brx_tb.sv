// ----------------------------------------------------------------------------
// brx_tb.sv : self-checking top-level testbench of brx
// ----------------------------------------------------------------------------
module brx_tb;

  localparam string CASES = "tests/cases/";

  // Info words written by the case generator
  localparam int INFO_M0           = 0;
  localparam int INFO_SEGMENTS     = 1;
  localparam int INFO_BEATS        = 2;
  localparam int INFO_BURSTS       = 3;
  localparam int INFO_DESCS        = 4;
  localparam int INFO_REGS         = 5;
  localparam int INFO_RECS         = 6;
  localparam int INFO_FLAGS        = 7;
  localparam int INFO_WINDOW_START = 8;
  localparam int INFO_WINDOW_LEN   = 9;
  localparam int INFO_END          = 10;
  localparam int INFO_WATCHDOG     = 11;
  localparam int INFO_CTRL         = 12;
  localparam int INFO_PARAM        = 16;

  localparam logic [3:0] TOP = 4'd8;

  // Top registers
  localparam logic [7:0] TOP_ID      = 8'h00;
  localparam logic [7:0] TIME        = 8'h01;
  localparam logic [7:0] LEAD_MIN    = 8'h02;
  localparam logic [7:0] WINDOW      = 8'h03;
  localparam logic [7:0] TIME_SET    = 8'h04;
  localparam logic [7:0] DROP_TYPE   = 8'h0e;
  localparam logic [7:0] FEC_DROP0   = 8'h10;

  // Port registers
  localparam logic [7:0] PORT_ID     = 8'h00;
  localparam logic [7:0] CTRL        = 8'h01;
  localparam logic [7:0] BURSTS      = 8'h02;
  localparam logic [7:0] FAILS       = 8'h04;
  localparam logic [7:0] LAST        = 8'h05;
  localparam logic [7:0] REC_CMD     = 8'h08;
  localparam logic [7:0] REC_DATA0   = 8'h10;

  localparam logic [31:0] TOP_ID_VALUE  = 32'h42525801;
  localparam logic [31:0] PORT_ID_VALUE = 32'h42525850;

  localparam int RST_CYCLES      = 64;
  localparam int RING_RST_CYCLES = 8;
  localparam real RING_PERIOD_NS = 9.97;

  // 200 ring_clk periods are 1994 clk periods, so ring accesses started that
  // far apart meet the same phase between the two clocks
  localparam int PHASE_SLOT = 200;
  localparam int COUNT_MAX  = 16'hffff;

  localparam logic [7:0] BEAT_CUT = 8'h08;

  // Falls of rst_n after a read of the top, in clk cycles after the request
  // was sent. Ack stands from 39 to 67, and the margins cover a ring_clk
  // period of phase.
  localparam int ACK_FIRST = 28;
  localparam int ACK_LAST  = 78;

  // atan(2^-i) in units of 2^-16 turn
  localparam int CORDIC_ANGLE [14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};

  // ----------------------------------------------------------------------------
  // Clocks, resets and the design
  // ----------------------------------------------------------------------------

  real          clk_half_ns;
  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic [31:0]  cycle;
  logic [31:0]  m0;
  logic [31:0]  now;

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
  logic         ring_in_valid;
  logic         ring_in_first;
  logic [7:0]   ring_in_data;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic         ring_out_first;
  logic [7:0]   ring_out_data;
  logic         ring_out_ready;
  logic [42:0]  scan_out;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    clk_half_ns = period_ns / 2.0;
    clk = 1'b0;
    forever #(clk_half_ns * 1ns) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(0.37ns);
    forever #(RING_PERIOD_NS / 2.0 * 1ns) ring_clk = ~ring_clk;
  end

  initial begin
    cycle = 32'd0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 32'd1;
  end

  // Counter value of the current cycle, once the time base follows the bench
  assign now = m0 + cycle;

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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  brx_tb_adc u_adc (
    .clk      (clk),
    .now      (now),
    .adc_data (adc_data)
  );

  brx_tb_grant u_grant (
    .clk         (clk),
    .now         (now),
    .grant_valid (grant_valid),
    .grant_data  (grant_data),
    .grant_ready (grant_ready)
  );

  brx_tb_fec u_fec (
    .clk        (clk),
    .now        (now),
    .fec_tvalid (fec_tvalid),
    .fec_tdata  (fec_tdata),
    .fec_tkeep  (fec_tkeep),
    .fec_tlast  (fec_tlast),
    .fec_tid    (fec_tid),
    .fec_tuser  (fec_tuser),
    .fec_tready (fec_tready)
  );

  brx_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready)
  );

  // ----------------------------------------------------------------------------
  // Case data and common checks
  // ----------------------------------------------------------------------------

  string        test;
  string        stem;
  logic [31:0]  info [64];
  logic [63:0]  regs [512];
  logic [223:0] recs [64];
  int           errors;
  int           printed;
  int           access_cycles;
  int           ready_delay;

  task automatic fail(input string text);
    errors++;
    if (printed < 60) begin
      $display("ERROR %s (cycle %0d, time %h)", text, cycle, now);
      printed++;
    end
  endtask

  function automatic logic [31:0] param(input int index);
    return info[INFO_PARAM + index];
  endfunction

  task automatic load_case();
    stem = {CASES, test};
    $readmemh({stem, ".info.hex"}, info);
    $readmemh({stem, ".reg.hex"}, regs);
    $readmemh({stem, ".rec.hex"}, recs);
    m0 = info[INFO_M0];
    u_adc.load(stem, int'(info[INFO_SEGMENTS]));
    u_grant.load(stem, int'(info[INFO_DESCS]));
    u_fec.load(stem, int'(info[INFO_BEATS]), int'(info[INFO_BURSTS]));
    u_fec.window_start  = info[INFO_WINDOW_START];
    u_fec.window_length = int'(info[INFO_WINDOW_LEN]);
    if ((info[INFO_FLAGS] & 32'd1) == 0 && info[INFO_BEATS] != 0) begin
      fail("the case was generated without the datapath models, so decisions go unchecked");
    end
  endtask

  task automatic wait_until(input logic [31:0] time_value);
    while ($signed(now - time_value) < 0) begin
      @(negedge clk);
    end
  endtask

  // Phases of a run start at fixed times, so a late phase is a failure
  task automatic on_schedule(input logic [31:0] time_value, input string what);
    if ($signed(now - time_value) > 0) begin
      fail($sformatf("%s finished %0d cycles after its slot", what, now - time_value));
    end
  endtask

  task automatic reg_read(input logic [3:0] unit, input logic [7:0] addr, output logic [31:0] value);
    logic error;
    logic ok;
    int   started;
    started = cycle;
    u_ring.access(1'b0, unit, addr, 32'd0, value, error, ok);
    access_cycles = cycle - started;
    if (!ok) begin
      fail($sformatf("no response to a read of unit %0d address %h", unit, addr));
    end else if (error) begin
      fail($sformatf("error response to a read of unit %0d address %h", unit, addr));
    end
  endtask

  task automatic reg_write(input logic [3:0] unit, input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] value;
    logic        error;
    logic        ok;
    u_ring.access(1'b1, unit, addr, data, value, error, ok);
    if (!ok) begin
      fail($sformatf("no response to a write of unit %0d address %h", unit, addr));
    end else if (error || value != data) begin
      fail($sformatf("write response of unit %0d address %h: error %0d data %h", unit, addr,
                     error, value));
    end
  endtask

  task automatic expect_reg(input logic [3:0] unit, input logic [7:0] addr,
                            input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(unit, addr, value);
    if (value !== expected) begin
      fail($sformatf("%s (unit %0d, %h) reads %h, expected %h", name, unit, addr, value, expected));
    end
  endtask

  task automatic check_regs(input int checkpoint);
    for (int i = 0; i < int'(info[INFO_REGS]); i++) begin
      if (regs[i][63:56] == 8'(checkpoint)) begin
        expect_reg(regs[i][51:48], regs[i][47:40], regs[i][31:0], "register");
      end
    end
  endtask

  // Record commands, polled until busy clears
  task automatic record_command(input logic [3:0] port, input logic [9:0] command,
                                output logic [31:0] value);
    reg_write(port, REC_CMD, {22'd0, command});
    for (int poll = 0; poll < 8; poll++) begin
      reg_read(port, REC_CMD, value);
      if (!value[16]) begin
        if (value[7:0] != command[7:0]) begin
          fail($sformatf("REC_CMD of port %0d reads ONU %h after a command for %h", port,
                         value[7:0], command[7:0]));
        end
        return;
      end
    end
    fail($sformatf("record command %h of port %0d still busy", command, port));
  endtask

  task automatic record_read(input logic [3:0] port, input logic [7:0] onu,
                             output logic [191:0] record, output logic valid);
    logic [31:0] value;
    record_command(port, {2'd1, onu}, value);
    valid = value[17];
    for (int i = 0; i < 6; i++) begin
      reg_read(port, REC_DATA0 + 8'(i), value);
      record[32*i +: 32] = value;
    end
  endtask

  task automatic record_write(input logic [3:0] port, input logic [7:0] onu,
                              input logic [191:0] record);
    logic [31:0] value;
    for (int i = 0; i < 6; i++) begin
      reg_write(port, REC_DATA0 + 8'(i), record[32*i +: 32]);
    end
    record_command(port, {2'd2, onu}, value);
  endtask

  function automatic int find_record(input int checkpoint, input int port, input int onu);
    for (int i = 0; i < int'(info[INFO_RECS]); i++) begin
      if (recs[i][223:216] == 8'(checkpoint) && recs[i][215:208] == 8'(port)
          && recs[i][207:200] == 8'(onu)) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic check_records(input int checkpoint);
    logic [191:0] record;
    logic         valid;
    for (int i = 0; i < int'(info[INFO_RECS]); i++) begin
      if (recs[i][223:216] == 8'(checkpoint)) begin
        record_read(recs[i][211:208], recs[i][207:200], record, valid);
        if (valid != recs[i][192]) begin
          fail($sformatf("port %0d ONU %h: valid bit %0d, expected %0d", recs[i][215:208],
                         recs[i][207:200], valid, recs[i][192]));
        end else if (valid && record != recs[i][191:0]) begin
          fail($sformatf("port %0d ONU %h: record %h, expected %h", recs[i][215:208],
                         recs[i][207:200], record, recs[i][191:0]));
        end
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Bursts made by the bench
  // ----------------------------------------------------------------------------

  function automatic logic [63:0] grant_word(input int port, input logic [7:0] onu,
                                             input logic [15:0] length, input logic [31:0] start);
    return {2'b00, 3'd0, 3'(port), onu, length, start};
  endfunction

  // IF estimate of a burst whose odd samples are all zero. The Hilbert filter
  // then gives 0, so s0 of symbol n is its first sample, and the estimate
  // follows from the correlation, normalization and CORDIC alone.
  function automatic logic [15:0] if_estimate(input logic signed [7:0] s0 [128],
                                              input logic [15:0] seed);
    logic [255:0] bits;
    logic [1:0]   quadrant [128];
    int           x;
    int           y;
    int           z;
    int           x_next;
    int           ones;
    int           top;
    int           shift;
    logic [13:0]  residual;

    // preamble quadrants
    bits = '1;
    for (int i = 9; i < 256; i++) begin
      bits[i] = bits[i - 9] ^ bits[i - 5];
    end
    for (int n = 0; n < 128; n++) begin
      quadrant[n] = {bits[2 * n + 1], bits[2 * n] ^ bits[2 * n + 1]};
    end

    // lag-4 correlation
    x = 0;
    y = 0;
    for (int n = 4; n < 128; n++) begin
      case (2'(quadrant[n - 4] - quadrant[n]))
        2'd0: x += int'(s0[n]) * int'(s0[n - 4]);
        2'd1: y += int'(s0[n]) * int'(s0[n - 4]);
        2'd2: x -= int'(s0[n]) * int'(s0[n - 4]);
        default: y -= int'(s0[n]) * int'(s0[n - 4]);
      endcase
    end

    // normalization and fold
    ones = (x ^ (x >>> 31)) | (y ^ (y >>> 31));
    top  = 0;
    for (int i = 0; i < 32; i++) begin
      if (ones[i]) begin
        top = i;
      end
    end
    shift = top > 12 ? top - 12 : 0;
    x = x >>> shift;
    y = y >>> shift;
    z = 2;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32'h8002;
    end

    // CORDIC
    for (int i = 0; i < 14; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y      = y - (x >>> i);
        z      = z + CORDIC_ANGLE[i];
      end else begin
        x_next = x - (y >>> i);
        y      = y + (x >>> i);
        z      = z - CORDIC_ANGLE[i];
      end
      x = x_next;
    end

    residual = 14'((z & 32'hffff) >> 2) - 14'(seed);
    return seed + 16'(signed'(residual));
  endfunction

  // A burst of a new ONU, seeded with offset 0, whose first 128 symbols carry
  // the samples s0
  task automatic sample_burst(input int port, input logic [7:0] onu, input logic [31:0] offer,
                              input logic [31:0] start, input logic [15:0] length,
                              input logic signed [7:0] s0 [128], output logic [15:0] estimate);
    logic [31:0] words [$];
    for (int n = 0; n < 128; n++) begin
      words.push_back({24'd0, s0[n]});
    end
    u_adc.add_segment(port, start, words);
    u_fec.add_burst(port, start, length, onu, 8'h00);
    u_grant.insert(offer, grant_word(port, onu, length, start));
    estimate = if_estimate(s0, 16'd0);
  endtask

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  // Ports at the last fall of each reset, and the edge after it from which a
  // valid output that its ready held at the fall is low (-1 if none was held)
  logic grant_ready_at_fall;
  logic ring_in_ready_at_fall;
  int   fec_tvalid_low_edge;
  int   ring_out_valid_low_edge;

  // rst_n alone for its minimum length; the block's outputs stay quiet while it acts
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_hold();
  endtask

  // rst_n has just fallen at a negedge of clk, so sample i is taken between
  // the edges i and i + 1 after the fall. The scheduler executes its reset at
  // the third edge, so grant_ready must be low from the second on.
  task automatic core_reset_hold();
    logic [31:0] release_time;
    grant_ready_at_fall = grant_ready;
    fec_tvalid_low_edge = fec_tvalid && !fec_tready ? 0 : -1;
    for (int i = 0; i < RST_CYCLES; i++) begin
      if (i == 8) begin
        u_fec.reset_event();
      end
      if (fec_tvalid && fec_tvalid_low_edge == i) begin
        fec_tvalid_low_edge = i + 1;
      end
      if (i >= 2 && grant_ready) begin
        fail($sformatf("grant_ready high before clk edge %0d after rst_n fell", i + 1));
      end
      if (i >= 3 && fec_tvalid) begin
        fail($sformatf("fec_tvalid high before clk edge %0d after rst_n fell", i + 1));
      end
      @(negedge clk);
    end
    rst_n = 1'b1;
    release_time = now;
    u_fec.slot_origin = release_time + 32'd12;
    u_fec.slot_low    = u_fec.low_total;
    fork
      begin
        while (!grant_ready && now - release_time < 64) begin
          @(negedge clk);
        end
        ready_delay = int'(now - release_time);
        check_ready_delay();
      end
    join_none
  endtask

  // grant_ready rises after the fifth clk edge after the release
  task automatic check_ready_delay();
    if (ready_delay != 5) begin
      fail($sformatf("grant_ready rises %0d cycles after the release of rst_n, not 5", ready_delay));
    end
  endtask

  // ring_rst_n alone for its minimum length; the grant stream stays open
  task automatic ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_reset_hold(1'b1);
  endtask

  // Sample i is taken between the ring_clk edges i and i + 1 after the fall,
  // and the node executes its reset at the third
  task automatic ring_reset_hold(input logic alone);
    ring_in_ready_at_fall   = ring_in_ready;
    ring_out_valid_low_edge = ring_out_valid && !ring_out_ready ? 0 : -1;
    for (int i = 0; i < RING_RST_CYCLES; i++) begin
      if (ring_out_valid && ring_out_valid_low_edge == i) begin
        ring_out_valid_low_edge = i + 1;
      end
      if (i >= 2 && ring_in_ready) begin
        fail($sformatf("ring_in_ready high before ring_clk edge %0d after ring_rst_n fell", i + 1));
      end
      if (i >= 3 && ring_out_valid) begin
        fail($sformatf("ring_out_valid high before ring_clk edge %0d after ring_rst_n fell", i + 1));
      end
      if (alone && rst_n && !grant_valid && !grant_ready) begin
        fail("grant_ready low while ring_rst_n acts alone");
      end
      @(negedge ring_clk);
    end
    ring_rst_n = 1'b1;
  endtask

  // Both resets fall together at a negedge of clk, which lies at least
  // 3.9 ns before the next ring_clk edge, so neither count of edges is in doubt
  task automatic both_reset();
    @(negedge ring_clk);
    @(negedge clk);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    fork
      core_reset_hold();
      ring_reset_hold(1'b0);
    join
  endtask

  // The ring side comes out of reset on its own, while the run goes on. The
  // outputs are judged only once the resets have reached every register,
  // because the first cycles after power-up show the random start state.
  task automatic start_run(input int core_cycles, input int ring_cycles);
    logic [31:0] release_time;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (4) @(negedge ring_clk);
        u_ring.flush();
        u_ring.armed = 1'b1;
        repeat (ring_cycles - 4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join_none
    repeat (8) @(negedge clk);
    u_fec.armed = 1'b1;
    repeat (core_cycles - 8) @(negedge clk);
    wait (u_ring.armed);

    // Assertions start once both resets have reached every register, since a
    // gate-level run begins from a random state
    $asserton;
    rst_n = 1'b1;
    release_time = now;
    u_fec.slot_origin = release_time + 32'd12;
    u_fec.slot_low    = u_fec.low_total;
    while (!grant_ready && now - release_time < 1000) begin
      @(negedge clk);
    end
    ready_delay = int'(now - release_time);
    check_ready_delay();
  endtask

  task automatic drain();
    wait_until(info[INFO_END]);
    for (int i = 0; i < 2000 && !u_fec.done(); i++) begin
      @(negedge clk);
    end
  endtask

  task automatic dump_top();
    logic [31:0] value;
    for (int a = 0; a <= 8'h17; a++) begin
      if (a < 5 || a >= 8 && a != 8'h0f) begin
        reg_read(TOP, 8'(a), value);
        $display("top register %h = %h", a, value);
      end
    end
  endtask

  task automatic finish_run();
    if (u_fec.trace) begin
      dump_top();
    end
    if (u_ring.stray_bytes != 0) begin
      fail($sformatf("%0d ring bytes left the block outside a message", u_ring.stray_bytes));
    end
    u_fec.final_check();
    errors += u_fec.errors + u_ring.errors;
    if (u_fec.latency_max > 0) begin
      $display("latency from adc to fec_tdata: %0d to %0d cycles over the bursts",
               u_fec.latency_min, u_fec.latency_max);
    end
    $display("%0d beats checked, %0d errors", u_fec.transferred, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ----------------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------------

  task automatic run_workload();
    real figure;
    u_grant.play();
    drain();
    figure = real'(u_fec.window_symbols) / real'(u_fec.window_length);
    $display("FIGURE symbols_per_cycle %0.3f", figure);
    if (u_fec.window_low != 0) begin
      fail("fec_tready was low in the throughput window");
    end
    if (figure < 7.9) begin
      fail($sformatf("symbols_per_cycle %0.3f below 7.9", figure));
    end

    // The model marks every soft bit that lay beyond -7 or +7 before the clip
    for (int k = 0; k < 8; k++) begin
      $display("port %0d: %0d soft bits below -7 and %0d above +7 before the clip, %0d sent as -7 and %0d as +7",
               k, u_fec.below[k], u_fec.above[k], u_fec.below_sent[k], u_fec.above_sent[k]);
      if (u_fec.below[k] == 0 || u_fec.above[k] == 0) begin
        fail($sformatf("port %0d: %0d soft bits below -7 and %0d above +7, so the clip goes untested",
                       k, u_fec.below[k], u_fec.above[k]));
      end
      if (u_fec.below_sent[k] != u_fec.below[k] || u_fec.above_sent[k] != u_fec.above[k]) begin
        fail($sformatf("port %0d: %0d of %0d soft bits below -7 sent as -7, %0d of %0d above +7 as +7",
                       k, u_fec.below_sent[k], u_fec.below[k], u_fec.above_sent[k], u_fec.above[k]));
      end
    end
  endtask

  // Bursts of the bench on the idle ports beside the case. In the two weak
  // correlations, -14 - 621j and 1 - 610j, the CORDIC magnitude reaches 1024
  // in iteration 9 with y near zero, so that one carry there decides the last
  // four iterations. The ramp needs a normalization shift. The payloads of
  // 257, 345 and 274 decisions end in partial beats of both fill parities.
  task automatic run_plain();
    logic signed [7:0] s0 [128];
    logic [15:0]       estimate [3];
    int                port [3] = '{0, 6, 2};

    s0 = '{default: 8'sd0};
    s0[6]  = 8'sd1;
    s0[10] = 8'sd14;
    s0[15] = 8'sd9;
    s0[19] = -8'sd69;
    sample_burst(port[0], 8'h40, m0 + 100, m0 + 300, 16'd513, s0, estimate[0]);
    s0[10] = -8'sd1;
    s0[15] = 8'sd5;
    s0[19] = -8'sd122;
    sample_burst(port[1], 8'h46, m0 + 102, m0 + 310, 16'd601, s0, estimate[1]);
    for (int n = 0; n < 128; n++) begin
      s0[n] = 8'(37 * n);
    end
    sample_burst(port[2], 8'h42, m0 + 104, m0 + 320, 16'd530, s0, estimate[2]);

    fork
      u_grant.play();
      begin
        logic [31:0] value;
        wait_until(m0 + 1500);
        for (int i = 0; i < 3; i++) begin
          reg_read(4'(port[i]), LAST, value);
          if (value[15:0] !== estimate[i]) begin
            fail($sformatf("port %0d: LAST holds offset %h, the estimate is %h", port[i],
                           value[15:0], estimate[i]));
          end
        end
      end
    join
    drain();
  endtask

  task automatic run_same_onu();
    fork
      u_grant.play();
    join_none
    wait_until(param(0));
    check_records(1);
    drain();
    check_regs(2);
    check_records(2);

    // Of A, B and C on this port only B, with its test symbols inverted,
    // fails. C is estimated from the seed that B was given.
    $display("port %0d: %0d headers, %0d with lock", param(1), u_fec.headers[param(1)],
             u_fec.locked_headers[param(1)]);
    if (u_fec.headers[param(1)] != 3 || u_fec.locked_headers[param(1)] != 2) begin
      fail($sformatf("port %0d: %0d headers, %0d with lock, expected A and C of 3 locked",
                     param(1), u_fec.headers[param(1)], u_fec.locked_headers[param(1)]));
    end
  endtask

  // A burst of 33,280 symbols on the idle port 1 is still running when rst_n
  // cuts it, so its 16-bit length must carry it past its 512th symbol.
  task automatic run_after_reset();
    logic [31:0] start;
    logic [31:0] taken;
    logic [31:0] first;
    u_grant.play();
    start = now + 32'd60;
    u_fec.add_burst(1, start, 16'h8200, 8'h41, BEAT_CUT);
    u_grant.offer(grant_word(1, 8'h41, 16'h8200, start), taken, first);
    wait_until(param(0));
    core_reset();
    u_grant.play();
    wait_until(param(2));
    check_records(1);
    expect_reg(TOP, TIME_SET, 32'd1, "TIME_SET");
    drain();
    check_records(2);
  endtask

  task automatic run_grants();
    int blocked;
    int set_index;
    reg_write(TOP, WINDOW, param(0));
    reg_write(TOP, LEAD_MIN, param(1));
    on_schedule(param(2), "register set-up");
    blocked = int'(param(3));
    set_index = blocked + 1;
    fork
      u_grant.play();
      begin
        wait_until(param(4) - 32'd10);
        if (grant_ready) begin
          fail("grant_ready high while a descriptor waits for a full queue");
        end
      end
    join
    $display("full queue: blocked grant taken at %h, set at %h (offered %h), head burst at %h",
             u_grant.handshake[blocked], u_grant.handshake[set_index], u_grant.offered[set_index],
             param(4));
    if (u_grant.handshake[set_index] - u_grant.offered[set_index] > 2
        && (u_grant.handshake[set_index] - param(4) > 16)) begin
      fail("set descriptor behind the full queue not taken when the queue had room");
    end
    if (u_grant.handshake[set_index + 1] - u_grant.offered[set_index + 1] > 16) begin
      fail("grant after the set descriptor waited");
    end
    if (u_grant.handshake[int'(param(5))] - u_grant.offered[int'(param(5))] > 8) begin
      fail("the stream blocked after a set descriptor flushed the queues");
    end
    wait_until(param(6));
    check_regs(1);
    wait_until(param(7));
    core_reset();
    fork
      u_grant.play();
      expect_reg(TOP, TIME_SET, 32'd0, "TIME_SET after rst_n");
    join
    wait_until(param(8));
    check_regs(2);
    reg_write(TOP, LEAD_MIN, 32'd0);
    on_schedule(param(9), "LEAD_MIN write");
    u_grant.play();
    wait_until(param(10));
    check_regs(3);
    drain();
  endtask

  task automatic run_stall();
    int expected;
    u_fec.stall_from   = param(0);
    u_fec.stall_to     = param(1);
    u_fec.stall_period = int'(param(2));
    u_fec.stall_low    = int'(param(3));
    u_fec.long_from    = param(4);
    u_fec.long_length  = int'(param(5));
    u_fec.stall_on     = 1'b1;
    u_fec.trigger_burst  = int'(param(7));
    u_fec.trigger_beat   = int'(param(8));
    u_fec.trigger_length = int'(param(9));
    u_grant.play();
    drain();
    for (int k = 0; k < 8; k++) begin
      expected = k == int'(param(10)) ? 2 : 1;
      if (u_fec.cuts[k] != expected) begin
        fail($sformatf("port %0d: %0d cut bursts, expected %0d", k, u_fec.cuts[k], expected));
      end else if ($signed(u_fec.cut_time[k] - param(4)) < 0) begin
        fail($sformatf("port %0d: burst cut before the long stall", k));
      end
    end

    // the last beat in the FIFO was the header of the following burst
    if (u_fec.header_cuts[param(10)] != 1 || u_fec.header_cut_burst[param(10)] != int'(param(11))) begin
      fail($sformatf("port %0d: %0d cut headers, last of burst %0d, expected burst %0d", param(10),
                     u_fec.header_cuts[param(10)], u_fec.header_cut_burst[param(10)], param(11)));
    end
    check_regs(1);
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    logic        error;
    logic        ok;

    // The grant stream pauses before the fall, and fec_tready is held low
    // across it, so that a beat waits with fec_tvalid high
    u_fec.long_from   = param(0) - 32'd32;
    u_fec.long_length = 40;
    u_grant.play();
    fork
      begin
        wait_until(param(0) - 32'd70);
        u_ring.access(1'b0, TOP, TOP_ID, 32'd0, value, error, ok);
        if (!ok || !error || value != 32'd0) begin
          fail($sformatf("request during rst_n: response %0d, error bit %0d, data %h", ok, error,
                         value));
        end
      end
      begin
        wait_until(param(0));
        core_reset();
        if (fec_tvalid_low_edge >= 0) begin
          $display("rst_n: a beat held by fec_tready, fec_tvalid low from clk edge %0d after the fall",
                   fec_tvalid_low_edge);
        end
        if (!grant_ready_at_fall || fec_tvalid_low_edge < 0) begin
          fail($sformatf("rst_n fell with grant_ready %0d and a held beat %0d, so their clearing goes unchecked",
                         grant_ready_at_fall, fec_tvalid_low_edge >= 0));
        end
        fork
          u_grant.play();
          begin
            u_ring.access(1'b0, TOP, TOP_ID, 32'd0, value, error, ok);
            if (!ok || error || value != TOP_ID_VALUE) begin
              fail($sformatf("request after rst_n: response %0d error %0d value %h", ok, error,
                             value));
            end
          end
        join
      end
    join
    drain();
    check_regs(1);

    // Each port given a failed burst sent its header alone before the reset.
    // The bursts after the release may not be cut, so they arrive whole.
    for (int k = 0; k < 8; k++) begin
      if (u_fec.header_only[k] != int'(param(2) >> k & 32'd1)) begin
        fail($sformatf("port %0d: %0d headers alone, expected %0d", k, u_fec.header_only[k],
                       param(2) >> k & 32'd1));
      end
    end
  endtask

  task automatic run_reset_ring();
    logic [55:0] message;
    logic [31:0] value;
    logic        error;
    logic        ok;
    fork
      u_grant.play();
    join_none
    wait_until(param(0));
    expect_reg(TOP, TOP_ID, TOP_ID_VALUE, "TOP_ID");

    // idle, with ring_in_ready high at the fall
    ring_reset();
    if (!ring_in_ready_at_fall) begin
      fail("ring_rst_n fell with ring_in_ready low, so its clearing goes unchecked");
    end
    expect_reg(TOP, TOP_ID, TOP_ID_VALUE, "TOP_ID after an idle ring_rst_n");

    // mid-message
    u_ring.send_bytes(u_ring.message(2'b00, 6'd0, 1'b0, TOP, TOP_ID, 32'd0), 3, 1'b1);
    ring_reset();
    u_ring.flush();

    // bytes without a first byte, then a truncated message, then a whole one
    u_ring.send_bytes(56'h00112233445566, 3, 1'b0);
    u_ring.send_bytes(u_ring.message(2'b01, 6'd0, 1'b0, TOP, LEAD_MIN, 32'h55), 4, 1'b1);
    u_ring.access(1'b0, TOP, LEAD_MIN, 32'd0, value, error, ok);
    if (!ok || error || value != 32'h20) begin
      fail($sformatf("read after discarded bytes: response %0d error %0d LEAD_MIN %h", ok, error,
                     value));
    end
    u_ring.receive(100, message, ok);
    if (ok) begin
      fail($sformatf("a discarded message was answered: %h", message));
    end

    // while the request executes on clk
    u_ring.send(u_ring.message(2'b00, 6'd0, 1'b0, TOP, TOP_ID, 32'd0));
    repeat (5) @(negedge ring_clk);
    ring_reset();
    u_ring.receive(120, message, ok);
    if (ok) begin
      fail($sformatf("response after ring_rst_n not discarded: %h", message));
    end
    u_ring.flush();
    expect_reg(TOP, TOP_ID, TOP_ID_VALUE, "TOP_ID after ring_rst_n");

    // while the response leaves
    u_ring.send(u_ring.message(2'b00, 6'd0, 1'b0, TOP, TOP_ID, 32'd0));
    while (u_ring.partial_count < 3) begin
      @(negedge ring_clk);
    end
    u_ring.stop_out = 1'b1;
    @(negedge ring_clk);
    ring_reset();
    u_ring.stop_out = 1'b0;
    if (ring_out_valid_low_edge < 0) begin
      fail("ring_rst_n fell with no byte held on ring_out, so its clearing goes unchecked");
    end else begin
      $display("ring_rst_n: a byte held by ring_out_ready, ring_out_valid low from ring_clk edge %0d after the fall",
               ring_out_valid_low_edge);
    end
    expect_reg(TOP, TOP_ID, TOP_ID_VALUE, "TOP_ID after a cut response");
    if (u_ring.cut_messages != 1) begin
      fail($sformatf("%0d cut messages seen, expected 1", u_ring.cut_messages));
    end
    drain();
    check_regs(1);
  endtask

  task automatic run_reset_both();
    logic [31:0] value;
    logic [55:0] message;
    logic        error;
    logic        ok;
    int          transfer;
    int          started;
    int          given;
    int          refused;
    fork
      u_grant.play();
    join_none
    expect_reg(TOP, TOP_ID, TOP_ID_VALUE, "TOP_ID after both resets");
    drain();

    // both resets together from idle, with both ready outputs high at the fall
    both_reset();
    if (!grant_ready_at_fall || !ring_in_ready_at_fall) begin
      fail($sformatf("both resets fell with grant_ready %0d and ring_in_ready %0d, so their clearing goes unchecked",
                     grant_ready_at_fall, ring_in_ready_at_fall));
    end
    u_ring.flush();
    expect_reg(TOP, TOP_ID, TOP_ID_VALUE, "TOP_ID after both resets from idle");

    // a plain transfer, to measure its length in ring_clk cycles
    u_ring.send(u_ring.message(2'b00, 6'd0, 1'b0, TOP, TOP_ID, 32'd0));
    started = u_ring.ring_cycle;
    u_ring.receive(600, message, ok);
    transfer = u_ring.ring_cycle - started;
    $display("ring transfer: %0d ring_clk cycles from the last byte in to a whole response", transfer);

    // ring_rst_n in each ring_clk cycle of a transfer
    for (int position = 0; position <= transfer; position++) begin
      u_ring.send(u_ring.message(2'b00, 6'd0, 1'b0, TOP, TOP_ID, 32'd0));
      repeat (position) @(negedge ring_clk);
      ring_reset();
      repeat (transfer + 20) @(negedge ring_clk);
      while (u_ring.received.size() != 0) begin
        message = u_ring.received.pop_front();
        if (!message[15] && message[55:24] != TOP_ID_VALUE) begin
          fail($sformatf("ring_rst_n at %0d: wrong response %h", position, message));
        end
      end
      u_ring.flush();
      u_ring.access(1'b0, TOP, TOP_ID, 32'd0, value, error, ok);
      if (!ok || error || value != TOP_ID_VALUE) begin
        fail($sformatf("ring_rst_n at %0d: next request gives %0d %0d %h", position, ok, error,
                       value));
      end
    end

    // rst_n in each clk cycle of a transfer
    for (int position = 0; position <= 10 * transfer + 20; position++) begin
      u_ring.send(u_ring.message(2'b00, 6'd0, 1'b0, TOP, TOP_ID, 32'd0));
      repeat (position) @(negedge clk);
      core_reset();
      if (!grant_ready_at_fall) begin
        fail($sformatf("rst_n at %0d fell with grant_ready low", position));
      end
      u_ring.receive(transfer + 300, message, ok);
      if (!ok) begin
        fail($sformatf("rst_n at %0d: the ring hangs", position));
      end else if (message[15] ? message[55:24] != 32'd0 : message[55:24] != TOP_ID_VALUE) begin
        fail($sformatf("rst_n at %0d: wrong response %h", position, message));
      end
      u_ring.access(1'b0, TOP, TOP_ID, 32'd0, value, error, ok);
      if (!ok || error || value != TOP_ID_VALUE) begin
        fail($sformatf("rst_n at %0d: next request gives %0d %0d %h", position, ok, error, value));
      end
    end

    // rst_n while the answer to a read of all ones is given. The node takes
    // the response two ring_clk cycles after ack rises, so a fall in that
    // stretch must leave the response as it stands: the value with the error
    // bit clear, or the error answer, and nothing else.
    given = 0;
    refused = 0;
    for (int position = ACK_FIRST; position <= ACK_LAST; position++) begin
      reg_write(TOP, WINDOW, '1);
      u_ring.send(u_ring.message(2'b00, 6'd0, 1'b0, TOP, WINDOW, 32'd0));
      repeat (position) @(negedge clk);
      core_reset();
      u_ring.receive(transfer + 300, message, ok);
      if (!ok) begin
        fail($sformatf("rst_n at %0d during the answer: the ring hangs", position));
      end else if (message[23:0] != u_ring.message(2'b10, 6'd0, message[15], TOP, WINDOW, 32'd0)
                   || (message[15] ? message[55:24] != 32'd0 : message[55:24] != '1)) begin
        fail($sformatf("rst_n at %0d during the answer: response %h", position, message));
      end else if (message[15]) begin
        refused++;
      end else begin
        given++;
      end
    end
    $display("rst_n during the answer to a read of all ones: %0d values, %0d error answers",
             given, refused);
    if (given == 0 || refused == 0) begin
      fail("the resets did not straddle the answer");
    end
  endtask

  task automatic run_registers();
    logic [31:0]  value;
    logic [31:0]  before_time;
    logic [55:0]  message;
    logic [191:0] record;
    logic [191:0] written;
    logic [191:0] candidate;
    logic         valid;
    logic         error;
    logic         ok;
    logic [31:0]  taken;
    logic [31:0]  first;
    int           port;
    int           index;
    port = 3;
    fork
      u_grant.play();
    join_none
    wait_until(param(1));
    u_ring.back_pressure = 1'b1;

    // top, reset values and read-only fields
    expect_reg(TOP, TOP_ID, TOP_ID_VALUE, "TOP_ID");
    before_time = now;
    reg_read(TOP, TIME, value);
    if (value - before_time > now - before_time) begin
      fail($sformatf("TIME reads %h outside %h to %h", value, before_time, now));
    end
    expect_reg(TOP, LEAD_MIN, 32'h20, "LEAD_MIN");
    expect_reg(TOP, WINDOW, 32'h01000000, "WINDOW");
    expect_reg(TOP, TIME_SET, 32'd1, "TIME_SET");
    for (int a = 8'h08; a <= 8'h0e; a++) begin
      expect_reg(TOP, 8'(a), 32'd0, "drop counter");
    end
    for (int k = 0; k < 8; k++) begin
      expect_reg(TOP, FEC_DROP0 + 8'(k), 32'd0, "FEC_DROP");
    end
    expect_reg(TOP, 8'h05, 32'd0, "unmapped");
    expect_reg(TOP, 8'h0f, 32'd0, "unmapped");
    expect_reg(TOP, 8'h18, 32'd0, "unmapped");
    expect_reg(TOP, 8'hff, 32'd0, "unmapped");

    // top writes
    reg_write(TOP, LEAD_MIN, 32'h33);
    expect_reg(TOP, LEAD_MIN, 32'h33, "LEAD_MIN written");
    reg_write(TOP, LEAD_MIN, 32'h20);
    reg_write(TOP, WINDOW, 32'h00abcdef);
    expect_reg(TOP, WINDOW, 32'h00abcdef, "WINDOW written");
    reg_write(TOP, WINDOW, 32'h01000000);
    reg_write(TOP, TOP_ID, 32'd0);
    expect_reg(TOP, TOP_ID, TOP_ID_VALUE, "TOP_ID after a write");
    reg_write(TOP, TIME_SET, 32'd0);
    expect_reg(TOP, TIME_SET, 32'd1, "TIME_SET after a write");
    u_grant.offer({2'b11, 62'd0}, taken, first);
    expect_reg(TOP, DROP_TYPE, 32'd1, "DROP_TYPE after a type 11 descriptor");
    reg_write(TOP, DROP_TYPE, 32'h1234);
    expect_reg(TOP, DROP_TYPE, 32'd0, "DROP_TYPE after a write");

    // unit above 8, hop forwarding and a passing response
    u_ring.access(1'b0, 4'd9, 8'h00, 32'd0, value, error, ok);
    if (!ok || !error || value != 32'd0) begin
      fail($sformatf("read of unit 9: response %0d error %0d data %h", ok, error, value));
    end
    u_ring.send(u_ring.message(2'b00, 6'd0, 1'b0, TOP, TOP_ID, 32'd0) | 56'h5000);
    u_ring.receive(600, message, ok);
    if (!ok || message != (u_ring.message(2'b10, 6'd0, 1'b0, TOP, TOP_ID, TOP_ID_VALUE) | 56'h5000)) begin
      fail($sformatf("byte 1 bits 6:4 not copied into the response %h", message));
    end
    u_ring.send(u_ring.message(2'b00, 6'd2, 1'b0, TOP, TOP_ID, 32'hdeadbeef));
    u_ring.receive(600, message, ok);
    if (!ok || message != u_ring.message(2'b00, 6'd1, 1'b0, TOP, TOP_ID, 32'hdeadbeef)) begin
      fail($sformatf("request with hop 2 forwarded as %h", message));
    end
    u_ring.send(u_ring.message(2'b10, 6'd0, 1'b1, 4'd5, 8'h42, 32'h01234567));
    u_ring.receive(600, message, ok);
    if (!ok || message != u_ring.message(2'b10, 6'd0, 1'b1, 4'd5, 8'h42, 32'h01234567)) begin
      fail($sformatf("response forwarded as %h", message));
    end

    // port registers
    expect_reg(4'(port), PORT_ID, PORT_ID_VALUE, "PORT_ID");
    expect_reg(4'(port), CTRL, info[INFO_CTRL], "CTRL");
    for (int a = 2; a <= 5; a++) begin
      expect_reg(4'(port), 8'(a), 32'd0, "port counter");
    end
    expect_reg(4'(port), REC_CMD, 32'd0, "REC_CMD");
    for (int i = 0; i < 6; i++) begin
      expect_reg(4'(port), REC_DATA0 + 8'(i), 32'd0, "REC_DATA");
    end
    expect_reg(4'(port), 8'h06, 32'd0, "unmapped");
    expect_reg(4'(port), 8'h16, 32'd0, "unmapped");
    reg_write(4'(port), PORT_ID, 32'd0);
    expect_reg(4'(port), PORT_ID, PORT_ID_VALUE, "PORT_ID after a write");
    reg_write(4'(port), CTRL, param(2));
    expect_reg(4'(port), CTRL, param(2), "CTRL written");

    // record write, read back, invalidate
    index = find_record(1, port, int'(param(0)));
    written = recs[index][191:0];
    record_write(4'(port), 8'(param(0)), written);
    for (int i = 0; i < 6; i++) begin
      reg_write(4'(port), REC_DATA0 + 8'(i), 32'd0);
    end

    // the same ONU on other ports, each record its own
    for (int other = 0; other < 8; other++) begin
      index = find_record(1, other, int'(param(0)));
      if (other != port && index >= 0) begin
        record_write(4'(other), 8'(param(0)), recs[index][191:0]);
      end
    end
    check_records(1);
    record_write(4'(port), 8'h55, ~written);
    record_read(4'(port), 8'h55, record, valid);
    if (!valid || record != ~written) begin
      fail($sformatf("record of ONU 55: valid %0d data %h", valid, record));
    end
    record_command(4'(port), {2'd3, 8'h55}, value);
    record_read(4'(port), 8'h55, record, valid);
    if (valid) begin
      fail("record of ONU 55 still valid after the clear command");
    end
    record_read(4'(port), 8'h56, record, valid);
    reg_write(4'(port), REC_CMD, 32'h0000_0077);
    reg_read(4'(port), REC_CMD, value);
    if (value != 32'h0000_0077) begin
      fail($sformatf("REC_CMD reads %h after a write without a command", value));
    end
    on_schedule(param(3), "register sweep");

    // a record write that races the write-back of a burst of the same ONU
    for (int i = 0; i < 6; i++) begin
      reg_write(4'(port), REC_DATA0 + 8'(i), written[32*i +: 32]);
    end
    wait_until(param(6) - 32'(access_cycles / 2));
    record_command(4'(port), {2'd2, 8'(param(7))}, value);
    record_read(4'(port), 8'(param(7)), record, valid);
    index = find_record(3, port, int'(param(7)));
    candidate = recs[index][191:0];
    if (!valid || (record != written && record != candidate)) begin
      fail($sformatf("raced record of ONU %h: valid %0d data %h", param(7), valid, record));
    end
    $display("raced record command: the %s stands", record == written ? "command" : "write-back");
    on_schedule(param(8), "raced record read-back");
    drain();
    check_regs(2);
    check_records(2);
  endtask

  // Silent ONUs and a corrupted preamble, whose bursts leave as their header
  // alone. A stall in the middle of two of them leaves a backlog on the
  // other ports, which must drain through the slots that those two leave free.
  task automatic run_lock_fail();
    logic [127:0] slots [8];
    int port;
    int freed;
    int predicted;
    u_fec.long_from   = param(3);
    u_fec.long_length = int'(param(4));
    u_fec.take_from   = param(3);
    u_fec.take_length = int'(param(7));
    u_fec.trigger_burst  = int'(param(8));
    u_fec.trigger_beat   = int'(param(9));
    u_fec.trigger_length = int'(param(10));
    u_fec.lost_burst     = int'(param(11));
    $readmemh({stem, ".slot.hex"}, slots);
    fork
      u_grant.play();
    join_none
    wait_until(param(0));
    check_records(1);
    on_schedule(param(1), "record read-back");
    drain();
    check_regs(2);
    check_records(2);

    // headers alone, and the slots they leave free
    $display("headers alone: %0d %0d %0d %0d %0d %0d %0d %0d on ports 0 to 7, %0d payload beats after them",
             u_fec.header_only[0], u_fec.header_only[1], u_fec.header_only[2], u_fec.header_only[3],
             u_fec.header_only[4], u_fec.header_only[5], u_fec.header_only[6], u_fec.header_only[7],
             u_fec.failed_payload);
    for (int i = 0; i < 2; i++) begin
      port      = int'(param(5 + i));
      freed     = 0;
      predicted = 0;
      for (int k = port + 1; k < 8; k++) begin
        freed     += u_fec.slot_takes[k][2 * port];
        predicted += int'(slots[k][16 * port +: 8]);
      end
      $display("slot %0d of port %0d: %0d beats of the ports to its east after the stall, %0d predicted",
               2 * port, port, freed, predicted);
      for (int k = port + 1; k < 8; k++) begin
        $display("  port %0d: %0d, predicted %0d", k, u_fec.slot_takes[k][2 * port],
                 slots[k][16 * port +: 8]);
      end
      if (u_fec.header_only[port] == 0) begin
        fail($sformatf("port %0d had no burst that failed its preamble test", port));
      end
      if (freed == 0) begin
        fail($sformatf("no backlog drained through slot %0d of port %0d", 2 * port, port));
      end
    end

    // every port in every slot after the stall, against the slot model
    for (int k = 0; k < 8; k++) begin
      for (int slot = 0; slot < 16; slot++) begin
        if (u_fec.slot_takes[k][slot] != int'(slots[k][8 * slot +: 8])) begin
          fail($sformatf("port %0d: %0d payload beats in slot %0d after the stall, the slot model gives %0d",
                         k, u_fec.slot_takes[k][slot], slot, slots[k][8 * slot +: 8]));
        end
      end
    end

    // a header without lock that found port 0's FIFO full
    $display("port 0: %0d bursts lost whole, %0d cut, %0d headers alone", u_fec.lost_whole[0],
             u_fec.cuts[0], u_fec.header_only[0]);
    if (u_fec.lost_whole[0] != 1 || u_fec.cuts[0] != 0 || u_fec.header_only[0] != 0) begin
      fail($sformatf("port 0: %0d bursts lost whole and %0d cut, expected 1 and 0",
                     u_fec.lost_whole[0], u_fec.cuts[0]));
    end
  endtask

  // Counter events against clearing writes. A read of DROP_TYPE and a
  // clearing write started in the same phase of the two clocks execute in the
  // same clk cycle after their start, which a read of TIME measures. A type 11
  // descriptor swept across that cycle must be seen by the read or kept by the
  // write, never both and never neither.
  task automatic clear_race();
    logic [31:0] value;
    logic [31:0] start;
    logic [31:0] offset;
    logic [31:0] check_offset;
    logic [31:0] taken;
    logic        error;
    logic        ok;
    int          slot;
    int          seen;
    int          kept;
    int          seen_total;
    int          kept_total;

    slot = u_ring.ring_cycle + 4;
    ring_slot(slot, start);
    reg_read(TOP, TIME, value);
    offset = value - start;
    seen_total = 0;
    kept_total = 0;
    for (int shift = -6; shift <= 1; shift++) begin
      reg_write(TOP, DROP_TYPE, 32'd0);

      // read
      slot += PHASE_SLOT;
      ring_slot(slot, start);
      fork
        u_ring.access(1'b0, TOP, DROP_TYPE, 32'd0, value, error, ok);
        u_grant.offer_at(start + offset + 32'(shift), {2'b11, 62'd0}, taken);
      join
      seen = int'(value);
      if (!ok || error || value > 1 || taken != start + offset + 32'(shift)) begin
        fail($sformatf("DROP_TYPE read against a drop: response %0d error %0d value %h taken %h",
                       ok, error, value, taken));
      end
      reg_write(TOP, DROP_TYPE, 32'd0);

      // clearing write
      slot += PHASE_SLOT;
      ring_slot(slot, start);
      fork
        u_ring.access(1'b1, TOP, DROP_TYPE, 32'd0, value, error, ok);
        u_grant.offer_at(start + offset + 32'(shift), {2'b11, 62'd0}, taken);
      join
      reg_read(TOP, DROP_TYPE, value);
      kept = int'(value);
      if (seen + kept != 1) begin
        fail($sformatf("drop %0d cycles from the access: seen by the read %0d, kept by the clear %0d",
                       shift, seen, kept));
      end
      seen_total += seen;
      kept_total += kept;
    end
    $display("clear race: %0d drops seen by the read, %0d kept by the clearing write",
             seen_total, kept_total);
    if (seen_total == 0 || kept_total == 0) begin
      fail("the drops did not straddle the access cycle");
    end

    // the phase still holds
    slot += PHASE_SLOT;
    ring_slot(slot, start);
    reg_read(TOP, TIME, value);
    check_offset = value - start;
    if (check_offset != offset) begin
      fail($sformatf("access cycle moved from %0d to %0d after its start", offset, check_offset));
    end
  endtask

  // Wait for a ring_clk period and note the counter there
  task automatic ring_slot(input int slot, output logic [31:0] start);
    if (u_ring.ring_cycle >= slot) begin
      fail($sformatf("ring slot %0d missed at %0d", slot, u_ring.ring_cycle));
    end
    while (u_ring.ring_cycle < slot) begin
      @(negedge ring_clk);
    end
    start = now;
  endtask

  task automatic run_counters();
    logic [3:0] port;
    fork
      u_grant.play();
    join_none
    drain();
    check_regs(1);

    // BURSTS, PASSES and FAILS cleared by a write of any value
    for (int k = 0; k < 2; k++) begin
      port = 4'(param(k));
      for (int a = BURSTS; a <= FAILS; a++) begin
        reg_write(port, 8'(a), 32'h0000a5a5);
        expect_reg(port, 8'(a), 32'd0, "port counter after a write");
      end
    end

    clear_race();

    // DROP_TYPE counts every drop to 0xFFFF and holds there
    reg_write(TOP, DROP_TYPE, 32'd0);
    u_grant.flood({2'b11, 62'd0}, COUNT_MAX - 1);
    expect_reg(TOP, DROP_TYPE, 32'(COUNT_MAX - 1), "DROP_TYPE one short of saturation");
    u_grant.flood({2'b10, 62'd0}, 3);
    expect_reg(TOP, DROP_TYPE, 32'(COUNT_MAX), "DROP_TYPE saturated");
    reg_write(TOP, DROP_TYPE, 32'd0);
    expect_reg(TOP, DROP_TYPE, 32'd0, "DROP_TYPE cleared from saturation");
  endtask

  // ----------------------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------------------

  initial begin
    $assertoff;
    errors        = 0;
    printed       = 0;
    access_cycles = 600;
    m0            = 32'd0;
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    load_case();
    fork
      begin
        repeat (int'(info[INFO_WATCHDOG])) @(negedge clk);
        fail("watchdog");
        finish_run();
      end
    join_none
    if (test == "reset_both") begin
      start_run(RST_CYCLES, RING_RST_CYCLES);
    end else begin
      start_run(70, 10);
    end
    case (test)
      "workload":    run_workload();
      "min_gap":     run_plain();
      "same_onu":    run_same_onu();
      "after_reset": run_after_reset();
      "grants":      run_grants();
      "stall":       run_stall();
      "reset_core":  run_reset_core();
      "reset_ring":  run_reset_ring();
      "reset_both":  run_reset_both();
      "registers":   run_registers();
      "lock_fail":   run_lock_fail();
      "counters":    run_counters();
      default:       fail({"unknown test ", test});
    endcase
    finish_run();
  end

endmodule
