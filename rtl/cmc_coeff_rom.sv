// Interpolation filter taps for every standard, component, fraction and filter type.
module cmc_coeff_rom
  import cmc_pkg::*;
(
  input  logic [1:0]             standard,
  input  logic                   chroma,
  input  logic [3:0]             frac,
  input  logic [1:0]             filt,
  input  logic                   short_kernel,
  output logic signed [7:0][8:0] coef
);

  // TAP PACKING, ARGUMENT i IS TAP i
  function automatic logic [7:0][8:0] kernel(input logic signed [8:0] k0, input logic signed [8:0] k1,
                                            input logic signed [8:0] k2, input logic signed [8:0] k3,
                                            input logic signed [8:0] k4, input logic signed [8:0] k5,
                                            input logic signed [8:0] k6, input logic signed [8:0] k7);
    return {k7, k6, k5, k4, k3, k2, k1, k0};
  endfunction

  // HEVC
  function automatic logic [7:0][8:0] hevc_luma(input logic [1:0] f);
    case (f)
      2'd0: return kernel( 0, 0,   0, 64,  0,   0, 0,  0);
      2'd1: return kernel(-1, 4, -10, 58, 17,  -5, 1,  0);
      2'd2: return kernel(-1, 4, -11, 40, 40, -11, 4, -1);
      default: return kernel( 0, 1,  -5, 17, 58, -10, 4, -1);
    endcase
  endfunction

  function automatic logic [7:0][8:0] hevc_chroma(input logic [2:0] f);
    case (f)
      3'd0: return kernel( 0, 64,  0,  0, 0, 0, 0, 0);
      3'd1: return kernel(-2, 58, 10, -2, 0, 0, 0, 0);
      3'd2: return kernel(-4, 54, 16, -2, 0, 0, 0, 0);
      3'd3: return kernel(-6, 46, 28, -4, 0, 0, 0, 0);
      3'd4: return kernel(-4, 36, 36, -4, 0, 0, 0, 0);
      3'd5: return kernel(-4, 28, 46, -6, 0, 0, 0, 0);
      3'd6: return kernel(-2, 16, 54, -4, 0, 0, 0, 0);
      default: return kernel(-2, 10, 58, -2, 0, 0, 0, 0);
    endcase
  endfunction

  // VP9 EIGHT-TAP
  function automatic logic [7:0][8:0] vp9_regular(input logic [3:0] f);
    case (f)
      4'd0:  return kernel( 0, 0,   0, 128,   0,   0, 0,  0);
      4'd1:  return kernel( 0, 1,  -5, 126,   8,  -3, 1,  0);
      4'd2:  return kernel(-1, 3, -10, 122,  18,  -6, 2,  0);
      4'd3:  return kernel(-1, 4, -13, 118,  27,  -9, 3, -1);
      4'd4:  return kernel(-1, 4, -16, 112,  37, -11, 4, -1);
      4'd5:  return kernel(-1, 5, -18, 105,  48, -14, 4, -1);
      4'd6:  return kernel(-1, 5, -19,  97,  58, -16, 5, -1);
      4'd7:  return kernel(-1, 6, -19,  88,  68, -18, 5, -1);
      4'd8:  return kernel(-1, 6, -19,  78,  78, -19, 6, -1);
      4'd9:  return kernel(-1, 5, -18,  68,  88, -19, 6, -1);
      4'd10: return kernel(-1, 5, -16,  58,  97, -19, 5, -1);
      4'd11: return kernel(-1, 4, -14,  48, 105, -18, 5, -1);
      4'd12: return kernel(-1, 4, -11,  37, 112, -16, 4, -1);
      4'd13: return kernel(-1, 3,  -9,  27, 118, -13, 4, -1);
      4'd14: return kernel( 0, 2,  -6,  18, 122, -10, 3, -1);
      default: return kernel( 0, 1,  -3,   8, 126,  -5, 1,  0);
    endcase
  endfunction

  function automatic logic [7:0][8:0] vp9_smooth(input logic [3:0] f);
    case (f)
      4'd0:  return kernel( 0,  0,  0, 128,  0,  0,  0,  0);
      4'd1:  return kernel(-3, -1, 32,  64, 38,  1, -3,  0);
      4'd2:  return kernel(-2, -2, 29,  63, 41,  2, -3,  0);
      4'd3:  return kernel(-2, -2, 26,  63, 43,  4, -4,  0);
      4'd4:  return kernel(-2, -3, 24,  62, 46,  5, -4,  0);
      4'd5:  return kernel(-2, -3, 21,  60, 49,  7, -4,  0);
      4'd6:  return kernel(-1, -4, 18,  59, 51,  9, -4,  0);
      4'd7:  return kernel(-1, -4, 16,  57, 53, 12, -4, -1);
      4'd8:  return kernel(-1, -4, 14,  55, 55, 14, -4, -1);
      4'd9:  return kernel(-1, -4, 12,  53, 57, 16, -4, -1);
      4'd10: return kernel( 0, -4,  9,  51, 59, 18, -4, -1);
      4'd11: return kernel( 0, -4,  7,  49, 60, 21, -3, -2);
      4'd12: return kernel( 0, -4,  5,  46, 62, 24, -3, -2);
      4'd13: return kernel( 0, -4,  4,  43, 63, 26, -2, -2);
      4'd14: return kernel( 0, -3,  2,  41, 63, 29, -2, -2);
      default: return kernel( 0, -3,  1,  38, 64, 32, -1, -3);
    endcase
  endfunction

  function automatic logic [7:0][8:0] vp9_sharp(input logic [3:0] f);
    case (f)
      4'd0:  return kernel( 0,  0,   0, 128,   0,   0,  0,  0);
      4'd1:  return kernel(-1,  3,  -7, 127,   8,  -3,  1,  0);
      4'd2:  return kernel(-2,  5, -13, 125,  17,  -6,  3, -1);
      4'd3:  return kernel(-3,  7, -17, 121,  27, -10,  5, -2);
      4'd4:  return kernel(-4,  9, -20, 115,  37, -13,  6, -2);
      4'd5:  return kernel(-4, 10, -23, 108,  48, -16,  8, -3);
      4'd6:  return kernel(-4, 10, -24, 100,  59, -19,  9, -3);
      4'd7:  return kernel(-4, 11, -24,  90,  70, -21, 10, -4);
      4'd8:  return kernel(-4, 11, -23,  80,  80, -23, 11, -4);
      4'd9:  return kernel(-4, 10, -21,  70,  90, -24, 11, -4);
      4'd10: return kernel(-3,  9, -19,  59, 100, -24, 10, -4);
      4'd11: return kernel(-3,  8, -16,  48, 108, -23, 10, -4);
      4'd12: return kernel(-2,  6, -13,  37, 115, -20,  9, -4);
      4'd13: return kernel(-2,  5, -10,  27, 121, -17,  7, -3);
      4'd14: return kernel(-1,  3,  -6,  17, 125, -13,  5, -2);
      default: return kernel( 0,  1,  -3,   8, 127,  -7,  3, -1);
    endcase
  endfunction

  // AV1 EIGHT-TAP
  function automatic logic [7:0][8:0] av1_regular(input logic [3:0] f);
    case (f)
      4'd0:  return kernel(0, 0,   0, 128,   0,   0, 0, 0);
      4'd1:  return kernel(0, 2,  -6, 126,   8,  -2, 0, 0);
      4'd2:  return kernel(0, 2, -10, 122,  18,  -4, 0, 0);
      4'd3:  return kernel(0, 2, -12, 116,  28,  -8, 2, 0);
      4'd4:  return kernel(0, 2, -14, 110,  38, -10, 2, 0);
      4'd5:  return kernel(0, 2, -14, 102,  48, -12, 2, 0);
      4'd6:  return kernel(0, 2, -16,  94,  58, -12, 2, 0);
      4'd7:  return kernel(0, 2, -14,  84,  66, -12, 2, 0);
      4'd8:  return kernel(0, 2, -14,  76,  76, -14, 2, 0);
      4'd9:  return kernel(0, 2, -12,  66,  84, -14, 2, 0);
      4'd10: return kernel(0, 2, -12,  58,  94, -16, 2, 0);
      4'd11: return kernel(0, 2, -12,  48, 102, -14, 2, 0);
      4'd12: return kernel(0, 2, -10,  38, 110, -14, 2, 0);
      4'd13: return kernel(0, 2,  -8,  28, 116, -12, 2, 0);
      4'd14: return kernel(0, 0,  -4,  18, 122, -10, 2, 0);
      default: return kernel(0, 0,  -2,   8, 126,  -6, 2, 0);
    endcase
  endfunction

  function automatic logic [7:0][8:0] av1_sharp(input logic [3:0] f);
    case (f)
      4'd0:  return kernel( 0,  0,   0, 128,   0,   0,  0,  0);
      4'd1:  return kernel(-2,  2,  -6, 126,   8,  -2,  2,  0);
      4'd2:  return kernel(-2,  6, -12, 124,  16,  -6,  4, -2);
      4'd3:  return kernel(-2,  8, -18, 120,  26, -10,  6, -2);
      4'd4:  return kernel(-4, 10, -22, 116,  38, -14,  6, -2);
      4'd5:  return kernel(-4, 10, -22, 108,  48, -18,  8, -2);
      4'd6:  return kernel(-4, 10, -24, 100,  60, -20,  8, -2);
      4'd7:  return kernel(-4, 10, -24,  90,  70, -22, 10, -2);
      4'd8:  return kernel(-4, 12, -24,  80,  80, -24, 12, -4);
      4'd9:  return kernel(-2, 10, -22,  70,  90, -24, 10, -4);
      4'd10: return kernel(-2,  8, -20,  60, 100, -24, 10, -4);
      4'd11: return kernel(-2,  8, -18,  48, 108, -22, 10, -4);
      4'd12: return kernel(-2,  6, -14,  38, 116, -22, 10, -4);
      4'd13: return kernel(-2,  6, -10,  26, 120, -18,  8, -2);
      4'd14: return kernel(-2,  4,  -6,  16, 124, -12,  6, -2);
      default: return kernel( 0,  2,  -2,   8, 126,  -6,  2, -2);
    endcase
  endfunction

  function automatic logic [7:0][8:0] av1_smooth(input logic [3:0] f);
    case (f)
      4'd0:  return kernel(0,  0,  0, 128,  0,  0,  0, 0);
      4'd1:  return kernel(0,  2, 28,  62, 34,  2,  0, 0);
      4'd2:  return kernel(0,  0, 26,  62, 36,  4,  0, 0);
      4'd3:  return kernel(0,  0, 22,  62, 40,  4,  0, 0);
      4'd4:  return kernel(0,  0, 20,  60, 42,  6,  0, 0);
      4'd5:  return kernel(0,  0, 18,  58, 44,  8,  0, 0);
      4'd6:  return kernel(0,  0, 16,  56, 46, 10,  0, 0);
      4'd7:  return kernel(0, -2, 16,  54, 48, 12,  0, 0);
      4'd8:  return kernel(0, -2, 14,  52, 52, 14, -2, 0);
      4'd9:  return kernel(0,  0, 12,  48, 54, 16, -2, 0);
      4'd10: return kernel(0,  0, 10,  46, 56, 16,  0, 0);
      4'd11: return kernel(0,  0,  8,  44, 58, 18,  0, 0);
      4'd12: return kernel(0,  0,  6,  42, 60, 20,  0, 0);
      4'd13: return kernel(0,  0,  4,  40, 62, 22,  0, 0);
      4'd14: return kernel(0,  0,  4,  36, 62, 26,  0, 0);
      default: return kernel(0,  0,  2,  34, 62, 28,  2, 0);
    endcase
  endfunction

  // AV1 FOUR-TAP, FOR BLOCK SIDES OF 4 OR LESS
  function automatic logic [7:0][8:0] av1_regular_short(input logic [3:0] f);
    case (f)
      4'd0:  return kernel(0, 0,   0, 128,   0,   0, 0, 0);
      4'd1:  return kernel(0, 0,  -4, 126,   8,  -2, 0, 0);
      4'd2:  return kernel(0, 0,  -8, 122,  18,  -4, 0, 0);
      4'd3:  return kernel(0, 0, -10, 116,  28,  -6, 0, 0);
      4'd4:  return kernel(0, 0, -12, 110,  38,  -8, 0, 0);
      4'd5:  return kernel(0, 0, -12, 102,  48, -10, 0, 0);
      4'd6:  return kernel(0, 0, -14,  94,  58, -10, 0, 0);
      4'd7:  return kernel(0, 0, -12,  84,  66, -10, 0, 0);
      4'd8:  return kernel(0, 0, -12,  76,  76, -12, 0, 0);
      4'd9:  return kernel(0, 0, -10,  66,  84, -12, 0, 0);
      4'd10: return kernel(0, 0, -10,  58,  94, -14, 0, 0);
      4'd11: return kernel(0, 0, -10,  48, 102, -12, 0, 0);
      4'd12: return kernel(0, 0,  -8,  38, 110, -12, 0, 0);
      4'd13: return kernel(0, 0,  -6,  28, 116, -10, 0, 0);
      4'd14: return kernel(0, 0,  -4,  18, 122,  -8, 0, 0);
      default: return kernel(0, 0,  -2,   8, 126,  -4, 0, 0);
    endcase
  endfunction

  function automatic logic [7:0][8:0] av1_smooth_short(input logic [3:0] f);
    case (f)
      4'd0:  return kernel(0, 0,  0, 128,  0,  0, 0, 0);
      4'd1:  return kernel(0, 0, 30,  62, 34,  2, 0, 0);
      4'd2:  return kernel(0, 0, 26,  62, 36,  4, 0, 0);
      4'd3:  return kernel(0, 0, 22,  62, 40,  4, 0, 0);
      4'd4:  return kernel(0, 0, 20,  60, 42,  6, 0, 0);
      4'd5:  return kernel(0, 0, 18,  58, 44,  8, 0, 0);
      4'd6:  return kernel(0, 0, 16,  56, 46, 10, 0, 0);
      4'd7:  return kernel(0, 0, 14,  54, 48, 12, 0, 0);
      4'd8:  return kernel(0, 0, 12,  52, 52, 12, 0, 0);
      4'd9:  return kernel(0, 0, 12,  48, 54, 14, 0, 0);
      4'd10: return kernel(0, 0, 10,  46, 56, 16, 0, 0);
      4'd11: return kernel(0, 0,  8,  44, 58, 18, 0, 0);
      4'd12: return kernel(0, 0,  6,  42, 60, 20, 0, 0);
      4'd13: return kernel(0, 0,  4,  40, 62, 22, 0, 0);
      4'd14: return kernel(0, 0,  4,  36, 62, 26, 0, 0);
      default: return kernel(0, 0,  2,  34, 62, 30, 0, 0);
    endcase
  endfunction

  // SELECTION
  logic signed [8:0] chroma_left;
  logic signed [8:0] chroma_right;
  logic signed [8:0] bilinear_left;
  logic signed [8:0] bilinear_right;

  assign chroma_left = {5'd0, 4'd8 - {1'b0, frac[2:0]}};
  assign chroma_right = {6'd0, frac[2:0]};
  assign bilinear_left = {1'b0, 8'd128 - {1'b0, frac, 3'd0}};
  assign bilinear_right = {1'b0, 1'b0, frac, 3'd0};

  always_comb begin
    case (standard)
      STD_HEVC: coef = chroma ? hevc_chroma(frac[2:0]) : hevc_luma(frac[1:0]);
      STD_H264: coef = chroma ? kernel(chroma_left, chroma_right, 0, 0, 0, 0, 0, 0)
                              : kernel(1, -5, 20, 20, -5, 1, 0, 0);
      STD_VP9: begin
        case (filt)
          FILT_REGULAR: coef = vp9_regular(frac);
          FILT_SMOOTH: coef = vp9_smooth(frac);
          FILT_SHARP: coef = vp9_sharp(frac);
          default: coef = kernel(0, 0, 0, bilinear_left, bilinear_right, 0, 0, 0);
        endcase
      end
      default: begin
        case (filt)
          FILT_REGULAR: coef = short_kernel ? av1_regular_short(frac) : av1_regular(frac);
          FILT_SMOOTH: coef = short_kernel ? av1_smooth_short(frac) : av1_smooth(frac);
          FILT_SHARP: coef = short_kernel ? av1_regular_short(frac) : av1_sharp(frac);
          default: coef = kernel(0, 0, 0, bilinear_left, bilinear_right, 0, 0, 0);
        endcase
      end
    endcase
  end

endmodule
