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
  localparam logic [2:0] KIND_SETTINGS    = 3'd7;

  localparam int REQUEST_WIDTH  = 37;
  localparam int RESPONSE_WIDTH = 33;

  // Settings push, in the group and data fields of a request
  typedef struct packed {
    logic        drain_field;
    logic        retry_field;
    logic        timeout_field;
    logic        drain_written;
    logic [15:0] drain;
    logic [2:0]  retry;
    logic [3:0]  shift;
    logic [5:0]  epochs;
  } push_t;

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

  logic [2:0]  retry_value;
  logic [3:0]  shift_value;
  logic [5:0]  epochs_value;

  assign access      = apb_psel & apb_penable & ~apb_rst;
  // A local write lands at the end of the cycle that completes the access, as
  // it did before the response was registered.
  assign local_write = access & ready_q & apb_pwrite & ~core_select & local_ok;

  // Written values, with the floors of RETRY and TIMEOUT
  assign retry_value  = (apb_pwdata[2:0] == 3'd0) ? 3'd1 : apb_pwdata[2:0];
  assign shift_value  = (apb_pwdata[3:0] < SHIFT_MIN) ? SHIFT_MIN : apb_pwdata[3:0];
  assign epochs_value = (apb_pwdata[13:8] == 6'd0) ? 6'd1 : apb_pwdata[13:8];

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
        retry_q <= retry_value;
      end
      if (word == WORD_TIMEOUT) begin
        shift_q  <= shift_value;
        epochs_q <= epochs_value;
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

  // ----------------------------------------------------------------------------
  // Settings copies for the core
  // ----------------------------------------------------------------------------

  // The core runs on its own copies of DRAIN, RETRY and TIMEOUT, so an APB
  // reset alone leaves them as they were. A write marks its register for a
  // push through the request crossing, which carries the marked fields with
  // the DRAIN written flag. A DRAIN or TIMEOUT push starts on the edge where
  // the register takes the value, so the copy is in force a few core cycles
  // later, before a line taken after the write is stamped. A push holds the
  // crossing for six APB cycles, and RETRY is read only when a line is sent
  // again, so a RETRY push waits for the next DRAIN or TIMEOUT write, any
  // other access or two idle bus cycles. RETRY and TIMEOUT written back to
  // back then cross as one push.
  //
  // The first cycle of a core reset abandons any push and marks every field.
  // The push that follows is not aborted by the reset: it waits at the
  // crossing and reloads the cleared copies as soon as the core leaves reset.
  // A core reset already under way when an APB reset ends needs no push,
  // because the copies and the registers then both hold their reset values.
  logic                      source_start;
  logic                      source_abort;
  logic [REQUEST_WIDTH-1:0]  source_request;
  logic                      source_done;
  logic [RESPONSE_WIDTH-1:0] source_response;
  logic                      target_valid;
  logic [REQUEST_WIDTH-1:0]  target_request;
  logic                      target_done;
  logic [RESPONSE_WIDTH-1:0] target_response;
  logic                      core_start;
  logic                      reset_seen_q;
  logic                      reset_edge;
  logic [2:0]                push_pending_q;
  logic                      push_busy_q;
  logic                      push_start;
  logic                      access_busy_q;
  logic                      setting_access;
  logic [2:0]                setting_new;
  logic [2:0]                push_fields;
  logic                      push_due;
  logic [1:0]                quiet_q;
  push_t                     push_word;
  push_t                     push_word_q;

  assign reset_edge     = core_rst_apb & ~reset_seen_q;
  assign setting_access = access & apb_pwrite & ((word == WORD_DRAIN) | (word == WORD_RETRY) | (word == WORD_TIMEOUT));
  assign setting_new    = {3{local_write}} & {word == WORD_DRAIN, word == WORD_RETRY, word == WORD_TIMEOUT};
  assign push_fields    = push_pending_q | setting_new;
  assign push_due       = push_fields[2] | push_fields[0] | (access & ~setting_access) | (quiet_q == 2'd2);
  assign push_start     = ~push_busy_q & (push_fields != '0) & push_due & ~access_busy_q & ~reset_edge;
  assign push_word      = '{drain_field:   push_fields[2],
                            retry_field:   push_fields[1],
                            timeout_field: push_fields[0],
                            drain_written: drain_written_q | setting_new[2],
                            drain:         setting_new[2] ? apb_pwdata[15:0] : drain_q,
                            retry:         setting_new[1] ? retry_value : retry_q,
                            shift:         setting_new[0] ? shift_value : shift_q,
                            epochs:        setting_new[0] ? epochs_value : epochs_q};

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      reset_seen_q   <= 1'b1;
      push_pending_q <= '0;
      push_busy_q    <= 1'b0;
    end else begin
      reset_seen_q <= core_rst_apb;
      if (reset_edge) begin
        push_pending_q <= '1;
        push_busy_q    <= 1'b0;
      end else begin
        push_pending_q <= push_start ? '0 : push_fields;
        if (push_start) begin
          push_busy_q <= 1'b1;
        end else if (source_done) begin
          push_busy_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge apb_clk) begin
    if (push_start) begin
      push_word_q <= push_word;
    end
  end

  // Idle bus cycles, counted to two
  always_ff @(posedge apb_clk) begin
    if (apb_rst || apb_psel) begin
      quiet_q <= '0;
    end else if (quiet_q != 2'd2) begin
      quiet_q <= quiet_q + 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Crossing to the core
  // ----------------------------------------------------------------------------

  // A core reset ends every core access at once and drops the request in flight.
  // The request falls within three APB cycles of rst_n, well inside the shortest
  // core reset, so the core never takes a stale request once its reset ends.
  // An access that has not yet started lets a settings push go first, so a
  // settings write is in force in the core before any later access is answered.
  assign core_start = access & core_select & ~core_rst_apb & ~ready_q & ~push_busy_q
                    & (access_busy_q | push_pending_q == '0);

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      access_busy_q <= 1'b0;
    end else begin
      access_busy_q <= core_start;
    end
  end

  assign source_start   = core_start | push_start | push_busy_q;
  assign source_abort   = core_rst_apb & (reset_edge | ~(push_busy_q | push_start));
  assign source_request = push_busy_q ? {KIND_SETTINGS, 1'b0, push_word_q}
                        : push_start  ? {KIND_SETTINGS, 1'b0, push_word}
                        :               {core_kind, core_group, apb_pwdata[27:0]};

  rce_cdc_handshake #(
    .REQUEST_WIDTH  (REQUEST_WIDTH),
    .RESPONSE_WIDTH (RESPONSE_WIDTH)
  ) u_handshake (
    .source_clk      (apb_clk),
    .source_rst      (apb_rst),
    .source_start    (source_start),
    .source_abort    (source_abort),
    .source_request  (source_request),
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

  assign core_answer = core_rst_apb | (source_done & ~push_busy_q);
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

  // Settings copies, loaded field by field from a push. They take the core
  // reset and keep their values through an APB reset.
  logic  settings_load;
  push_t settings;

  assign settings_load = busy_q & (kind_q == KIND_SETTINGS);
  assign settings      = {group_q[4:0], data_q};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      drain_time     <= '0;
      drain_written  <= 1'b0;
      retry_limit    <= RETRY_RESET;
      epoch_shift    <= SHIFT_RESET;
      timeout_epochs <= EPOCHS_RESET;
    end else if (settings_load) begin
      if (settings.drain_field) begin
        drain_time    <= settings.drain;
        drain_written <= settings.drain_written;
      end
      if (settings.retry_field) begin
        retry_limit <= settings.retry;
      end
      if (settings.timeout_field) begin
        epoch_shift    <= settings.shift;
        timeout_epochs <= settings.epochs;
      end
    end
  end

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
