// ----------------------------------------------------------------------------
// tb_brx_burst_ctrl.sv : burst strobes, seeds, forwarding and write-back
// ----------------------------------------------------------------------------
module tb_brx_burst_ctrl;

  import brx_pkg::*;

  // Stand-in datapath: the equalizer loads its seed PIPE_EQ cycles after the
  // buffer, the carrier loop PIPE_CR cycles after it, and decisions leave
  // PIPE_OUT cycles after it.
  localparam int PIPE_EQ     = 4;
  localparam int PIPE_CR     = 10;
  localparam int PIPE_OUT    = 14;
  localparam int BURSTS      = 12;
  localparam int START_TO_EST   = FE_LATENCY - 1;
  localparam int START_TO_FIRST = FE_LATENCY + REPLAY_DELAY - 1;

  localparam logic [SEED_TAP_BITS-1:0] CENTER_TAP =
    SEED_TAP_BITS'(512) << (CENTER * 2 * TAP_BITS);

  typedef struct {
    int           gap;          // cycles from the previous burst's end
    logic [7:0]   onu;
    int           length;
    logic [15:0]  estimate;
    logic         pass;
    int           est_delay;
    int           eq_delay;
    int           cr_delay;
    logic         reset_before;
  } burst_t;

  burst_t bursts [BURSTS] = '{
    '{64,   8'd3, 600,   16'h0120, 1'b1, 151, 1, 3, 1'b0},
    '{64,   8'd3, 512,   16'h0140, 1'b0, 140, 3, 1, 1'b0},
    '{64,   8'd3, 520,   16'h0160, 1'b1, 151, 2, 2, 1'b0},
    '{64,   8'd5, 700,   16'h0180, 1'b1, 130, 1, 1, 1'b0},
    '{64,   8'd3, 512,   16'hf1a0, 1'b1, 151, 4, 2, 1'b0},
    '{2000, 8'd5, 900,   16'h01c0, 1'b1, 151, 2, 5, 1'b0},
    '{1500, 8'd5, 512,   16'h01e0, 1'b0, 151, 1, 1, 1'b0},
    '{64,   8'd7, 512,   16'h0200, 1'b0, 151, 1, 1, 1'b0},
    '{64,   8'd7, 512,   16'h0220, 1'b1, 151, 1, 1, 1'b0},
    '{64,   8'd3, 65535, 16'h0240, 1'b1, 151, 2, 1, 1'b0},
    '{300,  8'd7, 512,   16'h0260, 1'b1, 151, 1, 1, 1'b1},
    '{64,   8'd7, 512,   16'h0280, 1'b1, 151, 1, 1, 1'b0}
  };

  logic                      clk;
  logic                      rst_n;
  logic                      burst_start;
  logic [7:0]                burst_onu;
  logic [15:0]               burst_length;
  logic                      rec_rd_req;
  logic [7:0]                rec_rd_onu;
  logic                      rec_rd_done;
  logic                      rec_found;
  logic [REC_BITS-1:0]       rec_record;
  logic [SEED_TAP_BITS-1:0]  rec_taps;
  logic [15:0]               rec_offset;
  logic [15:0]               rec_drift;
  logic                      rec_wb_req;
  logic [7:0]                rec_wb_onu;
  logic [SEED_TAP_BITS-1:0]  rec_wb_taps;
  logic [15:0]               rec_wb_offset;
  logic [15:0]               rec_wb_drift;
  logic                      est_start;
  logic [15:0]               est_seed;
  logic                      est_done;
  logic [15:0]               est_offset;
  brx_tag_t                  pb_tag;
  logic [15:0]               sh_offset;
  logic [SEED_TAP_BITS-1:0]  seed_taps;
  logic [15:0]               seed_drift;
  logic [SEED_TAP_BITS-1:0]  eq_taps;
  logic                      eq_done;
  brx_tag_t                  cr_tag;
  logic [7:0]                cr_soft;
  logic                      cr_lock;
  logic [15:0]               cr_drift;
  logic                      cr_done;
  logic                      sym_valid;
  logic                      sym_first;
  logic                      sym_last;
  logic [7:0]                sym_data;
  logic [7:0]                sym_onu;
  logic [15:0]               sym_length;
  logic                      sym_lock;
  logic                      stat_start;
  logic                      stat_pass;
  logic                      stat_fail;
  logic [15:0]               last_offset;
  logic [15:0]               last_drift;
  logic                      cmd_req;
  logic [7:0]                cmd_onu;
  logic                      cmd_done;
  logic                      rec_valid_found;

  // Expected values of each accepted burst
  int                        start_cycle [BURSTS];
  logic [15:0]               seed_offset [BURSTS];
  logic [SEED_TAP_BITS-1:0]  seed_tap_set [BURSTS];
  logic [15:0]               seed_drift_value [BURSTS];
  logic [SEED_TAP_BITS-1:0]  final_taps [BURSTS];
  logic [15:0]               final_drift [BURSTS];

  // Reference record memory
  logic [REC_BITS-1:0]       model_record [ONUS];
  logic                      model_valid  [ONUS];

  int                        now;
  int                        accepted;
  int                        replay_burst;
  int                        replay_index;
  int                        output_burst;
  int                        output_index;
  int                        finished;
  int                        eq_burst;
  int                        cr_burst;
  int                        estimate_burst;
  int                        estimate_timer;
  int                        eq_timer;
  int                        cr_timer;
  int                        starts_seen;
  int                        lock_burst;
  int                        lock_next;
  int                        lock_index;
  int                        passed;
  int                        failed;
  logic                      have_previous;

  brx_tag_t                  tag_pipe [PIPE_OUT];
  brx_tag_t                  eq_in;
  brx_tag_t                  cr_in;

  brx_burst_ctrl dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .burst_start   (burst_start),
    .burst_onu     (burst_onu),
    .burst_length  (burst_length),
    .rec_rd_req    (rec_rd_req),
    .rec_rd_onu    (rec_rd_onu),
    .rec_rd_done   (rec_rd_done),
    .rec_found     (rec_found),
    .rec_taps      (rec_taps),
    .rec_offset    (rec_offset),
    .rec_drift     (rec_drift),
    .rec_wb_req    (rec_wb_req),
    .rec_wb_onu    (rec_wb_onu),
    .rec_wb_taps   (rec_wb_taps),
    .rec_wb_offset (rec_wb_offset),
    .rec_wb_drift  (rec_wb_drift),
    .est_start     (est_start),
    .est_seed      (est_seed),
    .est_done      (est_done),
    .est_offset    (est_offset),
    .pb_tag        (pb_tag),
    .sh_offset     (sh_offset),
    .seed_taps     (seed_taps),
    .seed_drift    (seed_drift),
    .eq_taps       (eq_taps),
    .eq_done       (eq_done),
    .cr_tag        (cr_tag),
    .cr_soft       (cr_soft),
    .cr_lock       (cr_lock),
    .cr_drift      (cr_drift),
    .cr_done       (cr_done),
    .sym_valid     (sym_valid),
    .sym_first     (sym_first),
    .sym_last      (sym_last),
    .sym_data      (sym_data),
    .sym_onu       (sym_onu),
    .sym_length    (sym_length),
    .sym_lock      (sym_lock),
    .stat_start    (stat_start),
    .stat_pass     (stat_pass),
    .stat_fail     (stat_fail),
    .last_offset   (last_offset),
    .last_drift    (last_drift)
  );

  brx_onu_state u_records (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .rd_req        (rec_rd_req),
    .rd_onu        (rec_rd_onu),
    .rd_done       (rec_rd_done),
    .wb_req        (rec_wb_req),
    .wb_onu        (rec_wb_onu),
    .wb_taps       (rec_wb_taps),
    .wb_offset     (rec_wb_offset),
    .wb_drift      (rec_wb_drift),
    .cmd_req       (cmd_req),
    .cmd_op        (2'd1),
    .cmd_onu       (cmd_onu),
    .cmd_record    ('0),
    .cmd_done      (cmd_done),
    .found         (rec_found),
    .record        (rec_record),
    .record_taps   (rec_taps),
    .record_offset (rec_offset),
    .record_drift  (rec_drift)
  );

  assign rec_valid_found = rec_found;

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

  function automatic logic [REC_BITS-1:0] pack(input logic [SEED_TAP_BITS-1:0] taps,
                                               input logic [15:0] offset,
                                               input logic [15:0] drift);
    logic [REC_BITS-1:0] value;
    value          = '0;
    value[109:0]   = taps[109:0];
    value[125:110] = offset;
    value[171:128] = taps[153:110];
    value[187:172] = drift;
    return value;
  endfunction

  // ----------------------------------------------------------------------------
  // Reference of the seeds, taken when a burst is accepted
  // ----------------------------------------------------------------------------

  task automatic accept_burst(input int b);
    int previous;
    previous       = accepted - 1;
    start_cycle[b] = now;
    // A previous burst that failed wrote nothing, so it passes its own seeds on
    if (have_previous && bursts[previous].onu == bursts[b].onu) begin
      seed_offset[b]      = bursts[previous].pass ? bursts[previous].estimate : seed_offset[previous];
      seed_tap_set[b]     = bursts[previous].pass ? final_taps[previous] : seed_tap_set[previous];
      seed_drift_value[b] = bursts[previous].pass ? final_drift[previous]
                                                  : seed_drift_value[previous];
    end else if (model_valid[bursts[b].onu]) begin
      seed_offset[b]      = model_record[bursts[b].onu][125:110];
      seed_tap_set[b]     = {model_record[bursts[b].onu][171:128],
                             model_record[bursts[b].onu][109:0]};
      seed_drift_value[b] = model_record[bursts[b].onu][187:172];
    end else begin
      seed_offset[b]      = '0;
      seed_tap_set[b]     = CENTER_TAP;
      seed_drift_value[b] = '0;
    end
    final_taps[b]  = seed_tap_set[b] + SEED_TAP_BITS'(bursts[b].length - 1);
    final_drift[b] = seed_drift_value[b] + 16'(3 * (bursts[b].length - 1));
    if (have_previous) begin
      write_back(previous);
    end
    have_previous = 1'b1;
    accepted++;
  endtask

  task automatic write_back(input int b);
    if (bursts[b].pass) begin
      model_record[bursts[b].onu] = pack(final_taps[b], bursts[b].estimate, final_drift[b]);
      model_valid[bursts[b].onu]  = 1'b1;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Stand-in estimator, equalizer and carrier loop
  // ----------------------------------------------------------------------------

  assign eq_in  = tag_pipe[PIPE_EQ-1];
  assign cr_in  = tag_pipe[PIPE_CR-1];
  assign cr_tag = tag_pipe[PIPE_OUT-1];

  always @(posedge clk) begin
    tag_pipe[0] <= rst_n ? pb_tag : '0;
    for (int k = 1; k < PIPE_OUT; k++) begin
      tag_pipe[k] <= rst_n ? tag_pipe[k-1] : '0;
    end

    est_done <= 1'b0;
    if (est_start) begin
      estimate_burst = accepted - 1;
      estimate_timer = bursts[estimate_burst].est_delay - 1;
    end else if (estimate_timer > 0) begin
      estimate_timer = estimate_timer - 1;
      if (estimate_timer == 0) begin
        est_done   <= 1'b1;
        est_offset <= bursts[estimate_burst].estimate;
      end
    end

    if (eq_in.valid && eq_in.first) begin
      eq_taps <= seed_taps;
    end else if (eq_in.valid) begin
      eq_taps <= eq_taps + 1'b1;
    end

    if (cr_in.valid && cr_in.first) begin
      cr_drift <= seed_drift;
    end else if (cr_in.valid) begin
      cr_drift <= cr_drift + 16'd3;
    end

    eq_done <= 1'b0;
    cr_done <= 1'b0;
    if (cr_tag.valid && cr_tag.last) begin
      eq_timer = bursts[eq_burst].eq_delay;
      cr_timer = bursts[cr_burst].cr_delay;
      eq_burst++;
      cr_burst++;
    end
    if (eq_timer > 0) begin
      eq_timer = eq_timer - 1;
      eq_done <= (eq_timer == 0);
    end
    if (cr_timer > 0) begin
      cr_timer = cr_timer - 1;
      cr_done <= (cr_timer == 0);
    end
  end

  // Decisions carry the low bits of their index, and the pass flag is
  // scrambled outside the payload, where it has no meaning
  always @(posedge clk) begin
    if (!rst_n) begin
      lock_index  = 0;
    end else if (tag_pipe[PIPE_OUT-2].valid && tag_pipe[PIPE_OUT-2].first) begin
      lock_burst  = lock_next;
      lock_next   = lock_next + 1;
      lock_index  = 0;
    end else if (tag_pipe[PIPE_OUT-2].valid) begin
      lock_index  = lock_index + 1;
    end
    cr_soft <= 8'(lock_index);
    cr_lock <= (tag_pipe[PIPE_OUT-2].valid && tag_pipe[PIPE_OUT-2].payload)
             ? bursts[lock_burst].pass : 1'($urandom);
  end

  // ----------------------------------------------------------------------------
  // Monitors, at the falling edge
  // ----------------------------------------------------------------------------

  always @(negedge clk) begin
    if (rst_n) begin
      int b;

      // Estimator start and seed
      if (est_start) begin
        b = accepted - 1;
        check($sformatf("est_start of burst %0d at %0d", b, now - start_cycle[b]),
              now - start_cycle[b] == START_TO_EST);
        check($sformatf("est_seed %h of burst %0d, expected %h", est_seed, b, seed_offset[b]),
              est_seed == seed_offset[b]);
      end

      // Replay tags
      if (pb_tag.valid) begin
        b = replay_burst;
        if (pb_tag.first) begin
          check($sformatf("first tag of burst %0d at %0d", b, now - start_cycle[b]),
                now - start_cycle[b] == START_TO_FIRST && replay_index == 0);
        end
        check($sformatf("tag of burst %0d symbol %0d", b, replay_index),
              pb_tag.first == (replay_index == 0) && pb_tag.train == (replay_index < 256)
              && pb_tag.check == (replay_index >= CHECK_FIRST && replay_index < 256)
              && pb_tag.payload == (replay_index >= 256)
              && pb_tag.last == (replay_index == bursts[b].length - 1));
        replay_index++;
        if (pb_tag.last) begin
          replay_burst++;
          replay_index = 0;
        end
      end else begin
        check("tags continuous", replay_index == 0);
      end

      // Seeds steady around the switch
      for (int k = replay_burst - 1; k <= replay_burst + 1; k++) begin
        if (k >= 0 && k < accepted && now >= start_cycle[k] + START_TO_FIRST - 8
            && now <= start_cycle[k] + START_TO_FIRST + 64) begin
          check($sformatf("sh_offset %h of burst %0d", sh_offset, k),
                sh_offset == bursts[k].estimate);
          check($sformatf("seed_taps of burst %0d", k), seed_taps == seed_tap_set[k]);
          check($sformatf("seed_drift %h of burst %0d, expected %h", seed_drift, k,
                          seed_drift_value[k]), seed_drift == seed_drift_value[k]);
        end
      end

      // Decisions
      if (cr_tag.valid) begin
        b = output_burst;
        check($sformatf("sym flags of burst %0d symbol %0d", b, output_index),
              sym_valid == (output_index >= 256) && sym_first == (output_index == 256)
              && sym_last == (output_index == bursts[b].length - 1));
        check("sym_data", sym_data == 8'(output_index));
        if (sym_valid) begin
          check($sformatf("sym_onu %0d length %0d lock %b of burst %0d", sym_onu, sym_length,
                          sym_lock, b),
                sym_onu == bursts[b].onu && sym_length == 16'(bursts[b].length)
                && sym_lock == bursts[b].pass);
        end
        output_index++;
        if (cr_tag.last) begin
          output_burst++;
          output_index = 0;
        end
      end else begin
        check("no decision outside a burst", !sym_valid && !sym_first && !sym_last);
      end

      // Burst events and write-back
      if (stat_start) begin
        starts_seen++;
      end
      if (stat_pass || stat_fail) begin
        b = finished;
        check($sformatf("result of burst %0d", b),
              stat_pass == bursts[b].pass && stat_fail == !bursts[b].pass);
        check($sformatf("LAST of burst %0d", b), last_offset == bursts[b].estimate
              && last_drift == final_drift[b]);
        check($sformatf("write-back of burst %0d", b), rec_wb_req == bursts[b].pass);
        if (rec_wb_req) begin
          check($sformatf("write-back record of burst %0d", b), rec_wb_onu == bursts[b].onu
                && rec_wb_taps == final_taps[b] && rec_wb_offset == bursts[b].estimate
                && rec_wb_drift == final_drift[b]);
        end
        finished++;
      end else begin
        check("write-back only at the end of a burst", !rec_wb_req);
      end
    end
    now++;
  end

  // ----------------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------------

  task automatic clear_state();
    accepted      = 0;
    replay_burst  = 0;
    replay_index  = 0;
    output_burst  = 0;
    output_index  = 0;
    finished      = 0;
    eq_burst      = 0;
    cr_burst      = 0;
    have_previous = 1'b0;
    for (int i = 0; i < ONUS; i++) begin
      model_valid[i] = 1'b0;
    end
  endtask

  task automatic reset_dut();
    rst_n       = 1'b0;
    burst_start = 1'b0;
    cmd_req     = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic read_record(input logic [7:0] onu);
    cmd_req = 1'b1;
    cmd_onu = onu;
    do begin
      @(negedge clk);
    end while (!cmd_done);
    cmd_req = 1'b0;
    check($sformatf("valid bit of ONU %0d", onu), rec_valid_found == model_valid[onu]);
    if (model_valid[onu]) begin
      check($sformatf("stored record of ONU %0d", onu), rec_record == model_record[onu]);
    end
    @(negedge clk);
  endtask

  initial begin
    int next_start;
    int base;
    passed         = 0;
    failed         = 0;
    now            = 0;
    starts_seen    = 0;
    estimate_timer = 0;
    eq_timer       = 0;
    cr_timer       = 0;
    lock_burst     = 0;
    lock_next      = 0;
    lock_index     = 0;
    est_done       = 1'b0;
    est_offset     = '0;
    eq_done        = 1'b0;
    cr_done        = 1'b0;
    clear_state();
    reset_dut();
    repeat (4) @(negedge clk);

    next_start = now;
    for (int i = 0; i < BURSTS; i++) begin
      if (bursts[i].reset_before) begin
        repeat (600) @(negedge clk);
        check("every start counted", starts_seen == accepted);
        reset_dut();
        base = accepted;
        clear_state();
        accepted      = base;
        replay_burst  = base;
        output_burst  = base;
        finished      = base;
        eq_burst      = base;
        cr_burst      = base;
        starts_seen   = base;
        lock_next     = base;
        repeat (4) @(negedge clk);
        next_start = now;
      end
      while (now < next_start) begin
        @(negedge clk);
      end
      burst_start  = 1'b1;
      burst_onu    = bursts[i].onu;
      burst_length = 16'(bursts[i].length);
      accept_burst(i);
      @(negedge clk);
      burst_start = 1'b0;

      // A start while the burst enters is ignored
      if (i == 3) begin
        repeat (100) @(negedge clk);
        burst_start  = 1'b1;
        burst_onu    = 8'd9;
        burst_length = 16'd512;
        @(negedge clk);
        burst_start = 1'b0;
      end

      next_start = start_cycle[i] + bursts[i].length
                 + ((i + 1 < BURSTS) ? bursts[i + 1].gap : 0);
    end
    repeat (bursts[BURSTS - 1].length + 400) @(negedge clk);
    write_back(BURSTS - 1);

    check($sformatf("%0d starts counted, %0d accepted", starts_seen, accepted),
          starts_seen == accepted);
    check("every burst replayed and finished", replay_burst == BURSTS && output_burst == BURSTS
          && finished == BURSTS);
    foreach (bursts[i]) begin
      read_record(bursts[i].onu);
    end
    read_record(8'd9);

    $display("burst_ctrl: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
