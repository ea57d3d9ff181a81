// Register ring node that answers or forwards two-word frames with a fixed latency.
module cmc_ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [15:0] reg_write_data,
  input  logic [15:0] reg_read_data
);

  // RUN STATES
  typedef enum logic [1:0] {
    WAIT_HEADER,
    HAVE_HEADER,
    HAVE_DATA,
    DISCARD
  } run_state_t;

  run_state_t  state;
  logic [15:0] header;
  logic [15:0] data;

  // HEADER FIELDS
  logic        answered;
  logic [3:0]  hop_count;
  logic        write;
  logic        local_request;
  logic        run_complete;
  logic [15:0] forward_header;

  assign answered = header[15];
  assign hop_count = header[14:11];
  assign write = header[10];
  assign local_request = !answered && (hop_count == 4'd0);
  assign run_complete = (state == HAVE_DATA) && !ring_in_valid;

  always_comb begin
    forward_header = header;
    if (local_request) begin
      forward_header[15] = 1'b1;
    end else if (!answered) begin
      forward_header[14:11] = hop_count - 4'd1;
    end
  end

  // REGISTER ACCESS
  assign reg_write = run_complete && local_request && write;
  assign reg_address = header[7:0];
  assign reg_write_data = data;

  // RUN TRACKING
  // The input is watched during reset too. A word that arrives in the last cycle of a
  // reset sends the node to DISCARD, so the tail of a frame cut by the reset is never
  // taken as a header.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ring_in_valid ? DISCARD : WAIT_HEADER;
    end else begin
      case (state)
        WAIT_HEADER: begin
          if (ring_in_valid) begin
            state <= HAVE_HEADER;
          end
        end
        HAVE_HEADER: begin
          if (ring_in_valid) begin
            state <= HAVE_DATA;
          end else begin
            state <= WAIT_HEADER;
          end
        end
        HAVE_DATA: begin
          if (ring_in_valid) begin
            state <= DISCARD;
          end else begin
            state <= WAIT_HEADER;
          end
        end
        default: begin
          if (!ring_in_valid) begin
            state <= WAIT_HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT_HEADER && ring_in_valid) begin
      header <= ring_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (state == HAVE_HEADER && ring_in_valid) begin
      data <= ring_in_data;
    end
  end

  // OUTPUT
  // A frame leaves only once the idle cycle after its data word has been seen, so a run of three or more
  // words is dropped whole. The header leaves the cycle after that idle cycle and the data word follows.
  logic        send_data;
  logic [15:0] answer;

  always_ff @(posedge clk) begin
    if (rst) begin
      send_data <= 1'b0;
      answer <= '0;
    end else begin
      send_data <= run_complete;
      if (run_complete) begin
        answer <= (local_request && !write) ? reg_read_data : data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (run_complete) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= forward_header;
    end else if (send_data) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= answer;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end
  end

endmodule
