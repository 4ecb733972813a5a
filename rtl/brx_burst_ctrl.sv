// ----------------------------------------------------------------------------
// brx_burst_ctrl.sv : burst state, per-burst parameters and stage strobes
// ----------------------------------------------------------------------------
module brx_burst_ctrl
  import brx_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Grant, from the input registers
  input  logic                      burst_start,
  input  logic [7:0]                burst_onu,
  input  logic [15:0]               burst_length,

  // Record read at grant
  output logic                      rec_rd_req,
  output logic [7:0]                rec_rd_onu,
  input  logic                      rec_rd_done,
  input  logic                      rec_found,
  input  logic [SEED_TAP_BITS-1:0]  rec_taps,
  input  logic [15:0]               rec_offset,
  input  logic [15:0]               rec_drift,

  // Write-back at the end of a burst that passed
  output logic                      rec_wb_req,
  output logic [7:0]                rec_wb_onu,
  output logic [SEED_TAP_BITS-1:0]  rec_wb_taps,
  output logic [15:0]               rec_wb_offset,
  output logic [15:0]               rec_wb_drift,

  // IF estimator
  output logic                      est_start,
  output logic [15:0]               est_seed,
  input  logic                      est_done,
  input  logic [15:0]               est_offset,

  // Shifter, equalizer and carrier loop
  output brx_tag_t                  pb_tag,
  output logic [15:0]               sh_offset,
  output logic [SEED_TAP_BITS-1:0]  seed_taps,
  output logic [15:0]               seed_drift,
  input  logic [SEED_TAP_BITS-1:0]  eq_taps,
  input  logic                      eq_done,
  // The pass test is the carrier loop's, so train and check go unread here
  /* verilator lint_off UNUSEDSIGNAL */
  input  brx_tag_t                  cr_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]                cr_soft,
  input  logic                      cr_lock,
  input  logic [15:0]               cr_drift,
  input  logic                      cr_done,

  // Decisions, to the output registers
  output logic                      sym_valid,
  output logic                      sym_first,
  output logic                      sym_last,
  output logic [7:0]                sym_data,
  output logic [7:0]                sym_onu,
  output logic [15:0]               sym_length,
  output logic                      sym_lock,

  // Burst events for the registers
  output logic                      stat_start,
  output logic                      stat_pass,
  output logic                      stat_fail,
  output logic [15:0]               last_offset,
  output logic [15:0]               last_drift
);

  // The entering count is the index of the symbol in the ADC input register,
  // one cycle behind burst_start at the pins. The estimate and the burst's
  // ONU and length move to the replay set SEED_LEAD cycles before symbol 0
  // leaves the buffer, in the last cycle in which the estimate may arrive.
  localparam int          SEED_LEAD    = 8;
  localparam logic [15:0] EST_COUNT    = 16'(FE_LATENCY - 2);
  localparam logic [15:0] MOVE_COUNT   = 16'(FE_LATENCY + REPLAY_DELAY - SEED_LEAD - 2);
  localparam logic [15:0] REPLAY_COUNT = 16'(FE_LATENCY + REPLAY_DELAY - 2);

  localparam logic [SEED_TAP_BITS-1:0] CENTER_TAP =
    SEED_TAP_BITS'(512) << (CENTER * 2 * TAP_BITS);

  // Entering burst
  logic                      enter_busy;
  logic [15:0]               enter_count;
  logic [15:0]               enter_next;
  logic [15:0]               enter_length;
  logic [7:0]                enter_onu;
  logic                      enter_forward;
  logic                      forward_wait;
  logic [15:0]               enter_offset;
  logic                      seed_clk;

  logic                      accept;
  logic                      match;
  logic                      record_load;
  logic                      forward_copy;
  logic                      move;
  logic                      replay_start;

  logic [SEED_TAP_BITS-1:0]  record_taps;
  logic [15:0]               record_offset;
  logic [15:0]               record_drift;

  // Replaying burst
  logic                      replay_loaded;
  logic                      replay_busy;
  logic [7:0]                replay_onu;
  logic [15:0]               replay_length;
  logic                      replay_clk;
  logic [15:0]               replay_left;
  logic [8:0]                replay_index;
  logic [8:0]                index_next;
  logic                      eq_seen;
  logic                      cr_seen;
  logic                      finish;
  logic                      pass;
  logic                      payload_seen;
  logic                      estimate_due;

  // ----------------------------------------------------------------------------
  // Entering burst
  // ----------------------------------------------------------------------------

  // A start while a burst is still entering is ignored
  assign accept      = burst_start && !enter_busy;
  assign match       = replay_loaded && (burst_onu == replay_onu);
  assign enter_next  = enter_count + 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enter_busy  <= 1'b0;
      enter_count <= '0;
      est_start   <= 1'b0;
      rec_rd_req  <= 1'b0;
    end else begin
      if (accept) begin
        enter_busy  <= 1'b1;
        enter_count <= 16'd1;
      end else if (enter_busy) begin
        enter_busy  <= (enter_next != enter_length);
        enter_count <= enter_next;
      end
      est_start  <= enter_busy && (enter_count == EST_COUNT);
      rec_rd_req <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      enter_length <= burst_length;
      enter_onu    <= burst_onu;
    end
  end

  assign rec_rd_onu   = enter_onu;
  assign move         = enter_busy && (enter_count == MOVE_COUNT);
  assign replay_start = enter_busy && (enter_count == REPLAY_COUNT);

  // ----------------------------------------------------------------------------
  // Seeds
  // ----------------------------------------------------------------------------

  // A record that is not valid seeds zero offset, a center tap and zero drift
  assign record_taps   = rec_found ? rec_taps   : CENTER_TAP;
  assign record_offset = rec_found ? rec_offset : 16'd0;
  assign record_drift  = rec_found ? rec_drift  : 16'd0;

  // The same ONU twice in a row takes its seeds from the previous burst,
  // whose write-back may not have reached the memory yet: its estimate if it
  // passed, or else its own seeds, since a burst that failed writes nothing.
  // Its test result stands at the new burst's start, and its taps and drift
  // are copied once that burst has finished.
  assign record_load  = rec_rd_done && !enter_forward;
  assign forward_copy = forward_wait && !replay_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enter_forward <= 1'b0;
      forward_wait  <= 1'b0;
    end else begin
      if (accept) begin
        enter_forward <= match;
      end
      if (accept) begin
        forward_wait <= match;
      end else if (forward_copy) begin
        forward_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && match) begin
      if (sym_lock) begin
        enter_offset <= sh_offset;
      end
    end else if (record_load) begin
      enter_offset <= record_offset;
    end
  end

  // The equalizer and the carrier loop take their seeds at their first
  // symbol, so one set of seed registers serves both bursts in flight. A
  // burst that failed passes its own seeds on, so they are kept.
  brx_clock_gate u_seed_gate (
    .clk     (clk),
    .en      (record_load || (forward_copy && pass)),
    .test_en (scan_en),
    .gclk    (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    if (forward_copy) begin
      seed_taps  <= eq_taps;
      seed_drift <= cr_drift;
    end else begin
      seed_taps  <= record_taps;
      seed_drift <= record_drift;
    end
  end

  assign est_seed = enter_offset;

  // ----------------------------------------------------------------------------
  // Replaying burst
  // ----------------------------------------------------------------------------

  brx_clock_gate u_replay_gate (
    .clk     (clk),
    .en      (move),
    .test_en (scan_en),
    .gclk    (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    replay_onu    <= enter_onu;
    replay_length <= enter_length;
    sh_offset     <= est_offset;
  end

  // ----------------------------------------------------------------------------
  // Replay tags
  // ----------------------------------------------------------------------------

  assign index_next = replay_index[8] ? replay_index : replay_index + 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pb_tag       <= '0;
      replay_left  <= '0;
      replay_index <= '0;
    end else if (replay_start) begin
      pb_tag       <= '{valid: 1'b1, first: 1'b1, train: 1'b1, check: 1'b0,
                        payload: 1'b0, last: (replay_length == 16'd1)};
      replay_left  <= replay_length;
      replay_index <= '0;
    end else if (pb_tag.valid && !pb_tag.last) begin
      pb_tag       <= '{valid: 1'b1, first: 1'b0, train: !index_next[8],
                        check: !index_next[8] && (index_next[7:6] == 2'b11),
                        payload: index_next[8], last: (replay_left == 16'd2)};
      replay_left  <= replay_left - 16'd1;
      replay_index <= index_next;
    end else begin
      pb_tag       <= '0;
    end
  end

  // ----------------------------------------------------------------------------
  // End of the replaying burst
  // ----------------------------------------------------------------------------

  // The burst finishes when its final taps and drift both stand
  assign finish = replay_busy && (eq_seen || eq_done) && (cr_seen || cr_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_loaded <= 1'b0;
      replay_busy   <= 1'b0;
      eq_seen       <= 1'b0;
      cr_seen       <= 1'b0;
    end else if (move) begin
      replay_loaded <= 1'b1;
      replay_busy   <= 1'b1;
      eq_seen       <= 1'b0;
      cr_seen       <= 1'b0;
    end else begin
      if (finish) begin
        replay_busy <= 1'b0;
      end
      eq_seen <= eq_seen || eq_done;
      cr_seen <= cr_seen || cr_done;
    end
  end

  assign rec_wb_req    = finish && sym_lock;
  assign rec_wb_onu    = replay_onu;
  assign rec_wb_taps   = eq_taps;
  assign rec_wb_offset = sh_offset;
  assign rec_wb_drift  = cr_drift;

  // ----------------------------------------------------------------------------
  // Decisions
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass         <= 1'b0;
      payload_seen <= 1'b0;
    end else begin
      pass <= sym_lock;
      if (cr_tag.valid && cr_tag.first) begin
        payload_seen <= 1'b0;
      end else if (sym_valid) begin
        payload_seen <= 1'b1;
      end
    end
  end

  assign sym_valid  = cr_tag.valid && cr_tag.payload;
  assign sym_first  = sym_valid && !payload_seen;
  assign sym_last   = sym_valid && cr_tag.last;
  assign sym_data   = cr_soft;
  assign sym_onu    = replay_onu;
  assign sym_length = replay_length;
  assign sym_lock   = sym_valid ? cr_lock : pass;

  // ----------------------------------------------------------------------------
  // Burst events
  // ----------------------------------------------------------------------------

  assign stat_start  = accept;
  assign stat_pass   = finish && sym_lock;
  assign stat_fail   = finish && !sym_lock;
  assign last_offset = sh_offset;
  assign last_drift  = cr_drift;

  // ----------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------

  // Grants are at least MIN_BURST_LEN symbols long
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    accept |-> burst_length >= 16'(MIN_BURST_LEN));

  // The previous burst has finished before the next one takes the replay set
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    move |-> !replay_busy);

  // The estimate arrives by the move
  always_ff @(posedge clk) begin
    if (!rst_n || est_done) begin
      estimate_due <= 1'b0;
    end else if (est_start) begin
      estimate_due <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    move |-> !estimate_due || est_done);

  // Final taps stand until the burst has been written back or forwarded
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    eq_seen && $past(eq_seen) && !move |-> $stable(eq_taps));

endmodule
