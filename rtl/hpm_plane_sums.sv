// Plane-fit and variance sums of one footprint, in two stages: column, row
// and moment partials of the window, then the sums. The shared variance term
// of each column offset u, q(u) = 25 T0 + u^2 Tuu + 10 u Tu, is taken straight
// from the column sums as the sum of (5 + u * u_k)^2 times column k, so T0 and
// Tu are never formed.
module hpm_plane_sums (
  input  logic               clk,
  input  logic signed [15:0] mean [4][4],
  input  logic [19:0]        variance [4][4],
  output logic signed [19:0] h0,
  output logic signed [20:0] hu,
  output logic signed [20:0] hv,
  output logic [30:0]        q [4],
  output logic [26:0]        tuu,
  output logic [26:0]        tvv,
  output logic signed [25:0] tv,
  output logic signed [26:0] tuv
);

  function automatic int plane_weight(int column, int other);
    int product;
    product = 5 + (2 * column - 3) * (2 * other - 3);
    return product * product;
  endfunction

  logic signed [17:0] column_mean [4];
  logic signed [17:0] row_mean [4];
  logic [21:0]        column_variance [4];
  logic [21:0]        row_variance [4];
  logic signed [22:0] row_moment [4];

  // stage 1: partials
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      column_mean[k] <= 18'(mean[k][0]) + 18'(mean[k][1]) + 18'(mean[k][2]) + 18'(mean[k][3]);
      row_mean[k] <= 18'(mean[0][k]) + 18'(mean[1][k]) + 18'(mean[2][k]) + 18'(mean[3][k]);
      column_variance[k] <= 22'(variance[k][0]) + 22'(variance[k][1]) + 22'(variance[k][2]) + 22'(variance[k][3]);
      row_variance[k] <= 22'(variance[0][k]) + 22'(variance[1][k]) + 22'(variance[2][k]) + 22'(variance[3][k]);
      row_moment[k] <= 23'(3 * int'(variance[3][k]) + int'(variance[2][k]) - int'(variance[1][k]) - 3 * int'(variance[0][k]));
    end
  end

  // stage 2: sums
  always_ff @(posedge clk) begin
    h0 <= 20'(column_mean[0]) + 20'(column_mean[1]) + 20'(column_mean[2]) + 20'(column_mean[3]);
    hu <= 21'(3 * int'(column_mean[3]) + int'(column_mean[2]) - int'(column_mean[1]) - 3 * int'(column_mean[0]));
    hv <= 21'(3 * int'(row_mean[3]) + int'(row_mean[2]) - int'(row_mean[1]) - 3 * int'(row_mean[0]));
    tuu <= 27'(9 * int'(column_variance[0]) + int'(column_variance[1]) + int'(column_variance[2]) + 9 * int'(column_variance[3]));
    tvv <= 27'(9 * int'(row_variance[0]) + int'(row_variance[1]) + int'(row_variance[2]) + 9 * int'(row_variance[3]));
    tv <= 26'(3 * int'(row_variance[3]) + int'(row_variance[2]) - int'(row_variance[1]) - 3 * int'(row_variance[0]));
    tuv <= 27'(3 * int'(row_moment[3]) + int'(row_moment[2]) - int'(row_moment[1]) - 3 * int'(row_moment[0]));
    for (int column = 0; column < 4; column++) begin
      q[column] <= 31'(plane_weight(column, 0) * int'(column_variance[0])
                     + plane_weight(column, 1) * int'(column_variance[1])
                     + plane_weight(column, 2) * int'(column_variance[2])
                     + plane_weight(column, 3) * int'(column_variance[3]));
    end
  end

endmodule
