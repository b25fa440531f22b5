// ===========================================================================
// ztf_regs.sv
// Register file and clk side of the APB crossing
// ===========================================================================

module ztf_regs #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        apb_request,
  input  logic [11:0] request_address,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        apb_ack,
  output logic [31:0] ack_rdata,
  output logic        ack_error,

  input  logic        frame_error,
  input  logic [7:0]  next_event,
  input  logic [2:0]  pending,

  output logic [7:0]  cfg_offset,
  output logic [9:0]  cfg_z0_lo,
  output logic [9:0]  cfg_z0_hi,
  output logic [6:0]  cfg_curv_tight,
  output logic [6:0]  cfg_curv_loose,
  output logic [3:0]  cfg_min_hits,

  output logic        coef_request,
  output logic        coef_write,
  output logic [7:0]  coef_address,
  output logic [31:0] coef_wdata,
  input  logic        coef_done,
  input  logic [31:0] coef_rdata
);

  // -------------------------------------------------------------- constants
  localparam logic [7:0] OFFSET_MIN = 8'd7;
  localparam logic [7:0] OFFSET_MAX = 8'(ztf_pkg::offset_max(LANES));
  localparam logic [7:0] LANE_COUNT = 8'(LANES);

  localparam logic [2:0] INDEX_ID           = 3'd0;
  localparam logic [2:0] INDEX_STATUS       = 3'd1;
  localparam logic [2:0] INDEX_FRAME_ERRORS = 3'd2;
  localparam logic [2:0] INDEX_OFFSET       = 3'd3;
  localparam logic [2:0] INDEX_Z0_WINDOW    = 3'd4;
  localparam logic [2:0] INDEX_CURV_CUTS    = 3'd5;
  localparam logic [2:0] INDEX_MIN_HITS     = 3'd6;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    COEF,
    ACK
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        request_dropped;
  logic        accept;
  logic        request_clk;
  logic [9:0]  word_address;
  logic        access_write;
  logic [31:0] access_wdata;

  logic        is_coef;
  logic        is_register;
  logic [2:0]  index;
  logic        register_write;
  logic        config_write;
  logic        errors_clear;
  logic        config_clk;
  logic        errors_clk;
  logic [15:0] frame_errors;
  logic [7:0]  offset_clamped;
  logic [31:0] read_value;

  logic        complete;
  logic        response_load;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        response_clk;

  // ----------------------------------------------------------- request sync
  // Resets to 1, so that its reset value never counts as the request
  // having been seen low.
  ztf_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_request),
    .q     (request_sync)
  );

  assign accept = (state == IDLE) && request_sync;

  // -------------------------------------------------------- request capture
  // request_address, request_write and request_wdata come from pclk
  // registers that were loaded at least one pclk period before the
  // request rose, and they are sampled here two clk edges after it was
  // synchronized. They are copied, because the pclk side may load the next
  // access while an abandoned coefficient access is still in progress.
  ztf_clock_gate u_request_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_address <= 10'd0;
      access_write <= 1'b0;
      access_wdata <= 32'd0;
    end else begin
      word_address <= request_address[11:2];
      access_write <= request_write;
      access_wdata <= request_wdata;
    end
  end

  assign coef_write   = access_write;
  assign coef_address = word_address[7:0];
  assign coef_wdata   = access_wdata;

  // ----------------------------------------------------------------- decode
  assign is_coef        = (word_address[9:8] == 2'b01);
  assign index          = word_address[2:0];
  assign is_register    = (word_address[9:3] == 7'd0) && (index != 3'd7);
  assign register_write = (state == ACCESS) && access_write && is_register;
  assign errors_clear   = register_write && (index == INDEX_FRAME_ERRORS);
  assign config_write   = register_write && (index >= INDEX_OFFSET);

  // -------------------------------------------------------------- handshake
  // The engine reset leaves the handshake in ACK with apb_ack high, as if
  // a request had just been answered. The pclk side therefore raises no
  // new request until this side has seen the old request low and dropped
  // apb_ack, so a request from before the reset is never replayed.
  //
  // An APB reset drops the request while an access may be in progress
  // here. The access is then completed without apb_ack, which relies on
  // the request staying low for the pclk side's guard time after an APB
  // reset (15 pclk periods), far longer than needed to see it low here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= ACK;
      request_dropped <= 1'b0;
      coef_request    <= 1'b0;
      apb_ack         <= 1'b1;
    end else begin
      if (accept) begin
        request_dropped <= 1'b0;
      end else if (!request_sync) begin
        request_dropped <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (request_sync) begin
            state <= ACCESS;
          end
        end

        ACCESS: begin
          if (is_coef) begin
            coef_request <= 1'b1;
            state        <= COEF;
          end else if (request_dropped || !request_sync) begin
            state <= IDLE;
          end else begin
            apb_ack <= 1'b1;
            state   <= ACK;
          end
        end

        COEF: begin
          if (coef_done) begin
            coef_request <= 1'b0;
            if (request_dropped || !request_sync) begin
              state <= IDLE;
            end else begin
              apb_ack <= 1'b1;
              state   <= ACK;
            end
          end
        end

        default: begin
          if (!request_sync) begin
            apb_ack <= 1'b0;
            state   <= IDLE;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------- config registers
  // OFFSET is clamped on write, so it always reads back as used.
  assign offset_clamped = (access_wdata[7:0] < OFFSET_MIN) ? OFFSET_MIN
                        : (access_wdata[7:0] > OFFSET_MAX) ? OFFSET_MAX
                        : access_wdata[7:0];

  ztf_clock_gate u_config_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (config_write),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_offset     <= 8'd7;
      cfg_z0_lo      <= 10'h39C;
      cfg_z0_hi      <= 10'h064;
      cfg_curv_tight <= 7'd16;
      cfg_curv_loose <= 7'd48;
      cfg_min_hits   <= 4'd5;
    end else begin
      if (config_write && index == INDEX_OFFSET) begin
        cfg_offset <= offset_clamped;
      end
      if (config_write && index == INDEX_Z0_WINDOW) begin
        cfg_z0_lo <= access_wdata[9:0];
        cfg_z0_hi <= access_wdata[25:16];
      end
      if (config_write && index == INDEX_CURV_CUTS) begin
        cfg_curv_tight <= access_wdata[6:0];
        cfg_curv_loose <= access_wdata[14:8];
      end
      if (config_write && index == INDEX_MIN_HITS) begin
        cfg_min_hits <= access_wdata[3:0];
      end
    end
  end

  // ----------------------------------------------------------- frame errors
  // A frame error in the cycle of a clear is counted after the clear, so
  // no error is lost.
  ztf_clock_gate u_errors_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (frame_error || errors_clear),
    .scan_en   (scan_en),
    .gated_clk (errors_clk)
  );

  always_ff @(posedge errors_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_errors <= 16'd0;
    end else if (errors_clear) begin
      frame_errors <= {15'd0, frame_error};
    end else if (frame_error && frame_errors != 16'hFFFF) begin
      frame_errors <= frame_errors + 16'd1;
    end
  end

  // -------------------------------------------------------------- read data
  always_comb begin
    case (index)
      INDEX_ID:           read_value = {16'h5A54, 8'h01, LANE_COUNT};
      INDEX_STATUS:       read_value = {21'd0, pending, next_event};
      INDEX_FRAME_ERRORS: read_value = {16'd0, frame_errors};
      INDEX_OFFSET:       read_value = {24'd0, cfg_offset};
      INDEX_Z0_WINDOW:    read_value = {6'd0, cfg_z0_hi, 6'd0, cfg_z0_lo};
      INDEX_CURV_CUTS:    read_value = {17'd0, cfg_curv_loose, 1'b0, cfg_curv_tight};
      INDEX_MIN_HITS:     read_value = {28'd0, cfg_min_hits};
      default:            read_value = 32'd0;
    endcase
  end

  // --------------------------------------------------------------- response
  // ack_rdata and ack_error are loaded at the edge that raises apb_ack and
  // hold until the next access completes. That access is accepted only
  // after the request was seen low, so the pclk side has sampled them.
  // They have no reset, so an engine reset cannot change them while the
  // pclk side may be taking an acknowledge from before it.
  assign complete      = (state == COEF) && coef_done;
  assign response_load = ((state == ACCESS) && !is_coef) || complete;

  always_comb begin
    if (state == COEF) begin
      response_rdata = access_write ? 32'd0 : coef_rdata;
      response_error = 1'b0;
    end else begin
      response_rdata = (is_register && !access_write) ? read_value : 32'd0;
      response_error = !is_register;
    end
  end

  // Not opened by the reset, so that the response held from before an
  // engine reset is not overwritten while the pclk side may take it.
  ztf_clock_gate u_response_gate (
    .clk       (clk),
    .rst_n     (1'b1),
    .enable    (response_load),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    ack_rdata <= response_rdata;
    ack_error <= response_error;
  end

endmodule
