// Cell index, bank and address of each point. A restoring divider forms
// inv = 2**24 / max(cell_size, 16) once per clear, one quotient bit per cycle,
// and each point's offsets from the grid origin are then multiplied by inv in
// three parts per axis. Points outside the grid keep their frame markers and
// leave with out_in_grid low.

module hpm_bin (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] origin_x,
  input  logic [15:0] origin_y,
  input  logic [15:0] cell_size,
  input  logic        div_start,
  output logic        div_done,
  input  logic        in_valid,
  input  logic [15:0] in_x,
  input  logic [15:0] in_y,
  input  logic [15:0] in_w,
  input  logic [31:0] in_wz,
  input  logic        in_povf,
  input  logic        in_first,
  input  logic        in_last,
  output logic        out_valid,
  output logic        out_in_grid,
  output logic [1:0]  out_bank,
  output logic [8:0]  out_addr,
  output logic [15:0] out_w,
  output logic [31:0] out_wz,
  output logic        out_povf,
  output logic        out_first,
  output logic        out_last
);

  localparam int LATENCY = 3;
  localparam int SIDE_WIDTH = 51;
  localparam logic [4:0] TOP_STEP = 5'd24;

  logic        dividing;
  logic [4:0]  step;
  logic [15:0] remainder;
  logic [20:0] inverse;
  logic [15:0] divisor;
  logic [16:0] trial;
  logic        fits;

  logic [LATENCY:1] valid;
  logic [SIDE_WIDTH-1:0] side_1;
  logic [SIDE_WIDTH-1:0] side_2;
  logic [16:0] offset_x_1;
  logic [16:0] offset_y_1;
  logic        outside_2;
  logic [26:0] low_x_2;
  logic [25:0] middle_x_2;
  logic [25:0] high_x_2;
  logic [26:0] low_y_2;
  logic [25:0] middle_y_2;
  logic [25:0] high_y_2;
  logic [36:0] sum_x;
  logic [36:0] sum_y;
  logic [12:0] index_x;
  logic [12:0] index_y;

  // Divider control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dividing <= 1'b0;
      div_done <= 1'b0;
      step <= '0;
    end else if (div_start) begin
      dividing <= 1'b1;
      div_done <= 1'b0;
      step <= TOP_STEP;
    end else if (dividing) begin
      dividing <= step != 5'd0;
      div_done <= step == 5'd0;
      step <= step - 5'd1;
    end
  end

  // Divider datapath
  // The dividend 2**24 has a single one, shifted in on the first step.
  // Quotient bits 24 to 21 are always zero because the divisor is at least
  // 16, so they fall off the top of the 21-bit inverse.
  assign divisor = cell_size[15:4] == 12'd0 ? 16'd16 : cell_size;
  assign trial = {remainder, step == TOP_STEP};
  assign fits = trial >= 17'(divisor);

  always_ff @(posedge clk) begin
    if (div_start) begin
      remainder <= '0;
    end else if (dividing) begin
      remainder <= fits ? 16'(trial - 17'(divisor)) : 16'(trial);
      inverse <= {inverse[19:0], fits};
    end
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-1:1], in_valid};
    end
  end

  assign out_valid = valid[LATENCY];

  // Stage 1: offsets from the origin
  always_ff @(posedge clk) begin
    offset_x_1 <= 17'($signed(in_x)) - 17'($signed(origin_x));
    offset_y_1 <= 17'($signed(in_y)) - 17'($signed(origin_y));
    side_1 <= {in_last, in_first, in_povf, in_wz, in_w};
  end

  // Stage 2: offset * inv in three parts
  always_ff @(posedge clk) begin
    low_x_2 <= 27'(offset_x_1[5:0]) * 27'(inverse);
    middle_x_2 <= 26'(offset_x_1[10:6]) * 26'(inverse);
    high_x_2 <= 26'(offset_x_1[15:11]) * 26'(inverse);
    low_y_2 <= 27'(offset_y_1[5:0]) * 27'(inverse);
    middle_y_2 <= 26'(offset_y_1[10:6]) * 26'(inverse);
    high_y_2 <= 26'(offset_y_1[15:11]) * 26'(inverse);
    outside_2 <= offset_x_1[16] | offset_y_1[16];
    side_2 <= side_1;
  end

  // Stage 3: cell index and output register
  assign sum_x = 37'(low_x_2) + {5'd0, middle_x_2, 6'd0} + {high_x_2, 11'd0};
  assign sum_y = 37'(low_y_2) + {5'd0, middle_y_2, 6'd0} + {high_y_2, 11'd0};
  assign index_x = 13'(sum_x >> 24);
  assign index_y = 13'(sum_y >> 24);

  always_ff @(posedge clk) begin
    out_in_grid <= !outside_2 && index_x < 13'd64 && index_y < 13'd32;
    out_bank <= {index_y[0], index_x[0]};
    out_addr <= {index_y[4:1], index_x[5:1]};
    out_w <= side_2[15:0];
    out_wz <= side_2[47:16];
    out_povf <= side_2[48];
    out_first <= side_2[49];
    out_last <= side_2[50];
  end

endmodule
