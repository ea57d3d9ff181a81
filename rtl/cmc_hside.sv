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
  // in cycle t + beats + 7. Three lanes add the chunk register.
  localparam logic [5:0] STAGE_OFFSET = (H_LANES == 4) ? 6'd7 : 6'd8;

  // Groups of a row, and of a row job at three lanes.
  localparam int GROUP_BITS = (H_LANES == 4) ? 2 : 3;
  localparam int BUSY_BITS = (H_LANES == 4) ? 3 : 4;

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
  logic [2:0] row_groups;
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
  logic [BUSY_BITS-1:0] lanes_busy;
  logic [5:0] horizon [2];      // cycles until the last tile write of each staging buffer
  logic [5:0] horizon_late;     // three lanes: last tile of the previous stripe after a straddling group
  logic       straddle_stripe;  // three lanes: this row's first group ends the previous stripe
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
  logic [5:0] horizon_first;
  logic [5:0] horizon_begin;
  logic [5:0] address_now;

  assign mid_row = read_beat != 2'd0;
  assign stripe_first = read_row[1:0] == 2'd0;
  assign stripe_final = read_row[1:0] == 2'd3 || read_row == pass_rows - 5'd1;
  assign stage_free = !stripe_first || horizon[!stripe_buffer] <= {4'd0, pass_beats} + STAGE_OFFSET;
  assign row_start = !mid_row && pass_ready && lanes_busy <= BUSY_BITS'(pass_beats) && stage_free;
  assign issue = mid_row || row_start;
  assign issue_last = issue && read_beat == pass_beats - 2'd1;
  assign pass_final = issue_last && read_row == pass_rows - 5'd1;
  assign pass_begin = row_start && read_row == '0;
  assign queue_pop = pass_final;
  assign stripe_top = {read_row[4:2], 2'b00};
  assign rows_left = pass_rows - stripe_top;
  assign horizon_latest = (horizon[0] > horizon[1]) ? horizon[0] : horizon[1];
  assign horizon_begin = (horizon_latest > horizon_first) ? horizon_latest : horizon_first;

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
        lanes_busy <= BUSY_BITS'(pass_beats) + BUSY_BITS'(row_groups) - 1'b1;
      end else if (lanes_busy != '0) begin
        lanes_busy <= lanes_busy - 1'b1;
      end

      if (row_start && stripe_first) begin
        stripe_buffer <= !stripe_buffer;
      end

      for (int b = 0; b < 2; b++) begin
        if (row_start && stripe_final && (stripe_first ? !stripe_buffer : stripe_buffer) == 1'(b)) begin
          horizon[b] <= horizon_begin + {2'd0, pass_tiles_per_stripe} - 6'd1;
        end else if (row_start && straddle_stripe && stripe_buffer == 1'(b) && horizon[b] < horizon_late) begin
          horizon[b] <= horizon_late;
        end else if (horizon[b] != '0) begin
          horizon[b] <= horizon[b] - 6'd1;
        end
      end
    end
  end

  // ROW JOBS
  // At three lanes the groups run on across row ends. Job r takes the groups whose last position lies in
  // row r, with row_carry positions of row r - 1 waiting in its first group, and the job of the last row
  // also takes the final group of the pass.
  logic [1:0] row_carry;
  logic [4:0] job_positions;

  if (H_LANES == 4) begin : g_jobs_four
    assign row_carry = '0;
    assign job_positions = '0;
    assign row_groups = pass_groups;
    assign horizon_first = {4'd0, pass_beats} + STAGE_OFFSET;
    assign horizon_late = '0;
    assign straddle_stripe = 1'b0;
  end else begin : g_jobs_three
    logic [1:0] carry_held;

    assign row_carry = (read_row == '0) ? 2'd0 : carry_held;
    assign job_positions = {3'd0, row_carry} + head.sw;
    assign row_groups = (read_row == pass_rows - 5'd1) ? 3'((job_positions + 5'd2) / 5'd3) : 3'(job_positions / 5'd3);

    // The last group of a stripe's final row can stage its last chunk up to the job length after the
    // row's first group. When that chunk straddles into the next row, the buffer's horizon is counted
    // again from the start of that row.
    assign horizon_first = {4'd0, pass_beats} + STAGE_OFFSET + {3'd0, row_groups};
    assign horizon_late = {4'd0, pass_beats} + STAGE_OFFSET + {2'd0, pass_tiles_per_stripe};
    assign straddle_stripe = stripe_first && read_row != '0 && row_carry != '0;

    always_ff @(posedge clk) begin
      if (rst) begin
        carry_held <= '0;
      end else if (row_start) begin
        carry_held <= 2'(job_positions % 5'd3);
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

  // THE PART OF A ROW TOKEN THAT THE STAGING READS
  typedef struct packed {
    logic       buffer;
    logic [1:0] row;
    logic       last_row;
    logic [2:0] rows;
    logic [5:0] base;
    logic       bank;
    logic       last_stripe;
    logic       planes2;
  } stage_token_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic stage_token_t stage_part(input row_token_t token);
    stage_token_t part;
    part.buffer = token.buffer;
    part.row = token.row;
    part.last_row = token.last_row;
    part.rows = token.rows;
    part.base = token.base;
    part.bank = token.bank;
    part.last_stripe = token.last_stripe;
    part.planes2 = token.planes2;
    return part;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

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
    token_new.groups = row_groups;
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
  // At three lanes a row's job can be empty, and the row then only becomes the older row of the next job.
  logic                  select_busy;
  logic [GROUP_BITS-1:0] select_group;
  row_token_t            select_token;
  logic                  select_last;
  logic                  trigger;

  assign trigger = tag[READ_LATENCY-1].valid && tag[READ_LATENCY-1].last;
  assign select_last = 3'(select_group) == select_token.groups - 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_busy <= 1'b0;
      select_group <= '0;
    end else if (trigger) begin
      select_busy <= (H_LANES == 4) || tag[READ_LATENCY-1].token.groups != '0;
      select_group <= '0;
    end else if (select_busy && select_last) begin
      select_busy <= 1'b0;
    end else if (select_busy) begin
      select_group <= select_group + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (trigger) begin
      select_token <= tag[READ_LATENCY-1].token;
    end
  end

  // LANE CONTROL, ONE ENTRY PER REGISTER STAGE: ALIGNED SAMPLES, PRODUCTS, SUMS
  typedef struct packed {
    logic                  valid;
    logic [GROUP_BITS-1:0] group;
    row_token_t            token;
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
  assign stage_enable = rst || lane_ctl[2].valid || chunk_active;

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

  // THREE-LANE CONTROLS, DRIVEN BELOW
  logic [1:0]             write_offset;
  logic [1:0]             select_older;
  logic                   coef_load;
  logic                   stage_valid;
  stage_token_t           stage_token;
  logic [1:0]             stage_group;
  logic [2:0]             stage_groups;
  logic [3:0][15:0]       stage_plane0;
  logic [3:0][9:0]        stage_plane1;
  logic                   chunk_active;

  // ROW ALIGNER
  logic [H_LANES-1:0][7:0][9:0] views;

  cmc_row_aligner u_aligner (
    .clk         (lane_clk),
    .write_en    (tag[READ_LATENCY-1].valid),
    .write_entry (tag[READ_LATENCY-1].token.entry),
    .write_beat  (tag[READ_LATENCY-1].beat),
    .write_bd10  (tag[READ_LATENCY-1].bd10),
    .write_cols  (tag[READ_LATENCY-1].cols),
    .write_offset(write_offset),
    .write_data  (win_rd_data),
    .select_en   (select_busy),
    .select_entry(select_token.entry),
    .select_group(select_group[1:0]),
    .select_older(select_older),
    .views       (views)
  );

  // LANES
  logic [H_LANES-1:0][15:0] plane0;
  logic [H_LANES-1:0][9:0]  plane1;

  cmc_hfilter u_filter (
    .clk           (lane_clk),
    .views         (views),
    .coef_load     (coef_load),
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
    .stage_valid   (stage_valid),
    .stage_buffer  (stage_token.buffer),
    .stage_row     (stage_token.row),
    .stage_group   (stage_group),
    .stage_last_row(stage_token.last_row),
    .stage_plane0  (stage_plane0),
    .stage_plane1  (stage_plane1),
    .stripe_rows   (stage_token.rows),
    .stripe_base   (stage_token.base),
    .stripe_bank   (stage_token.bank),
    .stripe_last   (stage_token.last_stripe),
    .stripe_planes2(stage_token.planes2),
    .stripe_groups (stage_groups),
    .tpw_en        (tpw_en),
    .tpw_bank      (tpw_bank),
    .tpw_addr      (tpw_addr),
    .tpw_data      (tpw_data),
    .pass_done     (pass_done)
  );


  // LANE GROUPS INTO TILE ROWS
  if (H_LANES == 4) begin : g_four

    assign write_offset = '0;
    assign select_older = '0;
    assign coef_load = select_busy && select_token.first_row && select_group == '0;
    assign stage_valid = lane_ctl[2].valid;
    assign stage_token = stage_part(lane_ctl[2].token);
    assign stage_group = lane_ctl[2].group;
    assign stage_groups = lane_ctl[2].token.groups;
    assign stage_plane0 = plane0;
    assign stage_plane1 = plane1;
    assign chunk_active = 1'b0;

    logic unused_jobs;

    assign unused_jobs = ^{row_carry, job_positions};

  end else begin : g_three

    // CARRY OF EACH ROW, ALONGSIDE THE ROW TOKEN
    logic [1:0] carry_row;
    logic [1:0] carry_issue;
    logic [1:0] carry_tag [READ_LATENCY];
    logic [1:0] select_carry;
    logic [4:0] select_width;

    assign carry_issue = row_start ? row_carry : carry_row;

    always_ff @(posedge clk) begin
      if (row_start) begin
        carry_row <= row_carry;
      end
      carry_tag[0] <= carry_issue;
      for (int s = 1; s < READ_LATENCY; s++) begin
        carry_tag[s] <= carry_tag[s-1];
      end
    end

    // The sub-block width comes back from the window width of the row's read tag.
    always_ff @(posedge clk) begin
      if (trigger) begin
        select_carry <= carry_tag[READ_LATENCY-1];
        select_width <= tag[READ_LATENCY-1].cols + 5'd1
                      - 5'(taps(tag[READ_LATENCY-1].token.standard, tag[READ_LATENCY-1].token.chroma));
      end
    end

    // COEFFICIENTS AT THE FIRST GROUP OF A PASS, WHICH AN EMPTY FIRST JOB DELAYS
    logic coef_first;

    always_ff @(posedge clk) begin
      if (rst) begin
        coef_first <= 1'b0;
      end else if (trigger && tag[READ_LATENCY-1].token.first_row) begin
        coef_first <= 1'b1;
      end else if (select_busy) begin
        coef_first <= 1'b0;
      end
    end

    assign write_offset = carry_tag[READ_LATENCY-1];
    assign select_older = (select_group == '0) ? select_carry : 2'd0;
    assign coef_load = select_busy && coef_first;

    // GROUP CONTROL ALONG THE LANE STAGES
    logic [1:0] lane_carry [2];
    logic [4:0] lane_width [2];

    always_ff @(posedge clk) begin
      lane_carry[0] <= select_carry;
      lane_width[0] <= select_width;
      lane_carry[1] <= lane_carry[0];
      lane_width[1] <= lane_width[0];
    end

    // PER-LANE POSITION, WORKED OUT ONE STAGE AHEAD OF THE CHUNK ASSEMBLY
    logic [H_LANES-1:0] lane_from_older;
    logic [H_LANES-1:0] lane_inside;      // position before the end of the pass
    logic [H_LANES-1:0] lane_last;        // last column of its chunk
    logic [3:0]         lane_col [H_LANES];
    logic [2:0]         lane_tiles;

    always_ff @(posedge clk) begin
      for (int j = 0; j < H_LANES; j++) begin
        int position;
        logic [3:0] column;
        position = 3 * int'(lane_ctl[1].group) - int'(lane_carry[1]) + j;
        column = (position < 0) ? 4'(int'(lane_width[1]) + position) : 4'(position);
        lane_from_older[j] <= position < 0;
        lane_inside[j] <= position < int'(lane_width[1]);
        lane_last[j] <= column[1:0] == 2'd3 || 5'(column) == lane_width[1] - 5'd1;
        lane_col[j] <= column;
      end
      lane_tiles <= tile_cols(lane_width[1]);
    end

    // OLDER ROW OF A STRADDLING GROUP
    // It is the row above in the same stripe, or the full last row of the stripe before.
    stage_token_t newer_token;
    stage_token_t older_token;

    always_comb begin
      newer_token = stage_part(lane_ctl[2].token);
      older_token = newer_token;
      if (newer_token.row == 2'd0) begin
        older_token.buffer = !newer_token.buffer;
        older_token.row = 2'd3;
        older_token.last_row = 1'b1;
        older_token.rows = 3'd4;
        older_token.last_stripe = 1'b0;
      end else begin
        older_token.row = newer_token.row - 2'd1;
        older_token.last_row = 1'b0;
      end
    end

    // CHUNK ASSEMBLY
    // A chunk is one row of one tile. The lanes of a group fill at most two chunks, the open one and the
    // next, which alternate between two registers. A chunk is written to the staging in order once its
    // last column is in, and a chunk that ends in the same cycle as the one before it waits a cycle.
    typedef struct packed {
      stage_token_t token;
      logic [1:0]   column;
      logic [2:0] groups;
    } chunk_t;

    chunk_t           chunk [2];
    logic [3:0][15:0] chunk_plane0 [2];
    logic [3:0][9:0]  chunk_plane1 [2];
    logic [1:0]       chunk_done;
    logic             chunk_open;
    logic             fill_index;
    logic             write_index;
    logic             write_now;

    // CHUNK OF EACH LANE
    logic [H_LANES-1:0] lane_valid;
    logic [H_LANES-1:0] lane_end;
    logic [H_LANES-1:0] lane_start;
    logic [H_LANES-1:0] lane_target;
    logic [1:0]         ends;

    always_comb begin
      logic target;
      lane_valid = {H_LANES{lane_ctl[2].valid}} & lane_inside;
      lane_end = lane_valid & lane_last;
      target = fill_index;
      for (int j = 0; j < H_LANES; j++) begin
        lane_start[j] = lane_valid[j] && ((j == 0) ? !chunk_open : lane_end[j-1]);
        lane_target[j] = target;
        target = target ^ lane_end[j];
      end
      ends = 2'(lane_end[0]) + 2'(lane_end[1]) + 2'(lane_end[2]);
    end

    assign write_now = chunk_done[write_index];

    always_ff @(posedge clk) begin
      if (rst) begin
        chunk_done <= '0;
        chunk_open <= 1'b0;
        fill_index <= 1'b0;
        write_index <= 1'b0;
      end else begin
        for (int b = 0; b < 2; b++) begin
          logic ended;
          ended = 1'b0;
          for (int j = 0; j < H_LANES; j++) begin
            if (lane_end[j] && lane_target[j] == 1'(b)) begin
              ended = 1'b1;
            end
          end
          chunk_done[b] <= (chunk_done[b] && !(write_now && write_index == 1'(b))) || ended;
        end
        if (write_now) begin
          write_index <= !write_index;
        end
        if (ends == 2'd1) begin
          fill_index <= !fill_index;
        end
        if (lane_valid != '0) begin
          chunk_open <= !lane_end[lane_valid[2] ? 2 : (lane_valid[1] ? 1 : 0)];
        end
      end
    end

    always_ff @(posedge stage_clk) begin
      for (int b = 0; b < 2; b++) begin
        for (int j = 0; j < H_LANES; j++) begin
          if (lane_start[j] && lane_target[j] == 1'(b)) begin
            chunk[b].token <= lane_from_older[j] ? older_token : newer_token;
            chunk[b].column <= lane_col[j][3:2];
            chunk[b].groups <= lane_tiles;
            chunk_plane0[b] <= '0;
            chunk_plane1[b] <= '0;
          end
        end
        for (int j = 0; j < H_LANES; j++) begin
          if (lane_valid[j] && lane_target[j] == 1'(b)) begin
            chunk_plane0[b][lane_col[j][1:0]] <= plane0[j];
            chunk_plane1[b][lane_col[j][1:0]] <= plane1[j];
          end
        end
      end
    end

    assign chunk_active = chunk_done != '0;
    assign stage_valid = write_now;
    assign stage_token = chunk[write_index].token;
    assign stage_group = chunk[write_index].column;
    assign stage_groups = chunk[write_index].groups;
    assign stage_plane0 = chunk_plane0[write_index];
    assign stage_plane1 = chunk_plane1[write_index];

    // CHECKS
    always_ff @(posedge clk) begin
      if (!rst) begin
        for (int j = 0; j < H_LANES; j++) begin
          assert (!(lane_start[j] && chunk_done[lane_target[j]] && !(write_now && write_index == lane_target[j])))
            else $error("chunk %0d started while the chunk before it waits", lane_target[j]);
        end
        assert (!(lane_end[0] && lane_end[1]))
          else $error("two chunk ends in adjacent lanes");
        assert (!(lane_ctl[2].valid && !lane_valid[0]))
          else $error("group without a first position");
      end
    end

  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(bcast.issue_valid && queue_count == (QUEUE_BITS+1)'(HQ_DEPTH) && !queue_pop))
        else $error("horizontal pass queue overflow");
      // A close may follow only once the previous one has toggled its written flag, so from the first
      // cycle with close_pending low. The cycle that takes the previous close and its last pending cycle
      // are still too early.
      close_after_toggle: assert (!(bcast.close_valid && (close_queued || close_pending)))
        else $error("close before the previous one was written");
      close_head_free: assert (!(close_todo && close_pending))
        else $error("close reached the queue head while the previous one waits");
      assert (!(trigger && select_busy && !select_last))
        else $error("row output overlaps the previous row");
      assert (horizon[0] < 6'd60 && horizon[1] < 6'd60)
        else $error("tile write horizon out of range");
    end
  end

endmodule
