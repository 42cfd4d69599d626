// ==============================================================================
// leaf_tb.sv : unit test of the pass-through and synchronizers
// ==============================================================================

`timescale 1ns/1ps

module leaf_tb;

  logic fab_clk = 1'b0;
  logic fab_rst_n;
  int   errors  = 0;

  always #0.5 fab_clk = ~fab_clk;

  logic         fab_rst;
  logic [287:0] pt_in;
  logic [287:0] pt_out;
  logic [3:0]   level;
  logic [3:0]   level_sync;

  rce_reset_sync u_reset (
    .clk      (fab_clk),
    .rst_n_in (fab_rst_n),
    .rst      (fab_rst)
  );

  rce_passthru u_passthru (
    .fab_clk (fab_clk),
    .fab_rst (fab_rst),
    .pt_in   (pt_in),
    .pt_out  (pt_out)
  );

  rce_sync2 #(.WIDTH(4), .RESET_VALUE(4'b1010)) u_sync (
    .clk (fab_clk),
    .rst (fab_rst),
    .d   (level),
    .q   (level_sync)
  );

  function automatic logic [287:0] pattern(input int index);
    return {9{32'(index) * 32'h9E37_79B9}};
  endfunction

  task automatic expect_equal(input logic [287:0] actual, input logic [287:0] expected, input string name);
    if (actual !== expected) begin
      $display("BENCH FAIL %s", name);
      errors++;
    end
  endtask

  initial begin
    fab_rst_n = 1'b0;
    pt_in     = '1;
    level     = 4'b0101;

    // Reset rises two edges after the port and clears both stages
    @(negedge fab_clk);
    if (fab_rst === 1'b1) begin
      $display("BENCH FAIL reset after one edge");
      errors++;
    end
    @(negedge fab_clk);
    if (fab_rst !== 1'b1) begin
      $display("BENCH FAIL reset not seen after two edges");
      errors++;
    end
    repeat (2) @(negedge fab_clk);
    expect_equal(pt_out, '0, "pass-through cleared by reset");
    if (level_sync !== 4'b1010) begin
      $display("BENCH FAIL synchronizer reset value");
      errors++;
    end

    // Reset falls two edges after the port
    fab_rst_n = 1'b1;
    @(negedge fab_clk);
    if (fab_rst !== 1'b1) begin
      $display("BENCH FAIL reset fell after one edge");
      errors++;
    end
    @(negedge fab_clk);
    if (fab_rst !== 1'b0) begin
      $display("BENCH FAIL reset held after two edges");
      errors++;
    end

    // Exactly two stages of latency
    for (int index = 0; index < 20; index++) begin
      pt_in = pattern(index);
      if (index >= 2) begin
        expect_equal(pt_out, pattern(index - 2), "pass-through latency");
      end
      @(negedge fab_clk);
    end

    // Synchronizer latency
    level = 4'b0011;
    @(negedge fab_clk);
    if (level_sync === 4'b0011) begin
      $display("BENCH FAIL synchronizer after one edge");
      errors++;
    end
    @(negedge fab_clk);
    if (level_sync !== 4'b0011) begin
      $display("BENCH FAIL synchronizer after two edges");
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
