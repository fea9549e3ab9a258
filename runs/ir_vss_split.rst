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

The TopMetal2 pattern is laid mirror-symmetric about the middle row, as the
partitions and taps are. Done in the grid script, it placed and routed the
whole top anew and the flow's setup slack fell from +1.31 to +1.11 ns, which
release 1.1 may not give away. So the fix is metal in the ECO:
``flow/eco_supply_straps.tcl``, run first in the ECO stage, moves every
TopMetal2 strap and supply pin shape, puts a TopVia2 stack on every crossing
with the top's TopMetal1 and the partitions' pins, cuts back TopMetal1 strap
ends that a moved strap overlaps too little for a cut, removes the short
TopMetal1 pieces at the die edge that only an old strap joined, and writes
the new tap points. No cell or signal wire changes, TopMetal2 carries no
signal, and a clearance check of every new supply shape against the signal
wires on TopMetal1 and TopMetal2 found none too close. Each partition has 754
stacks a rail, with the same cuts in all four.

Two steps lay the pattern mirror-symmetric: one puts a VSS strap on the
middle row (12.22 um north), the other a VDD strap (7.78 um south). The
analysis reads the rail whose strap is on the middle row even across the
halves and the other higher at the south partitions, the same modelling of
the pin ends at work. Release 1.1 (``d88e8e3``) took the first: VSS even at
2.0 to 2.3 mV, but VDD rose above release 1.0's (5.75 against 5.50 mV),
which the release may not give away. Release 1.1.1 takes the second, which
keeps both rails below release 1.0's. Steps a quarter of a pair off the
mirror-symmetric ones were also run: 10 um north of the first gave VDD 8.7
to 8.8 mV at the south partitions, and 10 um south of it left a TopMetal1 end too
short for its cut. With the end pieces taken off a copy of the partition's
abstract, so that each partition's load hangs at its pins' middles, both
mirror-symmetric steps lower both rails against release 1.0, and the south
half reads about 1 mV more than the north on both rails in every layout,
release 1.0's included.

Figures
-------

Release 1.0 (``build/signoff/gifhorn``), release 1.1's first step
(``build/signoff/gifhorn_channel_enable`` at ``3d64663``, from its record),
and release 1.1.1's step (``build/signoff/gifhorn_channel_enable`` at
``62320d5``), in mV at virus power unless stated:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - VSS on the middle row (1.1)
     - VDD on the middle row (1.1.1)
   * - Top's worst VDD
     - 5.50
     - 5.75
     - 3.48
   * - VDD at u_partition0 to 3
     - 5.45, 5.06, 5.50, 5.16
     - 4.58, 5.55, 4.74, 5.75
     - 2.89, 3.26, 2.95, 3.33
   * - Top's worst VSS
     - 7.85
     - 2.52
     - 6.08 (top cells in the west channel)
   * - VSS at u_partition0 to 3
     - 3.74, 7.85, 3.73, 7.78
     - 2.03, 2.34, 2.02, 2.33
     - 3.32, 5.99, 3.25, 5.85
   * - Block at 1.25 times virus power, VDD and VSS
     - 7.48, 10.57
     - 7.79, 3.69
     - 4.76, 8.24
   * - Worst VDD and VSS with the load at the pins' middles
     - 10.7, 9.35
     - 8.65, 8.80
     - 9.35, 7.91
   * - Partitions' nodes with the load at the pins' middles, VDD
     - 9.79, 10.69, 9.81, 10.73
     - 7.47, 8.58, 7.59, 8.65
     - 8.56, 9.31, 8.57, 9.35
   * - Same, VSS
     - 8.95, 9.36, 8.94, 9.34
     - 7.84, 8.80, 7.83, 8.80
     - 6.96, 7.91, 6.87, 7.88

The rows with the load at the pins' middles come from sign-off's power and
IR checks alone (``--only power,ir``) on a copy of each run's configuration
that points at a copy of the partition's abstract without the 104 pin pieces
of 1.64 um, outside the repository; they are estimates of the modelling's
effect, not sign-off figures. For the first step they come from that step
laid on release 1.1.1's routing, whose whole sign-off also passed.

.. list-table::
   :header-rows: 1

   * - Rail
     - Release 1.0
     - Release 1.1.1
   * - VDD
     - .. image:: ir_top_VDD.png
          :alt: release top VDD drop
     - .. image:: ir_top_VDD_eco.png
          :alt: ECO top VDD drop, about 3 mV at the partitions
   * - VSS
     - .. image:: ir_top_VSS.png
          :alt: release top VSS drop, north half about 4 mV and south half about 8 mV
     - .. image:: ir_top_VSS_eco.png
          :alt: ECO top VSS drop, about 3 mV in the north half and 6 mV in the south half and the west channel

The maps come from ``flow/ir_picture.py`` on each run (``make ir-pictures``
and ``make eco-ir-block``), on a scale of 0 to 8 mV.

With VDD on the middle row, VSS is the rail that the pin-end modelling
splits: the south partitions read 5.9 to 6.0 mV against 3.3 mV in the north,
1.8 times, where release 1.0 read 2.1 times; with the load at the pins'
middles the split is 1 mV on both rails. No mirror-symmetric step was found
that gives both rails the short path in both halves with pairs 20 um apart.

Not checked: a flat IR run of both levels, dynamic drop and current density.
The release 1.0 top keeps its own grid, so its drop is as before.
