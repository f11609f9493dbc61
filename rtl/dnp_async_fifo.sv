// Input stream FIFO from clk_in to clk_core with a clear handshake.
module dnp_async_fifo (
  // WRITE SIDE
  input  logic        clk_in,
  input  logic        in_rst,             // clk_in reset, asynchronous assertion
  input  logic        core_rst_in,        // core reset in clk_in, asynchronous assertion
  input  logic [63:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // READ SIDE
  input  logic        clk_core,
  input  logic        rst,
  input  logic        in_rst_core,        // input reset seen in clk_core
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic [1:0]  head_user,
  output logic        head_last,
  input  logic        head_pop
);

  localparam int DEPTH = 8;
  localparam int WIDTH = 67;

  typedef enum logic [1:0] {
    CLEAR_REQUEST,
    CLEAR_HOLD,
    CLEAR_RELEASE,
    CLEAR_DONE
  } clear_state_t;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  logic [WIDTH-1:0] mem_q [DEPTH];

  // WRITE SIDE
  clear_state_t clear_state_q;
  clear_state_t clear_state_next;
  logic         clear_request_q;
  logic         hold_count_q;
  logic [3:0]   write_bin_q;
  logic [3:0]   write_gray_q;
  logic [3:0]   read_gray_in;         // read pointer synchronized to clk_in
  logic         clear_ack_in;
  logic         tready_q;
  logic         write;
  logic [3:0]   write_bin_next;
  logic [3:0]   used_next;
  logic         full_next;

  assign write = s_axis_tvalid & tready_q;

  always_comb begin
    clear_state_next = clear_state_q;
    if (in_rst || core_rst_in) begin
      clear_state_next = CLEAR_REQUEST;
    end else begin
      case (clear_state_q)
        CLEAR_REQUEST: begin
          if (clear_ack_in) begin
            clear_state_next = CLEAR_HOLD;
          end
        end
        CLEAR_HOLD: begin
          if (hold_count_q) begin
            clear_state_next = CLEAR_RELEASE;
          end
        end
        CLEAR_RELEASE: begin
          if (!clear_ack_in) begin
            clear_state_next = CLEAR_DONE;
          end
        end
        default: begin
          clear_state_next = CLEAR_DONE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_in) begin
    if (in_rst) begin
      clear_state_q   <= CLEAR_REQUEST;
      clear_request_q <= 1'b1;
      hold_count_q    <= 1'b0;
    end else begin
      clear_state_q   <= clear_state_next;
      clear_request_q <= (clear_state_next == CLEAR_REQUEST) || (clear_state_next == CLEAR_HOLD);
      hold_count_q    <= (clear_state_q == CLEAR_HOLD) && !hold_count_q;
    end
  end

  // The pointer is cleared only when the read side has acknowledged, so the
  // read side never sees it jump. A reset alone leaves it to the handshake.
  always_ff @(posedge clk_in) begin
    if ((clear_state_q == CLEAR_REQUEST) && (clear_state_next == CLEAR_HOLD)) begin
      write_bin_q  <= '0;
      write_gray_q <= '0;
    end else if (write) begin
      write_bin_q  <= write_bin_q + 4'd1;
      write_gray_q <= to_gray(write_bin_q + 4'd1);
    end
  end

  always_ff @(posedge clk_in) begin
    if (write) begin
      mem_q[write_bin_q[2:0]] <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
    end
  end

  assign write_bin_next = write ? write_bin_q + 4'd1 : write_bin_q;
  assign used_next = write_bin_next - from_gray(read_gray_in);
  assign full_next = used_next == 4'd8;

  // Port register cleared asynchronously by either reset synchronizer.
  logic tready_clear;

  assign tready_clear = in_rst | core_rst_in;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk_in or posedge tready_clear) begin
    if (tready_clear) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= (clear_state_next == CLEAR_DONE) && !full_next;
    end
  end

  /* verilator lint_on SYNCASYNCNET */

  assign s_axis_tready = tready_q;

  // CROSSINGS
  logic [3:0] write_gray_core;
  logic       clear_request_core;
  logic       clear_ack_q;
  logic [3:0] read_gray_q;

  for (genvar i = 0; i < 4; i++) begin : g_gray_sync
    dnp_sync u_write_gray (
      .clk (clk_core),
      .rst (1'b0),
      .d   (write_gray_q[i]),
      .q   (write_gray_core[i])
    );

    dnp_sync u_read_gray (
      .clk (clk_in),
      .rst (1'b0),
      .d   (read_gray_q[i]),
      .q   (read_gray_in[i])
    );
  end

  dnp_sync u_clear_request (
    .clk (clk_core),
    .rst (1'b0),
    .d   (clear_request_q),
    .q   (clear_request_core)
  );

  dnp_sync u_clear_ack (
    .clk (clk_in),
    .rst (1'b0),
    .d   (clear_ack_q),
    .q   (clear_ack_in)
  );

  // READ SIDE
  logic       read_hold;
  logic       read_blocked_q;
  logic       read_stop;
  logic [3:0] read_bin_q;
  logic       read;
  logic       head_valid_q;

  assign read_hold = rst || in_rst_core;
  assign read_stop = read_hold || read_blocked_q || clear_request_core || clear_ack_q;

  // The acknowledge stays high for as long as this side is in reset, so the
  // write side cannot finish the handshake and raise tready before then.
  always_ff @(posedge clk_core) begin
    if (rst) begin
      clear_ack_q <= 1'b1;
    end else begin
      clear_ack_q <= clear_request_core || (clear_ack_q && in_rst_core);
    end
  end

  // Reads resume only at the end of a handshake that follows the reset.
  always_ff @(posedge clk_core) begin
    if (read_hold) begin
      read_blocked_q <= 1'b1;
    end else if (clear_ack_q && !clear_request_core) begin
      read_blocked_q <= 1'b0;
    end
  end

  assign read = !read_stop && (read_gray_q != write_gray_core) && (!head_valid_q || head_pop);

  always_ff @(posedge clk_core) begin
    if (read_hold || clear_request_core) begin
      read_bin_q  <= '0;
      read_gray_q <= '0;
    end else if (read) begin
      read_bin_q  <= read_bin_q + 4'd1;
      read_gray_q <= to_gray(read_bin_q + 4'd1);
    end
  end

  // HEAD REGISTER
  always_ff @(posedge clk_core) begin
    if (read_stop) begin
      head_valid_q <= 1'b0;
    end else if (read) begin
      head_valid_q <= 1'b1;
    end else if (head_pop) begin
      head_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (read) begin
      {head_last, head_user, head_data} <= mem_q[read_bin_q[2:0]];
    end
  end

  assign head_valid = head_valid_q;

  // ASSERTIONS
  assert property (@(posedge clk_core) disable iff (rst) !head_pop || head_valid_q);

endmodule
