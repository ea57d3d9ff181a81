`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MAX_CYCLES = 8192;
  localparam int MARGIN = 64;
  localparam real SHIFT_PERIOD = 10.0;
  localparam int SHOWN_ERRORS = 4;

  // CLOCKS
  // Both domains shift at the same period and phase, so every chain is sampled on one falling edge
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;
  always #(SHIFT_PERIOD / 2) ring_clk = ~ring_clk;

  // PORTS
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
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
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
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

  // SHIFT RECORD
  int length [CHAINS];
  bit [MAX_CYCLES-1:0] sent [CHAINS];
  bit [MAX_CYCLES-1:0] received [CHAINS];
  bit [MAX_CYCLES-1:0] known [CHAINS];
  int mismatches [CHAINS];
  int cycles;

  // Every scan flop gives out QN, so a chain of odd length returns its input inverted
  function automatic bit expected_bit(int chain, int delay, int cycle);
    return sent[chain][cycle - delay] ^ delay[0];
  endfunction

  // The shortest delay at which a failing chain returns its input, or 0 if none does
  function automatic int measured_length(int chain);
    for (int delay = 1; delay < cycles - MARGIN / 2; delay++) begin
      bit aligned = 1'b1;
      for (int cycle = delay; cycle < cycles; cycle++) begin
        if (!known[chain][cycle] || received[chain][cycle] != expected_bit(chain, delay, cycle)) begin
          aligned = 1'b0;
          break;
        end
      end
      if (aligned) begin
        return delay;
      end
    end
    return 0;
  endfunction

  // SHIFT
  // The pattern runs twice the longest chain, so that each chain returns more than its own length of known data
  initial begin
    int longest;
    int failed;

    longest = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "SCAN FAIL no length given for chain %0d (+length%0d=N)", chain, chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = 2 * longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "SCAN FAIL chain of %0d flops is longer than the bench allows", longest);
    end

    // Data goes in after the falling edge and is taken on the next rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        known[chain][cycle] = !$isunknown(scan_out[chain]);
        if (cycle >= length[chain] && scan_out[chain] !== expected_bit(chain, length[chain], cycle)) begin
          mismatches[chain]++;
          if (mismatches[chain] <= SHOWN_ERRORS) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
              expected_bit(chain, length[chain], cycle));
          end
        end
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d length %0d: %0d bits out as shifted in", chain, length[chain],
          cycles - length[chain]);
      end else begin
        failed++;
        $display("chain %0d length %0d: %0d of %0d bits wrong, chain behaves as length %0d (0: none)", chain,
          length[chain], mismatches[chain], cycles - length[chain], measured_length(chain));
      end
    end
    if (failed > 0) begin
      $fatal(1, "SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
    $display("SCAN PASS %0d chains, %0d shift cycles at %0.1f ns", CHAINS, cycles, SHIFT_PERIOD);
    $finish;
  end

endmodule
