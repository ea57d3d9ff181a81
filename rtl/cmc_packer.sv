// Output packer: two rows of a strip per prediction beat, behind a FIFO that returns credits.
module cmc_packer #(
  parameter int BEATS = 8                 // FIFO beats, equal to the output credits of the vertical side
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            in_valid,
  input  logic [3:0][9:0] in_data,
  input  logic            in_odd,         // second row of the beat
  input  logic            in_last,
  input  logic [7:0]      in_tag,
  output logic            credit_ret,
  output logic            pred_tvalid,
  input  logic            pred_tready,
  output logic [127:0]    pred_tdata,
  output logic            pred_tlast,
  output logic [7:0]      pred_tuser,
  output logic            block_done
);

  // FIFO CONTROL
  localparam int POINTER_BITS = $clog2(BEATS);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [4:0] count;
  logic       commit;
  logic       load;

  assign commit = in_valid && in_odd;
  assign load = count != 5'd0 && (!pred_tvalid || pred_tready);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      pred_tvalid <= 1'b0;
      credit_ret <= 1'b0;
      block_done <= 1'b0;
    end else begin
      if (commit) begin
        write_pointer <= (write_pointer == POINTER_BITS'(BEATS - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (load) begin
        read_pointer <= (read_pointer == POINTER_BITS'(BEATS - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + 5'(commit) - 5'(load);
      if (load) begin
        pred_tvalid <= 1'b1;
      end else if (pred_tready) begin
        pred_tvalid <= 1'b0;
      end
      credit_ret <= load;
      block_done <= pred_tvalid && pred_tready && pred_tlast;
    end
  end

  // CLOCK GATE OF THE DATA REGISTERS
  logic clk_data;

  cmc_icg u_icg_data (
    .clk(clk),
    .en(rst | in_valid | load),
    .test_en(scan_en),
    .gclk(clk_data)
  );

  // FIFO STORAGE
  logic [79:0] beat_data [BEATS];
  logic        beat_last [BEATS];
  logic [7:0]  beat_tag [BEATS];

  always_ff @(posedge clk_data) begin
    if (in_valid && !in_odd) begin
      beat_data[write_pointer][39:0] <= in_data;
    end
    if (commit) begin
      beat_data[write_pointer][79:40] <= in_data;
      beat_last[write_pointer] <= in_last;
      beat_tag[write_pointer] <= in_tag;
    end
  end

  // OUTPUT REGISTER
  logic [79:0] pred_samples;

  always_ff @(posedge clk_data) begin
    if (rst) begin
      pred_samples <= '0;
      pred_tlast <= 1'b0;
      pred_tuser <= '0;
    end else if (load) begin
      pred_samples <= beat_data[read_pointer];
      pred_tlast <= beat_last[read_pointer];
      pred_tuser <= beat_tag[read_pointer];
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign pred_tdata[16 * lane +: 16] = {6'd0, pred_samples[10 * lane +: 10]};
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!in_valid || count < 5'(BEATS)) else $error("prediction FIFO overflow");
    end
  end

endmodule
