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
   * - ``place_partition.rst``: read registers moved to their memory pins, fences dropped, scan enable and reset trees
     - 32d3f27
     - placement (partition)
     - +0.549 ideal
     - 0
     - not timed
     - not routed
     - n/a
     - partition 1.495, cells 0.466 (62.9% of the rows)
   * - ``place_top.rst``: top floorplan and placement; utilization 13% against 60%
     - 32d3f27
     - placement (top)
     - +1.724 ideal
     - 0
     - not timed
     - not routed
     - n/a
     - die 6.962, top cells 0.096 (13.3% of the rows)
   * - ``place_top.rst``: logic areas for the report, input and test units, repeater lanes
     - 813c2d1
     - placement (top)
     - +1.661 ideal
     - 0
     - not timed
     - not routed
     - n/a
     - die 6.962, top cells 0.096 (59.2% of the logic areas' rows)
   * - ``check_placed.rst``: the placed-design check on three bad layouts
     - 32d3f27
     - placement (partition)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``virus_activity.rst``: virus pattern of period three and a window with SF9 jobs; every memory, lane and gate busy in every cycle
     - f3669e7
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``mutants_coverage.rst``: contexts and toggles runs; mutants 27/30 (partition) and 29/30 (top), coverage passes
     - 813c2d1
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``scan_shift.rst``: patterns through all 8 and 36 chains of the placed netlists, and a broken chain
     - 65988d0
     - placement (both)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``reset_x.rst``: no control output unknown after reset, from X and three random states
     - 65988d0
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``equivalence.rst``: RTL to synthesized to laid-out netlist at both levels, in two steps; a changed gate fails it
     - 2867263
     - placement and final (both)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``route_partition.rst``: first routed partition, capacitance at nominal; sign-off finds -0.078 ns and two slew misses
     - 18dd7c1
     - GDS (partition)
     - +0.528 flow, -0.078 sign-off
     - -0.078 sign-off
     - +0.060 flow, +0.062 sign-off
     - 5,061 tracks over the derated capacity, 19 edges over free tracks
     - 0
     - partition 1.495, cells 0.467
   * - ``route_partition.rst``: capacitance per corner as sign-off reads it, port buffers; slack, electrical and clocks pass
     - 407e3af
     - GDS (partition)
     - +0.438 flow, +0.401 sign-off
     - 0
     - +0.054 flow, +0.087 sign-off
     - 5,823 tracks over the derated capacity, 26 edges over free tracks
     - 0
     - partition 1.495, cells 0.468 placed (63.2% of the rows)
   * - ``route_top.rst``: top routed on the routed partition's views; registers balanced to the partitions' tree
     - 407e3af
     - GDS (top)
     - +1.998 flow, +1.991 sign-off
     - 0
     - +0.077 flow, +0.076 sign-off
     - 86 tracks over the derated capacity, none over free tracks
     - 0
     - die 6.962, top cells 0.096 placed (59.5% of the logic areas' rows)
   * - ``signoff_partition_first.rst``: first whole sign-off of the partition, stopped at gate-level simulation by a name clash in the scan enable tree
     - 541d959
     - routed (partition)
     - +0.401
     - 0
     - +0.087
     - 5,823 tracks over the derated capacity; cleared by detailed route
     - 0
     - partition 1.495
   * - ``flat_timing.rst``: flat timing in every mode at both corners, insertion and skew; the top's inputs padded for the flat port budget
     - 8a4caa0
     - GDS (both), flat
     - +0.438 (func, slow)
     - 0
     - +0.075 (fast)
     - n/a
     - n/a
     - die 6.962
   * - ``signoff_partition.rst``: whole sign-off of the partition, SIGNOFF PASS, after the unread configuration bits and the array registers were listed
     - a9c1861
     - GDS, sign-off (partition)
     - +0.401
     - 0
     - +0.087
     - 5,823 tracks over the derated capacity; cleared by detailed route
     - 0
     - partition 1.495, cells 0.4905
   * - ``signoff_top.rst``: whole sign-off of the top on the signed-off partition, SIGNOFF PASS; TopMetal2 straps widened and a slew margin after the first runs
     - a9c1861
     - GDS, sign-off (top)
     - +1.235 (partition views)
     - 0
     - +0.078
     - 60 tracks over the derated capacity, 4 edges short; cleared by detailed route
     - 0
     - die 6.962, top cells 0.1097
   * - ``power_ir.rst``: virus power and IR drop at both levels, with and without the exercise bit
     - 6d4f03c, 8a4caa0
     - sign-off (both)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``outline.rst``: the outline that 63% and 60% imply, on the placed and on the final cells
     - 6843a53
     - GDS (both)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - die 6.970 implied (placed cells), 7.115 (final cells)
   * - ``congestion_partition.rst``: pin channels fenced, rings' channel 78.4 um, column 4.8 um in; packed arrays route too
     - b39c939
     - global route (partition)
     - n/a
     - n/a
     - n/a
     - 0 edges over free tracks (26 before), unpacked and packed
     - n/a
     - n/a
   * - ``eco.rst``: post-route ECO stage at both levels, and on a damaged partition database
     - 65f5aed
     - routed (both)
     - -0.888 to +0.069 (damaged copy)
     - n/a
     - top fast -0.037 to +0.015 (flow)
     - n/a
     - n/a
     - n/a
   * - ``signoff_partition.rst``: whole sign-off of the partition with the release bars, SIGNOFF PASS
     - 07d2c0e
     - GDS, sign-off (partition)
     - +1.097
     - 0
     - +0.083
     - 0 edges over free tracks
     - 0
     - partition 1.495, cells 0.4924
   * - ``signoff_top.rst``: whole sign-off of the top with the release bars, SIGNOFF PASS
     - 07d2c0e
     - GDS, sign-off (top)
     - +1.372 (partition views)
     - 0
     - +0.102
     - n/a
     - 0
     - die 6.962, top cells 0.0859
   * - ``flat_timing.rst``: flat timing of the release layouts in every mode at both corners, memory lead and slacks
     - 9684c99
     - GDS (both), flat
     - +1.023 (func, slow)
     - 0
     - +0.063 (fast)
     - n/a
     - n/a
     - die 6.962
   * - ``power_ir.rst``: virus power and IR maps of the release layouts, the block's drop at 1.25 times
     - 9684c99
     - sign-off (both)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 89.12 mW a partition, 369.1 mW the block
   * - ``outline.rst``: outline at the targets on the release layouts
     - 9684c99
     - GDS (both)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - die 6.931 implied (placed cells), 7.078 (final cells)
   * - ``scan_shift.rst``: all chains of the final netlists, and a broken chain at each level
     - 9684c99
     - final (both)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``mbist_gate.rst``: memory BIST on the final netlists, clean and with a stuck bit in each kind of macro
     - 9684c99
     - final (both)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``views.rst``: hand-off views of both levels and their read-back
     - 07d2c0e
     - final (both)
     - +1.373 (block, views)
     - 0
     - +0.104 (block, views)
     - n/a
     - n/a
     - n/a
   * - ``mutants_coverage.rst``: extra bench; main bench alone 27/30 and 29/30
     - 07d2c0e
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``release.rst``: release 1.0, clean clone, both levels SIGNOFF PASS with the release bars, views, CI
     - 07d2c0e
     - GDS, sign-off (both)
     - +1.097, +1.372
     - 0
     - +0.083, +0.102
     - 0 edges over free tracks
     - 0
     - die 6.962
   * - ``eco_channel_enable.rst``: channel enable ECO on the routed top, SIGNOFF PASS of its own configuration
     - 3d64663
     - GDS, sign-off (ECO top)
     - +1.3726
     - 0
     - +0.1022
     - n/a (incremental)
     - 0
     - die 6.962
   * - ``ir_vss_split.rst``: cause of the top's uneven VSS drop, mirror-symmetric TopMetal2 in the ECO
     - 3d64663
     - sign-off IR (ECO top)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - die 6.962
   * - ``release.rst``, section "Release 1.1": clean clone, the partition, the top and the ECO top SIGNOFF PASS with the release bars, views, the ECO's checks
     - d88e8e3
     - GDS, sign-off (three levels)
     - +1.097, +1.372, +1.3726
     - 0
     - +0.083, +0.102, +0.1022
     - 0 edges over free tracks (both levels)
     - 0
     - die 6.962
   * - ``eco_channel_enable.rst``, section "Keeping the clock's insertion": keep-out beside the clock's wires, branch off the latest sinks' trunk, sample drivers as buffers; insertion 3.007 against 3.011, SIGNOFF PASS
     - 62320d5
     - GDS, sign-off (ECO top)
     - +1.3763
     - 0
     - +0.1022
     - n/a (incremental)
     - 0
     - die 6.962
   * - ``ir_vss_split.rst``: the other mirror-symmetric phase, VDD on the middle row; both rails below release 1.0's
     - 62320d5
     - sign-off IR (ECO top)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - die 6.962
   * - ``release.rst``, section "Release 1.1.1": clean clone, the partition, the top and the ECO top SIGNOFF PASS with the release bars, views, the ECO's checks
     - 1a4f513
     - GDS, sign-off (three levels)
     - +1.097, +1.372, +1.3763
     - 0
     - +0.083, +0.102, +0.1022
     - 0 edges over free tracks (both levels)
     - 0
     - die 6.962
   * - ``respin.rst``: release 2.0's first layout, with the channel enable, spares and landing pins; top port buffers, post-route hold margins; every slack goal kept, partition insertion 1.930 against 1.832
     - 3982d7e
     - GDS, sign-off (both levels)
     - +1.127 (partition), +1.642 (top); flat +1.036
     - 0
     - +0.119, +0.110; flat +0.111
     - partition 701 gcell edges over adjusted capacity, none without capacity
     - 0
     - die 6.962, partition cells 0.513 (64.3% placed), top cells 0.109
   * - ``respin.rst``: release layout, spares on the built tree's leaves and post-route setup repair with registers kept; every figure of release 1.1.1 kept
     - 1a20500
     - GDS, sign-off (both levels)
     - +1.215 (partition), +1.735 (top); flat +1.137
     - 0
     - +0.131, +0.112; flat +0.111
     - partition 457 gcell edges over adjusted capacity, none without capacity
     - 0
     - die 6.962, partition cells 0.513 (64.3% placed), top cells 0.108
   * - ``respin.rst``, section "Clock insertion inside a partition": spares hung on leaves after the tree, and three repairs of its setup cost; the last one keeps every margin
     - 3982d7e with the changes in the record, in a copy
     - GDS, flat timing
     - flat +0.943, +0.880, +1.145, +1.137
     - 0
     - flat +0.110 to +0.113
     - 0
     - 0
     - die 6.962
   * - ``respin.rst``, section "The partition's VSS hot spot": TopMetal1 pattern at 15 and 2 um and an extra strap on the first layout; VSS 0.39 mV but VDD 1.23 mV, or insertion +0.3 ns, or no strap drawn
     - 3982d7e with the changes in the record, in a copy
     - GDS, sign-off power and IR (partition), flat timing
     - flat +1.021, +1.071
     - 0
     - n/a
     - 0
     - 0
     - die 6.962
   * - ``release.rst``, section "Release 2.0": clean clone of bc0c545, make signoff with the release bars, SIGNOFF PASS at both levels, the views' read-back failing on its two-corner session (listed then)
     - bc0c545
     - GDS, sign-off (both levels), project checks
     - +1.2153 (partition), +1.734 (top); flat +1.137
     - 0
     - +0.1314, +0.1120; flat +0.111
     - partition 457 gcell edges over adjusted capacity, none without capacity
     - 0
     - die 6.962
   * - ``release.rst``, section "Release 2.0": clean clone, make signoff with the release bars, SIGNOFF PASS at both levels and every project check (17 passed, 0 failed)
     - 78750db
     - GDS, sign-off (both levels), project checks
     - +1.2153 (partition), +1.734 (top); flat +1.137
     - 0
     - +0.1314, +0.1120; flat +0.111
     - partition 457 gcell edges over adjusted capacity, none without capacity
     - 0
     - die 6.962
   * - ``routing_margin.rst``: gcell edges over their free tracks counted again on release 2.0's layouts, as in release 1.1.1
     - 78750db
     - global route (both levels)
     - n/a
     - n/a
     - n/a
     - 0 over free tracks at both levels; partition 804 and top 85 edges over adjusted capacity after repair
     - n/a
     - die 6.962
   * - ``findings21.rst``: the grid stage's strap check, the status delay test and the one-corner views read-back
     - 78750db with the changes in the record
     - grid (both levels), bench, views
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``eco_miss_flag.rst``: release 2.1's miss flag as a metal-only ECO of the partition from 274 spares; three mappings, the last one meets timing with +0.187 ns against the goal of +1.097
     - 12f6165
     - ECO route, GDS, sign-off of both ECO configurations (bench open), project checks on the ECO's builds
     - +0.187 (partition), +1.734 (top); flat +0.134
     - 0
     - +0.105, +0.112; flat +0.111
     - n/a
     - 0
     - die 6.962
   * - ``eco_miss_flag.rst``: fourth mapping, flags on late leaves and in the scan chains, strong taps, agree through one buffer, and2 and inv_4 returns; 286 spares; goal of +1.097 still missed
     - 24e3bea
     - ECO route, GDS, whole sign-off of both ECO configurations with the release bars, every project check on the ECO's builds
     - +0.598 (partition), +1.734 (top); flat +0.535
     - 0
     - +0.109, +0.112; flat +0.107
     - 0 over free tracks
     - 0
     - die 6.962
   * - ``eco_equiv.rst``: the project's equivalence proof of the ECO partition against the patched RTL, with its failing case in the flag logic
     - 24e3bea
     - equivalence
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``eco_bench.rst``: the patched bench item by item, directed cases of the new rule, overload with bridging on, 24 own mutants (21 caught, 3 change no output)
     - 6bcfac0
     - bench, coverage, mutants (RTL)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``eco_views.rst``: hand-off views of release 2.1 and one SDC a mode and corner; every read-back passes, release 2.0's too
     - 24e3bea with the changes in the record
     - views
     - +0.535 (partition views), +1.733 (top views)
     - 0
     - +0.107, +0.111
     - n/a
     - n/a
     - n/a
   * - ``closure_150mhz.rst``: release 2.0's scripts on the 3.0 netlist at 6.667 ns, flat (ring read and the reset under test_mode short)
     - ec9962e
     - GDS, flat timing (func at the slow corner; the reset path on the layout of ea715bd)
     - +0.032 (func); the reset path -0.372 (scan_capture)
     - n/a
     - fast corner not run
     - not counted
     - n/a
     - partition 1.495
   * - ``closure_150mhz.rst``: rings' clock pins on their own buffer, trees of buf_8 and buf_16 at 800 um, post-route repair at 0.45 ns, six rows of spares, the top's reset wire held to 3 ns; four whole sign-offs SIGNOFF PASS
     - acd8281
     - GDS, whole sign-off of all four configurations, flat timing at both grades
     - +0.228 flat at 150 MHz, +1.450 at 126.75 MHz; sign-off +0.290 (partition), +0.523 (top) at 150 MHz
     - 0
     - +0.120 flat, +0.141 (partition), +0.120 (top)
     - 0 over free tracks
     - 0
     - die 6.962, partition cells 0.528
   * - ``mutants_coverage.rst``, section "Release 3.0": sign-off's mutants and coverage with the locked bench at 150 MHz, the miss flag's own mutants on the RTL, LANES = 1 at both periods
     - ec9962e
     - mutants, coverage (RTL)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``layout_31.rst``: the repaired RTL laid out with release 3.0's scripts; the top's tdi and tms padded for hold, the spare flops on leaf buffers of their own, the partition tree's skew bounded at 0.9 ns, the top's logic areas grown by 1.16
     - 0de1fb5
     - GDS, whole sign-off at 150 MHz with --record, flat timing at 150 MHz
     - +0.169 flat at 150 MHz; sign-off +0.221 (partition), +0.551 (top)
     - 0
     - +0.135 flat, +0.125 (partition), +0.135 (top)
     - see the release run
     - 0
     - die 6.962, partition cells 0.522 (65.5% of the rows placed, missed)
   * - ``mutants_coverage.rst``, section "Release 3.1": sign-off's mutants and coverage at 150 MHz, the new rule's own mutants against the port cases, the miss flag's own mutants
     - 0de1fb5, 4b2f7e7
     - mutants, coverage (RTL)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``release.rst``, section "Release 3.2": make signoff with --record on the 13 um TopMetal2 straps, then with the release bars from a clean clone
     - 5c307a2, 52f57fa
     - GDS, whole sign-off of all four configurations, every project check
     - +0.216 flat at 150 MHz, +1.438 at 126.75 MHz; sign-off +0.221 and +1.398 (partition), +0.624 and +1.465 (top)
     - 0
     - +0.133 flat, +0.125 (partition), +0.132 (top)
     - 0 over free tracks
     - 0 in sign-off; 0 markers of the kit's recommended rules
     - die 6.962, partition cells 0.522
   * - ``recommended_rules.rst``: the kit's recommended rules on the top's GDS, with TM2.bR's check transparent; 232 TM2.bR edge pairs on release 3.1.1's GDS, 0 on the 13 um straps; the wide-line space probe of Metal1 to Metal5
     - 2db3452, 5c307a2
     - GDS (top)
     - n/a
     - n/a
     - n/a
     - n/a
     - 232 TM2.bR (release 3.1.1), 0 (5c307a2)
     - n/a
   * - ``release.rst``, section "Release 3.1.1": the --record runs at 126.75 MHz, then make signoff with the release bars from a clean clone; SIGNOFF PASS for all four configurations, every check line passed (the placed-design check leaves the partition's utilization open)
     - af2b6c5
     - GDS, whole sign-off of all four configurations, every project check
     - +0.169 flat at 150 MHz, +1.391 at 126.75 MHz; sign-off +0.221 and +1.398 (partition), +0.551 and +1.624 (top)
     - 0
     - +0.135 flat, +0.125 (partition), +0.135 (top)
     - 0 over free tracks
     - 0 in sign-off; 232 TM2.bR edge pairs in the later recommended-rules check
     - die 6.962, partition cells 0.522
   * - ``release.rst``, section "Release 3.1": make signoff with the release bars from a clean clone; SIGNOFF PASS at 150 MHz, the 126.75 MHz runs failed on release 3.0's record rows alone (and the top's levels check on the partition's verdict)
     - 417b243
     - GDS, whole sign-off of all four configurations, every project check
     - +0.169 flat at 150 MHz, +1.391 at 126.75 MHz; sign-off +0.221 and +1.398 (partition), +0.551 and +1.624 (top)
     - 0
     - +0.135 flat, +0.125 (partition), +0.135 (top)
     - 0 over free tracks
     - 0 in sign-off; the same straps as release 3.1.1
     - die 6.962, partition cells 0.522
