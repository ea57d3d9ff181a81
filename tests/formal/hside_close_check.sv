// H side under the close rule of the bank hand-over, with the two forms of pass_ready compared.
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

  // CLOSE RULE
  // A close is broadcast only once the written flag of every earlier close has toggled. The count is
  // taken at the ports alone: closes in, toggles of bank_written_tog out.
  logic [1:0] toggles_seen;
  logic [1:0] closes_open;
  logic [1:0] toggles_now;
  logic [1:0] open_now;

  assign toggles_now = 2'(toggles_seen[0] != bank_written_tog[0]) + 2'(toggles_seen[1] != bank_written_tog[1]);
  assign open_now = closes_open - toggles_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      closes_open <= '0;
      toggles_seen <= '0;
    end else begin
      closes_open <= open_now + 2'(bcast.close_valid);
      toggles_seen <= bank_written_tog;
    end
  end

  // CLOSE_RULE_LOOSE keeps only the rule that the H side asserts itself: a second close may come in the
  // cycle that takes the first. NO_CLOSE_RULE drops the rule.
  always_comb begin
    if (started && !rst) begin
`ifdef CLOSE_RULE_LOOSE
      assume (!(bcast.close_valid && u_hside.close_queued && !u_hside.close_take));
`elsif NO_CLOSE_RULE
`else
      assume (!(bcast.close_valid && open_now != '0));
`endif
    end
  end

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
      cover (takes == 2'd2 && toggles_seen != '0 && u_hside.head_valid);
    end
  end
`else
  always_comb begin
    if (started) begin
      assert (ready_original == ready_mutant);
      assert (!(u_hside.close_todo && u_hside.close_pending));
    end
  end
`endif

endmodule
