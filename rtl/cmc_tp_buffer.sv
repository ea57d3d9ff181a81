// Transpose buffer: two tile SRAM banks, written by the horizontal pass and read by the vertical pass.
module cmc_tp_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // WRITE PORT
  input  logic         tpw_en,
  input  logic         tpw_bank,
  input  logic [5:0]   tpw_addr,
  input  logic [255:0] tpw_data,

  // READ PORT, DATA THREE CYCLES AFTER THE ENABLE
  input  logic         tpr_en,
  input  logic         tpr_bank,
  input  logic [5:0]   tpr_addr,
  output logic         tpr_valid,
  output logic [255:0] tpr_data
);

  // REQUEST REGISTERS
  logic [1:0]   sram_ce;
  logic [1:0]   sram_we;
  logic [5:0]   sram_addr [2];
  logic [255:0] sram_wdata;
  logic [255:0] sram_rdata [2];
  logic [1:0]   read_valid;
  logic [1:0]   read_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= '0;
      sram_we <= '0;
      read_valid <= '0;
      tpr_valid <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        sram_ce[b] <= (tpw_en && tpw_bank == 1'(b)) || (tpr_en && tpr_bank == 1'(b));
        sram_we[b] <= tpw_en && tpw_bank == 1'(b);
      end
      read_valid <= {read_valid[0], tpr_en};
      tpr_valid <= read_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      sram_addr[b] <= (tpw_en && tpw_bank == 1'(b)) ? tpw_addr : tpr_addr;
    end
    if (tpw_en) begin
      sram_wdata <= tpw_data;
    end
    read_bank <= {read_bank[0], tpr_bank};
  end

  // MACROS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    cmc_sram_64x256 u_sram (
      .clk    (clk),
      .test_en(scan_en),
      .ce     (sram_ce[b]),
      .we     (sram_we[b]),
      .addr   (sram_addr[b]),
      .wdata  (sram_wdata),
      .rdata  (sram_rdata[b])
    );
  end

  // READ REGISTER, SHARED BY THE TWO BANKS FACING ONE CHANNEL
  always_ff @(posedge clk) begin
    if (read_valid[1]) begin
      tpr_data <= sram_rdata[read_bank[1]];
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(tpw_en && tpr_en && tpw_bank == tpr_bank))
        else $error("transpose bank %0d read and written in one cycle", tpw_bank);
    end
  end

endmodule
