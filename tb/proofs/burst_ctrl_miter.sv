// ----------------------------------------------------------------------------
// burst_ctrl_miter.sv : burst control against a mutant, same inputs
// ----------------------------------------------------------------------------
module burst_ctrl_miter #(
  parameter ENVIRONMENT = 0,    // 0 inputs free, 1 order task, 2 induction tasks
  parameter GAP         = 64,   // least cycles from a burst's end to the next start
  parameter MUTANT      = 0     // 1 forward_wait kept, 2 cr_done stuck, in task 2
) (
  input  wire         rst_n_in,
  input  wire         burst_start_in,
  input  wire [7:0]   burst_onu_in,
  input  wire [15:0]  burst_length_in,
  input  wire         rec_rd_done_in,
  input  wire         rec_found_in,
  input  wire [153:0] rec_taps_in,
  input  wire [15:0]  rec_offset_in,
  input  wire [15:0]  rec_drift_in,
  input  wire         est_done_in,
  input  wire [15:0]  est_offset_in,
  input  wire [153:0] eq_taps_in,
  input  wire         eq_done_in,
  input  wire [5:0]   cr_tag_in,
  input  wire [7:0]   cr_soft_in,
  input  wire         cr_lock_in,
  input  wire [15:0]  cr_drift_in,
  input  wire         cr_done_in
);

  localparam VALID = 5;
  localparam FIRST = 4;
  localparam LAST  = 0;

  // ================================================================ Clock =====

  // clk toggles in every step of the solver, so that the prover can fold
  // each clock period into one step
  (* gclk *) wire step;
  reg clk = 1'b0;

  always @(posedge step) begin
    clk <= !clk;
  end

  // ==================================================== Registered inputs =====

  // Every input of the unit leaves a register on clk inside the partition
  reg         rst_n;
  reg         burst_start;
  reg [7:0]   burst_onu;
  reg [15:0]  burst_length;
  reg         rec_rd_done_free;
  reg         rec_found;
  reg [153:0] rec_taps;
  reg [15:0]  rec_offset;
  reg [15:0]  rec_drift;
  reg         est_done;
  reg [15:0]  est_offset;
  reg [153:0] eq_taps;
  reg         eq_done_free;
  reg [5:0]   cr_tag_free;
  reg [7:0]   cr_soft;
  reg         cr_lock;
  reg [15:0]  cr_drift;
  reg         cr_done_free;

  // Outputs of both units
  localparam WIDTH = 484;

  wire [WIDTH-1:0] gold_out;
  wire [WIDTH-1:0] gate_out;

  // Tag trail: stage k holds pb_tag of k cycles ago, cleared by the reset
  // as the shifter, equalizer and carrier clear their tag registers
  wire [5:0]      pb_tag = gold_out[226:221];
  reg  [6*17-1:0] trail;

  wire [5:0] tag_4  = trail[6*3  +: 6];
  wire [5:0] tag_10 = trail[6*9  +: 6];
  wire [5:0] tag_13 = trail[6*12 +: 6];
  wire [5:0] tag_14 = trail[6*13 +: 6];
  wire [5:0] tag_16 = trail[6*15 +: 6];
  wire [5:0] tag_17 = trail[6*16 +: 6];

  // Taps change only after the equalizer's load (sh_tag.first, pb_tag of 4
  // cycles before) and update (16 cycles before), the drift only after the
  // carrier's load (eq_tag.first, 10) and loop step (cr_tag.valid, 13). The
  // taps above the equalizer's four are zero.
  wire taps_move  = (ENVIRONMENT == 0) || tag_16[VALID] || (tag_4[VALID] && tag_4[FIRST]);
  wire drift_move = (ENVIRONMENT == 0) || tag_13[VALID] || (tag_10[VALID] && tag_10[FIRST]);

  always @(posedge clk) begin
    rst_n            <= rst_n_in;
    burst_start      <= burst_start_in;
    burst_onu        <= burst_onu_in;
    burst_length     <= burst_length_in;
    rec_rd_done_free <= rec_rd_done_in;
    rec_found        <= rec_found_in;
    rec_taps         <= rec_taps_in;
    rec_offset       <= rec_offset_in;
    rec_drift        <= rec_drift_in;
    est_done         <= est_done_in;
    est_offset       <= est_offset_in;
    eq_done_free     <= eq_done_in;
    cr_tag_free      <= cr_tag_in;
    cr_soft          <= cr_soft_in;
    cr_lock          <= cr_lock_in;
    cr_done_free     <= cr_done_in;
    if (taps_move) begin
      eq_taps <= (ENVIRONMENT != 0) ? {66'd0, eq_taps_in[87:0]} : eq_taps_in;
    end
    if (drift_move) begin
      cr_drift <= cr_drift_in;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      trail <= 0;
    end else begin
      trail <= {trail[6*16-1:0], pb_tag};
    end
  end

  // The record read answers in the cycle after its request
  reg rec_rd_next;

  always @(posedge clk) begin
    rec_rd_next <= rst_n && gold_out[0];
  end

  wire rec_rd_done = (ENVIRONMENT != 0) ? rec_rd_next : rec_rd_done_free;

  // The carrier returns the tag 13 cycles after pb_tag, cr_done follows it
  // by one cycle and eq_done by four
  wire [5:0] cr_tag  = (ENVIRONMENT != 0) ? tag_13 : cr_tag_free;
  wire       cr_done = (ENVIRONMENT != 0) ? (tag_14[VALID] && tag_14[LAST]) : cr_done_free;
  wire       eq_done = (ENVIRONMENT != 0) ? (tag_17[VALID] && tag_17[LAST]) : eq_done_free;

  // ========================================================== Grant rules =====

  // A burst is at least 512 symbols long, and the next one starts no
  // earlier than GAP cycles after its end
  reg [16:0] quiet;

  always @(posedge clk) begin
    if (!rst_n) begin
      quiet <= 0;
    end else if (burst_start) begin
      quiet <= {1'b0, burst_length} + GAP - 1;
    end else if (quiet != 0) begin
      quiet <= quiet - 17'd1;
    end
  end

  always @* begin
    if (ENVIRONMENT != 0 && burst_start) begin
      assume (quiet == 0 && burst_length >= 16'd512);
    end
  end

  // A burst takes the replay set only after the previous one has finished.
  // Burst control asserts this itself, and the order task proves it from
  // the rules above. The proof scripts expose these registers of the gold
  // unit as ports.
  wire        gold_move;
  wire        gold_busy;
  wire        enter_busy;
  wire [15:0] enter_count;
  wire [15:0] enter_length;
  wire [15:0] replay_left;
  wire [15:0] replay_length;
  wire        eq_seen;
  wire        cr_seen;
  wire        replay_order = !(gold_move && gold_busy);

  // The rest of both units' state, for the induction tasks
  wire        gold_forward;
  wire        gold_entered;
  wire        gold_pass;
  wire [43:0] gold_state;
  wire        gate_forward;
  wire        gate_entered;
  wire        gate_pass;
  wire        gate_move;
  wire        gate_busy;
  wire        gate_enter_busy;
  wire [15:0] gate_enter_count;
  wire [15:0] gate_enter_length;
  wire [15:0] gate_replay_left;
  wire [15:0] gate_replay_length;
  wire        gate_eq_seen;
  wire        gate_cr_seen;
  wire [43:0] gate_state;

  // ============================================================ Both units =====

  brx_burst_ctrl u_gold (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .burst_start (burst_start), .burst_onu (burst_onu), .burst_length (burst_length),
    .rec_rd_req (gold_out[0]), .rec_rd_onu (gold_out[8:1]),
    .rec_rd_done (rec_rd_done), .rec_found (rec_found), .rec_taps (rec_taps),
    .rec_offset (rec_offset), .rec_drift (rec_drift),
    .rec_wb_req (gold_out[9]), .rec_wb_onu (gold_out[17:10]), .rec_wb_taps (gold_out[171:18]),
    .rec_wb_offset (gold_out[187:172]), .rec_wb_drift (gold_out[203:188]),
    .est_start (gold_out[204]), .est_seed (gold_out[220:205]),
    .est_done (est_done), .est_offset (est_offset),
    .pb_tag (gold_out[226:221]), .sh_offset (gold_out[242:227]),
    .seed_taps (gold_out[396:243]), .seed_drift (gold_out[412:397]),
    .eq_taps (eq_taps), .eq_done (eq_done),
    .cr_tag (cr_tag), .cr_soft (cr_soft), .cr_lock (cr_lock), .cr_drift (cr_drift), .cr_done (cr_done),
    .sym_valid (gold_out[413]), .sym_first (gold_out[414]), .sym_last (gold_out[415]),
    .sym_data (gold_out[423:416]), .sym_onu (gold_out[431:424]), .sym_length (gold_out[447:432]),
    .sym_lock (gold_out[448]),
    .stat_start (gold_out[449]), .stat_pass (gold_out[450]), .stat_fail (gold_out[451]),
    .last_offset (gold_out[467:452]), .last_drift (gold_out[483:468]),
    .move (gold_move), .replay_busy (gold_busy), .enter_busy (enter_busy),
    .enter_count (enter_count), .enter_length (enter_length), .replay_left (replay_left),
    .replay_length (replay_length), .eq_seen (eq_seen), .cr_seen (cr_seen),
    .forward_wait (gold_forward), .enter_forward (gold_entered), .pass (gold_pass),
    .enter_onu (gold_state[7:0]), .enter_offset (gold_state[23:8]), .replay_onu (gold_state[31:24]),
    .replay_index (gold_state[40:32]), .replay_loaded (gold_state[41]),
    .payload_seen (gold_state[42]), .estimate_due (gold_state[43])
  );

  brx_burst_ctrl_mutant u_gate (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .burst_start (burst_start), .burst_onu (burst_onu), .burst_length (burst_length),
    .rec_rd_req (gate_out[0]), .rec_rd_onu (gate_out[8:1]),
    .rec_rd_done (rec_rd_done), .rec_found (rec_found), .rec_taps (rec_taps),
    .rec_offset (rec_offset), .rec_drift (rec_drift),
    .rec_wb_req (gate_out[9]), .rec_wb_onu (gate_out[17:10]), .rec_wb_taps (gate_out[171:18]),
    .rec_wb_offset (gate_out[187:172]), .rec_wb_drift (gate_out[203:188]),
    .est_start (gate_out[204]), .est_seed (gate_out[220:205]),
    .est_done (est_done), .est_offset (est_offset),
    .pb_tag (gate_out[226:221]), .sh_offset (gate_out[242:227]),
    .seed_taps (gate_out[396:243]), .seed_drift (gate_out[412:397]),
    .eq_taps (eq_taps), .eq_done (eq_done),
    .cr_tag (cr_tag), .cr_soft (cr_soft), .cr_lock (cr_lock), .cr_drift (cr_drift), .cr_done (cr_done),
    .sym_valid (gate_out[413]), .sym_first (gate_out[414]), .sym_last (gate_out[415]),
    .sym_data (gate_out[423:416]), .sym_onu (gate_out[431:424]), .sym_length (gate_out[447:432]),
    .sym_lock (gate_out[448]),
    .stat_start (gate_out[449]), .stat_pass (gate_out[450]), .stat_fail (gate_out[451]),
    .last_offset (gate_out[467:452]), .last_drift (gate_out[483:468]),
    .move (gate_move), .replay_busy (gate_busy), .enter_busy (gate_enter_busy),
    .enter_count (gate_enter_count), .enter_length (gate_enter_length),
    .replay_left (gate_replay_left), .replay_length (gate_replay_length),
    .eq_seen (gate_eq_seen), .cr_seen (gate_cr_seen),
    .forward_wait (gate_forward), .enter_forward (gate_entered), .pass (gate_pass),
    .enter_onu (gate_state[7:0]), .enter_offset (gate_state[23:8]), .replay_onu (gate_state[31:24]),
    .replay_index (gate_state[40:32]), .replay_loaded (gate_state[41]),
    .payload_seen (gate_state[42]), .estimate_due (gate_state[43])
  );

  // ========================================================= Replay order =====

  // The order task proves replay_order by induction, with these steps of a
  // burst accepted in cycle a with length L as its invariants: entering
  // from a + 1 to a + L - 1, move at a + 158, tags from a + 167 to
  // a + 166 + L, the last tag 17 cycles in the trail, and the next accept
  // no earlier than a + L + GAP, when the tags have LEAD cycles left
  localparam LEAD = 167 - GAP;

  wire [17:0] trail_valid;
  wire [17:0] trail_last;
  wire [16:0] count_sum = {1'b0, enter_count} + quiet;
  wire [16:0] left_sum  = {1'b0, enter_count} + {1'b0, replay_left};
  wire        emitting  = pb_tag[VALID];

  genvar k;
  generate
    for (k = 1; k <= 17; k = k + 1) begin : g_trail
      assign trail_valid[k] = trail[6*(k-1) + VALID];
      assign trail_last[k]  = trail[6*(k-1) + VALID] && trail[6*(k-1) + LAST];
    end
  endgenerate
  assign trail_valid[0] = 1'b0;
  assign trail_last[0]  = 1'b0;

  wire [16:0] tail_facts;
  wire [15:0] order_facts;

  assign order_facts[0]  = !enter_busy || count_sum == {1'b0, enter_length} + GAP;
  assign order_facts[1]  = !enter_busy || (enter_length >= 16'd512 && enter_count != 0
                                           && enter_count < enter_length);
  assign order_facts[2]  = enter_busy || quiet <= GAP;
  assign order_facts[3]  = !(enter_busy && enter_count >= 16'd159 && enter_count <= 16'd166)
                           || (gold_busy && !emitting && trail_valid == 0
                               && replay_length == enter_length);
  assign order_facts[4]  = !(enter_busy && enter_count >= 16'd167)
                           || (emitting && left_sum == {1'b0, enter_length} + 17'd167);
  assign order_facts[5]  = emitting || pb_tag == 6'd0;
  assign order_facts[6]  = gold_busy || (!emitting && trail_valid == 0);
  assign order_facts[7]  = !gold_busy || !eq_seen;
  assign order_facts[8]  = !emitting || (gold_busy && trail_last == 0 && replay_left != 0);
  assign order_facts[9]  = !emitting || pb_tag[LAST] == (replay_left == 16'd1);
  assign order_facts[10] = !emitting || {1'b0, replay_left} <= quiet + LEAD;
  assign order_facts[11] = !(emitting && !enter_busy && quiet != 0)
                           || {1'b0, replay_left} == quiet + LEAD;
  assign order_facts[12] = !(emitting && enter_busy)
                           || (enter_count >= 16'd167 && left_sum == {1'b0, enter_length} + 17'd167)
                           || left_sum <= LEAD;
  assign order_facts[13] = !(gold_busy && !emitting && trail_last == 0)
                           || (trail_valid == 0 && enter_busy && enter_count >= 16'd159
                               && enter_count <= 16'd166 && replay_length == enter_length);
  assign order_facts[14] = &tail_facts;
  assign order_facts[15] = replay_order;

  // A last tag k cycles down the trail
  generate
    for (k = 1; k <= 17; k = k + 1) begin : g_tail
      assign tail_facts[k-1] = !trail_last[k]
                               || (gold_busy && !emitting && (enter_busy || quiet == 0)
                                   && (trail_valid & ((18'd1 << k) - 18'd1)) == 0
                                   && (!enter_busy || enter_count <= LEAD - 1 + k)
                                   && (k < 15 || cr_seen));
    end
  endgenerate

  // The order task proves these facts, and the environment task takes them
  // as given under the same rules
  always @* begin
    if (ENVIRONMENT == 1) begin
      assert (&order_facts);
    end
    if (ENVIRONMENT == 2) begin
      assume (&order_facts);
    end
  end

  // ======================================================= Paired state =====

  // The induction tasks prove a mutant equal with invariants that pair the
  // two units' registers. Every register is equal but those that the
  // mutant changes. With forward_wait kept high (MUTANT 1), the mutant's
  // flag follows enter_forward, and its extra copies leave the seeds
  // different only while no burst replays and before the next start has
  // loaded them again. With cr_done stuck at 1 (MUTANT 2), only cr_seen
  // differs, which the mutant no longer reads.
  wire [103:0] gold_seeds  = {gold_out[412:397], gold_out[330:243]};
  wire [103:0] gate_seeds  = {gate_out[412:397], gate_out[330:243]};
  wire [103:0] final_seeds = {cr_drift, eq_taps[87:0]};
  wire         resolving   = enter_busy
                             && ((enter_count == 16'd1
                                  && ((gold_forward && gold_pass) || (gold_out[0] && !gold_entered)))
                                 || (enter_count == 16'd2 && rec_rd_done && !gold_entered));
  wire         copied      = enter_busy && !gold_busy && gold_entered && !gold_forward && gold_pass;

  generate
    if (ENVIRONMENT == 2) begin : g_paired
      always @* begin
        assert (!gold_forward || gold_entered);
        assert (gate_entered == gold_entered && gate_pass == gold_pass);
        assert (gate_state == gold_state);
        assert (gate_move == gold_move && gate_busy == gold_busy);
        assert (gate_enter_busy == enter_busy && gate_enter_count == enter_count);
        assert (gate_enter_length == enter_length && gate_replay_left == replay_left);
        assert (gate_replay_length == replay_length && gate_eq_seen == eq_seen);
        assert (gold_out[242:0] == gate_out[242:0] && gold_out[483:413] == gate_out[483:413]);
        if (MUTANT == 1) begin
          assert (gate_forward == gold_entered && gate_cr_seen == cr_seen);
          assert (gold_seeds == gate_seeds
                  || (!gold_busy && (gold_pass || !gold_state[41]) && (!enter_busy || resolving)));
          if (copied) begin
            assert (gold_seeds == final_seeds && gate_seeds == final_seeds);
          end
          if (enter_busy && gold_entered && gold_busy && enter_count <= 16'd158) begin
            assert (gold_forward);
          end
        end else begin
          assert (gate_forward == gold_forward && gate_out[412:243] == gold_out[412:243]);
        end
      end
    end
  endgenerate

  // ============================================================ Property =====

  // The seeds are read only where the equalizer loads its four taps
  // (sh_tag.first, bits 87:0) and the carrier its drift (eq_tag.first), so
  // they are compared there. Every other output is compared in every step.
  localparam [WIDTH-1:0] SEEDS = {{(WIDTH-413){1'b0}}, {170{1'b1}}, {243{1'b0}}};

  wire taps_load  = tag_4[VALID] && tag_4[FIRST];
  wire drift_load = tag_10[VALID] && tag_10[FIRST];

  always @* begin
    if (ENVIRONMENT == 1) begin
      assert (replay_order);
    end else begin
      assert ((gold_out & ~SEEDS) == (gate_out & ~SEEDS));
      if (taps_load) begin
        assert (gold_out[330:243] == gate_out[330:243]);
      end
      if (drift_load) begin
        assert (gold_out[412:397] == gate_out[412:397]);
      end
    end
  end

endmodule
