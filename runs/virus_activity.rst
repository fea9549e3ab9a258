Virus activity
==============

Both levels take their power from the virus (``+test=virus``), so with the
exercise bit set every memory port, every lane datapath and every clock gate
must be busy in each cycle of the virus's power window. ``tests/virus/run.sh``
checks this on the RTL. It binds a probe into every instance of the three SRAM
macro models, of ``gifhorn_lane`` and of ``gifhorn_clock_gate``, runs the
bench's virus once as it stands and once with the case's ``CONTROL`` write
changed to 0, and counts cycle by cycle inside the window that the bench
prints.

The memories and the clock gates pass. The lanes do not. In about 1,380 of
the 24,576 cycles each lane's multiplier gets the same inputs again or its
butterfly register keeps its value. The cause is the virus's sample pattern,
not the exercise logic, and the check stays failing until that pattern
changes.

Run
---

``tests/virus/run.sh build/virus/check`` from commit ``52d97db``, with Verilator
5.046, the kit's functional SRAM models and its standard-cell model for the
clock gate cell. It took 31 s of wall time in all: about 28 s to build on four
threads, 2 s for the two simulations side by side and 2 s for the analysis. It
exits with status 1.

Both runs printed the same window and the same input rate::

   FIGURE virus_start_ns 16219.8
   FIGURE virus_end_ns 210099.8
   virus window: 501.2 samples per 1,000 cycles, longest input stall 2271 cycles, 0 reports
   BENCH PASS

That is 24,576 rising edges of clk at 7.889 ns.

What is counted
---------------

The probes sample at every falling edge of clk, where the registers of the
cycle have settled, and the script maps the bench's window onto those
samples. A probe is bound to the module, so every instance gets one without
a list of paths. The script expects 26 memory, 8 lane and 17 clock gate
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

The lane criterion needs some explanation. We take the multiplier's inputs
as a whole rather than the operand alone, because every butterfly of stage
one uses the same twiddle (32767, 0), so there only the operand can change.
Operand a is left out because a dechirp does not use it. The product and sum
registers inside the multiplier are left out too. With the exercise pattern
the two cross products (``b_real * w_imag`` and ``b_imag * w_real``) are
equal in both phases, so ``product_ri_q``, ``product_ir_q`` and the imaginary
sum hold still although every input bit of their arrays toggles. The
butterfly register counts as new when either of its two words changes. The
mean number of changed bits is given for comparison and is not judged.

Results
-------

Memories, cycles of the window in which each port was enabled, with the bit
set and with it clear:

=============================  ==========  ============  ==========  ============
Memory                         A, bit set  A, bit clear  B, bit set  B, bit clear
=============================  ==========  ============  ==========  ============
u_partition0.g_bank[0].u_bank  24,576      14,054        24,576      14,066
u_partition0.g_bank[1].u_bank  24,576      14,054        24,576      14,066
u_partition0.g_bank[2].u_bank  24,576      14,077        24,576      14,123
u_partition0.g_bank[3].u_bank  24,576      14,077        24,576      14,123
u_partition0.g_ring[0].u_ring  24,576      1,417
u_partition0.g_ring[1].u_ring  24,576      1,424
u_partition1.g_bank[0].u_bank  24,576      14,050        24,576      14,066
u_partition1.g_bank[1].u_bank  24,576      14,050        24,576      14,066
u_partition1.g_bank[2].u_bank  24,576      14,075        24,576      14,123
u_partition1.g_bank[3].u_bank  24,576      14,075        24,576      14,123
u_partition1.g_ring[0].u_ring  24,576      1,417
u_partition1.g_ring[1].u_ring  24,576      1,424
u_partition2.g_bank[0].u_bank  24,576      14,050        24,576      14,066
u_partition2.g_bank[1].u_bank  24,576      14,050        24,576      14,066
u_partition2.g_bank[2].u_bank  24,576      14,075        24,576      14,126
u_partition2.g_bank[3].u_bank  24,576      14,075        24,576      14,126
u_partition2.g_ring[0].u_ring  24,576      1,417
u_partition2.g_ring[1].u_ring  24,576      1,424
u_partition3.g_bank[0].u_bank  24,576      14,050        24,576      14,066
u_partition3.g_bank[1].u_bank  24,576      14,050        24,576      14,066
u_partition3.g_bank[2].u_bank  24,576      14,075        24,576      14,128
u_partition3.g_bank[3].u_bank  24,576      14,075        24,576      14,128
u_partition3.g_ring[0].u_ring  24,576      1,417
u_partition3.g_ring[1].u_ring  24,576      1,424
u_report_queue.u_memory_high   24,576      0
u_report_queue.u_memory_low    24,576      0
=============================  ==========  ============  ==========  ============

Lanes, cycles with new multiplier inputs, with a new butterfly register
value, and with both (the criterion), each as bit set / bit clear, then the
mean bits changed per cycle of the 64 multiplier input bits and of the 64
register bits:

======================  ===============  ===============  ===============  ======  ===========  =============
Lane                    New inputs       New register     Both             Missed  Input bits   Register bits
======================  ===============  ===============  ===============  ======  ===========  =============
u_partition0.g_lane[0]  24,189 / 20,310  23,487 / 19,640  23,201 / 17,507  1,375   39.0 / 21.9  26.1 / 20.5
u_partition0.g_lane[1]  24,186 / 20,341  23,473 / 19,660  23,189 / 17,548  1,387   38.9 / 21.9  26.1 / 20.5
u_partition1.g_lane[0]  24,189 / 20,308  23,487 / 19,640  23,201 / 17,505  1,375   39.0 / 21.9  26.1 / 20.5
u_partition1.g_lane[1]  24,186 / 20,341  23,477 / 19,664  23,193 / 17,552  1,383   38.9 / 21.9  26.1 / 20.5
u_partition2.g_lane[0]  24,189 / 20,308  23,486 / 19,639  23,200 / 17,504  1,376   39.0 / 21.8  26.1 / 20.5
u_partition2.g_lane[1]  24,186 / 20,341  23,477 / 19,665  23,193 / 17,553  1,383   38.9 / 21.9  26.1 / 20.5
u_partition3.g_lane[0]  24,188 / 20,307  23,486 / 19,639  23,199 / 17,503  1,377   39.0 / 21.8  26.1 / 20.5
u_partition3.g_lane[1]  24,185 / 20,341  23,475 / 19,667  23,190 / 17,554  1,386   38.9 / 21.9  26.1 / 20.5
======================  ===============  ===============  ===============  ======  ===========  =============

Clock gates, cycles open. The figures are the same in every partition:

==============================================  =====  =======  ================
Gate                                            Count  Bit set  Bit clear
==============================================  =====  =======  ================
``g_lane[*].u_lane.u_clock_gate``               8      24,576   24,043 to 24,048
``g_lane[*].u_tracker.u_clock_gate``            8      24,576   81 to 82
``u_mbist_controller.u_clock_gate``             1      24,576   0
==============================================  =====  =======  ================

So the bit takes the bank ports from 57% of the cycles to all of them, the
rings from 5.8%, and the queue memories from none (the virus makes no
report). The lane datapaths change about 39 of their 64 multiplier input
bits per cycle instead of 22. The tracker and BIST gates, which are closed
almost all the time without the bit, stay open.

Idle lane cycles
----------------

The missed cycles fall only on real butterfly operations. Cycles that the
schedule leaves idle (where the exercise pattern runs), dechirps and read-outs
all count as busy. A one-off trace of lane 0 of partition 0 with the stage of
each operation, made in the build folder and not part of the check, found
the multiplier inputs repeated in 387 cycles, all of them stage-one
butterflies (147 of SF5 jobs, 156 of SF6 and 84 of SF7). The butterfly
register kept its value in 1,089 cycles, in stages 1, 3, 4 and 5. The misses
come in short runs of at most six cycles. That lane's first missed cycles are
36, 37, 39, 176, 178 and 180 of the window. The other lanes show the same
pattern two to twelve cycles later, and the lanes of partitions 2 and 3 also
miss a few of the first cycles, where the window opens in the middle of a
stage.

The samples of each channel alternate between (127, 127) and (-128, -128),
which is (-1)^n times a constant. The dechirp reference has the term 512 n
in its phase, which is (-1)^n as well, so the two cancel and every window
dechirps to the same pure chirp. Then x[n + N/2] equals ±x[n] to within one
unit of rounding, so half of the stage-one results are zero or one unit from
it, and zeros and repeated values carry on into the later stages. The
reference model shows the same without any RTL. Over one SF9 window, 564 of
the 2,304 butterflies take an operand of exactly zero, and the criterion
above, applied to the butterflies in the model's order, misses 286 of the
2,304 (6 of 80 at SF5).

The fix belongs to the virus's samples, in the case and in the bench's
continuation of it. We tried a period-three pattern of (127, 127),
(-128, -128) and (-128, 127), with neighbouring channels one step apart, in a
copy of both in the build folder. Every sample is still full scale and
changes every sample. The whole check then passed, with all eight lanes busy
in 24,576 of 24,576 cycles, 39.8 to 40.0 multiplier input bits and 31.7 to
31.8 register bits changed per cycle, and the bench still passing with no
report. A changed case also needs its expected reports regenerated by the
model.

The same trace showed that the window holds only SF5, SF6 and SF7 jobs on
every lane. The lanes serve the lowest SF first and the virus offers samples
faster than the channelizer would, so at the end of the window channel 0
still had three SF7, three SF8 and one SF9 window pending. With the bit set
this matters little for the activity counted here, but the window contains
no SF9 burst.

Failing cases
-------------

Each of these was run once, in the build folder, to see the check fail.

.. list-table::
   :header-rows: 1

   * - Input
     - What the check printed
   * - The bit clear (the comparison run of every check)
     - The figures above, with every memory port, lane and gate idle in some
       cycles
   * - A copy of the RTL with ``u_memory_high`` of the report queue given
       ``exercise`` tied to 0
     - ``u_report_queue.u_memory_high.u_macro port_a idle in 24576 cycles``
   * - A copy of the RTL with ``exercise`` taken out of the tracker's gate
       enable
     - ``u_partition0.g_lane[0].u_tracker.u_clock_gate closed in 24494
       cycles``, and the same for the other seven
   * - The log with the lines of one bank probe removed
     - ``15 bank probes, expected 16`` and ``FAIL (the check could not run)``
   * - The log cut off at 300 kB, as after a crash
     - ``11 bank probes, expected 16``, ``0 lane probes, expected 8``,
       ``7 gate probes, expected 17``
   * - The log without its ``FIGURE`` lines
     - ``no FIGURE virus_start_ns``
   * - The run without the bit given for both runs
     - ``the memory ports never idle without the bit, so their probes cannot
       be trusted``

Not covered
-----------

This is the RTL with the kit's functional SRAM models, so it says nothing
about the netlist's activity. Power with and without the bit is not computed
here and comes from the power flow. A memory port counts as busy when it is
enabled, whatever its address and data do. Only the lanes' multiplier inputs
and butterfly register are judged, and no other register group (ring writer,
crossbar, tracker contexts behind their gate) is looked at. The runs use one
seed (``+verilator+seed+1``).
