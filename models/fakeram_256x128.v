// Behavioural model of the 256-word by 128-bit single-port SRAM macro for simulation.
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];

  integer word;

  // rd_out holds the old word on a write and goes unknown on an idle cycle, so that
  // a caller that samples it later than one cycle after its read sees X. An unknown
  // enable, or an unknown address or write enable in an access, spoils every word.
  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in === 1'b1 && ^{we_in, addr_in} === 1'bx)) begin
      rd_out <= 'x;
      for (word = 0; word <= 255; word = word + 1) begin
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
