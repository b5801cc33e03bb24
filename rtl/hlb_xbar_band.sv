// ============================================================================
// hlb_xbar_band.sv : crossbar write premux and read return of a band
// ============================================================================

module hlb_xbar_band
  import hlb_pkg::*;
#(
  parameter bit INGRESS = 1'b0,
  parameter bit EGRESS  = 1'b0
) (
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,

  // Write premux, port q of the band at bank b in port_grant[b*4 + q]
  input  logic [511:0]   port_write_data,
  input  logic [31:0]    port_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]   ingress_data,
  input  logic [7:0]     ingress_grant,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1023:0]  bank_write_data,

  // Read return of the band's ports
  input  logic [1023:0]  bank_read_data,
  input  logic [3:0]     return_enable,
  input  logic [11:0]    return_bank,
  output logic [511:0]   return_data,

  // Release unit beat
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic           egress_enable,
  input  logic [1:0]     egress_beat,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [255:0]   egress_data
);

  localparam int BAND_PORTS = 4;

  // --------------------------------------------------------------------------
  // Write premux
  // --------------------------------------------------------------------------

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_premux
    logic [127:0] port_data;
    logic [127:0] stream_data;

    always_comb begin
      port_data = '0;
      for (int port = 0; port < BAND_PORTS; port++) begin
        port_data = port_data | (port_write_data[port*128 +: 128] & {128{port_grant[bank*BAND_PORTS + port]}});
      end
    end

    // Ingress beat b carries chunk 2b low and chunk 2b+1 high
    if (INGRESS) begin : g_ingress
      assign stream_data = ingress_data[(bank % 2)*128 +: 128] & {128{ingress_grant[bank]}};
    end else begin : g_no_ingress
      assign stream_data = '0;
    end

    assign bank_write_data[bank*128 +: 128] = port_data | stream_data;
  end

  // --------------------------------------------------------------------------
  // Read return registers
  // --------------------------------------------------------------------------

  for (genvar port = 0; port < BAND_PORTS; port++) begin : g_return
    logic         load;
    logic         gated_clk;
    logic [2:0]   bank;
    logic [127:0] data;

    assign load = return_enable[port] | reset;
    assign bank = return_bank[port*3 +: 3];

    hlb_clock_gate u_return_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= bank_read_data[bank*128 +: 128];
    end

    assign return_data[port*128 +: 128] = data;
  end

  // --------------------------------------------------------------------------
  // Egress return
  // --------------------------------------------------------------------------

  if (EGRESS) begin : g_egress
    logic         load;
    logic         gated_clk;

    assign load = egress_enable | reset;

    hlb_clock_gate u_egress_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // Egress beat b reads banks 2b and 2b+1
    always_ff @(posedge gated_clk) begin
      egress_data <= bank_read_data[egress_beat*256 +: 256];
    end
  end else begin : g_no_egress
    assign egress_data = '0;
  end

endmodule
