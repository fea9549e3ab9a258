// Activity probes of the virus check, bound into every memory macro, lane and clock gate

`timescale 1ns/1ps

// Every probe samples at each falling edge of clk, where all registers of the
// cycle have settled. Its flags are kept for the whole run and printed when
// the run ends, one line each, because only the bench's log tells where the
// power window lies.
package virus_probe_pkg;

  function automatic void print_flags(input string path, input string name, ref bit flags[$]);
    $write("VIRUS_FLAGS %s %s %0d ", path, name, flags.size());
    for (int word = 0; word * 64 < flags.size(); word++) begin
      logic [63:0] bits = '0;
      for (int index = 0; index < 64 && word * 64 + index < flags.size(); index++)
        bits[index] = flags[word * 64 + index];
      $write("%016h", bits);
    end
    $write("\n");
  endfunction

  function automatic void print_counts(input string path, input string name, ref byte unsigned counts[$]);
    $write("VIRUS_COUNTS %s %s %0d ", path, name, counts.size());
    foreach (counts[index])
      $write("%02h", counts[index]);
    $write("\n");
  endfunction

endpackage

// One flag a port: the macro was enabled for an access at this falling edge,
// so it takes one at the next rising edge.
module virus_memory_probe #(
  parameter int PORTS = 1
) (
  input logic clk,
  input logic port_a,
  input logic port_b
);

  bit     enabled_a[$];
  bit     enabled_b[$];
  realtime first_ns = -1.0;
  realtime last_ns;

  always @(negedge clk) begin
    if (first_ns < 0.0)
      first_ns = $realtime;
    last_ns = $realtime;
    enabled_a.push_back(port_a);
    if (PORTS == 2)
      enabled_b.push_back(port_b);
  end

  final begin
    $display("VIRUS_PROBE memory %m %0d %.3f %.3f", PORTS, first_ns, last_ns);
    virus_probe_pkg::print_flags($sformatf("%m"), "port_a", enabled_a);
    if (PORTS == 2)
      virus_probe_pkg::print_flags($sformatf("%m"), "port_b", enabled_b);
  end

endmodule

// Each flag says whether a register took a new value at the rising edge
// before this falling edge. The counts are the bits that changed.
module virus_lane_probe (
  input logic        clk,
  input logic [31:0] operand,
  input logic [31:0] weight,
  input logic [63:0] result
);

  logic [31:0] operand_last;
  logic [31:0] weight_last;
  logic [63:0] result_last;

  bit           operand_new[$];
  bit           weight_new[$];
  bit           result_a_new[$];
  bit           result_b_new[$];
  byte unsigned multiplier_toggles[$];
  byte unsigned result_toggles[$];
  realtime      first_ns = -1.0;
  realtime      last_ns;

  always @(negedge clk) begin
    if (first_ns < 0.0)
      first_ns = $realtime;
    last_ns = $realtime;
    operand_new.push_back(operand != operand_last);
    weight_new.push_back(weight != weight_last);
    result_a_new.push_back(result[63:32] != result_last[63:32]);
    result_b_new.push_back(result[31:0] != result_last[31:0]);
    multiplier_toggles.push_back(8'($countones({operand, weight} ^ {operand_last, weight_last})));
    result_toggles.push_back(8'($countones(result ^ result_last)));
    operand_last = operand;
    weight_last = weight;
    result_last = result;
  end

  final begin
    $display("VIRUS_PROBE lane %m 0 %.3f %.3f", first_ns, last_ns);
    virus_probe_pkg::print_flags($sformatf("%m"), "operand", operand_new);
    virus_probe_pkg::print_flags($sformatf("%m"), "weight", weight_new);
    virus_probe_pkg::print_flags($sformatf("%m"), "result_a", result_a_new);
    virus_probe_pkg::print_flags($sformatf("%m"), "result_b", result_b_new);
    virus_probe_pkg::print_counts($sformatf("%m"), "multiplier_toggles", multiplier_toggles);
    virus_probe_pkg::print_counts($sformatf("%m"), "result_toggles", result_toggles);
  end

endmodule

// The enable flag is taken at the falling edge, while the latch of the cell is
// open. The edge flag says whether the gated clock rose since the last
// falling edge of clk.
module virus_gate_probe (
  input logic clk,
  input logic enable,
  input logic gated_clk
);

  int      gated_edges = 0;
  bit      enabled[$];
  bit      edged[$];
  realtime first_ns = -1.0;
  realtime last_ns;

  always @(posedge gated_clk)
    gated_edges++;

  always @(negedge clk) begin
    if (first_ns < 0.0)
      first_ns = $realtime;
    last_ns = $realtime;
    enabled.push_back(enable);
    edged.push_back(gated_edges == 1);
    gated_edges = 0;
  end

  final begin
    $display("VIRUS_PROBE gate %m 0 %.3f %.3f", first_ns, last_ns);
    virus_probe_pkg::print_flags($sformatf("%m"), "enable", enabled);
    virus_probe_pkg::print_flags($sformatf("%m"), "gated_edge", edged);
  end

endmodule

// macro pins
bind RM_IHPSG13_1P_512x64_c2_bm_bist virus_memory_probe #(.PORTS(1)) u_virus_probe (
  .clk    (A_CLK),
  .port_a (A_MEN && (A_REN || A_WEN) && !A_BIST_EN),
  .port_b (1'b0)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist virus_memory_probe #(.PORTS(1)) u_virus_probe (
  .clk    (A_CLK),
  .port_a (A_MEN && (A_REN || A_WEN) && !A_BIST_EN),
  .port_b (1'b0)
);

// port A only reads and port B only writes
bind RM_IHPSG13_2P_256x32_c2_bm_bist virus_memory_probe #(.PORTS(2)) u_virus_probe (
  .clk    (A_CLK),
  .port_a (A_MEN && A_REN && !A_BIST_EN),
  .port_b (B_MEN && B_WEN && !B_BIST_EN)
);

// Multiplier inputs and butterfly register. Operand a is left out because a
// dechirp operation does not use it.
bind gifhorn_lane virus_lane_probe u_virus_probe (
  .clk     (clk),
  .operand (operand_b_q),
  .weight  ({weight_real, weight_imag}),
  .result  ({result_a_q, result_b_q})
);

bind gifhorn_clock_gate virus_gate_probe u_virus_probe (
  .clk       (clk),
  .enable    (enable),
  .gated_clk (gated_clk)
);
