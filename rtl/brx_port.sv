// ----------------------------------------------------------------------------
// brx_port.sv : one receive port, the hardened partition
// ----------------------------------------------------------------------------
module brx_port
  import brx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // ADC
  input  logic [31:0] adc_data,

  // Grant
  input  logic        burst_start,
  input  logic [7:0]  burst_onu,
  input  logic [15:0] burst_length,

  // Decisions
  output logic        sym_valid,
  output logic        sym_first,
  output logic        sym_last,
  output logic [7:0]  sym_data,
  output logic [7:0]  sym_onu,
  output logic [15:0] sym_length,
  output logic        sym_lock,

  // Register ring
  input  logic        reg_in_valid,
  input  logic        reg_in_resp,
  input  logic        reg_in_write,
  input  logic [3:0]  reg_in_hop,
  input  logic [7:0]  reg_in_addr,
  input  logic [31:0] reg_in_data,
  output logic        reg_out_valid,
  output logic        reg_out_resp,
  output logic        reg_out_write,
  output logic [3:0]  reg_out_hop,
  output logic [7:0]  reg_out_addr,
  output logic [31:0] reg_out_data,

  // Scan, stitched in the layout
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // Boundary registers
  logic                      reset_n;
  logic [31:0]               adc_q;
  logic                      start_q;
  logic [7:0]                onu_q;
  logic [15:0]               length_q;
  logic                      ring_valid_q;
  logic                      ring_resp_q;
  logic                      ring_write_q;
  logic [3:0]                ring_hop_q;
  logic [7:0]                ring_addr_q;
  logic [31:0]               ring_data_q;

  // Datapath
  logic [31:0]               fe_data;
  logic [31:0]               pb_data;
  brx_tag_t                  pb_tag;
  logic [31:0]               sh_data;
  brx_tag_t                  sh_tag;
  logic [19:0]               eq_data;
  brx_tag_t                  eq_tag;
  logic [SEED_TAP_BITS-1:0]  eq_taps;
  logic                      eq_done;
  logic [7:0]                cr_soft;
  brx_tag_t                  cr_tag;
  logic                      cr_lock;
  logic [15:0]               cr_drift;
  logic                      cr_done;
  logic [15:0]               cr_error;

  // Control
  logic                      est_start;
  logic [15:0]               est_seed;
  logic                      est_done;
  logic [15:0]               est_offset;
  logic [15:0]               sh_offset;
  logic [SEED_TAP_BITS-1:0]  seed_taps;
  logic [15:0]               seed_drift;
  logic [3:0]                cfg_mu_train;
  logic [3:0]                cfg_mu_track;
  logic [3:0]                cfg_kp;
  logic [3:0]                cfg_ki;
  logic [6:0]                cfg_pass_limit;
  logic                      cfg_adapt;

  // Records
  logic                      rec_rd_req;
  logic [7:0]                rec_rd_onu;
  logic                      rec_rd_done;
  logic                      rec_wb_req;
  logic [7:0]                rec_wb_onu;
  logic [SEED_TAP_BITS-1:0]  rec_wb_taps;
  logic [15:0]               rec_wb_offset;
  logic [15:0]               rec_wb_drift;
  logic                      rec_found;
  logic [REC_BITS-1:0]       rec_record;
  logic [SEED_TAP_BITS-1:0]  rec_taps;
  logic [15:0]               rec_offset;
  logic [15:0]               rec_drift;
  logic                      cmd_req;
  logic [1:0]                cmd_op;
  logic [7:0]                cmd_onu;
  logic [REC_BITS-1:0]       cmd_record;
  logic                      cmd_done;

  // Registers and events
  logic                      stat_start;
  logic                      stat_pass;
  logic                      stat_fail;
  logic [15:0]               last_offset;
  logic [15:0]               last_drift;

  // Outputs before their boundary registers
  logic                      sym_valid_d;
  logic                      sym_first_d;
  logic                      sym_last_d;
  logic [7:0]                sym_data_d;
  logic [7:0]                sym_onu_d;
  logic [15:0]               sym_length_d;
  logic                      sym_lock_d;
  logic                      ring_valid_d;
  logic                      ring_resp_d;
  logic                      ring_write_d;
  logic [3:0]                ring_hop_d;
  logic [7:0]                ring_addr_d;
  logic [31:0]               ring_data_d;

  // ----------------------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_q      <= 1'b0;
      ring_valid_q <= 1'b0;
    end else begin
      start_q      <= burst_start;
      ring_valid_q <= reg_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    adc_q        <= adc_data;
    onu_q        <= burst_onu;
    length_q     <= burst_length;
    ring_resp_q  <= reg_in_resp;
    ring_write_q <= reg_in_write;
    ring_hop_q   <= reg_in_hop;
    ring_addr_q  <= reg_in_addr;
    ring_data_q  <= reg_in_data;
  end

  // ----------------------------------------------------------------------------
  // Acquisition
  // ----------------------------------------------------------------------------

  brx_frontend u_frontend (
    .clk      (clk),
    .rst_n    (reset_n),
    .adc_data (adc_q),
    .fe_data  (fe_data)
  );

  brx_prebuf u_prebuf (
    .clk     (clk),
    .rst_n   (reset_n),
    .fe_data (fe_data),
    .pb_data (pb_data)
  );

  brx_ifest u_ifest (
    .clk        (clk),
    .rst_n      (reset_n),
    .fe_data    (fe_data),
    .est_start  (est_start),
    .est_seed   (est_seed),
    .est_done   (est_done),
    .est_offset (est_offset)
  );

  // ----------------------------------------------------------------------------
  // Replay
  // ----------------------------------------------------------------------------

  brx_shifter u_shifter (
    .clk       (clk),
    .rst_n     (reset_n),
    .pb_data   (pb_data),
    .pb_tag    (pb_tag),
    .sh_offset (sh_offset),
    .sh_data   (sh_data),
    .sh_tag    (sh_tag)
  );

  brx_equalizer u_equalizer (
    .clk          (clk),
    .rst_n        (reset_n),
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

  brx_carrier u_carrier (
    .clk            (clk),
    .rst_n          (reset_n),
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

  // ----------------------------------------------------------------------------
  // Control, records and registers
  // ----------------------------------------------------------------------------

  brx_burst_ctrl u_burst_ctrl (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .burst_start   (start_q),
    .burst_onu     (onu_q),
    .burst_length  (length_q),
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
    .sym_valid     (sym_valid_d),
    .sym_first     (sym_first_d),
    .sym_last      (sym_last_d),
    .sym_data      (sym_data_d),
    .sym_onu       (sym_onu_d),
    .sym_length    (sym_length_d),
    .sym_lock      (sym_lock_d),
    .stat_start    (stat_start),
    .stat_pass     (stat_pass),
    .stat_fail     (stat_fail),
    .last_offset   (last_offset),
    .last_drift    (last_drift)
  );

  brx_onu_state u_onu_state (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .rd_req        (rec_rd_req),
    .rd_onu        (rec_rd_onu),
    .rd_done       (rec_rd_done),
    .wb_req        (rec_wb_req),
    .wb_onu        (rec_wb_onu),
    .wb_taps       (rec_wb_taps),
    .wb_offset     (rec_wb_offset),
    .wb_drift      (rec_wb_drift),
    .cmd_req       (cmd_req),
    .cmd_op        (cmd_op),
    .cmd_onu       (cmd_onu),
    .cmd_record    (cmd_record),
    .cmd_done      (cmd_done),
    .found         (rec_found),
    .record        (rec_record),
    .record_taps   (rec_taps),
    .record_offset (rec_offset),
    .record_drift  (rec_drift)
  );

  brx_reg_stop u_reg_stop (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .in_valid       (ring_valid_q),
    .in_resp        (ring_resp_q),
    .in_write       (ring_write_q),
    .in_hop         (ring_hop_q),
    .in_addr        (ring_addr_q),
    .in_data        (ring_data_q),
    .out_valid      (ring_valid_d),
    .out_resp       (ring_resp_d),
    .out_write      (ring_write_d),
    .out_hop        (ring_hop_d),
    .out_addr       (ring_addr_d),
    .out_data       (ring_data_d),
    .cfg_mu_train   (cfg_mu_train),
    .cfg_mu_track   (cfg_mu_track),
    .cfg_kp         (cfg_kp),
    .cfg_ki         (cfg_ki),
    .cfg_pass_limit (cfg_pass_limit),
    .cfg_adapt      (cfg_adapt),
    .stat_start     (stat_start),
    .stat_pass      (stat_pass),
    .stat_fail      (stat_fail),
    .last_offset    (last_offset),
    .last_drift     (last_drift),
    .cmd_req        (cmd_req),
    .cmd_op         (cmd_op),
    .cmd_onu        (cmd_onu),
    .cmd_record     (cmd_record),
    .cmd_done       (cmd_done),
    .cmd_found      (rec_found),
    .cmd_result     (rec_record)
  );

  // ----------------------------------------------------------------------------
  // Output registers
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sym_valid     <= 1'b0;
      sym_first     <= 1'b0;
      sym_last      <= 1'b0;
      sym_lock      <= 1'b0;
      reg_out_valid <= 1'b0;
    end else begin
      sym_valid     <= sym_valid_d;
      sym_first     <= sym_first_d;
      sym_last      <= sym_last_d;
      sym_lock      <= sym_lock_d;
      reg_out_valid <= ring_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    sym_data      <= sym_data_d;
    sym_onu       <= sym_onu_d;
    sym_length    <= sym_length_d;
    reg_out_resp  <= ring_resp_d;
    reg_out_write <= ring_write_d;
    reg_out_hop   <= ring_hop_d;
    reg_out_addr  <= ring_addr_d;
    reg_out_data  <= ring_data_d;
  end

  assign scan_out = '0;

endmodule
