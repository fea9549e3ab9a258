The top's uneven VSS drop
=========================

Under the virus, release 1.0's top read 7.8 to 7.9 mV of VSS drop at the two
south partitions' nodes and 3.7 mV at the two north ones, with the taps and
the partitions placed symmetrically about the die's middle row, while VDD
showed no such split (record "Power and IR drop"). We reran sign-off's IR
scripts on the release's DEF with the same sources and partition power, which
gave the same voltage files, and then counted metal and current.

The metal is symmetric. Each partition has 26 TopMetal1 pins a rail, and 29
TopMetal2 straps of each rail cross them, with a TopVia2 stack on every one
of the 754 crossings a partition and rail. The spine has 207 VSS stacks in
its south half and 201 in its north half, and every tap point lies on its
strap. The current is not symmetric. Summed over the segments that leave each
tap's box in sign-off's current file:

.. list-table::
   :header-rows: 1

   * - Landing
     - VSS (mA)
     - VDD (mA)
   * - south-west, south-east
     - 42.1, 42.1
     - 58.4, 57.2
   * - north-west, north-east
     - 71.8, 72.3
     - 62.2, 60.2
   * - centre
     - 79.3
     - 69.6

With one partition alone drawing 1 A from its corner landing, its node reads
52 mOhm in the north and 182 mOhm in the south.

Cause
-----

The IR analysis hangs each partition's load on one node, tied to the centre
of each of its supply pin shapes: the full-height TopMetal1 pin and its two
short end pieces. Its resistor network joins a pin's end piece to the rest
of the pin at the upper end but not at the lower end. The south partitions
are mirrored, so the end that faces their corner landing is the lower one.
The TopMetal2 pairs were counted from the south edge, so in the north the
landing's VSS strap was the last strap on the pins, 15 um from their end,
while in the south an untapped VSS strap straddled the partition's edge and
took the end pieces, and the tapped strap 31 um in reached the load only
along about 530 um of pin. So the split comes from the TopMetal2 phase
against the mirrored partitions, as the analysis models them. With the end
pieces taken off a copy of the partition's abstract, the release reads 8.95
and 9.36 mV on VSS (north and south) and 9.8 and 10.7 mV on VDD, so the
analysis' own model is the optimistic one of the two, most of all in the
north.

Fix
---

The TopMetal2 pattern is laid mirror-symmetric about the middle row, 12.22 um
further north, as the partitions and taps are. Done in the grid script, it
placed and routed the whole top anew and the flow's setup slack fell from
+1.31 to +1.11 ns, which release 1.1 may not give away. So the fix is metal
in the ECO: ``flow/eco_supply_straps.tcl``, run first in the ECO stage, moves
every TopMetal2 strap and supply pin shape, puts a TopVia2 stack on every
crossing with the top's TopMetal1 and the partitions' pins, cuts back one
TopMetal1 strap end that the moved strap overlapped too little for a cut,
removes 52 short VSS pieces at the south die edge that only the old edge
strap joined, and writes the new tap points. No cell or signal wire changes,
TopMetal2 carries no signal, and a clearance check of every new supply shape
against the signal wires on TopMetal1 and TopMetal2 found none too close.
Each partition now has 754 stacks a rail, with the same cuts in all four.

Figures
-------

Release 1.0 (``build/signoff/gifhorn``) against the ECO
(``build/signoff/gifhorn_channel_enable``, commit ``3d64663``), in mV at
virus power unless stated:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO
   * - Top's worst VDD, and its mean over the cells' supply pins
     - 5.50, 3.94
     - 5.75, 4.43
   * - VDD at u_partition0 to 3
     - 5.45, 5.06, 5.50, 5.16
     - 4.58, 5.55, 4.74, 5.75
   * - Top's worst VSS, and its mean over the cells' supply pins
     - 7.85, 4.33
     - 2.52, 1.70
   * - VSS at u_partition0 to 3
     - 3.74, 7.85, 3.73, 7.78
     - 2.03, 2.34, 2.02, 2.33
   * - Block's worst path, with the partition's own 0.48 (VDD) and 0.61 (VSS)
     - 8.46 (VSS)
     - 6.23 (VDD)
   * - Block at 1.25 times virus power, VDD and VSS
     - 7.48, 10.57
     - 7.79, 3.69

.. list-table::
   :header-rows: 1

   * - Rail
     - Release 1.0
     - ECO
   * - VDD
     - .. image:: ir_top_VDD.png
          :alt: release top VDD drop
     - .. image:: ir_top_VDD_eco.png
          :alt: ECO top VDD drop
   * - VSS
     - .. image:: ir_top_VSS.png
          :alt: release top VSS drop, north half about 4 mV and south half about 8 mV
     - .. image:: ir_top_VSS_eco.png
          :alt: ECO top VSS drop, about 2 mV everywhere

The maps come from ``flow/ir_picture.py`` on each run (``make ir-pictures``
and ``make eco-ir-block``), on a scale of 0 to 8 mV.

VSS is now even, and VDD is now the worse rail. The same modelling of the pin
ends moves to VDD: its south landings now carry 25 mA against 55 mA in the
north, and the south partitions' VDD nodes rise by about 0.5 mV. With the
load at the pins' middles instead, the moved pattern improves both rails
(VSS 9.35 to 8.80 mV, VDD 10.7 to 8.65 mV). A phase that gives both rails
the short path in both halves was not found with pairs 20 um apart.

Not checked: a flat IR run of both levels, dynamic drop and current density.
The release 1.0 top keeps its own grid, so its drop is as before.
