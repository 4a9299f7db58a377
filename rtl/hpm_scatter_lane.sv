// Read-modify-write of one bank's weight and height sums. A point reads both
// macros through port 1 in cycle 0, is added to the captured sums in cycle 2
// and is written through port 0 from the write register in cycle 3, and the
// array takes it at the falling edge of cycle 4. The three updates not yet
// readable from the array are compared with the point in cycle 1, and cycle 2
// takes the newest matching sum in place of the read data.
module hpm_scatter_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [8:0]  in_addr,
  input  logic [15:0] in_w,
  input  logic [31:0] in_wz,
  input  logic        in_povf,
  output logic        rd_enable,
  output logic [8:0]  rd_addr,
  input  logic [31:0] rd_weight,
  input  logic [31:0] rd_height,
  output logic        wr_enable,
  output logic [8:0]  wr_addr,
  output logic [31:0] wr_weight,
  output logic [31:0] wr_height,
  output logic        busy
);

  logic        read_valid;
  logic [8:0]  read_addr;
  logic [15:0] read_w;
  logic [31:0] read_wz;
  logic        read_povf;
  logic        add_valid;
  logic [8:0]  add_addr;
  logic [15:0] add_w;
  logic [31:0] add_wz;
  logic        add_povf;
  logic        forward_write;
  logic        forward_second;
  logic        forward_third;
  logic        second_valid;
  logic [8:0]  second_addr;
  logic [31:0] second_weight;
  logic [31:0] second_height;
  logic [31:0] third_weight;
  logic [31:0] third_height;
  logic        match_add;
  logic        match_write;
  logic        match_second;
  logic [31:0] older_weight;
  logic [31:0] older_height;
  logic [31:0] old_weight;
  logic [31:0] old_height;
  logic [31:0] weight_sum;
  logic [31:0] height_sum;
  logic        height_overflow;
  logic        flag;

  // read request
  assign rd_enable = in_valid;
  assign rd_addr = in_addr;

  // cycle 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= in_addr;
    read_w <= in_w;
    read_wz <= in_wz;
    read_povf <= in_povf;
  end

  // Compare one cycle ahead: the point now in the adder lands in the write
  // register, the write register moves to the second update and the second
  // update to the third, just as this point reaches the adder.
  assign match_add = add_valid && read_addr == add_addr;
  assign match_write = wr_enable && read_addr == wr_addr;
  assign match_second = second_valid && read_addr == second_addr;

  always_ff @(posedge clk) begin
    forward_write <= match_add;
    forward_second <= match_write;
    forward_third <= match_second;
  end

  // cycle 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_addr <= read_addr;
    add_w <= read_w;
    add_wz <= read_wz;
    add_povf <= read_povf;
  end

  // newest matching update first
  assign older_weight = forward_second ? second_weight : forward_third ? third_weight : rd_weight;
  assign older_height = forward_second ? second_height : forward_third ? third_height : rd_height;
  assign old_weight = forward_write ? wr_weight : older_weight;
  assign old_height = forward_write ? wr_height : older_height;

  // sums and flag
  assign weight_sum = {1'b0, old_weight[30:0]} + {16'd0, add_w};
  assign height_sum = old_height + add_wz;
  assign height_overflow = old_height[31] == add_wz[31] && height_sum[31] != old_height[31];
  assign flag = old_weight[31] | weight_sum[31] | height_overflow | add_povf;

  // cycle 3, write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_enable <= 1'b0;
    end else begin
      wr_enable <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr_addr <= add_addr;
    wr_weight <= {flag, weight_sum[30:0]};
    wr_height <= height_sum;
  end

  // cycles 4 and 5, updates still ahead of the array
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= wr_enable;
    end
  end

  always_ff @(posedge clk) begin
    second_addr <= wr_addr;
    second_weight <= wr_weight;
    second_height <= wr_height;
    third_weight <= second_weight;
    third_height <= second_height;
  end

  // Busy covers the write register, whose write reaches the array at the
  // falling edge of the cycle after, before any read that follows busy low.
  assign busy = in_valid | read_valid | add_valid | wr_enable;

endmodule
