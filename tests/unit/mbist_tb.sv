// ==============================================================================
// mbist_tb.sv : unit test of the BIST controller and wrappers
// ==============================================================================

`timescale 1ns/1ps

module mbist_tb;

  localparam int RUN_CYCLES = 256 + 4 * 512 + 256 + 2;

  logic clk = 1'b0;
  logic rst;
  int   errors = 0;

  always #0.4715 clk = ~clk;

  // ----------------------------------------------------------------------------
  // Controller and wrappers
  // ----------------------------------------------------------------------------

  logic        start;
  logic        idle;
  logic        running;
  logic        done;
  logic        refused;
  logic [10:0] fail;
  logic        bist_ce;
  logic        bist_we;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect;
  logic [7:0]  bist_addr;
  logic [7:0]  journal_mismatch;
  logic [1:0]  table_mismatch;
  logic        settings_mismatch;

  logic [1:0]        journal_ce;
  logic [1:0]        journal_we;
  logic [1:0][7:0]   journal_addr;
  logic [1:0][255:0] journal_wdata;
  logic [1:0][255:0] journal_rdata;
  logic [1:0]        table_ce;
  logic [1:0]        table_we;
  logic [1:0][7:0]   table_addr;
  logic [1:0][33:0]  table_wdata;
  logic [1:0][33:0]  table_rdata;
  logic              settings_ce;
  logic              settings_we;
  logic [5:0]        settings_addr;
  logic [27:0]       settings_wdata;
  logic [27:0]       settings_rdata;

  rce_mbist u_mbist (
    .clk           (clk),
    .rst           (rst),
    .start         (start),
    .idle          (idle),
    .bist_mismatch ({settings_mismatch, table_mismatch, journal_mismatch}),
    .running       (running),
    .done          (done),
    .refused       (refused),
    .fail          (fail),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_addr     (bist_addr)
  );

  rce_journal u_journal (
    .clk           (clk),
    .ce            (journal_ce),
    .we            (journal_we),
    .addr          (journal_addr),
    .wdata         (journal_wdata),
    .rdata         (journal_rdata),
    .bist_active   (running),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_addr     (bist_addr),
    .bist_mismatch (journal_mismatch)
  );

  rce_deptab u_deptab (
    .clk           (clk),
    .ce            (table_ce),
    .we            (table_we),
    .addr          (table_addr),
    .wdata         (table_wdata),
    .rdata         (table_rdata),
    .bist_active   (running),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_addr     (bist_addr),
    .bist_mismatch (table_mismatch)
  );

  rce_gcfg u_gcfg (
    .clk           (clk),
    .ce            (settings_ce),
    .we            (settings_we),
    .addr          (settings_addr),
    .wdata         (settings_wdata),
    .rdata         (settings_rdata),
    .bist_active   (running),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_addr     (bist_addr),
    .bist_mismatch (settings_mismatch)
  );

  // ----------------------------------------------------------------------------
  // Helpers
  // ----------------------------------------------------------------------------

  task automatic functional_idle();
    journal_ce  = '0;
    journal_we  = '0;
    table_ce    = '0;
    table_we    = '0;
    settings_ce = 1'b0;
    settings_we = 1'b0;
  endtask

  task automatic write_all(input int address, input logic [255:0] line);
    @(negedge clk);
    journal_ce     = 2'b11;
    journal_we     = 2'b11;
    journal_addr   = {2{8'(address)}};
    journal_wdata  = {2{line}};
    table_ce       = 2'b11;
    table_we       = 2'b11;
    table_addr     = {2{8'(address)}};
    table_wdata    = {2{line[33:0]}};
    settings_ce    = 1'b1;
    settings_we    = 1'b1;
    settings_addr  = 6'(address);
    settings_wdata = line[27:0];
    @(negedge clk);
    functional_idle();
  endtask

  task automatic check_all(input int address, input logic [255:0] line, input string name);
    @(negedge clk);
    journal_ce    = 2'b11;
    journal_addr  = {2{8'(address)}};
    table_ce      = 2'b11;
    table_addr    = {2{8'(address)}};
    settings_ce   = 1'b1;
    settings_addr = 6'(address);
    @(negedge clk);
    functional_idle();
    if (journal_rdata !== {2{line}} || table_rdata !== {2{line[33:0]}} || settings_rdata !== line[27:0]) begin
      $display("BENCH FAIL %s: address %0d read back wrong", name, address);
      errors++;
    end
  endtask

  task automatic pulse_start();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  // Runs one BIST and checks its length, done and the fail bits
  task automatic run_bist(input logic [10:0] expected_fail, input string name);
    int cycles;
    pulse_start();
    cycles = 0;
    if (!running || done) begin
      $display("BENCH FAIL %s: running %b done %b after start", name, running, done);
      errors++;
    end
    while (running && cycles < 4 * RUN_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles != RUN_CYCLES) begin
      $display("BENCH FAIL %s: ran %0d cycles, expected %0d", name, cycles, RUN_CYCLES);
      errors++;
    end
    if (!done || refused || fail !== expected_fail) begin
      $display("BENCH FAIL %s: done %b refused %b fail %011b, expected %011b", name, done, refused, fail, expected_fail);
      errors++;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  initial begin
    rst   = 1'b1;
    start = 1'b0;
    idle  = 1'b1;
    functional_idle();
    journal_addr   = '0;
    journal_wdata  = '0;
    table_addr     = '0;
    table_wdata    = '0;
    settings_addr  = '0;
    settings_wdata = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Functional ports reach every macro
    write_all(5, {8{32'hA5C3_0F96}});
    write_all(63, {8{32'h1234_5678}});
    check_all(5, {8{32'hA5C3_0F96}}, "functional");
    check_all(63, {8{32'h1234_5678}}, "functional");
    if (running || done || refused || fail != 0) begin
      $display("BENCH FAIL reset status");
      errors++;
    end

    // Start refused while busy
    idle = 1'b0;
    pulse_start();
    idle = 1'b1;
    @(negedge clk);
    if (running || !refused || done) begin
      $display("BENCH FAIL refusal: running %b refused %b done %b", running, refused, done);
      errors++;
    end

    // Clean run leaves zeros everywhere
    run_bist(11'd0, "clean run");
    check_all(5, '0, "zeros after run");
    check_all(63, '0, "zeros after run");
    check_all(200, '0, "zeros after run");

    // Stuck-at one on a journal bit, bank 1 macro 2
    force u_journal.u_bank1_m2.rd_out[17] = 1'b1;
    run_bist(11'b000_0100_0000, "journal stuck bit");
    release u_journal.u_bank1_m2.rd_out[17];

    // Address line fault in table bank 1
    force u_deptab.macro_addr[1][3] = 1'b0;
    run_bist(11'b010_0000_0000, "table address fault");
    release u_deptab.macro_addr[1][3];

    // Stuck-at zero in the settings macro
    force u_gcfg.u_settings.rd_out[27] = 1'b0;
    run_bist(11'b100_0000_0000, "settings stuck bit");
    release u_gcfg.u_settings.rd_out[27];

    // Bank 0 macro 0 and table 0 together
    force u_journal.u_bank0_m0.rd_out[0] = 1'b0;
    force u_deptab.u_table0.rd_out[33] = 1'b1;
    run_bist(11'b001_0000_0001, "two faults");
    release u_journal.u_bank0_m0.rd_out[0];
    release u_deptab.u_table0.rd_out[33];

    // Done holds until the next start; a core reset stops a run
    pulse_start();
    if (done || fail != 0) begin
      $display("BENCH FAIL restart: done %b fail %011b", done, fail);
      errors++;
    end
    repeat (100) @(negedge clk);
    pulse_start();
    if (!running) begin
      $display("BENCH FAIL start during run stopped it");
      errors++;
    end
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    if (running || done || refused) begin
      $display("BENCH FAIL reset during run");
      errors++;
    end
    run_bist(11'd0, "run after reset");

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
