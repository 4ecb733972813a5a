// ----------------------------------------------------------------------------
// no_cells.v : netlist without a standard cell
// ----------------------------------------------------------------------------
module no_cells (a, y);
  input a;
  output y;
  assign y = a;
endmodule
