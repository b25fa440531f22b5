// ===========================================================================
// ztf_xcheck_tb.sv
// Unknown control outputs after reset, four-state
// ===========================================================================

`timescale 1ns/1ps

module ztf_xcheck_tb;

  localparam real CLK_PERIOD  = 7.519;
  localparam real PCLK_PERIOD = 20.0;
  localparam int  BEATS       = 18;
  localparam int  SPACING     = 24;
  localparam int  EVENTS      = 128;
  localparam int  APB_LIMIT   = 200;

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_OFFSET = 12'h00C;
  localparam logic [11:0] ADDR_COEF   = 12'h400;

  // ------------------------------------------------------------------ ports
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [111:0] seg_data = '0;
  logic         seg_frame = 1'b0;
  logic         trig_valid;
  logic [3:0]   trig_bits;
  logic         acc_valid = 1'b0;
  logic         acc_ready;
  logic [31:0]  rd_data;
  logic         rd_valid;
  logic         rd_last;
  logic         rd_ready = 1'b0;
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

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  // ================================================================= checks
  // A domain is armed at its second rising edge with its reset low, so that
  // registers with a synchronous reset have also been cleared.
  int  clk_reset_edges  = 0;
  int  pclk_reset_edges = 0;
  int  clk_checked      = 0;
  int  pclk_checked     = 0;
  int  misses           = 0;
  int  triggers         = 0;
  int  words            = 0;
  int  accepts          = 0;
  bit  finished         = 0;

  task automatic miss(input string name, input string value);
    misses++;
    if (misses <= 20)
      $display("XCHECK MISS %0t: %s = %s", $time, name, value);
  endtask

  always @(posedge clk) begin
    if (!rst_n && clk_reset_edges < 2)
      clk_reset_edges++;
  end

  always @(posedge pclk) begin
    if (!presetn && pclk_reset_edges < 2)
      pclk_reset_edges++;
  end

  // Outputs are sampled at the falling edge, half a cycle after they change.
  always @(negedge clk) begin
    if (clk_reset_edges >= 2 && !finished) begin
      clk_checked++;
      if ($isunknown(trig_valid)) miss("trig_valid", $sformatf("%b", trig_valid));
      if ($isunknown(trig_bits))  miss("trig_bits", $sformatf("%b", trig_bits));
      if ($isunknown(acc_ready))  miss("acc_ready", $sformatf("%b", acc_ready));
      if ($isunknown(rd_valid))   miss("rd_valid", $sformatf("%b", rd_valid));
      if ($isunknown(rd_last))    miss("rd_last", $sformatf("%b", rd_last));
      if ($isunknown(scan_out))   miss("scan_out", $sformatf("%b", scan_out));
      if (trig_valid === 1'b1)
        triggers++;
      if (rd_valid === 1'b1 && rd_ready)
        words++;
    end
  end

  always @(negedge pclk) begin
    if (pclk_reset_edges >= 2 && !finished) begin
      pclk_checked++;
      if ($isunknown(apb_pready))  miss("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr)) miss("apb_pslverr", $sformatf("%b", apb_pslverr));
    end
  end

  // ============================================================== test data
  logic [111:0] events_mem [EVENTS * BEATS];
  logic [127:0] coef_lines [64];

  // ============================================================ segment bus
  task automatic send_events(input int first, input int count);
    for (int index = first; index < first + count; index++) begin
      for (int k = 0; k < SPACING; k++) begin
        @(negedge clk);
        seg_frame = (k == 0);
        seg_data  = (k < BEATS) ? events_mem[(index % EVENTS) * BEATS + k] : '0;
      end
    end
    @(negedge clk);
    seg_frame = 1'b0;
    seg_data  = '0;
  endtask

  // ============================================================ accept port
  task automatic accept();
    int waited;
    @(negedge clk);
    acc_valid = 1'b1;
    waited = 0;
    while (1) begin
      @(posedge clk);
      if (acc_ready === 1'b1)
        break;
      waited++;
      if (waited > 1000) begin
        miss("acc_ready", "never high");
        break;
      end
    end
    accepts++;
    @(negedge clk);
    acc_valid = 1'b0;
  endtask

  // The sink takes words in a random two of every three cycles.
  always @(negedge clk)
    rd_ready = ($urandom % 3) != 0;

  // ==================================================================== APB
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (1) begin
      @(posedge pclk);
      if (apb_pready === 1'b1 || !presetn)
        break;
      waited++;
      if (waited > APB_LIMIT) begin
        miss("apb_pready", "never high");
        break;
      end
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic load_coefficients();
    for (int entry = 0; entry < 64; entry++)
      for (int word = 0; word < 4; word++)
        apb_access(1'b1, ADDR_COEF + 12'(16 * entry + 4 * word), coef_lines[entry][32 * word +: 32]);
  endtask

  // =============================================================== sequence
  initial begin
    $timeformat(-9, 1, " ns", 10);
    $readmemh("tests/cases/events.hex", events_mem);
    $readmemh("tests/cases/coef.hex", coef_lines);

    // both resets from the start
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge pclk);

    apb_access(1'b0, ADDR_ID, '0);
    load_coefficients();

    // traffic with an accept and the stream running
    fork
      send_events(0, 8);
      begin
        repeat (5 * SPACING) @(posedge clk);
        accept();
      end
    join
    repeat (100) @(posedge clk);

    // engine reset alone in mid-traffic, with an APB read open
    fork
      send_events(8, 4);
      begin
        repeat (2 * SPACING + 5) @(posedge clk);
        accept();
      end
      begin
        repeat (3 * SPACING) @(posedge clk);
        fork
          apb_access(1'b0, ADDR_STATUS, '0);
          begin
            repeat (2) @(posedge clk);
            @(negedge clk);
            rst_n = 1'b0;
            repeat (3) @(negedge clk);
            rst_n = 1'b1;
          end
        join
      end
    join

    // access in the first cycle after the engine reset ends
    apb_access(1'b0, ADDR_ID, '0);
    send_events(12, 6);
    accept();
    repeat (20) @(posedge clk);

    // APB reset alone, during an access and in traffic
    fork
      send_events(18, 4);
      begin
        repeat (SPACING) @(posedge clk);
        fork
          apb_access(1'b1, ADDR_OFFSET, 32'd20);
          begin
            repeat (2) @(posedge pclk);
            @(negedge pclk);
            presetn = 1'b0;
            repeat (2) @(negedge pclk);
            presetn = 1'b1;
          end
        join
        apb_access(1'b0, ADDR_STATUS, '0);
      end
    join
    accept();
    repeat (250) @(posedge clk);

    finished = 1;
    $display("XCHECK cycles checked: clk %0d, pclk %0d", clk_checked, pclk_checked);
    $display("XCHECK traffic: %0d triggers, %0d accepts, %0d stream words", triggers, accepts, words);
    if (triggers == 0 || words == 0) begin
      $display("XCHECK FAIL: no trigger or stream word was seen, so the run proves little");
    end else if (misses > 0) begin
      $display("XCHECK FAIL: %0d unknown control outputs", misses);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #2_000_000;
    $display("XCHECK FAIL: watchdog at %0t ns", $time);
    $finish;
  end

endmodule
