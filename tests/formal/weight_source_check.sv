// Vertical side and weighting under the V credit rule, with the sources of both pass offsets tracked.
module weight_source_check
  import cmc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  bcast_t       bcast,
  input  logic [1:0]   bank_written_tog,
  input  logic         tpr_valid,
  input  logic [255:0] tpr_data,
  input  logic         out_credit
);

  // VERTICAL SIDE AND WEIGHTING, WIRED AS IN THE TOP
  logic             tpr_en;
  logic             tpr_bank;
  logic [5:0]       tpr_addr;
  logic             vq_credit_ret;
  logic             tile_ret_valid;
  logic             tile_ret_bank;
  logic [6:0]       tile_ret_count;
  logic             retire;
  pass_t            cur_pass;
  logic [1:0]       cur_index;
  logic             early_read;
  logic             early_first;
  logic             next_first;
  logic             row_valid;
  logic [V_LANES-1:0][16:0] row_data;
  logic [1:0]       row_index;
  logic             row_first;
  logic             row_pass_end;
  logic             row_block_end;
  logic [2:0]       row_beat_lane;
  logic             row_narrow;
  logic             out_valid;
  logic [V_LANES-1:0][9:0] out_data;
  logic [2:0]       out_beat_lane;
  logic             out_last;
  logic [7:0]       out_tag;

  cmc_vside #(.OUT_BEATS(8)) u_vside (.*);

  cmc_weight u_weight (.*);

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

  // V CREDITS
  // One entry of the V descriptor queue a credit. Entries are taken in order at issue and freed in
  // order with vq_credit_ret, and a pass is broadcast only into a free entry.
  logic [3:0] live;
  logic [1:0] issue_pointer;
  logic [1:0] return_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      live <= '0;
      issue_pointer <= '0;
      return_pointer <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (bcast.issue_valid && issue_pointer == 2'(k)) begin
          live[k] <= 1'b1;
        end else if (vq_credit_ret && return_pointer == 2'(k)) begin
          live[k] <= 1'b0;
        end
      end
      issue_pointer <= issue_pointer + 2'(bcast.issue_valid);
      return_pointer <= return_pointer + 2'(vq_credit_ret);
    end
  end

  always_comb begin
    if (started && !rst) begin
`ifndef NO_CREDIT_RULE
      assume (!(bcast.issue_valid && live[issue_pointer] && !(vq_credit_ret && return_pointer == issue_pointer)));
`endif
    end
  end

  // SOURCES OF THE TWO PASS OFFSETS
  // next_offset in cycle x is a function of cur_pass in cycle x - 2 alone. cur_pass keeps its value
  // over a cycle in which strip_index holds and no issue writes its entry (steady). Both offsets are
  // known equal to next_offset, or to each other, only through runs of steady cycles.
  logic steady;
  logic steady_1;
  logic steady_2;
  logic first_1;
  logic original_known;       // original pass_offset equals next_offset
  logic mutant_known;         // mutant pass_offset equals next_offset
  logic original_known_now;
  logic mutant_known_now;

  assign steady = u_vside.strip_index == strip_index_1
                  && !(issue_1 && write_index_1 == u_vside.strip_index);
  assign original_known_now = steady_2 && (first_1 || original_known);
  assign mutant_known_now = steady_2 && (!first_1 || mutant_known);

  logic [1:0] strip_index_1;
  logic [1:0] write_index_1;
  logic       issue_1;

  // first_1 has no reset, because the pass registers of the weighting have none.
  always_ff @(posedge clk) begin
    first_1 <= next_first;
    strip_index_1 <= u_vside.strip_index;
    write_index_1 <= u_vside.write_index;
    issue_1 <= bcast.issue_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      steady_1 <= 1'b0;
      steady_2 <= 1'b0;
      original_known <= 1'b0;
      mutant_known <= 1'b0;
    end else begin
      steady_1 <= steady;
      steady_2 <= steady_1;
      original_known <= original_known_now;
      mutant_known <= mutant_known_now;
    end
  end

`ifdef COVER
  logic [1:0] firsts;

  always_ff @(posedge clk) begin
    if (rst) begin
      firsts <= '0;
    end else if (next_first && firsts != 2'd3) begin
      firsts <= firsts + 2'd1;
    end
  end

  always_comb begin
    if (started && !rst) begin
      cover (firsts == 2'd1 && u_weight.sum_valid);
      cover (firsts == 2'd2 && u_weight.sum_valid);
      cover (firsts == 2'd2 && u_weight.sum_valid && u_vside.strip_index != 2'd0);
    end
  end
`else
  // Every summed row sees both offsets equal to the same next_offset.
  always_comb begin
    if (started && !rst) begin
      assert (!u_weight.sum_valid || (original_known_now && mutant_known_now));
    end
  end
`endif

endmodule
