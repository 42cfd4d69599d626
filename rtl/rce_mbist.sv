// ==============================================================================
// rce_mbist.sv : March C- controller for every macro
// ==============================================================================

module rce_mbist (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        idle,
  input  logic [10:0] bist_mismatch,
  output logic        running,
  output logic        done,
  output logic        refused,
  output logic [10:0] fail,
  output logic        bist_ce,
  output logic        bist_we,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_expect,
  output logic [7:0]  bist_addr
);

  // ----------------------------------------------------------------------------
  // March elements
  // ----------------------------------------------------------------------------

  // Two flush cycles follow the last read while it is compared.
  localparam logic [2:0] ELEMENT_WRITE_ZERO    = 3'd0;
  localparam logic [2:0] ELEMENT_UP_ZERO_ONE   = 3'd1;
  localparam logic [2:0] ELEMENT_UP_ONE_ZERO   = 3'd2;
  localparam logic [2:0] ELEMENT_DOWN_ZERO_ONE = 3'd3;
  localparam logic [2:0] ELEMENT_DOWN_ONE_ZERO = 3'd4;
  localparam logic [2:0] ELEMENT_READ_ZERO     = 3'd5;
  localparam logic [2:0] ELEMENT_FLUSH         = 3'd6;

  logic       running_q;
  logic [2:0] element_q;
  logic [7:0] address_q;
  logic       write_phase_q;

  logic single_access;
  logic descending;
  logic element_end;
  logic address_end;

  assign single_access   = (element_q == ELEMENT_WRITE_ZERO) | (element_q == ELEMENT_READ_ZERO);
  assign descending  = (element_q == ELEMENT_DOWN_ZERO_ONE) | (element_q == ELEMENT_DOWN_ONE_ZERO);
  assign address_end = descending ? (address_q == 8'd0) : (address_q == 8'd255);
  assign element_end = address_end & (single_access | write_phase_q);

  // ----------------------------------------------------------------------------
  // Start and sequence
  // ----------------------------------------------------------------------------

  logic accept;

  assign accept = start & idle & ~running_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      running_q     <= 1'b0;
      element_q     <= ELEMENT_WRITE_ZERO;
      address_q     <= 8'd0;
      write_phase_q <= 1'b0;
    end else if (accept) begin
      running_q     <= 1'b1;
      element_q     <= ELEMENT_WRITE_ZERO;
      address_q     <= 8'd0;
      write_phase_q <= 1'b0;
    end else if (running_q) begin
      if (element_q == ELEMENT_FLUSH) begin
        write_phase_q <= ~write_phase_q;
        if (write_phase_q) begin
          running_q <= 1'b0;
        end
      end else if (element_end) begin
        element_q     <= element_q + 3'd1;
        write_phase_q <= 1'b0;
        address_q     <= ((element_q == ELEMENT_UP_ONE_ZERO) | (element_q == ELEMENT_DOWN_ZERO_ONE)) ? 8'd255 : 8'd0;
      end else if (single_access | write_phase_q) begin
        write_phase_q <= 1'b0;
        address_q     <= descending ? address_q - 8'd1 : address_q + 8'd1;
      end else begin
        write_phase_q <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Macro side
  // ----------------------------------------------------------------------------

  logic read_value;
  logic issue_read;

  assign read_value = (element_q == ELEMENT_UP_ONE_ZERO) | (element_q == ELEMENT_DOWN_ONE_ZERO);
  assign issue_read = running_q & (element_q != ELEMENT_WRITE_ZERO) & (element_q != ELEMENT_FLUSH) & ~write_phase_q;

  assign bist_ce   = running_q & (element_q != ELEMENT_FLUSH);
  assign bist_we   = (element_q == ELEMENT_WRITE_ZERO) | write_phase_q;
  assign bist_data = (element_q == ELEMENT_UP_ZERO_ONE) | (element_q == ELEMENT_DOWN_ZERO_ONE);
  assign bist_addr = address_q;

  // Compare strobe one cycle after each read
  logic check_q;
  logic expect_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_q  <= 1'b0;
      expect_q <= 1'b0;
    end else begin
      check_q  <= issue_read;
      expect_q <= read_value;
    end
  end

  assign bist_check  = check_q;
  assign bist_expect = expect_q;

  // ----------------------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------------------

  logic        done_q;
  logic        refused_q;
  logic [10:0] fail_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_q    <= 1'b0;
      refused_q <= 1'b0;
      fail_q    <= '0;
    end else if (accept) begin
      done_q    <= 1'b0;
      refused_q <= 1'b0;
      fail_q    <= '0;
    end else begin
      if (start & ~idle & ~running_q) begin
        refused_q <= 1'b1;
      end
      if (running_q & (element_q == ELEMENT_FLUSH) & write_phase_q) begin
        done_q <= 1'b1;
      end
      if (running_q) begin
        fail_q <= fail_q | bist_mismatch;
      end
    end
  end

  assign running = running_q;
  assign done    = done_q;
  assign refused = refused_q;
  assign fail    = fail_q;

endmodule
