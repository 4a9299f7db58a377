// We keep the settings in staging registers and copy them all together into
// the committed set on CTRL.COMMIT. The core reads the committed set, ENABLE
// and the commit toggle directly, because cfg_clk and core_clk are timed as
// synchronous. Everything coming back from the core is a level that holds for
// at least two core cycles or a two-cycle pulse, so one cfg_clk edge sees each
// event exactly once.
module hpm_regs
  import hpm_levels_pkg::PROB_LEVELS;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        enable,
  output logic        commit_toggle,
  output logic [15:0] committed_origin_x,
  output logic [15:0] committed_origin_y,
  output logic [15:0] committed_cell_size,
  output logic [15:0] committed_ref_z,
  output logic [23:0] committed_var_floor,
  output logic [4:0]  committed_weight_shift,
  output logic [15:0] committed_rock_height,
  output logic [15:0] committed_slope_limit,

  input  logic [2:0]  core_phase,
  input  logic        abort_event,
  input  logic        copy_event,
  input  logic        copied_commit,
  input  logic [15:0] frame_count,
  input  logic [15:0] drop_count,
  input  logic [15:0] abort_count
);

  localparam logic [7:0] ADDR_CTRL         = 8'h00;
  localparam logic [7:0] ADDR_STATUS       = 8'h04;
  localparam logic [7:0] ADDR_ORIGIN_X     = 8'h08;
  localparam logic [7:0] ADDR_ORIGIN_Y     = 8'h0C;
  localparam logic [7:0] ADDR_CELL_SIZE    = 8'h10;
  localparam logic [7:0] ADDR_REF_Z        = 8'h14;
  localparam logic [7:0] ADDR_VAR_FLOOR    = 8'h18;
  localparam logic [7:0] ADDR_WEIGHT_SHIFT = 8'h1C;
  localparam logic [7:0] ADDR_ROCK_HEIGHT  = 8'h20;
  localparam logic [7:0] ADDR_SLOPE_LIMIT  = 8'h24;
  localparam logic [7:0] ADDR_FRAME_COUNT  = 8'h28;
  localparam logic [7:0] ADDR_DROP_COUNT   = 8'h2C;
  localparam logic [7:0] ADDR_ABORT_COUNT  = 8'h30;
  localparam logic [7:0] ADDR_CONFIG       = 8'h34;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [15:0] RESET_CELL_SIZE    = 16'h0080;
  localparam logic [23:0] RESET_VAR_FLOOR    = 24'h00068E;
  localparam logic [4:0]  RESET_WEIGHT_SHIFT = 5'd10;
  localparam logic [15:0] RESET_ROCK_HEIGHT  = 16'h004D;
  localparam logic [15:0] RESET_SLOPE_LIMIT  = 16'h0017;

  function automatic logic mapped(input logic [7:0] address);
    mapped = (address[1:0] == 2'b00) && (address <= ADDR_CONFIG);
  endfunction

  // No register has a bit above 23, so only three byte lanes are kept.
  function automatic logic [23:0] merge(input logic [23:0] current,
                                        input logic [23:0] data,
                                        input logic [2:0]  strobe);
    for (int b = 0; b < 3; b++) begin
      merge[8*b +: 8] = strobe[b] ? data[8*b +: 8] : current[8*b +: 8];
    end
  endfunction

  // Write channel

  logic write_ready;
  logic write_ok;
  logic write_error;

  assign axi_awready = write_ready;
  assign axi_wready  = write_ready;
  assign axi_bresp   = write_error ? RESP_SLVERR : RESP_OKAY;
  assign write_ok    = write_ready && mapped(axi_awaddr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      axi_bvalid  <= 1'b0;
      write_error <= 1'b0;
    end else begin
      write_ready <= axi_awvalid && axi_wvalid && !write_ready && !axi_bvalid;
      if (write_ready) begin
        axi_bvalid  <= 1'b1;
        write_error <= !mapped(axi_awaddr);
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  // Register writes

  logic [23:0] write_data;
  logic [2:0]  write_strobe;
  logic        unused_write_bits;
  logic        write_ctrl;
  logic        commit;
  logic        clear_aborted;

  assign write_data        = axi_wdata[23:0];
  assign write_strobe      = axi_wstrb[2:0];
  assign unused_write_bits = ^{axi_wdata[31:24], axi_wstrb[3]};
  assign write_ctrl        = write_ok && (axi_awaddr == ADDR_CTRL);
  assign commit            = write_ctrl && write_strobe[0] && write_data[1];
  assign clear_aborted     = write_ok && (axi_awaddr == ADDR_STATUS) && write_strobe[1] && write_data[8];

  logic [15:0] origin_x;
  logic [15:0] origin_y;
  logic [15:0] cell_size;
  logic [15:0] ref_z;
  logic [23:0] var_floor;
  logic [4:0]  weight_shift;
  logic [15:0] rock_height;
  logic [15:0] slope_limit;

  logic        commit_pending;
  logic        aborted;
  logic [23:0] merged;

  // Register values by word address
  // Entries above CONFIG and the unused bits read as 0.
  logic [15:0][23:0] register_value;

  always_comb begin
    register_value = '0;
    register_value[ADDR_CTRL[5:2]][0] = enable;
    register_value[ADDR_STATUS[5:2]][2:0] = core_phase;
    register_value[ADDR_STATUS[5:2]][8] = aborted;
    register_value[ADDR_STATUS[5:2]][9] = commit_pending;
    register_value[ADDR_ORIGIN_X[5:2]] = 24'(origin_x);
    register_value[ADDR_ORIGIN_Y[5:2]] = 24'(origin_y);
    register_value[ADDR_CELL_SIZE[5:2]] = 24'(cell_size);
    register_value[ADDR_REF_Z[5:2]] = 24'(ref_z);
    register_value[ADDR_VAR_FLOOR[5:2]] = var_floor;
    register_value[ADDR_WEIGHT_SHIFT[5:2]] = 24'(weight_shift);
    register_value[ADDR_ROCK_HEIGHT[5:2]] = 24'(rock_height);
    register_value[ADDR_SLOPE_LIMIT[5:2]] = 24'(slope_limit);
    register_value[ADDR_FRAME_COUNT[5:2]] = 24'(frame_count);
    register_value[ADDR_DROP_COUNT[5:2]] = 24'(drop_count);
    register_value[ADDR_ABORT_COUNT[5:2]] = 24'(abort_count);
    register_value[ADDR_CONFIG[5:2]] = 24'(PROB_LEVELS);
  end

  assign merged = merge(register_value[axi_awaddr[5:2]], write_data, write_strobe);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable       <= 1'b0;
      origin_x     <= '0;
      origin_y     <= '0;
      cell_size    <= RESET_CELL_SIZE;
      ref_z        <= '0;
      var_floor    <= RESET_VAR_FLOOR;
      weight_shift <= RESET_WEIGHT_SHIFT;
      rock_height  <= RESET_ROCK_HEIGHT;
      slope_limit  <= RESET_SLOPE_LIMIT;
    end else if (write_ok) begin
      case (axi_awaddr)
        ADDR_CTRL:         enable       <= merged[0];
        ADDR_ORIGIN_X:     origin_x     <= merged[15:0];
        ADDR_ORIGIN_Y:     origin_y     <= merged[15:0];
        ADDR_CELL_SIZE:    cell_size    <= merged[15:0];
        ADDR_REF_Z:        ref_z        <= merged[15:0];
        ADDR_VAR_FLOOR:    var_floor    <= merged[23:0];
        ADDR_WEIGHT_SHIFT: weight_shift <= merged[4:0];
        ADDR_ROCK_HEIGHT:  rock_height  <= merged[15:0];
        ADDR_SLOPE_LIMIT:  slope_limit  <= merged[15:0];
        default: ;
      endcase
    end
  end

  // Committed set

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_toggle          <= 1'b0;
      committed_origin_x     <= '0;
      committed_origin_y     <= '0;
      committed_cell_size    <= RESET_CELL_SIZE;
      committed_ref_z        <= '0;
      committed_var_floor    <= RESET_VAR_FLOOR;
      committed_weight_shift <= RESET_WEIGHT_SHIFT;
      committed_rock_height  <= RESET_ROCK_HEIGHT;
      committed_slope_limit  <= RESET_SLOPE_LIMIT;
    end else if (commit) begin
      commit_toggle          <= !commit_toggle;
      committed_origin_x     <= origin_x;
      committed_origin_y     <= origin_y;
      committed_cell_size    <= cell_size;
      committed_ref_z        <= ref_z;
      committed_var_floor    <= var_floor;
      committed_weight_shift <= weight_shift;
      committed_rock_height  <= rock_height;
      committed_slope_limit  <= slope_limit;
    end
  end

  // Status flags

  // The core samples commit_toggle together with the committed set when it
  // copies the shadow settings, so a copy that raced a later commit leaves
  // copied_commit behind commit_toggle and the flag stays set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      aborted        <= 1'b0;
    end else begin
      if (commit) begin
        commit_pending <= 1'b1;
      end else if (copy_event && (copied_commit == commit_toggle)) begin
        commit_pending <= 1'b0;
      end
      if (abort_event) begin
        aborted <= 1'b1;
      end else if (clear_aborted) begin
        aborted <= 1'b0;
      end
    end
  end


  // Read channel

  logic        read_ready;
  logic        read_error;
  logic [23:0] read_data;

  assign axi_arready = read_ready;
  assign axi_rdata   = {8'd0, read_data};
  assign axi_rresp   = read_error ? RESP_SLVERR : RESP_OKAY;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      axi_rvalid <= 1'b0;
      read_error <= 1'b0;
    end else begin
      read_ready <= axi_arvalid && !read_ready && !axi_rvalid;
      if (read_ready) begin
        axi_rvalid <= 1'b1;
        read_error <= !mapped(axi_araddr);
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_ready) begin
      read_data <= mapped(axi_araddr) ? register_value[axi_araddr[5:2]] : '0;
    end
  end

endmodule
