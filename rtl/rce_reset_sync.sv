// ==============================================================================
// rce_reset_sync.sv : reset port synchronizer
// ==============================================================================

module rce_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic meta_q;
  logic sync_q;

  // Both edges of the port are synchronized, so these flops carry no reset.
  always_ff @(posedge clk) begin
    meta_q <= ~rst_n_in;
    sync_q <= meta_q;
  end

  assign rst = sync_q;

endmodule
