// Memory macro with free read data

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // Leave the read data undriven, so that the proof script makes it a free input
  // The miter ties the two copies' read data together while their macro pins agree.

endmodule
