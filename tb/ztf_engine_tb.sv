// ===========================================================================
// ztf_engine_tb.sv
// Self-checking top-level testbench of the engine
// ===========================================================================

`timescale 1ns/1ps

module ztf_engine_tb;

  // =========================================================================
  // Constants
  // =========================================================================
  // ------------------------------------------------------------- schedule
  localparam int LATENCY       = 88;
  localparam int FRAME_SPACING = 24;
  localparam int BEATS         = 18;
  localparam int EVENTS        = 192;
  // the first 80 events leave coefficient entries unused, which the
  // reset-phase and coefficient runs may change while traffic runs
  localparam int SPARE_EVENTS  = 80;
  localparam int RESULT_BITS   = 38;
  localparam int QUEUE_DEPTH   = 4;
  localparam int WINDOW        = 8;

  // ------------------------------------------------------------ registers
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_STATUS       = 12'h004;
  localparam logic [11:0] ADDR_FRAME_ERRORS = 12'h008;
  localparam logic [11:0] ADDR_OFFSET       = 12'h00C;
  localparam logic [11:0] ADDR_Z0_WINDOW    = 12'h010;
  localparam logic [11:0] ADDR_CURV_CUTS    = 12'h014;
  localparam logic [11:0] ADDR_MIN_HITS     = 12'h018;
  localparam logic [11:0] ADDR_COEF         = 12'h400;

  localparam logic [31:0] RESET_OFFSET    = 32'h0000_0007;
  localparam logic [31:0] RESET_Z0_WINDOW = 32'h0064_039C;
  localparam logic [31:0] RESET_CURV_CUTS = 32'h0000_3010;
  localparam logic [31:0] RESET_MIN_HITS  = 32'h0000_0005;

  localparam logic [31:0] MASK_Z0_WINDOW = 32'h03FF_03FF;
  localparam logic [31:0] MASK_CURV_CUTS = 32'h0000_7F7F;
  localparam logic [31:0] MASK_MIN_HITS  = 32'h0000_000F;

  localparam logic [15:0] ID_UPPER = 16'h5A54;
  localparam logic [7:0]  ID_VERSION = 8'h01;
  localparam logic [7:0]  HEADER_MARK = 8'hA5;

  // ------------------------------------------------------ record geometry
  function automatic int record_bits(input int lanes);
    return RESULT_BITS * lanes + 12;
  endfunction

  function automatic int fit_words(input int lanes);
    return (record_bits(lanes) + 31) / 32;
  endfunction

  function automatic int words_per_event(input int lanes);
    return 5 + fit_words(lanes);
  endfunction

  function automatic int offset_max(input int lanes);
    return (lanes <= 6) ? 224 : 96;
  endfunction

  function automatic logic [7:0] clamp_offset(input logic [31:0] written, input int lanes);
    int value;
    value = int'(written[7:0]);
    if (value < 7)
      value = 7;
    if (value > offset_max(lanes))
      value = offset_max(lanes);
    return 8'(value);
  endfunction

  // ------------------------------------------------------- result fields
  // stereo superlayers U2, V3, U5, V6, U8, V9 give address bits 0 to 5
  function automatic logic [5:0] coefficient_address(input logic [9:0] hit_map);
    return {hit_map[8], hit_map[7], hit_map[5], hit_map[4], hit_map[2], hit_map[1]};
  endfunction

  function automatic logic [11:0] coefficient_offset(input int entry, input int word);
    return ADDR_COEF + 12'(16 * entry + 4 * word);
  endfunction

  // =========================================================================
  // Design
  // =========================================================================
  logic          clk;
  logic          rst_n;
  logic [111:0]  seg_data;
  logic          seg_frame;
  logic          trig_valid;
  logic [3:0]    trig_bits;
  logic          acc_valid;
  logic          acc_ready;
  logic [31:0]   rd_data;
  logic          rd_valid;
  logic          rd_last;
  logic          rd_ready;
  logic          pclk;
  logic          presetn;
  logic [11:0]   apb_paddr;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          scan_en;
  logic          test_mode;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;

  ztf_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .seg_data    (seg_data),
    .seg_frame   (seg_frame),
    .trig_valid  (trig_valid),
    .trig_bits   (trig_bits),
    .acc_valid   (acc_valid),
    .acc_ready   (acc_ready),
    .rd_data     (rd_data),
    .rd_valid    (rd_valid),
    .rd_last     (rd_last),
    .rd_ready    (rd_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // =========================================================================
  // Run state
  // =========================================================================
  string   test_name;
  real     clk_period;
  real     pclk_period;
  int      seed;
  int      errors;
  longint  cycle;
  longint  pclk_cycle;
  real     clk_rise_time;
  real     clk_measured_period;
  real     pclk_rise_time;

  localparam int ERROR_PRINT_LIMIT = 40;
  localparam int ERROR_STOP_LIMIT  = 400;
  localparam int APB_WAIT_LIMIT    = 64;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("BENCH FAIL cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
  endfunction

  function automatic void finish_run();
    $display("bench: %0d events, %0d triggers, %0d records, %0d words, %0d frame errors",
             event_count, trigger_count, records_done, words_taken, frame_errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  endfunction

  function automatic logic [111:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // =========================================================================
  // Test inputs
  // =========================================================================
  logic [111:0]  events_mem     [EVENTS * BEATS];
  logic [127:0]  coef_lines     [64];
  logic [319:0]  expect_default [EVENTS];
  logic [319:0]  expect_alt     [EVENTS];
  logic [31:0]   config_alt     [3];
  logic [31:0]   coef_model     [256];
  logic [3:0]    z0_error_table [64];

  int  lanes;
  int  words_event;
  int  fit_word_count;
  int  offset_limit;

  // =========================================================================
  // Engine reference
  // =========================================================================
  typedef struct {
    longint      due;
    logic [7:0]  number;
    logic [3:0]  bits;
  } trigger_t;

  trigger_t      triggers [$];
  longint        frame_edges [$];
  logic [143:0]  mask_table [256];
  logic [319:0]  record_table [256];

  bit            checking;
  logic [2:0]    rst_samples;
  longint        active_from;
  real           engine_out_time;
  bit            engine_out_known;
  real           engine_enter_time;
  longint        engine_entries;
  real           rst_fall_time;

  longint        event_count;
  longint        completed;
  logic [7:0]    newest;
  bit            frame_seen;
  longint        last_frame;
  bit            collecting;
  int            collect_event;
  logic [7:0]    collect_number;
  logic [143:0]  collect_mask;
  int            frame_errors;

  int            pending;
  logic [31:0]   expect_word  [$];
  bit            expect_check [$];
  bit            expect_last  [$];
  longint        words_taken;
  longint        records_done;
  bit            accepted_previous;
  bit            ready_previous;
  bit            sent_previous;
  longint        records_before;
  int            record_position;
  bit            held;
  logic [31:0]   held_data;
  logic          held_last;
  longint        accepts_taken;
  longint        last_accept_edge;

  logic [7:0]    reg_offset;
  bit            use_alt_config;
  bit            offset_unsettled;

  int            tag_event;
  int            tag_beat;
  int            ready_percent;

  longint        trigger_count;
  longint        first_trigger;
  longint        last_trigger;
  longint        latency_max;

  bit            status_window;
  int            window_pending_low;
  int            window_pending_high;

  function automatic void clear_engine_model();
    triggers.delete();
    frame_edges.delete();
    expect_word.delete();
    expect_check.delete();
    expect_last.delete();
    event_count = 0;
    completed = 0;
    newest = 8'd0;
    frame_seen = 0;
    collecting = 0;
    frame_errors = 0;
    pending = 0;
    accepted_previous = 0;
    ready_previous = 0;
    sent_previous = 0;
    record_position = 0;
    held = 0;
    reg_offset = RESET_OFFSET[7:0];
    use_alt_config = 0;
  endfunction

  // Track results of one test event as the fitter gives them now.
  function automatic logic [319:0] lane_results(input int index);
    logic [319:0] line;
    logic [319:0] results;
    logic [37:0]  result;
    line = use_alt_config ? expect_alt[index] : expect_default[index];
    results = '0;
    for (int lane = 0; lane < lanes; lane++) begin
      result = line[RESULT_BITS * lane +: RESULT_BITS];
      // an empty track stays zero, every other track carries its entry's z0 error class
      if (result != '0)
        result[27:24] = z0_error_table[coefficient_address(result[37:28])];
      results[RESULT_BITS * lane +: RESULT_BITS] = result;
    end
    return results;
  endfunction

  function automatic logic [3:0] trigger_expected(input int index);
    logic [319:0] line;
    line = use_alt_config ? expect_alt[index] : expect_default[index];
    return line[RESULT_BITS * lanes +: 4];
  endfunction

  // ----------------------------------------------------------- framing
  function automatic void take_frames(input bit active);
    int beat;

    if (active && seg_frame) begin
      if (!frame_seen || cycle - last_frame >= FRAME_SPACING) begin
        trigger_t entry;
        logic [319:0] record;

        if (tag_event < 0 || tag_beat != 0)
          fail("testbench stimulus: accepted frame is not beat 0 of a test event");
        frame_seen = 1;
        last_frame = cycle;
        collecting = 1;
        collect_event = tag_event;
        collect_number = event_count[7:0];
        collect_mask = '0;
        event_count++;

        entry.due = cycle + LATENCY;
        entry.number = collect_number;
        entry.bits = (tag_event >= 0) ? trigger_expected(tag_event) : 4'd0;
        triggers.push_back(entry);
        frame_edges.push_back(cycle);

        record = (tag_event >= 0) ? lane_results(tag_event) : '0;
        record[RESULT_BITS * lanes +: 4] = entry.bits;
        record[RESULT_BITS * lanes + 4 +: 8] = collect_number;
        record_table[collect_number] = record;
      end else if (frame_errors < 16'hFFFF) begin
        frame_errors++;
      end
    end

    if (active && collecting) begin
      beat = int'(cycle - last_frame);
      if (tag_event != collect_event || tag_beat != beat)
        fail($sformatf("testbench stimulus: beat %0d of event %0d not driven in order", beat, collect_event));
      for (int slot = 0; slot < 8; slot++)
        collect_mask[8 * beat + slot] = seg_data[14 * slot + 13];
      if (beat == BEATS - 1) begin
        mask_table[collect_number] = collect_mask;
        collecting = 0;
      end
    end
  endfunction

  // ---------------------------------------------------------- triggers
  function automatic void check_trigger();
    if (triggers.size() > 0 && triggers[0].due == cycle) begin
      trigger_t entry;
      entry = triggers.pop_front();
      if (trig_valid !== 1'b1)
        fail($sformatf("trig_valid low at the edge due for event %0d", entry.number));
      else if (trig_bits !== entry.bits)
        fail($sformatf("event %0d trig_bits %b, expected %b", entry.number, trig_bits, entry.bits));
      completed++;
      newest = entry.number;
    end else begin
      if (trig_valid !== 1'b0)
        fail("trig_valid high with no event due");
      if (trig_bits !== 4'd0)
        fail($sformatf("trig_bits %b while trig_valid is not due", trig_bits));
    end

    // measured at the pins for the figures
    if (trig_valid === 1'b1) begin
      if (frame_edges.size() > 0) begin
        longint latency;
        latency = cycle - frame_edges.pop_front();
        if (latency > latency_max)
          latency_max = latency;
      end
      if (trigger_count == 0)
        first_trigger = cycle;
      last_trigger = cycle;
      trigger_count++;
    end
  endfunction

  // ----------------------------------------------------------- accepts
  function automatic void push_word(input logic [31:0] word, input bit check, input bit last);
    expect_word.push_back(word);
    expect_check.push_back(check);
    expect_last.push_back(last);
  endfunction

  function automatic void take_accept();
    logic [7:0]    last_complete;
    logic [7:0]    first;
    logic [7:0]    stale;
    logic [7:0]    number;
    logic [143:0]  mask;
    logic [319:0]  record;
    longint        oldest;

    if (offset_unsettled)
      fail("testbench sequence: accept while an OFFSET write is in flight");
    last_complete = (completed > 0) ? newest : 8'hFF;
    first = last_complete - reg_offset;
    oldest = completed - 1 - longint'(reg_offset);
    for (int i = 0; i < WINDOW; i++)
      stale[i] = (completed == 0) || (oldest + i < 0);

    push_word({HEADER_MARK, stale, first, reg_offset}, 1'b1, 1'b0);
    for (int i = 0; i < WINDOW; i++) begin
      number = first + 8'(i);
      mask = mask_table[number];
      record = record_table[number];
      for (int m = 0; m < 5; m++)
        push_word(32'(mask >> (32 * m)), !stale[i], 1'b0);
      for (int m = 0; m < fit_word_count; m++)
        push_word(record[32 * m +: 32], !stale[i], (i == WINDOW - 1) && (m == fit_word_count - 1));
    end

    pending++;
    accepts_taken++;
    last_accept_edge = cycle;
  endfunction

  // ----------------------------------------------------------- readout
  function automatic void check_readout();
    if (held) begin
      if (rd_valid !== 1'b1)
        fail("rd_valid dropped while rd_ready was low");
      else if (rd_data !== held_data || rd_last !== held_last)
        fail($sformatf("word changed from %h to %h while rd_ready was low", held_data, rd_data));
    end
    held = 0;

    if (rd_valid === 1'b1) begin
      if (expect_word.size() == 0) begin
        fail($sformatf("rd_valid with word %h and no record pending", rd_data));
      end else begin
        if (expect_check[0] && rd_data !== expect_word[0])
          fail($sformatf("record %0d word %0d is %h, expected %h",
                         records_done, record_position, rd_data, expect_word[0]));
        if (rd_last !== expect_last[0])
          fail($sformatf("record %0d word %0d rd_last %b, expected %b",
                         records_done, record_position, rd_last, expect_last[0]));
        if (rd_ready === 1'b1) begin
          record_position++;
          words_taken++;
          if (expect_last[0]) begin
            pending--;
            records_done++;
            record_position = 0;
          end
          void'(expect_word.pop_front());
          void'(expect_check.pop_front());
          void'(expect_last.pop_front());
        end else begin
          held = 1;
          held_data = rd_data;
          held_last = rd_last;
        end
      end
    end else if (rd_last !== 1'b0) begin
      fail("rd_last high while rd_valid is low");
    end
  endfunction

  // =========================================================================
  // Engine clock monitor
  // =========================================================================
  // rst_n pulse width
  always @(negedge rst_n)
    rst_fall_time = $realtime;

  always @(posedge rst_n)
    if ($realtime > 0.0 && $realtime - rst_fall_time < 60.0)
      fail($sformatf("testbench stimulus: rst_n low for %0.3f ns", $realtime - rst_fall_time));

  // clk-domain outputs change only at a rising clk edge
  always @(trig_valid or trig_bits or acc_ready or rd_data or rd_valid or rd_last)
    if ($realtime > 0.0 && $realtime != clk_rise_time)
      fail($sformatf("clk-domain output changed %0.3f ns after a rising clk edge", $realtime - clk_rise_time));

  always @(posedge clk) begin
    bit active;
    bit ready_expected;
    bit outputs_reset;
    bit inputs_lost;

    cycle = cycle + 1;
    if (clk_rise_time > 0.0)
      clk_measured_period = $realtime - clk_rise_time;
    clk_rise_time = $realtime;

    // reset edges from the rst_n samples of the last four edges
    outputs_reset = !rst_samples[1] || !rst_samples[2];
    rst_samples = {rst_samples[1:0], rst_n};
    inputs_lost = !rst_samples[1] || !rst_samples[2];
    if (!rst_samples[0])
      engine_out_known = 0;
    if (!rst_samples[1] && rst_samples[2]) begin
      engine_enter_time = $realtime;
      engine_entries++;
    end
    if (rst_samples[1] && !rst_samples[2]) begin
      engine_out_time = $realtime;
      engine_out_known = 1;
      active_from = cycle + 1;
    end

    // E0 + 1 is checked against a running engine, E0 + 2 to E1 + 2 against a cleared one
    if (outputs_reset) begin
      clear_engine_model();
      checking = 1;
    end
    active = checking && !inputs_lost && (cycle >= active_from);

    if (checking) begin
      check_trigger();

      // acc_ready counts the accept that may be taken in the previous cycle
      // as taken, and sees a real accept or a finished record one cycle later
      ready_expected = !outputs_reset && (cycle > active_from)
                       && (pending - int'(accepted_previous) + int'(sent_previous) + int'(ready_previous) < QUEUE_DEPTH);
      if (acc_ready !== ready_expected)
        fail($sformatf("acc_ready %b, expected %b with %0d accepts pending", acc_ready, ready_expected, pending));
      accepted_previous = 0;
      if (active && acc_valid && acc_ready) begin
        take_accept();
        accepted_previous = 1;
      end
      ready_previous = (acc_ready === 1'b1);

      records_before = records_done;
      check_readout();
      sent_previous = (records_done != records_before);
      take_frames(active);

      if (status_window) begin
        if (pending < window_pending_low)
          window_pending_low = pending;
        if (pending > window_pending_high)
          window_pending_high = pending;
      end
    end

    if (errors > ERROR_STOP_LIMIT)
      finish_run();
  end

  // =========================================================================
  // Stimulus: segment bus, accepts, readout ready
  // =========================================================================
  bit events_stop;
  bit events_finish;

  task automatic drive_beat(input bit frame, input logic [111:0] data, input int index, input int beat);
    @(negedge clk);
    if (events_stop)
      return;
    seg_frame = frame;
    seg_data = data;
    tag_event = index;
    tag_beat = beat;
  endtask

  // One event and the idle cycles after it; frames[k] raises seg_frame in cycle k.
  task automatic send_event(input int index, input int spacing = FRAME_SPACING, input logic [31:0] frames = 32'h1);
    for (int k = 0; k < spacing; k++) begin
      if (events_stop)
        return;
      if (k < BEATS)
        drive_beat(frames[k], events_mem[index * BEATS + k], index, k);
      else
        drive_beat(frames[k], random_beat(), -1, -1);
    end
  endtask

  task automatic send_events(input int first, input int count, input int spacing = FRAME_SPACING,
                             input int population = EVENTS);
    for (int k = 0; k < count; k++) begin
      if (events_stop || events_finish)
        return;
      send_event((first + k) % population, spacing);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Returns at the falling edge after edge number `edge_number`.
  task automatic wait_edge(input longint edge_number);
    while (cycle < edge_number)
      @(negedge clk);
  endtask

  task automatic wait_completed(input longint count);
    longint start;
    start = cycle;
    while (completed < count) begin
      @(negedge clk);
      if (cycle - start > 40000) begin
        fail($sformatf("timeout waiting for %0d events to complete", count));
        return;
      end
    end
  endtask

  // Offer acc_valid until `count` more accepts are taken.
  task automatic accept(input int count = 1);
    longint target;
    longint start;
    target = accepts_taken + count;
    start = cycle;
    @(negedge clk);
    acc_valid = 1;
    while (accepts_taken < target) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail("timeout waiting for an accept to be taken");
        break;
      end
    end
    acc_valid = 0;
  endtask

  // Offer acc_valid for edge `edge_number` only, which must take it.
  task automatic accept_at(input longint edge_number);
    wait_edge(edge_number - 1);
    acc_valid = 1;
    @(negedge clk);
    acc_valid = 0;
    if (last_accept_edge != edge_number)
      fail($sformatf("accept offered at edge %0d was not taken", edge_number));
  endtask

  task automatic wait_pending_below(input int count);
    longint start;
    start = cycle;
    while (pending >= count) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail("timeout waiting for records to stream");
        return;
      end
    end
  endtask

  always @(negedge clk)
    rd_ready = ($urandom_range(99) < ready_percent);

  // Wait for every event and record in flight, then for idle outputs.
  task automatic drain();
    longint start;
    ready_percent = 100;
    start = cycle;
    while (triggers.size() > 0 || collecting || pending > 0 || expect_word.size() > 0) begin
      @(negedge clk);
      if (cycle - start > 8000) begin
        fail($sformatf("drain timeout: %0d triggers and %0d records outstanding", triggers.size(), pending));
        return;
      end
    end
    wait_cycles(40);
  endtask

  // =========================================================================
  // APB
  // =========================================================================
  bit           apb_done;
  bit           apb_busy;
  bit           apb_abandoned;
  longint       apb_access_count;
  logic [31:0]  apb_rdata;
  bit           apb_error;
  real          apb_start_time;
  real          apb_end_time;
  logic [2:0]   presetn_samples;
  bit           apb_checking;
  longint       apb_quiet_until;
  longint       apb_ready_count;

  // APB outputs change only at a rising pclk edge
  always @(apb_prdata or apb_pready or apb_pslverr)
    if ($realtime > 0.0 && $realtime != pclk_rise_time)
      fail($sformatf("APB output changed %0.3f ns after a rising pclk edge", $realtime - pclk_rise_time));

  always @(posedge pclk) begin
    bit outputs_reset;

    pclk_cycle = pclk_cycle + 1;
    pclk_rise_time = $realtime;

    // outputs seen at edges P0 + 2 to P1 + 2 come from a cleared interface,
    // which starts no access in the 15 cycles after P1 + 1
    outputs_reset = !presetn_samples[1] || !presetn_samples[2];
    presetn_samples = {presetn_samples[1:0], presetn};
    if (presetn_samples[0] && !presetn_samples[1])
      apb_quiet_until = pclk_cycle + 17;
    if (outputs_reset) begin
      apb_checking = 1;
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'd0)
        fail($sformatf("APB outputs not low during APB reset: pready %b pslverr %b prdata %h",
                       apb_pready, apb_pslverr, apb_prdata));
    end else if (apb_checking && pclk_cycle <= apb_quiet_until && apb_pready !== 1'b0) begin
      fail("apb_pready high within 15 pclk cycles after an APB reset");
    end

    if (apb_pready === 1'b1)
      apb_ready_count++;
    if (apb_psel && apb_penable && apb_pready === 1'b1 && !apb_done) begin
      apb_done = 1;
      apb_rdata = apb_prdata;
      apb_error = apb_pslverr;
      apb_end_time = $realtime;
    end
  end

  task automatic apb_idle();
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 1'($urandom);
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error);
    int waits;
    @(negedge pclk);
    apb_done = 0;
    apb_abandoned = 0;
    apb_busy = 1;
    apb_access_count++;
    apb_start_time = pclk_rise_time + pclk_period;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : $urandom;
    @(negedge pclk);
    if (!apb_abandoned)
      apb_penable = 1;
    waits = 0;
    while (!apb_done && !apb_abandoned) begin
      @(negedge pclk);
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %h did not end", address));
        break;
      end
    end
    rdata = apb_rdata;
    error = apb_error;
    apb_busy = 0;
    apb_idle();
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    apb_access(1, address, data, rdata, error);
    if (error)
      fail($sformatf("APB write of %h to %h ended with PSLVERR", data, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(0, address, 32'd0, data, error);
    if (error)
      fail($sformatf("APB read of %h ended with PSLVERR", address));
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  task automatic apb_check_error(input bit write, input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] rdata;
    bit error;
    apb_access(write, address, data, rdata, error);
    if (!error)
      fail($sformatf("%s at %h ended without PSLVERR", what, address));
    else if (!write && rdata !== 32'd0)
      fail($sformatf("%s at %h with PSLVERR returned %h, expected 0", what, address, rdata));
  endtask

  // An access whose address, direction and write data are replaced before
  // pclk edge `edges` after its start and held until apb_pready. This breaks
  // the APB rule that they stay stable, to check that the interface acts on
  // the values of its first edge only.
  task automatic apb_access_moved(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  input bit moved_write, input logic [11:0] moved_address,
                                  input logic [31:0] moved_data, input int edges,
                                  output logic [31:0] rdata, output bit error);
    int waits;

    // setup phase
    @(negedge pclk);
    apb_done = 0;
    apb_abandoned = 0;
    apb_busy = 1;
    apb_access_count++;
    apb_start_time = pclk_rise_time + pclk_period;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;

    // access phase, then the bus replaced
    @(negedge pclk);
    apb_penable = 1;
    repeat (edges - 1) @(negedge pclk);
    if (apb_done)
      fail($sformatf("testbench sequence: access to %h ended before its bus changed", address));
    apb_pwrite = moved_write;
    apb_paddr = moved_address;
    apb_pwdata = moved_data;

    waits = 0;
    while (!apb_done) begin
      @(negedge pclk);
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %h with its bus changed did not end", address));
        break;
      end
    end
    rdata = apb_rdata;
    error = apb_error;
    apb_busy = 0;
    apb_idle();
  endtask

  // An access is served when it starts after edge P1 + 1 and more than 4 pclk
  // cycles after edge E1 + 1.
  function automatic bit apb_allowed(input real start_time);
    bit engine_ok;
    bit apb_ok;
    engine_ok = rst_n && engine_out_known && (start_time > engine_out_time + 4.0 * pclk_period);
    apb_ok = presetn && presetn_samples[0] && presetn_samples[1];
    return engine_ok && apb_ok;
  endfunction

  // Returns so that the next access starts at the first rising edge allowed after a reset.
  task automatic wait_apb_allowed();
    int count;
    count = 0;
    forever begin
      @(posedge pclk);
      #(0.1 * pclk_period);
      if (apb_allowed(pclk_rise_time + pclk_period))
        break;
      count++;
      if (count > 2000) begin
        fail("timeout waiting for the APB interface after a reset");
        break;
      end
    end
  endtask

  // ---------------------------------------------------------- registers
  task automatic set_offset(input logic [31:0] value);
    offset_unsettled = 1;
    reg_write(ADDR_OFFSET, value);
    reg_offset = clamp_offset(value, lanes);
    offset_unsettled = 0;
    reg_check(ADDR_OFFSET, {24'd0, reg_offset}, "OFFSET");
  endtask

  task automatic set_alt_config();
    reg_write(ADDR_Z0_WINDOW, config_alt[0] | ~MASK_Z0_WINDOW);
    reg_write(ADDR_CURV_CUTS, config_alt[1] | ~MASK_CURV_CUTS);
    reg_write(ADDR_MIN_HITS, config_alt[2] | ~MASK_MIN_HITS);
    reg_check(ADDR_Z0_WINDOW, config_alt[0], "Z0_WINDOW");
    reg_check(ADDR_CURV_CUTS, config_alt[1], "CURV_CUTS");
    reg_check(ADDR_MIN_HITS, config_alt[2], "MIN_HITS");
    use_alt_config = 1;
  endtask

  task automatic check_id();
    logic [31:0] data;
    reg_read(ADDR_ID, data);
    if (data[31:16] !== ID_UPPER || data[15:8] !== ID_VERSION)
      fail($sformatf("ID reads %h", data));
    if (lanes != 0 && data[7:0] !== 8'(lanes))
      fail($sformatf("ID lanes field %0d, expected %0d", data[7:0], lanes));
  endtask

  task automatic check_status();
    logic [31:0] expected;
    expected = {21'd0, 3'(pending), event_count[7:0]};
    reg_check(ADDR_STATUS, expected, "STATUS");
  endtask

  // STATUS read while events and records move: each field within its range over the access
  task automatic check_status_in_range();
    logic [31:0] data;
    longint count_low;
    longint count_high;
    longint number;
    logic [7:0] ahead;
    window_pending_low = pending;
    window_pending_high = pending;
    count_low = event_count;
    status_window = 1;
    reg_read(ADDR_STATUS, data);
    status_window = 0;
    count_high = event_count;
    ahead = data[7:0] - count_low[7:0];
    number = count_low + longint'(ahead);
    if (data[31:11] !== 21'd0 || number > count_high
        || int'(data[10:8]) < window_pending_low || int'(data[10:8]) > window_pending_high)
      fail($sformatf("STATUS reads %h, expected event %0d to %0d and %0d to %0d pending",
                     data, count_low, count_high, window_pending_low, window_pending_high));
  endtask

  task automatic check_reset_registers();
    check_id();
    check_status();
    reg_check(ADDR_FRAME_ERRORS, 32'd0, "FRAME_ERRORS");
    reg_check(ADDR_OFFSET, RESET_OFFSET, "OFFSET");
    reg_check(ADDR_Z0_WINDOW, RESET_Z0_WINDOW, "Z0_WINDOW");
    reg_check(ADDR_CURV_CUTS, RESET_CURV_CUTS, "CURV_CUTS");
    reg_check(ADDR_MIN_HITS, RESET_MIN_HITS, "MIN_HITS");
  endtask

  task automatic check_frame_errors();
    reg_check(ADDR_FRAME_ERRORS, 32'(frame_errors), "FRAME_ERRORS");
  endtask

  // ------------------------------------------------------- coefficients
  task automatic write_coefficient(input int entry, input int word, input logic [31:0] value);
    reg_write(coefficient_offset(entry, word), value);
    coef_model[4 * entry + word] = value;
    if (word == 1)
      z0_error_table[entry] = value[31:28];
  endtask

  task automatic check_coefficient(input int entry, input int word);
    reg_check(coefficient_offset(entry, word), coef_model[4 * entry + word],
              $sformatf("coefficient %0d word %0d", entry, word));
  endtask

  task automatic load_coefficients();
    for (int entry = 0; entry < 64; entry++)
      for (int word = 0; word < 4; word++)
        write_coefficient(entry, word, coef_lines[entry][32 * word +: 32]);
  endtask

  task automatic check_all_coefficients();
    for (int entry = 0; entry < 64; entry++)
      for (int word = 0; word < 4; word++)
        check_coefficient(entry, word);
  endtask

  // =========================================================================
  // Resets
  // =========================================================================
  // Move off any rising clock edge so that the bench and the design agree on the reset level.
  task automatic clear_of_edges();
    real guard;
    guard = 0.5;
    for (int tries = 0; tries < 8; tries++) begin
      real since_clk;
      real since_pclk;
      since_clk = $realtime - clk_rise_time;
      since_pclk = $realtime - pclk_rise_time;
      if (since_clk > guard && since_clk < clk_period - guard
          && since_pclk > guard && since_pclk < pclk_period - guard)
        return;
      #(0.7);
    end
  endtask

  task automatic engine_reset_assert();
    clear_of_edges();
    rst_n = 0;
  endtask

  // Release just after a falling clock edge, so E1 is the next rising edge.
  task automatic engine_reset_release();
    @(negedge clk);
    #(0.2 * clk_period);
    clear_of_edges();
    rst_n = 1;
  endtask

  // Returns once the APB side has taken the engine reset through its two
  // pclk stages, so that an access started next meets it.
  task automatic wait_apb_sees_engine_reset();
    if (rst_n)
      fail("testbench sequence: no engine reset to wait for");
    while (engine_enter_time < rst_fall_time)
      @(negedge clk);
    repeat (2) @(posedge pclk);
    #(0.1 * pclk_period);
  endtask

  task automatic apb_reset_assert();
    clear_of_edges();
    presetn = 0;
    apb_abandoned = 1;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_reset_release();
    clear_of_edges();
    presetn = 1;
  endtask

  // ---------------------------------------------------- reset outcomes
  localparam int BEFORE_ACCESS = 0;
  localparam int IN_ACCESS     = 1;
  localparam int AFTER_ACCESS  = 2;

  int spare_entries [$];
  int reset_phases [3];
  int open_errors;
  int open_served;

  function automatic void tally_phase(input int phase, input bit error);
    reset_phases[phase]++;
    if (phase == IN_ACCESS && error)
      open_errors++;
    if (phase == IN_ACCESS && !error)
      open_served++;
  endfunction

  // coefficient entries that no event of the spare population uses, so fits stay exact while they change
  function automatic void find_spare_entries();
    bit used [64];
    foreach (used[k])
      used[k] = 0;
    for (int index = 0; index < SPARE_EVENTS; index++)
      for (int lane = 0; lane < lanes; lane++)
        if (expect_default[index][RESULT_BITS * lane +: RESULT_BITS] != '0)
          used[coefficient_address(expect_default[index][RESULT_BITS * lane + 28 +: 10])] = 1;
    spare_entries.delete();
    foreach (used[k])
      if (!used[k])
        spare_entries.push_back(k);
    if (spare_entries.size() < 2)
      fail("testbench: fewer than two coefficient entries are free of the events");
  endfunction

  // where edge E0 + 1 of the latest engine reset fell against the latest access
  function automatic int access_phase();
    if (engine_enter_time < apb_start_time)
      return BEFORE_ACCESS;
    if (engine_enter_time < apb_end_time)
      return IN_ACCESS;
    return AFTER_ACCESS;
  endfunction

  // A coefficient write met by an engine reset. A normal end means that the word was
  // written. PSLVERR leaves the old value, or either value if the write was open at E0 + 1.
  function automatic bit coefficient_outcome_ok(input logic [31:0] found, input logic [31:0] original,
                                               input logic [31:0] value, input int phase, input bit error);
    if (!error)
      return found === value;
    return (found === original) || (phase == IN_ACCESS && found === value);
  endfunction

  function automatic void note_coefficient(input int entry, input int word, input logic [31:0] value);
    coef_model[4 * entry + word] = value;
    if (word == 1)
      z0_error_table[entry] = value[31:28];
  endfunction

  task automatic check_coefficient_neighbours(input int entry, input int word);
    for (int other = 0; other < 4; other++)
      if (other != word)
        check_coefficient(entry, other);
    check_coefficient((entry + 1) % 64, word);
    check_coefficient((entry + 63) % 64, word);
  endtask

  // =========================================================================
  // Start-up
  // =========================================================================
  task automatic load_test_inputs();
    string name;
    $readmemh("tests/cases/events.hex", events_mem);
    $readmemh("tests/cases/coef.hex", coef_lines);
    $readmemh("tests/cases/config_alt.hex", config_alt);
    name = $sformatf("tests/cases/expect_lanes%0d.hex", lanes);
    $readmemh(name, expect_default);
    name = $sformatf("tests/cases/expect_alt_lanes%0d.hex", lanes);
    $readmemh(name, expect_alt);
    if (events_mem[0] == '0 || coef_lines[0] == '0 || config_alt[2] == '0
        || expect_default[EVENTS - 1] == '0 || expect_alt[EVENTS - 1] == '0)
      fail("test inputs in tests/cases could not be read");
    for (int entry = 0; entry < 64; entry++)
      z0_error_table[entry] = coef_lines[entry][63:60];
  endtask

  task automatic start_up();
    logic [31:0] id;

    rst_n = 1;
    presetn = 1;
    seg_frame = 0;
    seg_data = '0;
    acc_valid = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    tag_event = -1;
    tag_beat = -1;
    apb_idle();

    // Both resets start high so that their synchronizers see a falling edge, because a
    // two-state start at zero gives an asynchronous reset no event to act on.
    repeat (3) @(negedge pclk);
    clear_of_edges();
    rst_n = 0;
    presetn = 0;
    repeat (4) @(negedge pclk);
    apb_reset_release();
    wait_cycles(3);
    engine_reset_release();
    wait_apb_allowed();

    reg_read(ADDR_ID, id);
    lanes = int'(id[7:0]);
    if (lanes < 4 || lanes > 8) begin
      fail($sformatf("ID gives %0d lanes, outside 4 to 8", lanes));
      finish_run();
    end
    words_event = words_per_event(lanes);
    fit_word_count = fit_words(lanes);
    offset_limit = offset_max(lanes);
    load_test_inputs();
    $display("bench: %s, %0d lanes, %0d words per event, clk %0.3f ns, pclk %0.3f ns",
             test_name, lanes, words_event, clk_period, pclk_period);

    check_reset_registers();
    load_coefficients();
  endtask

  // =========================================================================
  // Runs
  // =========================================================================

  // ----------------------------------------------------------- workload
  task automatic workload_control();
    wait_completed(20);
    accept();
    check_status_in_range();
    check_id();

    // same values again while the fitter reads
    for (int entry = 0; entry < 64; entry += 9)
      for (int word = 0; word < 4; word++)
        write_coefficient(entry, word, coef_model[4 * entry + word]);
    check_coefficient(9, 1);

    wait_completed(30);
    set_offset(7);
    accept();
    wait_completed(38);
    set_offset(31);
    accept(2);
    check_status_in_range();
    wait_completed(50);
    set_offset(45);
    accept();
    wait_completed(58);
    set_offset(20);
    accept();
    wait_completed(62);
    accept();

    // windows that tile the second half, so every fit is seen once
    set_offset(7);
    for (int count = 72; count <= EVENTS; count += 8) begin
      wait_completed(count);
      accept();
    end
  endtask

  task automatic run_workload();
    start_up();
    set_offset(12);
    ready_percent = 90;
    fork
      send_events(0, EVENTS);
      workload_control();
    join
    drain();
    check_status();
    check_frame_errors();
    if (trigger_count != EVENTS)
      fail($sformatf("%0d trigger outputs for %0d events", trigger_count, EVENTS));
    if (trigger_count > 1)
      $display("FIGURE event_cycles %0.2f", real'(last_trigger - first_trigger) / real'(trigger_count - 1));
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // ---------------------------------------------------------- framing
  task automatic run_framing();
    start_up();
    ready_percent = 100;

    // one late frame 18 to 23 cycles after an accepted one
    for (int late = 18; late <= 23; late++)
      send_event(late, FRAME_SPACING, 32'h1 | (32'h1 << late));
    // two late frames, then seg_frame held high into the next event
    send_event(24, FRAME_SPACING, 32'h1 | (32'h1 << 18) | (32'h1 << 23));
    send_event(25, FRAME_SPACING, 32'h1 | 32'h00F8_0000);
    // frame bits inside events, which keep their data
    send_event(26, FRAME_SPACING, 32'h0003_FFFF);
    send_event(27, FRAME_SPACING, 32'h1 | (32'h1 << 9));
    send_event(28, FRAME_SPACING, 32'h1 | (32'h1 << 17));
    send_event(29, FRAME_SPACING, 32'h1 | (32'h1 << 1));
    send_events(30, 4);
    drain();
    check_frame_errors();
    check_status();

    // windows over the events with inner frame bits
    set_offset(event_count - 1 - 8);
    accept();
    set_offset(event_count - 1 - 4);
    accept();
    drain();

    // clear, count again
    reg_write(ADDR_FRAME_ERRORS, $urandom | 32'h1);
    frame_errors = 0;
    reg_check(ADDR_FRAME_ERRORS, 32'd0, "FRAME_ERRORS after clear");
    send_event(40, FRAME_SPACING, 32'h1 | (32'h1 << 20));
    send_event(41, FRAME_SPACING, 32'h1 | (32'h1 << 5));
    send_event(42, FRAME_SPACING, 32'h1 | (32'h1 << 19) | (32'h1 << 22));
    send_events(43, 3);
    drain();
    check_frame_errors();
    reg_write(ADDR_FRAME_ERRORS, 32'd0);
    frame_errors = 0;
    check_frame_errors();
    check_status();
  endtask

  // ------------------------------------------------------ engine reset
  task automatic engine_reset_apb_during();
    // accesses while the engine is held in reset end with PSLVERR and no effect
    wait_apb_sees_engine_reset();
    apb_check_error(1, ADDR_OFFSET, 32'd55, "OFFSET write during engine reset");
    apb_check_error(0, ADDR_Z0_WINDOW, 32'd0, "Z0_WINDOW read during engine reset");
    apb_check_error(1, ADDR_MIN_HITS, 32'd2, "MIN_HITS write during engine reset");
  endtask

  task automatic run_engine_reset();
    longint e1;

    start_up();
    set_alt_config();
    set_offset(20);
    ready_percent = 60;
    send_event(0, FRAME_SPACING, 32'h1 | (32'h1 << 4));
    fork
      send_events(1, 40);
      begin
        wait_completed(12);
        accept();
        wait_completed(16);
        accept(2);
        check_frame_errors();
        wait_completed(19);
        wait_cycles(30);
        if (pending == 0 || triggers.size() < 3)
          fail("testbench sequence: engine reset not placed in traffic");

        // reset while the stream reads the capture buffer every cycle
        ready_percent = 100;
        for (int wait_count = 0; wait_count < 200 && rd_valid !== 1'b1; wait_count++)
          @(negedge clk);
        if (rd_valid !== 1'b1)
          fail("testbench sequence: engine reset not placed in a record");
        repeat (3) @(negedge clk);

        // reset in mid-cycle with events, accepts and a record in flight
        // Edge E0 still takes its beat, and the frame and accept offered at E0 + 1 are lost.
        #(0.3 * clk_period);
        engine_reset_assert();
        events_stop = 1;
        @(negedge clk);
        seg_frame = 1;
        seg_data = random_beat();
        tag_event = -1;
        tag_beat = -1;
        acc_valid = 1;
        fork
          engine_reset_apb_during();
          repeat (60) begin
            @(negedge clk);
            seg_data = random_beat();
          end
        join
        engine_reset_release();
        e1 = cycle + 1;

        // frame at E1+2, accept at E1+3, APB at the first start allowed
        fork
          begin
            wait_edge(e1);
            events_stop = 0;
            send_event(5);
            send_events(6, 12);
          end
          begin
            wait_edge(e1 + 3);
            acc_valid = 0;
            if (last_accept_edge != e1 + 3)
              fail($sformatf("first accept after reset taken at edge %0d, expected %0d", last_accept_edge, e1 + 3));
          end
          begin
            wait_apb_allowed();
            reg_check(ADDR_OFFSET, RESET_OFFSET, "OFFSET after engine reset");
            reg_check(ADDR_Z0_WINDOW, RESET_Z0_WINDOW, "Z0_WINDOW after engine reset");
            reg_check(ADDR_CURV_CUTS, RESET_CURV_CUTS, "CURV_CUTS after engine reset");
            reg_check(ADDR_MIN_HITS, RESET_MIN_HITS, "MIN_HITS after engine reset");
            reg_check(ADDR_FRAME_ERRORS, 32'd0, "FRAME_ERRORS after engine reset");
            check_status_in_range();
            check_coefficient(9, 1);
            check_coefficient(63, 2);

            // partly stale windows
            wait_completed(3);
            accept();
            wait_completed(6);
            set_offset(9);
            accept();
            wait_completed(12);
            accept();
          end
        join
      end
    join
    drain();
    check_status();
    check_frame_errors();
    check_all_coefficients();
  endtask

  // --------------------------------------------------------- APB reset
  task automatic apb_reset_abandon(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   input real delay, input real width);
    logic [31:0] rdata;
    bit error;
    @(posedge pclk);
    fork
      apb_access(write, address, data, rdata, error);
      begin
        #(delay);
        apb_reset_assert();
        #(width);
        apb_reset_release();
      end
    join
  endtask

  task automatic apb_reset_control();
    logic [31:0] value;

    wait_completed(6);
    accept();
    check_id();

    // OFFSET write abandoned, then read in the first cycle allowed
    apb_reset_abandon(1, ADDR_OFFSET, 32'd45, 37.0, 50.0);
    offset_unsettled = 1;
    wait_apb_allowed();
    reg_read(ADDR_OFFSET, value);
    if (value !== 32'd30 && value !== 32'd45)
      fail($sformatf("OFFSET reads %h after an abandoned write, expected 30 or 45", value));
    reg_offset = value[7:0];
    offset_unsettled = 0;
    reg_check(ADDR_OFFSET, {24'd0, reg_offset}, "OFFSET");
    accept();

    // read abandoned in its setup phase, then ID in the first cycle allowed
    wait_completed(16);
    apb_reset_abandon(0, ADDR_Z0_WINDOW, 32'd0, 12.0, 33.0);
    wait_apb_allowed();
    check_id();
    reg_check(ADDR_Z0_WINDOW, RESET_Z0_WINDOW, "Z0_WINDOW after APB reset");

    // long APB reset while idle, then a write in the first cycle allowed
    wait_completed(24);
    apb_reset_assert();
    #(8.0 * pclk_period + 3.3);
    apb_reset_release();
    wait_apb_allowed();
    reg_write(ADDR_CURV_CUTS, RESET_CURV_CUTS);
    accept(2);
    check_status_in_range();
    reg_check(ADDR_MIN_HITS, RESET_MIN_HITS, "MIN_HITS after APB reset");
    reg_check(ADDR_FRAME_ERRORS, 32'd0, "FRAME_ERRORS after APB reset");
    check_coefficient(17, 3);
  endtask

  // presetn falls `edges` pclk edges into the access phase of a coefficient
  // write. psel stays high and the bus moves at once to a write of another
  // word, which waits through the reset and its guard time and is then served.
  task automatic apb_reset_moves_bus(input int entry, input int word, input int next_entry, input int next_word,
                                     input int edges, input real width);
    logic [31:0] original;
    logic [31:0] value;
    logic [31:0] next_value;
    logic [31:0] rdata;
    int waits;

    original = coef_model[4 * entry + word];
    value = ~original;
    next_value = coef_model[4 * next_entry + next_word] ^ (32'h0100_0010 << (edges % 8));

    // abandoned write
    @(negedge pclk);
    apb_done = 0;
    apb_busy = 1;
    apb_access_count++;
    apb_start_time = pclk_rise_time + pclk_period;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 1;
    apb_paddr = coefficient_offset(entry, word);
    apb_pwdata = value;
    @(negedge pclk);
    apb_penable = 1;
    repeat (edges) @(negedge pclk);
    #(0.2 * pclk_period);
    if (apb_done)
      fail("testbench sequence: coefficient write ended before the APB reset");

    // APB reset and the setup phase of the next write together
    presetn = 0;
    apb_access_count++;
    apb_start_time = pclk_rise_time + pclk_period;
    apb_penable = 0;
    apb_paddr = coefficient_offset(next_entry, next_word);
    apb_pwdata = next_value;
    fork
      begin
        #(width);
        apb_reset_release();
      end
      begin
        @(negedge pclk);
        apb_penable = 1;
        waits = 0;
        while (!apb_done) begin
          @(negedge pclk);
          waits++;
          if (waits > APB_WAIT_LIMIT) begin
            fail("coefficient write moved onto the bus at an APB reset did not end");
            break;
          end
        end
      end
    join
    if (apb_done && apb_error)
      fail("coefficient write moved onto the bus at an APB reset ended with PSLVERR");
    apb_busy = 0;
    apb_idle();

    // the next write made, the abandoned one made or not, and no other word written
    check_id();
    reg_read(coefficient_offset(next_entry, next_word), rdata);
    if (rdata !== next_value)
      fail($sformatf("coefficient %0d word %0d reads %h after a write through an APB reset, expected %h",
                     next_entry, next_word, rdata, next_value));
    note_coefficient(next_entry, next_word, rdata);
    reg_read(coefficient_offset(entry, word), rdata);
    if (rdata !== original && rdata !== value)
      fail($sformatf("coefficient %0d word %0d reads %h after a write abandoned at an APB reset (old %h, new %h)",
                     entry, word, rdata, original, value));
    note_coefficient(entry, word, rdata);
    check_coefficient_neighbours(entry, word);
    check_coefficient_neighbours(next_entry, next_word);
  endtask

  task automatic apb_reset_bus_control();
    int duration;
    int entry;
    int next_entry;
    real widths [] = '{27.0, 49.3, 90.0};

    // shortest coefficient write without a reset
    duration = APB_WAIT_LIMIT;
    for (int k = 0; k < 4; k++) begin
      write_coefficient(spare_entries[0], k, coef_model[4 * spare_entries[0] + k]);
      if (int'((apb_end_time - apb_start_time) / pclk_period) < duration)
        duration = int'((apb_end_time - apb_start_time) / pclk_period);
    end

    // the reset no later than two edges before the abandoned write could end
    for (int edges = 0; edges <= duration - 4; edges++) begin
      entry = spare_entries[edges % spare_entries.size()];
      next_entry = spare_entries[(edges + 1) % spare_entries.size()];
      apb_reset_moves_bus(entry, edges % 4, next_entry, (edges + 2) % 4, edges, widths[edges % widths.size()]);
    end
    $display("bench: %0d coefficient writes moved onto the bus at an APB reset", duration - 3);
  endtask

  task automatic run_apb_reset();
    start_up();
    set_offset(30);
    ready_percent = 80;
    find_spare_entries();
    fork
      send_events(0, 36);
      apb_reset_control();
    join
    drain();
    check_status();
    reg_check(ADDR_OFFSET, {24'd0, reg_offset}, "OFFSET");

    // writes through an APB reset while the events use other entries
    events_stop = 0;
    fork
      send_events(0, 100000, FRAME_SPACING, SPARE_EVENTS);
      begin
        apb_reset_bus_control();
        events_finish = 1;
      end
    join
    events_finish = 0;
    drain();
    check_status();
    check_all_coefficients();
  endtask

  // ---------------------------------------- engine reset during APB access
  // Pulses rst_n `delay` ns after the start of an access.
  task automatic reset_in_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 input real delay, input real width,
                                 output int phase, output bit error, output logic [31:0] rdata);
    @(posedge pclk);
    #(0.3 * pclk_period);
    fork
      apb_access(write, address, data, rdata, error);
      begin
        #(delay);
        engine_reset_assert();
        #(width);
        clear_of_edges();
        rst_n = 1;
      end
    join
    phase = access_phase();
    if (phase == AFTER_ACCESS && error)
      fail($sformatf("access to %h that ended before an engine reset got PSLVERR", address));
    if (error && !write && rdata !== 32'd0)
      fail($sformatf("read of %h with PSLVERR returned %h", address, rdata));
    wait_apb_allowed();
  endtask

  // rst_n falls `lead` ns before the clk edge that follows `edges` + 1 clk edges
  // after the start of a coefficient write.
  task automatic reset_before_clk_edge(input int entry, input int word, input int edges, input real lead,
                                       output int phase, output bit error);
    logic [31:0] original;
    logic [31:0] value;
    logic [31:0] rdata;

    original = coef_model[4 * entry + word];
    value = ~original ^ (32'h0001_0001 << (edges % 16));
    @(posedge pclk);
    #(0.3 * pclk_period);
    fork
      apb_access(1, coefficient_offset(entry, word), value, rdata, error);
      begin
        @(posedge pclk);
        repeat (edges + 1) @(posedge clk);
        #(clk_measured_period - lead);
        rst_n = 0;
        #(61.0 + 3.7 * real'(edges % 6));
        engine_reset_release();
      end
    join
    phase = access_phase();
    if (phase == AFTER_ACCESS && error)
      fail($sformatf("coefficient write that ended before an engine reset got PSLVERR (edge %0d)", edges));
    wait_apb_allowed();

    reg_read(coefficient_offset(entry, word), rdata);
    if (!coefficient_outcome_ok(rdata, original, value, phase, error))
      fail($sformatf("coefficient %0d word %0d reads %h after rst_n fell %0.1f ns before a clk edge (old %h, new %h)",
                     entry, word, rdata, lead, original, value));
    note_coefficient(entry, word, rdata);
    check_coefficient_neighbours(entry, word);
  endtask

  // rst_n falls `lead` ns before the pclk edge `edges` + 1 pclk edges after the
  // start of a register read. The read ends once, with PSLVERR and data 0 or
  // with the value from before the reset.
  task automatic reset_before_pclk_edge(input logic [11:0] address, input logic [31:0] value,
                                        input logic [31:0] reset_value, input int edges, input real lead,
                                        output int phase, output bit error);
    logic [31:0] rdata;
    longint ready_before;
    real fall;
    real since_clk;

    reg_write(address, value);
    ready_before = apb_ready_count;
    @(posedge pclk);
    #(0.3 * pclk_period);
    fork
      apb_access(0, address, 32'd0, rdata, error);
      begin
        @(posedge pclk);
        repeat (edges) @(posedge pclk);

        // a fall exactly at a clk edge would race in a zero-delay simulation
        fall = $realtime + pclk_period - lead;
        since_clk = fall - clk_rise_time;
        since_clk = since_clk - clk_measured_period * real'(int'($floor(since_clk / clk_measured_period)));
        if (since_clk < 0.02 || since_clk > clk_measured_period - 0.02)
          lead = lead + 0.05;
        #(pclk_period - lead);
        rst_n = 0;
        #(61.0 + 5.1 * real'(edges % 4));
        engine_reset_release();
      end
    join
    phase = access_phase();
    wait_apb_allowed();

    if (apb_ready_count - ready_before != 1)
      fail($sformatf("read of %h open at an engine reset ended %0d times", address, apb_ready_count - ready_before));
    if (phase == AFTER_ACCESS && error)
      fail($sformatf("read of %h that ended before an engine reset got PSLVERR", address));
    if (error && rdata !== 32'd0)
      fail($sformatf("read of %h with PSLVERR returned %h", address, rdata));
    if (!error && rdata !== value)
      fail($sformatf("read of %h across an engine reset returned %h, expected %h from before it",
                     address, rdata, value));
    reg_check(address, reset_value, "register after an engine reset");
  endtask

  task automatic run_reset_during_apb();
    real delays [] = '{3.1, 17.3, 29.9, 44.6, 63.2, 81.7, 104.4, 131.0, 166.5};
    real widths [] = '{61.0, 68.7, 97.4, 230.0};
    int phase;
    bit error;
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] original;
    logic [31:0] expected;
    int entry;
    int word;
    int step;
    int sweep_edges;
    int errors_before;
    int served_before;
    real lead;

    start_up();
    ready_percent = 100;
    find_spare_entries();

    foreach (reset_phases[k])
      reset_phases[k] = 0;
    open_errors = 0;
    open_served = 0;
    events_stop = 0;
    fork
      send_events(0, 100000, FRAME_SPACING, SPARE_EVENTS);
      begin
        step = 0;
        foreach (delays[k]) begin
          // register write: never performed after the reset
          value = 32'(8 + 11 * k);
          reset_in_access(1, ADDR_OFFSET, value, delays[k], widths[step % widths.size()], phase, error, rdata);
          tally_phase(phase, error);
          step++;
          expected = (phase == BEFORE_ACCESS && !error) ? value : RESET_OFFSET;
          reg_check(ADDR_OFFSET, expected, "OFFSET after a write and an engine reset");

          // register read
          reset_in_access(0, ADDR_MIN_HITS, 32'd0, delays[k], widths[step % widths.size()], phase, error, rdata);
          tally_phase(phase, error);
          step++;
          if (!error && rdata !== RESET_MIN_HITS)
            fail($sformatf("MIN_HITS read across an engine reset returned %h", rdata));
          reg_check(ADDR_Z0_WINDOW, RESET_Z0_WINDOW, "Z0_WINDOW");

          // coefficient write: old or new value, no other word changed
          entry = spare_entries[k % spare_entries.size()];
          word = k % 4;
          original = coef_model[4 * entry + word];
          value = ~original ^ (32'h1 << k);
          reset_in_access(1, coefficient_offset(entry, word), value, delays[k], widths[step % widths.size()],
                          phase, error, rdata);
          tally_phase(phase, error);
          step++;
          reg_read(coefficient_offset(entry, word), rdata);
          if (!coefficient_outcome_ok(rdata, original, value, phase, error))
            fail($sformatf("coefficient %0d word %0d reads %h after a write and an engine reset (old %h, new %h)",
                           entry, word, rdata, original, value));
          check_coefficient_neighbours(entry, word);
          write_coefficient(entry, word, original);
          check_coefficient(entry, word);

          // coefficient read
          word = 3 - word;
          reset_in_access(0, coefficient_offset(entry, word), 32'd0, delays[k], widths[step % widths.size()],
                          phase, error, rdata);
          tally_phase(phase, error);
          step++;
          if (!error && rdata !== coef_model[4 * entry + word])
            fail($sformatf("coefficient %0d word %0d read across an engine reset returned %h", entry, word, rdata));
        end

        // rst_n a fraction of a nanosecond before each clk edge of a coefficient write
        write_coefficient(spare_entries[0], 2, coef_model[4 * spare_entries[0] + 2]);
        sweep_edges = int'((apb_end_time - apb_start_time) / clk_measured_period) + 2;
        errors_before = open_errors;
        served_before = open_served;
        for (int edges = 0; edges <= sweep_edges; edges++) begin
          entry = spare_entries[(edges + 1) % spare_entries.size()];
          word = edges % 4;
          lead = 0.1 + 0.1 * real'((edges * 4) % 9);
          reset_before_clk_edge(entry, word, edges, lead, phase, error);
          tally_phase(phase, error);
        end
        $display("bench: rst_n before %0d clk edges of a coefficient write: %0d open with PSLVERR, %0d answered",
                 sweep_edges + 1, open_errors - errors_before, open_served - served_before);

        // rst_n a fraction of a nanosecond before each pclk edge of a register read
        reg_read(ADDR_OFFSET, rdata);
        sweep_edges = int'((apb_end_time - apb_start_time) / pclk_period) + 1;
        errors_before = open_errors;
        served_before = open_served;
        for (int edges = 0; edges <= sweep_edges; edges++) begin
          lead = 0.9 - 0.1 * real'((edges * 4) % 9);
          if (edges % 2 == 0)
            reset_before_pclk_edge(ADDR_OFFSET, 32'(40 + edges), RESET_OFFSET, edges, lead, phase, error);
          else
            reset_before_pclk_edge(ADDR_Z0_WINDOW, 32'h0050_03A0 ^ 32'(edges), RESET_Z0_WINDOW, edges, lead,
                                   phase, error);
          tally_phase(phase, error);
        end
        $display("bench: rst_n before %0d pclk edges of a register read: %0d open with PSLVERR, %0d answered",
                 sweep_edges + 1, open_errors - errors_before, open_served - served_before);

        // accesses that start inside a long reset
        engine_reset_assert();
        wait_apb_sees_engine_reset();
        apb_check_error(1, ADDR_OFFSET, 32'd90, "OFFSET write during engine reset");
        apb_check_error(1, coefficient_offset(spare_entries[0], 0), 32'h1234_5678,
                        "coefficient write during engine reset");
        apb_check_error(0, coefficient_offset(spare_entries[0], 0), 32'd0, "coefficient read during engine reset");
        engine_reset_release();
        wait_apb_allowed();
        reg_check(ADDR_OFFSET, RESET_OFFSET, "OFFSET");
        check_all_coefficients();
        wait_completed(6);
        events_finish = 1;
      end
    join
    events_finish = 0;
    drain();
    check_status();
    $display("bench: engine resets before %0d, during %0d and after %0d APB accesses",
             reset_phases[BEFORE_ACCESS], reset_phases[IN_ACCESS], reset_phases[AFTER_ACCESS]);
    $display("bench: accesses open at an engine reset: %0d with PSLVERR, %0d answered before it",
             open_errors, open_served);
    if (reset_phases[IN_ACCESS] < 12)
      fail("testbench: too few engine resets fell inside an APB access");
    if (open_errors == 0)
      fail("testbench: no access open at an engine reset ended with PSLVERR");
  endtask

  // --------------------------------------- bus changed within an access
  task automatic bus_change_coefficients();
    int first;
    int second;
    logic [31:0] value;
    logic [31:0] rdata;
    bit error;

    first = spare_entries[0];
    second = spare_entries[1];

    // coefficient write that turns into a read of another entry
    value = ~coef_model[4 * first + 2];
    apb_access_moved(1, coefficient_offset(first, 2), value, 0, coefficient_offset(second, 2),
                     ~coef_model[4 * second + 2], 2, rdata, error);
    if (error)
      fail("coefficient write with its bus changed ended with PSLVERR");
    reg_read(coefficient_offset(first, 2), rdata);
    if (rdata !== value)
      fail($sformatf("coefficient %0d word 2 reads %h after a write with its bus changed, expected %h",
                     first, rdata, value));
    note_coefficient(first, 2, rdata);
    check_coefficient_neighbours(first, 2);
    check_coefficient(second, 2);

    // coefficient write that turns into a read of CURV_CUTS
    value = coef_model[4 * second] ^ 32'h5A5A_0F0F;
    apb_access_moved(1, coefficient_offset(second, 0), value, 0, ADDR_CURV_CUTS, 32'h0000_7F7F, 1,
                     rdata, error);
    if (error)
      fail("coefficient write with its bus changed ended with PSLVERR");
    reg_read(coefficient_offset(second, 0), rdata);
    if (rdata !== value)
      fail($sformatf("coefficient %0d word 0 reads %h after a write with its bus changed, expected %h",
                     second, rdata, value));
    note_coefficient(second, 0, rdata);
    check_coefficient_neighbours(second, 0);
    reg_check(ADDR_CURV_CUTS, RESET_CURV_CUTS, "CURV_CUTS after a coefficient write with its bus changed");

    // coefficient reads that turn into writes of other entries
    value = ~coef_model[4 * second + 3];
    apb_access_moved(0, coefficient_offset(first, 1), 32'd0, 1, coefficient_offset(second, 3), value, 4,
                     rdata, error);
    if (error || rdata !== coef_model[4 * first + 1])
      fail($sformatf("coefficient %0d word 1 read with its bus changed returned %h (PSLVERR %b), expected %h",
                     first, rdata, error, coef_model[4 * first + 1]));
    check_coefficient(second, 3);

    value = coef_model[4 * first] ^ 32'hFFFF_0000;
    apb_access_moved(0, coefficient_offset(second, 2), 32'd0, 1, coefficient_offset(first, 0), value, 1,
                     rdata, error);
    if (error || rdata !== coef_model[4 * second + 2])
      fail($sformatf("coefficient %0d word 2 read with its bus changed returned %h (PSLVERR %b), expected %h",
                     second, rdata, error, coef_model[4 * second + 2]));
    check_coefficient(first, 0);
  endtask

  task automatic bus_change_registers();
    logic [31:0] value;
    logic [31:0] rdata;
    bit error;

    // register write that turns into a read of MIN_HITS
    value = 32'h0050_03A0;
    apb_access_moved(1, ADDR_Z0_WINDOW, value, 0, ADDR_MIN_HITS, 32'h0000_000B, 1, rdata, error);
    if (error)
      fail("Z0_WINDOW write with its bus changed ended with PSLVERR");
    reg_check(ADDR_Z0_WINDOW, value, "Z0_WINDOW after a write with its bus changed");
    reg_check(ADDR_MIN_HITS, RESET_MIN_HITS, "MIN_HITS after a Z0_WINDOW write with its bus changed");

    // register write that turns into a read of an unmapped address
    apb_access_moved(1, ADDR_MIN_HITS, 32'h0000_0003, 0, 12'h020, 32'hFFFF_FFFF, 3, rdata, error);
    if (error)
      fail("MIN_HITS write moved to an unmapped address ended with PSLVERR");
    reg_check(ADDR_MIN_HITS, 32'h0000_0003, "MIN_HITS after a write with its bus changed");

    // register read that turns into a write of Z0_WINDOW
    apb_access_moved(0, ADDR_CURV_CUTS, 32'd0, 1, ADDR_Z0_WINDOW, 32'h0011_0022, 2, rdata, error);
    if (error || rdata !== RESET_CURV_CUTS)
      fail($sformatf("CURV_CUTS read with its bus changed returned %h (PSLVERR %b), expected %h",
                     rdata, error, RESET_CURV_CUTS));
    reg_check(ADDR_Z0_WINDOW, value, "Z0_WINDOW after a CURV_CUTS read with its bus changed");

    // unmapped read that turns into a write of MIN_HITS
    apb_access_moved(0, 12'h3FC, 32'd0, 1, ADDR_MIN_HITS, 32'h0000_000C, 1, rdata, error);
    if (!error || rdata !== 32'd0)
      fail($sformatf("unmapped read with its bus changed returned %h (PSLVERR %b), expected 0 with PSLVERR",
                     rdata, error));
    reg_check(ADDR_MIN_HITS, 32'h0000_0003, "MIN_HITS after an unmapped read with its bus changed");

    // reset values back
    reg_write(ADDR_Z0_WINDOW, RESET_Z0_WINDOW);
    reg_write(ADDR_MIN_HITS, RESET_MIN_HITS);
    reg_check(ADDR_Z0_WINDOW, RESET_Z0_WINDOW, "Z0_WINDOW");
    reg_check(ADDR_MIN_HITS, RESET_MIN_HITS, "MIN_HITS");
    reg_check(ADDR_CURV_CUTS, RESET_CURV_CUTS, "CURV_CUTS");
  endtask

  // -------------------------------------------- coefficients in traffic
  task automatic run_coef_traffic();
    bit used [64];
    logic [31:0] word1;

    start_up();
    set_offset(7);
    ready_percent = 100;

    // entries that the events use
    foreach (used[entry])
      used[entry] = 0;
    for (int index = 0; index < SPARE_EVENTS; index++)
      for (int lane = 0; lane < lanes; lane++)
        if (expect_default[index][RESULT_BITS * lane +: RESULT_BITS] != '0)
          used[coefficient_address(expect_default[index][RESULT_BITS * lane + 28 +: 10])] = 1;

    // same values again during traffic, read back as they go
    fork
      send_events(0, 40);
      begin
        foreach (used[entry])
          if (used[entry]) begin
            for (int word = 0; word < 4; word++)
              write_coefficient(entry, word, coef_model[4 * entry + word]);
            check_coefficient(entry, 1);
          end
      end
      begin
        for (int k = 1; k <= 4; k++) begin
          wait_completed(8 * k + 1);
          accept();
        end
      end
    join
    drain();

    // new z0 error classes between bursts
    foreach (used[entry]) begin
      word1 = coef_model[4 * entry + 1];
      word1[31:28] = word1[31:28] ^ 4'(entry + 3);
      write_coefficient(entry, 1, word1);
    end
    foreach (used[entry])
      check_coefficient(entry, 1);
    set_offset(15);
    fork
      send_events(40, 36);
      begin
        for (int k = 0; k < 4; k++) begin
          wait_completed(48 + 8 * k);
          accept();
        end
      end
    join
    drain();

    // original values back
    foreach (used[entry])
      write_coefficient(entry, 1, coef_lines[entry][63:32]);
    check_all_coefficients();
    fork
      send_events(7, 12);
      begin
        wait_completed(82);
        accept();
      end
    join
    drain();
    check_status();

    // bus changed within accesses, on entries that the events do not use
    find_spare_entries();
    events_stop = 0;
    fork
      send_events(20, 100000, FRAME_SPACING, SPARE_EVENTS);
      begin
        bus_change_coefficients();
        events_finish = 1;
      end
    join
    events_finish = 0;
    drain();
    bus_change_registers();
    check_all_coefficients();
    check_status();
  endtask

  // ------------------------------------------------------------ accepts
  task automatic accepts_control();
    longint due;

    wait_completed(offset_limit + 12);

    // four back-to-back accepts at the largest offset, then a fifth
    @(negedge clk);
    acc_valid = 1;
    repeat (4) @(negedge clk);
    acc_valid = 0;
    if (accepts_taken != 4 || last_accept_edge != cycle)
      fail($sformatf("four accepts in consecutive cycles not all taken (%0d)", accepts_taken));
    @(negedge clk);
    acc_valid = 1;
    wait_cycles(3);
    acc_valid = 0;
    wait_cycles(20);
    if (accepts_taken != 4)
      fail("an accept was taken with four pending");
    accept();
    check_status_in_range();
    wait_pending_below(1);

    // in the cycle before a trigger and in the cycle of the next one
    wait_cycles(5);
    due = triggers[0].due;
    accept_at(due - 1);
    due = triggers[0].due;
    accept_at(due);
    wait_pending_below(1);

    // at every phase around the latency-buffer writes of the next events
    for (int phase = -14; phase <= 3; phase++) begin
      wait_pending_below(2);
      due = triggers[triggers.size() - 1].due;
      accept_at(due + phase);
    end
    wait_pending_below(1);
  endtask

  task automatic run_accepts();
    start_up();
    ready_percent = 100;

    // OFFSET clamping
    set_offset(32'd0);
    set_offset(32'd6);
    set_offset(32'd255);
    set_offset(32'(offset_limit + 1));
    set_offset(32'hFFFF_FF64);
    set_offset(32'd8);
    set_offset(32'(offset_limit));

    events_stop = 0;
    fork
      send_events(0, 100000);
      begin
        accepts_control();
        events_finish = 1;
      end
    join
    events_finish = 0;
    drain();
    check_status();
  endtask

  // -------------------------------------------------------- back-pressure
  task automatic backpressure_control();
    for (int k = 0; k < 6; k++) begin
      wait_completed(10 + 2 * k);
      accept();
    end

    // long stall with four pending and a fifth offered
    ready_percent = 0;
    accept(QUEUE_DEPTH - pending);
    check_status_in_range();
    fork
      accept();
      begin
        wait_cycles(260);
        if (pending != QUEUE_DEPTH)
          fail("records moved during a stall");
        ready_percent = 50;
      end
    join

    // short bursts of ready
    for (int k = 0; k < 10; k++) begin
      ready_percent = (k % 2 == 0) ? 15 : 85;
      accept();
      wait_cycles(40 + $urandom_range(60));
    end
    ready_percent = 30;
  endtask

  task automatic run_backpressure();
    start_up();
    set_offset(7 + $urandom_range(10));
    ready_percent = 50;
    events_stop = 0;
    fork
      send_events($urandom_range(EVENTS - 1), 100000);
      begin
        backpressure_control();
        wait_pending_below(1);
        events_finish = 1;
      end
    join
    events_finish = 0;
    drain();
    check_status();
  endtask

  // -------------------------------------------------- alternate settings
  task automatic run_alt_config();
    logic [31:0] data;

    start_up();
    set_alt_config();
    set_offset(9);
    ready_percent = 95;

    // read-only registers and unmapped addresses
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    check_id();
    check_status();
    apb_check_error(0, 12'h01C, 32'd0, "read of an unmapped address");
    apb_check_error(0, 12'h3FC, 32'd0, "read of an unmapped address");
    apb_check_error(1, 12'h020, 32'd3, "write to an unmapped address");
    apb_check_error(0, 12'h800, 32'd0, "read of an unmapped address");
    apb_check_error(1, 12'hFFC, 32'd3, "write to an unmapped address");
    reg_check(ADDR_MIN_HITS, config_alt[2], "MIN_HITS");

    // byte lanes of the address are ignored
    reg_check(ADDR_OFFSET | 12'h3, 32'd9, "OFFSET at byte 3");
    reg_check(ADDR_CURV_CUTS | 12'h1, config_alt[1], "CURV_CUTS at byte 1");
    reg_check(coefficient_offset(5, 2) | 12'h2, coef_model[4 * 5 + 2], "coefficient at byte 2");

    fork
      send_events(0, EVENTS);
      begin
        for (int k = 1; k <= 7; k++) begin
          wait_completed(9 * k);
          accept();
        end
      end
    join
    drain();
    check_status();
    reg_read(ADDR_Z0_WINDOW, data);
    if (data !== config_alt[0])
      fail($sformatf("Z0_WINDOW changed to %h", data));
  endtask

  // =========================================================================
  // Main
  // =========================================================================
  initial begin
    errors = 0;
    cycle = 0;
    pclk_cycle = 0;
    checking = 0;
    rst_samples = 3'b111;
    active_from = 0;
    engine_out_time = 0.0;
    engine_out_known = 0;
    engine_enter_time = 0.0;
    engine_entries = 0;
    rst_fall_time = 0.0;
    apb_done = 0;
    apb_busy = 0;
    apb_abandoned = 0;
    apb_access_count = 0;
    apb_start_time = 0.0;
    apb_end_time = 0.0;
    presetn_samples = 3'b111;
    apb_checking = 0;
    apb_quiet_until = 0;
    apb_ready_count = 0;
    offset_unsettled = 0;
    status_window = 0;
    events_stop = 0;
    events_finish = 0;
    ready_percent = 100;
    accepts_taken = 0;
    last_accept_edge = -1;
    words_taken = 0;
    records_done = 0;
    trigger_count = 0;
    first_trigger = 0;
    last_trigger = 0;
    latency_max = 0;
    lanes = 0;
    clk = 0;
    pclk = 0;
    clk_rise_time = 0.0;
    clk_measured_period = 0.0;
    pclk_rise_time = 0.0;
    foreach (mask_table[number])
      mask_table[number] = '0;
    foreach (record_table[number])
      record_table[number] = '0;
    clear_engine_model();

    // run options
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    clk_period = 7.519;
    pclk_period = 20.0;
    seed = 1;
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("pclk_ns=%f", pclk_period));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // clocks, pclk offset so that the edges drift against clk
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(1.3);
        forever #(pclk_period / 2.0) pclk = ~pclk;
      end
      begin
        #(2.0e6);
        fail("watchdog: run did not finish in 2 ms");
        finish_run();
      end
    join_none

    case (test_name)
      "workload":         run_workload();
      "framing":          run_framing();
      "engine_reset":     run_engine_reset();
      "apb_reset":        run_apb_reset();
      "reset_during_apb": run_reset_during_apb();
      "coef_traffic":     run_coef_traffic();
      "accepts":          run_accepts();
      "backpressure":     run_backpressure();
      "alt_config":       run_alt_config();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
