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

  // ------------------------------------------------------------------------
  // Bus, west to east
  // ------------------------------------------------------------------------
  logic                    advance_next;

  logic [PORTS-1:0]        west_valid;
  logic [PORTS-1:0][3:0]   west_slot;
  logic [PORTS-1:0][127:0] west_data;
  logic [PORTS-1:0][3:0]   west_fill;
  logic [PORTS-1:0]        west_last;
  logic [PORTS-1:0]        west_user;
  logic [PORTS-1:0]        west_header;
  logic [PORTS-1:0][2:0]   west_port;

  logic [PORTS-1:0]        east_valid;
  logic [PORTS-1:0][3:0]   east_slot;
  logic [PORTS-1:0][127:0] east_data;
  logic [PORTS-1:0][3:0]   east_fill;
  logic [PORTS-1:0]        east_last;
  logic [PORTS-1:0]        east_user;
  logic [PORTS-1:0]        east_header;
  logic [PORTS-1:0][2:0]   east_port;

  // Port 0's stage issues the slots from a free-running count. Slots that
  // fall in a stop are skipped, so the phase after a stall is the one before,
  // and a port's latency returns to its burst's once its backlog drains.
  logic [3:0] issue_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_slot <= 4'd0;
    end else begin
      issue_slot <= issue_slot + 4'd1;
    end
  end

  assign west_valid[0]  = 1'b0;
  assign west_slot[0]   = issue_slot;
  assign west_data[0]   = '0;
  assign west_fill[0]   = '0;
  assign west_last[0]   = 1'b0;
  assign west_user[0]   = 1'b0;
  assign west_header[0] = 1'b0;
  assign west_port[0]   = '0;

  for (genvar p = 1; p < PORTS; p++) begin : gen_link
    assign west_valid[p]  = east_valid[p-1];
    assign west_slot[p]   = east_slot[p-1];
    assign west_data[p]   = east_data[p-1];
    assign west_fill[p]   = east_fill[p-1];
    assign west_last[p]   = east_last[p-1];
    assign west_user[p]   = east_user[p-1];
    assign west_header[p] = east_header[p-1];
    assign west_port[p]   = east_port[p-1];
  end

  // ------------------------------------------------------------------------
  // Lanes, one beside each port
  // ------------------------------------------------------------------------
  for (genvar p = 0; p < PORTS; p++) begin : gen_lane
    brx_pk_lane #(
      .PORT (p)
    ) u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .sym_valid    (sym_valid[p]),
      .sym_first    (sym_first[p]),
      .sym_last     (sym_last[p]),
      .sym_data     (sym_data[p]),
      .sym_onu      (sym_onu[p]),
      .sym_length   (sym_length[p]),
      .sym_lock     (sym_lock[p]),
      .advance_next (advance_next),
      .west_valid   (west_valid[p]),
      .west_slot    (west_slot[p]),
      .west_data    (west_data[p]),
      .west_fill    (west_fill[p]),
      .west_last    (west_last[p]),
      .west_user    (west_user[p]),
      .west_header  (west_header[p]),
      .west_port    (west_port[p]),
      .east_valid   (east_valid[p]),
      .east_slot    (east_slot[p]),
      .east_data    (east_data[p]),
      .east_fill    (east_fill[p]),
      .east_last    (east_last[p]),
      .east_user    (east_user[p]),
      .east_header  (east_header[p]),
      .east_port    (east_port[p]),
      .fec_drop     (fec_drop[p])
    );
  end

  // ------------------------------------------------------------------------
  // Output queue at the FEC pins
  // ------------------------------------------------------------------------
  brx_pk_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance_next (advance_next),
    .bus_valid    (east_valid[PORTS-1]),
    .bus_slot     (east_slot[PORTS-1]),
    .bus_data     (east_data[PORTS-1]),
    .bus_fill     (east_fill[PORTS-1]),
    .bus_last     (east_last[PORTS-1]),
    .bus_user     (east_user[PORTS-1]),
    .bus_header   (east_header[PORTS-1]),
    .bus_port     (east_port[PORTS-1]),
    .fec_tvalid   (fec_tvalid),
    .fec_tdata    (fec_tdata),
    .fec_tkeep    (fec_tkeep),
    .fec_tlast    (fec_tlast),
    .fec_tid      (fec_tid),
    .fec_tuser    (fec_tuser),
    .fec_tready   (fec_tready)
  );

endmodule
