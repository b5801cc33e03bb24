// ============================================================================
// fakeregfile_128x64.v : simulation model of the counter register file
// ============================================================================

module fakeregfile_128x64 (
  input  wire         rclk,
  input  wire         wclk,
  input  wire         ren_in,
  input  wire [6:0]   raddr_in,
  output reg  [63:0]  rdata_out,
  input  wire         wen_in,
  input  wire [6:0]   waddr_in,
  input  wire [63:0]  wdata_in,
  input  wire [63:0]  wmask_in
);

  // Content is unknown at power-up
  reg [63:0]  memory [0:127];
  integer     row;

  // Write, bit by bit under the mask. An unknown address or enable spoils
  // the whole content.
  always @(posedge wclk) begin
    if ((wen_in === 1'bx) || (wen_in && (^waddr_in === 1'bx))) begin
      for (row = 0; row < 128; row = row + 1) begin
        memory[row] <= {64{1'bx}};
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read, registered. Both clocks are the same net in the block, so a read of
  // the row that the same edge writes is compared here and gives X for the
  // whole row, as the macro does not define it.
  always @(posedge rclk) begin
    if (ren_in === 1'bx) begin
      rdata_out <= {64{1'bx}};
    end else if (ren_in) begin
      if (^raddr_in === 1'bx) begin
        rdata_out <= {64{1'bx}};
      end else if ((wen_in !== 1'b0) && (raddr_in === waddr_in || ^waddr_in === 1'bx)) begin
        rdata_out <= {64{1'bx}};
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
