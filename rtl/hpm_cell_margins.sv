// Residual margin D and its variance V for each of the 16 cells of a
// footprint. We split V into the cell's own term A s, the column term q(u),
// the row term R(v) = v^2 Tvv + 10 v Tv and the cross term 2 u v Tuv, and D
// into 80 h, the column term E(u) and the row term F(v). Stage 3 forms the few
// shared terms and stage 4 adds them to each cell's own term in one sum, so
// each cell has one carry chain for V and one for D. V wraps at 33 bits and D
// at 25, which both hold exactly.
module hpm_cell_margins (
  input  logic               clk,
  input  logic signed [15:0] mean [4][4],
  input  logic [19:0]        variance [4][4],
  input  logic [22:0]        rock_offset,
  input  logic signed [19:0] h0,
  input  logic signed [20:0] hu,
  input  logic signed [20:0] hv,
  input  logic [30:0]        q [4],
  input  logic [26:0]        tvv,
  input  logic signed [25:0] tv,
  input  logic signed [26:0] tuv,
  output logic signed [24:0] margin [4][4],
  output logic [32:0]        margin_variance [4][4]
);

  function automatic int offset(int index);
    return 2 * index - 3;
  endfunction

  function automatic int own_weight(int column, int row);
    return 80 * (70 - 2 * offset(column) * offset(column) - 2 * offset(row) * offset(row));
  endfunction

  logic signed [15:0] mean_1 [4][4];
  logic signed [15:0] mean_2 [4][4];
  logic signed [15:0] mean_3 [4][4];
  logic [19:0]        variance_1 [4][4];
  logic [19:0]        variance_2 [4][4];
  logic [19:0]        variance_3 [4][4];
  logic [32:0]        row_term_3 [4];
  logic [30:0]        column_term_3 [4];
  logic [24:0]        column_margin_3 [4];
  logic [24:0]        row_margin_3 [4];
  logic signed [26:0] tuv_3;

  // window, delayed to the shared terms
  always_ff @(posedge clk) begin
    mean_1 <= mean;
    mean_2 <= mean_1;
    mean_3 <= mean_2;
    variance_1 <= variance;
    variance_2 <= variance_1;
    variance_3 <= variance_2;
  end

  // stage 3: shared terms
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      row_term_3[k] <= 33'(longint'(offset(k) * offset(k)) * longint'(tvv)
                          + longint'(10 * offset(k)) * longint'(tv));
      column_term_3[k] <= q[k];
      column_margin_3[k] <= 25'(-5 * int'(h0) - offset(k) * int'(hu) - int'(rock_offset));
      row_margin_3[k] <= 25'(-offset(k) * int'(hv));
    end
    tuv_3 <= tuv;
  end

  // stage 4: per-cell sums
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        margin_variance[i][j] <= 33'(longint'(own_weight(i, j)) * longint'(variance_3[i][j])
                                     + longint'(column_term_3[i])
                                     + longint'(row_term_3[j])
                                     + longint'(2 * offset(i) * offset(j)) * longint'(tuv_3));
        margin[i][j] <= signed'(25'(80 * int'(mean_3[i][j])) + column_margin_3[i] + row_margin_3[j]);
      end
    end
  end

endmodule
