// Output packer: two rows of a strip per prediction beat, behind a FIFO that returns credits.
module cmc_packer
  import cmc_pkg::*;
#(
  parameter int BEATS = 8                 // FIFO beats, equal to the output credits of the vertical side
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            in_valid,
  input  logic [V_LANES-1:0][9:0] in_data,
  input  logic [2:0]      in_beat_lane,   // beat lane of lane 0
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
  logic       commit;                     // the group writes lane 7
  logic       load;

  assign commit = in_valid && 4'(in_beat_lane) + 4'(V_LANES) > 4'd7;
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

  if (V_LANES == 4) begin : g_four
    // The first row of a beat goes straight into its FIFO entry, and the second commits it.
    always_ff @(posedge clk_data) begin
      if (in_valid && !in_beat_lane[2]) begin
        beat_data[write_pointer][39:0] <= in_data;
      end
      if (commit) begin
        beat_data[write_pointer][79:40] <= in_data;
        beat_last[write_pointer] <= in_last;
        beat_tag[write_pointer] <= in_tag;
      end
    end
  end else begin : g_three
    // BEAT ASSEMBLY
    // A group writes beat lanes in_beat_lane to in_beat_lane + 2. The group that writes lane 7
    // commits the beat with its own values merged in, and lanes past 7 begin the next beat.
    logic [7:0][9:0] assembly;
    logic [7:0][9:0] lane_value;
    logic [7:0]      lane_write;
    logic [7:0][9:0] merged;

    always_comb begin
      for (int i = 0; i < 8; i++) begin
        lane_value[i] = in_data[0];
        lane_write[i] = 1'b0;
        for (int j = 0; j < V_LANES; j++) begin
          if (3'(in_beat_lane + 3'(j)) == 3'(i)) begin
            lane_value[i] = in_data[j];
            lane_write[i] = 1'b1;
          end
        end
        merged[i] = (lane_write[i] && 3'(i) >= in_beat_lane) ? lane_value[i] : assembly[i];
      end
    end

    always_ff @(posedge clk_data) begin
      for (int i = 0; i < 8; i++) begin
        if (in_valid && lane_write[i]) begin
          assembly[i] <= lane_value[i];
        end
      end
      if (commit) begin
        beat_data[write_pointer] <= merged;
        beat_last[write_pointer] <= in_last;
        beat_tag[write_pointer] <= in_tag;
      end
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
  // At three lanes a group that does not commit only writes the assembly register.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(V_LANES == 4 ? in_valid : commit) || count < 5'(BEATS)) else $error("prediction FIFO overflow");
    end
  end

endmodule
