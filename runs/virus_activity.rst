Virus activity
==============

Both levels take their power from the virus (``+test=virus``). With the
exercise bit set, all memory ports, lane datapaths and clock gates must
therefore be busy in each cycle of the power window of the virus.
``tests/virus/run.sh`` checks this on the RTL. It binds a probe into each
instance of the three SRAM macro models, of ``gifhorn_lane`` and of
``gifhorn_clock_gate``, runs the virus of the testbench once as it stands and
once with the ``CONTROL`` write of the case changed to 0, and counts cycle by
cycle inside the window that the testbench prints.

The check now passes. All 26 memories on all their ports, all 8 lanes and all
17 clock gates are busy in each of the 40,960 cycles of the window. The first
run failed on the lanes, and the fix was in the virus itself.

First run and fix
-----------------

The first run (commit ``52d97db``) used a window of 24,576 cycles that opened
2,048 cycles after the start, with each channel alternating between
(127, 127) and (-128, -128). The memories and gates passed, but each lane
missed about 1,380 cycles, all of them on real butterflies. In those cycles
the multiplier got the same inputs again or the butterfly register kept its
value.

Two things caused it. The period-two pattern cancels against the ``512n``
term of the reference, so each window dechirps to the same pure chirp and
about a quarter of the first-stage butterflies take a zero operand (the
reference model shows 564 of 2,304 at SF9 with no RTL involved). And the
window closed before any channel reached its first 512-sample boundary. No
SF8 or SF9 job ran in it, although an SF9 burst on all lanes at once is the
load that row R13 of the design review names.

We changed the virus case and its continuation in the testbench to step
through (127, 127), (-128, -128) and (-128, 127), with neighbouring channels
one step apart, which is still full scale and changes with each sample. The
window now opens once all channels have passed three 512-sample boundaries (16
x 1,600 samples accepted), when the rings are full and all lanes run SF9 jobs,
and lasts 40,960 cycles, longer than one 512-sample period at saturation. The
model still expects no report from the virus.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - After the fix
   * - Window
     - 24,576 cycles from cycle 2,048
     - 40,960 cycles from 684,663 ns
   * - Lane cycles meeting the criterion, bit set
     - 23,189 to 23,201 (94.4%)
     - 40,960 (100%)
   * - Multiplier input bits changed per cycle, bit set / clear
     - 39.0 / 21.9
     - 38.3 / 24.1
   * - Memory ports enabled, bit set
     - every cycle
     - every cycle

Run
---

``tests/virus/run.sh BUILD`` ran on the committed RTL and testbench, with
Verilator 5.046, the functional SRAM models of the PDK and its standard-cell
model of the clock gate cell, in about 40 s including the build. Both runs
printed::

   FIGURE virus_start_ns 684662.6
   FIGURE virus_end_ns 1007796.1
   virus window: 350.4 samples per 1,000 cycles, longest input stall 15790 cycles, 0 reports

The input rate over a window this short is not the throughput of the block,
which the workload run measures. The rings let the input run up to 1,024
samples per channel ahead of the lanes, and it comes in bursts.

What is counted
---------------

The probes sample at each falling edge of clk, where the registers of the
cycle have settled, and the script maps the window of the testbench onto
those samples. A probe is bound to the module, and each instance gets one
without a list of paths. The script expects 26 memory, 8 lane and 17 clock gate
probes and fails on any other count. It also fails when a window figure or a
probe line is missing or unreadable, when a simulation ends with a non-zero
status or runs past 300 s, or when the run without the bit shows no idle
cycle at all, because then the probes cannot be seeing anything.

.. list-table::
   :header-rows: 1

   * - Unit
     - Busy in a cycle when
   * - Ring (``RM_IHPSG13_1P_512x64_c2_bm_bist``) and queue
       (``RM_IHPSG13_1P_256x32_c2_bm_bist``)
     - ``A_MEN`` and either ``A_REN`` or ``A_WEN`` are high and
       ``A_BIST_EN`` is low before the rising edge
   * - Bank (``RM_IHPSG13_2P_256x32_c2_bm_bist``)
     - Port A: ``A_MEN`` and ``A_REN``. Port B: ``B_MEN`` and ``B_WEN``,
       whatever the mask. Both with their ``BIST_EN`` low.
   * - Lane
     - The multiplier's inputs (``operand_b_q``, ``weight_real``,
       ``weight_imag``) and the butterfly register (``result_a_q``,
       ``result_b_q``) both take a new value at the rising edge
   * - Clock gate
     - ``enable`` is high at the falling edge before the rising edge, and the
       gated clock rises once in the cycle

The lane criterion needs some explanation. We take the inputs of the
multiplier as a whole rather than the operand alone, because all butterflies
of stage one use the same twiddle (32767, 0), and there only the operand can
change.
Operand a is left out because a dechirp does not use it. The product and sum
registers inside the multiplier are left out too. With the exercise pattern
the two cross products (``b_real * w_imag`` and ``b_imag * w_real``) are
equal in both phases, so ``product_ri_q``, ``product_ir_q`` and the imaginary
sum hold still although all input bits of their arrays toggle. The
butterfly register counts as new when either of its two words changes. The
mean number of changed bits is given for comparison and is not judged.

Results
-------

Cycles of the window in which each unit was busy, with the bit set and with
it clear. The figures are the same in all partitions to within a few
cycles, and one partition is shown.

.. list-table::
   :header-rows: 1

   * - Unit (``u_partition0``)
     - Bit set
     - Bit clear
   * - Banks 0 to 3, port A (read)
     - 40,960 (100%)
     - 25,981 to 25,982 (63.4%)
   * - Banks 0 to 3, port B (write)
     - 40,960 (100%)
     - 25,764 to 25,765 (62.9%)
   * - Rings 0 and 1
     - 40,960 (100%)
     - 2,046 to 2,047 (5.0%)
   * - Lanes 0 and 1, multiplier inputs and butterfly register both new
     - 40,960 (100%)
     - 33,942 to 33,944 (82.9%)
   * - Lane clock gates
     - 40,960 (100%)
     - 40,329 (98.5%)
   * - Tracker clock gates
     - 40,960 (100%)
     - 95 (0.2%)

At the top, both report queue memories are enabled in each cycle with the
bit and in none without it (the virus makes no report), and the gate of the
BIST controller is open in each cycle with the bit and closed without it.
The bit thus takes the bank ports from 63% of the cycles to all of them, the
rings from 5%, and the lanes from 83% to all of them.

Failing cases
-------------

The check was run on broken copies in a build folder, and each failed.

- An RTL copy with the ``u_memory_high`` exercise input of the report queue
  tied to 0 gave "port_a idle in 24576 cycles".
- An RTL copy with exercise taken out of the clock-gate enable of the
  tracker reported all 8 tracker gates closed in about 24,494 cycles.
- Hand-edited logs failed too (the lines of one bank probe removed, the log
  cut short, the FIGURE lines removed, the bit-clear log given for both
  runs).

Not checked
-----------

Power with and without the bit, which row R2 of the design review asks for,
needs the layout and is not computed here. A memory counts as busy when it is
enabled, whatever its address and data do. Register groups other than the
multiplier inputs and butterfly register of the lanes are not judged. The runs
use one seed.
