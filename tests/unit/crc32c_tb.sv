// ==============================================================================
// crc32c_tb.sv : unit test of rce_crc32c
// ==============================================================================

`timescale 1ns/1ps

module crc32c_tb;

  logic         clk = 1'b0;
  logic         enable;
  logic [255:0] data;
  logic [31:0]  crc;
  int           errors = 0;

  rce_crc32c dut (
    .clk    (clk),
    .enable (enable),
    .data   (data),
    .crc    (crc)
  );

  always #0.5 clk = ~clk;

  // Bit-serial reference
  function automatic logic [31:0] reference_crc(input logic [255:0] line);
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int index = 0; index < 256; index++) begin
      state = (state >> 1) ^ ((state[0] ^ line[index]) ? 32'h82F63B78 : 32'h0);
    end
    return ~state;
  endfunction

  function automatic logic [255:0] ramp(input bit descending);
    logic [255:0] line;
    for (int k = 0; k < 32; k++) begin
      line[8*k +: 8] = descending ? 8'(31 - k) : 8'(k);
    end
    return line;
  endfunction

  // One line through both stages, enable held
  task automatic check_line(input logic [255:0] line, input logic [31:0] expected, input string name);
    @(negedge clk);
    data   = line;
    enable = 1'b1;
    @(negedge clk);
    data   = ~line;
    @(negedge clk);
    enable = 1'b0;
    if (crc !== expected) begin
      $display("BENCH FAIL %s: crc %08h, expected %08h", name, crc, expected);
      errors++;
    end
  endtask

  initial begin
    logic [255:0] line;
    logic [31:0]  held;
    enable = 1'b0;
    data   = '0;

    // Known answers of RFC 3720, Appendix B.4
    check_line({256{1'b0}}, 32'h8A9136AA, "zeros");
    check_line({256{1'b1}}, 32'h62A8AB43, "ones");
    check_line(ramp(1'b0),  32'h46DD794E, "ascending");
    check_line(ramp(1'b1),  32'h113FDB5C, "descending");

    // Random lines against the serial form
    for (int trial = 0; trial < 200; trial++) begin
      for (int word = 0; word < 8; word++) begin
        line[32*word +: 32] = $urandom();
      end
      check_line(line, reference_crc(line), "random");
    end

    // Both stages hold without enable
    held = crc;
    @(negedge clk);
    data = '1;
    repeat (3) @(negedge clk);
    if (crc !== held) begin
      $display("BENCH FAIL hold: crc %08h, expected %08h", crc, held);
      errors++;
    end

    // Back-to-back lines, one result per cycle
    @(negedge clk);
    enable = 1'b1;
    data   = {256{1'b0}};
    @(negedge clk);
    data   = {256{1'b1}};
    @(negedge clk);
    data   = ramp(1'b0);
    if (crc !== 32'h8A9136AA) begin
      $display("BENCH FAIL stream 0: crc %08h", crc);
      errors++;
    end
    @(negedge clk);
    if (crc !== 32'h62A8AB43) begin
      $display("BENCH FAIL stream 1: crc %08h", crc);
      errors++;
    end
    @(negedge clk);
    if (crc !== 32'h46DD794E) begin
      $display("BENCH FAIL stream 2: crc %08h", crc);
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
