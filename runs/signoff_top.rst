Whole sign-off of the top
=========================

The release run of release 1.0 (record "Release 1.0"): on a clean clone of
commit ``07d2c0e`` with an empty ``build/``, ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` built the top on the routed partition's views and
ran ``signoff run signoff/gifhorn.toml -j 8 --release`` right after the
partition's whole run (record "Whole sign-off of the partition"). Verdict::

   SIGNOFF PASS gifhorn: 31 passed; not applicable: frozen, rebuilt, faults

``levels`` found the partition's run PASS on the same GDS and RTL, and DRC
and LVS took the partition as a block checked in that run. The record check
found every main figure equal to ``runs/signoff.csv``. The layout picture is
``layout_top.png`` beside this file, drawn from the GDS of the first release
run of ``9684c99``, whose layouts this run rebuilt unchanged.

.. image:: layout_top.png
   :alt: routed top: four partitions in the die's corners, the spine between the columns with the report queue's memories

Runs before it
--------------

The first whole run of the top, on the layout of ``6d4f03c``, passed with
the TopMetal2 straps 10 um wide, with 0.788% of drop on VSS. The straps were
widened to 14 um (``1860ee7``), and a 10% slew margin at global route mended
a report queue memory's address slew (``8a4caa0``); that run passed with
setup +1.235 ns, hold +0.078 ns and 371.3 mW. The record "Power and IR drop
under the virus" gives those changes' cost.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, slow corner (func, scan_capture, mbist)
     - +1.372 ns, output ``u_report_queue.out_data_q[43]`` to
       ``m_axis_tdata[43]``; +1.379 ns register to register
       (``m_axis_tready`` to ``u_report_queue.read_blocked_q``). Timed by
       the partition's Liberty views; flat timing is its own record
   * - Setup, scan shift, slow corner
     - +3.830 ns
   * - Hold WNS, fast corner
     - +0.102 ns, the TAP crossing's status synchronizer, first to second
       stage
   * - TNS
     - 0
   * - Clock (top's own registers, slow corner)
     - 2.790 ns mean arrival, 0.166 ns skew; port skew 0.041 ns on clk
       (limit 0.5), 0.021 ns on tck (limit 1.5); clock slew 55.0 ps
   * - Router violations, DRC markers (862 KLayout rules), LVS faults
     - 0, 0, 0 (LVS compared 23,323 instances, 4,967 nets, 173 ports)
   * - Power, virus window (typical corner)
     - 369.1 mW: the four partitions at 89.12 mW each (their own run) and
       12.6 mW of the top's own cells and report queue
   * - Static IR drop at the top (limit 0.8%)
     - VDD 0.459% (5.50 mV at ``u_partition2``), VSS 0.654% (7.85 mV at
       ``u_partition1``), fed at the 15 points under each rail's five
       TopMetal2 landings
   * - Area
     - die 2950 x 2360 um, 6,962,000 um2 (goal at most 6,970,000); the
       top's cells 0.0859 mm2
   * - Cells
     - 3,077 synthesized (2,822 without buffers and ties), 4,952 placed;
       766 registers
   * - Throughput (goal)
     - 259.1 samples per 1,000 cycles (at least 205.1)
   * - Coverage, main bench
     - 99.5% of lines, 99.4% of branches after the listed exclusions
   * - Mutants, main bench
     - 29 of 30 caught (96.7%), control 17 of 20 (85%)

Excerpts
--------

::

   levels gifhorn_partition   build/signoff/gifhorn_partition/report.json says PASS
   goals die_area_um2         6.962e+06 (at most 6.97e+06)
   goals bench_samples_per_kcycle 259.1 (at least 205.1)
   power total                369.1 mW on the run test=virus, mode func, corner typ_1p20V_25C
   power note                 each gifhorn_partition counts with the 89.12 mW of its own run
   ir drop/VDD                0.45858 % (at most 0.8), 5.5 mV at u_partition2 (2276.16, 1775)
   ir drop/VSS                0.65383 % (at most 0.8), 7.85 mV at u_partition1 (648.84, 585)
   slack output_setup/func/slow_1p08V_125C 1.3724 ns (at least 0), u_report_queue.out_data_q[43]$_DFFE_PP_/Q to m_axis_tdata[43]
   slack hold/func/fast_1p32V_m40C 0.10215 ns (at least 0), u_tap_crossing.u_status_synchronizer.stage1_q[0]$_DFF_PN0_/Q to u_tap_crossing.u_status_synchronizer.stage2_q[0]$_DFF_PN0_/D
   electrical slew            0 pins over; worst u_report_queue.u_memory_high.u_macro/A_DIN[5] 0.4326 ns (at most 0.5952)
   lvs top/gifhorn            compared 23323 instances, 4967 nets and 173 ports

What this run does not show
---------------------------

- The top is timed with the partitions' Liberty views; paths inside the
  partitions and across their edges are in the flat timing record.
- Sign-off's antenna check does not see the partitions' inputs, whose LEF
  carries no gate area. The stricter antenna deck of ``tests/antenna`` found
  no marker on the merged GDS in the release run's CI.
- The kit's density rules and, at this release, its extra DRC rules were
  not run.
- Gate-level simulation runs the main bench only. The BIST fault runs on
  the final netlists are the record "Memory BIST on the final netlists".
