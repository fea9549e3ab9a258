// Checks of the extra bench that reach inside the design: memory BIST with a stuck macro bit, and what the memories and clock gates do

`timescale 1ns/1ps

// Bound into the bench. +fault=ring, bank or queue sticks one data bit of one
// macro from the fall of s_axis_tready after a BIST command to its rise after
// the hand-back, and sets the BIST_STATUS that the mbist run expects. Every
// bit of a ring word, a bank word and a queue word carries data in
// operation, so the bit is released before samples come in again. Each
// faulty macro lies on the path of a report that the mbist case expects
// after the test, so a bit left stuck changes that report. +check=config
// checks the register writes that reach the partitions. +check=busy
// judges the virus's power window, and +check=accesses the ring and bank
// accesses of the workload run, which leaves the exercise bit clear.
//
// Nothing here names a place inside the design, whose names differ between
// the RTL, the netlists and sign-off's flattened mutants. The probes are bound
// into the macros and the clock gate cell instead, and find their place in
// their own path. The config check is bound to the partition's ports, which
// the top's flattened mutants do not keep, so only the partition's
// configuration runs it.
module gifhorn_internal_checks;

  import gifhorn_pkg::*;

  string fault = "";
  bit stuck = 1'b0;
  bit busy_check = 1'b0;
  bit access_check = 1'b0;
  int faulty_partition = -1;
  int faulty_queue = -1;
  int tests_faulted = 0;
  int faults_placed = 0;

  // partitions whose register writes are checked
  bit config_check = 1'b0;
  int config_probes = 0;

  // busy check totals, filled in by the probes
  int memory_ports = 0;
  int clock_gates = 0;
  int access_probes = 0;
  longint window_cycles = 0;
  longint port_checks = 0;
  longint gate_checks = 0;

  // BIST_STATUS: running, done, pass of every memory, partitions 0 to 3, queue macros 0 and 1
  function automatic logic [8:0] status_with_fault();
    logic [3:0] partition_pass = 4'b1111;
    logic [1:0] queue_pass = 2'b11;
    if (faulty_partition >= 0)
      partition_pass[faulty_partition] = 1'b0;
    if (faulty_queue >= 0)
      queue_pass[faulty_queue] = 1'b0;
    return {queue_pass, partition_pass, &{queue_pass, partition_pass}, 2'b10};
  endfunction

  initial begin
    int commands;
    busy_check = $test$plusargs("check=busy");
    access_check = $test$plusargs("check=accesses");
    config_check = $test$plusargs("check=config");

    // +config_expect=leak is a bad input, under which a config check must fail: the
    // bench then expects each CHANNEL_ENABLE write at the partitions as a
    // decoder that ignored its address would send it
    gifhorn_tb.enable_writes_sent = $test$plusargs("config_expect=leak");
    if (access_check && gifhorn_tb.test_name != "workload")
      gifhorn_tb.fail("the access check counts for every SF enabled and the exercise bit clear, as in the workload run");
    if ($value$plusargs("fault=%s", fault)) begin
      case (fault)
        "ring": faulty_partition = 1;
        "bank": faulty_partition = 0;
        "queue": faulty_queue = 1;
        default: gifhorn_tb.fail({"unknown fault ", fault});
      endcase
      // +fault_expect=passed and +fault_release=never are bad inputs, under which the run must fail
      if (!$test$plusargs("fault_expect=passed"))
        gifhorn_tb.bist_status_due = status_with_fault();
      $display("fault: %s, BIST_STATUS due %b", fault, gifhorn_tb.bist_status_due);
      commands = 0;
      forever begin
        wait (gifhorn_tb.bist_commands != commands);
        commands = gifhorn_tb.bist_commands;
        wait (gifhorn_tb.s_axis_tready === 1'b0);
        @(negedge gifhorn_tb.clk);
        tests_faulted++;
        stuck = 1'b1;
        $display("fault: %s data bit stuck at cycle %0d", fault, gifhorn_tb.cycle);
        wait (gifhorn_tb.s_axis_tready === 1'b1);
        if (!$test$plusargs("fault_release=never")) begin
          stuck = 1'b0;
          $display("fault: %s data bit released at cycle %0d, as s_axis_tready rises", fault, gifhorn_tb.cycle);
        end
      end
    end
  end

  // The bench opens the window at a falling edge of clk and closes it at
  // another, and the probes judge the rising edges in between. The run ends
  // in the cycle that closes the window, so every cycle is tallied as it goes.
  always @(posedge gifhorn_tb.power_window) if (busy_check) begin
    $display("busy check: %0d memory ports and %0d clock gates in the power window", memory_ports, clock_gates);
    // rings, both ports of every bank and the queue; the lanes' and trackers' gates and the BIST controller's
    if (memory_ports != 4 * (LANES + 2 * 2 * LANES) + 2 || clock_gates != 4 * 2 * LANES + 1)
      gifhorn_tb.fail($sformatf("the busy check found %0d memory ports and %0d clock gates", memory_ports, clock_gates));
  end

  always @(posedge gifhorn_tb.clk)
    if (busy_check && gifhorn_tb.power_window)
      window_cycles++;

  always @(negedge gifhorn_tb.clk)
    if (port_checks != window_cycles * memory_ports || gate_checks != window_cycles * clock_gates)
      gifhorn_tb.fail($sformatf("the busy check judged %0d port cycles and %0d gate cycles in %0d cycles of the window",
                                port_checks, gate_checks, window_cycles));

  final begin
    if (config_check && config_probes != PARTITIONS)
      $error("the config check found %0d partitions, not %0d", config_probes, PARTITIONS);
    if (fault != "" && tests_faulted == 0)
      $error("fault %s was never applied, since no BIST ran", fault);
    if (fault != "" && faults_placed != 1)
      $error("fault %s found %0d macros to stick, not one", fault, faults_placed);
    if (busy_check && window_cycles == 0)
      $error("the busy check saw no power window");
    // rings and banks
    if (access_check && access_probes != 4 * (LANES + 2 * LANES))
      $error("the access check found %0d ring and bank macros", access_probes);
  end

endmodule

// A port is busy at a rising edge when the macro takes an access there.
module gifhorn_busy_check #(
  parameter int PORTS = 1
) (
  input logic clk,
  input logic port_a,
  input logic port_b
);

  initial gifhorn_tb.u_internal_checks.memory_ports += PORTS;

  always @(posedge clk)
    if (gifhorn_tb.u_internal_checks.busy_check && gifhorn_tb.power_window) begin
      if (port_a !== 1'b1)
        gifhorn_tb.fail($sformatf("%m: port A idle in a cycle of the power window with the exercise bit set"));
      if (PORTS == 2 && port_b !== 1'b1)
        gifhorn_tb.fail($sformatf("%m: port B idle in a cycle of the power window with the exercise bit set"));
      gifhorn_tb.u_internal_checks.port_checks += PORTS;
    end

endmodule

module gifhorn_open_check (
  input logic clk,
  input logic enable
);

  initial gifhorn_tb.u_internal_checks.clock_gates++;

  always @(posedge clk)
    if (gifhorn_tb.u_internal_checks.busy_check && gifhorn_tb.power_window) begin
      if (enable !== 1'b1)
        gifhorn_tb.fail($sformatf("%m: clock gate closed in a cycle of the power window with the exercise bit set"));
      gifhorn_tb.u_internal_checks.gate_checks++;
    end

endmodule

// With the exercise bit clear a ring or bank macro takes exactly the accesses
// that the jobs need. A job of SF s (N = 2^s) reads N/4 words of its ring,
// and reads and writes each bank of its lane (s + 1) * N/2 times, N/2 in the
// dechirp pass or the read-out and N/2 in each stage. Four samples make one
// ring write. The counts may never pass what the samples taken so far allow,
// and must meet it once the run has let every job finish.
module gifhorn_access_check #(
  parameter bit RING = 1'b0
) (
  input logic clk,
  input logic read,
  input logic write
);

  import gifhorn_pkg::*;

  int partition;
  int lane;
  longint read_count = 0;
  longint write_count = 0;

  // the number that follows the first match of key in path
  function automatic int number_after(input string path, input string key);
    int value = -1;
    for (int start = 0; start + key.len() <= path.len(); start++)
      if (path.substr(start, start + key.len() - 1) == key) begin
        value = 0;
        for (int index = start + key.len(); index < path.len() && path[index] >= "0" && path[index] <= "9"; index++)
          value = 10 * value + (path[index] - "0");
        break;
      end
    return value;
  endfunction

  initial begin
    string path = $sformatf("%m");
    gifhorn_tb.u_internal_checks.access_probes++;
    partition = number_after(path, "u_partition");
    lane = RING ? number_after(path, "g_ring[") : number_after(path, "g_bank[") / 2;
  end

  function automatic longint due_reads();
    longint total = 0;
    for (int channel = 0; channel < 2; channel++) begin
      longint samples = gifhorn_tb.channel_samples[partition * CHANNELS_PER_PARTITION + 2 * lane + channel];
      for (int sf = SF_MIN; sf <= SF_MAX; sf++)
        total += RING ? (samples >> sf) << (sf - 2) : ((samples >> sf) * (sf + 1)) << (sf - 1);
    end
    return total;
  endfunction

  function automatic longint due_writes();
    longint total = 0;
    if (!RING)
      return due_reads();
    for (int channel = 0; channel < 2; channel++)
      total += gifhorn_tb.channel_samples[partition * CHANNELS_PER_PARTITION + 2 * lane + channel] >> 2;
    return total;
  endfunction

  always @(posedge clk)
    if (gifhorn_tb.u_internal_checks.access_check) begin
      read_count += read === 1'b1;
      write_count += write === 1'b1;
      if (partition < 0 || lane < 0)
        gifhorn_tb.fail($sformatf("%m: no partition and lane in the path"));
      else if (read_count > due_reads() || write_count > due_writes())
        gifhorn_tb.fail($sformatf("%m: %0d reads and %0d writes, where the samples taken allow %0d and %0d",
                                  read_count, write_count, due_reads(), due_writes()));
    end

  // judged only at the normal end of a run, after which every job has finished
  final
    if (gifhorn_tb.u_internal_checks.access_check && gifhorn_tb.error_count == 0
        && (read_count != due_reads() || write_count != due_writes()))
      $error("%m: %0d reads and %0d writes at the end, where the jobs need %0d and %0d",
             read_count, write_count, due_reads(), due_writes());

endmodule

// Every register write that a partition takes must be one of the SF_ENABLE,
// THRESHOLD and CONTROL writes that the bench sent, in their order. A
// CHANNEL_ENABLE or STATUS_REQUEST write never goes out, so one that did would
// stand where the bench expects none or a different write. The partition is
// found through its module's ports alone, which every view of it keeps.
module gifhorn_config_check (
  input logic        clk,
  input logic        rst_n,
  input logic        cfg_valid,
  input logic [7:0]  cfg_address,
  input logic [15:0] cfg_data
);

  int taken = 0;

  initial gifhorn_tb.u_internal_checks.config_probes++;

  always @(negedge rst_n) taken = 0;

  always @(posedge clk)
    if (gifhorn_tb.u_internal_checks.config_check && rst_n && cfg_valid === 1'b1) begin
      if (taken >= gifhorn_tb.partition_writes.size())
        gifhorn_tb.fail($sformatf("%m: register write %02h = %04h, where the bench sent no further write to the partitions",
                                  cfg_address, cfg_data));
      else if ({cfg_address, cfg_data} !== gifhorn_tb.partition_writes[taken])
        gifhorn_tb.fail($sformatf("%m: register write %02h = %04h, where the bench sent %02h = %04h",
                                  cfg_address, cfg_data, gifhorn_tb.partition_writes[taken][23:16],
                                  gifhorn_tb.partition_writes[taken][15:0]));
      taken++;
    end

  final
    if (gifhorn_tb.u_internal_checks.config_check && gifhorn_tb.error_count == 0
        && taken != gifhorn_tb.partition_writes.size())
      $error("%m: %0d register writes arrived since the last reset, where the bench sent %0d", taken,
             gifhorn_tb.partition_writes.size());

endmodule

// The faulty macro of each fault run, found by its place in the path. Each
// kind of macro has a probe of its own, whose force reaches the macro above it.
package gifhorn_fault_pkg;

  function automatic bit holds(input string path, input string part);
    for (int start = 0; start + part.len() <= path.len(); start++)
      if (path.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

endpackage

module gifhorn_ring_fault;

  bit target = 1'b0;

  initial begin
    #1;
    target = gifhorn_tb.u_internal_checks.fault == "ring"
             && gifhorn_fault_pkg::holds($sformatf("%m"), "u_partition1") && gifhorn_fault_pkg::holds($sformatf("%m"), "g_ring[1]");
    if (target) begin
      gifhorn_tb.u_internal_checks.faults_placed++;
      $display("fault: the stuck bit is A_DOUT[42] of %m");
    end
  end

  always @(gifhorn_tb.u_internal_checks.stuck)
    if (target && gifhorn_tb.u_internal_checks.stuck)
      force RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[42] = 1'b1;
    else if (target)
      release RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[42];

endmodule

module gifhorn_bank_fault;

  bit target = 1'b0;

  initial begin
    #1;
    target = gifhorn_tb.u_internal_checks.fault == "bank"
             && gifhorn_fault_pkg::holds($sformatf("%m"), "u_partition0") && gifhorn_fault_pkg::holds($sformatf("%m"), "g_bank[1]");
    if (target) begin
      gifhorn_tb.u_internal_checks.faults_placed++;
      $display("fault: the stuck bit is A_DOUT[9] of %m");
    end
  end

  always @(gifhorn_tb.u_internal_checks.stuck)
    if (target && gifhorn_tb.u_internal_checks.stuck)
      force RM_IHPSG13_2P_256x32_c2_bm_bist.A_DOUT[9] = 1'b0;
    else if (target)
      release RM_IHPSG13_2P_256x32_c2_bm_bist.A_DOUT[9];

endmodule

module gifhorn_queue_fault;

  bit target = 1'b0;

  initial begin
    #1;
    target = gifhorn_tb.u_internal_checks.fault == "queue" && gifhorn_fault_pkg::holds($sformatf("%m"), "u_memory_high");
    if (target) begin
      gifhorn_tb.u_internal_checks.faults_placed++;
      $display("fault: the stuck bit is A_DOUT[30] of %m");
    end
  end

  always @(gifhorn_tb.u_internal_checks.stuck)
    if (target && gifhorn_tb.u_internal_checks.stuck)
      force RM_IHPSG13_1P_256x32_c2_bm_bist.A_DOUT[30] = 1'b1;
    else if (target)
      release RM_IHPSG13_1P_256x32_c2_bm_bist.A_DOUT[30];

endmodule

bind gifhorn_tb gifhorn_internal_checks u_internal_checks ();

bind gifhorn_partition gifhorn_config_check u_config_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .cfg_valid   (cfg_valid),
  .cfg_address (cfg_address),
  .cfg_data    (cfg_data)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist gifhorn_ring_fault u_ring_fault ();
bind RM_IHPSG13_2P_256x32_c2_bm_bist gifhorn_bank_fault u_bank_fault ();
bind RM_IHPSG13_1P_256x32_c2_bm_bist gifhorn_queue_fault u_queue_fault ();

bind RM_IHPSG13_1P_512x64_c2_bm_bist gifhorn_busy_check #(.PORTS(1)) u_busy_check (
  .clk    (A_CLK),
  .port_a (A_MEN && (A_REN || A_WEN) && !A_BIST_EN),
  .port_b (1'b0)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist gifhorn_busy_check #(.PORTS(1)) u_busy_check (
  .clk    (A_CLK),
  .port_a (A_MEN && (A_REN || A_WEN) && !A_BIST_EN),
  .port_b (1'b0)
);

// port A only reads and port B only writes
bind RM_IHPSG13_2P_256x32_c2_bm_bist gifhorn_busy_check #(.PORTS(2)) u_busy_check (
  .clk    (A_CLK),
  .port_a (A_MEN && A_REN && !A_BIST_EN),
  .port_b (B_MEN && B_WEN && !B_BIST_EN)
);

// The cell's latch is open while clk is low, so the enable before a rising
// edge is the one that the edge passes or blocks.
bind sg13g2_slgcp_1 gifhorn_open_check u_open_check (
  .clk    (CLK),
  .enable (GATE)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist gifhorn_access_check #(.RING(1'b1)) u_access_check (
  .clk   (A_CLK),
  .read  (A_MEN && A_REN),
  .write (A_MEN && A_WEN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist gifhorn_access_check #(.RING(1'b0)) u_access_check (
  .clk   (A_CLK),
  .read  (A_MEN && A_REN),
  .write (B_MEN && B_WEN)
);
