// ===========================================================================
// ztf_mutant_proof.sv
// Equivalence harnesses for surviving mutants
// ===========================================================================

// ---------------------------------------------------------------- kit cells
// Functions of the kit's clock gate and delay cell. The latch and AND form is
// what Yosys turns back into a clock enable for a single-clock proof.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module sg13g2_dlygate4sd3_1 (
  input  logic A,
  output logic X
);

  assign X = A;

endmodule

// ------------------------------------------------------------- engine reset
// rst_n reaches the logic through the engine's own reset synchronizer in
// functional mode. Once the pin is sampled low it is held low for
// RESET_EDGES samples in all, which the specification's minimum reset
// width of 60 ns (eight clk periods) always gives.
module ztf_proof_reset #(
  parameter int RESET_EDGES = 2
) (
  input  logic clk,
  input  logic request_n,
  output logic rst_n
);

  logic [3:0]  low_samples;
  logic        pin;

  assign pin = request_n && !((low_samples != 4'd0) && (low_samples < 4'(RESET_EDGES)));

  always_ff @(posedge clk) begin
    if (pin) begin
      low_samples <= '0;
    end else if (low_samples != 4'd15) begin
      low_samples <= low_samples + 4'd1;
    end
  end

  ztf_reset_sync u_sync (
    .clk       (clk),
    .rst_n_in  (pin),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

endmodule

// ================================================================== seg_rx
module ztf_seg_rx_proof #(
  parameter int RESET_EDGES = 2
) (
  input  logic          clk,
  input  logic          reset_request_n,
  input  logic [111:0]  seg_data,
  input  logic          seg_frame,
  output logic          differ
);

  localparam int WIDTH = 1 + 5 + 112 + 8 + 1 + 8 + 144 + 1 + 8;

  logic              rst_n;
  logic [WIDTH-1:0]  original;
  logic [WIDTH-1:0]  mutant;

  ztf_proof_reset #(
    .RESET_EDGES (RESET_EDGES)
  ) u_reset (
    .clk       (clk),
    .request_n (reset_request_n),
    .rst_n     (rst_n)
  );

  ztf_seg_rx u_original (
    .clk         (clk),
    .rst_n       (rst_n),
    .seg_data    (seg_data),
    .seg_frame   (seg_frame),
    .beat_valid  (original[0]),
    .beat_index  (original[5:1]),
    .beat_data   (original[117:6]),
    .beat_event  (original[125:118]),
    .mask_write  (original[126]),
    .mask_event  (original[134:127]),
    .mask_data   (original[278:135]),
    .frame_error (original[279]),
    .next_event  (original[287:280])
  );

  ztf_seg_rx_mutant u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .seg_data    (seg_data),
    .seg_frame   (seg_frame),
    .beat_valid  (mutant[0]),
    .beat_index  (mutant[5:1]),
    .beat_data   (mutant[117:6]),
    .beat_event  (mutant[125:118]),
    .mask_write  (mutant[126]),
    .mask_event  (mutant[134:127]),
    .mask_data   (mutant[278:135]),
    .frame_error (mutant[279]),
    .next_event  (mutant[287:280])
  );

  assign differ = original != mutant;

endmodule

// ============================================================= lane_matrix
module ztf_lane_matrix_proof #(
  parameter int RESET_EDGES = 2,
  parameter int LANE        = 2
) (
  input  logic          clk,
  input  logic          reset_request_n,
  input  logic          beat_valid,
  input  logic [4:0]    beat_index,
  input  logic [111:0]  beat_data,
  output logic          differ
);

  localparam int WIDTH = 1 + 10 + 4 + 3;

  logic              rst_n;
  logic [WIDTH-1:0]  original;
  logic [WIDTH-1:0]  mutant;

  ztf_proof_reset #(
    .RESET_EDGES (RESET_EDGES)
  ) u_reset (
    .clk       (clk),
    .request_n (reset_request_n),
    .rst_n     (rst_n)
  );

  ztf_lane_matrix #(
    .LANE (LANE)
  ) u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .beat_valid     (beat_valid),
    .beat_index     (beat_index),
    .beat_data      (beat_data),
    .seed_valid     (original[0]),
    .seed_phi       (original[10:1]),
    .peak_curvature (original[14:11]),
    .peak_dip       (original[17:15])
  );

  ztf_lane_matrix_mutant #(
    .LANE (LANE)
  ) u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .beat_valid     (beat_valid),
    .beat_index     (beat_index),
    .beat_data      (beat_data),
    .seed_valid     (mutant[0]),
    .seed_phi       (mutant[10:1]),
    .peak_curvature (mutant[14:11]),
    .peak_dip       (mutant[17:15])
  );

  assign differ = original != mutant;

endmodule

// =============================================================== lane_pass
// The pass beats come from the real segment store, whose macros are cut
// out, so both copies see every pass sequence that the store can make.
module ztf_lane_pass_proof #(
  parameter int RESET_EDGES = 2
) (
  input  logic          clk,
  input  logic          reset_request_n,
  input  logic          beat_valid,
  input  logic [4:0]    beat_index,
  input  logic [111:0]  beat_data,
  input  logic [7:0]    beat_event,
  input  logic          seed_valid,
  input  logic [9:0]    seed_phi,
  input  logic [3:0]    peak_curvature,
  input  logic [2:0]    peak_dip,
  output logic          differ
);

  logic                   rst_n;
  logic                   pass_valid;
  logic [4:0]             pass_index;
  logic [111:0]           pass_data;
  logic                   original_load;
  logic                   mutant_load;
  ztf_pkg::track_t        original_track;
  ztf_pkg::track_t        mutant_track;

  ztf_proof_reset #(
    .RESET_EDGES (RESET_EDGES)
  ) u_reset (
    .clk       (clk),
    .request_n (reset_request_n),
    .rst_n     (rst_n)
  );

  ztf_seg_store u_store (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .beat_valid (beat_valid),
    .beat_index (beat_index),
    .beat_data  (beat_data),
    .beat_event (beat_event),
    .pass_valid (pass_valid),
    .pass_index (pass_index),
    .pass_data  (pass_data),
    .pass_event ()
  );

  ztf_lane_pass u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .pass_valid     (pass_valid),
    .pass_index     (pass_index),
    .pass_data      (pass_data),
    .seed_valid     (seed_valid),
    .seed_phi       (seed_phi),
    .peak_curvature (peak_curvature),
    .peak_dip       (peak_dip),
    .track_load     (original_load),
    .track          (original_track)
  );

  ztf_lane_pass_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .pass_valid     (pass_valid),
    .pass_index     (pass_index),
    .pass_data      (pass_data),
    .seed_valid     (seed_valid),
    .seed_phi       (seed_phi),
    .peak_curvature (peak_curvature),
    .peak_dip       (peak_dip),
    .track_load     (mutant_load),
    .track          (mutant_track)
  );

  assign differ = (original_load != mutant_load) || (original_track != mutant_track);

endmodule

// ========================================================= readout_stream
module ztf_readout_stream_proof #(
  parameter int RESET_EDGES = 2,
  parameter int LANES       = 5
) (
  input  logic              clk,
  input  logic              reset_request_n,
  input  logic              copy_done,
  input  logic [1:0]        copy_busy,
  input  logic [1:0][31:0]  capture_data,
  input  logic              rd_ready,
  output logic              differ
);

  localparam int WIDTH        = 2 + 8 + 32 + 1 + 1 + 1;
  localparam int RECORD_WORDS = 1 + 8 * ztf_pkg::words_per_event(LANES);

  logic              rst_n;
  logic [WIDTH-1:0]  original;
  logic [WIDTH-1:0]  mutant;

  ztf_proof_reset #(
    .RESET_EDGES (RESET_EDGES)
  ) u_reset (
    .clk       (clk),
    .request_n (reset_request_n),
    .rst_n     (rst_n)
  );

  ztf_readout_stream #(
    .RECORD_WORDS (RECORD_WORDS)
  ) u_original (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .copy_done    (copy_done),
    .copy_busy    (copy_busy),
    .read_request (original[1:0]),
    .read_address (original[9:2]),
    .capture_data (capture_data),
    .rd_data      (original[41:10]),
    .rd_valid     (original[42]),
    .rd_last      (original[43]),
    .rd_ready     (rd_ready),
    .record_sent  (original[44])
  );

  ztf_readout_stream_mutant #(
    .RECORD_WORDS (RECORD_WORDS)
  ) u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .copy_done    (copy_done),
    .copy_busy    (copy_busy),
    .read_request (mutant[1:0]),
    .read_address (mutant[9:2]),
    .capture_data (capture_data),
    .rd_data      (mutant[41:10]),
    .rd_valid     (mutant[42]),
    .rd_last      (mutant[43]),
    .rd_ready     (rd_ready),
    .record_sent  (mutant[44])
  );

  assign differ = original != mutant;

endmodule
