// Vertical side: pass queue, bank wait, tile reads down each strip, lane sequencing and returns.
module cmc_vside
  import cmc_pkg::*;
#(
  parameter int OUT_BEATS = 8             // output credits, the beats of the packer FIFO
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  bcast_t           bcast,         // close events are for the horizontal side
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]       bank_written_tog,
  output logic             tpr_en,
  output logic             tpr_bank,
  output logic [5:0]       tpr_addr,
  input  logic             tpr_valid,
  input  logic [255:0]     tpr_data,
  output logic             vq_credit_ret,
  output logic             tile_ret_valid,
  output logic             tile_ret_bank,
  output logic [6:0]       tile_ret_count,
  input  logic             out_credit,      // one beat left the packer FIFO
  input  logic             retire,          // last row of a pass left the weighting
  output pass_t            cur_pass,
  output logic [1:0]       cur_index,
  output logic             early_read,      // row of a list 1 pass reaches the weighting in 3 cycles
  output logic             early_first,
  output logic             next_first,      // first row of a pass reaches the weighting next cycle
  output logic             row_valid,
  output logic [V_LANES-1:0][16:0] row_data,
  output logic [1:0]       row_index,
  output logic             row_first,
  output logic             row_pass_end,
  output logic             row_block_end,
  output logic [2:0]       row_beat_lane,   // output beat lane of lane 0
  output logic             row_narrow       // strip of two columns
);

  // At four lanes a group starts on beat lane 0 or 4, so only the top bit of the beat lane is carried
  localparam int BEAT_LOW = (V_LANES == 4) ? 2 : 0;

  // PASS QUEUE
  pass_t      queue_pass [VQ_DEPTH];
  logic [2:0] queue_stripes [VQ_DEPTH];
  logic [2:0] queue_cols [VQ_DEPTH];
  logic       queue_two [VQ_DEPTH];
  logic [1:0] write_index;
  logic [2:0] waiting;                    // passes whose first strip is not yet filled
  logic [3:0] incoming_taps;

  assign incoming_taps = taps(bcast.pass.standard, bcast.pass.chroma);

  always_ff @(posedge clk) begin
    if (bcast.issue_valid) begin
      queue_pass[write_index] <= bcast.pass;
      queue_stripes[write_index] <= stripes(window_rows(bcast.pass.sh, incoming_taps));
      queue_cols[write_index] <= tile_cols(bcast.pass.sw);
      queue_two[write_index] <= two_planes(bcast.pass.standard, bcast.pass.chroma);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
    end else if (bcast.issue_valid) begin
      write_index <= write_index + 2'd1;
    end
  end

  // BANK FLAGS
  logic [1:0] written;

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
    end else begin
      written <= bank_written_tog;
    end
  end

  // DECLARATIONS SHARED BY THE SEQUENCERS
  logic       strip_run;                  // a strip of the lanes is in progress
  logic       strip_ready;                // a filled strip waits for its first group
  logic       row_active;                 // a row is issued this cycle
  logic       group_last;                 // last group of the strip
  logic [1:0] strip_index;
  logic [1:0] strip_number;
  logic [1:0] filled_index;
  logic [1:0] filled_strip;
  logic       fill_busy;                  // from fill start to the landing that readies the strip
  logic       fill_issue;
  logic [2:0] fill_slot;
  logic [5:0] read_addr;
  logic [3:0] read_left;
  logic [2:0] read_step;
  logic       read_bank;
  logic       read_two;
  logic       read_last_strip;
  logic [6:0] read_tiles;
  logic [2:0] tag_valid;
  logic [2:0] tag_fill;
  logic [2:0] tag_plane;
  logic [2:0] tag_ready;
  logic       ready_land;
  logic       last_row;
  logic       start;
  logic       start_is_last;
  logic       group_read;
  logic       group_plane;                // plane of the tile that a group reads
  logic       group_first;                // first group of a pass
  logic       add_valid;

  // NEXT STRIP TO FILL
  logic [1:0] next_index;
  logic [1:0] next_strip;
  logic       next_valid;
  logic       next_bank_ready;
  logic       next_last_strip;
  logic       window_free;
  logic       fill_start;

  assign next_valid = (next_strip != 2'd0) || (waiting != 3'd0);
  assign next_bank_ready = written[queue_pass[next_index].bank] != queue_pass[next_index].epoch;
  assign next_last_strip = {1'b0, next_strip} == queue_cols[next_index] - 3'd1;

  // The window is free for a fill once the last group of its strip has started: the first tile
  // lands no earlier than that group's last row.
  assign window_free = (!strip_run && !strip_ready)
                     || (start && start_is_last)
                     || (row_active && group_last);
  assign fill_start = !fill_busy && next_valid && next_bank_ready && window_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_index <= '0;
      next_strip <= '0;
      waiting <= '0;
    end else begin
      if (fill_start) begin
        if (next_last_strip) begin
          next_index <= next_index + 2'd1;
          next_strip <= '0;
        end else begin
          next_strip <= next_strip + 2'd1;
        end
      end
      waiting <= waiting + 3'(bcast.issue_valid) - 3'(fill_start && next_strip == 2'd0);
    end
  end

  // FILL SLOTS
  // A fill always runs three slots per plane so that the window ends up aligned. A slot past the
  // last stripe of the window issues no read and shifts in rows that only disabled taps see.
  logic fill_slot_last;
  logic fill_slot_ready;
  logic fill_read;

  assign fill_slot_last = fill_slot == (read_two ? 3'd5 : 3'd2);
  assign fill_slot_ready = fill_slot == (read_two ? 3'd4 : 3'd2);
  assign fill_read = fill_issue && read_left != 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_busy <= 1'b0;
      fill_issue <= 1'b0;
      fill_slot <= '0;
      filled_index <= '0;
      filled_strip <= '0;
    end else begin
      if (fill_start) begin
        fill_busy <= 1'b1;
        fill_issue <= 1'b1;
        fill_slot <= '0;
        filled_index <= next_index;
        filled_strip <= next_strip;
      end else begin
        if (ready_land) begin
          fill_busy <= 1'b0;
        end
        if (fill_issue) begin
          fill_slot <= fill_slot + 3'd1;
          if (fill_slot_last) begin
            fill_issue <= 1'b0;
          end
        end
      end
    end
  end

  // TILE READS
  // Reads of a strip run in address order: stripe by stripe, plane 0 before plane 1.
  assign tpr_en = fill_read || group_read;
  assign tpr_addr = read_addr;
  assign tpr_bank = read_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_left <= '0;
    end else if (fill_start) begin
      read_left <= 4'(queue_stripes[next_index]) << queue_two[next_index];
    end else if (tpr_en) begin
      read_left <= read_left - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      read_addr <= queue_pass[next_index].tile_base + 6'(next_strip);
      read_step <= queue_cols[next_index];
      read_bank <= queue_pass[next_index].bank;
      read_two <= queue_two[next_index];
      read_last_strip <= next_last_strip;
      read_tiles <= queue_pass[next_index].tiles;
    end else if (tpr_en) begin
      read_addr <= read_addr + 6'(read_step);
    end
  end

  // TILE RETURN
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_ret_valid <= 1'b0;
    end else begin
      tile_ret_valid <= tpr_en && read_left == 4'd1 && read_last_strip;
    end
  end

  always_ff @(posedge clk) begin
    if (tpr_en) begin
      tile_ret_bank <= read_bank;
      tile_ret_count <= read_tiles;
    end
  end

  // READ TAGS, ALIGNED WITH THE READ DATA
  logic land_fill_first;
  logic land_fill_second;
  logic land_tail_first;
  logic land_tail_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], fill_issue || group_read};
    end
  end

  always_ff @(posedge clk) begin
    tag_fill <= {tag_fill[1:0], fill_issue};
    tag_plane <= {tag_plane[1:0], fill_issue ? (read_two && fill_slot[0]) : group_plane};
    tag_ready <= {tag_ready[1:0], fill_issue && fill_slot_ready};
  end

  assign ready_land = tag_valid[2] && tag_ready[2];
  assign land_fill_first = tag_valid[2] && tag_fill[2] && !tag_plane[2];
  assign land_fill_second = tag_valid[2] && tag_fill[2] && tag_plane[2];
  assign land_tail_first = tag_valid[2] && !tag_fill[2] && !tag_plane[2];
  assign land_tail_second = tag_valid[2] && !tag_fill[2] && tag_plane[2];

  // GROUP START
  // A group is decided one cycle ahead of its first row. The first group of a pass waits for three
  // idle row cycles, so the list 0 stores and the list 1 loads of the weighting never meet and the
  // weighting constants switch between passes.
  logic [1:0]          start_index;
  logic [1:0]          start_strip;
  logic                start_first;        // first group of its strip
  logic [4:0]          start_beats;        // output beats that the group completes
  logic                start_out;
  logic                start_last_strip;
  logic                start_credit_ok;
  logic                continue_ok;
  logic                new_ok;
  logic [4:0]          credits;
  logic [1:0]          idle_count;
  logic                issue_first;
  logic [2:BEAT_LOW]   issue_beat_lane;
  logic [3:0]          issue_position;     // strip position of lane 0, modulo 16

  assign start_index = strip_run ? strip_index : filled_index;
  assign start_strip = strip_run ? strip_number : filled_strip;
  assign start_out = !(queue_pass[start_index].bi && !queue_pass[start_index].list);
  assign start_last_strip = {1'b0, start_strip} == queue_cols[start_index] - 3'd1;
  assign start_credit_ok = !start_out || credits >= start_beats;

  assign continue_ok = strip_run && !group_last && (!row_active || last_row);
  assign new_ok = !strip_run && (strip_ready || ready_land)
               && (filled_strip != 2'd0 || idle_count >= 2'd2);
  assign start = (continue_ok || new_ok) && start_credit_ok;

  if (V_LANES == 4) begin : g_four
    // GROUPS OF FOUR ROWS
    logic [1:0] phase;                   // row within the group
    logic       group_half;              // group of two rows
    logic [1:0] group_number;            // next group of the strip
    logic [1:0] start_group;
    logic [2:0] start_groups;
    logic       start_half;

    assign start_group = strip_run ? group_number : 2'd0;
    assign start_groups = 3'((queue_pass[start_index].sh + 5'd3) >> 2);
    assign start_is_last = {1'b0, start_group} == start_groups - 3'd1;
    assign start_half = start_is_last && queue_pass[start_index].sh[1];
    assign start_first = start_group == 2'd0;
    assign start_beats = start_half ? 5'd1 : 5'd2;

    assign last_row = row_active && (phase == 2'd3 || (group_half && phase == 2'd1));
    assign group_read = row_active && !group_last && read_left != 4'd0
                     && (phase == 2'd0 || (phase == 2'd1 && read_two));
    assign group_plane = phase[0];
    assign issue_first = group_first && phase == 2'd0;
    assign issue_beat_lane = phase[0];
    assign issue_position = '0;

    always_ff @(posedge clk) begin
      if (rst) begin
        phase <= '0;
        group_number <= '0;
        group_half <= 1'b0;
      end else if (start) begin
        phase <= '0;
        group_number <= start_group + 2'd1;
        group_half <= start_half;
      end else if (row_active && !last_row) begin
        phase <= phase + 2'd1;
      end
    end

    // CHECKS
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!land_tail_first || (row_active && phase == 2'd3)) else $error("plane 0 tile out of step");
        assert (!land_tail_second || add_valid) else $error("plane 1 tile out of step");
      end
    end
  end else begin : g_three
    // GROUPS OF THREE POSITIONS
    // Strip position 4y + q is output row y, column q, and group k takes positions 3k to 3k + 2.
    // The tile of stripe 3, 4 or 5 is read by the group at position 0, 15 or 30, which lands it after
    // every column has taken the stripe before and before any column needs it.
    logic [5:0] group_position;          // lane 0 position of the next group
    logic       group_next_last;
    logic       group_next_completes;    // the next group writes lane 7 of a beat
    logic       issue_read;
    logic       read_second;             // plane 1 tile of the stripe read last cycle
    logic       read_first;
    logic [5:0] start_position;
    logic [5:0] after_position;

    assign start_position = strip_run ? group_position : 6'd0;
    assign after_position = start_position + 6'd3;
    assign start_is_last = strip_run && group_next_last;
    assign start_first = !strip_run;
    assign start_beats = (strip_run && group_next_completes) ? 5'd1 : 5'd0;

    assign last_row = row_active;
    // The fill of the next strip may start with the last group and reload read_left, so the last
    // group never reads.
    assign read_first = row_active && issue_read && !group_last && read_left != 4'd0;
    assign group_read = read_first || read_second;
    assign group_plane = read_second;
    assign issue_first = group_first;
    assign issue_beat_lane = issue_position[2:0];

    always_ff @(posedge clk) begin
      if (rst) begin
        group_position <= '0;
        group_next_last <= 1'b0;
        group_next_completes <= 1'b0;
        issue_position <= '0;
        issue_read <= 1'b0;
      end else if (start) begin
        group_position <= after_position;
        group_next_last <= 7'(after_position) + 7'd3 >= {queue_pass[start_index].sh, 2'b00};
        group_next_completes <= after_position[2:0] >= 3'd5;
        issue_position <= start_position[3:0];
        issue_read <= start_position == 6'd0 || start_position == 6'd15 || start_position == 6'd30;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        read_second <= 1'b0;
      end else begin
        read_second <= read_first && read_two;
      end
    end

    // CHECKS
    // A column takes the next stripe at its use in the last row of a stripe, positions 12 to 15
    // modulo 16, so a group from position 10 on may take it.
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(land_tail_first && row_active && issue_position >= 4'd10))
          else $error("plane 0 tile lands while a column takes the stripe");
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      strip_run <= 1'b0;
      strip_ready <= 1'b0;
      row_active <= 1'b0;
      group_last <= 1'b0;
      strip_index <= '0;
      strip_number <= '0;
      idle_count <= '0;
    end else begin
      if (start) begin
        row_active <= 1'b1;
        group_last <= start_is_last;
      end else if (last_row) begin
        row_active <= 1'b0;
      end

      if (last_row && group_last) begin
        strip_run <= 1'b0;
      end else if (start && !strip_run) begin
        strip_run <= 1'b1;
        strip_index <= filled_index;
        strip_number <= filled_strip;
      end

      if (start && !strip_run) begin
        strip_ready <= 1'b0;
      end else if (ready_land) begin
        strip_ready <= 1'b1;
      end

      if (row_active) begin
        idle_count <= '0;
      end else if (idle_count != 2'd3) begin
        idle_count <= idle_count + 2'd1;
      end
    end
  end

  // OUTPUT CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 5'(OUT_BEATS);
    end else begin
      credits <= credits + 5'(out_credit) - ((start && start_out) ? start_beats : 5'd0);
    end
  end

  // GROUP ATTRIBUTES
  logic       group_pass_end;
  logic       group_block_end;
  logic       group_narrow;
  logic       group_list1;
  logic [1:0] group_standard;
  logic       group_chroma;
  logic       group_bi;
  logic       group_bd10;
  logic [1:0] group_frac_x;
  logic [1:0] group_frac_y;

  always_ff @(posedge clk) begin
    if (start) begin
      group_first <= start_strip == 2'd0 && start_first;
      group_pass_end <= start_is_last && start_last_strip;
      group_block_end <= start_is_last && start_last_strip && queue_pass[start_index].last;
      group_narrow <= start_last_strip && queue_pass[start_index].sw[1];
      group_list1 <= queue_pass[start_index].bi && queue_pass[start_index].list;
      group_standard <= queue_pass[start_index].standard;
      group_chroma <= queue_pass[start_index].chroma;
      group_bi <= queue_pass[start_index].bi;
      group_bd10 <= queue_pass[start_index].bd10;
      group_frac_x <= queue_pass[start_index].frac_x[1:0];
      group_frac_y <= queue_pass[start_index].frac_y[1:0];
    end
  end

  // ROW SIDEBAND, ONE STAGE PER LANE STAGE
  logic       add_first;
  logic       add_pass_end;
  logic       add_block_end;
  logic [2:BEAT_LOW] add_beat_lane;
  logic       add_narrow;
  logic [1:0] add_index;
  logic       add_list1;
  logic [1:0] add_standard;
  logic       add_chroma;
  logic       add_bi;
  logic       add_bd10;
  logic [1:0] add_frac_x;
  logic [1:0] add_frac_y;
  logic       round_valid;
  logic       round_first;
  logic       round_pass_end;
  logic       round_block_end;
  logic [2:BEAT_LOW] round_beat_lane;
  logic       round_narrow;
  logic [1:0] round_index;
  logic [1:0] round_standard;
  logic       round_chroma;
  logic       round_bi;
  logic       round_bd10;
  logic [1:0] round_frac_x;
  logic [1:0] round_frac_y;
  logic       select_valid;
  logic       select_first;
  logic       select_pass_end;
  logic       select_block_end;
  logic [2:BEAT_LOW] select_beat_lane;
  logic       select_narrow;
  logic [1:0] select_index;
  logic       select_h264;
  logic [1:0] select_frac_x;
  logic [1:0] select_frac_y;
  logic [2:BEAT_LOW] output_beat_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid <= 1'b0;
      round_valid <= 1'b0;
      select_valid <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      add_valid <= row_active;
      round_valid <= add_valid;
      select_valid <= round_valid;
      row_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_first <= issue_first;
    add_pass_end <= group_pass_end && last_row;
    add_block_end <= group_block_end && last_row;
    add_beat_lane <= issue_beat_lane;
    add_narrow <= group_narrow;
    add_index <= strip_index;
    add_list1 <= group_list1;
    add_standard <= group_standard;
    add_chroma <= group_chroma;
    add_bi <= group_bi;
    add_bd10 <= group_bd10;
    add_frac_x <= group_frac_x;
    add_frac_y <= group_frac_y;

    round_first <= add_first;
    round_pass_end <= add_pass_end;
    round_block_end <= add_block_end;
    round_beat_lane <= add_beat_lane;
    round_narrow <= add_narrow;
    round_index <= add_index;
    round_standard <= add_standard;
    round_chroma <= add_chroma;
    round_bi <= add_bi;
    round_bd10 <= add_bd10;
    round_frac_x <= add_frac_x;
    round_frac_y <= add_frac_y;

    select_first <= round_first;
    select_pass_end <= round_pass_end;
    select_block_end <= round_block_end;
    select_beat_lane <= round_beat_lane;
    select_narrow <= round_narrow;
    select_index <= round_index;
    select_h264 <= round_standard == STD_H264 && !round_chroma;
    select_frac_x <= round_frac_x;
    select_frac_y <= round_frac_y;

    row_first <= select_first;
    row_pass_end <= select_pass_end;
    row_block_end <= select_block_end;
    output_beat_lane <= select_beat_lane;
    row_narrow <= select_narrow;
    row_index <= select_index;
  end

  always_comb begin
    row_beat_lane = '0;
    row_beat_lane[2:BEAT_LOW] = output_beat_lane;
  end

  assign early_read = add_valid && add_list1;
  assign early_first = add_first;
  assign next_first = select_valid && select_first;
  assign cur_pass = queue_pass[strip_index];
  assign cur_index = strip_index;

  // COEFFICIENTS OF THE FILLED STRIP
  logic [7:0][8:0] coef_next;
  logic [3:0]      filled_taps;
  logic [7:0]      tap_next;

  assign filled_taps = taps(queue_pass[filled_index].standard, queue_pass[filled_index].chroma);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      tap_next[i] = 4'(i) < filled_taps;
    end
  end

  cmc_coeff_rom u_coeff_rom (
    .standard(queue_pass[filled_index].standard),
    .chroma(queue_pass[filled_index].chroma),
    .frac(queue_pass[filled_index].frac_y),
    .filt(queue_pass[filled_index].filt_y),
    .short_kernel(queue_pass[filled_index].short_y),
    .coef(coef_next)
  );

  // LANES
  cmc_vfilter u_filter (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .tile(tpr_data),
    .fill_first(land_fill_first),
    .shift_first(row_active),
    .tail_first(land_tail_first),
    .fill_second(land_fill_second),
    .shift_second(add_valid),
    .tail_second(land_tail_second),
    .position(issue_position),
    .coef_load(ready_land),
    .coef_next(coef_next),
    .tap_next(tap_next),
    .issue(row_active),
    .add_valid(add_valid),
    .round_valid(round_valid),
    .select_valid(select_valid),
    .bd10_add(add_bd10),
    .standard_round(round_standard),
    .chroma_round(round_chroma),
    .bi_round(round_bi),
    .bd10_round(round_bd10),
    .h264_select(select_h264),
    .frac_x_select(select_frac_x),
    .frac_y_select(select_frac_y),
    .prediction(row_data)
  );

  // PASS RETURN
  always_ff @(posedge clk) begin
    if (rst) begin
      vq_credit_ret <= 1'b0;
    end else begin
      vq_credit_ret <= retire;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!tpr_valid || tag_valid[2]) else $error("tile data without a read");
      assert (!(tag_valid[2] && !tag_fill[2]) || tpr_valid) else $error("group tile missing");
      assert (!(fill_read && group_read)) else $error("two tile reads in one cycle");
      assert (!(strip_ready && strip_run)) else $error("strip filled during its own rows");
    end
  end

endmodule
