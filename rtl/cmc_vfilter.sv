// Vertical lane group: the tile window registers of both planes, the coefficients and the lanes.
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
  input  logic [3:0]            position,       // strip position of lane 0 at issue, modulo 16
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
  output logic [V_LANES-1:0][16:0] prediction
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

  // LANE VIEWS
  logic [V_LANES-1:0][7:0][15:0] window;
  logic [V_LANES-1:0][5:0][15:0] second;

  if (V_LANES == 4) begin : g_four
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

    for (genvar lane = 0; lane < 4; lane++) begin : g_view
      for (genvar row = 0; row < 8; row++) begin : g_window
        assign window[lane][row] = rows_first[row][16 * lane +: 16];
      end

      for (genvar row = 0; row < 6; row++) begin : g_second
        assign second[lane][row] = rows_second[row][16 * lane +: 16];
      end
    end

    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0] unused_position;
    /* verilator lint_on UNUSEDSIGNAL */

    assign unused_position = position;
  end else begin : g_three
    // COLUMN PLACES
    // Each tile column keeps its own window, and lane j reads place j. After a group the three
    // places in use move up a row and on to the next place, and the resting place 3 moves to
    // place 0, so place j always holds column (position + j) modulo 4. A column takes the next
    // stripe at its use in the last row of a stripe.
    logic [3:0][11:0][15:0] places_first;
    logic [3:0][11:0][15:0] places_second;
    logic [255:0]           hold_first;       // plane 0 tile of the next stripe
    logic [3:0]             position_second;  // of the group at the add stage
    logic [2:0][3:0][15:0]  stripe_first;     // next stripe rows for the places in use
    logic [2:0][3:0][15:0]  stripe_second;
    logic [2:0]             take_first;
    logic [2:0]             take_second;
    logic                   clk_hold;

    // The plane 0 tile arrives before the plane 1 tile has passed over the read register, so it
    // waits here. The plane 1 tile stays in the read register until the next read lands.
    cmc_icg u_icg_hold (
      .clk(clk),
      .en(rst | tail_first),
      .test_en(scan_en),
      .gclk(clk_hold)
    );

    always_ff @(posedge clk_hold) begin
      hold_first <= tile;
    end

    always_ff @(posedge clk_first) begin
      position_second <= position;
    end

    always_comb begin
      for (int j = 0; j < 3; j++) begin
        take_first[j] = 4'(position + 4'(j)) >= 4'd12;
        take_second[j] = 4'(position_second + 4'(j)) >= 4'd12;
        for (int i = 0; i < 4; i++) begin
          stripe_first[j][i] = hold_first[64 * i + 16 * 2'(position[1:0] + 2'(j)) +: 16];
          stripe_second[j][i] = tile[64 * i + 16 * 2'(position_second[1:0] + 2'(j)) +: 16];
        end
      end
    end

    // WINDOW OF PLANE 0
    always_ff @(posedge clk_first) begin
      if (fill_first) begin
        for (int p = 0; p < 4; p++) begin
          for (int i = 0; i < 8; i++) begin
            places_first[p][i] <= places_first[p][i + 4];
          end
          for (int i = 0; i < 4; i++) begin
            places_first[p][8 + i] <= tile[64 * i + 16 * p +: 16];
          end
        end
      end else begin
        places_first[0] <= places_first[3];
        for (int j = 0; j < 3; j++) begin
          for (int i = 0; i < 8; i++) begin
            places_first[j + 1][i] <= places_first[j][i + 1];
          end
          for (int i = 0; i < 3; i++) begin
            places_first[j + 1][8 + i] <= take_first[j] ? stripe_first[j][i] : places_first[j][9 + i];
          end
          places_first[j + 1][11] <= stripe_first[j][3];
        end
      end
    end

    // WINDOW OF PLANE 1
    // Runs one cycle behind plane 0, as at four lanes.
    always_ff @(posedge clk_second) begin
      if (fill_second) begin
        for (int p = 0; p < 4; p++) begin
          for (int i = 0; i < 8; i++) begin
            places_second[p][i] <= places_second[p][i + 4];
          end
          for (int i = 0; i < 4; i++) begin
            places_second[p][8 + i] <= tile[64 * i + 16 * p +: 16];
          end
        end
      end else begin
        places_second[0] <= places_second[3];
        for (int j = 0; j < 3; j++) begin
          for (int i = 0; i < 8; i++) begin
            places_second[j + 1][i] <= places_second[j][i + 1];
          end
          for (int i = 0; i < 3; i++) begin
            places_second[j + 1][8 + i] <= take_second[j] ? stripe_second[j][i] : places_second[j][9 + i];
          end
          places_second[j + 1][11] <= stripe_second[j][3];
        end
      end
    end

    for (genvar lane = 0; lane < 3; lane++) begin : g_view
      for (genvar row = 0; row < 8; row++) begin : g_window
        assign window[lane][row] = places_first[lane][row];
      end

      for (genvar row = 0; row < 6; row++) begin : g_second
        assign second[lane][row] = places_second[lane][row];
      end
    end

    // CHECKS
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(tail_second && shift_second && position_second >= 4'd10))
          else $error("plane 1 tile lands while a column takes the stripe");
      end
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

  // LANES
  for (genvar lane = 0; lane < V_LANES; lane++) begin : g_lane
    cmc_vlane u_lane (
      .clk(clk_lanes),
      .window(window[lane]),
      .second(second[lane]),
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
