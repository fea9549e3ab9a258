// Port-level cases of the BIST command, BIST status and SF disable rules, on RTL or netlists

`timescale 1ns/1ps

module port_cases_tb;

  localparam real TCK_HALF = 25.0;
  localparam real TCK_PHASE = 1.3;

  localparam logic [3:0] IR_BIST_CONTROL = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam logic [8:0] STATUS_ALL_PASSED = 9'h1fe;

  // Update-DR's falling tck edge to s_axis_tready low: two synchronizer flops,
  // the edge detect, the controller's state and the stream's ready register,
  // with one cycle for the phase of the two clocks.
  localparam int COMMAND_CYCLES = 8;
  localparam int COMMAND_WAIT_CYCLES = 20_000;
  localparam int BIST_LOW_CYCLES = 5160;
  localparam int STATUS_POLLS = 400;

  localparam logic [7:0] REG_SF_ENABLE = 8'h00;
  localparam logic [7:0] REG_THRESHOLD = 8'h01;
  localparam int SF = 9;
  localparam int SAMPLE_GAP = 12;
  localparam int CHANNEL = 9;
  localparam int CHANNELS_PER_PARTITION = 4;
  localparam int TONE_BIN = 77;
  localparam int AMPLITUDE = 24;

  // Last sample of window 4 to the disable: early in the job's dechirp pass,
  // or while its spectrum streams to the tracker (the job takes 3,418 cycles)
  localparam int DISABLE_IN_DECHIRP = 150;
  localparam int DISABLE_IN_READOUT = 3150;
  localparam int ENABLE_DELAY = 5000;
  localparam int EARLY_ENABLE_DELAY = 1000;

  // With SF8 enabled too, a sample every 14 cycles leaves room for the SF9
  // job and two SF8 jobs in each SF9 window. The SF9 job follows the SF8 job
  // that ends with the same sample.
  localparam int OTHER_SF_SAMPLE_GAP = 14;
  localparam int OTHER_SF_IN_BUTTERFLIES = 3000;
  localparam int OTHER_SF_IN_READOUT = 4750;
  localparam int OTHER_SF_ENABLE_DELAY = 300;

  localparam int DRAIN_CYCLES = 6000;
  localparam longint CYCLE_LIMIT = 900_000;

  string  case_name = "";
  real    period_ns = 6.667;
  int     failures = 0;

  logic        clk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b1;
  logic        trst_n = 1'b1;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [15:0] s_axis_tdata = '0;
  logic [3:0]  s_axis_tid = '0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic [35:0] scan_out;

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  gifhorn dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (36'd0),
    .scan_out      (scan_out)
  );

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string message);
    failures++;
    $display("ERROR at cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  // The longest case, stale_window_channels, takes about 570,000 cycles
  always @(posedge clk)
    if (cycle == CYCLE_LIMIT) begin
      fail($sformatf("watchdog: still running after %0d cycles", CYCLE_LIMIT));
      $display("CASE %s FAIL: %0d errors", case_name, failures);
      $finish;
    end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_cycle(input longint target);
    while (cycle < target) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------
  // reports, taken in every cycle; m_axis_tdata is stable from one rising
  // edge to the next, so each low clk phase with tvalid high is one report

  logic [63:0] reports[$];
  longint      report_cycles[$];

  always @(negedge clk) begin
    if (rst_n && m_axis_tvalid === 1'bx)
      fail("m_axis_tvalid is unknown");
    else if (m_axis_tvalid === 1'b1) begin
      reports.push_back(m_axis_tdata);
      report_cycles.push_back(cycle);
    end
  end

  function automatic string describe(input logic [63:0] word);
    if (word[63:62] != 2'd0)
      return $sformatf("%016h (kind %0d)", word, word[63:62]);
    return $sformatf("%016h (channel %0d, SF%0d, bin %0d, peak %0d, noise %0d, window %0d)", word,
                     int'(word[61:60]) * CHANNELS_PER_PARTITION + int'(word[59:57]), int'(word[56:54]) + 5,
                     word[53:45], word[44:29], word[28:13], word[12:5]);
  endfunction

  // ---------------------------------------------------------------------
  // TAP, with tck driven here so that it can stop. Its edges stay on a 25 ns
  // grid, away from clk's edges at both periods.

  task automatic tck_align();
    real now = $realtime;
    real next = TCK_PHASE + TCK_HALF * $ceil((now - TCK_PHASE) / TCK_HALF);
    if (next > now)
      #(next - now);
  endtask

  // TMS and TDI change with tck low, TDO is taken at the rising edge
  task automatic tck_rise(input logic mode, input logic data, output logic sampled);
    tms = mode;
    tdi = data;
    #(TCK_HALF);
    tck = 1'b1;
    sampled = tdo;
  endtask

  task automatic tck_fall();
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  task automatic tap_step(input logic mode, input logic data = 1'b0);
    logic unused;
    tck_rise(mode, data, unused);
    tck_fall();
  endtask

  task automatic tap_idle(input int count);
    tck_align();
    repeat (count) tap_step(1'b0);
  endtask

  // Run-Test/Idle to Run-Test/Idle
  task automatic load_instruction(input logic [3:0] instruction);
    tck_align();
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, instruction[i]);
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  task automatic scan_dr(input logic [8:0] data, input int length, output logic [8:0] captured);
    tck_align();
    captured = '0;
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int i = 0; i < length; i++) begin
      tck_rise(i == length - 1, data[i], captured[i]);
      tck_fall();
    end
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  task automatic read_status(output logic [8:0] status);
    scan_dr(9'd0, 9, status);
  endtask

  // ---------------------------------------------------------------------
  // resets and the stream

  // Both resets start high and fall at the first step, so that the
  // asynchronous clears see an edge.
  task automatic reset_block();
    rst_n = 1'b0;
    trst_n = 1'b0;
    tck_align();
    repeat (2) tap_step(1'b1);
    wait_cycles(8);
    trst_n = 1'b1;
    wait_cycles(2);
    rst_n = 1'b1;
    wait_ready(2000, "after reset");
    tap_idle(1);
  endtask

  task automatic wait_ready(input int limit, input string when);
    int waited = 0;
    while (s_axis_tready !== 1'b1 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (s_axis_tready !== 1'b1)
      fail($sformatf("s_axis_tready not high %0d cycles %s", limit, when));
  endtask

  longint last_accept = 0;

  // A beat offered at a falling edge with s_axis_tready high is taken at the next rising edge
  task automatic send_beat(input logic user, input logic last, input logic [3:0] id, input logic [15:0] data);
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tid = id;
    s_axis_tdata = data;
    while (s_axis_tready !== 1'b1)
      @(negedge clk);
    @(posedge clk);
    last_accept = cycle;
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] value);
    send_beat(1'b1, 1'b0, 4'd0, {8'd0, address});
    send_beat(1'b1, 1'b1, 4'd0, value);
  endtask

  // ---------------------------------------------------------------------
  // Case bist_command: BIST_CONTROL's Update-DR with tck stopped low after
  // its falling edge

  // first clk cycle with s_axis_tready low after the monitor is armed
  bit     ready_armed = 1'b0;
  longint ready_fall = -1;

  always @(negedge clk)
    if (ready_armed && ready_fall < 0 && s_axis_tready !== 1'b1)
      ready_fall = cycle;

  task automatic bist_command();
    longint update_cycle;
    longint rise_cycle;
    longint low_cycle;
    longint high_cycle;
    logic   unused;
    logic [8:0] status;

    reset_block();
    load_instruction(IR_BIST_CONTROL);
    tck_align();
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    tap_step(1'b1, 1'b1);
    ready_armed = 1'b1;
    tck_rise(1'b1, 1'b0, unused);
    tck_fall();
    update_cycle = cycle;
    $display("falling tck edge in Update-DR at %0t, tck stopped low", $realtime);

    while (ready_fall < 0 && cycle - update_cycle < COMMAND_WAIT_CYCLES)
      @(negedge clk);
    if (ready_fall < 0) begin
      fail($sformatf("no test started: s_axis_tready still high %0d cycles after the falling tck edge in Update-DR",
                     COMMAND_WAIT_CYCLES));
      tck_align();
      tck_rise(1'b0, 1'b0, unused);
      rise_cycle = cycle;
      tck_fall();
      wait_cycles(100);
      if (ready_fall < 0)
        return;
      $display("with tck running again, s_axis_tready low %0d clk cycles after the rising edge that leaves Update-DR",
               ready_fall - rise_cycle);
    end else begin
      $display("s_axis_tready low %0d clk cycles after the falling tck edge in Update-DR", ready_fall - update_cycle);
      if (ready_fall - update_cycle > COMMAND_CYCLES)
        fail($sformatf("the test started %0d cycles after the falling tck edge, more than %0d",
                       ready_fall - update_cycle, COMMAND_CYCLES));
      tap_idle(1);
    end
    low_cycle = ready_fall;

    // the whole test, then its status with tck running again
    while (s_axis_tready !== 1'b1 && cycle - low_cycle < 2 * BIST_LOW_CYCLES)
      @(negedge clk);
    high_cycle = cycle;
    $display("s_axis_tready low for %0d cycles", high_cycle - low_cycle);
    if (high_cycle - low_cycle != BIST_LOW_CYCLES)
      fail($sformatf("s_axis_tready low for %0d cycles, not %0d", high_cycle - low_cycle, BIST_LOW_CYCLES));
    load_instruction(IR_BIST_STATUS);
    read_status(status);
    $display("BIST_STATUS 0x%03h after the test", status);
    if (status !== STATUS_ALL_PASSED)
      fail($sformatf("BIST_STATUS 0x%03h after the test, not 0x%03h", status, STATUS_ALL_PASSED));
  endtask

  // ---------------------------------------------------------------------
  // Case status_reset: rst_n alone just before the capture of BIST_STATUS
  // that follows a passed test

  localparam int OFFSETS = 5;
  localparam real RESET_OFFSETS [OFFSETS] = '{1.0, 26.0, 49.0, 74.0, 99.0};

  task automatic run_bist(output logic [8:0] status);
    int polls = 0;
    logic [8:0] unused;
    load_instruction(IR_BIST_CONTROL);
    scan_dr(9'd1, 1, unused);
    load_instruction(IR_BIST_STATUS);
    do begin
      tap_idle(16);
      read_status(status);
      polls++;
    end while (!(status[1] === 1'b1 && status[0] === 1'b0) && polls < STATUS_POLLS);
  endtask

  task automatic status_reset();
    logic [8:0] status;
    logic [8:0] first;
    logic [8:0] later;

    reset_block();
    foreach (RESET_OFFSETS[point]) begin
      run_bist(status);
      if (status !== STATUS_ALL_PASSED) begin
        fail($sformatf("BIST_STATUS 0x%03h after a test on an idle block, not 0x%03h", status, STATUS_ALL_PASSED));
        return;
      end

      // The scan's rising edges come 25, 75 and 125 ns from here, and the
      // last of them is the one in Capture-DR.
      tap_idle(4);
      fork
        begin
          #(125.0 - RESET_OFFSETS[point]);
          rst_n = 1'b0;
          repeat (4) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
        end
        read_status(first);
      join
      read_status(later);
      $display("rst_n %0.0f ns before Capture-DR: captures 0x%03h, then 0x%03h", RESET_OFFSETS[point], first, later);
      if (first !== STATUS_ALL_PASSED && first !== 9'h000)
        fail($sformatf("capture 0x%03h with rst_n %0.0f ns before it, not 0x%03h or 0x000",
                       first, RESET_OFFSETS[point], STATUS_ALL_PASSED));
      if (later !== 9'h000)
        fail($sformatf("capture 0x%03h in the scan after the reset, not 0x000", later));
      wait_ready(2000, "after rst_n");
    end
  endtask

  // ---------------------------------------------------------------------
  // Case stale_window: an SF9 job that runs while SF9 is disabled

  int unsigned noise_state = 32'h1234_5678;

  // -8 to 7
  function automatic int noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return int'(noise_state[3:0]) - 8;
  endfunction

  // SF_ENABLE writes due at a cycle, sent between samples
  int         sample_gap = SAMPLE_GAP;
  longint     write_cycles[$];
  logic [4:0] write_values[$];
  int         write_windows[$];
  longint     window_end = 0;

  task automatic send_due_writes();
    while (write_cycles.size() > 0 && cycle >= write_cycles[0]) begin
      void'(write_cycles.pop_front());
      write_register(REG_SF_ENABLE, {11'd0, write_values[0]});
      $display("SF_ENABLE 0x%02h written %0d cycles after the last sample of window %0d", write_values[0],
               last_accept - window_end, write_windows[0]);
      void'(write_values.pop_front());
      void'(write_windows.pop_front());
    end
  endtask

  // Upchirp at a bin: the negated reference phase plus the bin's rotation,
  // in units of 2*pi/1024, with small noise on top
  task automatic send_window(input bit tone, input int sf = SF, input int bin = TONE_BIN, input int channel = CHANNEL);
    for (int n = 0; n < (1 << sf); n++) begin
      int  phase = ((n * n * (1 << (9 - sf)) - 512 * n + bin * n * (1 << (10 - sf))) % 1024 + 1024) % 1024;
      real angle = 2.0 * 3.141592653589793 * real'(phase) / 1024.0;
      int  i = tone ? $rtoi($floor(AMPLITUDE * $cos(angle) + 0.5)) : 0;
      int  q = tone ? $rtoi($floor(AMPLITUDE * $sin(angle) + 0.5)) : 0;
      i += noise();
      q += noise();
      wait_until_cycle(last_accept + sample_gap);
      send_due_writes();
      send_beat(1'b0, 1'b0, 4'(channel), {8'(i), 8'(q)});
    end
  endtask

  task automatic plan_write(input int window, input int delay, input logic [4:0] value);
    write_cycles.push_back(window_end + delay);
    write_values.push_back(value);
    write_windows.push_back(window);
  endtask

  // Variants: late (SF9 enabled again after windows 5 and 6 of noise),
  // readout (the same with the disable in window 4's read-out pass), early
  // (SF9 enabled again while window 4's job still runs) and other_sf (SF8
  // beside SF9, and SF8 alone disabled in window 4's butterflies and in
  // window 5's read-out pass, which must leave the SF9 run as it is).
  task automatic stale_window(input string variant, input int report_window);
    int windows = variant == "early" ? 11 : variant == "other_sf" ? 10 : 13;
    int found = 0;

    reset_block();
    if (variant == "other_sf") begin
      sample_gap = OTHER_SF_SAMPLE_GAP;
      write_register(REG_SF_ENABLE, 16'h0018);
    end else begin
      write_register(REG_SF_ENABLE, 16'h0010);
    end
    write_register(REG_THRESHOLD, 16'h0040);
    for (int window = 0; window < windows; window++) begin
      send_window(window >= 2 && (variant inside {"early", "other_sf"} || !(window inside {5, 6})));
      window_end = last_accept;
      case (variant)
        "late", "readout":
          if (window == 4)
            plan_write(window, variant == "readout" ? DISABLE_IN_READOUT : DISABLE_IN_DECHIRP, 5'h00);
        "early":
          if (window == 4) begin
            plan_write(window, DISABLE_IN_DECHIRP, 5'h00);
            plan_write(window, DISABLE_IN_DECHIRP + EARLY_ENABLE_DELAY, 5'h10);
          end
        "other_sf":
          if (window == 4) begin
            plan_write(window, OTHER_SF_IN_BUTTERFLIES, 5'h10);
            plan_write(window, OTHER_SF_IN_BUTTERFLIES + OTHER_SF_ENABLE_DELAY, 5'h18);
          end else if (window == 5) begin
            plan_write(window, OTHER_SF_IN_READOUT, 5'h10);
            plan_write(window, OTHER_SF_IN_READOUT + OTHER_SF_ENABLE_DELAY, 5'h18);
          end
      endcase
      if (window == 6 && variant inside {"late", "readout"}) begin
        wait_cycles(ENABLE_DELAY);
        write_register(REG_SF_ENABLE, 16'h0010);
        $display("SF_ENABLE 0x10 written %0d cycles after the last sample of window 6", ENABLE_DELAY);
      end
    end
    if (write_cycles.size() > 0)
      fail("a planned write was never sent");
    wait_cycles(DRAIN_CYCLES);

    foreach (reports[index]) begin
      logic [63:0] word = reports[index];
      int channel = int'(word[61:60]) * CHANNELS_PER_PARTITION + int'(word[59:57]);
      $display("report at cycle %0d: %s", report_cycles[index], describe(word));
      if (word[63:62] == 2'd0 && channel == CHANNEL && int'(word[56:54]) + 5 == SF
          && int'(word[53:45]) == TONE_BIN && int'(word[12:5]) == report_window && found == 0)
        found++;
      else
        fail({"report not due: ", describe(word)});
    end
    if (found != 1)
      fail($sformatf("no report of channel %0d, SF%0d, bin %0d with window %0d", CHANNEL, SF, TONE_BIN,
                     report_window));
  endtask

  // ---------------------------------------------------------------------
  // Case stale_window_same_cycle, on the RTL only: window 4 is the fourth
  // qualifying window, and the disable is swept across the cycle in which it
  // is applied. The tracker of channel 9 (partition 2, lane 0) tells where
  // each disable landed. The rule then asks for a report with window 4 only
  // when the disable came after it.

  localparam int SWEEP_FIRST = 3409;
  localparam int SWEEP_LAST = 3415;

`ifdef PORT_CASES_PROBE
  longint window_applied = -1;
  longint disable_cycle = -1;

  always @(posedge clk) begin
    if (dut.u_partition2.g_lane[0].u_tracker.window_done_q && dut.u_partition2.g_lane[0].u_tracker.sf_q == 3'(SF - 5))
      window_applied = cycle;
    if (dut.u_partition2.g_lane[0].u_tracker.sf_clear[SF - 5])
      disable_cycle = cycle;
  end
`endif

  task automatic stale_window_same_cycle();
`ifdef PORT_CASES_PROBE
    int landed [3] = '{0, 0, 0};
    for (int delay = SWEEP_FIRST; delay <= SWEEP_LAST; delay++) begin
      int place;
      int window4_reports = 0;
      reports.delete();
      report_cycles.delete();
      disable_cycle = -1;
      reset_block();
      write_register(REG_SF_ENABLE, 16'h0010);
      write_register(REG_THRESHOLD, 16'h0040);
      for (int window = 0; window < 5; window++)
        send_window(window >= 1);
      window_end = last_accept;
      wait_until_cycle(window_end + delay);
      write_register(REG_SF_ENABLE, 16'h0000);
      wait_cycles(DRAIN_CYCLES);

      // before, in or after the cycle of window 4
      if (disable_cycle < 0 || window_applied < 0) begin
        fail($sformatf("delay %0d: the probe saw no disable or no window", delay));
        return;
      end
      place = disable_cycle < window_applied ? 0 : disable_cycle == window_applied ? 1 : 2;
      landed[place]++;
      foreach (reports[index]) begin
        logic [63:0] word = reports[index];
        int channel = int'(word[61:60]) * CHANNELS_PER_PARTITION + int'(word[59:57]);
        if (word[63:62] == 2'd0 && channel == CHANNEL && int'(word[56:54]) + 5 == SF
            && int'(word[53:45]) == TONE_BIN && int'(word[12:5]) == 4)
          window4_reports++;
        else
          fail($sformatf("delay %0d: report not due: %s", delay, describe(word)));
      end
      $display("disable written %0d cycles after window 4's last sample lands %0d cycles from its application: %0d reports",
               delay, disable_cycle - window_applied, window4_reports);
      if (window4_reports != (place == 2 ? 1 : 0))
        fail($sformatf("delay %0d: %0d reports with window 4 for a disable %s it", delay, window4_reports,
                       place == 0 ? "before" : place == 1 ? "in the cycle of" : "after"));
    end
    $display("disables before, in and after the cycle of window 4: %0d, %0d, %0d", landed[0], landed[1], landed[2]);
    if (landed[0] == 0 || landed[1] == 0 || landed[2] == 0)
      fail("the sweep does not reach both sides and the cycle of window 4's application");
`else
    fail("the case needs the tracker probe, which only the RTL has");
`endif
  endtask

  // ---------------------------------------------------------------------
  // Case stale_window_same_cycle_every_sf: the same-cycle sweep at SF5 to
  // SF9 on channel 9, seen from the ports alone, so that it also runs on the
  // netlists. A run without a disable gives the cycle of window 4's report,
  // and the disable is then written a few cycles either side of the one that
  // meets window 4's application. Neither the write's path to the tracker nor
  // the report's path to m_axis depends on the SF, so the last disable that
  // still lets the report out must be taken the same number of cycles before
  // it at every SF. The RTL sweep above ties SF9 to the cycle itself.

  // From the write's start, the disable's last beat is taken 3 cycles later.
  // The leads put it 10 to 13 cycles before the report's cycle, across the
  // last one that lets the report out (11 on the RTL).
  localparam int LEAD_FIRST = 13;
  localparam int LEAD_LAST = 16;

  // Cycles from window 4's last sample to its report and to the disable's
  // last beat, -1 for none
  task automatic same_cycle_run(input int sf, input longint delay, output longint report_delay,
                                output longint write_delay);
    int bin = TONE_BIN % (1 << sf);
    reports.delete();
    report_cycles.delete();
    reset_block();
    write_register(REG_SF_ENABLE, 16'(1 << (sf - 5)));
    write_register(REG_THRESHOLD, 16'h0040);
    for (int window = 0; window < 5; window++)
      send_window(window >= 1, sf, bin);
    window_end = last_accept;
    write_delay = -1;
    if (delay >= 0) begin
      wait_until_cycle(window_end + delay);
      write_register(REG_SF_ENABLE, 16'h0000);
      write_delay = last_accept - window_end;
    end
    wait_until_cycle(window_end + 8 * (1 << sf) + 1000);

    report_delay = -1;
    foreach (reports[index]) begin
      logic [63:0] word = reports[index];
      if (word[63:62] == 2'd0 && int'(word[61:60]) * CHANNELS_PER_PARTITION + int'(word[59:57]) == CHANNEL
          && int'(word[56:54]) + 5 == sf && int'(word[53:45]) == bin && int'(word[12:5]) == 4 && report_delay < 0)
        report_delay = report_cycles[index] - window_end;
      else
        fail($sformatf("SF%0d, %s: report not due: %s", sf,
                       delay < 0 ? "no disable" : $sformatf("disable %0d cycles after window 4", delay), describe(word)));
    end
  endtask

  task automatic stale_window_same_cycle_every_sf();
    longint reference = -1;
    for (int step = 0; step < 5; step++) begin
      int     sf = step == 0 ? 9 : step + 4;
      longint report_delay;
      longint unused;
      longint last_reported = -1;
      longint first_silent = -1;

      same_cycle_run(sf, -1, report_delay, unused);
      if (report_delay < 0) begin
        fail($sformatf("SF%0d: no report with window 4 without a disable", sf));
        continue;
      end

      for (int lead = LEAD_FIRST; lead <= LEAD_LAST; lead++) begin
        longint report_at;
        longint write_at;
        longint distance;
        same_cycle_run(sf, report_delay - lead, report_at, write_at);
        distance = report_delay - write_at;
        $display("SF%0d: disable taken %0d cycles before the report's cycle: %s", sf, distance,
                 report_at < 0 ? "no report" : "report");
        if (report_at >= 0 && distance > last_reported)
          last_reported = distance;
        if (report_at < 0 && (first_silent < 0 || distance < first_silent))
          first_silent = distance;
      end

      if (last_reported < 0 || first_silent < 0) begin
        fail($sformatf("SF%0d: the sweep does not reach both sides of window 4's application", sf));
        continue;
      end
      if (first_silent != last_reported + 1)
        fail($sformatf("SF%0d: reports after disables up to %0d cycles before the report's cycle, none from %0d",
                       sf, last_reported, first_silent));
      $display("SF%0d: the last disable that lets window 4's report out is taken %0d cycles before it", sf,
               last_reported);
      if (sf == 9)
        reference = last_reported;
      else if (reference >= 0 && last_reported != reference)
        fail($sformatf("SF%0d: the last disable that lets the report out is taken %0d cycles before it, at SF9 %0d",
                       sf, last_reported, reference));
    end
  endtask

  // ---------------------------------------------------------------------
  // Case stale_window_channels: the disable of the SF9 cases at every SF and
  // on every local channel, one at a time, each in its own run on partition 1.
  // The disable lands in the dechirp pass of window 4's job and the enable in
  // its butterflies, so the job releases its window between the two. Windows
  // 5 to 8 are then the first four qualifying ones, and the stream must not
  // stall at one sample every 12 cycles of a single channel.

  localparam int PARTITION = 1;
  localparam int LAST_WINDOW = 9;

  // For N samples a window, the dechirp pass takes at least N cycles and the
  // job N + sN/2 + N + 9(s + 1), so N/4 and 2N + 24 cycles after the last
  // sample of window 4 fall in the pass and in the butterflies at every SF,
  // also with the 12 cycles that a write can wait for its slot.
  function automatic int disable_delay(input int sf);
    return (1 << sf) / 4;
  endfunction

  function automatic int enable_delay(input int sf);
    return 2 * (1 << sf) + 24;
  endfunction

  bit ready_watched = 1'b0;
  int ready_low_cycles = 0;

  always @(negedge clk)
    if (ready_watched && s_axis_tready !== 1'b1)
      ready_low_cycles++;

`ifdef PORT_CASES_PROBE
  // where the disable and the enable land in the job of the channel under test
  int     probe_channel = 0;
  int     probe_sf = SF;
  longint dechirp_start = -1;
  longint dechirp_end = -1;
  longint job_end = -1;
  longint disable_landed = -1;
  longint enable_landed = -1;

  logic [1:0]      lane_dechirp;
  logic [1:0]      lane_busy;
  logic [1:0]      lane_channel;
  logic [1:0][2:0] lane_sf;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_probe
    assign lane_dechirp[lane] = dut.u_partition1.g_lane[lane].u_sequencer.dechirp_active;
    assign lane_busy[lane] = dut.u_partition1.g_lane[lane].u_sequencer.state_q != 2'd0;
    assign lane_channel[lane] = dut.u_partition1.g_lane[lane].u_sequencer.job_channel;
    assign lane_sf[lane] = dut.u_partition1.g_lane[lane].u_sequencer.job_sf;
  end

  always @(posedge clk) begin
    int lane;
    bit job;
    lane = probe_channel / 2;
    job = lane_channel[lane] == 1'(probe_channel % 2) && lane_sf[lane] == 3'(probe_sf - 5);
    if (job && lane_dechirp[lane] && dechirp_start < 0)
      dechirp_start = cycle;
    if (job && dechirp_start >= 0 && dechirp_end < 0 && !lane_dechirp[lane])
      dechirp_end = cycle;
    if (job && dechirp_end >= 0 && job_end < 0 && !lane_busy[lane])
      job_end = cycle;
    if (dut.u_partition1.sf_clear_q[probe_sf - 5])
      disable_landed = cycle;
    if (dut.u_partition1.sf_enable_write && dut.u_partition1.cfg_data_q[probe_sf - 5]
        && !dut.u_partition1.sf_enable_q[probe_sf - 5])
      enable_landed = cycle;
  end
`endif

  task automatic stale_window_channels();
    localparam int REPORT_WINDOW = 8;
    string missed[$];
`ifndef PORT_CASES_PROBE
    $display("where the disable and the enable land in the job is probed on the RTL only");
`endif
    for (int local_channel = 0; local_channel < CHANNELS_PER_PARTITION; local_channel++) begin
      for (int sf = 5; sf <= 9; sf++) begin
        int channel = PARTITION * CHANNELS_PER_PARTITION + local_channel;
        int bin = TONE_BIN % (1 << sf);
        int errors = failures;
        int found = 0;
        longint window4_end = 0;
        string run = $sformatf("channel %0d (lane %0d, channel %0d in lane), SF%0d", channel, local_channel / 2,
                               local_channel % 2, sf);

        ready_watched = 1'b0;
        reports.delete();
        report_cycles.delete();
        reset_block();
        write_register(REG_SF_ENABLE, 16'(1 << (sf - 5)));
        write_register(REG_THRESHOLD, 16'h0040);
        ready_low_cycles = 0;
        ready_watched = 1'b1;
`ifdef PORT_CASES_PROBE
        probe_channel = local_channel;
        probe_sf = sf;
        disable_landed = -1;
        enable_landed = -1;
`endif

        for (int window = 0; window <= LAST_WINDOW; window++) begin
          send_window(window >= 2, sf, bin, channel);
          window_end = last_accept;
          if (window == 4) begin
            window4_end = window_end;
            plan_write(window, disable_delay(sf), 5'h00);
            plan_write(window, enable_delay(sf), 5'(1 << (sf - 5)));
`ifdef PORT_CASES_PROBE
            dechirp_start = -1;
            dechirp_end = -1;
            job_end = -1;
`endif
          end
        end
        if (write_cycles.size() > 0)
          fail($sformatf("%s: a planned write was never sent", run));
        wait_cycles(8 * (1 << sf) + 1000);
        ready_watched = 1'b0;

`ifdef PORT_CASES_PROBE
        $display("%s: dechirp pass %0d to %0d, disable %0d, enable %0d, job end %0d (cycles from window 4's last sample)",
                 run, dechirp_start - window4_end, dechirp_end - window4_end, disable_landed - window4_end,
                 enable_landed - window4_end, job_end - window4_end);
        if (!(disable_landed >= dechirp_start && disable_landed < dechirp_end && dechirp_start >= 0))
          fail($sformatf("%s: the disable missed the dechirp pass of window 4's job", run));
        if (!(enable_landed >= dechirp_end && enable_landed < job_end && dechirp_end >= 0))
          fail($sformatf("%s: the enable did not land after the dechirp pass and before the end of the job", run));
`endif

        foreach (reports[index]) begin
          logic [63:0] word = reports[index];
          $display("report at cycle %0d: %s", report_cycles[index], describe(word));
          if (word[63:62] == 2'd0 && int'(word[61:60]) * CHANNELS_PER_PARTITION + int'(word[59:57]) == channel
              && int'(word[56:54]) + 5 == sf && int'(word[53:45]) == bin && int'(word[12:5]) == REPORT_WINDOW
              && found == 0)
            found++;
          else
            fail($sformatf("%s: report not due: %s", run, describe(word)));
        end
        if (found != 1)
          fail($sformatf("%s: no report at bin %0d with window %0d", run, bin, REPORT_WINDOW));
        if (ready_low_cycles > 0)
          fail($sformatf("%s: s_axis_tready low for %0d cycles", run, ready_low_cycles));
        if (failures == errors)
          $display("%s: one report, with window %0d", run, REPORT_WINDOW);
        else
          missed.push_back($sformatf("channel %0d SF%0d", channel, sf));
      end
    end

    // The failed runs go on one line, so that the runner's excerpt of a failed log shows them with the count
    if (missed.size() > 0) begin
      string list = missed[0];
      for (int index = 1; index < missed.size(); index++)
        list = {list, ", ", missed[index]};
      $display("failed: %s", list);
    end
    $display("%0d of %0d runs as the rule gives", CHANNELS_PER_PARTITION * 5 - missed.size(),
             CHANNELS_PER_PARTITION * 5);
  endtask

  // ---------------------------------------------------------------------

  initial begin
    $display("case %s, clk period %.3f ns", case_name, period_ns);
    case (case_name)
      "bist_command":         bist_command();
      "status_reset":         status_reset();
      "stale_window":         stale_window("late", 10);
      "stale_window_early":   stale_window("early", 8);
      "stale_window_readout": stale_window("readout", 10);
      "stale_window_other_sf": stale_window("other_sf", 5);
      "stale_window_same_cycle": stale_window_same_cycle();
      "stale_window_channels": stale_window_channels();
      "stale_window_same_cycle_every_sf": stale_window_same_cycle_every_sf();
      default: fail($sformatf("unknown case '%s'", case_name));
    endcase
    if (failures == 0)
      $display("CASE %s PASS", case_name);
    else
      $display("CASE %s FAIL: %0d errors", case_name, failures);
    $finish;
  end

endmodule
