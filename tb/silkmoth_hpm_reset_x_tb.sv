`timescale 1ns/1ps
// Four-state reset check of a silkmoth_hpm netlist
module silkmoth_hpm_reset_x_tb #(
  parameter real TIME_LIMIT = 20000.0
);

  localparam real CORE_PERIOD = 12.5;
  localparam real PT_PERIOD = 20.0;
  localparam real PT_PHASE = 3.1;
  localparam real DRIVE_DELAY = 1.25;
  localparam int RESET_CYCLES = 4;
  localparam int SYNC_EDGES = 4;
  localparam int WINDOW_CYCLES = 400;
  localparam int AXI_WAIT_CYCLES = 32;

  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] ORIGIN_X = 8'h08;
  localparam logic [31:0] TEST_WORD = 32'h0000_A5C3;
  localparam logic [1:0] OKAY = 2'b00;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic pt_clk = 1'b0;
  logic pt_rst_n = 1'b0;
  logic pt_valid = 1'b0;
  wire pt_ready;
  logic [127:0] pt_data = '0;
  logic pt_first = 1'b0;
  logic pt_last = 1'b0;
  wire map_valid;
  logic map_ready = 1'b0;
  wire [31:0] map_data;
  wire map_last;
  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [7:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  wire axi_bvalid;
  logic axi_bready = 1'b0;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  logic [7:0] axi_araddr = '0;
  wire axi_rvalid;
  logic axi_rready = 1'b0;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  silkmoth_hpm dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .pt_clk(pt_clk),
    .pt_rst_n(pt_rst_n),
    .pt_valid(pt_valid),
    .pt_ready(pt_ready),
    .pt_data(pt_data),
    .pt_first(pt_first),
    .pt_last(pt_last),
    .map_valid(map_valid),
    .map_ready(map_ready),
    .map_data(map_data),
    .map_last(map_last),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  // cfg_clk toggles in the same step as each core_clk rise, so its rising
  // edges line up with every other core_clk rising edge.
  always begin
    #(CORE_PERIOD / 2);
    core_clk = 1'b1;
    cfg_clk = ~cfg_clk;
    #(CORE_PERIOD / 2);
    core_clk = 1'b0;
  end

  initial begin
    #(PT_PHASE);
    forever begin
      #(PT_PERIOD / 2);
      pt_clk = ~pt_clk;
    end
  end

  // Resets at their minimum length
  // Every port is low from time 0 for exactly four periods of its own clock,
  // which gives four rising edges of that clock.
  initial begin
    fork
      #(RESET_CYCLES * CORE_PERIOD) core_rst_n = 1'b1;
      #(RESET_CYCLES * 2 * CORE_PERIOD) cfg_rst_n = 1'b1;
      #(RESET_CYCLES * PT_PERIOD) pt_rst_n = 1'b1;
    join
  end

  // Unknown outputs
  bit checking = 1'b0;
  int samples = 0;
  int failures = 0;
  string first_failure = "";
  int unknown_samples [string];

  function automatic void fail(string message);
    failures++;
    if (failures == 1) begin
      first_failure = message;
    end
    if (failures <= 20) begin
      $display("reset x check: %0.2f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void check_known(string name, logic [31:0] value, int width = 1);
    string bits;
    samples++;
    if ($isunknown(value)) begin
      if (!unknown_samples.exists(name)) begin
        unknown_samples[name] = 0;
        bits = $sformatf("%b", value);
        fail($sformatf("%s is unknown (%s)", name, bits.substr(32 - width, 31)));
      end
      unknown_samples[name]++;
    end
  endfunction

  // Outputs are sampled at the falling edges of core_clk and pt_clk, clear
  // of the edges that move them.
  always @(negedge core_clk) begin
    if (checking) begin
      check_known("map_valid", map_valid);
      check_known("map_last", map_last);
      if (map_valid === 1'b1) begin
        check_known("map_data", map_data, 32);
      end
      check_known("axi_awready", axi_awready);
      check_known("axi_wready", axi_wready);
      check_known("axi_bvalid", axi_bvalid);
      check_known("axi_arready", axi_arready);
      check_known("axi_rvalid", axi_rvalid);
      if (axi_bvalid === 1'b1) begin
        check_known("axi_bresp", axi_bresp, 2);
      end
      if (axi_rvalid === 1'b1) begin
        check_known("axi_rresp", axi_rresp, 2);
        check_known("axi_rdata", axi_rdata, 32);
      end
    end
  end

  always @(negedge pt_clk) begin
    if (checking) begin
      check_known("pt_ready", pt_ready);
    end
  end

  // AXI master
  // Inputs change a short time after the rising edge of cfg_clk, and every
  // handshake is judged on the values just before an edge.
  function automatic logic handshake(string name);
    case (name)
      "axi_awready": return axi_awready;
      "axi_bvalid": return axi_bvalid;
      "axi_arready": return axi_arready;
      "axi_rvalid": return axi_rvalid;
      default: return 1'bx;
    endcase
  endfunction

  task automatic await_high(string name);
    int cycles;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (handshake(name) !== 1'b1 && cycles < AXI_WAIT_CYCLES);
    if (handshake(name) !== 1'b1) begin
      fail($sformatf("time-out: no %s within %0d cfg_clk cycles", name, AXI_WAIT_CYCLES));
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, output logic [1:0] response);
    @(posedge cfg_clk);
    #(DRIVE_DELAY);
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    await_high("axi_awready");
    #(DRIVE_DELAY);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    await_high("axi_bvalid");
    response = axi_bresp;
    #(DRIVE_DELAY);
    axi_bready = 1'b0;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge cfg_clk);
    #(DRIVE_DELAY);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    await_high("axi_arready");
    #(DRIVE_DELAY);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    await_high("axi_rvalid");
    data = axi_rdata;
    response = axi_rresp;
    #(DRIVE_DELAY);
    axi_rready = 1'b0;
  endtask

  // Sequence
  logic [31:0] read_data;
  logic [1:0] read_response;
  logic [1:0] write_response;
  real window_start;

  initial begin
    // Registers must start unknown, or the check proves nothing.
    #(PT_PHASE);
    if (!$isunknown({axi_bvalid, axi_rvalid, axi_awready, axi_arready, map_valid, pt_ready})) begin
      fail("outputs are known before any clock edge, so registers did not start unknown");
    end

    wait (core_rst_n && cfg_rst_n && pt_rst_n);
    repeat (SYNC_EDGES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    checking = 1'b1;
    window_start = $realtime;
    repeat (WINDOW_CYCLES) @(posedge core_clk);

    // AXI sanity
    write_register(ORIGIN_X, TEST_WORD, write_response);
    if (write_response !== OKAY) begin
      fail($sformatf("write of ORIGIN_X answered %b", write_response));
    end
    read_register(ORIGIN_X, read_data, read_response);
    if (read_response !== OKAY || read_data !== TEST_WORD) begin
      fail($sformatf("read of ORIGIN_X gave %h, response %b, after a write of %h", read_data, read_response, TEST_WORD));
    end
    read_register(STATUS, read_data, read_response);
    if (read_response !== OKAY || read_data !== 32'h0) begin
      fail($sformatf("read of STATUS gave %h, response %b, where idle is 0", read_data, read_response));
    end
    repeat (8) @(posedge core_clk);
    checking = 1'b0;
    finish_run($sformatf("%0.1f ns to %0.1f ns", window_start, $realtime));
  end

  // Time limit
  initial begin
    #(TIME_LIMIT);
    fail($sformatf("time-out: the sequence did not end within %0.1f ns", TIME_LIMIT));
    finish_run("until the time-out");
  end

  function automatic void finish_run(string window);
    string names;
    names = "";
    foreach (unknown_samples[name]) begin
      names = {names, " ", name};
    end
    if (failures == 0) begin
      $display("reset x check: PASS, %0d samples of 12 outputs known from %s, ORIGIN_X written and read back",
               samples, window);
    end else begin
      $display("reset x check: FAIL, %0d failures, unknown outputs:%s, first: %s", failures,
               names == "" ? " none" : names, first_failure);
      $error("reset x check failed");
    end
    $finish;
  endfunction

endmodule
