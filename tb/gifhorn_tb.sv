// Self-checking testbench of the Gifhorn-PDB top

`timescale 1ns/1ps

module gifhorn_tb;

  import gifhorn_pkg::*;

  localparam int CHANNELS = 16;
  localparam int CPP = CHANNELS_PER_PARTITION;
  localparam int STIMULUS_DEPTH = 1 << 20;
  localparam int EXPECTED_DEPTH = 1 << 16;
  localparam int STATUS_KEY = 256;
  localparam int ERROR_LIMIT = 20;

  // A lane owes at most three pending windows of SF5 to SF8 and two of SF9
  // on each of its two channels, about 25,000 cycles of jobs, before the
  // head sample can move again. Any longer stall is a fault.
  localparam int STALL_LIMIT = 32768;

  // Update-DR to s_axis_tready low: half a TCK period to the update edge,
  // two synchronizer flops and the controller's own register, with margin.
  localparam int CROSSING_CYCLES = 16;

  // The longest four-phase command handshake that the reset sweeps cover.
  localparam int SWEEP_CYCLES = 48;

  localparam int MARCH_CYCLES = 5120;
  localparam int QUEUE_DEPTH = 256;
  localparam real REQUIRED_RATE = 205.1;
  localparam real CHANNEL_RATE = 1000.0 / 78.0;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CONTROL = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [8:0] STATUS_ALL_PASSED = 9'b1_1111_1110;

  // release 1.1 register
  localparam logic [7:0] CHANNEL_ENABLE_ADDRESS = 8'h04;
  localparam logic [15:0] ALL_CHANNELS = 16'hffff;

  // Status that the mbist run expects after each test. A run that makes a
  // memory faulty sets it before the test starts, and counts the commands.
  logic [8:0] bist_status_due = STATUS_ALL_PASSED;
  int bist_commands = 0;

  // set through the virus's power window
  bit power_window = 1'b0;

  // run options
  string test_name = "workload";
  string cases_folder = "tests/cases";
  int seed = 0;
  real period_ns = 7.889;

  // clocks
  logic clk = 1'b0;
  logic tck = 1'b0;
  bit tck_run = 1'b1;
  int period_ps = 7889;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps / 2) / 1000.0) clk = 1'b1;
      #((period_ps - period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever #25 tck = tck_run ? !tck : 1'b0;
  end

  // Both resets start high and fall at time 0, because a reset that is
  // low from the start makes no edge and an asynchronous clear would then
  // wait for the first clock.
  logic rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [15:0] s_axis_tdata = '0;
  logic [3:0] s_axis_tid = '0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [63:0] m_axis_tdata;
  logic tms;
  logic tdi;
  logic tdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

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
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int tap_updates;
  int tap_captures;

  gifhorn_tap_driver tap (
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .update_count  (tap_updates),
    .capture_count (tap_captures)
  );

  // verdict
  longint cycle = 0;
  longint cycle_limit = 500_000;
  int error_count = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void end_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR at cycle %0d (%0t): %s", cycle, $realtime, message);
    if (error_count == ERROR_LIMIT) begin
      $display("stopping after %0d errors", ERROR_LIMIT);
      end_run();
    end
  endfunction

  always @(posedge clk)
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      end_run();
    end

  // own random numbers, so that a run repeats on every simulator
  function automatic int unsigned scramble(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // beats: {tuser, tlast, tid, tdata}
  function automatic logic [21:0] sample_beat(input int channel, input logic [7:0] i, input logic [7:0] q);
    return {1'b0, 1'b0, 4'(channel), i, q};
  endfunction

  function automatic logic [21:0] config_beat(input logic last, input logic [15:0] data);
    return {1'b1, last, 4'd0, data};
  endfunction

  function automatic logic [63:0] status_word(input logic [15:0] unserved, input logic [15:0] errors,
                                              input logic [15:0] disabled);
    return {REPORT_STATUS, 14'd0, unserved, errors, disabled};
  endfunction

  // report fields
  function automatic int pair_key(input logic [63:0] word);
    if (word[63:62] == REPORT_STATUS)
      return STATUS_KEY;
    if (word[63:62] == REPORT_PREAMBLE)
      return int'(word[61:54]);
    return -1;
  endfunction

  function automatic string describe(input logic [63:0] word);
    if (word[63:62] == REPORT_STATUS)
      return $sformatf("%016h (status: unserved %0d, errors %0d, disabled %0d)", word, word[47:32], word[31:16],
                       word[15:0]);
    if (word[63:62] == REPORT_PREAMBLE)
      return $sformatf("%016h (channel %0d, partition %0d, SF%0d, bin %0d, peak %0d, noise %0d, window %0d, drops %0d)",
                       word, int'(word[61:60]) * CPP + int'(word[59:57]), word[61:60], int'(word[56:54]) + SF_MIN,
                       word[53:45], word[44:29], word[28:13], word[12:5], word[4:0]);
    return $sformatf("%016h (kind %0d)", word, word[63:62]);
  endfunction

  function automatic void check_fields(input logic [63:0] word);
    if (word[63:62] == REPORT_PREAMBLE) begin
      if (int'(word[59:57]) >= CPP)
        fail({"report for a local channel that the partition does not serve: ", describe(word)});
      else if (word[56:54] > 3'(SF_MAX - SF_MIN))
        fail({"report with an SF field beyond SF9: ", describe(word)});
      else if (int'(word[53:45]) >= (1 << (int'(word[56:54]) + SF_MIN)))
        fail({"report with a bin beyond N: ", describe(word)});
    end else if (word[63:62] == REPORT_STATUS) begin
      if (word[61:48] != '0)
        fail({"status report with reserved bits set: ", describe(word)});
    end else begin
      fail({"report of unknown kind: ", describe(word)});
    end
  endfunction

  // ---------------------------------------------------------------------
  // s_axis source

  logic [21:0] source_queue[$];
  bit source_offering = 1'b0;
  logic [21:0] source_beat = '0;
  int source_gap = 0;
  int source_gap_random = 0;
  int source_gap_left = 0;
  int unsigned source_random = 32'h2545_f491;

  // samples after a case's own
  int case_channel_samples [CHANNELS];
  bit generator_on = 1'b0;
  bit generator_alternating = 1'b0;
  int generator_channel = 0;
  int generator_index [CHANNELS];
  int unsigned generator_state = 32'h9e37_79b9;

  // The full-scale pattern carries on the virus case's: (127, 127), (-128, -128)
  // and (-128, 127) in turn, with neighbouring channels one step apart.
  function automatic logic [21:0] generated_beat();
    int unsigned bits = scramble(generator_state);
    int step = (generator_index[generator_channel] + generator_channel) % 3;
    logic [7:0] level_i = step == 0 ? 8'h7f : 8'h80;
    logic [7:0] level_q = step == 1 ? 8'h80 : 8'h7f;
    logic [21:0] beat = generator_alternating ? sample_beat(generator_channel, level_i, level_q)
                                              : sample_beat(generator_channel, bits[15:8], bits[7:0]);
    generator_index[generator_channel]++;
    generator_channel = (generator_channel + 1) % CHANNELS;
    return beat;
  endfunction

  function automatic void continue_case(input bit alternating);
    generator_alternating = alternating;
    generator_channel = 0;
    generator_index = case_channel_samples;
    generator_on = 1'b1;
  endfunction

  function automatic bit source_idle();
    return !source_offering && source_queue.size() == 0 && !generator_on;
  endfunction

  // Drops the beat on offer. Only legal while rst_n is low, where AXI lets
  // the master withdraw it.
  function automatic void source_restart();
    source_offering = 1'b0;
    source_queue.delete();
    source_gap_left = 0;
  endfunction

  // ---------------------------------------------------------------------
  // s_axis accounting

  longint beats_accepted = 0;
  longint samples_accepted = 0;
  longint unserved_accepted = 0;
  longint config_accepted = 0;
  longint channel_samples [CHANNELS];
  longint last_accept_cycle = 0;

  // measured span of the throughput figure
  longint span_from_samples = -1;
  longint span_to_samples = -1;
  bit span_open = 1'b0;
  bit span_closed = 1'b0;
  longint span_start_cycle = 0;
  longint span_end_cycle = 0;
  longint span_start_samples = 0;
  longint span_end_samples = 0;
  longint span_start_channel [CHANNELS];
  longint span_end_channel [CHANNELS];

  // a mark set by a sequence, and the first transfer after it
  longint mark_cycle = -1;
  longint first_transfer_after_mark = -1;

  // CHANNEL_ENABLE as the block must hold it, and the writes that must go out
  // to the partitions ({address, data}, in order), followed on the accepted beats
  logic [15:0] channel_enable = ALL_CHANNELS;
  bit expect_data = 1'b0;
  bit address_clean = 1'b0;
  logic [7:0] write_address = '0;
  logic [23:0] partition_writes[$];
  bit enable_writes_sent = 1'b0;

  // the last two accepted beats, which are the buffer's contents when it is full
  bit last_disabled = 1'b0;
  bit previous_disabled = 1'b0;
  bit last_enable_write = 1'b0;
  bit previous_sample = 1'b0;
  bit last_sample = 1'b0;

  // status requests whose next beat came in the following cycle and was
  // dropped, so that the drop met the take of the count
  longint request_cycle = -1;
  int requests_met = 0;

  function automatic void follow_configuration(input logic [21:0] beat);
    if (expect_data) begin
      expect_data = 1'b0;
      if (!address_clean)
        return;
      last_enable_write = write_address == CHANNEL_ENABLE_ADDRESS;
      if (write_address == CHANNEL_ENABLE_ADDRESS && enable_writes_sent)
        partition_writes.push_back({8'h00, beat[15:0]});
      if (write_address == CHANNEL_ENABLE_ADDRESS)
        channel_enable = beat[15:0];
      else if (write_address == REG_STATUS_REQUEST)
        request_cycle = cycle;
      else if (write_address < REG_STATUS_REQUEST)
        partition_writes.push_back({write_address, beat[15:0]});
    end else if (!beat[20]) begin
      expect_data = 1'b1;
      address_clean = beat[15:8] == 8'h00;
      write_address = beat[7:0];
      last_enable_write = beat[15:0] == {8'h00, CHANNEL_ENABLE_ADDRESS};
    end
  endfunction

  always @(negedge rst_n) begin
    channel_enable = ALL_CHANNELS;
    expect_data = 1'b0;
    last_disabled = 1'b0;
    previous_disabled = 1'b0;
    partition_writes.delete();
  end

  function automatic void note_accepted(input logic [21:0] beat);
    beats_accepted++;
    last_accept_cycle = cycle;
    if (mark_cycle >= 0 && first_transfer_after_mark < 0)
      first_transfer_after_mark = cycle;
    previous_disabled = last_disabled;
    previous_sample = last_sample;
    last_disabled = 1'b0;
    last_enable_write = 1'b0;
    last_sample = 1'b0;
    if (beat[21]) begin
      config_accepted++;
      follow_configuration(beat);
    end else if (int'(beat[19:16]) >= SERVED_CHANNELS) begin
      unserved_accepted++;
    end else if (!channel_enable[beat[19:16]]) begin
      last_disabled = 1'b1;
      if (request_cycle == cycle - 1)
        requests_met++;
    end else begin
      last_sample = 1'b1;
      samples_accepted++;
      channel_samples[beat[19:16]]++;
      if (samples_accepted == span_from_samples) begin
        span_open = 1'b1;
        span_start_cycle = cycle;
        span_start_samples = samples_accepted;
        span_start_channel = channel_samples;
      end
      if (samples_accepted == span_to_samples) begin
        span_closed = 1'b1;
        span_end_cycle = cycle;
        span_end_samples = samples_accepted;
        span_end_channel = channel_samples;
      end
    end
  endfunction

  // The buffer fills only behind a head that cannot leave. When s_axis_tready
  // falls in the cycle after a transfer, the head is the beat taken before
  // that one, and a disabled head must already have left.
  bit ready_before = 1'b0;
  int holds_with_channels_disabled = 0;
  int enable_writes_held = 0;

  always @(posedge clk) begin
    if (rst_n && ready_before && s_axis_tready === 1'b0 && last_accept_cycle == cycle - 1) begin
      if (previous_disabled)
        fail("s_axis_tready fell with a sample of a disabled channel at the head of the steering buffer");
      else if (channel_enable != ALL_CHANNELS)
        holds_with_channels_disabled++;
      if (previous_sample && last_enable_write)
        enable_writes_held++;
    end
    ready_before = rst_n && s_axis_tready === 1'b1;

    if (source_offering && s_axis_tready) begin
      note_accepted(source_beat);
      source_offering = 1'b0;
      source_gap_left = source_gap;
      if (source_gap_random > 0)
        source_gap_left += scramble(source_random) % (source_gap_random + 1);
    end
    if (!source_offering) begin
      if (source_gap_left > 0) begin
        source_gap_left--;
      end else if (source_queue.size() > 0) begin
        source_beat = source_queue.pop_front();
        source_offering = 1'b1;
      end else if (generator_on) begin
        source_beat = generated_beat();
        source_offering = 1'b1;
      end
    end
    s_axis_tvalid <= source_offering;
    {s_axis_tuser, s_axis_tlast, s_axis_tid, s_axis_tdata} <= source_beat;
  end

  // ---------------------------------------------------------------------
  // input and reset checks

  int stall_cycles = 0;
  int longest_stall = 0;
  int ready_low_cycles = 0;
  int release_edges = 3;
  bit reset_seen = 1'b0;

  always @(negedge rst_n) reset_seen = 1'b1;

  // The ports are judged from the second clk edge of each reset on: at the
  // edge where rst_n falls (time 0 in power_up), a netlist started from a
  // random state has not yet seen the reset act, and the specification
  // asks only that no port accepts a transfer while its logic is in reset.
  int reset_low_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      release_edges = 0;
      if (reset_low_edges > 0) begin
        if (s_axis_tready !== 1'b0)
          fail("s_axis_tready is not low while rst_n is low");
        if (m_axis_tvalid !== 1'b0)
          fail("m_axis_tvalid is not low while rst_n is low");
      end
      reset_low_edges++;
    end else if (release_edges < 3) begin
      // the top's two synchronizer flops and the register behind them
      reset_low_edges = 0;
      release_edges++;
      if (s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready is high %0d edges after rst_n rose, before the reset synchronizer let go", release_edges));
    end else begin
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid))
        fail("s_axis_tready or m_axis_tvalid is unknown after reset");
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))
        fail("m_axis_tdata is unknown while m_axis_tvalid is high");
    end

    if (rst_n && s_axis_tvalid && !s_axis_tready) begin
      stall_cycles++;
      if (stall_cycles > longest_stall)
        longest_stall = stall_cycles;
      if (stall_cycles == STALL_LIMIT + 1)
        fail($sformatf("s_axis_tready has been low for more than %0d cycles with a beat on offer", STALL_LIMIT));
    end else begin
      stall_cycles = 0;
    end

    ready_low_cycles = s_axis_tready ? 0 : ready_low_cycles + 1;
  end

  // ---------------------------------------------------------------------
  // m_axis sink and AXI4-Stream checks

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  int unsigned sink_random = 32'h6a09_e667;
  bit report_held = 1'b0;
  logic [63:0] held_word = '0;
  longint received_reports = 0;
  longint last_report_cycle = 0;

  always @(posedge clk) begin
    if (reset_seen || !rst_n) begin
      report_held = 1'b0;
      if (rst_n)
        reset_seen = 1'b0;
    end else begin
      if (report_held) begin
        if (m_axis_tvalid !== 1'b1)
          fail($sformatf("m_axis_tvalid fell before report %016h was taken", held_word));
        else if (m_axis_tdata !== held_word)
          fail($sformatf("m_axis_tdata changed from %016h to %016h before the transfer", held_word, m_axis_tdata));
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        report_held = 1'b0;
        receive_report(m_axis_tdata);
      end else begin
        report_held = m_axis_tvalid === 1'b1;
        held_word = m_axis_tdata;
      end
    end

    case (ready_mode)
      READY_HIGH: m_axis_tready <= 1'b1;
      READY_LOW: m_axis_tready <= 1'b0;
      READY_RANDOM: m_axis_tready <= scramble(sink_random) % 8 >= 3;
    endcase
  end

  // ---------------------------------------------------------------------
  // scoreboard

  typedef enum int {SCORE_EXACT, SCORE_SUBSET, SCORE_FIELDS} score_mode_t;
  score_mode_t score_mode = SCORE_EXACT;
  bit first_word_due = 1'b0;
  logic [63:0] first_word = '0;
  bit past_case_unscored = 1'b0;

  // Reports still due, in the case's order. Verilator loses push_back on an
  // element of an array of queues, so we keep one queue and search it by
  // pair instead.
  logic [63:0] expected_queue[$];

  // preamble reports kept in arrival order while capture_reports is set
  bit capture_reports = 1'b0;
  logic [63:0] captured_reports[$];

  // dropped-report accounting per partition
  int largest_drop_count [4];
  int drop_sum [4];
  int drop_floor [4];
  bit drop_saturated [4];
  int partition_received [4];

  function automatic int outstanding();
    return expected_queue.size();
  endfunction

  function automatic void clear_expected();
    expected_queue.delete();
    first_word_due = 1'b0;
  endfunction

  function automatic void expect_report(input logic [63:0] word);
    if (pair_key(word) < 0)
      fail({"expected.hex holds a word that is not a report: ", describe(word)});
    else
      expected_queue.push_back(word);
  endfunction

  function automatic void receive_report(input logic [63:0] word);
    int key;
    int head;
    int match;
    int skipped;
    logic [63:0] drop_field;
    received_reports++;
    last_report_cycle = cycle;
    check_fields(word);
    if (word[63:62] == REPORT_PREAMBLE && int'(word[4:0]) > largest_drop_count[word[61:60]])
      largest_drop_count[word[61:60]] = int'(word[4:0]);
    if (capture_reports && word[63:62] == REPORT_PREAMBLE)
      captured_reports.push_back(word);
    if (first_word_due) begin
      first_word_due = 1'b0;
      if (word !== first_word)
        fail({"first report after BIST is ", describe(word), ", not the one held before it, ", describe(first_word)});
      return;
    end
    key = pair_key(word);
    if (key < 0 || score_mode == SCORE_FIELDS)
      return;

    // A window that ends after the case's last sample of its channel mixes
    // in the bench's own samples, for which no report is expected or known.
    if (past_case_unscored && word[63:62] == REPORT_PREAMBLE &&
        (int'(word[12:5]) + 1) << (int'(word[56:54]) + SF_MIN) > case_channel_samples[int'(word[61:60]) * CPP + int'(word[59:57])])
      return;

    // the drop count of a preamble report, where a status report has the disabled count
    drop_field = word[63:62] == REPORT_PREAMBLE ? 64'h1f : 64'h0;
    head = -1;
    match = -1;
    skipped = 0;
    foreach (expected_queue[i])
      if (match < 0 && pair_key(expected_queue[i]) == key) begin
        if (head < 0)
          head = i;
        if ((expected_queue[i] | drop_field) == (word | drop_field))
          match = i;
        else
          skipped++;
      end

    if (score_mode == SCORE_EXACT) begin
      if (head < 0) begin
        fail({"unexpected report ", describe(word)});
      end else begin
        if (word !== expected_queue[head])
          fail({"report ", describe(word), " where ", describe(expected_queue[head]), " was due"});
        expected_queue.delete(head);
      end
      return;
    end

    // received reports must be a subsequence of their pair, drop field aside
    if (match < 0) begin
      fail({"report ", describe(word), " is not among the reports still due for its channel and SF"});
      return;
    end
    if (word[63:62] == REPORT_PREAMBLE) begin
      drop_floor[word[61:60]] += skipped;
      drop_sum[word[61:60]] += int'(word[4:0]);
      if (word[4:0] == 5'h1f)
        drop_saturated[word[61:60]] = 1'b1;
      partition_received[word[61:60]]++;
    end
    for (int i = match; i >= head; i--)
      if (pair_key(expected_queue[i]) == key)
        expected_queue.delete(i);
  endfunction

  function automatic void list_outstanding();
    foreach (expected_queue[i])
      if (i < 8)
        $display("  missing %s", describe(expected_queue[i]));
  endfunction

  // ---------------------------------------------------------------------
  // cases

  logic [23:0] stimulus_words [STIMULUS_DEPTH];
  logic [63:0] expected_words [EXPECTED_DEPTH];
  int stimulus_length = 0;
  int expected_length = 0;
  int case_samples = 0;
  int case_config_beats = 0;

  task automatic load_stimulus(input string path);
    foreach (stimulus_words[i])
      stimulus_words[i] = '1;
    $readmemh(path, stimulus_words);
    stimulus_length = 0;
    while (stimulus_length < STIMULUS_DEPTH && stimulus_words[stimulus_length][23:22] == 2'b00)
      stimulus_length++;
    case_samples = 0;
    case_config_beats = 0;
    foreach (case_channel_samples[channel])
      case_channel_samples[channel] = 0;
    for (int i = 0; i < stimulus_length; i++)
      if (stimulus_words[i][21]) begin
        case_config_beats++;
      end else begin
        case_channel_samples[stimulus_words[i][19:16]]++;
        if (int'(stimulus_words[i][19:16]) < SERVED_CHANNELS)
          case_samples++;
      end
    if (stimulus_length == 0)
      fail({"no beats read from ", path});
  endtask

  // A case with no report says so with an expected.hex of its header alone.
  task automatic load_case(input string name, input bit reports_due = 1'b1);
    string folder = {cases_folder, "/", name};
    load_stimulus({folder, "/stimulus.hex"});
    foreach (expected_words[i])
      expected_words[i] = '1;
    $readmemh({folder, "/expected.hex"}, expected_words);
    expected_length = 0;
    while (expected_length < EXPECTED_DEPTH && expected_words[expected_length][63:62] != 2'b11)
      expected_length++;
    if (reports_due && expected_length == 0)
      fail({"no reports read from ", folder, "/expected.hex"});
    $display("case %s: %0d beats (%0d samples of served channels, %0d configuration), %0d reports expected",
             name, stimulus_length, case_samples, case_config_beats, expected_length);
  endtask

  task automatic queue_stimulus(input int first, input int count);
    for (int i = first; i < first + count && i < stimulus_length; i++)
      source_queue.push_back(stimulus_words[i][21:0]);
  endtask

  task automatic expect_case_reports();
    for (int i = 0; i < expected_length; i++)
      expect_report(expected_words[i]);
  endtask

  task automatic queue_write(input logic [7:0] address, input logic [15:0] value, input logic last);
    source_queue.push_back(config_beat(1'b0, {8'h00, address}));
    source_queue.push_back(config_beat(last, value));
  endtask

  // samples of every channel in turn
  task automatic queue_rounds(input int count);
    for (int i = 0; i < count; i++)
      source_queue.push_back(sample_beat(i % CHANNELS, 8'(i), 8'(i >> 4)));
  endtask

  // ---------------------------------------------------------------------
  // sequencing helpers

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_source_idle();
    while (!source_idle())
      @(negedge clk);
  endtask

  task automatic power_up(input int length, input bit stop_tck);
    rst_n = 1'b0;
    trst_n = 1'b0;
    tck_run = !stop_tck;
    wait_cycles(length);
    rst_n = 1'b1;
    trst_n = 1'b1;
    tck_run = 1'b1;
  endtask

  // Waits for every beat to be taken and every expected report to arrive,
  // and then until the lanes must have finished every window, so that an
  // extra report would show.
  task automatic finish_case();
    wait_source_idle();
    while (cycle - last_accept_cycle < STALL_LIMIT)
      @(negedge clk);
    if (score_mode == SCORE_EXACT && outstanding() > 0) begin
      fail($sformatf("%0d expected reports did not arrive", outstanding()));
      list_outstanding();
    end
  endtask

  // A shorter finish for SF5 traffic, whose jobs end within a few hundred
  // cycles, so that an extra report would still show within the tail.
  localparam int SF5_TAIL = 4096;

  task automatic finish_reports();
    wait_source_idle();
    while (outstanding() > 0 && cycle - last_accept_cycle < STALL_LIMIT)
      @(negedge clk);
    wait_cycles(SF5_TAIL);
    if (outstanding() > 0) begin
      fail($sformatf("%0d expected reports did not arrive", outstanding()));
      list_outstanding();
    end
  endtask

  function automatic int status_due();
    int count = 0;
    foreach (expected_queue[i])
      if (pair_key(expected_queue[i]) == STATUS_KEY)
        count++;
    return count;
  endfunction

  task automatic wait_status_reports();
    wait_source_idle();
    while (status_due() > 0 && cycle - last_accept_cycle < STALL_LIMIT)
      @(negedge clk);
    if (status_due() > 0)
      fail($sformatf("%0d status reports did not arrive", status_due()));
  endtask

  // ---------------------------------------------------------------------
  // TAP sequences

  logic [63:0] tap_out;
  logic [3:0] ir_out;

  task automatic load_instruction(input logic [3:0] instruction);
    tap.scan_ir(instruction, ir_out);
    if (ir_out !== 4'b0001)
      fail($sformatf("Capture-IR shifted out %b, not 0001", ir_out));
  endtask

  task automatic check_idcode(input string when);
    tap.scan_dr('0, 32, tap_out);
    if (tap_out[31:0] !== IDCODE)
      fail($sformatf("IDCODE %08h %s, not %08h", tap_out[31:0], when, IDCODE));
  endtask

  task automatic check_bypass(input logic [3:0] instruction);
    logic [63:0] pattern = 64'h0000_0000_0000_b5a3;
    load_instruction(instruction);
    tap.scan_dr(pattern, 17, tap_out);
    if (tap_out[16:0] !== {pattern[15:0], 1'b0})
      fail($sformatf("instruction %b shifted %05h out of %04h, not a one-bit bypass", instruction, tap_out[16:0], pattern[15:0]));
  endtask

  task automatic read_bist_status(output logic [8:0] status, input int pause_after = 0);
    tap.scan_dr('0, 9, tap_out, pause_after);
    status = tap_out[8:0];
  endtask

  // Scans through the pause states, and an update of BIST_CONTROL with no
  // bit shifted, which writes the captured 0 and must start nothing.
  task automatic check_pauses();
    logic [8:0] status;
    tap.scan_ir(IR_IDCODE, ir_out, 2);
    if (ir_out !== 4'b0001)
      fail($sformatf("Capture-IR shifted out %b through a pause, not 0001", ir_out));
    tap.scan_dr('0, 32, tap_out, 13);
    if (tap_out[31:0] !== IDCODE)
      fail($sformatf("IDCODE %08h with a pause in the scan, not %08h", tap_out[31:0], IDCODE));
    tap.scan_ir(IR_BIST_CONTROL, ir_out, 4);
    tap.capture_update_dr();
    load_instruction(IR_BIST_STATUS);
    read_bist_status(status, 9);
    if (status[0] !== 1'b0)
      fail($sformatf("BIST_STATUS %b after an update of BIST_CONTROL with 0", status));
  endtask

  task automatic check_identity();
    tap.go_idle();
    check_idcode("after Test-Logic-Reset");
    load_instruction(IR_IDCODE);
    check_idcode("with IDCODE loaded");
    check_bypass(IR_BYPASS);
    check_bypass(4'b0000);
    check_bypass(4'b1010);
    check_pauses();
  endtask

  // ---------------------------------------------------------------------
  // runs

  task automatic run_case(input string name);
    power_up(8, 1'b0);
    if (seed != 0) begin
      // random backpressure and gaps, with the exercise bit on, which must not change any report
      ready_mode = READY_RANDOM;
      source_gap_random = 3;
      queue_write(REG_CONTROL, 16'h0001, 1'b1);
    end
    load_case(name);
    queue_stimulus(0, stimulus_length);
    expect_case_reports();
    finish_case();
  endtask

  // Channel 0 of the SF9 case alone, once for each gap of a sweep, each time
  // from reset. After its noise window the tone windows go in pairs. The first
  // window of a pair ends with the lane idle, so its job starts at once, and
  // the second ends one gap after its other samples (-1 is none), in the
  // cycles in which the dechirp pass of the first finishes reading. On the
  // RTL gap 0 makes it complete in the very cycle in which the pass releases
  // the first, and the pending count must then stay as it was, or the lane
  // runs the first window twice and the channel reports a window early. At
  // one beat a cycle the second window cannot end earlier than at gap -1, so
  // the sweep runs from there to 8 cycles past the release. A pause lets the
  // jobs finish after the noise window and each pair.
  localparam int RELEASE_GAP_FIRST = -1;
  localparam int RELEASE_GAPS = 9;
  localparam int RELEASE_PAUSE = 8192;

  task automatic run_preamble_sf9();
    logic [21:0] settings[$];
    logic [21:0] samples[$];
    logic [63:0] reports[$];
    int window_length = 1 << SF_MAX;
    run_case("preamble_sf9");

    for (int i = 0; i < stimulus_length; i++)
      if (stimulus_words[i][21])
        settings.push_back(stimulus_words[i][21:0]);
      else if (stimulus_words[i][19:16] == 4'd0)
        samples.push_back(stimulus_words[i][21:0]);
    for (int i = 0; i < expected_length; i++)
      if (expected_words[i][63:62] == REPORT_PREAMBLE && expected_words[i][61:57] == 5'd0)
        reports.push_back(expected_words[i]);
    if (reports.size() == 0 || samples.size() < 4 * window_length)
      fail("the SF9 case has no preamble on channel 0 for the release sweep");

    for (int gap = RELEASE_GAP_FIRST; gap < RELEASE_GAP_FIRST + RELEASE_GAPS; gap++) begin
      pulse_rst(4);
      clear_expected();
      foreach (reports[i])
        expect_report(reports[i]);
      foreach (settings[i])
        source_queue.push_back(settings[i]);
      for (int window = 0; (window + 1) * window_length <= samples.size(); window++) begin
        int first = window * window_length;
        for (int i = first; i < first + window_length - 1; i++)
          source_queue.push_back(samples[i]);
        if (window % 2 == 0 && window > 0 && gap >= 0) begin
          wait_source_idle();
          wait_cycles(gap);
        end
        source_queue.push_back(samples[first + window_length - 1]);
        if (window % 2 == 0) begin
          wait_source_idle();
          wait_cycles(RELEASE_PAUSE);
        end
      end
      if (outstanding() > 0) begin
        fail($sformatf("release sweep, gap %0d: %0d expected reports did not arrive", gap, outstanding()));
        list_outstanding();
      end
    end
  endtask

  // Release 1.1. The gaps case follows from reset, with one channel at each SF
  // disabled in the middle of a window that counts towards its preamble.
  // Release 2.1 then adds the specification's example of the miss flag and its
  // variants with held runs across a channel disable, and the variants again
  // on every lane.
  task automatic run_preamble_all();
    run_case("preamble_all");
    run_case("gaps");
    run_case("bridge_examples");
    run_case("bridge_rounds");
  endtask

  // The case's 640 samples a channel fit in the rings, so we carry on with
  // random samples and measure one 512-sample period of every channel after
  // three periods have filled the rings. The rate then repeats from period
  // to period.
  task automatic run_workload();
    localparam int MEASURED_FROM = 3 * 512 * CHANNELS;
    localparam int MEASURED_TO = 4 * 512 * CHANNELS;
    real rate;
    power_up(8, 1'b0);
    load_case("workload");
    queue_stimulus(0, stimulus_length);
    expect_case_reports();
    past_case_unscored = 1'b1;
    wait_source_idle();
    span_from_samples = MEASURED_FROM;
    span_to_samples = MEASURED_TO;
    continue_case(1'b0);
    while (!span_closed && cycle - last_accept_cycle < STALL_LIMIT)
      @(negedge clk);
    generator_on = 1'b0;
    finish_case();

    if (!span_closed) begin
      fail("the input stopped before the measured span ended");
      return;
    end
    rate = 1000.0 * (span_end_samples - span_start_samples) / (span_end_cycle - span_start_cycle);
    $display("measured over cycles %0d to %0d: %0d samples, longest input stall %0d cycles",
             span_start_cycle, span_end_cycle, span_end_samples - span_start_samples, longest_stall);
    $display("FIGURE samples_per_kcycle %.1f", rate);

    // Busy share of a lane: the share of its cycles that it needs to keep
    // up with the channelizer, which is the channelizer's rate for two
    // channels over the rate that the lane took at saturation. The stream
    // moves all channels in step, so a lane that is not the slowest reads
    // as busier than it is.
    for (int partition = 0; partition < 4; partition++)
      for (int lane = 0; lane < LANES; lane++) begin
        int first = partition * CPP + 2 * lane;
        real lane_rate = 1000.0 * (span_end_channel[first] + span_end_channel[first + 1]
                                   - span_start_channel[first] - span_start_channel[first + 1])
                         / (span_end_cycle - span_start_cycle);
        $display("lane %0d of partition %0d: %.2f samples per 1,000 cycles, busy at most %.1f%% at the channelizer's rate",
                 lane, partition, lane_rate, lane_rate > 0 ? 100.0 * 2.0 * CHANNEL_RATE / lane_rate : 100.0);
      end
    if (rate < REQUIRED_RATE)
      fail($sformatf("throughput %.1f samples per 1,000 cycles is below the specification's %.1f", rate, REQUIRED_RATE));
  endtask

  // The case sets the exercise bit and every SF, and the bench carries its
  // pattern on, so that the lanes run at full duty through a fixed window.
  task automatic run_virus();
    longint start_samples;
    longint start_cycle;
    real rate;
    power_up(8, 1'b0);
    load_case("virus", 1'b0);
    queue_stimulus(0, stimulus_length);
`ifdef GIFHORN_VIRUS_EXERCISE_OFF
    // Power variant without the exercise bit, for the comparison that the
    // design review (R2) asks for: CONTROL is cleared after the case's
    // stimulus, long before the window opens. The bit changes no report.
    queue_write(REG_CONTROL, 16'h0000, 1'b1);
`endif
    expect_case_reports();
    past_case_unscored = 1'b1;

    // The window opens once every channel has passed three 512-sample
    // boundaries, so that the rings are full and SF9 jobs run in it, and it
    // lasts longer than one such period at saturation (about 31,600 cycles).
    while (samples_accepted < CHANNELS * 1600) begin
      if (source_queue.size() == 0 && !generator_on)
        continue_case(1'b1);
      @(negedge clk);
    end
    start_samples = samples_accepted;
    start_cycle = cycle;
    $display("FIGURE virus_start_ns %.1f", $realtime);
    power_window = 1'b1;
    while (cycle < start_cycle + 40960) begin
      if (source_queue.size() == 0 && !generator_on)
        continue_case(1'b1);
      @(negedge clk);
    end
    power_window = 1'b0;
    $display("FIGURE virus_end_ns %.1f", $realtime);
    rate = 1000.0 * (samples_accepted - start_samples) / (cycle - start_cycle);
    $display("virus window: %.1f samples per 1,000 cycles, longest input stall %0d cycles, %0d reports",
             rate, longest_stall, received_reports);
    if (rate < REQUIRED_RATE)
      fail($sformatf("the input took %.1f samples per 1,000 cycles under the virus, below the specification's %.1f",
                     rate, REQUIRED_RATE));
  endtask

  // Reports are held until the queue overflows. A report is dropped only
  // while its lane still holds an earlier one, and that one is sent after
  // the release, so every drop shows up in the counts.
  task automatic run_backpressure();
    localparam int WAITING_DISABLED = 37;
    int preamble_received;
    longint low_start_samples;
    longint low_start_cycle;
    real rate;
    power_up(8, 1'b0);
    load_case("backpressure");
    if (expected_length <= QUEUE_DEPTH + 16)
      fail($sformatf("the case holds %0d reports, too few to fill the %0d-entry queue", expected_length, QUEUE_DEPTH));

    score_mode = SCORE_SUBSET;
    ready_mode = READY_LOW;
    queue_stimulus(0, stimulus_length);
    expect_case_reports();
    low_start_samples = samples_accepted;
    low_start_cycle = cycle;
    wait_source_idle();
    rate = 1000.0 * (samples_accepted - low_start_samples) / (cycle - low_start_cycle);
    $display("with m_axis_tready low: %.1f samples per 1,000 cycles, longest input stall %0d cycles", rate, longest_stall);
    if (rate < REQUIRED_RATE)
      fail($sformatf("the input slowed to %.1f samples per 1,000 cycles while reports were held", rate));

    // the lanes finish their last jobs, then the queue drains
    wait_cycles(8192);
    if (received_reports != 0)
      fail("reports were taken while m_axis_tready was low");

    // A status request against the full queue waits at the merger and
    // keeps counting until it gets in, so the error after it is included,
    // and so are the beats of channel 15 while it is disabled (release 1.1).
    queue_write(REG_STATUS_REQUEST, 16'h0000, 1'b1);
    queue_write(8'h09, 16'h0000, 1'b1);
    expect_report({REPORT_STATUS, 14'd0, 16'd0, 16'd1, 16'(WAITING_DISABLED)});
    low_start_cycle = cycle;
    wait_source_idle();
    if (cycle - low_start_cycle > 64)
      fail($sformatf("four configuration beats took %0d cycles while a status report waited", cycle - low_start_cycle));
    queue_write(CHANNEL_ENABLE_ADDRESS, 16'h7fff, 1'b1);
    for (int i = 0; i < WAITING_DISABLED; i++)
      source_queue.push_back(sample_beat(CHANNELS - 1, 8'(i), 8'(i)));
    queue_write(CHANNEL_ENABLE_ADDRESS, ALL_CHANNELS, 1'b1);
    low_start_cycle = cycle;
    wait_source_idle();
    if (cycle - low_start_cycle > WAITING_DISABLED + 16)
      fail($sformatf("%0d disabled beats took %0d cycles while a status report waited", WAITING_DISABLED,
                     cycle - low_start_cycle));

    ready_mode = READY_HIGH;
    wait_cycles(QUEUE_DEPTH * 2);
    while (cycle - last_report_cycle < 4096)
      @(negedge clk);

    preamble_received = 0;
    foreach (partition_received[partition])
      preamble_received += partition_received[partition];
    $display("received %0d of %0d preamble reports", preamble_received, expected_length);
    if (preamble_received <= QUEUE_DEPTH)
      fail($sformatf("only %0d reports arrived, no more than the queue holds", preamble_received));
    if (preamble_received >= expected_length)
      fail("no report was dropped, so the queue never filled");
    foreach (expected_queue[i])
      if (expected_queue[i][63:62] == REPORT_STATUS)
        fail({"the status report requested against the full queue never arrived: ", describe(expected_queue[i])});
    for (int partition = 0; partition < 4; partition++) begin
      int missing = drop_floor[partition];
      foreach (expected_queue[i])
        if (expected_queue[i][63:62] == REPORT_PREAMBLE && expected_queue[i][61:60] == partition[1:0])
          missing++;
      $display("partition %0d: %0d reports received, %0d missing, drop counts add up to %0d",
               partition, partition_received[partition], missing, drop_sum[partition]);
      if (drop_saturated[partition])
        $display("partition %0d: a drop count saturated at 31", partition);
      if (drop_saturated[partition] ? drop_sum[partition] > missing : drop_sum[partition] != missing)
        fail($sformatf("partition %0d: drop counts add up to %0d for %0d missing reports", partition, drop_sum[partition], missing));
    end

    // The case once more and then its first 1,056 rounds, all against a
    // queue that fills early on, so that every partition drops far more than
    // 31 reports before it sends one again.
    clear_expected();
    score_mode = SCORE_FIELDS;
    largest_drop_count = '{0, 0, 0, 0};
    ready_mode = READY_LOW;
    queue_stimulus(0, stimulus_length);
    queue_stimulus(case_config_beats, 1056 * CHANNELS);
    wait_source_idle();
    wait_cycles(8192);
    ready_mode = READY_HIGH;
    wait_cycles(QUEUE_DEPTH * 2);
    while (cycle - last_report_cycle < 4096)
      @(negedge clk);
    $display("after the second overload: largest drop counts %0d, %0d, %0d and %0d", largest_drop_count[0],
             largest_drop_count[1], largest_drop_count[2], largest_drop_count[3]);
    foreach (largest_drop_count[partition])
      if (largest_drop_count[partition] != 31)
        fail($sformatf("partition %0d: the largest drop count after the overload is %0d, not the saturated 31",
                       partition, largest_drop_count[partition]));
  endtask

  // Memory BIST in mid-traffic. A status report waits on m_axis with a
  // second one behind it in the queue, and a configuration packet is half
  // taken when the command arrives. The packet repeats the case's own
  // settings, so the model's reports for the samples after BIST still hold.
  task automatic run_mbist();
    localparam logic [63:0] STATUS_CLEAN = {REPORT_STATUS, 62'd0};
    localparam logic [15:0] CASE_SF_ENABLE = 16'h0003;
    localparam logic [15:0] CASE_THRESHOLD = 16'h0030;
    localparam logic [15:0] CASE_DISABLED = 16'h0008;
    localparam int DISABLED_BEFORE_BIST = 24;
    localparam int DISABLED_AFTER_BIST = 8;
    logic [8:0] status;
    longint update_cycle;
    longint last_running_capture;
    int polls;
    bit seen_running;

    power_up(8, 1'b0);
    check_status_delay();
    check_identity();
    load_instruction(IR_BIST_STATUS);
    read_bist_status(status);
    if (status[1:0] !== 2'b00)
      fail($sformatf("BIST_STATUS %b after power-up shows a test running or done", status));

    // traffic before the test, with two status reports held back
    load_stimulus({cases_folder, "/mbist/before_bist.hex"});
    if (stimulus_length < 300 || case_config_beats != 4)
      fail("before_bist.hex must hold its configuration packet and then samples only");
    ready_mode = READY_LOW;
    queue_stimulus(0, 200);
    queue_write(REG_STATUS_REQUEST, 16'h0000, 1'b1);
    queue_write(8'h09, 16'h0000, 1'b1);
    queue_write(REG_STATUS_REQUEST, 16'h0000, 1'b1);
    queue_stimulus(200, stimulus_length - 264);

    // Release 1.1. Channel 3 is disabled and its beats counted well before
    // the command, and more after the test, so that the status report after
    // the test shows both the register and the counts kept. A write to 0x05
    // leaves an error in the count as well.
    queue_write(CHANNEL_ENABLE_ADDRESS, ~CASE_DISABLED, 1'b1);
    for (int i = 0; i < DISABLED_BEFORE_BIST; i++)
      source_queue.push_back(sample_beat(3, 8'(i), 8'(-i)));
    queue_write(8'h05, 16'h0000, 1'b1);
    queue_write(REG_THRESHOLD, CASE_THRESHOLD, 1'b0);
    source_queue.push_back(config_beat(1'b0, {8'h00, REG_SF_ENABLE}));
    queue_stimulus(stimulus_length - 64, 64);
    load_instruction(IR_BIST_CONTROL);
    wait_source_idle();
    if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== STATUS_CLEAN)
      fail($sformatf("m_axis holds %016h (valid %b) before BIST, not the status report %016h",
                     m_axis_tdata, m_axis_tvalid, STATUS_CLEAN));

    // the command, while the lanes still work on the last windows
    mark_cycle = -1;
    bist_commands++;
    fork
      tap.scan_dr(64'h1, 1, tap_out);
      begin
        int updates = tap_updates;
        wait (tap_updates != updates);
        update_cycle = cycle;
      end
    join
    while (cycle < update_cycle + CROSSING_CYCLES)
      @(negedge clk);
    if (s_axis_tready !== 1'b0)
      fail($sformatf("s_axis_tready is still high %0d cycles after the BIST command", CROSSING_CYCLES));
    mark_cycle = cycle;
    first_transfer_after_mark = -1;

    // the rest of the packet waits on s_axis through the test
    source_queue.push_back(config_beat(1'b0, CASE_SF_ENABLE));
    for (int i = 0; i < DISABLED_AFTER_BIST; i++)
      source_queue.push_back(sample_beat(3, 8'(-i), 8'(i)));
    queue_write(REG_STATUS_REQUEST, 16'h0000, 1'b1);
    load_case("mbist");
    queue_stimulus(0, stimulus_length);

    load_instruction(IR_BIST_STATUS);
    seen_running = 1'b0;
    last_running_capture = -1;
    polls = 0;
    do begin
      int captures = tap_captures;
      longint capture_cycle;
      fork
        read_bist_status(status);
        begin
          wait (tap_captures != captures);
          capture_cycle = cycle;
        end
      join
      polls++;
      if (status[0] === 1'b1 && status[1] !== 1'b1) begin
        seen_running = 1'b1;
        last_running_capture = capture_cycle;
      end
    end while (status[1] !== 1'b1 && polls < 400);
    @(negedge clk);
    $display("BIST_STATUS %b after %0d polls", status, polls);
    if (status[1] !== 1'b1)
      fail($sformatf("BIST_STATUS still %b after %0d polls", status, polls));
    else if (status !== bist_status_due)
      fail($sformatf("BIST_STATUS %b after the test, not %b", status, bist_status_due));
    if (!seen_running)
      fail("no poll of BIST_STATUS saw the test running");

    // The input reopens only after the March and the hand-back.
    while (first_transfer_after_mark < 0 && cycle - mark_cycle < STALL_LIMIT)
      @(negedge clk);
    $display("BIST: command at cycle %0d, input open again at cycle %0d, last poll with the test running at cycle %0d",
             update_cycle, first_transfer_after_mark, last_running_capture);
    if (first_transfer_after_mark < 0)
      fail("s_axis never took a beat after the test");
    else if (first_transfer_after_mark - update_cycle < MARCH_CYCLES)
      fail($sformatf("s_axis took a beat %0d cycles after the BIST command, before a March could end",
                     first_transfer_after_mark - update_cycle));
    else if (first_transfer_after_mark < last_running_capture)
      fail("s_axis took a beat while BIST_STATUS showed the test running");

    // Held report first. The one behind it went with the queue, and the
    // status request after the test finds the error and the disabled beats
    // from before the test and the disabled beats after it.
    clear_expected();
    first_word = STATUS_CLEAN;
    first_word_due = 1'b1;
    expect_report(status_word(16'd0, 16'd1, 16'(DISABLED_BEFORE_BIST + DISABLED_AFTER_BIST)));
    expect_case_reports();
    wait_cycles(512);
    if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== STATUS_CLEAN)
      fail("the report held before BIST is no longer on m_axis");
    ready_mode = READY_HIGH;
    finish_case();
    if (first_word_due)
      fail("the report held before BIST never left");

    check_identity();
    idle_bist();
  endtask

  // A status report on an idle block, from its request's data beat to m_axis
  localparam int STATUS_DELAY = 7;

  task automatic check_status_delay();
    ready_mode = READY_HIGH;
    queue_write(REG_STATUS_REQUEST, 16'h0000, 1'b1);
    expect_report(status_word(16'd0, 16'd0, 16'd0));
    wait_status_reports();
    $display("status report on m_axis %0d cycles after its request", last_report_cycle - request_cycle);
    if (last_report_cycle - request_cycle != STATUS_DELAY)
      fail($sformatf("a status report on an idle block reached m_axis %0d cycles after the data beat of its request, not %0d",
                     last_report_cycle - request_cycle, STATUS_DELAY));
  endtask

  // A second test, on an idle block, with a full queue and two status
  // requests waiting at the merger. The report on m_axis is taken during the
  // March, the queue's reports go with BIST, and the two that waited enter the
  // emptied queue as soon as the hand-back ends. On an idle block every step
  // of the test has a fixed length in clk cycles, so we hold the input's
  // closed stretch and the first report's delay to the design's figures.
  localparam int IDLE_BIST_CLOSED = 5160;
  localparam int IDLE_BIST_REPORT = 5;

  task automatic idle_bist();
    localparam logic [63:0] STATUS_CLEAN = {REPORT_STATUS, 62'd0};
    logic [8:0] status;
    longint closed_cycle;
    longint open_cycle;
    longint report_cycle;

    ready_mode = READY_LOW;
    for (int i = 0; i < QUEUE_DEPTH + 3; i++)
      queue_write(REG_STATUS_REQUEST, 16'h0000, 1'b1);
    wait_source_idle();
    wait_cycles(64);
    clear_expected();
    repeat (3)
      expect_report(STATUS_CLEAN);

    load_instruction(IR_BIST_CONTROL);
    bist_commands++;
    fork
      tap.scan_dr(64'h1, 1, tap_out);
      begin
        while (s_axis_tready === 1'b1)
          @(negedge clk);
        closed_cycle = cycle;
        wait_cycles(256);
        ready_mode = READY_HIGH;
        while (s_axis_tready !== 1'b1 && cycle - closed_cycle < STALL_LIMIT)
          @(negedge clk);
        open_cycle = cycle;
        while (m_axis_tvalid !== 1'b1 && cycle - open_cycle < 1024)
          @(negedge clk);
        report_cycle = cycle;
      end
    join
    $display("idle BIST: input closed for %0d cycles, first report %0d cycles after it opened",
             open_cycle - closed_cycle, report_cycle - open_cycle);
    if (open_cycle - closed_cycle != IDLE_BIST_CLOSED)
      fail($sformatf("an idle BIST closed the input for %0d cycles, not %0d", open_cycle - closed_cycle, IDLE_BIST_CLOSED));
    if (report_cycle - open_cycle != IDLE_BIST_REPORT)
      fail($sformatf("the status report that waited through BIST reached m_axis %0d cycles after the input opened, not %0d",
                     report_cycle - open_cycle, IDLE_BIST_REPORT));

    wait_cycles(256);
    if (outstanding() > 0) begin
      fail($sformatf("%0d status reports missing after the idle BIST", outstanding()));
      list_outstanding();
    end
    load_instruction(IR_BIST_STATUS);
    read_bist_status(status);
    $display("BIST_STATUS %b after the idle BIST", status);
    if (status !== bist_status_due)
      fail($sformatf("BIST_STATUS %b after the idle BIST, not %b", status, bist_status_due));
  endtask

  // ---------------------------------------------------------------------
  // resets

  task automatic pulse_rst(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  // With TCK stopped four clk cycles are enough; with TCK running the
  // pulse must also cover one TCK period.
  task automatic pulse_trst(input bit stop_tck);
    @(negedge clk);
    if (stop_tck) begin
      wait (tck == 1'b0);
      tck_run = 1'b0;
    end
    trst_n = 1'b0;
    wait_cycles(stop_tck ? 4 : 7);
    trst_n = 1'b1;
    tck_run = 1'b1;
  endtask

  longint case_base = 0;

  task automatic restart_case();
    case_base = beats_accepted;
    clear_expected();
    source_restart();
    queue_stimulus(0, stimulus_length);
    expect_case_reports();
  endtask

  // Both resets at the minimum length with TCK still. Whatever the source
  // offers from the first cycle after release must wait for the block.
  task automatic pulse_both(input bit restart);
    @(negedge clk);
    wait (tck == 1'b0);
    tck_run = 1'b0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    if (restart)
      restart_case();
    wait_cycles(4);
    rst_n = 1'b1;
    trst_n = 1'b1;
    tck_run = 1'b1;
  endtask

  task automatic push_front_write(input logic [7:0] address, input logic [15:0] value);
    source_queue.push_front(config_beat(1'b1, value));
    source_queue.push_front(config_beat(1'b0, {8'h00, address}));
  endtask

  // One point of a sweep: the reset lands in clk cycle `offset` after the
  // Update-DR of a BIST command. We watch s_axis_tready under paced
  // traffic, which never fills the skid buffer, so a low stretch of four
  // cycles or more means that BIST holds the input.
  function automatic string reset_name(input bit use_trst);
    if (use_trst)
      return "trst_n";
    return "rst_n";
  endfunction

  int sweep_started [2];
  int sweep_running [2];
  string sweep_running_at [2];

  task automatic sweep_point(input bit use_trst, input int offset);
    bit started_before;
    bit running_after;
    if (use_trst)
      load_instruction(IR_BIST_CONTROL);
    started_before = 1'b0;
    fork
      tap.scan_dr(64'h1, 1, tap_out);
      begin
        int updates = tap_updates;
        wait (tap_updates != updates);
        repeat (offset) @(posedge clk);
        @(negedge clk);
        started_before = ready_low_cycles >= 4;
        if (use_trst) begin
          trst_n = 1'b0;
          wait_cycles(7);
          trst_n = 1'b1;
        end else begin
          rst_n = 1'b0;
          wait_cycles(4);
          rst_n = 1'b1;
        end
      end
    join
    if (use_trst) begin
      tap.go_idle();
      check_idcode("in the first TCK cycles after trst_n");
    end
    wait_cycles(256);
    running_after = ready_low_cycles >= 128;
    sweep_started[use_trst] += started_before;
    sweep_running[use_trst] += running_after;
    if (running_after && !started_before)
      sweep_running_at[use_trst] = {sweep_running_at[use_trst], $sformatf(" %0d", offset)};

    if (offset >= CROSSING_CYCLES && !started_before)
      fail($sformatf("%s sweep, cycle %0d: the BIST command had not stopped the input %0d cycles after Update-DR",
                     reset_name(use_trst), offset, offset));
    if (!use_trst && started_before && running_after)
      fail($sformatf("rst_n sweep, cycle %0d: BIST ran again after rst_n", offset));
    if (use_trst && started_before && !running_after)
      fail($sformatf("trst_n sweep, cycle %0d: trst_n stopped a running BIST", offset));
    if (!running_after && cycle - last_accept_cycle > 64)
      fail($sformatf("%s sweep, cycle %0d: the input neither runs nor waits for BIST", reset_name(use_trst), offset));

    // a test still running is stopped by rst_n, which must leave it stopped
    if (running_after) begin
      pulse_rst(4);
      wait_cycles(256);
      if (ready_low_cycles >= 128)
        fail($sformatf("%s sweep, cycle %0d: BIST did not stop on rst_n", reset_name(use_trst), offset));
    end
  endtask

  function automatic void note_reset(input string what);
    $display("%s at cycle %0d, after %0d of %0d beats of the case", what, cycle, beats_accepted - case_base, stimulus_length);
  endfunction

  task automatic release_latency(output int cycles);
    pulse_rst(4);
    cycles = 0;
    while (s_axis_tready !== 1'b1 && cycles < 64) begin
      @(negedge clk);
      cycles++;
    end
  endtask

  task automatic run_resets();
    logic [8:0] status;
    logic [63:0] pattern;
    int quarter;
    int functional_latency;
    int test_latency;

    // power-up with both resets together at the minimum length, TCK still,
    // and a beat on offer from the first cycle after release
    load_case("preamble_sf5");
    quarter = stimulus_length / 4;
    queue_stimulus(0, stimulus_length);
    expect_case_reports();
    power_up(4, 1'b1);
    tap.go_idle();
    check_idcode("right after power-up");

    // trst_n alone leaves the reports alone and starts nothing
    load_instruction(IR_BIST_CONTROL);
    while (beats_accepted < quarter)
      @(negedge clk);
    note_reset("trst_n alone with TCK stopped");
    pulse_trst(1'b1);
    check_idcode("in the first TCK cycles after trst_n with TCK stopped");
    while (beats_accepted < 2 * quarter)
      @(negedge clk);
    load_instruction(IR_BIST_CONTROL);
    fork
      tap.scan_dr(64'h1, 40, tap_out);
      begin
        wait_cycles(60);
        note_reset("trst_n alone in a scan");
        pulse_trst(1'b0);
      end
    join
    tap.go_idle();
    check_idcode("in the first TCK cycles after trst_n with TCK running");
    finish_case();
    load_instruction(IR_BIST_STATUS);
    read_bist_status(status);
    if (status[1:0] !== 2'b00)
      fail($sformatf("BIST_STATUS %b: trst_n with BIST_CONTROL selected started a test", status));

    // rst_n alone in mid-traffic, with a status report held on m_axis and
    // a bypass scan running through it
    restart_case();
    while (beats_accepted < case_base + quarter)
      @(negedge clk);
    ready_mode = READY_LOW;
    push_front_write(REG_STATUS_REQUEST, 16'h0000);
    while (m_axis_tvalid !== 1'b1 && cycle - last_accept_cycle < 1024)
      @(negedge clk);
    if (m_axis_tvalid !== 1'b1)
      fail("no status report came for the rst_n test");
    load_instruction(IR_BYPASS);
    pattern = 64'h9d3c_51e7_a0b6_24f8;
    fork
      tap.scan_dr(pattern, 64, tap_out);
      begin
        wait_cycles(200);
        @(negedge clk);
        note_reset("rst_n alone in a scan, with a report held");
        rst_n = 1'b0;
        restart_case();
        ready_mode = READY_HIGH;
        wait_cycles(4);
        rst_n = 1'b1;
      end
    join
    if (tap_out !== {pattern[62:0], 1'b0})
      fail("the bypass scan across rst_n lost its instruction or its data");
    finish_case();
    load_instruction(IR_BIST_STATUS);
    read_bist_status(status);
    if (status[1:0] !== 2'b00)
      fail($sformatf("BIST_STATUS %b: rst_n started a test", status));

    // both together in mid-traffic, then paced random samples for the sweeps
    restart_case();
    while (beats_accepted < case_base + quarter)
      @(negedge clk);
    @(negedge clk);
    wait (tck == 1'b0);
    note_reset("both resets");
    tck_run = 1'b0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    clear_expected();
    source_restart();
    score_mode = SCORE_FIELDS;
    source_gap = 4;
    generator_on = 1'b1;
    wait_cycles(4);
    rst_n = 1'b1;
    trst_n = 1'b1;
    tck_run = 1'b1;
    tap.go_idle();
    check_idcode("in the first TCK cycles after both resets");

    // sweeps over the command's crossing
    load_instruction(IR_BIST_CONTROL);
    for (int offset = 0; offset < SWEEP_CYCLES; offset++)
      sweep_point(1'b0, offset);
    for (int offset = 0; offset < SWEEP_CYCLES; offset++)
      sweep_point(1'b1, offset);
    foreach (sweep_started[use_trst])
      $display("%s sweep: BIST had stopped the input before the reset at %0d of %0d points, ran after it at %0d, first after it at cycles%s",
               reset_name(use_trst), sweep_started[use_trst], SWEEP_CYCLES, sweep_running[use_trst],
               sweep_running_at[use_trst]);

    // the crossing still carries a whole test
    load_instruction(IR_BIST_CONTROL);
    tap.scan_dr(64'h1, 1, tap_out);
    load_instruction(IR_BIST_STATUS);
    for (int polls = 0; polls < 400; polls++) begin
      read_bist_status(status);
      if (status[1] === 1'b1)
        break;
    end
    if (status !== STATUS_ALL_PASSED)
      fail($sformatf("BIST_STATUS %b after the sweeps, not %b", status, STATUS_ALL_PASSED));

    // test_mode passes rst_n straight from the pin, so the block leaves
    // reset sooner than through the synchronizers
    generator_on = 1'b0;
    wait_source_idle();
    release_latency(functional_latency);
    test_mode = 1'b1;
    release_latency(test_latency);
    test_mode = 1'b0;
    $display("s_axis_tready rose %0d cycles after rst_n with test_mode low, %0d with it high",
             functional_latency, test_latency);
    if (test_latency >= functional_latency)
      fail("test_mode high did not take rst_n past the reset synchronizers");

    // functional again after both resets
    source_gap = 0;
    score_mode = SCORE_EXACT;
    pulse_both(1'b1);
    tap.go_idle();
    check_idcode("after the last resets");
    finish_case();
    channel_enable_reset();
  endtask

  // Release 1.1. Every channel disabled, then rst_n alone in a stream of their
  // beats, after which the case's channels must report and a round of all
  // sixteen must find none disabled.
  localparam int DISABLED_ROUNDS = 8;

  task automatic channel_enable_reset();
    longint start;
    queue_write(CHANNEL_ENABLE_ADDRESS, 16'h0000, 1'b1);
    queue_rounds(DISABLED_ROUNDS * CHANNELS);
    queue_write(REG_STATUS_REQUEST, 16'h0000, 1'b1);
    expect_report(status_word(16'd0, 16'd0, 16'(DISABLED_ROUNDS * CHANNELS)));
    wait_status_reports();

    queue_rounds(4 * DISABLED_ROUNDS * CHANNELS);
    start = beats_accepted;
    while (beats_accepted < start + DISABLED_ROUNDS * CHANNELS)
      @(negedge clk);
    @(negedge clk);
    $display("rst_n alone at cycle %0d, in a stream of beats of disabled channels", cycle);
    rst_n = 1'b0;
    restart_case();
    queue_rounds(CHANNELS);
    queue_write(REG_STATUS_REQUEST, 16'h0000, 1'b1);
    expect_report(status_word(16'd0, 16'd0, 16'd0));
    wait_cycles(4);
    rst_n = 1'b1;
    finish_reports();
  endtask

  // The case places its SF_ENABLE packets for a stream of one beat every four cycles.
  task automatic run_toggles();
    source_gap = 3;
    power_up(8, 1'b0);
    load_case("toggles", 1'b0);
    queue_stimulus(0, stimulus_length);
    finish_case();
  endtask

  // Release 2.1. The clear_sweep case from reset for each delay of its SF
  // toggles after the last sample of their window, with the lanes idle, so
  // that one delay makes the clear meet the window's tracker update in the
  // same cycle, where the clear must win (design review R50). Each channel's
  // reports must be those of one order: update first (expected.hex), clear
  // first (late.hex) or the job dropped (dropped.hex). Both of the first two
  // must be seen, or the sweep has missed the cycle of the update.
  localparam int CLEAR_DELAY_FIRST = 188;
  localparam int CLEAR_DELAYS = 16;
  localparam int CLEAR_PAUSE = 1024;
  localparam int ORDERS = 3;

  logic [63:0] report_file [16];
  logic [63:0] order_words [ORDERS][16];
  int order_lengths [ORDERS];

  function automatic int read_reports(input string path, input int order);
    foreach (report_file[i])
      report_file[i] = '1;
    $readmemh(path, report_file);
    order_lengths[order] = 0;
    while (order_lengths[order] < 16 && report_file[order_lengths[order]][63:62] != 2'b11) begin
      order_words[order][order_lengths[order]] = report_file[order_lengths[order]];
      order_lengths[order]++;
    end
    return order_lengths[order];
  endfunction

  // whether the captured reports of one channel and SF are those of an order
  function automatic bit captured_as(input int key, input int order);
    int position = 0;
    foreach (captured_reports[i])
      if (pair_key(captured_reports[i]) == key) begin
        while (position < order_lengths[order] && pair_key(order_words[order][position]) != key)
          position++;
        if (position == order_lengths[order] || order_words[order][position] !== captured_reports[i])
          return 1'b0;
        position++;
      end
    while (position < order_lengths[order] && pair_key(order_words[order][position]) != key)
      position++;
    return position == order_lengths[order];
  endfunction

  task automatic run_clear_sweep();
    string order_names [ORDERS] = '{"update first", "clear first", "job dropped"};
    int seen [ORDERS];
    int keys[$];
    string folder = {cases_folder, "/clear_sweep"};
    source_gap = 0;
    load_case("clear_sweep");
    if (read_reports({folder, "/expected.hex"}, 0) == 0 || read_reports({folder, "/late.hex"}, 1) == 0 ||
        read_reports({folder, "/dropped.hex"}, 2) == 0)
      fail({"the clear sweep's report files in ", folder, " are missing or empty"});
    for (int i = 0; i < order_lengths[0]; i++)
      if (!(pair_key(order_words[0][i]) inside {keys}))
        keys.push_back(pair_key(order_words[0][i]));
    foreach (seen[order])
      seen[order] = 0;
    score_mode = SCORE_FIELDS;
    capture_reports = 1'b1;

    for (int delay = CLEAR_DELAY_FIRST; delay < CLEAR_DELAY_FIRST + CLEAR_DELAYS; delay++) begin
      string line = "";
      pulse_rst(4);
      clear_expected();
      captured_reports.delete();
      for (int i = 0; i < stimulus_length; i++) begin
        bit toggle_next = i > 0 && !stimulus_words[i][21] && i + 1 < stimulus_length && stimulus_words[i + 1][21];
        if (toggle_next) begin
          wait_source_idle();
          wait_cycles(CLEAR_PAUSE);
        end
        source_queue.push_back(stimulus_words[i][21:0]);
        if (toggle_next) begin
          wait_source_idle();
          wait_cycles(delay);
        end
      end
      wait_source_idle();
      wait_cycles(CLEAR_PAUSE);

      foreach (keys[k]) begin
        int order = 0;
        while (order < ORDERS && !captured_as(keys[k], order))
          order++;
        if (order == ORDERS) begin
          fail($sformatf("clear sweep, delay %0d: the reports of channel and SF key %0d fit no order of clear and update",
                         delay, keys[k]));
          foreach (captured_reports[i])
            if (pair_key(captured_reports[i]) == keys[k])
              $display("  received %s", describe(captured_reports[i]));
        end else begin
          seen[order]++;
          line = {line, $sformatf(", key %0d %s", keys[k], order_names[order])};
        end
      end
      $display("clear sweep, delay %0d%s", delay, line);
    end
    capture_reports = 1'b0;
    score_mode = SCORE_EXACT;
    $display("clear sweep: %0d update first, %0d clear first, %0d job dropped", seen[0], seen[1], seen[2]);
    if (seen[0] == 0 || seen[1] == 0)
      fail("the clear sweep did not span the cycle of the tracker update");
  endtask

  // After the case, more configuration errors than the status count holds
  // (address beats with tlast), which must saturate it at 65,535.
  task automatic run_config();
    run_case("config");
    for (int i = 0; i < 65536 + 16; i++)
      source_queue.push_back(config_beat(1'b1, 16'(i % 4)));
    queue_write(REG_STATUS_REQUEST, 16'h0000, 1'b1);
    queue_write(REG_STATUS_REQUEST, 16'h0000, 1'b1);
    expect_report({REPORT_STATUS, 14'd0, 16'd0, 16'hffff, 16'd0});
    expect_report({REPORT_STATUS, 62'd0});
    check_channel_enable();
    finish_case();
  endtask

  // Release 1.1. The channels case first, whose last status requests sit
  // inside a flood of disabled beats, then a flood that saturates the count.
  // The queue has room at each request, so every report splits the count at
  // the data beat of its request, as the model does.
  localparam int SATURATING_FLOOD = 65536 + 16;
  localparam int TAKE_AFTER = 64;
  localparam int AFTER_CLEAR = 100;

  task automatic check_channel_enable();
    longint start_cycle;
    int flood;

    // from reset, since the config case has left samples in the rings
    wait_status_reports();
    pulse_rst(4);
    load_case("channels");
    holds_with_channels_disabled = 0;
    enable_writes_held = 0;
    requests_met = 0;
    queue_stimulus(0, stimulus_length);
    expect_case_reports();
    wait_status_reports();
    $display("channels case: the stream was held %0d times while channels were disabled, %0d times with a CHANNEL_ENABLE beat in the buffer, %0d status requests with a disabled beat right behind",
             holds_with_channels_disabled, enable_writes_held, requests_met);

    // Channel 4 alone at one beat a cycle must stall partition 1, since an SF5
    // job takes well over 32 cycles and a lane owes at most three windows, and
    // the toggles after it bring more work than the lane can do meanwhile.
    if (holds_with_channels_disabled == 0)
      fail("the channels case never held the stream behind a partition, so no disabled beat met a stalled partition");
    if (enable_writes_held == 0)
      fail("the channels case never held the stream with a CHANNEL_ENABLE beat behind a waiting sample");
    if (requests_met == 0)
      fail("no status request of the channels case had a disabled beat right behind it, so no drop met the take");

    // saturation, the clear with drops around the take, and a clean count after it
    @(negedge clk);
    start_cycle = cycle;
    queue_write(CHANNEL_ENABLE_ADDRESS, 16'h0000, 1'b1);
    queue_rounds(SATURATING_FLOOD);
    queue_write(REG_STATUS_REQUEST, 16'h0000, 1'b1);
    queue_rounds(TAKE_AFTER);
    queue_write(REG_STATUS_REQUEST, 16'h0000, 1'b1);
    expect_report(status_word(16'd0, 16'd0, 16'hffff));
    expect_report(status_word(16'd0, 16'd0, 16'(TAKE_AFTER)));
    flood = SATURATING_FLOOD + TAKE_AFTER + 6;
    wait_source_idle();
    $display("%0d disabled and configuration beats taken in %0d cycles", flood, cycle - start_cycle);
    if (cycle - start_cycle > flood + 8)
      fail($sformatf("%0d disabled and configuration beats took %0d cycles", flood, cycle - start_cycle));
    wait_cycles(64);
    queue_rounds(AFTER_CLEAR);
    queue_write(REG_STATUS_REQUEST, 16'h0000, 1'b1);
    queue_write(CHANNEL_ENABLE_ADDRESS, ALL_CHANNELS, 1'b1);
    expect_report(status_word(16'd0, 16'd0, 16'(AFTER_CLEAR)));
    wait_status_reports();
  endtask

  // Release 2.1. The bridges case moves to the next SF, and turns its SF off and
  // on, in packets that must find every window before them processed, or a
  // dropped job would hide a report that a faulty miss flag gives. We hold the
  // stream before each packet after the first until the lanes have drained: 32
  // cycles for each sample of a window of the largest SF enabled, which covers
  // the four windows that a lane can owe at SF9 (about 13,000 cycles).
  localparam int DRAIN_PER_SAMPLE = 32;
  localparam longint BRIDGES_CYCLES = 1_500_000;

  task automatic run_bridges(input string name);
    logic [4:0] sf_enable = 5'h1f;
    logic [7:0] address = '0;
    bit data_next = 1'b0;
    cycle_limit = cycle + BRIDGES_CYCLES;
    power_up(8, 1'b0);
    load_case(name);
    expect_case_reports();
    for (int i = 0; i < stimulus_length; i++) begin
      logic [21:0] beat = stimulus_words[i][21:0];
      if (beat[21] && i > 0 && !stimulus_words[i - 1][21] && sf_enable != '0) begin
        int largest = 0;
        for (int index = 0; index < 5; index++)
          if (sf_enable[index])
            largest = index;
        wait_source_idle();
        wait_cycles(DRAIN_PER_SAMPLE << (SF_MIN + largest));
      end
      if (beat[21]) begin
        if (data_next && address == REG_SF_ENABLE)
          sf_enable = beat[4:0];
        if (data_next) begin
          data_next = 1'b0;
        end else begin
          address = beat[7:0];
          data_next = !beat[20];
        end
      end
      source_queue.push_back(beat);
    end
    finish_case();
  endtask

  // Every tracker context reports once, then the miss flag in every context
  task automatic run_contexts();
    run_case("contexts");
    run_bridges("bridges");
  endtask

  // LANES = 1: beats for channels beyond the served ones are taken at full
  // rate and counted in the status report
  task automatic run_lanes1();
    longint start_cycle;
    int burst = 512;
    int flood = 65536 + 16;
    run_case("lanes1");
    if (SERVED_CHANNELS >= CHANNELS) begin
      fail("the lanes1 run needs a build with fewer served channels than 16");
      return;
    end
    for (int i = 0; i < burst; i++)
      source_queue.push_back(sample_beat(SERVED_CHANNELS + i % (CHANNELS - SERVED_CHANNELS), 8'(i), 8'(-i)));
    queue_write(REG_STATUS_REQUEST, 16'h0000, 1'b1);
    expect_report({REPORT_STATUS, 14'd0, 16'(burst), 16'd0, 16'd0});
    @(negedge clk);
    start_cycle = cycle;
    wait_source_idle();
    if (cycle - start_cycle > burst + 16)
      fail($sformatf("%0d beats for unserved channels took %0d cycles", burst, cycle - start_cycle));

    // more than the count holds, which saturates at 65,535
    for (int i = 0; i < flood; i++)
      source_queue.push_back(sample_beat(CHANNELS - 1, 8'(i), 8'(i >> 8)));
    queue_write(REG_STATUS_REQUEST, 16'h0000, 1'b1);
    expect_report({REPORT_STATUS, 14'd0, 16'hffff, 16'd0, 16'd0});

    // Release 1.1. A disabled channel that no partition serves still counts
    // as unserved, and a disabled served channel as disabled.
    wait_status_reports();
    queue_write(CHANNEL_ENABLE_ADDRESS, 16'h7ffe, 1'b1);
    for (int i = 0; i < burst; i++)
      source_queue.push_back(sample_beat(i % 2 == 0 ? CHANNELS - 1 : 0, 8'(i), 8'(-i)));
    queue_write(REG_STATUS_REQUEST, 16'h0000, 1'b1);
    expect_report(status_word(16'(burst / 2), 16'd0, 16'(burst / 2)));
    finish_case();

    // release 2.1 miss flag in every context of the LANES = 1 build
    run_bridges("bridges_lanes1");
    run_case("bridge_examples_lanes1");
    run_case("bridge_rounds_lanes1");
    run_bist_lanes1();
  endtask

  // Release 2.1 on the LANES = 1 build. Every channel holds off at the BIST
  // command, half of them with the flag set, and the hand-back must clear
  // the runs, so the same tone afterwards reports with window 4 again. The
  // reports before the test are taken without scoring.
  task automatic run_bist_lanes1();
    logic [8:0] status;
    int polls = 0;
    longint reports_before;
    power_up(8, 1'b0);
    score_mode = SCORE_FIELDS;
    ready_mode = READY_HIGH;
    clear_expected();
    reports_before = received_reports;
    load_stimulus({cases_folder, "/bist_lanes1/before_bist.hex"});
    queue_stimulus(0, stimulus_length);
    wait_source_idle();
    wait_cycles(SF5_TAIL);
    if (received_reports - reports_before != SERVED_CHANNELS)
      fail($sformatf("%0d reports before BIST, not one for each of the %0d channels", received_reports - reports_before,
                     SERVED_CHANNELS));

    tap.go_idle();
    load_instruction(IR_BIST_CONTROL);
    tap.scan_dr(64'h1, 1, tap_out);
    load_instruction(IR_BIST_STATUS);
    do begin
      read_bist_status(status);
      polls++;
    end while (status[1] !== 1'b1 && polls < 400);
    $display("BIST_STATUS %b after %0d polls", status, polls);
    if (status !== STATUS_ALL_PASSED)
      fail($sformatf("BIST_STATUS %b after the test, not %b", status, STATUS_ALL_PASSED));
    while (s_axis_tready !== 1'b1 && cycle - last_accept_cycle < STALL_LIMIT)
      @(negedge clk);

    score_mode = SCORE_EXACT;
    load_case("bist_lanes1");
    queue_stimulus(0, stimulus_length);
    expect_case_reports();
    finish_case();
  endtask

  // ---------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_folder));
    void'($value$plusargs("seed=%d", seed));
    source_random ^= seed;
    sink_random ^= seed * 7919;
    sweep_started = '{0, 0};
    sweep_running = '{0, 0};
    sweep_running_at = '{"", ""};
    foreach (drop_sum[partition]) begin
      largest_drop_count[partition] = 0;
      drop_sum[partition] = 0;
      drop_floor[partition] = 0;
      drop_saturated[partition] = 1'b0;
      partition_received[partition] = 0;
    end
    foreach (channel_samples[channel]) begin
      channel_samples[channel] = 0;
      span_start_channel[channel] = 0;
      span_end_channel[channel] = 0;
      generator_index[channel] = 0;
      case_channel_samples[channel] = 0;
    end
    $display("test %s, clk period %0d ps, LANES %0d", test_name, period_ps, LANES);

    case (test_name)
      "workload": run_workload();
      "virus": run_virus();
      "mbist": run_mbist();
      "resets": run_resets();
      "backpressure": run_backpressure();
      "lanes1": run_lanes1();
      "config": run_config();
      "toggles": begin
        run_toggles();
        run_clear_sweep();
      end
      "preamble_sf9": run_preamble_sf9();
      "preamble_all": run_preamble_all();
      "contexts": run_contexts();
      "preamble_sf5", "collide": run_case(test_name);
      default: fail({"unknown test ", test_name});
    endcase

    $display("FIGURE cycles %0d", cycle);
    end_run();
  end

endmodule
