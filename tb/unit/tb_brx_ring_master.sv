// ----------------------------------------------------------------------------
// tb_brx_ring_master.sv : chip ring node, crossing, internal ring and resets
// ----------------------------------------------------------------------------
module tb_brx_ring_master;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS         = 8;
  localparam int RETURN_STAGES = 3;

  localparam logic [1:0] READ_REQ   = 2'b00;
  localparam logic [1:0] WRITE_REQ  = 2'b01;
  localparam logic [1:0] READ_RESP  = 2'b10;
  localparam logic [1:0] WRITE_RESP = 2'b11;

  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic        ring_in_first;
  logic [7:0]  ring_in_data;
  logic        ring_in_ready;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [7:0]  ring_out_data;
  logic        ring_out_ready;

  logic        master_valid;
  logic        master_resp;
  logic        master_write;
  logic [3:0]  master_hop;
  logic [7:0]  master_addr;
  logic [31:0] master_data;

  // Link k enters port stop k, link 8 leaves the top's stop
  logic [PORTS:0]       link_valid;
  logic [PORTS:0]       link_resp;
  logic [PORTS:0]       link_write;
  logic [PORTS:0][3:0]  link_hop;
  logic [PORTS:0][7:0]  link_addr;
  logic [PORTS:0][31:0] link_data;
  logic [RETURN_STAGES:0]       back_valid;
  logic [RETURN_STAGES:0]       back_resp;
  logic [RETURN_STAGES:0]       back_write;
  logic [RETURN_STAGES:0][3:0]  back_hop;
  logic [RETURN_STAGES:0][7:0]  back_addr;
  logic [RETURN_STAGES:0][31:0] back_data;

  logic [31:0] now;
  logic        drop_late;
  logic [5:0]  drop_flush;

  brx_ring_master dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_ready_rst_n (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .reg_out_valid  (master_valid),
    .reg_out_resp   (master_resp),
    .reg_out_write  (master_write),
    .reg_out_hop    (master_hop),
    .reg_out_addr   (master_addr),
    .reg_out_data   (master_data),
    .reg_in_valid   (back_valid[RETURN_STAGES]),
    .reg_in_resp    (back_resp[RETURN_STAGES]),
    .reg_in_write   (back_write[RETURN_STAGES]),
    .reg_in_hop     (back_hop[RETURN_STAGES]),
    .reg_in_addr    (back_addr[RETURN_STAGES]),
    .reg_in_data    (back_data[RETURN_STAGES])
  );

  brx_top_regs #(
    .PORTS (PORTS)
  ) u_top_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_in_valid  (master_valid),
    .reg_in_resp   (master_resp),
    .reg_in_write  (master_write),
    .reg_in_hop    (master_hop),
    .reg_in_addr   (master_addr),
    .reg_in_data   (master_data),
    .reg_out_valid (link_valid[PORTS]),
    .reg_out_resp  (link_resp[PORTS]),
    .reg_out_write (link_write[PORTS]),
    .reg_out_hop   (link_hop[PORTS]),
    .reg_out_addr  (link_addr[PORTS]),
    .reg_out_data  (link_data[PORTS]),
    .now           (now),
    .time_set      (1'b1),
    .drop_late     (drop_late),
    .drop_window   (1'b0),
    .drop_overlap  (1'b0),
    .drop_length   (1'b0),
    .drop_notime   (1'b0),
    .drop_flush    (drop_flush),
    .drop_type     (1'b0),
    .fec_drop      ('0),
    .lead_min      (),
    .window        ()
  );

  // Clocks of unrelated phase
  initial clk = 1'b0;
  always #0.5 clk = !clk;
  initial ring_clk = 1'b0;
  always #5.17 ring_clk = !ring_clk;

  // ------------------------------------------------------------------------
  // Port stops: two registers each, a small register file, one can swallow
  // ------------------------------------------------------------------------
  logic [31:0]      stop_reg [PORTS][4];
  logic [PORTS-1:0] swallow;

  always @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 32'd1;
    end
  end

  for (genvar k = 0; k < PORTS; k++) begin : gen_stop
    logic        mid_valid;
    logic        mid_resp;
    logic        mid_write;
    logic [3:0]  mid_hop;
    logic [7:0]  mid_addr;
    logic [31:0] mid_data;

    always @(posedge clk) begin
      if (!rst_n) begin
        mid_valid     <= 1'b0;
        link_valid[k] <= 1'b0;
        stop_reg[k][0] <= 32'h4252_5850;
        stop_reg[k][1] <= '0;
        stop_reg[k][2] <= '0;
        stop_reg[k][3] <= '0;
      end else begin
        mid_valid <= link_valid[k+1] && !(swallow[k] && link_hop[k+1] == 4'd0);
        mid_resp  <= link_resp[k+1];
        mid_write <= link_write[k+1];
        mid_hop   <= link_hop[k+1];
        mid_addr  <= link_addr[k+1];
        mid_data  <= link_data[k+1];
        link_valid[k] <= mid_valid;
        link_write[k] <= mid_write;
        link_addr[k]  <= mid_addr;
        if (mid_valid && !mid_resp && mid_hop == 4'd0) begin
          link_resp[k] <= 1'b1;
          link_hop[k]  <= 4'd0;
          if (mid_write) begin
            stop_reg[k][mid_addr[1:0]] <= mid_data;
            link_data[k] <= mid_data;
          end else begin
            link_data[k] <= stop_reg[k][mid_addr[1:0]];
          end
        end else begin
          link_resp[k] <= mid_resp;
          link_hop[k]  <= mid_resp ? mid_hop : mid_hop - 4'd1;
          link_data[k] <= mid_data;
        end
      end
    end
  end

  assign back_valid[0] = link_valid[0];
  assign back_resp[0]  = link_resp[0];
  assign back_write[0] = link_write[0];
  assign back_hop[0]   = link_hop[0];
  assign back_addr[0]  = link_addr[0];
  assign back_data[0]  = link_data[0];

  for (genvar s = 1; s <= RETURN_STAGES; s++) begin : gen_back
    always @(posedge clk) begin
      back_valid[s] <= rst_n && back_valid[s-1];
      back_resp[s]  <= back_resp[s-1];
      back_write[s] <= back_write[s-1];
      back_hop[s]   <= back_hop[s-1];
      back_addr[s]  <= back_addr[s-1];
      back_data[s]  <= back_data[s-1];
    end
  end

  // ------------------------------------------------------------------------
  // Response held for the ring node
  // ------------------------------------------------------------------------

  // The node may load the response in any ring_clk cycle from the rise of
  // ack until it drops the request, so the response must stand from the edge
  // that raises ack until req_sync is low, across a core reset too. Each
  // edge's sample is taken before its updates.
  logic        ack_before = 1'b0;
  logic        response_open = 1'b0;
  logic [32:0] response_held;
  int          response_changes = 0;

  // A second rise of ack before req_sync falls does not open a new window,
  // so a write that comes with it counts as a change.
  always @(posedge clk) begin
    if (response_open) begin
      a_response_stands: assert ({dut.resp_error, dut.resp_data} === response_held)
      else begin
        $error("response changed from %h to %h, ack %b, req_sync %b, rst_n %b", response_held,
               {dut.resp_error, dut.resp_data}, dut.ack, dut.req_sync, rst_n);
        response_changes++;
        response_held = {dut.resp_error, dut.resp_data};
      end
    end else if (dut.ack === 1'b1 && ack_before !== 1'b1) begin
      response_open = 1'b1;
      response_held = {dut.resp_error, dut.resp_data};
    end
    if (dut.req_sync !== 1'b1) begin
      response_open = 1'b0;
    end
    ack_before = dut.ack;
  end

  // ------------------------------------------------------------------------
  // Chip ring sender and receiver
  // ------------------------------------------------------------------------
  typedef logic [6:0][7:0] msg_t;

  msg_t received [$];
  msg_t partial;
  int   partial_count;
  int   ring_cycle;
  int   last_in_cycle;
  int   first_out_cycle;
  int   errors;
  logic random_ready;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  always @(negedge ring_clk) begin
    ring_out_ready = random_ready ? 1'($urandom_range(0, 3) != 0) : 1'b1;
    if (ring_rst_n && ring_out_valid && ring_out_ready) begin
      if (ring_out_first) begin
        partial_count   = 0;
        first_out_cycle = ring_cycle;
      end
      if (partial_count < 7) begin
        partial[partial_count] = ring_out_data;
        partial_count++;
        if (partial_count == 7) begin
          received.push_back(partial);
        end
      end
    end
  end

  task automatic send_byte(input logic [7:0] data, input logic first);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_first = first;
    ring_in_data  = data;
    while (!ring_in_ready) begin
      @(negedge ring_clk);
    end
    last_in_cycle = ring_cycle;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data  = 'x;
  endtask

  function automatic msg_t make(input logic [1:0] kind, input logic [5:0] hop, input logic [3:0] unit,
                                input logic [7:0] addr, input logic [31:0] data);
    msg_t m;
    m[0] = {kind, hop};
    m[1] = {4'b0000, unit};
    m[2] = addr;
    m[3] = data[7:0];
    m[4] = data[15:8];
    m[5] = data[23:16];
    m[6] = data[31:24];
    return m;
  endfunction

  task automatic send_msg(input msg_t m);
    for (int i = 0; i < 7; i++) begin
      send_byte(m[i], i == 0);
    end
  endtask

  task automatic expect_msg(input string name, input msg_t want, input int timeout_cycles);
    int waited;
    msg_t got;
    waited = 0;
    while (received.size() == 0 && waited < timeout_cycles) begin
      @(negedge ring_clk);
      waited++;
    end
    if (received.size() == 0) begin
      $error("%s: no message", name);
      errors++;
    end else begin
      got = received.pop_front();
      if (got != want) begin
        $error("%s: got %h %h %h %h%h%h%h, expected %h %h %h %h%h%h%h", name,
               got[0], got[1], got[2], got[6], got[5], got[4], got[3],
               want[0], want[1], want[2], want[6], want[5], want[4], want[3]);
        errors++;
      end
    end
  endtask

  task automatic expect_none(input string name, input int cycles);
    repeat (cycles) @(negedge ring_clk);
    if (received.size() != 0) begin
      $error("%s: %0d unexpected messages", name, received.size());
      errors++;
      received.delete();
    end
  endtask

  function automatic msg_t with_error(input msg_t m);
    msg_t e;
    e = m;
    e[1][7] = 1'b1;
    return e;
  endfunction

  task automatic access(input string name, input msg_t request, input msg_t response);
    send_msg(request);
    expect_msg(name, response, 200);
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------
  msg_t m;
  msg_t got;
  int   access_time;
  int   given;
  int   refused;

  initial begin
    errors        = 0;
    ring_cycle    = 0;
    partial_count = 7;
    random_ready  = 1'b0;
    swallow       = '0;
    drop_late     = 1'b0;
    drop_flush    = '0;
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data  = '0;
    repeat (8) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // Top registers, unit 8
    access("read TOP_ID", make(READ_REQ, 0, 8, 8'h00, 0), make(READ_RESP, 0, 8, 8'h00, 32'h4252_5801));
    access("write LEAD_MIN", make(WRITE_REQ, 0, 8, 8'h02, 32'h0000_1234),
           make(WRITE_RESP, 0, 8, 8'h02, 32'h0000_1234));
    access_time = first_out_cycle - last_in_cycle;
    access("read LEAD_MIN", make(READ_REQ, 0, 8, 8'h02, 0), make(READ_RESP, 0, 8, 8'h02, 32'h0000_1234));
    access("read WINDOW", make(READ_REQ, 0, 8, 8'h03, 32'hffff), make(READ_RESP, 0, 8, 8'h03, 32'h0100_0000));
    access("write TOP_ID", make(WRITE_REQ, 0, 8, 8'h00, 32'h5), make(WRITE_RESP, 0, 8, 8'h00, 32'h5));
    access("read TOP_ID again", make(READ_REQ, 0, 8, 8'h00, 0), make(READ_RESP, 0, 8, 8'h00, 32'h4252_5801));
    access("read unmapped", make(READ_REQ, 0, 8, 8'h3f, 0), make(READ_RESP, 0, 8, 8'h3f, 0));

    // Counters count, saturate at 0xffff and clear on a write
    @(negedge clk);
    drop_flush = 6'd5;
    @(negedge clk);
    drop_flush = 6'd0;
    drop_late  = 1'b1;
    repeat (3) @(negedge clk);
    drop_late  = 1'b0;
    access("read DROP_FLUSH", make(READ_REQ, 0, 8, 8'h0d, 0), make(READ_RESP, 0, 8, 8'h0d, 5));
    access("read DROP_LATE", make(READ_REQ, 0, 8, 8'h08, 0), make(READ_RESP, 0, 8, 8'h08, 3));
    access("clear DROP_LATE", make(WRITE_REQ, 0, 8, 8'h08, 7), make(WRITE_RESP, 0, 8, 8'h08, 7));
    access("read DROP_LATE cleared", make(READ_REQ, 0, 8, 8'h08, 0), make(READ_RESP, 0, 8, 8'h08, 0));
    @(negedge clk);
    drop_flush = 6'd63;
    repeat (1100) @(negedge clk);
    drop_flush = 6'd0;
    access("read DROP_FLUSH saturated", make(READ_REQ, 0, 8, 8'h0d, 0), make(READ_RESP, 0, 8, 8'h0d, 32'hffff));

    // Port stops, units 0 to 7
    for (int u = 0; u < PORTS; u++) begin
      access($sformatf("write port %0d", u), make(WRITE_REQ, 0, 4'(u), 8'h01, 32'hc0de_0000 + u),
             make(WRITE_RESP, 0, 4'(u), 8'h01, 32'hc0de_0000 + u));
    end
    for (int u = 0; u < PORTS; u++) begin
      access($sformatf("read port %0d", u), make(READ_REQ, 0, 4'(u), 8'h01, 0),
             make(READ_RESP, 0, 4'(u), 8'h01, 32'hc0de_0000 + u));
    end

    // Unit above 8
    access("unit 9", make(READ_REQ, 0, 9, 8'h00, 32'h1111), with_error(make(READ_RESP, 0, 9, 8'h00, 0)));
    access("unit 15 write", make(WRITE_REQ, 0, 15, 8'h00, 32'h2222),
           with_error(make(WRITE_RESP, 0, 15, 8'h00, 32'h2222)));

    // Forwarding with back-pressure on the output
    random_ready = 1'b1;
    access("forward request", make(WRITE_REQ, 6'd5, 3, 8'h10, 32'hdead_beef),
           make(WRITE_REQ, 6'd4, 3, 8'h10, 32'hdead_beef));
    access("forward response", make(READ_RESP, 6'd0, 3, 8'h10, 32'h0bad_f00d),
           make(READ_RESP, 6'd0, 3, 8'h10, 32'h0bad_f00d));
    m = with_error(make(WRITE_RESP, 6'd9, 12, 8'h22, 32'h1));
    access("forward error response", m, m);
    random_ready = 1'b0;

    // Bytes before any first byte and a restarted message are discarded
    send_byte(8'h55, 1'b0);
    send_byte(8'h66, 1'b0);
    m = make(READ_REQ, 0, 8, 8'h00, 0);
    for (int i = 0; i < 3; i++) begin
      send_byte(m[i], i == 0);
    end
    access("restarted message", make(READ_REQ, 0, 5, 8'h01, 0), make(READ_RESP, 0, 5, 8'h01, 32'hc0de_0005));
    send_byte(8'h77, 1'b0);
    expect_none("byte after a message", 20);

    // Time-out of a stop that never answers
    swallow[2] = 1'b1;
    send_msg(make(READ_REQ, 0, 2, 8'h01, 0));
    expect_msg("time-out", with_error(make(READ_RESP, 0, 2, 8'h01, 0)), 100);
    swallow[2] = 1'b0;
    access("after time-out", make(READ_REQ, 0, 2, 8'h01, 0), make(READ_RESP, 0, 2, 8'h01, 32'hc0de_0002));

    // Ring reset alone in mid-message: the partial message is lost, bytes
    // before the next first byte are discarded, and an access right after works
    m = make(WRITE_REQ, 0, 6, 8'h01, 32'h6666_6666);
    for (int i = 0; i < 4; i++) begin
      send_byte(m[i], i == 0);
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    for (int i = 4; i < 7; i++) begin
      send_byte(m[i], 1'b0);
    end
    expect_none("after ring reset", 20);
    access("read after ring reset", make(READ_REQ, 0, 6, 8'h01, 0), make(READ_RESP, 0, 6, 8'h01, 32'hc0de_0006));

    // Ring reset alone while the core executes: that response is discarded
    // and the next request gets its own answer
    swallow[1] = 1'b1;
    send_msg(make(WRITE_REQ, 0, 1, 8'h02, 32'h1));
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    swallow[1] = 1'b0;
    access("first access after ring reset", make(READ_REQ, 0, 7, 8'h01, 0),
           make(READ_RESP, 0, 7, 8'h01, 32'hc0de_0007));
    expect_none("ring reset in execution", 40);

    // Core reset alone while the core executes: error response
    swallow[4] = 1'b1;
    send_msg(make(READ_REQ, 0, 4, 8'h01, 0));
    repeat (3) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    swallow[4] = 1'b0;
    expect_msg("core reset in execution", with_error(make(READ_RESP, 0, 4, 8'h01, 0)), 100);
    access("first access after core reset", make(READ_REQ, 0, 4, 8'h01, 0),
           make(READ_RESP, 0, 4, 8'h01, 0));

    // Requests while the core is held in reset are answered with an error
    @(negedge clk);
    rst_n = 1'b0;
    access("write during core reset", make(WRITE_REQ, 0, 8, 8'h02, 32'h99),
           with_error(make(WRITE_RESP, 0, 8, 8'h02, 32'h99)));
    access("read during core reset", make(READ_REQ, 0, 3, 8'h01, 32'h99),
           with_error(make(READ_RESP, 0, 3, 8'h01, 0)));
    @(negedge clk);
    rst_n = 1'b1;
    access("LEAD_MIN after core reset", make(READ_REQ, 0, 8, 8'h02, 0), make(READ_RESP, 0, 8, 8'h02, 32'h20));

    // Core reset for its minimum length in each clk cycle from the rise of
    // ack until after the node has taken the response. The register holds all
    // ones, so a response torn between two values would show.
    given   = 0;
    refused = 0;
    for (int delay = 0; delay < 40; delay++) begin
      access("write all ones", make(WRITE_REQ, 0, 3, 8'h02, '1), make(WRITE_RESP, 0, 3, 8'h02, '1));
      send_msg(make(READ_REQ, 0, 3, 8'h02, 0));
      while (dut.ack !== 1'b1) begin
        @(negedge clk);
      end
      repeat (delay) @(negedge clk);
      rst_n = 1'b0;
      repeat (64) @(negedge clk);
      rst_n = 1'b1;
      for (int waited = 0; waited < 200 && received.size() == 0; waited++) begin
        @(negedge ring_clk);
      end
      if (received.size() == 0) begin
        $error("core reset %0d cycles after ack: no response", delay);
        errors++;
      end else begin
        got = received.pop_front();
        if (got == make(READ_RESP, 0, 3, 8'h02, '1)) begin
          given++;
        end else if (got == with_error(make(READ_RESP, 0, 3, 8'h02, 0))) begin
          refused++;
        end else begin
          $error("core reset %0d cycles after ack: response %h %h %h %h%h%h%h", delay, got[0], got[1],
                 got[2], got[6], got[5], got[4], got[3]);
          errors++;
        end
      end
    end
    $display("core reset under ack: %0d values, %0d error answers", given, refused);
    if (given == 0 || refused == 0) begin
      $error("core resets under ack gave %0d values and %0d error answers, expected both", given,
             refused);
      errors++;
    end
    access("read after resets under ack", make(READ_REQ, 0, 8, 8'h00, 0),
           make(READ_RESP, 0, 8, 8'h00, 32'h4252_5801));

    // Both resets together
    @(negedge ring_clk);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(negedge ring_clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    access("after both resets", make(READ_REQ, 0, 8, 8'h00, 0), make(READ_RESP, 0, 8, 8'h00, 32'h4252_5801));

    $display("access time %0d ring_clk cycles from the last byte in to the first byte out", access_time);
    errors += response_changes;
    if (errors == 0) begin
      $display("tb_brx_ring_master: PASS");
    end else begin
      $error("tb_brx_ring_master: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
