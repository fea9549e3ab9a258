Top placement
=============

The top netlist synthesized from commit 813c2d1 (3,948 cells, 1,014 flops,
the partition as a black box) ran through ``make place-top``, on the placed
partition's abstract and its slow timing view. Slack is at the slow corner with
ideal clocks, 5% derates and 0.23 ns of setup uncertainty, in the functional
mode. Paths inside the partitions are not in these figures, since the top
sees each partition through its timing view.

Logic areas
-----------

The die is set by the partitions. Their memory column fixes the height at
2360 um, and the 1.25:1 outline then fixes the width at 2950 um, so the
spine is 330 um wide and holds far more row area than the logic of the top
needs.
Spread over the whole spine and both channels, the first placement filled
13% of the rows and failed the placed-design check on utilization.

The logic of the top now has three areas, placed after its data flow, and
only these and a few repeater lanes get rows.

.. list-table::
   :header-rows: 1

   * - Area
     - Units
     - Place
     - Cells
     - Cells (um2)
     - Rows (um2)
   * - report
     - ``u_report_merger``, ``u_report_queue``
     - beside the queue memories, as tall as their column (144 x 854 um)
     - 2,955
     - 67,920
     - 123,016
   * - input
     - ``u_steering``, ``u_config_decoder``, ``u_reset_synchronizer``
     - west side of the spine, centred on the west channel (50 x 431 um)
     - 517
     - 11,810
     - 21,319
   * - test
     - ``u_mbist_controller``, ``u_tap``, ``u_tap_crossing``
     - south end of the spine, above the test pins (323 x 53 um)
     - 470
     - 9,313
     - 17,019

The floorplan sizes each area from the cells of its units. Synthesis keeps
instance names on registers only, so each register goes to the area of its
unit by name, and each other cell to the area that reaches it first through
the netlist (nets wider than 16 pins, such as the clock and resets, are not
followed). The area of a cell counts with its scan twin, times 1.08 for the
repair and buffer trees (measured on the first placement), at 60%. Each area
is an exclusive region whose group holds its cells, and cells that repair or
the trees add later join the area that they stand in.

The repeater lanes run along both channels and along both edges of the spine
(30 um wide), where the partition pins are. They take what belongs to no
area: buffers of long wires to the partitions and the ports, and the upper
levels of the scan enable and reset trees. Six synthesized cells reach no
unit through the netlist and go there too.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (32d3f27)
     - After
   * - Rows
     - spine and channels, 725,520 um2
     - logic areas 161,355 um2, plus the lanes
   * - Placed cells (with repair buffers and trees)
     - 4,780
     - 4,686 in the areas, 258 in the lanes
   * - Cell area in the areas
     - 96,434 um2
     - 95,584 um2
   * - Utilization of the top's logic
     - 13.3%
     - 59.2% (target 60%)
   * - WNS / TNS, functional mode
     - +1.724 / 0 ns
     - +1.661 / 0 ns
   * - BIST controller and TAP
     - mid-spine, beside the queue memories
     - south end, by the test pins
   * - Largest legalization move
     - not read
     - 260 um (a reset tree buffer, from over a queue memory to a lane)
   * - Run time, floorplan to placed reports
     - 7 s
     - 8.4 s (global placement 5.3 s)

The "before" column used the netlist of commit 55bfa99. The worst path is
still the read of the report queue, +1.661 ns
(``u_report_queue.u_memory_high`` to ``read_data_q[2]``), against 1.80 to
1.95 ns estimated in the section "Memory read paths" of the Gifhorn-PDB
specification. The worst path between registers leaves on
``m_axis_tdata[59]`` at +2.110 ns, and the worst through the pins of a
partition is a scan output at +1.975 ns.

.. image:: placed_top.png

The picture shows the placement density after ``make place-top``: the report
area beside the two queue memories, the input area west of it at the height
of the west channel, the test area along the south edge, and single buffers
in the lanes.

A first try with 20 um lanes left the edges of the spine without rows, because
a lane less the 4 um halo and the site grid fell under the 20 um shortest row.
Repair buffers outside the areas then went to the nearest free row, up to
1,660 um away in the east channel. With 30 um lanes the largest move is 260
um.

Supply taps
-----------

The power grid stage writes ``build/gifhorn/power/supply_taps.toml``, a
``[power]`` table for the sign-off configuration of the top. For each rail it
lists the TopMetal2 strap points under its five 50 um landings (three points
on the strap under each). The VDD landings are centred 40 um in from each die
corner and at 30 um west of the die centre, and each VSS landing lies 60 um
further towards the middle. TopMetal2 straps 10 um wide on a 40 um pitch
cross the die, and each lands on the TopMetal1 pins of the partitions
(754 vias a rail on ``u_partition0``).

Checks and open items
---------------------

``make check-placed-top`` passes all ten items. Utilization is measured over
the rows of the logic areas in the layout and the cells in them, and the new
item ``logic_areas`` holds each register of a unit inside the area of that
unit. The
early sign-off run and hold, routability, IR drop, flat timing across the
partitions and the fast corner were not run on this placement.

The first run turned the queue memories to R90, which faces their pins east,
away from the logic in the spine. The placed-design check failed on it
(``u_report_queue.u_memory_high.u_macro pins face right``), and R270 faces
them west.
