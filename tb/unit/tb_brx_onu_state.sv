// ----------------------------------------------------------------------------
// tb_brx_onu_state.sv : record priority, write-back buffer and valid bits
// ----------------------------------------------------------------------------
module tb_brx_onu_state;

  import brx_pkg::*;

  localparam int RANDOM_CYCLES = 20000;

  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  logic                      clk;
  logic                      rst_n;
  logic                      rd_req;
  logic [7:0]                rd_onu;
  logic                      rd_done;
  logic                      wb_req;
  logic [7:0]                wb_onu;
  logic [SEED_TAP_BITS-1:0]  wb_taps;
  logic [15:0]               wb_offset;
  logic [15:0]               wb_drift;
  logic                      cmd_req;
  logic [1:0]                cmd_op;
  logic [7:0]                cmd_onu;
  logic [REC_BITS-1:0]       cmd_record;
  logic                      cmd_done;
  logic                      found;
  logic [REC_BITS-1:0]       record;
  logic [SEED_TAP_BITS-1:0]  record_taps;
  logic [15:0]               record_offset;
  logic [15:0]               record_drift;

  // Reference state
  logic [REC_BITS-1:0]       model_record [ONUS];
  logic                      model_valid  [ONUS];
  logic                      model_wb_pending;
  logic [7:0]                model_wb_onu;
  logic [REC_BITS-1:0]       model_wb_record;
  logic                      model_cmd_busy;
  logic                      expect_rd;
  logic                      expect_cmd;
  logic [7:0]                expect_onu;
  logic                      expect_read;
  logic [REC_BITS-1:0]       expect_record;
  logic                      expect_found;

  int                        passed;
  int                        failed;
  int                        reads;
  int                        wb_wait;

  brx_onu_state dut (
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

  initial clk = 1'b0;
  always #1 clk = !clk;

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

  function automatic logic [REC_BITS-1:0] random_record();
    logic [REC_BITS-1:0] value;
    for (int i = 0; i < REC_BITS / 32; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [SEED_TAP_BITS-1:0] random_taps();
    logic [SEED_TAP_BITS-1:0] value;
    for (int i = 0; i < SEED_TAP_BITS; i += 22) begin
      value[i +: 22] = 22'($urandom);
    end
    return value;
  endfunction

  task automatic check(input string what, input logic [REC_BITS-1:0] got_record,
                       input logic got_found);
    if (got_found !== expect_found || (expect_found && got_record !== expect_record)) begin
      failed++;
      $error("%s of ONU %0d: found %b record %h, expected %b %h", what, expect_onu,
             got_found, got_record, expect_found, expect_record);
    end else begin
      passed++;
    end
  endtask

  // One cycle of the reference: the memory serves the grant read, then the
  // buffered write-back, then a record command that is not yet done.
  task automatic model_step();
    expect_rd  = 1'b0;
    expect_cmd = 1'b0;
    if (rd_req) begin
      expect_rd     = 1'b1;
      expect_onu    = rd_onu;
      expect_found  = model_valid[rd_onu];
      expect_record = model_record[rd_onu];
    end else if (model_wb_pending) begin
      model_record[model_wb_onu] = model_wb_record;
      model_valid[model_wb_onu]  = 1'b1;
      model_wb_pending           = 1'b0;
    end else if (cmd_req && !model_cmd_busy) begin
      expect_cmd    = 1'b1;
      expect_onu    = cmd_onu;
      expect_read   = (cmd_op == OP_READ);
      expect_found  = model_valid[cmd_onu];
      expect_record = model_record[cmd_onu];
      if (cmd_op == OP_WRITE) begin
        model_record[cmd_onu] = cmd_record;
        model_valid[cmd_onu]  = 1'b1;
      end else if (cmd_op == OP_CLEAR) begin
        model_valid[cmd_onu] = 1'b0;
      end
    end
    model_cmd_busy = expect_cmd;
    if (wb_req) begin
      model_wb_pending = 1'b1;
      model_wb_onu     = wb_onu;
      model_wb_record  = pack(wb_taps, wb_offset, wb_drift);
    end
  endtask

  // Outputs of the previous cycle's access
  task automatic check_outputs(input logic was_rd, input logic was_cmd);
    if (rd_done !== was_rd || cmd_done !== was_cmd) begin
      failed++;
      $error("rd_done %b cmd_done %b, expected %b %b", rd_done, cmd_done, was_rd, was_cmd);
    end
    if (was_rd) begin
      check("grant read", record, found);
      if (found && {record_drift, record_offset, record_taps} !==
          {expect_record[187:172], expect_record[125:110],
           expect_record[171:128], expect_record[109:0]}) begin
        failed++;
        $error("record fields of ONU %0d do not follow the map", expect_onu);
      end
      reads++;
    end
    if (was_cmd && expect_read) begin
      check("command read", record, found);
      reads++;
    end
  endtask

  task automatic reset_all();
    rst_n            = 1'b0;
    rd_req           = 1'b0;
    wb_req           = 1'b0;
    cmd_req          = 1'b0;
    model_wb_pending = 1'b0;
    model_cmd_busy   = 1'b0;
    expect_rd        = 1'b0;
    expect_cmd       = 1'b0;
    for (int i = 0; i < ONUS; i++) begin
      model_valid[i] = 1'b0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Drives one cycle at the falling edge and runs the reference on it
  task automatic cycle(input logic do_rd, input logic [7:0] onu_rd,
                       input logic do_wb, input logic [7:0] onu_wb,
                       input logic do_cmd, input logic [1:0] op, input logic [7:0] onu_cmd);
    logic was_rd;
    logic was_cmd;
    was_rd  = expect_rd;
    was_cmd = expect_cmd;
    check_outputs(was_rd, was_cmd);
    if (was_cmd) begin
      cmd_req = 1'b0;
    end
    rd_req  = do_rd;
    rd_onu  = onu_rd;
    wb_req  = do_wb;
    if (do_wb) begin
      wb_onu    = onu_wb;
      wb_taps   = random_taps();
      wb_offset = 16'($urandom);
      wb_drift  = 16'($urandom);
    end
    if (do_cmd && !cmd_req && !was_cmd) begin
      cmd_req    = 1'b1;
      cmd_op     = op;
      cmd_onu    = onu_cmd;
      cmd_record = random_record();
    end
    model_step();
    @(negedge clk);
  endtask

  initial begin
    passed = 0;
    failed = 0;
    reads  = 0;
    reset_all();
    @(negedge clk);

    // Every record reads as not valid after reset
    for (int onu = 0; onu < ONUS; onu += 17) begin
      cycle(1, 8'(onu), 0, 0, 0, 0, 0);
      cycle(0, 0, 0, 0, 0, 0, 0);
    end

    // A write-back then a grant read of the same ONU
    cycle(0, 0, 1, 8'd7, 0, 0, 0);
    cycle(0, 0, 0, 0, 0, 0, 0);
    cycle(1, 8'd7, 0, 0, 0, 0, 0);
    cycle(0, 0, 0, 0, 0, 0, 0);

    // Grant read, write-back and command meet: the read goes first, then the
    // write-back, then the command, and the command's data stands
    cycle(0, 0, 1, 8'd9, 0, 0, 0);
    cycle(1, 8'd9, 0, 0, 1, OP_WRITE, 8'd9);
    cycle(0, 0, 0, 0, 0, 0, 0);
    cycle(0, 0, 0, 0, 0, 0, 0);
    cycle(0, 0, 0, 0, 1, OP_READ, 8'd9);
    repeat (3) cycle(0, 0, 0, 0, 0, 0, 0);

    // A command and a write-back offered together: the command reaches the
    // memory first, so the write-back stands
    cycle(0, 0, 1, 8'd11, 1, OP_WRITE, 8'd11);
    repeat (3) cycle(0, 0, 0, 0, 0, 0, 0);
    cycle(1, 8'd11, 0, 0, 0, 0, 0);
    cycle(0, 0, 0, 0, 0, 0, 0);

    // Clear, then read by command and by grant
    cycle(0, 0, 0, 0, 1, OP_CLEAR, 8'd11);
    repeat (2) cycle(0, 0, 0, 0, 0, 0, 0);
    cycle(0, 0, 0, 0, 1, OP_READ, 8'd11);
    repeat (2) cycle(0, 0, 0, 0, 0, 0, 0);
    cycle(1, 8'd11, 0, 0, 0, 0, 0);
    cycle(0, 0, 0, 0, 0, 0, 0);

    // Random traffic: grant reads never in two cycles running, write-backs
    // apart, commands one at a time
    wb_wait = 0;
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      logic do_rd;
      logic do_wb;
      do_rd   = !rd_req && ($urandom_range(0, 3) == 0);
      do_wb   = (wb_wait == 0) && ($urandom_range(0, 7) == 0);
      wb_wait = do_wb ? 3 : (wb_wait > 0 ? wb_wait - 1 : 0);
      cycle(do_rd, 8'($urandom_range(0, 15)), do_wb, 8'($urandom_range(0, 15)),
            $urandom_range(0, 2) == 0, 2'($urandom_range(1, 3)), 8'($urandom_range(0, 15)));
    end
    repeat (4) cycle(0, 0, 0, 0, 0, 0, 0);

    // Reset clears every valid bit
    reset_all();
    @(negedge clk);
    for (int onu = 0; onu < 16; onu++) begin
      cycle(1, 8'(onu), 0, 0, 0, 0, 0);
      cycle(0, 0, 0, 0, 0, 0, 0);
    end

    $display("onu_state: %0d passed, %0d failed", passed, failed);
    if (reads < RANDOM_CYCLES / 8) begin
      $error("only %0d reads were checked", reads);
    end
    $finish;
  end

endmodule
