Top placement
=============

The top netlist synthesized from commit 55bfa99 (4,302 cells, 1,004 flops,
the partition as a black box) ran through ``make place-top`` at commit
32d3f27, on the placed partition's abstract and slow timing view. Slack is at
the slow corner with ideal clocks, 5% derates and 0.23 ns of setup
uncertainty, in the functional mode. Paths inside the partitions are not in
these figures, since the top sees each partition through its timing view.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 2950 x 2360 um, 6.96 mm2
   * - Placed cells (with repair buffers and trees)
     - 4,780
   * - Cell area
     - 96,434 um2
   * - Utilization of the rows
     - 13.3% (target 60%)
   * - WNS / TNS, functional mode
     - +1.724 / 0 ns
   * - Scan chains
     - 4 of 240 flops; 53 flops on ``tck`` stay plain
   * - Run time, floorplan to placed reports
     - 7 s

The worst path is the report queue's read, +1.724 ns
(``u_report_queue.u_memory_high.u_macro`` to ``read_data_q[8]``), against
1.80 to 1.95 ns estimated in the specification's Memory read paths section.
The worst path between registers leaves on ``m_axis_tdata[43]`` at +1.904 ns,
and the worst through a partition's pins is a scan output at +2.449 ns.

.. image:: placed_top.png

Supply taps
-----------

The power grid stage writes ``build/gifhorn/power/supply_taps.toml``: for
each rail, the TopMetal2 strap points under its five 50 um landings (three
points on the strap under each), as a ``[power]`` table for the top's sign-off
configuration. The VDD landings are centred 40 um in from each die corner and
at 30 um west of the die's centre, each VSS landing 60 um further towards the
middle. TopMetal2 straps 10 um wide on a 40 um pitch cross the die, and each
lands on the partitions' TopMetal1 pins (754 vias a rail on
``u_partition0``).

Open
----

**Utilization.** The top's logic is 96,000 um2, a quarter of the 18,000 cells
planned, and fills 13% of the spine's and channels' rows. The spine cannot
narrow: the partitions' height is set by the memory column, which fixes the
die's height at 2360 um, and the 1.25:1 outline then fixes its width at
2950 um. ``make check-placed-top`` fails on this item alone.

**BIST controller and TAP.** They are placed by connectivity near the middle
of the spine, beside the queue memories, rather than at the south end by the
test pins. Nothing holds them there yet.

The first run turned the queue memories to R90, which faces their pins east,
away from the spine's logic. The placed-design check failed on it
(``u_report_queue.u_memory_high.u_macro pins face right``), and R270 faces
them west.

The early sign-off run on the placed DEF gives SIGNOFF PARTIAL with sdc 43,
constrained 33 and exceptions 3 passed. Hold, routability, IR drop, flat
timing across the partitions and the fast corner were not run.
