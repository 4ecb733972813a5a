// ----------------------------------------------------------------------------
// tag_pipeline.sv : timing of the units around burst control
// ----------------------------------------------------------------------------

// Burst control's proofs take these delays and change times as given

module shifter_tags (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [31:0] pb_data,
  input  wire [5:0]  pb_tag,
  input  wire [15:0] sh_offset
);

  wire [31:0] sh_data;
  wire [5:0]  sh_tag;
  reg  [23:0] trail = 0;

  brx_shifter u_shifter (
    .clk       (clk),
    .rst_n     (rst_n),
    .pb_data   (pb_data),
    .pb_tag    (pb_tag),
    .sh_offset (sh_offset),
    .sh_data   (sh_data),
    .sh_tag    (sh_tag)
  );

  always @(posedge clk) begin
    trail <= rst_n ? {trail[17:0], pb_tag} : 24'd0;
  end

  always @* begin
    assert (sh_tag == trail[23:18]);
  end

endmodule

module equalizer_tags (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [31:0]  sh_data,
  input  wire [5:0]   sh_tag,
  input  wire [153:0] seed_taps,
  input  wire [3:0]   cfg_mu_train,
  input  wire [3:0]   cfg_mu_track,
  input  wire         cfg_adapt,
  input  wire [15:0]  cr_error
);

  localparam VALID = 5;
  localparam FIRST = 4;
  localparam LAST  = 0;

  wire [19:0]  eq_data;
  wire [5:0]   eq_tag;
  wire [153:0] eq_taps;
  wire         eq_done;
  reg  [77:0]  trail = 0;
  reg  [153:0] taps_before = 0;
  reg          move_before = 0;
  reg          started = 0;

  brx_equalizer u_equalizer (
    .clk          (clk),
    .rst_n        (rst_n),
    .sh_data      (sh_data),
    .sh_tag       (sh_tag),
    .seed_taps    (seed_taps),
    .cfg_mu_train (cfg_mu_train),
    .cfg_mu_track (cfg_mu_track),
    .cfg_adapt    (cfg_adapt),
    .cr_error     (cr_error),
    .eq_data      (eq_data),
    .eq_tag       (eq_tag),
    .eq_taps      (eq_taps),
    .eq_done      (eq_done)
  );

  wire [5:0] tag_6  = trail[6*5  +: 6];
  wire [5:0] tag_12 = trail[6*11 +: 6];
  wire [5:0] tag_13 = trail[6*12 +: 6];

  always @(posedge clk) begin
    trail       <= rst_n ? {trail[71:0], sh_tag} : 78'd0;
    taps_before <= eq_taps;
    move_before <= sh_tag[FIRST] || tag_12[VALID];
    started     <= 1;
  end

  // The taps load at sh_tag.first and update with the symbol 12 cycles
  // behind it, and the burst's last update raises eq_done. Burst control's
  // proofs take four taps.
  always @* begin
    assert (eq_taps[153:88] == 66'd0);
    assert (eq_tag == tag_6);
    assert (eq_done == (tag_13[VALID] && tag_13[LAST]));
    if (started && eq_taps != taps_before) begin
      assert (move_before);
    end
  end

endmodule

module carrier_tags (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [19:0] eq_data,
  input  wire [5:0]  eq_tag,
  input  wire [15:0] seed_drift,
  input  wire [3:0]  cfg_kp,
  input  wire [3:0]  cfg_ki,
  input  wire [6:0]  cfg_pass_limit
);

  localparam VALID = 5;
  localparam FIRST = 4;
  localparam LAST  = 0;

  wire [7:0]  cr_soft;
  wire [5:0]  cr_tag;
  wire        cr_lock;
  wire [15:0] cr_drift;
  wire        cr_done;
  wire [15:0] cr_error;
  reg  [23:0] trail = 0;
  reg  [15:0] drift_before = 0;
  reg         move_before = 0;
  reg         started = 0;

  brx_carrier u_carrier (
    .clk            (clk),
    .rst_n          (rst_n),
    .eq_data        (eq_data),
    .eq_tag         (eq_tag),
    .seed_drift     (seed_drift),
    .cfg_kp         (cfg_kp),
    .cfg_ki         (cfg_ki),
    .cfg_pass_limit (cfg_pass_limit),
    .cr_soft        (cr_soft),
    .cr_tag         (cr_tag),
    .cr_lock        (cr_lock),
    .cr_drift       (cr_drift),
    .cr_done        (cr_done),
    .cr_error       (cr_error)
  );

  wire [5:0] tag_3 = trail[6*2 +: 6];
  wire [5:0] tag_4 = trail[6*3 +: 6];

  always @(posedge clk) begin
    trail        <= rst_n ? {trail[17:0], eq_tag} : 24'd0;
    drift_before <= cr_drift;
    move_before  <= eq_tag[FIRST] || tag_3[VALID];
    started      <= 1;
  end

  // The drift loads at eq_tag.first and steps with each symbol on cr_tag,
  // and cr_done follows the last one
  always @* begin
    assert (cr_tag == tag_3);
    assert (cr_done == (tag_4[VALID] && tag_4[LAST]));
    if (started && cr_drift != drift_before) begin
      assert (move_before);
    end
  end

endmodule

module records_read (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         rd_req,
  input  wire [7:0]   rd_onu,
  input  wire         wb_req,
  input  wire [7:0]   wb_onu,
  input  wire [153:0] wb_taps,
  input  wire [15:0]  wb_offset,
  input  wire [15:0]  wb_drift,
  input  wire         cmd_req,
  input  wire [1:0]   cmd_op,
  input  wire [7:0]   cmd_onu,
  input  wire [191:0] cmd_record
);

  wire         rd_done;
  wire         cmd_done;
  wire         found;
  wire [191:0] record;
  wire [153:0] record_taps;
  wire [15:0]  record_offset;
  wire [15:0]  record_drift;
  reg          requested = 0;

  brx_onu_state u_onu_state (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .rd_req        (rd_req),
    .rd_onu        (rd_onu),
    .rd_done       (rd_done),
    .wb_req        (wb_req),
    .wb_onu        (wb_onu),
    .wb_taps       (wb_taps),
    .wb_offset     (wb_offset),
    .wb_drift      (wb_drift),
    .cmd_req       (cmd_req),
    .cmd_op        (cmd_op),
    .cmd_onu       (cmd_onu),
    .cmd_record    (cmd_record),
    .cmd_done      (cmd_done),
    .found         (found),
    .record        (record),
    .record_taps   (record_taps),
    .record_offset (record_offset),
    .record_drift  (record_drift)
  );

  always @(posedge clk) begin
    requested <= rst_n && rd_req;
  end

  // The grant read has the memories first, so it answers in the next cycle
  always @* begin
    assert (rd_done == requested);
  end

endmodule
