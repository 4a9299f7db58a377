// Point FIFO from the point stream into the core: eight entries of 130 bits
// in flip-flops, each loaded through its own clock gate, with Gray pointers
// crossed by two-flop synchronizers. The write side is closed, waiting for a
// pt_first, or in a frame, and control opens and closes it with toggles. A
// reset of either side is sent to the other as a request and acknowledge
// handshake. The write pointer is cleared only once the read side is held,
// so that the read side never sees it jump.
module hpm_point_fifo (
  input  logic         pt_clk,
  input  logic         pt_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         pt_valid,
  output logic         pt_ready,
  input  logic [127:0] pt_data,
  input  logic         pt_first,
  input  logic         pt_last,
  output logic         rd_valid,
  output logic [127:0] rd_data,
  output logic         rd_first,
  output logic         rd_last,
  input  logic         rd_pop,
  input  logic         open_toggle,
  input  logic         close_toggle,
  output logic         close_ack_toggle,
  output logic         close_idle,
  output logic         point_reset
);

  localparam int DEPTH = 8;
  localparam int INDEX_BITS = 3;
  localparam int WORD_BITS = 130;

  typedef enum logic [1:0] {
    CLOSED = 2'd0,
    WAITING = 2'd1,
    IN_FRAME = 2'd2
  } write_state_t;

  // write side
  logic                    pt_local_reset;
  logic                    pt_armed;
  logic                    pt_request;
  logic                    pt_cleared;
  logic                    pt_acknowledge;
  logic                    pt_hold;
  logic                    pt_pointer_clear;
  logic                    core_request_at_pt;
  logic                    core_acknowledge_at_pt;
  logic                    open_at_pt;
  logic                    close_at_pt;
  logic                    open_previous;
  logic                    close_previous;
  logic                    open_event;
  logic                    close_event;
  logic                    close_answer;
  logic                    answer_idle;
  write_state_t            write_state;
  write_state_t            state_next;
  logic                    first_accepted;
  logic                    first_next;
  logic                    transfer;
  logic                    frame_start;
  logic                    write_enable;
  logic [INDEX_BITS:0]     write_binary;
  logic [INDEX_BITS:0]     write_binary_next;
  logic [INDEX_BITS:0]     write_gray;
  logic [INDEX_BITS:0]     write_gray_next;
  logic [INDEX_BITS:0]     read_gray_at_pt;
  logic                    full_next;
  logic [DEPTH-1:0]        entry_write;
  logic [DEPTH-1:0]        entry_clock;
  logic [WORD_BITS-1:0]    storage [DEPTH];

  // read side
  logic                    core_local_reset;
  logic                    core_armed;
  logic                    core_request;
  logic                    core_acknowledge;
  logic                    core_hold;
  logic                    pt_request_at_core;
  logic                    pt_acknowledge_at_core;
  logic                    pop;
  logic [INDEX_BITS:0]     read_binary;
  logic [INDEX_BITS:0]     read_binary_next;
  logic [INDEX_BITS:0]     read_gray;
  logic [INDEX_BITS:0]     write_gray_at_core;

  // crossings into the write side
  hpm_sync #(
    .WIDTH(2)
  ) core_reset_sync (
    .clk(pt_clk),
    .data_in({core_request, core_acknowledge}),
    .data_out({core_request_at_pt, core_acknowledge_at_pt})
  );

  hpm_sync #(
    .WIDTH(INDEX_BITS + 1)
  ) read_pointer_sync (
    .clk(pt_clk),
    .data_in(read_gray),
    .data_out(read_gray_at_pt)
  );

  // Both toggles share one synchronizer. Control never flips them in the
  // same cycle, so a close is never seen ahead of the open before it.
  hpm_sync #(
    .WIDTH(2)
  ) toggle_sync (
    .clk(pt_clk),
    .data_in({close_toggle, open_toggle}),
    .data_out({close_at_pt, open_at_pt})
  );

  // crossings into the read side
  hpm_sync #(
    .WIDTH(2)
  ) pt_reset_sync (
    .clk(core_clk),
    .data_in({pt_request, pt_acknowledge}),
    .data_out({pt_request_at_core, pt_acknowledge_at_core})
  );

  hpm_sync #(
    .WIDTH(INDEX_BITS + 1)
  ) write_pointer_sync (
    .clk(core_clk),
    .data_in(write_gray),
    .data_out(write_gray_at_core)
  );

  // The answer flag changes one pt_clk cycle before the answer toggle, so
  // the flag is settled whenever the core sees the toggle move.
  hpm_sync #(
    .WIDTH(2)
  ) answer_sync (
    .clk(core_clk),
    .data_in({answer_idle, close_answer}),
    .data_out({close_idle, close_ack_toggle})
  );

  // write side reset handshake
  assign pt_local_reset = ~pt_rst_n;
  assign pt_hold = pt_local_reset | pt_armed | pt_request | core_request_at_pt;
  assign pt_pointer_clear = core_request_at_pt | pt_request & core_acknowledge_at_pt;

  // A new request waits until the acknowledge of the previous one has
  // fallen, so that only a fresh acknowledge can end it.
  always_ff @(posedge pt_clk) begin
    if (pt_request) begin
      pt_armed <= 1'b0;
      pt_request <= pt_local_reset | ~(core_acknowledge_at_pt & pt_cleared);
    end else if (pt_armed | pt_local_reset) begin
      pt_armed <= core_acknowledge_at_pt;
      pt_request <= ~core_acknowledge_at_pt;
    end
  end

  // The acknowledge waits for the end of this side's own reset, which also
  // gives the handshake a known state after power-up.
  always_ff @(posedge pt_clk) begin
    pt_cleared <= pt_request & core_acknowledge_at_pt;
    pt_acknowledge <= core_request_at_pt & ~pt_local_reset;
  end

  // open and close requests
  assign open_event = open_at_pt != open_previous;
  assign close_event = close_at_pt != close_previous;

  always_ff @(posedge pt_clk) begin
    open_previous <= open_at_pt;
    close_previous <= close_at_pt;
    close_answer <= close_previous;
  end

  // write side states
  assign transfer = pt_valid & pt_ready & ~pt_hold;
  assign frame_start = transfer & pt_first & write_state == WAITING;
  assign write_enable = frame_start | transfer & write_state == IN_FRAME;

  always_comb begin
    state_next = write_state;
    first_next = first_accepted;
    if (open_event && write_state == CLOSED) begin
      state_next = WAITING;
      first_next = 1'b0;
    end
    if (frame_start) begin
      first_next = 1'b1;
      if (pt_last) begin
        state_next = CLOSED;
      end else begin
        state_next = IN_FRAME;
      end
    end
    if (transfer && write_state == IN_FRAME && (pt_first || pt_last)) begin
      state_next = CLOSED;
    end
    if (close_event && state_next == WAITING) begin
      state_next = CLOSED;
    end
  end

  // write pointer
  assign write_binary_next = write_binary + {{INDEX_BITS{1'b0}}, write_enable};
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);
  assign full_next = write_gray_next == {~read_gray_at_pt[INDEX_BITS:INDEX_BITS-1], read_gray_at_pt[INDEX_BITS-2:0]};

  always_ff @(posedge pt_clk) begin
    if (pt_hold) begin
      write_state <= CLOSED;
      first_accepted <= 1'b0;
      pt_ready <= 1'b0;
    end else begin
      write_state <= state_next;
      first_accepted <= first_next;
      pt_ready <= state_next != CLOSED && !full_next;
    end
  end

  // The answer flag has no reset, so that it never moves together with
  // the answer toggle, not even when a reset follows the close.
  always_ff @(posedge pt_clk) begin
    if (close_event && !pt_hold) begin
      answer_idle <= ~first_next;
    end
  end

  always_ff @(posedge pt_clk) begin
    if (pt_pointer_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
    end
  end

  // storage
  for (genvar index = 0; index < DEPTH; index++) begin : entry
    logic [WORD_BITS-1:0] word;

    assign entry_write[index] = write_enable && write_binary[INDEX_BITS-1:0] == index;

    hpm_clock_gate gate (
      .clk(pt_clk),
      .enable(entry_write[index]),
      .test_mode(test_mode),
      .gated_clk(entry_clock[index])
    );

    always_ff @(posedge entry_clock[index]) begin
      word <= {pt_last, pt_first, pt_data};
    end

    assign storage[index] = word;
  end

  // read side reset handshake
  assign core_local_reset = ~core_rst_n;
  assign core_hold = core_local_reset | core_armed | core_request | pt_request_at_core;

  // Toggles that reach a held write side are dropped. The write side
  // leaves reset before the read side or sees the read side's request fall
  // before any later toggle, so control may flip a toggle whenever this is low.
  assign point_reset = core_hold;

  always_ff @(posedge core_clk) begin
    if (core_request) begin
      core_armed <= 1'b0;
      core_request <= core_local_reset | ~pt_acknowledge_at_core;
    end else if (core_armed | core_local_reset) begin
      core_armed <= pt_acknowledge_at_core;
      core_request <= ~pt_acknowledge_at_core;
    end
  end

  always_ff @(posedge core_clk) begin
    core_acknowledge <= pt_request_at_core & ~core_local_reset;
  end

  // read pointer
  assign rd_valid = ~core_hold & read_gray != write_gray_at_core;
  assign pop = rd_pop & rd_valid;
  assign read_binary_next = read_binary + {{INDEX_BITS{1'b0}}, pop};

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // The entry under the read pointer was written at least two core_clk
  // cycles before the write pointer showed it, and stays until it is popped.
  assign {rd_last, rd_first, rd_data} = storage[read_binary[INDEX_BITS-1:0]];

endmodule
