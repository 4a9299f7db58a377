// We step through the frame phases (idle, clear, accumulate, drain, normalize,
// evaluate) and copy the committed settings into the shadow registers early in
// every clear. In accumulate we open the point FIFO's write side, pop the FIFO
// and judge each point at the scatter input by its frame markers, and we close
// the write side again when a commit or a falling ENABLE meets a block that is
// still waiting for its frame.
module hpm_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enable,
  input  logic        commit_toggle,
  input  logic [15:0] committed_origin_x,
  input  logic [15:0] committed_origin_y,
  input  logic [15:0] committed_cell_size,
  input  logic [15:0] committed_ref_z,
  input  logic [23:0] committed_var_floor,
  input  logic [4:0]  committed_weight_shift,
  input  logic [15:0] committed_rock_height,
  input  logic [15:0] committed_slope_limit,

  output logic [2:0]  status_phase,
  output logic        abort_event,
  output logic        copy_event,
  output logic        copied_commit,
  output logic [15:0] frame_count,
  output logic [15:0] drop_count,
  output logic [15:0] abort_count,

  output logic [15:0] origin_x,
  output logic [15:0] origin_y,
  output logic [15:0] cell_size,
  output logic [15:0] ref_z,
  output logic [23:0] var_floor,
  output logic [4:0]  weight_shift,
  output logic [15:0] rock_height,
  output logic [15:0] slope_limit,

  output logic        open_toggle,
  output logic        close_toggle,
  input  logic        close_ack_toggle,
  input  logic        close_idle,
  input  logic        point_reset,
  input  logic        fifo_valid,
  input  logic        fifo_first,
  output logic        fifo_pop,

  output logic        div_start,
  input  logic        div_done,

  input  logic        scatter_valid,
  input  logic        scatter_first,
  input  logic        scatter_last,
  input  logic        scatter_in_grid,
  output logic        scatter_accept,
  input  logic        lanes_busy,

  output logic [2:0]  phase_code,
  output logic        clear_write,
  output logic [8:0]  clear_address,

  output logic        normalize_start,
  input  logic        normalize_done,
  output logic        evaluate_start,
  input  logic        evaluate_done,
  input  logic        map_busy,

  output logic        propagate_clock_enable,
  output logic        bin_clock_enable,
  output logic        normalize_clock_enable,
  output logic        evaluate_clock_enable
);

  typedef enum logic [2:0] {
    IDLE       = 3'd0,
    CLEAR      = 3'd1,
    ACCUMULATE = 3'd2,
    DRAIN      = 3'd3,
    NORMALIZE  = 3'd4,
    EVALUATE   = 3'd5
  } phase_t;

  typedef enum logic [1:0] {
    LINK_CLOSED,
    LINK_OPEN,
    LINK_CLOSING,
    LINK_HELD
  } link_t;

  // Cycle counts
  localparam logic [8:0] COPY_ADDRESS      = 9'd4;
  localparam logic [8:0] PROPAGATE_LEAD    = 9'd504;
  localparam logic [8:0] DIVIDER_END       = 9'd48;
  localparam logic [3:0] DRAIN_CYCLES      = 4'd4;
  localparam logic [3:0] SETTLE_CYCLES     = 4'd12;
  localparam logic [3:0] DIVIDER_CYCLES    = 4'd4;
  localparam logic [3:0] START_CYCLES      = 4'd6;
  localparam logic [3:0] START_AT          = 4'd4;
  localparam int         GATE_HOLD         = 4;

  phase_t     phase;
  phase_t     phase_next;
  link_t      link;
  logic [3:0] timer;
  logic       abandoned;
  logic       in_frame;
  logic       frame_started;
  logic       commit_seen;
  logic       commit_outstanding;
  logic       close_ack_seen;
  logic [5:0] points_in_flight;

  // Handshake edges

  logic commit_arrived;
  logic close_answer;

  assign commit_arrived = commit_toggle ^ commit_seen;
  assign close_answer   = close_ack_toggle ^ close_ack_seen;

  // Point judgement at the scatter input

  logic accumulating;
  logic abort_marker;
  logic frame_end;
  logic point_abandon;
  logic abandon;
  logic counted_abort;
  logic timer_done;

  assign accumulating   = (phase == ACCUMULATE);
  assign scatter_accept = accumulating && scatter_valid && (scatter_first ? !in_frame : in_frame);
  assign abort_marker   = accumulating && scatter_valid && scatter_first && in_frame;
  assign frame_end      = scatter_accept && scatter_last;
  // A point-path reset abandons nothing while the write side is known to be
  // closed and no frame has begun, since the grid is still clean; we then
  // only wait for the reset to end before opening.
  assign point_abandon  = accumulating && point_reset && !frame_end
                          && ((link != LINK_CLOSED) || frame_started || in_frame);
  assign abandon        = abort_marker || point_abandon;
  assign counted_abort  = abort_marker || (point_abandon && frame_started);
  assign timer_done     = (timer == 4'd0);
  assign fifo_pop       = accumulating && fifo_valid;

  // Link to the write side

  // The timer keeps a close at least SETTLE_CYCLES behind the open before it,
  // so the two toggles reach the write side in order through its synchronizer.
  logic copy_from_link;
  logic open_now;
  logic close_now;

  assign copy_from_link = accumulating && (link == LINK_CLOSED) && enable && timer_done && div_done
                          && commit_outstanding;
  assign open_now       = accumulating && (link == LINK_CLOSED) && enable && timer_done && div_done
                          && !commit_outstanding && !point_reset;
  assign close_now      = accumulating && (link == LINK_OPEN) && timer_done && !frame_started
                          && !(fifo_pop && fifo_first) && (commit_outstanding || !enable);

  // Settings copy

  logic copy_now;

  assign copy_now = ((phase == CLEAR) && (clear_address == COPY_ADDRESS)) || copy_from_link;

  // Next phase

  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE: begin
        if (enable) begin
          phase_next = CLEAR;
        end
      end
      CLEAR: begin
        if (clear_address == 9'd511) begin
          phase_next = enable ? ACCUMULATE : IDLE;
        end
      end
      ACCUMULATE: begin
        if (frame_end || abandon) begin
          phase_next = DRAIN;
        end else if ((link == LINK_CLOSED) && !enable) begin
          phase_next = IDLE;
        end
      end
      DRAIN: begin
        if (timer_done && !lanes_busy && (points_in_flight == 6'd0)) begin
          if (!abandoned) begin
            phase_next = NORMALIZE;
          end else begin
            phase_next = enable ? CLEAR : IDLE;
          end
        end
      end
      NORMALIZE: begin
        if (timer_done && normalize_done) begin
          phase_next = EVALUATE;
        end
      end
      EVALUATE: begin
        if (timer_done && evaluate_done) begin
          phase_next = enable ? CLEAR : IDLE;
        end
      end
      default: begin
        phase_next = IDLE;
      end
    endcase
  end

  // Phase, timer and clear counter

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase         <= IDLE;
      timer         <= '0;
      abandoned     <= 1'b0;
      clear_address <= '0;
    end else begin
      phase <= phase_next;

      if (phase == CLEAR) begin
        clear_address <= clear_address + 9'd1;
      end else begin
        clear_address <= '0;
      end

      if (phase_next == DRAIN && phase != DRAIN) begin
        abandoned <= abandon;
      end

      if (phase_next == DRAIN && phase != DRAIN) begin
        timer <= DRAIN_CYCLES;
      end else if ((phase_next == NORMALIZE || phase_next == EVALUATE) && phase_next != phase) begin
        timer <= START_CYCLES;
      end else if (open_now) begin
        timer <= SETTLE_CYCLES;
      end else if (copy_from_link) begin
        timer <= DIVIDER_CYCLES;
      end else if (!timer_done) begin
        timer <= timer - 4'd1;
      end
    end
  end

  // Frame state and write-side link

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link          <= LINK_CLOSED;
      in_frame      <= 1'b0;
      frame_started <= 1'b0;
      open_toggle   <= 1'b0;
      close_toggle  <= 1'b0;
    end else begin
      if (phase_next != ACCUMULATE) begin
        link <= LINK_CLOSED;
      end else if (open_now) begin
        link <= LINK_OPEN;
      end else if (close_now) begin
        link <= LINK_CLOSING;
      end else if ((link == LINK_CLOSING) && close_answer) begin
        link <= close_idle ? LINK_CLOSED : LINK_HELD;
      end

      if (open_now) begin
        open_toggle <= !open_toggle;
      end
      if (close_now) begin
        close_toggle <= !close_toggle;
      end

      if (phase_next != ACCUMULATE) begin
        in_frame      <= 1'b0;
        frame_started <= 1'b0;
      end else begin
        if (scatter_accept && scatter_first) begin
          in_frame <= 1'b1;
        end
        if (fifo_pop && fifo_first) begin
          frame_started <= 1'b1;
        end
      end
    end
  end

  // Points between the FIFO and the scatter input

  // Propagate and bin never drop a point, so counting pops against arrivals
  // tells drain when an abandoned frame's last points have gone by, and the
  // gated units stop with empty pipelines.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      points_in_flight <= '0;
    end else begin
      points_in_flight <= points_in_flight + 6'(fifo_pop) - 6'(scatter_valid);
    end
  end

  // Commit and answer tracking

  // These follow their toggles through reset as well, so a toggle that moved
  // while we were in reset does not look like a fresh commit or answer.
  always_ff @(posedge clk) begin
    commit_seen    <= commit_toggle;
    close_ack_seen <= close_ack_toggle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_outstanding <= 1'b0;
    end else if (copy_now) begin
      commit_outstanding <= 1'b0;
    end else if (commit_arrived) begin
      commit_outstanding <= 1'b1;
    end
  end

  // Shadow settings

  always_ff @(posedge clk) begin
    if (copy_now) begin
      origin_x     <= committed_origin_x;
      origin_y     <= committed_origin_y;
      cell_size    <= committed_cell_size;
      ref_z        <= committed_ref_z;
      var_floor    <= committed_var_floor;
      weight_shift <= committed_weight_shift;
      rock_height  <= committed_rock_height;
      slope_limit  <= committed_slope_limit;
    end
  end

  // Unit starts and events

  // Normalize and evaluate are started a few cycles into their phases, so
  // that their clock gates, which follow the phase register, are open by then.
  logic abort_second;
  logic copy_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      div_start       <= 1'b0;
      normalize_start <= 1'b0;
      evaluate_start  <= 1'b0;
      abort_event     <= 1'b0;
      abort_second    <= 1'b0;
      copy_event      <= 1'b0;
      copy_second     <= 1'b0;
      copied_commit   <= 1'b0;
    end else begin
      div_start       <= copy_now;
      normalize_start <= (phase == NORMALIZE) && (timer == START_AT);
      evaluate_start  <= (phase == EVALUATE) && (timer == START_AT);
      abort_event     <= counted_abort || abort_second;
      abort_second    <= counted_abort;
      copy_event      <= copy_now || copy_second;
      copy_second     <= copy_now;
      if (copy_now) begin
        copied_commit <= commit_toggle;
      end
    end
  end

  // Counters

  // The drop count works one cycle behind the scatter input, to keep its
  // adder off the path that judges the point.
  logic        drop_pending;
  logic        drop_restart;
  logic        drop_latch;
  logic [15:0] drop_running;
  logic [15:0] drop_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_pending <= 1'b0;
      drop_restart <= 1'b0;
      drop_latch   <= 1'b0;
    end else begin
      drop_pending <= scatter_accept && !scatter_in_grid;
      drop_restart <= scatter_accept && scatter_first;
      drop_latch   <= frame_end;
    end
  end

  always_comb begin
    if (drop_restart) begin
      drop_next = 16'(drop_pending);
    end else if (drop_running == 16'hFFFF) begin
      drop_next = drop_running;
    end else begin
      drop_next = drop_running + 16'(drop_pending);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count  <= '0;
      drop_count   <= '0;
      abort_count  <= '0;
      drop_running <= '0;
    end else begin
      if ((phase == EVALUATE) && timer_done && evaluate_done) begin
        frame_count <= frame_count + 16'd1;
      end
      if (counted_abort) begin
        abort_count <= abort_count + 16'd1;
      end
      drop_running <= drop_next;
      if (drop_latch) begin
        drop_count <= drop_next;
      end
    end
  end

  // Status phase

  // Each value is held for at least two cycles so that the register file,
  // which samples on every other core edge, never misses a phase.
  logic status_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_phase <= IDLE;
      status_hold  <= 1'b0;
    end else if (status_hold) begin
      status_hold <= 1'b0;
    end else if (status_phase != phase) begin
      status_phase <= phase;
      status_hold  <= 1'b1;
    end
  end

  // Bank phase and clear

  assign phase_code  = phase;
  assign clear_write = (phase == CLEAR);

  // Clock enables

  // The enables reset to one so that the gated units see the reset, and each
  // stays on for a few cycles after its phases so the units settle. Evaluate
  // also keeps its clock while a map word waits.
  logic [3:0] gate_active;
  logic [3:0] gate_enable;

  assign gate_active[0] = (phase == ACCUMULATE) || (phase == DRAIN)
                          || ((phase == CLEAR) && (clear_address >= PROPAGATE_LEAD));
  assign gate_active[1] = (phase == ACCUMULATE) || (phase == DRAIN)
                          || ((phase == CLEAR) && ((clear_address < DIVIDER_END)
                                                   || (clear_address >= PROPAGATE_LEAD)));
  assign gate_active[2] = (phase == NORMALIZE);
  assign gate_active[3] = (phase == EVALUATE) || map_busy;

  for (genvar g = 0; g < 4; g++) begin : gate
    logic [GATE_HOLD-1:0] history;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        history        <= '1;
        gate_enable[g] <= 1'b1;
      end else begin
        history        <= {history[GATE_HOLD-2:0], gate_active[g]};
        gate_enable[g] <= gate_active[g] || (|history);
      end
    end
  end

  assign propagate_clock_enable = gate_enable[0];
  assign bin_clock_enable       = gate_enable[1];
  assign normalize_clock_enable = gate_enable[2];
  assign evaluate_clock_enable  = gate_enable[3];

endmodule
