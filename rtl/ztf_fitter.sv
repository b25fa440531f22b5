// ===========================================================================
// ztf_fitter.sv
// Shared track fitter with coefficient memories
// ===========================================================================

module ztf_fitter #(
  parameter int LANES = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     track_load,
  input  logic [LANES-1:0][127:0]  tracks,
  input  logic [7:0]               track_event,
  input  logic                     coef_request,
  input  logic                     coef_write,
  input  logic [7:0]               coef_address,
  input  logic [31:0]              coef_wdata,
  output logic                     coef_done,
  output logic [31:0]              coef_rdata,
  output logic                     result_valid,
  output logic [2:0]               result_lane,
  output logic [37:0]              result,
  output logic                     result_last,
  output logic [7:0]               result_event
);

  import ztf_pkg::*;

  localparam logic [2:0] LAST_LANE = 3'(LANES - 1);

  // bin shift of stereo superlayer j in fit order (U2, V3, U5, V6, U8, V9)
  function automatic int stereo_shift(input int j);
    return (j < 2) ? 3 : (j < 4) ? 2 : 1;
  endfunction

  function automatic logic signed [11:0] phi_difference(input logic [9:0] phi,
                                                        input logic [9:0] seed);
    return signed'(12'(phi)) - signed'(12'(seed));
  endfunction

  // Saturation of the three signed results
  function automatic logic [9:0] saturate_z0(input logic [23:8] total);
    if (total[23:17] != {7{total[17]}}) begin
      return total[23] ? 10'h200 : 10'h1FF;
    end
    return total[17:8];
  endfunction

  function automatic logic [5:0] saturate_dip(input logic [23:10] total);
    if (total[23:15] != {9{total[15]}}) begin
      return total[23] ? 6'h20 : 6'h1F;
    end
    return total[15:10];
  endfunction

  function automatic logic [7:0] saturate_curvature(input logic [12:0] value);
    if (value[12:7] != {6{value[7]}}) begin
      return value[12] ? 8'h80 : 8'h7F;
    end
    return value[7:0];
  endfunction

  // =========================================================================
  // Sequencer
  // =========================================================================
  // One lane is taken every second cycle, starting in the cycle that lane
  // 0's track_load is seen.
  logic        busy;
  logic        second_cycle;
  logic [2:0]  lane;
  logic        take;
  logic [7:0]  fit_event;
  logic [6:0]  stage_valid;

  assign take = (track_load & ~busy) | (busy & ~second_cycle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      second_cycle <= 1'b0;
      lane         <= '0;
    end else if (take) begin
      busy         <= 1'b1;
      second_cycle <= 1'b1;
    end else if (second_cycle) begin
      second_cycle <= 1'b0;
      if (lane == LAST_LANE) begin
        busy <= 1'b0;
        lane <= '0;
      end else begin
        lane <= lane + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_event <= '0;
    end else if (track_load && !busy) begin
      fit_event <= track_event;
    end
  end

  // stage_valid[n] is high in the cycle after a lane's edge n
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:0], take};
    end
  end

  // =========================================================================
  // Stage 0: track selection
  // =========================================================================
  // peak_dip is not used by the fit
  /* verilator lint_off UNUSEDSIGNAL */
  track_t       selected;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]   selected_hits;
  logic [5:0]   selected_address;

  assign selected = track_t'(tracks[lane]);

  // An empty track enters with no hits, so every field but z0_err is zero
  // without further masking.
  assign selected_hits    = selected.valid ? selected.hits : '0;
  assign selected_address = {selected_hits[8], selected_hits[7], selected_hits[5],
                             selected_hits[4], selected_hits[2], selected_hits[1]};

  logic         gated_clk_track;
  logic         s0_valid;
  logic [9:0]   s0_seed;
  logic [3:0]   s0_curvature;
  logic [9:0]   s0_hits;
  logic [5:0]   s0_address;
  logic [5:0][9:0] s0_stereo_phi;
  logic [9:0]   s0_a1_phi;
  logic [9:0]   s0_a4_phi;
  logic [9:0]   s0_other_phi;
  logic         s0_other_hit;

  ztf_clock_gate u_gate_track (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_track)
  );

  // The seed's own axial layer is left out of the curvature: A7 for even
  // lanes, A10 for odd lanes.
  always_ff @(posedge gated_clk_track or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid      <= 1'b0;
      s0_seed       <= '0;
      s0_curvature  <= '0;
      s0_hits       <= '0;
      s0_address    <= '0;
      s0_stereo_phi <= '0;
      s0_a1_phi     <= '0;
      s0_a4_phi     <= '0;
      s0_other_phi  <= '0;
      s0_other_hit  <= 1'b0;
    end else begin
      s0_valid      <= selected.valid;
      s0_seed       <= selected.seed_phi;
      s0_curvature  <= selected.peak_curvature;
      s0_hits       <= selected_hits;
      s0_address    <= selected_address;
      s0_stereo_phi[0] <= selected.phi[1];
      s0_stereo_phi[1] <= selected.phi[2];
      s0_stereo_phi[2] <= selected.phi[4];
      s0_stereo_phi[3] <= selected.phi[5];
      s0_stereo_phi[4] <= selected.phi[7];
      s0_stereo_phi[5] <= selected.phi[8];
      s0_a1_phi     <= selected.phi[0];
      s0_a4_phi     <= selected.phi[3];
      s0_other_phi  <= lane[0] ? selected.phi[6] : selected.phi[9];
      s0_other_hit  <= lane[0] ? selected_hits[6] : selected_hits[9];
    end
  end

  // =========================================================================
  // Coefficient memories
  // =========================================================================
  // CF0 is read at a lane's edge 0 and CF1 at edge 1, so each macro has a
  // free cycle between fit reads and each read register holds the fit's
  // word for exactly the cycle in which it is used. An APB access goes to a
  // macro only in a cycle without a fit read on that macro.
  logic        coef_active;
  logic [2:0]  coef_stage;
  logic        issue_cf0;
  logic        issue_cf1;
  logic        fit_read_cf1;

  assign fit_read_cf1 = stage_valid[0];
  assign coef_active  = |coef_stage | coef_done;
  assign issue_cf0    = coef_request & ~coef_active & ~coef_address[1] & ~take;
  assign issue_cf1    = coef_request & ~coef_active &  coef_address[1] & ~fit_read_cf1;

  // ------------------------------------------------------ macro inputs
  // Synchronous reset only, to keep an asynchronous reset edge out of the
  // macros' hold window.
  logic        cf0_enable;
  logic        cf0_write;
  logic [5:0]  cf0_address;
  logic        cf1_enable;
  logic        cf1_write;
  logic [5:0]  cf1_address;
  logic [31:0] coef_data;
  logic        mask_high;
  logic        mask_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cf0_enable  <= 1'b0;
      cf0_write   <= 1'b0;
      cf0_address <= '0;
      cf1_enable  <= 1'b0;
      cf1_write   <= 1'b0;
      cf1_address <= '0;
    end else begin
      cf0_enable  <= take | issue_cf0;
      cf0_write   <= issue_cf0 & coef_write;
      cf0_address <= take ? selected_address : coef_address[7:2];
      cf1_enable  <= fit_read_cf1 | issue_cf1;
      cf1_write   <= issue_cf1 & coef_write;
      cf1_address <= fit_read_cf1 ? s0_address : coef_address[7:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_data <= '0;
      mask_high <= 1'b0;
      mask_low  <= 1'b0;
    end else if (issue_cf0 || issue_cf1) begin
      coef_data <= coef_wdata;
      mask_high <= coef_address[0];
      mask_low  <= ~coef_address[0];
    end
  end

  // ------------------------------------------------------------- macros
  logic [63:0] cf0_read;
  logic [63:0] cf1_read;

  ztf_sram_1p_64x64 u_cf0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (cf0_enable),
    .write      (cf0_write),
    .address    (cf0_address),
    .write_data ({coef_data, coef_data}),
    .write_mask ({{32{mask_high}}, {32{mask_low}}}),
    .read_data  (cf0_read)
  );

  ztf_sram_1p_64x64 u_cf1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (cf1_enable),
    .write      (cf1_write),
    .address    (cf1_address),
    .write_data ({coef_data, coef_data}),
    .write_mask ({{32{mask_high}}, {32{mask_low}}}),
    .read_data  (cf1_read)
  );

  // ----------------------------------------------------- read registers
  logic        cf0_capture;
  logic        cf1_capture;
  logic        gated_clk_cf0;
  logic        gated_clk_cf1;
  logic [63:0] cf0_word;
  logic [63:0] cf1_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cf0_capture <= 1'b0;
      cf1_capture <= 1'b0;
    end else begin
      cf0_capture <= cf0_enable & ~cf0_write;
      cf1_capture <= cf1_enable & ~cf1_write;
    end
  end

  ztf_clock_gate u_gate_cf0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (cf0_capture),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_cf0)
  );

  ztf_clock_gate u_gate_cf1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (cf1_capture),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_cf1)
  );

  always_ff @(posedge gated_clk_cf0 or negedge rst_n) begin
    if (!rst_n) begin
      cf0_word <= '0;
    end else begin
      cf0_word <= cf0_read;
    end
  end

  always_ff @(posedge gated_clk_cf1 or negedge rst_n) begin
    if (!rst_n) begin
      cf1_word <= '0;
    end else begin
      cf1_word <= cf1_read;
    end
  end

  // ------------------------------------------------------ access return
  logic        gated_clk_coef;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_stage <= '0;
      coef_done  <= 1'b0;
    end else begin
      coef_stage <= {coef_stage[1:0], issue_cf0 | issue_cf1};
      coef_done  <= coef_stage[2];
    end
  end

  ztf_clock_gate u_gate_coef (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (coef_stage[2]),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_coef)
  );

  // The requester holds coef_address until coef_done.
  always_ff @(posedge gated_clk_coef or negedge rst_n) begin
    if (!rst_n) begin
      coef_rdata <= '0;
    end else begin
      case (coef_address[1:0])
        2'd0:    coef_rdata <= cf0_word[31:0];
        2'd1:    coef_rdata <= cf0_word[63:32];
        2'd2:    coef_rdata <= cf1_word[31:0];
        default: coef_rdata <= cf1_word[63:32];
      endcase
    end
  end

  // =========================================================================
  // Stage 2: stereo residuals and axial deflections
  // =========================================================================
  logic            gated_clk_residual;
  logic            s2_valid;
  logic [9:0]      s2_hits;
  logic [5:0][11:0] s2_y;
  logic [10:0]     s2_a1;
  logic [10:0]     s2_a4;
  logic [10:0]     s2_other;
  logic [1:0]      s2_count;

  ztf_clock_gate u_gate_residual (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (stage_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_residual)
  );

  // The peak bin enters as pc - 8, which is pc with its top bit inverted.
  logic signed [3:0] curvature_offset;

  assign curvature_offset = signed'({~s0_curvature[3], s0_curvature[2:0]});

  always_ff @(posedge gated_clk_residual or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_hits  <= '0;
      s2_y     <= '0;
      s2_a1    <= '0;
      s2_a4    <= '0;
      s2_other <= '0;
      s2_count <= '0;
    end else begin
      s2_valid <= s0_valid;
      s2_hits  <= s0_hits;
      for (int j = 0; j < 6; j++) begin
        if (s0_address[j]) begin
          s2_y[j] <= phi_difference(s0_stereo_phi[j], s0_seed)
                   - (12'(curvature_offset) << stereo_shift(j));
        end else begin
          s2_y[j] <= '0;
        end
      end
      s2_a1    <= s0_hits[0] ? 11'(phi_difference(s0_a1_phi, s0_seed)) : '0;
      s2_a4    <= s0_hits[3] ? 11'(phi_difference(s0_a4_phi, s0_seed)) : '0;
      s2_other <= s0_other_hit ? 11'(phi_difference(s0_other_phi, s0_seed)) : '0;
      s2_count <= 2'(s0_hits[0]) + 2'(s0_hits[3]) + 2'(s0_other_hit);
    end
  end

  // =========================================================================
  // Stages 3 to 5: products and curvature
  // =========================================================================
  // These registers load in both cycles of a lane's slot. The products run
  // z0 first and dip second through the same multipliers, and the curvature
  // registers simply load the same value twice.
  logic            gated_clk_product;
  logic [5:0][9:0] coefficient;
  logic [23:0]     dot_sum;
  logic [23:0]     dot_carry;

  ztf_clock_gate u_gate_product (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (|stage_valid[5:2]),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_product)
  );

  // The coefficient select is stage_valid[3] taken again behind the product
  // gate, so that it shares its clock path with the product registers that
  // its sixty multiplexers feed, and drives nothing else. It equals
  // stage_valid[3] in every cycle in which the gate's enable is high, which
  // are the only cycles whose products are loaded: after a cycle with the
  // enable high it took stage_valid[2] at the edge, as stage_valid[3] did;
  // after a cycle with the enable low, stage_valid[3] is low, and the last
  // value taken was a low stage_valid[2] (a high one raises stage_valid[3]
  // and so the enable in the cycle after), or the reset value. The
  // assertion below checks this in every simulation of the RTL.
  logic coefficient_select;

  always_ff @(posedge gated_clk_product or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_select <= 1'b0;
    end else begin
      coefficient_select <= stage_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && (|stage_valid[5:2])) begin
      assert (coefficient_select == stage_valid[3])
        else $error("fitter: coefficient_select differs from stage_valid[3] while the product gate is enabled");
    end
  end

  for (genvar j = 0; j < 6; j++) begin : gen_coefficient
    assign coefficient[j] = coefficient_select ? cf1_word[10*j+9:10*j] : cf0_word[10*j+9:10*j];
  end

  ztf_fit_dot u_dot (
    .operand     (s2_y),
    .coefficient (coefficient),
    .sum         (dot_sum),
    .carry       (dot_carry)
  );

  // ------------------------------------------------- product registers
  logic [23:0]        s3_sum;
  logic [23:0]        s3_carry;
  logic [11:0]        s4_high;
  logic [4:0]         s4_low;
  // ---------------------------------------------- curvature registers
  logic signed [13:0] s3_deflection;
  logic [1:0]         s3_count;
  logic signed [13:0] s4_deflection;
  logic signed [12:0] s4_fifth;
  logic [1:0]         s4_count;
  logic [7:0]         s5_curvature;
  logic signed [16:0] deflection_times_five;
  logic signed [14:0] deflection_times_21;
  logic signed [12:0] curvature_scaled;

  assign deflection_times_five = (17'(s3_deflection) <<< 2) + 17'(s3_deflection);
  assign deflection_times_21   = 15'(s4_deflection) + 15'(s4_fifth);

  // (21 v) >>> 6 equals (v + (5 v >>> 4)) >>> 2, which keeps both adders
  // near 15 bits.
  always_comb begin
    case (s4_count)
      2'd0:    curvature_scaled = '0;
      2'd1:    curvature_scaled = 13'(s4_deflection);
      2'd2:    curvature_scaled = 13'(s4_deflection >>> 1);
      default: curvature_scaled = 13'(deflection_times_21 >>> 2);
    endcase
  end

  always_ff @(posedge gated_clk_product or negedge rst_n) begin
    if (!rst_n) begin
      s3_sum        <= '0;
      s3_carry      <= '0;
      s4_high       <= '0;
      s4_low        <= '0;
      s3_deflection <= '0;
      s3_count      <= '0;
      s4_deflection <= '0;
      s4_fifth      <= '0;
      s4_count      <= '0;
      s5_curvature  <= '0;
    end else begin
      s3_sum        <= dot_sum;
      s3_carry      <= dot_carry;
      s4_high       <= s3_sum[23:12] + s3_carry[23:12];
      s4_low        <= 5'((13'(s3_sum[11:0]) + 13'(s3_carry[11:0])) >> 8);
      s3_deflection <= 14'(signed'(s2_a1)) + (14'(signed'(s2_a4)) <<< 1)
                     + (14'(signed'(s2_other)) <<< 2);
      s3_count      <= s2_count;
      s4_deflection <= s3_deflection;
      s4_fifth      <= 13'(deflection_times_five >>> 4);
      s4_count      <= s3_count;
      s5_curvature  <= saturate_curvature(curvature_scaled);
    end
  end

  // ------------------------------------------------------- final adder
  logic [23:8] product_total;

  assign product_total = {s4_high + 12'(s4_low[4]), s4_low[3:0]};

  // =========================================================================
  // Stages 3 to 6: field registers and result
  // =========================================================================
  logic        gated_clk_error;
  logic        gated_clk_hits;
  logic        gated_clk_z0;
  logic        gated_clk_result;
  logic [3:0]  s3_error;
  logic [9:0]  s4_hits;
  logic [3:0]  s5_error;
  logic [9:0]  s5_z0;
  logic [2:0]  next_lane;

  ztf_clock_gate u_gate_error (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (stage_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_error)
  );

  ztf_clock_gate u_gate_hits (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (stage_valid[3]),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_hits)
  );

  ztf_clock_gate u_gate_z0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (stage_valid[4]),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_z0)
  );

  ztf_clock_gate u_gate_result (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (stage_valid[5]),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_result)
  );

  // CF0 may be reloaded by an APB read in the next cycle, so z0_err is
  // taken at edge 3 only.
  always_ff @(posedge gated_clk_error or negedge rst_n) begin
    if (!rst_n) begin
      s3_error <= '0;
    end else begin
      s3_error <= s2_valid ? cf0_word[63:60] : '0;
    end
  end

  always_ff @(posedge gated_clk_hits or negedge rst_n) begin
    if (!rst_n) begin
      s4_hits <= '0;
    end else begin
      s4_hits <= s2_hits;
    end
  end

  always_ff @(posedge gated_clk_z0 or negedge rst_n) begin
    if (!rst_n) begin
      s5_error <= '0;
      s5_z0    <= '0;
    end else begin
      s5_error <= s3_error;
      s5_z0    <= saturate_z0(product_total);
    end
  end

  always_ff @(posedge gated_clk_result or negedge rst_n) begin
    if (!rst_n) begin
      result      <= '0;
      result_lane <= '0;
      result_last <= 1'b0;
      next_lane   <= '0;
    end else begin
      result      <= {s4_hits, s5_error, saturate_dip(product_total[23:10]), s5_curvature, s5_z0};
      result_lane <= next_lane;
      result_last <= (next_lane == LAST_LANE);
      next_lane   <= (next_lane == LAST_LANE) ? '0 : next_lane + 3'd1;
    end
  end

  assign result_valid = stage_valid[6];
  assign result_event = fit_event;

endmodule
