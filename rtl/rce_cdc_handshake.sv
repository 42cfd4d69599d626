// ==============================================================================
// rce_cdc_handshake.sv : four-phase request crossing with held data
// ==============================================================================

module rce_cdc_handshake #(
  parameter int REQUEST_WIDTH  = 1,
  parameter int RESPONSE_WIDTH = 1
) (
  input  logic                      source_clk,
  input  logic                      source_rst,
  input  logic                      source_start,
  input  logic                      source_abort,
  input  logic [REQUEST_WIDTH-1:0]  source_request,
  output logic                      source_done,
  output logic [RESPONSE_WIDTH-1:0] source_response,
  input  logic                      target_clk,
  input  logic                      target_rst,
  output logic                      target_valid,
  output logic [REQUEST_WIDTH-1:0]  target_request,
  input  logic                      target_done,
  input  logic [RESPONSE_WIDTH-1:0] target_response
);

  // Levels and payloads that cross
  logic                      request_level_q;
  logic [REQUEST_WIDTH-1:0]  request_q;
  logic                      acknowledge_q;
  logic [RESPONSE_WIDTH-1:0] response_hold_q;

  // ----------------------------------------------------------------------------
  // Source side
  // ----------------------------------------------------------------------------

  logic                      source_idle;
  logic                      acknowledge_sync;
  logic                      done_q;
  logic [RESPONSE_WIDTH-1:0] response_q;

  rce_sync2 u_acknowledge_sync (
    .clk (source_clk),
    .rst (source_rst),
    .d   (acknowledge_q),
    .q   (acknowledge_sync)
  );

  // A new request waits until the previous acknowledge has fallen, which also
  // covers a request abandoned by an abort or a source reset.
  assign source_idle = ~request_level_q & ~acknowledge_sync;

  always_ff @(posedge source_clk) begin
    if (source_rst) begin
      request_level_q <= 1'b0;
      done_q          <= 1'b0;
    end else begin
      done_q <= 1'b0;
      if (source_abort) begin
        request_level_q <= 1'b0;
      end else if (request_level_q & acknowledge_sync) begin
        request_level_q <= 1'b0;
        done_q          <= 1'b1;
      end else if (source_start & source_idle) begin
        request_level_q <= 1'b1;
      end
    end
  end

  // Request payload, held while the request level is up
  always_ff @(posedge source_clk) begin
    if (source_start & source_idle) begin
      request_q <= source_request;
    end
  end

  // Response payload, stable while the acknowledge level is up
  always_ff @(posedge source_clk) begin
    if (request_level_q & acknowledge_sync) begin
      response_q <= response_hold_q;
    end
  end

  assign source_done     = done_q;
  assign source_response = response_q;

  // ----------------------------------------------------------------------------
  // Target side
  // ----------------------------------------------------------------------------

  logic request_sync;
  logic active_q;

  rce_sync2 u_request_sync (
    .clk (target_clk),
    .rst (target_rst),
    .d   (request_level_q),
    .q   (request_sync)
  );

  assign target_valid   = request_sync & ~acknowledge_q & ~active_q;
  assign target_request = request_q;

  always_ff @(posedge target_clk) begin
    if (target_rst) begin
      acknowledge_q <= 1'b0;
      active_q      <= 1'b0;
    end else if (active_q) begin
      if (target_done) begin
        active_q      <= 1'b0;
        acknowledge_q <= 1'b1;
      end
    end else if (target_valid) begin
      active_q <= 1'b1;
    end else if (~request_sync) begin
      acknowledge_q <= 1'b0;
    end
  end

  always_ff @(posedge target_clk) begin
    if (active_q & target_done) begin
      response_hold_q <= target_response;
    end
  end

endmodule
