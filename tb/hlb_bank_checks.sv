// ============================================================================
// hlb_bank_checks.sv : round-robin check of every bank arbiter
// ============================================================================

// Bound into each bank. It keeps its own record of the port granted last,
// so it does not rely on the arbiter's priority mask.
module hlb_bank_checks (
  input logic       clk,
  input logic       reset,
  input logic [7:0] port_request,
  input logic [7:0] port_grant
);

  int last_port = 7;
  int winner;

  always @(posedge clk) begin
    if (reset) begin
      last_port = 7;
    end else if (port_grant != 8'd0) begin
      winner = -1;
      for (int step = 1; step <= 8 && winner < 0; step++)
        if (port_request[(last_port + step) % 8])
          winner = (last_port + step) % 8;

      if (winner < 0 || port_grant != 8'(1 << winner))
        $error("%m: grant %b for requests %b after a grant to port %0d, expected port %0d",
               port_grant, port_request, last_port, winner);
      last_port = $clog2(port_grant);
    end
  end

endmodule

bind hlb_bank hlb_bank_checks u_round_robin (.*);
