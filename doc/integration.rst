=============================
Gifhorn-PDB integration notes
=============================

Gifhorn-PDB goes into the concentrator as one hard block, ``gifhorn``, with
its four partitions already placed inside. Samples come in on the west edge
from the abutting channelizer, reports leave on the east edge for the
allocator, and the test pins are on the south edge. These notes cover what
the chip team needs to place, clock, power and test the block. Ports and
protocols are in the interface specification.

Hand-off views
==============

The Makefile builds every view from a clean checkout. The partition's own
views are used only inside the block.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - Layout of the block, partitions and macros merged
   * - LEF
     - Abstract of the block
   * - Liberty
     - Timing at the block's pins
   * - Netlist
     - Verilog of the block and of the partition
   * - SPEF
     - Extracted parasitics of the block and of the partition
   * - SDC
     - Constraints for each mode (``func``, ``scan_shift``,
       ``scan_capture``, ``mbist``)

Clocks
======

``clk`` enters on the west edge at the height of the west channel, and the
clock root sits at the centre of the spine. From the ``clk`` pin to any flop
or SRAM clock pin the insertion delay is at most 5.1 ns, which matches the
channelizer and the allocator. The port budgets below rest on that match.
In ``scan_shift`` the tester drives ``clk`` at 25 MHz, and in every other
mode it runs at 126.75 MHz. ``tck`` runs at up to 20 MHz and is asynchronous
to ``clk``.

Power
=====

Supply enters through five TopMetal2 taps per rail, one near each die corner
and one at the centre, each a landing of about 50 um. The chip grid must
connect to all ten. The block's TopMetal2 straps cover the whole die and
carry only power, and the block's own signals stay at TopMetal1 and below,
so chip signals cannot cross the block. The block is signed off for a static
drop of at most 2% (24 mV) per rail at 1.25 times its virus power, counted
from the taps. The chip grid's drop up to the taps is outside that figure.
The corner taps sit beside the partitions' bank sides, where the block draws
its peak current.

Port budgets
============

The block is signed off against these budgets outside its pins. Every
minimum input delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Ports
     - Edge
     - Budget outside the block
   * - ``s_axis_*``
     - west
     - 3.1 ns, input and output (abutting channelizer)
   * - ``m_axis_*``
     - east
     - 3.85 ns, input and output (allocator across the die)
   * - ``tms``, ``tdi``, ``tdo``
     - south
     - 10 ns against ``tck``
   * - every other port, in every mode
     - west, south
     - a quarter of its clock's period
   * - every port
     -
     - driven by ``sg13g2_buf_4``, loaded with 20 fF

Reset sequence
==============

#. At power-up both ``rst_n`` and ``trst_n`` must be asserted. ``rst_n``
   alone could leave the TAP in an unknown state.
#. Hold each reset for at least 4 ``clk`` cycles with ``clk`` running, and
   hold ``trst_n`` for at least one ``tck`` period as well when ``tck``
   runs.
#. After ``rst_n`` is released, ``s_axis_tready`` rises once the partitions
   are ready. The registers start at values that detect on every SF, so
   configuration is optional.
#. ``trst_n`` can be asserted on its own at any time without disturbing the
   streams. ``rst_n`` on its own leaves the TAP as it was.

Keep ``test_mode`` low in functional use. With ``test_mode`` high the reset
synchronizers are bypassed and the resets act straight from the pins.

Test access
===========

The block has 36 scan chains: eight in each partition and four at the top.
Chains 8p to 8p+7 belong to partition p and 32 to 35 to the top, all
balanced to within one flop. In both scan modes ``test_mode`` is high.
``scan_en`` is high to shift at 25 MHz and low for a capture at the
functional period. The TAP is not on a scan chain, and neither is any other
flop clocked by ``tck``. ``trst_n`` must be held high while scanning: with
``test_mode`` high the TAP crossing's reset synchronizer passes ``trst_n``
straight to its three ``clk`` flops, and those stand on chain 32. The chains
hold 451 or 452 flops in each partition and 240 at the top (the scan shift
record).

The TAP follows IEEE 1149.1 with IDCODE 0x16DB0001 and BYPASS. It starts the
memory BIST, which tests all 26 memories at the functional clock, and reads
back its pass bits. The sequence is given with the TAP registers in the
interface specification. A BIST stops the sample input for a little over
41 us and clears every channel's detection state, so it belongs in test or
idle time.
