Release 2.0 layout and closure
==============================

Release 2.0 lays both levels out again from release 1.0's floorplan and
scripts, with the channel enable in the RTL, the spare-cell islands, the
partition's supply pins written as the pieces where the top's straps land,
and the top's TopMetal2 pairs mirror-symmetric from the grid stage on
(specification, sections "Spare cells" and "Power grid"). The layout flow
runs at four threads, so a rerun of the same sources gives the same DEF. The
release layout is that of commit ``bc0c545`` (release 2.0), and its
figures come from the release run of that commit (``make signoff
THREADS=8 SIGNOFF_FLAGS=--release`` from a clean clone, section "Release
2.0" of ``runs/release.rst``), whose sign-off, flat timing and block IR ran
on that layout. An earlier layout of the same respin, commit
``3982d7e``, kept every slack goal but gave away the clock insertion inside
a partition and the partition's VSS drop; it is named "first layout" below.

Against release 1.1.1
---------------------

Release 1.1.1's figures are those of its release run (1a4f513). Its rail
figures are measured as release 2.0's are: release 1.1.1's top (the channel
enable ECO) run through sign-off's power and IR checks against release 1.0's
partition abstract written the new way, with the partition's own analysis fed
at the landing points, outside the repository (``signoff run --only
power,ir`` on copies of both configurations).

.. list-table::
   :header-rows: 1
   :widths: 34 17 17 17 15

   * - Figure
     - Release 1.1.1
     - Release 2.0
     - First layout
     - Kept
   * - Partition setup, hold (sign-off, ns)
     - +1.097, +0.083
     - +1.215, +0.131
     - +1.127, +0.119
     - yes
   * - Top setup, hold (sign-off, ns)
     - +1.376, +0.102
     - +1.734, +0.112
     - +1.642, +0.110
     - yes
   * - Flat setup, hold (ns)
     - +1.023, +0.063
     - +1.137, +0.111
     - +1.036, +0.111
     - yes
   * - Largest clock insertion in the block (flat, ns)
     - 3.007
     - 2.934
     - 3.000
     - yes
   * - Largest clock insertion inside a partition (flat, ns)
     - 1.832
     - 1.805
     - 1.930
     - yes
   * - Top's worst drop, VDD and VSS (mV)
     - 2.52, 2.64
     - 2.47, 2.39
     - 2.46, 2.64
     - yes
   * - Partition's own worst drop, VDD and VSS (mV)
     - 0.48, 0.61
     - 0.37, 0.59
     - 0.41, 0.65
     - yes
   * - Block at 1.25 times virus power, VDD and VSS (mV)
     - 3.34, 3.67
     - 3.09, 3.30
     - 3.28, 3.76
     - yes
   * - Partition power under the virus (mW)
     - 89.12
     - 89.75
     - 90.05
     - (spares' clock pins, hold cells)
   * - Placed utilization, partition and top logic areas
     - 62.4%, 60.9%
     - 64.3%, 61.4%
     - 64.3%, 61.4%
     - within 3 points of 63% and 60%

The top's nodes at the partitions read 1.83 to 1.84 mV on VDD and 2.02 to
2.06 mV on VSS, against 2.12 to 2.19 and 2.29 to 2.33 mV in release 1.1.1.

Every partition's node in the top's analysis, per rail (mV at virus power,
release run):

.. list-table::
   :header-rows: 1

   * - Rail
     - u_partition0 (north-west)
     - u_partition1 (south-west)
     - u_partition2 (north-east)
     - u_partition3 (south-east)
   * - VDD
     - 1.83
     - 1.84
     - 1.83
     - 1.83
   * - VSS
     - 2.05
     - 2.06
     - 2.02
     - 2.03

North and south now read within 0.04 mV of each other on both rails, where
sign-off's model of the full straps as pins split VSS by 1.8 to 2.1 times
(record "The top's uneven VSS drop").

.. list-table::
   :header-rows: 1

   * - Rail
     - Top
     - Partition
   * - VDD
     - .. image:: ir_top_VDD_release2.png
          :alt: release 2.0 top VDD drop, worst 2.47 mV in the report area
     - .. image:: ir_partition_VDD_release2.png
          :alt: release 2.0 partition VDD drop, worst 0.37 mV
   * - VSS
     - .. image:: ir_top_VSS_release2.png
          :alt: release 2.0 top VSS drop, worst 2.39 mV at the test area
     - .. image:: ir_partition_VSS_release2.png
          :alt: release 2.0 partition VSS drop, worst 0.59 mV beside a bank memory

The maps come from ``flow/ir_picture.py`` on the release run's sign-off
(``make ir-pictures-runs``, copied under these names).

Runs that decided the flow
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 32 38 30

   * - Seen
     - Cause and fix
     - After
   * - The post-route stage was killed for memory in the partition
     - The keep-out beside clock wires scanned every shape of the layer for
       each of the tree's segments. It now buckets the shapes once, is made
       only when nets are routed again, and only at the top
     - 22 new wires shorted against the keep-out in the partition's pin
       channels before it was limited to the top; none after
   * - Sign-off's structure check: 90 spare flops' ``CLK`` undriven
     - The spare script skipped pins of signal type CLOCK, so the flops
       never joined the clock. Fixed, and the inventory checks every spare
       input for a driver
     - structure passes, the inventory has 0 faults
   * - Spare flops' ``RESET_B`` on a tie
     - Most datapath registers have no reset, so the most common net was a
       tie. The spare takes the most common driven reset net
     - on the reset tree
   * - A clk-to-tck path to the TAP's spares (+0.23 ns in the flow)
     - The TAP's spares took ``scan_en``. A spare off the scan clocks now has
       its scan enable tied, as the TAP's registers are no scan flops
     - path gone
   * - The crossbar reached 3 logic islands within 150 um
     - Columns moved to a third and two thirds of the box, the units were
       split by lane, and reach counts from the box of a unit's registers
     - every unit 4 or more
   * - Top: ``m_axis_tready`` at +0.75 ns, ``s_axis_tvalid`` at +1.23 ns
       (flow)
     - Repair left drive-1 buffers and a delay cell on the 1.5 mm port
       wires. The top's port buffers are ``sg13g2_buf_8`` and kept, wires
       over 500 um get repeaters, and setup repair aims at 1.6 ns
     - sign-off +1.642 ns
   * - Partition hold +0.015 ns in sign-off (ring 0 write data)
     - The write data lost up to 70 ps between global and detailed routing.
       The post-route stage repairs hold under 0.1 ns on extracted wires
     - +0.119 ns
   * - Partition's clock insertion 1.930 ns against 1.832 (flat)
     - The spares as sinks made the tree a level deeper. They join the built
       tree's leaves, and the post-route stage repairs setup with every
       register kept in its cell (section below)
     - 1.805 ns, block 2.928 ns
   * - With the spares on the partition's leaves the top's own cells read
       2.79 mV on VDD and 2.68 mV on VSS against 2.52 and 2.64
     - The top's layout moved with the partition's views. The TopMetal2
       straps, which carry the current from the five landings across the
       die, are 16 um wide in place of 14 (4 um apart), in the partition's
       landing setting, from which the top takes them; no signal layer
       changes, and the partition's layout stays bit for bit
     - 2.47 and 2.39 mV, block 3.09 and 3.30 mV at 1.25 times
   * - Top hold +0.099 ns in sign-off (queue memory write data)
     - The same at 0.13 ns at the top, on paths from registers only: with
       both corners loaded the stage reads the input ports' hold over
       0.1 ns below sign-off, and padding them cost ``m_axis_tready``
       0.4 ns of setup
     - +0.110 ns

Clock insertion inside a partition
----------------------------------

In the first layout the partition's tree had 3,713 sinks, the 90 spare flops
among them. The tree builder made it one level deeper than release 1.1.1's
(path depth 7 to 13 against 6 to 11) and every sink about 150 ps later
(latency 1,003 to 1,851 ps against 851 to 1,705). Without spares the same
flow gives release 1.1.1's tree exactly. The attempts kept the spares out of
the builder's hands and repaired what the new tree cost, each in a copy of
the checkout before it went into the flow:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Layout
     - Insertion in a partition
     - Block insertion
     - Flat setup
   * - First layout: spares given to the tree builder
     - 1.930
     - 3.000
     - +1.036
   * - Spares hung on the nearest leaf with room after the tree is built
       (latency 757 to 1,641 ps)
     - 1.805
     - 2.889
     - +0.943 (a lane's operand to its tracker)
   * - The same, with setup repair aiming at 1.2 ns in every stage
     - 2.121
     - 3.572
     - +0.880
   * - The same, with setup repair at 1.15 ns in the post-route stage only
     - 1.847
     - 3.109
     - +1.145
   * - The same, with every register kept in its cell during that repair
       (release)
     - 1.805
     - 2.928
     - +1.137

The post-route repair had resized registers, and a resized register's clock
net is routed again, which moved the tree. Kept in their cells, the
registers leave the tree as built, and the repair mends the data paths
alone. ``flow/spare_clock.tcl`` takes the spare flops off the clock net
before the tree builder runs and then puts each on the nearest leaf of the
ungated clock that drives fewer than eight loads (the farthest 266 um from
its leaf buffer). The top keeps its spares with the tree builder, which
meets its insertion with them.

The partition's VSS hot spot
----------------------------

In the first layout the partition's worst VSS drop stood in the strip
between a bank memory's east edge (x = 711.5 um) and the logic: the VSS
TopMetal1 strap at x = 711.3 to 716.3 um straddles the memory's edge and
halo, overlapping the strip's rails by 0.66 um, too little for a via (the
grid stage warns with PDN-0110), so those rails are fed from the next VSS
strap, 50 um away. Release 1.1.1 had its worst spot in the same strip
(0.612 mV at y = 669 um). Two attempts moved the TopMetal1 pattern, and one
added a strap beside the edge, each in a copy of the checkout on the first
layout:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Change
     - Partition VDD, VSS (mV)
     - Flat setup (ns)
     - Insertion in a partition, block (ns)
   * - none (first layout, TopMetal1 offset 10 um)
     - 0.41, 0.65
     - +1.036
     - 1.930, 3.000
   * - offset 15 um: the VSS strap lands in the strip
     - 1.23, 0.39
     - +1.021
     - 1.924, 3.149
   * - offset 2 um: clear of both the banks' and the rings' edges
     - not run
     - +1.071
     - 2.262, 3.596
   * - one more VSS strap 3.5 um clear of the halo
     - 0.41, 0.65
     - +1.036
     - 1.930, 3.000

At 15 um the VDD strap straddles the ring memories' east edge (x = 793.1 um)
instead, and the worst VDD spot moves there. At 2 um the new via stacks moved
the clock tree's routes. The grid stage did not draw the extra strap
(a second strap of the net on the layer within the pattern's pitch), so
that layout equals the first. The release layout, whose clock tree and
post-route repair differ, reads 0.585 mV on VSS at x = 720 um, below release
1.1.1's, with the pattern unchanged; the strip remains the partition's
weakest spot on VSS.

Routing margin
--------------

The partition's global route lists 566 gcell edges in its congestion
report, 457 of them over their adjusted capacity and none without capacity
(``flow/congestion_picture.py``), against 552 and 445 in release 1.1.1's
layout (971 and 701 in the first layout). The top lists 65 and 54 against 12
and 5, most of them at the repeaters that its port wires now get. Detailed
routing of both levels is clean (0 router violations, DRC and LVS pass).
Edges over their free tracks, the measure of record "Routing margin in the
partition's pin channels", were not counted for these layouts.

Not run
-------

- Flat IR across both levels, dynamic drop and current density.
- The kit's density and extra DRC rules on the top (the release leaves the
  extra ones out for a design of over 10,000 cells).
