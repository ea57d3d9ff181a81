// Reset synchronizer with asynchronous assertion and release after two clock edges.
module cmc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic meta;

  // These are the only asynchronous flops of the design
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      meta <= 1'b1;
      rst <= 1'b1;
    end else begin
      meta <= 1'b0;
      rst <= meta;
    end
  end

endmodule
