// Map word buffer. Each footprint step takes a slot when it is issued, so
// nothing inside waits on map_ready. The rock part of a word is written when
// the cell levels are known and the slope part later, a word leaves once both
// are in, and the footprint indices are counted on the way out.
module hpm_map_buffer #(
  parameter int DEPTH = 32,
  parameter int LEVEL_BITS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        reserve,
  output logic        credit,
  input  logic        rock_valid,
  input  logic        rock_nodata,
  input  logic [LEVEL_BITS-1:0] rock_level,
  input  logic        slope_valid,
  input  logic [LEVEL_BITS-1:0] slope_level,
  output logic        map_valid,
  input  logic        map_ready,
  output logic [31:0] map_data,
  output logic        map_last,
  output logic        done
);

  import hpm_levels_pkg::*;

  function automatic int bits_for(int count);
    int width;
    width = 1;
    while ((1 << width) < count) begin
      width++;
    end
    return width;
  endfunction

  // DEPTH is a power of two, so the pointers wrap by themselves.
  localparam int POINTER_WIDTH = bits_for(DEPTH);
  localparam int COUNT_WIDTH = bits_for(DEPTH + 1);
  localparam logic [LEVEL_BITS-1:0] TOP_LEVEL = LEVEL_BITS'(PROB_LEVELS - 1);
  localparam int LAST_X = 60;
  localparam int LAST_Y = 28;

  logic [COUNT_WIDTH-1:0]   free;
  logic [COUNT_WIDTH-1:0]   complete;
  logic [POINTER_WIDTH-1:0] rock_pointer;
  logic [POINTER_WIDTH-1:0] slope_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [LEVEL_BITS:0]      rock_store [DEPTH];
  logic [LEVEL_BITS-1:0]    slope_store [DEPTH];
  logic [5:0]               out_x;
  logic [4:0]               out_y;
  logic                     move;
  logic                     out_nodata;
  logic [LEVEL_BITS-1:0]    out_rock;
  logic [LEVEL_BITS-1:0]    out_slope;

  assign credit = free != 0;
  assign move = complete != 0 && (!map_valid || map_ready);

  // slot counts and pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= COUNT_WIDTH'(DEPTH);
      complete <= '0;
      rock_pointer <= '0;
      slope_pointer <= '0;
      read_pointer <= '0;
    end else if (start) begin
      free <= COUNT_WIDTH'(DEPTH);
      complete <= '0;
      rock_pointer <= '0;
      slope_pointer <= '0;
      read_pointer <= '0;
    end else begin
      free <= free - COUNT_WIDTH'(reserve) + COUNT_WIDTH'(move);
      complete <= complete + COUNT_WIDTH'(slope_valid) - COUNT_WIDTH'(move);
      rock_pointer <= rock_pointer + POINTER_WIDTH'(rock_valid);
      slope_pointer <= slope_pointer + POINTER_WIDTH'(slope_valid);
      read_pointer <= read_pointer + POINTER_WIDTH'(move);
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (rock_valid) begin
      rock_store[rock_pointer] <= {rock_nodata, rock_level};
    end
    if (slope_valid) begin
      slope_store[slope_pointer] <= slope_level;
    end
  end

  // output word
  assign out_nodata = rock_store[read_pointer][LEVEL_BITS];
  assign out_rock = out_nodata ? TOP_LEVEL : rock_store[read_pointer][LEVEL_BITS-1:0];
  assign out_slope = out_nodata ? TOP_LEVEL : slope_store[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid <= 1'b0;
    end else if (move) begin
      map_valid <= 1'b1;
    end else if (map_ready) begin
      map_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      map_data <= {7'd0, out_nodata, 4'(out_slope), 4'(out_rock), 3'd0, out_y, 2'd0, out_x};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_last <= 1'b0;
    end else if (move) begin
      map_last <= out_x == 6'(LAST_X) && out_y == 5'(LAST_Y);
    end
  end

  // serpentine indices of the next word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_x <= '0;
      out_y <= '0;
    end else if (start) begin
      out_x <= '0;
      out_y <= '0;
    end else if (move) begin
      if (!out_y[0]) begin
        if (out_x != 6'(LAST_X)) begin
          out_x <= out_x + 6'd1;
        end else begin
          out_y <= out_y + 5'd1;
        end
      end else begin
        if (out_x != 0) begin
          out_x <= out_x - 6'd1;
        end else begin
          out_y <= out_y + 5'd1;
        end
      end
    end
  end

  // done after the last word is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= map_valid && map_ready && map_last;
    end
  end

endmodule
