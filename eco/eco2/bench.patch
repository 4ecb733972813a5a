--- a/model/brx_model.py
+++ b/model/brx_model.py
@@ -202,7 +202,7 @@
     """Transmitter and channel of one ONU as seen by one port."""
 
     def __init__(self, number, offset_hz, amplitude=44.0, isi=0.12 - 0.08j,
-                 timing=0.3, linewidth_hz=100e3, silent=False, corrupt=0):
+                 timing=0.3, linewidth_hz=100e3, silent=False, corrupt=0, payload_gain=1.0):
         self.number = number
         self.offset_hz = offset_hz
         self.amplitude = amplitude
@@ -211,6 +211,7 @@
         self.linewidth_hz = linewidth_hz
         self.silent = silent
         self.corrupt = corrupt
+        self.payload_gain = payload_gain
 
 
 def raised_cosine(rolloff=0.25, span=8, shift=0.0):
@@ -244,6 +245,7 @@
             continue
         first = wrap(start - t0)
         symbols = burst_symbols(length, rng, onu.corrupt)
+        symbols[PREAMBLE_LEN:] *= onu.payload_gain
         pulse = raised_cosine(shift=onu.timing)
         half = (len(pulse) - 1) // 2
         impulses = np.zeros(OVER * length, dtype=complex)
@@ -283,6 +285,7 @@
         self.seed = None
         self.est_offset = None
         self.decisions = []
+        self.unclipped = []
         self.lock = None
         self.final_taps = None
         self.final_drift = None
@@ -439,6 +442,7 @@
                         current.lock = bool(out["cr_lock"])
                         current.check_errors = getattr(eqc, "count", None)
                     current.decisions.append(out["cr_soft"] & 0xFF)
+                    current.unclipped.append(out["cr_raw"])
                 if cr_tag.get("last"):
                     cr_queue.pop(0)
 
@@ -605,6 +609,106 @@
 
 
 # ----------------------------------------------------------------------------
+# Packer, slot by slot
+# ----------------------------------------------------------------------------
+
+# A burst's header is written into its lane's FIFO this many cycles after
+# symbol 256 was on the ADC bus, and payload beat b 15 + 16b cycles after
+# the header. The specification bounds this delay but does not give it, so
+# the value is the partition's decision path as the RTL has it.
+HEADER_DELAY = 183
+FIFO_DEPTH = 6
+
+
+class PackerModel:
+    """Lanes, bus and output queue of the packer, one call a cycle.
+
+    Follows the slot rules of the interface specification, section Slots and
+    latency. A beat is (port, burst index, payload beat or -1 for the header);
+    it leaves with the slot that it was put in.
+    """
+
+    def __init__(self):
+        self.count = [0] * 8
+        self.fifo = [[] for _ in range(8)]
+        self.dropping = [False] * 8
+        self.stage = [None] * 8
+        self.slot = [15 - k for k in range(8)]
+        self.advance = True
+        self.queue = []
+        self.out = None
+        self.issue = 0
+
+    def step(self, pushes, ready):
+        """pushes[k]: (beat, lock) for a header, (beat, None) for a payload
+        beat, or None. Returns (beat, slot) transferred in this cycle."""
+        sent = self.out if self.out is not None and ready else None
+
+        # lanes, west to east
+        stage_next = list(self.stage)
+        slot_next = list(self.slot)
+        for k in range(8):
+            push = pushes[k]
+            header = push is not None and push[1] is not None
+            request = header or (push is not None and not self.dropping[k])
+            west = self.stage[k - 1] if k else None
+            west_slot = self.slot[k - 1] if k else self.issue
+            own = west_slot == 2 * k
+            spare = west_slot % 2 == 1 or west_slot // 2 < k
+            has_one = self.count[k] > 0
+            has_two = self.count[k] >= 2 or (self.count[k] == 1 and request)
+            take = self.advance and west is None and ((own and has_one) or (spare and has_two))
+            full = self.count[k] == FIFO_DEPTH and not take
+            taken = self.fifo[k].pop(0) if take else None
+            if request and not full:
+                self.fifo[k].append(push[0])
+            self.count[k] = len(self.fifo[k])
+            if header:
+                self.dropping[k] = full or not push[1]
+            elif request and full:
+                self.dropping[k] = True
+            if self.advance:
+                stage_next[k] = west if west is not None else ((taken, west_slot) if take else None)
+                slot_next[k] = west_slot
+
+        # output queue of two beats and the registers at the pins
+        arrive = self.stage[7] if self.advance else None
+        load = self.out is None or ready
+        advance_next = not self.queue or (len(self.queue) == 1 and not self.advance)
+        if load:
+            if self.queue:
+                self.out = self.queue.pop(0)
+                if arrive is not None:
+                    self.queue.append(arrive)
+            else:
+                self.out = arrive
+        elif arrive is not None:
+            self.queue.append(arrive)
+        self.stage, self.slot = stage_next, slot_next
+        self.advance = advance_next
+        self.issue = (self.issue + 1) % 16
+        return sent
+
+
+def burst_clips(burst):
+    """(below, above) for every beat of burst_beats: soft bit m of a beat, in
+    bits 4m+3:4m of its data, has bit m set where its value before the clip
+    lay below -7 or above +7."""
+    clips = [(0, 0)]
+    if burst.lock is False or burst.decisions is None:
+        return clips * len(burst_beats(burst, burst.port))
+    count = burst.length - PREAMBLE_LEN
+    for first in range(0, count, BEAT_SYMBOLS):
+        below = above = 0
+        for j, pair in enumerate(burst.unclipped[first:first + BEAT_SYMBOLS]):
+            for rail, value in enumerate(pair):
+                below |= int(value < -7) << (2 * j + rail)
+                above |= int(value > 7) << (2 * j + rail)
+        clips.append((below, above))
+    return clips
+
+
+# ----------------------------------------------------------------------------
 # Self-test of the record map at every equalizer length
 # ----------------------------------------------------------------------------
 
--- a/model/eq_carrier.py
+++ b/model/eq_carrier.py
@@ -59,6 +59,11 @@
     return max(-high - 1, min(high, value))
 
 
+def soft_bit(value):
+    # -8 is never sent, so that a soft bit is symmetric about zero
+    return max(-7, min(7, value))
+
+
 def field(word, low, bits):
     return signed(word >> low, bits)
 
@@ -142,6 +147,7 @@
         self.preamble = Preamble()
         self.cr_tag = dict(IDLE_TAG)
         self.cr_soft = 0
+        self.cr_raw = (0, 0)
         self.cr_lock = 0
         self.cr_error = (0, 0)
         self.phase_error = 0
@@ -162,6 +168,7 @@
             eq_taps |= word << (22 * k)
         return {
             "cr_soft": self.cr_soft,
+            "cr_raw": self.cr_raw,
             "cr_tag": dict(self.cr_tag),
             "cr_lock": self.cr_lock,
             "cr_drift": (self.integrator >> DRIFT_FRAC) & 0xffff,
@@ -243,9 +250,8 @@
         wide_i = sign_i * cos_v - sign_q * sin_v - 4 * y_i
         wide_q = sign_i * sin_v + sign_q * cos_v - 4 * y_q
         error_next = (saturate(wide_i >> 2, ERROR_BITS), saturate(wide_q >> 2, ERROR_BITS))
-        soft_i = saturate(z_i >> 5, 4)
-        soft_q = saturate(z_q >> 5, 4)
-        soft_next = ((soft_q & 15) << 4) | (soft_i & 15)
+        raw_next = (z_i >> 5, z_q >> 5)
+        soft_next = ((soft_bit(raw_next[1]) & 15) << 4) | (soft_bit(raw_next[0]) & 15)
         mismatch = decision_tag["check"] and (hard_i != neg_i or hard_q != neg_q)
         limit = cfg["pass_limit"]
         if decision_tag["first"]:
@@ -296,6 +302,7 @@
         self.rotated = [rotated_next] + self.rotated[:-1]
         self.cr_tag = dict(decision_tag)
         self.cr_soft = soft_next
+        self.cr_raw = raw_next
         self.cr_lock = lock_next
         self.cr_error = error_next
         self.phase_error = phase_error_next
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -31,6 +31,14 @@
 CHECK_DELAY = 2
 LEAD_FLOOR = bm.LEAD_FLOOR
 
+# Port 0's stage issues slot 0 in the first cycle after the reset ends inside
+# the block, on the fifth clk edge after rst_n rises
+SLOT_START = RESET_CYCLES + 4
+
+# Cycles after fec_tready was last low from which the bench reads a beat's
+# slot from its cycle
+SETTLE = 16
+
 # Beats a port's FIFO holds, and beats held past the FIFOs when fec_tready
 # falls (the output registers, the two entries of the output queue, and port
 # 0's beat on its way along the bus)
@@ -102,6 +110,7 @@
         self.onus = {}
         self.port_counters = []
         self.after_build = None
+        self.slots = None
 
     def t(self, cycle):
         """Counter value of a bench cycle, as long as the time base follows the bench."""
@@ -261,9 +270,10 @@
             flags = BEAT_CUT if burst.cut or getattr(burst, "cuttable", False) else 0
             if burst.decisions is not None:
                 flags |= BEAT_DATA | BEAT_LOCK
-            for data, keep, last, user, head in bm.burst_beats(burst, burst.port):
+            clips = bm.burst_clips(burst)
+            for (data, keep, last, user, head), clip in zip(bm.burst_beats(burst, burst.port), clips):
                 beat_flags = flags | last * BEAT_LAST | user * BEAT_USER | head * BEAT_HEADER
-                beats.append((burst.index, burst.port, beat_flags, keep, data))
+                beats.append((burst.index, burst.port, beat_flags, keep, data, clip))
         order = {b.index: i for i, b in enumerate(self.bursts)}
         info[INFO_M0] = self.m0
         info[INFO_SEGMENTS] = len(self.segments)
@@ -297,8 +307,17 @@
                 out.write(f"{kind:02x}000000{self.t(cycle):08x}{desc:016x}\n")
         with open(stem + ".beat.hex", "w") as out:
             out.write(header)
-            for index, port, flags, keep, data in beats:
+            for index, port, flags, keep, data, _ in beats:
                 out.write(f"{order[index]:04x}{port:02x}{flags:02x}{keep:04x}{data:032x}\n")
+        with open(stem + ".clip.hex", "w") as out:
+            out.write(header)
+            for *_, (below, above) in beats:
+                out.write(f"{below:08x}{above:08x}\n")
+        if self.slots is not None:
+            with open(stem + ".slot.hex", "w") as out:
+                out.write(header)
+                for counts in self.slots:
+                    out.write("".join(f"{count:02x}" for count in reversed(counts)) + "\n")
         with open(stem + ".burst.hex", "w") as out:
             out.write(header)
             for burst in self.bursts:
@@ -336,6 +355,40 @@
                                f"{burst.lock} after {burst.check_errors} preamble errors")
 
 
+# Payload beats of each port in each slot that the bench counts: those sent
+# from the window's first cycle on, once fec_tready has been high for more
+# than SETTLE cycles. Only fec_tready's low stretches are given, so up to the
+# window's end the run must hold no reset and no stall that a beat starts.
+def slot_counts(case, lows, window):
+    if any(kind == "reset" for events in case.events for _, kind, _ in events):
+        raise RuntimeError(f"{case.name}: the slot model does not follow a reset")
+    pushes = {}
+    for number, burst in enumerate(case.bursts):
+        header = case.cycle(burst.start) + bm.PREAMBLE_LEN + bm.HEADER_DELAY
+        pushes.setdefault(header, {})[burst.port] = ((burst.port, number, -1), bool(burst.lock))
+        if burst.lock:
+            beats = -(-(burst.length - bm.PREAMBLE_LEN) // bm.BEAT_SYMBOLS)
+            for beat in range(beats):
+                pushes.setdefault(header + 15 + 16 * beat, {})[burst.port] = ((burst.port, number, beat), None)
+
+    packer = bm.PackerModel()
+    counts = [[0] * 16 for _ in range(8)]
+    last_low = None
+    first, length = window
+    for cycle in range(SLOT_START, first + length):
+        ready = not any(start <= cycle < start + cycles for start, cycles in lows)
+        if not ready:
+            last_low = cycle
+        entries = pushes.get(cycle, {})
+        sent = packer.step([entries.get(port) for port in range(8)], ready)
+        if sent is None or cycle < first or (last_low is not None and cycle - last_low <= SETTLE):
+            continue
+        (port, _, beat), slot = sent
+        if beat >= 0:
+            counts[port][slot] += 1
+    return counts
+
+
 def workload():
     case = Case("workload", 0xFFFFF000, 1)
     case.set_time(FIRST_OFFER)
@@ -347,8 +400,16 @@
         start = 400 + 7 * port + long_length + 64 + 3 * port
         onu = case.onu(16 + port if port % 2 == 0 else 40 + port, 25 - 9 * port)
         case.grant(400 + 2 * port, port, start, 600, onu)
+
+    # After the window, a burst on every port whose payload arrives 2.5 times
+    # as strong as its preamble, so that its soft bits pass -7 and +7 before
+    # the clip. A loud ONU alone does not do it, since training scales the
+    # equalizer's output to the preamble's level.
+    for port in range(8):
+        start = 400 + 7 * port + long_length + 64 + 3 * port + 600 + 64
+        case.grant(420 + 2 * port, port, start, 512, case.onu(48 + port, 30 - 7 * port, payload_gain=2.5))
     case.window = (case.t(1008), 4352)
-    case.end = case.t(400 + 49 + long_length + 64 + 21 + 600 + 400)
+    case.end = case.t(400 + 70 + long_length + 64 + 600 + 64 + 512 + 400)
     case.watchdog = case.cycle(case.end) + 2000
     return case
 
@@ -374,6 +435,11 @@
     case.set_time(FIRST_OFFER)
     port = 5
     x, y = case.onu(9, -30), case.onu(10, 45)
+
+    # A burst of 33,000 symbols on port 0 beside them, whose length sets bit
+    # 15 of the header's length field and of the replay count
+    long_start, long_length = 220, 33000
+    case.grant(GO, 0, long_start, long_length, case.onu(11, 15))
     start = 200
     for onu, length in ((x, 600), (y, 512), (x, 640), (x, 600)):
         case.grant(max(GO, start - 400), port, start, length, onu)
@@ -382,8 +448,10 @@
     case.params[0] = case.t(read)
     case.expect_record(1, read, port, 9)
     case.expect_record(1, read, port, 10)
-    case.end = case.t(start + 300)
-    case.watchdog = read + 30000
+    case.end = case.t(long_start + long_length + 400)
+    case.expect_port_counters(2, 0, last=True)
+    case.expect_record(2, case.cycle(case.end), 0, 11)
+    case.watchdog = case.cycle(case.end) + 30000
     return case
 
 
@@ -700,11 +768,12 @@
     # the failed burst of min_gap on that port held before ECO 1
     case.grant(start - 370, 6, start + 18, 2105, case.onu(89, -38))
     stall = (start + 920, 64)
+    window = (stall[0], 200)
     case.params[3] = case.t(stall[0])
     case.params[4] = stall[1]
     case.params[5] = 2
     case.params[6] = 4
-    case.params[7] = 200
+    case.params[7] = window[1]
     for k in (3, 4, 5):
         case.expect_port_counters(2, k, last=k in failed)
 
@@ -739,7 +808,12 @@
     case.expect_port_counters(2, port)
     case.watchdog = case.cycle(case.end) + 30000
 
-    case.after_build = planned_locks
+    # Beats of each port in each slot after the stall, from the slot model
+    def reference(case):
+        planned_locks(case)
+        case.slots = slot_counts(case, [stall], window)
+
+    case.after_build = reference
     return case
 
 
--- a/tb/brx_tb.sv
+++ b/tb/brx_tb.sv
@@ -3,7 +3,7 @@
 // ----------------------------------------------------------------------------
 module brx_tb;
 
-  localparam string CASES = "build/eco1/src/tests/cases/";
+  localparam string CASES = "build/eco2/src/tests/cases/";
 
   // Info words written by the case generator
   localparam int INFO_M0           = 0;
@@ -602,6 +602,20 @@
     if (figure < 7.9) begin
       fail($sformatf("symbols_per_cycle %0.3f below 7.9", figure));
     end
+
+    // The model marks every soft bit that lay beyond -7 or +7 before the clip
+    for (int k = 0; k < 8; k++) begin
+      $display("port %0d: %0d soft bits below -7 and %0d above +7 before the clip, %0d sent as -7 and %0d as +7",
+               k, u_fec.below[k], u_fec.above[k], u_fec.below_sent[k], u_fec.above_sent[k]);
+      if (u_fec.below[k] == 0 || u_fec.above[k] == 0) begin
+        fail($sformatf("port %0d: %0d soft bits below -7 and %0d above +7, so the clip goes untested",
+                       k, u_fec.below[k], u_fec.above[k]));
+      end
+      if (u_fec.below_sent[k] != u_fec.below[k] || u_fec.above_sent[k] != u_fec.above[k]) begin
+        fail($sformatf("port %0d: %0d of %0d soft bits below -7 sent as -7, %0d of %0d above +7 as +7",
+                       k, u_fec.below_sent[k], u_fec.below[k], u_fec.above_sent[k], u_fec.above[k]));
+      end
+    end
   endtask
 
   // Bursts of the bench on the idle ports beside the case. In the two weak
@@ -653,6 +667,8 @@
     wait_until(param(0));
     check_records(1);
     drain();
+    check_regs(2);
+    check_records(2);
   endtask
 
   // A burst of 33,280 symbols on the idle port 1 is still running when rst_n
@@ -1063,8 +1079,10 @@
   // alone. A stall in the middle of two of them leaves a backlog on the
   // other ports, which must drain through the slots that those two leave free.
   task automatic run_lock_fail();
+    logic [127:0] slots [8];
     int port;
     int freed;
+    int predicted;
     u_fec.long_from   = param(3);
     u_fec.long_length = int'(param(4));
     u_fec.take_from   = param(3);
@@ -1073,6 +1091,7 @@
     u_fec.trigger_beat   = int'(param(9));
     u_fec.trigger_length = int'(param(10));
     u_fec.lost_burst     = int'(param(11));
+    $readmemh({stem, ".slot.hex"}, slots);
     fork
       u_grant.play();
     join_none
@@ -1089,13 +1108,19 @@
              u_fec.header_only[4], u_fec.header_only[5], u_fec.header_only[6], u_fec.header_only[7],
              u_fec.failed_payload);
     for (int i = 0; i < 2; i++) begin
-      port  = int'(param(5 + i));
-      freed = 0;
+      port      = int'(param(5 + i));
+      freed     = 0;
+      predicted = 0;
       for (int k = port + 1; k < 8; k++) begin
-        freed += u_fec.slot_takes[k][2 * port];
+        freed     += u_fec.slot_takes[k][2 * port];
+        predicted += int'(slots[k][16 * port +: 8]);
+      end
+      $display("slot %0d of port %0d: %0d beats of the ports to its east after the stall, %0d predicted",
+               2 * port, port, freed, predicted);
+      for (int k = port + 1; k < 8; k++) begin
+        $display("  port %0d: %0d, predicted %0d", k, u_fec.slot_takes[k][2 * port],
+                 slots[k][16 * port +: 8]);
       end
-      $display("slot %0d of port %0d: %0d beats of the ports to its east after the stall", 2 * port,
-               port, freed);
       if (u_fec.header_only[port] == 0) begin
         fail($sformatf("port %0d had no burst that failed its preamble test", port));
       end
@@ -1104,6 +1129,16 @@
       end
     end
 
+    // every port in every slot after the stall, against the slot model
+    for (int k = 0; k < 8; k++) begin
+      for (int slot = 0; slot < 16; slot++) begin
+        if (u_fec.slot_takes[k][slot] != int'(slots[k][8 * slot +: 8])) begin
+          fail($sformatf("port %0d: %0d payload beats in slot %0d after the stall, the slot model gives %0d",
+                         k, u_fec.slot_takes[k][slot], slot, slots[k][8 * slot +: 8]));
+        end
+      end
+    end
+
     // a header without lock that found port 0's FIFO full
     $display("port 0: %0d bursts lost whole, %0d cut, %0d headers alone", u_fec.lost_whole[0],
              u_fec.cuts[0], u_fec.header_only[0]);
--- a/tb/brx_tb_fec.sv
+++ b/tb/brx_tb_fec.sv
@@ -37,6 +37,7 @@
   // ----------------------------------------------------------------------------
 
   logic [175:0] beats [MAX_BEATS];
+  logic [63:0]  clips [MAX_BEATS] = '{default: '0};
   logic [63:0]  bursts [MAX_BURSTS];
   int           order [8][$];
   int           position [8] = '{default: 0};
@@ -86,6 +87,13 @@
   int           take_length = 0;
   int           slot_takes [8][16] = '{default: '{default: 0}};
 
+  // Soft bits that the model puts below -7 or above +7 before the clip, and
+  // those of them sent as -7 or +7
+  int           below [8] = '{default: 0};
+  int           above [8] = '{default: 0};
+  int           below_sent [8] = '{default: 0};
+  int           above_sent [8] = '{default: 0};
+
   // Throughput window
   logic [31:0]  window_start = 32'd0;
   int           window_length = 0;
@@ -110,6 +118,7 @@
   task automatic load(input string stem, input int count, input int burst_total);
     $readmemh({stem, ".beat.hex"}, beats);
     $readmemh({stem, ".burst.hex"}, bursts);
+    $readmemh({stem, ".clip.hex"}, clips);
     for (int i = 0; i < count; i++) begin
       order[beats[i][159:152]].push_back(i);
     end
@@ -134,6 +143,7 @@
     bursts[burst] = {start, length, onu, 8'(k)};
     header = {100'd0, 3'(k), 1'b0, length, onu};
     beats[beat_count] = {16'(burst), 8'(k), flags | BEAT_HEADER | BEAT_USER, 16'hffff, header};
+    clips[beat_count] = '0;
     order[k].push_back(beat_count);
     beat_count++;
     count = int'(length) - 256;
@@ -141,6 +151,7 @@
       chunk = count - first < 16 ? count - first : 16;
       beats[beat_count] = {16'(burst), 8'(k), flags | (first + 16 >= count ? BEAT_LAST : 8'h00),
                            16'((1 << chunk) - 1), 128'd0};
+      clips[beat_count] = '0;
       order[k].push_back(beat_count);
       beat_count++;
     end
@@ -224,6 +235,7 @@
     int           latency;
     int           stalled;
     int           symbols;
+    int           eights;
     logic         alone;
 
     k = int'(fec_tid);
@@ -327,6 +339,32 @@
       fail($sformatf("port %0d burst %0d beat %0d: data %h, expected %h", k, burst,
                      payload_beat[k], fec_tdata & mask, data));
     end
+
+    // no soft bit of 1000
+    eights = 0;
+    for (int m = 0; m < 32; m++) begin
+      if (fec_tkeep[m / 2] && fec_tdata[4 * m +: 4] == 4'b1000) begin
+        eights++;
+      end
+    end
+    if (eights != 0) begin
+      fail($sformatf("port %0d burst %0d beat %0d: %0d soft bits of 1000 (-8), below the clip at -7, data %h",
+                     k, burst, payload_beat[k], eights, fec_tdata));
+    end
+
+    // soft bits beyond the clip
+    if ((flags & BEAT_DATA) != 0) begin
+      for (int m = 0; m < 32; m++) begin
+        if (keep[m / 2] && clips[index][32 + m]) begin
+          below[k]++;
+          below_sent[k] += int'(fec_tdata[4 * m +: 4] == 4'b1001);
+        end
+        if (keep[m / 2] && clips[index][m]) begin
+          above[k]++;
+          above_sent[k] += int'(fec_tdata[4 * m +: 4] == 4'b0111);
+        end
+      end
+    end
     if (fec_tlast && fec_tuser && (flags & BEAT_LAST) == 0) begin
       if ((flags & BEAT_CUT) == 0) begin
         fail($sformatf("port %0d burst %0d beat %0d: cut burst where no cut is allowed", k, burst,
