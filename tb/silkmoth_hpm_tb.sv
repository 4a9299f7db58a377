`timescale 1ns/1ps
// Self-checking testbench of silkmoth_hpm, one run per +test
module silkmoth_hpm_tb;

  localparam int MAP_WORDS = 1769;
  localparam int STEPS_X = 61;
  localparam int CLEAR_CYCLES = 512;
  localparam int HEADER_WORDS = 24;
  localparam int FRAME_WORDS = 24;
  localparam int TABLE_SIZE = 2048;
  localparam int POINT_LINES = 16384;
  localparam int MAP_LINES = 16384;
  // hpm_clock_gate instances of the RTL (eight point-FIFO entries, propagate,
  // bin, normalize and evaluate) and SRAM macros (two in each of four banks)
  localparam int CLOCK_GATES = 12;
  localparam int SRAM_MACROS = 8;

  // Register map
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] ORIGIN_X = 8'h08;
  localparam logic [7:0] ORIGIN_Y = 8'h0C;
  localparam logic [7:0] CELL_SIZE = 8'h10;
  localparam logic [7:0] REF_Z = 8'h14;
  localparam logic [7:0] VAR_FLOOR = 8'h18;
  localparam logic [7:0] WEIGHT_SHIFT = 8'h1C;
  localparam logic [7:0] ROCK_HEIGHT = 8'h20;
  localparam logic [7:0] SLOPE_LIMIT = 8'h24;
  localparam logic [7:0] FRAME_COUNT = 8'h28;
  localparam logic [7:0] DROP_COUNT = 8'h2C;
  localparam logic [7:0] ABORT_COUNT = 8'h30;
  localparam logic [7:0] CONFIG = 8'h34;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int PHASE_IDLE = 0;
  localparam int PHASE_CLEAR = 1;
  localparam int PHASE_ACCUMULATE = 2;
  localparam int PHASE_NORMALIZE = 4;
  localparam int PHASE_EVALUATE = 5;

  // Ports
  logic core_clk;
  logic core_rst_n;
  logic cfg_clk;
  logic cfg_rst_n;
  logic pt_clk;
  logic pt_rst_n;
  logic pt_valid;
  logic pt_ready;
  logic [127:0] pt_data;
  logic pt_first;
  logic pt_last;
  logic map_valid;
  logic map_ready;
  logic [31:0] map_data;
  logic map_last;
  logic axi_awvalid;
  logic axi_awready;
  logic [7:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [7:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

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

  // Run state
  string test_name;
  string case_name;
  int errors;
  int seed;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL: %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // Clocks
  // cfg_clk toggles in the same step as each core_clk rise, so the two
  // rising edges line up as they do at the pins.
  real core_period;
  real pt_period;
  real drive_delay;

  initial begin
    core_period = 12.5;
    if ($value$plusargs("period_ns=%f", core_period)) begin
      if (core_period < 2.0) begin
        core_period = 12.5;
      end
    end
    pt_period = core_period * 1.6;
    drive_delay = core_period / 10;
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(core_period / 2);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(core_period / 2);
      core_clk = 1'b0;
    end
  end

  initial begin
    pt_clk = 1'b0;
    #(3.1);
    forever begin
      #(pt_period / 2);
      pt_clk = ~pt_clk;
    end
  end

  // Pin drivers
  // The simulator does not re-evaluate a continuous assignment when a class
  // method writes a variable that it reads, and the netlists are made of
  // such assignments. So the steps, the point source and the map sink only
  // set the values below, and these module-level processes put them on the
  // pins: the synchronous inputs a fixed time after their clock's rising
  // edge, clear of the edge itself, and the resets at once.
  typedef struct packed {
    logic awvalid;
    logic [7:0] awaddr;
    logic wvalid;
    logic [31:0] wdata;
    logic [3:0] wstrb;
    logic bready;
    logic arvalid;
    logic [7:0] araddr;
    logic rready;
  } axi_master_t;

  axi_master_t axi_master;
  logic source_valid;
  logic [127:0] source_data;
  logic source_first;
  logic source_last;
  logic sink_ready;
  logic core_reset_level;
  logic cfg_reset_level;
  logic pt_reset_level;
  event reset_change;
  logic test_mode_level;
  event test_mode_change;

  initial begin
    axi_master = '0;
    source_valid = 1'b0;
    source_data = '0;
    source_first = 1'b0;
    source_last = 1'b0;
    sink_ready = 1'b0;
    core_reset_level = 1'b0;
    cfg_reset_level = 1'b0;
    pt_reset_level = 1'b0;
    test_mode_level = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    pt_rst_n = 1'b0;
    pt_valid = 1'b0;
    pt_data = '0;
    pt_first = 1'b0;
    pt_last = 1'b0;
    map_ready = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
  end

  always @(posedge cfg_clk) begin
    #(drive_delay);
    axi_awvalid = axi_master.awvalid;
    axi_awaddr = axi_master.awaddr;
    axi_wvalid = axi_master.wvalid;
    axi_wdata = axi_master.wdata;
    axi_wstrb = axi_master.wstrb;
    axi_bready = axi_master.bready;
    axi_arvalid = axi_master.arvalid;
    axi_araddr = axi_master.araddr;
    axi_rready = axi_master.rready;
  end

  always @(posedge pt_clk) begin
    #(drive_delay);
    pt_valid = source_valid;
    pt_data = source_data;
    pt_first = source_first;
    pt_last = source_last;
  end

  always @(posedge core_clk) begin
    #(drive_delay);
    map_ready = sink_ready;
  end

  always @(reset_change) begin
    core_rst_n = core_reset_level;
    cfg_rst_n = cfg_reset_level;
    pt_rst_n = pt_reset_level;
  end

  always @(test_mode_change) begin
    test_mode = test_mode_level;
  end

  // Case files
  logic [31:0] frame_table [0:TABLE_SIZE-1];
  logic [131:0] point_memory [0:POINT_LINES-1];
  logic [43:0] map_memory [0:MAP_LINES-1];
  int frame_count;
  int levels;

  function automatic int table_word(int frame, int index);
    return int'(frame_table[HEADER_WORDS + frame * FRAME_WORDS + index]);
  endfunction

  // Settings of a frame
  typedef struct {
    logic [31:0] origin_x;
    logic [31:0] origin_y;
    logic [31:0] cell_size;
    logic [31:0] ref_z;
    logic [31:0] var_floor;
    logic [31:0] weight_shift;
    logic [31:0] rock_height;
    logic [31:0] slope_limit;
  } settings_t;

  logic [32:0] expected [0:MAP_WORDS-1];

  // Reset ports and checks enables
  // Each domain's checks start once its power-on reset has acted.
  bit core_checks;
  bit cfg_checks;
  bit pt_checks;
  int core_low_edges;
  int cfg_low_edges;
  int pt_low_edges;
  int core_high_edges;
  int cfg_high_edges;
  int pt_high_edges;

  initial begin
    core_checks = 1'b0;
    cfg_checks = 1'b0;
    pt_checks = 1'b0;
    core_low_edges = 0;
    cfg_low_edges = 0;
    pt_low_edges = 0;
    core_high_edges = 0;
    cfg_high_edges = 0;
    pt_high_edges = 0;
  end

  always @(posedge core_clk) begin
    core_low_edges <= core_rst_n ? 0 : core_low_edges + 1;
    core_high_edges <= core_rst_n ? (core_high_edges < 1000 ? core_high_edges + 1 : core_high_edges) : 0;
  end

  always @(posedge cfg_clk) begin
    cfg_low_edges <= cfg_rst_n ? 0 : cfg_low_edges + 1;
    cfg_high_edges <= cfg_rst_n ? (cfg_high_edges < 1000 ? cfg_high_edges + 1 : cfg_high_edges) : 0;
  end

  always @(posedge pt_clk) begin
    pt_low_edges <= pt_rst_n ? 0 : pt_low_edges + 1;
    pt_high_edges <= pt_rst_n ? (pt_high_edges < 1000 ? pt_high_edges + 1 : pt_high_edges) : 0;
  end

  // Point source
  logic [131:0] source_queue [$];
  logic [131:0] source_word;
  int source_gap_percent;
  int source_burst;
  longint source_sent;
  longint frame_base;

  initial begin
    source_gap_percent = 0;
    source_burst = 0;
    source_sent = 0;
  end

  always @(posedge pt_clk) begin
    if (!pt_rst_n) begin
      source_valid = 1'b0;
    end else begin
      if (pt_valid && pt_ready) begin
        source_sent = source_sent + 1;
      end
      if (!pt_valid || pt_ready) begin
        if (source_queue.size() > 0 && pt_high_edges >= 1 && !source_pause()) begin
          source_word = source_queue.pop_front();
          source_valid = 1'b1;
          source_data = source_word[127:0];
          source_first = source_word[128];
          source_last = source_word[129];
        end else begin
          source_valid = 1'b0;
        end
      end
    end
  end

  function automatic bit source_pause();
    if (source_gap_percent == 0) begin
      return 1'b0;
    end
    if (source_burst > 0) begin
      source_burst--;
      return 1'b1;
    end
    if ($urandom_range(0, 99) < source_gap_percent) begin
      if ($urandom_range(0, 15) == 0) begin
        source_burst = $urandom_range(5, 60);
      end
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Write side of the point FIFO as seen from the pins
  // The bench follows the write side's three states from pt_ready and the
  // transfers, and holds pt_ready to the times at which the grid cannot yet
  // have been cleared.
  typedef enum int {SIDE_CLOSED, SIDE_WAITING, SIDE_IN_FRAME} side_t;
  side_t side;
  bit wait_map;
  bit expect_idle;
  bit core_hold;
  int core_hold_edges;
  realtime closed_until;
  realtime core_release_time;
  longint stall_cycles;

  initial begin
    side = SIDE_CLOSED;
    wait_map = 1'b0;
    expect_idle = 1'b0;
    core_hold = 1'b0;
    core_hold_edges = 0;
    closed_until = 0;
    core_release_time = 0;
    stall_cycles = 0;
  end

  function automatic void hold_closed(realtime limit);
    if (limit > closed_until) begin
      closed_until = limit;
    end
  endfunction

  always @(posedge pt_clk) begin
    if (!pt_rst_n || !core_rst_n) begin
      side = SIDE_CLOSED;
    end
    if (pt_checks) begin
      if (core_hold) begin
        core_hold_edges++;
      end

      // Reset latencies
      if (!pt_rst_n && pt_low_edges >= 3 && pt_ready) begin
        fail("pt_ready still high 3 pt_clk cycles after pt_rst_n fell");
      end
      if (core_hold && core_hold_edges >= 4 && pt_ready) begin
        fail("pt_ready high after the core side entered reset and before the grid was cleared");
      end

      // Closed times
      if (pt_ready && $realtime < closed_until) begin
        fail($sformatf("pt_ready high before the grid could have been cleared (until %0.1f ns)", closed_until));
      end
      if (pt_ready && wait_map) begin
        fail("pt_ready high after pt_last before the frame's map was sent");
      end
      if (pt_ready && expect_idle) begin
        fail("pt_ready high while the block should be idle");
      end

      // Transfers and states
      if (pt_rst_n && core_rst_n) begin
        if (pt_valid && pt_ready) begin
          if (side == SIDE_CLOSED) begin
            side = SIDE_WAITING;
          end
          if (side == SIDE_WAITING) begin
            if (pt_first) begin
              side = pt_last ? SIDE_CLOSED : SIDE_IN_FRAME;
              if (pt_last) begin
                wait_map = 1'b1;
              end
            end
          end else if (pt_first) begin
            side = SIDE_CLOSED;
            hold_closed($realtime + CLEAR_CYCLES * core_period);
          end else if (pt_last) begin
            side = SIDE_CLOSED;
            wait_map = 1'b1;
          end
        end else if (pt_ready && side == SIDE_CLOSED) begin
          side = SIDE_WAITING;
        end else if (!pt_ready && side == SIDE_WAITING) begin
          side = SIDE_CLOSED;
        end else if (!pt_ready && side == SIDE_IN_FRAME) begin
          if (pt_valid) begin
            stall_cycles++;
          end
          fail("pt_ready low inside a frame");
        end
      end
    end
  end

  // Map stream sink and monitor
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_BURSTS, READY_HOLD, READY_STEP} ready_mode_t;
  ready_mode_t ready_mode;
  int ready_percent;
  int ready_burst;
  int last_hold;
  bit last_held;
  logic [32:0] map_got [$];
  longint map_cycle [$];
  longint map_ready_low [$];
  longint ready_low_cycles;
  int map_seen;
  longint core_cycle;
  logic map_waiting;
  logic [31:0] map_data_held;
  logic map_last_held;

  initial begin
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    ready_burst = 0;
    last_hold = 0;
    last_held = 1'b0;
    map_seen = 0;
    core_cycle = 0;
    ready_low_cycles = 0;
    map_waiting = 1'b0;
    map_data_held = '0;
    map_last_held = 1'b0;
  end

  always @(posedge core_clk) begin
    case (ready_mode)
      READY_ALWAYS: sink_ready <= 1'b1;
      READY_HOLD: sink_ready <= 1'b0;
      // One word per two cycles, holding the last word for last_hold cycles
      READY_STEP: begin
        if (map_ready || !map_valid) begin
          sink_ready <= 1'b0;
        end else if (map_last && last_hold > 0) begin
          last_hold = last_hold - 1;
          last_held = 1'b1;
          sink_ready <= 1'b0;
        end else begin
          sink_ready <= 1'b1;
        end
      end
      READY_RANDOM: sink_ready <= $urandom_range(0, 99) < ready_percent;
      READY_BURSTS: begin
        if (ready_burst > 0) begin
          ready_burst <= ready_burst - 1;
          sink_ready <= 1'b0;
        end else if ($urandom_range(0, 999) == 0) begin
          ready_burst <= $urandom_range(50, 800);
          sink_ready <= 1'b0;
        end else begin
          sink_ready <= $urandom_range(0, 99) < ready_percent;
        end
      end
      default: sink_ready <= 1'b1;
    endcase
  end

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_checks) begin
      if (!core_rst_n && core_low_edges >= 3 && map_valid) begin
        fail("map_valid still high 3 core_clk cycles after core_rst_n fell");
      end
      if (!core_rst_n && core_low_edges == 2) begin
        core_hold = 1'b1;
        core_hold_edges = 0;
        wait_map = 1'b0;
      end
      if (core_rst_n && core_high_edges == 0) begin
        core_release_time = $realtime;
      end
      if (core_hold && core_rst_n && $realtime >= core_release_time + (CLEAR_CYCLES + 2) * core_period) begin
        core_hold = 1'b0;
      end

      // Valid and data hold until taken
      if (core_rst_n && core_high_edges >= 1 && map_waiting) begin
        if (!map_valid) begin
          fail("map_valid fell before the word was taken");
        end else if (map_data !== map_data_held || map_last !== map_last_held) begin
          fail($sformatf("map word changed while waiting: %h/%0d became %h/%0d",
                         map_data_held, map_last_held, map_data, map_last));
        end
      end
      map_waiting = core_rst_n && map_valid && !map_ready;
      if (!map_ready) begin
        ready_low_cycles++;
      end
      map_data_held = map_data;
      map_last_held = map_last;

      if (core_rst_n && core_high_edges >= 1 && map_valid && map_ready) begin
        map_got.push_back({map_last, map_data});
        map_cycle.push_back(core_cycle);
        if (map_last && wait_map) begin
          wait_map = 1'b0;
          hold_closed($realtime + CLEAR_CYCLES * core_period);
        end
      end
    end
  end

  // Cycles with map_ready low so far, at each word taken
  always @(posedge core_clk) begin
    if (core_checks && core_rst_n && core_high_edges >= 1 && map_valid && map_ready) begin
      map_ready_low.push_back(ready_low_cycles);
    end
  end

  // AXI protocol monitor
  logic aw_seen;
  logic w_seen;
  logic aw_ready_seen;
  logic b_waiting;
  logic [1:0] b_held;
  logic ar_seen;
  logic ar_ready_seen;
  logic r_waiting;
  logic [31:0] r_data_held;
  logic [1:0] r_held;
  logic b_seen;
  logic r_seen;
  int ar_stall;

  always @(posedge cfg_clk) begin
    if (cfg_checks && !cfg_rst_n && cfg_low_edges >= 3
        && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)) begin
      fail("AXI ready or response still high 3 cfg_clk cycles after cfg_rst_n fell");
    end
    if (cfg_checks && cfg_rst_n && cfg_high_edges >= 3) begin
      if (axi_awready !== axi_wready) begin
        fail("axi_awready and axi_wready differ");
      end
      if (axi_awready && !(axi_awvalid && axi_wvalid)) begin
        fail("axi_awready high without a write offered");
      end
      if (aw_seen && w_seen && !aw_ready_seen && !b_seen && !axi_awready) begin
        fail("write not accepted in the cycle after both valids");
      end
      if (aw_ready_seen && !axi_bvalid) begin
        fail("axi_bvalid did not follow the write by one cycle");
      end
      if (!b_seen && axi_bvalid && !aw_ready_seen) begin
        fail("axi_bvalid rose without a write");
      end
      if (b_waiting && (!axi_bvalid || axi_bresp !== b_held)) begin
        fail("write response changed or fell before it was taken");
      end
      if (axi_arready && !axi_arvalid) begin
        fail("axi_arready high without a read offered");
      end
      if (axi_arready && axi_rvalid && !axi_rready) begin
        fail("read accepted while a read response waits");
      end
      if (ar_ready_seen && !axi_rvalid) begin
        fail("axi_rvalid did not follow the read by one cycle");
      end
      if (!r_seen && axi_rvalid && !ar_ready_seen) begin
        fail("axi_rvalid rose without a read");
      end
      if (r_waiting && (!axi_rvalid || axi_rdata !== r_data_held || axi_rresp !== r_held)) begin
        fail("read response changed or fell before it was taken");
      end
      ar_stall = (axi_arvalid && !axi_arready && !axi_rvalid) ? ar_stall + 1 : 0;
      if (ar_stall > 3) begin
        fail("read not accepted within three cycles with no response waiting");
      end
      if (aw_seen && !aw_ready_seen && (!axi_awvalid || !axi_wvalid)) begin
        fail("bench dropped a write before it was accepted");
      end
      if (ar_seen && !ar_ready_seen && !axi_arvalid) begin
        fail("bench dropped a read before it was accepted");
      end
    end
    aw_seen = axi_awvalid;
    w_seen = axi_wvalid;
    aw_ready_seen = axi_awready && axi_awvalid && axi_wvalid;
    b_seen = axi_bvalid;
    b_waiting = axi_bvalid && !axi_bready;
    b_held = axi_bresp;
    ar_seen = axi_arvalid;
    ar_ready_seen = axi_arready && axi_arvalid;
    r_seen = axi_rvalid;
    r_waiting = axi_rvalid && !axi_rready;
    r_data_held = axi_rdata;
    r_held = axi_rresp;
    if (!cfg_rst_n) begin
      aw_seen = 1'b0;
      w_seen = 1'b0;
      aw_ready_seen = 1'b0;
      b_seen = 1'b0;
      b_waiting = 1'b0;
      ar_seen = 1'b0;
      ar_ready_seen = 1'b0;
      r_seen = 1'b0;
      r_waiting = 1'b0;
      ar_stall = 0;
    end
  end

  // A closing of the write side, seen at the pins while a step watches
  bit close_watch;
  bit close_seen;

  initial begin
    close_watch = 1'b0;
    close_seen = 1'b0;
  end

  always @(posedge pt_clk) begin
    if (close_watch && pt_rst_n && !pt_ready) begin
      close_seen = 1'b1;
    end
  end

  // Point stream protocol of the bench's own source
  logic pt_waiting;
  logic [129:0] pt_word_held;

  always @(posedge pt_clk) begin
    if (pt_checks && pt_rst_n && pt_waiting && (!pt_valid || {pt_last, pt_first, pt_data} !== pt_word_held)) begin
      fail("point source changed a waiting point");
    end
    pt_waiting = pt_rst_n && pt_valid && !pt_ready;
    pt_word_held = {pt_last, pt_first, pt_data};
  end

  // Counters
  int expected_frames;
  int expected_aborts;
  bit counters_known;
  real footprint_cycles;

  // Bench steps
  // The steps are static class tasks because the simulator copies a module
  // task into every call site, which made the bench megabytes of C++.
  class Steps;

    static function automatic void set_core_reset(logic level);
      core_reset_level = level;
      -> reset_change;
    endfunction

    static function automatic void set_cfg_reset(logic level);
      cfg_reset_level = level;
      -> reset_change;
    endfunction

    static function automatic void set_pt_reset(logic level);
      pt_reset_level = level;
      -> reset_change;
    endfunction

    static task automatic finish_run();
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d checks failed in run %s", errors, test_name);
      end
      $finish;
    endtask

    static function automatic string tag_text(int frame);
      logic [31:0] word;
      string text;
      word = frame_table[HEADER_WORDS + frame * FRAME_WORDS];
      text = "";
      for (int i = 3; i >= 0; i--) begin
        if (word[i*8 +: 8] != 8'h20) begin
          text = $sformatf("%s%c", text, word[i*8 +: 8]);
        end
      end
      return text;
    endfunction

    static function automatic int frame_of(string tag);
      for (int k = 0; k < frame_count; k++) begin
        if (tag_text(k) == tag) begin
          return k;
        end
      end
      fail($sformatf("case %s has no frame %s", case_name, tag));
      return 0;
    endfunction

    static task automatic load_cases(string name);
      case_name = name;
      for (int i = 0; i < TABLE_SIZE; i++) begin
        frame_table[i] = '0;
      end
      $readmemh($sformatf("tests/cases/%s_frames.hex", name), frame_table);
      $readmemh($sformatf("tests/cases/%s_points.hex", name), point_memory);
      $readmemh($sformatf("tests/cases/%s_maps.hex", name), map_memory);
      if (frame_table[0] != 32'h48504d43) begin
        fail($sformatf("tests/cases/%s_frames.hex is missing or damaged", name));
        finish_run();
      end
      frame_count = int'(frame_table[1]);
      levels = int'(frame_table[2]);
      if (int'(frame_table[3]) > POINT_LINES || int'(frame_table[4]) > MAP_LINES
          || HEADER_WORDS + frame_count * FRAME_WORDS > TABLE_SIZE) begin
        fail("case files are larger than the bench's memories");
        finish_run();
      end
    endtask

    static function automatic settings_t frame_settings(int frame, bit alternate = 1'b0);
      settings_t s;
      s.origin_x = 32'(table_word(frame, 10));
      s.origin_y = 32'(table_word(frame, 11));
      s.cell_size = 32'(table_word(frame, 12));
      s.ref_z = 32'(table_word(frame, 13));
      s.var_floor = 32'(table_word(frame, 14));
      s.weight_shift = 32'(table_word(frame, 15));
      s.rock_height = 32'(table_word(frame, alternate ? 18 : 16));
      s.slope_limit = 32'(table_word(frame, alternate ? 19 : 17));
      return s;
    endfunction

    static function automatic settings_t reset_settings();
      settings_t s;
      s.origin_x = 0;
      s.origin_y = 0;
      s.cell_size = 32'h80;
      s.ref_z = 0;
      s.var_floor = 32'h68E;
      s.weight_shift = 32'hA;
      s.rock_height = 32'h4D;
      s.slope_limit = 32'h17;
      return s;
    endfunction

    // Expected map words
    static function automatic logic [31:0] nodata_word(int index);
      int py;
      int px;
      int top;
      py = index / STEPS_X;
      px = (py % 2 == 0) ? index % STEPS_X : STEPS_X - 1 - index % STEPS_X;
      top = levels - 1;
      return 32'(px) | (32'(py) << 8) | (32'(top) << 16) | (32'(top) << 20) | (32'd1 << 24);
    endfunction

    static task automatic build_expected(int frame, bit alternate);
      int start;
      int count;
      logic [43:0] entry;
      start = table_word(frame, alternate ? 20 : 3);
      count = table_word(frame, alternate ? 21 : 4);
      for (int k = 0; k < MAP_WORDS; k++) begin
        expected[k] = {k == MAP_WORDS - 1, nodata_word(k)};
      end
      for (int e = 0; e < count; e++) begin
        entry = map_memory[start + e];
        expected[int'(entry[43:32])] = {int'(entry[43:32]) == MAP_WORDS - 1, entry[31:0]};
      end
    endtask

    // These return just after the second edge of the domain's clock with the
    // port high, when the synchronized reset has ended. The next cycle is the
    // first in which a transfer may be offered.
    static task automatic wait_core_released();
      while (!(core_rst_n && core_high_edges >= 1)) @(posedge core_clk);
    endtask

    static task automatic wait_cfg_released();
      while (!(cfg_rst_n && cfg_high_edges >= 1)) @(posedge cfg_clk);
    endtask

    static task automatic wait_pt_released();
      while (!(pt_rst_n && pt_high_edges >= 1)) @(posedge pt_clk);
    endtask

    static task automatic core_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    static task automatic cfg_cycles(int count);
      repeat (count) @(posedge cfg_clk);
    endtask

    static task automatic pt_cycles(int count);
      repeat (count) @(posedge pt_clk);
    endtask

    static function automatic logic [131:0] point_line(int line, bit first, bit last);
      logic [131:0] word;
      word = point_memory[line];
      word[128] = first;
      word[129] = last;
      return word;
    endfunction

    // Queue count points of a frame from point from on, with the frame's
    // filler points in their place. The markers stay as in the case unless
    // stripped.
    static task automatic queue_points(int frame, int from, int count, bit strip_first = 1'b0, bit strip_last = 1'b0);
      int start;
      int filler_line;
      int filler_count;
      int filler_at;
      logic [131:0] word;
      frame_base = source_sent + longint'(source_queue.size()) + (source_valid ? 1 : 0);
      start = table_word(frame, 1);
      filler_line = table_word(frame, 7);
      filler_count = table_word(frame, 8);
      filler_at = table_word(frame, 9);
      for (int i = from; i < from + count; i++) begin
        if (filler_count > 0 && i == filler_at) begin
          for (int f = 0; f < filler_count; f++) begin
            source_queue.push_back(point_line(filler_line, 1'b0, 1'b0));
          end
        end
        word = point_memory[start + i];
        if (strip_first) word[128] = 1'b0;
        if (strip_last) word[129] = 1'b0;
        source_queue.push_back(word);
      end
    endtask

    static task automatic queue_frame(int frame);
      queue_points(frame, 0, table_word(frame, 2));
    endtask

    static function automatic int frame_points(int frame);
      return table_word(frame, 2) + table_word(frame, 8);
    endfunction

    // Wait until count points of the frame queued last have been taken.
    static task automatic wait_sent(int count, int timeout_cycles, string what);
      int waited;
      longint target;
      target = frame_base + longint'(count);
      waited = 0;
      while (source_sent < target && waited < timeout_cycles) begin
        @(posedge pt_clk);
        waited++;
      end
      if (source_sent < target) begin
        fail($sformatf("points stopped flowing: %s (%0d of %0d sent)", what, source_sent, target));
      end
    endtask

    static task automatic axi_idle();
      axi_master.awvalid = 1'b0;
      axi_master.wvalid = 1'b0;
      axi_master.arvalid = 1'b0;
      axi_master.bready = 1'b0;
      axi_master.rready = 1'b0;
    endtask

    static function automatic logic [31:0] read_mask(logic [7:0] address);
      case (address)
        CTRL: return 32'h1;
        STATUS: return 32'h307;
        ORIGIN_X, ORIGIN_Y, CELL_SIZE, REF_Z, ROCK_HEIGHT, SLOPE_LIMIT: return 32'hFFFF;
        VAR_FLOOR: return 32'hFF_FFFF;
        WEIGHT_SHIFT: return 32'h1F;
        FRAME_COUNT, DROP_COUNT, ABORT_COUNT: return 32'hFFFF;
        CONFIG: return 32'h1F;
        default: return 32'h0;
      endcase
    endfunction

    static task automatic axi_write(input logic [7:0] address, input logic [31:0] data,
                             input logic [3:0] strobes, output logic [1:0] response,
                             input int b_delay = 0);
      int guard;
      axi_master.awvalid = 1'b1;
      axi_master.awaddr = address;
      axi_master.wvalid = 1'b1;
      axi_master.wdata = data;
      axi_master.wstrb = strobes;
      axi_master.bready = b_delay == 0;
      guard = 0;
      do begin
        @(posedge cfg_clk);
        guard++;
      end while (!(axi_awready && axi_wready) && guard < 64);
      axi_master.awvalid = 1'b0;
      axi_master.wvalid = 1'b0;
      if (guard >= 64) begin
        fail($sformatf("write to %h not accepted", address));
        response = 2'bxx;
        return;
      end
      guard = 0;
      do begin
        @(posedge cfg_clk);
        guard++;
        if (axi_bvalid && b_delay > 0) begin
          b_delay--;
          if (b_delay == 0) axi_master.bready = 1'b1;
          guard = 0;
        end
      end while (!(axi_bvalid && axi_bready) && guard < 64);
      response = axi_bresp;
      axi_master.bready = 1'b0;
      if (guard >= 64) begin
        fail($sformatf("no write response for %h", address));
      end
    endtask

    static task automatic axi_read(input logic [7:0] address, output logic [31:0] data,
                            output logic [1:0] response, input int r_delay = 0);
      int guard;
      axi_master.arvalid = 1'b1;
      axi_master.araddr = address;
      axi_master.rready = r_delay == 0;
      guard = 0;
      do begin
        @(posedge cfg_clk);
        guard++;
      end while (!axi_arready && guard < 64);
      axi_master.arvalid = 1'b0;
      if (guard >= 64) begin
        fail($sformatf("read of %h not accepted", address));
        data = 'x;
        response = 2'bxx;
        return;
      end
      guard = 0;
      do begin
        @(posedge cfg_clk);
        guard++;
        if (axi_rvalid && r_delay > 0) begin
          r_delay--;
          if (r_delay == 0) axi_master.rready = 1'b1;
          guard = 0;
        end
      end while (!(axi_rvalid && axi_rready) && guard < 64);
      data = axi_rdata;
      response = axi_rresp;
      axi_master.rready = 1'b0;
      if (guard >= 64) begin
        fail($sformatf("no read data for %h", address));
      end
    endtask

    static task automatic write_reg(logic [7:0] address, logic [31:0] data, logic [3:0] strobes = 4'hF);
      logic [1:0] response;
      axi_write(address, data, strobes, response);
      if (response !== OKAY) begin
        fail($sformatf("write of %h to %h answered %b", data, address, response));
      end
    endtask

    static task automatic read_reg(logic [7:0] address, output logic [31:0] data);
      logic [1:0] response;
      axi_read(address, data, response);
      if (response !== OKAY) begin
        fail($sformatf("read of %h answered %b", address, response));
      end
      if ((data & ~read_mask(address)) !== 32'h0) begin
        fail($sformatf("read of %h returned %h with reserved bits set", address, data));
      end
    endtask

    static task automatic expect_reg(logic [7:0] address, logic [31:0] value, string what,
                              logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] data;
      read_reg(address, data);
      if ((data & mask) !== (value & mask)) begin
        fail($sformatf("%s: register %h reads %h, expected %h", what, address, data & mask, value & mask));
      end
    endtask

    static task automatic write_settings(settings_t s);
      write_reg(ORIGIN_X, s.origin_x);
      write_reg(ORIGIN_Y, s.origin_y);
      write_reg(CELL_SIZE, s.cell_size);
      write_reg(REF_Z, s.ref_z);
      write_reg(VAR_FLOOR, s.var_floor);
      write_reg(WEIGHT_SHIFT, s.weight_shift);
      write_reg(ROCK_HEIGHT, s.rock_height);
      write_reg(SLOPE_LIMIT, s.slope_limit);
    endtask

    static task automatic expect_settings(settings_t s, string what);
      expect_reg(ORIGIN_X, s.origin_x, what);
      expect_reg(ORIGIN_Y, s.origin_y, what);
      expect_reg(CELL_SIZE, s.cell_size, what);
      expect_reg(REF_Z, s.ref_z, what);
      expect_reg(VAR_FLOOR, s.var_floor, what);
      expect_reg(WEIGHT_SHIFT, s.weight_shift, what);
      expect_reg(ROCK_HEIGHT, s.rock_height, what);
      expect_reg(SLOPE_LIMIT, s.slope_limit, what);
    endtask

    static task automatic commit(bit enable);
      write_reg(CTRL, {30'h0, 1'b1, enable});
      if (enable) leave_idle();
    endtask

    // Enabling an idle block starts a clear, so the write side stays
    // closed for at least its length.
    static task automatic leave_idle();
      if (expect_idle) begin
        expect_idle = 1'b0;
        hold_closed($realtime + CLEAR_CYCLES * core_period);
      end
    endtask

    static task automatic set_enable(bit enable);
      write_reg(CTRL, {31'h0, enable});
      if (enable) leave_idle();
    endtask

    // Offer a write and a read of one register in the same cycle. The read
    // data come back in old.
    static task automatic write_beside_read(logic [7:0] address, logic [31:0] data, logic [3:0] strobes,
                                            output logic [31:0] old);
      bit write_done;
      bit read_done;
      axi_master.awvalid = 1'b1;
      axi_master.awaddr = address;
      axi_master.wvalid = 1'b1;
      axi_master.wdata = data;
      axi_master.wstrb = strobes;
      axi_master.bready = 1'b1;
      axi_master.arvalid = 1'b1;
      axi_master.araddr = address;
      axi_master.rready = 1'b1;
      write_done = 1'b0;
      read_done = 1'b0;
      old = 'x;
      for (int guard = 0; guard < 40 && !(write_done && read_done); guard++) begin
        cfg_cycles(1);
        if (axi_awready) begin
          axi_master.awvalid = 1'b0;
          axi_master.wvalid = 1'b0;
        end
        if (axi_arready) axi_master.arvalid = 1'b0;
        if (axi_bvalid) write_done = 1'b1;
        if (axi_rvalid) begin
          read_done = 1'b1;
          old = axi_rdata;
        end
      end
      axi_idle();
      if (!(write_done && read_done)) fail("write beside a read not answered");
    endtask

    static task automatic read_status(output int phase, output bit aborted, output bit pending);
      logic [31:0] data;
      read_reg(STATUS, data);
      phase = int'(data[2:0]);
      aborted = data[8];
      pending = data[9];
    endtask

    static task automatic wait_phase(int phase, int timeout_cycles, string what);
      int now_phase;
      bit aborted;
      bit pending;
      int waited;
      waited = 0;
      read_status(now_phase, aborted, pending);
      while (now_phase != phase && waited < timeout_cycles) begin
        cfg_cycles(4);
        waited += 4;
        read_status(now_phase, aborted, pending);
      end
      if (now_phase != phase) begin
        fail($sformatf("%s: phase %0d, expected %0d", what, now_phase, phase));
      end
    endtask

    static task automatic wait_commit_taken(string what);
      int phase;
      bit aborted;
      bit pending;
      int tries;
      tries = 0;
      read_status(phase, aborted, pending);
      while (pending && tries < 200) begin
        cfg_cycles(4);
        tries++;
        read_status(phase, aborted, pending);
      end
      if (pending) begin
        fail($sformatf("%s: COMMIT_PENDING still set", what));
      end
    endtask

    // Waiting for settings to reach the shadow registers before the next
    // frame avoids racing the commit against its own first point.
    static task automatic use_settings(settings_t s, string what);
      wait_phase(PHASE_ACCUMULATE, 2000, what);
      write_settings(s);
      commit(1'b1);
      wait_commit_taken(what);
    endtask

    static task automatic expect_counters(string what);
      if (!counters_known) begin
        return;
      end
      cfg_cycles(4);
      expect_reg(FRAME_COUNT, expected_frames & 32'hFFFF, {what, ": FRAME_COUNT"});
      expect_reg(ABORT_COUNT, expected_aborts & 32'hFFFF, {what, ": ABORT_COUNT"});
    endtask

    static task automatic learn_counters();
      logic [31:0] data;
      cfg_cycles(4);
      read_reg(FRAME_COUNT, data);
      expected_frames = int'(data[15:0]);
      read_reg(ABORT_COUNT, data);
      expected_aborts = int'(data[15:0]);
      counters_known = 1'b1;
    endtask

    // Map checks
    static task automatic wait_words(int count, longint timeout_cycles, string what);
      longint waited;
      waited = 0;
      while (map_got.size() < map_seen + count && waited < timeout_cycles) begin
        @(posedge core_clk);
        waited++;
      end
      if (map_got.size() < map_seen + count) begin
        fail($sformatf("%s: %0d of %0d map words after %0d cycles", what, map_got.size() - map_seen, count, waited));
      end
    endtask

    static function automatic int compare_words(int first, int count, bit report);
      int mismatches;
      logic [32:0] got;
      mismatches = 0;
      for (int k = 0; k < count; k++) begin
        got = map_got[first + k];
        if (got !== expected[k]) begin
          mismatches++;
          if (report && mismatches <= 6) begin
            fail($sformatf("map word %0d (px %0d, py %0d): got %h last %0d, expected %h last %0d",
                           k, expected[k][5:0], expected[k][12:8], got[31:0], got[32], expected[k][31:0], expected[k][32]));
          end
        end
      end
      return mismatches;
    endfunction

    // Check the next map against the frame's words (or its alternate), and
    // read DROP_COUNT while the map is still being sent.
    static task automatic expect_map(int frame, string what, bit check_drops, output bit alternate_used);
      int mismatches;
      logic [31:0] drops;
      alternate_used = 1'b0;
      wait_words(1, 150000, {what, ": first map word"});
      if (map_got.size() <= map_seen) begin
        return;
      end
      if (check_drops) begin
        read_reg(DROP_COUNT, drops);
        if (drops[15:0] !== 16'(table_word(frame, 6))) begin
          fail($sformatf("%s: DROP_COUNT %0d, expected %0d", what, drops[15:0], table_word(frame, 6)));
        end
      end
      wait_words(MAP_WORDS, 60000, what);
      if (map_got.size() < map_seen + MAP_WORDS) begin
        map_seen = map_got.size();
        return;
      end
      build_expected(frame, 1'b0);
      mismatches = compare_words(map_seen, MAP_WORDS, 1'b0);
      if (mismatches != 0 && (table_word(frame, 5) & 2) != 0) begin
        build_expected(frame, 1'b1);
        if (compare_words(map_seen, MAP_WORDS, 1'b0) == 0) begin
          mismatches = 0;
          alternate_used = 1'b1;
        end else begin
          build_expected(frame, 1'b0);
        end
      end
      if (mismatches != 0) begin
        fail($sformatf("%s: %0d of %0d map words differ from frame %s", what, mismatches, MAP_WORDS, tag_text(frame)));
        void'(compare_words(map_seen, MAP_WORDS, 1'b1));
      if ($test$plusargs("dump_words")) for (int k = 0; k < MAP_WORDS; k++) $display("DUMP %0d %h %h", k, map_got[map_seen + k][31:0], expected[k][31:0]);
      end
      footprint_cycles = real'(map_cycle[map_seen + MAP_WORDS - 1] - map_cycle[map_seen] + 1) / MAP_WORDS;

      // With map_ready held high from the first word to the last, one word
      // must leave in every cycle.
      if (map_ready_low[map_seen + MAP_WORDS - 1] == map_ready_low[map_seen]
          && map_cycle[map_seen + MAP_WORDS - 1] - map_cycle[map_seen] + 1 != MAP_WORDS) begin
        fail($sformatf("%s: with map_ready held high the %0d map words took %0d cycles", what, MAP_WORDS,
                       map_cycle[map_seen + MAP_WORDS - 1] - map_cycle[map_seen] + 1));
      end
      map_seen += MAP_WORDS;
      expected_frames++;
    endtask

    static task automatic expect_frame(int frame, string what);
      bit alternate_used;
      expect_map(frame, what, 1'b1, alternate_used);
      expect_counters(what);
    endtask

    static task automatic expect_no_words(string what);
      if (map_got.size() != map_seen) begin
        fail($sformatf("%s: %0d unexpected map words", what, map_got.size() - map_seen));
        map_seen = map_got.size();
      end
    endtask

    static task automatic run_frame(int frame, string what);
      queue_frame(frame);
      expect_frame(frame, what);
    endtask

    // Resets
    static task automatic power_on(bit minimum);
      core_checks = 1'b0;
      cfg_checks = 1'b0;
      pt_checks = 1'b0;
      set_core_reset(1'b0);
      set_cfg_reset(1'b0);
      set_pt_reset(1'b0);
      axi_idle();
      fork
        begin
          #(core_period * (minimum ? 4 : 8));
          set_core_reset(1'b1);
        end
        begin
          #(core_period * 2 * (minimum ? 4 : 8));
          set_cfg_reset(1'b1);
        end
        begin
          #(3.1 + pt_period * (minimum ? 4 : 8));
          set_pt_reset(1'b1);
        end
      join
      fork
        begin
          wait_core_released();
          core_checks = 1'b1;
        end
        begin
          wait_cfg_released();
          cfg_checks = 1'b1;
        end
        begin
          wait_pt_released();
          pt_checks = 1'b1;
        end
      join
      side = SIDE_CLOSED;
      wait_map = 1'b0;
      expect_idle = 1'b1;
      map_seen = map_got.size();
      expected_frames = 0;
      expected_aborts = 0;
      counters_known = 1'b1;
      cfg_cycles(1);
    endtask

    // A reset pulse starts off the clock edge, by offset, and lasts exactly
    // the given number of its own clock's periods.
    static task automatic pulse_core_reset(int cycles, real offset = 0.9);
      @(posedge core_clk);
      #(offset);
      set_core_reset(1'b0);
      counters_known = 1'b0;
      #(core_period * cycles);
      set_core_reset(1'b1);
    endtask

    static task automatic pulse_cfg_reset(int cycles, real offset = 0.9);
      @(posedge cfg_clk);
      #(offset);
      set_cfg_reset(1'b0);
      counters_known = 1'b0;
      axi_idle();
      #(2 * core_period * cycles);
      set_cfg_reset(1'b1);
    endtask

    static task automatic pulse_pt_reset(int cycles, bit flush, real offset = 0.9);
      @(posedge pt_clk);
      #(offset);
      set_pt_reset(1'b0);
      if (flush) begin
        source_queue.delete();
      end
      #(pt_period * cycles);
      set_pt_reset(1'b1);
    endtask

    // Registers after a cfg reset
    static task automatic expect_register_reset(string what);
      expect_reg(CTRL, 32'h0, what);
      expect_reg(STATUS, 32'h0, {what, ": ABORTED and COMMIT_PENDING"}, 32'h300);
      expect_settings(reset_settings(), what);
      expect_reg(CONFIG, levels, {what, ": CONFIG"});
    endtask

    static task automatic test_workload();
      settings_t s;
      load_cases("workload");
      power_on(1'b0);
      expect_reg(CONFIG, levels, "PROB_LEVELS");
      s = frame_settings(frame_of("WORK"));
      write_settings(s);
      commit(1'b1);
      ready_mode = READY_ALWAYS;
      source_gap_percent = 0;
      stall_cycles = 0;
      run_frame(frame_of("WORK"), "workload frame");
      $display("FIGURE point_stall_cycles %0d", stall_cycles);
      $display("FIGURE cycles_per_footprint %0.4f", footprint_cycles);
      run_frame(frame_of("WRK2"), "second frame on the cleared grid");
    endtask

    static task automatic test_reset_alone();
      int frame;
      int phase;
      bit aborted;
      bit pending;
      int received;
      logic [31:0] data;
      logic [1:0] response;
      bit write_taken;
      bit read_taken;
      settings_t a;
      settings_t b;
      load_cases("reset_alone");
      power_on(1'b0);
      a = frame_settings(frame_of("RC0"));
      b = frame_settings(frame_of("RG1"));
      write_settings(a);
      commit(1'b1);
      ready_mode = READY_ALWAYS;

      // core_rst_n while points flow
      frame = frame_of("RC0");
      queue_frame(frame);
      wait_sent(150, 20000, "before core_rst_n");
      queue_frame(frame_of("RC1"));
      pulse_core_reset(6, 2.3);
      wait_core_released();
      expect_frame(frame_of("RC1"), "frame after core_rst_n in accumulate");
      expect_no_words("core_rst_n in accumulate");
      expect_settings(a, "settings after core_rst_n");
      expect_reg(CTRL, 32'h1, "ENABLE after core_rst_n");
      learn_counters();

      // core_rst_n while a map word waits
      frame = frame_of("RC2");
      queue_frame(frame);
      wait_words(300, 150000, "map before core_rst_n");
      ready_mode = READY_HOLD;
      core_cycles(30);
      if (!map_valid) begin
        fail("no map word waiting before core_rst_n");
      end
      pulse_core_reset(5, 4.1);
      queue_frame(frame_of("RC3"));
      wait_core_released();
      ready_mode = READY_ALWAYS;
      received = map_got.size() - map_seen;
      build_expected(frame, 1'b0);
      if (received >= MAP_WORDS) begin
        fail("whole map sent despite core_rst_n");
      end else if (compare_words(map_seen, received, 1'b1) != 0) begin
        fail("words before core_rst_n differ");
      end
      map_seen = map_got.size();
      expect_frame(frame_of("RC3"), "frame after core_rst_n in evaluate");
      expect_no_words("core_rst_n in evaluate");
      learn_counters();

      // pt_rst_n in the middle of a frame
      frame = frame_of("RP0");
      queue_frame(frame);
      wait_sent(150, 20000, "before pt_rst_n");
      fork
        pulse_pt_reset(6, 1'b1, 1.7);
        begin
          realtime fall;
          wait (!pt_rst_n);
          fall = $realtime;
          pt_cycles(3);
          #(pt_period / 2);
          hold_closed(fall + CLEAR_CYCLES * core_period);
          queue_frame(frame_of("RP1"));
        end
      join
      expected_aborts++;
      expect_frame(frame_of("RP1"), "frame after pt_rst_n in accumulate");
      expect_no_words("pt_rst_n in accumulate");
      read_status(phase, aborted, pending);
      if (!aborted) begin
        fail("STATUS.ABORTED not set by pt_rst_n inside a frame");
      end

      // pt_rst_n while the map is sent
      frame = frame_of("RP2");
      queue_frame(frame);
      wait_words(300, 150000, "map before pt_rst_n");
      fork
        pulse_pt_reset(5, 1'b0, 3.3);
        begin
          wait (!pt_rst_n);
          queue_frame(frame_of("RP3"));
        end
      join
      expect_frame(frame, "map across pt_rst_n");
      expect_frame(frame_of("RP3"), "frame after pt_rst_n in evaluate");
      expect_no_words("pt_rst_n in evaluate");

      // cfg_rst_n in a frame with both AXI responses waiting
      frame = frame_of("RG0");
      queue_frame(frame);
      wait_sent(150, 20000, "before cfg_rst_n");
      queue_frame(frame_of("RG1"));
      axi_master.awvalid = 1'b1;
      axi_master.awaddr = ROCK_HEIGHT;
      axi_master.wvalid = 1'b1;
      axi_master.wdata = 32'h1234;
      axi_master.wstrb = 4'hF;
      axi_master.bready = 1'b0;
      axi_master.arvalid = 1'b1;
      axi_master.araddr = CTRL;
      axi_master.rready = 1'b0;
      write_taken = 1'b0;
      read_taken = 1'b0;
      for (int guard = 0; guard < 20 && !(write_taken && read_taken); guard++) begin
        cfg_cycles(1);
        if (axi_awready) begin
          axi_master.awvalid = 1'b0;
          axi_master.wvalid = 1'b0;
          write_taken = 1'b1;
        end
        if (axi_arready) begin
          axi_master.arvalid = 1'b0;
          read_taken = 1'b1;
        end
      end
      cfg_cycles(3);
      if (!(axi_bvalid && axi_rvalid)) begin
        fail("AXI responses not waiting before cfg_rst_n");
      end
      pulse_cfg_reset(6, 5.2);
      wait_cfg_released();
      axi_read(ROCK_HEIGHT, data, response);
      if (data !== 32'h4D || response !== OKAY) begin
        fail($sformatf("ROCK_HEIGHT %h in the first read after cfg_rst_n", data));
      end
      expect_register_reset("registers after cfg_rst_n");
      expect_frame(frame, "frame running on its shadow settings across cfg_rst_n");
      expect_idle = 1'b1;
      core_cycles(CLEAR_CYCLES + 200);
      wait_phase(PHASE_IDLE, 100, "idle after cfg_rst_n");
      expect_no_words("idle after cfg_rst_n");
      write_settings(b);
      commit(1'b1);

      // cfg_rst_n while a map word waits
      wait_words(300, 150000, "map before the second cfg_rst_n");
      ready_mode = READY_HOLD;
      core_cycles(20);
      if (!map_valid) begin
        fail("no map word waiting before cfg_rst_n");
      end
      pulse_cfg_reset(5, 7.7);
      wait_cfg_released();
      expect_register_reset("registers after cfg_rst_n in evaluate");
      core_cycles(40);
      ready_mode = READY_ALWAYS;
      expect_frame(frame_of("RG1"), "frame held across cfg_rst_n");
      expect_idle = 1'b1;
      core_cycles(CLEAR_CYCLES + 200);
      wait_phase(PHASE_IDLE, 100, "idle after the second cfg_rst_n");
      expect_no_words("end of run");
    endtask

    // A reset near the end of frame x either abandons it or lets its map
    // through. ABORT_COUNT tells which, and frame y must be exact after it.
    static task automatic either_then(int x, int y, string what, output bit abandoned);
      logic [31:0] data;
      bit alternate_used;
      abandoned = 1'b0;
      wait_words(MAP_WORDS, 150000, what);
      cfg_cycles(4);
      read_reg(ABORT_COUNT, data);
      if (int'(data[15:0]) == ((expected_aborts + 1) & 32'hFFFF)) begin
        expected_aborts++;
        abandoned = 1'b1;
        $display("%s: frame abandoned", what);
      end else if (int'(data[15:0]) == (expected_aborts & 32'hFFFF)) begin
        $display("%s: frame mapped", what);
        expect_map(x, {what, ": the frame before the reset"}, 1'b0, alternate_used);
      end else begin
        fail($sformatf("%s: ABORT_COUNT %0d, expected %0d or one more", what, data[15:0], expected_aborts));
        expected_aborts = int'(data[15:0]);
      end
      expect_map(y, {what, ": the frame after"}, 1'b0, alternate_used);
      expect_counters(what);
    endtask

    static task automatic test_reset_min();
      string sweep;
      int x;
      int y;
      int z;
      settings_t a;
      settings_t b;
      logic [31:0] data;
      bit alternate_used;
      load_cases("reset_min");
      if (!$value$plusargs("sweep=%s", sweep)) begin
        sweep = "point";
      end
      x = frame_of("MINX");
      y = frame_of("MINY");
      z = frame_of("MINZ");
      a = frame_settings(y);
      b = frame_settings(z);

      // From a random start, all three resets at their minimum length
      power_on(1'b1);
      write_settings(a);
      commit(1'b1);
      run_frame(frame_of("MIN0"), "first frame after the minimum resets");

      if (sweep == "point") begin
        // pt_rst_n at each pt_clk offset after pt_last. The sweep must see
        // both outcomes, or it did not cross the cycle in which pt_last
        // reaches the control unit.
        int abandoned_count;
        bit abandoned;
        abandoned_count = 0;
        for (int offset = 0; offset < 12; offset++) begin
          queue_frame(x);
          wait_sent(frame_points(x), 20000, "MINX");
          pt_cycles(offset);
          pulse_pt_reset(4, 1'b1, 0.4 + 0.37 * offset);
          wait_map = 1'b0;
          hold_closed($realtime + (CLEAR_CYCLES - 8) * core_period);
          wait_pt_released();
          queue_frame(y);
          either_then(x, y, $sformatf("pt_rst_n %0d pt_clk cycles after pt_last", offset), abandoned);
          abandoned_count += abandoned ? 1 : 0;
        end
        if (abandoned_count == 0 || abandoned_count == 12) begin
          fail($sformatf("the pt_rst_n sweep abandoned %0d of 12 frames, so it missed the cycle in which pt_last reaches the control unit",
                         abandoned_count));
        end

        // core_rst_n at each core_clk offset after a point crossed
        for (int offset = 0; offset < 8; offset++) begin
          queue_frame(x);
          wait_sent(10, 20000, "MINX before core_rst_n");
          queue_frame(y);
          core_cycles(offset);
          pulse_core_reset(4, 0.3 + 0.5 * offset);
          wait_core_released();
          expect_frame(y, $sformatf("frame after core_rst_n at offset %0d", offset));
          expect_no_words("core_rst_n sweep");
          learn_counters();
        end

        // core_rst_n at each offset after a commit while waiting for a frame
        for (int offset = 0; offset < 8; offset++) begin
          int frame;
          frame = (offset % 2 == 0) ? z : y;
          wait_phase(PHASE_ACCUMULATE, 2000, "waiting before the commit");
          write_settings(frame_settings(frame));
          commit(1'b1);
          core_cycles(offset);
          pulse_core_reset(4, 0.2 + 0.6 * offset);
          wait_core_released();
          wait_commit_taken("commit across core_rst_n");
          run_frame(frame, $sformatf("frame after commit and core_rst_n at offset %0d", offset));
          expect_no_words("commit and core_rst_n sweep");
          learn_counters();
        end
      end else begin
        // cfg_rst_n at each cfg_clk offset after a commit while waiting
        for (int offset = 0; offset < 6; offset++) begin
          wait_phase(PHASE_ACCUMULATE, 2000, "waiting before the commit");
          write_settings(b);
          commit(1'b1);
          cfg_cycles(offset);
          pulse_cfg_reset(4, 0.3 + 0.8 * offset);
          wait_cfg_released();
          expect_register_reset("registers after a minimum cfg_rst_n");
          wait_phase(PHASE_IDLE, 2000, "idle after cfg_rst_n");
          write_settings(a);
          commit(1'b1);
          run_frame(y, $sformatf("frame after cfg_rst_n at offset %0d after a commit", offset));
        end

        // cfg_rst_n at each offset after ENABLE was set
        for (int offset = 0; offset < 6; offset++) begin
          wait_phase(PHASE_ACCUMULATE, 2000, "waiting before disable");
          set_enable(1'b0);
          wait_phase(PHASE_IDLE, 2000, "idle before the ENABLE sweep");
          write_settings(b);
          commit(1'b1);
          cfg_cycles(offset);
          pulse_cfg_reset(4, 0.5 + 0.7 * offset);
          wait_cfg_released();
          wait_phase(PHASE_IDLE, 2000, "idle after cfg_rst_n cleared ENABLE");
          if (pt_ready) begin
            fail("write side open after cfg_rst_n cleared ENABLE");
          end
          write_settings(a);
          commit(1'b1);
          run_frame(y, $sformatf("frame after cfg_rst_n at offset %0d after ENABLE", offset));
        end

        // All three together at their minimum length, at each core_clk offset
        // after a point crossed
        for (int offset = 0; offset < 8; offset++) begin
          queue_frame(x);
          wait_sent(10, 20000, "MINX before all resets");
          core_cycles(offset);
          #(0.3 + 0.4 * offset);
          source_queue.delete();
          counters_known = 1'b0;
          fork
            begin
              set_core_reset(1'b0);
              #(4 * core_period);
              set_core_reset(1'b1);
            end
            begin
              set_cfg_reset(1'b0);
              axi_idle();
              #(8 * core_period);
              set_cfg_reset(1'b1);
            end
            begin
              #(0.11 * offset);
              set_pt_reset(1'b0);
              #(4 * pt_period);
              set_pt_reset(1'b1);
            end
          join
          fork
            wait_core_released();
            wait_cfg_released();
            wait_pt_released();
          join
          expect_register_reset("registers after all resets");
          write_settings(a);
          commit(1'b1);
          run_frame(y, $sformatf("frame after all resets at offset %0d", offset));
          expect_no_words("all resets sweep");
          learn_counters();
        end
      end
      expect_no_words("end of run");
    endtask

    static task automatic test_axi();
      logic [31:0] data;
      logic [31:0] value;
      logic [31:0] old;
      logic [1:0] response;
      logic [7:0] address;
      logic [7:0] writable [8];
      logic [7:0] bad [12];
      settings_t s;
      int phase;
      int last_phase;
      bit aborted;
      bit pending;
      bit alternate_used;
      bit seen [6];
      int frame;
      int kept;
      load_cases("axi");
      power_on(1'b0);

      // Reset values
      expect_reg(CTRL, 32'h0, "CTRL reset");
      expect_reg(STATUS, 32'h0, "STATUS reset");
      expect_settings(reset_settings(), "settings reset");
      expect_reg(FRAME_COUNT, 32'h0, "FRAME_COUNT reset");
      expect_reg(DROP_COUNT, 32'h0, "DROP_COUNT reset");
      expect_reg(ABORT_COUNT, 32'h0, "ABORT_COUNT reset");
      expect_reg(CONFIG, levels, "CONFIG");

      // Widths and byte strobes
      writable = '{ORIGIN_X, ORIGIN_Y, CELL_SIZE, REF_Z, VAR_FLOOR, WEIGHT_SHIFT, ROCK_HEIGHT, SLOPE_LIMIT};
      foreach (writable[i]) begin
        address = writable[i];
        write_reg(address, 32'hFFFF_FFFF);
        expect_reg(address, read_mask(address), "all ones");
        write_reg(address, 32'h0);
        expect_reg(address, 32'h0, "zero");
        value = 32'h0;
        for (int b = 0; b < 4; b++) begin
          write_reg(address, 32'hC3A5_5AE1 ^ (32'h1111_1111 * i), 4'(1 << b));
          value[b*8 +: 8] = 8'((32'hC3A5_5AE1 ^ (32'h1111_1111 * i)) >> (8 * b));
          expect_reg(address, value & read_mask(address), $sformatf("strobe %0d", b));
        end
        write_reg(address, 32'h0, 4'h0);
        expect_reg(address, value & read_mask(address), "no strobes");
        write_reg(address, 32'h0000_7E5A, 4'h3);
        expect_reg(address, ((value & 32'hFFFF_0000) | 32'h7E5A) & read_mask(address), "low half");
      end
      write_reg(CTRL, 32'h1, 4'hE);
      expect_reg(CTRL, 32'h0, "ENABLE outside its strobe");

      // Unmapped and unaligned addresses
      write_settings(reset_settings());
      bad = '{8'h38, 8'h3C, 8'h40, 8'h80, 8'hFC, 8'h01, 8'h02, 8'h03, 8'h09, 8'h0E, 8'h23, 8'h35};
      foreach (bad[i]) begin
        axi_write(bad[i], 32'hFFFF_FFFF, 4'hF, response);
        if (response !== SLVERR) begin
          fail($sformatf("write to %h answered %b, expected SLVERR", bad[i], response));
        end
        axi_read(bad[i], data, response);
        if (response !== SLVERR) begin
          fail($sformatf("read of %h answered %b, expected SLVERR", bad[i], response));
        end
      end
      axi_write(8'h01, 32'h3, 4'hF, response);
      expect_reg(CTRL, 32'h0, "CTRL after unaligned writes");
      expect_reg(STATUS, 32'h0, "STATUS after unaligned writes");
      expect_settings(reset_settings(), "settings after SLVERR writes");

      // Read-only registers take writes without effect
      write_reg(FRAME_COUNT, 32'hFFFF_FFFF);
      write_reg(DROP_COUNT, 32'hFFFF_FFFF);
      write_reg(ABORT_COUNT, 32'hFFFF_FFFF);
      write_reg(CONFIG, 32'hFFFF_FFFF);
      expect_reg(FRAME_COUNT, 32'h0, "FRAME_COUNT after a write");
      expect_reg(DROP_COUNT, 32'h0, "DROP_COUNT after a write");
      expect_reg(ABORT_COUNT, 32'h0, "ABORT_COUNT after a write");
      expect_reg(CONFIG, levels, "CONFIG after a write");

      // Read and write of one register in one cycle
      write_reg(ORIGIN_X, 32'h1234);
      write_beside_read(ORIGIN_X, 32'h5678, 4'hF, old);
      if (old !== 32'h1234) begin
        fail($sformatf("read in the cycle of a write returned %h, expected the old value 1234", old));
      end
      expect_reg(ORIGIN_X, 32'h5678, "write beside a read");

      // Back-pressure on B and R
      axi_write(ORIGIN_Y, 32'h0BAD, 4'hF, response, 9);
      if (response !== OKAY) fail("held write response");
      axi_read(ORIGIN_Y, data, response, 11);
      if (data !== 32'h0BAD) fail($sformatf("held read returned %h", data));
      axi_read(ORIGIN_X, data, response, 13);
      if (data !== 32'h5678) fail($sformatf("read under back-pressure returned %h", data));

      // Write while a read response waits
      axi_master.arvalid = 1'b1;
      axi_master.araddr = ORIGIN_X;
      axi_master.rready = 1'b0;
      for (int guard = 0; guard < 10 && !axi_arready; guard++) cfg_cycles(1);
      if (!axi_arready) cfg_cycles(1);
      axi_master.arvalid = 1'b0;
      cfg_cycles(2);
      write_reg(ORIGIN_X, 32'h2222);
      axi_master.arvalid = 1'b1;
      axi_master.araddr = ORIGIN_Y;
      cfg_cycles(6);
      if (!axi_rvalid || axi_rdata !== 32'h5678) begin
        fail($sformatf("waiting read response lost or changed: %h", axi_rdata));
      end
      axi_master.rready = 1'b1;
      begin
        int responses;
        bit second_taken;
        responses = 0;
        second_taken = 1'b0;
        for (int guard = 0; guard < 20 && responses < 2; guard++) begin
          cfg_cycles(1);
          if (axi_arready) begin
            axi_master.arvalid = 1'b0;
            second_taken = 1'b1;
          end
          if (axi_rvalid && axi_rready) begin
            responses++;
            if (responses == 2 && axi_rdata !== 32'h0BAD) fail($sformatf("second read returned %h", axi_rdata));
          end
        end
        if (responses != 2 || !second_taken) fail("second read lost behind a waiting response");
      end
      axi_idle();
      cfg_cycles(1);

      // Settings without a commit do not reach a frame
      frame = frame_of("AX0");
      write_settings(frame_settings(frame_of("AX1")));
      expect_reg(STATUS, 32'h0, "COMMIT_PENDING before any commit", 32'h200);
      set_enable(1'b1);
      queue_frame(frame);

      // Phases of one frame, polled
      foreach (seen[i]) seen[i] = 1'b0;
      last_phase = 0;
      for (int poll = 0; poll < 4000 && map_got.size() < map_seen + 200; poll++) begin
        read_status(phase, aborted, pending);
        if (phase > 5) begin
          fail($sformatf("STATUS.PHASE %0d", phase));
        end else begin
          seen[phase] = 1'b1;
          if (phase < last_phase && !(phase == PHASE_CLEAR && last_phase == PHASE_EVALUATE)) begin
            fail($sformatf("STATUS.PHASE went from %0d to %0d", last_phase, phase));
          end
          last_phase = phase;
        end
      end
      if (!(seen[PHASE_CLEAR] && seen[PHASE_ACCUMULATE] && seen[PHASE_NORMALIZE] && seen[PHASE_EVALUATE])) begin
        fail("STATUS.PHASE skipped clear, accumulate, normalize or evaluate");
      end
      expect_frame(frame, "frame on the reset settings");

      // Commit while waiting re-copies the settings: the write side closes
      // before COMMIT_PENDING falls, and opens again for the frame.
      wait_phase(PHASE_ACCUMULATE, 2000, "waiting for AX1");
      pt_cycles(12);
      if (!pt_ready) fail("write side not open while waiting for AX1");
      close_seen = 1'b0;
      close_watch = 1'b1;
      commit(1'b1);
      wait_commit_taken("commit while waiting");
      close_watch = 1'b0;
      if (!close_seen) fail("commit while waiting: the write side did not close");
      run_frame(frame_of("AX1"), "frame after a commit while waiting");

      // Commit during a frame applies to the next one
      frame = frame_of("AX2");
      queue_frame(frame);
      wait_sent(40, 20000, "AX2");
      write_settings(frame_settings(frame_of("AX3")));
      commit(1'b1);
      read_status(phase, aborted, pending);
      if (!pending) fail("COMMIT_PENDING clear during the frame");
      expect_frame(frame, "frame running while a commit arrived");
      wait_commit_taken("commit during a frame");
      run_frame(frame_of("AX3"), "frame after the commit during a frame");

      // Two commits before a clear
      frame = frame_of("AX4");
      queue_frame(frame);
      wait_sent(40, 20000, "AX4");
      s = frame_settings(frame_of("AX2"));
      s.origin_x = 32'h0000_F000;
      s.rock_height = 32'h0070;
      write_settings(s);
      commit(1'b1);
      write_settings(frame_settings(frame_of("AX5")));
      commit(1'b1);
      expect_frame(frame, "frame running while two commits arrived");
      run_frame(frame_of("AX5"), "frame after two commits");

      // ENABLE cleared while a frame runs
      frame = frame_of("AX6");
      queue_frame(frame);
      wait_sent(40, 20000, "AX6");
      set_enable(1'b0);
      expect_frame(frame, "frame running while ENABLE was cleared");
      expect_idle = 1'b1;
      queue_frame(frame_of("AX7"));
      core_cycles(CLEAR_CYCLES + 100);
      wait_phase(PHASE_IDLE, 100, "idle after the frame");

      // Commit while idle waits for the next clear
      write_settings(frame_settings(frame_of("AX7")));
      commit(1'b0);
      cfg_cycles(100);
      read_status(phase, aborted, pending);
      if (!pending || phase != PHASE_IDLE) fail("COMMIT_PENDING or PHASE wrong while idle");
      set_enable(1'b1);
      expect_frame(frame_of("AX7"), "frame after a commit while idle");
      wait_commit_taken("commit while idle");

      // ENABLE cleared while waiting for a frame
      wait_phase(PHASE_ACCUMULATE, 2000, "waiting before disable");
      pt_cycles(12);
      if (!pt_ready) fail("write side not open while waiting");
      set_enable(1'b0);
      wait_phase(PHASE_IDLE, 100, "idle after disable while waiting");
      pt_cycles(3);
      if (pt_ready) fail("write side still open after disable while waiting");
      expect_idle = 1'b1;
      pt_cycles(200);
      set_enable(1'b1);

      // Abort, then w1c of ABORTED
      frame = frame_of("AXB");
      queue_points(frame, 0, table_word(frame, 2), 1'b0, 1'b1);
      queue_frame(frame_of("AXC"));
      wait_sent(1, 40000, "abort marker");
      expected_aborts++;
      queue_frame(frame_of("AXC"));
      expect_frame(frame_of("AXC"), "frame after an abort");
      read_status(phase, aborted, pending);
      if (!aborted) fail("ABORTED not set by an abort marker");
      write_reg(STATUS, 32'h0000_0000);
      write_reg(STATUS, 32'h0000_0100, 4'h1);
      write_reg(STATUS, 32'hFFFF_FEFF);
      read_status(phase, aborted, pending);
      if (!aborted) fail("ABORTED cleared by a write without its bit or strobe");

      // w1c beside a read of STATUS
      write_beside_read(STATUS, 32'h100, 4'h2, old);
      if (!old[8]) fail("read beside the w1c did not return ABORTED set");
      read_status(phase, aborted, pending);
      if (aborted) fail("ABORTED not cleared by w1c");

      // w1c of ABORTED at each cfg_clk offset after an abort marker. A read
      // in the write's cycle that still shows ABORTED clear means the set
      // came with or after the write, so ABORTED must stay set.
      frame = frame_of("AXB");
      kept = 0;
      for (int offset = 0; offset < 32; offset++) begin
        wait_phase(PHASE_ACCUMULATE, 2000, "waiting before an abort");
        expect_reg(STATUS, 32'h0, "ABORTED before the marker", 32'h100);
        queue_points(frame, 0, 3, 1'b0, 1'b1);
        queue_points(frame, 0, 1, 1'b0, 1'b1);
        wait_sent(1, 20000, "abort marker");
        expected_aborts++;
        cfg_cycles(offset);
        write_beside_read(STATUS, 32'h100, 4'h2, old);
        cfg_cycles(64 - offset);
        read_status(phase, aborted, pending);
        if (!old[8] && !aborted) begin
          fail($sformatf("w1c %0d cfg_clk cycles after an abort marker cleared an ABORTED set with it", offset));
        end
        if (old[8] && aborted) begin
          fail($sformatf("w1c %0d cfg_clk cycles after an abort marker left ABORTED set", offset));
        end
        if (aborted) begin
          kept++;
          write_reg(STATUS, 32'h100);
        end
      end
      $display("w1c of ABORTED after an abort marker: kept at %0d of 32 offsets", kept);
      if (kept == 0 || kept == 32) begin
        fail("the w1c sweep did not reach the cycle in which the abort sets ABORTED");
      end
      expect_no_words("aborts");

      // Commit racing the first point of a frame. Where the frame ran on the
      // old settings, the commit must apply to the next one, and the sweep
      // must see both outcomes.
      kept = 0;
      for (int k = 0; k < 6; k++) begin
        settings_t now;
        settings_t next;
        frame = frame_of($sformatf("AR%0d", k));
        now = frame_settings(frame);
        next = frame_settings(frame, 1'b1);
        use_settings(now, "before the race");
        write_settings(next);
        fork
          begin
            cfg_cycles(2 * k);
            queue_frame(frame);
          end
          commit(1'b1);
        join
        expect_map(frame, $sformatf("commit racing pt_first, offset %0d", k), 1'b1, alternate_used);
        $display("commit %0d cfg_clk cycles before pt_first: %s settings", 2 * k, alternate_used ? "new" : "old");
        if (!alternate_used) begin
          kept++;
          wait_commit_taken("commit after the race");
          queue_frame(frame);
          expect_map(frame, $sformatf("frame after the race at offset %0d", k), 1'b0, alternate_used);
          if (!alternate_used) begin
            fail($sformatf("commit racing pt_first at offset %0d: the next frame did not take the commit", k));
          end
        end
      end
      if (kept == 0 || kept == 6) begin
        fail("the commit race did not reach the cycle in which pt_first is accepted");
      end

      // Second write offered while a write response waits
      // The block takes one write at a time, so the second one must wait
      // until the first response has been taken.
      write_reg(ROCK_HEIGHT, 32'h0000_1357);
      write_reg(SLOPE_LIMIT, 32'h0000_2468);
      axi_master.awvalid = 1'b1;
      axi_master.awaddr = ROCK_HEIGHT;
      axi_master.wvalid = 1'b1;
      axi_master.wdata = 32'h0000_9ABC;
      axi_master.wstrb = 4'hF;
      axi_master.bready = 1'b0;
      for (int guard = 0; guard < 10 && !axi_awready; guard++) cfg_cycles(1);
      if (!axi_awready) fail("first of two writes not accepted");
      axi_master.awaddr = SLOPE_LIMIT;
      axi_master.wdata = 32'h0000_5AC3;
      for (int held = 0; held < 12; held++) begin
        cfg_cycles(1);
        if (!axi_bvalid) fail("first write response fell while bready was low");
        if (axi_awready || axi_wready) fail("second write accepted while the first response waited");
      end
      axi_master.bready = 1'b1;
      begin
        int responses;
        bit second_taken;
        responses = 0;
        second_taken = 1'b0;
        for (int guard = 0; guard < 20 && responses < 2; guard++) begin
          cfg_cycles(1);
          if (axi_awready && axi_wready) begin
            axi_master.awvalid = 1'b0;
            axi_master.wvalid = 1'b0;
            second_taken = 1'b1;
          end
          if (axi_bvalid && axi_bready) begin
            responses++;
            if (axi_bresp !== OKAY) fail($sformatf("write response %0d answered %b", responses, axi_bresp));
          end
        end
        if (responses != 2 || !second_taken) fail("second write lost behind a waiting response");
      end
      axi_idle();
      cfg_cycles(1);
      expect_reg(ROCK_HEIGHT, 32'h0000_9ABC, "first of two writes");
      expect_reg(SLOPE_LIMIT, 32'h0000_5AC3, "second write after a waiting response");

      // Address and data lines without a valid
      // Nothing may be written while awvalid and wvalid are low, whatever
      // the address, data and strobe lines carry.
      s.origin_x = 32'h0000_8A51;
      s.origin_y = 32'h0000_7F0E;
      s.cell_size = 32'h0000_00B3;
      s.ref_z = 32'h0000_C1D2;
      s.var_floor = 32'h00A5_3C96;
      s.weight_shift = 32'h0000_0013;
      s.rock_height = 32'h0000_0E71;
      s.slope_limit = 32'h0000_3B2A;
      write_settings(s);
      for (int a = 0; a < 256; a += 4) begin
        axi_master.awaddr = 8'(a);
        axi_master.wdata = ~(32'h0101_0101 * a) ^ 32'h5A5A_A5A5;
        axi_master.wstrb = 4'hF;
        axi_master.araddr = 8'(a ^ 8'h24);
        cfg_cycles(1);
      end
      axi_idle();
      expect_settings(s, "address and data lines without a valid");
      expect_reg(CTRL, 32'h1, "ENABLE with idle write lines");

      // Read of every address
      // Only the word addresses up to CONFIG are mapped. The others answer
      // SLVERR and, having no bits, read as 0.
      for (int a = 0; a < 256; a++) begin
        address = 8'(a);
        axi_read(address, data, response);
        if (a % 4 == 0 && address <= CONFIG) begin
          if (response !== OKAY) fail($sformatf("read of %h answered %b", address, response));
          if ((data & ~read_mask(address)) !== 32'h0) fail($sformatf("read of %h returned %h with reserved bits set", address, data));
        end else begin
          if (response !== SLVERR) fail($sformatf("read of %h answered %b, expected SLVERR", address, response));
          if (data !== 32'h0) fail($sformatf("read of unmapped %h returned %h", address, data));
        end
      end
      expect_settings(s, "settings after reads of every address");

      // Settings without a commit leave the next frame alone
      // Every setting is written with a value that changes the frame's map,
      // first without a commit, then with one while the frame runs, and the
      // frame after it must take them.
      frame = frame_of("AXP");
      use_settings(frame_settings(frame), "AXP");
      s = frame_settings(frame_of("AXQ"));
      write_settings(s);
      expect_settings(s, "settings written without a commit");
      expect_reg(STATUS, 32'h0, "COMMIT_PENDING without a commit", 32'h200);
      run_frame(frame, "frame after settings without a commit");
      queue_frame(frame);
      wait_sent(40, 20000, "AXP");
      commit(1'b1);
      expect_frame(frame, "frame running while its successor's settings were committed");
      wait_commit_taken("commit of AXQ");
      run_frame(frame_of("AXQ"), "frame on the committed settings");
      expect_counters("end of run");
      expect_no_words("end of run");
    endtask

    static task automatic test_backpressure();
      int frame;
      load_cases("backpressure");
      power_on(1'b0);
      frame = frame_of("BP0");
      write_settings(frame_settings(frame));
      commit(1'b1);
      ready_mode = READY_RANDOM;
      ready_percent = 50;
      source_gap_percent = 30;
      run_frame(frame, "random map_ready, point gaps");

      frame = frame_of("BP1");
      use_settings(frame_settings(frame), "BP1");
      ready_mode = READY_BURSTS;
      ready_percent = 95;
      source_gap_percent = 60;
      run_frame(frame, "map_ready bursts, long point gaps");

      frame = frame_of("BP2");
      use_settings(frame_settings(frame), "BP2");
      ready_mode = READY_HOLD;
      source_gap_percent = 10;
      queue_frame(frame);
      wait_sent(frame_points(frame), 100000, "BP2");
      wait_phase(PHASE_EVALUATE, 2000, "evaluate held by map_ready");
      core_cycles(3000);
      if (!map_valid) fail("no map word waiting while map_ready is low");
      last_hold = 150;
      last_held = 1'b0;
      ready_mode = READY_STEP;
      expect_frame(frame, "map held at start and at its last word");
      if (!last_held) fail("last map word never waited");
      expect_no_words("end of run");
    endtask

    static task automatic test_markers();
      int frame;
      int phase;
      bit aborted;
      bit pending;
      load_cases("markers");
      power_on(1'b0);
      write_settings(frame_settings(frame_of("MK0")));
      commit(1'b1);

      // Points before a pt_first, one of them with pt_last
      queue_frame(frame_of("STR"));
      run_frame(frame_of("MK0"), "frame after dropped points");

      // pt_first inside an open frame
      queue_frame(frame_of("MK1"));
      queue_frame(frame_of("MK2"));
      expected_aborts++;
      run_frame(frame_of("MK3"), "frame after an abort marker");
      read_status(phase, aborted, pending);
      if (!aborted) fail("ABORTED not set by pt_first inside a frame");

      // A frame without pt_last waits, then the next pt_first abandons it
      queue_frame(frame_of("MK4"));
      wait_sent(frame_points(frame_of("MK4")), 20000, "MK4");
      core_cycles(3000);
      expect_no_words("frame without pt_last");
      read_status(phase, aborted, pending);
      if (phase != PHASE_ACCUMULATE) fail($sformatf("phase %0d while a frame lacks pt_last", phase));
      queue_frame(frame_of("MK5"));
      expected_aborts++;

      // One point that is first and last, then a frame right behind it
      queue_frame(frame_of("MK6"));
      queue_frame(frame_of("MK7"));
      expect_frame(frame_of("MK6"), "single-point frame");
      expect_frame(frame_of("MK7"), "frame right behind a single-point frame");

      // An abort marker outside the grid
      queue_frame(frame_of("MK8"));
      queue_frame(frame_of("MK9"));
      expected_aborts++;
      run_frame(frame_of("MKA"), "frame after an abort marker outside the grid");

      // An abort marker after ENABLE was cleared leaves the block idle
      write_reg(STATUS, 32'h100);
      frame = frame_of("MK1");
      queue_frame(frame);
      wait_sent(frame_points(frame), 20000, "MK1 before disable");
      set_enable(1'b0);
      queue_points(frame_of("MK2"), 0, 1);
      wait_sent(1, 20000, "abort marker after disable");
      expected_aborts++;
      expect_idle = 1'b1;
      wait_phase(PHASE_IDLE, 2000, "idle after an abort with ENABLE clear");
      pt_cycles(200);
      expect_no_words("abort with ENABLE clear");
      read_status(phase, aborted, pending);
      if (!aborted) fail("ABORTED not set by an abort marker with ENABLE clear");
      set_enable(1'b1);
      run_frame(frame_of("MK3"), "frame after ENABLE was set again");
      expect_counters("end of run");
      expect_no_words("end of run");
    endtask

    // Test mode
    // With test_mode high (scan_en stays low) every gated clock must run
    // with its source clock whatever its enable, and no port of any SRAM may
    // be selected. The bench cannot name anything inside the design, and the
    // netlists keep no RTL hierarchy, so the models of the clock-gate cell
    // (tb/sky130_fd_sc_hd__sdlclkp.sv) and of the SRAM count what their pins
    // did (tb/hpm_test_probe.svh), and the checks below judge the counts.
    // On the RTL and the mutants each of the RTL's twelve hpm_clock_gate
    // instances is one model, named by its path. On a netlist each sdlclkp_1,
    // _2 or _4 cell is one model under the netlist's own names, so there the
    // check cannot tell which RTL gate a cell stands for, and a clock gate
    // of another cell type would go unseen (fewer than twelve models fail
    // the run). The SRAM check is the same on every form. What the
    // functional ports do in test mode is not specified, so their checks
    // stand aside from the rise of test_mode until all three resets have
    // acted again. All three follow each stretch, and after each of the
    // last three stretches a frame must match the model.
    static function automatic void set_test_mode(logic level);
      test_mode_level = level;
      -> test_mode_change;
    endfunction

    // Hold test_mode high for cycles core_clk cycles with scan_en low, with
    // whatever runs at the time. busy asks that some SRAM port was selected
    // in the cycles just before, so that the stretch cuts into live accesses.
    static task automatic test_mode_stretch(string what, int cycles, bit busy);
      longint selects_before;
      int opened;
      selects_before = hpm_test_probe::sram_selects;
      core_cycles(8);
      if (busy && hpm_test_probe::sram_selects == selects_before) begin
        fail($sformatf("test mode (%s): no SRAM port was selected before test_mode rose", what));
      end
      // Changes fall a quarter period after a core_clk edge, clear of every
      // edge of the three clocks.
      @(posedge core_clk);
      #(core_period / 4);
      core_checks = 1'b0;
      cfg_checks = 1'b0;
      pt_checks = 1'b0;
      counters_known = 1'b0;
      hpm_test_probe::sram_edges = 0;
      hpm_test_probe::sram_selected = 0;
      hpm_test_probe::sram_first = "";
      hpm_test_probe::sram_window = 1'b1;
      set_test_mode(1'b1);
      // Each gate's latch takes SCE in the low phase of its clock.
      pt_cycles(2);
      @(posedge core_clk);
      #(core_period / 4);
      hpm_test_probe::clear_gates();
      hpm_test_probe::gate_window = 1'b1;
      core_cycles(cycles);
      #(core_period / 4);
      hpm_test_probe::gate_window = 1'b0;
      pt_cycles(1);
      @(posedge core_clk);
      #(core_period / 4);
      set_test_mode(1'b0);
      hpm_test_probe::sram_window = 1'b0;

      opened = 0;
      for (int i = 0; i < hpm_test_probe::gates && i < hpm_test_probe::MOST_GATES; i++) begin
        if (hpm_test_probe::gate_source[i] < cycles / 2) begin
          fail($sformatf("test mode (%s): clock gate %s saw %0d source clock edges in %0d core_clk cycles",
                         what, hpm_test_probe::gate_name[i], hpm_test_probe::gate_source[i], cycles));
        end else if (hpm_test_probe::gate_gated[i] != hpm_test_probe::gate_source[i]) begin
          fail($sformatf("test mode (%s): clock gate %s is not open: its gated clock rose %0d times in %0d source clock cycles",
                         what, hpm_test_probe::gate_name[i], hpm_test_probe::gate_gated[i], hpm_test_probe::gate_source[i]));
        end else begin
          opened++;
        end
      end
      if (hpm_test_probe::sram_edges < longint'(2 * SRAM_MACROS * cycles)) begin
        fail($sformatf("test mode (%s): only %0d SRAM port clock edges in %0d cycles", what, hpm_test_probe::sram_edges, cycles));
      end
      if (hpm_test_probe::sram_selected != 0) begin
        fail($sformatf("test mode (%s): an SRAM port was selected at %0d of %0d port clock edges, first %s",
                       what, hpm_test_probe::sram_selected, hpm_test_probe::sram_edges, hpm_test_probe::sram_first));
      end
      $display("test mode (%s): %0d of %0d clock gates open, an SRAM port selected at %0d of %0d port clock edges",
               what, opened, hpm_test_probe::gates, hpm_test_probe::sram_selected, hpm_test_probe::sram_edges);
    endtask

    static task automatic test_test_mode();
      settings_t a;
      load_cases("reset_alone");
      a = frame_settings(frame_of("RC0"));
      power_on(1'b0);
      if (hpm_test_probe::gates < CLOCK_GATES || hpm_test_probe::gates > hpm_test_probe::MOST_GATES) begin
        fail($sformatf("%0d clock-gate models in the design, expected at least %0d: a gate of another cell would escape the test-mode check",
                       hpm_test_probe::gates, CLOCK_GATES));
      end
      if (hpm_test_probe::srams != SRAM_MACROS) begin
        fail($sformatf("%0d SRAM models in the design, expected %0d", hpm_test_probe::srams, SRAM_MACROS));
      end
      for (int i = 0; i < hpm_test_probe::MOST_GATES; i++) begin
        hpm_test_probe::gate_enable_low[i] = 0;
        if (i < hpm_test_probe::gates) begin
          $display("test mode: clock gate %s", hpm_test_probe::gate_name[i]);
        end
      end

      // Idle after reset with ENABLE clear: every enable low
      test_mode_stretch("idle", 48, 1'b0);
      power_on(1'b1);

      // The grid clear, port 0 of every SRAM writing
      write_settings(a);
      commit(1'b1);
      wait_phase(PHASE_CLEAR, 200, "clear before test mode");
      test_mode_stretch("grid clear", 48, 1'b1);
      power_on(1'b0);
      write_settings(a);
      commit(1'b1);
      run_frame(frame_of("RC1"), "frame after test mode in the clear");

      // Points flowing: FIFO entries written, SRAM reads and writes of the
      // scatter
      queue_frame(frame_of("RC0"));
      wait_sent(150, 20000, "points before test mode");
      test_mode_stretch("points flowing", 64, 1'b1);
      source_queue.delete();
      power_on(1'b1);
      write_settings(a);
      commit(1'b1);
      run_frame(frame_of("RC3"), "frame after test mode in accumulate");

      // Map words flowing: both ports of every SRAM reading
      queue_frame(frame_of("RC2"));
      wait_words(300, 150000, "map before test mode");
      test_mode_stretch("map words flowing", 64, 1'b1);
      power_on(1'b0);
      write_settings(a);
      commit(1'b1);
      run_frame(frame_of("RC1"), "frame after test mode in evaluate");

      for (int i = 0; i < hpm_test_probe::gates && i < hpm_test_probe::MOST_GATES; i++) begin
        if (hpm_test_probe::gate_enable_low[i] == 0) begin
          fail($sformatf("clock gate %s never had its enable low in test mode, so its test enable went unchecked",
                         hpm_test_probe::gate_name[i]));
        end
      end
      expect_no_words("end of run");
    endtask

    static task automatic run_frames(string name, string tags);
      int frame;
      bit first;
      string tag;
      load_cases(name);
      power_on(1'b0);
      first = 1'b1;
      for (int i = 0; i + 3 <= tags.len(); i += 4) begin
        tag = tags.substr(i, i + 2);
        frame = frame_of(tag);
        if (first) begin
          write_settings(frame_settings(frame));
          commit(1'b1);
          first = 1'b0;
        end else begin
          use_settings(frame_settings(frame), tag);
        end
        run_frame(frame, $sformatf("frame %s", tag));
      end
      expect_no_words("end of run");
    endtask

  endclass

  // Watchdog and dispatch
  initial begin
    real limit_us;
    errors = 0;
    footprint_cycles = 0.0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    limit_us = 8000.0;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, limit_us));
        Steps::finish_run();
      end
    join_none
    case (test_name)
      "workload": Steps::test_workload();
      "reset_alone": Steps::test_reset_alone();
      "reset_min": Steps::test_reset_min();
      "axi": Steps::test_axi();
      "backpressure": Steps::test_backpressure();
      "out_of_grid": Steps::run_frames("out_of_grid", "OG0 OG1 OG2 OG3 OG4 OG5 OG6 OG7");
      "markers": Steps::test_markers();
      "overflow": Steps::run_frames("overflow", "OV0 OV1 OV2 OV3 OV4 OV5 OV6 OV7 OV8 OV9 OVA OVB");
      "hazards": Steps::run_frames("hazards", "HZ0 HZ1 HZ2 HZ3 HZ4");
      "test_mode": Steps::test_test_mode();
      "terrain": Steps::run_frames("terrain", "TR0 TR1 TR2 TR3 TR4 TR5 TR6 TR7");
      default: fail($sformatf("no run named %s", test_name));
    endcase
    Steps::finish_run();
  end

endmodule
