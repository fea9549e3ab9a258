Release 3.1 layout
==================

Release 3.1 lays both levels out again for three RTL repairs (design review
R68 to R70): the TAP updates its instruction and the BIST command on the
falling edge of ``tck``, the BIST pass bits clear when a test starts rather
than on ``rst_n``, and a job whose SF is disabled while it runs leaves the
cleared run alone. The repairs add four flops to a partition (a mark in each
lane's sequencer and tracker) and move four of the TAP's. The floorplan, the
scripts and the settings of release 3.0 were the starting point, and every
stage ran at four threads. The runs below were built from the committed
scripts in ``build/`` of the working checkout; each step names what it
changed.

First layout with release 3.0's scripts
---------------------------------------

Both levels reached GDS in 6 min 41 s. Sign-off's slack groups and flat
timing then gave:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Release 3.0
     - 3.1, first layout
     - Goal at 150 MHz
   * - Partition setup, hold (sign-off, ns)
     - +0.290, +0.141
     - +0.446, +0.136
     - +0.15, +0.083
   * - Top setup, hold (sign-off, ns)
     - +0.523, +0.120
     - +0.606, +0.0999
     - +0.15, +0.102
   * - Flat setup (ns)
     - +0.228
     - +0.441
     - +0.15
   * - Largest insertion inside a partition, in the block (flat, ns)
     - 1.718, 2.723
     - 1.897, 2.702
     - 1.832, 3.007
   * - Placed utilization, partition and top's logic areas (%)
     - 65.9, not read
     - 65.4, 61.5
     - 63, 60

Three goals were missed. The placed utilizations are taken up below.

Top hold
--------

The top's worst hold path ran from ``tdi`` to ``u_tap.ir_shift_q[3]``:
+0.0999 ns at the fast corner, against the goal of +0.102 ns::

   Startpoint: tdi (input port clocked by tck)
   Endpoint: u_tap.ir_shift_q[3]$_DFFE_PN0P_
                                           0.3104   data arrival time
                                           0.2105   data required time
                                           0.0999   slack (MET)

The repair after the tree pads every path to its margin of 0.1 ns, and it
left this one at that margin exactly, as sign-off reads it. The post-route
stage, whose margin is 0.13 ns, leaves all input ports out, because with
both corners loaded it reads ``s_axis`` hold over 0.1 ns below sign-off and
padding those ports had cost ``m_axis_tready`` 0.4 ns of setup. ``tdi``
and ``tms`` are timed against ``tck`` alone and were read as sign-off reads
them, so the stage now repairs them with the registers
(``routed_hold_ports``). Sign-off then read +0.136 ns, with setup unchanged
at +0.606 ns.

Clock insertion in the partition
--------------------------------

The latest sink inside a partition was a spare flop, 1.86 ns at the tree
stage. Spare flops leave the clock net while the tree is built and then
joined the nearest leaf with room, but nearly every leaf drives eight loads
already, and the last spares of an island ended up to 1,251 um from their
leaf buffer (83 of 108 more than 150 um). Each island's spare flops now get
leaf buffers of their own (``sg13g2_buf_8``, up to eight flops each), fed
from the nearest net that feeds leaves and has room, at most 313 um away
(``flow/spare_clock.tcl``). The spares then left the latest sinks, but flat
timing still read 1.875 to 1.895 ns.

The latest sinks were then the pin registers of lane 0's banks, in the
channel between the two upper bank memories, which opens only to the east.
Their branch ran through eleven levels from the root at the east edge: down
to the channel's mouth at level 3, then west to x = 520 um, back east and
south to y = 797 um over the strip east of the banks, and north into the
channel again::

   clkbuf_0_clk        (1284.0  525.4)
   clkbuf_1_0_0_clk    ( 783.4  597.2)
   clkbuf_2_2_0_clk    ( 738.2  684.2)
   clkbuf_3_2__f_clk   ( 728.6  979.0)
   clkbuf_leaf_3_clk   ( 756.5  971.5)
   clkbuf_5_0_0_clk    ( 520.8  956.3)
   clkbuf_6_0_0_clk    ( 556.8  956.3)
   clkbuf_7_1_0_clk    ( 732.5  797.6)
   clkbuf_8_4_0_clk    ( 715.7  801.4)
   clkbuf_9_1__f_clk   ( 639.8  963.9)
   clkbuf_leaf_177_clk ( 686.9  971.5)

Options that limit skew on purpose between registers changed nothing (the
tree builder spent none), so the detour is the tree's own, and a bound on
the tree's whole skew limits it. That bound moves the registers toward the
rings' clock, which is held at its own trunk, and so costs the ring read.
Two bounds were run through to flat timing at 150 MHz:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Tree
     - Tree stage, latest sink (ns)
     - Flat insertion in a partition (ns)
     - Ring clock lead, slow (ns)
     - Ring read, flat setup (ns)
   * - Unbounded
     - 1.656 (depth 5 to 11)
     - 1.875 to 1.895
     - 1.296
     - +0.441
   * - Skew at most 0.6 ns
     - 1.411 (depth 5 to 9)
     - 1.490 to 1.499
     - 0.981
     - +0.190
   * - Skew at most 0.9 ns (kept)
     - 1.502 (depth 4 to 10)
     - 1.605 to 1.625
     - 1.069
     - +0.252

The 0.9 ns bound leaves both figures with room to their goals (1.832 ns and
+0.15 ns) and is kept (``clock_tree_skew_limit``). The block's latest sink
is at 2.564 ns, and flat hold stays at +0.132 ns.

Equivalence and the final netlist
---------------------------------

A clean-checkout CI run of these scripts then failed the project's own
equivalence proof of the partition's synthesis::

   diagnosis: suspect: g_lane[0].u_tracker.stale_q$_DFFE_PP0P_ (sg13g2_dfrbpq_1) net at its data
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The new mark read ``sf_clear[sf_q]``, and the 3-bit SF code also takes the
values 5 to 7, where the select of the 5-bit vector is unknown in the RTL.
No reachable state has them, but the proof starts from any state. The
tracker and the sequencer now read the clear through an 8-bit vector whose
upper bits are 0, and the proof passes in 21 s (sign-off's own comparison
with the RTL had passed on both netlists). The new netlist, laid out with
the same scripts, is release 3.1:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Trial netlist, 0.9 ns bound
     - Release 3.1
   * - Tree stage, latency of the partition's sinks (ns)
     - 0.691 to 1.502
     - 0.762 to 1.571
   * - Flat insertion in a partition, in the block (ns)
     - 1.605 to 1.625, 2.564
     - 1.639 to 1.660, 2.610
   * - Ring clock lead, slow and fast (ns)
     - 1.069, 0.426
     - 1.043, 0.418
   * - Flat setup (the ring read), hold (ns)
     - +0.252, +0.132
     - +0.216, +0.135
   * - Top sign-off setup, hold (ns)
     - not run
     - +0.454, +0.134

The tree varies with the placement by as much as the two bounds differed,
and each goal keeps room on the release netlist. The top's larger logic
areas (section "Utilization" below) then moved its tree: the block's latest
sink, the queue's output registers, went from 2.610 to 2.791 ns, and the
worst flat path is now the output port ``m_axis_tdata[7]`` at +0.169 ns,
whose budget counts from the mean arrival (2.283 ns at its reference
register) while its register launches at 2.789 ns. The ring read keeps
+0.216 ns. The top's sign-off reads +0.551 and +0.135 ns.

The first sign-off of the new tree stopped in its netlist step, since each new leaf's net had
the name of its buffer (``clkbuf_spare_logic10_0``) and the netlist reader
refuses a cell named as a net. The nets are now ``clknet_spare_*``.

Utilization
-----------

The placed-design check passed any value within 3 points of the target,
so the partition's 65.4% and the top's 61.5% passed. It now passes a level
only at or below its target (and within 3 points under it), and it failed
on both placed layouts above.

The top's logic areas are sized from their units' cells after the scan
swap, grown by a factor for repair and the trees, and from their spare
islands. The factor, 1.08, had been measured on an early layout. On this
one the cells grew from 71,510 um2 after the swap to 80,518 um2 placed
without the islands, 1.126 times. At 1.13 the top placed at 60.0%, and then
at 60.6% on the final netlist, so the factor is now 1.16, which keeps about
a point of room: the top places at 59.8% (62.5% in the final layout).

The partition's outline is the locked limit of 1,497,100 um2, with 753,549
um2 of rows, so 63% allows 474,700 um2 of cells. The placed partition of
release 3.1 holds 493,500 um2:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Cells
     - Count
     - Area (um2)
   * - Scan flops
     - 3,637
     - 231,087
   * - Other logic
     - 19,321
     - 190,683
   * - Buffers and inverters
     - 6,594
     - 44,542
   * - Spares
     - 1,296
     - 17,701
   * - Tie cells on the memories' unused pins
     - 1,308
     - 9,493

The halos round the memories are 4 um, and the target would need
18,800 um2 less cell area. The miss, 65.5% placed and 69.3% in the final
layout, stands in ``signoff/pending`` (``placed_gifhorn_partition_utilization``),
where the placed-design check shows it as open.
