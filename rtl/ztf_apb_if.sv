// ===========================================================================
// ztf_apb_if.sv
// APB slave and pclk side of the register crossing
// ===========================================================================

module ztf_apb_if (
  input  logic        pclk,
  input  logic        preset_n,
  input  logic        engine_rst_n,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        apb_request,
  output logic [11:0] request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        apb_ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT_ACK,
    RESPOND
  } state_t;

  state_t      state;
  logic        engine_running;
  logic        engine_in_reset;
  logic        ack_sync;
  logic        ack_seen;
  logic [3:0]  guard;
  logic        start;
  logic [9:0]  held_address;
  logic        held_write;
  logic [31:0] held_wdata;

  // ---------------------------------------------------------- synchronizers
  // The engine reset is taken as a level through two pclk stages with no
  // reset of their own, so the flag changes only at a pclk edge and every
  // register below reads the same value.
  ztf_sync #(
    .WIDTH (1)
  ) u_engine_reset_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (engine_rst_n),
    .q     (engine_running)
  );

  assign engine_in_reset = !engine_running;

  // Resets to 1 so that after an APB reset no new request is raised until
  // the acknowledge of an abandoned one has been seen low.
  ztf_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (preset_n),
    .d     (apb_ack),
    .q     (ack_sync)
  );

  // The engine reset raises apb_ack and drops engine_running in the same
  // clk cycle. The acknowledge passes one stage more than the flag, so
  // the flag is seen first, or at the same edge, where it takes priority.
  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      ack_seen <= 1'b1;
    end else begin
      ack_seen <= ack_sync;
    end
  end

  // ------------------------------------------------------------ reset guard
  // After an APB reset the clk side may still take the held request of an
  // abandoned access and answer it. No access starts until 15 pclk cycles
  // have passed, which covers that access and its acknowledge.
  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      guard <= 4'd15;
    end else if (guard != 4'd0) begin
      guard <= guard - 4'd1;
    end
  end

  assign start = (state == IDLE) && apb_psel && !engine_in_reset && (guard == 4'd0);

  // ----------------------------------------------------------- request data
  // Loaded at least one pclk cycle before apb_request rises and held until
  // the next access starts, so the clk side sees them stable for at least
  // one pclk period before the request and while it is high. They have no
  // reset, and are not loaded during an APB reset or its guard time,
  // because the clk side may still be taking an abandoned request.
  always_ff @(posedge pclk) begin
    if (start) begin
      held_address <= apb_paddr[11:2];
      held_write   <= apb_pwrite;
      held_wdata   <= apb_pwdata;
    end
  end

  assign request_address = {held_address, 2'b00};
  assign request_write   = held_write;
  assign request_wdata   = held_wdata;

  // ---------------------------------------------------------------- control
  // Every access starts on psel and is answered from registers, so
  // apb_penable is not needed. ack_rdata and ack_error are sampled one
  // pclk edge after ack_seen is high, at least three pclk periods after
  // the clk side launched them, and they stay unchanged until the request
  // has been seen low there.
  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      state       <= IDLE;
      apb_request <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (apb_psel && engine_in_reset) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            state       <= RESPOND;
          end else if (start) begin
            state <= START;
          end
        end

        START: begin
          if (engine_in_reset) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            state       <= RESPOND;
          end else if (!ack_seen) begin
            apb_request <= 1'b1;
            state       <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (engine_in_reset) begin
            apb_request <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            state       <= RESPOND;
          end else if (ack_seen) begin
            apb_request <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= ack_error;
            apb_prdata  <= ack_rdata;
            state       <= RESPOND;
          end
        end

        default: begin
          apb_pready  <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_prdata  <= 32'd0;
          state       <= IDLE;
        end
      endcase
    end
  end

endmodule
