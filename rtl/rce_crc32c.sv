// ==============================================================================
// rce_crc32c.sv : two-stage CRC-32C of one line
// ==============================================================================

module rce_crc32c (
  input  logic         clk,
  input  logic         enable,
  input  logic [255:0] data,
  output logic [31:0]  crc
);

  // ----------------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------------

  // Castagnoli polynomial 0x1EDC6F41, bit-reversed for the reflected shift
  localparam logic [31:0] POLYNOMIAL_REFLECTED = 32'h82F63B78;

  localparam int CHUNKS      = 4;
  localparam int CHUNK_WIDTH = 256 / CHUNKS;

  // Data bits that feed CRC bit `row`, for a zero start value
  function automatic logic [255:0] crc_row(input logic [4:0] row);
    logic [255:0] mask;
    logic [31:0]  column;
    mask   = '0;
    column = POLYNOMIAL_REFLECTED;
    for (int bit_index = 255; bit_index >= 0; bit_index--) begin
      mask[bit_index] = column[row];
      column          = (column >> 1) ^ (column[0] ? POLYNOMIAL_REFLECTED : 32'h0);
    end
    return mask;
  endfunction

  // Start value 0xFFFFFFFF run over 256 zero bits, then the final inversion
  function automatic logic [31:0] crc_offset();
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int bit_index = 0; bit_index < 256; bit_index++) begin
      state = (state >> 1) ^ (state[0] ? POLYNOMIAL_REFLECTED : 32'h0);
    end
    return ~state;
  endfunction

  localparam logic [31:0] OFFSET = crc_offset();

  // ----------------------------------------------------------------------------
  // Stage 1: partial sums per 64-bit chunk
  // ----------------------------------------------------------------------------

  logic [CHUNKS-1:0][31:0] partial;
  logic [CHUNKS-1:0][31:0] partial_q;

  for (genvar row = 0; row < 32; row++) begin : g_row
    localparam logic [255:0] MASK = crc_row(row);
    for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_chunk
      assign partial[chunk][row] = ^(data[chunk*CHUNK_WIDTH +: CHUNK_WIDTH] & MASK[chunk*CHUNK_WIDTH +: CHUNK_WIDTH]);
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      partial_q <= partial;
    end
  end

  // ----------------------------------------------------------------------------
  // Stage 2: combine
  // ----------------------------------------------------------------------------

  logic [31:0] sum;
  logic [31:0] crc_q;

  always_comb begin
    sum = OFFSET;
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      sum = sum ^ partial_q[chunk];
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      crc_q <= sum;
    end
  end

  assign crc = crc_q;

endmodule
