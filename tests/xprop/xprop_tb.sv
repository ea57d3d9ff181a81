`timescale 1ns / 1ps

module xprop_tb;

  localparam real CORE_PERIOD = 0.909;
  localparam real RING_PERIOD = 5.0;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int RING_RESET_CYCLES = 8;
  localparam int CORE_CHECK_CYCLES = 1200;

  // ALLOWANCES
  // Clock edges after reset is asserted until an output must be known: the two reset distribution stages
  // and the output register, since the synchronizer sets at once
  localparam int CORE_ALLOWANCE = 3;
  localparam int RING_ALLOWANCE = 3;

  // CLOCKS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // PORTS
  // Inputs stay idle for the whole run, with the prediction stream stalled
  logic core_rst_n;
  logic ring_rst_n;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [95:0] cmd_data = '0;
  logic ref_tvalid = 1'b0;
  logic ref_tready;
  logic [127:0] ref_tdata = '0;
  logic ref_tlast = 1'b0;
  logic pred_tvalid;
  logic pred_tready = 1'b0;
  logic [127:0] pred_tdata;
  logic pred_tlast;
  logic [7:0] pred_tuser;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  cortes_mc dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .ref_tvalid(ref_tvalid),
    .ref_tready(ref_tready),
    .ref_tdata(ref_tdata),
    .ref_tlast(ref_tlast),
    .pred_tvalid(pred_tvalid),
    .pred_tready(pred_tready),
    .pred_tdata(pred_tdata),
    .pred_tlast(pred_tlast),
    .pred_tuser(pred_tuser),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RESETS
  // Both resets start unknown, are asserted before the first edge of their own clock and are released
  // on a falling edge
  initial begin
    #(CORE_PERIOD / 4.0);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  initial begin
    #1.0;
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // WATCHED OUTPUTS
  localparam int CORE_OUTPUTS = 12;
  localparam int RING_OUTPUTS = 2;
  localparam int OUTPUTS = CORE_OUTPUTS + RING_OUTPUTS;

  logic [CORE_OUTPUTS-1:0] core_outputs;
  logic [RING_OUTPUTS-1:0] ring_outputs;
  string names [OUTPUTS];
  int unknown [OUTPUTS];
  int last_unknown [OUTPUTS];

  assign core_outputs = {scan_out[7:0], pred_tlast, pred_tvalid, ref_tready, cmd_ready};
  assign ring_outputs = {scan_out[8], ring_out_valid};

  initial begin
    names[0] = "cmd_ready";
    names[1] = "ref_tready";
    names[2] = "pred_tvalid";
    names[3] = "pred_tlast";
    for (int chain = 0; chain < 8; chain++) begin
      names[4 + chain] = $sformatf("scan_out[%0d]", chain);
    end
    names[CORE_OUTPUTS] = "ring_out_valid";
    names[CORE_OUTPUTS + 1] = "scan_out[8]";
  end

  // CHECKS
  // Outputs are sampled on the falling edge, half a cycle after they change
  int core_cycle = 0;
  int ring_cycle = 0;
  int core_checked = 0;
  int ring_checked = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  function automatic void check_known(int index, logic value, string domain, int cycle);
    if ($isunknown(value)) begin
      unknown[index]++;
      last_unknown[index] = cycle;
      if (unknown[index] == 1) begin
        $display("%s is %b at %0.3f ns, %s cycle %0d", names[index], value, $realtime, domain, cycle);
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_cycle >= CORE_ALLOWANCE) begin
      for (int output_index = 0; output_index < CORE_OUTPUTS; output_index++) begin
        check_known(output_index, core_outputs[output_index], "core", core_cycle);
      end
      core_checked++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_cycle >= RING_ALLOWANCE) begin
      for (int output_index = 0; output_index < RING_OUTPUTS; output_index++) begin
        check_known(CORE_OUTPUTS + output_index, ring_outputs[output_index], "ring", ring_cycle);
      end
      ring_checked++;
    end
  end

  // RESULT
  initial begin
    int failed;

    failed = 0;
    wait (core_cycle == CORE_RESET_CYCLES + CORE_CHECK_CYCLES);
    @(negedge core_clk);
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (unknown[output_index] > 0) begin
        failed++;
        $display("%s unknown in %0d samples, last in %s cycle %0d", names[output_index], unknown[output_index],
          (output_index < CORE_OUTPUTS) ? "core" : "ring", last_unknown[output_index]);
      end
    end
    if (failed > 0) begin
      $fatal(1, "XPROP FAIL %0d of %0d control outputs unknown after reset", failed, OUTPUTS);
    end
    $display("XPROP PASS control outputs known in %0d core and %0d ring cycles, from edge %0d of each reset",
      core_checked, ring_checked, CORE_ALLOWANCE);
    $finish;
  end

endmodule
