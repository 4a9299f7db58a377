// Pipelined reciprocal shared by propagate, normalize and the slope check.
// The input is normalized to an 18-bit mantissa m with its leading one at bit
// 17, a 64-entry table gives the seed, and two Newton steps refine it to within
// one unit of 2**33 / m. Each step is done as a small correction to y, because
// over all 2**17 mantissas the term 2**16 - (m * y >> 17) fits in 10 bits after
// the seed and in 3 bits after the first step. One input per cycle, fixed latency.

module hpm_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [30:0] in_value,
  output logic        out_valid,
  output logic [16:0] out_y,
  output logic [4:0]  out_n
);

  localparam int LATENCY = 9;

  // round(2**23 / (128.5 + i))
  localparam logic [15:0] SEED [64] = '{
    16'd65028, 16'd64035, 16'd63072, 16'd62138, 16'd61231, 16'd60350, 16'd59494, 16'd58662,
    16'd57852, 16'd57065, 16'd56299, 16'd55554, 16'd54828, 16'd54120, 16'd53431, 16'd52759,
    16'd52103, 16'd51464, 16'd50840, 16'd50231, 16'd49637, 16'd49056, 16'd48489, 16'd47935,
    16'd47393, 16'd46864, 16'd46346, 16'd45839, 16'd45344, 16'd44859, 16'd44384, 16'd43919,
    16'd43464, 16'd43019, 16'd42582, 16'd42154, 16'd41734, 16'd41323, 16'd40920, 16'd40525,
    16'd40137, 16'd39756, 16'd39383, 16'd39017, 16'd38657, 16'd38304, 16'd37958, 16'd37617,
    16'd37283, 16'd36954, 16'd36631, 16'd36314, 16'd36003, 16'd35696, 16'd35395, 16'd35099,
    16'd34808, 16'd34521, 16'd34239, 16'd33962, 16'd33689, 16'd33421, 16'd33157, 16'd32897
  };

  // Bits 26:11 of (2**33 + 2**17 - 1 - 2**11 * (64 + i) * SEED[i]) mod 2**27.
  // Bits 10:0 are all ones. Taking r * SEED[i] off this constant leaves
  // 2**16 - (m * SEED[i] >> 17) in bits 26:17, so the first step needs only
  // the 11 mantissa bits below the table index.
  localparam logic [15:0] OFFSET [64] = '{
    16'h7f3f, 16'h7d5c, 16'h7b7f, 16'h7991, 16'h77c3, 16'h7609, 16'h745b, 16'h72b5,
    16'h715f, 16'h6fce, 16'h6e51, 16'h6ca9, 16'h6b2f, 16'h69f7, 16'h687d, 16'h6726,
    16'h660f, 16'h64b7, 16'h638f, 16'h626a, 16'h611b, 16'h601f, 16'h5ef9, 16'h5dd6,
    16'h5ce7, 16'h5baf, 16'h5abb, 16'h59ea, 16'h58bf, 16'h57d0, 16'h56ff, 16'h562e,
    16'h553f, 16'h5414, 16'h5353, 16'h5281, 16'h51e7, 16'h5108, 16'h502f, 16'h4f44,
    16'h4e97, 16'h4e13, 16'h4d39, 16'h4c5c, 16'h4bd3, 16'h4b1f, 16'h4a2b, 16'h49c0,
    16'h48ef, 16'h4885, 16'h4801, 16'h4751, 16'h4663, 16'h460f, 16'h455d, 16'h44b2,
    16'h43ff, 16'h43ae, 16'h4339, 16'h4291, 16'h4223, 16'h4166, 16'h40c9, 16'h4040
  };

  logic [LATENCY:1] valid;

  logic [30:0] value_1;
  logic [4:0]  lead_1;

  logic [16:0] mantissa_2;
  logic [15:0] seed_2;
  logic [15:0] offset_2;
  logic [4:0]  lead_2;

  logic [21:0] partial_high_3;
  logic [20:0] partial_low_3;
  logic [16:0] mantissa_3;
  logic [15:0] seed_3;
  logic [15:0] offset_3;
  logic [4:0]  lead_3;

  logic [9:0]  error_4;
  logic [16:0] mantissa_4;
  logic [15:0] seed_4;
  logic [4:0]  lead_4;

  logic signed [21:0] correction_high_5;
  logic [20:0] correction_low_5;
  logic [16:0] mantissa_5;
  logic [15:0] seed_5;
  logic [4:0]  lead_5;

  logic [15:0] first_6;
  logic [16:0] mantissa_6;
  logic [4:0]  lead_6;

  logic [19:0] product_low_7;
  logic [11:0] product_high_7;
  logic [15:0] first_7;
  logic [4:0]  lead_7;

  logic [2:0]  error_8;
  logic [15:0] first_8;
  logic [4:0]  lead_8;

  logic [4:0]  lead;
  logic [30:0] normalized;
  logic [26:0] error_sum;
  logic [33:0] first_sum;
  logic [19:0] product_low;
  logic [11:0] product_high;
  logic [19:0] second_sum;
  logic [18:0] second_correction;

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-1:1], in_valid};
    end
  end

  assign out_valid = valid[LATENCY];

  // Stage 1: leading one
  always_comb begin
    lead = '0;
    for (int index = 1; index < 31; index++) begin
      if (in_value[index]) begin
        lead = 5'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    value_1 <= in_value;
    lead_1 <= lead;
  end

  // Stage 2: normalize and look up the seed
  assign normalized = value_1 << (5'd30 - lead_1);

  always_ff @(posedge clk) begin
    mantissa_2 <= 17'(normalized >> 13);
    seed_2 <= SEED[6'(normalized >> 24)];
    offset_2 <= OFFSET[6'(normalized >> 24)];
    lead_2 <= lead_1;
  end

  // Stage 3: r * seed in two parts
  always_ff @(posedge clk) begin
    partial_high_3 <= 22'(mantissa_2[10:5]) * 22'(seed_2);
    partial_low_3 <= 21'(mantissa_2[4:0]) * 21'(seed_2);
    mantissa_3 <= mantissa_2;
    seed_3 <= seed_2;
    offset_3 <= offset_2;
    lead_3 <= lead_2;
  end

  // Stage 4: error of the seed
  assign error_sum = {offset_3, 11'h7ff} - {partial_high_3, 5'd0} - 27'(partial_low_3);

  always_ff @(posedge clk) begin
    error_4 <= 10'(error_sum >> 17);
    mantissa_4 <= mantissa_3;
    seed_4 <= seed_3;
    lead_4 <= lead_3;
  end

  // Stage 5: seed * error in two parts
  always_ff @(posedge clk) begin
    correction_high_5 <= 22'(seed_4) * 22'($signed(error_4[9:5]));
    correction_low_5 <= 21'(seed_4) * 21'(error_4[4:0]);
    mantissa_5 <= mantissa_4;
    seed_5 <= seed_4;
    lead_5 <= lead_4;
  end

  // Stage 6: first Newton step
  assign first_sum = {2'b00, seed_5, 16'd0} + 34'({{7{correction_high_5[21]}}, correction_high_5, 5'd0}) + 34'(correction_low_5);

  always_ff @(posedge clk) begin
    first_6 <= 16'(first_sum >> 16);
    mantissa_6 <= mantissa_5;
    lead_6 <= lead_5;
  end

  // Stage 7: m * y1, low 20 bits only
  assign product_low = {3'b001, mantissa_6} * 20'(first_6[7:0]);
  assign product_high = mantissa_6[11:0] * 12'(first_6[15:8]);

  always_ff @(posedge clk) begin
    product_low_7 <= product_low;
    product_high_7 <= product_high;
    first_7 <= first_6;
    lead_7 <= lead_6;
  end

  // Stage 8: error after the first step
  assign second_sum = 20'h1ffff - product_low_7 - {product_high_7, 8'd0};

  always_ff @(posedge clk) begin
    error_8 <= 3'(second_sum >> 17);
    first_8 <= first_7;
    lead_8 <= lead_7;
  end

  // Stage 9: second Newton step
  assign second_correction = 19'(first_8) * 19'(error_8);

  // The clamp at 2**16 never acts: y stays in [2**15, 2**16) for every
  // mantissa, so bit 16 is tied low and callers can rely on bit 15 being set.
  always_ff @(posedge clk) begin
    out_y <= {1'b0, first_8 + 16'(second_correction >> 16)};
    out_n <= lead_8;
  end

endmodule
