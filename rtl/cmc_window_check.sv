// Framing check that flags each reference window whose beat count differs from its geometry.
module cmc_window_check
  import cmc_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       win_cmd_pop,
  input  logic [1:0] standard,         // fields of the popped command
  input  logic       chroma,
  input  logic       cmd_bd10,
  input  logic [6:0] width,
  input  logic [6:0] height,
  input  logic       bipred,
  input  logic       window_list,
  input  logic       window_end,
  input  logic [7:0] write_addr,       // index of the beat, stops at 255
  output logic       window_error
);

  // GEOMETRY OF THE BLOCK
  logic [4:0] last_width;              // width of the last sub-block column, 2 to 16
  logic [4:0] last_height;
  logic [1:0] last_column;             // sub-block columns less one
  logic [1:0] last_row;
  logic [2:0] taps_m1;
  logic       bd10;
  logic [3:0] cmd_taps;

  assign cmd_taps = taps(standard, chroma);

  always_ff @(posedge clk) begin
    if (rst) begin
      last_width <= '0;
      last_height <= '0;
      last_column <= '0;
      last_row <= '0;
      taps_m1 <= '0;
      bd10 <= 1'b0;
    end else if (win_cmd_pop) begin
      last_width <= (width[3:0] == 4'd0) ? 5'd16 : {1'b0, width[3:0]};
      last_height <= (height[3:0] == 4'd0) ? 5'd16 : {1'b0, height[3:0]};
      last_column <= 2'((width - 7'd1) >> 4);
      last_row <= 2'((height - 7'd1) >> 4);
      taps_m1 <= 3'(cmd_taps - 4'd1);
      bd10 <= cmd_bd10;
    end
  end

  // SUB-BLOCK OF THE NEXT WINDOW
  logic [1:0] column;
  logic [1:0] row;
  logic       sub_block_end;

  assign sub_block_end = window_end && (window_list || !bipred);

  always_ff @(posedge clk) begin
    if (rst) begin
      column <= '0;
      row <= '0;
    end else if (win_cmd_pop) begin
      column <= '0;
      row <= '0;
    end else if (sub_block_end) begin
      if (column == last_column) begin
        column <= '0;
        row <= row + 2'd1;
      end else begin
        column <= column + 2'd1;
      end
    end
  end

  // EXPECTED INDEX OF THE LAST BEAT
  // Both sides are summed ahead of the position select, and the product is a case on the beats per
  // row (1 to 3), so that this path stays short without a second register stage.
  logic [4:0] window_width;
  logic [4:0] window_height;
  logic [1:0] row_beats;
  logic [6:0] rows;
  logic [6:0] expected_next;
  logic [6:0] expected_last;

  assign window_width = (column == last_column) ? last_width + 5'(taps_m1) : 5'd16 + 5'(taps_m1);
  assign window_height = (row == last_row) ? last_height + 5'(taps_m1) : 5'd16 + 5'(taps_m1);
  assign row_beats = beats_per_row(window_width, bd10);
  assign rows = 7'(window_height);

  always_comb begin
    case (row_beats)
      2'd1: expected_next = rows - 7'd1;
      2'd2: expected_next = (rows << 1) - 7'd1;
      default: expected_next = (rows << 1) + rows - 7'd1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      expected_last <= '0;
    end else begin
      expected_last <= expected_next;
    end
  end

  // MISMATCH AT THE LAST BEAT
  always_ff @(posedge clk) begin
    if (rst) begin
      window_error <= 1'b0;
    end else begin
      window_error <= window_end && (write_addr != {1'b0, expected_last});
    end
  end

  // CHECKS
  pop_apart_from_window_end : assert property (@(posedge clk) disable iff (rst !== 1'b0) win_cmd_pop |-> !window_end);

endmodule
