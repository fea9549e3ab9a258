Outline at the utilization targets
==================================

``make outline`` at commit ``6843a53`` on the routed layouts of both levels
(``flow/outline.tcl`` for each level's utilization, ``flow/outline.py`` for
the outline). Utilization counts placed standard cells over the rows, which
leave out the macros and their halos; at the top only the logic areas' rows
and the cells in them count, and the repeater lanes are left out; fill cells
are left out everywhere. The partition's height is its macro column's, so
the row area that its cells need at 63% sets its width; the top's spine
width is set by the report queue's memories and the repeater lanes, and the
top's logic needs only part of it. The die is then two partitions and the
spine across, two partitions and their channel up.

Output of the script::

   drawn: partition 1300.0 x 1150.0 um, die 2950.0 x 2360.0 um = 6.962 mm2; partition rows 741542 um2, top logic-area rows 161355 um2
   placed cells: partition 468447 um2 (63.2% of its rows), top logic 96005 um2 (59.5% of its logic areas)
     partition at 63%: rows 743567 um2, width 1301.8 um x 1150.0 um = 1.497 mm2
     top logic at 60%: rows 160008 um2 (-1346 um2 against its logic areas), spine stays 330 um
     die 2953.5 x 2360.0 um = 6.970 mm2 (within the 7 mm2 limit)
   final cells: partition 490503 um2 (66.1% of its rows), top logic 102260 um2 (63.4% of its logic areas)
     partition at 63%: rows 778576 um2, width 1332.4 um x 1150.0 um = 1.532 mm2
     top logic at 60%: rows 170433 um2 (+9078 um2 against its logic areas), spine stays 330 um
     die 3014.9 x 2360.0 um = 7.115 mm2 (above the 7 mm2 limit)

The outline
-----------

The architecture counts utilization on the placed cells. At 63% in the
partitions and 60% for the top's logic they imply partitions of 1301.8 x
1150 um and a die of 2953.5 x 2360 um, 6.970 mm2, within the
specification's 7 mm2. The drawn outline is 1300 x 1150 um per partition
and 2950 x 2360 um for the die (6.962 mm2), which sign-off's goal on
``die_area_um2`` passes; the partitions hold their placed cells at 63.2%.

Counted on the final cells, with the clock trees, timing repair, antenna
diodes and tie cells that layout adds (5% more area in the partition), the
same targets would need partitions 1332.4 um wide and a 7.115 mm2 die, above
the limit. The routed partition runs at 66.1% of its rows and routes with no
violation, so the drawn outline stands, and the figure is listed among the
design review's weaknesses.
