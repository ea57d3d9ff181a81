// Shared sizes, descriptor types and window geometry of the interpolation engine.
`ifndef CMC_LANES
`define CMC_LANES 3
`endif

package cmc_pkg;

  // SIZING
  localparam int LANES = `CMC_LANES;     // samples per cycle per filter pass, 3 or 4
  localparam int H_LANES = LANES;
  localparam int V_LANES = LANES;
  localparam int TILES_PER_BANK = 64;    // one transpose SRAM word is one 4x4 tile
  localparam int VQ_DEPTH = 4;           // V side descriptor queue, one lane credit a slot
  localparam int HQ_DEPTH = 4;           // H side descriptor queue, bounded by the window slots
  localparam int CMDQ_DEPTH = 2;

  // STANDARDS
  localparam logic [1:0] STD_HEVC = 2'd0;
  localparam logic [1:0] STD_H264 = 2'd1;
  localparam logic [1:0] STD_VP9 = 2'd2;
  localparam logic [1:0] STD_AV1 = 2'd3;

  // VP9 AND AV1 FILTER TYPES
  localparam logic [1:0] FILT_REGULAR = 2'd0;
  localparam logic [1:0] FILT_SMOOTH = 2'd1;
  localparam logic [1:0] FILT_SHARP = 2'd2;
  localparam logic [1:0] FILT_BILINEAR = 2'd3;

  // MODE SET, HELD IN THE RING DOMAIN
  typedef struct packed {
    logic [1:0] standard;
    logic bd10;
  } mode_t;

  // ACCEPTED COMMAND
  typedef struct packed {
    logic [7:0] tag;
    logic [1:0] standard;
    logic bd10;
    logic chroma;
    logic bi;
    logic weighted;
    logic [6:0] width;     // 2 to 64, even
    logic [6:0] height;
    logic [3:0] frac_x0;
    logic [3:0] frac_y0;
    logic [3:0] frac_x1;
    logic [3:0] frac_y1;
    logic [1:0] filt_x;
    logic [1:0] filt_y;
    logic [2:0] denom;
    logic [8:0] w0;
    logic [8:0] w1;
    logic [7:0] o0;
    logic [7:0] o1;
  } cmd_t;

  // PASS DESCRIPTOR, ONE LIST OF ONE SUB-BLOCK
  typedef struct packed {
    logic [7:0] tag;
    logic [1:0] standard;
    logic bd10;
    logic chroma;
    logic bi;
    logic weighted;
    logic list;            // 0 for the L0 pass and every uni-predicted pass
    logic slot;            // window buffer slot of that list
    logic [4:0] sw;        // sub-block width, 2 to 16
    logic [4:0] sh;        // sub-block height, 2 to 16
    logic [3:0] frac_x;
    logic [3:0] frac_y;
    logic [1:0] filt_x;
    logic [1:0] filt_y;
    logic short_x;         // AV1 block width of 4 or less
    logic short_y;         // AV1 block height of 4 or less
    logic [2:0] denom;
    logic [8:0] w0;
    logic [8:0] w1;
    logic [7:0] o0;
    logic [7:0] o1;
    logic bank;            // transpose bank charged at issue
    logic epoch;           // session of that bank, toggled at each close
    logic [5:0] tile_base;
    logic [6:0] tiles;
    logic last;            // last pass of its block
  } pass_t;

  // REGISTERED BROADCAST OF THE ISSUE DECISION
  typedef struct packed {
    logic close_valid;     // the bank below is closed ahead of the pass in this word
    logic close_bank;
    logic issue_valid;
    pass_t pass;
  } bcast_t;

  // WINDOW GEOMETRY
  function automatic logic [3:0] taps(input logic [1:0] standard, input logic chroma);
    if (standard == STD_HEVC) return chroma ? 4'd4 : 4'd8;
    if (standard == STD_H264) return chroma ? 4'd2 : 4'd6;
    return 4'd8;
  endfunction

  function automatic logic two_planes(input logic [1:0] standard, input logic chroma);
    return (standard == STD_H264) && !chroma;
  endfunction

  function automatic logic [4:0] window_rows(input logic [4:0] sh, input logic [3:0] t);
    return sh + 5'(t) - 5'd1;
  endfunction

  function automatic logic [4:0] window_cols(input logic [4:0] sw, input logic [3:0] t);
    return sw + 5'(t) - 5'd1;
  endfunction

  function automatic logic [1:0] beats_per_row(input logic [4:0] cols, input logic bd10);
    return bd10 ? 2'((6'(cols) + 6'd7) >> 3) : 2'((6'(cols) + 6'd15) >> 4);
  endfunction

  function automatic logic [2:0] tile_cols(input logic [4:0] sw);
    return 3'((sw + 5'd3) >> 2);
  endfunction

  function automatic logic [2:0] stripes(input logic [4:0] rows);
    return 3'((rows + 5'd3) >> 2);
  endfunction

  function automatic logic [6:0] tiles_needed(input logic [4:0] sw, input logic [4:0] sh,
                                              input logic [1:0] standard, input logic chroma);
    logic [3:0] t;
    logic [6:0] per_plane;
    t = taps(standard, chroma);
    per_plane = 7'(stripes(window_rows(sh, t))) * 7'(tile_cols(sw));
    return two_planes(standard, chroma) ? (per_plane << 1) : per_plane;
  endfunction

endpackage
