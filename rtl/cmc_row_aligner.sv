// Two-entry row store of window samples and the eight-sample view of each horizontal lane.
module cmc_row_aligner
  import cmc_pkg::*;
(
  input  logic                          clk,

  // BEAT WRITE
  input  logic                          write_en,
  input  logic                          write_entry,
  input  logic [1:0]                    write_beat,
  input  logic                          write_bd10,
  input  logic [4:0]                    write_cols,
  input  logic [1:0]                    write_offset,    // three lanes: the row's carry, 0 at four lanes
  input  logic [127:0]                  write_data,

  // GROUP SELECT
  input  logic                          select_en,
  input  logic                          select_entry,
  input  logic [1:0]                    select_group,    // four lanes: group g starts at column 4g
  input  logic [1:0]                    select_older,    // three lanes: lanes taken from the older row
  output logic [H_LANES-1:0][7:0][9:0]  views
);

  if (H_LANES == 4) begin : g_four

    // A row holds up to 23 samples in 24 positions. Beat 0 clears every position beyond its own, and
    // positions at or past the row length are written as 0, so taps with a zero coefficient never
    // multiply a stale or undefined sample.
    logic [9:0]  row [2][24];
    logic [23:0] write_mask;
    logic [9:0]  write_value [24];

    always_comb begin
      for (int i = 0; i < 24; i++) begin
        logic hit;
        logic [9:0] sample;
        hit = write_bd10 ? (2'(i / 8) == write_beat) : (2'(i / 16) == write_beat);
        sample = write_bd10 ? write_data[16 * (i % 8) +: 10] : {2'b00, write_data[8 * (i % 16) +: 8]};
        write_mask[i] = hit || (write_beat == 2'd0);
        write_value[i] = (hit && 5'(i) < write_cols) ? sample : 10'd0;
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < 24; i++) begin
        if (write_en && write_mask[i]) begin
          row[write_entry][i] <= write_value[i];
        end
      end
    end

    // GROUP g TAKES POSITIONS 4g TO 4g+10
    logic [10:0][9:0] aligned;

    always_ff @(posedge clk) begin
      if (select_en) begin
        for (int k = 0; k < 11; k++) begin
          aligned[k] <= row[select_entry][{1'b0, select_group, 2'b00} + 5'(k)];
        end
      end
    end

    for (genvar j = 0; j < H_LANES; j++) begin : g_view
      assign views[j] = aligned[j +: 8];
    end

    logic unused_select;

    assign unused_select = ^{write_offset, select_older};

  end else begin : g_three

    // A row is stored write_offset positions to the right and moves three positions left after each
    // group of its job, so every lane reads fixed positions of its entry. The offset lets the first
    // group of a job start before column 0, where its first lanes read the older entry, which stopped
    // moving at the column those lanes need. Column 22 of a 23-sample row lands at position 24.
    logic [9:0]  row [2][25];
    logic [24:0] write_mask;
    logic [9:0]  write_value [25];

    always_comb begin
      for (int i = 0; i < 25; i++) begin
        int column;
        logic hit;
        logic [9:0] sample;
        column = i - int'(write_offset);
        hit = column >= 0 && (write_bd10 ? (2'(column / 8) == write_beat) : (2'(column / 16) == write_beat));
        sample = write_bd10 ? write_data[16 * (column % 8) +: 10] : {2'b00, write_data[8 * (column % 16) +: 8]};
        write_mask[i] = hit || (write_beat == 2'd0);
        write_value[i] = (hit && 5'(column) < write_cols) ? sample : 10'd0;
      end
    end

    // An entry is never written while its own job runs, so a write and a shift never meet.
    always_ff @(posedge clk) begin
      for (int e = 0; e < 2; e++) begin
        for (int i = 0; i < 25; i++) begin
          if (write_en && write_entry == 1'(e) && write_mask[i]) begin
            row[e][i] <= write_value[i];
          end else if (select_en && select_entry == 1'(e)) begin
            row[e][i] <= (i < 22) ? row[e][(i + 3) % 25] : 10'd0;
          end
        end
      end
    end

    // LANE VIEWS, LANE j FROM POSITIONS j TO j+7
    logic [H_LANES-1:0][7:0][9:0] lane_view;

    always_ff @(posedge clk) begin
      if (select_en) begin
        for (int j = 0; j < H_LANES; j++) begin
          for (int i = 0; i < 8; i++) begin
            if (j < int'(select_older)) begin
              lane_view[j][i] <= row[!select_entry][j + i];
            end else begin
              lane_view[j][i] <= row[select_entry][j + i];
            end
          end
        end
      end
    end

    assign views = lane_view;

    logic unused_select;

    assign unused_select = ^select_group;

  end

endmodule
