Outline at the utilization targets
==================================

``make outline`` on the routed release 1.0 layouts of both levels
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

   drawn: partition 1300.0 x 1150.0 um, die 2950.0 x 2360.0 um = 6.962 mm2; partition rows 753549 um2, top logic-area rows 123553 um2
   placed cells: partition 470029 um2 (62.4% of its rows), top logic 75183 um2 (60.9% of its logic areas)
     partition at 63%: rows 746078 um2, width 1293.5 um x 1150.0 um = 1.487 mm2
     top logic at 60%: rows 125305 um2 (+1752 um2 against its logic areas), spine stays 330 um
     die 2936.9 x 2360.0 um = 6.931 mm2 (within the 7 mm2 limit)
   final cells: partition 492437 um2 (65.3% of its rows), top logic 78966 um2 (63.9% of its logic areas)
     partition at 63%: rows 781646 um2, width 1324.6 um x 1150.0 um = 1.523 mm2
     top logic at 60%: rows 131611 um2 (+8057 um2 against its logic areas), spine stays 330 um
     die 2999.2 x 2360.0 um = 7.078 mm2 (above the 7 mm2 limit)

The outline
-----------

The architecture counts utilization on the placed cells. At 63% in the
partitions and 60% for the top's logic they imply partitions of 1293.5 x
1150 um and a die of 2936.9 x 2360 um, 6.931 mm2, within the
specification's 7 mm2. The drawn outline is 1300 x 1150 um per partition
(1,495,000 um2, against the partition's goal of 1,497,100 um2) and
2950 x 2360 um for the die (6,962,000 um2, against the block's goal of
6,970,000 um2), which sign-off's goals on ``die_area_um2`` pass. The
partitions hold their placed cells at 62.4%.

Counted on the final cells, with the clock trees, timing repair, antenna
diodes and tie cells that layout adds (5% more area in the partition), the
same targets would need partitions 1324.6 um wide and a 7.078 mm2 die, above
the limit. The routed partition runs at 65.3% of its rows and routes with no
violation, so the drawn outline stands, and the figure is listed among the
design review's weaknesses. The layouts of ``8a4caa0`` gave 6.970 mm2 on the
placed cells and 7.115 mm2 on the final cells.
