// The horizontal lane group: pass coefficients, the lanes and the integer-sample plane of H.264 luma.
module cmc_hfilter
  import cmc_pkg::*;
(
  input  logic                    clk,
  input  logic [H_LANES-1:0][7:0][9:0] views,

  // COEFFICIENT LOAD AT THE FIRST GROUP OF A PASS
  input  logic                    coef_load,
  input  logic [1:0]              coef_standard,
  input  logic                    coef_chroma,
  input  logic [3:0]              coef_frac,
  input  logic [1:0]              coef_filt,
  input  logic                    coef_short,

  // SECOND PLANE COLUMN OFFSET OF THE PRODUCT STAGE
  input  logic                    plane1_shift,

  // MODE OF THE SUM STAGE
  input  logic [1:0]              round_standard,
  input  logic                    round_bd10,
  input  logic                    round_chroma,

  output logic [H_LANES-1:0][15:0] plane0,
  output logic [H_LANES-1:0][9:0]  plane1
);

  // COEFFICIENTS
  logic signed [7:0][8:0] coef_table;
  logic signed [7:0][8:0] coef;

  cmc_coeff_rom u_rom (
    .standard    (coef_standard),
    .chroma      (coef_chroma),
    .frac        (coef_frac),
    .filt        (coef_filt),
    .short_kernel(coef_short),
    .coef        (coef_table)
  );

  always_ff @(posedge clk) begin
    if (coef_load) begin
      coef <= coef_table;
    end
  end

  // LANES
  for (genvar j = 0; j < H_LANES; j++) begin : g_lane
    cmc_hlane u_lane (
      .clk     (clk),
      .samples (views[j]),
      .coef    (coef),
      .standard(round_standard),
      .bd10    (round_bd10),
      .chroma  (round_chroma),
      .result  (plane0[j])
    );
  end

  // INTEGER SAMPLE R[r][c + 2 + (frac_x == 3)], DELAYED ALONG THE LANES
  logic [H_LANES-1:0][9:0] integer_sample;

  always_ff @(posedge clk) begin
    for (int j = 0; j < H_LANES; j++) begin
      integer_sample[j] <= views[j][2 + int'(plane1_shift)];
    end
    plane1 <= integer_sample;
  end

endmodule
