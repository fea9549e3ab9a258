ECO stage on the routed databases
=================================

``flow/eco.tcl`` runs on the routed database of each level, between detailed
routing and the final stage. It extracts the wires, times the slow and fast
corners together, and repairs only what fails: slew, capacitance and fanout
with ``repair_design``, setup with ``repair_timing -setup`` and hold with
``repair_timing -hold``. Unchanged cells are locked around the legalization,
the wires of every touched net are removed, and an incremental global route
and a detailed route connect them again. Antennas are checked and repaired,
and the figures before and after go to ``build/DESIGN/eco/figures.txt``.

We first let hold repair run on all databases. On a clean partition it
padded endpoints that met narrowly and added 33 buffers to the
``report_data`` outputs, so each repair now runs only where something
misses, and a clean database keeps its routing.

In the flow
-----------

The layouts of commit ``5c7af1b`` were run with four threads. Figures are in
ns as the stage writes them, from the extraction and timer of the router.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, before
     - after
     - Top, before
     - after
   * - Setup, slow
     - +0.842
     - +0.842
     - +1.314
     - +1.312
   * - Hold, slow
     - +0.167
     - +0.167
     - +0.316
     - +0.316
   * - Setup, fast
     - +2.550
     - +2.550
     - +2.938
     - +2.913
   * - Hold, fast
     - +0.063
     - +0.063
     - -0.037
     - +0.015
   * - Cells added, resized
     - 0, 0
     -
     - 9, 3
     -
   * - Nets routed again
     - 0
     -
     - 24
     -
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Stage time
     - 6.9 s
     -
     - 2.9 s
     -

The partition had nothing to fix and leaves the stage as it came. The routed
database of the top missed hold at the fast corner at one of its inputs, and
the ECO padded it.

A damaged database
------------------

To see the stage repair real misses, a copy of the routed partition of the
layouts of commit ``8a4caa0`` (before the floorplan change) was damaged by a throwaway
script kept outside the repository. It downsized 40 cells on the 60 worst
setup paths and 37 drivers of the 40 longest nets, removed 150 hold cells,
and routed the copy clean. Two runs of the stage on it gave the same DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup, slow (ns)
     - -0.888
     - +0.069
   * - Hold, fast (ns)
     - -0.010
     - +0.024
   * - Slew, capacitance misses
     - 8, 15
     - 0, 0
   * - Cells added, resized
     -
     - 183, 18
   * - Nets routed again
     -
     - 341
   * - Router violations
     - 0
     - 0

The router also rewired about a hundred nets that it was not asked to touch,
without a violation. The antenna repair round did not run, since no run had
an antenna violation after routing. No sign-off check ran on the damaged
copy.
