// ----------------------------------------------------------------------------
// brx_packer.sv : merges the port decisions into the FEC stream
// ----------------------------------------------------------------------------
module brx_packer #(
  parameter int PORTS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [PORTS-1:0]       sym_valid,
  input  logic [PORTS-1:0]       sym_first,
  input  logic [PORTS-1:0]       sym_last,
  input  logic [PORTS-1:0][7:0]  sym_data,
  input  logic [PORTS-1:0][7:0]  sym_onu,
  input  logic [PORTS-1:0][15:0] sym_length,
  input  logic [PORTS-1:0]       sym_lock,

  output logic                   fec_tvalid,
  output logic [127:0]           fec_tdata,
  output logic [15:0]            fec_tkeep,
  output logic                   fec_tlast,
  output logic [2:0]             fec_tid,
  output logic                   fec_tuser,
  input  logic                   fec_tready,

  output logic [PORTS-1:0]       fec_drop
);

  localparam int DEPTH = 6;

  // FIFO entry: decisions or header fields, decisions less one, header
  typedef struct packed {
    logic [127:0] data;
    logic [3:0]   fill;
    logic         header;
  } beat_t;

  // ------------------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------------------
  logic [PORTS-1:0]       in_valid;
  logic [PORTS-1:0]       in_first;
  logic [PORTS-1:0]       in_last;
  logic [PORTS-1:0][7:0]  in_data;
  logic [PORTS-1:0][7:0]  in_onu;
  logic [PORTS-1:0][15:0] in_length;
  logic [PORTS-1:0]       in_lock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_first <= '0;
      in_last  <= '0;
    end else begin
      in_valid <= sym_valid;
      in_first <= sym_valid & sym_first;
      in_last  <= sym_valid & sym_last;
    end
  end

  always_ff @(posedge clk) begin
    in_data   <= sym_data;
    in_onu    <= sym_onu;
    in_length <= sym_length;
    in_lock   <= sym_lock;
  end

  // ------------------------------------------------------------------------
  // Slot arbiter state
  // ------------------------------------------------------------------------
  logic [3:0]             slot;
  logic                   pick_valid;
  logic [2:0]             pick_port;
  logic [2:0]             rr_next;
  logic                   out_room;
  logic [PORTS-1:0]       pop;
  logic [PORTS-1:0]       has_one;
  logic [PORTS-1:0]       has_two;
  beat_t [PORTS-1:0]      head;
  logic [PORTS-1:0]       head_last;
  logic [PORTS-1:0]       head_user;

  for (genvar p = 0; p < PORTS; p++) begin : gen_pop
    assign pop[p] = pick_valid && out_room && pick_port == 3'(p);
  end

  // ------------------------------------------------------------------------
  // Beat assembly and FIFO, one a port
  // ------------------------------------------------------------------------
  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    logic         active;
    logic         closing;
    logic         dropping;
    logic         queued;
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
    logic         push_req;
    logic         full;
    logic         push;
    logic         overflow;
    beat_t        push_beat;
    logic         push_last;
    logic [2:0]   count;
    logic [2:0]   count_next;
    logic [2:0]   wr_ptr;
    logic [2:0]   tail_ptr;
    logic [DEPTH-1:0] rd_sel;
    logic [DEPTH-1:0] entry_clk;
    beat_t [DEPTH-1:0] entry;
    logic [DEPTH-1:0] entry_last;
    logic [DEPTH-1:0] entry_user;

    assign shift_en    = active || in_first[p];
    assign shift_next  = {in_valid[p] ? in_data[p] : 8'h00, shift};
    assign header_push = in_first[p];
    assign beat_push   = active && pos == 4'd15;
    assign beat_last   = closing || in_last[p];
    assign beat_fill   = closing ? last_fill : (in_last[p] ? pos : 4'd15);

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

    // Beat cadence: a short last beat still closes at position 15, so every
    // beat of a burst meets its owned slot after the same wait.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active    <= 1'b0;
        closing   <= 1'b0;
        pos       <= '0;
      end else if (in_first[p]) begin
        active    <= 1'b1;
        closing   <= 1'b0;
        pos       <= 4'd1;
      end else if (active) begin
        pos <= pos + 4'd1;
        if (pos == 4'd15 && beat_last) begin
          active  <= 1'b0;
          closing <= 1'b0;
        end else if (in_last[p]) begin
          closing <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (active && in_last[p]) begin
        last_fill <= pos;
      end
    end

    // Push, overflow and the cut of the rest of the burst
    assign push_req = header_push || (beat_push && !dropping);
    assign full     = count == 3'(DEPTH) && !pop[p];
    assign push     = push_req && !full;
    assign overflow = push_req && full;
    assign push_last = !header_push && beat_last;
    assign tail_ptr = wr_ptr == 3'd0 ? 3'(DEPTH - 1) : wr_ptr - 3'd1;

    always_comb begin
      // A header keeps only its low 28 bits, the rest is cleared on the read
      push_beat.data   = shift_next;
      push_beat.fill   = beat_fill;
      push_beat.header = header_push;
      if (header_push) begin
        push_beat.data[27:0] = {3'(p), in_lock[p], in_length[p], in_onu[p]};
        push_beat.fill       = 4'd15;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dropping <= 1'b0;
        queued   <= 1'b0;
        fec_drop[p] <= 1'b0;
      end else begin
        if (header_push) begin
          dropping <= overflow;
          queued   <= !overflow;
        end else if (overflow) begin
          dropping <= 1'b1;
        end
        fec_drop[p] <= overflow;
      end
    end

    // FIFO entries
    for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
      logic write_entry;
      logic mark_entry;

      assign write_entry = push && wr_ptr == 3'(e);
      assign mark_entry  = overflow && !header_push && queued && tail_ptr == 3'(e);

      brx_clock_gate u_gate (
        .clk     (clk),
        .en      (write_entry),
        .test_en (scan_en),
        .gclk    (entry_clk[e])
      );

      beat_t stored;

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
        count <= count + {2'd0, push} - {2'd0, pop[p]};
        if (push) begin
          wr_ptr <= wr_ptr == 3'(DEPTH - 1) ? 3'd0 : wr_ptr + 3'd1;
        end
        if (pop[p]) begin
          rd_sel <= {rd_sel[DEPTH-2:0], rd_sel[DEPTH-1]};
        end
      end
    end

    // Head of the FIFO, one-hot read
    beat_t port_head;
    logic  port_head_last;
    logic  port_head_user;

    always_comb begin
      port_head      = '0;
      port_head_last = 1'b0;
      port_head_user = 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        if (rd_sel[e]) begin
          port_head      = port_head | entry[e];
          port_head_last = port_head_last | entry_last[e];
          port_head_user = port_head_user | entry_user[e];
        end
      end
    end

    assign head[p]      = port_head;
    assign head_last[p] = port_head_last;
    assign head_user[p] = port_head_user;

    // Beats waiting in the next cycle
    assign count_next = count + {2'd0, push} - {2'd0, pop[p]};
    assign has_one[p] = count_next != 3'd0;
    assign has_two[p] = count_next >= 3'd2;

    a_fifo_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      count <= 3'(DEPTH));

    a_no_pop_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !pop[p] || count != 3'd0);

    a_continuous_burst: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(active && !closing) || in_valid[p]);
  end

  // ------------------------------------------------------------------------
  // Slot arbiter
  // ------------------------------------------------------------------------
  // The pick for the next slot is made a cycle ahead from the FIFO counts that
  // slot will see, so the read in that slot is a plain multiplexer.
  logic [3:0]       slot_next;
  logic [2:0]       owner;
  logic             owned;
  logic [2:0]       rr;
  logic             spare_found;
  logic [2:0]       spare_port;

  assign slot_next = slot + 4'd1;
  assign owner     = slot_next[3:1];
  assign owned     = !slot_next[0] && has_one[owner];

  always_comb begin
    spare_found = 1'b0;
    spare_port  = '0;
    for (int i = PORTS - 1; i >= 0; i--) begin
      if (has_two[3'(rr + 3'(i))]) begin
        spare_found = 1'b1;
        spare_port  = 3'(rr + 3'(i));
      end
    end
  end

  assign rr_next = spare_port + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot       <= '0;
      pick_valid <= 1'b0;
      pick_port  <= '0;
      rr         <= '0;
    end else begin
      slot       <= slot_next;
      pick_valid <= owned || spare_found;
      pick_port  <= owned ? owner : spare_port;
      if (!owned && spare_found) begin
        rr <= rr_next;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Output and skid registers
  // ------------------------------------------------------------------------
  logic         read_valid;
  logic [127:0] read_data;
  logic [15:0]  read_keep;
  logic         read_last;
  logic         read_user;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [15:0]  skid_keep;
  logic         skid_last;
  logic [2:0]   skid_id;
  logic         skid_user;
  logic         out_load;
  logic         out_beat;

  assign read_valid = pick_valid && out_room;
  assign read_data  = head[pick_port].header ? {100'd0, head[pick_port].data[27:0]}
                                             : head[pick_port].data;
  assign read_last  = head_last[pick_port];
  assign read_user  = head_user[pick_port];

  assign read_keep = 16'hffff >> (4'd15 - head[pick_port].fill);

  assign out_load = !fec_tvalid || fec_tready;
  assign out_room = !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fec_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        fec_tvalid <= skid_valid || read_valid;
        skid_valid <= 1'b0;
      end else if (read_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Sideband loads only with a beat, so it stays known while the FIFOs are empty
  assign out_beat = out_load && (skid_valid || read_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fec_tkeep <= '0;
      fec_tlast <= 1'b0;
      fec_tid   <= '0;
      fec_tuser <= 1'b0;
    end else if (out_beat) begin
      fec_tkeep <= skid_valid ? skid_keep : read_keep;
      fec_tlast <= skid_valid ? skid_last : read_last;
      fec_tid   <= skid_valid ? skid_id   : pick_port;
      fec_tuser <= skid_valid ? skid_user : read_user;
    end
  end

  always_ff @(posedge clk) begin
    if (out_beat) begin
      fec_tdata <= skid_valid ? skid_data : read_data;
    end
    if (!out_load && read_valid) begin
      skid_data <= read_data;
      skid_keep <= read_keep;
      skid_last <= read_last;
      skid_id   <= pick_port;
      skid_user <= read_user;
    end
  end

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------
  a_hold_while_stalled: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !$past(fec_tvalid && !fec_tready)
    || (fec_tvalid && fec_tdata == $past(fec_tdata) && fec_tid == $past(fec_tid)
        && fec_tlast == $past(fec_tlast) && fec_tuser == $past(fec_tuser)));

  a_no_read_into_full_skid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !skid_valid || !read_valid);

endmodule
