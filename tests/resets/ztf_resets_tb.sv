// ===========================================================================
// ztf_resets_tb.sv
// Reset hazards at the register crossing, four-state
// ===========================================================================

`timescale 1ns/1ps

module ztf_resets_tb;

  // ------------------------------------------------------------------ clocks
  // 7.519 ns does not halve into whole picoseconds, so the high phase is
  // 1 ps shorter than the low phase and the period stays exact.
  localparam real CLK_PERIOD  = 7.519;
  localparam real CLK_HIGH    = 3.759;
  localparam real CLK_LOW     = 3.760;
  localparam real PCLK_PERIOD = 20.0;

  parameter real PCLK_PHASE = 3.217;

  // -------------------------------------------------------------- APB rules
  parameter int  WATCHDOG_CYCLES = 250;
  parameter int  SETTLE_CYCLES   = 20;
  parameter real RESET_WIDTH     = 23.3;

  localparam logic [11:0] ADDR_ID   = 12'h000;
  localparam logic [11:0] ADDR_COEF = 12'h400;
  localparam int          WORDS     = 256;

  // ------------------------------------------- case 1: engine reset, write
  parameter int  WRITE_WORD         = 42;
  parameter real WRITE_OFFSET_FIRST = 0.1;
  parameter real WRITE_OFFSET_STEP  = 0.2;
  parameter int  WRITE_OFFSET_COUNT = 5;
  parameter int  WRITE_EDGE_FIRST   = -2;
  parameter int  WRITE_EDGE_COUNT   = 4;

  // ---------------------------------------------- case 2: APB reset, write
  // The phase is the time from a rising clk edge to the rising pclk edge at
  // which access A is set up. The delay runs from the rise of the request.
  parameter int  ABANDONED_WORD     = 42;
  parameter int  NEXT_WORD          = 137;
  parameter real PRESET_PHASE_FIRST = 0.9;
  parameter real PRESET_PHASE_STEP  = 1.9;
  parameter int  PRESET_PHASE_COUNT = 4;
  parameter real PRESET_DELAY_FIRST = 0.4;
  parameter real PRESET_DELAY_STEP  = 3.7;
  parameter int  PRESET_DELAY_COUNT = 7;
  parameter real PRESET_WIDTH       = 27.3;
  parameter real PRESET_RELEASE     = 1.0;

  // ------------------------------------------- case 3: engine reset, read
  parameter real READ_OFFSET_FIRST = 0.1;
  parameter real READ_OFFSET_STEP  = 0.25;
  parameter int  READ_OFFSET_COUNT = 3;
  parameter int  READ_EDGE_COUNT   = 3;

  // ------------------------------------------------------------------ ports
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic [111:0] seg_data = '0;
  logic         seg_frame = 1'b0;
  logic         trig_valid;
  logic [3:0]   trig_bits;
  logic         acc_valid = 1'b0;
  logic         acc_ready;
  logic [31:0]  rd_data;
  logic         rd_valid;
  logic         rd_last;
  logic         rd_ready = 1'b1;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  ztf_engine dut (.*);

  // Write strobes of the two coefficient macros, as their wrappers see them.
  wire coef_macro_write = (dut.u_fitter.u_cf0.enable & dut.u_fitter.u_cf0.write)
                        | (dut.u_fitter.u_cf1.enable & dut.u_fitter.u_cf1.write);

  // ------------------------------------------------------- clock generators
  // Each rising edge time is recorded before the edge, so a change that the
  // edge causes always sees its own edge time.
  real clk_edge_time  = -1.0;
  real pclk_edge_time = -1.0;

  initial begin
    forever begin
      #(CLK_LOW);
      clk_edge_time = $realtime;
      clk = 1'b1;
      #(CLK_HIGH);
      clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk_edge_time = $realtime;
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // ================================================================= checks
  localparam int CHECK_ENGINE_EDGE = 0;
  localparam int CHECK_FLAG_EDGE   = 1;
  localparam int CHECK_HOLD        = 2;
  localparam int CHECK_WORDS       = 3;
  localparam int CHECK_NEXT        = 4;
  localparam int CHECK_ERROR       = 5;
  localparam int CHECK_SERVED      = 6;
  localparam int CHECK_COMPLETION  = 7;
  localparam int CHECK_HANG        = 8;
  localparam int CHECK_BENCH       = 9;
  localparam int CHECKS            = 10;

  string check_names [CHECKS];
  int    case_misses [CHECKS];
  int    total_misses = 0;
  int    current_case = 0;
  string run_label = "start-up";
  bit    armed = 1'b0;

  initial begin
    check_names[CHECK_ENGINE_EDGE] = "engine_reset_edge";
    check_names[CHECK_FLAG_EDGE]   = "flag_edge";
    check_names[CHECK_HOLD]        = "request_hold";
    check_names[CHECK_WORDS]       = "coef_words";
    check_names[CHECK_NEXT]        = "next_access";
    check_names[CHECK_ERROR]       = "error_response";
    check_names[CHECK_SERVED]      = "served";
    check_names[CHECK_COMPLETION]  = "completion";
    check_names[CHECK_HANG]        = "apb_hang";
    check_names[CHECK_BENCH]       = "bench";
  end

  function automatic void miss(input int check, input string message);
    case_misses[check]++;
    total_misses++;
    $display("RESETS MISS case %0d %s at %.3f ns: %s (%s)",
             current_case, check_names[check], $realtime, message, run_label);
  endfunction

  // ---------------------------------------------------- engine reset timing
  // A change between clk edges clears the engine's registers asynchronously
  // to clk, so the registers in front of the macros can take a partly
  // cleared value.
  always @(dut.engine_rst_n) begin
    if (armed && test_mode === 1'b0 && $realtime != clk_edge_time)
      miss(CHECK_ENGINE_EDGE,
           $sformatf("engine_rst_n went to %b %.3f ns after a rising clk edge and %.3f ns before the next",
                     dut.engine_rst_n, $realtime - clk_edge_time, clk_edge_time + CLK_PERIOD - $realtime));
  end

  // ------------------------------------------------------ APB flag timing
  // A change between pclk edges reaches several pclk registers inside their
  // setup window, and they can disagree.
  always @(dut.u_apb.engine_in_reset) begin
    if (armed && test_mode === 1'b0 && $realtime != pclk_edge_time)
      miss(CHECK_FLAG_EDGE,
           $sformatf("engine_in_reset went to %b %.3f ns after a rising pclk edge and %.3f ns before the next",
                     dut.u_apb.engine_in_reset, $realtime - pclk_edge_time,
                     pclk_edge_time + PCLK_PERIOD - $realtime));
  end

  // ------------------------------------------------------ held request data
  // The values are judged at the clk edge that copies them. A request that
  // the clk side never takes, or that an engine reset removes, ends the
  // watch without a judgement.
  logic [44:0] request_value;
  logic [44:0] request_rise_value;
  logic [44:0] request_changed_value;
  bit          request_pending = 1'b0;
  bit          request_changed = 1'b0;
  real         request_rise_time;
  real         request_change_time;

  assign request_value = {dut.u_apb.request_address, dut.u_apb.request_write, dut.u_apb.request_wdata};

  always @(posedge dut.u_apb.apb_request) begin
    request_pending    = 1'b1;
    request_changed    = 1'b0;
    request_rise_value = request_value;
    request_rise_time  = $realtime;
  end

  always @(request_value) begin
    if (request_pending && !request_changed && request_value !== request_rise_value) begin
      request_changed       = 1'b1;
      request_change_time   = $realtime;
      request_changed_value = request_value;
    end
  end

  // ------------------------------------------------------- clk edge events
  int clk_edges        = 0;
  int accept_edge      = -1;
  int macro_write_edge = -1;

  always @(posedge clk) begin
    clk_edges++;
    if (dut.u_regs.accept === 1'b1) begin
      accept_edge = clk_edges;
      if (request_pending && request_changed && armed)
        miss(CHECK_HOLD,
             $sformatf("request rose at %.3f ns as %h/%b/%h, changed at %.3f ns to %h/%b/%h, copied %.3f ns after the rise",
                       request_rise_time, request_rise_value[44:33], request_rise_value[32],
                       request_rise_value[31:0], request_change_time, request_changed_value[44:33],
                       request_changed_value[32], request_changed_value[31:0],
                       $realtime - request_rise_time));
      request_pending = 1'b0;
    end
    if (dut.engine_rst_n !== 1'b1)
      request_pending = 1'b0;
    if (coef_macro_write === 1'b1)
      macro_write_edge = clk_edges;
  end

  // ------------------------------------------------------------- completion
  // The master ends every access at its first PREADY, so a PREADY outside
  // an access phase is a second completion or one that belongs to no access.
  always @(posedge pclk) begin
    if (armed) begin
      if ($isunknown(apb_pready))
        miss(CHECK_COMPLETION, "apb_pready is unknown");
      else if (apb_pready && !(apb_psel && apb_penable))
        miss(CHECK_COMPLETION, "apb_pready high outside an access phase, a second completion or one for no access");
    end
  end

  // ==================================================================== APB
  bit  hung = 1'b0;
  real access_end_time = -1.0;

  task automatic drive_setup(input bit write, input logic [11:0] address, input logic [31:0] data);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
  endtask

  // Waits in the access phase for PREADY, then ends the access.
  task automatic finish_access(output logic [31:0] rdata, output logic error);
    int waited;
    waited = 0;
    rdata = 'x;
    error = 1'bx;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited++;
      if (waited >= WATCHDOG_CYCLES) begin
        miss(CHECK_HANG, $sformatf("no PREADY for %0d pclk cycles, access to %h", waited, apb_paddr));
        hung = 1'b1;
        break;
      end
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    access_end_time = $realtime;
  endtask

  // An access that follows another at once starts its setup phase in the
  // cycle after PREADY, with no idle cycle, so the interface must hold the
  // new request until it has seen the old acknowledge low.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output logic error);
    if ($realtime != access_end_time)
      @(negedge pclk);
    drive_setup(write, address, data);
    @(negedge pclk);
    apb_penable = 1'b1;
    finish_access(rdata, error);
  endtask

  // ------------------------------------------------------------ served read
  task automatic read_served(input logic [11:0] address, input logic [31:0] value, input int check,
                             input string what);
    logic [31:0] rdata;
    logic        error;
    apb_access(1'b0, address, '0, rdata, error);
    if (!hung && (error !== 1'b0 || rdata !== value))
      miss(check, $sformatf("%s at %h returned %h with PSLVERR %b, expected %h",
                            what, address, rdata, error, value));
  endtask

  // ==================================================== coefficient model
  logic [31:0] expected [WORDS];
  logic [31:0] alternative [WORDS];
  int          rule [WORDS];
  logic [31:0] id_value;

  localparam int RULE_KEEP   = 0;
  localparam int RULE_EITHER = 1;
  localparam int RULE_NEW    = 2;

  function automatic logic [11:0] coef_address(input int word);
    return ADDR_COEF + 12'(4 * word);
  endfunction

  function automatic logic [31:0] preload_value(input int word);
    return 32'h9E3779B9 * 32'(word + 1);
  endfunction

  task automatic preload();
    logic [31:0] rdata;
    logic        error;
    for (int word = 0; word < WORDS && !hung; word++) begin
      apb_access(1'b1, coef_address(word), preload_value(word), rdata, error);
      if (!hung && error !== 1'b0)
        miss(CHECK_SERVED, $sformatf("preload write of word %0d ended with PSLVERR %b", word, error));
      expected[word] = preload_value(word);
      rule[word] = RULE_KEEP;
    end
  endtask

  // Every word is read back and judged by its rule, and the model then
  // takes the value that was found.
  task automatic check_words();
    logic [31:0] rdata;
    logic        error;
    int          wrong;
    wrong = 0;
    for (int word = 0; word < WORDS && !hung; word++) begin
      bit good;
      apb_access(1'b0, coef_address(word), '0, rdata, error);
      case (rule[word])
        RULE_EITHER: good = (rdata === expected[word]) || (rdata === alternative[word]);
        RULE_NEW:    good = (rdata === alternative[word]);
        default:     good = (rdata === expected[word]);
      endcase
      if (hung) begin
        break;
      end else if (error !== 1'b0) begin
        miss(CHECK_SERVED, $sformatf("read of coefficient word %0d ended with PSLVERR %b", word, error));
      end else if (!good) begin
        wrong++;
        if (wrong <= 8)
          case (rule[word])
            RULE_EITHER: miss(CHECK_WORDS, $sformatf("word %0d reads %h, expected old %h or new %h",
                                                     word, rdata, expected[word], alternative[word]));
            RULE_NEW:    miss(CHECK_WORDS, $sformatf("word %0d reads %h, expected %h (old %h)",
                                                     word, rdata, alternative[word], expected[word]));
            default:     miss(CHECK_WORDS, $sformatf("word %0d reads %h, expected unchanged %h",
                                                     word, rdata, expected[word]));
          endcase
      end
      if (error === 1'b0 && !$isunknown(rdata))
        expected[word] = rdata;
      rule[word] = RULE_KEEP;
    end
    if (wrong > 8)
      miss(CHECK_WORDS, $sformatf("%0d words wrong in all, the first 8 shown", wrong));
  endtask

  // ================================================================= resets
  // The engine is judged only after it has left reset and SETTLE_CYCLES
  // pclk cycles have passed.
  task automatic wait_engine_ready();
    int waited;
    wait (rst_n === 1'b1 && presetn === 1'b1);
    waited = 0;
    while (dut.engine_rst_n !== 1'b1 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (dut.engine_rst_n !== 1'b1)
      miss(CHECK_BENCH, "engine_rst_n still low 200 clk cycles after rst_n rose");
    repeat (SETTLE_CYCLES) @(posedge pclk);
  endtask

  // =============================================================== summary
  task automatic start_case(input int number);
    current_case = number;
    for (int check = 0; check < CHECKS; check++)
      case_misses[check] = 0;
  endtask

  task automatic end_case(input string title, input int runs);
    string listing;
    int    failed;
    listing = "";
    failed = 0;
    for (int check = 0; check < CHECKS; check++)
      if (case_misses[check] > 0) begin
        listing = {listing, $sformatf(" %s %0d", check_names[check], case_misses[check])};
        failed++;
      end
    if (runs == 0)
      $display("RESETS case %0d %s: FAIL, no run was made", current_case, title);
    else if (failed == 0)
      $display("RESETS case %0d %s: %0d runs, PASS", current_case, title, runs);
    else
      $display("RESETS case %0d %s: %0d runs, FAIL,%s", current_case, title, runs, listing);
    if (runs == 0)
      total_misses++;
  endtask

  // ============================================ case 1: engine reset, write
  int write_edges = -1;
  int watchdog_edges = int'(WATCHDOG_CYCLES * PCLK_PERIOD / CLK_PERIOD);

  // The edge at which a write reaches its macro is measured from the clk
  // edge that copies the request, on a write made without a reset.
  task automatic measure_write_edge();
    logic [31:0] rdata;
    logic        error;
    accept_edge = -1;
    macro_write_edge = -1;
    apb_access(1'b1, coef_address(WRITE_WORD), expected[WRITE_WORD], rdata, error);
    if (error !== 1'b0 || accept_edge < 0 || macro_write_edge < accept_edge)
      miss(CHECK_BENCH, $sformatf("write edge not found: PSLVERR %b, copy edge %0d, macro edge %0d",
                                  error, accept_edge, macro_write_edge));
    else
      write_edges = macro_write_edge - accept_edge;
  endtask

  task automatic run_engine_write(input real offset, input int shift, input int run);
    logic [31:0] value;
    logic [31:0] rdata;
    logic        error;
    bit          seen;
    value = 32'hC1000000 | 32'(run);
    run_label = $sformatf("case 1 run %0d, rst_n %.2f ns before edge W%+0d", run, offset, shift);

    fork
      apb_access(1'b1, coef_address(WRITE_WORD), value, rdata, error);

      begin
        seen = 1'b0;
        for (int edge_count = 0; edge_count < watchdog_edges && !seen; edge_count++) begin
          @(posedge clk);
          seen = (dut.u_regs.accept === 1'b1);
        end
        if (!seen) begin
          miss(CHECK_BENCH, "the clk side never took the write request");
        end else begin
          repeat (write_edges + shift - 1) @(posedge clk);
          #(CLK_PERIOD - offset);
          rst_n = 1'b0;
          #(RESET_WIDTH);
          rst_n = 1'b1;
        end
      end
    join

    wait_engine_ready();
    rule[WRITE_WORD] = RULE_EITHER;
    alternative[WRITE_WORD] = value;
    check_words();
    $display("RESETS note case 1 run %0d: the write ended with PSLVERR %b, word %0d holds the %s value",
             run, error, WRITE_WORD, (expected[WRITE_WORD] === value) ? "new" : "old");
  endtask

  task automatic case_engine_write();
    int run;
    start_case(1);
    run = 0;
    run_label = "case 1 write edge measurement";
    if (!hung)
      measure_write_edge();
    if (write_edges >= 0)
      $display("RESETS note case 1: the write reaches the macro %0d clk edges after the request copy (edge W)",
               write_edges);
    if (write_edges >= 0 && write_edges + WRITE_EDGE_FIRST < 1)
      miss(CHECK_BENCH, $sformatf("edge W%+0d is not after the request copy", WRITE_EDGE_FIRST));
    else if (write_edges >= 0)
      for (int shift = WRITE_EDGE_FIRST; shift < WRITE_EDGE_FIRST + WRITE_EDGE_COUNT && !hung; shift++)
        for (int step = 0; step < WRITE_OFFSET_COUNT && !hung; step++) begin
          run_engine_write(WRITE_OFFSET_FIRST + step * WRITE_OFFSET_STEP, shift, run);
          run++;
        end
    end_case("engine reset before a coefficient write edge", run);
  endtask

  // =============================================== case 2: APB reset, write
  // Returns just after the falling pclk edge that precedes a rising pclk
  // edge at the wanted phase.
  task automatic wait_for_phase(input real phase);
    real since;
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(negedge pclk);
      since = $realtime + PCLK_PERIOD / 2.0 - clk_edge_time;
      since = since - CLK_PERIOD * $floor(since / CLK_PERIOD);
      if (since - phase < 0.1 && phase - since < 0.1)
        return;
    end
    miss(CHECK_BENCH, $sformatf("no pclk edge within 0.1 ns of phase %.2f ns", phase));
  endtask

  // A short APB reset spans exactly one rising pclk edge, so the interface
  // leaves reset as early as the synchronizer allows.
  task automatic run_apb_reset(input real phase, input real delay, input bit short_reset, input int run);
    logic [31:0] value_a;
    logic [31:0] value_b;
    logic [31:0] rdata;
    logic        error;
    bit          risen;
    value_a = 32'hA2000000 | 32'(run);
    value_b = 32'hB2000000 | 32'(run);
    run_label = $sformatf("case 2 run %0d, phase %.2f ns, %0s presetn %.2f ns after the request",
                          run, phase, short_reset ? "one-edge" : "full", delay);

    // access A
    wait_for_phase(phase);
    drive_setup(1'b1, coef_address(ABANDONED_WORD), value_a);
    @(negedge pclk);
    apb_penable = 1'b1;

    risen = 1'b0;
    fork
      begin
        @(posedge dut.u_apb.apb_request);
        risen = 1'b1;
      end
      #(WATCHDOG_CYCLES * PCLK_PERIOD);
    join_any
    disable fork;
    if (!risen) begin
      miss(CHECK_HANG, "the request of access A never rose");
      hung = 1'b1;
      return;
    end
    #(delay);
    if (apb_pready === 1'b1)
      miss(CHECK_BENCH, "access A completed before the APB reset");

    // APB reset, with access B put on the bus at once
    presetn = 1'b0;
    drive_setup(1'b1, coef_address(NEXT_WORD), value_b);
    fork
      begin
        if (short_reset) begin
          @(posedge pclk);
          #(PRESET_RELEASE);
        end else begin
          #(PRESET_WIDTH);
        end
        presetn = 1'b1;
      end
      begin
        @(negedge pclk);
        apb_penable = 1'b1;
        finish_access(rdata, error);
      end
    join
    if (hung)
      return;
    if (error !== 1'b0)
      miss(CHECK_NEXT, $sformatf("access B ended with PSLVERR %b", error));

    // accesses after B, at once
    read_served(coef_address(NEXT_WORD), value_b, CHECK_NEXT, "read after access B");
    read_served(ADDR_ID, id_value, CHECK_NEXT, "ID read after access B");

    // every word
    wait_engine_ready();
    rule[ABANDONED_WORD] = RULE_EITHER;
    alternative[ABANDONED_WORD] = value_a;
    rule[NEXT_WORD] = RULE_NEW;
    alternative[NEXT_WORD] = value_b;
    check_words();
    $display("RESETS note case 2 run %0d: word %0d holds the %s value", run, ABANDONED_WORD,
             (expected[ABANDONED_WORD] === value_a) ? "new" : "old");
  endtask

  task automatic case_apb_reset();
    int run;
    start_case(2);
    run = 0;
    for (int form = 0; form < 2 && !hung; form++)
      for (int phase = 0; phase < PRESET_PHASE_COUNT && !hung; phase++)
        for (int step = 0; step < PRESET_DELAY_COUNT && !hung; step++) begin
          run_apb_reset(PRESET_PHASE_FIRST + phase * PRESET_PHASE_STEP,
                        PRESET_DELAY_FIRST + step * PRESET_DELAY_STEP, form == 1, run);
          run++;
        end
    end_case("APB reset during a coefficient write", run);
  endtask

  // ============================================= case 3: engine reset, read
  // The read is set up at pclk edge S, and rst_n falls before edge S + n.
  task automatic run_engine_read(input real offset, input int edge_index, input int run);
    logic [31:0] rdata;
    logic        error;
    run_label = $sformatf("case 3 run %0d, rst_n %.2f ns before pclk edge S+%0d", run, offset, edge_index);

    @(negedge pclk);
    drive_setup(1'b0, ADDR_ID, '0);
    fork
      begin
        @(negedge pclk);
        apb_penable = 1'b1;
        finish_access(rdata, error);
      end
      begin
        #(PCLK_PERIOD / 2.0 + edge_index * PCLK_PERIOD - offset);
        rst_n = 1'b0;
        #(RESET_WIDTH);
        rst_n = 1'b1;
      end
    join
    if (hung)
      return;
    if (error !== 1'b1)
      miss(CHECK_ERROR, $sformatf("the open read ended with PSLVERR %b and data %h", error, rdata));

    wait_engine_ready();
    read_served(ADDR_ID, id_value, CHECK_SERVED, "ID read after the engine reset");
  endtask

  task automatic case_engine_read();
    int run;
    start_case(3);
    run = 0;
    for (int edge_index = 0; edge_index < READ_EDGE_COUNT && !hung; edge_index++)
      for (int step = 0; step < READ_OFFSET_COUNT && !hung; step++) begin
        run_engine_read(READ_OFFSET_FIRST + step * READ_OFFSET_STEP, edge_index, run);
        run++;
      end
    end_case("engine reset before a pclk edge during a read", run);
  endtask

  // =============================================================== sequence
  initial begin
    logic [31:0] rdata;
    logic        error;

    $display("RESETS clk %.3f ns, pclk %.3f ns with phase %.3f ns", CLK_PERIOD, PCLK_PERIOD, PCLK_PHASE);

    // both resets, each released between edges
    #(1.3);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(97.1);
    presetn = 1'b1;
    #(12.9);
    rst_n = 1'b1;
    wait_engine_ready();
    armed = 1'b1;

    // start-up accesses
    start_case(0);
    apb_access(1'b0, ADDR_ID, '0, id_value, error);
    if (error !== 1'b0 || id_value[31:8] !== 24'h5A5401)
      miss(CHECK_SERVED, $sformatf("ID reads %h with PSLVERR %b", id_value, error));
    preload();
    run_label = "start-up readback";
    check_words();
    end_case("preload and readback", 1);

    case_engine_write();
    case_apb_reset();
    case_engine_read();

    if (hung)
      $display("RESETS the APB interface hung, so the later runs were not made");
    if (total_misses == 0 && !hung)
      $display("RESETS PASS");
    else
      $display("RESETS FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #20_000_000;
    $display("RESETS the simulation ran past 20 ms");
    $display("RESETS FAIL");
    $finish;
  end

endmodule
