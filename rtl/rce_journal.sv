// ==============================================================================
// rce_journal.sv : line journal, two banks of four macros
// ==============================================================================

module rce_journal (
  input  logic              clk,
  input  logic [1:0]        ce,
  input  logic [1:0]        we,
  input  logic [1:0][7:0]   addr,
  input  logic [1:0][255:0] wdata,
  output logic [1:0][255:0] rdata,
  input  logic              bist_active,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic              bist_data,
  input  logic              bist_check,
  input  logic              bist_expect,
  input  logic [7:0]        bist_addr,
  output logic [7:0]        bist_mismatch
);

  // ----------------------------------------------------------------------------
  // Macro pins
  // ----------------------------------------------------------------------------

  logic [1:0]        macro_ce;
  logic [1:0]        macro_we;
  logic [1:0][7:0]   macro_addr;
  logic [1:0][255:0] macro_wdata;

  for (genvar bank = 0; bank < 2; bank++) begin : g_pins
    assign macro_ce[bank]    = bist_active ? bist_ce : ce[bank];
    assign macro_we[bank]    = bist_active ? bist_we : we[bank];
    assign macro_addr[bank]  = bist_active ? bist_addr : addr[bank];
    assign macro_wdata[bank] = bist_active ? {256{bist_data}} : wdata[bank];
  end

  // Bank 0
  fakeram_256x64 u_bank0_m0 (
    .clk     (clk),
    .ce_in   (macro_ce[0]),
    .we_in   (macro_we[0]),
    .addr_in (macro_addr[0]),
    .wd_in   (macro_wdata[0][63:0]),
    .rd_out  (rdata[0][63:0])
  );

  fakeram_256x64 u_bank0_m1 (
    .clk     (clk),
    .ce_in   (macro_ce[0]),
    .we_in   (macro_we[0]),
    .addr_in (macro_addr[0]),
    .wd_in   (macro_wdata[0][127:64]),
    .rd_out  (rdata[0][127:64])
  );

  fakeram_256x64 u_bank0_m2 (
    .clk     (clk),
    .ce_in   (macro_ce[0]),
    .we_in   (macro_we[0]),
    .addr_in (macro_addr[0]),
    .wd_in   (macro_wdata[0][191:128]),
    .rd_out  (rdata[0][191:128])
  );

  fakeram_256x64 u_bank0_m3 (
    .clk     (clk),
    .ce_in   (macro_ce[0]),
    .we_in   (macro_we[0]),
    .addr_in (macro_addr[0]),
    .wd_in   (macro_wdata[0][255:192]),
    .rd_out  (rdata[0][255:192])
  );

  // Bank 1
  fakeram_256x64 u_bank1_m0 (
    .clk     (clk),
    .ce_in   (macro_ce[1]),
    .we_in   (macro_we[1]),
    .addr_in (macro_addr[1]),
    .wd_in   (macro_wdata[1][63:0]),
    .rd_out  (rdata[1][63:0])
  );

  fakeram_256x64 u_bank1_m1 (
    .clk     (clk),
    .ce_in   (macro_ce[1]),
    .we_in   (macro_we[1]),
    .addr_in (macro_addr[1]),
    .wd_in   (macro_wdata[1][127:64]),
    .rd_out  (rdata[1][127:64])
  );

  fakeram_256x64 u_bank1_m2 (
    .clk     (clk),
    .ce_in   (macro_ce[1]),
    .we_in   (macro_we[1]),
    .addr_in (macro_addr[1]),
    .wd_in   (macro_wdata[1][191:128]),
    .rd_out  (rdata[1][191:128])
  );

  fakeram_256x64 u_bank1_m3 (
    .clk     (clk),
    .ce_in   (macro_ce[1]),
    .we_in   (macro_we[1]),
    .addr_in (macro_addr[1]),
    .wd_in   (macro_wdata[1][255:192]),
    .rd_out  (rdata[1][255:192])
  );

  // ----------------------------------------------------------------------------
  // BIST compare
  // ----------------------------------------------------------------------------

  logic [7:0] mismatch;
  logic [7:0] mismatch_q;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar macro = 0; macro < 4; macro++) begin : g_macro
      logic [63:0] word;
      assign word                     = rdata[bank][64*macro +: 64];
      assign mismatch[4*bank + macro] = bist_check & (bist_expect ? ~&word : |word);
    end
  end

  always_ff @(posedge clk) begin
    mismatch_q <= mismatch;
  end

  assign bist_mismatch = mismatch_q;

endmodule
