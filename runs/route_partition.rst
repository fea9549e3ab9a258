Partition clock tree, routing and GDS
=====================================

The partition went from its placement through ``make final-partition`` to a
routed, filled layout, its GDS and its views, from a clean copy of commit
407e3af (netlist synthesized from the RTL of that commit), with four threads
on four pinned cores. The stages time the slow and fast corners together.
Slack is at the slow corner for setup and the fast corner for hold,
5% derates, 0.23 and 0.05 ns of uncertainty, in the functional mode, on
extracted wires with the capacitance scaled per corner as sign-off scales it.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (with port buffers, repair buffers and trees)
     - 30,024, 63.2% of the rows, +0.550 ns with ideal clocks
   * - Clock tree
     - 627 buffers, 6 to 11 levels, 261 hold buffers after it
   * - Insertion delay, ``clk`` pin to flops (slow, late derate)
     - 2.11 ns at most (the limit is 2.7 ns)
   * - Insertion delay to the clock pins of the memories
     - 0.83 to 0.84 ns
   * - Skew between flops, sign-off's figure
     - 0.553 ns (clock_skew_ns), 0.148 ns at the port registers
   * - Global route
     - 5,823 tracks over the derated capacity on 2,347 gcell edges, 26 edges
       over their free tracks, all in the pin channels
   * - Router violations after detailed route
     - 0 (from 2,316 in the first pass)
   * - Antennas
     - 327 edge diodes, 31 jumpers from the router, 0 violations left
   * - Wire
     - 1.62 m, 251,392 vias
   * - WNS / TNS, setup at slow
     - +0.438 / 0 ns (``g_lane[0].u_lane.kind_q[5]`` to ``operand_b_q[28]``)
   * - Hold at fast
     - +0.054 ns (``u_report_arbiter.report_data_q[32]`` to its port)
   * - Slew, capacitance and fanout misses
     - 0

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
   * - Clock tree with its repair
     - 8 s
   * - Edge diodes, global route, repair, second global route, antennas
     - 36 s
   * - Detailed route
     - 106 s
   * - Fill, netlist, extraction, figures
     - 5 s
   * - Three timing views and the abstract
     - 8 s
   * - GDS merge
     - 5 s
   * - Whole flow from a clean checkout, synthesis to GDS
     - about 3.5 min

.. image:: layout_partition.png

The picture is the final GDS drawn by ``make picture-final-partition``: the
memory column on the west edge with its three pin channels, and the logic
east of it, where the pins of the partition are.

The same copy passes the slack, electrical and clocks groups of sign-off
(``signoff run signoff/gifhorn_partition.toml --only slack,electrical,clocks``)
with 78, 37 and 20 items. Setup is +0.401 ns and hold +0.087 ns, with a clock
latency of 1.69 ns at the mean and a clock slew of 57 ps. A second run on the
same copy passed placement, grid, macros, LVS and DRC (3, 7, 11, 11 and 3
items). LVS took 13 min and DRC 23 min on three cores, with the memories as
black boxes of the PDK and density not checked. An earlier run of the routing
and antenna groups, on the first routed partition, passed too (6 and 1 items).

What decided the flow
---------------------

**Depth of the tree.** The first tree, with ``sg13g2_buf_2`` among its cells
and buffers at most 150 um apart, was 21 levels deep and reached the flops at
2.89 ns with the late derate, over the 2.7 ns limit. The path to a flop of a
lane ran through 13 buffers of fanout one or two to the clock gate of the lane
(0.22 ns), then six more under it. A 1,300 um wire on Metal5 costs only about
50 ps, so the spacing, not the wire, made the depth. With ``sg13g2_buf_4`` to
``_16``, buffers up to 400 um apart and clusters of eight within 120 um, the
tree has 10 levels. The latencies below come from the tree builder, at the
slow corner without derates and before any routing.

.. list-table::
   :header-rows: 1

   * - Tree
     - Levels
     - Buffers
     - Latency to the sinks (ns)
   * - buf_2 to _16, 150 um, clusters within 60 um
     - 15 to 21
     - 931
     - 1.87 to 2.75
   * - buf_4 to _16, 400 um
     - 6 to 12
     - 754
     - 0.94 to 1.82
   * - buf_4 to _16, 400 um, clusters within 120 um
     - 5 to 10
     - 669
     - 0.77 to 1.63

The tree builder clocks the six memories about 0.9 ns before the flops. That
adds the same to the ring read path, the tightest path of the placement,
and takes it from the input paths of the memories, which had 5 ns to spare.

**Wire capacitance at the corners.** The first routed partition read
+0.528 ns in the flow, and sign-off found -0.078 ns on an operand path of a
lane and two pins over the 2.507 ns slew limit. Sign-off reads the slow corner
with 12% more wire capacitance than the nominal of the extraction rules and the
fast corner with 12% less. On that path weak gates drive 170 fF at 1.4 ns of
slew, so the 12% cost 0.6 ns. The estimates before routing and the extracted
parasitics are now scaled per corner the same way. Repair now buffers those
nets, and the +0.438 ns of the flow sits within 0.04 ns of the +0.401 ns of
sign-off.

**Port buffers.** Sign-off wants a buffer at each port that switches, and
45 ports of the partition (``report_data`` among them) met a flop directly.
The stitching stage now runs ``buffer_ports`` before repair (61 input and 76
output buffers).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, flow (ns)
     - Setup, sign-off (ns)
     - Hold, sign-off (ns)
     - Electrical
   * - Nominal capacitance, no port buffers
     - +0.528
     - -0.078
     - +0.062
     - 2 slew misses, 45 ports without a buffer
   * - Capacitance per corner, port buffers
     - +0.438
     - +0.401
     - +0.087
     - pass

**Congestion in the pin channels.** Global routing keeps back 65% of Metal2,
50% of Metal3 and 15% of the layers above. Against that derated capacity it
leaves about 3% of the partition over, and 26 gcell edges with more wires
than free tracks. All of it lies in the three pin channels. The channel of a
ring pair carries 128 bits of read data out and 128 bits of write data in
through 64 um, which is about as many wires as Metal3 and Metal5 hold there
at full capacity. The tightest spot is the 3.84 um core margin west of the
memories, where wires climb to Metal5 to pass over the memories. Detailed
routing cleared it in 106 s with no violation left, so the run went on. Two
tries did not help: partial blockages at 50% over the channels pushed logic
out of them and made the routes worse (15% of the partition over, setup
-0.04 ns at placement), and keeping back only 30% of Metal3 in the channels
halved the overflow but left the same edges over their tracks.

Not checked here
----------------

IR drop, power, density and the other sign-off groups were not run, and the
routing and antenna groups were not run again on this copy. The overflow
above is still open.
