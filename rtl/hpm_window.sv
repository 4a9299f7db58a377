// Footprint window, indexed [column][row], shifted by each step.
module hpm_window (
  input  logic                    clk,
  input  logic                    step_valid,
  input  logic [1:0]              step_kind,
  input  logic [3:0][1:0]         step_bank,
  input  logic [3:0]              nodata0,
  input  logic [3:0][19:0]        variance0,
  input  logic [3:0][15:0]        mean0,
  input  logic [3:0]              nodata1,
  input  logic [3:0][19:0]        variance1,
  input  logic [3:0][15:0]        mean1,
  output logic                    nodata [4][4],
  output logic [19:0]             variance [4][4],
  output logic signed [15:0]      mean [4][4]
);

  localparam logic [1:0] KIND_RIGHT = 2'd0;
  localparam logic [1:0] KIND_LEFT = 2'd1;

  typedef struct packed {
    logic        nodata;
    logic [19:0] variance;
    logic [15:0] mean;
  } cell_t;

  cell_t incoming [4];
  cell_t cells [4][4];

  // new cells from their banks
  always_comb begin
    for (int n = 0; n < 2; n++) begin
      incoming[n] = {nodata0[step_bank[n]], variance0[step_bank[n]], mean0[step_bank[n]]};
      incoming[n+2] = {nodata1[step_bank[n+2]], variance1[step_bank[n+2]], mean1[step_bank[n+2]]};
    end
  end

  // shift
  always_ff @(posedge clk) begin
    if (step_valid) begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          case (step_kind)
            KIND_RIGHT: cells[i][j] <= i == 3 ? incoming[j] : cells[(i+1)%4][j];
            KIND_LEFT: cells[i][j] <= i == 0 ? incoming[j] : cells[(i+3)%4][j];
            default: cells[i][j] <= j == 3 ? incoming[i] : cells[i][(j+1)%4];
          endcase
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        nodata[i][j] = cells[i][j].nodata;
        variance[i][j] = cells[i][j].variance;
        mean[i][j] = signed'(cells[i][j].mean);
      end
    end
  end

endmodule
