// ==============================================================================
// rce_gcfg.sv : per-group settings macro
// ==============================================================================

module rce_gcfg (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata,
  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic [7:0]  bist_addr,
  output logic        bist_mismatch
);

  // ----------------------------------------------------------------------------
  // Macro pins
  // ----------------------------------------------------------------------------

  // The BIST address sweeps 0 to 255 for every macro. This one takes part only
  // in the lower quarter, so its enable and its compare are gated there.
  logic bist_in_range;

  assign bist_in_range = (bist_addr[7:6] == 2'b00);

  logic        macro_ce;
  logic        macro_we;
  logic [5:0]  macro_addr;
  logic [27:0] macro_wdata;

  assign macro_ce    = bist_active ? (bist_ce & bist_in_range) : ce;
  assign macro_we    = bist_active ? bist_we : we;
  assign macro_addr  = bist_active ? bist_addr[5:0] : addr;
  assign macro_wdata = bist_active ? {28{bist_data}} : wdata;

  fakeram7_64x28 u_settings (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // ----------------------------------------------------------------------------
  // BIST compare
  // ----------------------------------------------------------------------------

  // Range of the read that bist_check refers to, one cycle back
  logic read_in_range_q;
  logic mismatch_q;

  always_ff @(posedge clk) begin
    read_in_range_q <= bist_in_range;
    mismatch_q      <= bist_check & read_in_range_q & (bist_expect ? ~&rdata : |rdata);
  end

  assign bist_mismatch = mismatch_q;

endmodule
