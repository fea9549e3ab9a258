Memory BIST on the final netlists
=================================

``tests/mbist_gate/run.sh`` runs the March of memory BIST on the final
netlists of the release 1.0 layouts: the top's netlist with the partition's
netlist in each of its four copies, all 26 memories by the PDK's models. It
runs the testbench's ``+test=mbist`` once clean and once with one data bit of
one memory stuck (a ring in partition 1, a bank in partition 0, the queue's
upper macro), as the extra bench does on the RTL. Each run starts a BIST in
the middle of sample traffic and a second one on an idle block, both through
the TAP, reads ``BIST_STATUS`` by polling through the TAP, and then checks
that the block takes samples and sends the reports that the case expects
after the hand-back. CI runs it, and the figures below come from the release
run's CI step.

.. list-table::
   :header-rows: 1

   * - Run
     - Stuck bit
     - ``BIST_STATUS`` expected and read
     - Idle BIST (cycles)
     - Reports after the hand-back
   * - clean
     - none
     - 111111110
     - 5,160
     - 2 of 2, as expected
   * - ring
     - ``A_DOUT[42]`` of partition 1's ring 1, stuck at 1
     - 111101010
     - 5,160
     - 2 of 2, as expected
   * - bank
     - ``A_DOUT[9]`` of partition 0's bank 1, stuck at 0
     - 111110010
     - 5,160
     - 2 of 2, as expected
   * - queue
     - ``A_DOUT[30]`` of the upper queue macro, stuck at 1
     - 011111010
     - 5,160
     - 2 of 2, as expected

``BIST_STATUS`` reads from bit 8 down: the two queue macros' pass bits, the
four partitions' pass bits, pass-all, done and running. In each fault run
pass-all is 0 and only the faulty unit's pass bit is 0. The idle BIST holds
``s_axis_tready`` low for 5,160 cycles, the specification's figure. In the
BIST during traffic the command came at cycle 2,684 and the input opened
again at cycle 7,855, after 59 status polls.

A stuck bit is released when ``s_axis_tready`` rises after the hand-back,
since every bit of a ring, bank and queue word carries data in operation.
Each faulty memory lies on the path of a report that the case expects after
the test. On the RTL, ``+fault_release=never`` changes that report and the
run fails. On the netlists, ``MBIST_GATE_PLUSARGS=+fault_expect=passed``
makes the status check and the script fail, which was run once to show that
the script fails on a bad input.

What was not simulated: no SDF was annotated, so the cells and memories ran
without delay, from an unknown four-state start. The other testbench runs,
random start states, scan and the memories' own BIST pins (tied off) were
not part of it. The whole run took 78 s in CI.
