Scan shift
==========

Sign-off does not trace the scan chains, so ``tests/scan/run.sh`` shifts a
pattern through every chain of a level's netlist. The partition has eight
chains (``scan_in[i]`` to ``scan_out[i]``). The top has 36: chains 0 to 31
pass through the four partitions (``scan_in[8p+i]`` of the top is chain i of
``u_partition<p>``) and chains 32 to 35 are the top's own. With
``test_mode`` and ``scan_en`` high, every chain's output must equal its
input delayed by exactly the chain's length. Both levels pass on the final
netlists, the ones that the hand-off carries, and CI runs the same two
commands.

Run
---

::

   SCAN_STAGE=final taskset -c 14 tests/scan/run.sh gifhorn_partition build/docs_scan/partition
   SCAN_STAGE=final taskset -c 14 tests/scan/run.sh gifhorn build/docs_scan/top

The results below ran on the final DEFs of the release 3.1 layouts, the
ones that the whole sign-off runs of the release read, and ``make signoff``
and CI run the same commands on them. The partition's DEF holds 33,921
components besides fill cells, and the top's 6,553, among them the four
partitions and the two queue memories. The netlists therefore carry the
clock trees, the hold buffers and the port buffers. The failing cases
further down ran on the release 1.0 layouts, whose chains were shorter. The script takes a copy of its inputs first, because the layout may
be rebuilt while it runs. Then it:

* reads each chain's length from the stitch's ``scan_chains.tsv`` of both
  levels, and fails on any line that does not follow the format that
  ``flow/scan_stitch.tcl`` writes (header, five fields, chains in order,
  positions from 0 without a gap, ports ``scan_in[n]`` and ``scan_out[n]``
  that match the level's chains, no instance twice),
* writes the Verilog netlist from the DEF with OpenROAD's ``write_verilog``,
  reading the partition's Liberty at the top so that its buses keep their
  port names,
* builds the cell models with Yosys from the kit's typical Liberty, adds
  our own model of the clock gate cell ``sg13g2_slgcp_1`` (the Liberty gives
  it no function) and the kit's SRAM models with ``FUNCTIONAL``,
* runs ``tests/scan/scan_shift_tb.sv`` in four states with zero delays.

The bench pulses ``rst_n`` and ``trst_n`` low, then holds both high, clocks
``clk`` at 40 ns (the 25 MHz shift clock) and drives each chain with its own
pseudo-random stream. After the longest chain has filled it compares 512
more bits at every output, and for a failing chain it also looks for the
delay at which the output does match.

The cell models update their flops with nonblocking assignments and the
clock buffers are continuous assignments without delay, so every flop
samples its scan input before any flop's output moves, however deep it sits
in the clock tree. A zero-delay pass therefore shows the connections of the
chains and not their timing, which sign-off's scan modes check.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Lengths (flops)
     - Result
     - Wall time
   * - ``gifhorn_partition``
     - 8
     - chains 0 to 4: 455, chains 5 to 7: 454 (3,637 in all)
     - pass
     - 7 s
   * - ``gifhorn``
     - 36
     - chains 0 to 31 as in the partition (455 or 454), chains 32 and 33:
       187, chains 34 and 35: 186 (15,294 in all)
     - pass
     - 14 s

The integration notes' scan table gives these lengths. The top has 746
flops on chains, and its spare flops and the 53 of the ``tck`` domain are
on none. The stitch balances the chains of a level to within one flop.
Excerpt of the top's run on release 3.1::

   chain 31: length 454, 513 bits compared, all match
   chain 32: length 187, 780 bits compared, all match
   chain 34: length 186, 781 bits compared, all match
   SCAN PASS: 36 chains
   scan shift gifhorn: PASS in 14 s

Release 1.0's chains held 452 or 451 flops in a partition and 179 or 178 at
the top (15,165 in all).

Failing cases
-------------

``SCAN_BREAK=PORT:POSITION`` runs the same script on a copy of the level's
own netlist (``tests/scan/break_chain.py``), in which the flop at POSITION
of the chain on ``scan_in[PORT]`` takes the scan input of the flop before
it. That flop drops out of the chain, which becomes one flop shorter, so the
bench must find the output at one cycle less than the chain's length. Both
runs below exit with status 1.

::

   SCAN_BREAK=3:200 SCAN_STAGE=final tests/scan/run.sh gifhorn_partition build/docs_scan/partition_broken
   SCAN_BREAK=33:100 SCAN_STAGE=final tests/scan/run.sh gifhorn build/docs_scan/top_broken

.. list-table::
   :header-rows: 1

   * - Change in the final netlist
     - Bench line
   * - Partition: ``SCD`` of chain 3's flop 200
       (``g_lane[1].u_tracker.peak_q[6]``) moved from flop 199's output to
       flop 198's
     - ``chain 3: length 452, 512 bits compared, 248 wrong, 0 unknown,
       output matches the input delayed by 451``
   * - Top: ``SCD`` of chain 33's flop 100
       (``u_report_queue.u_memory_high.read_data_q[15]``) moved from flop
       99's output to flop 98's
     - ``chain 33: length 178, 786 bits compared, 400 wrong, 0 unknown,
       output matches the input delayed by 177``

Every other chain matched in both runs, and each ended with
``SCAN FAIL: 1 of 8 chains`` and ``1 of 36 chains``. The mode itself fails,
and runs no simulation, on a position 0 or past the chain's end, on a port
that is not one of the level's own chains and on a value that is not
``PORT:POSITION``.

The order file's checks were seen to fail on a missing file, a file cut off
after chain 0, an unreadable line and a position gap, each with status 1.
That was on the placed stage, where the first top run also failed on a
fault of the bench: it held ``trst_n`` low throughout, and in test mode the
TAP crossing's reset synchronizer passes ``trst_n`` straight to its three
``clk`` flops on chain 32. The bench releases ``trst_n`` with ``rst_n``, so
a tester must also hold ``trst_n`` high while it shifts.

Not checked
-----------

* The 53 flops of the ``tck`` domain at the top are kept plain by the scan
  swap and lie on no chain.
* Capture is not simulated, and the run has no delays. Shift timing is left
  to sign-off's scan modes.
* The chains through the partitions are broken only in the partition's own
  netlist, which all four copies share. A break in the top's wiring between
  a partition's ``scan_out`` and the top's pin is not among the failing
  cases of this run.
