Whole sign-off of the top
=========================

``signoff run signoff/gifhorn.toml -j 8 --record`` on the routed top built
from commit ``8a4caa0`` (RTL as of ``3b052be``), with the four partitions
as the hardened block whose own whole run passed just before (record "Whole
sign-off of the partition"). 17 minutes on 8 cores. Verdict::

   SIGNOFF PASS gifhorn: 30 passed; not applicable: frozen, rebuilt, faults, record

``levels`` found the partition's run PASS on the same GDS and RTL, and DRC
and LVS took the partition as a block checked in that run. ``record`` added
the top's figures to ``runs/signoff.csv``. The layout picture is
``layout_top.png`` beside this file.

.. image:: layout_top.png
   :alt: routed top: four partitions in the die's corners, the spine between the columns with the report queue's memories

Runs before it
--------------

The first whole run of the top, on the layout of ``6d4f03c``, passed with
the TopMetal2 straps 10 um wide: VDD 0.579% and VSS 0.788% of drop, which
left 0.012% of the top's share. The straps were widened to 14 um
(``1860ee7``), and the next whole run failed electrical on one pin, a report
queue memory's ``A_ADDR[5]`` at 0.606 ns against its limit of 0.595 ns; the
top's repair then kept a 10% slew margin at global route (``8a4caa0``), and
that run passed. This one repeats it with the bench of ``a9c1861``, whose
new checks catch two more control mutants at the top; the layout figures
did not move.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, slow corner (every mode but shift)
     - +1.235 ns, ``m_axis_tready`` to ``u_report_queue.read_blocked_q``; timed
       by the partition's Liberty views, not flat (flat timing is its own
       record)
   * - Setup, scan shift at 40 ns
     - +6.057 ns
   * - Hold WNS, fast corner
     - +0.078 ns, ``u_report_merger.push_data_q[7]`` to the report
       queue's memory
   * - TNS
     - 0
   * - Clock latency, skew, port skew (top's own registers, slow corner)
     - 3.375 ns mean arrival, 0.174 ns skew; port skew 0.085 ns on clk
       (limit 0.5), 0.004 ns on tck (limit 1.5)
   * - Router violations, DRC markers (862 KLayout rules), LVS faults
     - 0, 0, 0 (LVS compared 25,791 instances, 6,135 nets, 173 ports)
   * - Power, virus window (typical corner)
     - 371.3 mW: the four partitions at 89.21 mW each (their own run) and
       the top's own cells and report queue
   * - Static IR drop at the top (limit 0.8%)
     - VDD 0.461% (5.53 mV), VSS 0.658% (7.89 mV, at ``u_partition1``'s
       pins, 648.8, 585.0 um), fed at the 15 points under each rail's five
       TopMetal2 landings
   * - Area
     - die 2950 x 2360 um, 6.962 mm2 (goal at most 7 mm2); the top's cells
       0.1097 mm2
   * - Throughput (goal)
     - 259.1 samples per 1,000 cycles (at least 205.1)
   * - Coverage
     - 100% of lines, 99.8% of branches after the listed exclusions
   * - Mutants
     - 29 of 30 caught (96.7%), control 17 of 20 (85%)

Excerpts
--------

::

   levels gifhorn_partition   build/signoff/gifhorn_partition/report.json says PASS
   goals die_area_um2         6.962e+06 (at most 7e+06)
   power total                371.3 mW on the run test=virus, mode func, corner typ_1p20V_25C
   power note                 each gifhorn_partition counts with the 89.21 mW of its own run
   ir drop/VDD                0.46092 % (at most 0.8), 5.53 mV at clkbuf_leaf_3_clk (1609.4, 1776.15)
   ir drop/VSS                0.65767 % (at most 0.8), 7.89 mV at u_partition1 (648.84, 585)
   electrical slew            0 pins over; worst u_report_queue.u_memory_high.u_macro/A_ADDR[5] 0.5245 ns (at most 0.5952)
   lvs top/gifhorn            compared 25791 instances, 6135 nets and 173 ports

What this run does not show
---------------------------

- The top is timed with the partitions' Liberty views; paths inside the
  partitions and across their edges are in the flat timing record.
- sign-off's antenna check does not see the partitions' inputs, whose LEF
  carries no gate area; the stricter antenna deck of the project found no
  marker on the merged GDS (commit ``a20631f``, ``tests/antenna``).
- The kit's density rules were not run (sign-off's default).
