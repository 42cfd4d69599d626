// ==============================================================================
// scan_shift_tb.sv : shift test of every scan chain
// ==============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA  = 64;
  localparam int LIMIT  = 4096;

  // ------------------------------------------------------------------------------
  // Tester clock and ports
  // ------------------------------------------------------------------------------

  // One 100 MHz clock on all three clock ports, as in the shift mode. The clock
  // starts high, so the first event is a falling edge.
  logic tester_clk = 1'b1;
  always #5 tester_clk = ~tester_clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire         wr_tready, cpl_valid, apb_pready, apb_pslverr;
  wire [31:0]  cpl_data, apb_prdata;
  wire [3:0]   lnk_valid, lnk_sop, lnk_eop, lnk_retry;
  wire [255:0] lnk_data;
  wire [35:0]  lnk_tag;
  wire [23:0]  lnk_grp;
  wire [63:0]  lnk_seq;
  wire [127:0] lnk_crc;
  wire [287:0] pt_out;

  figbird_rce dut (
    .clk         (tester_clk),
    .rst_n       (1'b1),
    .fab_clk     (tester_clk),
    .fab_rst_n   (1'b1),
    .apb_clk     (tester_clk),
    .apb_rst_n   (1'b1),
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
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ------------------------------------------------------------------------------
  // Chains under test
  // ------------------------------------------------------------------------------

  integer chain_length [0:CHAINS-1];
  logic   chain_invert [0:CHAINS-1];
  logic   applied      [0:CHAINS-1][0:LIMIT-1];
  logic   observed     [0:CHAINS-1][0:LIMIT-1];
  logic   [15:0] lfsr  [0:CHAINS-1];

  integer cycles;
  integer chain;
  integer cycle;
  integer lag;
  integer errors;
  integer unknown;
  integer first_error;
  integer hits;
  integer found;

  // ------------------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------------------

  // A bit applied at falling edge n is seen at scan_out at falling edge n + L,
  // after L rising edges, for a chain of L flops. The lockup latches pass data
  // in the low phase and add no cycle.
  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      chain_length[chain] = 0;
      chain_invert[chain] = 1'b0;
    end
    `include "chains.vh"

    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (chain_length[chain] + EXTRA > cycles) begin
        cycles = chain_length[chain] + EXTRA;
      end
      lfsr[chain] = 16'hACE1 ^ (chain * 16'h1F3D);
    end
    if (cycles > LIMIT) begin
      $display("RESULT error chain longer than %0d flops", LIMIT - EXTRA);
      $finish;
    end

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge tester_clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        observed[chain][cycle] = scan_out[chain];
        applied[chain][cycle]  = lfsr[chain][0];
        scan_in[chain]         = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
    end

    // Compare
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors      = 0;
      unknown     = 0;
      first_error = -1;
      for (cycle = chain_length[chain]; cycle < cycles; cycle = cycle + 1) begin
        if (observed[chain][cycle] !== 1'b0 && observed[chain][cycle] !== 1'b1) begin
          unknown = unknown + 1;
        end
        if (observed[chain][cycle] !== (applied[chain][cycle - chain_length[chain]] ^ chain_invert[chain])) begin
          errors = errors + 1;
          if (first_error < 0) begin
            first_error = cycle;
          end
        end
      end

      if (errors == 0) begin
        $display("RESULT chain %0d ok %0d bits shifted through %0d flops, %0s",
                 chain, cycles - chain_length[chain], chain_length[chain],
                 chain_invert[chain] ? "inverted" : "not inverted");
      end else begin
        // Look for the delay and polarity that the chain does have
        found = -1;
        for (lag = 0; lag < cycles - 16 && found < 0; lag = lag + 1) begin
          hits = 0;
          for (cycle = lag; cycle < cycles; cycle = cycle + 1) begin
            if (observed[chain][cycle] === (applied[chain][cycle - lag] ^ chain_invert[chain])) begin
              hits = hits + 1;
            end
          end
          if (hits == cycles - lag) begin
            found = lag;
          end
        end
        if (found >= 0) begin
          $display("RESULT chain %0d bad %0d of %0d bits wrong (%0d unknown), first at cycle %0d, the chain shifts in %0d cycles, not %0d",
                   chain, errors, cycles - chain_length[chain], unknown, first_error, found, chain_length[chain]);
        end else begin
          $display("RESULT chain %0d bad %0d of %0d bits wrong (%0d unknown), first at cycle %0d, no delay fits",
                   chain, errors, cycles - chain_length[chain], unknown, first_error);
        end
      end
    end
    $finish;
  end

endmodule
