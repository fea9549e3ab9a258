=============================
Gifhorn-PDB integration notes
=============================

Gifhorn-PDB goes into the concentrator as one hard block, ``gifhorn``,
2950 x 2360 um, with its four partitions and 26 memories inside. Samples come
in on the west edge from the abutting channelizer, reports leave on the east
edge for the allocator, and the test pins are on the south edge. The block
is obstructed on every layer from Metal1 to TopMetal2 over its whole outline,
so no chip wire crosses it. Its supply arrives at five TopMetal2 landings per
rail. The ports and their protocols are specified in the interface
specification, and the function, clocks and reset lengths in the
specification.

Pins
====

Signal pins are 0.72 um by 0.2 um shapes at the die edge, on a horizontal
layer on the west and east edges and on Metal2 on the south edge. The north
edge has no pin. Coordinates are in um from the block's lower left corner,
as in the final DEF of release 1.0 (``build/gifhorn/final/gifhorn.def``).
The west and east pins all stand in the 40 um mouth of the channel between
the partitions, and the test pins under the spine.

.. list-table::
   :header-rows: 1
   :widths: 22 24 8 14 32

   * - Interface
     - Pins
     - Edge
     - Layer
     - Place along the edge (um)
   * - Clock and reset
     - ``clk``
     - west
     - Metal3
     - y = 1180.20, the middle of the die
   * -
     - ``rst_n``
     - west
     - Metal3
     - y = 1165.50
   * - Samples from the channelizer
     - ``s_axis_tdata[15:0]``
     - west
     - Metal3 (11), Metal5 (5)
     - y = 1160.46 to 1199.94
   * -
     - ``s_axis_tid[3:0]``
     - west
     - Metal3 (2), Metal5 (2)
     - y = 1162.98 to 1178.94
   * -
     - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``,
       ``s_axis_tuser``
     - west
     - Metal5, Metal3, Metal3, Metal5
     - y = 1164.66, 1163.82, 1199.94, 1163.82
   * - Reports to the allocator
     - ``m_axis_tdata[63:0]``
     - east
     - Metal3 (33), Metal5 (31)
     - y = 1160.46 to 1199.94
   * -
     - ``m_axis_tvalid``, ``m_axis_tready``
     - east
     - Metal3
     - y = 1184.82, 1182.30
   * - Test access port
     - ``tck``, ``trst_n``, ``tdi``, ``tdo``, ``tms``
     - south
     - Metal2
     - x = 1487.04, 1491.36, 1495.20, 1499.52, 1503.36
   * - Test control
     - ``scan_en``, ``test_mode``
     - south
     - Metal2
     - x = 1475.04, 1478.88
   * - Scan, chains of partitions 0 and 1
     - ``scan_in[15:0]``, then ``scan_out[15:0]``
     - south
     - Metal2
     - x = 1317.12 to 1377.60, then 1381.92 to 1442.40
   * - Scan, the top's chains
     - ``scan_in[35:32]``, then ``scan_out[34]``, ``[32]``, ``[35]`` and,
       past ``scan_en`` and ``test_mode``, ``scan_out[33]``
     - south
     - Metal2
     - x = 1446.72 to 1458.72, then 1463.04, 1466.88, 1470.72 and 1483.20
   * - Scan, chains of partitions 2 and 3
     - ``scan_out[31:16]``, then ``scan_in[31:16]``
     - south
     - Metal2
     - x = 1507.20 to 1568.16, then 1572.00 to 1632.96
   * - Supply
     - ``VDD``, ``VSS``
     - whole die
     - TopMetal2
     - 59 straps of each rail across the full width (see Power)

Every output of the block comes from a register. The block's inputs expect
a driver like ``sg13g2_buf_4`` and its outputs drive up to 20 fF, which are
the conditions of the sign-off.

Views
=====

``make views`` writes the hand-off views of the top into
``build/views/gifhorn/`` together with a manifest that names every file with
its corner or mode. Take the file names from the manifest. The partitions' own views are used only inside the block.

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - View
     - Contents
     - How to use it
   * - GDS
     - The block's layout with the partitions and the memories merged in
     - Place as a cell. It holds filler cells but no metal fill.
   * - LEF
     - Abstract, ``CLASS BLOCK``, pins as above, obstructions on Metal1 to
       TopMetal2 over the outline
     - Read after the kit's technology LEF
   * - Liberty, slow, typical, fast
     - Timing at the pins for ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C``, with the clock tree inside the arcs; one set
       for both grades, since it carries no period
     - Time the chip against the block's pins. Setup with slow, hold with
       fast, power with typical.
   * - Netlist
     - Verilog of the top with the partitions as blocks
     - Chip-level netlist and equivalence
   * - Netlist with supplies
     - The same netlist with ``VDD`` and ``VSS`` connections
     - LVS of the chip and power-aware simulation
   * - SPEF, one per corner
     - Extracted parasitics of the top's nets
     - Timing of the block in the chip's own run, with the netlist
   * - SDC, one per mode, corner and grade
     - The block's own constraints for ``func``, ``scan_shift``,
       ``scan_capture`` and ``mbist``, each written at one corner for one
       grade (``gifhorn_150mhz_MODE_CORNER.sdc`` at 150 MHz,
       ``gifhorn_MODE_CORNER.sdc`` at 126.75 MHz)
     - Shows the budgets below as the block was signed off against them.
       Read each corner's file with that corner's Liberty and SPEF: the
       port budgets count from the register nearest the mean clock arrival
       at that corner, which differs between corners.

A flat timing run through the block, like the one in the record "Flat
timing across both levels", also needs the partition's netlist and
parasitics for each of the four copies.

Clock
=====

``clk`` enters at the middle of the west edge and runs through the west
channel to the clock root at the centre of the spine. A balanced trunk goes
from there to each partition's ``clk`` pin. The top's registers on paths to
and from the partitions are clocked from a branch balanced to the
partitions' own insertion. In ``scan_shift`` the tester drives ``clk`` at
25 MHz. In every other mode it runs at the period of the block's speed
grade (section "Speed grades" below) with 0.23 ns of setup and 0.05 ns of
hold uncertainty. ``tck`` runs at up to 20 MHz and is asynchronous to
``clk``.

The insertion below is measured from the ``clk`` pin in flat timing of
release 3.2 (record "Release 3.2"); it does not depend on the
grade. The early end of each range is the memories' clock pins
(inside a partition the rings', on their own buffer), and the late end the
partitions' registers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Insertion from ``clk`` (ns)
     - Slow
     - Fast
     - Limit
   * - To any flop, clock gate or memory clock pin of the block
     - 1.202 to 2.579
     - 0.511 to 1.041
     - 5.1
   * - From a partition's ``clk`` pin to its sinks
     - 0.380 to 1.638
     - 0.181 to 0.685
     - 2.7
   * - Arrival at the port budgets' reference register (the top's register
       nearest the mean arrival at its own registers)
     - 2.551
     -
     -

The Liberty views give ``clk`` a minimum and maximum clock tree path of
1.21 and 2.40 ns at slow, 0.77 and 1.48 ns at typical and 0.52 and 0.97 ns
at fast, for the smallest input slew of their tables.

The block was signed off with each port budget counted from the mean clock
arrival at its registers. The chip must therefore clock the channelizer's
and the allocator's registers that face the block at about that arrival,
(2.551 ns at the slow corner), well inside the 5.1 ns insertion cap. The
neighbours must then meet
these budgets at the pins (``[[timing.port]]`` entries of the top's locked
limits, as written in the block's SDC):

.. list-table::
   :header-rows: 1
   :widths: 34 10 28 28

   * - Pins
     - Edge
     - Outside the block, max
     - Outside the block, min
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tid``,
       ``s_axis_tuser``, ``s_axis_tlast`` (in)
     - west
     - 3.1 ns from the channelizer's clock to the pin
     - 0 ns, so a change may come no earlier than the clock edge
   * - ``s_axis_tready`` (out)
     - west
     - 3.1 ns from the pin to the channelizer's register, setup included
     - 0 ns
   * - ``m_axis_tready`` (in)
     - east
     - 3.85 ns
     - 0 ns
   * - ``m_axis_tvalid``, ``m_axis_tdata`` (out)
     - east
     - 3.85 ns
     - 0 ns
   * - ``tms``, ``tdi`` (in), ``tdo`` (out)
     - south
     - 10 ns against ``tck``. ``tdo`` changes on the falling edge.
     - 0 ns
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - a quarter of the ``clk`` period (1.67 ns at 150 MHz, 1.97 ns at
       126.75 MHz, 10 ns in shift)
     - 0 ns
   * - ``rst_n``, ``trst_n``
     - west, south
     - asserted asynchronously, no budget. The block times their wires to
       one period of the grade.
     -

Speed grades
------------

The sign-off command checks the same layout at two grades of ``clk``. The
integrator picks one and sets the items below. Nothing in the RTL or the
registers depends on the grade.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 150 MHz
     - 126.75 MHz
   * - ``clk`` period in ``func``, ``scan_capture``, ``mbist``
     - 6.667 ns
     - 7.889 ns
   * - Chip rate of the channelizer at full rate (78 cycles a sample)
     - 1,923 kHz
     - 1,625 kHz
   * - Constraints (``build/views/gifhorn/``, one file a mode and corner)
     - ``gifhorn_150mhz_MODE_CORNER.sdc``
     - ``gifhorn_MODE_CORNER.sdc``
   * - ``SDC_GRADE`` for the project's own SDC
     - ``150``
     - ``126.75``
   * - Sample and report budgets (from the mean arrival)
     - 3.1 ns west, 3.85 ns east
     - 3.1 ns west, 3.85 ns east
   * - Memory BIST, 5,160 cycles
     - 34.4 us
     - 40.7 us
   * - Sign-off (``signoff/``)
     - ``gifhorn_partition_150mhz``, ``gifhorn_150mhz``
     - ``gifhorn_partition``, ``gifhorn``
   * - Virus power of the block, and its drop at 1.25 times that power
     - 455.5 mW; 4.56 mV (VDD), 5.24 mV (VSS)
     - 384.9 mW; below the 150 MHz figures

The GDS, LEF, netlists, SPEF and Liberty views are one set for both grades.
The Liberty views carry no period. Scan shift stays at 25 MHz and TCK at
20 MHz at both grades.

At the slow corner and 150 MHz the top's sign-off leaves +0.624 ns of
setup, and flat timing across both levels +0.216 ns of setup and +0.133 ns
of hold; at 126.75 MHz the setup figures are +1.465 and +1.438 ns (record
"Release 3.2").

Power
=====

Supply enters through five TopMetal2 landings of 50 by 50 um per rail, one
near each die corner and one at the centre. The IR sign-off fed each rail
only at the three points of each landing that lie on a TopMetal2 strap
(``[power]`` sources of the top's sign-off configuration, written by the
power grid stage into ``build/gifhorn/power/supply_taps.toml``, and checked
to agree by ``tests/supply_taps.py``). The chip's supply must arrive at all
ten landings.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Rail
     - Landing
     - Centre (um)
     - Sign-off's feed points on TopMetal2 (x; y)
   * - VDD
     - south-west
     - 40, 40
     - 15, 40, 65; 20 and 60
   * - VDD
     - south-east
     - 2910, 40
     - 2885, 2910, 2935; 20 and 60
   * - VDD
     - north-west
     - 40, 2320
     - 15, 40, 65; 2300 and 2340
   * - VDD
     - north-east
     - 2910, 2320
     - 2885, 2910, 2935; 2300 and 2340
   * - VDD
     - centre
     - 1445, 1180
     - 1420, 1445, 1470; 1180
   * - VSS
     - south-west
     - 100, 40
     - 75, 100, 125; 40
   * - VSS
     - south-east
     - 2850, 40
     - 2825, 2850, 2875; 40
   * - VSS
     - north-west
     - 100, 2320
     - 75, 100, 125; 2320
   * - VSS
     - north-east
     - 2850, 2320
     - 2825, 2850, 2875; 2320
   * - VSS
     - centre
     - 1505, 1180
     - 1480, 1505, 1530; 1160 and 1200

The landings sit on the block's TopMetal2 grid (``flow/power_grid.tcl``,
TopMetal2 settings of the top, width and pitch from the partition's landing
setting). Its straps are 13 um wide and run east to west across the whole
die, mirror-symmetric about the middle row, VDD centred at y = 20 + 40k um
and VSS at y = 40 + 40k um, which leaves 7 um between neighbours, over the
kit's 5 um beside a TopMetal2 line wider than 5 um (recommended rule
TM2.bR). They cover 13 um of every 20 um of the die's height, under the
70% of TopMetal2 that the kit's rule TM2.d allows over a whole chip, so
the chip's TopMetal2 outside the block sets the total.
They land on the partitions' TopMetal1 supply pins and on the top's
TopMetal1 straps (5 um wide, 50 um pair pitch) in the spine and channels.
Every strap is a pin of the LEF, and each also reaches the west and east
edges. TopMetal2 is the kit's top metal and the block covers it, so the
centre landings can only be reached from above, through an opening in the
passivation (a pad or a bump). A feed from the straps' ends at the die edge
alone was not signed off.

The block was signed off at a static drop of at most 2% (24 mV) per rail at
1.25 times its virus power at 150 MHz, counted from the landings. The drop
at the landings themselves belongs to the chip's grid and is not in that
figure. At 1.25 times the virus power of 150 MHz the block's worst is
4.56 mV (VDD) and 5.24 mV (VSS) (release 3.2, typical corner, 455.5 mW for
the block, with the partitions' load at their landings; record "Release
3.2"). The corner landings sit
beside the partitions' bank sides, where the block draws its peak current.

Release 3.2
-----------

Release 3.2 is a new layout of the top for its TopMetal2 straps, which are
13 um wide where they were 16 um, so that neighbours stand 7 um apart, over
the 5 um that the kit's recommended rule TM2.bR asks (design review R71).
The partitions' layout is release 3.1's: their GDS and DEF are byte for
byte the same, and their netlist and timing views are written from that
layout. The RTL, the outline, the
partitions' places and orientations, the supply landings and their feed
points, the straps' heights and the signal pins' places stay as in release
3.1.1. The speed grades, constraints and budgets are those of release 3.0.

* The partition's abstract gives its supply pins as TopMetal1 pieces of
  5 x 13 um (5 x 6.5 um at the channel-side edge), where they were 5 x 16
  and 5 x 8 um. A top that lays other TopMetal2 straps must take their
  width, pitch and heights from the partition's landing setting.
* From the grid stage on the top's flow gave a new placement, clock tree
  and routing, so every mask of the top's own area and every hand-off view
  of the top changes: its GDS, netlist, SPEF, LEF, Liberty and SDC views
  (``make views``, checked by ``make views-check``).
* The block's latest sink is at 2.58 ns (2.79 ns in release 3.1.1), and the
  port budgets' reference register (``u_config_decoder.cfg_data_q[10]``) is
  clocked at 2.551 ns at the slow corner (section "Clock" above).
* The top's scan chains hold 187 or 186 flops, as before, and its 685
  spares stand as ``runs/spares_top.rst`` lists them.
* The block's drop at 1.25 times the 150 MHz virus power is 4.56 mV (VDD)
  and 5.24 mV (VSS), where it was 3.69 and 4.35 mV, with the narrower
  straps. The power under the virus is 455.5 mW at 150 MHz and 384.9 mW at
  126.75 MHz, as before.

Release 3.1.1
-------------

Release 3.1.1 has release 3.1's RTL, layout and hand-off views, byte for
byte the same GDS and DEF. Only the sign-off's recorded figures at 126.75
MHz changed, so that the sign-off command gives SIGNOFF PASS at every level
at both grades. The design is not signed off while the partition's
utilization miss stands in ``signoff/pending``. Nothing changes for
integration.

Release 3.1
-----------

Release 3.1 is a new layout of both levels for three repairs of the RTL,
so every mask and every hand-off view changes again. The outline, the
partitions' places and orientations, the supply landings, the TopMetal2
pattern and the pins' edges and spans stay as in release 3.0. The pin
placer follows the new placement, so take the pins' places from the
release 3.1 LEF. The speed grades, constraints and budgets are those of
release 3.0.

* The TAP updates its instruction on the falling edge of ``tck`` in
  Update-IR, and a BIST command on the falling edge in Update-DR, as IEEE
  1149.1 asks. A test therefore starts half a ``tck`` period earlier than
  in release 3.0, and also when ``tck`` stops low after Update-DR.
* ``BIST_STATUS`` keeps the pass bits of the last test through ``rst_n``
  alone, so a capture that still shows done shows them (interface
  specification, section "Test access port").
* A window whose job runs when its SF is disabled updates the noise mean
  and last bin only, and the next report of that SF needs four qualifying
  windows after the disable (specification, section "Tracker rule").
* The partition's clock tree has its skew bounded, and its latest sink is
  at 1.66 ns from the partition's ``clk`` pin (1.72 ns in release 3.0). The
  block's latest sink is at 2.79 ns and the mean arrival at the top's
  registers at 2.591 ns (2.723 and 2.469 ns before), so the neighbours'
  facing registers must be clocked about 0.12 ns later than for release
  3.0.
* The rings' clock pins lead their read registers by 1.04 ns at the slow
  corner (1.21 ns before).
* The partition's scan chains hold 455 or 454 flops and the top's 187 or
  186 (section "Scan" below).
* The partition's spare flops hang on 24 leaf buffers of their own, and
  every spare of both levels is free. The inventories in
  ``runs/spares_partition.rst`` and ``runs/spares_top.rst`` are those of
  the 3.1 layout.
* Under the virus a partition draws 109.7 mW at 150 MHz (92.7 mW at
  126.75 MHz) and the block 455.5 mW (384.9 mW); the block's drop at 1.25
  times the 150 MHz virus power is 3.69 mV (VDD) and 4.35 mV (VSS).

Release 3.0
-----------

Release 3.0 is a new layout of both levels, so every mask and every
hand-off view changes. It carries release 2.1's miss flag in the RTL, with
the same function (specification, section "Tracker rule"), and it is signed
off at 150 MHz as well as at 126.75 MHz (section "Speed grades" above). The
outline, the partitions' places and orientations, the supply landings and
the TopMetal2 pattern stay as in release 2.0. The signal pins stay on the
same edges within the same spans, and ``clk`` and ``rst_n`` where they
were, but the pin placer follows the new placement: 102 of the 173 pins of
the top stand at other places or on other layers than in release 2.0, so
take their places from the release 3.0 LEF, not from the table under Pins.

* The constraints come as one file a mode, corner and grade. The
  Liberty, LEF, GDS, netlists and SPEF serve both grades.
* The clock tree is faster: the block's latest sink is at 2.723 ns and the
  mean arrival at the top's registers at 2.469 ns (2.934 and 2.790 ns
  before), so the neighbours' facing registers must be clocked about
  0.3 ns earlier than for release 2.0 or 2.1.
* The rings' clock pins lead their read registers by 1.21 ns at the slow
  corner (0.83 ns before), from a buffer of their own on the partition's
  root net. The partition's Liberty view therefore gives a smaller minimum
  clock tree path, which is the rings' clock pins, not a register.
* The partition's scan chains hold 454 or 455 flops, the miss flags among
  them; the top's four chains hold 186 or 187 flops as before.
* Each partition holds 1,296 spare cells in 18 islands (1,080 in 15
  before), in six rows, and every spare is free: release 2.1's use of 286
  spares was a metal change of release 2.0's layout and does not carry
  over. The inventories in ``runs/spares_partition.rst`` and ``runs/spares_top.rst``
  are those of the 3.0 layout.
* Under the virus a partition draws 110.1 mW at 150 MHz (93.1 mW at 126.75 MHz) and the block 457.0 mW (386.3 mW); the block's drop at 1.25 times the 150 MHz virus power is 3.87 mV (VDD) and 4.69 mV (VSS).

Release 2.1
-----------

Release 2.1 is a metal-only change of the partition. Each tracker context
bridges one failed window inside a preamble that has already reported, so
the allocator gets one report for a long preamble with one faded or
collided window (specification, section "Tracker rule"; interface
specification, section "Reports"). Only the partition's signal wiring on
Metal1 to Metal5 and Via1 to Via4 changes. Every base layer of both levels
(active, poly, implants, wells, contacts, the cells and their places, fill
included) stays as released in 2.0, as do the partition's pins, its
TopMetal1 and TopVia1 supply and pin wiring, and the whole layout of the
top, so the chip keeps release 2.0's base masks. The partition's ECO
configuration (``signoff/gifhorn_partition_miss_flag.toml``) holds this with
sign-off's frozen check against the routed release 2.0 partition, keeping
its base layers, placement, pins, pin order, outline, clock tree and the
TopMetal1 and TopVia1 wires. The top's configuration
(``signoff/gifhorn_miss_flag.toml``) would hold every one of the top's
layers the same way, but the check refuses a start equal to the final
layout, so ``make signoff`` compares the top's DEF with release 2.0's byte
for byte in its place.

The hand-off views come from ``make eco-views`` (``build/views_eco/``) and
are checked by ``make eco-views-check``. The partition's GDS, netlist,
parasitics and Liberty views change, and with them the top's merged GDS and
the timing at the partition's pins inside the top's Liberty arcs. The top's
netlist, parasitics, SDC and LEF, and the partition's LEF, are byte for
byte those of release 2.0 (each written again and compared). From this release the SDC comes as one file a mode and corner
(see Views).

* The partition's scan chains hold 453 to 455 flops (451 and 452 before),
  since each of the 20 miss flags joins a chain, so the top's chains through
  the partitions grow by the same counts. Scan patterns need the new
  lengths.
* The partition keeps +0.598 ns of setup and +0.109 ns of hold at sign-off
  (+1.215 and +0.131 in release 2.0). The setup is below the +1.097 ns that
  releases 1.1.1 and 2.0 held (``signoff/pending``); the worst paths stay
  inside the partition. The top keeps +1.734 and +0.112 ns, flat timing
  gives +0.535 and +0.107 ns, and the clock insertion is 1.814 ns inside a
  partition and 2.934 ns to the block's last sink.
* A partition draws 89.79 mW under the virus and the block 372.5 mW; the
  block's drop at 1.25 times its power is 3.09 mV (VDD) and 3.30 mV (VSS),
  as in release 2.0.
* 286 of each partition's 1,080 spare cells are used
  (``runs/spares_partition_eco.rst`` lists each island's used and free
  cells). A later metal fix must take its spares from the free ones.

Release 2.0
-----------

Release 2.0 is a new layout of both levels, so every hand-off view changes:
the partition's GDS, netlist, abstract and timing views, and the top's GDS,
netlist, SPEF, LEF, Liberty and SDC (``make views``, checked by ``make
views-check``). The outline, the signal pins of both levels, the partitions'
places and orientations and the supply taps stay as in release 1.1.1.

* The channel enable register is part of the block's function, as in
  release 1.1 (interface specification, section "Channel enable").
* The partition's abstract gives VDD and VSS as the 754 pieces of TopMetal1
  a rail (5 x 16 um, and 5 x 8 um at the channel-side edge) where the top's
  TopMetal2 straps cross its TopMetal1 straps; the rest of its TopMetal1 is
  an obstruction. A top that lays other TopMetal2 straps must take their
  width, pitch and heights from the partition's landing setting, or the
  partition's pins will not be under them (the top's grid stage checks it).
* The top's TopMetal2 pairs are mirror-symmetric about the die's middle row
  with a VDD strap on it: VDD is centred at y = 20 + 40k um and VSS at
  y = 40 + 40k um, as in release 1.1.1's ECO, and the straps are 16 um wide
  (14 um before). The feed points of the five
  landings a rail are those of ``[power]`` in ``signoff/gifhorn.common.toml``.
* Both levels hold spare-cell islands (1,080 cells in each partition, 685 at
  the top), listed island by island in ``runs/spares_partition.rst`` and
  ``runs/spares_top.rst`` with their distance from each likely-fix unit. A
  later fix uses them in metal only (specification, section "Using a
  spare").
* At virus power the top's worst drop is 2.47 mV (VDD), 2.39 mV (VSS), with the partitions'
  load at their landings, and the block's at 1.25 times its power
  3.09 mV (VDD), 3.30 mV (VSS). A partition draws 89.75 mW under the virus, the block
  372.3 mW.
* The top keeps +1.734 ns of setup and +0.112 ns of hold; the largest clock
  insertion to the block's last sink is 2.934 ns, and 1.805 ns inside a
  partition (record "Release 2.0 layout and closure").
* Time the top's Liberty views one corner a session: with the slow and fast
  corners loaded together the latest clock arrival at the top's own
  registers read 1.144 ns at the fast corner, where one corner alone and
  flat timing give 1.193 ns.

Release 1.1.1
-------------

Release 1.1.1 changes the top only, through the channel enable ECO, and its
hand-off views come from ``make eco-views`` (``build/gifhorn_eco/checks/views``),
beside release 1.0's. It replaces release 1.1, whose ECO layout gave away
30 ps of clock insertion and 0.25 mV of VDD drop. The outline, the signal
pins and the partitions stay as in release 1.0. The TopMetal2 straps and
pins move 7.78 um south, so VDD is centred at y = 20 + 40k um and VSS at
y = 40 + 40k um, mirror-symmetric about the middle row with a VDD strap on
it, and the bottom VSS strap of release 1.0 at y = 7.78 um goes. The
landings stay where they are. Sign-off's feed points then lie at y = 20 and
60 um and 2300 and 2340 um for the corner VDD landings (two straps each),
at y = 40 and 2320 um for the corner VSS landings, and at y = 1180 um for
the centre VDD landing and 1160 and 1200 um for the centre VSS one, x as
above (``[power]`` of ``signoff/gifhorn_channel_enable.toml``). At virus
power the ECO top's worst drop is 3.48 mV on VDD and 6.08 mV on VSS, and the
block's at 1.25 times its power 4.76 and 8.24 mV, each below release 1.0's
(record "The top's uneven VSS drop"). The worst port path is release
1.0's, ``m_axis_tdata[43]``, with +1.3763 against +1.3724 ns; paths from
the sample inputs through the correction logic lose up to 0.35 ns and keep
+1.447 ns or more. The clock's insertion to the last sink is 3.007 ns
against 3.011, and the mean clock arrival at the top's registers is
2.790 ns as in release 1.0 (record "Channel enable ECO on the routed top").

Left to the chip
================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - State in the block
   * - Metal fill and density
     - The GDS has no metal fill, and sign-off ran the kit's DRC without
       its density rules. The chip fills the block's area and checks
       density over it.
   * - Seal ring
     - None. The chip's own seal ring surrounds the die.
   * - Pads and ESD
     - None. Every pin is a core-level pin, registered inside and signed off
       with an ``sg13g2_buf_4`` driver and 20 fF. The chip's IO cells and
       their ESD protection sit outside the block.
   * - Supply pads or bumps
     - On or connected to the ten landings above.
   * - Clock source
     - The chip delivers ``clk`` balanced to the neighbours as described
       under Clock.
   * - Decoupling
     - The rows hold filler cells only, since decap cells beside routed
       wires broke rule M1.b. No dynamic drop was run.

Reset and power-up
==================

``rst_n`` resets the ``clk`` domain and ``trst_n`` the TAP. Both are
asserted asynchronously, and ``rst_n`` is released through two-flop
synchronizers at the top and in each partition.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Action
   * - 1
     - Hold ``test_mode`` and ``scan_en`` low. Assert ``rst_n`` and
       ``trst_n`` together while the supply comes up. ``rst_n`` alone can
       leave the TAP in an unknown state.
   * - 2
     - Start ``clk``, and ``tck`` if it is used. Hold both resets for at
       least 4 ``clk`` cycles, and ``trst_n`` also for at least one ``tck``
       period while ``tck`` runs.
   * - 3
     - Release ``trst_n`` with ``tms`` high, so that the TAP stays in
       Test-Logic-Reset with IDCODE selected. Release ``rst_n``.
   * - 4
     - ``s_axis_tready`` rises once every partition is out of reset. The
       first beat offered with it high is taken. ``m_axis_tvalid`` stays low
       until the first report.
   * - 5
     - Configuration is optional. The reset values search every SF with a
       threshold of 4.0.

Either reset can be asserted alone later. ``rst_n`` alone clears the
configuration, the rings, the queue and every detection context, stops a
running BIST, and leaves the TAP as it was. ``trst_n`` alone resets the TAP
and cancels a command that has not reached ``clk`` yet, and the streams and a
running BIST go on. No port takes a transfer while the logic behind it is in
reset. Keep ``test_mode`` low in functional use, because with it high the
reset synchronizers are bypassed and the resets act straight from the pins.

Test
====

Scan
----

The block has 36 chains. Chains 8p to 8p+7 run through partition p and 32
to 35 are the top's. The lengths are those of release 3.1's final netlists
(scan shift in ``make signoff``, record "Scan shift").

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Chains
     - Flops each
     - Owner
   * - 8p to 8p+4 (p = 0 to 3)
     - 455
     - partition p
   * - 8p+5 to 8p+7
     - 454
     - partition p
   * - 32 and 33
     - 187
     - top
   * - 34 and 35
     - 186
     - top

That is 15,294 scan flops in all (3,637 in each partition and 746 at the
top). The 53 flops clocked by ``tck``, the TAP's among them, and the spare
flops are on no chain.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Pins
   * - 1
     - Set ``test_mode`` high for the whole test. It bypasses the reset
       synchronizers, so ``rst_n`` and ``trst_n`` act from the pins.
   * - 2
     - Hold ``rst_n`` and ``trst_n`` high, ``tms`` high and ``tck`` still.
       In test mode ``trst_n`` reaches three ``clk`` flops of the TAP
       crossing on chain 32, so a low ``trst_n`` corrupts that chain.
   * - 3
     - Set ``scan_en`` high and shift 455 cycles of ``clk`` at up to 25 MHz
       (18.2 us at 40 ns), loading ``scan_in[35:0]``.
   * - 4
     - Set ``scan_en`` low and give one capture pulse at the functional
       period of the grade (6.667 or 7.889 ns). ``scan_en`` also opens every
       clock gate while it is
       high.
   * - 5
     - Set ``scan_en`` high and shift again, unloading ``scan_out[35:0]``
       while the next pattern loads.

Memory BIST
-----------

The BIST runs March C- on all 26 memories at once at the functional clock.
It is started and read through the TAP (IEEE 1149.1, 4-bit instruction
register, IDCODE 0x16DB0001). Selecting an instruction never starts a test.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Action at the TAP
   * - 1
     - Run ``clk`` at the grade's period (6.667 or 7.889 ns) with ``rst_n``,
       ``trst_n`` high and
       ``test_mode``, ``scan_en`` low.
   * - 2
     - Load instruction 0010 (``BIST_CONTROL``), shift a 1 into its one-bit
       register and pass Update-DR. The falling edge of ``tck`` in
       Update-DR starts the test, and ``tck`` may stop low after it.
   * - 3
     - Wait. On an idle block ``s_axis_tready`` stays low for 5,160
       ``clk`` cycles (34.4 us at 150 MHz, 40.7 us at 126.75 MHz): the 5,120
       March operations, the drain and
       settle steps and the hand-back. In mid-traffic the drain takes longer.
   * - 4
     - Load instruction 0011 (``BIST_STATUS``) and capture its 9 bits until
       running is 0 and done is 1.
   * - 5
     - Read the pass bits, which are valid while done is 1.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bit
     - ``BIST_STATUS``
   * - 0
     - Running
   * - 1
     - Done
   * - 2
     - Pass, every memory
   * - 6:3
     - Pass of partition 0 to 3
   * - 8:7
     - Pass of report queue memory 0 and 1

A BIST overwrites every memory, so the hand-back clears the rings, the
queue and every channel's detection state. The configuration, a
half-accepted configuration packet and a report waiting on ``m_axis`` are
kept. A test belongs in test or idle time.

Weaknesses
==========

These remain open, from the design review and the run records.

* Dynamic drop and current density were not checked.
* Utilization is 65.5% placed in the partitions with the spares (69.3% in
  the final layout), against the 63% target, and 59.6% placed in the top's
  logic areas (62.2% final), against 60%. The die stays 6.962 mm2.
* At most 255 status requests can wait for a full report queue. A further
  one is lost, as the interface specification states.
* A few mutants of the RTL survive the bench, each with a stated reason why
  it cannot reach the ports, which no proof has settled (design review).
* The scan runs are zero-delay shift only. Capture was not simulated, and
  shift and capture timing rest on sign-off's scan modes.
* The spare cells have not been used in a metal-only fix on this layout.
