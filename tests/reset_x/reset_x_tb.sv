// Control outputs of the top level after both resets, in four states

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime TCK_PERIOD = 50ns;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;
  localparam int PARTITIONS = 4;
  localparam int REPORTED_PER_SIGNAL = 3;

  logic        clk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n;
  logic        trst_n;

  logic        s_axis_tready;
  logic        m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic        tdo;
  logic [35:0] scan_out;

  int          failures = 0;
  int          failures_by_signal [string];
  string       phase = "start";

  // clk at the speed grade's period, 6.667 ns unless +period_ns gives another
  realtime     clk_period = 6.667ns;
  real         period_ns;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_period = period_ns * 1ns;
    end
    $display("clk period %.3f ns", clk_period / 1ns);
    forever #(clk_period / 2) clk = ~clk;
  end
  always #(TCK_PERIOD / 2) tck = ~tck;

  // device, idle: no samples, reports taken, TAP held in Test-Logic-Reset
  gifhorn dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (16'd0),
    .s_axis_tid    (4'd0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .tck           (tck),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (36'd0),
    .scan_out      (scan_out)
  );

  // Partition ports, probed inside the top
  logic [PARTITIONS-1:0] sample_ready;
  logic [PARTITIONS-1:0] report_valid;
  logic [PARTITIONS-1:0] bist_ready;
  logic [PARTITIONS-1:0] bist_pass;

  assign sample_ready = {dut.u_partition3.sample_ready, dut.u_partition2.sample_ready,
                         dut.u_partition1.sample_ready, dut.u_partition0.sample_ready};
  assign report_valid = {dut.u_partition3.report_valid, dut.u_partition2.report_valid,
                         dut.u_partition1.report_valid, dut.u_partition0.report_valid};
  assign bist_ready = {dut.u_partition3.bist_ready, dut.u_partition2.bist_ready,
                       dut.u_partition1.bist_ready, dut.u_partition0.bist_ready};
  assign bist_pass = {dut.u_partition3.bist_pass, dut.u_partition2.bist_pass,
                      dut.u_partition1.bist_pass, dut.u_partition0.bist_pass};

  function automatic void report(string name, string problem);
    failures++;
    if (!failures_by_signal.exists(name)) begin
      failures_by_signal[name] = 0;
    end
    failures_by_signal[name]++;
    if (failures_by_signal[name] <= REPORTED_PER_SIGNAL) begin
      $display("%t %s: %s %s", $realtime, phase, name, problem);
    end
  endfunction

  function automatic void check_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      report(name, $sformatf("is unknown (%0b)", value));
    end
  endfunction

  function automatic void check_value(string name, logic [63:0] value, logic [63:0] expected);
    if ($isunknown(value)) begin
      report(name, $sformatf("is unknown (%0b)", value));
    end else if (value !== expected) begin
      report(name, $sformatf("is %0h, expected %0h", value, expected));
    end
  endfunction

  function automatic void check_control_outputs(bit in_reset);
    check_known("tdo", tdo);
    check_known("scan_out", scan_out);
    check_known("bist_pass", bist_pass);
    check_value("m_axis_tvalid", m_axis_tvalid, 0);
    check_value("report_valid", report_valid, 0);
    check_value("bist_ready", bist_ready, 0);
    if (in_reset) begin
      check_value("s_axis_tready", s_axis_tready, 0);
      check_value("sample_ready", sample_ready, 0);
    end else begin
      check_known("s_axis_tready", s_axis_tready);
      check_known("sample_ready", sample_ready);
      if (s_axis_tready === 1'b1 && sample_ready !== '1) begin
        report("s_axis_tready", "is high while a partition holds sample_ready low");
      end
    end
  endfunction

  // Checks at every falling clk edge once a rising one has seen the resets
  bit checking = 1'b0;
  int cycles_after_release = -1;
  int sample_ready_cycle = -1;
  int tready_cycle = -1;

  always @(negedge clk) begin
    if (checking) begin
      check_control_outputs(!rst_n);
      if (rst_n) begin
        cycles_after_release++;
        if (sample_ready_cycle < 0 && sample_ready === '1) begin
          sample_ready_cycle = cycles_after_release;
        end
        if (tready_cycle < 0 && s_axis_tready === 1'b1) begin
          tready_cycle = cycles_after_release;
        end
      end
    end
  end

  initial begin
    // Power-up: both resets at their minimum length, asserted together just
    // after time 0. They fall from 1, not from unknown, because a random start
    // state would take an unknown level for 0 and no flop would see an edge.
    $timeformat(-9, 3, " ns", 12);
    rst_n = 1'b1;
    trst_n = 1'b1;
    #1ns;
    phase = "reset";
    rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        @(posedge clk);
        checking = 1'b1;
      end
      begin
        #(RESET_CYCLES * clk_period);
        rst_n = 1'b1;
        phase = "idle";
      end
      begin
        #(TCK_PERIOD);
        trst_n = 1'b1;
      end
    join

    // Idle. The outputs must stay known, and the block must come out of reset.
    wait (cycles_after_release == IDLE_CYCLES);
    checking = 1'b0;
    if (sample_ready_cycle < 0) begin
      report("sample_ready", "never rose in every partition");
    end
    if (tready_cycle < 0) begin
      report("s_axis_tready", "never rose");
    end
    $display("falling clk edges after the release of rst_n: sample_ready high in every partition at %0d, s_axis_tready at %0d",
             sample_ready_cycle, tready_cycle);

    foreach (failures_by_signal[name]) begin
      $display("%s: %0d failed checks", name, failures_by_signal[name]);
    end
    if (failures != 0) begin
      $error("RESET X FAIL: %0d failed checks", failures);
    end else begin
      $display("RESET X PASS: %0d idle cycles", IDLE_CYCLES);
    end
    $finish;
  end

endmodule
