// One vertical lane: eight-tap filter, the fixed H.264 six-tap filter and the H.264 luma selection.
module cmc_vlane
  import cmc_pkg::*;
(
  input  logic             clk,
  input  logic [7:0][15:0] window,          // plane 0 rows 0 to 7 of this column, at the issue stage
  input  logic [5:0][15:0] second,          // plane 1 rows 0 to 5, one cycle after issue
  input  logic [7:0][8:0]  coef,
  input  logic [7:0]       tap_enable,
  input  logic             bd10_add,        // row at the add stage
  input  logic [1:0]       standard_round,  // row at the rounding stage
  input  logic             chroma_round,
  input  logic             bi_round,
  input  logic             bd10_round,
  input  logic             h264_select,     // row at the selection stage
  input  logic [1:0]       frac_x_select,
  input  logic [1:0]       frac_y_select,
  output logic [16:0]      prediction
);

  // CLIP TO THE SAMPLE RANGE
  function automatic logic [9:0] clip_sample(input logic signed [27:0] value, input logic bd10);
    logic signed [27:0] top;
    top = bd10 ? 28'sd1023 : 28'sd255;
    if (value < 0) return 10'd0;
    if (value > top) return 10'(top);
    return 10'(value);
  endfunction

  // PRODUCTS
  logic signed [24:0] product [8];
  logic signed [11:0] half_b;
  logic signed [11:0] half_s;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (tap_enable[i]) begin
        product[i] <= signed'(window[i]) * signed'(coef[i]);
      end else begin
        product[i] <= '0;
      end
    end
    half_b <= 12'((signed'(17'(signed'(window[2]))) + 17'sd16400) >>> 5);
    half_s <= 12'((signed'(17'(signed'(window[3]))) + 17'sd16400) >>> 5);
  end

  // ADD TREE AND SECOND FILTER
  // Plane 1 holds integer samples of at most 10 bits, so 11 signed bits carry them exactly.
  logic signed [25:0] sum;
  logic [9:0]         sample_b;
  logic [9:0]         sample_s;
  logic signed [17:0] second_sum;
  logic [9:0]         sample_g;
  logic [9:0]         sample_m;
  logic signed [17:0] edge_pair;
  logic signed [17:0] outer_pair;
  logic signed [17:0] inner_pair;

  assign edge_pair = 18'(signed'(second[0][10:0])) + 18'(signed'(second[5][10:0]));
  assign outer_pair = 18'(signed'(second[1][10:0])) + 18'(signed'(second[4][10:0]));
  assign inner_pair = 18'(signed'(second[2][10:0])) + 18'(signed'(second[3][10:0]));

  always_ff @(posedge clk) begin
    sum <= 26'(product[0]) + 26'(product[1]) + 26'(product[2]) + 26'(product[3])
         + 26'(product[4]) + 26'(product[5]) + 26'(product[6]) + 26'(product[7]);
    sample_b <= clip_sample(28'(half_b), bd10_add);
    sample_s <= clip_sample(28'(half_s), bd10_add);
    second_sum <= edge_pair - 18'sd5 * outer_pair + 18'sd20 * inner_pair;
    sample_g <= second[2][9:0];
    sample_m <= second[3][9:0];
  end

  // ROUNDING
  logic signed [27:0] round_add;
  logic [1:0]         round_shift;  // 6, 7, 10 or 11 bits
  logic               round_clip;
  logic signed [27:0] rounded;
  logic signed [27:0] shifted;
  logic [16:0]        main_value;
  logic [16:0]        prediction_main;
  logic [9:0]         sample_h;
  logic [9:0]         sample_b_round;
  logic [9:0]         sample_s_round;
  logic [9:0]         sample_g_round;
  logic [9:0]         sample_m_round;

  always_comb begin
    round_add = '0;
    round_shift = 2'd0;
    round_clip = 1'b0;
    case (standard_round)
      STD_HEVC: begin
      end
      STD_H264: begin
        if (chroma_round) begin
          round_add = 28'sd32;
        end else begin
          // 16384 * 32 restores the plane 0 bias before the 512 rounding term
          round_add = 28'sd524800;
          round_shift = 2'd2;
          round_clip = 1'b1;
        end
      end
      STD_VP9: begin
        round_add = 28'sd64;
        round_shift = 2'd1;
        round_clip = 1'b1;
      end
      default: begin
        if (bi_round) begin
          round_add = 28'sd64;
          round_shift = 2'd1;
        end else begin
          round_add = 28'sd1024;
          round_shift = 2'd3;
          round_clip = 1'b1;
        end
      end
    endcase
    rounded = 28'(sum) + round_add;
    case (round_shift)
      2'd0: shifted = rounded >>> 6;
      2'd1: shifted = rounded >>> 7;
      2'd2: shifted = rounded >>> 10;
      default: shifted = rounded >>> 11;
    endcase
    if (round_clip) begin
      main_value = {7'd0, clip_sample(shifted, bd10_round)};
    end else begin
      main_value = shifted[16:0];
    end
  end

  always_ff @(posedge clk) begin
    prediction_main <= main_value;
    sample_h <= clip_sample(28'(second_sum + 18'sd16) >>> 5, bd10_round);
    sample_b_round <= sample_b;
    sample_s_round <= sample_s;
    sample_g_round <= sample_g;
    sample_m_round <= sample_m;
  end

  // H.264 LUMA SELECTION
  // Every table entry is avg(u, v), a plain sample being avg(u, u).
  logic [9:0]  sample_j;
  logic [9:0]  first_operand;
  logic [9:0]  second_operand;
  logic [9:0]  pair_average;

  assign sample_j = prediction_main[9:0];

  always_comb begin
    first_operand = sample_g_round;
    second_operand = sample_g_round;
    case ({frac_x_select, frac_y_select})
      4'b00_00: begin
        first_operand = sample_g_round;
        second_operand = sample_g_round;
      end
      4'b00_01: begin
        first_operand = sample_g_round;
        second_operand = sample_h;
      end
      4'b00_10: begin
        first_operand = sample_h;
        second_operand = sample_h;
      end
      4'b00_11: begin
        first_operand = sample_m_round;
        second_operand = sample_h;
      end
      4'b01_00, 4'b11_00: begin
        first_operand = sample_g_round;
        second_operand = sample_b_round;
      end
      4'b01_01, 4'b11_01: begin
        first_operand = sample_b_round;
        second_operand = sample_h;
      end
      4'b01_10, 4'b11_10: begin
        first_operand = sample_h;
        second_operand = sample_j;
      end
      4'b01_11, 4'b11_11: begin
        first_operand = sample_s_round;
        second_operand = sample_h;
      end
      4'b10_00: begin
        first_operand = sample_b_round;
        second_operand = sample_b_round;
      end
      4'b10_01: begin
        first_operand = sample_b_round;
        second_operand = sample_j;
      end
      4'b10_10: begin
        first_operand = sample_j;
        second_operand = sample_j;
      end
      default: begin
        first_operand = sample_j;
        second_operand = sample_s_round;
      end
    endcase
    pair_average = 10'((11'(first_operand) + 11'(second_operand) + 11'd1) >> 1);
  end

  always_ff @(posedge clk) begin
    if (h264_select) begin
      prediction <= {7'd0, pair_average};
    end else begin
      prediction <= prediction_main;
    end
  end

endmodule
