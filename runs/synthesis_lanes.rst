Synthesis at one, two and three lanes
=====================================

Both levels were synthesized at LANES = 1, 2 and 3 at the slow corner
(1.08 V, 125 C) with the functional constraints, from commit ``9da4468``,
by ``make synth-lanes`` (``make synth-partition`` and ``make synth-top``
give the same netlists at LANES = 2). The partition count nearest the
planned 27,000 cells is the one at two lanes, and LANES stays 2. The log
lines of synthesis are kept in ``tools/logs/synthesis_lanes.txt``.

Cell counts
-----------

Logic cells leave out buffers and tie cells, which layout rebuilds, and the
memories. Flops are the flip-flop cells of the PDK (no scan yet). Cell area
is standard cells alone.

.. list-table::
   :header-rows: 1

   * - Level
     - LANES
     - Logic cells
     - Buffers
     - Flops
     - Flop share
     - Cell area (um2)
     - Memories (um2)
   * - partition
     - 1
     - 13,592
     - 340
     - 1,948
     - 14.3%
     - 205,728
     - 342,636
   * - partition
     - 2
     - 26,178
     - 713
     - 3,605
     - 13.8%
     - 391,656
     - 685,271
   * - partition
     - 3
     - 38,746
     - 1,173
     - 5,262
     - 13.6%
     - 577,978
     - 1,027,907
   * - top
     - 1
     - 3,995
     - 391
     - 1,001
     - 25.1%
     - 79,031
     - 98,977
   * - top
     - 2
     - 4,040
     - 339
     - 1,001
     - 24.8%
     - 78,833
     - 98,977
   * - top
     - 3
     - 4,009
     - 385
     - 1,001
     - 25.0%
     - 79,145
     - 98,977

At two lanes the block holds 4 x 26,893 + 4,381 = 112,000 synthesized cells.
The top came out at a quarter of its planned 18,000 cells, so the block is
about 14,000 cells under the 126,000 of the specification.

Implied die
-----------

We take the die as the sum of four partition cores, the core of the top, and
the channels and edge margins of the first drawing.

* Placed cell area is the synthesized cell area, plus 14.5 um2 for every
  flop that becomes a scan flop (``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1``),
  plus 15% for the clock tree and repair buffers, the lower end of what
  this kit has shown at this size.
* A core is its memories with a 4 um halo all round, plus its placed cell
  area over the utilization (63% in a partition, 60% at the top). The
  pin channels between facing memories count as logic area, since they hold
  the read registers and BIST multiplexers.
* Channels and margins are 0.21 mm2, made up of the two 40 um channels
  between the partitions of a column (2 x 40 x 1300 um) and the 10 um ring
  inside the die edge (2950 x 2360 less 2930 x 2340 um).

.. list-table::
   :header-rows: 1

   * - LANES
     - Partition memories and halos (mm2)
     - Partition logic at 63% (mm2)
     - Partition core (mm2)
     - Top core (mm2)
     - Die (mm2)
   * - 1
     - 0.364
     - 0.427
     - 0.791
     - 0.287
     - 3.66
   * - 2
     - 0.728
     - 0.810
     - 1.539
     - 0.287
     - 6.65
   * - 3
     - 1.092
     - 1.194
     - 2.287
     - 0.287
     - 9.64

The core of the top is 0.108 mm2 of report queue memories and 0.179 mm2 of
logic. At two lanes the die comes to 6.65 mm2, which leaves 0.35 mm2 (5%)
under the 7.0 mm2 of the specification. The placed cells average 19.2 um2,
against the 18 um2 that the first outline assumed. Three lanes cannot fit,
as planned.

Two consequences for the floorplan follow. A partition core needs 1.54 mm2, 3%
more than the 1300 x 1150 um (1.495 mm2) of the first drawing. The logic of
the top at 60% needs only 0.29 mm2, which is a spine about 120 um wide over
the die height, and the 330 um spine (0.78 mm2) of the first drawing would
bring the die to 7.15 mm2. The report queue memories are 416.64 um wide, so
the spine can only shrink that far with the memories turned or placed in the
channels. We leave that choice to the floorplan and record it as open.

Timing at synthesis
-------------------

The layout estimate of synthesis meets the 7.889 ns clock at both levels, with
0.15 ns to spare in the partition at two lanes (0.14 and 0.09 ns at one and
three) and 0.01 ns at the top. Timed with ideal clocks and wires by fanout
alone, before any buffering, the partition shows -0.84 ns (TNS -77.9 ns).

.. list-table::
   :header-rows: 1

   * - Path (partition, LANES = 2)
     - Slack (ns)
     - Note
   * - lane operand register to the first product stage of the complex multiplier
     - +0.15 (estimate), -0.84 (ideal, unbuffered)
     - the latest path at each lane count, because the 16x16 partial
       products and their sum take one whole cycle
   * - reference generator weights and tracker noise means
     - -0.63 and -0.61 (ideal, unbuffered)
     - close behind the multiplier
   * - ring read: macro clock to ``read_data_q`` (R11)
     - +0.33 (ideal clock)
     - 6.75 ns of macro clock-to-output after the 5% derate, then 0.36 ns
       in a NOR and an AND-OR that hold the word for four cycles
   * - bank read to ``read_data_q``
     - +1.92 (ideal clock)
     - no logic between the macro and its register
   * - top: BIST state to the report merger's push data
     - +0.01 (estimate)
     - the latest path of the top

The ring read path is the one the design review expected to bind. The setup
of a plain flop is counted here, so scan flops will take a little more of
the 0.33 ns, and the clock tree adds skew. The hold multiplexer in front of
the read register is the cause. The wrapper loads ``read_data_q`` only when
a read has landed, and the PDK has no flip-flop with an enable. A
clock gate on that register, or a register that loads every cycle with the
hold moved behind it, would give back about 0.36 ns.

Ring read after the fix
-----------------------

The ring wrapper now loads ``read_data_q`` straight from the macro output
(commit ``d7a36e9``). The partition was synthesized again at LANES = 2 from
commit ``bc163d9`` by ``make synth-partition``.

.. list-table::
   :header-rows: 1

   * - Figure (partition, LANES = 2)
     - 9da4468
     - bc163d9
   * - Ring read slack, ideal clock (ns)
     - +0.33
     - +0.69
   * - Logic cells
     - 26,178
     - 25,885
   * - Flops (share)
     - 3,605 (13.8%)
     - 3,613 (14.0%)
   * - Cell area (um2)
     - 391,656
     - 388,245
   * - Estimated slack (ns)
     - +0.15
     - +0.14
   * - Ideal-clock slack before repair, WNS and TNS (ns)
     - -0.84, -77.9
     - -0.72, -120.8

The ring read now has the margin that the design review derived, before
the longer setup of the scan flop and the skew of the clock tree. The die
figures above move by less than 0.01 mm2.

Not checked
-----------

Slack here is the synthesis estimate and an ideal-clock timing, not placed
timing. Hold was not timed. The paths of the top into and out of the
partitions use the default guess of synthesis for a black box, since the
partition has no timing view yet.
