// Command port, legality check and the command queue shared by the scheduler and the window sequencer.
module cmc_cmd_intake
  import cmc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // COMMAND PORT
  input  logic        cmd_valid,
  output logic        cmd_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [95:0] cmd_data,         // bits 95:80 are reserved
  // verilator lint_on UNUSEDSIGNAL

  // MODE SET
  input  mode_t       mode,
  input  logic        mode_valid,

  // SCHEDULER READ PORT
  output logic        sch_valid,
  output cmd_t        sch_cmd,
  input  logic        sch_pop,

  // WINDOW SEQUENCER READ PORT
  output logic        win_valid,
  output cmd_t        win_cmd,
  input  logic        win_pop,

  // STATISTICS
  output logic        stat_accept,
  output logic        stat_error
);

  localparam int INDEX_WIDTH = (CMDQ_DEPTH > 1) ? $clog2(CMDQ_DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(CMDQ_DEPTH + 1);
  localparam logic [COUNT_WIDTH-1:0] DEPTH = COUNT_WIDTH'(CMDQ_DEPTH);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(CMDQ_DEPTH - 1);

  // CAPTURE REGISTER
  // The data is taken whenever ready is high, which keeps the late command valid off the 80 load enables.
  // Ready is only high while the register is empty or leaving.
  logic        accept;
  logic        held_valid;
  logic        held_first;      // first cycle of a command in the register
  logic [79:0] held_data;
  mode_t       held_mode;
  logic        held_leave;
  logic        held_valid_next;

  assign accept = cmd_valid && cmd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      held_first <= 1'b0;
      held_data <= '0;
      held_mode <= '0;
    end else begin
      held_valid <= held_valid_next;
      held_first <= accept;
      if (cmd_ready) begin
        held_data <= cmd_data[79:0];
        held_mode <= mode;
      end
    end
  end

  // DECODE
  cmd_t decoded;

  always_comb begin
    decoded.tag = held_data[7:0];
    decoded.standard = held_mode.standard;
    decoded.bd10 = held_mode.bd10;
    decoded.chroma = held_data[8];
    decoded.bi = held_data[9];
    decoded.weighted = held_data[10];
    decoded.width = {1'b0, held_data[16:11]} + 7'd1;
    decoded.height = {1'b0, held_data[22:17]} + 7'd1;
    decoded.frac_x0 = held_data[26:23];
    decoded.frac_y0 = held_data[30:27];
    decoded.frac_x1 = held_data[34:31];
    decoded.frac_y1 = held_data[38:35];
    decoded.filt_x = held_data[40:39];
    decoded.filt_y = held_data[42:41];
    decoded.denom = held_data[45:43];
    decoded.w0 = held_data[54:46];
    decoded.w1 = held_data[63:55];
    decoded.o0 = held_data[71:64];
    decoded.o1 = held_data[79:72];
  end

  // LEGALITY
  // A side above 64 cannot be coded in the 6-bit size fields, so only odd and short sides are checked.
  logic [3:0] frac_limit;
  logic       side_odd;
  logic       side_short;
  logic       frac_l0_bad;
  logic       frac_l1_bad;
  logic       legal;

  always_comb begin
    if (held_mode.standard == STD_HEVC || held_mode.standard == STD_H264) begin
      frac_limit = decoded.chroma ? 4'd7 : 4'd3;
    end else begin
      frac_limit = 4'd15;
    end
  end

  assign side_odd = !held_data[11] || !held_data[17];
  assign side_short = !decoded.chroma && (held_data[16:11] < 6'd3 || held_data[22:17] < 6'd3);
  assign frac_l0_bad = decoded.frac_x0 > frac_limit || decoded.frac_y0 > frac_limit;
  assign frac_l1_bad = decoded.bi && (decoded.frac_x1 > frac_limit || decoded.frac_y1 > frac_limit);
  assign legal = !side_odd && !side_short && !frac_l0_bad && !frac_l1_bad;

  // QUEUE OCCUPANCY
  // Each reader counts the entries it has not yet popped. An entry is freed once both have popped it,
  // so the larger count is the occupancy.
  cmd_t                   entries [CMDQ_DEPTH];
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] sch_index;
  logic [INDEX_WIDTH-1:0] win_index;
  logic [COUNT_WIDTH-1:0] sch_count;
  logic [COUNT_WIDTH-1:0] win_count;
  logic [COUNT_WIDTH-1:0] occupancy;
  logic [COUNT_WIDTH-1:0] sch_count_next;
  logic [COUNT_WIDTH-1:0] win_count_next;
  logic [COUNT_WIDTH-1:0] occupancy_next;
  logic                   write;

  assign occupancy = (sch_count > win_count) ? sch_count : win_count;
  assign write = held_valid && legal && occupancy < DEPTH;
  assign held_leave = held_valid && (!legal || occupancy < DEPTH);

  always_comb begin
    sch_count_next = sch_count;
    win_count_next = win_count;
    if (write) begin
      sch_count_next = sch_count_next + COUNT_WIDTH'(1);
      win_count_next = win_count_next + COUNT_WIDTH'(1);
    end
    if (sch_pop) begin
      sch_count_next = sch_count_next - COUNT_WIDTH'(1);
    end
    if (win_pop) begin
      win_count_next = win_count_next - COUNT_WIDTH'(1);
    end
  end

  assign occupancy_next = (sch_count_next > win_count_next) ? sch_count_next : win_count_next;
  assign held_valid_next = accept || (held_valid && !held_leave);

  // QUEUE
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      sch_index <= '0;
      win_index <= '0;
      sch_count <= '0;
      win_count <= '0;
    end else begin
      sch_count <= sch_count_next;
      win_count <= win_count_next;
      if (write) begin
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + INDEX_WIDTH'(1);
      end
      if (sch_pop) begin
        sch_index <= (sch_index == LAST_INDEX) ? '0 : sch_index + INDEX_WIDTH'(1);
      end
      if (win_pop) begin
        win_index <= (win_index == LAST_INDEX) ? '0 : win_index + INDEX_WIDTH'(1);
      end
    end
  end

  // The entry at the write index is free whenever the queue is not full. It is loaded without waiting
  // for the legality result, which only moves the write index, to keep that result off the entry enables.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < CMDQ_DEPTH; i++) begin
        entries[i] <= '0;
      end
    end else if (held_valid && occupancy < DEPTH) begin
      entries[write_index] <= decoded;
    end
  end

  assign sch_valid = sch_count != '0;
  assign sch_cmd = entries[sch_index];
  assign win_valid = win_count != '0;
  assign win_cmd = entries[win_index];

  // READY AND STATISTICS
  // Ready is decided a cycle ahead: the capture register must be free, or able to move into the queue,
  // in the cycle of the next transfer. Both counts are taken in a command's first cycle in the capture
  // register, since a legal command can wait there for the queue without bound.
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_ready <= 1'b0;
      stat_accept <= 1'b0;
      stat_error <= 1'b0;
    end else begin
      cmd_ready <= mode_valid && (!held_valid_next || occupancy_next < DEPTH);
      stat_accept <= held_first && legal;
      stat_error <= held_valid && !legal;
    end
  end

  // ASSERTIONS
  sch_pop_when_valid : assert property (@(posedge clk) disable iff (rst !== 1'b0) sch_pop |-> sch_valid);
  win_pop_when_valid : assert property (@(posedge clk) disable iff (rst !== 1'b0) win_pop |-> win_valid);
  capture_free_when_ready : assert property (@(posedge clk) disable iff (rst !== 1'b0) cmd_ready |-> !held_valid || held_leave);
  occupancy_bound : assert property (@(posedge clk) disable iff (rst !== 1'b0) occupancy <= DEPTH);

endmodule
