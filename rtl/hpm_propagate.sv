// Point weight from the propagated elevation variance. We form the variance
// from the range and pointing variances, clamp it at the floor, take its
// reciprocal and scale it to a 16-bit weight, then multiply the weight by the
// height offset. Every product is split into parts of at most 8 x 17 bits
// that are added in the following stage, so the pipeline takes one point per
// cycle and never stalls.

module hpm_propagate (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [23:0]  var_floor,
  input  logic [4:0]   weight_shift,
  input  logic [15:0]  ref_z,
  input  logic         in_valid,
  input  logic [127:0] in_point,
  input  logic         in_first,
  input  logic         in_last,
  output logic         out_valid,
  output logic [15:0]  out_x,
  output logic [15:0]  out_y,
  output logic [15:0]  out_w,
  output logic [31:0]  out_wz,
  output logic         out_povf,
  output logic         out_first,
  output logic         out_last
);

  localparam int RECIP_LATENCY = 9;
  localparam int RECIP_STAGE = 9 + RECIP_LATENCY;
  localparam int LATENCY = RECIP_STAGE + 3;
  localparam int SIDE_WIDTH = 50;

  logic [LATENCY:1] valid;

  logic [15:0] range_1;
  logic [15:0] v_1;
  logic [23:0] var_range_1;
  logic [23:0] var_point_1;

  logic [23:0] v_high_2;
  logic [23:0] v_low_2;
  logic [23:0] range_high_2;
  logic [23:0] range_low_2;
  logic [23:0] var_range_2;
  logic [23:0] var_point_2;

  logic [16:0] vertical_3;
  logic [31:0] range_square_3;
  logic [23:0] var_range_3;
  logic [23:0] var_point_3;

  logic [24:0] range_part_4 [3];
  logic [23:0] cross_low_4 [3];
  logic [23:0] cross_high_4 [3];
  logic [16:0] horizontal_4;

  logic [23:0] range_term_5;
  logic [39:0] cross_low_5;
  logic [39:0] cross_high_5;
  logic [16:0] horizontal_5;

  logic [23:0] range_term_6;
  logic [25:0] cross_6;
  logic [16:0] horizontal_6;

  logic [23:0] range_term_7;
  logic [21:0] pointing_low_low_7;
  logic [20:0] pointing_low_high_7;
  logic [21:0] pointing_high_low_7;
  logic [20:0] pointing_high_high_7;

  logic [23:0] range_term_8;
  logic [25:0] pointing_term_8;

  logic [26:0] variance_9;

  logic [SIDE_WIDTH-1:0] side [1:RECIP_STAGE];

  logic [16:0] recip_y;
  logic [4:0]  recip_n;

  logic [15:0] weight_19;
  logic [16:0] offset_19;
  logic [31:0] position_19;
  logic [1:0]  markers_19;

  logic [24:0] height_low_20;
  logic [24:0] height_high_20;
  logic [15:0] weight_20;
  logic [31:0] position_20;
  logic [1:0]  markers_20;

  logic [31:0] v_square;
  logic [40:0] range_sum;
  logic [39:0] cross_low_sum;
  logic [39:0] cross_high_sum;
  logic [55:0] cross_sum;
  logic [42:0] pointing_sum;
  logic [23:0] lower_bound;
  logic [26:0] variance_sum;
  logic [27:0] floor_margin;
  logic        below_floor;
  logic [5:0]  excess;
  logic        saturated;
  logic [15:0] weight;
  logic [32:0] height_sum;

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-1:1], in_valid};
    end
  end

  assign out_valid = valid[LATENCY];

  // Stage 1: input register
  always_ff @(posedge clk) begin
    range_1 <= in_point[63:48];
    v_1 <= in_point[79:64];
    var_range_1 <= in_point[103:80];
    var_point_1 <= in_point[127:104];
    side[1] <= {in_last, in_first, in_point[47:0]};
  end

  // Stage 2: v * v and r * r in halves
  always_ff @(posedge clk) begin
    v_high_2 <= 24'($signed(v_1)) * 24'($signed(v_1[15:8]));
    v_low_2 <= 24'($signed(v_1)) * 24'(v_1[7:0]);
    range_high_2 <= 24'(range_1) * 24'(range_1[15:8]);
    range_low_2 <= 24'(range_1) * 24'(range_1[7:0]);
    var_range_2 <= var_range_1;
    var_point_2 <= var_point_1;
  end

  // Stage 3: vertical share and range squared
  assign v_square = {v_high_2, 8'd0} + 32'($signed(v_low_2));

  always_ff @(posedge clk) begin
    vertical_3 <= 17'(v_square >> 14);
    range_square_3 <= {range_high_2, 8'd0} + 32'(range_low_2);
    var_range_3 <= var_range_2;
    var_point_3 <= var_point_2;
  end

  // Stage 4: variance products by bytes
  always_ff @(posedge clk) begin
    for (int part = 0; part < 3; part++) begin
      range_part_4[part] <= 25'(var_range_3[8*part +: 8]) * 25'(vertical_3);
      cross_low_4[part] <= 24'(var_point_3[8*part +: 8]) * 24'(range_square_3[15:0]);
      cross_high_4[part] <= 24'(var_point_3[8*part +: 8]) * 24'(range_square_3[31:16]);
    end
    horizontal_4 <= 17'h10000 - vertical_3;
  end

  // Stage 5: sum the byte products
  assign range_sum = 41'(range_part_4[0]) + {8'd0, range_part_4[1], 8'd0} + {range_part_4[2], 16'd0};
  assign cross_low_sum = 40'(cross_low_4[0]) + {8'd0, cross_low_4[1], 8'd0} + {cross_low_4[2], 16'd0};
  assign cross_high_sum = 40'(cross_high_4[0]) + {8'd0, cross_high_4[1], 8'd0} + {cross_high_4[2], 16'd0};

  always_ff @(posedge clk) begin
    range_term_5 <= 24'(range_sum >> 16);
    cross_low_5 <= cross_low_sum;
    cross_high_5 <= cross_high_sum;
    horizontal_5 <= horizontal_4;
  end

  // Stage 6: r * r * vp
  assign cross_sum = {cross_high_5, 16'd0} + 56'(cross_low_5);

  always_ff @(posedge clk) begin
    range_term_6 <= range_term_5;
    cross_6 <= 26'(cross_sum >> 30);
    horizontal_6 <= horizontal_5;
  end

  // Stage 7: horizontal share in four parts
  always_ff @(posedge clk) begin
    range_term_7 <= range_term_6;
    pointing_low_low_7 <= 22'(cross_6[12:0]) * 22'(horizontal_6[8:0]);
    pointing_low_high_7 <= 21'(cross_6[12:0]) * 21'(horizontal_6[16:9]);
    pointing_high_low_7 <= 22'(cross_6[25:13]) * 22'(horizontal_6[8:0]);
    pointing_high_high_7 <= 21'(cross_6[25:13]) * 21'(horizontal_6[16:9]);
  end

  // Stage 8: pointing term
  assign pointing_sum = 43'(pointing_low_low_7) + {13'd0, pointing_low_high_7, 9'd0}
                      + {8'd0, pointing_high_low_7, 13'd0} + {pointing_high_high_7, 22'd0};

  always_ff @(posedge clk) begin
    range_term_8 <= range_term_7;
    pointing_term_8 <= 26'(pointing_sum >> 16);
  end

  // Stage 9: clamp at the floor
  // The sum and its margin over the floor are separate adders, so the
  // compare does not wait for the sum.
  assign lower_bound = {var_floor[23:1], var_floor[0] | ~|var_floor};
  assign variance_sum = 27'(range_term_8) + 27'(pointing_term_8);
  assign floor_margin = 28'(range_term_8) + 28'(pointing_term_8) - 28'(lower_bound);
  assign below_floor = 1'(floor_margin >> 27);

  always_ff @(posedge clk) begin
    variance_9 <= below_floor ? 27'(lower_bound) : variance_sum;
  end

  // Stages 10 to 18: reciprocal
  hpm_reciprocal reciprocal (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(valid[9]),
    .in_value(31'(variance_9)),
    .out_valid(),
    .out_y(recip_y),
    .out_n(recip_n)
  );

  always_ff @(posedge clk) begin
    for (int stage = 2; stage <= RECIP_STAGE; stage++) begin
      side[stage] <= side[stage - 1];
    end
  end

  // Stage 19: weight and height offset
  // The reciprocal's y lies in [2**15, 2**16], so any net left shift
  // saturates and only right shifts need a shifter.
  assign excess = 6'(recip_n) - 6'(weight_shift);
  assign saturated = excess[5] | (recip_y[16] & (excess == 6'd0));
  assign weight = saturated ? 16'hffff : 16'(recip_y >> excess[4:0]);

  always_ff @(posedge clk) begin
    weight_19 <= weight;
    offset_19 <= 17'($signed(side[RECIP_STAGE][47:32])) - 17'($signed(ref_z));
    position_19 <= side[RECIP_STAGE][31:0];
    markers_19 <= side[RECIP_STAGE][49:48];
  end

  // Stage 20: w * dz in halves
  always_ff @(posedge clk) begin
    height_low_20 <= 25'(weight_19[7:0]) * 25'($signed(offset_19));
    height_high_20 <= 25'(weight_19[15:8]) * 25'($signed(offset_19));
    weight_20 <= weight_19;
    position_20 <= position_19;
    markers_20 <= markers_19;
  end

  // Stage 21: output register
  assign height_sum = {height_high_20, 8'd0} + 33'($signed(height_low_20));

  always_ff @(posedge clk) begin
    out_x <= position_20[15:0];
    out_y <= position_20[31:16];
    out_w <= weight_20;
    out_wz <= height_sum[31:0];
    out_povf <= height_sum[32] ^ height_sum[31];
    out_first <= markers_20[0];
    out_last <= markers_20[1];
  end

endmodule
