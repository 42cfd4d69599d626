// ==============================================================================
// xprop_tb.sv : unknown control outputs after reset
// ==============================================================================

`timescale 1ns / 1ps

module xprop_tb;

  // ------------------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------------------

  // Functional periods, first rising edge half a period in, so that no reset
  // edge meets a clock edge. The core half period alternates 471 and 472 ps.
  logic clk     = 1'b0;
  logic fab_clk = 1'b0;
  logic apb_clk = 1'b0;
  always begin
    #0.471 clk = ~clk;
    #0.472 clk = ~clk;
  end
  always #0.5 fab_clk = ~fab_clk;
  always #5   apb_clk = ~apb_clk;

  // Minimum lengths: rst_n and apb_rst_n 40 ns, fab_rst_n 4 fab_clk periods
  real  core_reset_ns   = 40.0;
  real  apb_reset_ns    = 40.0;
  real  fabric_reset_ns = 4.0;
  logic rst_n     = 1'b0;
  logic apb_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  initial begin
    void'($value$plusargs("core_reset_ns=%f", core_reset_ns));
    if (core_reset_ns > 0.0) begin
      #(core_reset_ns);
    end
    rst_n = 1'b1;
  end
  initial begin
    void'($value$plusargs("apb_reset_ns=%f", apb_reset_ns));
    if (apb_reset_ns > 0.0) begin
      #(apb_reset_ns);
    end
    apb_rst_n = 1'b1;
  end
  initial begin
    void'($value$plusargs("fabric_reset_ns=%f", fabric_reset_ns));
    if (fabric_reset_ns > 0.0) begin
      #(fabric_reset_ns);
    end
    fab_rst_n = 1'b1;
  end

  // ------------------------------------------------------------------------------
  // Block with quiet inputs
  // ------------------------------------------------------------------------------

  wire         wr_tready, cpl_valid, apb_pready, apb_pslverr;
  wire [31:0]  cpl_data, apb_prdata;
  wire [3:0]   lnk_valid, lnk_sop, lnk_eop, lnk_retry;
  wire [255:0] lnk_data;
  wire [35:0]  lnk_tag;
  wire [23:0]  lnk_grp;
  wire [63:0]  lnk_seq;
  wire [127:0] lnk_crc;
  wire [287:0] pt_out;
  wire [15:0]  scan_out;

  figbird_rce dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fab_clk     (fab_clk),
    .fab_rst_n   (fab_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .wr_tvalid   (1'b0),
    .wr_tready   (wr_tready),
    .wr_tdata    (256'd0),
    .wr_tuser    (6'd0),
    .wr_tlast    (1'b0),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (1'b0),
    .cpl_data    (cpl_data),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .lnk_valid   (lnk_valid),
    .lnk_ready   (4'd0),
    .lnk_data    (lnk_data),
    .lnk_sop     (lnk_sop),
    .lnk_eop     (lnk_eop),
    .lnk_tag     (lnk_tag),
    .lnk_grp     (lnk_grp),
    .lnk_seq     (lnk_seq),
    .lnk_crc     (lnk_crc),
    .lnk_retry   (lnk_retry),
    .ack_valid   (4'd0),
    .ack_nak     (4'd0),
    .ack_tag     (36'd0),
    .ack_grp     (24'd0),
    .ack_seq     (64'd0),
    .pt_in       (288'd0),
    .pt_out      (pt_out),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // ------------------------------------------------------------------------------
  // Sampling
  // ------------------------------------------------------------------------------

  // Each output is sampled mid-cycle of its own clock, from the first cycle
  // after every reset is released. A cycle number is that clock's count.
  localparam int OUTPUTS = 8;

  integer core_cycles = 400;
  integer core_cycle  = 0;
  integer apb_cycle   = 0;
  integer first_unknown [0:OUTPUTS-1];
  logic [3:0] unknown_bits [0:OUTPUTS-1];
  logic released = 1'b0;
  integer index;

  initial begin
    void'($value$plusargs("cycles=%d", core_cycles));
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      first_unknown[index] = -1;
      unknown_bits[index]  = 4'd0;
    end
    wait (rst_n && apb_rst_n && fab_rst_n);
    released = 1'b1;
  end

  function automatic logic [3:0] unknown(input logic [3:0] value);
    integer bit_index;
    for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin
      unknown[bit_index] = (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1);
    end
  endfunction

  task automatic sample(input integer output_index, input logic [3:0] value, input integer cycle);
    logic [3:0] bits;
    bits = unknown(value);
    if (bits != 4'd0 && first_unknown[output_index] < 0) begin
      first_unknown[output_index] = cycle;
      unknown_bits[output_index]  = bits;
    end
  endtask

  always @(negedge clk) begin
    if (released) begin
      sample(0, {3'd0, wr_tready}, core_cycle);
      sample(1, {3'd0, cpl_valid}, core_cycle);
      sample(2, lnk_valid, core_cycle);
      sample(3, lnk_sop, core_cycle);
      sample(4, lnk_eop, core_cycle);
      sample(5, lnk_retry, core_cycle);
      core_cycle = core_cycle + 1;
    end
  end

  always @(negedge apb_clk) begin
    if (released) begin
      sample(6, {3'd0, apb_pready}, apb_cycle);
      sample(7, {3'd0, apb_pslverr}, apb_cycle);
      apb_cycle = apb_cycle + 1;
    end
  end

  // ------------------------------------------------------------------------------
  // Report
  // ------------------------------------------------------------------------------

  task automatic report(input integer output_index, input string name, input integer width, input string clock_name,
                        input integer cycles);
    if (first_unknown[output_index] < 0) begin
      $display("RESULT %0s ok known in all %0d %0s cycles after reset", name, cycles, clock_name);
    end else if (width == 1) begin
      $display("RESULT %0s bad unknown first in %0s cycle %0d after reset", name, clock_name,
               first_unknown[output_index]);
    end else begin
      $display("RESULT %0s bad unknown first in %0s cycle %0d after reset (bits %b)", name, clock_name,
               first_unknown[output_index], unknown_bits[output_index]);
    end
  endtask

  initial begin
    wait (released);
    wait (core_cycle == core_cycles);
    report(0, "wr_tready",   1, "clk",     core_cycle);
    report(1, "cpl_valid",   1, "clk",     core_cycle);
    report(2, "lnk_valid",   4, "clk",     core_cycle);
    report(3, "lnk_sop",     4, "clk",     core_cycle);
    report(4, "lnk_eop",     4, "clk",     core_cycle);
    report(5, "lnk_retry",   4, "clk",     core_cycle);
    report(6, "apb_pready",  1, "apb_clk", apb_cycle);
    report(7, "apb_pslverr", 1, "apb_clk", apb_cycle);
    $finish;
  end

endmodule
