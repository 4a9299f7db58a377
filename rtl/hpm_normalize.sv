// Converts every cell in place from its weight and height sums to the
// variance and mean of the mean. We read one cell per cycle through port 1 of
// its bank, in the order {address, bank}, take the reciprocal of the weight
// sum and write the result through port 0 a fixed number of cycles later, so
// a read and a write never meet on one cell. Flagged, empty and too uncertain
// cells are written as no-data.

module hpm_normalize (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [4:0]       weight_shift,
  input  logic             start,
  output logic             done,
  output logic [3:0]       rd_enable,
  output logic [8:0]       rd_addr,
  input  logic [3:0][31:0] rd_weight,
  input  logic [3:0][31:0] rd_height,
  output logic [3:0]       wr_enable,
  output logic [8:0]       wr_addr,
  output logic [31:0]      wr_weight,
  output logic [31:0]      wr_height
);

  localparam int READ_LATENCY = 2;
  localparam int FETCH_STAGE = READ_LATENCY + 1;
  localparam int RECIP_LATENCY = 9;
  localparam int RECIP_STAGE = FETCH_STAGE + RECIP_LATENCY;
  localparam int LATENCY = RECIP_STAGE + 4;
  localparam logic [10:0] LAST_CELL = 11'h7ff;
  localparam logic [31:0] NO_DATA = 32'h8000_0000;

  logic        active;
  logic        reading;
  logic        finishing;
  logic [10:0] read_cell;
  logic [10:0] write_cell;
  logic [1:0]  read_bank;
  logic [1:0]  bank_1;
  logic [1:0]  bank_2;

  logic [LATENCY-1:1] valid;

  logic [30:0] sum_3;
  logic [32:0] side [FETCH_STAGE:RECIP_STAGE];

  logic [16:0] recip_y;
  logic [4:0]  recip_n;

  logic [19:0] variance_13;
  logic        no_data_13;
  logic [4:0]  lead_13;
  logic [23:0] part_13 [4];

  logic [19:0] variance_14;
  logic        no_data_14;
  logic [4:0]  lead_14;
  logic [31:0] low_14;
  logic [31:0] high_14;

  logic [19:0] variance_15;
  logic        no_data_15;
  logic [4:0]  lead_15;
  logic [31:0] scaled_15;

  logic [31:0] weight;
  logic [31:0] height;
  logic [5:0]  drop;
  logic [5:0]  lift;
  logic [20:0] lowered;
  logic [20:0] raised;
  logic [20:0] variance;
  logic        too_uncertain;
  logic [47:0] product;
  logic [31:0] mean_wide;
  logic        mean_fits;
  logic [15:0] mean;

  // Walk control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      reading <= 1'b0;
      finishing <= 1'b0;
      read_cell <= '0;
      write_cell <= '0;
    end else begin
      finishing <= valid[LATENCY - 1] && write_cell == LAST_CELL;
      if (start && !active) begin
        active <= 1'b1;
        reading <= 1'b1;
        read_cell <= '0;
        write_cell <= '0;
      end else begin
        if (finishing) begin
          active <= 1'b0;
        end
        if (reading) begin
          reading <= read_cell != LAST_CELL;
          read_cell <= read_cell + 11'd1;
        end
        if (valid[LATENCY - 1]) begin
          write_cell <= write_cell + 11'd1;
        end
      end
    end
  end

  assign done = !active;

  // Port 1 read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_enable <= '0;
    end else begin
      rd_enable <= reading ? 4'b0001 << read_cell[1:0] : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr <= read_cell[10:2];
    read_bank <= read_cell[1:0];
    bank_1 <= read_bank;
    bank_2 <= bank_1;
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-2:1], |rd_enable};
    end
  end

  // Stage 3: captured sums of the cell
  assign weight = rd_weight[bank_2];
  assign height = rd_height[bank_2];

  always_ff @(posedge clk) begin
    sum_3 <= weight[30:0];
    side[FETCH_STAGE] <= {weight[31] || weight[30:0] == 31'd0, height};
  end

  // Stages 4 to 12: reciprocal of the weight sum
  hpm_reciprocal reciprocal (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(valid[FETCH_STAGE]),
    .in_value(sum_3),
    .out_valid(),
    .out_y(recip_y),
    .out_n(recip_n)
  );

  always_ff @(posedge clk) begin
    for (int stage = FETCH_STAGE + 1; stage <= RECIP_STAGE; stage++) begin
      side[stage] <= side[stage - 1];
    end
  end

  // Stage 13: variance of the mean, H * y by bytes
  assign drop = 6'(recip_n) - 6'(weight_shift);
  assign lift = 6'd0 - drop;
  assign lowered = 21'(recip_y >> drop[4:0]);
  assign raised = 21'(recip_y) << lift[2:0];
  assign variance = drop[5] ? raised : lowered;
  assign too_uncertain = (drop[5] && lift > 6'd4) || variance[20];

  // y's bit 16 is always clear, so the product takes 16 bits of it.
  always_ff @(posedge clk) begin
    variance_13 <= variance[19:0];
    no_data_13 <= side[RECIP_STAGE][32] || too_uncertain;
    lead_13 <= recip_n;
    for (int part = 0; part < 3; part++) begin
      part_13[part] <= 24'(side[RECIP_STAGE][8*part +: 8]) * 24'(recip_y[15:0]);
    end
    part_13[3] <= 24'($signed(side[RECIP_STAGE][31:24])) * 24'(recip_y[15:0]);
  end

  // Stage 14: half sums
  always_ff @(posedge clk) begin
    variance_14 <= variance_13;
    no_data_14 <= no_data_13;
    lead_14 <= lead_13;
    low_14 <= 32'(part_13[0]) + {part_13[1], 8'd0};
    high_14 <= 32'(part_13[2]) + {part_13[3], 8'd0};
  end

  // Stage 15: H * y >> 16
  assign product = {high_14, 16'd0} + 48'(low_14);

  always_ff @(posedge clk) begin
    variance_15 <= variance_14;
    no_data_15 <= no_data_14;
    lead_15 <= lead_14;
    scaled_15 <= 32'(product >> 16);
  end

  // Stage 16: mean, saturation and port 0 write
  assign mean_wide = $signed(scaled_15) >>> lead_15;
  assign mean_fits = mean_wide[31:15] == '0 || mean_wide[31:15] == '1;
  assign mean = mean_fits ? mean_wide[15:0] : {mean_wide[31], {15{!mean_wide[31]}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_enable <= '0;
    end else begin
      wr_enable <= valid[LATENCY - 1] ? 4'b0001 << write_cell[1:0] : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    wr_addr <= write_cell[10:2];
    wr_weight <= no_data_15 ? NO_DATA : 32'(variance_15);
    wr_height <= no_data_15 ? 32'd0 : 32'($signed(mean));
  end

endmodule
