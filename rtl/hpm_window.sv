// Footprint window, indexed [column][row], with its columns in the order of
// travel: new cells always enter column 3 on a sideways step, and a down step
// mirrors the columns as the direction turns. The footprint's sums, margins
// and levels do not change when u changes sign, so nothing later undoes this.
module hpm_window (
  input  logic                    clk,
  input  logic                    step_valid,
  input  logic                    step_down,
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
          if (step_down) begin
            cells[i][j] <= j == 3 ? incoming[i] : cells[3-i][(j+1)%4];
          end else begin
            cells[i][j] <= i == 3 ? incoming[j] : cells[(i+1)%4][j];
          end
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
