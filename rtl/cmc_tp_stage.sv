// Double-buffered 4-row stripe staging of the horizontal output and the tile writes into the transpose buffer.
module cmc_tp_stage
  import cmc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   stage_clk,

  // ONE TILE ROW A CYCLE, FROM THE LANES OR THE CHUNK ASSEMBLER
  input  logic                   stage_valid,
  input  logic                   stage_buffer,
  input  logic [1:0]             stage_row,
  input  logic [1:0]             stage_group,
  input  logic                   stage_last_row,
  input  logic [3:0][15:0]       stage_plane0,
  input  logic [3:0][9:0]        stage_plane1,

  // STRIPE DESCRIPTION, TAKEN WITH ROW 0 GROUP 0
  input  logic [2:0]             stripe_rows,
  input  logic [5:0]             stripe_base,
  input  logic                   stripe_bank,
  input  logic                   stripe_last,
  input  logic                   stripe_planes2,
  input  logic [2:0]             stripe_groups,

  // TILE WRITE PORT
  output logic                   tpw_en,
  output logic                   tpw_bank,
  output logic [5:0]             tpw_addr,
  output logic [255:0]           tpw_data,
  output logic                   pass_done
);

  // STAGING STORAGE
  logic [15:0] plane0_store [2][4][16];
  logic [9:0]  plane1_store [2][4][16];

  always_ff @(posedge stage_clk) begin
    if (stage_valid) begin
      for (int j = 0; j < 4; j++) begin
        plane0_store[stage_buffer][stage_row][{stage_group, 2'(j)}] <= stage_plane0[j];
        if (stripe_planes2) begin
          plane1_store[stage_buffer][stage_row][{stage_group, 2'(j)}] <= stage_plane1[j];
        end
      end
    end
  end

  // STRIPE STATE
  logic [1:0] stripe_valid;
  logic [2:0] columns_done [2];
  logic [2:0] rows_of [2];
  logic [5:0] base_of [2];
  logic [1:0] bank_of;
  logic [1:0] last_of;
  logic [1:0] planes2_of;
  logic [2:0] groups_of [2];
  logic       stripe_start;

  assign stripe_start = stage_valid && stage_row == 2'd0 && stage_group == 2'd0;

  // WRITE ENGINE, PLANE-MAJOR SO THE ADDRESSES OF A PASS ARE CONSECUTIVE
  logic       head;
  logic       engine_plane;
  logic [1:0] engine_group;
  logic       engine_write;
  logic       group_end;
  logic       stripe_end;

  assign engine_write = stripe_valid[head] && {1'b0, engine_group} < columns_done[head];
  assign group_end = {1'b0, engine_group} == groups_of[head] - 3'd1;
  assign stripe_end = group_end && engine_plane == planes2_of[head];
  assign pass_done = engine_write && stripe_end && last_of[head];

  always_ff @(posedge clk) begin
    if (rst) begin
      stripe_valid <= '0;
      head <= 1'b0;
      engine_plane <= 1'b0;
      engine_group <= '0;
    end else begin
      if (engine_write) begin
        if (!group_end) begin
          engine_group <= engine_group + 2'd1;
        end else if (!stripe_end) begin
          engine_group <= '0;
          engine_plane <= 1'b1;
        end else begin
          engine_group <= '0;
          engine_plane <= 1'b0;
          head <= !head;
          stripe_valid[head] <= 1'b0;
        end
      end
      if (stripe_start) begin
        stripe_valid[stage_buffer] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stripe_start) begin
      columns_done[stage_buffer] <= '0;
      rows_of[stage_buffer] <= stripe_rows;
      base_of[stage_buffer] <= stripe_base;
      bank_of[stage_buffer] <= stripe_bank;
      last_of[stage_buffer] <= stripe_last;
      planes2_of[stage_buffer] <= stripe_planes2;
      groups_of[stage_buffer] <= stripe_groups;
    end
    if (stage_valid && stage_last_row) begin
      columns_done[stage_buffer] <= {1'b0, stage_group} + 3'd1;
    end
  end

  // TILE WORD, SAMPLE (r, q) AT BITS 16(4r+q) AND UP, ROWS PAST THE STRIPE END AS 0
  assign tpw_en = engine_write;
  assign tpw_bank = bank_of[head];
  assign tpw_addr = base_of[head] + (engine_plane ? {3'd0, groups_of[head]} : 6'd0) + {4'd0, engine_group};

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int q = 0; q < 4; q++) begin
        logic [15:0] value;
        value = engine_plane ? {6'd0, plane1_store[head][r][{engine_group, 2'(q)}]}
                             : plane0_store[head][r][{engine_group, 2'(q)}];
        tpw_data[16 * (4 * r + q) +: 16] = (3'(r) < rows_of[head]) ? value : 16'd0;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(stripe_start && stripe_valid[stage_buffer] && !(engine_write && stripe_end && head == stage_buffer)))
        else $error("staging buffer %0d refilled before its tiles were written", stage_buffer);
    end
  end

endmodule
