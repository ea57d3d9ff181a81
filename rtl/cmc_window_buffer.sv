// Reference window intake into the four window SRAMs, with the read port of the horizontal pass.
module cmc_window_buffer
  import cmc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // REFERENCE STREAM
  input  logic         ref_tvalid,
  output logic         ref_tready,
  input  logic [127:0] ref_tdata,
  input  logic         ref_tlast,

  // WINDOW PORT OF THE COMMAND QUEUE
  input  logic         win_cmd_valid,
  input  cmd_t         win_cmd,
  output logic         win_cmd_pop,

  // FILL TOGGLES, INDEX {LIST, SLOT}
  output logic [3:0]   win_fill_tog,

  // READ PORT AND SLOT RELEASE
  input  logic         win_rd_en,
  input  logic [1:0]   win_rd_sel,
  input  logic [7:0]   win_rd_addr,
  output logic [127:0] win_rd_data,
  input  logic         win_release,
  input  logic [1:0]   win_release_sel,

  // FRAMING CHECK
  output logic         window_error
);

  // Read timing: win_rd_data holds the word addressed by win_rd_en in cycle t during cycle t + 3
  // (request register, macro read, output register).

  // WINDOW SEQUENCE
  logic       active;
  logic       bipred;
  logic [4:0] windows_left;
  logic       window_list;
  logic [1:0] next_slot;
  logic [3:0] slot_full;
  logic [1:0] target;
  logic [7:0] write_addr;
  logic       transfer;
  logic       window_end;
  logic [2:0] blocks_x;
  logic [2:0] blocks_y;
  logic [4:0] sub_blocks;

  assign target = {window_list, next_slot[window_list]};
  assign transfer = ref_tvalid && ref_tready;
  assign window_end = transfer && ref_tlast;
  assign win_cmd_pop = !active && win_cmd_valid;
  assign blocks_x = 3'((win_cmd.width + 7'd15) >> 4);
  assign blocks_y = 3'((win_cmd.height + 7'd15) >> 4);
  assign sub_blocks = 5'(blocks_x) * 5'(blocks_y);

  // Command fields the window sequence never reads.
  logic unused_fields;

  assign unused_fields = ^{win_cmd.tag, win_cmd.weighted,
                           win_cmd.frac_x0, win_cmd.frac_y0, win_cmd.frac_x1, win_cmd.frac_y1,
                           win_cmd.filt_x, win_cmd.filt_y, win_cmd.denom, win_cmd.w0, win_cmd.w1,
                           win_cmd.o0, win_cmd.o1};

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      bipred <= 1'b0;
      windows_left <= '0;
      window_list <= 1'b0;
      next_slot <= '0;
      write_addr <= '0;
      ref_tready <= 1'b0;
    end else begin
      ref_tready <= active && !slot_full[target] && !window_end;

      if (win_cmd_pop) begin
        active <= 1'b1;
        bipred <= win_cmd.bi;
        windows_left <= win_cmd.bi ? (sub_blocks << 1) - 5'd1 : sub_blocks - 5'd1;
        window_list <= 1'b0;
      end

      // Beats past the 256th overwrite the last word, so an overlong window never hangs the stream.
      if (transfer) begin
        write_addr <= (write_addr == 8'hff) ? write_addr : write_addr + 8'd1;
      end

      if (window_end) begin
        write_addr <= '0;
        next_slot[window_list] <= !next_slot[window_list];
        window_list <= bipred && !window_list;
        windows_left <= windows_left - 5'd1;
        if (windows_left == '0) begin
          active <= 1'b0;
        end
      end
    end
  end

  // FRAMING CHECK
  cmc_window_check u_window_check (
    .clk(clk),
    .rst(rst),
    .win_cmd_pop(win_cmd_pop),
    .standard(win_cmd.standard),
    .chroma(win_cmd.chroma),
    .cmd_bd10(win_cmd.bd10),
    .width(win_cmd.width),
    .height(win_cmd.height),
    .bipred(bipred),
    .window_list(window_list),
    .window_end(window_end),
    .write_addr(write_addr),
    .window_error(window_error)
  );

  // SLOT OCCUPANCY
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full <= '0;
    end else begin
      if (win_release) begin
        slot_full[win_release_sel] <= 1'b0;
      end
      if (window_end) begin
        slot_full[target] <= 1'b1;
      end
    end
  end

  // SRAM REQUEST REGISTERS
  logic [3:0]        sram_ce;
  logic [3:0]        sram_we;
  logic [7:0]        sram_addr [4];
  logic [127:0]      sram_wdata;
  logic [127:0]      sram_rdata [4];
  logic [3:0]        read_done;
  logic [127:0]      read_word [4];
  logic              fill_pending;
  logic [1:0]        fill_slot;
  logic [1:0]        read_sel [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= '0;
      sram_we <= '0;
      read_done <= '0;
      fill_pending <= 1'b0;
      fill_slot <= '0;
      win_fill_tog <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        sram_ce[i] <= (transfer && target == 2'(i)) || (win_rd_en && win_rd_sel == 2'(i));
        sram_we[i] <= transfer && target == 2'(i);
      end
      read_done <= sram_ce & ~sram_we;
      fill_pending <= window_end;
      fill_slot <= target;
      if (fill_pending) begin
        win_fill_tog[fill_slot] <= !win_fill_tog[fill_slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      sram_addr[i] <= (transfer && target == 2'(i)) ? write_addr : win_rd_addr;
    end
    if (transfer) begin
      sram_wdata <= ref_tdata;
    end
    read_sel[0] <= win_rd_sel;
    read_sel[1] <= read_sel[0];
    read_sel[2] <= read_sel[1];
  end

  // MACROS AND READ REGISTERS
  for (genvar i = 0; i < 4; i++) begin : g_sram
    cmc_sram_256x128 u_sram (
      .clk    (clk),
      .test_en(scan_en),
      .ce     (sram_ce[i]),
      .we     (sram_we[i]),
      .addr   (sram_addr[i]),
      .wdata  (sram_wdata),
      .rdata  (sram_rdata[i])
    );

    always_ff @(posedge clk) begin
      if (read_done[i]) begin
        read_word[i] <= sram_rdata[i];
      end
    end
  end

  assign win_rd_data = read_word[read_sel[2]];

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(transfer && win_rd_en && target == win_rd_sel))
        else $error("window SRAM %0d read and written in one cycle", target);
      assert (!(win_release && window_end && win_release_sel == target))
        else $error("slot %0d released while it completes", target);
    end
  end

endmodule
