Whole sign-off of the partition
===============================

The release run of release 1.0 (record "Release 1.0"): on a clean clone of
commit ``07d2c0e`` with an empty ``build/``, ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` built the partition from synthesis to GDS and then
ran ``signoff run signoff/gifhorn_partition.toml -j 8 --release``. The RTL is
that of ``5c7af1b``. With ``--release`` nothing may stand open, the extra
bench does not count for coverage and mutants, and the kit's extra DRC rules
are left out, as sign-off does for a release of over 10,000 cells. The clone
stood beside the locked limits, so the lock check compared them. Verdict::

   SIGNOFF PASS gifhorn_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared every main figure with ``runs/signoff.csv``,
written by the first release run of ``9684c99`` on the same layouts, and
found each equal. The layout picture is ``layout_partition.png`` beside this
file, drawn from the GDS of that first release run.

.. image:: layout_partition.png
   :alt: routed partition: the six memories in a column on the west edge, logic to the east

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, slow corner, func
     - +1.097 ns, ``g_lane[1].u_lane.operand_b_q[17]`` to
       ``u_multiplier.product_rr_q[30]``
   * - Hold WNS, fast corner
     - +0.083 ns, ``g_bank[2].u_bank.write_data_q[9]`` to the bank memory's
       ``B_DIN[9]``
   * - Recovery and removal, slow corner
     - +4.828 ns and +1.151 ns, from the reset synchronizer
   * - TNS
     - 0
   * - Clock (sign-off's, slow corner)
     - 1.650 ns mean arrival, 0.158 ns skew; port skew 0.086 ns (limit
       0.5 ns); clock slew 54.4 ps at typical
   * - Router violations, DRC markers (590 KLayout rules), LVS faults
     - 0, 0, 0; LVS compared 61,886 instances and 31,713 nets
   * - Antenna (check_antennas)
     - 0 nets
   * - Power, virus window (typical corner)
     - 89.12 mW: internal 77.38, switching 11.74, leakage 0.008; memories
       48.41, clock 8.23, sequential 24.27, combinational 8.21
   * - Static IR drop (limit 0.8%)
     - VDD 0.040% (0.48 mV), VSS 0.051% (0.609 mV), fed over the 78
       TopMetal1 pin shapes of each rail
   * - Area
     - die 1300 x 1150 um (1,495,000 um2 against the goal of at most
       1,497,100), standard cells 0.4924 mm2, memories 0.6853 mm2
   * - Cells
     - 26,691 synthesized (25,980 without buffers and ties), 31,583 placed
       (tree, repair, antenna diodes); 3,613 registers
   * - Coverage, main bench
     - 99.5% of lines, 99.5% of branches after the listed exclusions
   * - Mutants, main bench
     - 27 of 30 caught (90%), control 17 of 20 (85%)
   * - Wire length
     - 1.553 m on Metal2 to Metal5, 242,730 vias

Excerpts
--------

From the checks' items::

   slack     setup/func/slow_1p08V_125C  1.0966 ns (at least 0), g_lane[1].u_lane.operand_b_q[17]$_DFF_P_/Q to g_lane[1].u_lane.u_multiplier.product_rr_q[30]$_DFF_P_/D
   slack     hold/func/fast_1p32V_m40C   0.082939 ns (at least 0), g_bank[2].u_bank.write_data_q[9]$_DFF_P_/Q to g_bank[2].u_bank.u_macro/B_DIN[9]
   power     total        89.12 mW on the run test=virus, mode func, corner typ_1p20V_25C
   power     annotated    100 % (at least 95), of 111137 pins
   ir        drop/VDD     0.04 % (at most 0.8), 0.48 mV at clkbuf_8_11__f_clk (517.2, 959.612)
   ir        drop/VSS     0.05075 % (at most 0.8), 0.609 mV at g_lane[1].u_lane.result_a_q[22]$_DFF_P_ (725.223, 692.042)
   drc       deck         ran 590 KLayout rules
   drc       note         the kit's extra rules were not run: this is a release of over 10,000 cells
   lvs       top          compared 61886 instances, 31713 nets and 149 ports
   rtl       registers    3041 of 3613 registers' next states proved equal to the RTL
   rtl       random       0 differences from the RTL in 64 random runs of 20000 cycles
   rtl       note         not a full proof: 572 of 12707 compare points rest on 20000 random cycles
   goals     die_area_um2 1.495e+06 (at most 1.4971e+06)
   lock      files        0 of 2 locked files are missing or changed

Earlier runs
------------

The layouts of ``8a4caa0`` were the first to pass (setup +0.401 ns, hold
+0.087 ns, 89.21 mW, VDD 0.097%). Their rtl check could pair 648 array
registers by name with none in the RTL, so the configuration listed them
under ``[[retimed]]``. The new floorplan of design review R17 gave the
routing margin to take the packed arrays into the RTL. The entry is gone,
and every register now has a partner by name. The first whole run of all
stopped in gate-level simulation (record "First whole sign-off run of the
partition").

What this run does not show
---------------------------

- The partition's IR figure has ideal supplies at its own TopMetal1 pins;
  the drop in the top's grid above them is the top's run.
- The memories are the kit's black boxes in DRC and LVS.
- The kit's density rules and, at this release, its extra DRC rules were
  not run.
- The ``rtl`` check proves 3,041 of 3,613 registers. The other 572 compare
  points, behind the multipliers' products, rest on random cycles.
- Gate-level simulation runs the main bench only. The BIST fault runs on
  the final netlists are the record "Memory BIST on the final netlists".
- Mutant survivors are listed in the design review's weaknesses.
