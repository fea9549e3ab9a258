Scan shift
==========

Sign-off does not trace the scan chains, so ``tests/scan/run.sh`` shifts a
pattern through every chain of a level's placed netlist. The partition has
eight chains (``scan_in[i]`` to ``scan_out[i]``). The top has 36: chains 0 to
31 pass through the four partitions (``scan_in[8p+i]`` of the top is chain i
of ``u_partition<p>``) and chains 32 to 35 are the top's own. With
``test_mode`` and ``scan_en`` high, every chain's output must equal its
input delayed by exactly the chain's length. Both levels pass on the current
placed databases.

Run
---

``tests/scan/run.sh gifhorn_partition build/dft/scan_partition`` and
``tests/scan/run.sh gifhorn build/dft/scan_top`` from commit ``3c11874``, on
the placed DEFs in ``build/`` (partition 29,725 components, top 4,830 with
the four partitions as blocks, so 123,726 instances in the linked top). The
script takes a copy of its inputs first, because the layout may be rebuilt
while it runs. Then it:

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
     - chains 0 to 4: 452, chains 5 to 7: 451 (3,613 in all)
     - pass
     - 4 s
   * - ``gifhorn``
     - 36
     - chains 0 to 31 as in the partition, chains 32 to 35: 240 each
       (15,412 in all)
     - pass
     - 8 s

Excerpt of the top's run::

   chain 31: length 451, 513 bits compared, all match
   chain 32: length 240, 724 bits compared, all match
   SCAN PASS: 36 chains
   scan shift gifhorn: PASS in 8 s

Failing cases
-------------

Each failing case is a copy of a netlist, made in ``build/dft/broken/`` and
given to the script through ``SCAN_NETLIST``. Both runs exit with status 1.

.. list-table::
   :header-rows: 1

   * - Change
     - Bench line
   * - Partition: the scan input of chain 3's flop 200
       (``u_ring_writer.count_q[0][15]``) reconnected from flop 199's
       output to flop 198's
     - ``chain 3: length 452, 512 bits compared, 248 wrong, 0 unknown,
       output matches the input delayed by 451``
   * - Top: ``scan_in[4]`` of ``u_partition2`` (top chain 20) reconnected to
       the net of chain 21
     - ``chain 20: length 452, 512 bits compared, 255 wrong, 0 unknown,
       output matches the input at no delay``

The first top run also failed, but on a fault of the bench. It held
``trst_n`` low throughout, and chain 32 came out with 344 wrong bits and no
matching delay. In test mode the TAP crossing's reset synchronizer passes
``trst_n`` straight to its three ``clk`` flops (the request synchronizer's
two stages and the last-seen register), which sit on chain 32. The bench now
releases ``trst_n`` with ``rst_n``, so a tester must also hold ``trst_n``
high while it shifts.

The order file's checks were seen to fail on a missing file, a file cut off
after chain 0, an unreadable line and a position gap, each with status 1.

Not checked
-----------

* The 53 flops of the ``tck`` domain at the top are kept plain by the scan
  swap and lie on no chain.
* Capture is not simulated, and the run has no delays. Shift timing is left
  to sign-off's scan modes.
* The netlist is the placed one, before the clock tree. The hand-off needs
  the run on the final netlist (``SCAN_STAGE`` names that stage once the
  flow writes it). The cell models from the Liberty update their flops with
  nonblocking assignments, so a clock tree in zero-delay simulation cannot
  make a flop take its neighbour's new value. The kit's own cell models also
  passed the partition at this stage, when only clock gates sat in the clock
  paths.
