// Integer square root of a 26-bit word, rounded down, by the restoring digit
// recurrence: each step brings down two bits of the radicand and subtracts the
// trial 4 r + 1 when it fits. The early steps are narrow, so the first stage
// takes three of the thirteen steps and the others two.
module hpm_isqrt (
  input  logic        clk,
  input  logic [25:0] radicand,
  output logic [12:0] root
);

  localparam int STAGES = 6;

  function automatic int first_step(int stage);
    return stage == 0 ? 0 : 2 * stage + 1;
  endfunction

  logic [25:0] pending [STAGES+1];
  logic [14:0] remainder [STAGES+1];
  logic [12:0] partial [STAGES+1];

  assign pending[0] = radicand;
  assign remainder[0] = '0;
  assign partial[0] = '0;

  for (genvar stage = 0; stage < STAGES; stage++) begin : step
    logic [25:0] bits;
    logic [14:0] rest;
    logic [12:0] result;
    logic [15:0] trial;
    logic [15:0] widened;

    always_comb begin
      bits = pending[stage];
      rest = remainder[stage];
      result = partial[stage];
      for (int k = first_step(stage); k < first_step(stage + 1); k++) begin
        widened = {rest[13:0], bits[25:24]};
        trial = {1'b0, result, 2'b01};
        bits = bits << 2;
        if (widened >= trial) begin
          rest = 15'(widened - trial);
          result = {result[11:0], 1'b1};
        end else begin
          rest = 15'(widened);
          result = {result[11:0], 1'b0};
        end
      end
    end

    always_ff @(posedge clk) begin
      pending[stage+1] <= bits;
      remainder[stage+1] <= rest;
      partial[stage+1] <= result;
    end
  end

  assign root = partial[STAGES];

endmodule
