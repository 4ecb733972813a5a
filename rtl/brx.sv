// ----------------------------------------------------------------------------
// brx.sv : Conegliano-BRX eight-port burst receiver, top level
// ----------------------------------------------------------------------------
module brx (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [31:0]  adc0_data,
  input  logic [31:0]  adc1_data,
  input  logic [31:0]  adc2_data,
  input  logic [31:0]  adc3_data,
  input  logic [31:0]  adc4_data,
  input  logic [31:0]  adc5_data,
  input  logic [31:0]  adc6_data,
  input  logic [31:0]  adc7_data,

  input  logic         grant_valid,
  input  logic [63:0]  grant_data,
  output logic         grant_ready,

  output logic         fec_tvalid,
  output logic [127:0] fec_tdata,
  output logic [15:0]  fec_tkeep,
  output logic         fec_tlast,
  output logic [2:0]   fec_tid,
  output logic         fec_tuser,
  input  logic         fec_tready,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic         ring_in_first,
  input  logic [7:0]   ring_in_data,
  output logic         ring_in_ready,
  output logic         ring_out_valid,
  output logic         ring_out_first,
  output logic [7:0]   ring_out_data,
  input  logic         ring_out_ready,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [42:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [42:0]  scan_out
);

  localparam int PORTS         = 8;
  localparam int BURST_STAGES  = 1;
  localparam int RETURN_STAGES = 3;

  // ------------------------------------------------------------------------
  // Clocks, resets and scan
  // ------------------------------------------------------------------------
  logic             core_rst_n;
  logic             core_ready_rst_n;
  logic             ring_core_rst_n;
  logic             ring_ready_rst_n;
  logic [PORTS-1:0] port_rst_n;

  brx_clock_reset #(
    .PORTS (PORTS)
  ) u_clock_reset (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_mode       (scan_mode),
    .core_rst_n       (core_rst_n),
    .core_ready_rst_n (core_ready_rst_n),
    .ring_core_rst_n  (ring_core_rst_n),
    .ring_ready_rst_n (ring_ready_rst_n),
    .port_rst_n      (port_rst_n)
  );

  // The top's own chains are stitched in the layout
  assign scan_out[42:32] = 11'b0;

  // ------------------------------------------------------------------------
  // Grant scheduler
  // ------------------------------------------------------------------------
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
  logic [PORTS-1:0]        grant_start;
  logic [PORTS-1:0][7:0]   grant_onu;
  logic [PORTS-1:0][15:0]  grant_length;

  brx_grant #(
    .PORTS       (PORTS),
    .START_AHEAD (BURST_STAGES + 1)
  ) u_grant (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .ready_rst_n  (core_ready_rst_n),
    .scan_en      (scan_en),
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
    .burst_start  (grant_start),
    .burst_onu    (grant_onu),
    .burst_length (grant_length)
  );

  // Burst starts along the north channel; the grant scheduler fires early by
  // these stages, so burst_start meets symbol 0 at the partition pins.
  logic [BURST_STAGES:0][PORTS-1:0]       start_pipe;
  logic [BURST_STAGES:0][PORTS-1:0][7:0]  onu_pipe;
  logic [BURST_STAGES:0][PORTS-1:0][15:0] length_pipe;
  logic [PORTS-1:0]                       port_start;
  logic [PORTS-1:0][7:0]                  port_onu;
  logic [PORTS-1:0][15:0]                 port_length;

  assign start_pipe[0]  = grant_start;
  assign onu_pipe[0]    = grant_onu;
  assign length_pipe[0] = grant_length;

  for (genvar s = 1; s <= BURST_STAGES; s++) begin : gen_burst_stage
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        start_pipe[s] <= '0;
      end else begin
        start_pipe[s] <= start_pipe[s-1];
      end
    end

    always_ff @(posedge clk) begin
      onu_pipe[s]    <= onu_pipe[s-1];
      length_pipe[s] <= length_pipe[s-1];
    end
  end

  assign port_start  = start_pipe[BURST_STAGES];
  assign port_onu    = onu_pipe[BURST_STAGES];
  assign port_length = length_pipe[BURST_STAGES];

  // ------------------------------------------------------------------------
  // Partitions
  // ------------------------------------------------------------------------
  logic [PORTS-1:0]        sym_valid;
  logic [PORTS-1:0]        sym_first;
  logic [PORTS-1:0]        sym_last;
  logic [PORTS-1:0][7:0]   sym_data;
  logic [PORTS-1:0][7:0]   sym_onu;
  logic [PORTS-1:0][15:0]  sym_length;
  logic [PORTS-1:0]        sym_lock;

  // Internal ring links: link k enters port k from the east, link 8 leaves
  // the top's stop, link 0 leaves port 0 at the west end.
  logic [PORTS:0]          link_valid;
  logic [PORTS:0]          link_resp;
  logic [PORTS:0]          link_write;
  logic [PORTS:0][3:0]     link_hop;
  logic [PORTS:0][7:0]     link_addr;
  logic [PORTS:0][31:0]    link_data;

  brx_port u_port0 (
    .clk           (clk),
    .rst_n         (port_rst_n[0]),
    .adc_data      (adc0_data),
    .burst_start   (port_start[0]),
    .burst_onu     (port_onu[0]),
    .burst_length  (port_length[0]),
    .sym_valid     (sym_valid[0]),
    .sym_first     (sym_first[0]),
    .sym_last      (sym_last[0]),
    .sym_data      (sym_data[0]),
    .sym_onu       (sym_onu[0]),
    .sym_length    (sym_length[0]),
    .sym_lock      (sym_lock[0]),
    .reg_in_valid  (link_valid[1]),
    .reg_in_resp   (link_resp[1]),
    .reg_in_write  (link_write[1]),
    .reg_in_hop    (link_hop[1]),
    .reg_in_addr   (link_addr[1]),
    .reg_in_data   (link_data[1]),
    .reg_out_valid (link_valid[0]),
    .reg_out_resp  (link_resp[0]),
    .reg_out_write (link_write[0]),
    .reg_out_hop   (link_hop[0]),
    .reg_out_addr  (link_addr[0]),
    .reg_out_data  (link_data[0]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  brx_port u_port1 (
    .clk           (clk),
    .rst_n         (port_rst_n[1]),
    .adc_data      (adc1_data),
    .burst_start   (port_start[1]),
    .burst_onu     (port_onu[1]),
    .burst_length  (port_length[1]),
    .sym_valid     (sym_valid[1]),
    .sym_first     (sym_first[1]),
    .sym_last      (sym_last[1]),
    .sym_data      (sym_data[1]),
    .sym_onu       (sym_onu[1]),
    .sym_length    (sym_length[1]),
    .sym_lock      (sym_lock[1]),
    .reg_in_valid  (link_valid[2]),
    .reg_in_resp   (link_resp[2]),
    .reg_in_write  (link_write[2]),
    .reg_in_hop    (link_hop[2]),
    .reg_in_addr   (link_addr[2]),
    .reg_in_data   (link_data[2]),
    .reg_out_valid (link_valid[1]),
    .reg_out_resp  (link_resp[1]),
    .reg_out_write (link_write[1]),
    .reg_out_hop   (link_hop[1]),
    .reg_out_addr  (link_addr[1]),
    .reg_out_data  (link_data[1]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  brx_port u_port2 (
    .clk           (clk),
    .rst_n         (port_rst_n[2]),
    .adc_data      (adc2_data),
    .burst_start   (port_start[2]),
    .burst_onu     (port_onu[2]),
    .burst_length  (port_length[2]),
    .sym_valid     (sym_valid[2]),
    .sym_first     (sym_first[2]),
    .sym_last      (sym_last[2]),
    .sym_data      (sym_data[2]),
    .sym_onu       (sym_onu[2]),
    .sym_length    (sym_length[2]),
    .sym_lock      (sym_lock[2]),
    .reg_in_valid  (link_valid[3]),
    .reg_in_resp   (link_resp[3]),
    .reg_in_write  (link_write[3]),
    .reg_in_hop    (link_hop[3]),
    .reg_in_addr   (link_addr[3]),
    .reg_in_data   (link_data[3]),
    .reg_out_valid (link_valid[2]),
    .reg_out_resp  (link_resp[2]),
    .reg_out_write (link_write[2]),
    .reg_out_hop   (link_hop[2]),
    .reg_out_addr  (link_addr[2]),
    .reg_out_data  (link_data[2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  brx_port u_port3 (
    .clk           (clk),
    .rst_n         (port_rst_n[3]),
    .adc_data      (adc3_data),
    .burst_start   (port_start[3]),
    .burst_onu     (port_onu[3]),
    .burst_length  (port_length[3]),
    .sym_valid     (sym_valid[3]),
    .sym_first     (sym_first[3]),
    .sym_last      (sym_last[3]),
    .sym_data      (sym_data[3]),
    .sym_onu       (sym_onu[3]),
    .sym_length    (sym_length[3]),
    .sym_lock      (sym_lock[3]),
    .reg_in_valid  (link_valid[4]),
    .reg_in_resp   (link_resp[4]),
    .reg_in_write  (link_write[4]),
    .reg_in_hop    (link_hop[4]),
    .reg_in_addr   (link_addr[4]),
    .reg_in_data   (link_data[4]),
    .reg_out_valid (link_valid[3]),
    .reg_out_resp  (link_resp[3]),
    .reg_out_write (link_write[3]),
    .reg_out_hop   (link_hop[3]),
    .reg_out_addr  (link_addr[3]),
    .reg_out_data  (link_data[3]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  brx_port u_port4 (
    .clk           (clk),
    .rst_n         (port_rst_n[4]),
    .adc_data      (adc4_data),
    .burst_start   (port_start[4]),
    .burst_onu     (port_onu[4]),
    .burst_length  (port_length[4]),
    .sym_valid     (sym_valid[4]),
    .sym_first     (sym_first[4]),
    .sym_last      (sym_last[4]),
    .sym_data      (sym_data[4]),
    .sym_onu       (sym_onu[4]),
    .sym_length    (sym_length[4]),
    .sym_lock      (sym_lock[4]),
    .reg_in_valid  (link_valid[5]),
    .reg_in_resp   (link_resp[5]),
    .reg_in_write  (link_write[5]),
    .reg_in_hop    (link_hop[5]),
    .reg_in_addr   (link_addr[5]),
    .reg_in_data   (link_data[5]),
    .reg_out_valid (link_valid[4]),
    .reg_out_resp  (link_resp[4]),
    .reg_out_write (link_write[4]),
    .reg_out_hop   (link_hop[4]),
    .reg_out_addr  (link_addr[4]),
    .reg_out_data  (link_data[4]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  brx_port u_port5 (
    .clk           (clk),
    .rst_n         (port_rst_n[5]),
    .adc_data      (adc5_data),
    .burst_start   (port_start[5]),
    .burst_onu     (port_onu[5]),
    .burst_length  (port_length[5]),
    .sym_valid     (sym_valid[5]),
    .sym_first     (sym_first[5]),
    .sym_last      (sym_last[5]),
    .sym_data      (sym_data[5]),
    .sym_onu       (sym_onu[5]),
    .sym_length    (sym_length[5]),
    .sym_lock      (sym_lock[5]),
    .reg_in_valid  (link_valid[6]),
    .reg_in_resp   (link_resp[6]),
    .reg_in_write  (link_write[6]),
    .reg_in_hop    (link_hop[6]),
    .reg_in_addr   (link_addr[6]),
    .reg_in_data   (link_data[6]),
    .reg_out_valid (link_valid[5]),
    .reg_out_resp  (link_resp[5]),
    .reg_out_write (link_write[5]),
    .reg_out_hop   (link_hop[5]),
    .reg_out_addr  (link_addr[5]),
    .reg_out_data  (link_data[5]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20])
  );

  brx_port u_port6 (
    .clk           (clk),
    .rst_n         (port_rst_n[6]),
    .adc_data      (adc6_data),
    .burst_start   (port_start[6]),
    .burst_onu     (port_onu[6]),
    .burst_length  (port_length[6]),
    .sym_valid     (sym_valid[6]),
    .sym_first     (sym_first[6]),
    .sym_last      (sym_last[6]),
    .sym_data      (sym_data[6]),
    .sym_onu       (sym_onu[6]),
    .sym_length    (sym_length[6]),
    .sym_lock      (sym_lock[6]),
    .reg_in_valid  (link_valid[7]),
    .reg_in_resp   (link_resp[7]),
    .reg_in_write  (link_write[7]),
    .reg_in_hop    (link_hop[7]),
    .reg_in_addr   (link_addr[7]),
    .reg_in_data   (link_data[7]),
    .reg_out_valid (link_valid[6]),
    .reg_out_resp  (link_resp[6]),
    .reg_out_write (link_write[6]),
    .reg_out_hop   (link_hop[6]),
    .reg_out_addr  (link_addr[6]),
    .reg_out_data  (link_data[6]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24])
  );

  brx_port u_port7 (
    .clk           (clk),
    .rst_n         (port_rst_n[7]),
    .adc_data      (adc7_data),
    .burst_start   (port_start[7]),
    .burst_onu     (port_onu[7]),
    .burst_length  (port_length[7]),
    .sym_valid     (sym_valid[7]),
    .sym_first     (sym_first[7]),
    .sym_last      (sym_last[7]),
    .sym_data      (sym_data[7]),
    .sym_onu       (sym_onu[7]),
    .sym_length    (sym_length[7]),
    .sym_lock      (sym_lock[7]),
    .reg_in_valid  (link_valid[8]),
    .reg_in_resp   (link_resp[8]),
    .reg_in_write  (link_write[8]),
    .reg_in_hop    (link_hop[8]),
    .reg_in_addr   (link_addr[8]),
    .reg_in_data   (link_data[8]),
    .reg_out_valid (link_valid[7]),
    .reg_out_resp  (link_resp[7]),
    .reg_out_write (link_write[7]),
    .reg_out_hop   (link_hop[7]),
    .reg_out_addr  (link_addr[7]),
    .reg_out_data  (link_data[7]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28])
  );

  // ------------------------------------------------------------------------
  // Packer
  // ------------------------------------------------------------------------
  // Each port's lane of the packer, with its input register, sits in the
  // north channel above the port, so the decisions need no channel pipeline.
  logic [PORTS-1:0] fec_drop;

  brx_packer #(
    .PORTS (PORTS)
  ) u_packer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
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

  // ------------------------------------------------------------------------
  // Register ring
  // ------------------------------------------------------------------------
  logic [RETURN_STAGES:0]       return_valid;
  logic [RETURN_STAGES:0]       return_resp;
  logic [RETURN_STAGES:0]       return_write;
  logic [RETURN_STAGES:0][3:0]  return_hop;
  logic [RETURN_STAGES:0][7:0]  return_addr;
  logic [RETURN_STAGES:0][31:0] return_data;
  logic        master_valid;
  logic        master_resp;
  logic        master_write;
  logic [3:0]  master_hop;
  logic [7:0]  master_addr;
  logic [31:0] master_data;

  brx_ring_master u_ring_master (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n       (ring_core_rst_n),
    .ring_ready_rst_n (ring_ready_rst_n),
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
    .reg_in_valid   (return_valid[RETURN_STAGES]),
    .reg_in_resp    (return_resp[RETURN_STAGES]),
    .reg_in_write   (return_write[RETURN_STAGES]),
    .reg_in_hop     (return_hop[RETURN_STAGES]),
    .reg_in_addr    (return_addr[RETURN_STAGES]),
    .reg_in_data    (return_data[RETURN_STAGES])
  );

  brx_top_regs #(
    .PORTS (PORTS)
  ) u_top_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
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
    .time_set      (time_set),
    .drop_late     (drop_late),
    .drop_window   (drop_window),
    .drop_overlap  (drop_overlap),
    .drop_length   (drop_length),
    .drop_notime   (drop_notime),
    .drop_flush    (drop_flush),
    .drop_type     (drop_type),
    .fec_drop      (fec_drop),
    .lead_min      (lead_min),
    .window        (window)
  );

  // Return from port 0 runs about 790 um along the north channel
  assign return_valid[0] = link_valid[0];
  assign return_resp[0]  = link_resp[0];
  assign return_write[0] = link_write[0];
  assign return_hop[0]   = link_hop[0];
  assign return_addr[0]  = link_addr[0];
  assign return_data[0]  = link_data[0];

  for (genvar s = 1; s <= RETURN_STAGES; s++) begin : gen_return_stage
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        return_valid[s] <= 1'b0;
      end else begin
        return_valid[s] <= return_valid[s-1];
      end
    end

    always_ff @(posedge clk) begin
      return_resp[s]  <= return_resp[s-1];
      return_write[s] <= return_write[s-1];
      return_hop[s]   <= return_hop[s-1];
      return_addr[s]  <= return_addr[s-1];
      return_data[s]  <= return_data[s-1];
    end
  end

endmodule
