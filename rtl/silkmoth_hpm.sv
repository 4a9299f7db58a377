// Silkmoth-HPM top level
module silkmoth_hpm (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         pt_clk,
  input  logic         pt_rst_n,

  input  logic         pt_valid,
  output logic         pt_ready,
  input  logic [127:0] pt_data,
  input  logic         pt_first,
  input  logic         pt_last,

  output logic         map_valid,
  input  logic         map_ready,
  output logic [31:0]  map_data,
  output logic         map_last,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [7:0]   axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [7:0]   axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int BANKS = 4;

  // Scan chains are stitched in layout
  logic unused_scan;

  assign scan_out    = '0;
  assign unused_scan = ^{scan_en, scan_in};

  // Reset synchronizers

  logic core_reset_n;
  logic cfg_reset_n;
  logic pt_reset_n;

  hpm_reset_sync core_reset_sync (
    .clk(core_clk),
    .port_rst_n(core_rst_n),
    .rst_n(core_reset_n)
  );

  hpm_reset_sync cfg_reset_sync (
    .clk(cfg_clk),
    .port_rst_n(cfg_rst_n),
    .rst_n(cfg_reset_n)
  );

  hpm_reset_sync pt_reset_sync (
    .clk(pt_clk),
    .port_rst_n(pt_rst_n),
    .rst_n(pt_reset_n)
  );

  // Register file

  logic        enable;
  logic        commit_toggle;
  logic [15:0] committed_origin_x;
  logic [15:0] committed_origin_y;
  logic [15:0] committed_cell_size;
  logic [15:0] committed_ref_z;
  logic [23:0] committed_var_floor;
  logic [4:0]  committed_weight_shift;
  logic [15:0] committed_rock_height;
  logic [15:0] committed_slope_limit;
  logic [2:0]  status_phase;
  logic        abort_event;
  logic        copy_event;
  logic        copied_commit;
  logic [15:0] frame_count;
  logic [15:0] drop_count;
  logic [15:0] abort_count;

  hpm_regs regs (
    .clk(cfg_clk),
    .rst_n(cfg_reset_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .enable(enable),
    .commit_toggle(commit_toggle),
    .committed_origin_x(committed_origin_x),
    .committed_origin_y(committed_origin_y),
    .committed_cell_size(committed_cell_size),
    .committed_ref_z(committed_ref_z),
    .committed_var_floor(committed_var_floor),
    .committed_weight_shift(committed_weight_shift),
    .committed_rock_height(committed_rock_height),
    .committed_slope_limit(committed_slope_limit),
    .core_phase(status_phase),
    .abort_event(abort_event),
    .copy_event(copy_event),
    .copied_commit(copied_commit),
    .frame_count(frame_count),
    .drop_count(drop_count),
    .abort_count(abort_count)
  );

  // Control

  logic [15:0] origin_x;
  logic [15:0] origin_y;
  logic [15:0] cell_size;
  logic [15:0] ref_z;
  logic [23:0] var_floor;
  logic [4:0]  weight_shift;
  logic [15:0] rock_height;
  logic [15:0] slope_limit;
  logic        open_toggle;
  logic        close_toggle;
  logic        close_ack_toggle;
  logic        close_idle;
  logic        point_reset;
  logic        fifo_valid;
  logic [127:0] fifo_data;
  logic        fifo_first;
  logic        fifo_last;
  logic        fifo_pop;
  logic        div_start;
  logic        div_done;
  logic        scatter_valid;
  logic        scatter_in_grid;
  logic [1:0]  scatter_bank;
  logic [8:0]  scatter_addr;
  logic [15:0] scatter_w;
  logic [31:0] scatter_wz;
  logic        scatter_povf;
  logic        scatter_first;
  logic        scatter_last;
  logic        scatter_accept;
  logic        lanes_busy;
  logic [2:0]  phase_code;
  logic        clear_write;
  logic [8:0]  clear_address;
  logic        normalize_start;
  logic        normalize_done;
  logic        evaluate_start;
  logic        evaluate_done;
  logic        propagate_clock_enable;
  logic        bin_clock_enable;
  logic        normalize_clock_enable;
  logic        evaluate_clock_enable;

  hpm_control control (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .enable(enable),
    .commit_toggle(commit_toggle),
    .committed_origin_x(committed_origin_x),
    .committed_origin_y(committed_origin_y),
    .committed_cell_size(committed_cell_size),
    .committed_ref_z(committed_ref_z),
    .committed_var_floor(committed_var_floor),
    .committed_weight_shift(committed_weight_shift),
    .committed_rock_height(committed_rock_height),
    .committed_slope_limit(committed_slope_limit),
    .status_phase(status_phase),
    .abort_event(abort_event),
    .copy_event(copy_event),
    .copied_commit(copied_commit),
    .frame_count(frame_count),
    .drop_count(drop_count),
    .abort_count(abort_count),
    .origin_x(origin_x),
    .origin_y(origin_y),
    .cell_size(cell_size),
    .ref_z(ref_z),
    .var_floor(var_floor),
    .weight_shift(weight_shift),
    .rock_height(rock_height),
    .slope_limit(slope_limit),
    .open_toggle(open_toggle),
    .close_toggle(close_toggle),
    .close_ack_toggle(close_ack_toggle),
    .close_idle(close_idle),
    .point_reset(point_reset),
    .fifo_valid(fifo_valid),
    .fifo_first(fifo_first),
    .fifo_pop(fifo_pop),
    .div_start(div_start),
    .div_done(div_done),
    .scatter_valid(scatter_valid),
    .scatter_first(scatter_first),
    .scatter_last(scatter_last),
    .scatter_in_grid(scatter_in_grid),
    .scatter_accept(scatter_accept),
    .lanes_busy(lanes_busy),
    .phase_code(phase_code),
    .clear_write(clear_write),
    .clear_address(clear_address),
    .normalize_start(normalize_start),
    .normalize_done(normalize_done),
    .evaluate_start(evaluate_start),
    .evaluate_done(evaluate_done),
    .map_busy(map_valid),
    .propagate_clock_enable(propagate_clock_enable),
    .bin_clock_enable(bin_clock_enable),
    .normalize_clock_enable(normalize_clock_enable),
    .evaluate_clock_enable(evaluate_clock_enable)
  );

  // Point FIFO

  hpm_point_fifo point_fifo (
    .pt_clk(pt_clk),
    .pt_rst_n(pt_reset_n),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .test_mode(test_mode),
    .pt_valid(pt_valid),
    .pt_ready(pt_ready),
    .pt_data(pt_data),
    .pt_first(pt_first),
    .pt_last(pt_last),
    .rd_valid(fifo_valid),
    .rd_data(fifo_data),
    .rd_first(fifo_first),
    .rd_last(fifo_last),
    .rd_pop(fifo_pop),
    .open_toggle(open_toggle),
    .close_toggle(close_toggle),
    .close_ack_toggle(close_ack_toggle),
    .close_idle(close_idle),
    .point_reset(point_reset)
  );

  // Unit clock gates

  logic propagate_clk;
  logic bin_clk;
  logic normalize_clk;
  logic evaluate_clk;

  hpm_clock_gate propagate_gate (
    .clk(core_clk),
    .enable(propagate_clock_enable),
    .test_mode(test_mode),
    .gated_clk(propagate_clk)
  );

  hpm_clock_gate bin_gate (
    .clk(core_clk),
    .enable(bin_clock_enable),
    .test_mode(test_mode),
    .gated_clk(bin_clk)
  );

  hpm_clock_gate normalize_gate (
    .clk(core_clk),
    .enable(normalize_clock_enable),
    .test_mode(test_mode),
    .gated_clk(normalize_clk)
  );

  hpm_clock_gate evaluate_gate (
    .clk(core_clk),
    .enable(evaluate_clock_enable),
    .test_mode(test_mode),
    .gated_clk(evaluate_clk)
  );

  // Propagate and bin

  logic        propagate_valid;
  logic [15:0] propagate_x;
  logic [15:0] propagate_y;
  logic [15:0] propagate_w;
  logic [31:0] propagate_wz;
  logic        propagate_povf;
  logic        propagate_first;
  logic        propagate_last;

  hpm_propagate propagate (
    .clk(propagate_clk),
    .rst_n(core_reset_n),
    .var_floor(var_floor),
    .weight_shift(weight_shift),
    .ref_z(ref_z),
    .in_valid(fifo_pop),
    .in_point(fifo_data),
    .in_first(fifo_first),
    .in_last(fifo_last),
    .out_valid(propagate_valid),
    .out_x(propagate_x),
    .out_y(propagate_y),
    .out_w(propagate_w),
    .out_wz(propagate_wz),
    .out_povf(propagate_povf),
    .out_first(propagate_first),
    .out_last(propagate_last)
  );

  // Bin's output registers are the scatter input register.
  hpm_bin bin (
    .clk(bin_clk),
    .rst_n(core_reset_n),
    .origin_x(origin_x),
    .origin_y(origin_y),
    .cell_size(cell_size),
    .div_start(div_start),
    .div_done(div_done),
    .in_valid(propagate_valid),
    .in_x(propagate_x),
    .in_y(propagate_y),
    .in_w(propagate_w),
    .in_wz(propagate_wz),
    .in_povf(propagate_povf),
    .in_first(propagate_first),
    .in_last(propagate_last),
    .out_valid(scatter_valid),
    .out_in_grid(scatter_in_grid),
    .out_bank(scatter_bank),
    .out_addr(scatter_addr),
    .out_w(scatter_w),
    .out_wz(scatter_wz),
    .out_povf(scatter_povf),
    .out_first(scatter_first),
    .out_last(scatter_last)
  );

  // Normalize

  logic [BANKS-1:0]       normalize_rd_enable;
  logic [8:0]             normalize_rd_addr;
  logic [BANKS-1:0][31:0] normalize_rd_weight;
  logic [BANKS-1:0][31:0] normalize_rd_height;
  logic [BANKS-1:0]       normalize_wr_enable;
  logic [8:0]             normalize_wr_addr;
  logic [31:0]            normalize_wr_weight;
  logic [31:0]            normalize_wr_height;

  hpm_normalize normalize (
    .clk(normalize_clk),
    .rst_n(core_reset_n),
    .weight_shift(weight_shift),
    .start(normalize_start),
    .done(normalize_done),
    .rd_enable(normalize_rd_enable),
    .rd_addr(normalize_rd_addr),
    .rd_weight(normalize_rd_weight),
    .rd_height(normalize_rd_height),
    .wr_enable(normalize_wr_enable),
    .wr_addr(normalize_wr_addr),
    .wr_weight(normalize_wr_weight),
    .wr_height(normalize_wr_height)
  );

  // Evaluate

  logic [BANKS-1:0]       evaluate_rd0_enable;
  logic [BANKS-1:0][8:0]  evaluate_rd0_addr;
  logic [BANKS-1:0]       evaluate_rd1_enable;
  logic [BANKS-1:0][8:0]  evaluate_rd1_addr;
  logic [BANKS-1:0]       evaluate_nodata0;
  logic [BANKS-1:0][19:0] evaluate_variance0;
  logic [BANKS-1:0][15:0] evaluate_mean0;
  logic [BANKS-1:0]       evaluate_nodata1;
  logic [BANKS-1:0][19:0] evaluate_variance1;
  logic [BANKS-1:0][15:0] evaluate_mean1;

  hpm_evaluate evaluate (
    .clk(evaluate_clk),
    .rst_n(core_reset_n),
    .start(evaluate_start),
    .done(evaluate_done),
    .rock_height(rock_height),
    .slope_limit(slope_limit),
    .read0_enable(evaluate_rd0_enable),
    .read0_addr(evaluate_rd0_addr),
    .read1_enable(evaluate_rd1_enable),
    .read1_addr(evaluate_rd1_addr),
    .nodata0(evaluate_nodata0),
    .variance0(evaluate_variance0),
    .mean0(evaluate_mean0),
    .nodata1(evaluate_nodata1),
    .variance1(evaluate_variance1),
    .mean1(evaluate_mean1),
    .map_valid(map_valid),
    .map_ready(map_ready),
    .map_data(map_data),
    .map_last(map_last)
  );

  // Scatter lanes and banks

  logic [BANKS-1:0] lane_busy;
  logic [BANKS-1:0] unused_port0;

  assign lanes_busy = |lane_busy;

  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic        lane_valid;
    logic        read_enable;
    logic [8:0]  read_addr;
    logic        write_enable;
    logic [8:0]  write_addr;
    logic [31:0] write_weight;
    logic [31:0] write_height;
    logic [31:0] port0_weight;
    logic [31:0] port0_height;
    logic [31:0] port1_weight;
    logic [31:0] port1_height;

    assign lane_valid = scatter_accept && scatter_in_grid && (scatter_bank == 2'(b));

    hpm_scatter_lane lane (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .in_valid(lane_valid),
      .in_addr(scatter_addr),
      .in_w(scatter_w),
      .in_wz(scatter_wz),
      .in_povf(scatter_povf),
      .rd_enable(read_enable),
      .rd_addr(read_addr),
      .rd_weight(port1_weight),
      .rd_height(port1_height),
      .wr_enable(write_enable),
      .wr_addr(write_addr),
      .wr_weight(write_weight),
      .wr_height(write_height),
      .busy(lane_busy[b])
    );

    hpm_bank memory (
      .clk(core_clk),
      .test_mode(test_mode),
      .phase(phase_code),
      .clear_enable(clear_write),
      .clear_addr(clear_address),
      .scatter_rd_enable(read_enable),
      .scatter_rd_addr(read_addr),
      .scatter_wr_enable(write_enable),
      .scatter_wr_addr(write_addr),
      .scatter_wr_weight(write_weight),
      .scatter_wr_height(write_height),
      .normalize_rd_enable(normalize_rd_enable[b]),
      .normalize_rd_addr(normalize_rd_addr),
      .normalize_wr_enable(normalize_wr_enable[b]),
      .normalize_wr_addr(normalize_wr_addr),
      .normalize_wr_weight(normalize_wr_weight),
      .normalize_wr_height(normalize_wr_height),
      .evaluate_rd0_enable(evaluate_rd0_enable[b]),
      .evaluate_rd0_addr(evaluate_rd0_addr[b]),
      .evaluate_rd1_enable(evaluate_rd1_enable[b]),
      .evaluate_rd1_addr(evaluate_rd1_addr[b]),
      .port0_weight(port0_weight),
      .port0_height(port0_height),
      .port1_weight(port1_weight),
      .port1_height(port1_height)
    );

    assign normalize_rd_weight[b] = port1_weight;
    assign normalize_rd_height[b] = port1_height;
    assign evaluate_nodata0[b]    = port0_weight[31];
    assign evaluate_variance0[b]  = port0_weight[19:0];
    assign evaluate_mean0[b]      = port0_height[15:0];
    assign evaluate_nodata1[b]    = port1_weight[31];
    assign evaluate_variance1[b]  = port1_weight[19:0];
    assign evaluate_mean1[b]      = port1_height[15:0];
    assign unused_port0[b]        = ^{port0_weight[30:20], port0_height[31:16]};
  end

endmodule
