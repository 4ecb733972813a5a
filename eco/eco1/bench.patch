--- a/design.json
+++ b/design.json
@@ -90,7 +90,7 @@
       "+test=reset_ring",
       "+test=reset_both",
       "+test=registers",
-      "+test=silent_onu",
+      "+test=lock_fail",
       "+test=counters"
     ]
   },
--- a/designs/brx_port.json
+++ b/designs/brx_port.json
@@ -79,7 +79,7 @@
       "+test=reset_ring",
       "+test=reset_both",
       "+test=registers",
-      "+test=silent_onu",
+      "+test=lock_fail",
       "+test=counters"
     ]
   },
--- a/model/brx_model.py
+++ b/model/brx_model.py
@@ -202,7 +202,7 @@
     """Transmitter and channel of one ONU as seen by one port."""
 
     def __init__(self, number, offset_hz, amplitude=44.0, isi=0.12 - 0.08j,
-                 timing=0.3, linewidth_hz=100e3, silent=False):
+                 timing=0.3, linewidth_hz=100e3, silent=False, corrupt=0):
         self.number = number
         self.offset_hz = offset_hz
         self.amplitude = amplitude
@@ -210,6 +210,7 @@
         self.timing = timing
         self.linewidth_hz = linewidth_hz
         self.silent = silent
+        self.corrupt = corrupt
 
 
 def raised_cosine(rolloff=0.25, span=8, shift=0.0):
@@ -223,8 +224,11 @@
     return pulse
 
 
-def burst_symbols(length, rng):
+def burst_symbols(length, rng, corrupt=0):
+    """corrupt: preamble symbols from CHECK_FIRST on that are sent inverted."""
     pre = preamble_symbols()
+    for n in range(CHECK_FIRST, CHECK_FIRST + corrupt):
+        pre[n] = -pre[n]
     payload = rng.choice([-1.0, 1.0], size=(length - PREAMBLE_LEN, 2))
     return np.array(pre + [complex(i, q) for i, q in payload])
 
@@ -239,7 +243,7 @@
         if onu.silent:
             continue
         first = wrap(start - t0)
-        symbols = burst_symbols(length, rng)
+        symbols = burst_symbols(length, rng, onu.corrupt)
         pulse = raised_cosine(shift=onu.timing)
         half = (len(pulse) - 1) // 2
         impulses = np.zeros(OVER * length, dtype=complex)
@@ -582,6 +586,11 @@
 
 def burst_beats(burst, port):
     """(tdata, tkeep, tlast, tuser, header) for every beat of a burst."""
+
+    # A burst that failed its preamble test leaves as its header alone
+    if burst.lock is False:
+        return [(header_beat(burst, port), 0xFFFF, 1, 1, 1)]
+
     beats = [(header_beat(burst, port), 0xFFFF, 0, 1, 1)]
     count = burst.length - PREAMBLE_LEN
     decisions = burst.decisions if burst.decisions is not None else [0] * count
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -111,7 +111,7 @@
         return bm.wrap(time - self.m0)
 
     def onu(self, number, offset_mhz, **options):
-        key = (number, options.get("silent", False))
+        key = (number, options.get("silent", False), options.get("corrupt", 0))
         if key not in self.onus:
             self.onus[key] = bm.Onu(number, offset_mhz * 1e6, **options)
         return self.onus[key]
@@ -327,6 +327,15 @@
 # ----------------------------------------------------------------------------
 
 
+# The bench's checks rest on which bursts fail their preamble test
+def planned_locks(case):
+    for burst in case.bursts:
+        planned = burst.source.silent or burst.source.corrupt > 0
+        if bool(burst.lock) == planned:
+            raise RuntimeError(f"{case.name}: port {burst.port} ONU {burst.onu} has lock "
+                               f"{burst.lock} after {burst.check_errors} preamble errors")
+
+
 def workload():
     case = Case("workload", 0xFFFFF000, 1)
     case.set_time(FIRST_OFFER)
@@ -537,8 +546,14 @@
 def reset_core():
     case = Case("reset_core", 0x00001000, 7)
     case.set_time(FIRST_OFFER)
+
+    # Ports 2 and 5 wait on silent ONUs and port 6 gets a corrupted preamble,
+    # so their headers leave alone before the reset and it falls in what would
+    # have been their payloads
+    failed = {2: {"silent": True}, 5: {"silent": True}, 6: {"corrupt": 16}}
     for port in range(8):
-        case.grant(GO + 2 * port, port, 300 + 10 * port, 1200, case.onu(70 + port, 12 * port - 40))
+        onu = case.onu(70 + port, 12 * port - 40, **failed.get(port, {}))
+        case.grant(GO + 2 * port, port, 300 + 10 * port, 1200, onu)
     case.grant(GO + 20, 0, 1600, 600, case.onu(80, 5))
     reset = 1000
     for burst in case.bursts:
@@ -556,7 +571,9 @@
     case.expect_counters(1, ("DROP_NOTIME",))
     case.end = case.t(2300 + 700 + 400)
     case.params[1] = case.end
+    case.params[2] = sum(1 << port for port in failed)
     case.watchdog = case.cycle(case.end) + 10000
+    case.after_build = planned_locks
     return case
 
 
@@ -648,13 +665,14 @@
     return case
 
 
-def silent_onu():
-    case = Case("silent_onu", 0x00005000, 11)
+def lock_fail():
+    case = Case("lock_fail", 0x00005000, 11)
     case.set_time(FIRST_OFFER)
     port = 6
     good = case.onu(30, 22)
     case.grant(GO, port, 200, 600, good)
     case.grant(GO + 10, port, 200 + 600 + 64, 512, case.onu(30, 22, silent=True))
+    case.grant(GO + 12, port, 200 + 600 + 64 + 512 + 64, 600, good)
 
     # a failed burst hands its own seeds to the next burst of the same ONU
     case.grant(GO + 20, 2, 210, 600, case.onu(40, -18))
@@ -664,6 +682,51 @@
     check = 200 + 600 + 64 + 512 + 400
     case.params[0] = case.t(check)
     case.expect_record(1, check, port, 30)
+
+    # A preamble corrupted past pass_limit on port 2 and an unanswered grant
+    # on port 4, while a stall leaves a backlog on the ports around them. The
+    # payloads ending in partial beats of both fill parities stand in for
+    # those of min_gap's bench bursts, which fail their preamble test.
+    start = 2600
+    failed = {2: case.onu(82, 30, corrupt=16), 4: case.onu(84, -35, silent=True)}
+    lengths = {0: 2097, 1: 2105, 3: 2098, 5: 2111, 7: 2100}
+    for k, length in lengths.items():
+        case.grant(start - 400 + 2 * k, k, start + 3 * k, length,
+                   case.onu(80 + k, 40 - 13 * k))
+    for k, onu in failed.items():
+        case.grant(start - 380 + 2 * k, k, start + 400 + 5 * k, 512, onu)
+
+    # Port 6's last beat of nine decisions closes by its position count, which
+    # the failed burst of min_gap on that port held before ECO 1
+    case.grant(start - 370, 6, start + 18, 2105, case.onu(89, -38))
+    stall = (start + 920, 64)
+    case.params[3] = case.t(stall[0])
+    case.params[4] = stall[1]
+    case.params[5] = 2
+    case.params[6] = 4
+    case.params[7] = 200
+    for k in (3, 4, 5):
+        case.expect_port_counters(2, k, last=k in failed)
+
+    # A stall from the transfer of A's payload beat that leaves exactly its
+    # last six beats in port 0's FIFO, once the beats held past the FIFOs are
+    # filled. The header of B, which has no lock, then finds the FIFO full, so
+    # B is lost whole and counted once, and A's last beat leaves unmarked.
+    port = 0
+    a_start = 6000
+    a_beats = 20
+    case.grant(a_start - 200, port, a_start, bm.PREAMBLE_LEN + 16 * a_beats, case.onu(86, 18))
+    b_start = a_start + bm.PREAMBLE_LEN + 16 * a_beats + bm.MIN_BURST_GAP
+    case.grant(a_start - 198, port, b_start, 512, case.onu(87, -26, silent=True))
+    case.grant(a_start - 196, port, b_start + 1200, 512, case.onu(86, 18))
+    case.params[8] = len(case.bursts) - 3
+    case.params[9] = a_beats - FIFO_BEATS - OUTPUT_BEATS - 1
+    case.params[10] = 520
+    case.params[11] = len(case.bursts) - 2
+    case.expect_port_counters(2, port)
+    for k in range(8):
+        case.expect_reg(2, TOP, 0x10 + k, 1 if k == port else 0)
+
     later = check + 8000
     case.params[1] = case.t(later - 500)
     case.grant(later - 300, port, later, 512, case.onu(31, -33))
@@ -671,8 +734,12 @@
     case.end = case.t(later + 512 + 64 + 600 + 400)
     case.params[2] = case.end
     case.expect_record(2, case.cycle(case.end), port, 30)
+    for k, onu in ((2, 82), (3, 83), (4, 84)):
+        case.expect_record(2, case.cycle(case.end), k, onu)
     case.expect_port_counters(2, port)
-    case.watchdog = case.cycle(case.end) + 12000
+    case.watchdog = case.cycle(case.end) + 30000
+
+    case.after_build = planned_locks
     return case
 
 
@@ -697,7 +764,7 @@
 RUNS = {
     "workload": workload, "min_gap": min_gap, "same_onu": same_onu, "after_reset": after_reset,
     "grants": grants, "stall": stall, "reset_core": reset_core, "reset_ring": reset_ring,
-    "reset_both": reset_both, "registers": registers, "silent_onu": silent_onu,
+    "reset_both": reset_both, "registers": registers, "lock_fail": lock_fail,
     "counters": counters,
 }
 
@@ -707,10 +774,6 @@
     for name in names or RUNS:
         case = RUNS[name]()
         case.write()
-        if name == "silent_onu":
-            silent = [b for b in case.bursts if b.source.silent]
-            if silent and silent[0].lock:
-                print("silent_onu: the noise burst passed the preamble test")
     return 0
 
 
--- a/tb/brx_tb.sv
+++ b/tb/brx_tb.sv
@@ -3,7 +3,7 @@
 // ----------------------------------------------------------------------------
 module brx_tb;
 
-  localparam string CASES = "tests/cases/";
+  localparam string CASES = "build/eco1/src/tests/cases/";
 
   // Info words written by the case generator
   localparam int INFO_M0           = 0;
@@ -785,6 +785,15 @@
     join
     drain();
     check_regs(1);
+
+    // Each port given a failed burst sent its header alone before the reset.
+    // The bursts after the release may not be cut, so they arrive whole.
+    for (int k = 0; k < 8; k++) begin
+      if (u_fec.header_only[k] != int'(param(2) >> k & 32'd1)) begin
+        fail($sformatf("port %0d: %0d headers alone, expected %0d", k, u_fec.header_only[k],
+                       param(2) >> k & 32'd1));
+      end
+    end
   endtask
 
   task automatic run_reset_ring();
@@ -1050,7 +1059,20 @@
     check_records(2);
   endtask
 
-  task automatic run_silent_onu();
+  // Silent ONUs and a corrupted preamble, whose bursts leave as their header
+  // alone. A stall in the middle of two of them leaves a backlog on the
+  // other ports, which must drain through the slots that those two leave free.
+  task automatic run_lock_fail();
+    int port;
+    int freed;
+    u_fec.long_from   = param(3);
+    u_fec.long_length = int'(param(4));
+    u_fec.take_from   = param(3);
+    u_fec.take_length = int'(param(7));
+    u_fec.trigger_burst  = int'(param(8));
+    u_fec.trigger_beat   = int'(param(9));
+    u_fec.trigger_length = int'(param(10));
+    u_fec.lost_burst     = int'(param(11));
     fork
       u_grant.play();
     join_none
@@ -1060,6 +1082,35 @@
     drain();
     check_regs(2);
     check_records(2);
+
+    // headers alone, and the slots they leave free
+    $display("headers alone: %0d %0d %0d %0d %0d %0d %0d %0d on ports 0 to 7, %0d payload beats after them",
+             u_fec.header_only[0], u_fec.header_only[1], u_fec.header_only[2], u_fec.header_only[3],
+             u_fec.header_only[4], u_fec.header_only[5], u_fec.header_only[6], u_fec.header_only[7],
+             u_fec.failed_payload);
+    for (int i = 0; i < 2; i++) begin
+      port  = int'(param(5 + i));
+      freed = 0;
+      for (int k = port + 1; k < 8; k++) begin
+        freed += u_fec.slot_takes[k][2 * port];
+      end
+      $display("slot %0d of port %0d: %0d beats of the ports to its east after the stall", 2 * port,
+               port, freed);
+      if (u_fec.header_only[port] == 0) begin
+        fail($sformatf("port %0d had no burst that failed its preamble test", port));
+      end
+      if (freed == 0) begin
+        fail($sformatf("no backlog drained through slot %0d of port %0d", 2 * port, port));
+      end
+    end
+
+    // a header without lock that found port 0's FIFO full
+    $display("port 0: %0d bursts lost whole, %0d cut, %0d headers alone", u_fec.lost_whole[0],
+             u_fec.cuts[0], u_fec.header_only[0]);
+    if (u_fec.lost_whole[0] != 1 || u_fec.cuts[0] != 0 || u_fec.header_only[0] != 0) begin
+      fail($sformatf("port 0: %0d bursts lost whole and %0d cut, expected 1 and 0",
+                     u_fec.lost_whole[0], u_fec.cuts[0]));
+    end
   endtask
 
   // Counter events against clearing writes. A read of DROP_TYPE and a
@@ -1215,7 +1266,7 @@
       "reset_ring":  run_reset_ring();
       "reset_both":  run_reset_both();
       "registers":   run_registers();
-      "silent_onu":  run_silent_onu();
+      "lock_fail":   run_lock_fail();
       "counters":    run_counters();
       default:       fail({"unknown test ", test});
     endcase
--- a/tb/brx_tb_fec.sv
+++ b/tb/brx_tb_fec.sv
@@ -21,6 +21,10 @@
   // A stall this long before a beat's first decision can still hold it up
   localparam int DRAIN_LOOKBACK = 512;
 
+  // The output queue is empty and the bus moves in every cycle this long
+  // after fec_tready was last low, so a beat's cycle gives its slot again
+  localparam int SETTLE = 16;
+
   localparam logic [7:0] BEAT_LAST   = 8'h01;
   localparam logic [7:0] BEAT_USER   = 8'h02;
   localparam logic [7:0] BEAT_HEADER = 8'h04;
@@ -65,6 +69,22 @@
   int           header_cut_burst [8] = '{default: -1};
   int           low_total = 0;
   int           low_history [HISTORY] = '{default: 0};
+  logic [31:0]  last_low = 32'd0;
+
+  // Bursts sent as their header alone, and payload beats seen after one
+  int           failed_burst [8] = '{default: -1};
+  int           header_only [8] = '{default: 0};
+  int           failed_payload = 0;
+
+  // A burst whose header finds the FIFO full, which leaves no beat
+  int           lost_burst = -1;
+  int           lost_whole [8] = '{default: 0};
+
+  // Payload beats of each port in each slot, within a window and once the
+  // bus runs freely
+  logic [31:0]  take_from = 32'd0;
+  int           take_length = 0;
+  int           slot_takes [8][16] = '{default: '{default: 0}};
 
   // Throughput window
   logic [31:0]  window_start = 32'd0;
@@ -188,6 +208,7 @@
         position[k]++;
       end
       current_burst[k] = -1;
+      failed_burst[k]  = -1;
     end
   endtask
 
@@ -203,6 +224,7 @@
     int           latency;
     int           stalled;
     int           symbols;
+    logic         alone;
 
     k = int'(fec_tid);
     transferred++;
@@ -210,6 +232,18 @@
       $display("beat %h port %0d user %0d last %0d keep %h data %h", now, k, fec_tuser, fec_tlast,
                fec_tkeep, fec_tdata);
     end
+
+    // payload of a burst that was sent as its header alone
+    if (!fec_tuser && current_burst[k] < 0 && failed_burst[k] >= 0) begin
+      failed_payload++;
+      fail($sformatf("port %0d burst %0d: payload beat after the header alone, keep %h last %0d", k,
+                     failed_burst[k], fec_tkeep, fec_tlast));
+      return;
+    end
+    if (position[k] < order[k].size() && burst_of(order[k][position[k]]) == lost_burst) begin
+      lost_whole[k]++;
+      skip_burst(k, lost_burst);
+    end
     if (position[k] >= order[k].size()) begin
       fail($sformatf("port %0d: unexpected beat, tuser %0d tlast %0d keep %h data %h", k,
                      fec_tuser, fec_tlast, fec_tkeep, fec_tdata));
@@ -222,8 +256,15 @@
     data  = beats[index][127:0];
     position[k]++;
 
+    // A burst that failed its preamble test is its header alone. Where the
+    // case does not know the lock, the header's own lock bit decides.
+    alone = 1'b0;
+    if ((flags & BEAT_HEADER) != 0) begin
+      alone = (flags & BEAT_LOCK) != 0 ? (flags & BEAT_LAST) != 0 : !fec_tdata[24];
+    end
+
     // header, which can carry the cut mark itself
-    if ((flags & BEAT_HEADER) != 0 && fec_tuser && fec_tlast && (flags & BEAT_CUT) != 0) begin
+    if ((flags & BEAT_HEADER) != 0 && !alone && fec_tuser && fec_tlast && (flags & BEAT_CUT) != 0) begin
       cuts[k]++;
       cut_time[k] = now;
       header_cuts[k]++;
@@ -237,10 +278,22 @@
       if ((flags & BEAT_LOCK) == 0) begin
         mask[24] = 1'b0;
       end
-      if (!fec_tuser || fec_tlast || fec_tkeep != 16'hffff || ((fec_tdata ^ data) & mask) != 0) begin
-        fail($sformatf("port %0d burst %0d: header %h user %0d last %0d keep %h, expected %h", k,
-                       burst, fec_tdata, fec_tuser, fec_tlast, fec_tkeep, data));
+      if (!fec_tuser || fec_tlast != alone || fec_tkeep != 16'hffff || ((fec_tdata ^ data) & mask) != 0) begin
+        fail($sformatf("port %0d burst %0d: header %h user %0d last %0d keep %h, expected %h last %0d",
+                       k, burst, fec_tdata, fec_tuser, fec_tlast, fec_tkeep, data, alone));
+      end
+      if (alone) begin
+        header_only[k]++;
+        failed_burst[k]  = burst;
+        current_burst[k] = -1;
+        skip_burst(k, burst);
+        if (low_total == slot_low && (now - slot_origin - 32'(2 * k) - 32'd1) % 16 != 0) begin
+          fail($sformatf("port %0d burst %0d: header alone not sent in the cycle after slot %0d", k,
+                         burst, 2 * k));
+        end
+        return;
       end
+      failed_burst[k]  = -1;
       current_burst[k] = burst;
       payload_beat[k]  = 0;
       nominal[k]       = -1;
@@ -319,6 +372,11 @@
     if (window_length > 0 && (now - window_start) < window_length) begin
       window_symbols += symbols;
     end
+
+    // slot of the beat
+    if (take_length > 0 && (now - take_from) < take_length && (now - last_low) > SETTLE) begin
+      slot_takes[k][int'((now - slot_origin - 32'd1) % 16)]++;
+    end
     if (burst == trigger_burst && payload_beat[k] == trigger_beat) begin
       late_from   = now + 32'd1;
       late_length = trigger_length;
@@ -337,6 +395,7 @@
     fec_tready = ready_at(now);
     if (!fec_tready) begin
       low_total++;
+      last_low = now;
       if (window_length > 0 && (now - window_start) < window_length) begin
         window_low++;
       end
--- a/tb/unit/tb_brx_packer.sv
+++ b/tb/unit/tb_brx_packer.sv
@@ -80,6 +80,7 @@
   int beats_seen;
   int cuts;
   int header_cuts;
+  int headers_alone;
   int lost_bursts;
   int drop_pulses;
   int payload_in_window;
@@ -139,6 +140,7 @@
   // ------------------------------------------------------------------------
   // Port drivers
   // ------------------------------------------------------------------------
+  // A burst that failed its preamble test leaves as its header alone
   task automatic send_burst(input int port, input int decisions, input logic [7:0] onu,
                             input logic lock);
     beat_t       beat;
@@ -150,7 +152,7 @@
     length = 16'(decisions + 256);
     beat.data  = {100'd0, 3'(port), lock, length, onu};
     beat.keep  = 16'hffff;
-    beat.last  = 1'b0;
+    beat.last  = !lock;
     beat.user  = 1'b1;
     beat.burst = id;
     beat.first_cycle = -1;
@@ -176,7 +178,9 @@
       if (fill == 16 || n == decisions - 1) begin
         beat.keep = 16'hffff >> (16 - fill);
         beat.last = n == decisions - 1;
-        expected[port].push_back(beat);
+        if (lock) begin
+          expected[port].push_back(beat);
+        end
         fill = 0;
         beat.data = '0;
       end
@@ -244,6 +248,7 @@
           header_cuts += int'(want.user);
           cut_burst[port] = want.burst;
         end
+        headers_alone += int'(want.user && want.last);
 
         // Without a backlog every payload beat leaves in its port's own slot.
         // A header whose first beat completes in the cycle before that slot
@@ -378,6 +383,7 @@
     beats_seen  = 0;
     cuts        = 0;
     header_cuts = 0;
+    headers_alone = 0;
     lost_bursts = 0;
     drop_pulses = 0;
     latency_min = 1 << 30;
@@ -414,11 +420,16 @@
     wait fork;
     drain();
     check_empty("steady");
-    $display("steady: %0d beats, latency %0d to %0d cycles", beats_seen, latency_min, latency_max);
+    $display("steady: %0d beats, %0d headers alone, latency %0d to %0d cycles", beats_seen,
+             headers_alone, latency_min, latency_max);
     if (latency_max > LATENCY_MAX) begin
       $error("latency %0d over %0d", latency_max, LATENCY_MAX);
       errors++;
     end
+    if (headers_alone == 0) begin
+      $error("steady: no burst failed its preamble test");
+      errors++;
+    end
 
     // Throughput with every port inside a long payload
     window_start = cycle + 400;
@@ -491,13 +502,24 @@
 
     // Port 2 fills the output queue and stops the bus. Then a burst of a
     // header and four beats leaves one entry of port 5 free, which the next
-    // header takes, so that header carries the cut of its burst.
+    // header takes, so that header carries the cut of its burst. The headers
+    // of a burst that passed and of one that failed its preamble test then
+    // find the FIFO full, so each of those bursts is lost whole and counted
+    // once.
     fec_tready = 1'b0;
     send_burst(2, 64, 8'h22, 1'b1);
     repeat (30) @(negedge clk);
     send_burst(5, 64, 8'h5a, 1'b1);
     repeat (64) @(negedge clk);
-    send_burst(5, 40, 8'ha5, 1'b0);
+    send_burst(5, 40, 8'ha5, 1'b1);
+    for (int i = 0; i < 2; i++) begin
+      repeat (64) @(negedge clk);
+      send_burst(5, 40, 8'h5b + 8'(i), 1'(i == 0));
+      while (expected[5].size() > 0 && expected[5][$].burst == burst_id - 1) begin
+        void'(expected[5].pop_back());
+      end
+      lost_bursts++;
+    end
     fec_tready = 1'b1;
     drain();
     check_empty("header cut");
@@ -507,6 +529,40 @@
       errors++;
     end
 
+    // Full FIFO at a header. With the bus stopped, a burst of a header and
+    // five beats fills port 3's FIFO, so its last beat is the sixth entry and
+    // nothing overflows. The next header finds the FIFO full, first without
+    // lock and then, in a second round, with it. Either burst is lost whole
+    // and counted once, and the last beat before it leaves unmarked.
+    for (int i = 0; i < 2; i++) begin
+      automatic int drops_before = drop_pulses;
+      automatic int cuts_before  = cuts;
+      automatic int beats_before = beats_seen;
+      fec_tready = 1'b0;
+      send_burst(2, 64, 8'h24 + 8'(i), 1'b1);
+      repeat (30) @(negedge clk);
+      send_burst(3, 80, 8'h3c + 8'(i), 1'b1);
+      repeat (64) @(negedge clk);
+      send_burst(3, 40, 8'hc3 + 8'(i), 1'(i));
+      while (expected[3].size() > 0 && expected[3][$].burst == burst_id - 1) begin
+        void'(expected[3].pop_back());
+      end
+      lost_bursts++;
+      repeat (16) @(negedge clk);
+      fec_tready = 1'b1;
+      drain();
+      check_empty(i == 0 ? "full FIFO, header without lock" : "full FIFO, header with lock");
+      $display("full FIFO, header %s lock: %0d beats, %0d cuts, %0d counted",
+               i == 0 ? "without" : "with", beats_seen - beats_before, cuts - cuts_before,
+               drop_pulses - drops_before);
+      if (beats_seen - beats_before != 11 || cuts != cuts_before || drop_pulses != drops_before + 1) begin
+        $error("full FIFO, header %s lock: %0d beats, %0d cuts and %0d counted, expected 11, 0 and 1",
+               i == 0 ? "without" : "with", beats_seen - beats_before, cuts - cuts_before,
+               drop_pulses - drops_before);
+        errors++;
+      end
+    end
+
     // Skipped slot, every port in every phase, the other ports busy
     begin
       automatic int    failures = 0;
