// ----------------------------------------------------------------------------
// brx_prebuf.sv : fixed replay delay through the preamble SRAM
// ----------------------------------------------------------------------------
module brx_prebuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] fe_data,
  output logic [31:0] pb_data
);

  import brx_pkg::*;

  // A 64-bit word holds two symbols, so the memory is written in one phase
  // and read in the other. The read address trails the write pointer by
  // DELAY_WORDS words, which gives the delay from any start state.
  localparam logic [6:0]  DELAY_WORDS = 7'(REPLAY_DELAY / 2 - 1);

  logic        phase;
  logic [6:0]  write_pointer;
  logic [31:0] write_hold;
  logic [31:0] read_hold;
  logic [63:0] read_word;

  // Write pointer, advanced after each write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase         <= 1'b0;
      write_pointer <= '0;
    end else begin
      phase <= !phase;
      if (phase) begin
        write_pointer <= write_pointer + 7'd1;
      end
    end
  end

  // Holding registers for the halves
  always_ff @(posedge clk) begin
    write_hold <= fe_data;
    read_hold  <= read_word[63:32];
    pb_data    <= phase ? read_word[31:0] : read_hold;
  end

  brx_sram_128x64_1r1w u_sram (
    .clk     (clk),
    .rd_en   (!phase),
    .rd_addr (write_pointer - DELAY_WORDS),
    .rd_data (read_word),
    .wr_en   (phase),
    .wr_addr (write_pointer),
    .wr_data ({fe_data, write_hold})
  );

endmodule
