// ==============================================================================
// rce_apb_regs.sv : APB register slave and core request decode
// ==============================================================================

module rce_apb_regs #(
  parameter int GROUPS = 64
) (
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        core_rst_apb,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // Address bits 1:0 and data bits 31:28 carry nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        core_rst,
  output logic [15:0] drain_time,
  output logic        drain_written,
  output logic [2:0]  retry_limit,
  output logic [3:0]  epoch_shift,
  output logic [5:0]  timeout_epochs,
  output logic        gcfg_wr_req,
  output logic        gcfg_rd_req,
  output logic [5:0]  gcfg_group,
  output logic [27:0] gcfg_wr_data,
  input  logic        gcfg_done,
  input  logic        gcfg_error,
  input  logic [27:0] gcfg_rd_data,
  output logic [5:0]  gstat_group,
  input  logic [31:0] gstat_data,
  output logic        gclear_valid,
  output logic [5:0]  gclear_group,
  output logic        bist_start,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_refused,
  input  logic [10:0] bist_fail,
  input  logic [31:0] engine_status
);

  // ----------------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------------

  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_CONFIG      = 10'h001;
  localparam logic [9:0] WORD_DRAIN       = 10'h002;
  localparam logic [9:0] WORD_RETRY       = 10'h003;
  localparam logic [9:0] WORD_TIMEOUT     = 10'h004;
  localparam logic [9:0] WORD_STATUS      = 10'h005;
  localparam logic [9:0] WORD_ENGINE      = 10'h010;
  localparam logic [9:0] WORD_GCLEAR      = 10'h011;
  localparam logic [9:0] WORD_BIST_CTRL   = 10'h012;
  localparam logic [9:0] WORD_BIST_STATUS = 10'h013;

  localparam logic [31:0] ID_VALUE     = 32'h52434501;
  localparam logic [11:0] SLOTS        = 12'd512;
  localparam logic [3:0]  SHIFT_MIN    = 4'd9;
  localparam logic [2:0]  RETRY_RESET  = 3'd3;
  localparam logic [3:0]  SHIFT_RESET  = 4'd12;
  localparam logic [5:0]  EPOCHS_RESET = 6'd16;

  // Requests that cross to the core
  localparam logic [2:0] KIND_ENGINE      = 3'd0;
  localparam logic [2:0] KIND_BIST_STATUS = 3'd1;
  localparam logic [2:0] KIND_GSTAT       = 3'd2;
  localparam logic [2:0] KIND_GCFG_READ   = 3'd3;
  localparam logic [2:0] KIND_GCFG_WRITE  = 3'd4;
  localparam logic [2:0] KIND_GCLEAR      = 3'd5;
  localparam logic [2:0] KIND_BIST_CTRL   = 3'd6;

  localparam int REQUEST_WIDTH  = 37;
  localparam int RESPONSE_WIDTH = 33;

  // ----------------------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------------------

  logic [9:0] word;
  logic       group_in_range;
  logic       gcfg_hit;
  logic       gstat_hit;

  assign word           = apb_paddr[11:2];
  assign group_in_range = ({2'b00, apb_paddr[9:2]} < 10'(GROUPS));
  assign gcfg_hit       = (apb_paddr[11:10] == 2'b01) & group_in_range;
  assign gstat_hit      = (apb_paddr[11:10] == 2'b10) & group_in_range;

  logic       local_select;
  logic       local_writable;
  logic       local_ok;
  logic       core_select;
  logic [2:0] core_kind;
  logic [5:0] core_group;

  always_comb begin
    local_select   = (word <= WORD_STATUS);
    local_writable = (word == WORD_DRAIN) | (word == WORD_RETRY) | (word == WORD_TIMEOUT);
    local_ok       = local_select & (local_writable | ~apb_pwrite);
    core_select    = 1'b0;
    core_kind      = KIND_ENGINE;
    core_group     = apb_paddr[7:2];
    if (apb_pwrite) begin
      if (word == WORD_GCLEAR) begin
        core_select = 1'b1;
        core_kind   = KIND_GCLEAR;
        core_group  = apb_pwdata[5:0];
      end
      if (word == WORD_BIST_CTRL) begin
        core_select = 1'b1;
        core_kind   = KIND_BIST_CTRL;
      end
      if (gcfg_hit) begin
        core_select = 1'b1;
        core_kind   = KIND_GCFG_WRITE;
      end
    end else begin
      if (word == WORD_ENGINE) begin
        core_select = 1'b1;
        core_kind   = KIND_ENGINE;
      end
      if (word == WORD_BIST_STATUS) begin
        core_select = 1'b1;
        core_kind   = KIND_BIST_STATUS;
      end
      if (gcfg_hit) begin
        core_select = 1'b1;
        core_kind   = KIND_GCFG_READ;
      end
      if (gstat_hit) begin
        core_select = 1'b1;
        core_kind   = KIND_GSTAT;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // APB-domain registers
  // ----------------------------------------------------------------------------

  logic        access;
  logic        local_write;
  logic [15:0] drain_q;
  logic        drain_written_q;
  logic [2:0]  retry_q;
  logic [3:0]  shift_q;
  logic [5:0]  epochs_q;

  logic        answer;
  logic        ready_q;

  assign access      = apb_psel & apb_penable & ~apb_rst;
  // A local write lands at the end of the cycle that completes the access, as
  // it did before the response was registered.
  assign local_write = access & ready_q & apb_pwrite & ~core_select & local_ok;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      drain_q         <= '0;
      drain_written_q <= 1'b0;
      retry_q         <= RETRY_RESET;
      shift_q         <= SHIFT_RESET;
      epochs_q        <= EPOCHS_RESET;
    end else if (local_write) begin
      if (word == WORD_DRAIN) begin
        drain_q         <= apb_pwdata[15:0];
        drain_written_q <= 1'b1;
      end
      if (word == WORD_RETRY) begin
        retry_q <= (apb_pwdata[2:0] == 3'd0) ? 3'd1 : apb_pwdata[2:0];
      end
      if (word == WORD_TIMEOUT) begin
        shift_q  <= (apb_pwdata[3:0] < SHIFT_MIN) ? SHIFT_MIN : apb_pwdata[3:0];
        epochs_q <= (apb_pwdata[13:8] == 6'd0) ? 6'd1 : apb_pwdata[13:8];
      end
    end
  end

  logic [31:0] local_data;

  always_comb begin
    case (word)
      WORD_ID:      local_data = ID_VALUE;
      WORD_CONFIG:  local_data = {12'd0, SLOTS, 8'(GROUPS)};
      WORD_DRAIN:   local_data = {drain_written_q, 15'd0, drain_q};
      WORD_RETRY:   local_data = {29'd0, retry_q};
      WORD_TIMEOUT: local_data = {18'd0, epochs_q, 4'd0, shift_q};
      WORD_STATUS:  local_data = {31'd0, core_rst_apb};
      default:      local_data = '0;
    endcase
  end

  // Quasi-static settings into the core
  assign drain_time     = drain_q;
  assign retry_limit    = retry_q;
  assign epoch_shift    = shift_q;
  assign timeout_epochs = epochs_q;

  rce_sync2 u_drain_written_sync (
    .clk (clk),
    .rst (core_rst),
    .d   (drain_written_q),
    .q   (drain_written)
  );

  // ----------------------------------------------------------------------------
  // Crossing to the core
  // ----------------------------------------------------------------------------

  logic                      source_done;
  logic [RESPONSE_WIDTH-1:0] source_response;
  logic                      target_valid;
  logic [REQUEST_WIDTH-1:0]  target_request;
  logic                      target_done;
  logic [RESPONSE_WIDTH-1:0] target_response;
  logic                      core_start;

  // A core reset ends every core access at once and drops the request in flight.
  // The request falls within three APB cycles of rst_n, well inside the shortest
  // core reset, so the core never takes a stale request once its reset ends.
  assign core_start = access & core_select & ~core_rst_apb & ~ready_q;

  rce_cdc_handshake #(
    .REQUEST_WIDTH  (REQUEST_WIDTH),
    .RESPONSE_WIDTH (RESPONSE_WIDTH)
  ) u_handshake (
    .source_clk      (apb_clk),
    .source_rst      (apb_rst),
    .source_start    (core_start),
    .source_abort    (core_rst_apb),
    .source_request  ({core_kind, core_group, apb_pwdata[27:0]}),
    .source_done     (source_done),
    .source_response (source_response),
    .target_clk      (clk),
    .target_rst      (core_rst),
    .target_valid    (target_valid),
    .target_request  (target_request),
    .target_done     (target_done),
    .target_response (target_response)
  );

  // ----------------------------------------------------------------------------
  // APB response
  // ----------------------------------------------------------------------------

  // The response is registered, so no path runs from an APB input straight to
  // an APB output (in shift mode both ends get half the tester period). Every
  // access therefore takes one wait state more than its answer needs.
  logic        core_answer;
  logic        error;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  assign core_answer = core_rst_apb | source_done;
  assign answer      = access & ~ready_q & (~core_select | core_answer);
  assign error       = core_select ? (core_rst_apb | (source_done & source_response[32])) : ~local_ok;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      ready_q   <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end else begin
      ready_q   <= answer;
      pslverr_q <= answer & error;
      prdata_q  <= '0;
      if (answer & ~apb_pwrite & ~error) begin
        prdata_q <= core_select ? source_response[31:0] : local_data;
      end
    end
  end

  assign apb_pready  = ready_q & ~apb_rst;
  assign apb_pslverr = pslverr_q & ~apb_rst;
  assign apb_prdata  = prdata_q & {32{~apb_rst}};

  // ----------------------------------------------------------------------------
  // Core side
  // ----------------------------------------------------------------------------

  logic        busy_q;
  logic [2:0]  kind_q;
  logic [5:0]  group_q;
  logic [27:0] data_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      busy_q <= 1'b0;
    end else if (target_valid) begin
      busy_q <= 1'b1;
    end else if (target_done) begin
      busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (target_valid) begin
      kind_q  <= target_request[36:34];
      group_q <= target_request[33:28];
      data_q  <= target_request[27:0];
    end
  end

  logic gcfg_access;

  assign gcfg_access  = (kind_q == KIND_GCFG_READ) | (kind_q == KIND_GCFG_WRITE);
  assign target_done  = busy_q & (~gcfg_access | gcfg_done);

  assign gcfg_wr_req  = busy_q & (kind_q == KIND_GCFG_WRITE);
  assign gcfg_rd_req  = busy_q & (kind_q == KIND_GCFG_READ);
  assign gcfg_group   = group_q;
  assign gcfg_wr_data = data_q;
  assign gstat_group  = group_q;
  assign gclear_valid = busy_q & (kind_q == KIND_GCLEAR);
  assign gclear_group = group_q;
  assign bist_start   = busy_q & (kind_q == KIND_BIST_CTRL) & data_q[0];

  always_comb begin
    case (kind_q)
      KIND_ENGINE:      target_response = {1'b0, engine_status};
      KIND_BIST_STATUS: target_response = {1'b0, 17'd0, bist_fail, 1'b0, bist_refused, bist_done, bist_running};
      KIND_GSTAT:       target_response = {1'b0, gstat_data};
      KIND_GCFG_READ:   target_response = {gcfg_error, 4'd0, gcfg_rd_data};
      KIND_GCFG_WRITE:  target_response = {gcfg_error, 32'd0};
      default:          target_response = '0;
    endcase
  end

endmodule
