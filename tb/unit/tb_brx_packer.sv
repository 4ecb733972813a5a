// ----------------------------------------------------------------------------
// tb_brx_packer.sv : beats, slots, latency, stalls and overflow of the packer
// ----------------------------------------------------------------------------
module tb_brx_packer;

  timeunit 1ns;
  timeprecision 1ps;

  import brx_pkg::*;

  localparam int PORTS        = 8;
  localparam int WINDOW       = 4096;
  localparam int STALL        = 64;
  localparam int STALL_PERIOD = 1024;

  // Sixteen decisions, the FIFO write, the stage register and the bus from
  // port 0's stage, and up to 15 cycles of wait for the port's slot
  localparam int LATENCY_MIN  = 18 + PACK_DELAY;
  localparam int LATENCY_MAX  = LATENCY_MIN + 15;

  logic                   clk;
  logic                   rst_n;
  logic [PORTS-1:0]       sym_valid;
  logic [PORTS-1:0]       sym_first;
  logic [PORTS-1:0]       sym_last;
  logic [PORTS-1:0][7:0]  sym_data;
  logic [PORTS-1:0][7:0]  sym_onu;
  logic [PORTS-1:0][15:0] sym_length;
  logic [PORTS-1:0]       sym_lock;
  logic                   fec_tvalid;
  logic [127:0]           fec_tdata;
  logic [15:0]            fec_tkeep;
  logic                   fec_tlast;
  logic [2:0]             fec_tid;
  logic                   fec_tuser;
  logic                   fec_tready;
  logic [PORTS-1:0]       fec_drop;

  brx_packer #(
    .PORTS (PORTS)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .sym_valid  (sym_valid),
    .sym_first  (sym_first),
    .sym_last   (sym_last),
    .sym_data   (sym_data),
    .sym_onu    (sym_onu),
    .sym_length (sym_length),
    .sym_lock   (sym_lock),
    .fec_tvalid (fec_tvalid),
    .fec_tdata  (fec_tdata),
    .fec_tkeep  (fec_tkeep),
    .fec_tlast  (fec_tlast),
    .fec_tid    (fec_tid),
    .fec_tuser  (fec_tuser),
    .fec_tready (fec_tready),
    .fec_drop   (fec_drop)
  );

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
    logic         user;
    int           burst;
    int           first_cycle;
  } beat_t;

  beat_t expected [PORTS][$];

  int cycle;
  int reset_cycle;
  int errors;
  int burst_id;
  int beats_seen;
  int cuts;
  int header_cuts;
  int headers_alone;
  int lost_bursts;
  int drop_pulses;
  int payload_in_window;
  int window_start;
  int cut_burst [PORTS];
  int burst_latency [PORTS];
  int latency_min;
  int latency_max;
  logic check_slots;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Cycles in which the bus stands, and the slot that port 0's stage loses
  int stand_cycles;
  int stand_cycle;
  int stand_slot;

  initial stand_cycles = 0;

  always @(negedge clk) begin
    if (rst_n === 1'b1 && !dut.gen_lane[0].u_lane.advance) begin
      stand_cycles++;
      stand_cycle = cycle;
      stand_slot  = int'(dut.issue_slot);
    end
  end

  // Port under a skipped-slot case, its wait for the slot and its stall
  int directed_port;
  int directed_wait;
  int directed_nominal;
  int directed_stall;
  int directed_errors;

  // Beats that ports put into slots of others
  int spare_takes [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : gen_spare
    initial spare_takes[p] = 0;

    always @(posedge clk) begin
      if (dut.gen_lane[p].u_lane.take && !dut.gen_lane[p].u_lane.own_slot) begin
        spare_takes[p]++;
      end
    end
  end

  function automatic int spare_beats;
    spare_beats = 0;
    for (int p = 0; p < PORTS; p++) begin
      spare_beats += spare_takes[p];
    end
  endfunction

  // ------------------------------------------------------------------------
  // Port drivers
  // ------------------------------------------------------------------------
  // A burst that failed its preamble test leaves as its header alone
  task automatic send_burst(input int port, input int decisions, input logic [7:0] onu,
                            input logic lock);
    beat_t       beat;
    int          id;
    int          fill;
    logic [15:0] length;

    id     = burst_id++;
    length = 16'(decisions + 256);
    beat.data  = {100'd0, 3'(port), lock, length, onu};
    beat.keep  = 16'hffff;
    beat.last  = !lock;
    beat.user  = 1'b1;
    beat.burst = id;
    beat.first_cycle = -1;
    expected[port].push_back(beat);

    fill = 0;
    beat.data = '0;
    beat.user = 1'b0;
    for (int n = 0; n < decisions; n++) begin
      @(negedge clk);
      sym_valid[port]  = 1'b1;
      sym_first[port]  = n == 0;
      sym_last[port]   = n == decisions - 1;
      sym_data[port]   = 8'($urandom);
      sym_onu[port]    = onu;
      sym_length[port] = length;
      sym_lock[port]   = lock;
      if (fill == 0) begin
        beat.first_cycle = cycle;
      end
      beat.data[8*fill +: 8] = sym_data[port];
      fill++;
      if (fill == 16 || n == decisions - 1) begin
        beat.keep = 16'hffff >> (16 - fill);
        beat.last = n == decisions - 1;
        if (lock) begin
          expected[port].push_back(beat);
        end
        fill = 0;
        beat.data = '0;
      end
    end
    @(negedge clk);
    sym_valid[port] = 1'b0;
    sym_first[port] = 1'b0;
    sym_last[port]  = 1'b0;
    sym_data[port]  = 'x;
  endtask

  // Bursts at least 64 symbols apart, as on the ports
  task automatic run_port(input int port, input int bursts, input int shortest, input int longest,
                          input int gap_most);
    for (int b = 0; b < bursts; b++) begin
      repeat (64 + $urandom_range(0, gap_most)) @(negedge clk);
      send_burst(port, $urandom_range(shortest, longest), 8'($urandom), 1'($urandom));
    end
  endtask

  // ------------------------------------------------------------------------
  // Monitor
  // ------------------------------------------------------------------------
  always @(negedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        drop_pulses += int'(fec_drop[p]);
      end
    end
    if (rst_n && fec_tvalid && fec_tready) begin
      automatic int    port = int'(fec_tid);
      automatic int    slot = (cycle - reset_cycle - 1 - PACK_DELAY) % 16;
      automatic beat_t want;
      automatic logic  cut;

      beats_seen++;

      // Bursts whose header found the FIFO full leave nothing
      while (expected[port].size() > 0 && expected[port][0].burst == cut_burst[port]) begin
        void'(expected[port].pop_front());
      end
      while (fec_tuser && !fec_tlast && expected[port].size() > 0 && !expected[port][0].user) begin
        automatic int skip = expected[port][0].burst;
        lost_bursts++;
        while (expected[port].size() > 0 && expected[port][0].burst == skip) begin
          void'(expected[port].pop_front());
        end
      end

      if (expected[port].size() == 0) begin
        $error("cycle %0d: port %0d sent a beat that was not expected", cycle, port);
        errors++;
      end else begin
        want = expected[port].pop_front();
        cut  = fec_tlast && fec_tuser && !want.last;
        if (fec_tdata != want.data || fec_tkeep != want.keep
            || (!cut && (fec_tlast != want.last || fec_tuser != want.user))) begin
          $error("cycle %0d: port %0d beat %h keep %h last %b user %b, expected %h %h %b %b",
                 cycle, port, fec_tdata, fec_tkeep, fec_tlast, fec_tuser,
                 want.data, want.keep, want.last, want.user);
          errors++;
        end
        if (cut) begin
          cuts++;
          header_cuts += int'(want.user);
          cut_burst[port] = want.burst;
        end
        headers_alone += int'(want.user && want.last);

        // Without a backlog every payload beat leaves in its port's own slot.
        // A header whose first beat completes in the cycle before that slot
        // leaves in the odd slot ahead of it.
        if (check_slots && slot != 2 * port && !(want.user && slot == (2 * port + 15) % 16)) begin
          $error("cycle %0d: port %0d beat in slot %0d", cycle, port, slot);
          errors++;
        end

        // Latency of decision 0 of every payload beat
        if (!want.user && check_slots) begin
          automatic int latency = cycle - want.first_cycle;
          if (burst_latency[port] < 0) begin
            burst_latency[port] = latency;
          end else if (latency != burst_latency[port]) begin
            $error("cycle %0d: port %0d latency %0d, earlier beats of the burst %0d",
                   cycle, port, latency, burst_latency[port]);
            errors++;
          end
          latency_min = latency < latency_min ? latency : latency_min;
          latency_max = latency > latency_max ? latency : latency_max;
        end
        if (want.last) begin
          burst_latency[port] = -1;
        end

        // Nominal before the stall and from 32 cycles after it, and in
        // between late by no more than the stand and one round of slots.
        // The header takes the odd slot before the port's own only when
        // beat 1 completes in that cycle.
        if (port == directed_port) begin
          automatic int   latency = cycle - want.first_cycle;
          automatic logic settled = cycle < directed_stall || cycle >= directed_stall + 32;
          automatic int   own     = want.user && directed_wait == 0 ? 2 * port + 15 : 2 * port;
          if (settled && slot != own % 16) begin
            $error("cycle %0d: port %0d waiting %0d for its slot, %s in slot %0d", cycle, port,
                   directed_wait, want.user ? "header" : "beat", slot);
            directed_errors++;
            errors++;
          end
          if (!want.user && (settled ? latency != directed_nominal
                                     : latency < directed_nominal || latency > directed_nominal + 17)) begin
            $error("cycle %0d: port %0d waiting %0d for its slot, latency %0d, nominal %0d, stall at %0d",
                   cycle, port, directed_wait, latency, directed_nominal, directed_stall);
            directed_errors++;
            errors++;
          end
        end
        if (!want.user && cycle >= window_start && cycle < window_start + WINDOW) begin
          payload_in_window += $countones(fec_tkeep);
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------
  task automatic drain;
    int quiet;
    quiet = 0;
    while (quiet < 200) begin
      @(negedge clk);
      quiet = fec_tvalid ? 0 : quiet + 1;
    end
  endtask

  task automatic check_empty(input string phase);
    for (int p = 0; p < PORTS; p++) begin
      while (expected[p].size() > 0 && expected[p][0].burst == cut_burst[p]) begin
        void'(expected[p].pop_front());
      end
      if (expected[p].size() != 0) begin
        $error("%s: port %0d has %0d beats missing", phase, p, expected[p].size());
        errors++;
        expected[p].delete();
      end
    end
  endtask

  // A port in phase wait_cycles, whose beats reach the FIFO head that many
  // cycles before its own slot, sends eight beats. Fec_tready falls for two
  // cycles so that the bus stands for one, in the cycle in which port 0's
  // stage would issue the port's slot for beat 3. With beats in even slots
  // only, a one-cycle drop never stands the bus.
  task automatic skipped_slot(input int port, input int wait_cycles, output logic failed);
    int first;
    int stall;
    int stands_before;
    int errors_before;

    // A beat reaches the head 17 cycles after its decision 0 is driven, and
    // port k's stage sees its own slot 3k cycles after port 0's sees slot 0
    while ((((reset_cycle + 3 * port - cycle - 18) % 16) + 16) % 16 != wait_cycles) begin
      @(negedge clk);
    end
    first = cycle + 1;
    stall = first + 32 + 17 + wait_cycles - port;
    directed_port    = port;
    directed_wait    = wait_cycles;
    directed_nominal = LATENCY_MIN - port + wait_cycles;
    directed_stall   = stall;
    stands_before    = stand_cycles;
    errors_before    = directed_errors;

    fork
      send_burst(port, 128, 8'(16 * port + wait_cycles), 1'b1);
      begin
        while (cycle < stall - 3) begin
          @(negedge clk);
        end
        fec_tready = 1'b0;
        repeat (2) @(negedge clk);
        fec_tready = 1'b1;
      end
    join
    repeat (64) @(negedge clk);

    failed = directed_errors != errors_before;
    if (stand_cycles != stands_before + 1 || stand_cycle != stall || stand_slot != 2 * port) begin
      $error("port %0d waiting %0d: %0d stand cycles, last in cycle %0d on slot %0d, wanted %0d on slot %0d",
             port, wait_cycles, stand_cycles - stands_before, stand_cycle, stand_slot, stall, 2 * port);
      errors++;
      failed = 1'b1;
    end
  endtask

  initial begin
    cycle       = 0;
    errors      = 0;
    burst_id    = 0;
    beats_seen  = 0;
    cuts        = 0;
    header_cuts = 0;
    headers_alone = 0;
    lost_bursts = 0;
    drop_pulses = 0;
    latency_min = 1 << 30;
    latency_max = 0;
    payload_in_window = 0;
    window_start = 1 << 30;
    check_slots = 1'b1;
    directed_port = -1;
    directed_errors = 0;
    for (int p = 0; p < PORTS; p++) begin
      cut_burst[p]     = -1;
      burst_latency[p] = -1;
    end
    rst_n      = 1'b0;
    sym_valid  = '0;
    sym_first  = '0;
    sym_last   = '0;
    sym_data   = '0;
    sym_onu    = '0;
    sym_length = '0;
    sym_lock   = '0;
    fec_tready = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    reset_cycle = cycle;

    // Steady traffic with short last beats, every port busy
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      fork
        run_port(port, 4, 256, 700, 40);
      join_none
    end
    wait fork;
    drain();
    check_empty("steady");
    $display("steady: %0d beats, %0d headers alone, latency %0d to %0d cycles", beats_seen,
             headers_alone, latency_min, latency_max);
    if (latency_max > LATENCY_MAX) begin
      $error("latency %0d over %0d", latency_max, LATENCY_MAX);
      errors++;
    end
    if (headers_alone == 0) begin
      $error("steady: no burst failed its preamble test");
      errors++;
    end

    // Throughput with every port inside a long payload
    window_start = cycle + 400;
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      fork
        begin
          repeat (64 + port * 3) @(negedge clk);
          send_burst(port, 5000, 8'(port), 1'b1);
        end
      join_none
    end
    wait fork;
    drain();
    check_empty("throughput");
    $display("symbols_per_cycle %0.3f", real'(payload_in_window) / real'(WINDOW));
    if (payload_in_window != PORTS * WINDOW) begin
      $error("throughput: %0d decisions in %0d cycles", payload_in_window, WINDOW);
      errors++;
    end

    // Stalls of 64 cycles, no two within 1,024, at random phases, lose nothing
    check_slots = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      fork
        run_port(port, 12, 256, 1500, 8);
      join_none
    end
    for (int i = 0; i < 12; i++) begin
      repeat (STALL_PERIOD - STALL + $urandom_range(0, 100)) @(negedge clk);
      fec_tready = 1'b0;
      repeat (STALL) @(negedge clk);
      fec_tready = 1'b1;
    end
    wait fork;
    drain();
    check_empty("stall within limit");
    $display("stall within limit: %0d beats in all, %0d in spare slots, %0d drops", beats_seen,
             spare_beats(), drop_pulses);
    if (drop_pulses != 0 || cuts != 0) begin
      $error("stall within limit: %0d drops", drop_pulses);
      errors++;
    end
    if (spare_beats() == 0) begin
      $error("stall within limit: no backlog drained through spare slots");
      errors++;
    end

    // A stall of 200 cycles overflows and cuts bursts
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      fork
        run_port(port, 2, 800, 900, 40);
      join_none
    end
    repeat (600) @(negedge clk);
    fec_tready = 1'b0;
    repeat (200) @(negedge clk);
    fec_tready = 1'b1;
    wait fork;
    drain();
    check_empty("overflow");
    $display("overflow: %0d cut bursts, %0d lost whole, %0d counted", cuts, lost_bursts, drop_pulses);
    if (cuts == 0 || drop_pulses != cuts + lost_bursts) begin
      $error("overflow: %0d cuts and %0d lost bursts against %0d counted", cuts, lost_bursts,
             drop_pulses);
      errors++;
    end

    // Port 2 fills the output queue and stops the bus. Then a burst of a
    // header and four beats leaves one entry of port 5 free, which the next
    // header takes, so that header carries the cut of its burst. The headers
    // of a burst that passed and of one that failed its preamble test then
    // find the FIFO full, so each of those bursts is lost whole and counted
    // once.
    fec_tready = 1'b0;
    send_burst(2, 64, 8'h22, 1'b1);
    repeat (30) @(negedge clk);
    send_burst(5, 64, 8'h5a, 1'b1);
    repeat (64) @(negedge clk);
    send_burst(5, 40, 8'ha5, 1'b1);
    for (int i = 0; i < 2; i++) begin
      repeat (64) @(negedge clk);
      send_burst(5, 40, 8'h5b + 8'(i), 1'(i == 0));
      while (expected[5].size() > 0 && expected[5][$].burst == burst_id - 1) begin
        void'(expected[5].pop_back());
      end
      lost_bursts++;
    end
    fec_tready = 1'b1;
    drain();
    check_empty("header cut");
    $display("header cut: %0d cut headers, %0d cuts, %0d counted", header_cuts, cuts, drop_pulses);
    if (header_cuts != 1 || drop_pulses != cuts + lost_bursts) begin
      $error("header cut: %0d cut headers, %0d counted", header_cuts, drop_pulses);
      errors++;
    end

    // Full FIFO at a header. With the bus stopped, a burst of a header and
    // five beats fills port 3's FIFO, so its last beat is the sixth entry and
    // nothing overflows. The next header finds the FIFO full, first without
    // lock and then, in a second round, with it. Either burst is lost whole
    // and counted once, and the last beat before it leaves unmarked.
    for (int i = 0; i < 2; i++) begin
      automatic int drops_before = drop_pulses;
      automatic int cuts_before  = cuts;
      automatic int beats_before = beats_seen;
      fec_tready = 1'b0;
      send_burst(2, 64, 8'h24 + 8'(i), 1'b1);
      repeat (30) @(negedge clk);
      send_burst(3, 80, 8'h3c + 8'(i), 1'b1);
      repeat (64) @(negedge clk);
      send_burst(3, 40, 8'hc3 + 8'(i), 1'(i));
      while (expected[3].size() > 0 && expected[3][$].burst == burst_id - 1) begin
        void'(expected[3].pop_back());
      end
      lost_bursts++;
      repeat (16) @(negedge clk);
      fec_tready = 1'b1;
      drain();
      check_empty(i == 0 ? "full FIFO, header without lock" : "full FIFO, header with lock");
      $display("full FIFO, header %s lock: %0d beats, %0d cuts, %0d counted",
               i == 0 ? "without" : "with", beats_seen - beats_before, cuts - cuts_before,
               drop_pulses - drops_before);
      if (beats_seen - beats_before != 11 || cuts != cuts_before || drop_pulses != drops_before + 1) begin
        $error("full FIFO, header %s lock: %0d beats, %0d cuts and %0d counted, expected 11, 0 and 1",
               i == 0 ? "without" : "with", beats_seen - beats_before, cuts - cuts_before,
               drop_pulses - drops_before);
        errors++;
      end
    end

    // Skipped slot, every port in every phase, the other ports busy
    begin
      automatic int    failures = 0;
      automatic string failed_cases = "";
      directed_errors = 0;
      for (int p = 0; p < PORTS; p++) begin
        for (int other = 0; other < PORTS; other++) begin
          automatic int port = other;
          if (port != p) begin
            fork
              send_burst(port, 3600, 8'(port), 1'b1);
            join_none
          end
        end
        repeat (80) @(negedge clk);
        for (int w = 0; w < 16; w++) begin
          logic failed;
          skipped_slot(p, w, failed);
          if (failed) begin
            failures++;
            failed_cases = $sformatf("%s %0d/%0d", failed_cases, p, w);
          end
        end
        directed_port = -1;
        wait fork;
        drain();
      end
      check_empty("skipped slot");
      $display("skipped slot: %0d cases, %0d failed%s", PORTS * 16, failures,
               failures == 0 ? "" : {" (port/wait):", failed_cases});
    end

    if (errors == 0) begin
      $display("tb_brx_packer: PASS");
    end else begin
      $error("tb_brx_packer: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
