Runs
====

One line for each run that decided something, with its record beside this
file. Slack is in ns at the slow corner, area in mm2.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``synthesis_lanes.rst``: both levels at LANES 1, 2 and 3; LANES stays 2, implied die 6.65 mm2
     - 9da4468
     - synthesis
     - +0.15 estimate, -0.84 ideal (partition); +0.01 estimate (top)
     - -77.9 ideal (partition)
     - not timed
     - n/a
     - n/a
     - partition 1.077 (cells 0.392, memories 0.685), top 0.178
