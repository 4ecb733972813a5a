// ----------------------------------------------------------------------------
// tb_brx_reg_stop.sv : register stop accesses, counters and record commands
// ----------------------------------------------------------------------------
module tb_brx_reg_stop;

  import brx_pkg::*;

  localparam logic [31:0] CTRL_RESET = {7'd0, 1'b1, 1'b0, PASS_LIMIT_RESET, KI_RESET,
                                        KP_RESET, MU_TRACK_RESET, MU_TRAIN_RESET};

  logic                 clk;
  logic                 rst_n;
  logic                 in_valid;
  logic                 in_resp;
  logic                 in_write;
  logic [3:0]           in_hop;
  logic [7:0]           in_addr;
  logic [31:0]          in_data;
  logic                 out_valid;
  logic                 out_resp;
  logic                 out_write;
  logic [3:0]           out_hop;
  logic [7:0]           out_addr;
  logic [31:0]          out_data;
  logic [3:0]           cfg_mu_train;
  logic [3:0]           cfg_mu_track;
  logic [3:0]           cfg_kp;
  logic [3:0]           cfg_ki;
  logic [6:0]           cfg_pass_limit;
  logic                 cfg_adapt;
  logic                 stat_start;
  logic                 stat_pass;
  logic                 stat_fail;
  logic [15:0]          last_offset;
  logic [15:0]          last_drift;
  logic                 cmd_req;
  logic [1:0]           cmd_op;
  logic [7:0]           cmd_onu;
  logic [REC_BITS-1:0]  cmd_record;
  logic                 cmd_done;
  logic                 cmd_found;
  logic [REC_BITS-1:0]  cmd_result;

  int                   passed;
  int                   failed;
  logic [31:0]          response;
  logic [REC_BITS-1:0]  stored;

  brx_reg_stop dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .in_valid       (in_valid),
    .in_resp        (in_resp),
    .in_write       (in_write),
    .in_hop         (in_hop),
    .in_addr        (in_addr),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_resp       (out_resp),
    .out_write      (out_write),
    .out_hop        (out_hop),
    .out_addr       (out_addr),
    .out_data       (out_data),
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
    .cmd_found      (cmd_found),
    .cmd_result     (cmd_result)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      failed++;
      $error("%s: %h, expected %h", what, got, want);
    end else begin
      passed++;
    end
  endtask

  // One packet through the stop. The response leaves in the same cycle, so
  // it is sampled before the falling edge that ends the access.
  task automatic packet(input logic resp, input logic write, input logic [3:0] hop,
                        input logic [7:0] addr, input logic [31:0] data);
    in_valid = 1'b1;
    in_resp  = resp;
    in_write = write;
    in_hop   = hop;
    in_addr  = addr;
    in_data  = data;
    #1;
    response = out_data;
    expect_equal("valid", 32'(out_valid), 32'd1);
    expect_equal("write", 32'(out_write), 32'(write));
    expect_equal("addr", 32'(out_addr), 32'(addr));
    if (resp || hop != 4'd0) begin
      expect_equal("passing resp", 32'(out_resp), 32'(resp));
      expect_equal("passing hop", 32'(out_hop), resp ? 32'(hop) : 32'(hop - 4'd1));
      expect_equal("passing data", out_data, data);
    end else begin
      expect_equal("resp", 32'(out_resp), 32'd1);
      expect_equal("hop", 32'(out_hop), 32'd0);
      if (write) begin
        expect_equal("write data", out_data, data);
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data);
    packet(1'b0, 1'b1, 4'd0, addr, data);
  endtask

  task automatic read_reg(input logic [7:0] addr, input logic [31:0] want);
    packet(1'b0, 1'b0, 4'd0, addr, 32'hdead_beef);
    expect_equal($sformatf("register %h", addr), response, want);
  endtask

  // Answers a record command after a few cycles
  task automatic serve_command(input int delay, input logic found,
                               input logic [REC_BITS-1:0] result);
    repeat (delay) @(negedge clk);
    cmd_done   = 1'b1;
    cmd_found  = found;
    cmd_result = result;
    @(negedge clk);
    cmd_done   = 1'b0;
    cmd_result = 'x;
  endtask

  initial begin
    passed      = 0;
    failed      = 0;
    rst_n       = 1'b0;
    in_valid    = 1'b0;
    in_resp     = 1'b0;
    in_write    = 1'b0;
    in_hop      = '0;
    in_addr     = '0;
    in_data     = '0;
    stat_start  = 1'b0;
    stat_pass   = 1'b0;
    stat_fail   = 1'b0;
    last_offset = '0;
    last_drift  = '0;
    cmd_done    = 1'b0;
    cmd_found   = 1'b0;
    cmd_result  = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Reset values
    read_reg(8'h00, 32'h4252_5850);
    read_reg(8'h01, CTRL_RESET);
    for (int addr = 2; addr <= 5; addr++) begin
      read_reg(8'(addr), 32'd0);
    end
    read_reg(8'h08, 32'd0);
    for (int i = 0; i < 6; i++) begin
      read_reg(8'h10 + 8'(i), 32'd0);
    end
    expect_equal("cfg after reset", 32'({cfg_adapt, cfg_pass_limit, cfg_ki, cfg_kp,
                                         cfg_mu_track, cfg_mu_train}),
                 32'({1'b1, PASS_LIMIT_RESET, KI_RESET, KP_RESET, MU_TRACK_RESET,
                      MU_TRAIN_RESET}));

    // Packets for other stops and responses pass
    packet(1'b0, 1'b0, 4'd3, 8'h01, 32'h1234_5678);
    packet(1'b0, 1'b1, 4'd1, 8'h01, 32'h0);
    packet(1'b1, 1'b0, 4'd0, 8'h01, 32'hcafe_f00d);
    packet(1'b1, 1'b1, 4'd5, 8'h10, 32'h0bad_cafe);
    read_reg(8'h01, CTRL_RESET);
    @(negedge clk);
    expect_equal("idle slot", 32'(out_valid), 32'd0);

    // CTRL keeps its fields only
    write_reg(8'h01, 32'hffff_ffff);
    read_reg(8'h01, 32'h017f_ffff);
    write_reg(8'h01, 32'h0025_a5c3);
    read_reg(8'h01, 32'h0025_a5c3);
    expect_equal("cfg fields", 32'({cfg_adapt, cfg_pass_limit, cfg_ki, cfg_kp, cfg_mu_track,
                                    cfg_mu_train}), 32'h0025_a5c3);

    // Read-only and unmapped addresses
    write_reg(8'h00, 32'h1111_1111);
    read_reg(8'h00, 32'h4252_5850);
    write_reg(8'h05, 32'h2222_2222);
    read_reg(8'h05, 32'd0);
    for (int addr = 0; addr < 256; addr++) begin
      if (!(addr inside {[0:5], 8, [16:21]})) begin
        read_reg(8'(addr), 32'd0);
      end
    end

    // Counters and LAST
    stat_start = 1'b1;
    repeat (5) @(negedge clk);
    stat_start  = 1'b0;
    stat_pass   = 1'b1;
    last_offset = 16'h1357;
    last_drift  = 16'hfedc;
    @(negedge clk);
    stat_pass   = 1'b0;
    stat_fail   = 1'b1;
    last_offset = 16'h0246;
    last_drift  = 16'h8001;
    repeat (2) @(negedge clk);
    stat_fail   = 1'b0;
    read_reg(8'h02, 32'd5);
    read_reg(8'h03, 32'd1);
    read_reg(8'h04, 32'd2);
    read_reg(8'h05, 32'h8001_0246);
    stat_start = 1'b1;
    write_reg(8'h02, 32'h0);
    stat_start = 1'b0;
    read_reg(8'h02, 32'd1);
    write_reg(8'h04, 32'h5);
    read_reg(8'h04, 32'd0);
    stat_pass = 1'b1;
    repeat (70000) @(negedge clk);
    stat_pass = 1'b0;
    read_reg(8'h03, 32'hffff);

    // Record data words
    for (int i = 0; i < 6; i++) begin
      write_reg(8'h10 + 8'(i), 32'h0101_0101 * (i + 1));
    end
    for (int i = 0; i < 6; i++) begin
      read_reg(8'h10 + 8'(i), 32'h0101_0101 * (i + 1));
    end

    // Write command: busy while pending, a second command ignored
    write_reg(8'h08, 32'h0000_0233);
    expect_equal("write command", 32'({cmd_req, cmd_op, cmd_onu}), 32'({1'b1, 2'd2, 8'h33}));
    for (int i = 0; i < 6; i++) begin
      expect_equal("command data", cmd_record[32*i +: 32], 32'h0101_0101 * (i + 1));
    end
    read_reg(8'h08, 32'h0001_0033);
    write_reg(8'h08, 32'h0000_0144);
    expect_equal("ignored command", 32'({cmd_req, cmd_op, cmd_onu}), 32'({1'b1, 2'd2, 8'h33}));
    serve_command(2, 1'b0, 'x);
    expect_equal("command done", 32'(cmd_req), 32'd0);
    read_reg(8'h08, 32'h0000_0033);

    // Read command loads the data words and the valid bit found
    stored = {32'h6666_6666, 32'h5555_5555, 32'h4444_4444, 32'h3333_3333,
              32'h2222_2222, 32'h1111_1111};
    write_reg(8'h08, 32'h0000_0155);
    expect_equal("read command", 32'({cmd_req, cmd_op, cmd_onu}), 32'({1'b1, 2'd1, 8'h55}));
    serve_command(1, 1'b1, stored);
    read_reg(8'h08, 32'h0002_0055);
    for (int i = 0; i < 6; i++) begin
      read_reg(8'h10 + 8'(i), stored[32*i +: 32]);
    end

    // Clear command, and a command code of zero starts nothing
    write_reg(8'h08, 32'h0000_0355);
    expect_equal("clear command", 32'({cmd_req, cmd_op, cmd_onu}), 32'({1'b1, 2'd3, 8'h55}));
    serve_command(0, 1'b0, 'x);
    read_reg(8'h08, 32'h0002_0055);
    write_reg(8'h08, 32'h0000_0077);
    expect_equal("no command", 32'(cmd_req), 32'd0);
    read_reg(8'h08, 32'h0002_0077);

    // Reset in the middle of a command
    write_reg(8'h08, 32'h0000_0101);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    expect_equal("command after reset", 32'(cmd_req), 32'd0);
    read_reg(8'h08, 32'd0);
    read_reg(8'h10, 32'd0);
    read_reg(8'h03, 32'd0);
    read_reg(8'h01, CTRL_RESET);

    $display("reg_stop: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
