// Two-entry row store of window samples and the eleven-sample view that feeds the horizontal lanes.
module cmc_row_aligner (
  input  logic              clk,

  // BEAT WRITE
  input  logic              write_en,
  input  logic              write_entry,
  input  logic [1:0]        write_beat,
  input  logic              write_bd10,
  input  logic [4:0]        write_cols,
  input  logic [127:0]      write_data,

  // GROUP SELECT
  input  logic              select_en,
  input  logic              select_entry,
  input  logic [1:0]        select_group,
  output logic [10:0][9:0]  aligned
);

  // A row holds up to 23 samples in 24 positions. Beat 0 clears every position beyond its own, and
  // positions at or past the row length are written as 0, so taps with a zero coefficient never
  // multiply a stale or undefined sample.
  logic [9:0]  row [2][24];
  logic [23:0] write_mask;
  logic [9:0]  write_value [24];

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      logic hit;
      logic [9:0] sample;
      hit = write_bd10 ? (2'(i / 8) == write_beat) : (2'(i / 16) == write_beat);
      sample = write_bd10 ? write_data[16 * (i % 8) +: 10] : {2'b00, write_data[8 * (i % 16) +: 8]};
      write_mask[i] = hit || (write_beat == 2'd0);
      write_value[i] = (hit && 5'(i) < write_cols) ? sample : 10'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 24; i++) begin
      if (write_en && write_mask[i]) begin
        row[write_entry][i] <= write_value[i];
      end
    end
  end

  // GROUP g TAKES POSITIONS 4g TO 4g+10
  always_ff @(posedge clk) begin
    if (select_en) begin
      for (int k = 0; k < 11; k++) begin
        aligned[k] <= row[select_entry][{1'b0, select_group, 2'b00} + 5'(k)];
      end
    end
  end

endmodule
