// ==============================================================================
// rce_passthru.sv : two-stage fabric pass-through bus
// ==============================================================================

module rce_passthru (
  input  logic         fab_clk,
  input  logic         fab_rst,
  input  logic [287:0] pt_in,
  output logic [287:0] pt_out
);

  logic [287:0] north_q;
  logic [287:0] south_q;

  // North edge stage
  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      north_q <= '0;
    end else begin
      north_q <= pt_in;
    end
  end

  // South edge stage
  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      south_q <= '0;
    end else begin
      south_q <= north_q;
    end
  end

  assign pt_out = south_q;

endmodule
