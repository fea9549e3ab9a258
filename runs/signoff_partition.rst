Whole sign-off of the partition
===============================

``signoff run signoff/gifhorn_partition.toml -j 8 --record`` on the routed
partition built from commit ``8a4caa0`` (RTL as of ``3b052be``) with the
bench of ``a9c1861``, 25 minutes on 8 cores. The layout is the one first
signed off at ``6d4f03c``. The run was repeated twice: once because the GDS
merge no longer writes timestamps, so the file changed while every shape
stayed, and once for the bench's new checks, which catch one more control
mutant here. The layout figures did not move. Verdict::

   SIGNOFF PASS gifhorn_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

``record`` wrote the main figures to ``runs/signoff.csv`` for the next runs
to compare against. The layout picture is ``layout_partition.png`` beside
this file.

.. image:: layout_partition.png
   :alt: routed partition: the six memories in a column on the west edge, logic to the east

The run before it
-----------------

The first whole run, on the same layout, failed two checks, and both were
mended in the configuration and the bench before this one:

- ``structure``: 8 unread inputs, ``cfg_data[8]`` to ``cfg_data[15]``. The
  configuration bus carries 16-bit values as the interface specification
  gives them, and the partition's registers take the low byte; the bits are
  now allowed with that reason.
- ``rtl``: 433 of 2,941 registers' next states unproved, all behind 648
  registers with no partner by name. Five unpacked arrays of words (the
  tracker's ``last_bin_q``, ``noise_q`` and ``run_count_q``, the ring
  writer's ``count_q`` and ``pending_q``) are named by flattened bit by the
  RTL reader and by word and bit by synthesis. Packing the arrays made the
  names agree, but the new netlist placed so that 387 nets had to leave lane
  1's bank channel over 251 tracks and global routing failed; the RTL keeps
  its arrays and the configuration lists them under ``[[retimed]]``. The
  equivalence proof of the routed netlist against the RTL (``make equiv``)
  pairs these registers and passes.

Gate-level simulation, which had failed on the bench's first-cycle reset
checks from random starts, passes: the bench now judges the ports from the
second clock edge of a reset.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, slow corner (every mode but shift)
     - +0.401 ns, ``g_lane[0].u_lane.kind_q[5]`` to ``operand_b_q[26]``
   * - Setup, scan shift at 40 ns
     - +5.200 ns
   * - Hold WNS, fast corner
     - +0.087 ns
   * - TNS
     - 0
   * - Clock latency, skew (sign-off's, slow corner)
     - 1.690 ns mean arrival, 0.553 ns skew; port skew 0.148 ns
   * - Router violations, DRC markers (862 KLayout rules), LVS faults
     - 0, 0, 0
   * - Antenna (check_antennas)
     - 0 nets
   * - Power, virus window (typical corner)
     - 89.21 mW: internal 77.03, switching 12.17, leakage 0.008; memories
       48.41, clock 8.02, sequential 24.60, combinational 8.18
   * - Static IR drop (limit 0.8%)
     - VDD 0.097% (1.16 mV), VSS 0.041% (0.50 mV), fed over the 78
       TopMetal1 pin shapes of each rail
   * - Area
     - die 1300 x 1150 um (1.495 mm2), standard cells 0.4905 mm2,
       memories 0.6853 mm2
   * - Cells
     - 26,563 synthesized, 31,568 placed (tree, repair, antenna diodes)
   * - Coverage
     - 100% of lines and branches after the listed exclusions
   * - Mutants
     - 27 of 30 caught (90%), control 17 of 20 (85%)
   * - Wire length
     - 1.624 m, on Metal2 to Metal5 only

Excerpts
--------

From the checks' items::

   power total       89.21 mW on the run test=virus, mode func, corner typ_1p20V_25C
   power annotated   100 % (at least 95), of 111320 pins
   ir drop/VDD       0.097 % (at most 0.8), 1.16 mV at _43354_ (800.01, 438.2)
   ir drop/VSS       0.041333 % (at most 0.8), 0.496 mV at _29895_ (690.015, 956.076)
   drc deck          ran 862 KLayout rules
   lvs opens         0 opens
   rtl registers     2290 of 2941 registers' next states proved equal to the RTL
   rtl note          not a full proof: 651 of 10691 compare points rest on 20000 random cycles

What this run does not show
---------------------------

- The partition's IR figure has ideal supplies at its own TopMetal1 pins;
  the drop in the top's grid above them is the top's run.
- The memories are the kit's black boxes in DRC and LVS.
- The kit's density rules were not run (sign-off's default).
- The ``rtl`` check proves 2,290 of 2,941 registers; the rest, behind the
  listed arrays and the multipliers' products, rest on random cycles.
- Mutant survivors (6, within the bars) are listed in the design review's
  weaknesses.
