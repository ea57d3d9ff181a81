// Horizontal pass: descriptor queue, window reads, row alignment, lanes, stripe staging and tile writes.
module cmc_hside
  import cmc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  bcast_t       bcast,

  // WINDOW BUFFER
  output logic         win_rd_en,
  output logic [1:0]   win_rd_sel,
  output logic [7:0]   win_rd_addr,
  input  logic [127:0] win_rd_data,
  output logic         win_release,
  output logic [1:0]   win_release_sel,

  // TRANSPOSE BUFFER WRITE PORT
  output logic         tpw_en,
  output logic         tpw_bank,
  output logic [5:0]   tpw_addr,
  output logic [255:0] tpw_data,
  output logic [1:0]   bank_written_tog
);

  localparam int QUEUE_BITS = $clog2(HQ_DEPTH);
  localparam logic [QUEUE_BITS-1:0] QUEUE_LAST = QUEUE_BITS'(HQ_DEPTH - 1);

  // Window read latency, request to data: the window buffer's request register, macro and output register.
  localparam int READ_LATENCY = 3;

  // A row whose first read is in cycle t stages its first group at the end of cycle t + beats + 6
  // (read latency, trigger, select, product and sum registers), so its first tile can be written
  // in cycle t + beats + 7.
  localparam logic [5:0] STAGE_OFFSET = 6'd7;

  // PASS QUEUE
  // Only passes enter the queue. A close needs the other bank drained, which needs the previous close
  // processed, so at most one close is outstanding and it waits in its own register with the number
  // of queued passes ahead of it.
  typedef struct packed {
    logic [1:0] standard;
    logic       bd10;
    logic       chroma;
    logic       list;
    logic       slot;
    logic [4:0] sw;
    logic [4:0] sh;
    logic [3:0] frac_x;
    logic [1:0] filt_x;
    logic       short_x;
    logic       bank;
    logic [5:0] tile_base;
  } entry_t;

  entry_t                queue [HQ_DEPTH];
  entry_t                incoming;
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;
  logic [QUEUE_BITS:0]   queue_count;
  logic                  queue_pop;
  entry_t                head;
  logic                  head_valid;

  assign incoming.standard = bcast.pass.standard;
  assign incoming.bd10 = bcast.pass.bd10;
  assign incoming.chroma = bcast.pass.chroma;
  assign incoming.list = bcast.pass.list;
  assign incoming.slot = bcast.pass.slot;
  assign incoming.sw = bcast.pass.sw;
  assign incoming.sh = bcast.pass.sh;
  assign incoming.frac_x = bcast.pass.frac_x;
  assign incoming.filt_x = bcast.pass.filt_x;
  assign incoming.short_x = bcast.pass.short_x;
  assign incoming.bank = bcast.pass.bank;
  assign incoming.tile_base = bcast.pass.tile_base;

  assign head = queue[queue_read];
  assign head_valid = queue_count != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (bcast.issue_valid) begin
        queue_write <= (queue_write == QUEUE_LAST) ? '0 : queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == QUEUE_LAST) ? '0 : queue_read + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_BITS+1)'(bcast.issue_valid) - (QUEUE_BITS+1)'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (bcast.issue_valid) begin
      queue[queue_write] <= incoming;
    end
  end

  // Fields the horizontal pass never reads.
  logic unused_fields;

  assign unused_fields = ^{bcast.pass.tag, bcast.pass.bi, bcast.pass.weighted, bcast.pass.frac_y,
                           bcast.pass.filt_y, bcast.pass.short_y, bcast.pass.denom, bcast.pass.w0,
                           bcast.pass.w1, bcast.pass.o0, bcast.pass.o1, bcast.pass.epoch,
                           bcast.pass.tiles, bcast.pass.last};

  // CLOSE EVENTS
  logic                close_queued;
  logic                close_queued_bank;
  logic [QUEUE_BITS:0] close_ahead;
  logic                close_todo;
  logic                close_take;
  logic                close_pending;
  logic                close_bank;
  logic [2:0]          close_wait;
  logic [2:0]          passes_open;
  logic                pass_begin;
  logic                pass_done;

  assign close_todo = close_queued && close_ahead == '0;
  assign close_take = close_todo && !close_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      close_queued <= 1'b0;
      close_queued_bank <= 1'b0;
      close_ahead <= '0;
    end else begin
      if (bcast.close_valid) begin
        close_queued <= 1'b1;
        close_queued_bank <= bcast.close_bank;
        close_ahead <= queue_count - (QUEUE_BITS+1)'(queue_pop);
      end else if (close_take) begin
        close_queued <= 1'b0;
      end else if (close_queued && queue_pop) begin
        close_ahead <= close_ahead - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      close_pending <= 1'b0;
      close_bank <= 1'b0;
      close_wait <= '0;
      passes_open <= '0;
      bank_written_tog <= '0;
    end else begin
      passes_open <= passes_open + 3'(pass_begin) - 3'(pass_done);

      // The close waits for the passes open when it was taken, which finish in order.
      if (close_take) begin
        close_pending <= 1'b1;
        close_bank <= close_queued_bank;
        close_wait <= passes_open - 3'(pass_done);
      end else if (close_pending && close_wait == '0) begin
        close_pending <= 1'b0;
        bank_written_tog[close_bank] <= !bank_written_tog[close_bank];
      end else if (close_pending && pass_done) begin
        close_wait <= close_wait - 3'd1;
      end
    end
  end

  // PASS GEOMETRY OF THE HEAD ENTRY
  logic [3:0] pass_taps;
  logic [4:0] pass_rows;
  logic [4:0] pass_cols;
  logic [1:0] pass_beats;
  logic [2:0] pass_groups;
  logic       pass_planes2;
  logic [3:0] pass_tiles_per_stripe;
  logic       pass_ready;

  assign pass_taps = taps(head.standard, head.chroma);
  assign pass_rows = window_rows(head.sh, pass_taps);
  assign pass_cols = window_cols(head.sw, pass_taps);
  assign pass_beats = beats_per_row(pass_cols, head.bd10);
  assign pass_groups = tile_cols(head.sw);
  assign pass_planes2 = two_planes(head.standard, head.chroma);
  assign pass_tiles_per_stripe = pass_planes2 ? {pass_groups, 1'b0} : {1'b0, pass_groups};
  assign pass_ready = head_valid && (!close_todo || close_take);

  // ROW ISSUE
  // A row starts when the lanes will be free for its groups when its data returns. The first row of
  // a stripe also needs the staging buffer it reuses to finish its tile writes before the new row
  // reaches it. Both are held as counts of cycles from now, so a row never waits for a drain that
  // completes inside its own pipeline delay.
  logic [4:0] read_row;
  logic [1:0] read_beat;
  logic [7:0] read_addr;
  logic       row_entry;
  logic       stripe_buffer;
  logic [5:0] stripe_address;
  logic [2:0] lanes_busy;
  logic [5:0] horizon [2];      // cycles until the last tile write of each staging buffer
  logic       mid_row;
  logic       stripe_first;
  logic       stripe_final;
  logic       stage_free;
  logic       row_start;
  logic       issue;
  logic       issue_last;
  logic       pass_final;
  logic [4:0] stripe_top;
  logic [4:0] rows_left;
  logic [5:0] horizon_latest;
  logic [5:0] horizon_begin;
  logic [5:0] address_now;

  assign mid_row = read_beat != 2'd0;
  assign stripe_first = read_row[1:0] == 2'd0;
  assign stripe_final = read_row[1:0] == 2'd3 || read_row == pass_rows - 5'd1;
  assign stage_free = !stripe_first || horizon[!stripe_buffer] <= {4'd0, pass_beats} + STAGE_OFFSET;
  assign row_start = !mid_row && pass_ready && lanes_busy <= {1'b0, pass_beats} && stage_free;
  assign issue = mid_row || row_start;
  assign issue_last = issue && read_beat == pass_beats - 2'd1;
  assign pass_final = issue_last && read_row == pass_rows - 5'd1;
  assign pass_begin = row_start && read_row == '0;
  assign queue_pop = pass_final;
  assign stripe_top = {read_row[4:2], 2'b00};
  assign rows_left = pass_rows - stripe_top;
  assign horizon_latest = (horizon[0] > horizon[1]) ? horizon[0] : horizon[1];
  assign horizon_begin = (horizon_latest > {4'd0, pass_beats} + STAGE_OFFSET) ? horizon_latest
                                                                               : {4'd0, pass_beats} + STAGE_OFFSET;

  always_comb begin
    if (read_row == '0) begin
      address_now = head.tile_base;
    end else if (stripe_first) begin
      address_now = stripe_address + {2'd0, pass_tiles_per_stripe};
    end else begin
      address_now = stripe_address;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_row <= '0;
      read_beat <= '0;
      read_addr <= '0;
      row_entry <= 1'b0;
      stripe_buffer <= 1'b1;
      stripe_address <= '0;
      lanes_busy <= '0;
      horizon[0] <= '0;
      horizon[1] <= '0;
    end else begin
      if (issue_last) begin
        read_beat <= '0;
        read_row <= pass_final ? 5'd0 : read_row + 5'd1;
      end else if (issue) begin
        read_beat <= read_beat + 2'd1;
      end

      if (pass_final) begin
        read_addr <= '0;
      end else if (issue) begin
        read_addr <= read_addr + 8'd1;
      end

      if (row_start) begin
        row_entry <= !row_entry;
        stripe_address <= address_now;
        lanes_busy <= 3'(pass_beats) + pass_groups - 3'd1;
      end else if (lanes_busy != '0) begin
        lanes_busy <= lanes_busy - 3'd1;
      end

      if (row_start && stripe_first) begin
        stripe_buffer <= !stripe_buffer;
      end

      for (int b = 0; b < 2; b++) begin
        if (row_start && stripe_final && (stripe_first ? !stripe_buffer : stripe_buffer) == 1'(b)) begin
          horizon[b] <= horizon_begin + {2'd0, pass_tiles_per_stripe} - 6'd1;
        end else if (horizon[b] != '0) begin
          horizon[b] <= horizon[b] - 6'd1;
        end
      end
    end
  end

  assign win_rd_en = issue;
  assign win_rd_sel = {head.list, head.slot};
  assign win_rd_addr = read_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      win_release <= 1'b0;
      win_release_sel <= '0;
    end else begin
      win_release <= pass_final;
      win_release_sel <= {head.list, head.slot};
    end
  end

  // ROW TOKEN, FORMED AT THE ROW START AND USED WHEN THE ROW'S LAST BEAT RETURNS
  typedef struct packed {
    logic       entry;
    logic [2:0] groups;
    logic       buffer;
    logic [1:0] row;
    logic       last_row;
    logic       first_row;
    logic [2:0] rows;
    logic [5:0] base;
    logic       bank;
    logic       last_stripe;
    logic       planes2;
    logic [1:0] standard;
    logic       bd10;
    logic       chroma;
    logic       plane1_shift;
    logic [3:0] frac;
    logic [1:0] filt;
    logic       short_kernel;
  } row_token_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] beat;
    logic       last;
    logic       bd10;
    logic [4:0] cols;
    row_token_t token;
  } read_tag_t;

  row_token_t token_new;
  row_token_t token_held;
  read_tag_t  tag_issue;
  read_tag_t  tag [READ_LATENCY];

  always_comb begin
    token_new.entry = !row_entry;
    token_new.groups = pass_groups;
    token_new.buffer = stripe_first ? !stripe_buffer : stripe_buffer;
    token_new.row = read_row[1:0];
    token_new.last_row = stripe_final;
    token_new.first_row = read_row == '0;
    token_new.rows = (rows_left > 5'd4) ? 3'd4 : rows_left[2:0];
    token_new.base = address_now;
    token_new.bank = head.bank;
    token_new.last_stripe = rows_left <= 5'd4;
    token_new.planes2 = pass_planes2;
    token_new.standard = head.standard;
    token_new.bd10 = head.bd10;
    token_new.chroma = head.chroma;
    token_new.plane1_shift = head.frac_x == 4'd3;
    token_new.frac = head.frac_x;
    token_new.filt = head.filt_x;
    token_new.short_kernel = head.short_x;
  end

  assign tag_issue.valid = issue;
  assign tag_issue.beat = read_beat;
  assign tag_issue.last = issue_last;
  assign tag_issue.bd10 = head.bd10;
  assign tag_issue.cols = pass_cols;
  assign tag_issue.token = row_start ? token_new : token_held;

  always_ff @(posedge clk) begin
    if (row_start) begin
      token_held <= token_new;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < READ_LATENCY; s++) begin
        tag[s] <= '0;
      end
    end else begin
      tag[0] <= tag_issue;
      for (int s = 1; s < READ_LATENCY; s++) begin
        tag[s] <= tag[s-1];
      end
    end
  end

  // GROUP SEQUENCER
  logic       select_busy;
  logic [1:0] select_group;
  row_token_t select_token;
  logic       select_last;
  logic       trigger;

  assign trigger = tag[READ_LATENCY-1].valid && tag[READ_LATENCY-1].last;
  assign select_last = {1'b0, select_group} == select_token.groups - 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_busy <= 1'b0;
      select_group <= '0;
    end else if (trigger) begin
      select_busy <= 1'b1;
      select_group <= '0;
    end else if (select_busy && select_last) begin
      select_busy <= 1'b0;
    end else if (select_busy) begin
      select_group <= select_group + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (trigger) begin
      select_token <= tag[READ_LATENCY-1].token;
    end
  end

  // LANE CONTROL, ONE ENTRY PER REGISTER STAGE: ALIGNED SAMPLES, PRODUCTS, SUMS
  typedef struct packed {
    logic       valid;
    logic [1:0] group;
    row_token_t token;
  } lane_ctl_t;

  lane_ctl_t lane_ctl [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 3; s++) begin
        lane_ctl[s].valid <= 1'b0;
      end
    end else begin
      lane_ctl[0].valid <= select_busy;
      lane_ctl[1].valid <= lane_ctl[0].valid;
      lane_ctl[2].valid <= lane_ctl[1].valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_ctl[0].group <= select_group;
    lane_ctl[0].token <= select_token;
    lane_ctl[1].group <= lane_ctl[0].group;
    lane_ctl[1].token <= lane_ctl[0].token;
    lane_ctl[2].group <= lane_ctl[1].group;
    lane_ctl[2].token <= lane_ctl[1].token;
  end

  // CLOCK GATES
  logic lane_clk;
  logic stage_clk;
  logic lane_enable;
  logic stage_enable;

  assign lane_enable = rst || tag[READ_LATENCY-1].valid || select_busy || lane_ctl[0].valid || lane_ctl[1].valid;
  assign stage_enable = rst || lane_ctl[2].valid;

  cmc_icg u_lane_icg (
    .clk    (clk),
    .en     (lane_enable),
    .test_en(scan_en),
    .gclk   (lane_clk)
  );

  cmc_icg u_stage_icg (
    .clk    (clk),
    .en     (stage_enable),
    .test_en(scan_en),
    .gclk   (stage_clk)
  );

  // ROW ALIGNER
  logic [10:0][9:0] aligned;

  cmc_row_aligner u_aligner (
    .clk         (lane_clk),
    .write_en    (tag[READ_LATENCY-1].valid),
    .write_entry (tag[READ_LATENCY-1].token.entry),
    .write_beat  (tag[READ_LATENCY-1].beat),
    .write_bd10  (tag[READ_LATENCY-1].bd10),
    .write_cols  (tag[READ_LATENCY-1].cols),
    .write_data  (win_rd_data),
    .select_en   (select_busy),
    .select_entry(select_token.entry),
    .select_group(select_group),
    .aligned     (aligned)
  );

  // LANES
  logic [LANES-1:0][15:0] plane0;
  logic [LANES-1:0][9:0]  plane1;

  cmc_hfilter u_filter (
    .clk           (lane_clk),
    .aligned       (aligned),
    .coef_load     (select_busy && select_token.first_row && select_group == '0),
    .coef_standard (select_token.standard),
    .coef_chroma   (select_token.chroma),
    .coef_frac     (select_token.frac),
    .coef_filt     (select_token.filt),
    .coef_short    (select_token.short_kernel),
    .plane1_shift  (lane_ctl[0].token.plane1_shift),
    .round_standard(lane_ctl[2].token.standard),
    .round_bd10    (lane_ctl[2].token.bd10),
    .round_chroma  (lane_ctl[2].token.chroma),
    .plane0        (plane0),
    .plane1        (plane1)
  );

  // STAGING AND TILE WRITES
  cmc_tp_stage u_stage (
    .clk           (clk),
    .rst           (rst),
    .stage_clk     (stage_clk),
    .stage_valid   (lane_ctl[2].valid),
    .stage_buffer  (lane_ctl[2].token.buffer),
    .stage_row     (lane_ctl[2].token.row),
    .stage_group   (lane_ctl[2].group),
    .stage_last_row(lane_ctl[2].token.last_row),
    .stage_plane0  (plane0),
    .stage_plane1  (plane1),
    .stripe_rows   (lane_ctl[2].token.rows),
    .stripe_base   (lane_ctl[2].token.base),
    .stripe_bank   (lane_ctl[2].token.bank),
    .stripe_last   (lane_ctl[2].token.last_stripe),
    .stripe_planes2(lane_ctl[2].token.planes2),
    .stripe_groups (lane_ctl[2].token.groups),
    .tpw_en        (tpw_en),
    .tpw_bank      (tpw_bank),
    .tpw_addr      (tpw_addr),
    .tpw_data      (tpw_data),
    .pass_done     (pass_done)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(bcast.issue_valid && queue_count == (QUEUE_BITS+1)'(HQ_DEPTH) && !queue_pop))
        else $error("horizontal pass queue overflow");
      assert (!(bcast.close_valid && close_queued && !close_take))
        else $error("second close before the first was taken");
      assert (!(close_todo && close_pending))
        else $error("close reached the queue head while the previous one waits");
      assert (!(trigger && select_busy && !select_last))
        else $error("row output overlaps the previous row");
      assert (horizon[0] < 6'd60 && horizon[1] < 6'd60)
        else $error("tile write horizon out of range");
    end
  end

endmodule
