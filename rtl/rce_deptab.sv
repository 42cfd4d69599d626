// ==============================================================================
// rce_deptab.sv : dependency table, two banks of one macro
// ==============================================================================

module rce_deptab (
  input  logic             clk,
  input  logic [1:0]       ce,
  input  logic [1:0]       we,
  input  logic [1:0][7:0]  addr,
  input  logic [1:0][33:0] wdata,
  output logic [1:0][33:0] rdata,
  input  logic             bist_active,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic             bist_data,
  input  logic             bist_check,
  input  logic             bist_expect,
  input  logic [7:0]       bist_addr,
  output logic [1:0]       bist_mismatch
);

  // ----------------------------------------------------------------------------
  // Macro pins
  // ----------------------------------------------------------------------------

  logic [1:0]       macro_ce;
  logic [1:0]       macro_we;
  logic [1:0][7:0]  macro_addr;
  logic [1:0][33:0] macro_wdata;

  for (genvar bank = 0; bank < 2; bank++) begin : g_pins
    assign macro_ce[bank]    = bist_active ? bist_ce : ce[bank];
    assign macro_we[bank]    = bist_active ? bist_we : we[bank];
    assign macro_addr[bank]  = bist_active ? bist_addr : addr[bank];
    assign macro_wdata[bank] = bist_active ? {34{bist_data}} : wdata[bank];
  end

  fakeram7_256x34 u_table0 (
    .clk     (clk),
    .ce_in   (macro_ce[0]),
    .we_in   (macro_we[0]),
    .addr_in (macro_addr[0]),
    .wd_in   (macro_wdata[0]),
    .rd_out  (rdata[0])
  );

  fakeram7_256x34 u_table1 (
    .clk     (clk),
    .ce_in   (macro_ce[1]),
    .we_in   (macro_we[1]),
    .addr_in (macro_addr[1]),
    .wd_in   (macro_wdata[1]),
    .rd_out  (rdata[1])
  );

  // ----------------------------------------------------------------------------
  // BIST compare
  // ----------------------------------------------------------------------------

  logic [1:0] mismatch;
  logic [1:0] mismatch_q;

  for (genvar bank = 0; bank < 2; bank++) begin : g_compare
    assign mismatch[bank] = bist_check & (bist_expect ? ~&rdata[bank] : |rdata[bank]);
  end

  always_ff @(posedge clk) begin
    mismatch_q <= mismatch;
  end

  assign bist_mismatch = mismatch_q;

endmodule
