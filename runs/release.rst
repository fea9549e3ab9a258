Release 3.2
===========

Release 3.2 is commit ``52f57fa``: the top laid out anew with TopMetal2
straps 13 um wide and 7 um apart (commit ``5c307a2``, design review R71),
the partitions' layout as release 3.1's, and the top's rows of
``runs/signoff.csv`` renewed. Before it, one whole ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` run of ``5c307a2`` (with uncommitted document
edits only) gave SIGNOFF PASS for all four configurations, 28 check lines
passed and the placed-design check open on the partition's utilization, in
5,684 s. It renewed the top's rows at both grades (+0.624 and +1.465 ns of
setup, +0.132 ns of hold, 106,511 um2 of cells, 865,627 um of wire); the
partition's rows did not change.

The release run cloned ``52f57fa`` into a fresh folder beside the locked
limits (``git status`` clean after the copy), linked an empty ``build/``
and ran, with an empty ``HOME``, one command on 15 cores::

   make signoff THREADS=8 SIGNOFF_FLAGS=--release

It built both levels to GDS. The partition's DEF (md5 ``88832f0c94b9``)
and GDS (``54860fe3d30d``) are byte for byte release 3.1.1's, and the top's
DEF (``77b8e5635668``) and GDS (``c26657f1bec8``) those of the record run.
It ran the sign-off command on all four configurations with the release
bars and the project's checks beside them, in 5,571 s (a clean-checkout CI
of the same commit ran beside it on the same cores and gave 42 passed,
0 failed and 1 open in 3,250 s):

.. code-block:: text

   SIGNOFF PASS gifhorn_partition_150mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gifhorn_150mhz: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS gifhorn_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gifhorn: 31 passed; not applicable: frozen, rebuilt, faults

   signoff: checks of 52f57fa
   PASS  layout                         228 s
   PASS  signoff_partition_150mhz      1653 s
   PASS  signoff_top_150mhz            1200 s
   PASS  signoff_partition             1279 s
   PASS  signoff_top                   1203 s
   PASS  ir_block                         8 s
   PASS  recommended_rules               77 s
   PASS  recommended_rules_fault          5 s
   PASS  supply_taps                      0 s
   PASS  supply_landings                  1 s
   PASS  spare_inventory                 24 s
   PASS  scan_partition                   8 s
   PASS  scan_top                        10 s
   PASS  reset_x                          2 s
   PASS  mbist_gate                     867 s
   PASS  port_cases                     122 s
   PASS  port_cases_mutants             324 s
   PASS  port_cases_netlists            398 s
   PASS  flat_timing_150mhz             123 s
   PASS  flat_timing                    110 s
   PASS  outline                          2 s
   OPEN  check_placed                     7 s  (open items listed in signoff/pending: 1, see build/signoff_checks/check_placed.log)
   PASS  equiv                           21 s
   PASS  equiv_fault                      4 s
   PASS  views_150mhz                   838 s
   PASS  views                          408 s
   PASS  routing_margin                   2 s
   PASS  lanes1                         199 s
   PASS  miss_flag_mutants             1428 s

   signoff: 28 passed, 0 failed
   signoff: 1 open, listed in signoff/pending

.. list-table:: Figures of the release run (slow corner for setup, fast for hold)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 150 MHz
     - 126.75 MHz
   * - Partition sign-off setup, hold (ns)
     - +0.221, +0.125
     - +1.398, +0.125
   * - Top sign-off setup, hold (ns)
     - +0.624, +0.132
     - +1.465 (goal 1.376), +0.132
   * - Flat setup, hold (ns)
     - +0.216 (the ring read), +0.133
     - +1.438, +0.133
   * - Flat insertion, in a partition and in the block (ns)
     - 1.627 to 1.638, 2.579
     - same
   * - Power under the virus, partition and block (mW)
     - 109.74, 455.47
     - 92.74, 384.95
   * - Static drop at virus power, partition and top, worst rail (mV)
     - 0.96, 3.72 (VDD 3.48)
     - 0.81, 3.14
   * - Block drop at 1.25 times the 150 MHz virus power (mV)
     - 4.56 (VDD), 5.24 (VSS)
     -
   * - Top's logic areas, placed and final utilization
     - 59.6%, 62.2%
     - same layout

The design is not signed off while the partition's placed utilization,
65.5% against 63%, stands in ``signoff/pending``.

Release 3.1.1
=============

Release 3.1.1 is commit ``af2b6c5``: release 3.1's RTL, scripts and
layout, with the 126.75 MHz rows of ``runs/signoff.csv`` renewed. Before
it, whole ``--record`` runs of the 3.1 layout at 126.75 MHz were made on
the partition (``make signoff-partition THREADS=8
SIGNOFF_FLAGS=--record``, SIGNOFF PASS, 29 passed, 1,986 s, rows
unchanged from those of the earlier partial run) and then on the top
(``make signoff-top``, 1,247 s). The top's run passed every check but
levels and record, each of which failed only because its pending row
(``gifhorn:levels``, ``gifhorn:record``) had nothing left under it; it
renewed the top's rows (1,584 excepted endpoints for 1,560, +1.624 /
+0.135 ns, 384.94 mW), and both rows left ``signoff/pending``.

The release run cloned ``af2b6c5`` into a fresh folder beside the locked
limits (``git status`` clean after the copy), linked an empty ``build/``
and ran, with an empty ``HOME``, one command on 15 cores::

   make signoff THREADS=8 SIGNOFF_FLAGS=--release

It built both levels to GDS, whose DEFs (md5 ``88832f0c94b9`` and
``8eae476d43f5``) and GDS files (md5 ``54860fe3d30d`` and
``d86d5b4add74``) are byte for byte those of release 3.1's release run,
and ran the sign-off command on all four configurations with the release
bars and the project's checks beside them, in 6,208 s (a clean-checkout CI
ran beside it on the same cores):

.. code-block:: text

   signoff: checks of af2b6c5
   PASS  layout                         375 s
   PASS  signoff_partition_150mhz      1868 s
   PASS  signoff_top_150mhz            1298 s
   PASS  signoff_partition             1467 s
   PASS  signoff_top                   1188 s
   PASS  ir_block                        11 s
   PASS  supply_taps                      0 s
   PASS  supply_landings                  1 s
   PASS  spare_inventory                 47 s
   PASS  scan_partition                   9 s
   PASS  scan_top                        13 s
   PASS  reset_x                          5 s
   PASS  mbist_gate                     839 s
   PASS  port_cases                     134 s
   PASS  port_cases_mutants             413 s
   PASS  port_cases_netlists            611 s
   PASS  flat_timing_150mhz             134 s
   PASS  flat_timing                    101 s
   PASS  outline                          2 s
   PASS  check_placed                    10 s
   PASS  equiv                           23 s
   PASS  equiv_fault                      3 s
   PASS  views_150mhz                   892 s
   PASS  views                          456 s
   PASS  routing_margin                   2 s
   PASS  lanes1                         208 s
   PASS  miss_flag_mutants             1315 s

   signoff: 27 passed, 0 failed
   signoff: 6208 s in all

   SIGNOFF PASS gifhorn_partition_150mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gifhorn_150mhz: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS gifhorn_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gifhorn: 31 passed; not applicable: frozen, rebuilt, faults

The placed-design check's line reads PASS, but its log leaves the
partition's utilization open on the pending list::

   OPEN utilization: 65.5% of the rows, target 63.0% (at most, and within 3.0 points below) (pending)
   1 open on the pending list

Since this release the closing lines of ``make signoff`` and CI show such a
step as OPEN. The sign-off figures equal release 3.1's: at 150 / 126.75
MHz the partition has +0.221 / +1.398 ns of setup and +0.125 ns of hold
with 109.74 / 92.74 mW, the top +0.551 / +1.624 ns and +0.135 ns with
455.46 / 384.94 mW, and flat timing +0.169 / +1.391 ns and +0.135 ns. The
block's drop at 1.25 times the 150 MHz virus power is 3.69 mV (VDD) and
4.35 mV (VSS).

The clean-checkout CI of ``9155b09`` (``.ci/run`` in a fresh clone, empty
``HOME``), which differs from the release commit in the closing lines'
OPEN for such a step alone, gave 40 passed, 0 failed and 1 open
(``flow_checks``, for the partition's utilization) in 3,513 s.

Release 3.1
===========

Release 3.1 is commit ``417b243``: a full-mask revision for the three RTL
repairs of design review R68 to R70 on one layout (record "Release 3.1
layout"). Its release run cloned
that commit into a fresh folder beside the locked limits, linked an empty
``build/`` and ran, with an empty ``HOME``, one command on 15 cores::

   make signoff THREADS=8 SIGNOFF_FLAGS=--release

It built both levels to GDS (DEFs md5 ``88832f0c94b9`` and
``8eae476d43f5``, the same as those of the record's builds), ran the
sign-off command on all four configurations with the release bars and the
project's checks beside them, in 5,846 s:

.. code-block:: text

   signoff: checks of 417b243
   PASS  layout                         298 s
   PASS  signoff_partition_150mhz      1467 s
   PASS  signoff_top_150mhz            1315 s
   FAIL  signoff_partition             1465 s  see build/signoff_checks/signoff_partition.log
   FAIL  signoff_top                   1288 s  see build/signoff_checks/signoff_top.log
   PASS  ir_block                        10 s
   PASS  supply_taps                      0 s
   PASS  supply_landings                  0 s
   PASS  spare_inventory                 37 s
   PASS  scan_partition                   6 s
   PASS  scan_top                        10 s
   PASS  reset_x                          3 s
   PASS  mbist_gate                     691 s
   PASS  port_cases                      81 s
   PASS  port_cases_mutants             213 s
   PASS  port_cases_netlists            246 s
   PASS  flat_timing_150mhz             124 s
   PASS  flat_timing                    121 s
   PASS  outline                          4 s
   PASS  check_placed                    11 s
   PASS  equiv                           29 s
   PASS  equiv_fault                      5 s
   PASS  views_150mhz                   881 s
   PASS  views                          457 s
   PASS  routing_margin                   2 s
   PASS  lanes1                         198 s
   PASS  miss_flag_mutants             1266 s

   signoff: 25 passed, 2 failed
   signoff: 5845 s in all

   SIGNOFF PASS gifhorn_partition_150mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gifhorn_150mhz: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL gifhorn_partition (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
           fail excepted_endpoints: 4012, recorded as 3996 (within 0.02)
   SIGNOFF FAIL gifhorn (not signed off): 29 passed; failed: levels, record; not applicable: frozen, rebuilt, faults
           fail gifhorn_partition: build/signoff/gifhorn_partition/report.json says FAIL
           fail excepted_endpoints: 1584, recorded as 1560 (within 0.02)

The 150 MHz configurations' record check read ``runs/signoff.csv`` rows from
whole ``--record`` runs of this layout and passed. The 126.75 MHz rows were
still release 3.0's, on the expectation that the 3.1 figures lie within
the check's bound of them. Every figure but the excepted endpoints did
(4,012 against 3,996 in the partition, 1,584 against 1,560 at the top), so
both 126.75 MHz runs failed their record check, and the top also its levels
check, which reads the partition's verdict. Every other check of both
passed with the release bars: at 126.75 MHz the partition has +1.398 /
+0.125 ns and 92.74 mW, the top +1.624 / +0.135 ns and 384.94 mW, and flat
timing +1.391 ns of setup. At 150 MHz the partition has +0.221 / +0.125 ns
and 109.74 mW, the top +0.551 / +0.135 ns and 455.46 mW, flat timing
+0.169 / +0.135 ns, and the block's drop at 1.25 times the virus power is
3.69 mV (VDD) and 4.35 mV (VSS).

After the run, a ``--record`` run of the partition at 126.75 MHz with the
groups that give the recorded figures (``--only
bench,size,placement,routing,slack,constrained,exceptions,power``, 578 s)
renewed its rows with the same figures. The partition at 126.75 MHz has not
been run whole against them, and the top's 126.75 MHz rows are still
release 3.0's; ``signoff/pending`` lists the top's record and levels items,
and the partition's placed utilization (65.5% against 63%), which the
placed-design check shows as open.

The clean-checkout CI of ``0de1fb5`` (``.ci/run`` in a fresh clone, empty
``HOME``), whose files equal the release commit's but for
``runs/signoff.csv``, which CI does not read, gave 41 passed and 0 failed in
3,250 s, beside the sign-off runs of the record.

Release 3.0
===========

Release 3.0 is commit ``db8022a``: a full-mask revision with the miss flag
in the RTL, the layout closed at 150 MHz and signed off at 150 MHz and at
126.75 MHz (record "Release 3.0 closure at 150 MHz"). Its release run
cloned that commit into a fresh folder beside the locked limits, linked an
empty ``build/`` and ran, with an empty ``HOME`` and only ``PATH``,
``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` set, one command on 15
cores::

   make signoff THREADS=8 SIGNOFF_FLAGS=--release

It built both levels to GDS (DEFs sha256 ``e9f42880b71a`` and
``73b8268e39d4``, the same as the record's), ran the sign-off command on
all four configurations with the release bars and the project's checks
beside them, in 3,239 s:

.. code-block:: text

   signoff: checks of db8022a
   PASS  layout                         132 s
   PASS  signoff_partition_150mhz       903 s
   PASS  signoff_top_150mhz             724 s
   PASS  signoff_partition              788 s
   PASS  signoff_top                    685 s
   PASS  ir_block                         7 s
   PASS  supply_taps                      0 s
   PASS  supply_landings                  1 s
   PASS  spare_inventory                 12 s
   PASS  scan_partition                   3 s
   PASS  scan_top                         5 s
   PASS  reset_x                          1 s
   PASS  mbist_gate                     364 s
   PASS  flat_timing_150mhz              87 s
   PASS  flat_timing                     87 s
   PASS  outline                          2 s
   PASS  check_placed                     4 s
   PASS  equiv                           20 s
   PASS  equiv_fault                      2 s
   PASS  views_150mhz                   481 s
   PASS  views                          270 s
   PASS  routing_margin                   1 s
   PASS  lanes1                         132 s
   PASS  miss_flag_mutants              712 s

   signoff: 24 passed, 0 failed

   SIGNOFF PASS gifhorn_partition_150mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gifhorn_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gifhorn_150mhz: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS gifhorn: 31 passed; not applicable: frozen, rebuilt, faults

   ir block: VDD at 1.25 x virus power 3.87 mV (0.323%), limit 24.0 mV (2%), met
   ir block: VSS at 1.25 x virus power 4.69 mV (0.391%), limit 24.0 mV (2%), met

Its figures equal the record's: at 150 MHz the partition +0.290 / +0.141
ns and 110.13 mW, the top +0.523 / +0.120 ns and 457.02 mW; at 126.75 MHz
+1.512 and +1.745 ns of setup, 93.08 and 386.26 mW; flat timing +0.228 /
+0.120 ns at 150 MHz and +1.450 ns of setup at 126.75 MHz. The record
check found every figure of all four configurations within its bound of
``runs/signoff.csv``. ``signoff/pending`` is empty.

The clean-checkout CI of ``db8022a`` (``.ci/run`` in a fresh clone, empty
``HOME``), run beside the release run on the same cores, gave 38 passed
and 0 failed in 1,713 s.

Releases 2.1 and earlier build from their commits. ``signoff lock`` in a
clone of each beside the current lock fails on the files locked after it
and on nothing else: the two 150 MHz limits files and
``tb/gifhorn_tb.sv`` for ``489f455`` (2.1) and ``78750db`` (2.0), and
also ``tb/gifhorn_internal_checks.sv`` for ``1a4f513`` (1.1.1) and
``07d2c0e`` (1.0)::

   fail files: 3 of 7 locked files are missing or changed: signoff/gifhorn_150mhz.limits.toml, signoff/gifhorn_partition_150mhz.limits.toml, tb/gifhorn_tb.sv
   pass pending: 0 pending rows are not on the locked list
   LOCK FAIL

Commits after ``db8022a`` change only records and documents.

Release 2.1
===========

Release 2.1 is commit ``489f455``: release 2.0 with the miss flag as a
metal-only ECO of the partition (record "Release 2.1 miss flag ECO"). It is
not signed off. Its release run cloned that commit into a fresh folder
beside the locked limits, linked an empty ``build/`` and ran, with an empty
``HOME`` and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``
set, one command on 15 cores::

   make signoff THREADS=8 SIGNOFF_FLAGS=--release

It built release 2.0's levels to GDS (DEFs sha256 ``159ed505e6db`` and
``563a79fdb211``, as in release 2.0) and the ECO partition (``728cabee9806``)
and top, ran the sign-off command on all four configurations with the
release bars and the project's checks beside them, in 2,648 s:

.. code-block:: text

   PASS  layout                         242 s
   PASS  signoff_partition              701 s
   PASS  signoff_top                    493 s
   PASS  ir_block                         4 s
   ...
   PASS  views                          407 s
   PASS  routing_margin                   0 s
   OPEN  signoff_partition_eco          668 s  (listed in signoff/pending)
   OPEN  signoff_top_eco                536 s  (listed in signoff/pending)
   PASS  ir_block_eco                     4 s
   PASS  frozen_top_eco                   0 s
   ...
   OPEN  flat_timing_eco                 45 s  (listed in signoff/pending)
   PASS  equiv_eco                       10 s
   PASS  equiv_fault_eco                  2 s
   PASS  views_eco                      392 s
   PASS  routing_margin_eco               1 s
   PASS  mutants_eco                    431 s
   PASS  lanes1_eco                      42 s

   signoff: 30 passed, 0 failed
   signoff: 3 open, listed in signoff/pending

   SIGNOFF PASS gifhorn_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gifhorn: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL gifhorn_partition_miss_flag (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL gifhorn_miss_flag (not signed off): 30 passed; failed: frozen, levels; not applicable: rebuilt, faults

The ECO partition fails only its setup goal (+0.598 ns against +1.097),
and the ECO top fails on the partition's verdict and on its frozen check,
which the tool refuses for a start equal to the final layout (a byte
comparison stands in and passes). Flat timing of the ECO misses its setup
goal (+0.535 against +1.023 ns). These three are the open rows of
``signoff/pending``, each with its figure and cause. The ECO's figures
equal those of its record: partition +0.598 / +0.109 ns and 89.79 mW, top
+1.734 / +0.112 ns and 372.54 mW, and the record check found every figure
of all four configurations within its bound of ``runs/signoff.csv``.

A first release run, of ``72ac8f0``, built the same layouts and gave the
same verdicts in 2,703 s; its ECO configurations also failed on their then
missing record rows.

The clean-checkout CI of ``489f455`` (``.ci/run`` in a fresh clone, empty
``HOME``) gave 32 passed and 0 failed in 896 s, with the ECO's route, sign-off's
equivalence and frozen checks on it and the project's own proof of it.

Commits after ``489f455`` change only records and documents.

Release 2.0
===========

Release 2.0 is commit ``78750db``, a full-mask respin of both levels with
the channel enable in the RTL, spare-cell islands, the partition's supply
pins at the top's landings and the top's TopMetal2 pattern from the grid
stage (record "Release 2.0 layout and closure"). Its release run cloned that
commit into a fresh folder beside the locked limits, linked an empty
``build/`` and ran, with an empty ``HOME`` and only ``PATH``, ``PDK_ROOT``,
``FLOW_HOME`` and ``PYTHON_EXE`` set, one command on 15 cores::

   make signoff THREADS=8 SIGNOFF_FLAGS=--release

It built both levels from synthesis to GDS (the DEFs equal those of the
records, sha256 ``159ed505e6db`` and ``563a79fdb211``) and ran the sign-off
command on the partition and then the top, beside the project's checks on
the same layouts, in 1,139 s:

.. code-block:: text

   PASS  layout                         114 s
   PASS  supply_taps                      0 s
   PASS  supply_landings                  0 s
   PASS  spare_inventory                  9 s
   PASS  scan_partition                   2 s
   PASS  scan_top                         4 s
   PASS  reset_x                          0 s
   PASS  mbist_gate                     167 s
   PASS  flat_timing                     45 s
   PASS  outline                          1 s
   PASS  check_placed                     3 s
   PASS  equiv                           11 s
   PASS  equiv_fault                      1 s
   PASS  signoff_partition              521 s
   PASS  views                          297 s
   PASS  signoff_top                    500 s
   PASS  ir_block                         4 s

   signoff: 17 passed, 0 failed

   SIGNOFF PASS gifhorn_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gifhorn: 31 passed; not applicable: frozen, rebuilt, faults

The figures: partition setup +1.2153 ns, hold +0.1314 ns, 89.75 mW; top
+1.734 ns, +0.1120 ns, 372.35 mW; flat setup +1.137 ns, hold +0.111 ns,
largest insertion 1.805 ns in a partition and 2.934 ns in the block; top's
worst drop 2.47 mV on VDD and 2.39 mV on VSS, the partition's 0.37 and
0.59 mV, the block's at 1.25 times virus power 3.09 and 3.30 mV. The goals
on slack (release 1.1.1's) passed at both levels, and the record check
found every figure within its bound of ``runs/signoff.csv``.
``signoff/pending`` was empty.

A first release run, of ``bc0c545``, built the same layouts and gave the
same verdicts and figures in 1,162 s, but the views' read-back of the top
failed at the fast corner (1.144 against flat timing's 1.193 ns for the
latest clock sink of the top's logic), listed then. The check read that
figure from a session with both corners loaded; with the fast corner alone
the views give 1.193 ns. ``78750db`` takes the figure from one-corner
sessions and changes nothing else.

The clean-checkout CI of ``78750db`` (``.ci/run`` in a fresh clone, empty
``HOME``) gave 29 passed and 0 failed in 705 s. That of ``bc0c545`` gave 28
passed, 0 failed and the views' read-back open, in 745 s.

Commits after ``78750db`` change only records and documents.

Release 1.1.1
=============

Release 1.1.1 is commit ``1a4f513``. It has release 1.1's function and
replaces it: its channel enable ECO keeps release 1.0's setup and hold
slack, clock insertion and IR drop on both rails (records "Channel enable
ECO on the routed top" and "The top's uneven VSS drop"), and the partition
and release 1.0's top are as they were. Its release run cloned that commit
into a fresh folder beside the locked limits, linked an empty ``build/`` and
ran, with an empty ``HOME`` and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``
and ``PYTHON_EXE`` set, these commands one after another on 15 cores:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Wall time
   * - ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``: synthesis and
       layout of both levels to GDS, the ECO on the routed top to GDS, then
       the whole sign-off of the partition, the top and the ECO top with the
       release bars
     - SIGNOFF PASS gifhorn_partition (30 passed), SIGNOFF PASS gifhorn
       (31 passed), SIGNOFF PASS gifhorn_channel_enable (32 passed)
     - 1,474 s
   * - ``make views views-check``
     - views of both levels, read-back PASS at both
     - 305 s
   * - ``make equiv-eco equiv-eco-fault``
     - the ECO netlist equal to the patched RTL in both steps, and the
       changed added gate not equal
     - 2 s (the build's synthesis came from the sign-off step)
   * - ``make -k eco-scan eco-mbist-gate eco-flat-timing eco-ir-block
       eco-views-check``
     - scan shift through 36 chains, memory BIST, flat timing in every mode
       at both corners (8 runs, 0 misses), block IR (4.76 mV on VDD and
       8.24 mV on VSS at 1.25 times virus power) and the ECO top's views
       read-back pass
     - 192 s
   * - ``make eco-check-placed``
     - FAIL as listed in ``signoff/pending``: 67.8% utilization of the
       logic areas against 60% within 3 points, and 7 new flops in the
       report area; every other item passes
     - 2 s

Verdicts::

   SIGNOFF PASS gifhorn_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gifhorn: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS gifhorn_channel_enable: 32 passed; not applicable: rebuilt, faults
   views-check gifhorn_partition: PASS
   views-check gifhorn: PASS

The lock check compared the limits with the locked ones at every level, and
the record check found the ECO's figures within its bounds of the rows that
its ``--record`` run of the same layout wrote into ``runs/signoff.csv``.
The ECO top gave setup +1.3763 ns, hold +0.1022 ns, 334 cells added, 7
resized and 679 nets rerouted, with the layout's DEF equal (sha256
``715117d0e8cb``) to the one of the records. The partition and the top gave
release 1.0's figures. A first run of the same commit, cloned into a folder
that had no locked limits beside it, gave the same verdicts without the
lock check (29, 30 and 31 passed, lock not applicable) and was stopped; this
run replaced it.

The clean-checkout CI of ``a708313``, whose sources and layouts equal
``1a4f513``'s (``.ci/run`` in a fresh clone, empty ``HOME``), gave 35
passed, 0 failed and the placed-design check open as listed, in 755 s.

Commits after ``1a4f513`` change only records and documents.

Release 1.1
===========

Release 1.1 is commit ``d88e8e3``. It adds the channel enable ECO to the
top (record "Channel enable ECO on the routed top") and keeps the partition
and release 1.0's top as they were. Its release run cloned that commit into
a fresh folder beside the locked limits, linked an empty ``build/`` and ran,
with an empty ``HOME`` and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and
``PYTHON_EXE`` set, these commands one after another on 15 cores:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Wall time
   * - ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``: synthesis and
       layout of both levels to GDS, the ECO on the routed top to GDS, then
       the whole sign-off of the partition, the top and the ECO top with the
       release bars
     - SIGNOFF PASS gifhorn_partition (30 passed), SIGNOFF PASS gifhorn
       (31 passed), SIGNOFF PASS gifhorn_channel_enable (32 passed)
     - 3,663 s
   * - ``make views views-check``
     - views of both levels, read-back PASS at both
     - 1,014 s
   * - ``make flat-timing equiv-eco equiv-eco-fault eco-checks eco-views
       eco-picture``: flat timing, the ECO's equivalence proof and its
       failing case, then the ECO top's checks
     - flat timing and both proofs pass; the placed-design check fails as
       listed in ``signoff/pending``, which stopped the make
     - 107 s
   * - ``make -k eco-scan eco-mbist-gate eco-flat-timing eco-ir-block
       eco-views eco-views-check eco-picture``, the ECO top's remaining checks
     - scan shift through 36 chains, memory BIST, flat timing, block IR
       (7.79 mV on VDD and 3.69 mV on VSS at 1.25 times virus power) and the
       views read-back pass
     - 499 s

Verdicts::

   SIGNOFF PASS gifhorn_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gifhorn: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS gifhorn_channel_enable: 32 passed; not applicable: rebuilt, faults

The record check passed at all three levels, with the ECO's figures equal to
the rows that its ``--record`` run of the same layout wrote into
``runs/signoff.csv``. With the release bars only the main bench counts: the
ECO top's mutants are 29 of 30 and 17 of 20 caught (96.7% and 85.0%), and
its coverage is 99.5% of lines and 99.4% of branches. The partition and the
top gave the figures of release 1.0 (setup +1.097 and +1.372 ns, hold +0.083
and +0.102 ns), and the ECO top setup +1.3726 ns, hold +0.1022 ns, 334 cells
added and 671 nets rerouted. ``signoff/pending`` lists one project check,
the placed-design check of the ECO's final layout, which sign-off does not
read. The clean-checkout CI of ``f1a09d9``, whose layouts and sources equal
``d88e8e3``'s, gave 35 passed, 0 failed and that one open in 1,874 s.

Commits after ``d88e8e3`` change only records and documents.

Release 1.0
===========

Release 1.0 is commit ``07d2c0e``. Its release run cloned that commit into a
fresh folder beside the locked limits, linked an empty ``build/`` and ran,
with an empty ``HOME`` and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and
``PYTHON_EXE`` set, these four commands one after another on 15 cores:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Wall time
   * - ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``: synthesis and
       layout of both levels to GDS, then the whole sign-off of the
       partition and of the top with the release bars
     - SIGNOFF PASS gifhorn_partition (30 passed), SIGNOFF PASS gifhorn
       (31 passed)
     - 2,002 s
   * - ``make views views-check``
     - views of both levels, read-back PASS at both
     - 607 s
   * - ``make power-exercise-off unit-counts ir-pictures flat-timing``
     - passes
     - 447 s
   * - ``bash tests/ci.sh``, the README's test command, on the same build
     - 27 passed, 0 failed
     - 904 s

Verdicts::

   SIGNOFF PASS gifhorn_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gifhorn: 31 passed; not applicable: frozen, rebuilt, faults
   views-check gifhorn_partition: PASS
   views-check gifhorn: PASS
   ci: 27 passed, 0 failed

With ``--release`` nothing may stand open (``signoff/pending`` lists
nothing), only the main bench counts for coverage and mutants, and the kit's
extra DRC rules are left out for a design of over 10,000 cells. The lock
check compared both limits files with the locked ones. The record check
found every main figure equal to ``runs/signoff.csv``, which the first
release run of ``9684c99`` had written with ``--record`` on the same
layouts. The layout flow runs at a fixed four threads, so the layouts of
both runs are the same.

The figures of the two sign-off runs are in the records "Whole sign-off of
the partition" and "Whole sign-off of the top". The views read-back is in
"Hand-off views and their read-back", flat timing in "Flat timing across
both levels", and the power and IR maps in "Power and IR drop under the
virus". Those records were written from the first release run of
``9684c99`` and checked against this one. The figures that both runs print
are equal.

Commits after ``07d2c0e`` change only records and documents.

What the release run did not do
-------------------------------

- The CI steps ran on the release run's build and not on a clean checkout.
  A separate clean-checkout run of ``07d2c0e`` (``.ci/run`` in a fresh
  clone, empty ``HOME``) gave ``ci: 27 passed, 0 failed`` in 1,817 s, the
  figure that the README gives.
- The kit's density rules and its extra DRC rules were not run. Metal fill
  and density are left to the chip (integration notes).
- Dynamic IR drop and current density were not checked.
