// ----------------------------------------------------------------------------
// brx_pk_lane.sv : one port's beats, FIFO and bus stage
// ----------------------------------------------------------------------------
module brx_pk_lane #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         sym_valid,
  input  logic         sym_first,
  input  logic         sym_last,
  input  logic [7:0]   sym_data,
  input  logic [7:0]   sym_onu,
  input  logic [15:0]  sym_length,
  input  logic         sym_lock,

  input  logic         advance_next,

  input  logic         west_valid,
  input  logic [3:0]   west_slot,
  input  logic [127:0] west_data,
  input  logic [3:0]   west_fill,
  input  logic         west_last,
  input  logic         west_user,
  input  logic         west_header,
  input  logic [2:0]   west_port,

  output logic         east_valid,
  output logic [3:0]   east_slot,
  output logic [127:0] east_data,
  output logic [3:0]   east_fill,
  output logic         east_last,
  output logic         east_user,
  output logic         east_header,
  output logic [2:0]   east_port,

  output logic         fec_drop
);

  localparam int DEPTH = 6;

  // Own slot, and the spare slots taken with a backlog: every odd one, and
  // the even slots of the ports to the west, whose owners have passed
  localparam logic [3:0] OWN_SLOT = 4'(2 * PORT);

  function automatic logic [15:0] spare_slots(input int port);
    logic [15:0] slots;
    for (int s = 0; s < 16; s++) begin
      slots[s] = s % 2 == 1 || s / 2 < port;
    end
    return slots;
  endfunction

  localparam logic [15:0] SPARE_SLOTS = spare_slots(PORT);

  // FIFO entry: decisions or header fields, decisions less one, header
  typedef struct packed {
    logic [127:0] data;
    logic [3:0]   fill;
    logic         header;
  } beat_t;

  // ------------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------------
  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic [7:0]  in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last  <= 1'b0;
    end else begin
      in_valid <= sym_valid;
      in_first <= sym_valid && sym_first;
      in_last  <= sym_valid && sym_last;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= sym_data;
  end

  // ------------------------------------------------------------------------
  // Beat assembly
  // ------------------------------------------------------------------------
  logic         active;
  logic         closing;
  logic [3:0]   pos;
  logic [3:0]   last_fill;
  logic         shift_en;
  logic         shift_clk;
  logic [119:0] shift;
  logic [127:0] shift_next;
  logic         header_push;
  logic         beat_push;
  logic         beat_last;
  logic [3:0]   beat_fill;

  assign shift_en    = active || in_first;
  assign shift_next  = {in_valid ? in_data : 8'h00, shift};
  assign header_push = in_first;
  assign beat_push   = active && pos == 4'd15;
  assign beat_last   = closing || in_last;
  assign beat_fill   = closing ? last_fill : (in_last ? pos : 4'd15);

  // The last 15 decisions; with the one in the input register they make a
  // beat whose decision 0 lies in bits 7:0
  brx_clock_gate u_shift_gate (
    .clk     (clk),
    .en      (shift_en),
    .test_en (scan_en),
    .gclk    (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift <= shift_next[127:8];
  end

  // A short last beat still closes at position 15, so every beat of a burst
  // waits the same time for its port's slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active  <= 1'b0;
      closing <= 1'b0;
      pos     <= '0;
    end else if (in_first) begin
      active  <= 1'b1;
      closing <= 1'b0;
      pos     <= 4'd1;
    end else if (active) begin
      pos <= pos + 4'd1;
      if (pos == 4'd15 && beat_last) begin
        active  <= 1'b0;
        closing <= 1'b0;
      end else if (in_last) begin
        closing <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active && in_last) begin
      last_fill <= pos;
    end
  end

  // ------------------------------------------------------------------------
  // FIFO
  // ------------------------------------------------------------------------
  logic             dropping;
  logic             queued;
  logic             push_req;
  logic             full;
  logic             push;
  logic             pop;
  logic             overflow;
  logic             push_last;
  beat_t            push_beat;
  logic [2:0]       count;
  logic [2:0]       wr_ptr;
  logic [2:0]       tail_ptr;
  logic [DEPTH-1:0] rd_sel;
  logic [DEPTH-1:0] entry_clk;
  beat_t            entry [DEPTH];
  logic [DEPTH-1:0] entry_last;
  logic [DEPTH-1:0] entry_user;

  assign push_req  = header_push || (beat_push && !dropping);
  assign full      = count == 3'(DEPTH) && !pop;
  assign push      = push_req && !full;
  assign overflow  = push_req && full;
  // A burst that failed its preamble test (lock = 0) is sent as its
  // header alone, which closes it; its payload beats are held off below
  assign push_last = header_push ? !sym_lock : beat_last;
  assign tail_ptr  = wr_ptr == 3'd0 ? 3'(DEPTH - 1) : wr_ptr - 3'd1;

  // A header keeps only its low 28 bits; the rest is cleared at the output.
  // The port holds the header fields through the burst, so they are taken
  // from its output registers without a register of their own.
  always_comb begin
    push_beat.data   = shift_next;
    push_beat.fill   = beat_fill;
    push_beat.header = header_push;
    if (header_push) begin
      push_beat.data[27:0] = {3'(PORT), sym_lock, sym_length, sym_onu};
      push_beat.fill       = 4'd15;
    end
  end

  // Overflow and the cut of the rest of the burst
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping <= 1'b0;
      queued   <= 1'b0;
      fec_drop <= 1'b0;
    end else begin
      if (header_push) begin
        dropping <= overflow || !sym_lock;
        queued   <= !overflow;
      end else if (overflow) begin
        dropping <= 1'b1;
      end
      fec_drop <= overflow;
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic  write_entry;
    logic  mark_entry;
    beat_t stored;

    assign write_entry = push && wr_ptr == 3'(e);
    assign mark_entry  = overflow && !header_push && queued && tail_ptr == 3'(e);

    brx_clock_gate u_gate (
      .clk     (clk),
      .en      (write_entry),
      .test_en (scan_en),
      .gclk    (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      stored <= push_beat;
    end

    assign entry[e] = stored;

    always_ff @(posedge clk) begin
      if (write_entry) begin
        entry_last[e] <= push_last;
        entry_user[e] <= header_push;
      end else if (mark_entry) begin
        entry_last[e] <= 1'b1;
        entry_user[e] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count  <= '0;
      wr_ptr <= '0;
      rd_sel <= DEPTH'(1);
    end else begin
      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !push) begin
        count <= count - 3'd1;
      end
      if (push) begin
        wr_ptr <= wr_ptr == 3'(DEPTH - 1) ? 3'd0 : wr_ptr + 3'd1;
      end
      if (pop) begin
        rd_sel <= {rd_sel[DEPTH-2:0], rd_sel[DEPTH-1]};
      end
    end
  end

  // Head, one-hot read
  beat_t head;
  logic  head_last;
  logic  head_user;

  always_comb begin
    head      = '0;
    head_last = 1'b0;
    head_user = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if (rd_sel[e]) begin
        head      = head | entry[e];
        head_last = head_last | entry_last[e];
        head_user = head_user | entry_user[e];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Bus stage
  // ------------------------------------------------------------------------
  logic advance;
  logic own_slot;
  logic spare_slot;
  logic has_one;
  logic has_two;
  logic take;
  logic stage_clk;

  // A beat written in this cycle counts toward the backlog. Otherwise a port
  // whose beats reach the head as its own slot passes stays a beat behind for
  // the rest of the burst once it loses that slot to a stand or to its header.
  assign own_slot   = west_slot == OWN_SLOT;
  assign spare_slot = SPARE_SLOTS[west_slot];
  assign has_one    = count != 3'd0;
  assign has_two    = count >= 3'd2 || (count == 3'd1 && push_req);
  assign take       = advance && !west_valid && ((own_slot && has_one) || (spare_slot && has_two));
  assign pop        = take;

  // This lane's copy of the bus enable. The queue is empty after reset, so
  // the bus moves from the first cycle. Stage k starts on slot 15 - k, so
  // port 0's stage issues slot 0 at the first move.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance    <= 1'b1;
      east_valid <= 1'b0;
      east_slot  <= 4'(15 - PORT);
    end else begin
      advance <= advance_next;
      if (advance) begin
        east_valid <= west_valid || take;
        east_slot  <= west_slot;
      end
    end
  end

  brx_clock_gate u_stage_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  // An empty slot loads the head whether it is taken or not, since only the
  // valid bit marks a beat. The wide multiplexer then waits on no logic.
  always_ff @(posedge stage_clk) begin
    if (west_valid) begin
      east_data   <= west_data;
      east_fill   <= west_fill;
      east_last   <= west_last;
      east_user   <= west_user;
      east_header <= west_header;
      east_port   <= west_port;
    end else begin
      east_data   <= head.data;
      east_fill   <= head.fill;
      east_last   <= head_last;
      east_user   <= head_user;
      east_header <= head.header;
      east_port   <= 3'(PORT);
    end
  end

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------
  a_fifo_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    count <= 3'(DEPTH));

  a_no_pop_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !pop || count != 3'd0);

  a_continuous_burst: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(active && !closing) || in_valid);

  a_own_slot_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !own_slot || !west_valid);

endmodule
