// Reset synchronizer for an active-low reset port
module hpm_reset_sync (
  input  logic clk,
  input  logic port_rst_n,
  output logic rst_n
);

  logic first_stage;

  // Both edges of the reset are sampled, so assertion and release are
  // timed paths and the reset needs a running clock.
  always_ff @(posedge clk) begin
    first_stage <= port_rst_n;
    rst_n <= first_stage;
  end

endmodule
