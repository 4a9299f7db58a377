// One grid bank: a weight macro and a height macro at the same addresses.
// The phase code selects which unit drives each port, and every port's read
// data is captured at the rising edge after the macro's falling-edge access,
// so data are valid two cycles after the address leaves its source register.
module hpm_bank (
  input  logic        clk,
  input  logic        test_mode,
  input  logic [2:0]  phase,
  input  logic        clear_enable,
  input  logic [8:0]  clear_addr,
  input  logic        scatter_rd_enable,
  input  logic [8:0]  scatter_rd_addr,
  input  logic        scatter_wr_enable,
  input  logic [8:0]  scatter_wr_addr,
  input  logic [31:0] scatter_wr_weight,
  input  logic [31:0] scatter_wr_height,
  input  logic        normalize_rd_enable,
  input  logic [8:0]  normalize_rd_addr,
  input  logic        normalize_wr_enable,
  input  logic [8:0]  normalize_wr_addr,
  input  logic [31:0] normalize_wr_weight,
  input  logic [31:0] normalize_wr_height,
  input  logic        evaluate_rd0_enable,
  input  logic [8:0]  evaluate_rd0_addr,
  input  logic        evaluate_rd1_enable,
  input  logic [8:0]  evaluate_rd1_addr,
  output logic [31:0] port0_weight,
  output logic [31:0] port0_height,
  output logic [31:0] port1_weight,
  output logic [31:0] port1_height
);

  localparam logic [2:0] PHASE_CLEAR = 3'd1;
  localparam logic [2:0] PHASE_ACCUMULATE = 3'd2;
  localparam logic [2:0] PHASE_DRAIN = 3'd3;
  localparam logic [2:0] PHASE_NORMALIZE = 3'd4;
  localparam logic [2:0] PHASE_EVALUATE = 3'd5;

  logic        select_clear;
  logic        select_scatter;
  logic        select_normalize;
  logic        select_evaluate;
  logic        port0_cs;
  logic        port0_we;
  logic [8:0]  port0_addr;
  logic [31:0] port0_wdata_weight;
  logic [31:0] port0_wdata_height;
  logic        port1_cs;
  logic [8:0]  port1_addr;
  logic [31:0] weight_dout0;
  logic [31:0] weight_dout1;
  logic [31:0] height_dout0;
  logic [31:0] height_dout1;

  // source select
  assign select_clear = phase == PHASE_CLEAR;
  assign select_scatter = phase == PHASE_ACCUMULATE || phase == PHASE_DRAIN;
  assign select_normalize = phase == PHASE_NORMALIZE;
  assign select_evaluate = phase == PHASE_EVALUATE;

  // Chip selects are gated by test_mode so that scan shifting cannot
  // write or read the arrays.
  assign port0_cs = ~test_mode & (select_clear & clear_enable
                                  | select_scatter & scatter_wr_enable
                                  | select_normalize & normalize_wr_enable
                                  | select_evaluate & evaluate_rd0_enable);
  assign port0_we = select_clear | select_scatter | select_normalize;
  assign port1_cs = ~test_mode & (select_scatter & scatter_rd_enable
                                  | select_normalize & normalize_rd_enable
                                  | select_evaluate & evaluate_rd1_enable);

  // port 0 address and data
  assign port0_addr = {9{select_clear}} & clear_addr
                    | {9{select_scatter}} & scatter_wr_addr
                    | {9{select_normalize}} & normalize_wr_addr
                    | {9{select_evaluate}} & evaluate_rd0_addr;
  assign port0_wdata_weight = {32{select_scatter}} & scatter_wr_weight
                            | {32{select_normalize}} & normalize_wr_weight;
  assign port0_wdata_height = {32{select_scatter}} & scatter_wr_height
                            | {32{select_normalize}} & normalize_wr_height;

  // port 1 address
  assign port1_addr = {9{select_scatter}} & scatter_rd_addr
                    | {9{select_normalize}} & normalize_rd_addr
                    | {9{select_evaluate}} & evaluate_rd1_addr;

  // macros
  hpm_sram weight_memory (
    .clk(clk),
    .port0_cs(port0_cs),
    .port0_we(port0_we),
    .port0_addr(port0_addr),
    .port0_wdata(port0_wdata_weight),
    .port0_rdata(weight_dout0),
    .port1_cs(port1_cs),
    .port1_addr(port1_addr),
    .port1_rdata(weight_dout1)
  );

  hpm_sram height_memory (
    .clk(clk),
    .port0_cs(port0_cs),
    .port0_we(port0_we),
    .port0_addr(port0_addr),
    .port0_wdata(port0_wdata_height),
    .port0_rdata(height_dout0),
    .port1_cs(port1_cs),
    .port1_addr(port1_addr),
    .port1_rdata(height_dout1)
  );

  // Read data are valid only from the falling-edge access to just after the
  // next rising edge, so they go straight into these registers with no logic
  // in between, and the registers are placed next to the macro pins.
  always_ff @(posedge clk) begin
    port0_weight <= weight_dout0;
    port0_height <= height_dout0;
    port1_weight <= weight_dout1;
    port1_height <= height_dout1;
  end

endmodule
