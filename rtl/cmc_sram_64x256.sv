// Single-port SRAM wrapper of the 64-word by 256-bit macro.
module cmc_sram_64x256 (
  input  logic         clk,
  input  logic         test_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // CLOCK GATE
  // The macro sees an edge only in a cycle that reads or writes, since its view charges every edge
  logic macro_clk;

  cmc_icg u_clock_gate (
    .clk(clk),
    .en(ce),
    .test_en(test_en),
    .gclk(macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk(macro_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
