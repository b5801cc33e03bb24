// ============================================================================
// hlb_passthru.sv : pass-through bus, two register stages
// ============================================================================

module hlb_passthru (
  input  logic         clk,
  input  logic [511:0] pt_in_data,
  input  logic [31:0]  pt_in_side,
  output logic [511:0] pt_out_data,
  output logic [31:0]  pt_out_side
);

  logic [511:0] stage1_data;
  logic [31:0]  stage1_side;
  logic [511:0] stage2_data;
  logic [31:0]  stage2_side;

  always_ff @(posedge clk) begin
    stage1_data <= pt_in_data;
    stage1_side <= pt_in_side;
    stage2_data <= stage1_data;
    stage2_side <= stage1_side;
  end

  assign pt_out_data = stage2_data;
  assign pt_out_side = stage2_side;

endmodule
