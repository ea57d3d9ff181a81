// Inter-prediction interpolation engine with its register ring node.
module cortes_mc
  import cmc_pkg::*;
(
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  // COMMANDS
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [95:0]  cmd_data,

  // REFERENCE STREAM
  input  logic         ref_tvalid,
  output logic         ref_tready,
  input  logic [127:0] ref_tdata,
  input  logic         ref_tlast,

  // PREDICTIONS
  output logic         pred_tvalid,
  input  logic         pred_tready,
  output logic [127:0] pred_tdata,
  output logic         pred_tlast,
  output logic [7:0]   pred_tuser,

  // REGISTER RING
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  // TEST
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_mode,   // used by the chains stitched after placement
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  // The chains are stitched after placement
  assign scan_out = '0;

  // CORE RESET
  logic core_rst_synced;
  logic core_rst_stage;
  logic core_rst;

  cmc_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_async(core_rst_n),
    .rst(core_rst_synced)
  );

  always_ff @(posedge core_clk) begin
    core_rst_stage <= core_rst_synced;
    core_rst <= core_rst_stage;
  end

  // RING RESET
  logic ring_rst_synced;
  logic ring_rst_stage;
  logic ring_rst;

  cmc_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n_async(ring_rst_n),
    .rst(ring_rst_synced)
  );

  always_ff @(posedge ring_clk) begin
    ring_rst_stage <= ring_rst_synced;
    ring_rst <= ring_rst_stage;
  end

  // RING NODE AND REGISTERS
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [15:0] reg_write_data;
  logic [15:0] reg_read_data;
  logic        mode_send_ready;
  logic        mode_send_busy;
  logic        mode_send_start;
  mode_t       ring_mode;
  logic        mode_request;
  logic        core_ready;
  logic        status_valid;
  logic [64:0] status_data;

  cmc_ring_node u_ring_node (
    .clk(ring_clk),
    .rst(ring_rst),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data)
  );

  cmc_ring_regs u_ring_regs (
    .clk(ring_clk),
    .rst(ring_rst),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .mode_send_ready(mode_send_ready),
    .mode_send_busy(mode_send_busy),
    .mode_send_start(mode_send_start),
    .mode(ring_mode),
    .core_mode_request(mode_request),
    .core_ready(core_ready),
    .status_valid(status_valid),
    .status_data(status_data)
  );

  // CROSSINGS
  logic        mode_recv_valid;
  mode_t       mode_recv_data;
  logic        status_send_ready;
  logic        status_send_start;
  logic [64:0] status_send_data;

  // A mode set raised before the core's release is dropped, and the ring resends MODE on the core's request.
  // The ring takes core not ready from the core's own level, so the sender's view of the core is not needed.
  /* verilator lint_off PINCONNECTEMPTY */
  cmc_handshake #(.WIDTH($bits(mode_t)), .DROP_STALE(1'b1)) u_mode_crossing (
    .send_clk(ring_clk),
    .send_rst(ring_rst),
    .send_start(mode_send_start),
    .send_data(ring_mode),
    .send_ready(mode_send_ready),
    .send_busy(mode_send_busy),
    .send_peer_awake(),
    .recv_clk(core_clk),
    .recv_rst(core_rst),
    .recv_valid(mode_recv_valid),
    .recv_data(mode_recv_data)
  );

  // The status is sent continuously, so its progress and the ring's state are not needed
  cmc_handshake #(.WIDTH(65)) u_status_crossing (
    .send_clk(core_clk),
    .send_rst(core_rst),
    .send_start(status_send_start),
    .send_data(status_send_data),
    .send_ready(status_send_ready),
    .send_busy(),
    .send_peer_awake(),
    .recv_clk(ring_clk),
    .recv_rst(ring_rst),
    .recv_valid(status_valid),
    .recv_data(status_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // CORE REGISTERS
  mode_t mode;
  logic  mode_valid;
  logic  stat_accept;
  logic  stat_error;
  logic  block_done;
  logic  busy;
  logic  window_error;

  cmc_core_regs u_core_regs (
    .clk(core_clk),
    .rst(core_rst),
    .mode_recv_valid(mode_recv_valid),
    .mode_recv_data(mode_recv_data),
    .mode(mode),
    .mode_valid(mode_valid),
    .mode_request(mode_request),
    .ready(core_ready),
    .stat_accept(stat_accept),
    .stat_error(stat_error),
    .block_done(block_done),
    .window_error(window_error),
    .busy(busy),
    .status_send_ready(status_send_ready),
    .status_send_start(status_send_start),
    .status_send_data(status_send_data)
  );

  // COMMAND INTAKE
  logic sch_cmd_valid;
  cmd_t sch_cmd;
  logic sch_cmd_pop;
  logic win_cmd_valid;
  cmd_t win_cmd;
  logic win_cmd_pop;

  cmc_cmd_intake u_cmd_intake (
    .clk(core_clk),
    .rst(core_rst),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .mode(mode),
    .mode_valid(mode_valid),
    .sch_valid(sch_cmd_valid),
    .sch_cmd(sch_cmd),
    .sch_pop(sch_cmd_pop),
    .win_valid(win_cmd_valid),
    .win_cmd(win_cmd),
    .win_pop(win_cmd_pop),
    .stat_accept(stat_accept),
    .stat_error(stat_error)
  );

  // SCHEDULER
  logic [3:0] win_fill_tog;
  logic [3:0] win_fill_tog_piped;
  logic       vq_credit_ret;
  logic       tile_ret_valid;
  logic       tile_ret_bank;
  logic [6:0] tile_ret_count;
  logic       vq_credit_ret_piped;
  logic       tile_ret_valid_piped;
  logic       tile_ret_bank_piped;
  logic [6:0] tile_ret_count_piped;
  bcast_t     bcast;
  logic       scheduler_busy;

  cmc_scheduler u_scheduler (
    .clk(core_clk),
    .rst(core_rst),
    .cmd_valid(sch_cmd_valid),
    .cmd(sch_cmd),
    .cmd_pop(sch_cmd_pop),
    .win_fill_tog(win_fill_tog_piped),
    .vq_credit_ret(vq_credit_ret_piped),
    .tile_ret_valid(tile_ret_valid_piped),
    .tile_ret_bank(tile_ret_bank_piped),
    .tile_ret_count(tile_ret_count_piped),
    .bcast(bcast),
    .busy(scheduler_busy)
  );

  // BROADCAST STAGES NEAR EACH CONSUMER
  bcast_t hside_bcast;
  bcast_t vside_bcast;

  cmc_pipe #(.WIDTH($bits(bcast_t))) u_hside_bcast_pipe (
    .clk(core_clk),
    .rst(core_rst),
    .d(bcast),
    .q(hside_bcast)
  );

  cmc_pipe #(.WIDTH($bits(bcast_t))) u_vside_bcast_pipe (
    .clk(core_clk),
    .rst(core_rst),
    .d(bcast),
    .q(vside_bcast)
  );

  // RETURN STAGES
  cmc_pipe #(.WIDTH(4)) u_win_fill_pipe (
    .clk(core_clk),
    .rst(core_rst),
    .d(win_fill_tog),
    .q(win_fill_tog_piped)
  );

  cmc_pipe #(.WIDTH(10)) u_vside_return_pipe (
    .clk(core_clk),
    .rst(core_rst),
    .d({vq_credit_ret, tile_ret_valid, tile_ret_bank, tile_ret_count}),
    .q({vq_credit_ret_piped, tile_ret_valid_piped, tile_ret_bank_piped, tile_ret_count_piped})
  );

  // WINDOW BUFFER
  logic         win_rd_en;
  logic [1:0]   win_rd_sel;
  logic [7:0]   win_rd_addr;
  logic [127:0] win_rd_data;
  logic         win_release;
  logic [1:0]   win_release_sel;

  cmc_window_buffer u_window_buffer (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .ref_tvalid(ref_tvalid),
    .ref_tready(ref_tready),
    .ref_tdata(ref_tdata),
    .ref_tlast(ref_tlast),
    .win_cmd_valid(win_cmd_valid),
    .win_cmd(win_cmd),
    .win_cmd_pop(win_cmd_pop),
    .win_fill_tog(win_fill_tog),
    .win_rd_en(win_rd_en),
    .win_rd_sel(win_rd_sel),
    .win_rd_addr(win_rd_addr),
    .win_rd_data(win_rd_data),
    .win_release(win_release),
    .win_release_sel(win_release_sel),
    .window_error(window_error)
  );

  // HORIZONTAL SIDE
  logic         tpw_en;
  logic         tpw_bank;
  logic [5:0]   tpw_addr;
  logic [255:0] tpw_data;
  logic [1:0]   bank_written_tog;
  logic [1:0]   bank_written_tog_piped;

  cmc_hside u_hside (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .bcast(hside_bcast),
    .win_rd_en(win_rd_en),
    .win_rd_sel(win_rd_sel),
    .win_rd_addr(win_rd_addr),
    .win_rd_data(win_rd_data),
    .win_release(win_release),
    .win_release_sel(win_release_sel),
    .tpw_en(tpw_en),
    .tpw_bank(tpw_bank),
    .tpw_addr(tpw_addr),
    .tpw_data(tpw_data),
    .bank_written_tog(bank_written_tog)
  );

  cmc_pipe #(.WIDTH(2)) u_bank_written_pipe (
    .clk(core_clk),
    .rst(core_rst),
    .d(bank_written_tog),
    .q(bank_written_tog_piped)
  );

  // TRANSPOSE BUFFER
  logic         tpr_en;
  logic         tpr_bank;
  logic [5:0]   tpr_addr;
  logic         tpr_valid;
  logic [255:0] tpr_data;

  cmc_tp_buffer u_tp_buffer (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .tpw_en(tpw_en),
    .tpw_bank(tpw_bank),
    .tpw_addr(tpw_addr),
    .tpw_data(tpw_data),
    .tpr_en(tpr_en),
    .tpr_bank(tpr_bank),
    .tpr_addr(tpr_addr),
    .tpr_valid(tpr_valid),
    .tpr_data(tpr_data)
  );

  // VERTICAL SIDE
  localparam int OUTPUT_BEATS = 8;

  logic             out_credit;
  logic             retire;
  pass_t            cur_pass;
  logic [1:0]       cur_index;
  logic             early_read;
  logic             early_first;
  logic             next_first;
  logic             row_valid;
  logic [V_LANES-1:0][16:0] row_data;
  logic [1:0]       row_index;
  logic             row_first;
  logic             row_pass_end;
  logic             row_block_end;
  logic [2:0]       row_beat_lane;
  logic             row_narrow;

  cmc_vside #(.OUT_BEATS(OUTPUT_BEATS)) u_vside (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .bcast(vside_bcast),
    .bank_written_tog(bank_written_tog_piped),
    .tpr_en(tpr_en),
    .tpr_bank(tpr_bank),
    .tpr_addr(tpr_addr),
    .tpr_valid(tpr_valid),
    .tpr_data(tpr_data),
    .vq_credit_ret(vq_credit_ret),
    .tile_ret_valid(tile_ret_valid),
    .tile_ret_bank(tile_ret_bank),
    .tile_ret_count(tile_ret_count),
    .out_credit(out_credit),
    .retire(retire),
    .cur_pass(cur_pass),
    .cur_index(cur_index),
    .early_read(early_read),
    .early_first(early_first),
    .next_first(next_first),
    .row_valid(row_valid),
    .row_data(row_data),
    .row_index(row_index),
    .row_first(row_first),
    .row_pass_end(row_pass_end),
    .row_block_end(row_block_end),
    .row_beat_lane(row_beat_lane),
    .row_narrow(row_narrow)
  );

  // WEIGHTING
  logic            weighted_valid;
  logic [V_LANES-1:0][9:0] weighted_data;
  logic [2:0]      weighted_beat_lane;
  logic            weighted_last;
  logic [7:0]      weighted_tag;

  cmc_weight u_weight (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .cur_pass(cur_pass),
    .cur_index(cur_index),
    .early_read(early_read),
    .early_first(early_first),
    .next_first(next_first),
    .row_valid(row_valid),
    .row_data(row_data),
    .row_index(row_index),
    .row_first(row_first),
    .row_pass_end(row_pass_end),
    .row_block_end(row_block_end),
    .row_beat_lane(row_beat_lane),
    .row_narrow(row_narrow),
    .out_valid(weighted_valid),
    .out_data(weighted_data),
    .out_beat_lane(weighted_beat_lane),
    .out_last(weighted_last),
    .out_tag(weighted_tag),
    .retire(retire)
  );

  // OUTPUT PACKER
  cmc_packer #(.BEATS(OUTPUT_BEATS)) u_packer (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(weighted_valid),
    .in_data(weighted_data),
    .in_beat_lane(weighted_beat_lane),
    .in_last(weighted_last),
    .in_tag(weighted_tag),
    .credit_ret(out_credit),
    .pred_tvalid(pred_tvalid),
    .pred_tready(pred_tready),
    .pred_tdata(pred_tdata),
    .pred_tlast(pred_tlast),
    .pred_tuser(pred_tuser),
    .block_done(block_done)
  );

  // BUSY
  assign busy = sch_cmd_valid || win_cmd_valid || scheduler_busy || pred_tvalid;

endmodule
