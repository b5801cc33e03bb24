// ============================================================================
// hlb_reset_sync.sv : reset synchronizer
// ============================================================================

module hlb_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  // No ASAP7 scan flop has an asynchronous reset, so the pin is sampled like
  // data. The output follows it two cycles late on both edges.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= reset_n_in;
    stage2 <= stage1;
  end

  assign reset_n_out = stage2;

endmodule
