module enable_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import srch_tb_pkg::*;

  // PORTS
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic [15:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        smp_slot = 1'b0;
  logic [63:0] rpt_data;
  logic        rpt_valid;
  logic        rpt_ready = 1'b1;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq_done;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  srch dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .smp_slot   (smp_slot),
    .rpt_data   (rpt_data),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (rpt_ready),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq_done   (irq_done),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN SETTINGS
  int  seed = 1;
  real core_period = 8.68;
  real pclk_period = 20.0;
  real pclk_first_edge = 3.0;
  real drive_delay = 1.0;
  real reset_length = 200.0;
  real watchdog_us = 400.0;
  bit  clocks_go = 1'b0;
  bit  core_hold = 1'b0;     // holds clk_core low from its next falling edge

  // BOUNDS IN PCLK CYCLES
  // The interface gives no figure for the enable crossing, so a window start
  // after SEARCH_EN is allowed three pclk cycles for its two flops on top of
  // the 20 of the status snapshot.
  localparam int STATUS_SETTLE = STATUS_PCLK_CYCLES + 10;
  localparam int START_BOUND   = STATUS_PCLK_CYCLES + 3;
  localparam int LONG_WAIT     = 1000;     // with a commit waiting

  // VERDICT
  int    errors = 0;
  bit    finished = 1'b0;
  bit    monitors_on = 1'b0;
  string step = "start-up";

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %s at %0.3f ns: %s", step, $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // CLOCKS
  initial begin
    wait (clocks_go);
    forever begin
      #(core_period / 2.0);
      if (!core_hold || clk_core)
        clk_core = ~clk_core;
    end
  end

  initial begin
    wait (clocks_go);
    #(pclk_first_edge);
    forever begin
      pclk = 1'b1;
      #(pclk_period / 2.0);
      pclk = 1'b0;
      #(pclk_period / 2.0);
    end
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  // PORT MONITORS
  // No window can finish within a run, so a report word is always wrong.
  always @(posedge clk_core) begin
    if (monitors_on) begin
      if (rpt_valid !== 1'b0)
        fail($sformatf("rpt_valid is %b with no window finished", rpt_valid));
      if (scan_out !== 9'd0)
        fail($sformatf("scan_out is %b with test_mode low", scan_out));
    end
  end

  // APB MASTER
  logic [31:0] apb_rdata;
  bit          apb_error;
  real         apb_start;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    int waits;
    @(posedge pclk);
    #(drive_delay);
    apb_start = $realtime;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? wdata : 32'($urandom);
    @(posedge pclk);
    #(drive_delay);
    penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1)
        break;
      waits++;
      if (waits > 40) begin
        fail($sformatf("pready stayed low for 40 cycles on %s", register_name(address)));
        break;
      end
    end
    apb_rdata = prdata;
    apb_error = pslverr === 1'b1;
    if (pready === 1'b1 && waits != 2)
      fail($sformatf("access to %s took %0d wait states", register_name(address), waits));
    if (pready === 1'b1 && ($isunknown(pslverr) || (!write && $isunknown(prdata))))
      fail($sformatf("pslverr or prdata unknown with pready on %s", register_name(address)));
    #(drive_delay);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    apb_access(1'b1, address, data);
    if (apb_error != expect_error)
      fail($sformatf("write of 0x%08h to %s: pslverr %0d, expected %0d", data, register_name(address), apb_error,
                     expect_error));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, '0);
    data = apb_rdata;
    if (apb_error)
      fail($sformatf("read of %s refused", register_name(address)));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value)
      fail($sformatf("%s: %s reads 0x%08h, expected 0x%08h", what, register_name(address), data, value));
  endtask

  // STATUS CHECKS
  function automatic string register_text(logic [11:0] address, logic [31:0] data);
    return address == REG_STATUS ? status_text(data) : slots_text(data);
  endfunction

  // Reads until the register holds the value. Only a read that starts
  // later than timeout_pclk cycles after `since` counts as a miss.
  task automatic wait_register(input logic [11:0] address, input logic [31:0] value, input real since,
                               input int timeout_pclk, input string what);
    logic [31:0] data;
    real         deadline;
    deadline = since + timeout_pclk * pclk_period;
    forever begin
      reg_read(address, data);
      if (data === value)
        break;
      if (apb_start > deadline) begin
        fail($sformatf("%s: %s %s, expected 0x%08h", what, register_name(address), register_text(address, data),
                       value));
        break;
      end
    end
  endtask

  // Reads for span_pclk cycles, and every read must give the value.
  task automatic hold_register(input logic [11:0] address, input logic [31:0] value, input int span_pclk,
                               input string what);
    logic [31:0] data;
    real         deadline;
    int          reads;
    deadline = $realtime + span_pclk * pclk_period;
    reads = 0;
    while ($realtime < deadline) begin
      reg_read(address, data);
      reads++;
      if (data !== value) begin
        fail($sformatf("%s: %s %s after %0d reads, expected 0x%08h", what, register_name(address),
                       register_text(address, data), reads, value));
        break;
      end
    end
  endtask

  function automatic logic [31:0] status_expected(int side0, int side1, int busy, int commit_busy,
                                                  int commit_waiting);
    return status_value(side0, side1, busy, commit_busy, commit_waiting, 0);
  endfunction

  // SAMPLE SOURCE
  task automatic send_sample(input bit strobe);
    @(posedge clk_core);
    #(drive_delay);
    smp_valid = 1'b1;
    smp_slot = strobe;
    smp_data = 16'($urandom);
  endtask

  task automatic send_idle(input bit slot);
    @(posedge clk_core);
    #(drive_delay);
    smp_valid = 1'b0;
    smp_slot = slot;
    smp_data = 16'($urandom);
  endtask

  // Strobes between plain samples and idle cycles, with one smp_slot
  // without smp_valid, which the block ignores.
  task automatic send_strobes(input int count);
    for (int i = 0; i < count; i++) begin
      repeat (1 + $urandom_range(4))
        send_sample(1'b0);
      send_idle(i == 0);
      send_sample(1'b1);
      repeat ($urandom_range(3))
        send_idle(1'b0);
    end
    send_idle(1'b0);
  endtask

  // The snapshot runs in a process of its own, so that registers can be
  // read while it is captured.
  bit snapshot_go = 1'b0;
  bit snapshot_busy = 1'b0;

  initial begin
    forever begin
      wait (snapshot_go);
      snapshot_go = 1'b0;
      send_sample(1'b1);
      for (int i = 1; i < SNAPSHOT_SAMPLES; i++)
        send_sample(1'b0);
      send_idle(1'b0);
      snapshot_busy = 1'b0;
    end
  end

  task automatic snapshot_start();
    snapshot_busy = 1'b1;
    snapshot_go = 1'b1;
  endtask

  // RESETS
  task automatic start_up();
    rst_core_n = 1'b0;
    presetn = 1'b0;
    #(10.0);
    monitors_on = 1'b1;
    #(reset_length);
    presetn = 1'b1;
    #(5.0 + $urandom_range(20));
    rst_core_n = 1'b1;
    wait_pclk(5);
  endtask

  // SEQUENCE
  task automatic run_sequence();
    int          prestrobes;
    int          errors_before;
    real         since;

    // reset values
    start_up();
    step = "reset";
    wait_register(REG_STATUS, 32'h0, $realtime, STATUS_SETTLE, "after both resets");
    reg_expect(REG_SLOTS, 32'h0, "after both resets");
    reg_expect(REG_CTRL, 32'h0, "after both resets");

    // strobes with capture off
    step = "capture off";
    errors_before = errors;
    prestrobes = 2 + $urandom_range(3);
    send_strobes(prestrobes);
    hold_register(REG_STATUS, 32'h0, STATUS_SETTLE, "strobes with CAPTURE_EN clear");
    reg_expect(REG_SLOTS, 32'h0, "strobes with CAPTURE_EN clear");
    if (errors == errors_before)
      note($sformatf("%0d strobes with CAPTURE_EN clear started nothing", prestrobes));

    // capture on, search off
    step = "capture on";
    errors_before = errors;
    reg_write(REG_CTRL, CAPTURE_EN);
    reg_expect(REG_CTRL, CAPTURE_EN, "CAPTURE_EN written");
    wait_pclk(10);
    snapshot_start();
    since = $realtime;
    wait_register(REG_STATUS, status_expected(SIDE_CAPTURING, SIDE_FREE, 0, 0, 0), since, STATUS_SETTLE,
                  "strobe with CAPTURE_EN set");
    wait_register(REG_SLOTS, slots_value(prestrobes, 0, 0), since, STATUS_SETTLE, "slot number of the first capture");
    wait (!snapshot_busy);
    since = $realtime;
    wait_register(REG_STATUS, status_expected(SIDE_FULL, SIDE_FREE, 0, 0, 0), since, STATUS_SETTLE,
                  "snapshot complete");
    if (errors == errors_before)
      note($sformatf("side 0 full, slot %0d", prestrobes));

    // commit without SEARCH_EN
    step = "commit waits";
    errors_before = errors;
    reg_write(REG_CTRL, CAPTURE_EN | COMMIT);
    since = $realtime;
    wait_register(REG_STATUS, status_expected(SIDE_FULL, SIDE_FREE, 0, 0, 1), since, STATUS_SETTLE,
                  "commit accepted with SEARCH_EN clear");
    hold_register(REG_STATUS, status_expected(SIDE_FULL, SIDE_FREE, 0, 0, 1), LONG_WAIT,
                  "no window with SEARCH_EN clear");
    reg_expect(REG_CTRL, CAPTURE_EN, "commit with SEARCH_EN clear");
    reg_expect(REG_SLOTS, slots_value(prestrobes, 0, 0), "commit with SEARCH_EN clear");
    if (errors == errors_before)
      note($sformatf("no window for %0d pclk cycles with SEARCH_EN clear", LONG_WAIT));

    // SEARCH_EN starts the window
    step = "search on";
    errors_before = errors;
    reg_write(REG_CTRL, CAPTURE_EN | SEARCH_EN);
    since = $realtime;
    wait_register(REG_STATUS, status_expected(SIDE_SEARCHING, SIDE_FREE, 1, 0, 0), since, START_BOUND,
                  "window start after SEARCH_EN");
    if (errors == errors_before)
      note($sformatf("window seen %0.0f pclk cycles after the SEARCH_EN write", ($realtime - since) / pclk_period));
    wait_core(200);
    reg_expect(REG_SLOTS, slots_value(prestrobes, 0, 0), "window running");
  endtask

  // MISSED COUNT THROUGH A CORE RESET
  // Both sides full, then strobes that find no free side, then rst_core_n
  // alone. The reset clears the side, slot and missed counters (Searcher
  // interface, Resets), and with nothing new in clk_core after its release
  // no status snapshot follows, so SLOTS must read 0 until the next strobe.
  // A missed count taken from the status crossing's held word outside its
  // valid cycle would show the count from before the reset here.
  task automatic run_missed_sequence();
    int          missed;
    int          errors_before;
    real         since;

    start_up();
    step = "reset";
    wait_register(REG_STATUS, 32'h0, $realtime, STATUS_SETTLE, "after both resets");
    reg_expect(REG_SLOTS, 32'h0, "after both resets");

    // two snapshots fill both sides
    step = "both sides full";
    errors_before = errors;
    reg_write(REG_CTRL, CAPTURE_EN);
    wait_pclk(10);
    snapshot_start();
    wait (!snapshot_busy);
    since = $realtime;
    wait_register(REG_STATUS, status_expected(SIDE_FULL, SIDE_FREE, 0, 0, 0), since, STATUS_SETTLE,
                  "first snapshot complete");
    snapshot_start();
    wait (!snapshot_busy);
    since = $realtime;
    wait_register(REG_STATUS, status_expected(SIDE_FULL, SIDE_FULL, 0, 0, 0), since, STATUS_SETTLE,
                  "second snapshot complete");
    wait_register(REG_SLOTS, slots_value(0, 1, 0), since, STATUS_SETTLE, "slot numbers of both sides");
    if (errors == errors_before)
      note("both sides full, slots 0 and 1");

    // strobes with no free side
    step = "missed strobes";
    errors_before = errors;
    missed = 2 + $urandom_range(3);
    send_strobes(missed);
    since = $realtime;
    wait_register(REG_SLOTS, slots_value(0, 1, missed), since, STATUS_SETTLE, "strobes with no free side");
    reg_expect(REG_STATUS, status_expected(SIDE_FULL, SIDE_FULL, 0, 0, 0), "strobes with no free side");
    if (errors == errors_before)
      note($sformatf("%0d strobes missed", missed));

    // rst_core_n alone
    step = "core reset";
    errors_before = errors;
    wait_core(2);
    #(drive_delay);
    rst_core_n = 1'b0;
    #(reset_length);
    rst_core_n = 1'b1;
    since = $realtime;
    wait_register(REG_STATUS, 32'h0, since, STATUS_SETTLE, "after rst_core_n alone");
    hold_register(REG_SLOTS, 32'h0, LONG_WAIT, "missed count after rst_core_n alone");
    hold_register(REG_STATUS, 32'h0, STATUS_SETTLE, "after rst_core_n alone");
    reg_expect(REG_CTRL, CAPTURE_EN, "after rst_core_n alone");
    if (errors == errors_before)
      note($sformatf("SLOTS read 0 for %0d pclk cycles after rst_core_n alone", LONG_WAIT));

    // the next strobe is slot 0 again and starts a capture on side 0
    step = "capture after the core reset";
    errors_before = errors;
    snapshot_start();
    since = $realtime;
    wait_register(REG_STATUS, status_expected(SIDE_CAPTURING, SIDE_FREE, 0, 0, 0), since, STATUS_SETTLE,
                  "strobe after rst_core_n alone");
    reg_expect(REG_SLOTS, slots_value(0, 0, 0), "strobe after rst_core_n alone");
    wait (!snapshot_busy);
    if (errors == errors_before)
      note("first strobe after the core reset captured as slot 0");
  endtask

  // A PROMPT LOAD WITH CLK_CORE HELD
  // A commit that meets a full side, SEARCH_EN and an idle searcher is
  // loaded by a window at once. clk_core is stopped a few cycles after the
  // commit, which can hold the settings' acknowledge while the load is
  // reported to pclk, so STATUS can read the window loaded with COMMIT_BUSY
  // still set. COMMIT_BUSY implies COMMIT_WAITING (Searcher interface,
  // Registers), in every read. Each window is then ended by rst_core_n
  // alone, before it reports.
  task automatic run_held_sequence();
    logic [31:0] status;
    int          overlaps;
    int          errors_before;
    real         since;

    start_up();
    step = "reset";
    wait_register(REG_STATUS, 32'h0, $realtime, STATUS_SETTLE, "after both resets");
    reg_write(REG_CTRL, CAPTURE_EN | SEARCH_EN);
    overlaps = 0;
    for (int cycles = 6; cycles <= 16; cycles++) begin
      step = $sformatf("clk_core held %0d cycles after a commit", cycles);
      errors_before = errors;
      snapshot_start();
      wait (!snapshot_busy);
      since = $realtime;
      wait_register(REG_STATUS, status_expected(SIDE_FULL, SIDE_FREE, 0, 0, 0), since, STATUS_SETTLE,
                    "full side waits for a commit");
      @(posedge clk_core);
      core_hold = 1'b1;
      reg_write(REG_CTRL, CAPTURE_EN | SEARCH_EN | COMMIT);
      core_hold = 1'b0;
      wait_core(cycles);
      core_hold = 1'b1;
      for (int r = 0; r < 12; r++) begin
        reg_read(REG_STATUS, status);
        if (status[COMMIT_BUSY_BIT] && !status[COMMIT_WAITING_BIT])
          fail($sformatf("STATUS has COMMIT_BUSY without COMMIT_WAITING: %s", status_text(status)));
        if (status[BUSY_BIT] && status[COMMIT_BUSY_BIT])
          overlaps++;
      end
      core_hold = 1'b0;
      since = $realtime;
      wait_register(REG_STATUS, status_expected(SIDE_SEARCHING, SIDE_FREE, 1, 0, 0), since, STATUS_SETTLE,
                    "window loaded once clk_core runs");
      wait_core(2);
      #(drive_delay);
      rst_core_n = 1'b0;
      #(reset_length);
      rst_core_n = 1'b1;
      since = $realtime;
      wait_register(REG_STATUS, 32'h0, since, STATUS_SETTLE, "window ended by rst_core_n alone");
      if (errors != errors_before)
        break;
    end
    note($sformatf("%0d STATUS reads with the window loaded and COMMIT_BUSY set", overlaps));
    if (overlaps == 0)
      fail("no STATUS read found the window loaded while COMMIT_BUSY was set");
  endtask

  // RUN
  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin
    real value;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    if ($test$plusargs("held"))
      watchdog_us = 1500.0;
    if ($value$plusargs("watchdog_us=%f", value))
      watchdog_us = value;
    void'($urandom(seed));
    pclk_first_edge = 3.0 + 0.04 * (seed % 100);
    clocks_go = 1'b1;
    note($sformatf("seed %0d, clk_core %0.3f ns, pclk %0.1f ns", seed, core_period, pclk_period));

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run not finished after %0.0f us", watchdog_us));
        finish_run();
      end
    join_none

    if ($test$plusargs("missed"))
      run_missed_sequence();
    else if ($test$plusargs("held"))
      run_held_sequence();
    else
      run_sequence();
    finish_run();
  end

endmodule
