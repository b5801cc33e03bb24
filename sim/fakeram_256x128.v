// ============================================================================
// fakeram_256x128.v : simulation model of the header bank macro
// ============================================================================

module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  // Content is unknown at power-up
  reg [127:0] memory [0:255];
  integer     word;

  // A write replaces the whole word, unlike the kit's model, which ORs it
  // into the old one. The macro gives no read data on a write edge, so rd_out
  // turns unknown there, and any use of it shows up in simulation. An unknown
  // address or write enable on an enabled edge spoils the whole content.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^addr_in === 1'bx) || (we_in === 1'bx)) begin
        for (word = 0; word < 256; word = word + 1) begin
          memory[word] <= {128{1'bx}};
        end
        rd_out <= {128{1'bx}};
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= {128{1'bx}};
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
