// Splits commands into passes and issues each pass once its window, a V queue slot and its tiles are available.
module cmc_scheduler
  import cmc_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  // COMMAND QUEUE
  input  logic       cmd_valid,
  input  cmd_t       cmd,
  output logic       cmd_pop,

  // RESOURCES
  input  logic [3:0] win_fill_tog,      // index {list, slot}
  input  logic       vq_credit_ret,
  input  logic       tile_ret_valid,
  input  logic       tile_ret_bank,
  input  logic [6:0] tile_ret_count,

  // BROADCAST
  output bcast_t     bcast,
  output logic       busy
);

  localparam logic [6:0] BANK_TILES = 7'(TILES_PER_BANK);
  localparam logic [2:0] CREDITS = 3'(VQ_DEPTH);

  // INPUT REGISTERS
  logic       cmd_valid_q;
  cmd_t       cmd_q;
  logic [3:0] fill_q;
  logic       credit_ret_q;
  logic       ret_valid_q;
  logic [6:0] ret_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid_q <= 1'b0;
      cmd_q <= '0;
      fill_q <= '0;
      credit_ret_q <= 1'b0;
      ret_valid_q <= 1'b0;
      ret_count_q <= '0;
    end else begin
      cmd_valid_q <= cmd_valid;
      cmd_q <= cmd;
      fill_q <= win_fill_tog;
      credit_ret_q <= vq_credit_ret;
      ret_valid_q <= tile_ret_valid;
      ret_count_q <= tile_ret_valid ? tile_ret_count : 7'd0;
    end
  end

  // COMMAND HOLD-OFF
  // The pop leaves through a register and the queue head comes back through the input register, so the
  // registered head is stale for the two cycles after a pop and is ignored then.
  logic pop_delayed;
  logic take;
  logic cmd_fresh;

  assign cmd_fresh = cmd_valid_q && !cmd_pop && !pop_delayed;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_pop <= 1'b0;
      pop_delayed <= 1'b0;
    end else begin
      cmd_pop <= take;
      pop_delayed <= cmd_pop;
    end
  end

  // COMMAND GEOMETRY
  // Worked out once per command as it is taken, for the full and the edge sub-blocks on each axis.
  logic [4:0] edge_width;
  logic [4:0] edge_height;

  assign edge_width = {cmd_q.width[3:0] == 4'd0, cmd_q.width[3:0]};
  assign edge_height = {cmd_q.height[3:0] == 4'd0, cmd_q.height[3:0]};

  typedef struct packed {
    logic [7:0] tag;
    logic [1:0] standard;
    logic       bd10;
    logic       chroma;
    logic       bi;
    logic       weighted;
    logic [3:0] frac_x0;
    logic [3:0] frac_y0;
    logic [3:0] frac_x1;
    logic [3:0] frac_y1;
    logic [1:0] filt_x;
    logic [1:0] filt_y;
    logic [2:0] denom;
    logic [8:0] w0;
    logic [8:0] w1;
    logic [7:0] o0;
    logic [7:0] o1;
  } block_t;

  block_t     block;
  logic       block_valid;
  logic [1:0] block_last_col;
  logic [1:0] block_last_row;
  logic [4:0] block_edge_width;
  logic [4:0] block_edge_height;
  logic [6:0] tiles_inner;
  logic [6:0] tiles_right;
  logic [6:0] tiles_bottom;
  logic [6:0] tiles_corner;
  logic       block_short_x;
  logic       block_short_y;

  // SPLITTER POSITION
  logic [1:0] col;
  logic [1:0] row;
  logic       list;
  logic       at_last_col;
  logic       at_last_row;
  logic       at_block_end;

  assign at_last_col = col == block_last_col;
  assign at_last_row = row == block_last_row;
  assign at_block_end = at_last_col && at_last_row && list == block.bi;

  // NEXT PASS
  // The pass at the splitter position, held one cycle ahead of the issue decision.
  typedef struct packed {
    logic [7:0] tag;
    logic [1:0] standard;
    logic       bd10;
    logic       chroma;
    logic       bi;
    logic       weighted;
    logic       list;
    logic [4:0] sw;
    logic [4:0] sh;
    logic [3:0] frac_x;
    logic [3:0] frac_y;
    logic [1:0] filt_x;
    logic [1:0] filt_y;
    logic       short_x;
    logic       short_y;
    logic [2:0] denom;
    logic [8:0] w0;
    logic [8:0] w1;
    logic [7:0] o0;
    logic [7:0] o1;
    logic [6:0] tiles;
    logic       last;
  } split_t;

  split_t split;
  split_t next_pass;
  logic   next_valid;
  logic   next_load;

  always_comb begin
    split.tag = block.tag;
    split.standard = block.standard;
    split.bd10 = block.bd10;
    split.chroma = block.chroma;
    split.bi = block.bi;
    split.weighted = block.weighted;
    split.list = list;
    split.sw = at_last_col ? block_edge_width : 5'd16;
    split.sh = at_last_row ? block_edge_height : 5'd16;
    split.frac_x = list ? block.frac_x1 : block.frac_x0;
    split.frac_y = list ? block.frac_y1 : block.frac_y0;
    split.filt_x = block.filt_x;
    split.filt_y = block.filt_y;
    split.short_x = block_short_x;
    split.short_y = block_short_y;
    split.denom = block.denom;
    split.w0 = block.w0;
    split.w1 = block.w1;
    split.o0 = block.o0;
    split.o1 = block.o1;
    case ({at_last_row, at_last_col})
      2'b00: split.tiles = tiles_inner;
      2'b01: split.tiles = tiles_right;
      2'b10: split.tiles = tiles_bottom;
      default: split.tiles = tiles_corner;
    endcase
    split.last = at_block_end;
  end

  // ISSUE STATE
  // Banks are tracked as the write bank and the other bank, so that no compare selects by bank number.
  logic       write_bank;
  logic [6:0] write_free;           // tiles left in the write bank
  logic       write_held;           // write bank holds at least one pass
  logic       write_epoch;
  logic [6:0] other_free;
  logic       other_drained;        // every tile of the other bank returned
  logic       other_epoch;
  logic [2:0] credits;
  logic       credit_free;
  logic [1:0] slot_ptr;             // next slot of each list
  logic [3:0] consumed_tog;         // index {list, slot}
  logic       fits;                 // next pass fits the write bank

  // ISSUE DECISION
  logic       window_full_l0;
  logic       window_full_l1;
  logic       window_full;
  logic       move;
  logic       issue;
  logic [1:0] issue_slot;           // index {list, slot}

  assign window_full_l0 = slot_ptr[0] ? (fill_q[1] ^ consumed_tog[1]) : (fill_q[0] ^ consumed_tog[0]);
  assign window_full_l1 = slot_ptr[1] ? (fill_q[3] ^ consumed_tog[3]) : (fill_q[2] ^ consumed_tog[2]);
  assign window_full = next_pass.list ? window_full_l1 : window_full_l0;
  assign move = other_drained && write_held;
  assign issue = next_valid && window_full && credit_free && (move || fits);
  assign issue_slot = {next_pass.list, next_pass.list ? slot_ptr[1] : slot_ptr[0]};

  // SPLITTER ADVANCE
  logic block_done;

  assign next_load = block_valid && (!next_valid || issue);
  assign block_done = next_load && at_block_end;
  assign take = cmd_fresh && (!block_valid || block_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      block <= '0;
      block_valid <= 1'b0;
      block_last_col <= '0;
      block_last_row <= '0;
      block_edge_width <= '0;
      block_edge_height <= '0;
      tiles_inner <= '0;
      tiles_right <= '0;
      tiles_bottom <= '0;
      tiles_corner <= '0;
      block_short_x <= 1'b0;
      block_short_y <= 1'b0;
    end else begin
      if (take) begin
        block.tag <= cmd_q.tag;
        block.standard <= cmd_q.standard;
        block.bd10 <= cmd_q.bd10;
        block.chroma <= cmd_q.chroma;
        block.bi <= cmd_q.bi;
        block.weighted <= cmd_q.weighted;
        block.frac_x0 <= cmd_q.frac_x0;
        block.frac_y0 <= cmd_q.frac_y0;
        block.frac_x1 <= cmd_q.frac_x1;
        block.frac_y1 <= cmd_q.frac_y1;
        block.filt_x <= cmd_q.filt_x;
        block.filt_y <= cmd_q.filt_y;
        block.denom <= cmd_q.denom;
        block.w0 <= cmd_q.w0;
        block.w1 <= cmd_q.w1;
        block.o0 <= cmd_q.o0;
        block.o1 <= cmd_q.o1;
        block_last_col <= 2'((cmd_q.width - 7'd1) >> 4);
        block_last_row <= 2'((cmd_q.height - 7'd1) >> 4);
        block_edge_width <= edge_width;
        block_edge_height <= edge_height;
        tiles_inner <= tiles_needed(5'd16, 5'd16, cmd_q.standard, cmd_q.chroma);
        tiles_right <= tiles_needed(edge_width, 5'd16, cmd_q.standard, cmd_q.chroma);
        tiles_bottom <= tiles_needed(5'd16, edge_height, cmd_q.standard, cmd_q.chroma);
        tiles_corner <= tiles_needed(edge_width, edge_height, cmd_q.standard, cmd_q.chroma);
        block_short_x <= cmd_q.standard == STD_AV1 && cmd_q.width <= 7'd4;
        block_short_y <= cmd_q.standard == STD_AV1 && cmd_q.height <= 7'd4;
      end
      block_valid <= take || (block_valid && !block_done);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      col <= '0;
      row <= '0;
      list <= 1'b0;
    end else if (take) begin
      col <= '0;
      row <= '0;
      list <= 1'b0;
    end else if (next_load) begin
      if (block.bi && !list) begin
        list <= 1'b1;
      end else begin
        list <= 1'b0;
        if (at_last_col) begin
          col <= '0;
          row <= row + 2'd1;
        end else begin
          col <= col + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_pass <= '0;
      next_valid <= 1'b0;
    end else begin
      if (next_load) begin
        next_pass <= split;
      end
      next_valid <= block_valid || (next_valid && !issue);
    end
  end

  // BANK AND CREDIT ACCOUNTING
  // Every candidate count and fit is formed from registers alone, so the issue decision only selects among them.
  logic [6:0] write_free_after;
  logic [6:0] fresh_free_after;
  logic [6:0] other_free_returned;
  logic [2:0] credits_returned;
  logic [2:0] credits_issued;
  logic       fits_unchanged;
  logic       fits_after_issue;
  logic       fits_after_move;

  assign write_free_after = write_free - next_pass.tiles;
  assign fresh_free_after = BANK_TILES - next_pass.tiles;
  assign other_free_returned = other_free + ret_count_q;
  assign credits_returned = credits + {2'b00, credit_ret_q};
  assign credits_issued = credits_returned - 3'd1;
  assign fits_unchanged = split.tiles <= write_free;
  assign fits_after_issue = split.tiles <= write_free_after;
  assign fits_after_move = split.tiles <= fresh_free_after;

  // A move without an issue leaves an empty bank, which every pass fits.
  always_ff @(posedge clk) begin
    if (rst) begin
      fits <= 1'b1;
    end else begin
      case ({move, issue})
        2'b00: fits <= next_load ? fits_unchanged : fits;
        2'b01: fits <= fits_after_issue;
        2'b10: fits <= 1'b1;
        default: fits <= fits_after_move;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_bank <= 1'b0;
      write_free <= BANK_TILES;
      write_held <= 1'b0;
      write_epoch <= 1'b0;
      other_free <= BANK_TILES;
      other_drained <= 1'b1;
      other_epoch <= 1'b0;
    end else begin
      case ({move, issue})
        2'b00: write_free <= write_free;
        2'b01: write_free <= write_free_after;
        2'b10: write_free <= BANK_TILES;
        default: write_free <= fresh_free_after;
      endcase
      write_held <= issue || (write_held && !move);
      other_drained <= !move && other_free_returned == BANK_TILES;
      if (move) begin
        write_bank <= !write_bank;
        write_epoch <= other_epoch;
        other_epoch <= !write_epoch;
        other_free <= write_free;
      end else begin
        other_free <= other_free_returned;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDITS;
      credit_free <= 1'b1;
      slot_ptr <= '0;
      consumed_tog <= '0;
    end else begin
      credits <= issue ? credits_issued : credits_returned;
      credit_free <= issue ? credits_issued != 3'd0 : credits_returned != 3'd0;
      if (issue) begin
        slot_ptr[next_pass.list] <= !slot_ptr[next_pass.list];
        consumed_tog[issue_slot] <= !consumed_tog[issue_slot];
      end
    end
  end

  // BROADCAST
  // The pass fields follow the next pass every cycle and are meaningful only with issue_valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      bcast <= '0;
    end else begin
      bcast.close_valid <= move;
      bcast.close_bank <= write_bank;
      bcast.issue_valid <= issue;
      bcast.pass.tag <= next_pass.tag;
      bcast.pass.standard <= next_pass.standard;
      bcast.pass.bd10 <= next_pass.bd10;
      bcast.pass.chroma <= next_pass.chroma;
      bcast.pass.bi <= next_pass.bi;
      bcast.pass.weighted <= next_pass.weighted;
      bcast.pass.list <= next_pass.list;
      bcast.pass.slot <= issue_slot[0];
      bcast.pass.sw <= next_pass.sw;
      bcast.pass.sh <= next_pass.sh;
      bcast.pass.frac_x <= next_pass.frac_x;
      bcast.pass.frac_y <= next_pass.frac_y;
      bcast.pass.filt_x <= next_pass.filt_x;
      bcast.pass.filt_y <= next_pass.filt_y;
      bcast.pass.short_x <= next_pass.short_x;
      bcast.pass.short_y <= next_pass.short_y;
      bcast.pass.denom <= next_pass.denom;
      bcast.pass.w0 <= next_pass.w0;
      bcast.pass.w1 <= next_pass.w1;
      bcast.pass.o0 <= next_pass.o0;
      bcast.pass.o1 <= next_pass.o1;
      bcast.pass.bank <= write_bank ^ move;
      bcast.pass.epoch <= move ? other_epoch : write_epoch;
      bcast.pass.tile_base <= move ? 6'd0 : 6'(BANK_TILES - write_free);
      bcast.pass.tiles <= next_pass.tiles;
      bcast.pass.last <= next_pass.last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= cmd_valid_q || block_valid || next_valid || write_held || !other_drained || credits != CREDITS;
    end
  end

  // ASSERTIONS
  tiles_within_free : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    issue |-> next_pass.tiles <= (move ? other_free : write_free));
  free_within_bank : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    write_free <= BANK_TILES && other_free <= BANK_TILES);
  fit_flag_matches : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    next_valid |-> fits == (next_pass.tiles <= write_free));
  credits_within_depth : assert property (@(posedge clk) disable iff (rst !== 1'b0) credits <= CREDITS);
  return_to_other_bank : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    tile_ret_valid |-> tile_ret_bank != write_bank);
  no_return_at_move : assert property (@(posedge clk) disable iff (rst !== 1'b0) ret_valid_q |-> !move);
  credit_return_expected : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    credit_ret_q |-> credits != CREDITS);

endmodule
