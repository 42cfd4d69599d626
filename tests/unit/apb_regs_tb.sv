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

  rce_reset_sync u_core_reset (.clk(clk), .rst_n_in(rst_n), .rst(core_rst));
  rce_reset_sync u_apb_reset (.clk(apb_clk), .rst_n_in(apb_rst_n), .rst(apb_rst));
  rce_reset_sync u_core_reset_apb (.clk(apb_clk), .rst_n_in(rst_n), .rst(core_rst_apb));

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
  // APB master
  // ----------------------------------------------------------------------------

  logic [31:0] read_data;
  logic        read_error;
  logic        completed;
  int          wait_states;

  // One transfer, driven just after the rising edge and sampled mid-cycle; it
  // is abandoned when the APB reset arrives
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge apb_clk);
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
        completed  = 1'b1;
        read_data  = apb_prdata;
        read_error = apb_pslverr;
      end else begin
        wait_states++;
      end
      @(posedge apb_clk);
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

  int          count_before;
  int          taken;
  int          dropped;
  logic [27:0] word;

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
    if (drain_time != 16'h1234 || retry_limit != 3'd6 || epoch_shift != 4'hF || timeout_epochs != 6'h3F) begin
      $display("BENCH FAIL static outputs");
      errors++;
    end
    if (!drain_written) begin
      $display("BENCH FAIL drain_written not seen in the core");
      errors++;
    end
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
    repeat (4) @(posedge clk);
    if (drain_written) begin
      $display("BENCH FAIL drain_written kept through APB reset");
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

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
