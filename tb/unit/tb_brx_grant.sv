// ----------------------------------------------------------------------------
// tb_brx_grant.sv : grant checks, time base, flush and queue blocking
// ----------------------------------------------------------------------------
module tb_brx_grant;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS       = 8;
  localparam int START_AHEAD = 2;

  localparam logic [1:0] GRANT = 2'b00;
  localparam logic [1:0] SET   = 2'b01;

  logic                    clk;
  logic                    rst_n;
  logic                    grant_valid;
  logic [63:0]             grant_data;
  logic                    grant_ready;
  logic [31:0]             lead_min;
  logic [31:0]             window;
  logic [31:0]             now;
  logic                    time_set;
  logic                    drop_late;
  logic                    drop_window;
  logic                    drop_overlap;
  logic                    drop_length;
  logic                    drop_notime;
  logic                    drop_type;
  logic [5:0]              drop_flush;
  logic [PORTS-1:0]        burst_start;
  logic [PORTS-1:0][7:0]   burst_onu;
  logic [PORTS-1:0][15:0]  burst_length;

  brx_grant #(
    .PORTS       (PORTS),
    .START_AHEAD (START_AHEAD)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ready_rst_n  (rst_n),
    .scan_en      (1'b0),
    .grant_valid  (grant_valid),
    .grant_data   (grant_data),
    .grant_ready  (grant_ready),
    .lead_min     (lead_min),
    .window       (window),
    .now          (now),
    .time_set     (time_set),
    .drop_late    (drop_late),
    .drop_window  (drop_window),
    .drop_overlap (drop_overlap),
    .drop_length  (drop_length),
    .drop_notime  (drop_notime),
    .drop_type    (drop_type),
    .drop_flush   (drop_flush),
    .burst_start  (burst_start),
    .burst_onu    (burst_onu),
    .burst_length (burst_length)
  );

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  // ------------------------------------------------------------------------
  // Cycle count, event counts and burst records
  // ------------------------------------------------------------------------
  int          cycle;
  int          errors;
  int          n_late;
  int          n_window;
  int          n_overlap;
  int          n_length;
  int          n_notime;
  int          n_type;
  int          n_flush;
  int          n_starts [PORTS];
  logic [31:0] last_start_time [PORTS];
  logic [7:0]  last_onu [PORTS];
  logic [15:0] last_length [PORTS];
  int          last_start_cycle [PORTS];
  logic        time_known;
  logic        set_pending;
  logic        set_loaded;
  logic [31:0] set_value;
  int          set_cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Sampled at the falling edge, so every value belongs to the current cycle
  always @(negedge clk) begin
    if (rst_n) begin
      n_late    += int'(drop_late);
      n_window  += int'(drop_window);
      n_overlap += int'(drop_overlap);
      n_length  += int'(drop_length);
      n_notime  += int'(drop_notime);
      n_type    += int'(drop_type);
      n_flush   += int'(drop_flush);
      for (int p = 0; p < PORTS; p++) begin
        if (burst_start[p]) begin
          n_starts[p]++;
          // One cycle before the partition pins, where the counter reads start
          last_start_time[p]  = now + 32'(START_AHEAD - 1);
          last_onu[p]         = burst_onu[p];
          last_length[p]      = burst_length[p];
          last_start_cycle[p] = cycle;
        end
      end
      if (time_known && now != set_value + 32'(cycle - set_cycle)) begin
        $error("cycle %0d: time %0d, expected %0d", cycle, now, set_value + 32'(cycle - set_cycle));
        errors++;
        time_known = 1'b0;
      end
      // The load is visible from the cycle after the set leaves the input register
      if (set_loaded) begin
        time_known = 1'b1;
        set_loaded = 1'b0;
      end
      if (set_pending && dut.load_time) begin
        set_loaded  = 1'b1;
        set_pending = 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Driver
  // ------------------------------------------------------------------------
  int transfer_cycle;

  task automatic send(input logic [63:0] data);
    @(negedge clk);
    grant_valid = 1'b1;
    grant_data  = data;
    while (!grant_ready) begin
      @(negedge clk);
    end
    transfer_cycle = cycle;
    @(negedge clk);
    grant_valid = 1'b0;
    grant_data  = 'x;
  endtask

  function automatic logic [63:0] grant(input logic [2:0] port, input logic [7:0] onu,
                                        input logic [15:0] length, input logic [31:0] start);
    return {GRANT, 3'b000, port, onu, length, start};
  endfunction

  function automatic logic [63:0] set_time(input logic [31:0] value);
    return {SET, 30'd0, value};
  endfunction

  task automatic send_set(input logic [31:0] value);
    send(set_time(value));
    set_value   = value;
    set_cycle   = transfer_cycle;
    time_known  = 1'b0;
    set_pending = 1'b1;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic expect_count(input string name, input int seen, input int wanted);
    if (seen != wanted) begin
      $error("%s: %0d, expected %0d", name, seen, wanted);
      errors++;
    end
  endtask

  task automatic expect_drops(input int late, input int win, input int overlap,
                              input int length, input int notime, input int kind, input int flush);
    idle(4);
    expect_count("DROP_LATE", n_late, late);
    expect_count("DROP_WINDOW", n_window, win);
    expect_count("DROP_OVERLAP", n_overlap, overlap);
    expect_count("DROP_LENGTH", n_length, length);
    expect_count("DROP_NOTIME", n_notime, notime);
    expect_count("DROP_TYPE", n_type, kind);
    expect_count("DROP_FLUSH", n_flush, flush);
  endtask

  task automatic expect_start(input int port, input int starts, input logic [31:0] start,
                              input logic [7:0] onu, input logic [15:0] length);
    expect_count($sformatf("starts of port %0d", port), n_starts[port], starts);
    if (last_start_time[port] != start || last_onu[port] != onu || last_length[port] != length) begin
      $error("port %0d started at %0d onu %0d length %0d, expected %0d %0d %0d", port,
             last_start_time[port], last_onu[port], last_length[port], start, onu, length);
      errors++;
    end
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------
  logic [31:0] t;
  logic [31:0] first_start;
  int          ready_low;

  initial begin
    cycle       = 0;
    errors      = 0;
    n_late      = 0;
    n_window    = 0;
    n_overlap   = 0;
    n_length    = 0;
    n_notime    = 0;
    n_type      = 0;
    n_flush     = 0;
    time_known  = 1'b0;
    set_pending = 1'b0;
    set_loaded  = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      n_starts[p] = 0;
    end
    rst_n       = 1'b0;
    grant_valid = 1'b0;
    grant_data  = '0;
    lead_min    = 32'h20;
    window      = 32'h0000_4000;
    idle(16);
    rst_n = 1'b1;

    // No transfer while the logic is in reset, then the first cycle after it
    if (grant_ready) begin
      $error("grant_ready high in the first cycle after reset");
      errors++;
    end

    // Before the time is set
    send(grant(3'd1, 8'd7, 16'd600, 32'd5000));
    expect_drops(0, 0, 0, 0, 1, 0, 0);
    if (time_set) begin
      $error("TIME_SET before a set descriptor");
      errors++;
    end

    // Set, then the counter runs from the handshake cycle
    send_set(32'd100_000);
    idle(3);
    if (!time_set) begin
      $error("TIME_SET not raised");
      errors++;
    end

    // Checks in order: length, late, window, overlap
    t = now;
    send(grant(3'd2, 8'd1, 16'd511, t + 32'd1000));
    expect_drops(0, 0, 0, 1, 1, 0, 0);
    t = now;
    send(grant(3'd2, 8'd1, 16'd100, t - 32'd10));
    expect_drops(0, 0, 0, 2, 1, 0, 0);
    t = now;
    send(grant(3'd2, 8'd1, 16'd600, t + 32'd20));
    expect_drops(1, 0, 0, 2, 1, 0, 0);
    t = now;
    send(grant(3'd2, 8'd1, 16'd600, t - 32'd20));
    expect_drops(2, 0, 0, 2, 1, 0, 0);
    t = now;
    send(grant(3'd2, 8'd1, 16'd600, t + 32'h4000 + 32'd100));
    expect_drops(2, 1, 0, 2, 1, 0, 0);

    // A lead just above LEAD_MIN at the check is accepted
    t = now;
    first_start = t + 32'h20 + 32'd4;
    send(grant(3'd3, 8'd33, 16'd600, first_start));
    expect_drops(2, 1, 0, 2, 1, 0, 0);
    wait (n_starts[3] == 1);
    idle(2);
    expect_start(3, 1, first_start, 8'd33, 16'd600);

    // Overlap against the previous grant's end plus 64
    t = now;
    first_start = t + 32'd200;
    send(grant(3'd4, 8'd40, 16'd600, first_start));
    send(grant(3'd4, 8'd41, 16'd600, first_start + 32'd600 + 32'd63));
    expect_drops(2, 1, 1, 2, 1, 0, 0);
    send(grant(3'd4, 8'd42, 16'd700, first_start + 32'd600 + 32'd64));
    expect_drops(2, 1, 1, 2, 1, 0, 0);
    wait (n_starts[4] == 2);
    idle(2);
    expect_start(4, 2, first_start + 32'd664, 8'd42, 16'd700);

    // Unknown types
    send({2'b10, 62'd0});
    send({2'b11, 62'd0});
    expect_drops(2, 1, 1, 2, 1, 2, 0);

    // Full queue: the fifth grant waits and blocks the stream, and a set sent
    // behind it keeps its handshake time however long it waits.
    t = now;
    first_start = t + 32'd1000;
    for (int i = 0; i < 4; i++) begin
      send(grant(3'd5, 8'(50 + i), 16'd600, first_start + 32'(i * 700)));
    end
    send(grant(3'd5, 8'd54, 16'd600, first_start + 32'd2800));
    fork
      begin
        send_set(32'hffff_ff00);
      end
      begin
        ready_low = 0;
        while (n_starts[5] == 0) begin
          @(negedge clk);
          ready_low += int'(!grant_ready);
        end
      end
    join
    if (ready_low < 900) begin
      $error("grant_ready low for %0d cycles behind a full queue", ready_low);
      errors++;
    end
    expect_start(5, 1, first_start, 8'd50, 16'd600);
    // Grants 51 to 54 were queued when the set left
    expect_drops(2, 1, 1, 2, 1, 2, 4);
    idle(3000);
    expect_count("starts of port 5 after the set", n_starts[5], 1);

    // The counter wraps, start times compare modulo 2^32
    t = now;
    first_start = t + 32'd500;
    send(grant(3'd6, 8'd60, 16'd512, first_start));
    wait (n_starts[6] == 1);
    idle(2);
    expect_start(6, 1, first_start, 8'd60, 16'd512);
    expect_drops(2, 1, 1, 2, 1, 2, 4);

    // Reset in mid-traffic: queued grants are lost, time must be set again
    t = now;
    send(grant(3'd7, 8'd70, 16'd600, t + 32'd300));
    @(negedge clk);
    rst_n      = 1'b0;
    time_known = 1'b0;
    idle(16);
    rst_n = 1'b1;
    send(grant(3'd7, 8'd71, 16'd600, 32'd400));
    expect_drops(2, 1, 1, 2, 2, 2, 4);
    idle(400);
    expect_count("starts of port 7", n_starts[7], 0);

    if (errors == 0) begin
      $display("tb_brx_grant: PASS");
    end else begin
      $error("tb_brx_grant: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
