// ----------------------------------------------------------------------------
// brx_clock_reset.sv : reset synchronizers and partition reset registers
// ----------------------------------------------------------------------------
module brx_clock_reset #(
  parameter int PORTS = 8
) (
  input  logic             clk,
  input  logic             ring_clk,
  input  logic             rst_n,
  input  logic             ring_rst_n,
  input  logic             scan_mode,
  output logic             core_rst_n,
  output logic             core_ready_rst_n,
  output logic             ring_core_rst_n,
  output logic             ring_ready_rst_n,
  output logic [PORTS-1:0] port_rst_n
);

  logic core_sync_n;
  logic core_stage1;
  logic core_stage2;
  logic ring_sync_n;
  logic ring_stage1;
  logic ring_stage2;

  // ------------------------------------------------------------------------
  // Core clock domain
  // ------------------------------------------------------------------------
  brx_reset_sync u_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_sync_n)
  );

  always_ff @(posedge clk) begin
    core_stage1 <= core_sync_n;
    core_stage2 <= core_stage1;
  end

  assign core_rst_n = core_stage2;

  // The ready outputs are cleared one edge before the logic behind them, so
  // that no transfer is taken at the edge that resets that logic
  assign core_ready_rst_n = core_stage1;

  // One register a partition, placed at its clock pin
  always_ff @(posedge clk) begin
    port_rst_n <= {PORTS{core_stage2}};
  end

  // ------------------------------------------------------------------------
  // Register ring clock domain
  // ------------------------------------------------------------------------
  brx_reset_sync u_ring_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_sync_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_stage1 <= ring_sync_n;
    ring_stage2 <= ring_stage1;
  end

  assign ring_core_rst_n  = ring_stage2;
  assign ring_ready_rst_n = ring_stage1;

endmodule
