// ----------------------------------------------------------------------------
// brx_pk_queue.sv : packer output queue, bus enable and FEC registers
// ----------------------------------------------------------------------------
module brx_pk_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         advance_next,

  input  logic         bus_valid,
  input  logic [3:0]   bus_slot,
  input  logic [127:0] bus_data,
  input  logic [3:0]   bus_fill,
  input  logic         bus_last,
  input  logic         bus_user,
  input  logic         bus_header,
  input  logic [2:0]   bus_port,

  output logic         fec_tvalid,
  output logic [127:0] fec_tdata,
  output logic [15:0]  fec_tkeep,
  output logic         fec_tlast,
  output logic [2:0]   fec_tid,
  output logic         fec_tuser,
  input  logic         fec_tready
);

  typedef struct packed {
    logic [127:0] data;
    logic [3:0]   fill;
    logic         last;
    logic         user;
    logic         header;
    logic [2:0]   port;
  } beat_t;

  // ------------------------------------------------------------------------
  // Bus enable
  // ------------------------------------------------------------------------
  // The bus moves on copies of advance_next registered in every lane, one
  // cycle after it is computed. It is set only while the queue has room for
  // the beat that may arrive now and the one that may arrive next, in case
  // the FEC decoder takes neither. It is the packer's only path across the
  // channel, so it comes from registers through a single compare.
  logic       advance;
  logic [1:0] count;

  assign advance_next = count == 2'd0 || (count == 2'd1 && !advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b1;
    end else begin
      advance <= advance_next;
    end
  end

  // ------------------------------------------------------------------------
  // Queue of two beats
  // ------------------------------------------------------------------------
  beat_t      bus_beat;
  beat_t      entry [2];
  logic [1:0] entry_clk;
  logic       wr_ptr;
  logic       rd_ptr;
  logic       arrive;
  logic       out_load;
  logic       out_beat;
  logic       write;
  logic       pop;

  assign bus_beat = '{bus_data, bus_fill, bus_last, bus_user, bus_header, bus_port};

  // A beat passes straight to the output registers when the queue is empty
  assign arrive   = advance && bus_valid;
  assign out_load = !fec_tvalid || fec_tready;
  assign out_beat = out_load && (count != 2'd0 || arrive);
  assign pop      = out_load && count != 2'd0;
  assign write    = arrive && !(out_load && count == 2'd0);

  for (genvar e = 0; e < 2; e++) begin : gen_entry
    beat_t stored;

    brx_clock_gate u_gate (
      .clk     (clk),
      .en      (write && wr_ptr == 1'(e)),
      .test_en (scan_en),
      .gclk    (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      stored <= bus_beat;
    end

    assign entry[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count  <= '0;
      wr_ptr <= 1'b0;
      rd_ptr <= 1'b0;
    end else begin
      count <= count + {1'b0, write} - {1'b0, pop};
      if (write) begin
        wr_ptr <= !wr_ptr;
      end
      if (pop) begin
        rd_ptr <= !rd_ptr;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Output registers
  // ------------------------------------------------------------------------
  beat_t        out;
  logic [127:0] out_data;
  logic [15:0]  out_keep;

  assign out      = count == 2'd0 ? bus_beat : entry[rd_ptr];
  assign out_data = out.header ? {100'd0, out.data[27:0]} : out.data;
  assign out_keep = 16'hffff >> (4'd15 - out.fill);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fec_tvalid <= 1'b0;
    end else if (out_load) begin
      fec_tvalid <= count != 2'd0 || arrive;
    end
  end

  // Sideband loads only with a beat, so it stays known while the bus is empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fec_tkeep <= '0;
      fec_tlast <= 1'b0;
      fec_tid   <= '0;
      fec_tuser <= 1'b0;
    end else if (out_beat) begin
      fec_tkeep <= out_keep;
      fec_tlast <= out.last;
      fec_tid   <= out.port;
      fec_tuser <= out.user;
    end
  end

  always_ff @(posedge clk) begin
    if (out_beat) begin
      fec_tdata <= out_data;
    end
  end

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------
  // Slots skipped in a stop reach the east end eight moves later, so only
  // a standing bus is held to its slot here
  a_slot_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n) !== 1'b1 || $past(advance) || bus_slot == $past(bus_slot));

  a_queue_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !write || pop || count != 2'd2);

  a_hold_while_stalled: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !$past(fec_tvalid && !fec_tready)
    || (fec_tvalid && fec_tdata == $past(fec_tdata) && fec_tid == $past(fec_tid)
        && fec_tlast == $past(fec_tlast) && fec_tuser == $past(fec_tuser)));

endmodule
