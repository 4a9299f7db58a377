// Probability level of one margin against its variance, as a pass bit per
// boundary. Stage 1 scales the variance into 16 bits by an even shift and the
// margin's magnitude by half that shift, stage 2 squares the margin and stage
// 3 compares 32 times the square with constant multiples of the variance. The
// bits passed form a prefix, because the multiples fall over the negative
// boundaries and rise over the positive.
module hpm_level #(
  parameter int MARGIN_WIDTH = 25,
  parameter int VARIANCE_WIDTH = 33
) (
  input  logic                             clk,
  input  logic signed [MARGIN_WIDTH-1:0]   margin,
  input  logic [VARIANCE_WIDTH-1:0]        variance,
  output logic [hpm_levels_pkg::PROB_LEVELS-2:0] pass
);

  import hpm_levels_pkg::*;

  localparam int GROUPS = (VARIANCE_WIDTH - 15) / 2;
  localparam int WIDE = 16 + 2 * GROUPS;

  function automatic int largest_multiple();
    int largest;
    largest = 0;
    for (int j = 1; j < PROB_LEVELS; j++) begin
      if (int'(LEVEL_K[j]) > largest) begin
        largest = int'(LEVEL_K[j]);
      end
    end
    return largest;
  endfunction

  // With every multiple below 128, a root of 511 already passes each boundary
  // above and fails each one below for any 16-bit variance, so the root is
  // kept to 9 bits.
  localparam int ROOT_BITS = largest_multiple() < 128 ? 9 : 10;
  localparam int ROOT_LIMIT = (1 << ROOT_BITS) - 1;
  localparam int CLAMP_WIDTH = ROOT_BITS - 3 + GROUPS;

  logic [3:0]                scale;
  logic [WIDE-1:0]           variance_wide;
  logic                      above;
  logic                      below;
  logic [CLAMP_WIDTH-1:0]    magnitude;
  logic [CLAMP_WIDTH+3:0]    magnitude_scaled;
  logic [15:0]               reduced_1;
  logic [ROOT_BITS-1:0]      root_1;
  logic                      negative_1;
  logic [15:0]               reduced_2;
  logic [2*ROOT_BITS-1:0]    square_2;
  logic                      negative_2;
  logic [PROB_LEVELS-1:1]    meets;

  // stage 1: even shift of the variance
  assign variance_wide = WIDE'(variance);

  always_comb begin
    scale = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (variance_wide[16+2*group +: 2] != 2'b00) begin
        scale = 4'(group + 1);
      end
    end
  end

  // A margin that saturates the root at the largest shift saturates it at
  // every shift, so the magnitude is clamped there first.
  assign above = margin >= MARGIN_WIDTH'(1 << (CLAMP_WIDTH - 1));
  assign below = margin <= -MARGIN_WIDTH'(1 << (CLAMP_WIDTH - 1));
  assign magnitude = above || below ? CLAMP_WIDTH'(1 << (CLAMP_WIDTH - 1))
                   : margin < 0 ? CLAMP_WIDTH'(-margin) : CLAMP_WIDTH'(margin);
  assign magnitude_scaled = {magnitude, 4'b0000} >> scale;

  always_ff @(posedge clk) begin
    reduced_1 <= 16'(variance_wide >> (2 * scale));
    root_1 <= magnitude_scaled > (CLAMP_WIDTH+4)'(ROOT_LIMIT) ? ROOT_BITS'(ROOT_LIMIT) : magnitude_scaled[ROOT_BITS-1:0];
    negative_1 <= margin < 0;
  end

  // stage 2: square
  always_ff @(posedge clk) begin
    reduced_2 <= reduced_1;
    square_2 <= root_1 * root_1;
    negative_2 <= negative_1;
  end

  // Stage 3: boundaries. A boundary above zero counts only for a margin of
  // at least zero and its mirror below zero only for a negative one, so one
  // comparison serves both: 32 P >= K Vn, or 32 P <= K Vn taken as
  // 32 P < K Vn + 1, chosen by the sign.
  for (genvar j = 1; j < PROB_LEVELS; j++) begin : boundary
    localparam logic [7:0] MULTIPLE = LEVEL_K[j];
    localparam logic signed [1:0] SIDE = LEVEL_Z[j];
    localparam int MIRROR = PROB_LEVELS - j;
    localparam bit SHARED = SIDE < 0 && LEVEL_Z[MIRROR] > 0 && LEVEL_K[MIRROR] == MULTIPLE;

    if (SIDE == 0) begin : level_margin
      assign meets[j] = 1'b0;
    end else if (MULTIPLE == 0) begin : zero_multiple
      assign meets[j] = negative_2 ? square_2 == 0 : 1'b1;
    end else if (SHARED) begin : mirrored
      assign meets[j] = meets[MIRROR];
    end else begin : compared
      logic smaller;

      assign smaller = 25'({square_2, 5'b00000}) < 25'(MULTIPLE) * 25'(reduced_2) + 25'(negative_2);
      assign meets[j] = smaller == negative_2;
    end

    always_ff @(posedge clk) begin
      if (SIDE > 0) begin
        pass[j-1] <= !negative_2 && meets[j];
      end else if (SIDE == 0) begin
        pass[j-1] <= !negative_2;
      end else begin
        pass[j-1] <= !negative_2 || meets[j];
      end
    end
  end

endmodule
