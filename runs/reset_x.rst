Reset in four states
====================

After power-up no control output of the block may be unknown.
``tests/reset_x/run.sh`` checks this on the top-level RTL with a separate
testbench (``tests/reset_x/reset_x_tb.sv``), which also probes the ports of
the partitions inside the top. It passes.

Run
---

``tests/reset_x/run.sh build/dft/reset_x`` from commit ``2569e4a``, in
four-state simulation with the kit's functional SRAM models and its cell
model of the clock gate cell. Four runs took 1.3 s of wall time together,
each under a second.

``clk`` runs at 7.889 ns and ``tck`` at 50 ns from time 0. Both resets fall
together 1 ns after time 0 and are held for the minimum lengths given in the
section "Resets" of the Gifhorn-PDB specification. That is 4 ``clk`` cycles
for ``rst_n`` and one ``tck`` period for ``trst_n``, which also covers 4
``clk`` cycles. The block then idles for 400 ``clk`` cycles with no samples
offered, ``m_axis_tready`` high, ``tms`` high (the TAP stays in
Test-Logic-Reset) and ``test_mode`` and ``scan_en`` low. The testbench checks
the following at each falling edge of ``clk`` from the first rising edge in
reset on.

.. list-table::
   :header-rows: 1

   * - Signal
     - While ``rst_n`` is low
     - After the release
   * - ``tdo``, ``scan_out``, ``bist_pass`` of each partition
     - known
     - known
   * - ``m_axis_tvalid``, ``report_valid`` and ``bist_ready`` of each
       partition
     - 0
     - 0, since nothing is offered and no BIST runs
   * - ``sample_ready`` of each partition
     - 0
     - known, and high in all partitions before the end
   * - ``s_axis_tready``
     - 0
     - known, high only while all ``sample_ready`` are high, and high
       before the end

One run starts with all registers unknown. Three more start from random
register values (seeds 1, 2 and 3), with the top running in two states. In
those the known-value checks cannot fail, but the reset values and the
order in which the ready signals rise are still checked.

Results
-------

.. list-table::
   :header-rows: 1

   * - Start state
     - ``sample_ready`` high in all partitions
     - ``s_axis_tready`` high
     - Result
   * - unknown
     - 2nd falling edge after the release
     - 5th
     - pass
   * - random, seeds 1, 2, 3
     - 2nd
     - 5th
     - pass

Failing case
------------

A copy of ``rtl/gifhorn_steering.sv`` in ``build/dft/reset_x_broken/rtl/``
has ``started_q <= 1'b0;`` taken out of its reset branch. It replaces the
file of the design through ``RESET_X_REPLACE``. The run from the unknown state
fails and the script exits with status 1::

      55.230 ns idle: s_axis_tready is unknown (x)
      63.120 ns idle: s_axis_tready is unknown (x)
      71.010 ns idle: s_axis_tready is unknown (x)
   s_axis_tready: 3 failed checks
   RESET X FAIL: 3 failed checks

The runs from random states pass, because ``started_q`` then starts at 0 or 1
and does not hold an unknown. With seeds 1 and 3 ``s_axis_tready`` rose at the
2nd falling edge instead of the 5th. It still rose no earlier than
``sample_ready``, so the order check did not fire.

The first version of the testbench started both resets unknown and pulled them
low at 1 ns. In a random start run the simulator takes an unknown level as 0,
so no flop saw a falling reset edge, and the registers kept their random
values until the first rising edge of ``clk``. At that edge the assertion of
the ring writer ("sample for channel 6 arrived without room or outside the
served channels") fired in ``u_partition1`` with ``rst_n`` low, because it
read the synchronized reset before the edge cleared it. Silicon resets on the
level, so this is an artifact of the simulation. The resets now start at 1 and
fall at 1 ns.

Not checked
-----------

* Only the RTL is simulated, not a netlist.
* Traffic, a reset of one domain alone and a reset in mid-traffic are left to
  the project's testbench (``+test=resets``).
* ``m_axis_tdata`` is not checked, since it is not specified while
  ``m_axis_tvalid`` is low. Registers inside the block are not checked
  unless they drive one of the signals above.
