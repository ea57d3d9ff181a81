// One eight-tap horizontal lane: products, sum and the per-standard rounding of the intermediate.
module cmc_hlane
  import cmc_pkg::*;
(
  input  logic                   clk,
  input  logic [7:0][9:0]        samples,
  input  logic signed [7:0][8:0] coef,

  // MODE OF THE SUM STAGE
  input  logic [1:0]             standard,
  input  logic                   bd10,
  input  logic                   chroma,
  output logic [15:0]            result
);

  // PRODUCTS, |k| <= 128 AND SAMPLES < 1024
  logic signed [17:0] product [8];
  logic signed [19:0] sum;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      product[i] <= 18'($signed({1'b0, samples[i]}) * $signed(coef[i]));
    end
  end

  // ADD TREE
  always_ff @(posedge clk) begin
    sum <= 20'(product[0]) + 20'(product[1]) + 20'(product[2]) + 20'(product[3])
         + 20'(product[4]) + 20'(product[5]) + 20'(product[6]) + 20'(product[7]);
  end

  // ROUNDING
  logic signed [19:0] biased;
  logic signed [19:0] shifted;
  logic [15:0]        pixel_max;

  assign pixel_max = bd10 ? 16'd1023 : 16'd255;

  always_comb begin
    case (standard)
      STD_H264: biased = chroma ? sum : sum - 20'sd16384;
      STD_VP9: biased = sum + 20'sd64;
      STD_AV1: biased = sum + 20'sd4;
      default: biased = sum;
    endcase

    case (standard)
      STD_HEVC: shifted = bd10 ? biased >>> 2 : biased;
      STD_VP9: shifted = biased >>> 7;
      STD_AV1: shifted = biased >>> 3;
      default: shifted = biased;
    endcase

    result = shifted[15:0];
    if (standard == STD_VP9) begin
      if (shifted < 0) begin
        result = '0;
      end else if (shifted > 20'(pixel_max)) begin
        result = pixel_max;
      end
    end
  end

endmodule
