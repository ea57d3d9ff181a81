package cmc_model_pkg;

  // STANDARDS
  localparam int HEVC = 0;
  localparam int H264 = 1;
  localparam int VP9 = 2;
  localparam int AV1 = 3;

  // FILTER TYPES
  localparam int REGULAR = 0;
  localparam int SMOOTH = 1;
  localparam int SHARP = 2;
  localparam int BILINEAR = 3;

  // REGISTERS
  localparam int REG_MODE = 'h00;
  localparam int REG_STATUS = 'h01;
  localparam int REG_CMD_COUNT = 'h02;
  localparam int REG_ERROR_COUNT = 'h03;
  localparam int REG_BLOCK_COUNT = 'h04;
  localparam int REG_ID = 'h05;
  localparam int REG_WINDOW_ERROR_COUNT = 'h06;
  localparam int ID_VALUE = 'h4D43;
  localparam int ERROR_COUNT_TOP = 'hFFFF;

  // HEVC KERNELS
  localparam int HEVC_LUMA [4][8] = '{
    '{ 0, 0,   0, 64,  0,   0, 0,  0},
    '{-1, 4, -10, 58, 17,  -5, 1,  0},
    '{-1, 4, -11, 40, 40, -11, 4, -1},
    '{ 0, 1,  -5, 17, 58, -10, 4, -1}
  };

  localparam int HEVC_CHROMA [8][4] = '{
    '{ 0, 64,  0,  0},
    '{-2, 58, 10, -2},
    '{-4, 54, 16, -2},
    '{-6, 46, 28, -4},
    '{-4, 36, 36, -4},
    '{-4, 28, 46, -6},
    '{-2, 16, 54, -4},
    '{-2, 10, 58, -2}
  };

  localparam int H264_LUMA [6] = '{1, -5, 20, 20, -5, 1};

  // VP9 KERNELS
  // From the VP9 bitstream specification's subpel filters, by sixteenth-sample fraction
  localparam int VP9_REGULAR [16][8] = '{
    '{ 0, 0,   0, 128,   0,   0, 0,  0},
    '{ 0, 1,  -5, 126,   8,  -3, 1,  0},
    '{-1, 3, -10, 122,  18,  -6, 2,  0},
    '{-1, 4, -13, 118,  27,  -9, 3, -1},
    '{-1, 4, -16, 112,  37, -11, 4, -1},
    '{-1, 5, -18, 105,  48, -14, 4, -1},
    '{-1, 5, -19,  97,  58, -16, 5, -1},
    '{-1, 6, -19,  88,  68, -18, 5, -1},
    '{-1, 6, -19,  78,  78, -19, 6, -1},
    '{-1, 5, -18,  68,  88, -19, 6, -1},
    '{-1, 5, -16,  58,  97, -19, 5, -1},
    '{-1, 4, -14,  48, 105, -18, 5, -1},
    '{-1, 4, -11,  37, 112, -16, 4, -1},
    '{-1, 3,  -9,  27, 118, -13, 4, -1},
    '{ 0, 2,  -6,  18, 122, -10, 3, -1},
    '{ 0, 1,  -3,   8, 126,  -5, 1,  0}
  };

  localparam int VP9_SMOOTH [16][8] = '{
    '{ 0,  0,  0, 128,  0,  0,  0,  0},
    '{-3, -1, 32,  64, 38,  1, -3,  0},
    '{-2, -2, 29,  63, 41,  2, -3,  0},
    '{-2, -2, 26,  63, 43,  4, -4,  0},
    '{-2, -3, 24,  62, 46,  5, -4,  0},
    '{-2, -3, 21,  60, 49,  7, -4,  0},
    '{-1, -4, 18,  59, 51,  9, -4,  0},
    '{-1, -4, 16,  57, 53, 12, -4, -1},
    '{-1, -4, 14,  55, 55, 14, -4, -1},
    '{-1, -4, 12,  53, 57, 16, -4, -1},
    '{ 0, -4,  9,  51, 59, 18, -4, -1},
    '{ 0, -4,  7,  49, 60, 21, -3, -2},
    '{ 0, -4,  5,  46, 62, 24, -3, -2},
    '{ 0, -4,  4,  43, 63, 26, -2, -2},
    '{ 0, -3,  2,  41, 63, 29, -2, -2},
    '{ 0, -3,  1,  38, 64, 32, -1, -3}
  };

  localparam int VP9_SHARP [16][8] = '{
    '{ 0,  0,   0, 128,   0,   0,  0,  0},
    '{-1,  3,  -7, 127,   8,  -3,  1,  0},
    '{-2,  5, -13, 125,  17,  -6,  3, -1},
    '{-3,  7, -17, 121,  27, -10,  5, -2},
    '{-4,  9, -20, 115,  37, -13,  6, -2},
    '{-4, 10, -23, 108,  48, -16,  8, -3},
    '{-4, 10, -24, 100,  59, -19,  9, -3},
    '{-4, 11, -24,  90,  70, -21, 10, -4},
    '{-4, 11, -23,  80,  80, -23, 11, -4},
    '{-4, 10, -21,  70,  90, -24, 11, -4},
    '{-3,  9, -19,  59, 100, -24, 10, -4},
    '{-3,  8, -16,  48, 108, -23, 10, -4},
    '{-2,  6, -13,  37, 115, -20,  9, -4},
    '{-2,  5, -10,  27, 121, -17,  7, -3},
    '{-1,  3,  -6,  17, 125, -13,  5, -2},
    '{ 0,  1,  -3,   8, 127,  -7,  3, -1}
  };

  // AV1 KERNELS
  localparam int AV1_REGULAR [16][8] = '{
    '{0, 0,   0, 128,   0,   0, 0, 0},
    '{0, 2,  -6, 126,   8,  -2, 0, 0},
    '{0, 2, -10, 122,  18,  -4, 0, 0},
    '{0, 2, -12, 116,  28,  -8, 2, 0},
    '{0, 2, -14, 110,  38, -10, 2, 0},
    '{0, 2, -14, 102,  48, -12, 2, 0},
    '{0, 2, -16,  94,  58, -12, 2, 0},
    '{0, 2, -14,  84,  66, -12, 2, 0},
    '{0, 2, -14,  76,  76, -14, 2, 0},
    '{0, 2, -12,  66,  84, -14, 2, 0},
    '{0, 2, -12,  58,  94, -16, 2, 0},
    '{0, 2, -12,  48, 102, -14, 2, 0},
    '{0, 2, -10,  38, 110, -14, 2, 0},
    '{0, 2,  -8,  28, 116, -12, 2, 0},
    '{0, 0,  -4,  18, 122, -10, 2, 0},
    '{0, 0,  -2,   8, 126,  -6, 2, 0}
  };

  localparam int AV1_SHARP [16][8] = '{
    '{ 0,  0,   0, 128,   0,   0,  0,  0},
    '{-2,  2,  -6, 126,   8,  -2,  2,  0},
    '{-2,  6, -12, 124,  16,  -6,  4, -2},
    '{-2,  8, -18, 120,  26, -10,  6, -2},
    '{-4, 10, -22, 116,  38, -14,  6, -2},
    '{-4, 10, -22, 108,  48, -18,  8, -2},
    '{-4, 10, -24, 100,  60, -20,  8, -2},
    '{-4, 10, -24,  90,  70, -22, 10, -2},
    '{-4, 12, -24,  80,  80, -24, 12, -4},
    '{-2, 10, -22,  70,  90, -24, 10, -4},
    '{-2,  8, -20,  60, 100, -24, 10, -4},
    '{-2,  8, -18,  48, 108, -22, 10, -4},
    '{-2,  6, -14,  38, 116, -22, 10, -4},
    '{-2,  6, -10,  26, 120, -18,  8, -2},
    '{-2,  4,  -6,  16, 124, -12,  6, -2},
    '{ 0,  2,  -2,   8, 126,  -6,  2, -2}
  };

  localparam int AV1_SMOOTH [16][8] = '{
    '{0,  0,  0, 128,  0,  0,  0, 0},
    '{0,  2, 28,  62, 34,  2,  0, 0},
    '{0,  0, 26,  62, 36,  4,  0, 0},
    '{0,  0, 22,  62, 40,  4,  0, 0},
    '{0,  0, 20,  60, 42,  6,  0, 0},
    '{0,  0, 18,  58, 44,  8,  0, 0},
    '{0,  0, 16,  56, 46, 10,  0, 0},
    '{0, -2, 16,  54, 48, 12,  0, 0},
    '{0, -2, 14,  52, 52, 14, -2, 0},
    '{0,  0, 12,  48, 54, 16, -2, 0},
    '{0,  0, 10,  46, 56, 16,  0, 0},
    '{0,  0,  8,  44, 58, 18,  0, 0},
    '{0,  0,  6,  42, 60, 20,  0, 0},
    '{0,  0,  4,  40, 62, 22,  0, 0},
    '{0,  0,  4,  36, 62, 26,  0, 0},
    '{0,  0,  2,  34, 62, 28,  2, 0}
  };

  localparam int FOUR_REGULAR [16][8] = '{
    '{0, 0,   0, 128,   0,   0, 0, 0},
    '{0, 0,  -4, 126,   8,  -2, 0, 0},
    '{0, 0,  -8, 122,  18,  -4, 0, 0},
    '{0, 0, -10, 116,  28,  -6, 0, 0},
    '{0, 0, -12, 110,  38,  -8, 0, 0},
    '{0, 0, -12, 102,  48, -10, 0, 0},
    '{0, 0, -14,  94,  58, -10, 0, 0},
    '{0, 0, -12,  84,  66, -10, 0, 0},
    '{0, 0, -12,  76,  76, -12, 0, 0},
    '{0, 0, -10,  66,  84, -12, 0, 0},
    '{0, 0, -10,  58,  94, -14, 0, 0},
    '{0, 0, -10,  48, 102, -12, 0, 0},
    '{0, 0,  -8,  38, 110, -12, 0, 0},
    '{0, 0,  -6,  28, 116, -10, 0, 0},
    '{0, 0,  -4,  18, 122,  -8, 0, 0},
    '{0, 0,  -2,   8, 126,  -4, 0, 0}
  };

  localparam int FOUR_SMOOTH [16][8] = '{
    '{0, 0,  0, 128,  0,  0, 0, 0},
    '{0, 0, 30,  62, 34,  2, 0, 0},
    '{0, 0, 26,  62, 36,  4, 0, 0},
    '{0, 0, 22,  62, 40,  4, 0, 0},
    '{0, 0, 20,  60, 42,  6, 0, 0},
    '{0, 0, 18,  58, 44,  8, 0, 0},
    '{0, 0, 16,  56, 46, 10, 0, 0},
    '{0, 0, 14,  54, 48, 12, 0, 0},
    '{0, 0, 12,  52, 52, 12, 0, 0},
    '{0, 0, 12,  48, 54, 14, 0, 0},
    '{0, 0, 10,  46, 56, 16, 0, 0},
    '{0, 0,  8,  44, 58, 18, 0, 0},
    '{0, 0,  6,  42, 60, 20, 0, 0},
    '{0, 0,  4,  40, 62, 22, 0, 0},
    '{0, 0,  4,  36, 62, 26, 0, 0},
    '{0, 0,  2,  34, 62, 30, 0, 0}
  };

  // COMMAND
  typedef struct {
    int standard;
    int bd;
    int tag;
    int chroma;
    int bi;
    int weighted;
    int width;
    int height;
    int frac_x0;
    int frac_y0;
    int frac_x1;
    int frac_y1;
    int filt_x;
    int filt_y;
    int denom;
    int w0;
    int w1;
    int o0;
    int o1;
  } command_t;

  // STREAM BEATS
  typedef struct packed {
    logic [127:0] data;
    logic last;
  } ref_beat_t;

  typedef struct packed {
    logic [127:0] data;
    logic last;
    logic [7:0] user;
  } pred_beat_t;

  // COMMAND WORD
  function automatic command_t decode(logic [95:0] word, int standard, int bd);
    command_t c;
    logic signed [8:0] weight0;
    logic signed [8:0] weight1;
    logic signed [7:0] offset0;
    logic signed [7:0] offset1;
    c.standard = standard;
    c.bd = bd;
    c.tag = int'(word[7:0]);
    c.chroma = int'(word[8]);
    c.bi = int'(word[9]);
    c.weighted = int'(word[10]);
    c.width = int'(word[16:11]) + 1;
    c.height = int'(word[22:17]) + 1;
    c.frac_x0 = int'(word[26:23]);
    c.frac_y0 = int'(word[30:27]);
    c.frac_x1 = int'(word[34:31]);
    c.frac_y1 = int'(word[38:35]);
    c.filt_x = int'(word[40:39]);
    c.filt_y = int'(word[42:41]);
    c.denom = int'(word[45:43]);
    weight0 = word[54:46];
    weight1 = word[63:55];
    offset0 = word[71:64];
    offset1 = word[79:72];
    if (standard == AV1) begin
      c.w0 = int'(word[54:46]);
      c.w1 = int'(word[63:55]);
    end else begin
      c.w0 = weight0;
      c.w1 = weight1;
    end
    c.o0 = offset0;
    c.o1 = offset1;
    return c;
  endfunction

  function automatic logic [95:0] encode(command_t c);
    logic [95:0] word;
    word = '0;
    word[7:0] = 8'(c.tag);
    word[8] = 1'(c.chroma);
    word[9] = 1'(c.bi);
    word[10] = 1'(c.weighted);
    word[16:11] = 6'(c.width - 1);
    word[22:17] = 6'(c.height - 1);
    word[26:23] = 4'(c.frac_x0);
    word[30:27] = 4'(c.frac_y0);
    word[34:31] = 4'(c.frac_x1);
    word[38:35] = 4'(c.frac_y1);
    word[40:39] = 2'(c.filt_x);
    word[42:41] = 2'(c.filt_y);
    word[45:43] = 3'(c.denom);
    word[54:46] = 9'(c.w0);
    word[63:55] = 9'(c.w1);
    word[71:64] = 8'(c.o0);
    word[79:72] = 8'(c.o1);
    return word;
  endfunction

  // LEGALITY AND GEOMETRY
  function automatic int frac_limit(int standard, int chroma);
    if (standard == VP9 || standard == AV1) return 15;
    return chroma ? 7 : 3;
  endfunction

  function automatic bit legal(command_t c);
    int min_side;
    int limit;
    min_side = c.chroma ? 2 : 4;
    if (c.width % 2 != 0 || c.height % 2 != 0) return 0;
    if (c.width > 64 || c.height > 64) return 0;
    if (c.width < min_side || c.height < min_side) return 0;
    limit = frac_limit(c.standard, c.chroma);
    if (c.frac_x0 > limit || c.frac_y0 > limit) return 0;
    if (c.bi != 0 && (c.frac_x1 > limit || c.frac_y1 > limit)) return 0;
    return 1;
  endfunction

  function automatic int taps(int standard, int chroma);
    if (standard == HEVC) return chroma ? 4 : 8;
    if (standard == H264) return chroma ? 2 : 6;
    return 8;
  endfunction

  function automatic int sub_count(int side);
    return (side + 15) / 16;
  endfunction

  function automatic int sub_size(int side, int index);
    if (index < side / 16) return 16;
    return side % 16;
  endfunction

  function automatic int samples_per_beat(int bd);
    return (bd == 8) ? 16 : 8;
  endfunction

  function automatic int window_beats(int sw, int sh, int standard, int chroma, int bd);
    int t;
    int per_row;
    t = taps(standard, chroma);
    per_row = (sw + t - 1 + samples_per_beat(bd) - 1) / samples_per_beat(bd);
    return per_row * (sh + t - 1);
  endfunction

  // A window of any other length than its geometry's is malformed, however long it is
  function automatic bit window_malformed(int beats, int sw, int sh, int standard, int chroma, int bd);
    return beats != window_beats(sw, sh, standard, chroma, bd);
  endfunction

  // Sub-block of pass n in stream order: sub-blocks in raster order, L0 then L1 when bi-predicted
  function automatic void pass_sub_block(command_t c, int pass, output int sw, output int sh);
    int sub;
    sub = pass / (c.bi + 1);
    sw = sub_size(c.width, sub % sub_count(c.width));
    sh = sub_size(c.height, sub / sub_count(c.width));
  endfunction

  function automatic int pass_beats(command_t c, int pass);
    int sw;
    int sh;
    pass_sub_block(c, pass, sw, sh);
    return window_beats(sw, sh, c.standard, c.chroma, c.bd);
  endfunction

  function automatic int block_beats(int width, int height);
    int total;
    total = 0;
    for (int sy = 0; sy < sub_count(height); sy++) begin
      for (int sx = 0; sx < sub_count(width); sx++) begin
        total += ((sub_size(width, sx) + 3) / 4) * (sub_size(height, sy) / 2);
      end
    end
    return total;
  endfunction

  // ARITHMETIC HELPERS
  function automatic int clip(int value, int bd);
    int top;
    top = (1 << bd) - 1;
    if (value < 0) return 0;
    if (value > top) return top;
    return value;
  endfunction

  function automatic int avg(int a, int b);
    return (a + b + 1) >>> 1;
  endfunction

  // Eight-tap kernels of regular, smooth and sharp by standard
  function automatic int vp9_tap(int filt, int frac, int index);
    if (filt == SMOOTH) return VP9_SMOOTH[frac][index];
    if (filt == SHARP) return VP9_SHARP[frac][index];
    return VP9_REGULAR[frac][index];
  endfunction

  function automatic int av1_tap(int filt, int frac, int index);
    if (filt == SMOOTH) return AV1_SMOOTH[frac][index];
    if (filt == SHARP) return AV1_SHARP[frac][index];
    return AV1_REGULAR[frac][index];
  endfunction

  function automatic void kernel(int standard, int chroma, int frac, int filt, bit short_kernel,
                                 output int k[8]);
    for (int i = 0; i < 8; i++) k[i] = 0;
    if (standard == HEVC && chroma == 0) begin
      for (int i = 0; i < 8; i++) k[i] = HEVC_LUMA[frac][i];
    end else if (standard == HEVC) begin
      for (int i = 0; i < 4; i++) k[i] = HEVC_CHROMA[frac][i];
    end else if (standard == H264 && chroma == 0) begin
      for (int i = 0; i < 6; i++) k[i] = H264_LUMA[i];
    end else if (standard == H264) begin
      k[0] = 8 - frac;
      k[1] = frac;
    end else if (filt == BILINEAR) begin
      k[3] = 128 - 8 * frac;
      k[4] = 8 * frac;
    end else if (standard == AV1 && short_kernel && filt == SMOOTH) begin
      for (int i = 0; i < 8; i++) k[i] = FOUR_SMOOTH[frac][i];
    end else if (standard == AV1 && short_kernel) begin
      for (int i = 0; i < 8; i++) k[i] = FOUR_REGULAR[frac][i];
    end else if (standard == VP9) begin
      for (int i = 0; i < 8; i++) k[i] = vp9_tap(filt, frac, i);
    end else begin
      for (int i = 0; i < 8; i++) k[i] = av1_tap(filt, frac, i);
    end
  endfunction

  // COUNTER READINGS
  // ERROR_COUNT and WINDOW_ERROR_COUNT hold at their top value, while CMD_COUNT and BLOCK_COUNT wrap
  function automatic logic [15:0] count_reading(int address, int count);
    if ((address == REG_ERROR_COUNT || address == REG_WINDOW_ERROR_COUNT) && count > ERROR_COUNT_TOP) begin
      return 16'(ERROR_COUNT_TOP);
    end
    return 16'(count);
  endfunction

  // SAMPLE ARRAYS
  class cmc_picture;
    int width;
    int height;
    int sample[];

    function new(int width, int height);
      this.width = width;
      this.height = height;
      sample = new[width * height];
    endfunction

    function int get(int x, int y);
      return sample[y * width + x];
    endfunction

    function void set(int x, int y, int value);
      sample[y * width + x] = value;
    endfunction
  endclass

  class cmc_window;
    int rows;
    int cols;
    int sample[];

    function new(int rows, int cols);
      this.rows = rows;
      this.cols = cols;
      sample = new[rows * cols];
    endfunction

    function int get(int r, int c);
      return sample[r * cols + c];
    endfunction
  endclass

  // HORIZONTAL PASS
  // Plane 1 is filled for H.264 luma only.
  function automatic void horizontal_pass(command_t c, int list, int sw, cmc_window window,
                                          output int plane0[], output int plane1[]);
    int t;
    int frac_x;
    int k[8];
    int acc;
    int index;
    t = taps(c.standard, c.chroma);
    frac_x = list ? c.frac_x1 : c.frac_x0;
    kernel(c.standard, c.chroma, frac_x, c.filt_x, (c.standard == AV1) && (c.width <= 4), k);
    plane0 = new[window.rows * sw];
    plane1 = new[window.rows * sw];
    for (int r = 0; r < window.rows; r++) begin
      for (int col = 0; col < sw; col++) begin
        acc = 0;
        for (int i = 0; i < t; i++) acc += k[i] * window.get(r, col + i);
        index = r * sw + col;
        plane1[index] = 0;
        case (c.standard)
          HEVC: plane0[index] = acc >>> (c.bd - 8);
          H264: begin
            if (c.chroma != 0) begin
              plane0[index] = acc;
            end else begin
              plane0[index] = acc - 16384;
              plane1[index] = window.get(r, col + 2 + ((frac_x == 3) ? 1 : 0));
            end
          end
          VP9: plane0[index] = clip((acc + 64) >>> 7, c.bd);
          default: plane0[index] = (acc + 4) >>> 3;
        endcase
      end
    end
  endfunction

  // VERTICAL PASS
  function automatic int h264_luma_sample(command_t c, int list, int sw, int col, int y,
                                          int plane0[], int plane1[]);
    int frac_x;
    int frac_y;
    int big_b[6];
    int big_g[6];
    int acc_b;
    int acc_g;
    int j;
    int b;
    int s;
    int h;
    int g;
    int m;
    frac_x = list ? c.frac_x1 : c.frac_x0;
    frac_y = list ? c.frac_y1 : c.frac_y0;
    acc_b = 0;
    acc_g = 0;
    for (int i = 0; i < 6; i++) begin
      big_b[i] = plane0[(y + i) * sw + col] + 16384;
      big_g[i] = plane1[(y + i) * sw + col];
      acc_b += H264_LUMA[i] * big_b[i];
      acc_g += H264_LUMA[i] * big_g[i];
    end
    j = clip((acc_b + 512) >>> 10, c.bd);
    b = clip((big_b[2] + 16) >>> 5, c.bd);
    s = clip((big_b[3] + 16) >>> 5, c.bd);
    h = clip((acc_g + 16) >>> 5, c.bd);
    g = big_g[2];
    m = big_g[3];
    case ({frac_x[1:0], frac_y[1:0]})
      4'b00_00: return g;
      4'b00_01: return avg(g, h);
      4'b00_10: return h;
      4'b00_11: return avg(m, h);
      4'b01_00: return avg(g, b);
      4'b01_01: return avg(b, h);
      4'b01_10: return avg(h, j);
      4'b01_11: return avg(s, h);
      4'b10_00: return b;
      4'b10_01: return avg(b, j);
      4'b10_10: return j;
      4'b10_11: return avg(j, s);
      4'b11_00: return avg(g, b);
      4'b11_01: return avg(b, h);
      4'b11_10: return avg(j, h);
      default: return avg(s, h);
    endcase
  endfunction

  function automatic void vertical_pass(command_t c, int list, int sw, int sh,
                                        int plane0[], int plane1[], output int pred[]);
    int t;
    int frac_y;
    int k[8];
    int acc;
    t = taps(c.standard, c.chroma);
    frac_y = list ? c.frac_y1 : c.frac_y0;
    kernel(c.standard, c.chroma, frac_y, c.filt_y, (c.standard == AV1) && (c.height <= 4), k);
    pred = new[sh * sw];
    for (int y = 0; y < sh; y++) begin
      for (int col = 0; col < sw; col++) begin
        if (c.standard == H264 && c.chroma == 0) begin
          pred[y * sw + col] = h264_luma_sample(c, list, sw, col, y, plane0, plane1);
        end else begin
          acc = 0;
          for (int i = 0; i < t; i++) acc += k[i] * plane0[(y + i) * sw + col];
          case (c.standard)
            HEVC: pred[y * sw + col] = acc >>> 6;
            H264: pred[y * sw + col] = (acc + 32) >>> 6;
            VP9: pred[y * sw + col] = clip((acc + 64) >>> 7, c.bd);
            default: begin
              if (c.bi != 0) pred[y * sw + col] = (acc + 64) >>> 7;
              else pred[y * sw + col] = clip((acc + 1024) >>> 11, c.bd);
            end
          endcase
        end
      end
    end
  endfunction

  // WEIGHTING
  function automatic int weight_sample(command_t c, int p0, int p1);
    int bd;
    int offset0;
    int offset1;
    int shift;
    bd = c.bd;
    offset0 = c.o0 * (1 << (bd - 8));
    offset1 = c.o1 * (1 << (bd - 8));
    case (c.standard)
      HEVC: begin
        shift = c.denom + 14 - bd;
        if (c.bi == 0 && c.weighted == 0) return clip((p0 + (1 << (13 - bd))) >>> (14 - bd), bd);
        if (c.bi == 0) return clip(((p0 * c.w0 + (1 << (shift - 1))) >>> shift) + offset0, bd);
        if (c.weighted == 0) return clip((p0 + p1 + (1 << (14 - bd))) >>> (15 - bd), bd);
        return clip((p0 * c.w0 + p1 * c.w1 + ((offset0 + offset1 + 1) * (1 << shift))) >>> (shift + 1), bd);
      end
      H264: begin
        if (c.bi == 0 && c.weighted == 0) return p0;
        if (c.bi == 0 && c.denom >= 1) return clip(((p0 * c.w0 + (1 << (c.denom - 1))) >>> c.denom) + offset0, bd);
        if (c.bi == 0) return clip(p0 * c.w0 + offset0, bd);
        if (c.weighted == 0) return avg(p0, p1);
        return clip(((p0 * c.w0 + p1 * c.w1 + (1 << c.denom)) >>> (c.denom + 1)) + ((offset0 + offset1 + 1) >>> 1), bd);
      end
      VP9: begin
        if (c.bi == 0) return p0;
        return avg(p0, p1);
      end
      default: begin
        if (c.bi == 0) return p0;
        if (c.weighted == 0) return clip((((p0 + p1) >>> 1) + 8) >>> 4, bd);
        return clip((((p0 * c.w0 + p1 * c.w1) >>> 4) + 8) >>> 4, bd);
      end
    endcase
  endfunction

  // WINDOW STREAM
  // Unused lanes and the spare bits of 10-bit containers carry random values.
  function automatic void pack_window(cmc_window window, int bd, ref ref_beat_t beats[$]);
    int per_beat;
    int per_row;
    int col;
    ref_beat_t beat;
    per_beat = samples_per_beat(bd);
    per_row = (window.cols + per_beat - 1) / per_beat;
    for (int r = 0; r < window.rows; r++) begin
      for (int b = 0; b < per_row; b++) begin
        beat.data = {$urandom, $urandom, $urandom, $urandom};
        for (int i = 0; i < per_beat; i++) begin
          col = b * per_beat + i;
          if (col < window.cols) begin
            if (bd == 8) beat.data[8 * i +: 8] = 8'(window.get(r, col));
            else beat.data[16 * i +: 10] = 10'(window.get(r, col));
          end
        end
        beat.last = (r == window.rows - 1) && (b == per_row - 1);
        beats.push_back(beat);
      end
    end
  endfunction

  // BLOCK
  class cmc_block;
    command_t cmd;
    cmc_window windows[$];
    ref_beat_t ref_beats[$];
    pred_beat_t pred_beats[$];
    int last_pred0[];       // V results of the last sub-block, for directed checks
    int last_pred1[];
    int pass_width[$];
    int pass_height[$];

    function cmc_window cut_window(cmc_picture picture, int x, int y, int rows, int cols);
      cmc_window window;
      window = new(rows, cols);
      for (int r = 0; r < rows; r++) begin
        for (int col = 0; col < cols; col++) begin
          window.sample[r * cols + col] = picture.get(x + col, y + r) & ((1 << cmd.bd) - 1);
        end
      end
      return window;
    endfunction

    // Positions are the block's integer positions in each list's picture.
    function void build(command_t c, cmc_picture picture0, cmc_picture picture1,
                        int x0, int y0, int x1, int y1);
      int t;
      int margin;
      int sw;
      int sh;
      int plane0[];
      int plane1[];
      int result[];
      cmc_window window;
      cmd = c;
      windows.delete();
      ref_beats.delete();
      pred_beats.delete();
      pass_width.delete();
      pass_height.delete();
      if (!legal(c)) return;
      t = taps(c.standard, c.chroma);
      margin = t / 2 - 1;
      for (int sy = 0; sy < sub_count(c.height); sy++) begin
        for (int sx = 0; sx < sub_count(c.width); sx++) begin
          sw = sub_size(c.width, sx);
          sh = sub_size(c.height, sy);
          window = cut_window(picture0, x0 + 16 * sx - margin, y0 + 16 * sy - margin, sh + t - 1, sw + t - 1);
          windows.push_back(window);
          pass_width.push_back(sw);
          pass_height.push_back(sh);
          pack_window(window, c.bd, ref_beats);
          horizontal_pass(c, 0, sw, window, plane0, plane1);
          vertical_pass(c, 0, sw, sh, plane0, plane1, last_pred0);
          if (c.bi != 0) begin
            window = cut_window(picture1, x1 + 16 * sx - margin, y1 + 16 * sy - margin, sh + t - 1, sw + t - 1);
            windows.push_back(window);
            pass_width.push_back(sw);
            pass_height.push_back(sh);
            pack_window(window, c.bd, ref_beats);
            horizontal_pass(c, 1, sw, window, plane0, plane1);
            vertical_pass(c, 1, sw, sh, plane0, plane1, last_pred1);
          end else begin
            last_pred1 = new[sw * sh];
          end
          result = new[sw * sh];
          for (int i = 0; i < sw * sh; i++) result[i] = weight_sample(c, last_pred0[i], last_pred1[i]);
          pack_predictions(sw, sh, result);
        end
      end
      pred_beats[pred_beats.size() - 1].last = 1'b1;
    endfunction

    // Cuts the window of one pass short, or pads it with random beats, to the given length
    function void resize_window(int pass, int beats);
      ref_beat_t kept[$];
      ref_beat_t beat;
      int window;
      int count;
      window = 0;
      count = 0;
      foreach (ref_beats[i]) begin
        if (window != pass) begin
          kept.push_back(ref_beats[i]);
        end else begin
          count++;
          beat = ref_beats[i];
          beat.last = (count == beats);
          if (count <= beats) kept.push_back(beat);
          while (ref_beats[i].last && count < beats) begin
            count++;
            beat.data = {$urandom, $urandom, $urandom, $urandom};
            beat.last = (count == beats);
            kept.push_back(beat);
          end
        end
        if (ref_beats[i].last) window++;
      end
      ref_beats = kept;
    endfunction

    // One verdict a window, in stream order: the lengths come from the ref_tlast framing of the beats
    function void window_verdicts(ref bit verdicts[$]);
      int window;
      int count;
      window = 0;
      count = 0;
      foreach (ref_beats[i]) begin
        count++;
        if (ref_beats[i].last) begin
          verdicts.push_back(window_malformed(count, pass_width[window], pass_height[window], cmd.standard,
                                              cmd.chroma, cmd.bd));
          window++;
          count = 0;
        end
      end
    endfunction

    // Strips of four columns, two rows a beat
    function void pack_predictions(int sw, int sh, int result[]);
      pred_beat_t beat;
      int col;
      for (int strip = 0; strip < (sw + 3) / 4; strip++) begin
        for (int r = 0; r < sh; r += 2) begin
          beat.data = '0;
          beat.last = 1'b0;
          beat.user = 8'(cmd.tag);
          for (int lane = 0; lane < 8; lane++) begin
            col = 4 * strip + (lane % 4);
            if (col < sw) beat.data[16 * lane +: 16] = 16'(result[(r + lane / 4) * sw + col]);
          end
          pred_beats.push_back(beat);
        end
      end
    endfunction
  endclass

endpackage
