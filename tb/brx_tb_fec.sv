// ----------------------------------------------------------------------------
// brx_tb_fec.sv : FEC stream sink, scoreboard and latency checks
// ----------------------------------------------------------------------------
module brx_tb_fec (
  input  logic         clk,
  input  logic [31:0]  now,
  input  logic         fec_tvalid,
  input  logic [127:0] fec_tdata,
  input  logic [15:0]  fec_tkeep,
  input  logic         fec_tlast,
  input  logic [2:0]   fec_tid,
  input  logic         fec_tuser,
  output logic         fec_tready
);

  localparam int MAX_BEATS   = 8192;
  localparam int MAX_BURSTS  = 256;
  localparam int LATENCY_MAX = 300;
  localparam int HISTORY     = 2048;

  // A stall this long before a beat's first decision can still hold it up
  localparam int DRAIN_LOOKBACK = 512;

  // The output queue is empty and the bus moves in every cycle this long
  // after fec_tready was last low, so a beat's cycle gives its slot again
  localparam int SETTLE = 16;

  localparam logic [7:0] BEAT_LAST   = 8'h01;
  localparam logic [7:0] BEAT_USER   = 8'h02;
  localparam logic [7:0] BEAT_HEADER = 8'h04;
  localparam logic [7:0] BEAT_CUT    = 8'h08;
  localparam logic [7:0] BEAT_DATA   = 8'h10;
  localparam logic [7:0] BEAT_LOCK   = 8'h20;

  // ----------------------------------------------------------------------------
  // Expected beats and bursts
  // ----------------------------------------------------------------------------

  logic [175:0] beats [MAX_BEATS];
  logic [63:0]  clips [MAX_BEATS] = '{default: '0};
  logic [63:0]  bursts [MAX_BURSTS];
  int           order [8][$];
  int           position [8] = '{default: 0};
  int           beat_count = 0;
  int           burst_count = 0;

  // Per port state of the burst in progress
  int           current_burst [8] = '{default: -1};
  int           payload_beat [8] = '{default: 0};
  int           nominal [8] = '{default: -1};
  int           cuts [8] = '{default: 0};
  logic [31:0]  cut_time [8] = '{default: 0};

  // Stall control: a period with a low stretch, and one long stall
  logic         stall_on = 1'b0;
  logic [31:0]  stall_from = 32'd0;
  logic [31:0]  stall_to = 32'd0;
  int           stall_period = 1024;
  int           stall_low = 0;
  logic [31:0]  long_from = 32'd0;
  int           long_length = 0;

  // A second long stall, started by the transfer of one payload beat
  int           trigger_burst = -1;
  int           trigger_beat = 0;
  int           trigger_length = 0;
  logic [31:0]  late_from = 32'd0;
  int           late_length = 0;
  int           header_cuts [8] = '{default: 0};
  int           header_cut_burst [8] = '{default: -1};
  int           low_total = 0;
  int           low_history [HISTORY] = '{default: 0};
  logic [31:0]  last_low = 32'd0;

  // Bursts sent as their header alone, and payload beats seen after one
  int           failed_burst [8] = '{default: -1};
  int           header_only [8] = '{default: 0};
  int           failed_payload = 0;

  // Headers seen whole, and those of them with the lock bit set
  int           headers [8] = '{default: 0};
  int           locked_headers [8] = '{default: 0};

  // A burst whose header finds the FIFO full, which leaves no beat
  int           lost_burst = -1;
  int           lost_whole [8] = '{default: 0};

  // Payload beats of each port in each slot, within a window and once the
  // bus runs freely
  logic [31:0]  take_from = 32'd0;
  int           take_length = 0;
  int           slot_takes [8][16] = '{default: '{default: 0}};

  // Soft bits that the model puts below -7 or above +7 before the clip, and
  // those of them sent as -7 or +7
  int           below [8] = '{default: 0};
  int           above [8] = '{default: 0};
  int           below_sent [8] = '{default: 0};
  int           above_sent [8] = '{default: 0};

  // Throughput window
  logic [31:0]  window_start = 32'd0;
  int           window_length = 0;
  int           window_symbols = 0;
  int           window_low = 0;

  int           errors = 0;
  int           transferred = 0;
  int           printed = 0;
  logic [31:0]  slot_origin = 32'd0;
  int           slot_low    = 0;
  int           latency_min = 1 << 30;
  int           latency_max = 0;
  logic         armed = 1'b0;
  logic         trace = 1'b0;

  initial begin
    fec_tready = 1'b1;
    trace      = $test$plusargs("trace");
  end

  task automatic load(input string stem, input int count, input int burst_total);
    $readmemh({stem, ".beat.hex"}, beats);
    $readmemh({stem, ".burst.hex"}, bursts);
    $readmemh({stem, ".clip.hex"}, clips);
    for (int i = 0; i < count; i++) begin
      order[beats[i][159:152]].push_back(i);
    end
    beat_count  = count;
    burst_count = burst_total;
  endtask

  // Beats of a burst that the bench adds to the case; its decisions and lock
  // are not known, so only the framing, keep and latency are checked
  task automatic add_burst(input int k, input logic [31:0] start, input logic [15:0] length,
                           input logic [7:0] onu, input logic [7:0] flags);
    int           burst;
    int           count;
    int           chunk;
    logic [127:0] header;
    if (burst_count == MAX_BURSTS || beat_count + 2 + (int'(length) - 256) / 16 > MAX_BEATS) begin
      fail($sformatf("no room for a burst of %0d symbols", length));
      return;
    end
    burst = burst_count;
    burst_count++;
    bursts[burst] = {start, length, onu, 8'(k)};
    header = {100'd0, 3'(k), 1'b0, length, onu};
    beats[beat_count] = {16'(burst), 8'(k), flags | BEAT_HEADER | BEAT_USER, 16'hffff, header};
    clips[beat_count] = '0;
    order[k].push_back(beat_count);
    beat_count++;
    count = int'(length) - 256;
    for (int first = 0; first < count; first += 16) begin
      chunk = count - first < 16 ? count - first : 16;
      beats[beat_count] = {16'(burst), 8'(k), flags | (first + 16 >= count ? BEAT_LAST : 8'h00),
                           16'((1 << chunk) - 1), 128'd0};
      clips[beat_count] = '0;
      order[k].push_back(beat_count);
      beat_count++;
    end
  endtask

  task automatic fail(input string text);
    errors++;
    if (printed < 40 || trace) begin
      $display("ERROR fec %s (time %h)", text, now);
      printed++;
    end
  endtask

  function automatic logic [7:0] flags_of(input int index);
    return beats[index][151:144];
  endfunction

  function automatic int burst_of(input int index);
    return int'(beats[index][175:160]);
  endfunction

  // ----------------------------------------------------------------------------
  // Ready pattern
  // ----------------------------------------------------------------------------

  function automatic logic ready_at(input logic [31:0] time_now);
    logic [31:0] since;
    if (long_length > 0 && (time_now - long_from) < long_length) begin
      return 1'b0;
    end
    if (late_length > 0 && (time_now - late_from) < late_length) begin
      return 1'b0;
    end
    if (stall_on && $signed(time_now - stall_from) >= 0 && $signed(time_now - stall_to) < 0) begin
      since = time_now - stall_from;
      return (since % stall_period) >= stall_low;
    end
    return 1'b1;
  endfunction

  // Cycles with fec_tready low from time_from up to now
  function automatic int low_since(input logic [31:0] time_from);
    logic [31:0] age;
    age = now - time_from;
    if (age >= HISTORY) begin
      return low_total;
    end
    return low_total - low_history[time_from % HISTORY];
  endfunction

  // ----------------------------------------------------------------------------
  // Beat checks
  // ----------------------------------------------------------------------------

  task automatic skip_burst(input int k, input int burst);
    while (position[k] < order[k].size() && burst_of(order[k][position[k]]) == burst) begin
      position[k]++;
    end
  endtask

  // rst_n: every burst in flight may stop at any beat
  task automatic reset_event();
    for (int k = 0; k < 8; k++) begin
      while (position[k] < order[k].size() && (flags_of(order[k][position[k]]) & BEAT_CUT) != 0) begin
        position[k]++;
      end
      current_burst[k] = -1;
      failed_burst[k]  = -1;
    end
  endtask

  task automatic check_beat();
    int           k;
    int           index;
    int           burst;
    logic [7:0]   flags;
    logic [15:0]  keep;
    logic [127:0] data;
    logic [127:0] mask;
    logic [31:0]  entry;
    int           latency;
    int           stalled;
    int           symbols;
    int           eights;
    logic         alone;

    k = int'(fec_tid);
    transferred++;
    if (trace) begin
      $display("beat %h port %0d user %0d last %0d keep %h data %h", now, k, fec_tuser, fec_tlast,
               fec_tkeep, fec_tdata);
    end

    // payload of a burst that was sent as its header alone
    if (!fec_tuser && current_burst[k] < 0 && failed_burst[k] >= 0) begin
      failed_payload++;
      fail($sformatf("port %0d burst %0d: payload beat after the header alone, keep %h last %0d", k,
                     failed_burst[k], fec_tkeep, fec_tlast));
      return;
    end
    if (position[k] < order[k].size() && burst_of(order[k][position[k]]) == lost_burst) begin
      lost_whole[k]++;
      skip_burst(k, lost_burst);
    end
    if (position[k] >= order[k].size()) begin
      fail($sformatf("port %0d: unexpected beat, tuser %0d tlast %0d keep %h data %h", k,
                     fec_tuser, fec_tlast, fec_tkeep, fec_tdata));
      return;
    end
    index = order[k][position[k]];
    burst = burst_of(index);
    flags = flags_of(index);
    keep  = beats[index][143:128];
    data  = beats[index][127:0];
    position[k]++;

    // A burst that failed its preamble test is its header alone. Where the
    // case does not know the lock, the header's own lock bit decides.
    alone = 1'b0;
    if ((flags & BEAT_HEADER) != 0) begin
      alone = (flags & BEAT_LOCK) != 0 ? (flags & BEAT_LAST) != 0 : !fec_tdata[24];
    end

    // header, which can carry the cut mark itself
    if ((flags & BEAT_HEADER) != 0 && !alone && fec_tuser && fec_tlast && (flags & BEAT_CUT) != 0) begin
      cuts[k]++;
      cut_time[k] = now;
      header_cuts[k]++;
      header_cut_burst[k] = burst;
      skip_burst(k, burst);
      current_burst[k] = -1;
      return;
    end
    if ((flags & BEAT_HEADER) != 0) begin
      mask = {128{1'b1}};
      if ((flags & BEAT_LOCK) == 0) begin
        mask[24] = 1'b0;
      end
      if (!fec_tuser || fec_tlast != alone || fec_tkeep != 16'hffff || ((fec_tdata ^ data) & mask) != 0) begin
        fail($sformatf("port %0d burst %0d: header %h user %0d last %0d keep %h, expected %h last %0d",
                       k, burst, fec_tdata, fec_tuser, fec_tlast, fec_tkeep, data, alone));
      end
      headers[k]++;
      locked_headers[k] += int'(fec_tdata[24]);
      if (alone) begin
        header_only[k]++;
        failed_burst[k]  = burst;
        current_burst[k] = -1;
        skip_burst(k, burst);
        if (low_total == slot_low && (now - slot_origin - 32'(2 * k) - 32'd1) % 16 != 0) begin
          fail($sformatf("port %0d burst %0d: header alone not sent in the cycle after slot %0d", k,
                         burst, 2 * k));
        end
        return;
      end
      failed_burst[k]  = -1;
      current_burst[k] = burst;
      payload_beat[k]  = 0;
      nominal[k]       = -1;
      return;
    end

    // payload
    if (current_burst[k] != burst) begin
      fail($sformatf("port %0d burst %0d: payload beat without its header", k, burst));
      current_burst[k] = burst;
      payload_beat[k]  = 0;
      nominal[k]       = -1;
    end
    mask = '0;
    symbols = 0;
    for (int j = 0; j < 16; j++) begin
      if (keep[j]) begin
        mask[8*j +: 8] = 8'hff;
        symbols++;
      end
    end
    if (fec_tkeep != keep) begin
      fail($sformatf("port %0d burst %0d beat %0d: keep %h, expected %h", k, burst,
                     payload_beat[k], fec_tkeep, keep));
    end
    if ((fec_tdata & ~mask) != 0) begin
      fail($sformatf("port %0d burst %0d beat %0d: data %h outside fec_tkeep %h", k, burst,
                     payload_beat[k], fec_tdata & ~mask, keep));
    end
    if ((flags & BEAT_DATA) != 0 && ((fec_tdata ^ data) & mask) != 0) begin
      fail($sformatf("port %0d burst %0d beat %0d: data %h, expected %h", k, burst,
                     payload_beat[k], fec_tdata & mask, data));
    end

    // no soft bit of 1000
    eights = 0;
    for (int m = 0; m < 32; m++) begin
      if (fec_tkeep[m / 2] && fec_tdata[4 * m +: 4] == 4'b1000) begin
        eights++;
      end
    end
    if (eights != 0) begin
      fail($sformatf("port %0d burst %0d beat %0d: %0d soft bits of 1000 (-8), below the clip at -7, data %h",
                     k, burst, payload_beat[k], eights, fec_tdata));
    end

    // soft bits beyond the clip
    if ((flags & BEAT_DATA) != 0) begin
      for (int m = 0; m < 32; m++) begin
        if (keep[m / 2] && clips[index][32 + m]) begin
          below[k]++;
          below_sent[k] += int'(fec_tdata[4 * m +: 4] == 4'b1001);
        end
        if (keep[m / 2] && clips[index][m]) begin
          above[k]++;
          above_sent[k] += int'(fec_tdata[4 * m +: 4] == 4'b0111);
        end
      end
    end
    if (fec_tlast && fec_tuser && (flags & BEAT_LAST) == 0) begin
      if ((flags & BEAT_CUT) == 0) begin
        fail($sformatf("port %0d burst %0d beat %0d: cut burst where no cut is allowed", k, burst,
                       payload_beat[k]));
      end
      cuts[k]++;
      cut_time[k] = now;
      skip_burst(k, burst);
      current_burst[k] = -1;
    end else if (fec_tlast != ((flags & BEAT_LAST) != 0) || fec_tuser) begin
      fail($sformatf("port %0d burst %0d beat %0d: tlast %0d tuser %0d, expected tlast %0d", k,
                     burst, payload_beat[k], fec_tlast, fec_tuser, (flags & BEAT_LAST) != 0));
    end

    // latency of the beat's first decision
    entry   = bursts[burst][63:32] + 32'd256 + 32'(16 * payload_beat[k]);
    latency = int'(now - entry);
    stalled = low_since(entry - DRAIN_LOOKBACK);
    if (stalled == 0) begin
      // Slots hold their phase only until the bus first stops
      if (low_total == slot_low && (now - slot_origin - 32'(2 * k) - 32'd1) % 16 != 0) begin
        fail($sformatf("port %0d burst %0d beat %0d: not sent in the cycle after slot %0d", k,
                       burst, payload_beat[k], 2 * k));
      end
      if (nominal[k] < 0) begin
        nominal[k] = latency;
        latency_min = latency < latency_min ? latency : latency_min;
        latency_max = latency > latency_max ? latency : latency_max;
        if (latency > LATENCY_MAX) begin
          fail($sformatf("port %0d burst %0d: latency %0d over %0d", k, burst, latency,
                         LATENCY_MAX));
        end
      end else if (latency != nominal[k]) begin
        fail($sformatf("port %0d burst %0d beat %0d: latency %0d, burst's latency %0d", k, burst,
                       payload_beat[k], latency, nominal[k]));
      end
    end else if (nominal[k] >= 0 && (latency < nominal[k] || latency > nominal[k] + stalled + 16)) begin
      fail($sformatf("port %0d burst %0d beat %0d: latency %0d after %0d stalled cycles, burst's %0d",
                     k, burst, payload_beat[k], latency, stalled, nominal[k]));
    end

    // throughput window
    if (window_length > 0 && (now - window_start) < window_length) begin
      window_symbols += symbols;
    end

    // slot of the beat
    if (take_length > 0 && (now - take_from) < take_length && (now - last_low) > SETTLE) begin
      slot_takes[k][int'((now - slot_origin - 32'd1) % 16)]++;
    end
    if (burst == trigger_burst && payload_beat[k] == trigger_beat) begin
      late_from   = now + 32'd1;
      late_length = trigger_length;
    end
    payload_beat[k]++;
    if ((flags & BEAT_LAST) != 0 || (fec_tlast && fec_tuser)) begin
      current_burst[k] = -1;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Sink
  // ----------------------------------------------------------------------------

  always @(negedge clk) begin
    fec_tready = ready_at(now);
    if (!fec_tready) begin
      low_total++;
      last_low = now;
      if (window_length > 0 && (now - window_start) < window_length) begin
        window_low++;
      end
    end
    low_history[(now + 1) % HISTORY] = low_total;
    if (armed && fec_tvalid && fec_tready) begin
      check_beat();
    end
  end

  // Every expected beat has arrived
  task automatic final_check();
    for (int k = 0; k < 8; k++) begin
      if (position[k] != order[k].size()) begin
        fail($sformatf("port %0d: %0d of %0d expected beats arrived", k, position[k],
                       order[k].size()));
      end
    end
  endtask

  function automatic logic done();
    for (int k = 0; k < 8; k++) begin
      if (position[k] != order[k].size()) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

endmodule
