// Serpentine walk over the footprints. Each step reads the four cells that
// enter the window, two from each of two banks through both of their ports,
// and the step's kind and bank selects follow the addresses to the cycle in
// which the read data arrive. Three column steps load the first window
// before the first footprint. A down step lists its row in the order of the
// row that follows, so that the window can keep its columns in travel order.
module hpm_serpentine (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic            credit,
  output logic            issue_emit,
  output logic [3:0]      read0_enable,
  output logic [3:0][8:0] read0_addr,
  output logic [3:0]      read1_enable,
  output logic [3:0][8:0] read1_addr,
  output logic            step_valid,
  output logic            step_emit,
  output logic            step_down,
  output logic [3:0][1:0] step_bank
);

  localparam int READ_LATENCY = 2;
  localparam int LAST_X = 60;
  localparam int LAST_Y = 28;

  localparam logic [1:0] KIND_RIGHT = 2'd0;
  localparam logic [1:0] KIND_LEFT = 2'd1;
  localparam logic [1:0] KIND_DOWN = 2'd2;

  logic              running;
  logic [1:0]        kind;
  logic signed [6:0] foot_x;
  logic [4:0]        foot_y;
  logic              issue;
  logic              emit;
  logic [5:0]        cell_x [4];
  logic [4:0]        cell_y [4];
  logic [1:0]        cell_bank [4];
  logic [8:0]        cell_addr [4];

  logic [READ_LATENCY:0] pending_valid;
  logic [READ_LATENCY:0] pending_emit;
  logic [READ_LATENCY:0] pending_down;
  logic [3:0][1:0]       pending_bank [READ_LATENCY+1];

  // issue
  assign emit = foot_x >= 0;
  assign issue = running && (!emit || credit);
  assign issue_emit = issue && emit;

  // walk state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      kind <= KIND_RIGHT;
      foot_x <= '0;
      foot_y <= '0;
    end else if (start) begin
      running <= 1'b1;
      kind <= KIND_RIGHT;
      foot_x <= -7'sd3;
      foot_y <= '0;
    end else if (issue) begin
      if (!foot_y[0]) begin
        if (foot_x != 7'(LAST_X)) begin
          kind <= KIND_RIGHT;
          foot_x <= foot_x + 7'sd1;
        end else if (foot_y == 5'(LAST_Y)) begin
          running <= 1'b0;
        end else begin
          kind <= KIND_DOWN;
          foot_y <= foot_y + 5'd1;
        end
      end else begin
        if (foot_x != 0) begin
          kind <= KIND_LEFT;
          foot_x <= foot_x - 7'sd1;
        end else begin
          kind <= KIND_DOWN;
          foot_y <= foot_y + 5'd1;
        end
      end
    end
  end

  // new cells of the step
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      case (kind)
        KIND_RIGHT: begin
          cell_x[n] = 6'(foot_x + 7'sd3);
          cell_y[n] = foot_y + 5'(n);
        end
        KIND_LEFT: begin
          cell_x[n] = 6'(foot_x);
          cell_y[n] = foot_y + 5'(n);
        end
        default: begin
          cell_x[n] = 6'(foot_x) + (foot_y[0] ? 6'(3 - n) : 6'(n));
          cell_y[n] = foot_y + 5'd3;
        end
      endcase
      cell_bank[n] = {cell_y[n][0], cell_x[n][0]};
      cell_addr[n] = {cell_y[n][4:1], cell_x[n][5:1]};
    end
  end

  // Cells 0 and 1 go through port 0 and cells 2 and 3 through port 1. Cells
  // n and n + 2 lie in the same bank, so no port is asked for two cells.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read0_enable <= '0;
      read1_enable <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        read0_enable[bank] <= issue && (cell_bank[0] == 2'(bank) || cell_bank[1] == 2'(bank));
        read1_enable[bank] <= issue && (cell_bank[2] == 2'(bank) || cell_bank[3] == 2'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      read0_addr[bank] <= cell_bank[0] == 2'(bank) ? cell_addr[0] : cell_addr[1];
      read1_addr[bank] <= cell_bank[2] == 2'(bank) ? cell_addr[2] : cell_addr[3];
    end
  end

  // step follows its read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= '0;
      pending_emit <= '0;
    end else begin
      pending_valid <= {pending_valid[READ_LATENCY-1:0], issue};
      pending_emit <= {pending_emit[READ_LATENCY-1:0], issue_emit};
    end
  end

  always_ff @(posedge clk) begin
    pending_down <= {pending_down[READ_LATENCY-1:0], kind == KIND_DOWN};
    for (int n = 0; n < 4; n++) begin
      pending_bank[0][n] <= cell_bank[n];
    end
    for (int stage = 1; stage <= READ_LATENCY; stage++) begin
      pending_bank[stage] <= pending_bank[stage-1];
    end
  end

  assign step_valid = pending_valid[READ_LATENCY];
  assign step_emit = pending_emit[READ_LATENCY];
  assign step_down = pending_down[READ_LATENCY];
  assign step_bank = pending_bank[READ_LATENCY];

endmodule
