// ----------------------------------------------------------------------------
// netlist.v : a module with no cell in it
// ----------------------------------------------------------------------------

module empty_case (a, y);
  input a;
  output y;
  assign y = a;
endmodule
