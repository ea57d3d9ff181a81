// Weighting of the vertical predictions, with the list 0 store of bi-predicted sub-blocks.
module cmc_weight
  import cmc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  pass_t            cur_pass,       // pass of the rows entering the lanes
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]       cur_index,
  input  logic             early_read,
  input  logic             early_first,
  input  logic             next_first,
  input  logic             row_valid,
  input  logic [V_LANES-1:0][16:0] row_data,
  input  logic [1:0]       row_index,
  input  logic             row_first,
  input  logic             row_pass_end,
  input  logic             row_block_end,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]       row_beat_lane,   // at four lanes only the top bit varies
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             row_narrow,
  output logic             out_valid,
  output logic [V_LANES-1:0][9:0] out_data,
  output logic [2:0]       out_beat_lane,
  output logic             out_last,
  output logic [7:0]       out_tag,
  output logic             retire
);

  // At four lanes a group starts on beat lane 0 or 4, so only the top bit of the beat lane is carried
  localparam int BEAT_LOW = (V_LANES == 4) ? 2 : 0;

  // PASS CONSTANTS, FIRST STAGE
  // Every case is clip(((P0 * m0 + P1 * m1 + round) >>> shift) + offset). The 8192 that HEVC and
  // AV1 take off the stored P0 comes back as 8192 * m0 in the rounding term.
  logic [1:0]         early_standard;
  logic               early_bd10;
  logic               early_bi;
  logic               early_weighted;
  logic               early_list;
  logic [2:0]         early_denom;
  logic signed [9:0]  early_w0;       // AV1 zero-extended, others sign-extended
  logic signed [9:0]  early_w1;
  logic signed [10:0] early_o0;
  logic signed [11:0] early_offset_sum;
  logic [3:0]         early_level;
  logic [7:0]         early_tag;
  logic [1:0]         early_index;
  logic signed [10:0] scaled_o0;
  logic signed [10:0] scaled_o1;
  logic               weight_sign;

  assign weight_sign = cur_pass.standard != STD_AV1;
  assign scaled_o0 = 11'(signed'(cur_pass.o0)) <<< (cur_pass.bd10 ? 2 : 0);
  assign scaled_o1 = 11'(signed'(cur_pass.o1)) <<< (cur_pass.bd10 ? 2 : 0);

  always_ff @(posedge clk) begin
    early_standard <= cur_pass.standard;
    early_bd10 <= cur_pass.bd10;
    early_bi <= cur_pass.bi;
    early_weighted <= cur_pass.weighted;
    early_list <= cur_pass.list;
    early_denom <= cur_pass.denom;
    early_w0 <= {weight_sign && cur_pass.w0[8], cur_pass.w0};
    early_w1 <= {weight_sign && cur_pass.w1[8], cur_pass.w1};
    early_o0 <= scaled_o0;
    early_offset_sum <= 12'(scaled_o0) + 12'(scaled_o1) + 12'sd1;
    early_level <= 4'(cur_pass.denom) + (cur_pass.bd10 ? 4'd4 : 4'd6);
    early_tag <= cur_pass.tag;
    early_index <= cur_index;
  end

  // PASS CONSTANTS, SECOND STAGE
  logic signed [9:0]  plan_m0;
  logic signed [9:0]  plan_m1;
  logic signed [27:0] plan_round;
  logic [3:0]         plan_shift;
  logic signed [10:0] plan_offset;
  logic signed [27:0] weight_bias;

  assign weight_bias = 28'(early_w0) <<< 13;

  always_comb begin
    plan_m0 = 10'sd1;
    plan_m1 = 10'sd0;
    plan_round = '0;
    plan_shift = 4'd0;
    plan_offset = '0;
    case (early_standard)
      STD_HEVC: begin
        if (!early_bi && !early_weighted) begin
          plan_round = early_bd10 ? 28'sd8 : 28'sd32;
          plan_shift = early_bd10 ? 4'd4 : 4'd6;
        end else if (!early_bi) begin
          plan_m0 = early_w0;
          plan_round = 28'sd1 <<< (early_level - 4'd1);
          plan_shift = early_level;
          plan_offset = early_o0;
        end else if (!early_weighted) begin
          plan_m1 = 10'sd1;
          plan_round = (early_bd10 ? 28'sd16 : 28'sd64) + 28'sd8192;
          plan_shift = early_bd10 ? 4'd5 : 4'd7;
        end else begin
          plan_m0 = early_w0;
          plan_m1 = early_w1;
          plan_round = (28'(early_offset_sum) <<< early_level) + weight_bias;
          plan_shift = early_level + 4'd1;
        end
      end
      STD_H264: begin
        if (!early_bi && early_weighted) begin
          plan_m0 = early_w0;
          plan_round = (early_denom == 3'd0) ? 28'sd0 : (28'sd1 <<< (early_denom - 3'd1));
          plan_shift = 4'(early_denom);
          plan_offset = early_o0;
        end else if (early_bi && !early_weighted) begin
          plan_m1 = 10'sd1;
          plan_round = 28'sd1;
          plan_shift = 4'd1;
        end else if (early_bi) begin
          plan_m0 = early_w0;
          plan_m1 = early_w1;
          plan_round = 28'sd1 <<< early_denom;
          plan_shift = 4'(early_denom) + 4'd1;
          plan_offset = 11'(early_offset_sum >>> 1);
        end
      end
      STD_VP9: begin
        if (early_bi) begin
          plan_m1 = 10'sd1;
          plan_round = 28'sd1;
          plan_shift = 4'd1;
        end
      end
      default: begin
        if (early_bi && !early_weighted) begin
          plan_m1 = 10'sd1;
          plan_round = 28'sd16 + 28'sd8192;
          plan_shift = 4'd5;
        end else if (early_bi) begin
          plan_m0 = early_w0;
          plan_m1 = early_w1;
          plan_round = 28'sd128 + weight_bias;
          plan_shift = 4'd8;
        end
      end
    endcase
  end

  logic signed [9:0]  next_m0;
  logic signed [9:0]  next_m1;
  logic signed [27:0] next_round;
  logic [3:0]         next_shift;
  logic signed [10:0] next_offset;
  logic               next_bd10;
  logic               next_store;
  logic               next_load;
  logic               next_bias;
  logic [7:0]         next_tag;
  logic [1:0]         next_index;

  always_ff @(posedge clk) begin
    next_m0 <= plan_m0;
    next_m1 <= plan_m1;
    next_round <= plan_round;
    next_shift <= plan_shift;
    next_offset <= plan_offset;
    next_bd10 <= early_bd10;
    next_store <= early_bi && !early_list;
    next_load <= early_bi && early_list;
    next_bias <= early_standard == STD_HEVC || early_standard == STD_AV1;
    next_tag <= early_tag;
    next_index <= early_index;
  end

  // ACTIVE PASS CONSTANTS
  // They switch as the first row of a pass enters; the vertical side keeps three idle rows ahead of
  // it, so the rows of the previous pass have left every stage by then.
  logic signed [9:0]  pass_m0;
  logic signed [9:0]  pass_m1;
  logic signed [27:0] pass_round;
  logic [3:0]         pass_shift;
  logic signed [10:0] pass_offset;
  logic               pass_bd10;
  logic               pass_store;
  logic               pass_load;
  logic               pass_bias;
  logic [7:0]         pass_tag;
  logic [1:0]         pass_index;

  always_ff @(posedge clk) begin
    if (next_first) begin
      pass_m0 <= next_m0;
      pass_m1 <= next_m1;
      pass_round <= next_round;
      pass_shift <= next_shift;
      pass_offset <= next_offset;
      pass_bd10 <= next_bd10;
      pass_store <= next_store;
      pass_load <= next_load;
      pass_bias <= next_bias;
      pass_tag <= next_tag;
      pass_index <= next_index;
    end
  end

  // CLOCK GATE OF THE DATAPATH
  logic clk_data;
  logic product_valid;
  logic sum_valid;
  logic load_capture;

  cmc_icg u_icg_data (
    .clk(clk),
    .en(rst | row_valid | product_valid | sum_valid | load_capture),
    .test_en(scan_en),
    .gclk(clk_data)
  );

  // LIST 0 STORE
  // Lane j of a group goes to field j of one word. At three lanes field 3 is written as 0.
  logic         store_request;
  logic         load_request;
  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [63:0]  sram_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  sram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [16*V_LANES-1:0] store_fields;
  logic [16*V_LANES-1:0] stored;
  logic [7:0]   store_count;
  logic [7:0]   load_count;
  logic [7:0]   store_addr;
  logic [7:0]   load_addr;

  assign store_request = row_valid && pass_store;
  assign load_request = early_read;
  assign store_addr = row_first ? 8'd0 : store_count;
  assign load_addr = early_first ? 8'd0 : load_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= 1'b0;
      load_capture <= 1'b0;
    end else begin
      sram_ce <= store_request || load_request;
      load_capture <= sram_ce && !sram_we;
    end
  end

  always_ff @(posedge clk) begin
    sram_we <= store_request;
    sram_addr <= store_request ? store_addr : load_addr;
    if (store_request) begin
      store_count <= store_addr + 8'd1;
    end
    if (load_request) begin
      load_count <= load_addr + 8'd1;
    end
  end

  always_ff @(posedge clk_data) begin
    for (int q = 0; q < V_LANES; q++) begin
      store_fields[16 * q +: 16] <= row_data[q][15:0] - (pass_bias ? 16'd8192 : 16'd0);
    end
    if (load_capture) begin
      stored <= sram_rdata[16*V_LANES-1:0];
    end
  end

  assign sram_wdata = 64'(store_fields);

  cmc_sram_256x64 u_sram (
    .clk(clk),
    .test_en(scan_en),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

  // PRODUCTS
  logic signed [25:0] product_first [V_LANES];
  logic signed [25:0] product_second [V_LANES];
  logic [2:BEAT_LOW]  product_beat_lane;
  logic               product_pass_end;
  logic               product_block_end;
  logic               product_narrow;
  logic [1:0]         product_index;

  always_ff @(posedge clk_data) begin
    for (int q = 0; q < V_LANES; q++) begin
      if (pass_load) begin
        product_first[q] <= 26'(signed'(stored[16 * q +: 16])) * 26'(pass_m0);
        product_second[q] <= 26'(signed'(row_data[q])) * 26'(pass_m1);
      end else begin
        product_first[q] <= 26'(signed'(row_data[q])) * 26'(pass_m0);
        product_second[q] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    product_beat_lane <= row_beat_lane[2:BEAT_LOW];
    product_pass_end <= row_pass_end;
    product_block_end <= row_block_end;
    product_narrow <= row_narrow;
    product_index <= row_index;
  end

  // SUMS
  logic signed [27:0] sum [V_LANES];
  logic [2:BEAT_LOW]  sum_beat_lane;
  logic               sum_pass_end;
  logic               sum_block_end;
  logic               sum_narrow;
  logic [1:0]         sum_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      out_valid <= 1'b0;
      retire <= 1'b0;
    end else begin
      product_valid <= row_valid;
      sum_valid <= product_valid;
      out_valid <= sum_valid && !pass_store;
      retire <= sum_valid && sum_pass_end;
    end
  end

  always_ff @(posedge clk_data) begin
    for (int q = 0; q < V_LANES; q++) begin
      sum[q] <= 28'(product_first[q]) + 28'(product_second[q]) + pass_round;
    end
  end

  always_ff @(posedge clk) begin
    sum_beat_lane <= product_beat_lane;
    sum_pass_end <= product_pass_end;
    sum_block_end <= product_block_end;
    sum_narrow <= product_narrow;
    sum_index <= product_index;
  end

  // SHIFT, OFFSET AND CLIP
  // Columns 2 and 3 of a strip of two columns are outside the sub-block and leave as 0.
  logic signed [28:0]     result [V_LANES];
  logic [9:0]             top;
  logic [V_LANES-1:0]     blank;
  logic [2:BEAT_LOW]      out_lane_high;

  assign top = pass_bd10 ? 10'd1023 : 10'd255;

  always_comb begin
    for (int q = 0; q < V_LANES; q++) begin
      result[q] = 29'(sum[q] >>> pass_shift) + 29'(pass_offset);
    end
  end

  if (V_LANES == 4) begin : g_four
    for (genvar q = 0; q < 4; q++) begin : g_blank
      assign blank[q] = sum_narrow && q >= 2;
    end
  end else begin : g_three
    logic [V_LANES-1:0][1:0] column;

    for (genvar q = 0; q < V_LANES; q++) begin : g_blank
      assign column[q] = 2'(sum_beat_lane[1:0] + 2'(q));
      assign blank[q] = sum_narrow && column[q][1];
    end
  end

  always_ff @(posedge clk_data) begin
    for (int q = 0; q < V_LANES; q++) begin
      if (blank[q] || result[q] < 0) begin
        out_data[q] <= 10'd0;
      end else if (result[q] > signed'(29'(top))) begin
        out_data[q] <= top;
      end else begin
        out_data[q] <= result[q][9:0];
      end
    end
    out_lane_high <= sum_beat_lane;
    out_last <= sum_block_end;
    out_tag <= pass_tag;
  end

  always_comb begin
    out_beat_lane = '0;
    out_beat_lane[2:BEAT_LOW] = out_lane_high;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(store_request && load_request)) else $error("weighting store and load in one cycle");
      assert (!row_valid || row_index == pass_index) else $error("pass constants not switched");
      assert (!sum_valid || sum_index == pass_index) else $error("pass constants switched early");
    end
  end

endmodule
