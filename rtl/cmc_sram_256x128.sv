// Single-port SRAM wrapper of the 256-word by 128-bit macro.
module cmc_sram_256x128 (
  input  logic         clk,
  input  logic         test_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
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

  fakeram_256x128 u_macro (
    .clk(macro_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
