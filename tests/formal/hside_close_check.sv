// H side under its own close rule, with the two forms of pass_ready compared.
module hside_close_check
  import cmc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  bcast_t       bcast,
  input  logic [127:0] win_rd_data
);

  logic         win_rd_en;
  logic [1:0]   win_rd_sel;
  logic [7:0]   win_rd_addr;
  logic         win_release;
  logic [1:0]   win_release_sel;
  logic         tpw_en;
  logic         tpw_bank;
  logic [5:0]   tpw_addr;
  logic [255:0] tpw_data;
  logic [1:0]   bank_written_tog;

  cmc_hside u_hside (.*);

  // FIRST CYCLE IN RESET
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // INPUT RULE
  // The close rule is the H side's own assertion close_after_toggle, which the script turns into an
  // assumption. CLOSE_RULE_LOOSE stands in release 1.0's weaker assertion for it, under which a second close
  // may come in the cycle that takes the first or while the first is pending.
`ifdef CLOSE_RULE_LOOSE
  always_comb begin
    if (started && !rst) begin
      assume (!(bcast.close_valid && u_hside.close_queued && !u_hside.close_take));
    end
  end
`endif

  // PROPERTIES
  logic ready_original;
  logic ready_mutant;

  assign ready_original = u_hside.head_valid && (!u_hside.close_todo || u_hside.close_take);
  assign ready_mutant = u_hside.head_valid;

`ifdef COVER
  // REACHED STATES
  // A close taken, its toggle, then a second close taken, each with a pass at the head.
  logic [1:0] takes;

  always_ff @(posedge clk) begin
    if (rst) begin
      takes <= '0;
    end else if (u_hside.close_take && takes != 2'd3) begin
      takes <= takes + 2'd1;
    end
  end

  always_comb begin
    if (started && !rst) begin
      cover (u_hside.close_pending && u_hside.head_valid);
      cover (u_hside.close_queued && u_hside.close_ahead != '0 && u_hside.pass_ready);
      cover (takes == 2'd1 && u_hside.close_pending && u_hside.head_valid);
      cover (takes == 2'd2 && bank_written_tog != '0 && u_hside.head_valid);
    end
  end
`else
  always_comb begin
    if (started) begin
      assert (ready_original == ready_mutant);
    end
  end
`endif

endmodule
