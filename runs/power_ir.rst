Power and IR drop under the virus
=================================

Sign-off's power and static IR checks at both levels, with the virus run of
the bench (``+test=virus``) on the final netlists at 7.889 ns, typical
corner, extracted parasitics; activity over the window that the run prints
(``virus_start_ns`` 684,663 to ``virus_end_ns`` 1,007,796, 40,960 cycles).
From the whole sign-off runs of commits ``6d4f03c`` (partition) and
``8a4caa0`` (top, with 14 um TopMetal2 straps) and, for the power
without the exercise bit, ``make power-exercise-off`` (the partition's power
and IR checks on a copy of the design description whose bench clears
``CONTROL[0]`` after the case's stimulus, before the window opens).

That every memory is enabled and every lane and clock gate busy in every
cycle of this window is shown by the RTL simulation in the record "Virus
activity"; the netlists run the same bench.

Partition, with and without the exercise bit (design review R2)
----------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Exercise set (the virus)
     - Exercise cleared
   * - Total power
     - 89.21 mW
     - 47.62 mW
   * - Memories
     - 48.41 mW
     - 13.01 mW
   * - Clock
     - 8.02 mW
     - 6.85 mW
   * - Sequential
     - 24.60 mW
     - 20.23 mW
   * - Combinational
     - 8.18 mW
     - 7.52 mW
   * - Leakage
     - 0.008 mW
     - 0.008 mW
   * - IR drop VDD, VSS (limit 0.8%)
     - 0.097%, 0.041%
     - 0.088%, 0.037%

The bit adds 41.6 mW, 35.4 mW of it in the six memories, whose idle port
cycles it turns into reads and masked writes. The partition's own drop is
small because its 78 TopMetal1 pin shapes of each rail are taken as ideal
supplies; the top carries the rest.

Top, with the partitions' power (design review R9)
--------------------------------------------------

The top's power is 371.3 mW: each of the four partitions counts with the
89.21 mW of its own virus run (sign-off's default for a hardened block, so
356.8 mW in all), and the top's own cells and the report queue's memories
add 14.5 mW. The supply enters at the 15 strap points under each rail's five
TopMetal2 landings (``[power]`` sources of the top's configuration, checked
against the layout by ``tests/supply_taps.py``).

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop
     - Worst place
   * - VDD
     - 0.461% (5.53 mV)
     - a clock leaf buffer, 1609.4, 1776.2 um
   * - VSS
     - 0.658% (7.89 mV)
     - ``u_partition1``'s pins, 648.8, 585.0 um

Both are within the top's share of 0.8%, and with the partition's own
0.097% the block's drop is 0.755% at the virus's power, against the 1.6%
that the specification's 2% at 1.25 times that power allows. With the first
grid's 10 um TopMetal2 straps the top read 0.579% (VDD) and 0.788% (VSS),
too close to its share, so the straps were widened to 14 um, which leaves
6 um between them at the 40 um pair pitch (TM2.bR asks for 5 um).

Not run: dynamic drop, current density (sign-off writes
``ir/NET.current.csv`` but judges no limit), and the top's drop with the
exercise bit cleared.
