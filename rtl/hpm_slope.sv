// Slope margin Dg and its variance Vg from the gradient sums Hu, Hv and the
// variance sums Tuu, Tvv, Tuv. The gradient is normalized to 12 bits, its
// squares and cross product give G for the square root and the reciprocal and
// the three weights of Q, and Vg = Q / G follows once the reciprocal returns.
// Level ground goes through the same path with weights that pick the larger
// of Tuu and Tvv, and with the reciprocal's answer replaced by one.
module hpm_slope #(
  // The reciprocal's LATENCY, which cannot be read through the instance. A
  // mismatch misaligns Vg, which the bench's exact map words show.
  parameter int RECIP_LATENCY = 9
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [20:0] hu,
  input  logic signed [20:0] hv,
  input  logic [26:0]        tuu,
  input  logic [26:0]        tvv,
  input  logic signed [26:0] tuv,
  input  logic [21:0]        slope_offset,
  output logic               out_valid,
  output logic signed [22:0] margin,
  output logic [27:0]        variance
);

  // stage numbers, counted from the inputs
  localparam int ISQRT_LATENCY = 6;
  localparam int ROOT_STAGE = 4 + ISQRT_LATENCY;
  localparam int RECIP_STAGE = 3 + RECIP_LATENCY;
  localparam int JOIN_STAGE = RECIP_STAGE > 6 ? RECIP_STAGE : 6;
  localparam int VARIANCE_STAGE = JOIN_STAGE + 3;
  localparam int MARGIN_STAGE = ROOT_STAGE + 1;
  localparam int LATENCY = VARIANCE_STAGE > MARGIN_STAGE ? VARIANCE_STAGE : MARGIN_STAGE;
  localparam int FLAT_STAGES = RECIP_STAGE > ROOT_STAGE ? RECIP_STAGE : ROOT_STAGE;

  logic [LATENCY:1]   valid;

  logic [20:0]        magnitude_u_1;
  logic [20:0]        magnitude_v_1;
  logic [FLAT_STAGES:1] flat;
  logic [4:1]         same_sign;
  logic [3:1]         u_major;
  logic [26:0]        tuu_held [3:1];
  logic [26:0]        tvv_held [3:1];
  logic signed [26:0] tuv_held [3:1];

  logic [4:0]         top;
  logic [20:0]        magnitude_any;
  logic [11:0]        gradient_u_2;
  logic [11:0]        gradient_v_2;
  logic [4:0]         root_shift [ROOT_STAGE:2];

  logic [23:0]        square_u_3;
  logic [23:0]        square_v_3;
  logic [15:0]        cross_3;
  logic [24:0]        gradient_squared;
  logic [25:0]        radicand_4;

  logic [24:0]        piece_u_4 [3];
  logic [24:0]        piece_v_4 [3];
  logic [24:0]        piece_uv_4 [2];
  logic signed [24:0] piece_uv_top_4;
  logic signed [27:0] slice_5 [3];
  logic [31:0]        weighted_sum;
  logic [31:0]        weighted_6 [JOIN_STAGE:6];

  logic [16:0]        recip_y;
  logic [4:0]         recip_n;
  logic [16:0]        inverse [JOIN_STAGE:RECIP_STAGE];
  logic [1:0]         inverse_shift [JOIN_STAGE:RECIP_STAGE];
  logic [16:0]        inverse_join;
  logic [1:0]         inverse_shift_join;

  logic [24:0]        piece_low_y [2];
  logic [23:0]        piece_high_y [2];
  logic [1:0]         product_shift [JOIN_STAGE+2:JOIN_STAGE+1];
  logic [48:0]        product_join;
  logic [27:0]        slope_variance [LATENCY:VARIANCE_STAGE];

  logic [12:0]        root;
  logic [21:0]        gradient_length;
  logic signed [22:0] slope_margin [LATENCY:MARGIN_STAGE];

  // valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-1:1], in_valid};
    end
  end

  assign out_valid = valid[LATENCY];

  // stage 1: magnitudes and signs
  always_ff @(posedge clk) begin
    magnitude_u_1 <= hu < 0 ? 21'(-hu) : 21'(hu);
    magnitude_v_1 <= hv < 0 ? 21'(-hv) : 21'(hv);
    flat[1] <= hu == 0 && hv == 0;
    same_sign[1] <= (hu < 0) == (hv < 0) || hu == 0 || hv == 0;
    u_major[1] <= tuu >= tvv;
    tuu_held[1] <= tuu;
    tvv_held[1] <= tvv;
    tuv_held[1] <= tuv;
  end

  always_ff @(posedge clk) begin
    for (int stage = 2; stage <= FLAT_STAGES; stage++) begin
      flat[stage] <= flat[stage-1];
    end
    for (int stage = 2; stage <= 4; stage++) begin
      same_sign[stage] <= same_sign[stage-1];
    end
    for (int stage = 2; stage <= 3; stage++) begin
      u_major[stage] <= u_major[stage-1];
      tuu_held[stage] <= tuu_held[stage-1];
      tvv_held[stage] <= tvv_held[stage-1];
      tuv_held[stage] <= tuv_held[stage-1];
    end
  end

  // stage 2: normalize the gradient to a leading one at bit 11
  assign magnitude_any = magnitude_u_1 | magnitude_v_1;

  always_comb begin
    top = '0;
    for (int bit_index = 1; bit_index < 21; bit_index++) begin
      if (magnitude_any[bit_index]) begin
        top = 5'(bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    gradient_u_2 <= 12'({magnitude_u_1, 11'd0} >> top);
    gradient_v_2 <= 12'({magnitude_v_1, 11'd0} >> top);
    root_shift[2] <= 5'd20 - top;
    for (int stage = 3; stage <= ROOT_STAGE; stage++) begin
      root_shift[stage] <= root_shift[stage-1];
    end
  end

  // Stage 3: squares. On level ground the squares become 2**22 for the
  // larger of Tuu and Tvv and 0 for the other, so that Q is that sum times
  // 2**14 and G is 2**22.
  always_ff @(posedge clk) begin
    if (flat[2]) begin
      square_u_3 <= u_major[2] ? 24'h400000 : 24'd0;
      square_v_3 <= u_major[2] ? 24'd0 : 24'h400000;
      cross_3 <= '0;
    end else begin
      square_u_3 <= gradient_u_2 * gradient_u_2;
      square_v_3 <= gradient_v_2 * gradient_v_2;
      cross_3 <= 16'((24'(gradient_u_2) * 24'(gradient_v_2)) >> 8);
    end
  end

  assign gradient_squared = 25'(square_u_3) + 25'(square_v_3);

  // reciprocal of G >> 8
  hpm_reciprocal reciprocal (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(valid[3]),
    .in_value(31'(gradient_squared >> 8)),
    .out_valid(),
    .out_y(recip_y),
    .out_n(recip_n)
  );

  // stages 4 to 6: Q in 9-bit slices of the variance sums
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      piece_u_4[k] <= square_u_3[23:8] * tuu_held[3][9*k +: 9];
      piece_v_4[k] <= square_v_3[23:8] * tvv_held[3][9*k +: 9];
    end
    for (int k = 0; k < 2; k++) begin
      piece_uv_4[k] <= cross_3 * tuv_held[3][9*k +: 9];
    end
    piece_uv_top_4 <= 25'(int'(cross_3) * int'(signed'(tuv_held[3][26:18])));
  end

  // The three products' slices of one weight are added first.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (same_sign[4]) begin
        slice_5[k] <= 28'(int'(piece_u_4[k]) + int'(piece_v_4[k]) + 2 * int'(piece_uv_4[k]));
      end else begin
        slice_5[k] <= 28'(int'(piece_u_4[k]) + int'(piece_v_4[k]) - 2 * int'(piece_uv_4[k]));
      end
    end
    if (same_sign[4]) begin
      slice_5[2] <= 28'(int'(piece_u_4[2]) + int'(piece_v_4[2]) + 2 * int'(piece_uv_top_4));
    end else begin
      slice_5[2] <= 28'(int'(piece_u_4[2]) + int'(piece_v_4[2]) - 2 * int'(piece_uv_top_4));
    end
  end

  assign weighted_sum = 32'((longint'(slice_5[0]) + (longint'(slice_5[1]) <<< 9) + (longint'(slice_5[2]) <<< 18)) >>> 12);

  always_ff @(posedge clk) begin
    weighted_6[6] <= weighted_sum;
    for (int stage = 7; stage <= JOIN_STAGE; stage++) begin
      weighted_6[stage] <= weighted_6[stage-1];
    end
  end

  // Stage JOIN_STAGE: the reciprocal's answer, replaced by 2**16 with a shift
  // of 14 on level ground, which turns Vg into the larger sum itself.
  always_comb begin
    inverse[RECIP_STAGE] = flat[RECIP_STAGE] ? 17'h10000 : recip_y;
    inverse_shift[RECIP_STAGE] = flat[RECIP_STAGE] ? 2'd0 : 2'(recip_n - 5'd14);
  end

  always_ff @(posedge clk) begin
    for (int stage = RECIP_STAGE + 1; stage <= JOIN_STAGE; stage++) begin
      inverse[stage] <= inverse[stage-1];
      inverse_shift[stage] <= inverse_shift[stage-1];
    end
  end

  assign inverse_join = inverse[JOIN_STAGE];
  assign inverse_shift_join = inverse_shift[JOIN_STAGE];

  // Vg = ((Q >> 12) * y) >> (4 + n)
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      piece_low_y[half] <= weighted_6[JOIN_STAGE][16*half +: 16] * inverse_join[8:0];
      piece_high_y[half] <= weighted_6[JOIN_STAGE][16*half +: 16] * inverse_join[16:9];
    end
    product_shift[JOIN_STAGE+1] <= inverse_shift_join;
    product_shift[JOIN_STAGE+2] <= product_shift[JOIN_STAGE+1];
    product_join <= 49'(piece_low_y[0]) + {16'd0, piece_high_y[0], 9'd0}
                  + {8'd0, piece_low_y[1], 16'd0} + {piece_high_y[1], 25'd0};
    slope_variance[VARIANCE_STAGE] <= 28'(product_join >> (5'd18 + 5'(product_shift[JOIN_STAGE+2])));
    for (int stage = VARIANCE_STAGE + 1; stage <= LATENCY; stage++) begin
      slope_variance[stage] <= slope_variance[stage-1];
    end
  end

  assign variance = slope_variance[LATENCY];

  // square root of G and the slope margin
  always_ff @(posedge clk) begin
    radicand_4 <= 26'(gradient_squared);
  end

  hpm_isqrt square_root (
    .clk(clk),
    .radicand(radicand_4),
    .root(root)
  );

  assign gradient_length = flat[ROOT_STAGE] ? 22'd0 : 22'({root, 9'd0} >> root_shift[ROOT_STAGE]);

  always_ff @(posedge clk) begin
    slope_margin[MARGIN_STAGE] <= signed'(23'(gradient_length) - 23'(slope_offset));
    for (int stage = MARGIN_STAGE + 1; stage <= LATENCY; stage++) begin
      slope_margin[stage] <= slope_margin[stage-1];
    end
  end

  assign margin = slope_margin[LATENCY];

endmodule
