Power and IR drop under the virus
=================================

Sign-off's power and static IR checks at both levels, with the virus run of
the bench (``+test=virus``) on the final netlists at 7.889 ns, extracted
parasitics, and activity over the window that the run prints
(``virus_start_ns`` 684,663 to ``virus_end_ns`` 1,007,796, 40,960 cycles).
Every figure below comes from one of these runs unless its row says
otherwise:

* the whole sign-off run of the partition in ``build/signoff/gifhorn_partition``,
  in the first release run, on the routed partition of the release 1.0
  layouts;
* the whole sign-off run of the top in ``build/signoff/gifhorn`` of the same
  release run;
* for the power without the exercise bit, ``make power-exercise-off`` in
  ``build/signoff/gifhorn_partition.exercise_off`` of the same release run,
  the partition's power and IR checks on the same DEF with a copy of the
  design description whose testbench clears ``CONTROL[0]`` after the case's
  stimulus, before the window opens.

That every memory is enabled and every lane and clock gate busy in every
cycle of this window is shown by the RTL simulation in the record "Virus
activity". The netlists run the same bench.

Corner of the power
-------------------

Neither configuration names a corner under ``[power]``, so sign-off takes its
default, the typical corner (``typ_1p20V_25C``, nominal RC), for the power and
for the IR solve. Its report says so on each level's total (``89.12 mW on the
run test=virus, mode func, corner typ_1p20V_25C``). We keep that default on
purpose. The specification asks for the drop at 1.25 times the virus's
power, and it gives that factor as the chip budget's allowance for process
and temperature spread, so the power is taken at the typical corner and the
spread is covered by the factor, not by a second corner. The 2% limit is
also counted against the typical supply of 1.2 V, which gives the 24 mV.
For scale, the fast corner's supply of 1.32 V would raise dynamic power by
about (1.32 / 1.2)^2 = 1.21 times, inside the factor. Leakage, the part that
grows fastest with temperature, is 0.008 mW of the partition's 89.12 mW.
Power at the slow and fast corners was not run.

Maps
----

``make ir-pictures`` runs ``flow/ir_picture.py`` on the ``ir`` folders of the
two whole runs. Sign-off writes there, for each rail, ``NET.voltage.csv``
(the voltage at every instance's supply pin), ``NET.current.csv`` (the
current in every grid segment and via), the solver's log and its script. The
maps are drawn from the voltage files. Each pixel takes the worst drop of
the pins in it, and a pixel with no pin takes its neighbours' worst within
4 um, which bridges the 3.78 um rows. Grey is area with no supply pin in that
level's run: the memories, at the top also the partitions, since the top's
run sees each partition as one load. The small square in each partition at
the top is the node at which that load hangs, in the colour of its drop.
Blue marks the supplies. At the top these are the 15 strap points of each
rail under its five TopMetal2 landings (``[power]`` sources of the top's
configuration). In the partition the whole of every TopMetal1 supply pin is
an ideal source, so its 26 straps of each rail are marked by ticks above and
below the map. The numbered circles are the three worst spots (fill cells
left out, no two closer than 8% of the die's width). Both rails of a level
share one scale of eight equal bins, 0 to 0.8 mV in the partition and 0 to
8 mV at the top.

The script writes full-size pictures into ``build/pictures/``, reduced ones
into ``build/pictures/small/``, and the three tables of the next sections
into ``build/pictures/ir_figures.rst``. ``make ir-pictures-runs`` copies the
reduced pictures beside this file. After a new sign-off run both targets
redraw everything, and the tables can be pasted over the ones below. The
last lines of that file say whether the DEF that each run read is still the
one in the build.

.. list-table::
   :widths: 50 50

   * - .. image:: ir_partition_VDD.png
          :alt: partition VDD drop: at most 0.48 mV, highest at a clock buffer in lane 0's logic
     - .. image:: ir_partition_VSS.png
          :alt: partition VSS drop: at most 0.61 mV, highest east of lane 1's bank channel
   * - .. image:: ir_top_VDD.png
          :alt: top VDD drop: about 2 mV at the centre tap, 5 to 5.5 mV at the spine's ends and the partitions
     - .. image:: ir_top_VSS.png
          :alt: top VSS drop: about 4 mV in the north half, 7 to 8 mV in the south half

Figures per level and rail
--------------------------

.. list-table:: Static drop at virus power, each level's share 0.8% (9.6 mV)
   :header-rows: 1

   * - Level
     - Rail
     - Worst, sign-off
     - At (um)
     - Average
     - Power
   * - gifhorn_partition
     - VDD
     - 0.040% (0.48 mV), pass
     - ``clkbuf_8_11__f_clk`` (517, 960)
     - 0.12 mV
     - 89.1 mW
   * - gifhorn_partition
     - VSS
     - 0.051% (0.609 mV), pass
     - ``g_lane[1].u_lane.result_a_q[22]$_DFF_P_`` (725, 692)
     - 0.13 mV
     - 89.1 mW
   * - gifhorn
     - VDD
     - 0.459% (5.5 mV), pass
     - ``u_partition2`` (2276, 1775)
     - 4.49 mV
     - 369.1 mW
   * - gifhorn
     - VSS
     - 0.654% (7.85 mV), pass
     - ``u_partition1`` (649, 585)
     - 4.91 mV
     - 369.1 mW

.. list-table:: Worst spots marked on the maps (no two closer than 8% of the die's width)
   :header-rows: 1

   * - Level
     - Rail
     - Spot
     - Instance
     - x, y (um)
     - Drop
   * - gifhorn_partition
     - VDD
     - 1
     - ``clkbuf_8_11__f_clk``
     - 517, 960
     - 0.48 mV
   * - gifhorn_partition
     - VDD
     - 2
     - ``_23461__tree_2_5_14281``
     - 717, 1043
     - 0.45 mV
   * - gifhorn_partition
     - VDD
     - 3
     - ``fanout15778``
     - 902, 945
     - 0.38 mV
   * - gifhorn_partition
     - VSS
     - 1
     - ``g_lane[1].u_lane.result_a_q[22]$_DFF_P_``
     - 725, 692
     - 0.61 mV
   * - gifhorn_partition
     - VSS
     - 2
     - ``_31025_``
     - 719, 1032
     - 0.52 mV
   * - gifhorn_partition
     - VSS
     - 3
     - ``_37377_``
     - 934, 487
     - 0.47 mV
   * - gifhorn
     - VDD
     - 1
     - ``u_partition2``
     - 2276, 1775
     - 5.50 mV
   * - gifhorn
     - VDD
     - 2
     - ``clkbuf_leaf_0_clk``
     - 1320, 1776
     - 5.47 mV
   * - gifhorn
     - VDD
     - 3
     - ``u_partition0``
     - 674, 1775
     - 5.45 mV
   * - gifhorn
     - VSS
     - 1
     - ``u_partition1``
     - 649, 585
     - 7.85 mV
   * - gifhorn
     - VSS
     - 2
     - ``u_partition3``
     - 2301, 585
     - 7.78 mV
   * - gifhorn
     - VSS
     - 3
     - ``clkbuf_5_1__f_clk``
     - 1612, 601
     - 7.39 mV

In the partition no spot passes 0.61 mV. The VDD peak is a fourth-level
clock buffer (``clkbuf_8_11__f_clk``) in lane 0's logic, and the VSS peak a
register of lane 1 just east of its bank channel's mouth. The peak of the
layouts of ``8a4caa0``, 1.16 mV on a short piece of rail east of ring 0, is
gone with the new floorplan.

At the top, VDD reads about 2 mV by the centre tap, 5 to 5.5 mV at both ends
of the spine and 5.1 to 5.5 mV at the four partitions' nodes, so the drop
there comes from the length of TopMetal2 between the taps and the loads and
from no single cluster. VSS is
uneven between north and south. The north partitions' nodes read 3.7 mV and
the south ones 7.8 to 7.9 mV, and the south end of the spine reads up to
8 mV against about 4 mV at its north end, although taps and partitions are
placed symmetrically. We have not traced the cause. The remaining margin
of the top's VSS share is therefore in the south half, and any change to the
grid or the taps should be judged there first.

The block's drop
----------------

The specification's limit applies to the whole block. The supply reaches a
cell in a partition through the top's grid, from a tap over TopMetal2 to
the partition's TopMetal1 pins, and then through the partition's own grid
to the cell. The top's run gives the drop along the first part (each
partition is a load at its pins), and the partition's run gives the drop
along the second (its pins held ideal). The drop at the cell is the sum of
the two along that one path. For each rail we therefore add the top's worst
drop at any partition's node to the partition's own worst drop, and compare
that with the top's own cells, which see the top's drop alone. The larger of
the two is the block's drop. We do not add the top's worst anywhere to the
partition's worst, because on VSS the top's worst is at a partition but on
VDD it may be at a top cell (``clkbuf_leaf_3_clk`` in the layouts of
``8a4caa0``), which no current of a partition passes through. All four partitions are the same layout and get
the same virus power, so the partition's worst holds for each copy.

Static drop is linear in the current. At a fixed supply the current is
proportional to the power, so the drop at 1.25 times the virus's power is
1.25 times the drop at the virus's power, on every node.

.. list-table:: The block's drop in mV, the top's and the partition's added along the path
   :header-rows: 1

   * - Rail
     - Top at the partitions' nodes (u_partition0, u_partition1, u_partition2, u_partition3)
     - Partition's own worst
     - Worst path into a partition
     - Top's own cells
     - Block at virus power
     - Block at 1.25 x virus power
     - Limit
   * - VDD
     - 5.45, 5.06, 5.50, 5.16
     - 0.48
     - 5.98
     - 5.47
     - 5.98 (0.499%)
     - 7.48 (0.623%)
     - 24.0 (2%), met
   * - VSS
     - 3.74, 7.85, 3.73, 7.78
     - 0.61
     - 8.46
     - 7.39
     - 8.46 (0.705%)
     - 10.57 (0.881%)
     - 24.0 (2%), met

The block meets the limit with more than half of it left on either rail
(1.12% of the 2% on VSS). One thing is not covered by this sum. The top's
run gives one voltage for each partition, at the node where sign-off hangs
its load, while its TopMetal2 straps meet the partition's 26 TopMetal1
straps of each rail at many places, and the partition's run holds all of
those at one voltage. A part of a partition far from that node may see more
of the top's drop than the node shows. How much was not measured, because
that takes a flat IR run of both levels together.

Partition, with and without the exercise bit (design review R2)
----------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Exercise set (the virus)
     - Exercise cleared
   * - Total power
     - 89.12 mW
     - 47.56 mW
   * - Memories
     - 48.41 mW
     - 13.01 mW
   * - Clock
     - 8.23 mW
     - 7.11 mW
   * - Sequential
     - 24.27 mW
     - 19.93 mW
   * - Combinational
     - 8.21 mW
     - 7.51 mW
   * - Leakage
     - 0.008 mW
     - 0.008 mW
   * - IR drop VDD, VSS (limit 0.8%)
     - 0.040% (0.48 mV), 0.051% (0.609 mV)
     - 0.039% (0.467 mV), 0.046% (0.550 mV)

The bit adds 41.6 mW, 35.4 mW of it in the six memories, whose idle port
cycles it turns into reads and masked writes. The partition's own drop is
small because its 78 TopMetal1 pin shapes of each rail are taken as ideal
supplies. The top carries the rest.

Top, with the partitions' power (design review R9)
--------------------------------------------------

The top's power is 369.1 mW. Each of the four partitions counts with the
89.12 mW of its own virus run (sign-off's default for a hardened block, so
356.5 mW in all), and the top's own cells and the report queue's memories
add 12.6 mW. The supply enters at the 15 strap points under each rail's five
TopMetal2 landings (``[power]`` sources of the top's configuration, checked
against the layout by ``tests/supply_taps.py``). Sign-off's lines::

   power total    369.1 mW on the run test=virus, mode func, corner typ_1p20V_25C
   power note     each gifhorn_partition counts with the 89.12 mW of its own run
   ir drop/VDD    0.459 % (at most 0.8), 5.50 mV at u_partition2 (2276, 1775)
   ir drop/VSS    0.654 % (at most 0.8), 7.85 mV at u_partition1 (649, 585)

What the grid changes cleared and what they cost
------------------------------------------------

Only one change was made for IR drop after the first whole run, the wider
TopMetal2 straps. The first whole run of the top, on the layout of
``6d4f03c``, passed with 10 um straps, but its VSS drop of 0.788% left
0.012% of the top's 0.8% share. TopMetal2 carries only power, so the straps
were widened to 14 um at the same 40 um pair pitch, which leaves 6 um
between them (TM2.bR asks for 5 um), and the taps moved 2 um with the straps
(``1860ee7``). The wider straps moved the top's placement and clock tree a
little. The next whole run then failed electrical on one pin, a report
queue memory's ``A_ADDR[5]`` at 0.606 ns against its limit of 0.595 ns, so
the top's repair at global route now keeps a 10% margin of slew and
capacitance (``8a4caa0``). The table gives the cost of both together. The
partition was not changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - 10 um straps (layout of ``6d4f03c``)
     - 14 um straps and slew margin (layout of ``8a4caa0``)
   * - Top's drop, VDD
     - 0.579% (6.95 mV)
     - 0.461% (5.53 mV)
   * - Top's drop, VSS
     - 0.788% (9.45 mV), at ``u_partition1``
     - 0.658% (7.89 mV), at ``u_partition1``
   * - Top's setup WNS, own timing, slow corner
     - +1.263 ns
     - +1.235 ns
   * - Top's hold WNS, fast corner
     - +0.079 ns
     - +0.078 ns
   * - Mean clock arrival at the top's own registers, slow corner
     - 3.116 ns
     - 3.375 ns
   * - Flat insertion to the block's last sink, slow corner (limit 5.1 ns)
     - 3.415 ns
     - 3.708 ns
   * - Flat insertion inside a partition, slow corner (limit 2.7 ns)
     - 2.154 ns
     - 2.183 ns
   * - Flat setup and hold WNS
     - +0.438 ns, +0.080 ns
     - +0.438 ns, +0.075 ns
   * - Worst slew at a report queue memory's address pin (limit 0.595 ns)
     - within the limit
     - 0.606 ns with the straps alone, 0.5245 ns with the margin

The top's figures in the first column come from that first whole run (record
"Whole sign-off of the top") and the flat ones from the flat timing run at
``b81a3a9`` on the same top layout. The second column comes from the whole
runs and the flat timing run on the layout of ``8a4caa0``. No timing was
lost. The insertion rose by 0.29 ns at the top's last sinks, which still
left 1.39 ns under the 5.1 ns cap. The release layouts changed the
partition's floorplan and the clock at the memories after this (design
review R16 and R22), so their figures, in the sections above and in the
record "Flat timing across both levels", are not part of this comparison.
With the same 14 um straps, the top there reads 0.459% on VDD and 0.654% on
VSS.

The other grid work was done before there was an IR run to judge it, so it
has no before-and-after figure:

* Vias. Turned to R270, the report queue memories' Metal4 supply bars run
  along Metal5, so the Metal5 straps met them only where they overlapped, in
  15 VDD and 8 VSS vias on each memory. A grid for turned memories now lands
  TopMetal1 on the bars directly, 144 VDD and 216 VSS via stacks across the
  two (``eb7cee7``). The south queue memory (``u_memory_high``) and the
  report registers beside it read 7.36 mV today, the worst of the top's own
  cells on VSS.
* Straps that were not built. Metal5 straps over the partition's cells were
  tried on the scanned partition and refused by the grid generator
  (PDN-0179), because Metal5 runs along the Metal1 rails and crosses none of
  them (record "Partition placement"). The TopMetal1 straps feed every rail
  through a via stack at each crossing instead.
* Clock buffers were not spread at either level. The partition's worst
  spot is a clock buffer (``clkbuf_8_11__f_clk``) at 0.48 mV, a twentieth of
  its share, and at the top the VDD drop at the clock buffers on the spine
  (5.47 mV at ``clkbuf_leaf_0_clk``) equals that at the partitions' nodes
  beside them, so moving buffers would not lower it.

Not run or not checked
----------------------

* Dynamic drop.
* Current density. Sign-off writes ``ir/NET.current.csv`` but judges no
  limit, and the maps do not use it.
* Power and drop at the slow and fast corners.
* The top's drop with the exercise bit cleared.
* The cause of the north and south difference in the top's VSS drop.
* A flat IR run of both levels together, which would replace the sum above.
