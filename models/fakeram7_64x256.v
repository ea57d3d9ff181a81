// Behavioural model of the 64-word by 256-bit single-port SRAM macro for simulation.
module fakeram7_64x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [5:0]   addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  reg [255:0] mem [0:63];

  integer word;

  // rd_out holds the old word on a write and goes unknown on an idle cycle, so that
  // a caller that samples it later than one cycle after its read sees X. An unknown
  // enable, or an unknown address or write enable in an access, spoils every word.
  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in === 1'b1 && ^{we_in, addr_in} === 1'bx)) begin
      rd_out <= 'x;
      for (word = 0; word <= 63; word = word + 1) begin
        mem[word] <= 'x;
      end
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
