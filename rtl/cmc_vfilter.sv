// Vertical lane group: the tile window registers of both planes, the coefficients and the four lanes.
module cmc_vfilter
  import cmc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [255:0]          tile,
  input  logic                  fill_first,     // plane 0 moves up a tile and takes the tile below
  input  logic                  shift_first,    // plane 0 moves up a row
  input  logic                  tail_first,     // plane 0 takes the tile into its last four rows
  input  logic                  fill_second,
  input  logic                  shift_second,
  input  logic                  tail_second,
  input  logic                  coef_load,
  input  logic [7:0][8:0]       coef_next,
  input  logic [7:0]            tap_next,
  input  logic                  issue,
  input  logic                  add_valid,
  input  logic                  round_valid,
  input  logic                  select_valid,
  input  logic                  bd10_add,
  input  logic [1:0]            standard_round,
  input  logic                  chroma_round,
  input  logic                  bi_round,
  input  logic                  bd10_round,
  input  logic                  h264_select,
  input  logic [1:0]            frac_x_select,
  input  logic [1:0]            frac_y_select,
  output logic [3:0][16:0]       prediction
);

  // CLOCK GATES
  logic clk_first;
  logic clk_second;
  logic clk_lanes;

  cmc_icg u_icg_first (
    .clk(clk),
    .en(rst | fill_first | shift_first),
    .test_en(scan_en),
    .gclk(clk_first)
  );

  cmc_icg u_icg_second (
    .clk(clk),
    .en(rst | fill_second | shift_second),
    .test_en(scan_en),
    .gclk(clk_second)
  );

  cmc_icg u_icg_lanes (
    .clk(clk),
    .en(rst | coef_load | issue | add_valid | round_valid | select_valid),
    .test_en(scan_en),
    .gclk(clk_lanes)
  );

  // WINDOW OF PLANE 0
  // Rows 0 to 7 feed the lanes, rows 8 to 11 hold the next tile rows of the strip.
  logic [11:0][63:0] rows_first;

  always_ff @(posedge clk_first) begin
    if (fill_first) begin
      for (int i = 0; i < 8; i++) begin
        rows_first[i] <= rows_first[i + 4];
      end
      for (int i = 0; i < 4; i++) begin
        rows_first[8 + i] <= tile[64 * i +: 64];
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        rows_first[i] <= rows_first[i + 1];
      end
      for (int i = 0; i < 3; i++) begin
        rows_first[8 + i] <= tail_first ? tile[64 * i +: 64] : rows_first[9 + i];
      end
      rows_first[11] <= tile[255:192];
    end
  end

  // WINDOW OF PLANE 1
  // Runs one cycle behind plane 0, so its tile reads follow those of plane 0 on the one read port.
  logic [11:0][63:0] rows_second;

  always_ff @(posedge clk_second) begin
    if (fill_second) begin
      for (int i = 0; i < 8; i++) begin
        rows_second[i] <= rows_second[i + 4];
      end
      for (int i = 0; i < 4; i++) begin
        rows_second[8 + i] <= tile[64 * i +: 64];
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        rows_second[i] <= rows_second[i + 1];
      end
      for (int i = 0; i < 3; i++) begin
        rows_second[8 + i] <= tail_second ? tile[64 * i +: 64] : rows_second[9 + i];
      end
      rows_second[11] <= tile[255:192];
    end
  end

  // COEFFICIENTS
  logic [7:0][8:0] coef;
  logic [7:0]      tap_enable;

  always_ff @(posedge clk_lanes) begin
    if (coef_load) begin
      coef <= coef_next;
      tap_enable <= tap_next;
    end
  end

  // LANES, ONE PER TILE COLUMN
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [7:0][15:0] window;
    logic [5:0][15:0] second;

    for (genvar row = 0; row < 8; row++) begin : g_window
      assign window[row] = rows_first[row][16 * lane +: 16];
    end

    for (genvar row = 0; row < 6; row++) begin : g_second
      assign second[row] = rows_second[row][16 * lane +: 16];
    end

    cmc_vlane u_lane (
      .clk(clk_lanes),
      .window(window),
      .second(second),
      .coef(coef),
      .tap_enable(tap_enable),
      .bd10_add(bd10_add),
      .standard_round(standard_round),
      .chroma_round(chroma_round),
      .bi_round(bi_round),
      .bd10_round(bd10_round),
      .h264_select(h264_select),
      .frac_x_select(frac_x_select),
      .frac_y_select(frac_y_select),
      .prediction(prediction[lane])
    );
  end

endmodule
