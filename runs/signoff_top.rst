Whole sign-off of the top
=========================

``signoff run signoff/gifhorn.toml -j 12 --record`` on the routed top built
from commit ``6d4f03c`` (RTL as of ``3b052be``), with the four partitions
as the hardened block whose own whole run passed just before (record "Whole
sign-off of the partition"). 13 minutes on 12 cores. Verdict::

   SIGNOFF PASS gifhorn: 30 passed; not applicable: frozen, rebuilt, faults, record

``levels`` found the partition's run PASS on the same GDS and RTL, and DRC
and LVS took the partition as a block checked in that run. ``record`` added
the top's figures to ``runs/signoff.csv``. The layout picture is
``layout_top.png`` beside this file.

.. image:: layout_top.png
   :alt: routed top: four partitions in the die's corners, the spine between the columns with the report queue's memories

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, slow corner (every mode but shift)
     - +1.263 ns, ``s_axis_tvalid`` to ``u_steering.second_q[4]``; timed
       by the partition's Liberty views, not flat (flat timing is its own
       record)
   * - Setup, scan shift at 40 ns
     - +6.043 ns
   * - Hold WNS, fast corner
     - +0.079 ns, ``u_report_merger.push_data_q[61]`` to the report
       queue's memory
   * - TNS
     - 0
   * - Clock latency, skew, port skew (top's own registers, slow corner)
     - 3.116 ns mean arrival, 0.179 ns skew; port skew 0.049 ns on clk
       (limit 0.5), 0.009 ns on tck (limit 1.5)
   * - Router violations, DRC markers (862 KLayout rules), LVS faults
     - 0, 0, 0 (LVS compared 25,913 instances, 6,012 nets, 173 ports)
   * - Power, virus window (typical corner)
     - 371.4 mW: the four partitions at 89.21 mW each (their own run) and
       the top's own cells and report queue
   * - Static IR drop at the top (limit 0.8%)
     - VDD 0.579% (6.95 mV), VSS 0.788% (9.45 mV, at ``u_partition1``'s
       pins, 648.8, 585.0 um), fed at the 15 points under each rail's five
       TopMetal2 landings
   * - Area
     - die 2950 x 2360 um, 6.962 mm2 (goal at most 7 mm2); the top's cells
       0.1074 mm2
   * - Throughput (goal)
     - 259.1 samples per 1,000 cycles (at least 205.1)
   * - Coverage
     - 100% of lines, 99.8% of branches after the listed exclusions
   * - Mutants
     - 29 of 30 caught (96.7%), control 15 of 20 (75%)

Excerpts
--------

::

   levels gifhorn_partition   build/signoff/gifhorn_partition/report.json says PASS
   goals die_area_um2         6.962e+06 (at most 7e+06)
   power total                371.4 mW on the run test=virus, mode func, corner typ_1p20V_25C
   power note                 each gifhorn_partition counts with the 89.21 mW of its own run
   ir drop/VDD                0.57908 % (at most 0.8), 6.95 mV at clkbuf_6_0_0_clk (1327.66, 53.411)
   ir drop/VSS                0.78783 % (at most 0.8), 9.45 mV at u_partition1 (648.84, 585)
   lvs top/gifhorn            compared 25913 instances, 6012 nets and 173 ports

What this run does not show
---------------------------

- The top is timed with the partitions' Liberty views; paths inside the
  partitions and across their edges are in the flat timing record.
- The VSS drop leaves 0.012% of the top's 0.8% share: the margin is thin.
- sign-off's antenna check does not see the partitions' inputs, whose LEF
  carries no gate area; the stricter antenna deck of the project found no
  marker on the merged GDS (commit ``a20631f``, ``tests/antenna``).
- The kit's density rules were not run (sign-off's default).
