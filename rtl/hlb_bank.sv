// ============================================================================
// hlb_bank.sv : bank arbiter, bank register and SRAM
// ============================================================================

module hlb_bank
  import hlb_pkg::*;
(
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,

  // Release unit read
  input  logic           egress_request,
  input  logic [7:0]     egress_address,

  // Dispatcher write
  input  logic           ingress_request,
  input  logic [7:0]     ingress_address,
  output logic           ingress_grant,

  // Core ports
  input  logic [7:0]     port_request,
  input  logic [7:0]     port_write,
  input  logic [63:0]    port_address,
  output logic [7:0]     port_grant,

  // Write data premuxed in the bands
  input  logic [127:0]   north_write_data,
  input  logic [127:0]   south_write_data,

  // Read data to both bands
  output logic [127:0]   read_data
);

  // Bit i is set when a bit below i is set
  function automatic logic [7:0] below(input logic [7:0] value);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = |(value & 8'((1 << i) - 1));
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Arbiter
  // --------------------------------------------------------------------------

  // Egress first, then ingress, then the ports in round-robin order
  logic [7:0]     priority_mask;
  logic [7:0]     masked_request;
  logic [7:0]     port_pick;
  logic           streams_idle;
  logic           south_grant;

  assign streams_idle   = !egress_request & !ingress_request;
  assign masked_request = port_request & priority_mask;
  assign ingress_grant  = ingress_request & !egress_request;

  always_comb begin
    if (|masked_request) begin
      port_pick = masked_request & ~below(masked_request);
    end else begin
      port_pick = port_request & ~below(port_request);
    end
  end

  assign port_grant = port_pick & {8{streams_idle}};

  // A grant to ports 4 to 7 selects all 128 bits of write data, so it is
  // found from the requests directly rather than from the pick.
  assign south_grant = streams_idle & (|masked_request ? ~|masked_request[3:0] : |port_request[7:4] & ~|port_request[3:0]);

  // The port after the one granted goes first next time
  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= '1;
    end else if (|port_grant) begin
      priority_mask <= below(port_grant);
    end
  end

  // --------------------------------------------------------------------------
  // Address and final write mux
  // --------------------------------------------------------------------------

  logic           access;
  logic           write_access;
  logic [7:0]     port_address_granted;
  logic [7:0]     access_address;
  logic [127:0]   access_write_data;

  assign access       = egress_request | ingress_request | |port_request;
  assign write_access = ingress_grant | (streams_idle & |(port_pick & port_write));

  always_comb begin
    port_address_granted = '0;
    for (int port = 0; port < PORTS; port++) begin
      port_address_granted = port_address_granted | (port_address[port*8 +: 8] & {8{port_pick[port]}});
    end
  end

  always_comb begin
    if (egress_request) begin
      access_address = egress_address;
    end else if (ingress_request) begin
      access_address = ingress_address;
    end else begin
      access_address = port_address_granted;
    end
  end

  // Ports 4 to 7 come through the south band, the rest and ingress through
  // the north band
  assign access_write_data = south_grant ? south_write_data : north_write_data;

  // --------------------------------------------------------------------------
  // Bank register
  // --------------------------------------------------------------------------

  logic           ram_enable;
  logic           ram_write;
  logic [7:0]     ram_address;
  logic [127:0]   ram_write_data;
  logic           write_data_load;
  logic           write_data_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_enable <= 1'b0;
      ram_write  <= 1'b0;
    end else begin
      ram_enable <= access;
      ram_write  <= write_access;
    end
  end

  always_ff @(posedge clk) begin
    ram_address <= access_address;
  end

  assign write_data_load = write_access | reset;

  hlb_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_data_load),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    ram_write_data <= access_write_data;
  end

  // --------------------------------------------------------------------------
  // SRAM
  // --------------------------------------------------------------------------

  hlb_bank_ram u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (read_data)
  );

endmodule
