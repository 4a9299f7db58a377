// Evaluate phase: walks the 61 x 29 footprints in serpentine order, one step
// per cycle, and sends one map word per footprint. The window feeds the plane
// sums, the 16 cell margins with their levels, whose maximum is the rock level,
// and the slope path with its own level. Steps are issued only while the map
// buffer has a slot for every word in flight, so map_ready never stalls the
// pipeline.
module hpm_evaluate (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  output logic             done,
  input  logic [15:0]      rock_height,
  input  logic [15:0]      slope_limit,
  output logic [3:0]       read0_enable,
  output logic [3:0][8:0]  read0_addr,
  output logic [3:0]       read1_enable,
  output logic [3:0][8:0]  read1_addr,
  input  logic [3:0]       nodata0,
  input  logic [3:0][19:0] variance0,
  input  logic [3:0][15:0] mean0,
  input  logic [3:0]       nodata1,
  input  logic [3:0][19:0] variance1,
  input  logic [3:0][15:0] mean1,
  output logic             map_valid,
  input  logic             map_ready,
  output logic [31:0]      map_data,
  output logic             map_last
);

  import hpm_levels_pkg::*;

  // Stages counted from the window register. The buffer must hold every word
  // in flight, 26 with the present stages, for one word per cycle.
  localparam int LEVEL_LATENCY = 3;
  localparam int MARGIN_STAGE = 4;
  localparam int ROCK_STAGE = MARGIN_STAGE + LEVEL_LATENCY;
  localparam int BUFFER_DEPTH = 32;
  localparam int BOUNDARIES = PROB_LEVELS - 1;
  localparam int LEVEL_BITS = PROB_LEVELS > 8 ? 4 : PROB_LEVELS > 4 ? 3 : 2;

  function automatic logic [LEVEL_BITS-1:0] passed_count(logic [BOUNDARIES-1:0] passed);
    logic [LEVEL_BITS-1:0] count;
    count = '0;
    for (int j = 0; j < BOUNDARIES; j++) begin
      count = count + LEVEL_BITS'(passed[j]);
    end
    return count;
  endfunction

  logic [22:0]        rock_offset;
  logic [21:0]        slope_offset;

  logic               credit;
  logic               issue_emit;
  logic               step_valid;
  logic               step_emit;
  logic               step_down;
  logic [3:0][1:0]    step_bank;

  logic               window_nodata [4][4];
  logic [19:0]        window_variance [4][4];
  logic signed [15:0] window_mean [4][4];

  logic [ROCK_STAGE:0] valid;
  logic [ROCK_STAGE:1] nodata;
  logic               any_nodata;

  logic signed [19:0] h0;
  logic signed [20:0] hu;
  logic signed [20:0] hv;
  logic [30:0]        q [4];
  logic [26:0]        tuu;
  logic [26:0]        tvv;
  logic signed [25:0] tv;
  logic signed [26:0] tuv;

  logic signed [24:0] cell_margin [4][4];
  logic [32:0]        cell_variance [4][4];
  logic [BOUNDARIES-1:0] cell_pass [4][4];
  logic [BOUNDARIES-1:0] rock_pass;

  logic               slope_valid;
  logic signed [22:0] slope_margin;
  logic [27:0]        slope_variance;
  logic [LEVEL_LATENCY:1] slope_level_valid;
  logic [BOUNDARIES-1:0] slope_pass;

  // frame settings, scaled once per frame
  always_ff @(posedge clk) begin
    if (start) begin
      rock_offset <= 23'(80 * int'(rock_height));
      slope_offset <= 22'(40 * int'(slope_limit));
    end
  end

  // walk and window
  hpm_serpentine walk (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .credit(credit),
    .issue_emit(issue_emit),
    .read0_enable(read0_enable),
    .read0_addr(read0_addr),
    .read1_enable(read1_enable),
    .read1_addr(read1_addr),
    .step_valid(step_valid),
    .step_emit(step_emit),
    .step_down(step_down),
    .step_bank(step_bank)
  );

  hpm_window window (
    .clk(clk),
    .step_valid(step_valid),
    .step_down(step_down),
    .step_bank(step_bank),
    .nodata0(nodata0),
    .variance0(variance0),
    .mean0(mean0),
    .nodata1(nodata1),
    .variance1(variance1),
    .mean1(mean1),
    .nodata(window_nodata),
    .variance(window_variance),
    .mean(window_mean)
  );

  // footprint valid and no-data
  always_comb begin
    any_nodata = 1'b0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        any_nodata = any_nodata | window_nodata[i][j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[ROCK_STAGE-1:0], step_valid && step_emit};
    end
  end

  always_ff @(posedge clk) begin
    nodata <= {nodata[ROCK_STAGE-1:1], any_nodata};
  end

  // sums and cell margins
  hpm_plane_sums sums (
    .clk(clk),
    .mean(window_mean),
    .variance(window_variance),
    .h0(h0),
    .hu(hu),
    .hv(hv),
    .q(q),
    .tuu(tuu),
    .tvv(tvv),
    .tv(tv),
    .tuv(tuv)
  );

  hpm_cell_margins margins (
    .clk(clk),
    .mean(window_mean),
    .variance(window_variance),
    .rock_offset(rock_offset),
    .h0(h0),
    .hu(hu),
    .hv(hv),
    .q(q),
    .tvv(tvv),
    .tv(tv),
    .tuv(tuv),
    .margin(cell_margin),
    .margin_variance(cell_variance)
  );

  // cell levels
  for (genvar i = 0; i < 4; i++) begin : column
    for (genvar j = 0; j < 4; j++) begin : row
      hpm_level #(
        .MARGIN_WIDTH(25),
        .VARIANCE_WIDTH(33)
      ) level (
        .clk(clk),
        .margin(cell_margin[i][j]),
        .variance(cell_variance[i][j]),
        .pass(cell_pass[i][j])
      );
    end
  end

  // The pass bits of each cell are a prefix, so their union counts up to the
  // highest cell level.
  always_comb begin
    rock_pass = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        rock_pass = rock_pass | cell_pass[i][j];
      end
    end
  end

  // slope level
  hpm_slope slope (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(valid[2]),
    .hu(hu),
    .hv(hv),
    .tuu(tuu),
    .tvv(tvv),
    .tuv(tuv),
    .slope_offset(slope_offset),
    .out_valid(slope_valid),
    .margin(slope_margin),
    .variance(slope_variance)
  );

  hpm_level #(
    .MARGIN_WIDTH(23),
    .VARIANCE_WIDTH(28)
  ) slope_level (
    .clk(clk),
    .margin(slope_margin),
    .variance(slope_variance),
    .pass(slope_pass)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slope_level_valid <= '0;
    end else begin
      slope_level_valid <= {slope_level_valid[LEVEL_LATENCY-1:1], slope_valid};
    end
  end

  // map words
  hpm_map_buffer #(
    .DEPTH(BUFFER_DEPTH),
    .LEVEL_BITS(LEVEL_BITS)
  ) buffer (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .reserve(issue_emit),
    .credit(credit),
    .rock_valid(valid[ROCK_STAGE]),
    .rock_nodata(nodata[ROCK_STAGE]),
    .rock_level(passed_count(rock_pass)),
    .slope_valid(slope_level_valid[LEVEL_LATENCY]),
    .slope_level(passed_count(slope_pass)),
    .map_valid(map_valid),
    .map_ready(map_ready),
    .map_data(map_data),
    .map_last(map_last),
    .done(done)
  );

endmodule
