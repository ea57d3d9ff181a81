// Two-flop synchronizer for signals entering from the other clock domain.
module cmc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

`ifdef CMC_SYNC_JITTER
  // Simulation only: a change of d is taken one clk edge late when the testbench's cmc_sync_jitter package
  // says so, as a first flop that resolves late would take it, so that two synchronizers of one source can
  // land a cycle apart
  logic [WIDTH-1:0] late;

  always_ff @(posedge clk) begin
    logic [WIDTH-1:0] hold;
    if (rst) begin
      meta <= '0;
      q <= '0;
      late <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++) hold[i] = (d[i] != meta[i]) && !late[i] && cmc_sync_jitter::take_late();
      late <= hold;
      meta <= (meta & hold) | (d & ~hold);
      q <= meta;
    end
  end
`else
  always_ff @(posedge clk) begin
    if (rst) begin
      meta <= '0;
      q <= '0;
    end else begin
      meta <= d;
      q <= meta;
    end
  end
`endif

endmodule
