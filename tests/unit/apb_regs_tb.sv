// ==============================================================================
// apb_regs_tb.sv : unit test of the APB registers and crossing
// ==============================================================================

`timescale 1ns/1ps

module apb_regs_tb;

  localparam int GROUPS = 64;

  logic clk     = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n;
  logic apb_rst_n;
  int   errors  = 0;

  always #0.4715 clk = ~clk;
  always #5 apb_clk = ~apb_clk;

  // ----------------------------------------------------------------------------
  // Resets and design
  // ----------------------------------------------------------------------------

  logic core_rst;
  logic apb_rst;
  logic core_rst_apb;
  logic apb_port_seen  = 1'b0;
  logic core_port_seen = 1'b0;
  bit   lose_apb_sample;
  bit   lose_core_sample;

  // A lost sample in an apb_clk synchronizer is modelled by holding the
  // falling port until just after the next apb_clk edge, which its first flop
  // then misses.
  always @(apb_rst_n) begin
    if (!apb_rst_n && lose_apb_sample) begin
      @(posedge apb_clk);
      #0.1;
    end
    apb_port_seen = apb_rst_n;
  end

  always @(rst_n) begin
    if (!rst_n && lose_core_sample) begin
      @(posedge apb_clk);
      #0.1;
    end
    core_port_seen = rst_n;
  end

  rce_reset_sync u_core_reset (.clk(clk), .rst_n_in(rst_n), .rst(core_rst));
  rce_reset_sync u_apb_reset (.clk(apb_clk), .rst_n_in(apb_port_seen), .rst(apb_rst));
  rce_reset_sync u_core_reset_apb (.clk(apb_clk), .rst_n_in(core_port_seen), .rst(core_rst_apb));

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [15:0] drain_time;
  logic        drain_written;
  logic [2:0]  retry_limit;
  logic [3:0]  epoch_shift;
  logic [5:0]  timeout_epochs;
  logic        gcfg_wr_req;
  logic        gcfg_rd_req;
  logic [5:0]  gcfg_group;
  logic [27:0] gcfg_wr_data;
  logic        gcfg_done;
  logic        gcfg_error;
  logic [27:0] gcfg_rd_data;
  logic [5:0]  gstat_group;
  logic [31:0] gstat_data;
  logic        gclear_valid;
  logic [5:0]  gclear_group;
  logic        bist_start;
  logic        bist_running;
  logic        bist_done;
  logic        bist_refused;
  logic [10:0] bist_fail;
  logic [31:0] engine_status;

  rce_apb_regs #(.GROUPS(GROUPS)) dut (.*);

  // ----------------------------------------------------------------------------
  // Engine model
  // ----------------------------------------------------------------------------

  logic [27:0] settings [GROUPS];
  int          engine_latency = 2;
  logic        engine_refuse  = 1'b0;
  int          wait_count     = 0;
  int          gcfg_writes    = 0;
  int          gclear_count   = 0;
  int          bist_count     = 0;
  logic [5:0]  last_gclear_group;

  assign gstat_data = {2'b01, gstat_group, gstat_group, 6'd0, gstat_group, gstat_group};

  always @(posedge clk) begin
    gcfg_done <= 1'b0;
    if (core_rst) begin
      wait_count = 0;
    end else if ((gcfg_wr_req || gcfg_rd_req) && !gcfg_done) begin
      if (wait_count < engine_latency) begin
        wait_count++;
      end else begin
        wait_count = 0;
        gcfg_done    <= 1'b1;
        gcfg_error   <= engine_refuse;
        gcfg_rd_data <= settings[gcfg_group];
        if (gcfg_wr_req && !engine_refuse) begin
          settings[gcfg_group] <= gcfg_wr_data;
          gcfg_writes++;
        end
      end
    end
    if (gclear_valid) begin
      gclear_count++;
      last_gclear_group = gclear_group;
    end
    if (bist_start) begin
      bist_count++;
    end
  end

  // ----------------------------------------------------------------------------
  // APB monitor
  // ----------------------------------------------------------------------------

  always @(negedge apb_clk) begin
    if (!(apb_psel && apb_penable) && apb_pready) begin
      $display("BENCH FAIL pready outside the access phase at %0t", $time);
      errors++;
    end
    if (!apb_pready && (apb_pslverr || apb_prdata != 0)) begin
      $display("BENCH FAIL pslverr or prdata without pready at %0t", $time);
      errors++;
    end
    if (apb_pready && apb_pwrite && apb_prdata != 0) begin
      $display("BENCH FAIL prdata on a write at %0t", $time);
      errors++;
    end
    if (apb_rst && apb_pready) begin
      $display("BENCH FAIL pready during APB reset at %0t", $time);
      errors++;
    end
  end

  // ----------------------------------------------------------------------------
  // Core copies of the settings
  // ----------------------------------------------------------------------------

  typedef struct packed {
    logic        drain_written;
    logic [15:0] drain;
    logic [2:0]  retry;
    logic [3:0]  shift;
    logic [5:0]  epochs;
  } copies_t;

  localparam copies_t RESET_COPIES = '{drain_written: 1'b0, drain: 16'h0, retry: 3'd3, shift: 4'd12, epochs: 6'd16};

  copies_t copies;
  copies_t copies_seen;
  logic    core_rst_seen;
  int      core_edges;
  int      reset_end_edge;
  int      written_edge;
  int      drain_change_edge;
  int      retry_change_edge;
  int      timeout_change_edge;
  realtime drain_change_time;
  realtime retry_change_time;
  realtime timeout_change_time;

  assign copies = '{drain_written: drain_written, drain: drain_time, retry: retry_limit, shift: epoch_shift,
                    epochs: timeout_epochs};

  // Edge and time of the last change of each copy, and of the end of the core reset
  always @(posedge clk) begin
    core_edges++;
    #0.1;
    if (core_rst_seen && !core_rst) begin
      reset_end_edge = core_edges;
    end
    if (!copies_seen.drain_written && copies.drain_written) begin
      written_edge = core_edges;
    end
    if (copies.drain != copies_seen.drain || copies.drain_written != copies_seen.drain_written) begin
      drain_change_edge      = core_edges;
      drain_change_time = $realtime - 0.1;
    end
    if (copies.retry != copies_seen.retry) begin
      retry_change_edge      = core_edges;
      retry_change_time = $realtime - 0.1;
    end
    if (copies.shift != copies_seen.shift || copies.epochs != copies_seen.epochs) begin
      timeout_change_edge      = core_edges;
      timeout_change_time = $realtime - 0.1;
    end
    copies_seen   = copies;
    core_rst_seen = core_rst;
  end

  task automatic expect_copies(input string name, input copies_t expected);
    if (copies !== expected) begin
      $display("BENCH FAIL %s: core copies %h, expected %h", name, copies, expected);
      errors++;
    end
  endtask

  // ----------------------------------------------------------------------------
  // APB master
  // ----------------------------------------------------------------------------

  logic [31:0] read_data;
  logic        read_error;
  logic        completed;
  int          wait_states;
  realtime     access_start;
  realtime     access_end;
  copies_t     answer_copies;

  // One transfer, driven just after the rising edge and sampled mid-cycle; it
  // is abandoned when the APB reset arrives
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge apb_clk);
    access_start = $realtime;
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    completed   = 1'b0;
    wait_states = 0;
    do begin
      @(negedge apb_clk);
      if (apb_pready) begin
        completed     = 1'b1;
        read_data     = apb_prdata;
        read_error    = apb_pslverr;
        answer_copies = copies;
      end else begin
        wait_states++;
      end
      @(posedge apb_clk);
      access_end = $realtime;
      #1;
    end while (!completed && !apb_rst && wait_states < 100);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    if (!completed && !apb_rst) begin
      $display("BENCH FAIL APB timeout at %03h", address);
      errors++;
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    apb_transfer(1'b1, address, data);
    if (completed && read_error !== expect_error) begin
      $display("BENCH FAIL write %03h: pslverr %b, expected %b", address, read_error, expect_error);
      errors++;
    end
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected, input logic expect_error);
    apb_transfer(1'b0, address, '0);
    if (completed && (read_error !== expect_error || read_data !== expected)) begin
      $display("BENCH FAIL read %03h: %08h pslverr %b, expected %08h pslverr %b",
               address, read_data, read_error, expected, expect_error);
      errors++;
    end
  endtask

  function automatic logic [31:0] gstat_value(input logic [5:0] group);
    return {2'b01, group, group, 6'd0, group, group};
  endfunction

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  localparam copies_t WRITTEN_COPIES = '{drain_written: 1'b1, drain: 16'h1234, retry: 3'd6, shift: 4'hF,
                                         epochs: 6'h3F};
  localparam realtime CORE_PERIOD    = 0.943;
  localparam realtime APB_PERIOD     = 10.0;

  int          count_before;
  int          taken;
  int          dropped;
  logic [27:0] word;
  copies_t     kept;
  realtime     reset_start;
  realtime     lead;
  int          drain_start;
  int          latest_start;
  int          kept_count;
  int          cleared_count;
  realtime     latest_cleared;
  realtime     earliest_kept;

  initial begin
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_paddr     = '0;
    apb_pwdata    = '0;
    gcfg_error    = 1'b0;
    gcfg_rd_data  = '0;
    bist_running  = 1'b0;
    bist_done     = 1'b1;
    bist_refused  = 1'b0;
    bist_fail     = 11'h5A3;
    engine_status = 32'h0000_1C05;
    for (int group = 0; group < GROUPS; group++) begin
      settings[group] = 28'(group * 3);
    end
    rst_n     = 1'b0;
    apb_rst_n = 1'b0;
    #40;
    rst_n     = 1'b1;
    apb_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);

    // APB-domain registers and their reset values
    apb_read(12'h000, 32'h5243_4501, 1'b0);
    if (wait_states != 1) begin
      $display("BENCH FAIL ID took %0d wait states, expected 1", wait_states);
      errors++;
    end
    apb_read(12'h004, {12'd0, 12'd512, 8'(GROUPS)}, 1'b0);
    apb_read(12'h008, 32'h0000_0000, 1'b0);
    apb_read(12'h00C, 32'h0000_0003, 1'b0);
    apb_read(12'h010, 32'h0000_100C, 1'b0);
    apb_read(12'h014, 32'h0000_0000, 1'b0);

    // Writes, clamps and read-only fields
    apb_write(12'h008, 32'hFFFF_1234, 1'b0);
    apb_read(12'h008, 32'h8000_1234, 1'b0);
    apb_write(12'h00C, 32'h0000_0000, 1'b0);
    apb_read(12'h00C, 32'h0000_0001, 1'b0);
    apb_write(12'h00C, 32'hFFFF_FFFE, 1'b0);
    apb_read(12'h00C, 32'h0000_0006, 1'b0);
    apb_write(12'h010, 32'h0000_0003, 1'b0);
    apb_read(12'h010, 32'h0000_0109, 1'b0);
    apb_write(12'h010, 32'hFFFF_FF0F, 1'b0);
    apb_read(12'h010, 32'h0000_3F0F, 1'b0);
    expect_copies("written values", WRITTEN_COPIES);
    apb_write(12'h000, 32'h0, 1'b1);
    apb_write(12'h004, 32'h0, 1'b1);
    apb_write(12'h014, 32'h1, 1'b1);
    apb_read(12'h000, 32'h5243_4501, 1'b0);

    // Unmapped addresses and wrong directions
    apb_read(12'h018, 32'h0, 1'b1);
    apb_write(12'h018, 32'h1, 1'b1);
    apb_read(12'h03C, 32'h0, 1'b1);
    apb_read(12'h050, 32'h0, 1'b1);
    apb_read(12'h500, 32'h0, 1'b1);
    apb_read(12'h7FC, 32'h0, 1'b1);
    apb_read(12'h900, 32'h0, 1'b1);
    apb_read(12'hC00, 32'h0, 1'b1);
    apb_write(12'h040, 32'h1, 1'b1);
    apb_write(12'h04C, 32'h1, 1'b1);
    apb_write(12'h804, 32'h1, 1'b1);
    apb_read(12'h044, 32'h0, 1'b1);
    apb_read(12'h048, 32'h0, 1'b1);

    // Core-domain registers
    apb_read(12'h040, 32'h0000_1C05, 1'b0);
    if (wait_states < 2) begin
      $display("BENCH FAIL ENGINE answered without crossing");
      errors++;
    end
    apb_read(12'h04C, {17'd0, 11'h5A3, 4'b0010}, 1'b0);
    apb_read(12'h800 + 12'(4 * 5), gstat_value(6'd5), 1'b0);
    apb_read(12'h800 + 12'(4 * 63), gstat_value(6'd63), 1'b0);
    apb_read(12'h400 + 12'(4 * 7), 32'(7 * 3), 1'b0);
    count_before = gcfg_writes;
    apb_write(12'h400 + 12'(4 * 7), 32'hFABC_DEF1, 1'b0);
    apb_read(12'h400 + 12'(4 * 7), 32'h0ABC_DEF1, 1'b0);
    apb_write(12'h400 + 12'(4 * 63), 32'h0000_0001, 1'b0);
    apb_read(12'h400 + 12'(4 * 63), 32'h0000_0001, 1'b0);
    if (gcfg_writes != count_before + 2) begin
      $display("BENCH FAIL %0d settings writes, expected 2", gcfg_writes - count_before);
      errors++;
    end

    // Refused settings access
    engine_refuse = 1'b1;
    apb_write(12'h400 + 12'(4 * 7), 32'h0000_0000, 1'b1);
    apb_read(12'h400 + 12'(4 * 7), 32'h0000_0000, 1'b1);
    engine_refuse = 1'b0;
    apb_read(12'h400 + 12'(4 * 7), 32'h0ABC_DEF1, 1'b0);

    // Pulses
    count_before = gclear_count;
    apb_write(12'h044, 32'hFFFF_FFC9, 1'b0);
    if (gclear_count != count_before + 1 || last_gclear_group != 6'd9) begin
      $display("BENCH FAIL gclear: %0d pulses, group %0d", gclear_count - count_before, last_gclear_group);
      errors++;
    end
    count_before = bist_count;
    apb_write(12'h048, 32'h0000_0001, 1'b0);
    apb_write(12'h048, 32'h0000_0000, 1'b0);
    apb_write(12'h048, 32'h0000_0003, 1'b0);
    if (bist_count != count_before + 2) begin
      $display("BENCH FAIL %0d BIST starts, expected 2", bist_count - count_before);
      errors++;
    end

    // Core reset alone: core registers refuse, APB registers answer
    rst_n = 1'b0;
    repeat (2) @(posedge apb_clk);
    #1;
    apb_read(12'h014, 32'h0000_0001, 1'b0);
    apb_read(12'h040, 32'h0, 1'b1);
    apb_write(12'h400, 32'h0, 1'b1);
    apb_read(12'h008, 32'h8000_1234, 1'b0);
    rst_n = 1'b1;
    @(posedge apb_clk);
    #1;
    while (core_rst_apb) begin
      @(posedge apb_clk);
    end
    apb_read(12'h040, 32'h0000_1C05, 1'b0);
    apb_read(12'h014, 32'h0000_0000, 1'b0);

    // Core reset meets a transfer, swept over its cycles
    engine_latency = 20;
    for (int offset = 0; offset < 60; offset++) begin
      fork
        apb_read(12'h400 + 12'(4 * 7), 32'h0, 1'b1);
        begin
          #(0.7 * offset);
          rst_n = 1'b0;
          #40;
          rst_n = 1'b1;
        end
      join
      @(posedge apb_clk);
      #1;
      while (core_rst_apb) begin
        @(posedge apb_clk);
      end
      apb_read(12'h400 + 12'(4 * 7), 32'h0ABC_DEF1, 1'b0);
      repeat (6) @(posedge apb_clk);
    end
    engine_latency = 2;

    // APB reset meets a transfer, then an access right after it
    taken   = 0;
    dropped = 0;
    for (int offset = 0; offset < 40; offset++) begin
      word = settings[9];
      fork
        apb_write(12'h400 + 12'(4 * 9), 32'(offset), 1'b0);
        begin
          #(1.3 * offset);
          apb_rst_n = 1'b0;
          #40;
          apb_rst_n = 1'b1;
        end
      join
      while (apb_rst) begin
        @(posedge apb_clk);
      end
      #1;
      apb_transfer(1'b0, 12'h400 + 12'(4 * 9), '0);
      if (!completed || read_error || (read_data != 32'(offset) && read_data != 32'(word))) begin
        $display("BENCH FAIL settings after APB reset: %08h pslverr %b", read_data, read_error);
        errors++;
      end
      if (read_data == 32'(offset)) begin
        taken++;
      end else begin
        dropped++;
      end
    end
    if (taken == 0 || dropped == 0) begin
      $display("BENCH FAIL APB reset sweep: %0d writes taken, %0d dropped", taken, dropped);
      errors++;
    end
    apb_read(12'h008, 32'h0000_0000, 1'b0);
    apb_read(12'h00C, 32'h0000_0003, 1'b0);
    apb_read(12'h010, 32'h0000_100C, 1'b0);
    expect_copies("after the APB reset sweep", WRITTEN_COPIES);

    // Copies kept through an APB reset alone
    apb_write(12'h008, 32'h0000_0BEE, 1'b0);
    apb_write(12'h00C, 32'h0000_0002, 1'b0);
    apb_write(12'h010, 32'h0000_0A0A, 1'b0);
    apb_read(12'h800, gstat_value(6'd0), 1'b0);
    kept = '{drain_written: 1'b1, drain: 16'h0BEE, retry: 3'd2, shift: 4'hA, epochs: 6'h0A};
    expect_copies("before an APB reset alone", kept);
    repeat (3) @(posedge apb_clk);
    #3;
    reset_start = $realtime;
    apb_rst_n   = 1'b0;
    #40;
    apb_rst_n = 1'b1;
    while (apb_rst) begin
      @(posedge apb_clk);
    end
    repeat (20) @(posedge apb_clk);
    expect_copies("through an APB reset alone", kept);
    if (drain_change_time > reset_start || retry_change_time > reset_start ||
        timeout_change_time > reset_start) begin
      $display("BENCH FAIL a core copy changed during or after an APB reset alone");
      errors++;
    end
    apb_read(12'h008, 32'h0000_0000, 1'b0);
    apb_read(12'h00C, 32'h0000_0003, 1'b0);
    apb_read(12'h010, 32'h0000_100C, 1'b0);
    apb_read(12'h040, 32'h0000_1C05, 1'b0);
    repeat (10) @(posedge apb_clk);
    expect_copies("after accesses that follow an APB reset alone", kept);

    // A settings write in force before the next core access is answered
    apb_write(12'h008, 32'h0000_0C01, 1'b0);
    apb_read(12'h800 + 12'(4 * 3), gstat_value(6'd3), 1'b0);
    if (answer_copies.drain != 16'h0C01 || !answer_copies.drain_written) begin
      $display("BENCH FAIL DRAIN copy %h when the next core access was answered", answer_copies.drain);
      errors++;
    end
    apb_write(12'h00C, 32'h0000_0005, 1'b0);
    apb_read(12'h800 + 12'(4 * 4), gstat_value(6'd4), 1'b0);
    if (answer_copies.retry != 3'd5) begin
      $display("BENCH FAIL RETRY copy %0d when the next core access was answered", answer_copies.retry);
      errors++;
    end
    apb_write(12'h00C, 32'h0000_0007, 1'b0);
    apb_write(12'h400 + 12'(4 * 8), 32'(settings[8]), 1'b0);
    if (answer_copies.retry != 3'd7) begin
      $display("BENCH FAIL RETRY copy %0d when the next GCFG write was answered", answer_copies.retry);
      errors++;
    end
    apb_write(12'h010, 32'h0000_0B0D, 1'b0);
    apb_read(12'h040, 32'h0000_1C05, 1'b0);
    if (answer_copies.shift != 4'hD || answer_copies.epochs != 6'h0B) begin
      $display("BENCH FAIL TIMEOUT copy %h %h when the next core access was answered", answer_copies.epochs,
               answer_copies.shift);
      errors++;
    end

    // DRAIN and TIMEOUT copied within four core cycles of the write
    repeat (4) @(posedge apb_clk);
    apb_write(12'h008, 32'h0000_0D02, 1'b0);
    repeat (2) @(posedge apb_clk);
    if (copies.drain != 16'h0D02 || drain_change_time < access_end ||
        drain_change_time > access_end + 4 * CORE_PERIOD) begin
      $display("BENCH FAIL DRAIN copy %h loaded %0.3f ns after the write", copies.drain,
               drain_change_time - access_end);
      errors++;
    end
    repeat (4) @(posedge apb_clk);
    apb_write(12'h010, 32'h0000_0C0E, 1'b0);
    repeat (2) @(posedge apb_clk);
    if (copies.shift != 4'hE || timeout_change_time < access_end ||
        timeout_change_time > access_end + 4 * CORE_PERIOD) begin
      $display("BENCH FAIL TIMEOUT copy loaded %0.3f ns after the write", timeout_change_time - access_end);
      errors++;
    end

    // RETRY crossing with the next access, the next idle cycles or the next
    // DRAIN or TIMEOUT write
    apb_write(12'h00C, 32'h0000_0001, 1'b0);
    apb_read(12'h000, 32'h5243_4501, 1'b0);
    repeat (8) @(posedge apb_clk);
    if (copies.retry != 3'd1 || retry_change_time > access_start + 8 * APB_PERIOD) begin
      $display("BENCH FAIL RETRY copy %0d, %0.1f ns after the next access began", copies.retry,
               retry_change_time - access_start);
      errors++;
    end
    apb_write(12'h00C, 32'h0000_0002, 1'b0);
    apb_read(12'h00C, 32'h0000_0002, 1'b0);
    repeat (8) @(posedge apb_clk);
    if (copies.retry != 3'd2 || retry_change_time > access_start + 8 * APB_PERIOD) begin
      $display("BENCH FAIL RETRY copy %0d, %0.1f ns after a read of RETRY began", copies.retry,
               retry_change_time - access_start);
      errors++;
    end
    apb_write(12'h00C, 32'h0000_0004, 1'b0);
    repeat (12) @(posedge apb_clk);
    if (copies.retry != 3'd4 || retry_change_time > access_end + 10 * APB_PERIOD) begin
      $display("BENCH FAIL RETRY copy %0d, %0.1f ns after its write on an idle bus", copies.retry,
               retry_change_time - access_end);
      errors++;
    end
    apb_write(12'h00C, 32'h0000_0003, 1'b0);
    apb_write(12'h010, 32'h0000_3F0F, 1'b0);
    repeat (8) @(posedge apb_clk);
    if (copies.retry != 3'd3 || copies.shift != 4'hF || retry_change_edge != timeout_change_edge) begin
      $display("BENCH FAIL RETRY and TIMEOUT written back to back loaded on edges %0d and %0d", retry_change_edge,
               timeout_change_edge);
      errors++;
    end
    apb_write(12'h00C, 32'h0000_0006, 1'b0);
    apb_write(12'h008, 32'h0000_1234, 1'b0);
    repeat (8) @(posedge apb_clk);
    expect_copies("RETRY and DRAIN written back to back", WRITTEN_COPIES);
    if (retry_change_edge != drain_change_edge) begin
      $display("BENCH FAIL RETRY and DRAIN written back to back loaded on edges %0d and %0d", retry_change_edge,
               drain_change_edge);
      errors++;
    end

    // Drain start after a core reset of minimum length, swept over the APB
    // clock phase, with and without a lost sample of the APB side
    for (int lost = 0; lost < 2; lost++) begin
      lose_core_sample = lost[0];
      latest_start     = 0;
      for (int offset = 0; offset < 40; offset++) begin
        @(posedge apb_clk);
        #(0.25 * offset);
        rst_n = 1'b0;
        #40;
        rst_n = 1'b1;
        @(posedge apb_clk);
        while (core_rst_apb) begin
          @(posedge apb_clk);
        end
        repeat (4) @(posedge apb_clk);
        drain_start = written_edge - reset_end_edge;
        if (drain_start > latest_start) begin
          latest_start = drain_start;
        end
        if (drain_start < 1 || drain_start > ((lost != 0) ? 13 : 4) || (lost == 0 && drain_start != 4)) begin
          $display("BENCH FAIL drain start in core cycle %0d after the reset, offset %0.2f ns, lost sample %0d",
                   drain_start, 0.25 * offset, lost);
          errors++;
        end
        expect_copies("after a core reset", WRITTEN_COPIES);
      end
      $display("INFO lost sample %0d: drain starts by core cycle %0d, so 65535 units end in cycle %0d",
               lost, latest_start, latest_start + 16 * 65535);
      if (lost != 0 && latest_start <= 4) begin
        $display("BENCH FAIL the lost sample never delayed the drain start");
        errors++;
      end
    end
    lose_core_sample = 1'b0;

    // APB reset against the end of a core reset, falling from 5.6 ns before to
    // 69.3 ns after rst_n, with and without lost samples
    kept_count     = 0;
    cleared_count  = 0;
    latest_cleared = -100.0;
    earliest_kept  = 100.0;
    for (int lost = 0; lost < 4; lost++) begin
      lose_apb_sample  = lost[0];
      lose_core_sample = lost[1];
      for (int offset = -8; offset < 100; offset++) begin
        apb_write(12'h008, 32'h0000_1234, 1'b0);
        apb_write(12'h00C, 32'h0000_0006, 1'b0);
        apb_write(12'h010, 32'h0000_3F0F, 1'b0);
        apb_read(12'h040, 32'h0000_1C05, 1'b0);
        expect_copies("before a core and an APB reset", WRITTEN_COPIES);
        @(posedge apb_clk);
        #(1.4 * ((offset + 8) % 7 + 1));
        lead = 0.7 * offset;
        fork
          begin
            #((lead < 0) ? -lead : 0.0);
            rst_n = 1'b0;
            #40;
            rst_n = 1'b1;
          end
          begin
            #((lead < 0) ? 0.0 : lead);
            apb_rst_n = 1'b0;
            #40;
            apb_rst_n = 1'b1;
          end
        join
        repeat (3) @(posedge apb_clk);
        while (apb_rst || core_rst_apb) begin
          @(posedge apb_clk);
        end
        repeat (4) @(posedge apb_clk);
        if (copies == WRITTEN_COPIES) begin
          kept_count++;
          if (lead < earliest_kept) begin
            earliest_kept = lead;
          end
        end else if (copies == RESET_COPIES) begin
          cleared_count++;
          if (lead > latest_cleared) begin
            latest_cleared = lead;
          end
        end else begin
          $display("BENCH FAIL core copies %h after an APB reset %0.1f ns after the core reset", copies, lead);
          errors++;
        end
        if ((lead <= 0.0 && copies != RESET_COPIES) || (lead >= 40.0 && copies != WRITTEN_COPIES)) begin
          $display("BENCH FAIL core copies %h after an APB reset %0.1f ns after the core reset, lost samples %0d",
                   copies, lead, lost);
          errors++;
        end
      end
    end
    lose_apb_sample  = 1'b0;
    lose_core_sample = 1'b0;
    $display("INFO APB reset after the core reset: copies kept %0d times from %0.1f ns, cleared %0d up to %0.1f ns",
             kept_count, earliest_kept, cleared_count, latest_cleared);
    if (kept_count == 0 || cleared_count == 0) begin
      $display("BENCH FAIL APB reset against a core reset: copies kept %0d times, cleared %0d times", kept_count,
               cleared_count);
      errors++;
    end

    // Access in the first cycle after a joint reset
    rst_n     = 1'b0;
    apb_rst_n = 1'b0;
    #40;
    rst_n     = 1'b1;
    apb_rst_n = 1'b1;
    while (apb_rst) begin
      @(posedge apb_clk);
    end
    #1;
    apb_read(12'h000, 32'h5243_4501, 1'b0);
    word = settings[7];
    apb_read(12'h400 + 12'(4 * 7), 32'(word), 1'b0);
    expect_copies("after a joint reset", RESET_COPIES);

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
